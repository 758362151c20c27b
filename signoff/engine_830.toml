# Engine top sign-off, 830 MHz revision
# The revision is a timing ECO on the routed base engine, with the repaired
# slice's views. Its constraints and design file are the base ones with the
# core period at 1.2048 ns, as make writes them from eco/830/period.patch.
include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "build/eco-830/designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
def = "build/eco-830/build/engine/final.def"
gds = "build/eco-830/build/engine/final.gds"

[[macro]]
name = "tse_slice"
lef = "build/eco-830/build/slice/views/tse_slice.lef"
gds = "build/eco-830/build/slice/final.gds"
lib = { slow = "build/eco-830/build/slice/views/tse_slice_ss.lib", fast = "build/eco-830/build/slice/views/tse_slice_ff.lib", typical = "build/eco-830/build/slice/views/tse_slice_tt.lib" }
report = "build/signoff/slice-830/report.json"

[[mode]]
name = "func"
sdc = ["build/eco-830/constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# The ECO may resize, swap and move cells and add buffers, and nothing else,
# and it leaves the clock tree as the base revision built it
[frozen]
start = "build/engine/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
# The power straps on M8 and M9 stay as the base revision drew them
layers = ["M8", "V8", "M9"]

[[goal]]
figure = "period_ns"
max = 1.2048
