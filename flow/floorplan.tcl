# Floorplan
source flow/common.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# Make the die, the rows and the tracks
set core_area [list [expr {[lindex $die_area 0] + $core_margin}] [expr {[lindex $die_area 1] + $core_margin}] \
                    [expr {[lindex $die_area 2] - $core_margin}] [expr {[lindex $die_area 3] - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros
source flow/$level/macros.tcl

# Cut the rows around the macros
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Drop the rows that a full placement blockage covers across their width
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      odb::dbRow_destroy $row
    }
  }
}

# Place the pins
source flow/$level/pins.tcl

save_stage 1_floorplan
