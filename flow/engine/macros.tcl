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

# Keep cells out of the channels between the slices of a row
# The placer filled the channels beside the central slices with FIFO cells
# and hold buffers, and the north row's wires then overflowed there. The
# channels stay free for wires, and the cells go to the south strip and the
# channel between the rows.
foreach row {0 1} {
  set columns {}
  foreach entry $slices {
    lassign $entry number inst
    if {$number / $slice_columns == $row} {
      lappend columns [list [[$inst getBBox] xMin] $inst]
    }
  }
  set columns [lsort -integer -index 0 $columns]
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set west [[lindex $columns [expr {$i - 1}] 1] getBBox]
    set east [[lindex $columns $i 1] getBBox]
    odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
    puts [format "placement blockage %.3f %.3f %.3f %.3f" [expr {[$west xMax] / double($dbu)}] \
      [expr {[$west yMin] / double($dbu)}] [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  }
}


# Keep cells out of the margins beside and above the rows
# Only M7 crosses a slice, and only upright, so a cell in these margins
# reaches the strip or the spine along the margin. At 4.3 um wide that column
# overflowed. The wider margins of the 797 um die stay free as well, since the
# strip has room to spare. The margins beside the strip and the spine channel
# stay open.
set core_top [expr {[$core yMax] / double($dbu)}]
set slices_left [expr {$first_x}]
set slices_right [expr {$first_x + $span}]
set row_top(0) [expr {$row_y(0) + $slice_height}]
set row_top(1) [expr {$row_y(1) + $slice_height}]
foreach box [list \
    [list $core_left $row_y(0) $slices_left $row_top(0)] \
    [list $core_left $row_y(1) $slices_left $core_top] \
    [list $slices_right $row_y(0) $core_right $row_top(0)] \
    [list $slices_right $row_y(1) $core_right $core_top] \
    [list $core_left $row_top(1) $core_right $core_top]] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Keep the channel between the rows for the spine
# Unbounded, the placer drew about 10,000 cells of the FIFOs and the
# collector up into this channel, and its horizontal wires then overflowed
# over the slices. The spine stage and the north row's buffers need a few
# percent of it.
set spine_density 15
set spine_blockage [odb::dbBlockage_create $block [$core xMin] \
  [expr {round($row_top(0) * $dbu)}] [$core xMax] [expr {round($row_y(1) * $dbu)}]]
$spine_blockage setMaxDensity $spine_density
$spine_blockage setSoft
