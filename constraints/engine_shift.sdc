# Engine timing, scan shift mode

# Core clock
set core_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# NoC clock
set noc_period 10000.0
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Hold the scan enable high
# The tester holds scan_en high through the whole shift, so every flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Sort the scan ports by clock
# Bits 0 to 197 carry the slices' chains and the engine's core_clk chains,
# bits 198 to 208 the engine's noc_clk chains.
set core_scan_in {}
set core_scan_out {}
set noc_scan_in {}
set noc_scan_out {}
for {set bit 0} {$bit < 209} {incr bit} {
  if {$bit < 198} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  } else {
    lappend noc_scan_in "scan_in\[$bit\]"
    lappend noc_scan_out "scan_out\[$bit\]"
  }
}

# Drive and load the boundary
set link_inputs [get_ports {rx_valid rx_head rx_tail rx_data[*] tx_credit}]
set link_outputs [get_ports {rx_credit tx_valid tx_head tx_tail tx_data[*]}]
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $link_outputs
set_load 8 [get_ports {stat_* scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set noc_outside [at_mean_arrival noc_clk]

# Flow margin on the core_clk ports
# Sign-off takes each core_clk port's budget from the mean clock arrival. The
# layout flow times the inputs' setup and the outputs' hold against a point
# later by core_port_margin (flow/engine/settings.tcl), since the mean of the
# whole block, slices' registers included, sits later than the engine's own.
# Sign-off and flat timing leave it unset, so their budgets are the ones below.
set core_flow_margin 0
if {[info exists ::core_port_margin]} {
  set core_flow_margin $::core_port_margin
}

# Time every port at half the shift period, on its own clock
set_input_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] $link_inputs
set_input_delay {*}$noc_outside -min 0 $link_inputs
set_output_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] $link_outputs
set_output_delay {*}$noc_outside -min 0 $link_outputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports stat_*]
set_output_delay {*}$core_outside -min [expr {-$core_flow_margin}] [get_ports stat_*]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period + $core_flow_margin}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] [get_ports noc_rst_n]
set_input_delay {*}$noc_outside -min 0 [get_ports noc_rst_n]

# Scan chains
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period + $core_flow_margin}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min [expr {-$core_flow_margin}] [get_ports $core_scan_out]
set_input_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] [get_ports $noc_scan_in]
set_input_delay {*}$noc_outside -min 0 [get_ports $noc_scan_in]
set_output_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] [get_ports $noc_scan_out]
set_output_delay {*}$noc_outside -min 0 [get_ports $noc_scan_out]

# Scan enable
# It reaches flops and clock gates of both clocks, so it is timed on each.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$noc_outside -max [expr {0.50 * $noc_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$noc_outside -min 0 -add_delay [get_ports scan_en]

# Clock crossings
# The functional crossings stay in the netlist during shift and get the same
# bounds as in functional mode. No scan chain crosses between the clocks.

# FIFO pointer synchronisers
set fifo_sync_pins [get_pins {u_ingress_fifo.*first_stage*/D u_egress_fifo.*first_stage*/D}]
# The Gray pointers and the clear request and acknowledge change one bit at a
# time and are resolved by a second stage. Bound them to 1000 ps, one
# functional noc_clk period, so that a pointer is seen within a cycle of the
# capturing clock.
set_max_delay 1000 -ignore_clock_latency -to $fifo_sync_pins
# A synchroniser takes any arrival time, so the crossing has no hold check.
set_false_path -hold -to $fifo_sync_pins

# FIFO words
set ingress_words [get_cells {u_ingress_fifo.g_entry*.entry*}]
set egress_words [get_cells {u_egress_fifo.g_entry*.entry*}]
# A word is read on the other clock only after its write pointer has passed
# two synchroniser stages, so it is stable by then. Bound the read path to
# 1000 ps, as for the pointer that selects it.
set_max_delay 1000 -ignore_clock_latency -from $ingress_words -to [get_clocks core_clk]
# A stable word has no hold check against the reading clock.
set_false_path -hold -from $ingress_words -to [get_clocks core_clk]
# The egress words are read on noc_clk under the same rule.
set_max_delay 1000 -ignore_clock_latency -from $egress_words -to [get_clocks noc_clk]
# A stable word has no hold check against the reading clock.
set_false_path -hold -from $egress_words -to [get_clocks noc_clk]

# Reset views and discard count
set view_sync_pins [get_pins {u_core_reset_sync.first_stage*/D u_noc_reset_sync.first_stage*/D u_status.*first_stage*/D}]
# Each side sees the other side's reset, and the core side sees the Gray
# discard count, through a two-stage synchroniser. Bound them to 1000 ps, as
# for the pointers.
set_max_delay 1000 -ignore_clock_latency -to $view_sync_pins
# A synchroniser takes any arrival time, so the crossing has no hold check.
set_false_path -hold -to $view_sync_pins
