# Placement with timing repair
source flow/common.tcl
load_stage 6_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 7_place
