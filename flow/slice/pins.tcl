# Slice pins
# Every port is on the south edge under the central column, where the
# port registers sit. The column lies between the two inner banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [lindex $die_area 2]
set middle [expr {$die_right / 2}]
set central_left 0
set central_right $die_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$right < $middle} {
    set central_left [expr {max($central_left, $right)}]
  } elseif {$left > $middle} {
    set central_right [expr {min($central_right, $left)}]
  }
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-[format %.2f $central_left] \
  -exclude bottom:[format %.2f $central_right]-$die_right
