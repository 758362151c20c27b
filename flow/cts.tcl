# Clock tree and repair
set corners {SS FF}
source flow/common.tcl
load_stage 7_place
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Estimate clock wires on their own layer
set_wire_rc -clock -layer $clock_estimate_layer

if {[file exists flow/$level/cts.tcl]} {
  # Build the level's own tree
  source flow/$level/cts.tcl
} else {
  # Take the SRAM clock pins off the tree
  # The tree builder would give the SRAMs a tree of their own, clocked far
  # from their input registers, which costs hold buffers at every input.
  set detached {}
  set detached_pins {}
  proc clock_gate_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
      }
    }
    return NULL
  }
  # An SRAM clocked through its own clock gate keeps the gate, and the
  # gate's clock pin comes off the tree instead.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
      set pin $iterm
      set gate [clock_gate_driver [$iterm getNet]]
      if {$gate ne "NULL"} {
        set pin [$gate findITerm CLK]
      }
      lappend detached_pins $iterm
      if {[lsearch -exact $detached_pins $pin] >= 0 && $pin ne $iterm} continue
      lappend detached [list $inst $pin [$pin getNet] $iterm]
      lappend detached_pins $pin
      $pin disconnect
    }
  }
  puts "took [llength $detached] SRAM clock pins off the tree"

  # Build the register tree
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -max_skew $clock_max_skew -apply_ndr none
  run_hook after_clock_tree

  # Clock each SRAM ahead of the registers that feed it
  # The SRAMs want 50 ps of hold at every input, which a register's clock to
  # output does not give at FF. Each SRAM gets its own clock buffer beside its
  # clock pin, fed from the tree some levels above its input registers' leaf
  # buffer, so that it is clocked earlier than they are. Repair buffers
  # between a register and the SRAM are followed back to the register.
  proc register_clock_net {net depth} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set clock_pin [$cell findITerm CLK]
      if {$clock_pin ne "NULL"} {
        return [$clock_pin getNet]
      }
      set input [$cell findITerm A]
      if {$depth > 0 && $input ne "NULL" && [$input getNet] ne "NULL"} {
        return [register_clock_net [$input getNet] [expr {$depth - 1}]]
      }
    }
    return NULL
  }

  proc tree_parent {net} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
    return NULL
  }

  proc net_driver_pin {net} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    return ""
  }

  # Late arrival of the clock at a pin of the slow corner, in ps
  proc clock_arrival {name} {
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports $name]
    }
    with_output_to_variable text {report_arrival -scene SS -digits 3 $objects}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $name"
    }
    return $late
  }

  estimate_parasitics -placement
  set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
  set macro_clock_nets {}
  foreach entry $detached {
    lassign $entry inst iterm root_net macro_pin
    set name [$inst getName]
    set gated [expr {$iterm ne $macro_pin}]
    if {![dict exists $macro_clock_nets $name]} {
      # Find the earliest leaf among the SRAM's input registers
      set leaf_net NULL
      set leaf_arrival 0
      set seen {}
      foreach input [$inst getITerms] {
        if {[lsearch -exact $detached_pins $input] >= 0 || [$input getNet] eq "NULL" || ![$input isInputSignal]} continue
        if {[[$input getMTerm] getSigType] in {POWER GROUND}} continue
        set net [register_clock_net [$input getNet] 4]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set arrival [clock_arrival [net_driver_pin $net]]
        if {$leaf_net eq "NULL" || $arrival < $leaf_arrival} {
          set leaf_net $net
          set leaf_arrival $arrival
        }
      }
      if {$leaf_net eq "NULL"} {
        error "no input register found for $name"
      }

      # Take the nearest tree net that is early enough for a new buffer, and
      # for the SRAM's clock gate where it has one
      set delay [expr {$macro_clock_buffer_delay + ($gated ? $macro_clock_gate_delay : 0)}]
      # Nets driven by fewer than macro_clock_top_depth buffers from the port
      # span a large part of the die, and the wire to the SRAM would load
      # them, so that the registers below are clocked later; the lead is cut
      # short there instead.
      set source_net [tree_parent $leaf_net]
      while {$source_net ne "NULL"} {
        set arrival [clock_arrival [net_driver_pin $source_net]]
        if {$arrival + $delay <= $leaf_arrival - $macro_clock_lead} break
        set parent [tree_parent $source_net]
        if {$parent eq "NULL"} break
        set depth 0
        for {set up $parent} {[tree_parent $up] ne "NULL"} {set up [tree_parent $up]} { incr depth }
        if {$depth < $macro_clock_top_depth} break
        set source_net $parent
      }
      dict set macro_clock_nets $name $source_net
      puts [format "clocked %s from %s at %.1f ps, leaf %s at %.1f ps" $name [$source_net getName] $arrival [$leaf_net getName] $leaf_arrival]
    }
    set source_net [dict get $macro_clock_nets $name]

    # The buffer stands beside the SRAM's clock pin. A clock gate takes the
    # tree net, and the buffer drives the pin from the gate's output, so
    # that the gate sees one small load.
    if {$gated} {
      $iterm connect $source_net
      set buffer_input [$macro_pin getNet]
      $macro_pin disconnect
    } else {
      set buffer_input $source_net
    }
    set box [$macro_pin getBBox]
    set buffer_name ${name}_[[$macro_pin getMTerm] getName]_buffer
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $buffer_input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $macro_pin connect $net
  }

  # Clock the registers that write the SRAMs a little later
  # The clock gate in front of an SRAM takes part of the lead that covers its
  # 50 ps of hold. The registers that drive its write data through buffers
  # and inverters alone each take a clock buffer below their leaf buffer,
  # which gives that back on every SRAM that they write at once, for a
  # buffer's delay less of setup on the paths into them.
  if {[info exists macro_late_pins]} {
    proc launch_register {net depth} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          return $cell
        }
        set input [$cell findITerm A]
        if {$depth > 0 && $input ne "NULL" && [$input getNet] ne "NULL"} {
          return [launch_register [$input getNet] [expr {$depth - 1}]]
        }
      }
      return NULL
    }
    set late {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        set wanted 0
        foreach pattern $macro_late_pins {
          if {[string match $pattern $pin]} { set wanted 1 }
        }
        if {!$wanted || [$input getNet] eq "NULL"} continue
        set register [launch_register [$input getNet] 4]
        if {$register eq "NULL"} continue
        set leaf [[$register findITerm CLK] getNet]
        if {$leaf eq "NULL" || [lsearch -exact $detached_pins [$register findITerm CLK]] >= 0} continue
        dict set late [$leaf getName] [$register getName] $register
      }
    }
    set late_master [[ord::get_db] findMaster $macro_late_buffer]
    set moved 0
    dict for {leaf_name registers} $late {
      set leaf [$block findNet $leaf_name]
      set x 0
      set y 0
      dict for {name register} $registers {
        set box [$register getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set count [dict size $registers]
      set net $leaf
      for {set stage 0} {$stage < $macro_late_stages} {incr stage} {
        set buffer [odb::dbInst_create $block $late_master ${leaf_name}_late_buffer_$stage]
        set input $net
        set net [odb::dbNet_create $block ${leaf_name}_late_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
        $buffer setPlacementStatus PLACED
      }
      dict for {name register} $registers {
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
      }
    }
    puts "clocked $moved SRAM write registers later, below [dict size $late] leaf buffers"
  }
}

# Legalise the tree buffers
detailed_placement

# Run each scan chain through its registers in the order of the built tree,
# where the level's own tree has not done so
if {![file exists flow/$level/cts.tcl]} {
  estimate_parasitics -placement
  source flow/scan_order.tcl
  detailed_placement
}

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Repair setup, then hold, against the built tree
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# Hold repair may take the kit's delay cells, which pad a path in fewer cells
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/cts_hold.txt
puts [format "cts setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 8_cts
