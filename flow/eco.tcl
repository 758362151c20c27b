# Timing ECO on a routed level
# The base layout is taken as it was signed off, with the constraints of the
# new revision. Repair may resize cells, swap their threshold voltage, add
# buffers and move cells, and the changed nets are routed again.
set corners {SS FF}
source flow/common.tcl
source $::env(ECO_SETTINGS)
load_stage eco_start
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
}
puts "eco: [dict size $start_cells] cells at the start, fill left out"

# Take the fill out, so that repair has room
remove_fillers

# Read parasitics back for each corner, since one extraction in a session of
# two corners leaves the fast corner's hold wrong, and the constraints again,
# so that the port budgets count from the mean clock arrival on these wires
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::repair_slew_target]} {
    set_max_transition $::repair_slew_target [current_design]
  }
}

# Extract the level as it stands with OpenROAD's extractor (flow/extract.tcl),
# the extraction that sign-off times on, and return the SPEF
proc open_extraction {tag} {
  set def $::build/$tag.def
  set spef $::build/$tag.open.spef
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $::build/logs/extract_$tag.log} message]} {
    error "eco: the extraction of $tag failed ($message), see $::build/logs/extract_$tag.log"
  }
  if {![file exists $spef]} {
    error "eco: the extraction of $tag wrote no $spef"
  }
  return $spef
}

# Worst hold slack of each clocked input port, with its launching clock
proc port_hold_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} continue
    dict set slacks $name [list $port [get_full_name $clock] [get_property $path slack]]
  }
  return $slacks
}

# Every input's hold budget in the level's constraints is 0, which the port
# margins below replace
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_input_delay\s.*-min\s+(\S+)} $line -> budget] && $budget ne "0"} {
    error "eco: an input's hold budget is not 0 in $sdc: $line"
  }
}
close $sdc_file

# Time the start on OpenROAD's extraction, as sign-off does
read_parasitics [open_extraction eco_start]
set open_setup [sta::worst_slack -max]
set open_hold [sta::worst_slack -min]
set open_ports [port_hold_slacks]
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/eco_start_open_hold.txt
puts [format "eco start open extraction setup_wns_ps %.1f hold_wns_ps %.1f" $open_setup $open_hold]

# Time the start on the layout tool's extraction, which its repair reads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_parasitics $build/eco_start.spef
puts [format "eco start setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_start_setup.txt

# Port hold margins
# The layout tool's extraction reads the clock trunks' wires with less
# coupling than OpenROAD's, so at a port whose registers sit on a long trunk it
# sees more hold than sign-off (27 ps at the 830 MHz engine's scan_in[96]).
# Where the layout tool's view of an input's hold is the better one, the
# input's hold budget in the repair's view falls by the difference, so that
# repair aims at the margin as sign-off will read it. Register paths share
# their trunk at both ends, and are left to the margin.
set margins {}
set reference {}
foreach {name entry} [port_hold_slacks] {
  lassign $entry port clock slack
  if {![dict exists $open_ports $name]} continue
  set open_slack [lindex [dict get $open_ports $name] 2]
  set gap [expr {$slack - $open_slack}]
  if {$gap <= 0} continue
  if {![dict exists $reference $clock]} {
    dict set reference $clock [at_mean_arrival $clock]
  }
  set_input_delay {*}[dict get $reference $clock] -min [expr {-$gap}] $port
  dict set margins $name $gap
}
set worst_gap 0
set worst_port none
dict for {name gap} $margins {
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_port $name
  }
}
puts [format "eco port hold margins: %d inputs, the largest %.1f ps at %s" [dict size $margins] $worst_gap $worst_port]
set margin_file [open $reports/eco_port_hold_margins.txt w]
dict for {name gap} $margins {
  puts $margin_file [format "%s %.1f" $name $gap]
}
close $margin_file

# Repair on extracted wires and route the changes
if {[info commands ::eco_repair] eq ""} {
  error "eco: the layout tool's hooks define no eco_repair"
}
eco_repair

# Count what changed against the start
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master start_location
  if {[$master getName] ne $start_master} {
    incr resized
  }
  if {[$inst getLocation] ne $start_location} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - [dict size $kept]}]
set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
puts [format "eco changes: %d added, %d removed, %d resized, %d moved, %.2f%% of %d cells" \
  $added $removed $resized $moved $share [dict size $start_cells]]
if {$share > $eco_change_limit_pct} {
  error [format "eco: %.2f%% of the cells changed, over the round's limit of %g%%" $share $eco_change_limit_pct]
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Write the layout and its netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
puts "saved final"

# Time the result on extracted wires, with the level's constraints as they are
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_parasitics $build/final.spef
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/final_hold.txt
puts [format "eco final setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

# And on OpenROAD's extraction, as sign-off times it
read_parasitics [open_extraction final]
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/final_open_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/final_open_hold.txt
puts [format "eco final open extraction setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
