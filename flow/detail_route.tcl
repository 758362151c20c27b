# Detailed routing
set corners {SS FF}
source flow/common.tcl
load_stage 9_groute
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set reports $build/reports
file mkdir $reports

if {[file exists flow/$level/detail_route.tcl]} {
  source flow/$level/detail_route.tcl
}

# Route on the level's layers and cure antennas
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -output_drc $reports/route_drc.rpt -verbose 1 {*}$detail_route_options
check_antennas
save_stage 10_route

# Repair the last setup and hold misses on extracted wires, with the port
# budgets read again against the extracted tree as sign-off reads them.
# Extraction refuses a route with shorts, so a route that kept violations
# is saved as it stands.
set file [open $reports/route_drc.rpt]
set route_faults [regexp -all -line {^violation type} [read $file]]
close $file
puts "detailed route left $route_faults violations"
if {$routed_repair && $route_faults == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route_repair_start.spef
  foreach corner $corners {
    read_spef -corner $corner $build/route_repair_start.spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  run_hook after_detail_route
  check_antennas
}

save_stage 10_route
