# Slice sign-off settings of every revision

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# A bench of the slice alone, which sees the slice's own outputs through and
# after a core reset, where the engine's bench sees only the engine's ports
[[extra_bench]]
top = "slice_ports_tb"
files = ["tb/slice_ports_tb.sv"]
plusargs = ["+test=slice_ports"]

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
