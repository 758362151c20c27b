# Slice partition sign-off
include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets of the slice. Every functional port is registered beside its
# pin, so the engine's spine wire takes 70% of the period and the slice 30%.
[[timing.port]]
name = ["ing_*", "egr_credit", "core_rst_n"]
modes = ["func"]
input_pct = [0, 70]

[[timing.port]]
name = ["ing_credit", "egr_*", "sts_*"]
modes = ["func"]
output_pct = [0, 70]

# Scan data crosses the engine to its west edge, so it gets 80% outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 80]
output_pct = [0, 80]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
