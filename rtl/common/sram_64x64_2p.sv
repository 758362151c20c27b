// Survivor queue SRAM wrapper
module sram_64x64_2p (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Each clock pin draws its full energy on every edge, whatever its enable
  // says, so the write clock runs only on a write and the read clock only on
  // a read. On an edge without its enable the model only blanks its read
  // word; with the clock held the word stays as it was.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .scan_en(1'b0),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .scan_en(1'b0),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
