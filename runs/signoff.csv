name,figure,value
engine,bench_items_per_kcycle,3747
engine,bench_rebuild_cycles,1054
engine,cell_area_um2,8938.08
engine,core_area_um2,222216
engine,die_area_um2,397045
engine,excepted_endpoints,2788
engine,exceptions,18
engine,hold_slack_ns,0.012049
engine,max_delays_ns,1
engine,period_ns,1.25
engine,power_mw,283.084
engine,setup_slack_ns,0.060166
engine,synth_cells,25006
engine,timed_endpoints,66470
engine,wire_length_um,1.21824e+06
engine_830,bench_items_per_kcycle,3747
engine_830,bench_rebuild_cycles,1054
engine_830,cell_area_um2,8940.95
engine_830,core_area_um2,222216
engine_830,die_area_um2,397045
engine_830,excepted_endpoints,2788
engine_830,exceptions,18
engine_830,hold_slack_ns,0.012049
engine_830,max_delays_ns,1
engine_830,period_ns,1.2048
engine_830,power_mw,287.313
engine_830,setup_slack_ns,0.081177
engine_830,synth_cells,25006
engine_830,timed_endpoints,66470
engine_830,wire_length_um,1.21831e+06
slice,bench_items_per_kcycle,3747
slice,bench_rebuild_cycles,1054
slice,cell_area_um2,7346.67
slice,core_area_um2,37454.3
slice,die_area_um2,37875.3
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.001905
slice,period_ns,1.25
slice,power_mw,34.0935
slice,setup_slack_ns,0.016936
slice,synth_cells,36992
slice,timed_endpoints,52866
slice,wire_length_um,462267
slice_830,bench_items_per_kcycle,3747
slice_830,bench_rebuild_cycles,1054
slice_830,cell_area_um2,7365.42
slice_830,core_area_um2,37454.3
slice_830,die_area_um2,37875.3
slice_830,excepted_endpoints,0
slice_830,exceptions,1
slice_830,hold_slack_ns,0.002076
slice_830,period_ns,1.2048
slice_830,power_mw,34.5769
slice_830,setup_slack_ns,0.02634
slice_830,synth_cells,36992
slice_830,timed_endpoints,52866
slice_830,wire_length_um,462570
