// Scan shift bench of the slice
`timescale 1ns/1ps

module scan_slice_tb;

  localparam int CHAINS = 22;
  localparam int MAX_CYCLES = 4096;

  logic core_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

  tse_slice dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ing_valid(1'b0),
    .ing_opcode(3'd0),
    .ing_group(2'd0),
    .ing_first(1'b0),
    .ing_last(1'b0),
    .ing_count(2'd0),
    .ing_data('0),
    .ing_credit(),
    .egr_valid(),
    .egr_item(),
    .egr_group(),
    .egr_kind(),
    .egr_first(),
    .egr_end(),
    .egr_credit(1'b0),
    .sts_ready(),
    .sts_busy(),
    .sts_rebuild(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  int result;
  string pattern_file;
  string result_file;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan bench: needs +pattern=, +result= and +cycles=");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan bench: %0d cycles, over %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $fatal(1, "scan bench: cannot write %s", result_file);
    end

    // Shift with scan_en held, sampling each output before the rising edge
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      $fwrite(result, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #2.5;
      core_clk = 1'b1;
      #5.0;
      core_clk = 1'b0;
      if (cycle % 100 == 0) begin
        $display("scan bench: cycle %0d of %0d", cycle, cycles);
      end
    end

    $fwrite(result, "done\n");
    $fclose(result);
    $display("scan bench: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
