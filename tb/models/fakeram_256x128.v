// Table SRAM model
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] words [0:255];

  // Write or read one word, and show nothing on an idle cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
