// Engine fault testbench

`timescale 1ns / 1ps

module engine_faults_tb;

  import tse_bench_pkg::*;

  localparam int SCAN_CHAINS = tse_pkg::SCAN_CHAINS;
  localparam int ROUTER_CREDITS = 16;
  localparam int TX_CREDITS = 16;
  localparam int RESET_CYCLES = 32;
  localparam int READY_CYCLES = 600;
  localparam real NOC_PERIOD = 1.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHIFT_CYCLES = 300;
  localparam int REBUILD_GOAL = 1100;
  localparam int CUT_REPLY_LIMIT = 4000;
  localparam logic [63:0] BOUND_60 = 64'h1000_0000_0000_0000;
  localparam logic [63:0] BOUND_61 = 64'h2000_0000_0000_0000;
  localparam logic [63:0] BOUND_62 = 64'h4000_0000_0000_0000;
  localparam logic [63:0] TOP_BAND = 64'h3c00_0000_0000_0000;

  // Theta of a group after its first rebuild of hashed keys, just above 2^62
  localparam logic [63:0] FOUR_PASS_THETA = 64'h4480_0000_0000_0000;

  // Thetas just above 1.5 x 2^62 whose uniform sets can need a third pass under a first pass of four bits
  localparam logic [63:0] THIRD_PASS_THETAS [4] = '{64'h60a4_977e_d80a_4240, 64'h6093_25fa_7ffd_a215,
                                                     64'h6029_a866_3dac_6808, 64'h60c9_a9d3_4056_a728};

  // Thetas of the planted sets, near 1, 1.25, 1.5, 1.75 and 2 times 2^62
  localparam logic [63:0] PLANT_THETA_100 = 64'h4009_3c5e_a71b_d2f4;
  localparam logic [63:0] PLANT_THETA_125 = 64'h5002_b7e1_4c9a_635d;
  localparam logic [63:0] PLANT_THETA_150 = 64'h6004_d91f_2a6c_8b37;
  localparam logic [63:0] PLANT_THETA_175 = 64'h7001_6a8d_e53f_09c2;
  localparam logic [63:0] PLANT_THETA_200 = 64'h7ffb_4e27_91d6_ac85;

  // Theta near 1.25 x 2^62 with the bit below its leading one clear
  localparam logic [63:0] SPLIT_THETA_125 = 64'h4fd2_6b19_c8e3_5a07;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic noc_clk;
  logic noc_rst_n;
  logic rx_valid;
  logic rx_head;
  logic rx_tail;
  logic [255:0] rx_data;
  logic rx_credit;
  logic tx_valid;
  logic tx_head;
  logic tx_tail;
  logic [255:0] tx_data;
  logic tx_credit;
  logic stat_ready;
  logic stat_busy;
  logic [7:0] stat_rebuild;
  logic [7:0] stat_discards;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tse_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .rx_valid(rx_valid),
    .rx_head(rx_head),
    .rx_tail(rx_tail),
    .rx_data(rx_data),
    .rx_credit(rx_credit),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_tail(tx_tail),
    .tx_data(tx_data),
    .tx_credit(tx_credit),
    .stat_ready(stat_ready),
    .stat_busy(stat_busy),
    .stat_rebuild(stat_rebuild),
    .stat_discards(stat_discards),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int unsigned seed;
  real core_period;
  real release_window;
  bit window_given;
  longint max_core_cycles;

  // Bench state
  int errors;
  string first_error;
  bit finished;
  longint core_cycle;
  longint noc_cycle;
  logic [63:0] random_state;

  // Clocks and reset pins; shift pulses and the reset hold after a shift bypass the functional drivers
  logic core_func_clk = 1'b0;
  logic noc_func_clk = 1'b0;
  logic shift_clk = 1'b0;
  logic core_rst_drive = 1'b0;
  logic noc_rst_drive = 1'b0;
  logic shift_reset = 1'b0;
  bit clocks_stopped;
  bit shifting;

  assign core_clk = core_func_clk | shift_clk;
  assign noc_clk = noc_func_clk | shift_clk;
  assign core_rst_n = core_rst_drive && !shift_reset;
  assign noc_rst_n = noc_rst_drive && !shift_reset;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(0.37 + 0.05 * (seed % 7));
    forever begin
      if (clocks_stopped)
        wait (!clocks_stopped);
      #(core_period / 2.0) core_func_clk = 1'b1;
      #(core_period / 2.0) core_func_clk = 1'b0;
    end
  end

  initial begin
    #0.11;
    forever begin
      if (clocks_stopped)
        wait (!clocks_stopped);
      #(NOC_PERIOD / 2.0) noc_func_clk = 1'b1;
      #(NOC_PERIOD / 2.0) noc_func_clk = 1'b0;
    end
  end

  // Reports
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("BENCH FAIL at %0t ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  function automatic void info(string message);
    $display("[%0t ns, core %0d] %s", $realtime, core_cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
    $finish;
  endfunction

  // Keys and hashes from a 64-bit xorshift generator
  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [63:0] random_hash(logic [63:0] low, logic [63:0] high);
    return low + random64() % (high - low);
  endfunction

  function automatic logic [63:0] key_hash(logic [63:0] key);
    return {1'b0, mix_hash(key, 64'd0)};
  endfunction

  // Distinct hashes in [low, high), none of them in taken
  function automatic void fresh_hashes(int count, logic [63:0] low, logic [63:0] high, ref bit taken[logic [63:0]],
                                       ref logic [63:0] hashes[$]);
    logic [63:0] value;
    hashes.delete();
    while (hashes.size() < count) begin
      value = random_hash(low, high);
      if (taken.exists(value))
        continue;
      taken[value] = 1;
      hashes.push_back(value);
    end
  endfunction

  // Keys of seed 0 whose hashes are distinct and lie in [low, high)
  function automatic void keys_in(int count, logic [63:0] low, logic [63:0] high, ref bit taken[logic [63:0]],
                                  ref logic [63:0] keys[$]);
    logic [63:0] key;
    logic [63:0] value;
    keys.delete();
    while (keys.size() < count) begin
      key = random64();
      value = key_hash(key);
      if (value < low || value >= high || taken.exists(value))
        continue;
      taken[value] = 1;
      keys.push_back(key);
    end
  endfunction

  function automatic logic [63:0] nth_smallest(logic [63:0] values[$], int rank);
    logic [63:0] sorted[$];
    sorted = values;
    sorted.sort();
    return sorted[rank];
  endfunction

  function automatic int rank_of(logic [63:0] values[$], logic [63:0] value);
    int below;
    below = 0;
    foreach (values[i])
      below += values[i] < value;
    return below;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress link: router model

  class LinkFlit;
    logic head;
    logic tail;
    logic [255:0] data;
    realtime meet;
    int tag;
    bit cut;
  endclass

  LinkFlit link_queue[$];
  int router_credits;
  bit router_in_packet;
  bit driven;
  int driven_tag;
  bit driven_head;
  longint flits_taken;
  longint last_take_noc;
  realtime tag_time[int];
  longint tag_cycle[int];
  int noc_reset_left = 40;
  realtime last_noc_edge;
  bit noc_low_seen;
  int noc_resets_seen;
  int reset_edge_flits;
  int packets_cut;

  // A flit is sampled at the first noc_clk edge at or after meet; a cut flit starts a noc reset
  // that same edge, so that the flit meets the first edge at which noc_rst_n is low
  function automatic void push_flit(logic head, logic tail, logic [255:0] data, realtime meet = 0, int tag = 0,
                                    bit cut = 0);
    LinkFlit flit;
    flit = new();
    flit.head = head;
    flit.tail = tail;
    flit.data = data;
    flit.meet = meet;
    flit.tag = tag;
    flit.cut = cut;
    link_queue.push_back(flit);
  endfunction

  // One packet of up to 32 items; unused lanes of the last flit hold all ones
  function automatic void push_items(int opcode, int group, logic [63:0] items[$], int tag = 0);
    int flits;
    int last;
    logic [63:0] lanes[4];
    flits = (items.size() + 3) / 4;
    last = items.size() - 4 * (flits - 1);
    push_flit(1, 0, header(opcode, group, last - 1));
    for (int f = 0; f < flits; f++) begin
      for (int l = 0; l < 4; l++)
        lanes[l] = (4 * f + l < items.size()) ? items[4 * f + l] : ALL_ONES;
      push_flit(0, f == flits - 1, pack4(lanes[0], lanes[1], lanes[2], lanes[3]), 0, f == 0 ? tag : 0);
    end
  endfunction

  function automatic void push_updates(int group, logic [63:0] keys[$]);
    for (int i = 0; i < keys.size(); i += 32)
      push_items(OP_UPDATE, group, keys[i:((i + 31 < keys.size()) ? i + 31 : keys.size() - 1)]);
  endfunction

  // Union packets of theta and up to 31 hashes each
  function automatic void push_union(int group, logic [63:0] theta, logic [63:0] hashes[$], int tag = 0);
    logic [63:0] items[$];
    int i;
    i = 0;
    do begin
      items = {theta};
      while (items.size() < 32 && i < hashes.size()) begin
        items.push_back(hashes[i]);
        i++;
      end
      push_items(OP_UNION, group, items, tag);
      tag = 0;
    end while (i < hashes.size());
  endfunction

  function automatic void push_config(int group, int command, logic [63:0] value);
    push_flit(1, 0, header(OP_CONFIG, group, 0));
    push_flit(0, 1, pack4(64'(command), value, 0, 0));
  endfunction

  function automatic void push_dump(int group, int requests = 1);
    push_flit(1, 0, header(OP_DUMP, group, 0));
    for (int i = 0; i < requests; i++)
      push_flit(0, i == requests - 1, '0);
  endfunction

  // ---------------------------------------------------------------------------
  // Egress link: replies as a host that follows the reset rules receives them

  class Answer;
    int kind;
    int group;
    logic [63:0] items[$];
    logic [63:0] count;
    bit aborted;

    function new(int kind, int group);
      this.kind = kind;
      this.group = group;
      count = 0;
      aborted = 0;
    endfunction
  endclass

  Answer answers[$];
  Answer open_answer[SLICES];
  bit owed_end[SLICES];
  int block_credits;
  bit link_open;
  bit link_skip;
  bit link_end;
  int link_slice;
  int link_data;
  longint last_tx_noc;
  longint tx_flits;
  int replies_lost;
  int aborts_seen;

  // Egress headers in order
  int header_kind[$];
  int header_group[$];
  bit header_first[$];
  bit header_end[$];

  // Noc reset started while an end header of cut_group is on the link
  bit cut_on_end;
  int cut_group;
  bit cut_done;
  bit cut_link_open;
  int cut_headers;
  longint cut_noc;

  function automatic void take_items(Answer answer, logic [255:0] data, int first_lane);
    logic [63:0] item;
    for (int l = first_lane; l < 4; l++) begin
      item = lane(data, l);
      if (item == ALL_ONES)
        continue;
      if (item[63])
        fail($sformatf("reply kind %0d group %0d: item %h with bit 63 set", answer.kind, answer.group, item));
      else
        answer.items.push_back(item);
    end
  endfunction

  function automatic void finish_answer(int slice);
    answers.push_back(open_answer[slice]);
    open_answer[slice] = null;
  endfunction

  function automatic void egress_flit(logic head, logic tail, logic [255:0] data);
    int kind;
    int group;
    int slice;
    bit first;
    bit is_end;
    Answer answer;
    if (head) begin
      if (link_open)
        fail("egress header inside an open packet");
      kind = int'(data[1:0]);
      group = int'(data[12:8]);
      first = data[16];
      is_end = data[17];
      header_kind.push_back(kind);
      header_group.push_back(group);
      header_first.push_back(first);
      header_end.push_back(is_end);
      link_open = !tail;
      link_end = is_end;
      link_data = 0;
      link_skip = 1;
      if (tail)
        fail("egress header with tx_tail");
      if (kind > KIND_STATUS || group >= GROUPS) begin
        fail($sformatf("egress header with kind %0d group %0d", kind, group));
        return;
      end
      slice = group / 3;
      link_slice = slice;
      if (first) begin
        if (is_end)
          fail($sformatf("end packet of group %0d marked first", group));
        if (open_answer[slice] != null)
          fail($sformatf("reply kind %0d group %0d starts inside reply kind %0d group %0d", kind, group,
                         open_answer[slice].kind, open_answer[slice].group));
        open_answer[slice] = new(kind, group);
      end else if (open_answer[slice] == null) begin
        if (!(is_end && owed_end[slice])) begin
          fail($sformatf("packet kind %0d group %0d (end %b) without an open reply", kind, group, is_end));
          return;
        end
        open_answer[slice] = new(kind, group);
      end else if (open_answer[slice].kind != kind || open_answer[slice].group != group) begin
        fail($sformatf("packet kind %0d group %0d inside reply kind %0d group %0d", kind, group,
                       open_answer[slice].kind, open_answer[slice].group));
        return;
      end
      owed_end[slice] = 0;
      link_skip = 0;
      if (!is_end)
        take_items(open_answer[slice], data, 1);
      else if (data[255:64] != '1)
        fail($sformatf("end header of group %0d: lanes 1 to 3 are not all ones", group));
      return;
    end

    if (!link_open) begin
      fail("egress data flit outside a packet");
      return;
    end
    link_data++;
    if (tail)
      link_open = 0;
    if (link_skip)
      return;
    answer = open_answer[link_slice];
    if (tail && data == ABORT_FLIT) begin
      aborts_seen++;
      if (link_end) begin
        answer.aborted = 1;
        finish_answer(link_slice);
      end else begin
        owed_end[link_slice] = 1;
        open_answer[link_slice] = null;
      end
      return;
    end
    if (link_end) begin
      if (!tail || link_data != 1)
        fail($sformatf("end packet of group %0d is not one data flit", answer.group));
      answer.count = lane(data, 0);
      answer.aborted = answer.count == ALL_ONES;
      if (!answer.aborted && answer.count != 64'(answer.items.size()))
        fail($sformatf("reply kind %0d group %0d: end count %0d, %0d items received", answer.kind, answer.group,
                       answer.count, answer.items.size()));
      finish_answer(link_slice);
    end else begin
      take_items(answer, data, 0);
    end
  endfunction

  // First edge of a noc reset: the router drops the rest of its packet, the host every open reply
  function automatic void noc_reset_edge();
    noc_resets_seen++;
    if (driven && !driven_head && rx_valid === 1'b1) begin
      reset_edge_flits++;
      info("ingress data flit on the link at the first noc reset edge");
    end
    if (tx_valid === 1'b1)
      info($sformatf("egress flit (head %b, end %b) on the link at the first noc reset edge, not taken", tx_head,
                     tx_data[17]));
    if (router_in_packet) begin
      while (link_queue.size() > 0 && !link_queue[0].head)
        void'(link_queue.pop_front());
      router_in_packet = 0;
      packets_cut++;
    end
    foreach (open_answer[s]) begin
      if (open_answer[s] != null)
        replies_lost++;
      open_answer[s] = null;
      owed_end[s] = 0;
    end
    link_open = 0;
  endfunction

  // Noc clock domain
  always @(posedge noc_clk) begin
    LinkFlit flit;
    bit rst_next;
    noc_cycle++;
    last_noc_edge = $realtime;
    if (shifting) begin
      rx_valid <= 0;
      rx_head <= 0;
      rx_tail <= 0;
      rx_data <= '0;
      tx_credit <= 0;
      driven = 0;
      router_credits = 0;
      block_credits = 0;
      link_open = 0;
      foreach (open_answer[s])
        open_answer[s] = null;
    end else begin
      if (noc_rst_n !== 1'b1) begin
        if (!noc_low_seen)
          noc_reset_edge();
        noc_low_seen = 1;
        router_credits = 0;
        block_credits = 0;
      end else begin
        noc_low_seen = 0;
        if (tx_valid === 1'b1) begin
          if (block_credits <= 0)
            fail("egress flit without a credit");
          block_credits--;
          tx_flits++;
          last_tx_noc = noc_cycle;
          egress_flit(tx_head, tx_tail, tx_data);
        end else if (tx_valid !== 1'b0) begin
          fail("tx_valid unknown");
        end
        if (tx_credit === 1'b1)
          block_credits++;
        if (driven && rx_valid === 1'b1) begin
          flits_taken++;
          last_take_noc = noc_cycle;
          if (driven_tag != 0) begin
            tag_time[driven_tag] = $realtime;
            tag_cycle[driven_tag] = core_cycle;
          end
        end
        if (rx_credit === 1'b1) begin
          router_credits++;
          if (router_credits > ROUTER_CREDITS)
            fail($sformatf("router holds %0d ingress credits", router_credits));
        end else if (rx_credit !== 1'b0) begin
          fail("rx_credit unknown");
        end
      end

      // Drive the next ingress flit
      driven = 0;
      if (noc_reset_left == 0 && link_queue.size() > 0 && router_credits > 0 &&
          link_queue[0].meet <= $realtime + NOC_PERIOD + 0.001) begin
        flit = link_queue.pop_front();
        router_credits--;
        rx_valid <= 1;
        rx_head <= flit.head;
        rx_tail <= flit.tail;
        rx_data <= flit.data;
        driven = 1;
        driven_tag = flit.tag;
        driven_head = flit.head;
        router_in_packet = !flit.tail;
        if (flit.cut)
          noc_reset_left = RESET_CYCLES;
      end else begin
        rx_valid <= 0;
        rx_head <= 0;
        rx_tail <= 0;
        rx_data <= '0;
      end

      // Drive the reset and the egress credits
      rst_next = noc_reset_left == 0;
      if (noc_reset_left > 0)
        noc_reset_left--;
      noc_rst_drive <= rst_next;
      tx_credit <= rst_next && block_credits < TX_CREDITS;

      // Pull the reset low as soon as an end header of cut_group is on the link, so the router never takes it
      if (cut_on_end && rst_next) begin
        #0.3;
        if (tx_valid === 1'b1 && tx_head === 1'b1 && tx_data[17] === 1'b1 && int'(tx_data[12:8]) == cut_group) begin
          noc_rst_drive = 0;
          tx_credit = 0;
          noc_reset_left = RESET_CYCLES - 1;
          cut_on_end = 0;
          cut_done = 1;
          cut_link_open = link_open;
          cut_headers = header_kind.size();
          cut_noc = noc_cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock domain: resets and rebuild times

  int core_reset_left = 40;
  bit core_release_due;
  realtime last_core_edge;
  realtime core_step;
  realtime core_fall_time;
  realtime core_rise_time;
  int high_count[SLICES];
  int rebuild_rises[SLICES];
  longint rise_log[SLICES][$];
  longint fall_log[SLICES][$];
  int high_log[SLICES][$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (!shifting && !clocks_stopped) begin
      if (last_core_edge > 0)
        core_step = $realtime - last_core_edge;
      last_core_edge = $realtime;
    end
    if (max_core_cycles > 0 && core_cycle == max_core_cycles && !finished) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", max_core_cycles));
      finish_run();
    end

    // Measure each rebuild as the high time of stat_rebuild
    if (!shifting && core_rst_n === 1'b1) begin
      for (int s = 0; s < SLICES; s++) begin
        if (stat_rebuild[s] === 1'b1) begin
          if (high_count[s] == 0) begin
            rise_log[s].push_back(core_cycle);
            rebuild_rises[s]++;
          end
          high_count[s]++;
        end else if (high_count[s] > 0) begin
          fall_log[s].push_back(core_cycle);
          high_log[s].push_back(high_count[s]);
          high_count[s] = 0;
        end
      end
    end else begin
      foreach (high_count[s])
        high_count[s] = 0;
    end

    // Drive the reset; the pin falls just after this edge and stays low for core_reset_left periods
    if (core_reset_left > 0) begin
      if (core_rst_drive === 1'b1) begin
        core_fall_time = $realtime;
        foreach (open_answer[s]) begin
          if (open_answer[s] != null && !(link_open && link_slice == s))
            owed_end[s] = 1;
          if (!(link_open && link_slice == s))
            open_answer[s] = null;
        end
      end
      core_rst_drive <= 0;
      core_reset_left--;
      core_release_due = core_reset_left == 0;
    end else if (core_release_due) begin
      core_rst_drive <= 1;
      core_release_due = 0;
      core_rise_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences

  task automatic wait_ready(string label);
    int waited;
    waited = 0;
    while (stat_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2 * READY_CYCLES) begin
        fail($sformatf("%s: stat_ready did not rise", label));
        finish_run();
      end
    end
  endtask

  // Wait until nothing is held, sent or returned for 64 core cycles
  task automatic wait_quiet(string label, int timeout = 40000);
    int stable;
    int waited;
    bit open;
    stable = 0;
    waited = 0;
    while (stable < 64) begin
      @(posedge core_clk);
      waited++;
      open = link_open;
      foreach (open_answer[s])
        open |= open_answer[s] != null;
      if (link_queue.size() > 0 || stat_busy !== 1'b0 || stat_rebuild !== 8'h00 || router_credits != ROUTER_CREDITS ||
          noc_cycle - last_tx_noc < 48 || open || core_rst_n !== 1'b1 || noc_rst_n !== 1'b1 || stat_ready !== 1'b1)
        stable = 0;
      else
        stable++;
      if (waited > timeout) begin
        fail($sformatf("%s: not quiet after %0d core cycles: %0d flits to send, stat_busy %b, stat_rebuild %b, router credits %0d, reply open %b",
                       label, timeout, link_queue.size(), stat_busy, stat_rebuild, router_credits, open));
        finish_run();
      end
    end
  endtask

  task automatic wait_answer(int kind, int group, int start, int timeout, output Answer found);
    int waited;
    found = null;
    waited = 0;
    while (found == null) begin
      for (int i = start; i < answers.size(); i++) begin
        if (answers[i].kind == kind && answers[i].group == group) begin
          found = answers[i];
          break;
        end
      end
      if (found != null || waited >= timeout)
        break;
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic int count_answers(int kind, int group, int start);
    int count;
    count = 0;
    for (int i = start; i < answers.size(); i++)
      count += answers[i].kind == kind && answers[i].group == group;
    return count;
  endfunction

  task automatic read_status(int group, string label, output logic [63:0] theta, output int count);
    Answer answer;
    int start;
    start = answers.size();
    push_config(group, CMD_STATUS, 0);
    wait_answer(KIND_STATUS, group, start, 20000, answer);
    theta = ALL_ONES;
    count = -1;
    if (answer == null) begin
      fail($sformatf("%s: no status reply of group %0d", label, group));
    end else if (answer.aborted || answer.items.size() != 4) begin
      fail($sformatf("%s: status reply of group %0d with %0d items", label, group, answer.items.size()));
    end else begin
      theta = answer.items[0];
      count = int'(answer.items[1][10:0]);
    end
  endtask

  task automatic noc_reset(int cycles);
    @(posedge noc_clk);
    #0.1;
    noc_reset_left = cycles;
    while (noc_reset_left > 0 || noc_rst_n !== 1'b1)
      @(posedge noc_clk);
  endtask

  // Start a core reset at the next core edge; core_fall_time is that edge
  task automatic core_reset_start(int cycles, output realtime fall);
    @(posedge core_clk);
    #0.05;
    core_reset_left = cycles;
    fall = $realtime - 0.05 + core_step;
  endtask

  task automatic wait_core_release();
    while (core_reset_left > 0 || core_release_due || core_rst_n !== 1'b1)
      @(posedge core_clk);
  endtask

  // Compare a reply with theta and a multiset of hashes
  function automatic void check_reply(string label, Answer answer, logic [63:0] theta, logic [63:0] hashes[$]);
    int want[logic [63:0]];
    int got[logic [63:0]];
    if (answer == null) begin
      fail($sformatf("%s: no reply", label));
      return;
    end
    if (answer.aborted) begin
      fail($sformatf("%s: the reply ended aborted", label));
      return;
    end
    if (answer.items.size() != hashes.size() + 1) begin
      fail($sformatf("%s: reply of %0d items, expected %0d", label, answer.items.size(), hashes.size() + 1));
      return;
    end
    if (answer.items[0] != theta)
      fail($sformatf("%s: theta %h, expected %h", label, answer.items[0], theta));
    foreach (hashes[i])
      want[hashes[i]]++;
    for (int i = 1; i < answer.items.size(); i++)
      got[answer.items[i]]++;
    foreach (want[h])
      if (!got.exists(h) || got[h] != want[h])
        fail($sformatf("%s: hash %h returned %0d times, expected %0d", label, h, got.exists(h) ? got[h] : 0, want[h]));
  endfunction

  // ---------------------------------------------------------------------------
  // noc_reset_edge: a data flit at the first edge of a noc reset

  task automatic run_noc_reset_edge();
    bit taken[logic [63:0]];
    logic [63:0] hashes[$];
    logic [63:0] theta;
    int count;
    int resets;
    int edge_flits;
    int start;

    // Cut a union to group 4 after its header; its first data flit meets the first reset edge
    info("noc reset edge 1: union header to group 4, first data flit (theta 2^62 and three hashes) at the first noc reset edge");
    push_config(4, CMD_CLEAR, 0);
    wait_quiet("noc reset edge 1: clear");
    fresh_hashes(7, 0, BOUND_62, taken, hashes);
    resets = noc_resets_seen;
    edge_flits = reset_edge_flits;
    push_flit(1, 0, header(OP_UNION, 4, 3));
    push_flit(0, 0, pack4(BOUND_62, hashes[0], hashes[1], hashes[2]), 0, 0, 1);
    push_flit(0, 1, pack4(hashes[3], hashes[4], hashes[5], hashes[6]));
    while (noc_resets_seen == resets || noc_reset_left > 0 || noc_rst_n !== 1'b1)
      @(posedge noc_clk);
    if (reset_edge_flits != edge_flits + 1)
      fail("noc reset edge 1: bench did not place the data flit at the first reset edge");
    wait_quiet("noc reset edge 1");
    read_status(4, "noc reset edge 1", theta, count);
    info($sformatf("noc reset edge 1: group 4 count %0d, theta %h", count, theta));
    figure("edge_union_count", count);
    if (count != 0)
      fail($sformatf("noc reset edge 1: group 4 count %0d after the cut union, expected 0 (the flit at the first reset edge is ignored)", count));
    if (theta != THETA_MAX)
      fail($sformatf("noc reset edge 1: group 4 theta %h after the cut union, expected %h", theta, THETA_MAX));

    // Cut a dump of group 13 the same way; its only data flit is the request
    info("noc reset edge 2: dump header to group 13, its data flit at the first noc reset edge");
    resets = noc_resets_seen;
    edge_flits = reset_edge_flits;
    start = answers.size();
    push_flit(1, 0, header(OP_DUMP, 13, 0));
    push_flit(0, 1, '0, 0, 0, 1);
    while (noc_resets_seen == resets || noc_reset_left > 0 || noc_rst_n !== 1'b1)
      @(posedge noc_clk);
    if (reset_edge_flits != edge_flits + 1)
      fail("noc reset edge 2: bench did not place the data flit at the first reset edge");
    wait_quiet("noc reset edge 2");
    repeat (500) @(posedge core_clk);
    info($sformatf("noc reset edge 2: %0d dump replies of group 13", count_answers(KIND_DUMP, 13, start)));
    figure("edge_dump_replies", count_answers(KIND_DUMP, 13, start));
    if (count_answers(KIND_DUMP, 13, start) != 0)
      fail($sformatf("noc reset edge 2: %0d dump replies of group 13, expected none", count_answers(KIND_DUMP, 13, start)));
    read_status(13, "noc reset edge 2", theta, count);
    if (count != 0 || theta != THETA_MAX)
      fail($sformatf("noc reset edge 2: group 13 count %0d theta %h, expected an empty group", count, theta));
  endtask

  // ---------------------------------------------------------------------------
  // noc_reset_backlog: a noc reset cuts an intersect whose records wait behind a busy slice

  task automatic run_noc_reset_backlog();
    bit taken[logic [63:0]];
    bit key_hashes[logic [63:0]];
    logic [63:0] retained[$];
    logic [63:0] keys[$];
    logic [63:0] sent[$];
    logic [63:0] theta;
    int count;
    int start;
    int held;
    longint released;
    longint reply_cycle;
    longint idle_cycle;
    int low_run;
    Answer answer;

    // Retain 32 hashes in group 1
    info("noc reset backlog: 32 hashes retained in group 1, then 6 updates of 8 data flits to group 0 and an intersect of 32 hashes to group 1");
    fresh_hashes(32, 0, THETA_MAX, taken, retained);
    push_union(1, THETA_MAX, retained);
    wait_quiet("noc reset backlog: fill");

    // Queue the updates, then the intersect's header and three of its eight data flits
    keys_in(192, 0, THETA_MAX, key_hashes, keys);
    push_updates(0, keys);
    push_flit(1, 0, header(OP_INTERSECT, 1, 3));
    for (int f = 0; f < 3; f++) begin
      push_flit(0, 0, pack4(retained[4 * f], retained[4 * f + 1], retained[4 * f + 2], retained[4 * f + 3]));
      for (int l = 0; l < 4; l++)
        sent.push_back(retained[4 * f + l]);
    end
    while (link_queue.size() > 0)
      @(posedge noc_clk);
    repeat (16) @(posedge noc_clk);
    held = ROUTER_CREDITS - router_credits;
    info($sformatf("noc reset backlog: intersect header and 3 data flits delivered, %0d ingress credits held by the block, stat_busy %b",
                   held, stat_busy));
    figure("backlog_credits_held", held);
    foreach (header_group[i])
      if (header_group[i] == 1)
        fail("noc reset backlog: bench error, the intersect reply started before the reset");
    if (held < 4)
      fail("noc reset backlog: bench error, no backlog in the ingress FIFO at the reset");

    // Cut the intersect and send nothing more
    start = answers.size();
    noc_reset(RESET_CYCLES);
    released = core_cycle;
    reply_cycle = -1;
    idle_cycle = -1;
    low_run = 0;
    for (int c = 0; c < CUT_REPLY_LIMIT && idle_cycle < 0; c++) begin
      @(posedge core_clk);
      if (reply_cycle < 0 && count_answers(KIND_INTERSECT, 1, start) > 0)
        reply_cycle = core_cycle;
      low_run = stat_busy === 1'b0 ? low_run + 1 : 0;
      if (reply_cycle >= 0 && low_run >= 16)
        idle_cycle = core_cycle - 15;
    end
    if (reply_cycle < 0) begin
      fail($sformatf("noc reset backlog: no intersect reply of group 1 within %0d core cycles of the noc reset, stat_busy %b",
                     CUT_REPLY_LIMIT, stat_busy));
    end else begin
      info($sformatf("noc reset backlog: intersect reply of group 1 %0d core cycles after the noc reset", reply_cycle - released));
      figure("backlog_reply_cycles", reply_cycle - released);
      wait_answer(KIND_INTERSECT, 1, start, 0, answer);
      check_reply("noc reset backlog: cut intersect", answer, THETA_MAX, sent);
    end
    if (idle_cycle < 0)
      fail($sformatf("noc reset backlog: stat_busy still 1 %0d core cycles after the noc reset, with nothing sent", CUT_REPLY_LIMIT));
    else
      info($sformatf("noc reset backlog: stat_busy low %0d core cycles after the noc reset", idle_cycle - released));

    // Stop here if the block is stuck, since nothing that follows can pass
    if (reply_cycle < 0 || idle_cycle < 0)
      finish_run();

    // Check that the records ahead of the cut were all processed
    wait_quiet("noc reset backlog");
    read_status(0, "noc reset backlog", theta, count);
    info($sformatf("noc reset backlog: group 0 count %0d", count));
    if (count != keys.size())
      fail($sformatf("noc reset backlog: group 0 count %0d, expected %0d", count, keys.size()));
    read_status(1, "noc reset backlog", theta, count);
    if (count != retained.size())
      fail($sformatf("noc reset backlog: group 1 count %0d, expected %0d", count, retained.size()));
  endtask

  // ---------------------------------------------------------------------------
  // noc_reset_short_reply: a noc reset while the end header of a short reply is on the link

  task automatic run_noc_reset_short_reply();
    bit taken[logic [63:0]];
    logic [63:0] retained[$];
    logic [63:0] miss[$];
    logic [63:0] cut_request[$];
    logic [63:0] next_request[$];
    logic [63:0] cut_items[$];
    int groups[2] = '{16, 20};
    int group;
    int start;
    int heads;
    int waited;
    int replies;
    string label;
    Answer answer;

    for (int variant = 0; variant < 2; variant++) begin
      group = groups[variant];
      label = $sformatf("noc reset short reply %0d", variant + 1);
      fresh_hashes(3, 0, THETA_MAX, taken, retained);
      fresh_hashes(1, 0, THETA_MAX, taken, miss);
      push_union(group, THETA_MAX, retained);
      wait_quiet({label, ": fill"});

      // Intersect whose reply is cut, then the next intersect of the same group
      if (variant == 0) begin
        cut_request = miss;
        cut_items = {};
        next_request = {retained[0], retained[1]};
      end else begin
        cut_request = {retained[0]};
        cut_items = {retained[0]};
        next_request = retained;
      end
      info($sformatf("%s: intersect to group %0d with a reply of %0d items, then one with a reply of %0d items",
                     label, group, cut_items.size() + 1, next_request.size() + 1));

      // Send both, and cut at the end header of the first reply
      start = answers.size();
      heads = header_kind.size();
      cut_group = group;
      cut_done = 0;
      cut_on_end = 1;
      push_items(OP_INTERSECT, group, cut_request);
      push_items(OP_INTERSECT, group, next_request);
      waited = 0;
      while (!cut_done && waited < 2000) begin
        @(posedge noc_clk);
        waited++;
      end
      cut_on_end = 0;
      if (!cut_done) begin
        fail($sformatf("%s: bench error, no end header of group %0d on the link", label, group));
        continue;
      end
      if (cut_headers != heads + 1 || !header_first[heads] || header_end[heads] || header_group[heads] != group || cut_link_open)
        fail($sformatf("%s: bench error, the router had not taken exactly the first packet of the reply before the reset", label));
      else
        info($sformatf("%s: router took the first packet (header and data flit with tx_tail), noc reset with the end header on the link", label));
      if (last_take_noc > cut_noc - 8)
        fail($sformatf("%s: bench error, the last ingress flit came %0d noc cycles before the reset", label, cut_noc - last_take_noc));
      while (noc_reset_left > 0 || noc_rst_n !== 1'b1)
        @(posedge noc_clk);
      wait_quiet(label);

      // The next intersect reply of the group is the second request's
      replies = count_answers(KIND_INTERSECT, group, start);
      wait_answer(KIND_INTERSECT, group, start, 0, answer);
      if (answer != null)
        info($sformatf("%s: first intersect reply of group %0d after the reset has %0d items, %0d replies in all",
                       label, group, answer.items.size(), replies));
      figure($sformatf("short_reply_%0d_items_after_reset", variant + 1), answer == null ? 0 : answer.items.size());
      if (answer != null && answer.items.size() == cut_items.size() + 1)
        fail($sformatf("%s: the %0d-item reply was sent again after the reset, expected the %0d-item reply", label,
                       cut_items.size() + 1, next_request.size() + 1));
      else
        check_reply({label, ": next reply"}, answer, THETA_MAX, next_request);
      if (replies != 1)
        fail($sformatf("%s: %0d intersect replies of group %0d after the reset, expected 1", label, replies, group));
    end
  endtask

  // ---------------------------------------------------------------------------
  // core_reset_overlap: packets that overlap a core reset

  task automatic overlap_reset(int opcode, int offset, string label);
    bit taken[logic [63:0]];
    logic [63:0] keys[$];
    logic [63:0] theta;
    realtime fall;
    realtime rise;
    int count;
    int start;
    int group;

    group = 19;
    wait_quiet({label, ": before"});
    start = answers.size();
    core_reset_start(RESET_CYCLES, fall);
    rise = fall + RESET_CYCLES * core_step;
    if (opcode == OP_UPDATE) begin
      keys_in(16, 0, THETA_MAX, taken, keys);
      push_flit(1, 0, header(OP_UPDATE, group, 3), fall + (offset - 1) * NOC_PERIOD + 0.001, 1);
      for (int f = 0; f < 4; f++)
        push_flit(0, f == 3, pack4(keys[4 * f], keys[4 * f + 1], keys[4 * f + 2], keys[4 * f + 3]),
                  f == 0 ? rise + 19 * NOC_PERIOD + 0.001 : 0, f == 0 ? 2 : 0);
    end else begin
      push_flit(1, 0, header(OP_DUMP, group, 0), fall + (offset - 1) * NOC_PERIOD + 0.001, 1);
      for (int f = 0; f < 3; f++)
        push_flit(0, f == 2, '0, f == 0 ? rise + 19 * NOC_PERIOD + 0.001 : 0, f == 0 ? 2 : 0);
    end
    wait_core_release();
    if (core_rise_time - rise > 0.005 || rise - core_rise_time > 0.005 || core_fall_time - fall > 0.005 ||
        fall - core_fall_time > 0.005)
      fail($sformatf("%s: bench error, reset edges at %0t and %0t, expected %0t and %0t", label, core_fall_time, core_rise_time, fall, rise));
    while (link_queue.size() > 0)
      @(posedge noc_clk);
    info($sformatf("%s: header %0.2f ns after core_rst_n fell, first data flit %0.2f ns after it rose", label,
                   tag_time[1] - fall, tag_time[2] - rise));
    wait_ready(label);
    wait_quiet(label);
    if (opcode == OP_UPDATE) begin
      read_status(group, label, theta, count);
      info($sformatf("%s: group %0d count %0d", label, group, count));
      figure($sformatf("overlap_update_%0d_count", offset), count);
      if (count != 0)
        fail($sformatf("%s: group %0d count %0d, expected 0 (the update overlaps the core reset)", label, group, count));
    end else begin
      repeat (500) @(posedge core_clk);
      info($sformatf("%s: %0d dump replies of group %0d", label, count_answers(KIND_DUMP, group, start), group));
      figure($sformatf("overlap_dump_%0d_replies", offset), count_answers(KIND_DUMP, group, start));
      if (count_answers(KIND_DUMP, group, start) != 0)
        fail($sformatf("%s: %0d dump replies, expected none (the dump overlaps the core reset)", label,
                       count_answers(KIND_DUMP, group, start)));
    end
  endtask

  // A 4-key update placed by its last flit relative to the pin release, or with its header in the
  // first noc cycle after it (lead 0); returns the count that it left
  task automatic release_packet(real lead, string label, output int count, output real measured);
    bit taken[logic [63:0]];
    logic [63:0] keys[$];
    logic [63:0] theta;
    realtime fall;
    realtime rise;
    realtime wanted;
    realtime nearest;
    int group;

    group = 22;
    wait_quiet({label, ": before"});

    // Start the reset at the core edge that puts a noc edge nearest the wanted time of the last flit
    for (int tries = 0; tries < 16; tries++) begin
      @(posedge core_clk);
      #0.05;
      fall = $realtime - 0.05 + core_step;
      rise = fall + RESET_CYCLES * core_step;
      wanted = rise - lead * core_step;
      nearest = last_noc_edge + NOC_PERIOD * $floor((wanted - last_noc_edge) / NOC_PERIOD + 0.5);
      if (lead <= 0 || (nearest - wanted < 0.13 && wanted - nearest < 0.13))
        break;
    end
    core_reset_left = RESET_CYCLES;
    keys_in(4, 0, THETA_MAX, taken, keys);
    if (lead > 0) begin
      push_flit(1, 0, header(OP_UPDATE, group, 3), nearest - NOC_PERIOD - 0.3, 1);
      push_flit(0, 1, pack4(keys[0], keys[1], keys[2], keys[3]), nearest - 0.3, 2);
    end else begin
      push_flit(1, 0, header(OP_UPDATE, group, 3), rise + 0.001, 1);
      push_flit(0, 1, pack4(keys[0], keys[1], keys[2], keys[3]), 0, 2);
    end
    wait_core_release();
    while (link_queue.size() > 0)
      @(posedge noc_clk);
    repeat (2) @(posedge noc_clk);
    measured = (rise - tag_time[2]) / core_step;
    wait_ready(label);
    wait_quiet(label);
    read_status(group, label, theta, count);
    if (lead > 0)
      info($sformatf("%s: last flit %0.2f core cycles before core_rst_n rose, group %0d count %0d (%s)", label, measured,
                     group, count, count == 0 ? "discarded" : "processed"));
    else
      info($sformatf("%s: header %0.2f ns after core_rst_n rose, group %0d count %0d (%s)", label, tag_time[1] - rise,
                     group, count, count == 0 ? "discarded" : "processed"));
  endtask

  task automatic run_core_reset_overlap();
    real leads[8] = '{8.0, 4.0, 3.0, 2.5, 2.0, 1.7, 1.2, 0.5};
    real measured;
    int count;
    string label;

    // Update of 16 keys and dump of three requests, header during the reset, data after it
    overlap_reset(OP_UPDATE, 1, "core reset overlap 1: update header 1 noc cycle after the fall");
    overlap_reset(OP_UPDATE, 20, "core reset overlap 2: update header 20 noc cycles after the fall");
    overlap_reset(OP_DUMP, 1, "core reset overlap 3: dump header 1 noc cycle after the fall");
    overlap_reset(OP_DUMP, 20, "core reset overlap 4: dump header 20 noc cycles after the fall");

    // Packets sent whole near the release; only those before the stated window must be discarded
    if (window_given)
      info($sformatf("core reset overlap 5: window before the release %0.2f core cycles", release_window));
    else
      info("core reset overlap 5: no window before the release given (+release_window=), outcomes are only reported");
    foreach (leads[i]) begin
      label = $sformatf("core reset overlap 5.%0d", i + 1);
      release_packet(leads[i], label, count, measured);
      if (leads[i] == 1.7)
        figure("release_lead_1_7_count", count);
      if (window_given && measured > release_window && count != 0)
        fail($sformatf("%s: 4-key update sent whole %0.2f core cycles before the release was processed (count %0d), window %0.2f",
                       label, measured, count, release_window));
    end

    // A header in the first noc cycle after the release must be processed
    release_packet(0, "core reset overlap 6: header in the first noc cycle after the release", count, measured);
    figure("release_first_cycle_count", count);
    if (count != 4)
      fail($sformatf("core reset overlap 6: 4-key update with its header in the first noc cycle after the release left count %0d, expected 4",
                     count));
  endtask

  // ---------------------------------------------------------------------------
  // core_reset_backlog: a packet whose header waits behind a backlog at the core release

  task automatic backlog_reset(real lead, string label);
    bit taken[logic [63:0]];
    logic [63:0] fill_keys[$];
    logic [63:0] keys[$];
    logic [63:0] theta;
    realtime fall;
    realtime rise;
    realtime header_time;
    real measured;
    int count;
    int fill_group;
    int group;

    fill_group = 10;
    group = 19;
    info($sformatf("%s: 15 flits of a 56-key update to group %0d, then the header of a 16-key update to group %0d %0.1f core cycles before the release, its data flits after it",
                   label, fill_group, group, lead));
    wait_quiet({label, ": before"});
    if (router_credits != ROUTER_CREDITS)
      fail($sformatf("%s: bench error, router holds %0d credits before the reset", label, router_credits));

    // Spend all 16 credits back to back late in the reset
    // Records arrive one a noc cycle and leave one a core cycle, so the last
    // header's start record still waits in the ingress FIFO at the release.
    core_reset_start(RESET_CYCLES, fall);
    rise = fall + RESET_CYCLES * core_step;
    header_time = rise - lead * core_step;
    keys_in(56, 0, THETA_MAX, taken, fill_keys);
    keys_in(16, 0, THETA_MAX, taken, keys);
    push_flit(1, 0, header(OP_UPDATE, fill_group, 3), header_time - 16 * NOC_PERIOD + 0.001, 3);
    for (int f = 0; f < 14; f++)
      push_flit(0, f == 13, pack4(fill_keys[4 * f], fill_keys[4 * f + 1], fill_keys[4 * f + 2], fill_keys[4 * f + 3]));
    push_flit(1, 0, header(OP_UPDATE, group, 3), 0, 1);

    // Send the update's data flits after the release
    for (int f = 0; f < 4; f++)
      push_flit(0, f == 3, pack4(keys[4 * f], keys[4 * f + 1], keys[4 * f + 2], keys[4 * f + 3]),
                f == 0 ? rise + 19 * NOC_PERIOD + 0.001 : 0, f == 0 ? 2 : 0);
    wait_core_release();
    while (link_queue.size() > 0)
      @(posedge noc_clk);
    measured = (rise - tag_time[1]) / core_step;
    info($sformatf("%s: fill header %0.2f ns after core_rst_n fell, update header %0.2f core cycles before the release, first data flit %0.2f ns after it",
                   label, tag_time[3] - fall, measured, tag_time[2] - rise));
    if (tag_time[1] - tag_time[3] > 15 * NOC_PERIOD + 0.01)
      fail($sformatf("%s: bench error, the 16 flits were not sent back to back", label));
    if (measured < 2.0 || tag_time[2] < rise)
      fail($sformatf("%s: bench error, update header %0.2f core cycles before the release", label, measured));

    // Check that neither packet left a count
    wait_ready(label);
    wait_quiet(label);
    read_status(group, label, theta, count);
    info($sformatf("%s: group %0d count %0d", label, group, count));
    figure($sformatf("backlog_update_%0d_count", int'(lead * 10.0)), count);
    if (count != 0)
      fail($sformatf("%s: group %0d count %0d, expected 0 (its header came %0.2f core cycles before the release)", label,
                     group, count, measured));
    read_status(fill_group, label, theta, count);
    if (count != 0)
      fail($sformatf("%s: group %0d count %0d, expected 0 (the fill update lies inside the reset)", label, fill_group,
                     count));
  endtask

  task automatic run_core_reset_backlog();
    real leads[3] = '{2.5, 3.0, 4.0};
    foreach (leads[i])
      backlog_reset(leads[i], $sformatf("core reset backlog %0d", i + 1));
  endtask

  // ---------------------------------------------------------------------------
  // rebuild_wait_count: items behind the 960th hash of a group

  // A rebuild of hashes whose last PROBES may still be in flight: theta has a rank of 512 to 520
  // among them and the count equals that rank
  function automatic void check_rebuilt(string label, int group, logic [63:0] hashes[$], logic [63:0] theta, int count);
    int rank;
    rank = rank_of(hashes, theta);
    if (rank_of(hashes, theta + 1) != rank + 1 || rank < KEEP || rank > KEEP + PROBES || count != rank)
      fail($sformatf("%s: group %0d theta %h (rank %0d) count %0d, expected one of its hashes of rank %0d to %0d and a count equal to the rank",
                     label, group, theta, rank, count, KEEP, KEEP + PROBES));
  endfunction

  // Fill group 3*slice+1 with 959 hashes in [2^61, 2^62) and draw its trigger keys
  function automatic void wait_fill(int slice, ref bit taken[logic [63:0]], ref logic [63:0] first[$],
                                    ref logic [63:0] trigger[$]);
    logic [63:0] hashes[$];
    logic [63:0] top_key[$];
    logic [63:0] low_keys[$];
    fresh_hashes(959, BOUND_61, TOP_BAND, taken, hashes);
    keys_in(1, TOP_BAND, BOUND_62, taken, top_key);
    keys_in(24, 0, BOUND_60, taken, low_keys);
    push_union(3 * slice + 1, THETA_MAX, hashes);
    first = hashes;
    first.push_back(key_hash(top_key[0]));
    trigger = {top_key[0]};
    foreach (low_keys[i])
      trigger.push_back(low_keys[i]);
  endfunction

  // Send the 960th hash, the largest, with 7 keys below 2^60 behind it, then 17 more, and check the result
  task automatic wait_trigger(string label, int group, logic [63:0] first[$], logic [63:0] trigger[$]);
    logic [63:0] theta;
    logic [63:0] expected;
    int count;
    push_items(OP_UPDATE, group, trigger[0:7]);
    push_items(OP_UPDATE, group, trigger[8:24]);
    wait_quiet(label);
    read_status(group, label, theta, count);
    expected = nth_smallest(first, KEEP);
    info($sformatf("%s: group %0d theta %h, rank %0d among the first 960, count %0d", label, group, theta,
                   rank_of(first, theta), count));
    if (theta != expected)
      fail($sformatf("%s: theta %h has rank %0d among the first 960 hashes, expected %h, rank %0d (the 513th-smallest)",
                     label, theta, rank_of(first, theta), expected, KEEP));
    if (count != KEEP + 24)
      fail($sformatf("%s: group %0d count %0d, expected %0d", label, group, count, KEEP + 24));
  endtask

  task automatic run_rebuild_wait_count();
    int alone[6] = '{0, 1, 3, 4, 5, 7};
    bit taken[logic [63:0]];
    logic [63:0] first[SLICES][$];
    logic [63:0] trigger[SLICES][$];
    logic [63:0] hashes_a[$];
    logic [63:0] theta;
    int count;
    int rises;
    int waited;
    int wrong;
    int slice;
    string label;

    // Fill six slices for the trials alone, and slice 2 with a neighbour group for the last trial
    info("rebuild wait: group 3s+1 holds 959 hashes in [2^61, 2^62), then an update of its largest hash and 7 keys below 2^60, then 17 below 2^60");
    foreach (alone[i]) begin
      slice = alone[i];
      wait_fill(slice, taken, first[slice], trigger[slice]);
    end
    wait_fill(2, taken, first[2], trigger[2]);
    fresh_hashes(960, BOUND_61, BOUND_62, taken, hashes_a);
    push_union(6, THETA_MAX, hashes_a[0:958]);
    wait_quiet("rebuild wait: fill");

    // Trigger each alone, one slice at a time
    wrong = errors;
    foreach (alone[i]) begin
      slice = alone[i];
      wait_trigger($sformatf("rebuild wait %0d (alone)", i + 1), 3 * slice + 1, first[slice], trigger[slice]);
    end
    figure("wait_alone_wrong", errors - wrong);

    // Trigger group 7 while group 6 of its slice is rebuilding
    label = "rebuild wait 7 (group 6 rebuilding)";
    rises = rebuild_rises[2];
    push_union(6, THETA_MAX, {hashes_a[959]});
    waited = 0;
    while (rebuild_rises[2] == rises && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rebuild_rises[2] == rises)
      fail($sformatf("%s: group 6 did not start its rebuild", label));
    else
      info($sformatf("%s: group 6 rebuilding, update packets to group 7 follow", label));
    wrong = errors;
    wait_trigger(label, 7, first[2], trigger[2]);
    figure("wait_neighbour_wrong", errors - wrong);
    read_status(6, label, theta, count);
    info($sformatf("%s: group 6 theta rank %0d, count %0d", label, rank_of(hashes_a, theta), count));
    check_rebuilt(label, 6, hashes_a, theta, count);
  endtask

  // ---------------------------------------------------------------------------
  // rebuild_wait_union: a union that lowers theta while a neighbour's rebuild ends

  task automatic run_rebuild_wait_union();
    int offsets[12] = '{120, 105, -45, 90, -30, 75, -15, 60, 0, 45, 30, 15};
    bit taken[logic [63:0]];
    logic [63:0] hashes_a[$];
    logic [63:0] hashes_b[$];
    logic [63:0] extra[$];
    logic [63:0] union_theta;
    logic [63:0] theta;
    int slice;
    int a;
    int b;
    int count;
    int rises;
    int waited;
    int index;
    int tag;
    longint rise;
    longint fall;
    longint target;
    longint pushed;
    longint latency;
    longint duration;
    longint arrival;
    int offset_low;
    int offset_high;
    int wrong;
    string label;
    string verdict;

    slice = 3;
    a = 9;
    b = 10;
    fresh_hashes(960, BOUND_61, BOUND_62, taken, hashes_a);
    fresh_hashes(959, BOUND_61, BOUND_62, taken, hashes_b);
    union_theta = nth_smallest(hashes_b, 700);
    fresh_hashes(40, BOUND_61, nth_smallest(hashes_b, 100), taken, extra);
    info($sformatf("rebuild wait union: group %0d rebuilds at 960, group %0d holds 959; a union sets group %0d theta to its 701st-smallest hash %h, with 40 hashes below its 101st-smallest",
                   a, b, b, union_theta));
    duration = -1;
    latency = 3;
    offset_low = 1000000;
    offset_high = -1000000;
    wrong = 0;

    foreach (offsets[i]) begin
      label = $sformatf("rebuild wait union, offset %0d", offsets[i]);

      // Refill both groups
      push_config(a, CMD_CLEAR, 0);
      push_config(b, CMD_CLEAR, 0);
      wait_quiet({label, ": clear"});
      push_union(a, THETA_MAX, hashes_a[0:958]);
      push_union(b, THETA_MAX, hashes_b);
      wait_quiet({label, ": fill"});

      // Start the rebuild of a
      rises = rebuild_rises[slice];
      push_union(a, THETA_MAX, {hashes_a[959]});
      waited = 0;
      while (rebuild_rises[slice] == rises && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (rebuild_rises[slice] == rises) begin
        fail($sformatf("%s: group %0d did not start its rebuild", label, a));
        continue;
      end
      index = rise_log[slice].size() - 1;
      rise = rise_log[slice][index];

      // Aim the union's theta flit at the fall of a's stat_rebuild plus the offset; an early union
      // stretches a's rebuild, so the early ones take the length of the last rebuild that it did not disturb
      if (duration < 0 || offsets[i] > latency + 4) begin
        while (fall_log[slice].size() <= index)
          @(posedge core_clk);
        target = fall_log[slice][index] + offsets[i];
      end else begin
        target = rise + duration + offsets[i];
      end
      while (core_cycle < target - latency)
        @(posedge core_clk);
      tag = 100 + i;
      pushed = core_cycle;
      push_union(b, union_theta, extra, tag);
      wait_quiet(label);
      fall = fall_log[slice][index];
      arrival = tag_cycle[tag];
      if (arrival > fall)
        duration = fall - rise;
      latency = arrival - pushed;
      if (int'(arrival - fall) < offset_low)
        offset_low = int'(arrival - fall);
      if (int'(arrival - fall) > offset_high)
        offset_high = int'(arrival - fall);

      // Check b, then a
      read_status(b, label, theta, count);
      verdict = theta == union_theta ? "is" : "is not";
      info($sformatf("%s: union theta flit %0d core cycles after the fall of stat_rebuild[%0d] (rebuild of group %0d %0d cycles), group %0d theta %s the union theta, rank %0d, count %0d",
                     label, arrival - fall, slice, a, fall - rise, b, verdict, rank_of(hashes_b, theta), count));
      if (theta != union_theta || count != 740) begin
        wrong++;
        fail($sformatf("%s: group %0d theta %h (rank %0d of 959) count %0d, expected the union theta %h and count 740",
                       label, b, theta, rank_of(hashes_b, theta), count, union_theta));
      end
      read_status(a, label, theta, count);
      check_rebuilt(label, a, hashes_a, theta, count);
    end
    info($sformatf("rebuild wait union: union arrivals from %0d to %0d core cycles after the fall, %0d of %0d wrong",
                   offset_low, offset_high, wrong, $size(offsets)));
    figure("wait_union_wrong", wrong);
    if (offset_low > -20 || offset_high < 115)
      fail($sformatf("rebuild wait union: bench error, arrivals cover %0d to %0d, not -20 to 115", offset_low, offset_high));
  endtask

  // ---------------------------------------------------------------------------
  // rebuild_four_pass: rebuilds whose chosen bin after two passes holds more than 16

  // Size of the chosen bin after the first two passes, first pass on the four bits from theta's leading one
  function automatic int second_bin(logic [63:0] theta, logic [63:0] hashes[$]);
    int counts[16];
    int lead;
    int rank;
    int chosen;
    int shift;
    lead = 62;
    while (!theta[lead])
      lead--;
    rank = KEEP;
    chosen = 0;
    for (int pass = 0; pass < 2; pass++) begin
      shift = lead - 3 - 4 * pass;
      foreach (counts[i])
        counts[i] = 0;
      foreach (hashes[i])
        if (hashes[i] < theta && (pass == 0 || (hashes[i] >> (shift + 4)) == 64'(chosen)))
          counts[int'((hashes[i] >> shift) & 15)]++;
      chosen = 0;
      while (rank >= counts[chosen]) begin
        rank -= counts[chosen];
        chosen++;
      end
    end
    return counts[chosen];
  endfunction

  task automatic run_rebuild_four_pass();
    bit taken[logic [63:0]];
    logic [63:0] hashes[$];
    int tried;
    int bin;
    int group;
    int longest;
    int high;
    string label;

    longest = 0;
    tried = 0;
    info($sformatf("rebuild four pass: twelve groups, each a union theta of %h and 960 uniform hashes below it", FOUR_PASS_THETA));
    for (int r = 0; r < 12; r++) begin
      group = 3 * (r % 8) + r / 8;
      label = $sformatf("rebuild four pass %0d", r + 1);

      // Draw sets until the chosen bin after the second pass holds more than 16
      do begin
        taken.delete();
        fresh_hashes(960, 0, FOUR_PASS_THETA, taken, hashes);
        bin = second_bin(FOUR_PASS_THETA, hashes);
        tried++;
      end while (bin <= 16);

      info($sformatf("%s: group %0d, chosen bin after two passes %0d", label, group, bin));
      union_rebuild(label, group, FOUR_PASS_THETA, hashes, high);
      if (high > longest)
        longest = high;
    end
    info($sformatf("rebuild four pass: %0d sets drawn for 12 with more than 16 in the chosen bin", tried));
    figure("four_pass_rebuild_cycles", longest);
  endtask

  // ---------------------------------------------------------------------------
  // rebuild_third_pass: rebuilds whose select needs a third binning pass

  function automatic int leading_one(logic [63:0] theta);
    int lead;
    lead = 62;
    while (lead > 0 && !theta[lead])
      lead--;
    return lead;
  endfunction

  // Size of the chosen bin after two passes, the first on width bits from top and the second on the
  // next four. Only hashes below theta with no bit set above top are binned, and -1 means that the
  // wanted rank lies above them.
  function automatic int chosen_bin(logic [63:0] theta, logic [63:0] hashes[$], int top, int width);
    int counts[32];
    int rank;
    int chosen;
    int shift;
    logic [63:0] prefix;
    rank = KEEP;
    prefix = 0;
    shift = top + 1;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0)
        width = 4;
      shift -= width;
      foreach (counts[i])
        counts[i] = 0;
      foreach (hashes[i])
        if (hashes[i] < theta && (hashes[i] >> (shift + width)) == prefix)
          counts[int'((hashes[i] >> shift) & ((64'd1 << width) - 1))]++;
      chosen = 0;
      while (chosen < (1 << width) && rank >= counts[chosen]) begin
        rank -= counts[chosen];
        chosen++;
      end
      if (chosen == (1 << width))
        return -1;
      prefix = (prefix << width) | 64'(chosen);
    end
    return counts[chosen];
  endfunction

  // First pass on five bits from the leading one
  function automatic int select_bin(logic [63:0] theta, logic [63:0] hashes[$]);
    return chosen_bin(theta, hashes, leading_one(theta), 5);
  endfunction

  // Release 1.2 select, whose first pass takes the four bits below the leading one when the bit
  // below it is clear
  function automatic int split_select_bin(logic [63:0] theta, logic [63:0] hashes[$]);
    int lead;
    lead = leading_one(theta);
    return theta[lead - 1] ? chosen_bin(theta, hashes, lead, 4) : chosen_bin(theta, hashes, lead - 1, 4);
  endfunction

  function automatic bit all_distinct(logic [63:0] hashes[$]);
    logic [63:0] sorted[$];
    sorted = hashes;
    sorted.sort();
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i] == sorted[i - 1])
        return 0;
    return 1;
  endfunction

  // Replace hashes by others inside the nine-bit bin from theta's leading one that holds the
  // 513th-smallest, until the bin holds size with the 513th-smallest still in it. A bin that already
  // holds more returns 0.
  function automatic bit plant_bin(logic [63:0] theta, int size, ref bit taken[logic [63:0]], ref logic [63:0] hashes[$]);
    logic [63:0] sorted[$];
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] value;
    int shift;
    int below;
    int held;
    int extra;
    int least;
    int most;
    int kept_below;
    int swap;

    // Place the bin
    shift = leading_one(theta) - 8;
    sorted = hashes;
    sorted.sort();
    low = (sorted[KEEP] >> shift) << shift;
    high = low + (64'd1 << shift);
    if (high > theta)
      high = theta;
    below = rank_of(sorted, low);
    held = rank_of(sorted, high) - below;
    if (held > size)
      return 0;

    // Take the room from both sides, with the 513th-smallest at a random place in the bin
    extra = size - held;
    least = below - extra > KEEP - size + 1 ? below - extra : KEEP - size + 1;
    most = below < KEEP ? below : KEEP;
    kept_below = least + random_below(most - least + 1);
    for (int i = 0; i < extra - (below - kept_below); i++)
      sorted.delete(below + held + random_below(sorted.size() - below - held));
    for (int i = 0; i < below - kept_below; i++)
      sorted.delete(random_below(below - i));

    // Fill the bin and mix the order
    while (sorted.size() < REBUILD_COUNT) begin
      value = random_hash(low, high);
      if (taken.exists(value))
        continue;
      taken[value] = 1;
      sorted.push_back(value);
    end
    for (int i = sorted.size() - 1; i > 0; i--) begin
      swap = random_below(i + 1);
      value = sorted[i];
      sorted[i] = sorted[swap];
      sorted[swap] = value;
    end
    hashes = sorted;
    return 1;
  endfunction

  // Send a set to a cleared group and check its one rebuild. All but the 8 largest go first, so
  // that no item still in flight at 960 lies in the chosen bin.
  task automatic union_rebuild(string label, int group, logic [63:0] union_theta, logic [63:0] hashes[$],
                               output int high);
    logic [63:0] largest;
    logic [63:0] theta;
    int slice;
    int count;
    int rises;
    int waited;

    slice = group / 3;
    high = -1;
    largest = nth_smallest(hashes, REBUILD_COUNT - PROBES);
    push_union(group, union_theta, hashes.find(h) with (h < largest));
    wait_quiet({label, ": fill"});
    rises = rebuild_rises[slice];
    push_union(group, union_theta, hashes.find(h) with (h >= largest));
    waited = 0;
    while (rebuild_rises[slice] == rises && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_quiet(label);
    if (rebuild_rises[slice] != rises + 1) begin
      fail($sformatf("%s: %0d rebuilds of slice %0d, expected 1", label, rebuild_rises[slice] - rises, slice));
      return;
    end
    high = high_log[slice][high_log[slice].size() - 1];
    read_status(group, label, theta, count);
    info($sformatf("%s: group %0d, union theta %h, chosen bin after two passes %0d (release 1.2 select %0d), stat_rebuild high %0d core cycles, theta rank %0d, count %0d",
                   label, group, union_theta, select_bin(union_theta, hashes), split_select_bin(union_theta, hashes), high,
                   rank_of(hashes, theta), count));
    if (high > REBUILD_GOAL)
      fail($sformatf("%s: stat_rebuild[%0d] high for %0d core cycles, at most %0d allowed", label, slice, high, REBUILD_GOAL));
    check_rebuilt(label, group, hashes, theta, count);
  endtask

  task automatic run_rebuild_third_pass();
    logic [63:0] plant_thetas[5] = '{PLANT_THETA_100, PLANT_THETA_125, PLANT_THETA_150, PLANT_THETA_175, PLANT_THETA_200};
    logic [63:0] split_thetas[2] = '{FOUR_PASS_THETA, SPLIT_THETA_125};
    int sizes[2] = '{17, 24};
    bit taken[logic [63:0]];
    logic [63:0] hashes[$];
    logic [63:0] theta;
    int rebuild;
    int tried;
    int bin;
    int high;
    int longest;
    int shortest[3];
    int slowest[3];
    int sets[3];
    string label;

    longest = 0;
    rebuild = 0;
    foreach (sets[c]) begin
      sets[c] = 0;
      shortest[c] = 1000000;
      slowest[c] = 0;
    end

    // Draw uniform sets until more than 16 share bits 62:55 with the 513th-smallest
    info("rebuild third pass 1: two uniform sets of 960 under each of four thetas just above 1.5 x 2^62, more than 16 in the chosen bin of a first pass of four bits");
    tried = 0;
    for (int s = 0; s < 8; s++) begin
      theta = THIRD_PASS_THETAS[s / 2];
      label = $sformatf("rebuild third pass 1.%0d", s + 1);

      // Draw without the distinct check, which only the kept set needs
      do begin
        hashes.delete();
        repeat (REBUILD_COUNT)
          hashes.push_back(random_hash(0, theta));
        bin = split_select_bin(theta, hashes);
        tried++;
      end while (bin <= 16 || !all_distinct(hashes));
      union_rebuild(label, 3 * (rebuild % 8) + rebuild / 8, theta, hashes, high);
      rebuild++;
      if (high >= 0) begin
        sets[0]++;
        shortest[0] = high < shortest[0] ? high : shortest[0];
        slowest[0] = high > slowest[0] ? high : slowest[0];
      end
    end
    info($sformatf("rebuild third pass 1: %0d sets drawn for 8", tried));

    // Plant sets over [2^62, 2^63) that need a third binning pass
    info("rebuild third pass 2: uniform sets of 960 under five thetas from 2^62 to 2^63, with 17 or 24 planted in the nine-bit bin of the 513th-smallest");
    foreach (plant_thetas[t]) begin
      foreach (sizes[z]) begin
        theta = plant_thetas[t];
        label = $sformatf("rebuild third pass 2.%0d", 2 * t + z + 1);
        do begin
          taken.delete();
          fresh_hashes(REBUILD_COUNT, 0, theta, taken, hashes);
        end while (!plant_bin(theta, sizes[z], taken, hashes));
        bin = select_bin(theta, hashes);
        if (bin != sizes[z] || !all_distinct(hashes) || hashes.size() != REBUILD_COUNT) begin
          fail($sformatf("%s: bench error, chosen bin after two passes %0d, planted %0d", label, bin, sizes[z]));
          continue;
        end
        union_rebuild(label, 3 * (rebuild % 8) + rebuild / 8, theta, hashes, high);
        rebuild++;
        if (high >= 0) begin
          sets[1]++;
          shortest[1] = high < shortest[1] ? high : shortest[1];
          slowest[1] = high > slowest[1] ? high : slowest[1];
        end
      end
    end

    // Plant sets under thetas with bit 61 clear, where release 1.2 bins bits 61:58 first
    info("rebuild third pass 3: uniform sets of 960 under two thetas with bit 61 clear, with 17 or 24 planted in the bin of bits 61:54 of the 513th-smallest");
    foreach (split_thetas[t]) begin
      foreach (sizes[z]) begin
        theta = split_thetas[t];
        label = $sformatf("rebuild third pass 3.%0d", 2 * t + z + 1);
        do begin
          taken.delete();
          fresh_hashes(REBUILD_COUNT, 0, theta, taken, hashes);
        end while (!plant_bin(theta, sizes[z], taken, hashes));
        bin = split_select_bin(theta, hashes);
        if (bin != sizes[z] || !all_distinct(hashes) || hashes.size() != REBUILD_COUNT) begin
          fail($sformatf("%s: bench error, chosen bin after two passes of the release 1.2 select %0d, planted %0d", label, bin,
                         sizes[z]));
          continue;
        end
        union_rebuild(label, 3 * (rebuild % 8) + rebuild / 8, theta, hashes, high);
        rebuild++;
        if (high >= 0) begin
          sets[2]++;
          shortest[2] = high < shortest[2] ? high : shortest[2];
          slowest[2] = high > slowest[2] ? high : slowest[2];
        end
      end
    end

    foreach (sets[c]) begin
      info($sformatf("rebuild third pass %0d: %0d rebuilds, stat_rebuild high %0d to %0d core cycles", c + 1, sets[c],
                     shortest[c], slowest[c]));
      longest = slowest[c] > longest ? slowest[c] : longest;
    end
    figure("third_pass_rebuild_cycles", longest);
  endtask

  // ---------------------------------------------------------------------------
  // scan_shift_assert: shift mode entered from a busy block

  task automatic run_scan_shift_assert();
    bit taken[logic [63:0]];
    logic [63:0] items[$];
    logic [63:0] theta;
    int count;
    int opcode;
    int group;
    int choice;
    int start;
    logic [255:0] shift_word;

    // Send 60 random packets
    info("scan shift: 60 random packets");
    for (int p = 0; p < 60; p++) begin
      choice = random_below(100);
      group = random_below(GROUPS);
      opcode = choice < 45 ? OP_UPDATE : choice < 60 ? OP_UNION : choice < 80 ? OP_INTERSECT : choice < 90 ? OP_DUMP : OP_CONFIG;
      case (opcode)
        OP_DUMP: push_dump(group, 1 + random_below(2));
        OP_CONFIG: push_config(group, CMD_STATUS, 0);
        default: begin
          items.delete();
          if (opcode == OP_UNION)
            items.push_back((random64() >> 1) | BOUND_62);
          for (int i = 1 + random_below(32); i > 0 && items.size() < 32; i--)
            items.push_back(opcode == OP_UPDATE ? random64() : random64() >> 1);
          push_items(opcode, group, items);
        end
      endcase
    end
    while (link_queue.size() > 0)
      @(posedge noc_clk);
    info($sformatf("scan shift: packets sent, stat_busy %b, stat_rebuild %b", stat_busy, stat_rebuild));
    if (stat_busy !== 1'b1)
      fail("scan shift: bench error, the block is idle before the shift");

    // Stop both clocks low and shift with scan_en high at 10 ns
    shifting = 1;
    clocks_stopped = 1;
    #(2 * core_period + 2 * NOC_PERIOD);
    scan_en <= 1;
    info($sformatf("scan shift: %0d shift cycles at %0.1f ns with random scan_in", SHIFT_CYCLES, SHIFT_PERIOD));
    for (int c = 0; c < SHIFT_CYCLES; c++) begin
      #(SHIFT_PERIOD / 4);
      for (int w = 0; w < 256; w += 64)
        shift_word[w +: 64] = random64();
      scan_in <= shift_word[SCAN_CHAINS-1:0];
      #(SHIFT_PERIOD / 4);
      shift_clk <= 1;
      #(SHIFT_PERIOD / 2);
      shift_clk <= 0;
    end

    // Apply both resets at the shift rate, then release them and restart the functional clocks
    #(SHIFT_PERIOD / 2);
    scan_en <= 0;
    scan_in <= '0;
    shift_reset <= 1;
    info("scan shift: both resets");
    for (int c = 0; c < RESET_CYCLES + 8; c++) begin
      #(SHIFT_PERIOD / 2);
      shift_clk <= 1;
      #(SHIFT_PERIOD / 2);
      shift_clk <= 0;
    end
    noc_rst_drive <= 0;
    core_rst_drive <= 0;
    core_reset_left = 0;
    core_release_due = 1;
    noc_reset_left = 8;
    shift_reset <= 0;
    shifting = 0;
    foreach (owed_end[s])
      owed_end[s] = 0;
    clocks_stopped = 0;
    wait_core_release();
    while (noc_reset_left > 0 || noc_rst_n !== 1'b1)
      @(posedge noc_clk);
    info("scan shift: resets released");
    wait_ready("scan shift");

    // Check that the block works again
    start = answers.size();
    wait_quiet("scan shift: after the resets");
    read_status(0, "scan shift", theta, count);
    if (theta != THETA_MAX || count != 0)
      fail($sformatf("scan shift: group 0 theta %h count %0d after both resets, expected an empty group", theta, count));
    items = {64'h0123_4567_89ab_cdef};
    push_items(OP_UPDATE, 0, items);
    wait_quiet("scan shift: update");
    read_status(0, "scan shift", theta, count);
    info($sformatf("scan shift: group 0 count %0d after one update", count));
    if (count != 1)
      fail($sformatf("scan shift: group 0 count %0d after one update, expected 1", count));
    if (answers.size() - start != 2)
      fail($sformatf("scan shift: %0d replies after the resets, expected 2", answers.size() - start));
  endtask

  // ---------------------------------------------------------------------------
  // both_resets: both resets together, released in three orders

  // Reset hold that a run shortens later, and the gap from one release to the other
  localparam int RESET_HOLD = 1000000;
  localparam int RELEASE_GAP = 110;

  realtime core_pin_fall;
  realtime core_pin_rise;
  realtime noc_pin_fall;
  realtime noc_pin_rise;

  always @(negedge core_rst_n) core_pin_fall = $realtime;
  always @(posedge core_rst_n) core_pin_rise = $realtime;
  always @(negedge noc_rst_n) noc_pin_fall = $realtime;
  always @(posedge noc_rst_n) noc_pin_rise = $realtime;

  // Set the reset counts just after an edge of their clock, since the drivers read them at the edge
  task automatic hold_noc_reset(int cycles);
    @(posedge noc_clk);
    #0.1;
    noc_reset_left = cycles;
  endtask

  task automatic hold_core_reset(int cycles);
    @(posedge core_clk);
    #0.05;
    core_reset_left = cycles;
  endtask

  task automatic wait_noc_release();
    while (noc_reset_left > 0 || noc_rst_n !== 1'b1)
      @(posedge noc_clk);
  endtask

  // Send two one-hash intersects to an empty group of each slice and check the 16 theta-only replies.
  // Each reply is one egress record, so every egress FIFO entry last holds a reply's first header.
  // The 16 requests also write every ingress FIFO entry with a data record of a defined group.
  task automatic both_resets_fill(string label, int groups[SLICES], ref bit taken[logic [63:0]]);
    logic [63:0] hashes[$];
    logic [63:0] none[$];
    int start;
    int headers;
    int firsts;
    longint flits;

    wait_quiet({label, ": before the fill"});
    start = answers.size();
    headers = header_kind.size();
    flits = tx_flits;
    repeat (2) begin
      foreach (groups[s]) begin
        fresh_hashes(1, 0, THETA_MAX, taken, hashes);
        push_items(OP_INTERSECT, groups[s], hashes);
      end
    end
    wait_quiet({label, ": fill"});

    // Check the replies and their packets
    firsts = 0;
    for (int i = headers; i < header_kind.size(); i++)
      firsts += header_first[i] && !header_end[i];
    info($sformatf("%s: fill of groups %0d to %0d, %0d replies, %0d first headers, %0d egress headers, %0d egress flits",
                   label, groups[0], groups[SLICES - 1], answers.size() - start, firsts, header_kind.size() - headers,
                   tx_flits - flits));
    if (answers.size() - start != 2 * SLICES || firsts != 2 * SLICES || header_kind.size() - headers != 4 * SLICES ||
        tx_flits - flits != 8 * SLICES)
      fail($sformatf("%s: bench error, the fill did not send %0d replies of one packet and an end packet each", label,
                     2 * SLICES));
    foreach (groups[s])
      if (count_answers(KIND_INTERSECT, groups[s], start) != 2)
        fail($sformatf("%s: %0d fill replies of group %0d, expected 2", label, count_answers(KIND_INTERSECT, groups[s], start),
                       groups[s]));
    for (int i = start; i < answers.size(); i++)
      check_reply($sformatf("%s: fill reply of group %0d", label, answers[i].group), answers[i], THETA_MAX, none);
  endtask

  task automatic both_resets_case(int order, ref bit taken[logic [63:0]]);
    int groups[SLICES];
    int wanted_kind[$];
    int wanted_group[$];
    logic [63:0] hashes[$];
    logic [63:0] none[$];
    logic [63:0] theta;
    realtime first_fall;
    realtime case_start;
    real core_low;
    real noc_low;
    real release_gap;
    bit order_right;
    int count;
    int start;
    int headers;
    int resets;
    int replies;
    int unrequested;
    int final_group;
    int match;
    longint flits;
    string label;
    string first_rise;
    string last_rise;
    Answer answer;

    label = $sformatf("both resets %0d", order);
    foreach (groups[s])
      groups[s] = 3 * s + order - 1;
    final_group = groups[order];

    // Fill both FIFOs
    both_resets_fill(label, groups, taken);
    start = answers.size();
    headers = header_kind.size();
    flits = tx_flits;
    resets = noc_resets_seen;
    case_start = $realtime;

    // Apply both resets in the order of the case
    case (order)
      1: begin
        info($sformatf("%s: noc_rst_n falls, core_rst_n falls 4 to 6 noc cycles later for %0d core cycles, noc_rst_n rises more than %0d noc cycles after it",
                       label, RESET_CYCLES, RELEASE_GAP));
        hold_noc_reset(RESET_HOLD);
        repeat (4) @(posedge noc_clk);
        hold_core_reset(RESET_CYCLES);
        wait_core_release();
        hold_noc_reset(RELEASE_GAP);
        wait_noc_release();
      end
      2: begin
        info($sformatf("%s: core_rst_n falls for %0d core cycles, noc_rst_n falls 3 to 5 noc cycles later and rises more than %0d noc cycles after core_rst_n",
                       label, RESET_CYCLES, RELEASE_GAP));
        hold_core_reset(RESET_CYCLES);
        repeat (4) @(posedge noc_clk);
        hold_noc_reset(RESET_HOLD);
        wait_core_release();
        hold_noc_reset(RELEASE_GAP);
        wait_noc_release();
      end
      default: begin
        info($sformatf("%s: core_rst_n falls, noc_rst_n falls 1 to 2 noc cycles later for %0d noc cycles, core_rst_n rises more than %0d core cycles after it",
                       label, RESET_CYCLES + 8, RELEASE_GAP));
        hold_core_reset(RESET_HOLD);
        @(posedge core_clk);
        hold_noc_reset(RESET_CYCLES + 8);
        wait_noc_release();
        hold_core_reset(RELEASE_GAP);
        wait_core_release();
      end
    endcase

    // Check the order of the edges, in periods as the simulator rounds them
    first_fall = core_pin_fall < noc_pin_fall ? core_pin_fall : noc_pin_fall;
    core_low = (core_pin_rise - core_pin_fall) / core_step;
    noc_low = (noc_pin_rise - noc_pin_fall) / NOC_PERIOD;
    release_gap = order == 3 ? (core_pin_rise - noc_pin_rise) / core_step : (noc_pin_rise - core_pin_rise) / NOC_PERIOD;
    first_rise = core_pin_rise < noc_pin_rise ? "core_rst_n" : "noc_rst_n";
    last_rise = core_pin_rise < noc_pin_rise ? "noc_rst_n" : "core_rst_n";
    info($sformatf("%s: noc_rst_n low %0.2f to %0.2f ns (%0.1f noc cycles), core_rst_n low %0.2f to %0.2f ns (%0.1f core cycles) from the first fall, %s rose first and %s %0.1f cycles of its clock later",
                   label, noc_pin_fall - first_fall, noc_pin_rise - first_fall, noc_low, core_pin_fall - first_fall,
                   core_pin_rise - first_fall, core_low, first_rise, last_rise, release_gap));
    order_right = first_fall > case_start && noc_resets_seen == resets + 1 && core_low >= RESET_CYCLES - 0.01 &&
                  noc_low >= RESET_CYCLES - 0.01 && release_gap >= 100;
    case (order)
      1: order_right &= noc_pin_fall < core_pin_fall && core_pin_rise < noc_pin_rise;
      2: order_right &= core_pin_fall < noc_pin_fall && noc_pin_fall < core_pin_rise && core_pin_rise < noc_pin_rise;
      default: order_right &= core_pin_fall < noc_pin_fall && noc_pin_fall - core_pin_fall <= 4 * NOC_PERIOD &&
                              noc_pin_rise < core_pin_rise;
    endcase
    if (!order_right)
      fail($sformatf("%s: bench error, the reset edges are not in the order of the case", label));

    // Check that nothing at all leaves on the egress link
    wait_ready(label);
    repeat (2000) @(posedge core_clk);
    wait_quiet(label);
    info($sformatf("%s: %0d egress headers, %0d egress flits and %0d replies from the first reset edge to 2000 core cycles after both releases",
                   label, header_kind.size() - headers, tx_flits - flits, answers.size() - start));
    if (header_kind.size() != headers || tx_flits != flits || answers.size() != start)
      fail($sformatf("%s: %0d egress headers and %0d egress flits after both resets, with nothing sent", label,
                     header_kind.size() - headers, tx_flits - flits));
    for (int i = headers; i < header_kind.size(); i++)
      info($sformatf("%s: egress header kind %0d group %0d first %b end %b after both resets", label, header_kind[i],
                     header_group[i], header_first[i], header_end[i]));

    // Check that every filled group is empty
    foreach (groups[s]) begin
      read_status(groups[s], label, theta, count);
      wanted_kind.push_back(KIND_STATUS);
      wanted_group.push_back(groups[s]);
      if (count != 0 || theta != THETA_MAX)
        fail($sformatf("%s: group %0d count %0d theta %h after both resets, expected count 0 and theta %h", label,
                       groups[s], count, theta, THETA_MAX));
    end

    // Check one more intersect of the empty group
    replies = answers.size();
    fresh_hashes(1, 0, THETA_MAX, taken, hashes);
    push_items(OP_INTERSECT, final_group, hashes);
    wanted_kind.push_back(KIND_INTERSECT);
    wanted_group.push_back(final_group);
    wait_quiet({label, ": intersect"});
    info($sformatf("%s: %0d intersect replies of group %0d to the one-hash intersect", label,
                   count_answers(KIND_INTERSECT, final_group, replies), final_group));
    if (count_answers(KIND_INTERSECT, final_group, replies) != 1)
      fail($sformatf("%s: %0d intersect replies of group %0d to one intersect, expected 1", label,
                     count_answers(KIND_INTERSECT, final_group, replies), final_group));
    wait_answer(KIND_INTERSECT, final_group, replies, 0, answer);
    check_reply({label, ": intersect after both resets"}, answer, THETA_MAX, none);

    // Match every reply since the first reset edge with a request
    unrequested = 0;
    for (int i = start; i < answers.size(); i++) begin
      match = -1;
      foreach (wanted_kind[w]) begin
        if (wanted_kind[w] == answers[i].kind && wanted_group[w] == answers[i].group) begin
          match = w;
          break;
        end
      end
      if (match >= 0) begin
        wanted_kind.delete(match);
        wanted_group.delete(match);
        continue;
      end
      unrequested++;
      fail($sformatf("%s: unrequested reply kind %0d group %0d with %0d items (first %h) after both resets", label,
                     answers[i].kind, answers[i].group, answers[i].items.size(),
                     answers[i].items.size() > 0 ? answers[i].items[0] : ALL_ONES));
    end
    info($sformatf("%s: %0d replies since the first reset edge, %0d of them unrequested", label, answers.size() - start,
                   unrequested));
    figure($sformatf("both_resets_%0d_unrequested", order), unrequested);
  endtask

  task automatic run_both_resets();
    bit taken[logic [63:0]];
    for (int order = 1; order <= 3; order++)
      both_resets_case(order, taken);
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 2, "", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "noc_reset_edge";
    window_given = $value$plusargs("release_window=%f", release_window);
    if (!$value$plusargs("max_cycles=%d", max_core_cycles))
      max_core_cycles = 400000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    foreach (test_name[i])
      random_state = random_state * 64'd31 + 64'(test_name[i]);
    if (random_state == 0)
      random_state = 1;

    // Reset both sides
    rx_valid <= 0;
    rx_head <= 0;
    rx_tail <= 0;
    rx_data <= '0;
    tx_credit <= 0;
    scan_en <= 0;
    scan_in <= '0;
    #1;
    info($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));
    repeat (45) @(posedge core_clk);
    wait_ready("initial reset");
    info("ready");

    case (test_name)
      "noc_reset_edge": run_noc_reset_edge();
      "noc_reset_backlog": run_noc_reset_backlog();
      "noc_reset_short_reply": run_noc_reset_short_reply();
      "core_reset_overlap": run_core_reset_overlap();
      "core_reset_backlog": run_core_reset_backlog();
      "rebuild_wait_count": run_rebuild_wait_count();
      "rebuild_wait_union": run_rebuild_wait_union();
      "rebuild_four_pass": run_rebuild_four_pass();
      "rebuild_third_pass": run_rebuild_third_pass();
      "scan_shift_assert": run_scan_shift_assert();
      "both_resets": run_both_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet("end of run");
    info($sformatf("%0d replies, %0d lost to noc resets, %0d ingress packets cut, %0d abort flits, %0d ingress flits, %0d egress flits",
                   answers.size(), replies_lost, packets_cut, aborts_seen, flits_taken, tx_flits));
    finish_run();
  end

endmodule
