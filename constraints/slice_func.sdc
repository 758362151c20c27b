# Slice timing, functional mode
source /opt/signoff/sdc.tcl

# Core clock
set period 1250.0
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

# Drive and load the boundary
set functional_inputs [get_ports -filter "direction == input" {ing_* egr_* core_rst_n}]
set functional_outputs [get_ports -filter "direction == output" {ing_* egr_* sts_*}]
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Dispatch, collector and reset ports
# Both ends of every functional path are registers beside the pins. The
# engine's side is the long one: clock to output (about 60 ps at SS), up to
# 300 um of buffered wire from dispatch to the farthest pins (about 180 ps),
# skew between the two clock trees and the 5% derate, about 280 ps or 22% of
# the period. The slice's side is a pin buffer and a setup, under 100 ps. The
# engine gets 70% and the slice 30% (375 ps less the uncertainty), so each
# keeps over three times its estimate at 800 MHz and at 830 MHz. The minimum
# is 0 because the spine register can sit just below a north-row slice.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Scan ports
# The engine's scan ports are on its west edge, up to 600 um of buffered wire
# from the slices of the east column, and the engine's port keeps half the
# period. The slice keeps 20% of the period between a scan pin and its chain
# end, because the first and last flops of a chain can be clocked up to 50 ps
# from the mean arrival that the budget counts from, and at 15% the routed
# slice missed by 11 ps on 16 scan inputs.
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
