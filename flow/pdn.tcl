# Power grid
source flow/common.tcl
load_stage 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Join the macros' supply pins to the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
if {[info exists macro_straps]} {
  foreach strap $macro_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
foreach connect $macro_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid macros -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid macros -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen
save_stage 2_pdn
