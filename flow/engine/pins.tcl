# Engine pins
# The router's links, credits and clock stand centred on the south edge in
# the order of the pin-order file, one pin a line from west to east. All
# other ports go on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [lindex $die_area 2]
set die_top [lindex $die_area 3]

set order {}
set file [open $south_pin_order]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} continue
  lappend order $name
}
close $file

set south_layer [lindex $pin_layers 1]
set track_offset 0.012
set start [expr {floor((($die_right - ([llength $order] - 1) * $south_pin_pitch) / 2) / 0.048) * 0.048 + $track_offset}]
set index 0
foreach name $order {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port"
  }
  set x [expr {$start + $index * $south_pin_pitch}]
  place_pin -pin_name $name -layer $south_layer -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr index
}
puts "placed $index pins on the south edge from [format %.3f $start] um"

# Keep the west pins beside the strip and the channel between the rows
# A wire from a pin beside a slice can only run along the west margin,
# since no horizontal layer crosses a slice.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  lappend edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set edges [lsort -real -unique $edges]
set rows [list [lindex $edges 0] [lindex $edges 1] [lindex $edges 2] [lindex $edges end]]
if {[llength $edges] != 4} {
  error "expected two rows of slices, found slice edges at $edges"
}

# Hold the core clock beside the top of the strip
# Left to the pin placer, it went to the foot of the strip in the 797 um die,
# and the tree builder then started the core tree at the die's corner, about
# 260 ps deeper than from here.
set clock_y [expr {floor(([lindex $rows 0] - 0.5) / 0.048) * 0.048 + $track_offset}]
place_pin -pin_name core_clk -layer [lindex $west_pin_layers 0] -location [list 0 $clock_y] \
  -pin_size {0.084 0.024} -force_to_die_boundary

place_pins -hor_layers $west_pin_layers -ver_layers $south_layer \
  -exclude top:* -exclude right:* -exclude bottom:* \
  -exclude left:[lindex $rows 0]-[lindex $rows 1] -exclude left:[lindex $rows 2]-$die_top
