# Engine slice placement
# The slices stand in two rows of four above the south strip, all turned
# alike (R0), so every slice has its pins on its south edge: the south row
# faces the strip and the north row the channel between the rows, where the
# spine register stage sits. Origins lie on a 0.432 um grid, which holds the
# sites and the M5 tracks of both levels in step.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set grid 0.432

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Find the slices by master and instance number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp $slice_pattern [$inst getName] -> number]} {
    error "cannot tell the number of slice [$inst getName]"
  }
  lappend slices [list $number $inst]
}
if {[llength $slices] != 2 * $slice_columns} {
  error "expected [expr {2 * $slice_columns}] slices, found [llength $slices]"
}

# Spread the columns evenly over the core with channels of at most the set width
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set step [snap [expr {$slice_width + $channel_width}] $grid]
set span [expr {($slice_columns - 1) * $step + $slice_width}]
set first_x [snap [expr {($core_left + $core_right - $span) / 2}] $grid]
set row_y(0) [snap [expr {$core_bottom + $south_strip}] $grid]
set row_y(1) [snap [expr {$row_y(0) + $slice_height + $channel_width}] $grid]

foreach entry $slices {
  lassign $entry number inst
  set row [expr {$number / $slice_columns}]
  set column [expr {$number % $slice_columns}]
  set x [expr {$first_x + $column * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %d (row %d, column %d) %-10s at %8.3f %8.3f R0" $number $row $column [$inst getName] $x $row_y($row)]
}
