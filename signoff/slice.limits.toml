# Slice partition of the theta-sketch engine: placed eight times in the engine.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the engine has 2.0

[routing]
top_layer = "M6"               # slice signals on M1-M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25               # 800 MHz base revision, SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.036]

# Slice outline at RTL freeze: 177.12 x 213.84 um, for 52% utilisation
[[goal]]
figure = "die_area_um2"
max = 37876
