name,figure,value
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
