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

# Time the start on extracted wires, read back for each corner, since one
# extraction in a session of two corners leaves the fast corner's hold wrong
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_start.spef
}
puts [format "eco start setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/eco_start_setup.txt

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

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/final_hold.txt
puts [format "eco final setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
