# Placement reports
source flow/common.tcl
load_stage 7_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# Time the placed design with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Count cells, area and thresholds
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

# Estimate congestion by global routing
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

set summary [open $reports/place.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/place.txt]
