# Scan chain stitching by location
source flow/common.tcl
load_stage 5_gplace

set block [ord::get_db_block]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Make sure a pin has a net, and return it
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Name the clock gate that drives a clock pin, or none
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# Collect the scan flops by clock, with the clock gate of each
set dbu [$block getDbUnitsPerMicron]
array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [clock_port $clock_pin]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops($clock) [list $x $y $inst [clock_gate_of $clock_pin]]
}

# Order a half strip along y, one clock gate's flops after another
# Neighbours in a chain then share their clock gate and most of the tree,
# so the shift path's hold check gets the common path's credit. Groups go by
# their mean y, and flops without a gate form one group each.
proc gate_order {entries direction} {
  array set groups {}
  foreach entry $entries {
    set gate [lindex $entry 3]
    if {$gate eq ""} {
      set gate "free:[[lindex $entry 2] getName]"
    }
    lappend groups($gate) $entry
  }
  set keys {}
  foreach gate [array names groups] {
    set sum 0.0
    foreach entry $groups($gate) {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend keys [list [expr {$sum / [llength $groups($gate)]}] $gate]
  }
  set order {}
  foreach key [lsort -real -$direction -index 0 $keys] {
    lappend order {*}[lsort -real -$direction -index 1 $groups([lindex $key 1])]
  }
  return $order
}
foreach clock [array names flops] {
  if {[lsearch -index 0 $scan_groups $clock] < 0} {
    error "[llength $flops($clock)] scan flops on clock '$clock', which has no chains"
  }
}

# Drop a net that reaches no port or cell input any more, with the cells
# that only drove it (the tie or buffer that held the port in the RTL)
proc drop_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        set used 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead_net $input
    }
  }
}

# Cut a clock's flops into chains of equal length, west to east, unless the
# level has its own cut
proc chain_strips {clock members count} {
  set total [llength $members]
  set strips {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count}]
    lappend strips [lrange $members $start [expr {$end - 1}]]
  }
  return $strips
}
if {[file exists flow/$level/scan_chains.tcl]} {
  source flow/$level/scan_chains.tcl
}

# Stitch each strip as a chain
# Each chain runs north through the west half of its strip and back south
# through the east half, so it starts and ends near the south pins.
foreach group $scan_groups {
  lassign $group clock first count
  set members [lsort -real -index 0 $flops($clock)]
  set total [llength $members]
  set strips [chain_strips $clock $members $count]
  set longest [tcl::mathfunc::max {*}[lmap strip $strips {llength $strip}]]
  if {$longest > $scan_chain_limit} {
    puts "Warning: $total flops on $clock need chains of $longest, over $scan_chain_limit"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lindex $strips $chain]
    set half [expr {[llength $strip] / 2}]
    set order [concat [gate_order [lrange $strip 0 [expr {$half - 1}]] increasing] \
                      [gate_order [lrange $strip $half end] decreasing]]

    # End no chain on a synchroniser's first stage, which must feed only its
    # second stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last 2] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    set bit [expr {$first + $chain}]
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan port for chain $bit"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $in_net
    }

    set previous $in_net
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} {
      drop_dead_net $old_net
    }
    $out_port connect $previous
    puts [format "chain %3d on %s: %4d flops" $bit $clock [llength $order]]
  }
}

# Place the scan pins next to their chains, and make the placement legal
source flow/$level/pins.tcl
detailed_placement

save_stage 6_stitch
write_verilog $build/6_stitch.v
