name,figure,value
engine,bench_items_per_kcycle,3747
engine,bench_rebuild_cycles,1054
engine,cell_area_um2,9148.8
engine,core_area_um2,222216
engine,die_area_um2,397045
engine,excepted_endpoints,2844
engine,exceptions,18
engine,hold_slack_ns,0.017998
engine,max_delays_ns,1
engine,period_ns,1.25
engine,power_mw,440.374
engine,setup_slack_ns,0.080069
engine,synth_cells,25006
engine,timed_endpoints,66212
engine,wire_length_um,1.21045e+06
engine_830,bench_items_per_kcycle,3747
engine_830,bench_rebuild_cycles,1054
engine_830,cell_area_um2,9143.8
engine_830,core_area_um2,222216
engine_830,die_area_um2,397045
engine_830,excepted_endpoints,2844
engine_830,exceptions,18
engine_830,hold_slack_ns,0.017998
engine_830,max_delays_ns,1
engine_830,period_ns,1.2048
engine_830,power_mw,450.428
engine_830,setup_slack_ns,0.08653
engine_830,synth_cells,25006
engine_830,timed_endpoints,66212
engine_830,wire_length_um,1.21045e+06
slice,bench_items_per_kcycle,3747
slice,bench_rebuild_cycles,1054
slice,cell_area_um2,7341.31
slice,core_area_um2,37454.3
slice,die_area_um2,37875.3
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.003609
slice,period_ns,1.25
slice,power_mw,53.7313
slice,setup_slack_ns,0.050859
slice,synth_cells,36399
slice,timed_endpoints,52846
slice,wire_length_um,462282
slice_830,bench_items_per_kcycle,3747
slice_830,bench_rebuild_cycles,1054
slice_830,cell_area_um2,7341.31
slice_830,core_area_um2,37454.3
slice_830,die_area_um2,37875.3
slice_830,excepted_endpoints,0
slice_830,exceptions,1
slice_830,hold_slack_ns,0.003609
slice_830,period_ns,1.2048
slice_830,power_mw,54.9426
slice_830,setup_slack_ns,0.019259
slice_830,synth_cells,36399
slice_830,timed_endpoints,52846
slice_830,wire_length_um,462282
