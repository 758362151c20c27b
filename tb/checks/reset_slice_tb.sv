// Four-state reset bench of the slice
`timescale 1ps/1ps

module reset_slice_tb;

  localparam int CORE_HALF = 625;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 800;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic        ing_credit;
  logic        egr_valid;
  logic [63:0] egr_item;
  logic [1:0]  egr_group;
  logic [1:0]  egr_kind;
  logic        egr_first;
  logic        egr_end;
  logic        sts_ready;
  logic        sts_busy;
  logic        sts_rebuild;
  logic [21:0] scan_out;

  always #CORE_HALF core_clk = ~core_clk;

  tse_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_valid(1'b0),
    .ing_opcode(3'd0),
    .ing_group(2'd0),
    .ing_first(1'b0),
    .ing_last(1'b0),
    .ing_count(2'd0),
    .ing_data('0),
    .ing_credit(ing_credit),
    .egr_valid(egr_valid),
    .egr_item(egr_item),
    .egr_group(egr_group),
    .egr_kind(egr_kind),
    .egr_first(egr_first),
    .egr_end(egr_end),
    .egr_credit(1'b0),
    .sts_ready(sts_ready),
    .sts_busy(sts_busy),
    .sts_rebuild(sts_rebuild),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Check the control outputs at every falling edge after the reset
  bit checking = 1'b0;
  bit closing = 1'b0;
  bit known_at_start = 1'b0;
  int core_cycle = 0;
  int first_unknown [string];
  bit unknown_at_end [string];

  always @(posedge core_clk) core_cycle++;

  task automatic check(string name, logic value);
    if (closing) begin
      if (first_unknown.exists(name)) begin
        unknown_at_end[name] = $isunknown(value);
      end
    end
    else if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = core_cycle;
      $error("four-state: %s is %0b at core cycle %0d", name, value, core_cycle);
    end
  endtask

  // Leave the data outputs and scan_out unchecked, since with scan_en low scan_out
  // carries flop contents rather than control
  task automatic check_all();
    check("ing_credit", ing_credit);
    check("egr_valid", egr_valid);
    check("egr_end", egr_end);
    check("egr_first", egr_first);
    check("sts_ready", sts_ready);
    check("sts_busy", sts_busy);
    check("sts_rebuild", sts_rebuild);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_all();
    end
  end

  initial begin
    $display("four-state slice: reset low for %0d cycles", RESET_CYCLES);

    // Expect unknown outputs before the first edge, or the run is not four-state
    #1;
    if (!$isunknown({ing_credit, egr_valid, sts_ready, sts_busy})) begin
      known_at_start = 1'b1;
      $error("four-state: control outputs are known before any clock edge, so the run did not start from X");
    end

    // Release the reset away from the clock edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state slice: reset released at core cycle %0d, checking %0d cycles", core_cycle, CHECK_CYCLES);

    for (int step = 1; step <= CHECK_CYCLES; step++) begin
      @(posedge core_clk);
      if (step % 200 == 0) begin
        $display("four-state slice: %0d cycles checked, sts_ready %b", step, sts_ready);
      end
    end

    // Report which outputs stayed unknown
    closing = 1'b1;
    check_all();
    foreach (unknown_at_end[name]) begin
      $display("four-state slice: %s unknown from core cycle %0d, %s at the end", name, first_unknown[name],
               unknown_at_end[name] ? "still unknown" : "known");
    end
    if (first_unknown.num() != 0) begin
      $display("four-state slice: FAIL, %0d of 7 control outputs unknown after reset", first_unknown.num());
    end
    else if (known_at_start) begin
      $display("four-state slice: FAIL, the run did not start from X");
    end
    else begin
      $display("four-state slice: PASS, every control output known for %0d core cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
