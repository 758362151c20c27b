# Fill, final checks and hand-off views
set corners {SS FF}
source flow/common.tcl
load_stage 10_route
set reports $build/reports
file mkdir $reports

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Drop the placement blockages, which only guided placement; a DEF cannot
# hold one that is both soft and partial
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Write the layout and its netlist
# Extraction drops the router's patches, so the layout is written first.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc
puts "saved final"

# Time the routed layout on extracted wires, with the port budgets read
# again against the extracted tree
set file [open $reports/route_drc.rpt]
set route_faults [regexp -all -line {^violation type} [read $file]]
close $file
if {!$routed_repair || $route_faults > 0} {
  puts "final: routing left $route_faults faults, so the layout is not extracted here"
  exit 0
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Read the wires back for each corner, since one extraction in a session of
# two corners leaves the fast corner's hold figures wrong
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/final_hold.txt
puts [format "final setup_wns_ps %.1f hold_wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
