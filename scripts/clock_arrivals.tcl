# Clock arrivals of the engine by region
source flow/common.tcl
foreach name {CLOCK_DB CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "arrivals error: $name is not set"
    exit 1
  }
}
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "core_clk"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]

# Load the database with propagated clocks
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
if {$parasitics eq "extraction"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -$parasitics
}
puts "arrivals database $::env(CLOCK_DB) corner $corner, wires by $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the rows and columns of the slices
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  lappend slice_boxes [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
set bottoms [lsort -real -unique [lmap entry $slice_boxes {lindex $entry 2}]]
set tops [lsort -real -unique [lmap entry $slice_boxes {lindex $entry 4}]]
set strip_top [lindex $bottoms 0]
set channel_bottom [lindex $tops 0]
set channel_top [lindex $bottoms end]
set column_edges [lsort -real -unique [lmap entry $slice_boxes {lindex $entry 1}]]

proc region_of {x y} {
  if {$y < $::strip_top} {
    set region strip
  } elseif {$y >= $::channel_bottom && $y < $::channel_top} {
    set region channel
  } else {
    set region beside
  }
  set column 0
  for {set i 1} {$i < [llength $::column_edges]} {incr i} {
    if {$x >= [lindex $::column_edges $i]} {
      set column $i
    }
  }
  return "$region/$column"
}

# Trace a clock pin back to its nearest clock gate and its leaf driver
proc clock_source {iterm} {
  set leaf ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $leaf open]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list $leaf port]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list $leaf undriven]
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list $leaf [$inst getName]]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list $leaf [$inst getName]]
    }
  }
  return [list $leaf deep]
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list $count $low [lindex $values [expr {$count / 2}]] $high [expr {$high - $low}]]
}

# Read the slice's insertion delay from its timing view
proc view_insertion {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set group [string range $text $start end]
  if {$start < 0 || ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(([^)]*)\)\s*\{\s*values\(\s*"([^"]*)"} $group -> template values]} {
    error "$library gives no max_clock_tree_path on $pin"
  }
  set values [split [string map {" " ""} $values] ,]
  set at [string first "lu_table_template($template)" $text]
  regexp {index_1\(\s*"([^"]*)"} [string range $text $at [expr {$at + 400}]] -> index
  set index [split [string map {" " ""} $index] ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set upper [lindex $index $i]
    if {$slew <= $upper} {
      set lower [lindex $index [expr {$i - 1}]]
      set low [lindex $values [expr {$i - 1}]]
      set high [lindex $values $i]
      return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
    }
  }
  return [lindex $values end]
}

# Collect the register clock pins of the clock
set by_region {}
set by_gate {}
set gate_places {}
set all {}
set slices {}
foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  if {[$master getName] eq $slice_master} {
    lappend slices [list $name $arrival [get_property $pin slew_max_rise]]
    continue
  }
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict lappend by_region $region $arrival
  lappend all $arrival
  lassign [clock_source [$inst findITerm CLK]] leaf gate
  dict lappend by_gate $gate $arrival
  if {![dict exists $gate_places $gate]} {
    set gate_inst [$block findInst $gate]
    set place "-"
    if {$gate_inst ne "NULL"} {
      set gate_box [$gate_inst getBBox]
      set place [region_of [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]]
    }
    dict set gate_places $gate $place
  }
}

# Report the regions, the slices and the clock gates
set report [open $::env(CLOCK_REPORT) w]
set line [format "%-14s %6s %8s %8s %8s %8s" region registers min_ps median_ps max_ps spread_ps]
puts $report $line
puts "arrivals $line"
foreach region [lsort [dict keys $by_region]] {
  set line [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $region {*}[summary [dict get $by_region $region]]]
  puts $report $line
  puts "arrivals $line"
}
set line [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" all {*}[summary $all]]
puts $report $line
puts "arrivals $line"

puts $report ""
set line [format "%-12s %8s %8s %12s %10s" slice pin_ps slew_ps insertion_ps inside_ps]
puts $report $line
puts "arrivals $line"
foreach entry [lsort -index 0 $slices] {
  lassign $entry name arrival slew
  set insertion [view_insertion [string map [list _ss.lib _[string tolower $corner].lib] [lindex $macro_libs 0]] core_clk $slew]
  set line [format "%-12s %8.1f %8.1f %12.1f %10.1f" $name $arrival $slew $insertion [expr {$arrival + $insertion}]]
  puts $report $line
  puts "arrivals $line"
}

puts $report ""
puts $report [format "%-50s %-10s %6s %8s %8s %8s %8s" gate place registers min_ps median_ps max_ps spread_ps]
set gate_rows {}
dict for {gate values} $by_gate {
  lappend gate_rows [list $gate [dict get $gate_places $gate] {*}[summary $values]]
}
foreach row [lsort -real -decreasing -index 6 $gate_rows] {
  puts $report [format "%-50s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
close $report
puts "arrivals done"
