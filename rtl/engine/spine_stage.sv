// North row channel registers
module spine_stage #(
  parameter int ROW_SLICES = 4,
  parameter int RECORD_WIDTH = 265,
  parameter int ITEM_WIDTH = 70
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [ROW_SLICES-1:0]   record_valid_in,
  input  logic [RECORD_WIDTH-1:0] record_in,
  output logic [ROW_SLICES-1:0]   record_valid_out,
  output logic [RECORD_WIDTH-1:0] record_out,

  input  logic [ROW_SLICES-1:0]   egress_credit_in,
  output logic [ROW_SLICES-1:0]   egress_credit_out,

  input  logic [ROW_SLICES-1:0]   ingress_credit_in,
  output logic [ROW_SLICES-1:0]   ingress_credit_out,

  input  logic [ROW_SLICES-1:0]   item_valid_in,
  input  logic [ITEM_WIDTH-1:0]   item_in [ROW_SLICES],
  output logic [ROW_SLICES-1:0]   item_valid_out,
  output logic [ITEM_WIDTH-1:0]   item_out [ROW_SLICES],

  output logic                    busy
);

  // Valid and credit bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid_out <= '0;
      egress_credit_out <= '0;
      ingress_credit_out <= '0;
      item_valid_out <= '0;
    end
    else begin
      record_valid_out <= record_valid_in;
      egress_credit_out <= egress_credit_in;
      ingress_credit_out <= ingress_credit_in;
      item_valid_out <= item_valid_in;
    end
  end

  // Record towards the north row
  // The register holds the complement, so it takes the dispatcher's inverted
  // output and drives the north row's pins without inverters.
  logic                    record_clk;
  logic [RECORD_WIDTH-1:0] record_out_n;

  clock_gate u_record_gate (
    .clk(core_clk),
    .enable(|record_valid_in),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_out_n <= ~record_in;
  end

  assign record_out = ~record_out_n;

  // Items back from the north row
  for (genvar s = 0; s < ROW_SLICES; s++) begin : g_item
    logic                  item_clk;
    logic [ITEM_WIDTH-1:0] item_data;

    clock_gate u_item_gate (
      .clk(core_clk),
      .enable(item_valid_in[s]),
      .scan_en(scan_en),
      .gated_clk(item_clk)
    );

    always_ff @(posedge item_clk) begin
      item_data <= item_in[s];
    end

    assign item_out[s] = item_data;
  end

  assign busy = (|record_valid_out) | (|item_valid_out);

endmodule
