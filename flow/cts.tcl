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
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
      lappend detached [list $inst $iterm [$iterm getNet]]
      lappend detached_pins $iterm
      $iterm disconnect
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
    lassign $entry inst iterm root_net
    set name [$inst getName]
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

      # Take the nearest tree net that is early enough for a new buffer
      set source_net [tree_parent $leaf_net]
      while {$source_net ne "NULL"} {
        set arrival [clock_arrival [net_driver_pin $source_net]]
        if {$arrival + $macro_clock_buffer_delay <= $leaf_arrival - $macro_clock_lead} break
        set parent [tree_parent $source_net]
        if {$parent eq "NULL"} break
        set source_net $parent
      }
      set box [$iterm getBBox]
      set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      dict set macro_clock_nets $name $net
      puts [format "clocked %s from %s at %.1f ps, leaf %s at %.1f ps" $name [$source_net getName] $arrival [$leaf_net getName] $leaf_arrival]
    }
    $iterm connect [dict get $macro_clock_nets $name]
  }
}

# Legalise the tree buffers
detailed_placement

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/cts_hold.txt
puts [format "cts setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 8_cts
