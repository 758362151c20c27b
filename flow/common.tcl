# Stage set-up
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

source flow/package.tcl
source flow/$level/settings.tcl

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the libraries of one corner, the slow one unless a view asks for another
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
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

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved $name"
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}
