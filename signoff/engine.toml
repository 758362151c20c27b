# Engine top sign-off
include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
