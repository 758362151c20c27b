// Slice port testbench

`timescale 1ns / 1ps

module slice_ports_tb;

  import tse_pkg::*;

  localparam int RESET_CYCLES = 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_CYCLES = 600;
  localparam int REPLY_CYCLES = 400;
  localparam int QUIET_CYCLES = 2000;
  localparam int HOLD_CYCLES = 60;
  localparam longint RUN_CYCLES = 40000;
  localparam logic [1:0] GROUP = 2'd1;
  localparam logic [63:0] SEED = 64'h5eed_5eed_5eed_5eed;
  localparam logic [63:0] THETA_RESET = {1'b0, THETA_MAX};
  localparam int STATUS_ITEMS = 4;

  // Ports
  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    ing_valid = 1'b0;
  logic [2:0]              ing_opcode = '0;
  logic [1:0]              ing_group = '0;
  logic                    ing_first = 1'b0;
  logic                    ing_last = 1'b0;
  logic [1:0]              ing_count = '0;
  logic [255:0]            ing_data = '0;
  logic                    ing_credit;
  logic                    egr_valid;
  logic [63:0]             egr_item;
  logic [1:0]              egr_group;
  logic [1:0]              egr_kind;
  logic                    egr_first;
  logic                    egr_end;
  logic                    egr_credit = 1'b0;
  logic                    sts_ready;
  logic                    sts_busy;
  logic                    sts_rebuild;
  logic                    scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  tse_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_opcode(ing_opcode),
    .ing_group(ing_group),
    .ing_first(ing_first),
    .ing_last(ing_last),
    .ing_count(ing_count),
    .ing_data(ing_data),
    .ing_credit(ing_credit),
    .egr_valid(egr_valid),
    .egr_item(egr_item),
    .egr_group(egr_group),
    .egr_kind(egr_kind),
    .egr_first(egr_first),
    .egr_end(egr_end),
    .egr_credit(egr_credit),
    .sts_ready(sts_ready),
    .sts_busy(sts_busy),
    .sts_rebuild(sts_rebuild),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [2:0]   opcode;
    logic         first;
    logic         last;
    logic [1:0]   count;
    logic [255:0] data;
    bit           timed;
  } record_t;

  class Reply;
    logic [1:0]  kind;
    logic [1:0]  group;
    logic [63:0] items[$];
    longint      item_cycles[$];
    longint      end_cycle;
  endclass

  // Bench state
  real core_period;
  longint cycle;
  int errors;
  string first_error;

  record_t record_queue[$];
  int engine_credits;
  int slice_credits;
  longint credit_due[$];
  bit credit_hold;
  int held_items;
  int items_taken;
  Reply open_reply;
  Reply replies[$];
  longint timed_cycle;
  int operations_count;

  // Reset control and tracking
  bit in_reset;
  int reset_left;
  int reset_count;
  longint release_cycle;
  bit drop_on_end;
  bit drop_on_rebuild;
  bit drop_armed;
  int drop_offset;
  longint drop_cycle;
  bit seen_end;
  string reset_label;
  int low_run;
  int high_run;
  int last_low_run;
  int wrong_edges[string];
  string first_edge_pins;
  bit caught[string];

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Reports
  function automatic void info(string message);
    $display("[core %0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("BENCH FAIL at core cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
    $finish;
  endfunction

  // Hash of an update key, as the interface gives it
  function automatic logic [62:0] key_hash(logic [63:0] key, logic [63:0] seed);
    logic [63:0] x;
    x = key ^ seed;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x[63:1];
  endfunction

  // Count edges in and out of reset, and stop a run that hangs
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      low_run++;
      high_run = 0;
    end
    else begin
      if (low_run > 0)
        last_low_run = low_run;
      low_run = 0;
      high_run++;
    end
    if (cycle == RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", RUN_CYCLES));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Pins in reset

  function automatic void expect_low(string name, logic value, string where);
    if (value !== 1'b0) begin
      if (!wrong_edges.exists(name)) begin
        wrong_edges[name] = 0;
        fail($sformatf("%s is %b at %s of reset '%s', its reset value is 0", name, value, where, reset_label));
      end
      wrong_edges[name]++;
    end
  endfunction

  // The slice registers core_rst_n once more, so its pins follow the reset one edge late at both ends
  function automatic void check_cleared();
    string where;
    if (low_run > 0)
      where = $sformatf("core_clk edge %0d", low_run);
    else
      where = "the first core_clk edge after the release";
    expect_low("egr_valid", egr_valid, where);
    expect_low("egr_first", egr_first, where);
    expect_low("egr_end", egr_end, where);
    expect_low("ing_credit", ing_credit, where);
    expect_low("sts_ready", sts_ready, where);
    expect_low("sts_busy", sts_busy, where);
    expect_low("sts_rebuild", sts_rebuild, where);
  endfunction

  // Note which outputs were still 1 at the first edge, so that the reset checks are known to have bitten
  function automatic void note_first_edge();
    first_edge_pins = $sformatf("egr_valid %b egr_first %b egr_end %b egr_item 0x%h ing_credit %b sts_ready %b sts_busy %b sts_rebuild %b",
                                egr_valid, egr_first, egr_end, egr_item, ing_credit, sts_ready, sts_busy, sts_rebuild);
    caught["egr_valid"] |= egr_valid === 1'b1;
    caught["egr_first"] |= egr_first === 1'b1;
    caught["egr_end"] |= egr_end === 1'b1;
    caught["ing_credit"] |= ing_credit === 1'b1;
    caught["sts_ready"] |= sts_ready === 1'b1;
    caught["sts_busy"] |= sts_busy === 1'b1;
    caught["sts_rebuild"] |= sts_rebuild === 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Collector and engine side

  function automatic void take_item();
    if (open_reply == null) begin
      if (egr_first !== 1'b1)
        fail($sformatf("item 0x%h opens no reply: egr_first is %b", egr_item, egr_first));
      open_reply = new();
      open_reply.kind = egr_kind;
      open_reply.group = egr_group;
    end
    else begin
      if (egr_first !== 1'b0)
        fail($sformatf("egr_first is 1 on item %0d of an open reply", open_reply.items.size()));
      if (egr_kind !== open_reply.kind || egr_group !== open_reply.group)
        fail($sformatf("kind %0d group %0d inside a reply of kind %0d group %0d", egr_kind, egr_group,
                       open_reply.kind, open_reply.group));
    end

    if (egr_end === 1'b1) begin
      if (egr_item !== 64'(open_reply.items.size()))
        fail($sformatf("end marker holds 0x%h, the reply has %0d items", egr_item, open_reply.items.size()));
      open_reply.end_cycle = cycle;
      replies.push_back(open_reply);
      open_reply = null;
      seen_end = 1'b1;
    end
    else begin
      if (egr_item[63] !== 1'b0)
        fail($sformatf("reply item 0x%h has bit 63 set", egr_item));
      open_reply.items.push_back(egr_item);
      open_reply.item_cycles.push_back(cycle);
    end
  endfunction

  function automatic void watch_pins();
    seen_end = 1'b0;
    if (low_run == 1)
      note_first_edge();
    if (low_run >= 2 || (low_run == 0 && high_run == 1 && last_low_run >= 2))
      check_cleared();
    if (low_run == 0 && high_run == 1)
      foreach (wrong_edges[name])
        info($sformatf("reset '%s': %s wrong at %0d edges", reset_label, name, wrong_edges[name]));
    if (in_reset)
      return;

    if (ing_credit === 1'b1) begin
      engine_credits++;
      if (engine_credits > INGRESS_CREDITS)
        fail($sformatf("ing_credit frees an entry that no record holds (engine would hold %0d credits)", engine_credits));
    end

    if (egr_valid === 1'b1) begin
      if (slice_credits <= 0)
        fail("egr_valid while the slice holds no collector credit");
      slice_credits--;
      credit_due.push_back(cycle + 2 + items_taken % 4);
      items_taken++;
      if (credit_hold)
        held_items++;
      take_item();
    end
  endfunction

  // Start every credit count afresh, as the engine and the collector do in reset
  function automatic void restart_counts();
    record_queue.delete();
    credit_due.delete();
    engine_credits = INGRESS_CREDITS;
    slice_credits = EGRESS_CREDITS;
    open_reply = null;
  endfunction

  function automatic void drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        core_rst_n = 1'b1;
        in_reset = 1'b0;
        release_cycle = cycle;
        restart_counts();
      end
      return;
    end

    if ((drop_on_end && seen_end) || (drop_on_rebuild && sts_rebuild === 1'b1) || cycle == drop_cycle) begin
      core_rst_n = 1'b0;
      in_reset = 1'b1;
      reset_left = RESET_CYCLES;
      reset_count++;
      drop_on_end = 1'b0;
      drop_on_rebuild = 1'b0;
      drop_cycle = -1;
      wrong_edges.delete();
      restart_counts();
    end
  endfunction

  function automatic void drive_records();
    record_t record;
    ing_valid = 1'b0;
    if (in_reset || record_queue.size() == 0 || engine_credits == 0)
      return;
    record = record_queue.pop_front();
    ing_valid = 1'b1;
    ing_opcode = record.opcode;
    ing_group = GROUP;
    ing_first = record.first;
    ing_last = record.last;
    ing_count = record.count;
    ing_data = record.data;
    engine_credits--;
    if (record.timed) begin
      timed_cycle = cycle;
      if (drop_armed) begin
        drop_cycle = cycle + drop_offset;
        drop_armed = 1'b0;
      end
    end
  endfunction

  function automatic void drive_credits();
    egr_credit = 1'b0;
    if (in_reset || credit_hold || credit_due.size() == 0 || credit_due[0] > cycle)
      return;
    void'(credit_due.pop_front());
    egr_credit = 1'b1;
    slice_credits++;
  endfunction

  // Sample the pins and drive the inputs half a cycle after each edge
  always @(negedge core_clk) begin
    watch_pins();
    drive_reset();
    drive_records();
    drive_credits();
  end

  // ---------------------------------------------------------------------------
  // Records

  function automatic void push_record(logic [2:0] opcode, logic first, logic last, logic [1:0] count,
                                      logic [255:0] data, bit timed = 1'b0);
    record_t record;
    record.opcode = opcode;
    record.first = first;
    record.last = last;
    record.count = count;
    record.data = data;
    record.timed = timed;
    record_queue.push_back(record);
  endfunction

  function automatic void push_config(logic [1:0] command, logic [63:0] value, bit timed = 1'b0);
    push_record(OP_CONFIG, 1'b1, 1'b1, 2'd3, {128'd0, value, 62'd0, command}, timed);
  endfunction

  function automatic void push_update(logic [63:0] keys[$]);
    int flits;
    logic [255:0] data;
    flits = (keys.size() + 3) / 4;
    for (int f = 0; f < flits; f++) begin
      data = '0;
      for (int i = 0; i < 4 && 4 * f + i < keys.size(); i++)
        data[64*i +: 64] = keys[4 * f + i];
      push_record(OP_UPDATE, f == 0, f == flits - 1, f == flits - 1 ? 2'(keys.size() - 4 * f - 1) : 2'd3, data);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Waits

  task automatic wait_release(string label, int count_before);
    int waited;
    waited = 0;
    while (reset_count == count_before || in_reset) begin
      @(negedge core_clk);
      waited++;
      if (waited > REPLY_CYCLES + RESET_CYCLES) begin
        fail($sformatf("%s: no reset took place", label));
        finish_run();
      end
    end
    info($sformatf("%s: reset of %0d cycles released, first reset edge showed %s", label, RESET_CYCLES, first_edge_pins));
  endtask

  task automatic wait_ready(string label);
    while (sts_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - release_cycle > READY_CYCLES) begin
        fail($sformatf("%s: sts_ready did not rise within %0d cycles of the release", label, READY_CYCLES));
        finish_run();
      end
    end
    if (cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("%s: sts_ready rose %0d cycles after the release, before a clear of %0d words can end", label,
                     cycle - release_cycle, CLEAR_CYCLES));
    info($sformatf("%s: sts_ready %0d cycles after the release", label, cycle - release_cycle));
  endtask

  task automatic wait_quiet(string label);
    int stable;
    int waited;
    stable = 0;
    waited = 0;
    while (stable < 8) begin
      @(negedge core_clk);
      waited++;
      if (sts_busy === 1'b0 && !in_reset && record_queue.size() == 0 && credit_due.size() == 0 && open_reply == null &&
          engine_credits == INGRESS_CREDITS && slice_credits == EGRESS_CREDITS)
        stable++;
      else
        stable = 0;
      if (waited > QUIET_CYCLES) begin
        fail($sformatf("%s: slice not idle after %0d cycles (sts_busy %b, engine credits %0d, slice credits %0d, reply open %0d)",
                       label, QUIET_CYCLES, sts_busy, engine_credits, slice_credits, open_reply != null));
        finish_run();
      end
    end
  endtask

  task automatic wait_replies(string label, int count);
    int waited;
    waited = 0;
    while (replies.size() < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > REPLY_CYCLES) begin
        fail($sformatf("%s: no reply within %0d cycles", label, REPLY_CYCLES));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status reads

  function automatic void check_status(string label, Reply reply, int count, logic [63:0] seed);
    logic [63:0] expected [STATUS_ITEMS];
    expected[0] = THETA_RESET;
    expected[1] = {47'd0, 1'b1, 5'd0, 11'(count)};
    expected[2] = {32'd0, seed[63:32]};
    expected[3] = {32'd0, seed[31:0]};
    if (reply.kind !== KIND_STATUS || reply.group !== GROUP)
      fail($sformatf("%s: reply of kind %0d group %0d, expected status of group %0d", label, reply.kind, reply.group, GROUP));
    if (reply.items.size() != STATUS_ITEMS) begin
      fail($sformatf("%s: status reply of %0d items, expected %0d", label, reply.items.size(), STATUS_ITEMS));
      return;
    end
    foreach (expected[i])
      if (reply.items[i] !== expected[i])
        fail($sformatf("%s: status item %0d is 0x%h, expected 0x%h", label, i, reply.items[i], expected[i]));
  endfunction

  task automatic read_status(string label, int count, logic [63:0] seed, bit timed, output Reply reply);
    int start;
    start = replies.size();
    push_config(CMD_STATUS, '0, timed);
    wait_replies(label, start + 1);
    reply = replies[start];
    check_status(label, reply, count, seed);
    info($sformatf("%s: theta 0x%h, word 0x%h, seed 0x%h%h, end marker %0d items", label, reply.items[0],
                   reply.items[1], reply.items[2][31:0], reply.items[3][31:0], reply.items.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic run_operations();
    logic [63:0] keys[$];
    bit hashes[logic [62:0]];
    Reply reply;

    keys = '{64'h0000_0000_0000_0001, 64'h0000_0000_0000_0002, 64'h0123_4567_89ab_cdef, 64'hffff_ffff_ffff_ffff,
             64'h0000_0000_0000_0002, 64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888, 64'h9999_aaaa_bbbb_cccc,
             64'hdead_beef_0000_0001};
    foreach (keys[i])
      if ({1'b0, key_hash(keys[i], SEED)} < THETA_RESET)
        hashes[key_hash(keys[i], SEED)] = 1'b1;
    info($sformatf("operations: seed write, update of %0d keys (%0d distinct hashes) and status read of local group %0d",
                   keys.size(), hashes.num(), GROUP));

    operations_count = hashes.num();
    push_config(CMD_SEED, SEED);
    push_update(keys);
    read_status("operations", operations_count, SEED, 1'b0, reply);
    wait_quiet("operations");
  endtask

  // Two status reads while no collector credit comes back
  task automatic run_credit_hold(string label, int count, logic [63:0] seed);
    int start;
    start = replies.size();
    credit_hold = 1'b1;
    held_items = 0;
    push_config(CMD_STATUS, '0);
    push_config(CMD_STATUS, '0);
    repeat (HOLD_CYCLES) @(negedge core_clk);
    info($sformatf("%s: %0d items sent in %0d cycles without a returned credit", label, held_items, HOLD_CYCLES));
    if (held_items > EGRESS_CREDITS)
      fail($sformatf("%s: %0d items sent against %0d credits", label, held_items, EGRESS_CREDITS));
    credit_hold = 1'b0;
    wait_replies(label, start + 2);
    check_status({label, ", first read"}, replies[start], count, seed);
    check_status({label, ", second read"}, replies[start + 1], count, seed);
    wait_quiet(label);
  endtask

  // Reset after the edge that put the end marker on the pins
  task automatic run_reset_at_end();
    int start;
    int resets;
    Reply reply;

    reset_label = "status end marker on the pins";
    start = replies.size();
    resets = reset_count;
    drop_on_end = 1'b1;
    push_config(CMD_STATUS, '0);
    wait_release("reset at the end marker", resets);
    if (replies.size() != start + 1)
      fail("reset at the end marker: the status reply did not end before the reset");
    wait_ready("reset at the end marker");
    read_status("after the reset at the end marker", 0, '0, 1'b0, reply);
    wait_quiet("after the reset at the end marker");
    run_credit_hold("credit hold after the reset", 0, '0);
  endtask

  // Let the first reset edge fall on each cycle of a status read in turn, from its record to its end marker
  task automatic run_reset_sweep();
    logic [63:0] keys[$];
    Reply reply;
    longint first_latency;
    longint end_latency;
    int resets;
    string label;

    for (int step = 0; step < 24; step++) begin
      keys.delete();
      for (int i = 0; i < 4; i++)
        keys.push_back(64'h5700_0000_0000_0000 + 64'(16 * step + i));
      push_update(keys);
      wait_quiet("sweep update");
      read_status($sformatf("sweep %0d, timing read", step), 4, '0, 1'b1, reply);
      first_latency = reply.item_cycles[0] - timed_cycle;
      end_latency = reply.end_cycle - timed_cycle;
      wait_quiet("sweep timing read");
      if (step + 1 > end_latency)
        break;

      label = $sformatf("sweep %0d", step);
      reset_label = $sformatf("first reset edge %0d cycles after the status record, theta at %0d, end marker at %0d",
                              step + 2, first_latency, end_latency);
      resets = reset_count;
      drop_offset = step + 1;
      drop_armed = 1'b1;
      push_config(CMD_STATUS, '0, 1'b1);
      wait_release({label, ", ", reset_label}, resets);
      wait_ready(label);
      read_status({label, ", after the reset"}, 0, '0, 1'b0, reply);
      wait_quiet(label);
    end
  endtask

  // Reset while a union that lowers theta rebuilds the group
  task automatic run_reset_in_rebuild();
    logic [63:0] keys[$];
    Reply reply;
    int resets;

    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(64'h6200_0000_0000_0000 + 64'(i));
    push_update(keys);
    wait_quiet("rebuild update");

    reset_label = "sts_rebuild on the pins";
    resets = reset_count;
    drop_on_rebuild = 1'b1;
    push_record(OP_UNION, 1'b1, 1'b1, 2'd0, {192'd0, 64'h4000_0000_0000_0000});
    wait_release("reset in a union rebuild", resets);
    wait_ready("reset in a union rebuild");
    read_status("after the reset in a union rebuild", 0, '0, 1'b0, reply);
    wait_quiet("after the reset in a union rebuild");
  endtask

  // Every cleared output must have been 1 at some first reset edge
  function automatic void check_coverage();
    string names[7] = '{"egr_valid", "egr_first", "egr_end", "ing_credit", "sts_ready", "sts_busy", "sts_rebuild"};
    foreach (names[i])
      if (!caught.exists(names[i]) || !caught[names[i]])
        fail($sformatf("bench error: %s was 0 at every first reset edge, so its reset went unchecked", names[i]));
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    drop_cycle = -1;
    in_reset = 1'b1;
    reset_left = RESET_CYCLES;
    reset_label = "power-up";
    restart_counts();
    #0.001;
    info($sformatf("slice port bench, core period %0.4f ns, local group %0d", core_period, GROUP));

    // Power-up reset
    wait_release("power-up", -1);
    wait_ready("power-up");

    run_operations();
    run_credit_hold("credit hold", operations_count, SEED);
    run_reset_at_end();
    run_reset_sweep();
    run_reset_in_rebuild();
    check_coverage();

    info($sformatf("%0d resets checked", reset_count));
    finish_run();
  end

endmodule
