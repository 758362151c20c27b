# Synthesis of one level with gatesyn
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, standard cells first so that they set the units
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $library_dir/$macro.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers and their polarity, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Weigh the leakiest threshold up, to leave SLVT room for the timing ECO
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
