# Slice sign-off, 830 MHz revision
# The revision is a timing ECO on the routed base slice. Its constraints and
# design file are the base ones with the core period at 1.2048 ns, as make
# writes them from eco/830/period.patch.
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "build/eco-830/designs/slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/eco-830/build/slice/final.def"
gds = "build/eco-830/build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco-830/constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# The ECO may resize, swap and move cells and add buffers, and nothing else,
# and it leaves the clock tree as the base revision built it
[frozen]
start = "build/slice/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 1.2048
