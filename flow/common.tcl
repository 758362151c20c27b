# Stage set-up
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

source flow/package.tcl
source flow/$level/settings.tcl
if {[info exists ::env(LAYOUT_TRIAL)]} {
  source $::env(LAYOUT_TRIAL)
}

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the libraries of each corner that the stage asks for, the slow one
# unless a stage or a view names others. A macro view named *_ss.lib has a
# sibling for each corner (*_tt.lib, *_ff.lib).
if {![info exists corners]} {
  set corners SS
}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set library_dir $platform/lib/NLDM
foreach library_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $library_corner]
  }
  foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$corner_option $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty {*}$corner_option [string map [list _ss.lib _[string tolower $library_corner].lib] $lib]
  }
}

# Run a hook of the layout tool's own, where the tool settings define one
proc run_hook {name} {
  if {[info commands ::$name] ne ""} {
    ::$name
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved $name"
}

# Load a checkpoint with its constraints. Once the tree is built, the port
# budgets count from the mean clock arrival, so the constraints are read with
# propagated clocks.
proc load_stage {name} {
  read_db $::build/$name.odb
  if {![regexp {^(\d+)_} $name -> number] || $number >= 8} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Repair to a tighter slew than the limit, where a level sets one
  if {[info exists ::repair_slew_target]} {
    set_max_transition $::repair_slew_target [current_design]
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}
