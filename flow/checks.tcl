# Constraint, placement and supply checks
source flow/common.tcl
load_stage 6_stitch
set reports $build/reports
file mkdir $reports
set problems 0

# Find unconstrained endpoints, unclocked registers and missing delays
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks > $reports/check_setup.txt
set lines [llength [split [string trim [read [open $reports/check_setup.txt]]] "\n"]]
if {[string trim [read [open $reports/check_setup.txt]]] ne ""} {
  puts "constraint problems:"
  puts [read [open $reports/check_setup.txt]]
  incr problems
}

# Check the legality of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "illegal placement: $message"
  incr problems
}

# Check that every supply pin is on its net, and that each net is whole
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  incr problems
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply net $net: $message"
    incr problems
  }
}

if {$problems > 0} {
  error "$problems kinds of problems"
}
puts "constraints, placement and supplies are clean"
