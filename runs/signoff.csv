name,figure,value
slice,hold_slack_ns,0.006976
slice,period_ns,1.25
slice,setup_slack_ns,0.039335
slice,synth_cells,35854
