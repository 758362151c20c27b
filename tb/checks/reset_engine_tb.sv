// Four-state reset bench of the engine
`timescale 1ps/1ps

module reset_engine_tb;

  localparam int CORE_HALF = 625;
  localparam int NOC_HALF = 500;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 800;

  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;

  logic         rx_credit;
  logic         tx_valid;
  logic         tx_head;
  logic         tx_tail;
  logic [255:0] tx_data;
  logic         stat_ready;
  logic         stat_busy;
  logic [7:0]   stat_rebuild;
  logic [7:0]   stat_discards;
  logic [208:0] scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #NOC_HALF noc_clk = ~noc_clk;

  tse_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .rx_valid(1'b0),
    .rx_head(1'b0),
    .rx_tail(1'b0),
    .rx_data('0),
    .rx_credit(rx_credit),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_tail(tx_tail),
    .tx_data(tx_data),
    .tx_credit(1'b0),
    .stat_ready(stat_ready),
    .stat_busy(stat_busy),
    .stat_rebuild(stat_rebuild),
    .stat_discards(stat_discards),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Release each reset after its minimum length, away from the clock edges
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge noc_clk);
    #(NOC_HALF / 2) noc_rst_n = 1'b1;
  end

  // Check the control outputs at every falling edge once both resets are released
  bit checking = 1'b0;
  bit closing = 1'b0;
  bit known_at_start = 1'b0;
  int core_cycle = 0;
  int noc_cycle = 0;
  int first_unknown [string];
  bit unknown_at_end [string];

  always @(posedge core_clk) core_cycle++;
  always @(posedge noc_clk) noc_cycle++;

  task automatic check(string name, logic [7:0] value);
    if (closing) begin
      if (first_unknown.exists(name)) begin
        unknown_at_end[name] = $isunknown(value);
      end
    end
    else if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = core_cycle;
      $error("four-state: %s is %0b at core cycle %0d (noc cycle %0d)", name, value, core_cycle, noc_cycle);
    end
  endtask

  // Leave the data outputs and scan_out unchecked, since with scan_en low scan_out
  // carries flop contents rather than control
  task automatic check_all();
    check("rx_credit", rx_credit);
    check("tx_valid", tx_valid);
    check("tx_head", tx_head);
    check("tx_tail", tx_tail);
    check("stat_ready", stat_ready);
    check("stat_busy", stat_busy);
    check("stat_rebuild", stat_rebuild);
    check("stat_discards", stat_discards);
  endtask

  always @(negedge core_clk or negedge noc_clk) begin
    if (checking) begin
      check_all();
    end
  end

  initial begin
    $display("four-state engine: resets low for %0d cycles of each clock", RESET_CYCLES);

    // Expect unknown outputs before the first edge, or the run is not four-state
    #1;
    if (!$isunknown({rx_credit, tx_valid, stat_ready, stat_busy})) begin
      known_at_start = 1'b1;
      $error("four-state: control outputs are known before any clock edge, so the run did not start from X");
    end

    // Watch from the release of the later reset
    wait (core_rst_n && noc_rst_n);
    checking = 1'b1;
    $display("four-state engine: both resets released at core cycle %0d, checking %0d cycles",
             core_cycle, CHECK_CYCLES);
    for (int step = 1; step <= CHECK_CYCLES; step++) begin
      @(posedge core_clk);
      if (step % 200 == 0) begin
        $display("four-state engine: %0d cycles checked, stat_ready %b", step, stat_ready);
      end
    end

    // Report which outputs stayed unknown
    closing = 1'b1;
    check_all();
    foreach (unknown_at_end[name]) begin
      $display("four-state engine: %s unknown from core cycle %0d, %s at the end", name, first_unknown[name],
               unknown_at_end[name] ? "still unknown" : "known");
    end
    if (first_unknown.num() != 0) begin
      $display("four-state engine: FAIL, %0d of 8 control outputs unknown after reset", first_unknown.num());
    end
    else if (known_at_start) begin
      $display("four-state engine: FAIL, the run did not start from X");
    end
    else begin
      $display("four-state engine: PASS, every control output known for %0d core cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
