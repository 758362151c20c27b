// Table SRAM wrapper
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The SRAM's clock pin draws its full energy on every edge, whatever its
  // chip enable says, so its clock runs only on a cycle that accesses it.
  // On an edge without chip enable the model only blanks its read word; with
  // the clock held the word stays as it was.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(1'b0),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
