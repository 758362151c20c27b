# Block abstract and timing view of one corner
# Read the constraints without their driving cells, which the view would
# otherwise count into every arc, and load one corner only, so that each view
# gets its own clock-to-output times.
set ::env(SDC_NO_DRIVING_CELL) 1
source flow/common.tcl
# The views carry the sign-off constraints, without the layout flow's own
# margin on the engine's ports
unset -nocomplain ::core_port_margin
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
load_stage $view_stage
if {$view_stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib
