# Global placement
source flow/common.tcl
load_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells, then the pins next to them, then the cells again
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
global_placement -timing_driven -density $place_density

save_stage 5_gplace
