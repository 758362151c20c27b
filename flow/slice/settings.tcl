# Slice layout settings
set design tse_slice
set netlist $build/synth.v
set sdc constraints/slice_func.sdc
set vt_list {LVT RVT SLVT}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set die_area {0 0 177.12 213.84}
set aspect_limit 1.5
set core_margin 0.54
# Utilisation target of the slice, macros included
set utilisation_limit 0.52
set table_master fakeram_256x128
set queue_master fakeregfile_64x64
set bank_pattern {bank\D*?(\d)}
set ram_pattern {sram_(low|high)}
set ram_rows {low high}
set channel_width 8.0
set ram_gap 0.96
set macro_halo {1.08 0.54}
set pin_edge bottom
set pin_layers {M4 M5}

# Power grid
set rail_layers {M1 M2}
set straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# The SRAMs' M4 supply bars meet the core's M5 straps once or twice, so
# give them their own M5 straps at a third of the pitch
set macro_straps {{M5 0.12 0.072 1.62 0.3}}
set macro_connects {{M4 M5} {M5 M6}}
set macro_grid_halo {0.5 0.5}
set supply_pin_layer M6

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_groups [list [list core_clk 0 [package_value SLICE_CHAINS]]]
set scan_chain_limit 500

# Placement
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6

# Reports
set picture_width 1000

# Clock tree
# Clock wires are estimated on M5, whose resistance is well below the
# platform's default clock estimate. The SRAMs come off the tree builder's
# sinks and are clocked ahead of their input registers.
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx4_ASAP7_75t_L
# At SS a lead of 60 ps on the leaf buffers' output is about 35 ps at FF,
# which with a register's clock to output covers the SRAMs' 50 ps of hold
set macro_clock_lead 60
set macro_clock_buffer_delay 25
# Each SRAM clock pin sits behind a clock gate of its own, which drives only
# the SRAM's clock buffer, in about 30 ps at SS
set macro_clock_gate_delay 30
# The SRAMs are clocked from no net above the tree's third buffer
set macro_clock_top_depth 3
# The registers that write the SRAMs' data are clocked one strong buffer
# later, about 55 ps past the mean arrival at SS. Three buffers took them
# 110 ps past it, over sign-off's 62.5 ps rule for port registers, which
# counts every register of the slice.
set macro_late_pins {wd_in* wdata_in*}
set macro_late_buffer BUFx12f_ASAP7_75t_L
set macro_late_stages 1
set clock_max_skew 30

# Repair after the tree, at SS for setup and FF for hold
set setup_margin 20
# Hold repair before routing mends the ends that miss and pads no others
set hold_margin -0.5
# Hold repair after the tree may take the kit's delay cells, each of which
# pads a path by as much as two to four buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The last repair on extracted wires keeps a few ps of hold in hand, since
# sign-off's own extraction reads the scan inputs' short paths a little faster
set routed_hold_margin 5
# Setup repair keeps the tree, so that port and scan budgets hold
set setup_repair_options -skip_last_gasp

# Routing
set route_layers {M2 M6}
set route_adjustments {{M2 0.5} {M3 0.3} {M4 0.2} {M5 0.2} {M6 0.2}}
set global_route_options {}
set detail_route_options {}
set routed_repair 1
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
