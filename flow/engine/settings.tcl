# Engine layout settings
set design tse_engine
set netlist $build/synth.v
set sdc constraints/engine_func.sdc
set vt_list {LVT RVT SLVT}
set macro_lefs [list build/slice/views/tse_slice.lef]
# Read the SRAM views too, since the constraints derate them, as sign-off does
set macro_libs [list build/slice/views/tse_slice_ss.lib $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set die_area {0 0 797.04 498.15}
set aspect_limit 1.65
set core_margin 0.54
# The slices take 77% of the core, so the limit lets cells fill about 57% of the rest
set utilisation_limit 0.90
set slice_master tse_slice
set slice_pattern {u_slice(\d)}
set slice_columns 4
set channel_width 12.0
# At 32.4 um the strip's horizontal layers could not carry the link, FIFO and
# reply wires along the die (17,257 router violations left under the pins)
set south_strip 54.0
set macro_halo {1.08 0.54}
set south_pin_order constraints/engine_south_pins.txt
set south_pin_pitch 0.576
set pin_edge left
set pin_layers {M4 M5}
set west_pin_layers {M4 M6}

# Power grid
set rail_layers {M1 M2}
set straps {
  {M7 0.544 0.256 10.8 2.0}
  {M8 1.6 1.6 10.8 4.0}
  {M9 1.6 1.6 10.8 8.0}
}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the deck wants
set grid_connects {{M1 M2} {M2 M7 0.078} {M7 M8} {M8 M9 0.114}}
set macro_connects {{M6 M7 0.078}}
set macro_grid_halo {0.5 0.5}
set supply_pin_layer M9

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set slice_scan_bits [expr {[package_value SLICES] * [package_value SLICE_CHAINS]}]
set core_chains [package_value ENGINE_CORE_CHAINS]
set noc_chains [package_value ENGINE_NOC_CHAINS]
set scan_groups [list [list core_clk $slice_scan_bits $core_chains] [list noc_clk [expr {$slice_scan_bits + $core_chains}] $noc_chains]]
set scan_chain_limit 500
set scan_stages {slice_scan_in* scan_out_stage*}

# Placement
# At 0.50 the strip's logic stood between x = 150 and 580 um, and the global
# route overflowed there. A lower target spreads it along the strip.
set place_density 0.35
set signal_layers M2-M7
set clock_layers M4-M7

# Reports
set picture_width 3000

# Clock tree
# Clock wires are estimated on M5 as in the slice. The core clock runs on a
# trunk of its own, with a repeater at most every clock_trunk_span um along
# the strip and the channel. The drop through the middle vertical channel has
# no room for a repeater, so a stronger buffer drives it. Delay cells bring
# the slices' registers to core_clock_latency at SS and the engine's
# branches to slice_register_lead ahead of them.
set clock_estimate_layer M5
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set clock_drop_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_span 200
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 30
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_delay_step 25
set core_clock_latency 910
# The slice's view gives its latest sink at the late derate, and flat timing
# measures its registers at the middle of early and late, 45 ps sooner
set slice_register_lead 45

# Repair after the tree, at SS for setup and FF for hold
set setup_margin 20
# Hold repair before routing mends the ends that miss and pads no others; the
# link receiver's and scan stages' inputs, read about 56 and 26 ps late at FF
# before routing, took about four times the delay that they needed
set hold_margin -0.5
# Hold repair after the tree may take the kit's delay cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The routed repair keeps 6 ps of hold in hand. Each ps of margin costs about
# 120 hold buffers there (1,871 in all at 6 ps, 2,114 at 8 and 2,717 at 12),
# and the flow read hold +12.6 ps after the repair at 6 ps and at 8 ps.
set routed_hold_margin 6
# Time the core_clk ports 40 ps past the engine's mean clock arrival: the
# inputs' setup and the outputs' hold. The port budgets count from the mean
# arrival of the layout that reads them: the engine alone averages its own
# registers, and flat timing averages the whole block, whose slices hold most
# of the registers and are clocked later. On the release layout of ecbd830
# that put flat timing's reference 29.6 ps later at FF (scan_out[5]: +28.6 ps
# alone, -1.0 ps flat), and on the first trial of this margin 22.4 ps later at
# SS (scan_in[91]: +28.9 ps alone, +6.5 ps flat); the rest allows for the tree
# moving between layouts. Sign-off keeps the budgets of the constraints.
set ::core_port_margin 40
# Sign-off's worst slew was 189 ps against the 320 ps limit with slew repair
# aimed at 150 ps, so it aims at 250 ps of a 280 ps target
set design_repair_options {-slew_margin 10 -cap_margin 10}
set repair_slew_target 280
set slew_repair_constants {scan_en}
set setup_repair_options -skip_last_gasp

# Routing
# The global route keeps the full capacity of M2 to M7 (flow/engine/global_route.tcl)
set route_layers {M2 M7}
set route_adjustments {}
# Allow the few overflows left in the strip beside the link pins to the
# detailed router, which has room to resolve them locally
set global_route_options -allow_congestion
set detail_route_options {-droute_time_limit 2400}
set routed_repair 1
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
