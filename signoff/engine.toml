# Engine top sign-off
include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

[[macro]]
name = "tse_slice"
lef = "build/slice/views/tse_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/tse_slice_ss.lib", fast = "build/slice/views/tse_slice_ff.lib", typical = "build/slice/views/tse_slice_tt.lib" }
report = "build/signoff/slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]
