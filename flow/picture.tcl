# Layout picture
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/package.tcl
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
set stage 7_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $build/$stage.def

# Draw the cells and macros, with the signal and clock wires once routed
set wires [expr {$stage eq "7_place" ? "false" : "true"}]
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option "Nets/Signal $wires" -display_option "Nets/Clock $wires" \
  -display_option {Misc/Instances/Names false} \
  $build/reports/$stage.png
