# Extraction of a routed level by OpenROAD's extractor
# The timing ECO reads these parasitics beside its own: on the routed 830 MHz
# engine the router's own extraction gave the clock trunks' wires about a fifth
# less coupling than OpenROAD's, and its hold view of three scan inputs read
# 27 ps above the sign-off run's, which extracts with OpenROAD (runs/release_1_2.rst).
# Inputs from the environment: LEVEL, PLATFORM_DIR, EXTRACT_DEF (the routed
# level) and EXTRACT_SPEF (the result).
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/package.tcl
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, in the libraries' units, which one library sets
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib.gz]] 0]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted [llength [[ord::get_db_block] getNets]] nets into $::env(EXTRACT_SPEF)"
