name,figure,value
engine,bench_items_per_kcycle,3739
engine,bench_rebuild_cycles,1045
engine,cell_area_um2,9815.46
engine,core_area_um2,209779
engine,die_area_um2,374853
engine,excepted_endpoints,2772
engine,exceptions,18
engine,hold_slack_ns,0.005768
engine,max_delays_ns,1
engine,period_ns,1.25
engine,power_mw,439.037
engine,setup_slack_ns,0.056625
engine,synth_cells,24588
engine,timed_endpoints,64838
engine,wire_length_um,1.28398e+06
engine_830,bench_items_per_kcycle,3739
engine_830,bench_rebuild_cycles,1045
engine_830,cell_area_um2,9815.46
engine_830,core_area_um2,209779
engine_830,die_area_um2,374853
engine_830,excepted_endpoints,2772
engine_830,exceptions,18
engine_830,hold_slack_ns,0.005768
engine_830,max_delays_ns,1
engine_830,period_ns,1.2048
engine_830,power_mw,449.059
engine_830,setup_slack_ns,0.035502
engine_830,synth_cells,24588
engine_830,timed_endpoints,64838
engine_830,wire_length_um,1.28398e+06
slice,bench_items_per_kcycle,3739
slice,bench_rebuild_cycles,1045
slice,cell_area_um2,7117.21
slice,core_area_um2,37454.3
slice,die_area_um2,37875.3
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009009
slice,period_ns,1.25
slice,power_mw,53.6608
slice,setup_slack_ns,0.038817
slice,synth_cells,35854
slice,timed_endpoints,49887
slice,wire_length_um,463821
slice_830,bench_items_per_kcycle,3739
slice_830,bench_rebuild_cycles,1045
slice_830,cell_area_um2,7119.2
slice_830,core_area_um2,37454.3
slice_830,die_area_um2,37875.3
slice_830,excepted_endpoints,0
slice_830,exceptions,1
slice_830,hold_slack_ns,0.009022
slice_830,period_ns,1.2048
slice_830,power_mw,54.8725
slice_830,setup_slack_ns,0.017756
slice_830,synth_cells,35854
slice_830,timed_endpoints,49887
slice_830,wire_length_um,463841
