# Layout tool settings of laypnr's own, for a timing ECO
source tools/pnr_hooks.tcl

# Repair a routed layout on extracted wires, routing again after each round
proc eco_repair {} {
  set design_args {}
  if {[info exists ::design_repair_options]} {
    set design_args $::design_repair_options
  }
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -design_args $design_args
}
