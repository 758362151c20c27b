# Engine wires across the south row
# Only M7 crosses a slice, and a buffer cannot stand on one, so a wire from
# the strip to the channel between the rows runs about 215 um unbuffered.
# At the minimum width its 3 kohm gave 0.41 ns of slew at SS. Such nets get
# M7 at twice the width and spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set row_bottom [tcl::mathfunc::min {*}$bottoms]
set row_top [tcl::mathfunc::min {*}$tops]

create_ndr -name row_crossing -width {M7 *2} -spacing {M7 *2}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    set location [$iterm getAvgXY]
    if {![lindex $location 0]} continue
    set y [lindex $location 2]
    if {$y < $row_bottom} {
      set below 1
    } elseif {$y > $row_top} {
      set above 1
    }
  }
  if {$below && $above} {
    assign_ndr -ndr row_crossing -net [$net getName]
    incr crossing
  }
}
puts "gave $crossing nets across the south row the wide M7 rule"
