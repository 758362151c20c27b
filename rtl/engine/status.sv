// Status outputs
module status
  import tse_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              noc_rst_n_seen,

  input  logic [SLICES-1:0] slice_ready,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_rebuild,
  input  logic              ingress_holding,
  input  logic              dispatch_busy,
  input  logic              spine_busy,
  input  logic              collector_busy,
  input  logic [7:0]        discard_gray,

  output logic              stat_ready,
  output logic              stat_busy,
  output logic [7:0]        stat_rebuild,
  output logic [7:0]        stat_discards
);

  // Cross the discard count
  logic [7:0] discard_gray_seen;
  logic [7:0] discard_count;

  for (genvar i = 0; i < 8; i++) begin : g_discard_sync
    sync_bit u_sync (
      .clk(core_clk),
      .async_in(discard_gray[i]),
      .sync_out(discard_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      discard_count[i] = ^(discard_gray_seen >> i);
    end
  end

  // Output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_ready <= 1'b0;
      stat_busy <= 1'b0;
      stat_rebuild <= '0;
    end
    else begin
      stat_ready <= &slice_ready;
      stat_busy <= (|slice_busy) | ingress_holding | dispatch_busy | spine_busy | collector_busy;
      stat_rebuild <= slice_rebuild;
    end
    if (!noc_rst_n_seen) begin
      stat_discards <= '0;
    end
    else begin
      stat_discards <= discard_count;
    end
  end

endmodule
