name,figure,value
engine,bench_items_per_kcycle,3751
engine,bench_rebuild_cycles,1030
engine,cell_area_um2,8887.87
engine,core_area_um2,222216
engine,die_area_um2,397045
engine,excepted_endpoints,2852
engine,exceptions,18
engine,hold_slack_ns,0.001046
engine,max_delays_ns,1
engine,period_ns,1.25
engine,power_mw,287.289
engine,setup_slack_ns,0.101693
engine,synth_cells,24609
engine,timed_endpoints,66806
engine,wire_length_um,1.22107e+06
engine_830,bench_items_per_kcycle,3751
engine_830,bench_rebuild_cycles,1030
engine_830,cell_area_um2,8903.12
engine_830,core_area_um2,222216
engine_830,die_area_um2,397045
engine_830,excepted_endpoints,2852
engine_830,exceptions,18
engine_830,hold_slack_ns,0.008424
engine_830,max_delays_ns,1
engine_830,period_ns,1.2048
engine_830,power_mw,291.702
engine_830,setup_slack_ns,0.097311
engine_830,synth_cells,24609
engine_830,timed_endpoints,66806
engine_830,wire_length_um,1.22125e+06
slice,bench_items_per_kcycle,3751
slice,bench_rebuild_cycles,1030
slice,cell_area_um2,7671.4
slice,core_area_um2,37454.3
slice,die_area_um2,37875.3
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.005384
slice,period_ns,1.25
slice,power_mw,34.5779
slice,setup_slack_ns,0.025896
slice,synth_cells,38950
slice,timed_endpoints,54441
slice,wire_length_um,469990
slice_830,bench_items_per_kcycle,3751
slice_830,bench_rebuild_cycles,1030
slice_830,cell_area_um2,7702.7
slice_830,core_area_um2,37454.3
slice_830,die_area_um2,37875.3
slice_830,excepted_endpoints,0
slice_830,exceptions,1
slice_830,hold_slack_ns,0.010063
slice_830,period_ns,1.2048
slice_830,power_mw,35.0802
slice_830,setup_slack_ns,0.016869
slice_830,synth_cells,38950
slice_830,timed_endpoints,54441
slice_830,wire_length_um,470334
