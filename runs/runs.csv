run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilisation_pct,slvt_pct,note
slice-synth-1,slice,synthesis,-78,,,,,5411,35934,,,first synthesis of the complete RTL; 8720 registers; slack is the synthesis estimate
slice-place-1,slice,place,80.3,0.0,15.4,0,not routed,6502.4,38121,63.4,5.1,first placement of the complete RTL; 16 chains of 546 flops over the limit of 500
engine-synth-1,engine,synthesis,11,,,,,5426,24776,,,first synthesis with the slice as a black box; 14621 registers; slack is the synthesis estimate
engine-place-1,engine,place,9.0,0.0,15.7,992,not routed,7387.5,34331,85.7,4.0,on the abstract of slice-place-1; 12 core chains of 810 flops over the limit of 500
slice-place-2,slice,place,80.9,0.0,15.3,0,not routed,7827.3,46495,68.1,5.0,22 chains of 490 and 491 flops; utilisation over the 56% limit
engine-place-2,engine,place,-22.8,-97.4,15.7,580,not routed,7421.0,34564,85.7,4.6,slice and engine chains from the RTL package; scan outputs of slices 3 and 7 miss by 22 ps
slice-place-3,slice,place,61.4,0.0,9.1,0,not routed,7916.2,47360,68.4,6.6,scan ports budgeted at 85% outside for the engine's west-edge scan pins; proved equal to the RTL
engine-place-3,engine,place,62.2,0.0,14.4,289,not routed,7401.2,34496,85.7,4.6,"on slice-place-3, whose scan ports keep 15% of the period inside the slice"
slice-place-4,slice,place,51.1,0.0,4.5,0,not routed,7962.8,47824,68.5,5.8,"RTL of 58a9c05 (dump hold, probe credit at the compare, select from theta's leading one); 69.0% utilisation at the stitch stage"
engine-place-4,engine,place,80.7,0.0,16.9,1088,not routed,7423.5,34514,85.7,5.5,"RTL of 58a9c05, on the abstract of slice-place-4"
slice-place-5,slice,place,50.2,0.0,8.8,0,not routed,8051.1,47605,68.8,5.0,RTL of 92c3eb4 (unsigned select digit place); 68.9% utilisation at the stitch stage
engine-place-5,engine,place,79.6,0.0,4.7,1575,not routed,7417.3,34450,85.7,7.6,"RTL of 92c3eb4, on the abstract of slice-place-5"
slice-route-1,slice,route,-1.2,-4.2,-10.0,0,0,,51400,53.5,,"RTL of 92c3eb4 in the 177.12 x 213.84 um outline; SRAMs clocked ahead of their input registers; sign-off setup met, hold -10.0 ps at FF on 12 scan inputs; wns and tns from the routed repair"
slice-route-2,slice,route,39.3,0.0,7.0,0,0,7319.1,42416,50.1,5.6,"frozen RTL of 9ac2151; chains stitched one clock gate at a time (2,067 hold buffers); scan ports keep 20% inside; sign-off setup and hold met in both modes at every corner"
engine-route-1,engine,global route,-769.6,,-201.5,18362,267754,,64553,,18.3,"frozen RTL in the 752.49 x 476.55 um die on slice-route-2's views; core tree about 0.9 ns deep; route overflow in the vertical channels and over the south row; detailed route stopped at 20 minutes"
slice-route-3,slice,route,38.8,0.0,9.0,0,0,7117.2,42221,50.1,,"M5 straps at 1.62 um over each SRAM; static drop 0.375% (VDD) against 1.0%; full sign-off run passes every check but the record of figures"
engine-route-2,engine,route,-356.7,,7.3,1024,17257,,53727,,21.5,"channels and side margins free of cells, channel between the rows held to 15%, west pins beside the strip and that channel; all router violations in the strip under the link pins; setup misses only on ports"
engine-route-3,engine,route,56.6,0.0,5.8,2,0,9815.5,52481,,10.4,"RTL of c5a50db (registered noc_rst_n, slice scan stages) in the 752.49 x 498.15 um die with the strip 54.0 um tall, on slice-route-3's views; wide M7 on the 603 nets across the south row; sign-off setup and hold met in both modes at every corner, static drop 1.83% and 1.95%, DRC clean; figures from the sign-off run"
slice-eco-830-1,slice,eco,17.8,0.0,9.0,,0,7119.2,42247,50.1,,"830 MHz revision: first ECO round on slice-route-3 at 1.2048 ns, 26 hold buffers added, 26 cells resized, 1 moved (0.11%); sign-off setup and hold met in both modes at every corner, SIGNOFF PASS"
engine-eco-830-1,engine,eco,35.5,0.0,5.8,,0,9815.5,52481,,10.4,"830 MHz revision: ECO round on engine-route-3 at 1.2048 ns with the views of slice-eco-830-1; both margins met at the start, so no cell changed; sign-off setup and hold met in both modes at every corner, DRC clean; SIGNOFF OPEN only on frozen, which refuses a layout equal to its start"
engine-route-4,engine,route,66.4,0.0,6.7,0,0,,47180,,8.3,"release build of ecbd830: engine chains ordered along the built clock tree (runs/engine_scan_order.rst), 3,290 hold buffers against 10,315; sign-off setup and hold met in both modes at every corner, static drop 1.945% and 1.861%, DRC clean; flat timing hold -1.0 ps at FF on scan_out[5] (pending); figures from the sign-off run"
engine-eco-830-3,engine,eco,60.8,0.0,6.7,,0,,47180,,8.3,"830 MHz revision: ECO round on engine-route-4 at 1.2048 ns, 41 cells resized (0.08%), proved equal to the base netlist; sign-off setup and hold met in both modes at every corner, DRC clean, frozen passes; SIGNOFF PASS"
engine-route-5,engine,route,80.1,0.0,18.0,0,0,,46727,,8.1,"release build of 12b441b: the flow times the core_clk ports 40 ps past the engine's mean arrival (runs/engine_port_margin.rst), 3,816 hold buffers; sign-off setup and hold met in both modes at every corner, DRC clean; flat timing setup +58.6 ps, hold +8.1 ps, port register offset 45.6/45.7 ps; figures from the sign-off run"
engine-eco-830-4,engine,eco,86.5,0.0,18.0,,0,,46727,,8.1,"830 MHz revision: ECO round on engine-route-5 at 1.2048 ns, 240 cells resized (0.47%), proved equal to the base netlist; sign-off setup and hold met in both modes at every corner, DRC clean, frozen passes; SIGNOFF PASS; flat timing setup +18.0 ps, hold +8.1 ps"
slice-route-4,slice,route,16.9,0.0,1.9,0,0,7346.7,42276,50.2,4.8,"release 1.1 build of 0018cc3: SRAMs clocked through their own clock gates, SRAM writers one clock buffer later, chains in tree order, 1,064 hold buffers (runs/buffer_recovery_1_1.rst); sign-off power 34.09 mW against 53.73; setup and hold met in both modes at every corner; figures from the release run"
slice-eco-830-2,slice,eco,26.3,0.0,2.1,,0,7365.4,42529,,,"830 MHz revision of release 1.1: ECO round on slice-route-4 at 1.2048 ns, 253 hold buffers added, 36 cells resized, 1 moved (0.60%), proved equal to the RTL; 34.58 mW; SIGNOFF PASS"
engine-route-6,engine,route,60.2,0.0,12.0,0,0,8938.1,44870,,7.1,"release 1.1 build of 0018cc3: hold repair before routing mends failing ends only, delay cells, routed hold margin 6 ps, slew repair at 250 of 280 ps; 1,871 hold buffers, 15,639 repair and port buffers; 283.1 mW with its slices, static drop 1.234% and 1.182%; flat timing setup +33.7 ps, hold +5.4 ps, port register offset 36.0/38.6 ps; figures from the release run"
engine-eco-830-5,engine,eco,81.2,0.0,12.0,,0,8941.0,44901,,,"830 MHz revision of release 1.1: ECO round on engine-route-6 at 1.2048 ns, 31 cells added, 109 resized, 6 moved (0.30%), proved equal to the base netlist; 287.3 mW, static drop 1.251% and 1.199%; flat timing setup +25.4 ps, hold +10.7 ps"
slice-route-5,slice,route,34.0,0.0,9.1,0,0,7520.1,43444,50.7,7.7,"release 1.2 build of 2ddef02: engine fault mends and the slice's rebuild mends, routed repair on the extraction read back for each corner (488 hold buffers in its round), 1,268 hold buffers; sign-off power 34.68 mW, static drop 0.295% and 0.310%; SIGNOFF PASS, figures recorded"
slice-eco-830-3,slice,eco,30.6,0.0,9.0,,0,7523.5,43491,,,"830 MHz revision of release 1.2: ECO round on slice-route-5 at 1.2048 ns, 38 cells added, 61 resized, 54 moved (0.31%), 1,306 hold buffers; 35.17 mW, static drop 0.306% and 0.321%; SIGNOFF PASS, figures recorded"
engine-route-7,engine,route,66.3,0.0,0.8,0,0,,42336,,6.6,"release 1.2 build of 2ddef02: engine fault mends, views of slice-route-5, routed repair on the extraction read back for each corner; 1,467 hold buffers, 13,741 repair and port buffers; 288.1 mW with its slices, static drop 1.255% and 1.202%; flat timing setup +54.5 ps, hold +7.2 ps, port register offset 40.5/31.1 ps; SIGNOFF PASS, figures recorded"
engine-eco-830-6,engine,eco,52.3,,-5.5,,0,8781.9,43202,,,"830 MHz revision of release 1.2: ECO round on engine-route-7 at 1.2048 ns with 20 ps of hold in hand, 858 cells added, 97 resized, 2 moved (2.05%), proved equal to the base netlist; SIGNOFF FAIL on slack (hold -5.5 ps at FF on three scan inputs) and levels (the slice's GDS rewritten after its run); power and drop measured without the slices"
slice-eco-830-4,slice,eco,17.7,0.0,9.1,,0,7522.5,43474,,,"830 MHz revision of release 1.2 at 1f2e9aa: ECO round on slice-route-5 at 1.2048 ns timed on both extractions, input hold budgets from their difference (285 inputs, up to 2.5 ps), 30 cells added, 18 resized (0.10%), 1,298 hold buffers, proved equal to the RTL; 35.17 mW, static drop 0.306% and 0.321%; SIGNOFF PASS, figures recorded"
engine-eco-830-7,engine,eco,52.4,0.0,7.2,,0,8721.4,42342,,6.7,"830 MHz revision of release 1.2 at 1f2e9aa: ECO round on engine-route-7 at 1.2048 ns timed on both extractions, input hold budgets from their difference (393 inputs, up to 41.5 ps), hold margin 5 ps, 6 cells added, 55 resized, 12 moved (0.16%), 1,469 hold buffers, 13,745 repair and port buffers, proved equal to the base netlist; 292.3 mW with its slices, static drop 1.273% and 1.219%; flat timing setup +26.9 ps, hold +7.2 ps; SIGNOFF PASS, figures recorded"
slice-route-6,slice,route,25.9,0.0,5.4,0,0,7671.4,44591,51.1,4.8,"release 1.3 build of 5a7be7f: the select's first pass on five bits into 32 bins (4ef0525); 1,225 hold buffers; 34.58 mW, static drop 0.315% and 0.369%; SIGNOFF PASS, figures recorded"
engine-route-8,engine,route,101.7,0.0,1.0,0,0,,43507,,6.6,"release 1.3 build of 5a7be7f: views of slice-route-6; 2,186 hold buffers (1,207 from the routed repair), 14,589 repair and port buffers; 287.3 mW with its slices, static drop 1.251% and 1.199%; flat timing setup +59.7 ps, hold +5.4 ps, port register offset 43.3/50.8 ps; SIGNOFF PASS, figures recorded"
slice-eco-830-5,slice,eco,16.9,0.0,10.1,,0,7702.7,45015,51.2,4.7,"830 MHz revision of release 1.3: ECO round on slice-route-6 at 1.2048 ns timed on both extractions (282 inputs, up to 1.7 ps), 424 cells added, 28 resized (0.90%), 1,649 hold buffers, proved equal to the RTL; 35.08 mW, static drop 0.327% and 0.383%; SIGNOFF PASS, figures recorded"
engine-eco-830-8,engine,eco,97.3,0.0,8.4,,0,,43678,,6.6,"830 MHz revision of release 1.3: ECO round on engine-route-8 at 1.2048 ns timed on both extractions (434 inputs, up to 35.9 ps), 171 cells added, 130 resized, 4 moved (0.64%), 2,357 hold buffers, proved equal to the base netlist; 291.7 mW with its slices, static drop 1.270% and 1.216%; flat timing setup +28.9 ps, hold +8.4 ps; SIGNOFF PASS, figures recorded"
