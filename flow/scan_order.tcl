# Scan chains in the order of the built clock tree
# The chains were stitched by location before the tree existed; at the engine
# about 6,000 of their 14,500 links joined registers on different leaves of a
# branch, and those links took about 7,800 hold buffers after routing. Each
# chain keeps its registers and its ports here, and runs through them leaf by
# leaf in the tree's own order, so that neighbours share their leaf or the
# lowest common buffer above it, and the shift path's hold check gets the
# common path's credit instead of buffers.

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock nets from the root down to a register's clock pin
proc scan_order_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver [scan_order_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$depth >= 64} {
    error "clock path of [$inst getName] has no root"
  }
  return $path
}

proc scan_order_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan_order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order items {point payload} from a start point to an end point: the item
# nearest the end goes last, the rest follow the nearest neighbour
proc scan_order_tour {items start end} {
  if {[llength $items] <= 1} {
    return $items
  }
  set last_index 0
  for {set i 1} {$i < [llength $items]} {incr i} {
    if {[scan_order_distance [lindex $items $i 0] $end] < [scan_order_distance [lindex $items $last_index 0] $end]} {
      set last_index $i
    }
  }
  set last [lindex $items $last_index]
  set rest [lreplace $items $last_index $last_index]
  set order {}
  set here $start
  while {[llength $rest] > 0} {
    set best 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[scan_order_distance [lindex $rest $i 0] $here] < [scan_order_distance [lindex $rest $best 0] $here]} {
        set best $i
      }
    }
    set item [lindex $rest $best]
    lappend order $item
    set here [lindex $item 0]
    set rest [lreplace $rest $best $best]
  }
  lappend order $last
  return $order
}

# Order registers {inst path point} below a depth of their clock paths,
# children of one net together and in tour order
proc scan_order_tree {members depth start end} {
  set groups [dict create]
  foreach member $members {
    set path [lindex $member 1]
    if {[llength $path] > $depth + 1} {
      set key [lindex $path [expr {$depth + 1}]]
    } else {
      set key "sink:[[lindex $member 0] getName]"
    }
    dict lappend groups $key $member
  }
  if {[dict size $groups] == 1} {
    set only [lindex [dict values $groups] 0]
    if {[llength $only] == 1} {
      return $only
    }
    return [scan_order_tree $only [expr {$depth + 1}] $start $end]
  }
  set items {}
  dict for {key group} $groups {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 2 0]}]
      set y [expr {$y + [lindex $member 2 1]}]
    }
    lappend items [list [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] $group]
  }
  set items [scan_order_tour $items $start $end]
  set order {}
  set here $start
  for {set i 0} {$i < [llength $items]} {incr i} {
    set group [lindex $items $i 1]
    set next [expr {$i + 1 < [llength $items] ? [lindex $items [expr {$i + 1}] 0] : $end}]
    if {[llength $group] == 1} {
      lappend order {*}$group
    } else {
      lappend order {*}[scan_order_tree $group [expr {$depth + 1}] $here $next]
    }
    set here [lindex $order end 2]
  }
  return $order
}

# Drop a net that reaches no port or cell input any more, with the buffers
# that only drove it
proc scan_order_drop {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  set dropped 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        error "scan_order: [$inst getName] still drives a net"
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr dropped
    foreach input $inputs {
      incr dropped [scan_order_drop $input]
    }
  }
  return $dropped
}

# The source of every cell input but the scan inputs, followed back through
# buffers, so that the new order can be shown to leave the logic as it was
proc scan_order_net_source {net} {
  if {[dict exists $::scan_order_sources $net]} {
    return [dict get $::scan_order_sources $net]
  }
  set source "[$net getName]:undriven"
  foreach port [$net getBTerms] {
    set source "port:[$port getName]"
  }
  set driver [scan_order_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set source [scan_order_net_source [$input getNet]]
    } else {
      set source "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  dict set ::scan_order_sources $net $source
  return $source
}

proc scan_order_logic {} {
  set ::scan_order_sources [dict create]
  set logic [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} continue
      dict set logic "[$inst getName]/$pin" [scan_order_net_source [$iterm getNet]]
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL" || [string match scan_out* [$port getName]]} continue
    dict set logic "port:[$port getName]" [scan_order_net_source [$port getNet]]
  }
  return $logic
}

