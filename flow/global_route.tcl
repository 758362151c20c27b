# Global routing and repair on its wires
set corners {SS FF}
source flow/common.tcl
load_stage 8_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set reports $build/reports
file mkdir $reports

# Leave room on the lower layers for pin access
foreach adjustment $route_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}

# Route, then repair setup and hold on the routed wires
global_route -congestion_report_file $reports/congestion.rpt -verbose {*}$global_route_options
estimate_parasitics -global_routing
puts [format "routed setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
if {![info exists design_repair_options]} {
  set design_repair_options {}
}
# Let repair see the slew of nets that case analysis holds constant, such as
# the scan enable's tree, whose limits sign-off checks in every mode
if {![info exists slew_repair_constants]} {
  set slew_repair_constants {}
}
foreach port $slew_repair_constants {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$design_repair_options
foreach port $slew_repair_constants {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
check_antennas
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/groute_hold.txt
puts [format "repaired setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 9_groute
