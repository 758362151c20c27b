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

# Bumps over the M9 straps, written by scripts/bump_sources.py (64.8 um a rail, 5 points under each 16.0 um pad)
[power]
sources.VDD = [
  ["M9", 11.740, 5.075],
  ["M9", 11.740, 8.275],
  ["M9", 11.740, 11.475],
  ["M9", 11.740, 14.675],
  ["M9", 11.740, 17.875],
  ["M9", 11.740, 69.875],
  ["M9", 11.740, 73.075],
  ["M9", 11.740, 76.275],
  ["M9", 11.740, 79.475],
  ["M9", 11.740, 82.675],
  ["M9", 11.740, 134.675],
  ["M9", 11.740, 137.875],
  ["M9", 11.740, 141.075],
  ["M9", 11.740, 144.275],
  ["M9", 11.740, 147.475],
  ["M9", 11.740, 199.475],
  ["M9", 11.740, 202.675],
  ["M9", 11.740, 205.875],
  ["M9", 11.740, 209.075],
  ["M9", 11.740, 212.275],
  ["M9", 11.740, 264.275],
  ["M9", 11.740, 267.475],
  ["M9", 11.740, 270.675],
  ["M9", 11.740, 273.875],
  ["M9", 11.740, 277.075],
  ["M9", 11.740, 329.075],
  ["M9", 11.740, 332.275],
  ["M9", 11.740, 335.475],
  ["M9", 11.740, 338.675],
  ["M9", 11.740, 341.875],
  ["M9", 11.740, 393.875],
  ["M9", 11.740, 397.075],
  ["M9", 11.740, 400.275],
  ["M9", 11.740, 403.475],
  ["M9", 11.740, 406.675],
  ["M9", 11.740, 458.675],
  ["M9", 11.740, 461.875],
  ["M9", 11.740, 465.075],
  ["M9", 11.740, 468.275],
  ["M9", 11.740, 471.475],
  ["M9", 76.540, 5.075],
  ["M9", 76.540, 8.275],
  ["M9", 76.540, 11.475],
  ["M9", 76.540, 14.675],
  ["M9", 76.540, 17.875],
  ["M9", 76.540, 69.875],
  ["M9", 76.540, 73.075],
  ["M9", 76.540, 76.275],
  ["M9", 76.540, 79.475],
  ["M9", 76.540, 82.675],
  ["M9", 76.540, 134.675],
  ["M9", 76.540, 137.875],
  ["M9", 76.540, 141.075],
  ["M9", 76.540, 144.275],
  ["M9", 76.540, 147.475],
  ["M9", 76.540, 199.475],
  ["M9", 76.540, 202.675],
  ["M9", 76.540, 205.875],
  ["M9", 76.540, 209.075],
  ["M9", 76.540, 212.275],
  ["M9", 76.540, 264.275],
  ["M9", 76.540, 267.475],
  ["M9", 76.540, 270.675],
  ["M9", 76.540, 273.875],
  ["M9", 76.540, 277.075],
  ["M9", 76.540, 329.075],
  ["M9", 76.540, 332.275],
  ["M9", 76.540, 335.475],
  ["M9", 76.540, 338.675],
  ["M9", 76.540, 341.875],
  ["M9", 76.540, 393.875],
  ["M9", 76.540, 397.075],
  ["M9", 76.540, 400.275],
  ["M9", 76.540, 403.475],
  ["M9", 76.540, 406.675],
  ["M9", 76.540, 458.675],
  ["M9", 76.540, 461.875],
  ["M9", 76.540, 465.075],
  ["M9", 76.540, 468.275],
  ["M9", 76.540, 471.475],
  ["M9", 141.340, 5.075],
  ["M9", 141.340, 8.275],
  ["M9", 141.340, 11.475],
  ["M9", 141.340, 14.675],
  ["M9", 141.340, 17.875],
  ["M9", 141.340, 69.875],
  ["M9", 141.340, 73.075],
  ["M9", 141.340, 76.275],
  ["M9", 141.340, 79.475],
  ["M9", 141.340, 82.675],
  ["M9", 141.340, 134.675],
  ["M9", 141.340, 137.875],
  ["M9", 141.340, 141.075],
  ["M9", 141.340, 144.275],
  ["M9", 141.340, 147.475],
  ["M9", 141.340, 199.475],
  ["M9", 141.340, 202.675],
  ["M9", 141.340, 205.875],
  ["M9", 141.340, 209.075],
  ["M9", 141.340, 212.275],
  ["M9", 141.340, 264.275],
  ["M9", 141.340, 267.475],
  ["M9", 141.340, 270.675],
  ["M9", 141.340, 273.875],
  ["M9", 141.340, 277.075],
  ["M9", 141.340, 329.075],
  ["M9", 141.340, 332.275],
  ["M9", 141.340, 335.475],
  ["M9", 141.340, 338.675],
  ["M9", 141.340, 341.875],
  ["M9", 141.340, 393.875],
  ["M9", 141.340, 397.075],
  ["M9", 141.340, 400.275],
  ["M9", 141.340, 403.475],
  ["M9", 141.340, 406.675],
  ["M9", 141.340, 458.675],
  ["M9", 141.340, 461.875],
  ["M9", 141.340, 465.075],
  ["M9", 141.340, 468.275],
  ["M9", 141.340, 471.475],
  ["M9", 206.140, 5.075],
  ["M9", 206.140, 8.275],
  ["M9", 206.140, 11.475],
  ["M9", 206.140, 14.675],
  ["M9", 206.140, 17.875],
  ["M9", 206.140, 69.875],
  ["M9", 206.140, 73.075],
  ["M9", 206.140, 76.275],
  ["M9", 206.140, 79.475],
  ["M9", 206.140, 82.675],
  ["M9", 206.140, 134.675],
  ["M9", 206.140, 137.875],
  ["M9", 206.140, 141.075],
  ["M9", 206.140, 144.275],
  ["M9", 206.140, 147.475],
  ["M9", 206.140, 199.475],
  ["M9", 206.140, 202.675],
  ["M9", 206.140, 205.875],
  ["M9", 206.140, 209.075],
  ["M9", 206.140, 212.275],
  ["M9", 206.140, 264.275],
  ["M9", 206.140, 267.475],
  ["M9", 206.140, 270.675],
  ["M9", 206.140, 273.875],
  ["M9", 206.140, 277.075],
  ["M9", 206.140, 329.075],
  ["M9", 206.140, 332.275],
  ["M9", 206.140, 335.475],
  ["M9", 206.140, 338.675],
  ["M9", 206.140, 341.875],
  ["M9", 206.140, 393.875],
  ["M9", 206.140, 397.075],
  ["M9", 206.140, 400.275],
  ["M9", 206.140, 403.475],
  ["M9", 206.140, 406.675],
  ["M9", 206.140, 458.675],
  ["M9", 206.140, 461.875],
  ["M9", 206.140, 465.075],
  ["M9", 206.140, 468.275],
  ["M9", 206.140, 471.475],
  ["M9", 270.940, 5.075],
  ["M9", 270.940, 8.275],
  ["M9", 270.940, 11.475],
  ["M9", 270.940, 14.675],
  ["M9", 270.940, 17.875],
  ["M9", 270.940, 69.875],
  ["M9", 270.940, 73.075],
  ["M9", 270.940, 76.275],
  ["M9", 270.940, 79.475],
  ["M9", 270.940, 82.675],
  ["M9", 270.940, 134.675],
  ["M9", 270.940, 137.875],
  ["M9", 270.940, 141.075],
  ["M9", 270.940, 144.275],
  ["M9", 270.940, 147.475],
  ["M9", 270.940, 199.475],
  ["M9", 270.940, 202.675],
  ["M9", 270.940, 205.875],
  ["M9", 270.940, 209.075],
  ["M9", 270.940, 212.275],
  ["M9", 270.940, 264.275],
  ["M9", 270.940, 267.475],
  ["M9", 270.940, 270.675],
  ["M9", 270.940, 273.875],
  ["M9", 270.940, 277.075],
  ["M9", 270.940, 329.075],
  ["M9", 270.940, 332.275],
  ["M9", 270.940, 335.475],
  ["M9", 270.940, 338.675],
  ["M9", 270.940, 341.875],
  ["M9", 270.940, 393.875],
  ["M9", 270.940, 397.075],
  ["M9", 270.940, 400.275],
  ["M9", 270.940, 403.475],
  ["M9", 270.940, 406.675],
  ["M9", 270.940, 458.675],
  ["M9", 270.940, 461.875],
  ["M9", 270.940, 465.075],
  ["M9", 270.940, 468.275],
  ["M9", 270.940, 471.475],
  ["M9", 335.740, 5.075],
  ["M9", 335.740, 8.275],
  ["M9", 335.740, 11.475],
  ["M9", 335.740, 14.675],
  ["M9", 335.740, 17.875],
  ["M9", 335.740, 69.875],
  ["M9", 335.740, 73.075],
  ["M9", 335.740, 76.275],
  ["M9", 335.740, 79.475],
  ["M9", 335.740, 82.675],
  ["M9", 335.740, 134.675],
  ["M9", 335.740, 137.875],
  ["M9", 335.740, 141.075],
  ["M9", 335.740, 144.275],
  ["M9", 335.740, 147.475],
  ["M9", 335.740, 199.475],
  ["M9", 335.740, 202.675],
  ["M9", 335.740, 205.875],
  ["M9", 335.740, 209.075],
  ["M9", 335.740, 212.275],
  ["M9", 335.740, 264.275],
  ["M9", 335.740, 267.475],
  ["M9", 335.740, 270.675],
  ["M9", 335.740, 273.875],
  ["M9", 335.740, 277.075],
  ["M9", 335.740, 329.075],
  ["M9", 335.740, 332.275],
  ["M9", 335.740, 335.475],
  ["M9", 335.740, 338.675],
  ["M9", 335.740, 341.875],
  ["M9", 335.740, 393.875],
  ["M9", 335.740, 397.075],
  ["M9", 335.740, 400.275],
  ["M9", 335.740, 403.475],
  ["M9", 335.740, 406.675],
  ["M9", 335.740, 458.675],
  ["M9", 335.740, 461.875],
  ["M9", 335.740, 465.075],
  ["M9", 335.740, 468.275],
  ["M9", 335.740, 471.475],
  ["M9", 400.540, 5.075],
  ["M9", 400.540, 8.275],
  ["M9", 400.540, 11.475],
  ["M9", 400.540, 14.675],
  ["M9", 400.540, 17.875],
  ["M9", 400.540, 69.875],
  ["M9", 400.540, 73.075],
  ["M9", 400.540, 76.275],
  ["M9", 400.540, 79.475],
  ["M9", 400.540, 82.675],
  ["M9", 400.540, 134.675],
  ["M9", 400.540, 137.875],
  ["M9", 400.540, 141.075],
  ["M9", 400.540, 144.275],
  ["M9", 400.540, 147.475],
  ["M9", 400.540, 199.475],
  ["M9", 400.540, 202.675],
  ["M9", 400.540, 205.875],
  ["M9", 400.540, 209.075],
  ["M9", 400.540, 212.275],
  ["M9", 400.540, 264.275],
  ["M9", 400.540, 267.475],
  ["M9", 400.540, 270.675],
  ["M9", 400.540, 273.875],
  ["M9", 400.540, 277.075],
  ["M9", 400.540, 329.075],
  ["M9", 400.540, 332.275],
  ["M9", 400.540, 335.475],
  ["M9", 400.540, 338.675],
  ["M9", 400.540, 341.875],
  ["M9", 400.540, 393.875],
  ["M9", 400.540, 397.075],
  ["M9", 400.540, 400.275],
  ["M9", 400.540, 403.475],
  ["M9", 400.540, 406.675],
  ["M9", 400.540, 458.675],
  ["M9", 400.540, 461.875],
  ["M9", 400.540, 465.075],
  ["M9", 400.540, 468.275],
  ["M9", 400.540, 471.475],
  ["M9", 465.340, 5.075],
  ["M9", 465.340, 8.275],
  ["M9", 465.340, 11.475],
  ["M9", 465.340, 14.675],
  ["M9", 465.340, 17.875],
  ["M9", 465.340, 69.875],
  ["M9", 465.340, 73.075],
  ["M9", 465.340, 76.275],
  ["M9", 465.340, 79.475],
  ["M9", 465.340, 82.675],
  ["M9", 465.340, 134.675],
  ["M9", 465.340, 137.875],
  ["M9", 465.340, 141.075],
  ["M9", 465.340, 144.275],
  ["M9", 465.340, 147.475],
  ["M9", 465.340, 199.475],
  ["M9", 465.340, 202.675],
  ["M9", 465.340, 205.875],
  ["M9", 465.340, 209.075],
  ["M9", 465.340, 212.275],
  ["M9", 465.340, 264.275],
  ["M9", 465.340, 267.475],
  ["M9", 465.340, 270.675],
  ["M9", 465.340, 273.875],
  ["M9", 465.340, 277.075],
  ["M9", 465.340, 329.075],
  ["M9", 465.340, 332.275],
  ["M9", 465.340, 335.475],
  ["M9", 465.340, 338.675],
  ["M9", 465.340, 341.875],
  ["M9", 465.340, 393.875],
  ["M9", 465.340, 397.075],
  ["M9", 465.340, 400.275],
  ["M9", 465.340, 403.475],
  ["M9", 465.340, 406.675],
  ["M9", 465.340, 458.675],
  ["M9", 465.340, 461.875],
  ["M9", 465.340, 465.075],
  ["M9", 465.340, 468.275],
  ["M9", 465.340, 471.475],
  ["M9", 530.140, 5.075],
  ["M9", 530.140, 8.275],
  ["M9", 530.140, 11.475],
  ["M9", 530.140, 14.675],
  ["M9", 530.140, 17.875],
  ["M9", 530.140, 69.875],
  ["M9", 530.140, 73.075],
  ["M9", 530.140, 76.275],
  ["M9", 530.140, 79.475],
  ["M9", 530.140, 82.675],
  ["M9", 530.140, 134.675],
  ["M9", 530.140, 137.875],
  ["M9", 530.140, 141.075],
  ["M9", 530.140, 144.275],
  ["M9", 530.140, 147.475],
  ["M9", 530.140, 199.475],
  ["M9", 530.140, 202.675],
  ["M9", 530.140, 205.875],
  ["M9", 530.140, 209.075],
  ["M9", 530.140, 212.275],
  ["M9", 530.140, 264.275],
  ["M9", 530.140, 267.475],
  ["M9", 530.140, 270.675],
  ["M9", 530.140, 273.875],
  ["M9", 530.140, 277.075],
  ["M9", 530.140, 329.075],
  ["M9", 530.140, 332.275],
  ["M9", 530.140, 335.475],
  ["M9", 530.140, 338.675],
  ["M9", 530.140, 341.875],
  ["M9", 530.140, 393.875],
  ["M9", 530.140, 397.075],
  ["M9", 530.140, 400.275],
  ["M9", 530.140, 403.475],
  ["M9", 530.140, 406.675],
  ["M9", 530.140, 458.675],
  ["M9", 530.140, 461.875],
  ["M9", 530.140, 465.075],
  ["M9", 530.140, 468.275],
  ["M9", 530.140, 471.475],
  ["M9", 594.940, 5.075],
  ["M9", 594.940, 8.275],
  ["M9", 594.940, 11.475],
  ["M9", 594.940, 14.675],
  ["M9", 594.940, 17.875],
  ["M9", 594.940, 69.875],
  ["M9", 594.940, 73.075],
  ["M9", 594.940, 76.275],
  ["M9", 594.940, 79.475],
  ["M9", 594.940, 82.675],
  ["M9", 594.940, 134.675],
  ["M9", 594.940, 137.875],
  ["M9", 594.940, 141.075],
  ["M9", 594.940, 144.275],
  ["M9", 594.940, 147.475],
  ["M9", 594.940, 199.475],
  ["M9", 594.940, 202.675],
  ["M9", 594.940, 205.875],
  ["M9", 594.940, 209.075],
  ["M9", 594.940, 212.275],
  ["M9", 594.940, 264.275],
  ["M9", 594.940, 267.475],
  ["M9", 594.940, 270.675],
  ["M9", 594.940, 273.875],
  ["M9", 594.940, 277.075],
  ["M9", 594.940, 329.075],
  ["M9", 594.940, 332.275],
  ["M9", 594.940, 335.475],
  ["M9", 594.940, 338.675],
  ["M9", 594.940, 341.875],
  ["M9", 594.940, 393.875],
  ["M9", 594.940, 397.075],
  ["M9", 594.940, 400.275],
  ["M9", 594.940, 403.475],
  ["M9", 594.940, 406.675],
  ["M9", 594.940, 458.675],
  ["M9", 594.940, 461.875],
  ["M9", 594.940, 465.075],
  ["M9", 594.940, 468.275],
  ["M9", 594.940, 471.475],
  ["M9", 659.740, 5.075],
  ["M9", 659.740, 8.275],
  ["M9", 659.740, 11.475],
  ["M9", 659.740, 14.675],
  ["M9", 659.740, 17.875],
  ["M9", 659.740, 69.875],
  ["M9", 659.740, 73.075],
  ["M9", 659.740, 76.275],
  ["M9", 659.740, 79.475],
  ["M9", 659.740, 82.675],
  ["M9", 659.740, 134.675],
  ["M9", 659.740, 137.875],
  ["M9", 659.740, 141.075],
  ["M9", 659.740, 144.275],
  ["M9", 659.740, 147.475],
  ["M9", 659.740, 199.475],
  ["M9", 659.740, 202.675],
  ["M9", 659.740, 205.875],
  ["M9", 659.740, 209.075],
  ["M9", 659.740, 212.275],
  ["M9", 659.740, 264.275],
  ["M9", 659.740, 267.475],
  ["M9", 659.740, 270.675],
  ["M9", 659.740, 273.875],
  ["M9", 659.740, 277.075],
  ["M9", 659.740, 329.075],
  ["M9", 659.740, 332.275],
  ["M9", 659.740, 335.475],
  ["M9", 659.740, 338.675],
  ["M9", 659.740, 341.875],
  ["M9", 659.740, 393.875],
  ["M9", 659.740, 397.075],
  ["M9", 659.740, 400.275],
  ["M9", 659.740, 403.475],
  ["M9", 659.740, 406.675],
  ["M9", 659.740, 458.675],
  ["M9", 659.740, 461.875],
  ["M9", 659.740, 465.075],
  ["M9", 659.740, 468.275],
  ["M9", 659.740, 471.475],
  ["M9", 724.540, 5.075],
  ["M9", 724.540, 8.275],
  ["M9", 724.540, 11.475],
  ["M9", 724.540, 14.675],
  ["M9", 724.540, 17.875],
  ["M9", 724.540, 69.875],
  ["M9", 724.540, 73.075],
  ["M9", 724.540, 76.275],
  ["M9", 724.540, 79.475],
  ["M9", 724.540, 82.675],
  ["M9", 724.540, 134.675],
  ["M9", 724.540, 137.875],
  ["M9", 724.540, 141.075],
  ["M9", 724.540, 144.275],
  ["M9", 724.540, 147.475],
  ["M9", 724.540, 199.475],
  ["M9", 724.540, 202.675],
  ["M9", 724.540, 205.875],
  ["M9", 724.540, 209.075],
  ["M9", 724.540, 212.275],
  ["M9", 724.540, 264.275],
  ["M9", 724.540, 267.475],
  ["M9", 724.540, 270.675],
  ["M9", 724.540, 273.875],
  ["M9", 724.540, 277.075],
  ["M9", 724.540, 329.075],
  ["M9", 724.540, 332.275],
  ["M9", 724.540, 335.475],
  ["M9", 724.540, 338.675],
  ["M9", 724.540, 341.875],
  ["M9", 724.540, 393.875],
  ["M9", 724.540, 397.075],
  ["M9", 724.540, 400.275],
  ["M9", 724.540, 403.475],
  ["M9", 724.540, 406.675],
  ["M9", 724.540, 458.675],
  ["M9", 724.540, 461.875],
  ["M9", 724.540, 465.075],
  ["M9", 724.540, 468.275],
  ["M9", 724.540, 471.475],
]
sources.VSS = [
  ["M9", 51.740, 5.075],
  ["M9", 51.740, 8.275],
  ["M9", 51.740, 11.475],
  ["M9", 51.740, 14.675],
  ["M9", 51.740, 17.875],
  ["M9", 51.740, 69.875],
  ["M9", 51.740, 73.075],
  ["M9", 51.740, 76.275],
  ["M9", 51.740, 79.475],
  ["M9", 51.740, 82.675],
  ["M9", 51.740, 134.675],
  ["M9", 51.740, 137.875],
  ["M9", 51.740, 141.075],
  ["M9", 51.740, 144.275],
  ["M9", 51.740, 147.475],
  ["M9", 51.740, 199.475],
  ["M9", 51.740, 202.675],
  ["M9", 51.740, 205.875],
  ["M9", 51.740, 209.075],
  ["M9", 51.740, 212.275],
  ["M9", 51.740, 264.275],
  ["M9", 51.740, 267.475],
  ["M9", 51.740, 270.675],
  ["M9", 51.740, 273.875],
  ["M9", 51.740, 277.075],
  ["M9", 51.740, 329.075],
  ["M9", 51.740, 332.275],
  ["M9", 51.740, 335.475],
  ["M9", 51.740, 338.675],
  ["M9", 51.740, 341.875],
  ["M9", 51.740, 393.875],
  ["M9", 51.740, 397.075],
  ["M9", 51.740, 400.275],
  ["M9", 51.740, 403.475],
  ["M9", 51.740, 406.675],
  ["M9", 51.740, 458.675],
  ["M9", 51.740, 461.875],
  ["M9", 51.740, 465.075],
  ["M9", 51.740, 468.275],
  ["M9", 51.740, 471.475],
  ["M9", 116.540, 5.075],
  ["M9", 116.540, 8.275],
  ["M9", 116.540, 11.475],
  ["M9", 116.540, 14.675],
  ["M9", 116.540, 17.875],
  ["M9", 116.540, 69.875],
  ["M9", 116.540, 73.075],
  ["M9", 116.540, 76.275],
  ["M9", 116.540, 79.475],
  ["M9", 116.540, 82.675],
  ["M9", 116.540, 134.675],
  ["M9", 116.540, 137.875],
  ["M9", 116.540, 141.075],
  ["M9", 116.540, 144.275],
  ["M9", 116.540, 147.475],
  ["M9", 116.540, 199.475],
  ["M9", 116.540, 202.675],
  ["M9", 116.540, 205.875],
  ["M9", 116.540, 209.075],
  ["M9", 116.540, 212.275],
  ["M9", 116.540, 264.275],
  ["M9", 116.540, 267.475],
  ["M9", 116.540, 270.675],
  ["M9", 116.540, 273.875],
  ["M9", 116.540, 277.075],
  ["M9", 116.540, 329.075],
  ["M9", 116.540, 332.275],
  ["M9", 116.540, 335.475],
  ["M9", 116.540, 338.675],
  ["M9", 116.540, 341.875],
  ["M9", 116.540, 393.875],
  ["M9", 116.540, 397.075],
  ["M9", 116.540, 400.275],
  ["M9", 116.540, 403.475],
  ["M9", 116.540, 406.675],
  ["M9", 116.540, 458.675],
  ["M9", 116.540, 461.875],
  ["M9", 116.540, 465.075],
  ["M9", 116.540, 468.275],
  ["M9", 116.540, 471.475],
  ["M9", 181.340, 5.075],
  ["M9", 181.340, 8.275],
  ["M9", 181.340, 11.475],
  ["M9", 181.340, 14.675],
  ["M9", 181.340, 17.875],
  ["M9", 181.340, 69.875],
  ["M9", 181.340, 73.075],
  ["M9", 181.340, 76.275],
  ["M9", 181.340, 79.475],
  ["M9", 181.340, 82.675],
  ["M9", 181.340, 134.675],
  ["M9", 181.340, 137.875],
  ["M9", 181.340, 141.075],
  ["M9", 181.340, 144.275],
  ["M9", 181.340, 147.475],
  ["M9", 181.340, 199.475],
  ["M9", 181.340, 202.675],
  ["M9", 181.340, 205.875],
  ["M9", 181.340, 209.075],
  ["M9", 181.340, 212.275],
  ["M9", 181.340, 264.275],
  ["M9", 181.340, 267.475],
  ["M9", 181.340, 270.675],
  ["M9", 181.340, 273.875],
  ["M9", 181.340, 277.075],
  ["M9", 181.340, 329.075],
  ["M9", 181.340, 332.275],
  ["M9", 181.340, 335.475],
  ["M9", 181.340, 338.675],
  ["M9", 181.340, 341.875],
  ["M9", 181.340, 393.875],
  ["M9", 181.340, 397.075],
  ["M9", 181.340, 400.275],
  ["M9", 181.340, 403.475],
  ["M9", 181.340, 406.675],
  ["M9", 181.340, 458.675],
  ["M9", 181.340, 461.875],
  ["M9", 181.340, 465.075],
  ["M9", 181.340, 468.275],
  ["M9", 181.340, 471.475],
  ["M9", 246.140, 5.075],
  ["M9", 246.140, 8.275],
  ["M9", 246.140, 11.475],
  ["M9", 246.140, 14.675],
  ["M9", 246.140, 17.875],
  ["M9", 246.140, 69.875],
  ["M9", 246.140, 73.075],
  ["M9", 246.140, 76.275],
  ["M9", 246.140, 79.475],
  ["M9", 246.140, 82.675],
  ["M9", 246.140, 134.675],
  ["M9", 246.140, 137.875],
  ["M9", 246.140, 141.075],
  ["M9", 246.140, 144.275],
  ["M9", 246.140, 147.475],
  ["M9", 246.140, 199.475],
  ["M9", 246.140, 202.675],
  ["M9", 246.140, 205.875],
  ["M9", 246.140, 209.075],
  ["M9", 246.140, 212.275],
  ["M9", 246.140, 264.275],
  ["M9", 246.140, 267.475],
  ["M9", 246.140, 270.675],
  ["M9", 246.140, 273.875],
  ["M9", 246.140, 277.075],
  ["M9", 246.140, 329.075],
  ["M9", 246.140, 332.275],
  ["M9", 246.140, 335.475],
  ["M9", 246.140, 338.675],
  ["M9", 246.140, 341.875],
  ["M9", 246.140, 393.875],
  ["M9", 246.140, 397.075],
  ["M9", 246.140, 400.275],
  ["M9", 246.140, 403.475],
  ["M9", 246.140, 406.675],
  ["M9", 246.140, 458.675],
  ["M9", 246.140, 461.875],
  ["M9", 246.140, 465.075],
  ["M9", 246.140, 468.275],
  ["M9", 246.140, 471.475],
  ["M9", 310.940, 5.075],
  ["M9", 310.940, 8.275],
  ["M9", 310.940, 11.475],
  ["M9", 310.940, 14.675],
  ["M9", 310.940, 17.875],
  ["M9", 310.940, 69.875],
  ["M9", 310.940, 73.075],
  ["M9", 310.940, 76.275],
  ["M9", 310.940, 79.475],
  ["M9", 310.940, 82.675],
  ["M9", 310.940, 134.675],
  ["M9", 310.940, 137.875],
  ["M9", 310.940, 141.075],
  ["M9", 310.940, 144.275],
  ["M9", 310.940, 147.475],
  ["M9", 310.940, 199.475],
  ["M9", 310.940, 202.675],
  ["M9", 310.940, 205.875],
  ["M9", 310.940, 209.075],
  ["M9", 310.940, 212.275],
  ["M9", 310.940, 264.275],
  ["M9", 310.940, 267.475],
  ["M9", 310.940, 270.675],
  ["M9", 310.940, 273.875],
  ["M9", 310.940, 277.075],
  ["M9", 310.940, 329.075],
  ["M9", 310.940, 332.275],
  ["M9", 310.940, 335.475],
  ["M9", 310.940, 338.675],
  ["M9", 310.940, 341.875],
  ["M9", 310.940, 393.875],
  ["M9", 310.940, 397.075],
  ["M9", 310.940, 400.275],
  ["M9", 310.940, 403.475],
  ["M9", 310.940, 406.675],
  ["M9", 310.940, 458.675],
  ["M9", 310.940, 461.875],
  ["M9", 310.940, 465.075],
  ["M9", 310.940, 468.275],
  ["M9", 310.940, 471.475],
  ["M9", 375.740, 5.075],
  ["M9", 375.740, 8.275],
  ["M9", 375.740, 11.475],
  ["M9", 375.740, 14.675],
  ["M9", 375.740, 17.875],
  ["M9", 375.740, 69.875],
  ["M9", 375.740, 73.075],
  ["M9", 375.740, 76.275],
  ["M9", 375.740, 79.475],
  ["M9", 375.740, 82.675],
  ["M9", 375.740, 134.675],
  ["M9", 375.740, 137.875],
  ["M9", 375.740, 141.075],
  ["M9", 375.740, 144.275],
  ["M9", 375.740, 147.475],
  ["M9", 375.740, 199.475],
  ["M9", 375.740, 202.675],
  ["M9", 375.740, 205.875],
  ["M9", 375.740, 209.075],
  ["M9", 375.740, 212.275],
  ["M9", 375.740, 264.275],
  ["M9", 375.740, 267.475],
  ["M9", 375.740, 270.675],
  ["M9", 375.740, 273.875],
  ["M9", 375.740, 277.075],
  ["M9", 375.740, 329.075],
  ["M9", 375.740, 332.275],
  ["M9", 375.740, 335.475],
  ["M9", 375.740, 338.675],
  ["M9", 375.740, 341.875],
  ["M9", 375.740, 393.875],
  ["M9", 375.740, 397.075],
  ["M9", 375.740, 400.275],
  ["M9", 375.740, 403.475],
  ["M9", 375.740, 406.675],
  ["M9", 375.740, 458.675],
  ["M9", 375.740, 461.875],
  ["M9", 375.740, 465.075],
  ["M9", 375.740, 468.275],
  ["M9", 375.740, 471.475],
  ["M9", 440.540, 5.075],
  ["M9", 440.540, 8.275],
  ["M9", 440.540, 11.475],
  ["M9", 440.540, 14.675],
  ["M9", 440.540, 17.875],
  ["M9", 440.540, 69.875],
  ["M9", 440.540, 73.075],
  ["M9", 440.540, 76.275],
  ["M9", 440.540, 79.475],
  ["M9", 440.540, 82.675],
  ["M9", 440.540, 134.675],
  ["M9", 440.540, 137.875],
  ["M9", 440.540, 141.075],
  ["M9", 440.540, 144.275],
  ["M9", 440.540, 147.475],
  ["M9", 440.540, 199.475],
  ["M9", 440.540, 202.675],
  ["M9", 440.540, 205.875],
  ["M9", 440.540, 209.075],
  ["M9", 440.540, 212.275],
  ["M9", 440.540, 264.275],
  ["M9", 440.540, 267.475],
  ["M9", 440.540, 270.675],
  ["M9", 440.540, 273.875],
  ["M9", 440.540, 277.075],
  ["M9", 440.540, 329.075],
  ["M9", 440.540, 332.275],
  ["M9", 440.540, 335.475],
  ["M9", 440.540, 338.675],
  ["M9", 440.540, 341.875],
  ["M9", 440.540, 393.875],
  ["M9", 440.540, 397.075],
  ["M9", 440.540, 400.275],
  ["M9", 440.540, 403.475],
  ["M9", 440.540, 406.675],
  ["M9", 440.540, 458.675],
  ["M9", 440.540, 461.875],
  ["M9", 440.540, 465.075],
  ["M9", 440.540, 468.275],
  ["M9", 440.540, 471.475],
  ["M9", 505.340, 5.075],
  ["M9", 505.340, 8.275],
  ["M9", 505.340, 11.475],
  ["M9", 505.340, 14.675],
  ["M9", 505.340, 17.875],
  ["M9", 505.340, 69.875],
  ["M9", 505.340, 73.075],
  ["M9", 505.340, 76.275],
  ["M9", 505.340, 79.475],
  ["M9", 505.340, 82.675],
  ["M9", 505.340, 134.675],
  ["M9", 505.340, 137.875],
  ["M9", 505.340, 141.075],
  ["M9", 505.340, 144.275],
  ["M9", 505.340, 147.475],
  ["M9", 505.340, 199.475],
  ["M9", 505.340, 202.675],
  ["M9", 505.340, 205.875],
  ["M9", 505.340, 209.075],
  ["M9", 505.340, 212.275],
  ["M9", 505.340, 264.275],
  ["M9", 505.340, 267.475],
  ["M9", 505.340, 270.675],
  ["M9", 505.340, 273.875],
  ["M9", 505.340, 277.075],
  ["M9", 505.340, 329.075],
  ["M9", 505.340, 332.275],
  ["M9", 505.340, 335.475],
  ["M9", 505.340, 338.675],
  ["M9", 505.340, 341.875],
  ["M9", 505.340, 393.875],
  ["M9", 505.340, 397.075],
  ["M9", 505.340, 400.275],
  ["M9", 505.340, 403.475],
  ["M9", 505.340, 406.675],
  ["M9", 505.340, 458.675],
  ["M9", 505.340, 461.875],
  ["M9", 505.340, 465.075],
  ["M9", 505.340, 468.275],
  ["M9", 505.340, 471.475],
  ["M9", 570.140, 5.075],
  ["M9", 570.140, 8.275],
  ["M9", 570.140, 11.475],
  ["M9", 570.140, 14.675],
  ["M9", 570.140, 17.875],
  ["M9", 570.140, 69.875],
  ["M9", 570.140, 73.075],
  ["M9", 570.140, 76.275],
  ["M9", 570.140, 79.475],
  ["M9", 570.140, 82.675],
  ["M9", 570.140, 134.675],
  ["M9", 570.140, 137.875],
  ["M9", 570.140, 141.075],
  ["M9", 570.140, 144.275],
  ["M9", 570.140, 147.475],
  ["M9", 570.140, 199.475],
  ["M9", 570.140, 202.675],
  ["M9", 570.140, 205.875],
  ["M9", 570.140, 209.075],
  ["M9", 570.140, 212.275],
  ["M9", 570.140, 264.275],
  ["M9", 570.140, 267.475],
  ["M9", 570.140, 270.675],
  ["M9", 570.140, 273.875],
  ["M9", 570.140, 277.075],
  ["M9", 570.140, 329.075],
  ["M9", 570.140, 332.275],
  ["M9", 570.140, 335.475],
  ["M9", 570.140, 338.675],
  ["M9", 570.140, 341.875],
  ["M9", 570.140, 393.875],
  ["M9", 570.140, 397.075],
  ["M9", 570.140, 400.275],
  ["M9", 570.140, 403.475],
  ["M9", 570.140, 406.675],
  ["M9", 570.140, 458.675],
  ["M9", 570.140, 461.875],
  ["M9", 570.140, 465.075],
  ["M9", 570.140, 468.275],
  ["M9", 570.140, 471.475],
  ["M9", 634.940, 5.075],
  ["M9", 634.940, 8.275],
  ["M9", 634.940, 11.475],
  ["M9", 634.940, 14.675],
  ["M9", 634.940, 17.875],
  ["M9", 634.940, 69.875],
  ["M9", 634.940, 73.075],
  ["M9", 634.940, 76.275],
  ["M9", 634.940, 79.475],
  ["M9", 634.940, 82.675],
  ["M9", 634.940, 134.675],
  ["M9", 634.940, 137.875],
  ["M9", 634.940, 141.075],
  ["M9", 634.940, 144.275],
  ["M9", 634.940, 147.475],
  ["M9", 634.940, 199.475],
  ["M9", 634.940, 202.675],
  ["M9", 634.940, 205.875],
  ["M9", 634.940, 209.075],
  ["M9", 634.940, 212.275],
  ["M9", 634.940, 264.275],
  ["M9", 634.940, 267.475],
  ["M9", 634.940, 270.675],
  ["M9", 634.940, 273.875],
  ["M9", 634.940, 277.075],
  ["M9", 634.940, 329.075],
  ["M9", 634.940, 332.275],
  ["M9", 634.940, 335.475],
  ["M9", 634.940, 338.675],
  ["M9", 634.940, 341.875],
  ["M9", 634.940, 393.875],
  ["M9", 634.940, 397.075],
  ["M9", 634.940, 400.275],
  ["M9", 634.940, 403.475],
  ["M9", 634.940, 406.675],
  ["M9", 634.940, 458.675],
  ["M9", 634.940, 461.875],
  ["M9", 634.940, 465.075],
  ["M9", 634.940, 468.275],
  ["M9", 634.940, 471.475],
  ["M9", 699.740, 5.075],
  ["M9", 699.740, 8.275],
  ["M9", 699.740, 11.475],
  ["M9", 699.740, 14.675],
  ["M9", 699.740, 17.875],
  ["M9", 699.740, 69.875],
  ["M9", 699.740, 73.075],
  ["M9", 699.740, 76.275],
  ["M9", 699.740, 79.475],
  ["M9", 699.740, 82.675],
  ["M9", 699.740, 134.675],
  ["M9", 699.740, 137.875],
  ["M9", 699.740, 141.075],
  ["M9", 699.740, 144.275],
  ["M9", 699.740, 147.475],
  ["M9", 699.740, 199.475],
  ["M9", 699.740, 202.675],
  ["M9", 699.740, 205.875],
  ["M9", 699.740, 209.075],
  ["M9", 699.740, 212.275],
  ["M9", 699.740, 264.275],
  ["M9", 699.740, 267.475],
  ["M9", 699.740, 270.675],
  ["M9", 699.740, 273.875],
  ["M9", 699.740, 277.075],
  ["M9", 699.740, 329.075],
  ["M9", 699.740, 332.275],
  ["M9", 699.740, 335.475],
  ["M9", 699.740, 338.675],
  ["M9", 699.740, 341.875],
  ["M9", 699.740, 393.875],
  ["M9", 699.740, 397.075],
  ["M9", 699.740, 400.275],
  ["M9", 699.740, 403.475],
  ["M9", 699.740, 406.675],
  ["M9", 699.740, 458.675],
  ["M9", 699.740, 461.875],
  ["M9", 699.740, 465.075],
  ["M9", 699.740, 468.275],
  ["M9", 699.740, 471.475],
]

