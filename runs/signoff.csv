name,figure,value
engine,bench_items_per_kcycle,3754
engine,bench_rebuild_cycles,1041
engine,cell_area_um2,8719.34
engine,core_area_um2,222216
engine,die_area_um2,397045
engine,excepted_endpoints,2820
engine,exceptions,18
engine,hold_slack_ns,0.000829
engine,max_delays_ns,1
engine,period_ns,1.25
engine,power_mw,288.093
engine,setup_slack_ns,0.066276
engine,synth_cells,24609
engine,timed_endpoints,66372
engine,wire_length_um,1.20896e+06
engine_830,bench_items_per_kcycle,3754
engine_830,bench_rebuild_cycles,1041
engine_830,cell_area_um2,8721.36
engine_830,core_area_um2,222216
engine_830,die_area_um2,397045
engine_830,excepted_endpoints,2820
engine_830,exceptions,18
engine_830,hold_slack_ns,0.007211
engine_830,max_delays_ns,1
engine_830,period_ns,1.2048
engine_830,power_mw,292.34
engine_830,setup_slack_ns,0.05235
engine_830,synth_cells,24609
engine_830,timed_endpoints,66372
engine_830,wire_length_um,1.20897e+06
slice,bench_items_per_kcycle,3754
slice,bench_rebuild_cycles,1041
slice,cell_area_um2,7520.06
slice,core_area_um2,37454.3
slice,die_area_um2,37875.3
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009082
slice,period_ns,1.25
slice,power_mw,34.6832
slice,setup_slack_ns,0.034018
slice,synth_cells,37651
slice,timed_endpoints,53521
slice,wire_length_um,477671
slice_830,bench_items_per_kcycle,3754
slice_830,bench_rebuild_cycles,1041
slice_830,cell_area_um2,7522.52
slice_830,core_area_um2,37454.3
slice_830,die_area_um2,37875.3
slice_830,excepted_endpoints,0
slice_830,exceptions,1
slice_830,hold_slack_ns,0.009083
slice_830,period_ns,1.2048
slice_830,power_mw,35.168
slice_830,setup_slack_ns,0.01766
slice_830,synth_cells,37651
slice_830,timed_endpoints,53521
slice_830,wire_length_um,477713
