# Engine top of the theta-sketch set-operation engine, with eight slice partitions.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice has 1.0

[routing]
top_layer = "M7"               # top signals on M1-M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[timing]
max_delay_ns = 1.0             # bound on a clock-domain crossing: one NoC period

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25               # 800 MHz base revision, SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["noc_clk"]
modes = ["func"]
period_ns = 1.0                # 1.0 GHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["noc_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Router links on the south edge, timed on noc_clk
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]

# Router links in every mode: the router abuts the block
[[timing.port]]
name = ["rx_*", "tx_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Status outputs to the accelerator controller, timed on core_clk
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_pct = [0, 55]
load_ff = 8.0

# Synchronous resets, each timed on its own clock
[[timing.port]]
name = ["core_rst_n", "noc_rst_n"]
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"

# Clock sources
[[timing.port]]
name = ["core_clk", "noc_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Every port in scan shift, and the scan ports in functional mode
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Sustained four-slice update workload of the testbench
[[goal]]
figure = "bench_items_per_kcycle"
min = 3600

# Longest rebuild in the workload
[[goal]]
figure = "bench_rebuild_cycles"
max = 1100

# Engine outline at release 1.0: 797.04 x 498.15 um, 1.60:1, slice channels 11.664 um
[[goal]]
figure = "die_area_um2"
max = 397046