# Clock crossings between core_clk and noc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.clear_ack", "u_egress_fifo.clear_request", "u_egress_fifo.read_gray", "u_egress_fifo.write_gray", "u_ingress_fifo.clear_ack", "u_ingress_fifo.clear_request", "u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "u_noc_rx.discard_gray"]
reason = "Gray pointers of both FIFOs, their pointer-clear handshake and the Gray discard count, each bit into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
to = ["u_noc_reset_sync.first_stage"]
reason = "the link reset, which the core side sees through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the registered core reset, which the link side sees through its own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_entry[*].entry", "u_ingress_fifo.g_entry[*].entry"]
reason = "FIFO words, read only at entries that the synchronised Gray write pointer shows as written"

# Code that no input reaches
[[coverage.exclude]]
module = "constant_multiplier"
text = [
  "function automatic int rows_after(input int levels);",
  "for (int level = 0; level < levels; level++) begin",
  "function automatic int lowest_bit(input int level, input int row);",
  "if (level == 0) begin",
  "return row < PARTIAL_PRODUCTS ? set_bit_position(CONSTANT, row) : WIDTH;",
  "if (row >= rows_after(level)) begin",
  "if (row < passed) begin",
  "low = first < second ? first : second;",
  "high = first < second ? second : first;",
  "if ((row - passed) % 2 == 0) begin",
  "return low < third ? low : third;",
  "high = high < third ? high : third;",
  "high = high < low ? low : high;",
  "return high + 1 < WIDTH ? high + 1 : WIDTH;",
]
reason = "rows_after and lowest_bit only size the carry-save tree from localparams and genvars, so they run at elaboration and never in simulation"

[[coverage.exclude]]
module = "slice_egress"
text = ["default: begin"]
reason = "the state register only ever holds a named state after reset, so the default arm of the state case cannot be reached"

[[coverage.exclude]]
module = "slice_ingress"
text = ["if (!group_defined) begin"]
reason = "the engine sends only local groups 0 to 2 to a slice and discards packets for groups 24 to 31, so local group 3 never arrives"

[[coverage.exclude]]
module = "slice_ingress"
text = ["default: begin"]
reason = "noc_rx discards packets with opcodes 5 and 6, and dispatch sends only opcodes 0 to 4 and the abort record 7, so the default opcode arm cannot be reached"

[[coverage.exclude]]
module = "noc_tx"
text = ["phase <= has_count ? PHASE_END_HEADER : PHASE_RECORD;"]
reason = "the collector closes a packet whose items all fit in its header lanes only when it takes the reply count, so an empty data flit always comes with the count and has_count is never 0 there"
