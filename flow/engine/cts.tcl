# Engine clock trees
source flow/engine/clock_branches.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
clock_geometry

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

# Place a clock buffer at a point in microns and connect its input
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Run buffers along a line from a point to a target, no further apart than a
# span, and end with one at the target. A target within an eighth of a span
# takes no buffer of its own unless one is asked for.
proc clock_run {name net from_x y to_x {least 0}} {
  set distance [expr {abs($to_x - $from_x)}]
  set steps [expr {$distance < $::clock_trunk_span / 8 ? $least : max($least, int(ceil($distance / $::clock_trunk_span)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [clock_buffer ${name}_$step $::clock_trunk_buffer $net $x $y]
  }
  return $net
}

# Build a balanced tree along a line to its targets and return the net at each
# Each split lies midway between the outermost targets and has a buffer of
# its own, so that every target sits behind the same number of buffers and
# the same length of wire, and no buffer drives more than two runs.
proc clock_line {name net x y targets} {
  set xs [lsort -real [lmap target $targets {lindex $target 0}]]
  if {[llength $targets] == 1} {
    lassign [lindex $targets 0] target_x target_y key
    return [list $key [clock_run $name $net $x $target_y $target_x 1]]
  }
  set split [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set net [clock_run $name $net $x $y $split 1]
  set sorted [lsort -real -index 0 $targets]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_line ${name}w $net $split $y [lrange $sorted 0 [expr {$half - 1}]]] \
         [clock_line ${name}e $net $split $y [lrange $sorted $half end]]
}

# Build the trunk: a run to the split in the strip, the strip's targets, and
# a drop through the middle vertical channel to the channel's targets
proc clock_trunk {name net strip_targets channel_targets} {
  set root_x [expr {[lindex [clock_port_point] 0] + 1.0}]
  set net [clock_run ${name}_run $net $root_x $::clock_strip_y $::clock_middle_x]
  set taps [clock_line ${name}_s $net $::clock_middle_x $::clock_strip_y $strip_targets]
  set drop [clock_buffer ${name}_drop $::clock_drop_buffer $net $::clock_middle_x [expr {$::clock_strip_top - 1.0}]]
  set drop [clock_buffer ${name}_rise $::clock_trunk_buffer $drop $::clock_middle_x [expr {$::clock_channel_bottom + 1.0}]]
  concat $taps [clock_line ${name}_c $drop $::clock_middle_x $::clock_channel_y $channel_targets]
}

proc clock_port_point {} {
  set box [[$::block findBTerm $::clock_port] getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Take every sink off the core clock's port net
set clock_port core_clk
set port_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
set register_pins {}
set gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $slice_pins $register_pins] {
  $iterm disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: took [llength $slice_pins] slice pins, [llength $register_pins] registers and [llength $gates] clock gates off $clock_port"

# Take a register's branch from the scan stitching, unless placement has
# since moved the register to the other line
proc register_branch {inst} {
  set branch [instance_branch $inst]
  set property [odb::dbStringProperty_find $inst clock_branch]
  if {$property ne "NULL" && [string trimright [$property getValue] 0123456789] eq [string trimright $branch 0123456789]} {
    return [$property getValue]
  }
  return $branch
}

# Find the middle register of a group, which stands on a legal place
proc middle_register {iterms} {
  set places [lmap iterm $iterms {
    set box [[$iterm getInst] getBBox]
    list [$box xMin] [$box yMin]
  }]
  lindex [lsort -integer -index 0 $places] [expr {[llength $places] / 2}]
}

# Sort the registers by branch
set branch_pins {}
set branch_registers {}
foreach iterm $register_pins {
  set branch [register_branch [$iterm getInst]]
  dict lappend branch_pins $branch $iterm
  dict lappend branch_registers $branch [[$iterm getInst] getName]
}

# Give each branch its own copy of a clock gate whose registers lie in several
# The gate keeps the branch with most of its registers, and a copy stands
# among the others, so that no gated tree spans the die.
set gate_count 0
set copy_count 0
foreach gate $gates {
  incr gate_count
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_branch {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [register_branch [$iterm getInst]]
      dict lappend by_branch $branch $iterm
      dict lappend branch_registers $branch [[$iterm getInst] getName]
    }
  }
  set sizes [lmap branch [dict keys $by_branch] {list $branch [llength [dict get $by_branch $branch]]}]
  set branches [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
  if {[llength $branches] == 0} {
    set branches [list [instance_branch $gate]]
  }
  dict lappend branch_pins [lindex $branches 0] [$gate findITerm CLK]
  foreach branch [lrange $branches 1 end] {
    set pins [dict get $by_branch $branch]
    set copy_name [string map {\\ "" [ _ ] _ . _} [$gate getName]]_$branch
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${copy_name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[middle_register $pins]
    $copy setPlacementStatus PLACED
    dict lappend branch_pins $branch [$copy findITerm CLK]
    incr copy_count
  }

  # Move the gate to the middle of the registers that it keeps
  if {[dict exists $by_branch [lindex $branches 0]]} {
    $gate setLocation {*}[middle_register [dict get $by_branch [lindex $branches 0]]]
  }
}
puts "cts: $gate_count clock gates, $copy_count copies for other branches"

# Build the trunk from a root buffer beside the port, with a tap for each
# column of the strip and of the channel
lassign [clock_port_point] port_x port_y
set root [clock_buffer core_clock_root $clock_trunk_buffer $port_net [expr {$port_x + 1.0}] $clock_strip_y]
set strip_taps {}
set channel_taps {}
for {set column 0} {$column < [llength $clock_columns]} {incr column} {
  lappend strip_taps [list [lindex $clock_columns $column] $clock_strip_y strip$column]
  lappend channel_taps [list [lindex $clock_columns $column] $clock_channel_y channel$column]
}
set taps [clock_trunk core_clock $root $strip_taps $channel_taps]

# Drive each branch and each slice from its tap through a buffer of its own
# A slice's driver stands below its clock pin. Every branch and slice is then
# a key of the balancing below, with its driver as the key's buffer.
set key_buffers {}
dict for {branch pins} $branch_pins {
  regexp {^(strip|channel)(\d+)$} $branch -> line column
  set net [clock_buffer core_clock_$branch $clock_trunk_buffer [dict get $taps $branch] [lindex $clock_columns $column] [set clock_${line}_y]]
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set key_buffers $branch core_clock_$branch
  dict set buffer_keys core_clock_$branch $branch
  dict set branch_nets $branch $net
  puts [format "cts: branch %-8s %5d sinks" $branch [llength $pins]]
}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu)}]
  set name [[$iterm getInst] getName]
  set nearest [clock_branch $x [expr {$y < $clock_channel_bottom ? $clock_strip_y : $clock_channel_y}]]
  $iterm connect [clock_buffer core_clock_$name $clock_trunk_buffer [dict get $taps $nearest] $x [expr {$y - 1.0}]]
  dict set key_buffers $name core_clock_$name
  dict set buffer_keys core_clock_$name $name
}

# Build a tree below each branch's driver, with a clock of its own there
# The core clock is taken off its port for the tree builder, so that the
# trunk above the drivers stays as it is, and the builder balances each
# branch with its gated registers. The NoC clock's tree is built with them.
set core_period [get_property [get_clocks $clock_port] period]
delete_clock [get_clocks $clock_port]
set tap_clocks {}
dict for {branch net} $branch_nets {
  create_clock -name core_branch_$branch -period $core_period [get_pins core_clock_$branch/Y]
  lappend tap_clocks core_branch_$branch
}

# Take the density limits off the channels, which only steer the global
# placement. The legaliser honours them too, and once the tree's buffers
# stood in the channel between the rows it moved registers out of it, 221 um
# down into the strip and away from their branch.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Build the trees with the router's own tree options from the hooks
set tree_options {}
if {[info commands ::clock_tree_options] ne ""} {
  set tree_options [::clock_tree_options]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr root_only {*}$tree_options

# Restore the constraints and read the arrivals
foreach clock $tap_clocks {
  delete_clock [get_clocks $clock]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the trees before the balancing for the arrival report
write_db $build/8_cts_tree.odb

# Find the timer's clock pin of every register once
set register_clock_pins {}
foreach pin [all_registers -clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL"} {
    dict set register_clock_pins [$inst getName] $pin
  }
}
set branch_clock_pins {}
dict for {branch names} $branch_registers {
  dict set branch_clock_pins $branch [lmap name $names {
    expr {[dict exists $register_clock_pins $name] ? [dict get $register_clock_pins $name] : [continue]}
  }]
}

dict for {branch pins} $branch_clock_pins {
  puts "cts: branch $branch has [llength [dict get $branch_registers $branch]] registers, [llength $pins] timed"
}

proc branch_arrival {branch} {
  mean [lmap pin [dict get $::branch_clock_pins $branch] {get_property $pin arrival_max_rise}]
}

set slice_clock_pin core_clk
proc slice_arrival {name} {
  set pin [get_pins $name/$::slice_clock_pin]
  set slew [get_property $pin slew_max_rise]
  expr {[get_property $pin arrival_max_rise] + [slice_insertion [lindex $::macro_libs 0] $::slice_clock_pin $slew]}
}

proc arrival_of {key} {
  expr {[string match u_slice* $key] ? [slice_arrival $key] : [branch_arrival $key]}
}

# Aim the engine's branches ahead of the slices by the slice registers' lead
# on the view's insertion delay
proc target_of {key} {
  expr {[string match u_slice* $key] ? $::target : $::target - $::slice_register_lead}
}

proc report_arrivals {stage} {
  set arrivals {}
  foreach key $::balance_keys {
    dict set arrivals $key [arrival_of $key]
    puts [format "cts: %-8s at %6.1f ps %s" $key [dict get $arrivals $key] $stage]
  }
  return $arrivals
}

# Add delay cells in front of a buffer, beside it, so that the earliest key
# behind it comes within half a cell of its target
proc delay_to_target {keys buffer} {
  set box [$buffer getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set room [tcl::mathfunc::min {*}[lmap key $keys {expr {[target_of $key] - [arrival_of $key]}}]]
  set cells [expr {int(floor($room / $::clock_delay_step + 0.5))}]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [$buffer getName]/A] \
      -buffer_name core_clock_delay -net_name core_clock_delay -location $location
  }
  return [expr {max(0, $cells)}]
}

# Legalise the delay cells, whose wires then change, and time them again
proc legalise {} {
  detailed_placement
  estimate_parasitics -placement
}

# Aim every branch and slice at the latest of them, or at the set latency
set balance_keys [dict keys $key_buffers]
set arrivals [report_arrivals "before balancing"]
set latest [tcl::mathfunc::max {*}[dict values [dict map {key value} $arrivals {
  expr {[string match u_slice* $key] ? $value : $value + $slice_register_lead}
}]]]
set target $core_clock_latency
if {$latest > $target} {
  puts [format "cts: the latest sinks arrive at %.1f ps, after the target of %.1f ps" $latest $target]
  set target $latest
}
puts [format "cts: target %.1f ps at the slices' registers, %.1f ps at the engine's" $target [expr {$target - $slice_register_lead}]]

# Find the keys behind a trunk buffer
proc keys_below {inst} {
  set keys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set name [$load getName]
    if {[dict exists $::buffer_keys $name]} {
      lappend keys [dict get $::buffer_keys $name]
    } elseif {[string match core_clock* $name]} {
      lappend keys {*}[keys_below $load]
    }
  }
  return $keys
}

# Delay each part of the trunk as high up as its keys allow, so that sinks
# share their delay cells and keep the common path's credit, then go down
proc balance_below {inst} {
  set keys [keys_below $inst]
  if {[llength $keys] == 0} return
  set added [delay_to_target $keys $inst]
  if {$added > 0} {
    estimate_parasitics -placement
    puts "cts: [$inst getName] delayed by $added cells for [join $keys {, }]"
  }
  if {[dict exists $::buffer_keys [$inst getName]]} return
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match core_clock* [[$iterm getInst] getName]]} {
      balance_below [$iterm getInst]
    }
  }
}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    balance_below [$iterm getInst]
  }
}
legalise

# Correct each key for the moves of the legalisation
dict for {key name} $key_buffers {
  delay_to_target [list $key] [$block findInst $name]
}
legalise

set arrivals [report_arrivals "after balancing"]
set late 0
dict for {key value} $arrivals {
  if {abs($value - [target_of $key]) > $clock_delay_step} {
    incr late
  }
}
if {$late > 0} {
  puts "cts: $late branches or slices miss the target by more than $clock_delay_step ps"
}

# Legalise the new cells
detailed_placement
check_placement
estimate_parasitics -placement

# Run each scan chain through its registers in the order of the built trees
source flow/scan_order.tcl
