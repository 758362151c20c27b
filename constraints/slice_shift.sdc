# Slice timing, scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
set period 10000.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Hold the scan enable
# The tester holds scan_en high for the whole shift, so every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the boundary
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Time every port at half the shift period
set outside [at_mean_arrival core_clk]
set timed_inputs [get_ports -filter "direction == input" {ing_* egr_* core_rst_n scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
