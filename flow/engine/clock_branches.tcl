# Engine clock branches

# Find the strip, the channel and the slice columns from the placed slices
proc clock_geometry {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set lefts {}
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    set box [$inst getBBox]
    lappend lefts [expr {[$box xMin] / $dbu}]
    lappend bottoms [expr {[$box yMin] / $dbu}]
    lappend tops [expr {[$box yMax] / $dbu}]
    set slice_width [expr {([$box xMax] - [$box xMin]) / $dbu}]
  }
  set lefts [lsort -real -unique $lefts]
  set bottoms [lsort -real -unique $bottoms]
  set tops [lsort -real -unique $tops]
  if {[llength $bottoms] != 2 || [llength $lefts] != $::slice_columns} {
    error "expected two rows of $::slice_columns slices, found rows at $bottoms and columns at $lefts"
  }

  set ::clock_strip_top [lindex $bottoms 0]
  set ::clock_channel_bottom [lindex $tops 0]
  set ::clock_channel_top [lindex $bottoms 1]
  set ::clock_strip_y [expr {([$core yMin] / $dbu + $::clock_strip_top) / 2}]
  set ::clock_channel_y [expr {($::clock_channel_bottom + $::clock_channel_top) / 2}]
  set ::clock_columns [lmap left $lefts {expr {$left + $slice_width / 2}}]

  # Split the trunk in the vertical channel nearest the middle of the slices
  set east [lindex $lefts [expr {[llength $lefts] / 2}]]
  set west [expr {[lindex $lefts [expr {[llength $lefts] / 2 - 1}]] + $slice_width}]
  set ::clock_middle_x [expr {($west + $east) / 2}]
}

# Name the branch of a point by its line and its nearest column, such as
# strip0 or channel3. Scan stitching and the clock tree both take a
# register's branch from here.
proc clock_branch {x y} {
  set line strip
  if {$y >= $::clock_channel_bottom || abs($y - $::clock_channel_y) < abs($y - $::clock_strip_y)} {
    set line channel
  }
  set best 0
  for {set column 1} {$column < [llength $::clock_columns]} {incr column} {
    if {abs($x - [lindex $::clock_columns $column]) < abs($x - [lindex $::clock_columns $best])} {
      set best $column
    }
  }
  return $line$best
}

# Name the branch of a placed instance
proc instance_branch {inst} {
  set dbu [expr {double([[$inst getBlock] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  clock_branch [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
