// Survivor queue SRAM model
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] words [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word, so a read and a write of one address in the same cycle return the earlier data
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
