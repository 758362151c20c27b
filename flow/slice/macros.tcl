# Slice SRAM placement
# Banks stand in columns two SRAMs high, banks 0 and 1 west, banks 2 and 3
# east. Each SRAM has its pins on its west edge, so the west banks are
# mirrored (MY) to face east and the east banks face west. The inner banks
# face the central column and the outer banks face an 8 um channel, whose
# wires cross the inner bank on M5 and M6.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set track_pitch 0.048

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Find the table SRAMs by master and hierarchy
set table_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  set name [$inst getName]
  if {![regexp $bank_pattern $name -> bank] || ![regexp $ram_pattern $name -> row]} {
    error "cannot tell bank and SRAM of $name"
  }
  set ram [lsearch -exact $ram_rows $row]
  lappend table_rams [list $bank $ram $inst]
}
if {[llength $table_rams] != 8} {
  error "expected 8 $table_master instances, found [llength $table_rams]"
}

# Set the columns from the SRAM size
set master [[lindex $table_rams 0 2] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]
set column_x(0) [snap $core_left $site_width]
set column_x(1) [snap [expr {$column_x(0) + $ram_width + $channel_width}] $site_width]
set column_x(3) [snap [expr {$core_right - $ram_width}] $site_width]
set column_x(2) [snap [expr {$column_x(3) - $channel_width - $ram_width}] $site_width]
set column_orient(0) MY
set column_orient(1) MY
set column_orient(2) R0
set column_orient(3) R0

# Stack each bank against the top of the core, on the M4 track grid
# The two SRAMs of a bank stand a gap apart, because the top pin of the lower
# one lies at its edge on M4 and would touch the upper one's obstruction.
set stack_y [snap [expr {$core_top - 2 * $ram_height - $ram_gap}] $track_pitch]
foreach entry $table_rams {
  lassign $entry bank ram inst
  set y [expr {$stack_y + $ram * ($ram_height + $ram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $column_x($bank) $y] -orientation $column_orient($bank) -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %d sram %d %-40s at %8.3f %8.3f %s" $bank $ram [$inst getName] $column_x($bank) $y $column_orient($bank)]
}

# Put the queue SRAM at the top of the central column
set central_left [expr {$column_x(1) + $ram_width}]
set central_right $column_x(2)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} continue
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [snap [expr {($central_left + $central_right - $width) / 2}] $site_width]
  set y [snap [expr {$core_top - $height}] $track_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "queue %-40s at %8.3f %8.3f R0" [$inst getName] $x $y]
}

