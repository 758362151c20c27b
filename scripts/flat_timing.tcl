# Flat timing of the engine and its slices

# Check the inputs
foreach name {PLATFORM_DIR FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_ENGINE_NETLIST FLAT_SLICE_NETLIST FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat error: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF}} {
  puts "flat error: corner $corner is neither SS nor FF"
  exit 1
}
foreach file [list $::env(FLAT_SDC) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SLICE_NETLIST)] {
  if {![file isfile $file]} {
    puts "flat error: no file $file"
    exit 1
  }
}

# Take parasitics only when both levels give them
set engine_spef ""
set slice_spef ""
if {[info exists ::env(FLAT_ENGINE_SPEF)]} { set engine_spef $::env(FLAT_ENGINE_SPEF) }
if {[info exists ::env(FLAT_SLICE_SPEF)]} { set slice_spef $::env(FLAT_SLICE_SPEF) }
if {($engine_spef eq "") != ($slice_spef eq "")} {
  puts "flat error: parasitics are given for one level only"
  exit 1
}
foreach file [list $engine_spef $slice_spef] {
  if {$file ne "" && ![file isfile $file]} {
    puts "flat error: no parasitics file $file"
    exit 1
  }
}
puts "flat corner $corner"
puts "flat mode $mode"

# Read the libraries of the corner
# The SRAM views are typical only, and the constraints derate them.
set build ""
source flow/package.tcl
source flow/slice/settings.tcl
set library_dir $platform/lib/NLDM
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Link the engine around the slice netlist
# The slice's own timing view is not read, so that each placement links to
# the netlist rather than to a library cell.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design tse_engine
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tse_slice" u_slice*] {get_full_name $cell}]]
puts "flat slices [llength $slices]"

# Read the parasitics, each slice placement under its own path
if {$engine_spef eq ""} {
  puts "flat parasitics none"
} else {
  read_spef $engine_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  puts "flat parasitics $engine_spef $slice_spef"
}

# Read the constraints of the mode
# With parasitics the netlists come from routed layouts, so the clock trees
# are built and the port budgets count from the mean arrival.
set clock_tree_built [expr {$engine_spef ne ""}]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of the corner
file mkdir $::env(FLAT_REPORTS)
set stem $::env(FLAT_REPORTS)/${mode}_$corner
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 5 -format end > $stem.ends.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $stem.paths.txt
  puts [format "flat setup_slack_ps %.1f" [sta::worst_slack -max]]
} else {
  report_checks -path_delay min -group_path_count 5 -format end > $stem.ends.txt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $stem.paths.txt
  puts [format "flat hold_slack_ps %.1f" [sta::worst_slack -min]]
}

# Find the registers on paths through the slice pins
# Leave out the clock pin, and scan_en, which reaches every flop and would
# make every register a port register.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] ni {core_clk scan_en}} {
      lappend boundary $pin
    }
  }
}
set port_cells {}
foreach pin [get_fanin -to $boundary -startpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach cell [get_fanout -from $boundary -endpoints_only -flat -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# Measure the clock arrival at every register
# As the sign-off command does, take the midpoint of early and late rise
# arrival, and leave out macros and clock gates, which are no sinks of a tree.
set is_sink {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set total 0.0
  set count 0
  set sides {engine {} slice {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $is_sink $master]} {
      set clocked_output 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set clocked_output 1 }
      }
      dict set is_sink $master [expr {![get_property $cell is_macro] && !$clocked_output}]
    }
    if {![dict get $is_sink $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    set arrival [expr {($early + $late) / 2.0}]
    set total [expr {$total + $arrival}]
    incr count
    set cell_name [get_full_name $cell]
    if {[dict exists $port_cells $cell_name]} {
      set side [expr {[regexp {^u_slice\d+/} $cell_name] ? "slice" : "engine"}]
      dict lappend sides $side [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    puts "flat clock $name period_ps $period sinks 0"
    continue
  }
  set mean [expr {$total / $count}]
  puts [format "flat clock %s period_ps %.1f sinks %d mean_ps %.1f" $name $period $count $mean]

  # Report each side of the boundary, and the port register furthest from the mean
  set worst -1
  set worst_pin ""
  dict for {side entries} $sides {
    if {![llength $entries]} continue
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set side_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "flat ports %s %s count %d min_ps %.1f mean_ps %.1f max_ps %.1f" $name $side \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $side_mean [tcl::mathfunc::max {*}$arrivals]]
    foreach entry $entries {
      set offset [expr {abs([lindex $entry 0] - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin [lindex $entry 1]
      }
    }
  }
  if {$worst >= 0} {
    puts [format "flat port_offset %s worst_ps %.1f pin %s" $name $worst $worst_pin]
  }
}
puts "flat done"
