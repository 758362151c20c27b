# Layout tool settings of laypnr's own

# Keep the reset gates of synthesis, so that the placed netlist stays easy to prove
set_opt_config -keep_reset_gates 1

# Even out the register tree as the timer sees it, before the SRAMs are hung on it
proc after_clock_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew
}

# Repair what is left on extracted wires, routing again after each round
proc after_detail_route {} {
  set design_args {}
  if {[info exists ::design_repair_options]} {
    set design_args $::design_repair_options
  }
  repair_routed_timing -setup_margin 0 -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -design_args $design_args
}

# Copy clock gates next to the far groups of their registers, so that a
# gated branch needs no long tree of its own behind the gate
proc clock_tree_options {} {
  return -clone_clock_gates
}
