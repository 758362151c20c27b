# Tap cells
source flow/common.tcl
load_stage 2_pdn

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
global_connect

save_stage 3_tap