proc scan_order_chains {} {
  set block [ord::get_db_block]
  set total_links 0
  set total_shared_before 0
  set total_shared_after 0
  set total_dropped 0
  set kept 0
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> bit]} continue

    # Walk back from the output port through buffers to the scan input port
    # The output end moves with the last register at the first load that
    # leads only to the port: a buffer that also drives logic keeps its input.
    set net [$port getNet]
    set out_load $port
    set out_load_free 1
    set flops {}
    set complete 0
    while {$net ne "NULL"} {
      set driver [scan_order_driver $net]
      if {$driver eq ""} {
        foreach other [$net getBTerms] {
          if {[$other getName] eq "scan_in\[$bit\]"} {
            set complete 1
          }
        }
        break
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
        continue
      }
      # Only buffers stand between the registers and the ports
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
      if {[llength $flops] == 0 && $out_load_free} {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads == 1} {
          set out_load $input
        } else {
          set out_load_free 0
        }
      }
      set net [$input getNet]
    }
    if {!$complete || [llength $flops] < 2} {
      # A chain through a slice or its stage registers keeps its order
      incr kept
      continue
    }

    # Order its registers along the tree, from the input port to the output
    set members {}
    foreach inst $flops {
      set path [scan_order_clock_path $inst]
      lappend members [list $inst $path [scan_order_point $inst]]
    }
    set shared_before 0
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[lindex $members $i 1 end] eq [lindex $members [expr {$i - 1}] 1 end]} {
        incr shared_before
      }
    }
    set in_net [[[lindex $flops 0] findITerm SI] getNet]
    set in_box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    set out_box [$port getBBox]
    set start [list [expr {([$in_box xMin] + [$in_box xMax]) / 2.0}] [expr {([$in_box yMin] + [$in_box yMax]) / 2.0}]]
    set end [list [expr {([$out_box xMin] + [$out_box xMax]) / 2.0}] [expr {([$out_box yMin] + [$out_box yMax]) / 2.0}]]
    set order [scan_order_tree $members -1 $start $end]
    if {[llength $order] != [llength $members]} {
      error "scan_order: chain $bit lost registers ([llength $order] of [llength $members])"
    }

    # End no chain on a synchroniser's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last 0] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    # Take the chain apart and join it again in the new order
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    $out_load disconnect
    set previous $in_net
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan_order: [$inst getName] has no net on QN"
      }
    }
    $out_load connect $previous
    foreach name [lsort -unique $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        incr total_dropped [scan_order_drop $old]
      }
    }

    set shared_after 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[lindex $order $i 1 end] eq [lindex $order [expr {$i - 1}] 1 end]} {
        incr shared_after
      }
    }
    incr total_links [expr {[llength $order] - 1}]
    incr total_shared_before $shared_before
    incr total_shared_after $shared_after
  }
  puts [format "scan_order: %d links, %d on one leaf before and %d after; %d buffers dropped; %d chains through slices kept" \
    $total_links $total_shared_before $total_shared_after $total_dropped $kept]
}

set logic_before [scan_order_logic]
scan_order_chains
set logic_after [scan_order_logic]
set changed 0
dict for {pin source} $logic_before {
  if {![dict exists $logic_after $pin] || [dict get $logic_after $pin] ne $source} {
    if {$changed < 10} {
      puts "scan_order: $pin was driven from $source, now [expr {[dict exists $logic_after $pin] ? [dict get $logic_after $pin] : {nothing}}]"
    }
    incr changed
  }
}
if {$changed > 0 || [dict size $logic_after] != [dict size $logic_before]} {
  error "scan_order: the new order changed $changed logic inputs ([dict size $logic_before] before, [dict size $logic_after] after)"
}
puts "scan_order: [dict size $logic_after] logic inputs keep their sources"
