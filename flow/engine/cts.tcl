# Engine clock trees
set block [ord::get_db_block]
set slice_clock_pin core_clk
set tree_skew [expr {[info exists ::env(TREE_SKEW)] ? $::env(TREE_SKEW) : 30}]
set slice_tolerance 15
set delay_cell BUFx2_ASAP7_75t_R
set delay_limit 8

# Read the slice's own insertion delay from its timing view, by input slew
proc slice_insertion {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$library has no pin $pin"
  }
  set group [string range $text $start end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(([^)]*)\)\s*\{\s*values\(\s*"([^"]*)"} $group -> template values]} {
    error "$library gives no max_clock_tree_path on $pin"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\(\s*"([^"]*)"} [string range $text $at [expr {$at + 400}]] -> index]} {
    error "$library has no template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values]} {
    error "$library: template $template and the values of $pin differ in length"
  }

  # Interpolate between the two nearest slews, holding the ends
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

# Build both trees, with the slices' insertion delay counted
# The router's own tree options come from the hooks, and only the root gets
# a non-default rule, since the strip has little room for wider clock wires
set tree_options {}
if {[info commands ::clock_tree_options] ne ""} {
  set tree_options [::clock_tree_options]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -max_skew $tree_skew -apply_ndr root_only {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the arrival at every register clock pin of a clock, slices apart
proc clock_arrivals {clock} {
  set registers {}
  set slices {}
  foreach pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    set inst [get_property $pin instance]
    if {[get_property [get_property $inst liberty_cell] name] eq $::slice_master} {
      lappend slices [list [get_full_name $inst] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  return [list [lsort -real $registers] $slices]
}

proc median {values} {
  lindex $values [expr {[llength $values] / 2}]
}

# Hold each slice's port registers to the top's own registers
# The tree builder puts the slices on a macro tree of their own and balances
# it against the register tree only coarsely. A slice that comes in early
# gets delay cells in front of its clock pin. One that comes in late cannot
# be mended here and is reported.
lassign [clock_arrivals core_clk] registers slices
set slew [get_property [get_pins [lindex $slices 0 0]/$slice_clock_pin] slew_max_rise]
set slice_delay [slice_insertion [lindex $macro_libs 0] $slice_clock_pin $slew]
puts [format "cts: slice insertion delay %.1f ps at a clock slew of %.1f ps, from its view" $slice_delay $slew]
set target [expr {[median $registers] - $slice_delay}]
set late 0
foreach entry $slices {
  lassign $entry name arrival
  set pin [get_pins $name/$slice_clock_pin]
  set added 0
  # Add cells while the slice is early, and take back the last one if it
  # leaves the slice further off than before
  while {$target - $arrival > $slice_tolerance && $added < $delay_limit} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    estimate_parasitics -placement
    set before $arrival
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $target) < abs($before - $target)} {
      incr added
      continue
    }
    set cell [$block findInst [get_full_name $buffer]]
    set feed [[$cell findITerm A] getNet]
    set delayed [[$cell findITerm Y] getNet]
    set iterm [[$block findInst $name] findITerm $slice_clock_pin]
    $iterm disconnect
    $iterm connect $feed
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    break
  }
  if {abs($arrival - $target) > $slice_tolerance} {
    incr late
  }
  puts [format "cts: %s clock pin at %.1f ps against %.1f ps, %d delay cells" $name $arrival $target $added]
}
if {$late > 0} {
  puts "cts: $late slices miss their aim by more than $slice_tolerance ps"
}

# Legalise the new cells
detailed_placement
check_placement
estimate_parasitics -placement
