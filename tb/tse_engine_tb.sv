// Lorcha-TSE engine testbench

`timescale 1ns / 1ps

module tse_engine_tb;

  import tse_bench_pkg::*;

  localparam int SCAN_CHAINS = tse_pkg::SCAN_CHAINS;
  localparam int ROUTER_CREDITS = 16;
  localparam int TX_CREDITS = 16;
  localparam int RESET_CYCLES = 32;
  localparam int READY_CYCLES = 600;
  localparam real NOC_PERIOD = 1.0;

  // Noc cycles after a core reset starts in which the link side may still act on old state
  localparam int CORE_RESET_GRACE = 16;

  // Flits accepted this many noc cycles before a noc reset may be lost with the reset
  localparam int NOC_CUT_WINDOW = 4;

  // Longest stat_rebuild high time; a rebuild of clustered union hashes takes about 2,700 cycles
  localparam int REBUILD_LIMIT = 3500;

  localparam int STIM_DEPTH = 8192;
  localparam int REPLY_DEPTH = 16384;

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
  bit tx_stall;
  bit trace;
  real access_delay;
  logic [63:0] near_theta;
  longint max_core_cycles;

  // Bench state
  int errors;
  bit finished;
  longint core_cycle;
  longint noc_cycle;
  logic [63:0] random_state;

  // Clocks
  initial begin
    core_clk = 0;
    noc_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(0.37 + 0.05 * (seed % 7));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.11;
    forever #(NOC_PERIOD / 2.0) noc_clk = ~noc_clk;
  end

  // Failure report
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0t ns (core cycle %0d, noc cycle %0d): %s", $realtime, core_cycle, noc_cycle, message);
    if (errors == 1000) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void info(string message);
    $display("[%0t ns, core %0d] %s", $realtime, core_cycle, message);
  endfunction

  // Keys from a 64-bit xorshift generator, so every simulator gives the same traffic
  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  logic [63:0] stall_state = 64'h1234_5678_9abc_def1;

  function automatic int stall_random();
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 7;
    stall_state ^= stall_state << 17;
    return int'(stall_state[1:0]);
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  GroupModel groups[GROUPS];
  Expect expects[SLICES][$];
  FileReply file_expected[SLICES][$];
  bit file_mode;
  int expect_serial;
  int replies_checked;
  int replies_compared;
  int replies_damaged;
  int aborts_seen;

  // Replies kept for a directed check
  bit watch[GROUPS];
  Reply watched[$];

  function automatic void reset_groups();
    foreach (groups[g])
      groups[g] = new();
  endfunction

  // Intersect reply expected since its header, since a long request can be answered before its tail
  Expect packet_expect;

  function automatic void expect_reply(int kind, int group, byte how, logic [63:0] request[$], byte request_how[$]);
    Expect entry;
    entry = new(kind, group, groups[group], expect_serial++);
    entry.optional = how == MAYBE;
    entry.request = request;
    entry.request_how = request_how;
    expects[group / 3].push_back(entry);
    if (kind == KIND_INTERSECT && request.size() == 0)
      packet_expect = entry;
  endfunction

  // Apply one packet as the block must; hows marks each data flit as surely or possibly received
  function automatic void apply_packet(logic [255:0] head, logic [255:0] flits[$], byte hows[$], bit cut);
    int opcode;
    int group;
    int last_items;
    int lanes;
    GroupModel model;
    logic [63:0] items[$];
    byte item_how[$];
    logic [63:0] none[$];
    byte none_how[$];
    bit any_sure;

    opcode = int'(head[2:0]);
    group = int'(head[12:8]);
    last_items = int'(head[17:16]) + 1;
    model = groups[group];
    if (trace)
      info($sformatf("trace: apply opcode %0d group %0d, %0d flits%s", opcode, group, flits.size(), cut ? ", cut" : ""));

    foreach (flits[i]) begin
      lanes = (i == flits.size() - 1 && !cut) ? last_items : 4;
      for (int l = 0; l < lanes; l++) begin
        items.push_back(lane(flits[i], l));
        item_how.push_back(hows[i]);
      end
    end

    case (opcode)
      OP_UPDATE: begin
        foreach (items[i])
          model.update(items[i], item_how[i]);
      end
      OP_UNION: begin
        if (items.size() > 0 && model.union_must_rebuild(items[0], item_how[0]))
          model.rebuild_due = model.union_start;
        if (items.size() > 0)
          model.lower_theta(items[0], item_how[0]);
        for (int i = 1; i < items.size(); i++)
          model.insert(items[i], item_how[i]);
      end
      OP_INTERSECT: begin
        any_sure = 0;
        foreach (hows[i])
          any_sure |= hows[i] == SURE;
        if (packet_expect != null) begin
          packet_expect.request = items;
          packet_expect.request_how = item_how;
          packet_expect.optional = !any_sure;
          packet_expect = null;
        end else if (flits.size() > 0) begin
          expect_reply(KIND_INTERSECT, group, any_sure ? SURE : MAYBE, items, item_how);
        end
      end
      OP_DUMP: begin
        foreach (flits[i])
          expect_reply(KIND_DUMP, group, hows[i], none, none_how);
      end
      OP_CONFIG: begin
        foreach (flits[i]) begin
          case (int'(flits[i][1:0]))
            CMD_SEED: model.write_seed(lane(flits[i], 1), hows[i]);
            CMD_ENABLE: model.write_enable(flits[i][64], hows[i]);
            CMD_STATUS: expect_reply(KIND_STATUS, group, hows[i], none, none_how);
            default: begin
              if (hows[i] == SURE)
                model.clear();
              else
                model.unknown = 1;
            end
          endcase
        end
      end
      default: fail("bench applied an undefined opcode");
    endcase
  endfunction

  // Theta rules of a reply, with the group state at its request
  function automatic bit check_theta(Expect entry, logic [63:0] theta, string label);
    bit from_hash;
    GroupModel source;
    from_hash = 0;
    if (theta > entry.theta_bound)
      fail($sformatf("%s: theta %h above the smallest union theta %h", label, theta, entry.theta_bound));
    if (theta < entry.theta_floor)
      fail($sformatf("%s: theta %h below the 513th-smallest admitted hash %h", label, theta, entry.theta_floor));
    if (entry.exact && theta != entry.theta_bound)
      fail($sformatf("%s: theta %h, expected %h (no rebuild possible)", label, theta, entry.theta_bound));
    if (theta != THETA_MAX && !entry.union_thetas.exists(theta)) begin
      if (theta[63] || !entry.offered.exists(theta[62:0]))
        fail($sformatf("%s: theta %h is not the maximum, a union theta or an admitted hash", label, theta));
      else
        from_hash = 1;
    end
    source = entry.source;
    if (source.last_epoch == entry.epoch && theta > source.last_theta)
      fail($sformatf("%s: theta rose from %h to %h", label, source.last_theta, theta));
    if (source.last_epoch <= entry.epoch) begin
      source.last_theta = theta;
      source.last_epoch = entry.epoch;
    end
    return from_hash;
  endfunction

  // Rebuild checks against the admission log, between the last read-back theta and this one
  int rebuild_checks;
  int rebuild_chains;
  int rebuild_unsure;

  function automatic void check_rebuild(Expect entry, logic [63:0] theta, string label);
    GroupModel model;
    logic [63:0] run_theta;
    logic [63:0] value;
    logic [63:0] kept[$];
    logic [63:0] trimmed[$];
    bit seen[logic [63:0]];
    bit sure;
    bit union_late;
    int repeats;
    int earliest;
    int below_early;
    int below_late;
    int later;
    logic [63:0] ranked[$];
    bit retained;

    model = entry.source;
    if (entry.optional || entry.unknown || entry.epoch != model.epoch || !model.anchor_valid)
      return;

    // Take the table at the last read-back, every hash of the log below its theta
    run_theta = model.anchor_theta;
    sure = 1;
    for (int i = 0; i < model.anchor_size; i++) begin
      value = model.log_value[i];
      if (model.log_kind[i] == LOG_UNION || value >= run_theta || seen.exists(value))
        continue;
      sure &= model.log_sure[i];
      seen[value] = 1;
      kept.push_back(value);
    end

    // Add the hashes admitted since, in order, and find the earliest point at which the count can
    // reach 960, with up to PROBES repeats still in flight
    repeats = 0;
    earliest = -1;
    union_late = 0;
    for (int i = model.anchor_size; i < entry.log_size; i++) begin
      value = model.log_value[i];
      if (model.log_kind[i] == LOG_UNION) begin
        sure &= model.log_sure[i];
        if (value < run_theta) begin
          union_late |= earliest >= 0;
          run_theta = value;
          trimmed = kept.find(x) with (x < value);
          kept = trimmed;
        end
        continue;
      end
      if (value >= run_theta)
        continue;
      sure &= model.log_sure[i];
      if (seen.exists(value)) begin
        repeats++;
      end else begin
        seen[value] = 1;
        kept.push_back(value);
      end
      if (earliest < 0 && kept.size() + (repeats < PROBES ? repeats : PROBES) >= REBUILD_COUNT)
        earliest = kept.size();
    end

    model.anchor_theta = theta;
    model.anchor_size = entry.log_size;
    if (!sure || union_late) begin
      rebuild_unsure += theta != run_theta;
      model.anchor_valid = sure;
      return;
    end

    // Without a count of 960 the theta in force stays
    if (earliest < 0) begin
      if (theta != run_theta)
        fail($sformatf("%s: theta %h, expected %h, since at most %0d hashes were admitted below it",
                       label, theta, run_theta, kept.size() + repeats));
      return;
    end
    if (theta == run_theta) begin
      if (kept.size() >= REBUILD_COUNT)
        fail($sformatf("%s: %0d distinct hashes were admitted below theta %h, but no rebuild lowered it",
                       label, kept.size(), theta));
      return;
    end

    // A second rebuild needs REBUILD_GAP more hashes below the first rebuilt theta, which is at most
    // the 521st-smallest hash of the earliest table
    ranked = kept[0:earliest - 1];
    ranked.sort();
    later = 0;
    for (int i = earliest; i < kept.size(); i++)
      later += kept[i] < ranked[KEEP + PROBES];
    if (later >= REBUILD_GAP) begin
      rebuild_chains++;
      if (trace)
        info($sformatf("trace: %s, theta %h after a possible chain of rebuilds, %0d hashes after the first", label, theta, later));
      return;
    end

    // Exactly 512 hashes of the table at the rebuild lie below the new theta, which is itself in
    // that table. The table is the first 960 to `earliest` distinct hashes, less up to PROBES in flight.
    below_early = 0;
    below_late = 0;
    retained = 0;
    foreach (kept[i]) begin
      if (i >= REBUILD_COUNT)
        break;
      retained |= kept[i] == theta;
      if (kept[i] < theta) begin
        below_late++;
        if (i < earliest)
          below_early++;
      end
    end
    rebuild_checks++;
    if (trace)
      info($sformatf("trace: %s, rebuilt theta %h, %0d to %0d table hashes below it, count of 960 from %0d distinct",
                     label, theta, below_early, below_late, earliest));
    if (!retained)
      fail($sformatf("%s: rebuilt theta %h is not a hash of the table when the count reached 960", label, theta));
    if (below_late < KEEP)
      fail($sformatf("%s: %0d hashes of the table lie below the rebuilt theta %h, %0d expected", label, below_late, theta, KEEP));
    if (below_early > KEEP + PROBES)
      fail($sformatf("%s: %0d hashes of the table lie below the rebuilt theta %h, %0d expected with at most %0d in flight",
                     label, below_early, theta, KEEP, PROBES));
  endfunction

  function automatic void check_dump(Reply reply, Expect entry, logic [63:0] theta, bit from_hash, string label);
    bit seen[logic [62:0]];
    logic [63:0] h;
    GroupModel source;
    for (int i = 1; i < reply.items.size(); i++) begin
      h = reply.items[i];
      if (seen.exists(h[62:0]))
        fail($sformatf("%s: hash %h dumped twice", label, h));
      else if (h >= theta)
        fail($sformatf("%s: hash %h at or above theta %h", label, h, theta));
      else if (!entry.offered.exists(h[62:0]))
        fail($sformatf("%s: hash %h was not admitted before the request%s", label, h,
                       entry.source.offered.exists(h[62:0]) ? " (a later request admits it)" : ""));
      seen[h[62:0]] = 1;
    end
    if (reply.damaged)
      return;
    foreach (entry.offered[k]) begin
      if ({1'b0, k} < theta && entry.offered[k] == SURE && !seen.exists(k))
        fail($sformatf("%s: admitted hash %h below theta %h is missing", label, k, theta));
    end
    if (from_hash && seen.size() < KEEP)
      fail($sformatf("%s: %0d hashes below a rebuilt theta, at least %0d expected", label, seen.size(), KEEP));

    // Resolve hashes that were only possibly admitted
    source = entry.source;
    if (source.epoch == entry.epoch) begin
      foreach (entry.offered[k]) begin
        if (entry.offered[k] == MAYBE && {1'b0, k} < theta && source.offered.exists(k) && source.offered[k] == MAYBE) begin
          if (seen.exists(k)) begin
            source.offered[k] = SURE;
          end else begin
            source.offered.delete(k);
            source.recount();
          end
        end
      end
    end
  endfunction

  function automatic void check_status(Reply reply, Expect entry, logic [63:0] theta, bit from_hash, string label);
    logic [63:0] word;
    logic [63:0] seed_value;
    int count;
    int sure_below;
    int maybe_below;
    bit enable;
    bit found;
    if (reply.items.size() != 4) begin
      fail($sformatf("%s: status reply holds %0d items", label, reply.items.size()));
      return;
    end
    word = reply.items[1];
    if ((word & ~64'h1_07ff) != 0)
      fail($sformatf("%s: status word %h has bits outside enable and count", label, word));
    if (reply.items[2][63:32] != 0 || reply.items[3][63:32] != 0)
      fail($sformatf("%s: status seed items %h %h wider than 32 bits", label, reply.items[2], reply.items[3]));
    enable = word[16];
    count = int'(word[10:0]);
    seed_value = {reply.items[2][31:0], reply.items[3][31:0]};

    found = 0;
    foreach (entry.enables[i])
      found |= entry.enables[i] == enable;
    if (!found)
      fail($sformatf("%s: enable %0d not written", label, enable));
    found = 0;
    foreach (entry.seeds[i])
      found |= entry.seeds[i] == seed_value;
    if (!found)
      fail($sformatf("%s: seed %h, expected %h", label, seed_value, entry.seeds[0]));

    // Count exactly the admitted hashes below the reply's theta, as a dump would return them
    sure_below = 0;
    maybe_below = 0;
    foreach (entry.offered[k]) begin
      if ({1'b0, k} < theta) begin
        if (entry.offered[k] == SURE)
          sure_below++;
        else
          maybe_below++;
      end
    end
    if (count < sure_below || count > sure_below + maybe_below)
      fail($sformatf("%s: count %0d, expected %0d to %0d (theta %h)", label, count, sure_below, sure_below + maybe_below, theta));
    if (count > REBUILD_COUNT)
      fail($sformatf("%s: count %0d above %0d", label, count, REBUILD_COUNT));
    if (from_hash && count < KEEP)
      fail($sformatf("%s: count %0d below %0d after a rebuild", label, count, KEEP));

    if (entry.source.config_version == entry.config_version) begin
      entry.source.seeds = {seed_value};
      entry.source.enables = {enable};
    end
  endfunction

  function automatic void check_intersect(Reply reply, Expect entry, logic [63:0] theta, string label);
    int most[logic [63:0]];
    int least[logic [63:0]];
    int got[logic [63:0]];
    logic [63:0] h;
    foreach (entry.request[i]) begin
      h = entry.request[i];
      if (!h[63] && h < theta && entry.offered.exists(h[62:0])) begin
        most[h] = most.exists(h) ? most[h] + 1 : 1;
        // A rebuild during the request can lower theta under later items, so only an exact group has a lower bound
        if (entry.offered[h[62:0]] == SURE && entry.request_how[i] == SURE && entry.exact)
          least[h] = least.exists(h) ? least[h] + 1 : 1;
      end
    end
    for (int i = 1; i < reply.items.size(); i++) begin
      h = reply.items[i];
      got[h] = got.exists(h) ? got[h] + 1 : 1;
    end
    foreach (got[k]) begin
      if (!most.exists(k))
        fail($sformatf("%s: %h is not a retained item of the request", label, k));
      else if (got[k] > most[k])
        fail($sformatf("%s: %h returned %0d times, at most %0d", label, k, got[k], most[k]));
    end
    if (reply.damaged)
      return;
    foreach (least[k]) begin
      if (!got.exists(k) || got[k] < least[k])
        fail($sformatf("%s: match %h missing (%0d of %0d)", label, k, got.exists(k) ? got[k] : 0, least[k]));
    end
  endfunction

  function automatic void compare_file(Reply reply, int slice, string label);
    FileReply expected;
    logic [63:0] mine[$];
    logic [63:0] theirs[$];
    if (file_expected[slice].size() == 0) begin
      fail($sformatf("%s: the case expects no further reply from slice %0d", label, slice));
      return;
    end
    expected = file_expected[slice].pop_front();
    replies_compared++;
    if (expected.kind != reply.kind || expected.group != reply.group) begin
      fail($sformatf("%s: the case expects kind %0d group %0d", label, expected.kind, expected.group));
      return;
    end
    if (expected.items.size() != reply.items.size()) begin
      fail($sformatf("%s: %0d items, the case expects %0d", label, reply.items.size(), expected.items.size()));
      return;
    end
    if (reply.kind == KIND_STATUS) begin
      mine = reply.items;
      theirs = expected.items;
    end else begin
      for (int i = 1; i < reply.items.size(); i++)
        mine.push_back(reply.items[i]);
      mine.sort();
      mine.push_front(reply.items[0]);
      theirs = expected.items;
    end
    foreach (mine[i]) begin
      if (mine[i] != theirs[i]) begin
        fail($sformatf("%s: item %0d is %h, the case expects %h", label, i, mine[i], theirs[i]));
        break;
      end
    end
  endfunction

  function automatic void finish_reply(Reply reply);
    Expect entry;
    string label;
    logic [63:0] theta;
    bit from_hash;
    entry = reply.entry;
    label = $sformatf("reply kind %0d group %0d (request %0d)", reply.kind, reply.group, entry.serial);
    replies_checked++;
    if (trace)
      info($sformatf("trace: %s, %0d items%s", label, reply.items.size(), reply.damaged ? ", damaged" : ""));
    if (reply.damaged)
      replies_damaged++;
    if (reply.orphan || entry.unknown)
      return;
    if (reply.items.size() == 0) begin
      fail($sformatf("%s: no theta", label));
      return;
    end
    theta = reply.items[0];
    from_hash = check_theta(entry, theta, label);
    if (reply.kind != KIND_INTERSECT && !reply.damaged && !reply.orphan)
      check_rebuild(entry, theta, label);
    case (reply.kind)
      KIND_DUMP: check_dump(reply, entry, theta, from_hash, label);
      KIND_STATUS: check_status(reply, entry, theta, from_hash, label);
      default: check_intersect(reply, entry, theta, label);
    endcase
    if (file_mode && !reply.damaged)
      compare_file(reply, reply.group / 3, label);
    if (watch[reply.group] && !reply.damaged)
      watched.push_back(reply);
  endfunction

  // Take the next expected reply of a slice; optional ones that did not come are passed over
  function automatic Expect take_expect(int slice, int kind, int group);
    Expect entry;
    while (expects[slice].size() > 0) begin
      entry = expects[slice][0];
      if (entry.kind == kind && entry.group == group) begin
        void'(expects[slice].pop_front());
        return entry;
      end
      if (!entry.optional)
        break;
      void'(expects[slice].pop_front());
    end
    if (expects[slice].size() > 0)
      fail($sformatf("reply kind %0d group %0d out of order: slice %0d expects kind %0d group %0d next",
                     kind, group, slice, expects[slice][0].kind, expects[slice][0].group));
    else
      fail($sformatf("unexpected reply kind %0d group %0d", kind, group));
    return null;
  endfunction

  function automatic int mandatory_pending();
    int count;
    count = 0;
    foreach (expects[s])
      foreach (expects[s][i])
        if (!expects[s][i].optional)
          count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress link: router model, driver and monitor

  Packet normal_packets[$];
  Packet urgent_packets[$];
  Packet current;
  int current_index;
  bit current_urgent;
  realtime urgent_time;
  int router_credits;
  int reserve_credits;
  bit hold_normal;
  longint flits_accepted;
  longint items_accepted;
  longint marks[int];
  longint mark_items[int];
  int tag_accepted;
  longint tag_flits;

  // Ingress parser of the scoreboard
  bit in_packet;
  bit packet_discard;
  bit packet_overlap;
  logic [255:0] packet_head;
  logic [255:0] packet_flits[$];
  longint packet_cycles[$];
  int discards_sent;
  logic [63:0] packet_items_none[$];
  byte packet_hows_none[$];

  // Core reset seen from the link side
  bit core_in_reset;
  realtime core_assert_time;
  realtime core_release_time;
  int core_reset_serial;
  int grace_left;

  // Egress link state
  int block_credits;
  int credits_given;
  bit link_open;
  int link_slice;
  int link_kind;
  int link_group;
  bit link_end;
  int link_data;
  bit link_abort_ok;
  bit link_dead;
  bit link_cut;
  bit link_head_in_reset;
  Reply open_reply[SLICES];
  int aborted_ends;

  // Replies that a core reset cut after their first packet, each owed an aborted end
  bit abort_due[SLICES];
  int abort_due_kind[SLICES];
  int abort_due_group[SLICES];
  bit aborted_end_open;
  int replies_dropped;

  // Egress credits held back by a directed run, and single credits it grants
  bit tx_hold;
  int tx_grants;

  // Records that the router knows to sit in the ingress FIFO and that cannot leave it
  int fifo_held;
  longint tx_flits;
  longint last_tx_cycle;
  int dump_data_flits;

  // Reset drive requests
  int core_reset_left;
  bit core_release_next;
  int noc_reset_left;
  bit noc_release_next;
  bit noc_prev_rst;
  bit noc_checks;
  int noc_reset_serial;
  longint noc_assert_cycle;
  longint noc_release_cycle;
  bit first_credit_seen;
  bit first_flit_seen;

  function automatic void noc_reset_cut();
    byte hows[$];
    if (trace)
      info($sformatf("trace: noc reset, ingress packet open %b, egress packet open %b with %0d data flits", in_packet, link_open, link_data));
    if (in_packet && !packet_discard && !packet_overlap) begin
      foreach (packet_cycles[i])
        hows.push_back((noc_cycle - packet_cycles[i] <= NOC_CUT_WINDOW) ? MAYBE : SURE);
      apply_packet(packet_head, packet_flits, hows, 1);
    end
    in_packet = 0;

    // Drop every reply that had sent a packet, since the block drops the rest of each
    foreach (open_reply[s]) begin
      if (open_reply[s] != null)
        replies_dropped++;
      open_reply[s] = null;
    end
    link_open = 0;
    link_cut = 0;
    link_dead = 0;

    if (current != null) begin
      current = null;
    end
    router_credits = 0;
    block_credits = 0;
    discards_sent = 0;
    noc_reset_serial++;
    noc_assert_cycle = core_cycle;
  endfunction

  // A first packet on the link at the first noc reset edge is lost, and the block drops the
  // rest of its reply, so that reply never comes
  function automatic void egress_header_lost(logic [255:0] data);
    if (int'(data[12:8]) < GROUPS && data[16])
      void'(take_expect(int'(data[12:8]) / 3, int'(data[1:0]), int'(data[12:8])));
  endfunction

  function automatic void ingress_flit(logic head, logic tail, logic [255:0] data);
    int opcode;
    int group;
    byte hows[$];
    flits_accepted++;
    if (head) begin
      // A header inside an open packet cuts it
      if (in_packet && !packet_discard && !packet_overlap) begin
        foreach (packet_flits[i])
          hows.push_back(SURE);
        apply_packet(packet_head, packet_flits, hows, 1);
      end
      in_packet = 0;
      opcode = int'(data[2:0]);
      group = int'(data[12:8]);
      if (tail || opcode > OP_CONFIG || group >= GROUPS) begin
        discards_sent++;
        in_packet = !tail;
        packet_discard = 1;
        return;
      end
      in_packet = 1;
      packet_discard = 0;
      packet_overlap = core_in_reset;
      if (current_urgent && !core_in_reset && $realtime - core_release_time < 4 * core_period)
        info($sformatf("first access after the core reset: opcode %0d group %0d, %0.2f ns after the release", opcode, group, $realtime - core_release_time));
      packet_head = data;
      packet_flits.delete();
      packet_cycles.delete();
      packet_expect = null;
      if (opcode == OP_INTERSECT && !packet_overlap)
        expect_reply(KIND_INTERSECT, group, MAYBE, packet_items_none, packet_hows_none);
      return;
    end
    if (!in_packet)
      return;
    if (core_in_reset)
      packet_overlap = 1;
    if (!packet_discard) begin
      packet_flits.push_back(data);
      packet_cycles.push_back(noc_cycle);

      // Allow a rebuild from the theta item on, since the slice can start it before the tail arrives
      if (packet_flits.size() == 1 && int'(packet_head[2:0]) == OP_UNION && !packet_overlap) begin
        groups[int'(packet_head[12:8])].union_start = core_cycle;
        if (groups[int'(packet_head[12:8])].union_may_rebuild(lane(data, 0)))
          groups[int'(packet_head[12:8])].union_rebuilds++;
      end
      if (int'(packet_head[2:0]) <= OP_INTERSECT)
        items_accepted += tail ? int'(packet_head[17:16]) + 1 : 4;
    end
    if (tail) begin
      in_packet = 0;
      if (!packet_discard && !packet_overlap) begin
        foreach (packet_flits[i])
          hows.push_back(SURE);
        apply_packet(packet_head, packet_flits, hows, 0);
      end
    end
  endfunction

  // Pick the next flit to drive, or none
  function automatic bit next_flit(output flit_t flit);
    Packet candidate;
    if (current == null) begin
      while (normal_packets.size() > 0 && normal_packets[0].flits.size() == 0) begin
        candidate = normal_packets.pop_front();
        marks[-candidate.tag] = core_cycle;
        mark_items[-candidate.tag] = items_accepted;
      end
      if (urgent_packets.size() > 0 && $realtime + NOC_PERIOD > urgent_time) begin
        current = urgent_packets.pop_front();
        current_urgent = 1;
        current_index = 0;
      end else if (!hold_normal && normal_packets.size() > 0 &&
                   (reserve_credits == 0 || router_credits >= normal_packets[0].flits.size() + reserve_credits)) begin
        current = normal_packets.pop_front();
        current_urgent = 0;
        current_index = 0;
      end
    end
    if (current == null || router_credits == 0)
      return 0;
    flit = current.flits[current_index];
    current_index++;
    if (current_index == current.flits.size()) begin
      tag_accepted = current.tag;
      current = null;
    end
    return 1;
  endfunction

  // Egress flits
  function automatic void egress_header(logic [255:0] data);
    int kind;
    int group;
    int slice;
    bit first;
    Reply reply;
    if (link_open) begin
      if (link_cut)
        fail("egress packet cut by a core reset was not closed by an abort flit");
      else
        fail("egress header inside a packet");
    end
    link_cut = 0;
    kind = int'(data[1:0]);
    group = int'(data[12:8]);
    first = data[16];
    if ((data[63:0] & ~64'h3_1f03) != 0)
      fail($sformatf("egress header with reserved bits set in lane 0: %h", data[63:0]));
    if (kind > KIND_STATUS || group >= GROUPS) begin
      fail($sformatf("egress header with kind %0d group %0d", kind, group));
      link_open = 1;
      link_dead = 1;
      link_abort_ok = 1;
      return;
    end
    slice = group / 3;
    if (trace)
      info($sformatf("trace: egress header kind %0d group %0d first %b end %b", kind, group, first, data[17]));
    link_open = 1;
    link_slice = slice;
    link_kind = kind;
    link_group = group;
    link_end = data[17];
    link_data = 0;
    link_dead = 0;
    link_head_in_reset = core_in_reset || grace_left > 0;

    aborted_end_open = 0;
    if (abort_due[slice]) begin
      if (!first && link_end && kind == abort_due_kind[slice] && group == abort_due_group[slice] && open_reply[slice] == null) begin
        aborted_end_open = 1;
      end else begin
        fail($sformatf("packet kind %0d group %0d (first %b end %b) before the aborted end of reply kind %0d group %0d",
                       kind, group, first, link_end, abort_due_kind[slice], abort_due_group[slice]));
      end
      abort_due[slice] = 0;
    end

    // An aborted end is sent after the reset and takes no abort flit unless a new core reset starts
    link_abort_ok = link_head_in_reset && !aborted_end_open;

    if (first) begin
      if (link_end)
        fail($sformatf("end packet of group %0d marked first", group));
      if (open_reply[slice] != null) begin
        if (open_reply[slice].damaged || open_reply[slice].orphan)
          open_reply[slice] = null;
        else
          fail($sformatf("reply of group %0d starts before reply kind %0d group %0d of its slice ended",
                         group, open_reply[slice].kind, open_reply[slice].group));
      end
      reply = new(kind, group);
      reply.entry = take_expect(slice, kind, group);
      if (reply.entry == null) begin
        reply.orphan = 1;
        reply.entry = new(kind, group, groups[group], -1);
      end
      open_reply[slice] = reply;
    end else if (open_reply[slice] == null) begin
      if (!aborted_end_open)
        fail($sformatf("continuation packet kind %0d group %0d without an open reply", kind, group));
      reply = new(kind, group);
      reply.orphan = 1;
      reply.damaged = 1;
      if (!aborted_end_open)
        reply.entry = take_expect(slice, kind, group);
      if (reply.entry == null)
        reply.entry = new(kind, group, groups[group], -1);
      open_reply[slice] = reply;
    end else if (open_reply[slice].kind != kind || open_reply[slice].group != group) begin
      fail($sformatf("packet kind %0d group %0d inside reply kind %0d group %0d of the same slice",
                     kind, group, open_reply[slice].kind, open_reply[slice].group));
      link_dead = 1;
      link_abort_ok = 1;
    end
    if (open_reply[slice] != null)
      open_reply[slice].packets++;

    // Take the items of header lanes 1 to 3
    if (link_end) begin
      if (data[255:64] != '1)
        fail($sformatf("end packet header of group %0d: lanes 1 to 3 are not all ones", group));
    end else if (!link_dead && open_reply[slice] != null) begin
      take_items(open_reply[slice], data, 1);
    end
  endfunction

  // Items of one flit from the given lane up; all-ones lanes hold no item and are skipped
  function automatic void take_items(Reply reply, logic [255:0] data, int first_lane);
    logic [63:0] item;
    for (int l = first_lane; l < 4; l++) begin
      item = lane(data, l);
      if (item == ALL_ONES)
        continue;
      if (item[63])
        fail($sformatf("reply group %0d: item %h with bit 63 set", reply.group, item));
      else
        reply.items.push_back(item);
    end
  endfunction

  function automatic void egress_data(logic tail, logic [255:0] data);
    Reply reply;
    if (!link_open) begin
      fail("egress data flit outside a packet");
      return;
    end
    link_data++;
    if (link_data > 8)
      fail("egress packet longer than eight data flits");

    // Recognise the abort flit by its bits alone
    if (tail && data == ABORT_FLIT) begin
      aborts_seen++;
      if (aborted_end_open && !link_abort_ok)
        fail($sformatf("aborted end of reply kind %0d group %0d closed by an abort flit; its count lane must be all ones",
                       link_kind, link_group));
      else if (!link_abort_ok && !link_cut && !link_dead)
        fail($sformatf("abort flit outside a core reset, in a packet of kind %0d group %0d", link_kind, link_group));
      close_aborted();
      return;
    end

    // A packet that the core reset cut must end with the abort flit and nothing else
    if (link_cut) begin
      if (tail && data == '1)
        fail($sformatf("all-ones tail flit where the abort flit was expected, in a packet of kind %0d group %0d cut by a core reset",
                       link_kind, link_group));
      else
        fail("egress flit of a packet after it was cut by a core reset");
      if (tail)
        close_aborted();
      return;
    end
    if (link_dead) begin
      if (tail)
        link_open = 0;
      return;
    end
    reply = open_reply[link_slice];
    if (reply == null) begin
      fail("egress data flit of a dropped reply");
      if (tail)
        link_open = 0;
      return;
    end

    if (link_end) begin
      if (!tail || link_data != 1)
        fail($sformatf("end packet of group %0d is not one data flit", link_group));
      if (data[255:64] != '1)
        fail($sformatf("end packet of group %0d: lanes 1 to 3 are not all ones", link_group));

      if (aborted_end_open && data[63:0] != ALL_ONES)
        fail($sformatf("end packet of reply kind %0d group %0d after the core reset has count %0d, not all ones",
                       reply.kind, reply.group, data[63:0]));

      // Close an aborted end as an incomplete reply
      if (data[63:0] == ALL_ONES) begin
        aborted_ends++;
        if (!link_abort_ok && !aborted_end_open)
          fail($sformatf("aborted end of reply kind %0d group %0d without a core reset", reply.kind, reply.group));
        reply.damaged = 1;
      end else if (!reply.damaged && data[63:0] != 64'(reply.items.size())) begin
        fail($sformatf("reply kind %0d group %0d: end count %0d, %0d items received",
                       reply.kind, reply.group, data[63:0], reply.items.size()));
      end
      open_reply[link_slice] = null;
      finish_reply(reply);
    end else begin
      if (reply.kind == KIND_DUMP)
        dump_data_flits++;
      take_items(reply, data, 0);
    end
    if (tail)
      link_open = 0;
  endfunction

  // Close a packet at its abort flit. A cut end packet closes its reply as incomplete; any other
  // cut packet leaves its reply owed an aborted end.
  function automatic void close_aborted();
    Reply reply;
    reply = open_reply[link_slice];
    if (link_end && reply != null) begin
      reply.damaged = 1;
      open_reply[link_slice] = null;
      finish_reply(reply);
    end else if (!link_end) begin
      note_abort_due(link_slice);
      open_reply[link_slice] = null;
    end
    link_open = 0;
    link_dead = 0;
    link_cut = 0;
  endfunction

  // Link side of a core reset after its grace time: earlier requests and replies are gone. An open
  // end packet closes its reply however it ends, so that reply is owed no aborted end. One whose
  // header came after the reset may itself be an aborted end, which ends with an all-ones count.
  function automatic void core_reset_flush();
    foreach (expects[s])
      expects[s].delete();
    foreach (open_reply[s]) begin
      if (link_open && link_slice == s) begin
        if (link_end) begin
          if (link_head_in_reset)
            link_abort_ok = 1;
          else
            link_cut = 1;
          continue;
        end
        link_cut = 1;
      end
      note_abort_due(s);
      open_reply[s] = null;
    end
  endfunction

  // A reply that sent its first packet and loses the rest to a core reset owes an aborted end
  function automatic void note_abort_due(int slice);
    if (open_reply[slice] == null || abort_due[slice])
      return;
    abort_due[slice] = 1;
    abort_due_kind[slice] = open_reply[slice].kind;
    abort_due_group[slice] = open_reply[slice].group;
  endfunction

  // Noc clock domain
  always @(posedge noc_clk) begin
    flit_t flit;
    logic rst_next;
    noc_cycle++;
    if (!noc_rst_n) begin
      if (noc_prev_rst && noc_checks && tx_valid === 1'b1)
        info($sformatf("egress flit (head %b tail %b) on the link at the first noc reset edge, not taken", tx_head, tx_tail));
      if (noc_prev_rst && tx_valid === 1'b1 && tx_head === 1'b1)
        egress_header_lost(tx_data);
      if (noc_prev_rst)
        noc_reset_cut();
      else if (noc_checks) begin
        if (rx_credit !== 1'b0)
          fail("rx_credit is not 0 during noc reset");
        if (tx_valid !== 1'b0)
          fail("tx_valid is not 0 during noc reset");
      end
      noc_prev_rst = 0;
      router_credits = 0;
      block_credits = 0;
    end else begin
      if (!noc_prev_rst) begin
        noc_release_cycle = noc_cycle;
        first_credit_seen = 0;
        first_flit_seen = 0;
      end
      noc_prev_rst = 1;
      if (noc_checks && !first_credit_seen && rx_credit === 1'b1) begin
        first_credit_seen = 1;
        info($sformatf("first ingress credit %0d noc cycles after the noc reset", noc_cycle - noc_release_cycle));
      end
      if (noc_checks && !first_flit_seen && rx_valid) begin
        first_flit_seen = 1;
        info($sformatf("first access %0d noc cycles after the noc reset", noc_cycle - noc_release_cycle));
      end

      // Egress flit and credits
      if (noc_checks && (tx_valid !== 1'b0 && tx_valid !== 1'b1))
        fail("tx_valid unknown");
      if (tx_valid === 1'b1) begin
        tx_flits++;
        last_tx_cycle = noc_cycle;
        if (block_credits <= 0)
          fail("block sent an egress flit without a credit");
        block_credits--;
        if (tx_head)
          egress_header(tx_data);
        else
          egress_data(tx_tail, tx_data);
      end
      if (tx_credit)
        block_credits++;

      // Ingress flit and credits
      if (rx_valid)
        ingress_flit(rx_head, rx_tail, rx_data);
      if (noc_checks && (rx_credit !== 1'b0 && rx_credit !== 1'b1))
        fail("rx_credit unknown");
      if (rx_credit === 1'b1) begin
        router_credits++;
        if (router_credits > ROUTER_CREDITS)
          fail($sformatf("router holds %0d ingress credits, more than %0d", router_credits, ROUTER_CREDITS));

        // Check credits held, flits on the link and records known to stay in the FIFO against its depth
        assert (router_credits + (rx_valid === 1'b1) + fifo_held <= ROUTER_CREDITS)
        else fail($sformatf("router holds %0d ingress credits with %0d flit on the link and %0d records held in the ingress FIFO",
                            router_credits, rx_valid === 1'b1, fifo_held));
        if (core_in_reset && $realtime - core_assert_time > CORE_RESET_GRACE * NOC_PERIOD)
          fail("ingress credit returned while the core side is in reset");
      end
    end

    if (grace_left > 0) begin
      grace_left--;
      if (grace_left == 0)
        core_reset_flush();
    end

    // Drive the reset
    rst_next = noc_rst_n;
    if (noc_reset_left > 0) begin
      rst_next = 0;
      noc_reset_left--;
      noc_release_next = noc_reset_left == 0;
    end else if (noc_release_next) begin
      rst_next = 1;
      noc_release_next = 0;
    end
    noc_rst_n <= rst_next;

    // Drive the next ingress flit
    if (noc_rst_n && rst_next && next_flit(flit)) begin
      router_credits--;
      rx_valid <= 1;
      rx_head <= flit.head;
      rx_tail <= flit.tail;
      rx_data <= flit.data;
    end else begin
      rx_valid <= 0;
      rx_head <= 0;
      rx_tail <= 0;
      rx_data <= '0;
    end

    // Return egress credits; the first goes out with the reset release
    if (tx_hold) begin
      tx_credit <= rst_next && tx_grants > 0;
      if (rst_next && tx_grants > 0)
        tx_grants--;
    end else if (rst_next && block_credits < TX_CREDITS && !(tx_stall && stall_random() < 2)) begin
      tx_credit <= 1;
    end else begin
      tx_credit <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock domain: status outputs

  bit core_prev_rst;
  int core_low_cycles;
  longint since_release;
  bit ready_seen;
  bit core_checks;
  int rebuild_high[SLICES];
  int last_rebuild_high[SLICES];
  int rebuild_longest;
  int rebuilds_seen;
  logic [7:0] discards_seen;
  longint discards_settle;

  longint rise_cycle[SLICES];
  int rises[SLICES];
  int rises_noted[SLICES];
  int union_rises;

  function automatic bit slice_near_rebuild(int slice);
    for (int g = 3 * slice; g < 3 * slice + 3; g++) begin
      if (groups[g].max_below >= 900 || groups[g].unknown)
        return 1;
    end
    return 0;
  endfunction

  // A rebuild starts at 960 hashes or after a union that lowered theta; each union allows one
  function automatic bit rebuild_allowed(int slice);
    for (int g = 3 * slice; g < 3 * slice + 3; g++) begin
      if (groups[g].union_rebuilds > 0) begin
        groups[g].union_rebuilds--;
        union_rises++;
        return 1;
      end
    end
    return slice_near_rebuild(slice);
  endfunction

  // Once the block is quiet, every union that surely started a rebuild must have raised stat_rebuild
  function automatic void check_union_rebuilds(string label);
    foreach (groups[g]) begin
      if (groups[g].rebuild_due >= 0 && rise_cycle[g / 3] < groups[g].rebuild_due)
        fail($sformatf("%s: a union lowered theta of group %0d, which retains hashes, but stat_rebuild[%0d] did not rise after core cycle %0d",
                       label, g, g / 3, groups[g].rebuild_due));
      groups[g].rebuild_due = -1;
      groups[g].union_rebuilds = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (max_core_cycles > 0 && core_cycle > max_core_cycles && !finished) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", max_core_cycles));
      finish_run();
    end

    if (!core_rst_n) begin
      if (core_prev_rst) begin
        core_in_reset = 1;
        core_assert_time = $realtime;
        core_reset_serial++;
        grace_left = CORE_RESET_GRACE;
        if (in_packet)
          packet_overlap = 1;
        if (link_open)
          link_abort_ok = 1;
        reset_groups();
      end
      core_low_cycles++;
      if (core_checks && core_low_cycles > 4 && stat_ready !== 1'b0)
        fail("stat_ready is not 0 during core reset");
      core_prev_rst = 0;
      ready_seen = 0;
      since_release = 0;
      foreach (rebuild_high[s])
        rebuild_high[s] = 0;
    end else begin
      if (!core_prev_rst) begin
        core_in_reset = 0;
        core_release_time = $realtime;
        if (core_checks)
          info("core reset released");
        core_low_cycles = 0;
        discards_settle = core_cycle + 32;
      end
      core_prev_rst = 1;
      since_release++;

      // Ready within its limit and held
      if (stat_ready === 1'b1)
        ready_seen = 1;
      else if (core_checks && ready_seen)
        fail("stat_ready fell without a core reset");
      if (core_checks && since_release == READY_CYCLES + 1 && stat_ready !== 1'b1)
        fail($sformatf("stat_ready not 1 within %0d cycles of the core reset", READY_CYCLES));

      // Rebuild times
      if (core_checks && ready_seen) begin
        if ($isunknown(stat_rebuild) || $isunknown(stat_busy) || $isunknown(stat_discards))
          fail("status output unknown");
        for (int s = 0; s < SLICES; s++) begin
          if (stat_rebuild[s] === 1'b1) begin
            if (rebuild_high[s] == 0) begin
              rebuilds_seen++;
              rises[s]++;
              rise_cycle[s] = core_cycle;
              if (trace)
                info($sformatf("trace: slice %0d starts a rebuild", s));
              if (!rebuild_allowed(s))
                fail($sformatf("slice %0d rebuilds with no group near %0d hashes and no union that lowered theta", s, REBUILD_COUNT));
            end
            rebuild_high[s]++;
            if (rebuild_high[s] == REBUILD_LIMIT)
              fail($sformatf("slice %0d rebuilds for more than %0d cycles", s, REBUILD_LIMIT));
          end else begin
            if (rebuild_high[s] > rebuild_longest)
              rebuild_longest = rebuild_high[s];
            if (rebuild_high[s] > 0)
              last_rebuild_high[s] = rebuild_high[s];
            rebuild_high[s] = 0;
          end
        end
      end

      // Discard count follows the link side, never ahead of it
      if (core_checks && ready_seen && noc_rst_n && core_cycle > discards_settle) begin
        if (stat_discards != discards_seen) begin
          if (8'(stat_discards - discards_seen) > 8'(8'(discards_sent) - discards_seen))
            fail($sformatf("stat_discards moved from %0d to %0d with %0d discards sent", discards_seen, stat_discards, discards_sent));
          discards_seen = stat_discards;
        end
      end else begin
        discards_seen = stat_discards;
      end
    end
    if (!noc_rst_n)
      discards_settle = core_cycle + 32;

    // Drive the reset
    if (core_reset_left > 0) begin
      core_rst_n <= 0;
      core_reset_left--;
      core_release_next = core_reset_left == 0;
      if (core_reset_left == 10)
        hold_normal = 1;
    end else if (core_release_next) begin
      core_rst_n <= 1;
      core_release_next = 0;
      urgent_time = $realtime + core_period + access_delay;
    end
  end

  // Assertions
  property no_egress_in_reset;
    @(posedge noc_clk) disable iff (!noc_checks) !noc_rst_n && !$past(noc_rst_n) |-> !tx_valid && !rx_credit;
  endproperty
  assert property (no_egress_in_reset) else fail("noc outputs active during noc reset");

  property ready_low_in_reset;
    @(posedge core_clk) disable iff (!core_checks) !core_rst_n && $past(!core_rst_n, 5) |-> !stat_ready;
  endproperty
  assert property (ready_low_in_reset) else fail("stat_ready high during core reset");

  property status_known;
    @(posedge core_clk) disable iff (!core_checks) ready_seen |-> !$isunknown({stat_ready, stat_busy});
  endproperty
  assert property (status_known) else fail("stat_ready or stat_busy unknown");

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  function automatic void push(Packet packet);
    normal_packets.push_back(packet);
  endfunction

  function automatic void push_mark(int number);
    Packet marker;
    marker = new(-number);
    normal_packets.push_back(marker);
  endfunction

  function automatic Packet item_packet(int opcode, int group, logic [63:0] items[$], int tag = 0);
    Packet packet;
    int flits;
    int last;
    logic [63:0] lanes[4];
    packet = new(tag);
    flits = (items.size() + 3) / 4;
    last = items.size() - 4 * (flits - 1);
    packet.add(1, 0, header(opcode, group, last - 1));
    for (int f = 0; f < flits; f++) begin
      for (int l = 0; l < 4; l++)
        lanes[l] = (4 * f + l < items.size()) ? items[4 * f + l] : random64();
      packet.add(0, f == flits - 1, pack4(lanes[0], lanes[1], lanes[2], lanes[3]));
    end
    return packet;
  endfunction

  function automatic void send_items(int opcode, int group, logic [63:0] items[$], int tag = 0);
    logic [63:0] chunk[$];
    for (int i = 0; i < items.size(); i += 32) begin
      chunk = items[i:((i + 31 < items.size()) ? i + 31 : items.size() - 1)];
      push(item_packet(opcode, group, chunk, tag));
    end
  endfunction

  function automatic void new_keys(int count, ref logic [63:0] keys[$]);
    keys.delete();
    for (int i = 0; i < count; i++)
      keys.push_back(random64());
  endfunction

  function automatic void send_updates(int group, int count, int tag = 0);
    logic [63:0] keys[$];
    new_keys(count, keys);
    send_items(OP_UPDATE, group, keys, tag);
  endfunction

  // Updates with a status read once READ_BACK_ADMITS of their keys may have been admitted, so that
  // every rebuild is read back before the next can start
  localparam int READ_BACK_ADMITS = 400;
  int unread_admits[GROUPS];

  function automatic void send_updates_read(int group, int count);
    logic [63:0] keys[$];
    new_keys(count, keys);
    send_items(OP_UPDATE, group, keys);
    foreach (keys[i])
      unread_admits[group] += key_hash(group, keys[i]) < groups[group].anchor_theta;
    if (unread_admits[group] >= READ_BACK_ADMITS) begin
      send_config(group, CMD_STATUS, 0);
      unread_admits[group] = 0;
    end
  endfunction

  function automatic Packet config_packet(int group, int command, logic [63:0] value);
    Packet packet;
    packet = new();
    packet.add(1, 0, header(OP_CONFIG, group, 0));
    packet.add(0, 1, pack4(64'(command), value, 0, 0));
    return packet;
  endfunction

  function automatic void send_config(int group, int command, logic [63:0] value);
    push(config_packet(group, command, value));
  endfunction

  function automatic Packet dump_packet(int group, int requests = 1);
    Packet packet;
    packet = new();
    packet.add(1, 0, header(OP_DUMP, group, 0));
    for (int i = 0; i < requests; i++)
      packet.add(0, i == requests - 1, '0);
    return packet;
  endfunction

  function automatic void send_union(int group, logic [63:0] theta, logic [63:0] hashes[$]);
    hashes.push_front(theta);
    push(item_packet(OP_UNION, group, hashes));
  endfunction

  // Retained hashes of a group as the scoreboard knows them, for intersect requests
  function automatic void known_hashes(int group, int count, ref logic [63:0] hashes[$]);
    GroupModel model;
    model = groups[group];
    hashes.delete();
    foreach (model.offered[h]) begin
      if (hashes.size() >= count)
        break;
      if ({1'b0, h} < model.theta_bound && model.offered[h] == SURE)
        hashes.push_back({1'b0, h});
    end
  endfunction

  // Items waiting to go out in turns, one packet of each group a turn, so the slices work in parallel
  ItemList pending[GROUPS];

  initial begin
    foreach (pending[g])
      pending[g] = new();
  end

  task automatic send_turns(int opcode);
    logic [63:0] chunk[$];
    int taken[GROUPS];
    bit more;
    foreach (taken[g])
      taken[g] = 0;
    do begin
      more = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (taken[g] >= pending[g].items.size())
          continue;
        chunk.delete();
        if (opcode == OP_UNION)
          chunk.push_back(THETA_MAX);
        while (chunk.size() < 32 && taken[g] < pending[g].items.size()) begin
          chunk.push_back(pending[g].items[taken[g]]);
          taken[g]++;
        end
        push(item_packet(opcode, g, chunk));
        more = 1;
      end
      while (normal_packets.size() > 32)
        @(posedge noc_clk);
    end while (more);
    foreach (pending[g])
      pending[g].items.delete();
  endtask

  function automatic logic [63:0] key_hash(int group, logic [63:0] key);
    return {1'b0, mix_hash(key, groups[group].seeds[0])};
  endfunction

  // Queue 960 distinct keys, then again the keys of the largest hashes that the rebuild keeps, which
  // wait through it as duplicates
  function automatic void queue_rebuild_keys(int group);
    logic [63:0] keys[$];
    logic [63:0] hashes[$];
    logic [63:0] sorted[$];
    new_keys(REBUILD_COUNT, keys);
    foreach (keys[i])
      hashes.push_back(key_hash(group, keys[i]));
    sorted = hashes;
    sorted.sort();
    foreach (hashes[i])
      if (hashes[i] < sorted[KEEP - 1] && hashes[i] >= sorted[KEEP - 12])
        keys.push_back(keys[i]);
    foreach (keys[i])
      pending[group].items.push_back(keys[i]);
  endfunction

  // Queue union hashes for 960 whose 513th-smallest is the rank-th smallest of a cluster of the given
  // size within 2^20, so the last select pass collects that many candidates. The eight lowest of the
  // cluster follow again as duplicates.
  function automatic void queue_cluster_hashes(int group, int size, int rank);
    logic [63:0] base;
    logic [63:0] swap;
    logic [63:0] front[$];
    logic [63:0] cluster[$];
    int other;
    base = ((random64() >> 3) + (THETA_MAX >> 2)) & ~64'hf_ffff;
    for (int i = 0; i < KEEP + 1 - rank; i++)
      front.push_back(random64() % base);
    for (int i = 0; i < size; i++) begin
      cluster.push_back(base + 64'(i << 16) + (random64() & 64'hffff));
      front.push_back(cluster[i]);
    end

    // Shuffle the cluster in among the lower hashes
    for (int i = front.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = front[i];
      front[i] = front[other];
      front[other] = swap;
    end
    for (int i = front.size(); i < REBUILD_COUNT; i++)
      front.push_back(base + 64'h10_0000 + random64() % (THETA_MAX - base - 64'h10_0000));
    for (int i = 0; i < 8; i++)
      front.push_back(cluster[i]);
    foreach (front[i])
      pending[group].items.push_back(front[i]);
  endfunction

  function automatic void note_rises();
    rises_noted = rises;
  endfunction

  // Once quiet, put the rebuilt theta range into the scoreboard and read the groups back. One
  // rebuild leaves at most 520 hashes, so the duplicates that wait through it cannot start another.
  task automatic check_rebuilt(string label, int targets[$], int timeout = 40000);
    wait_quiet({label, " rebuild"}, timeout);
    foreach (targets[i]) begin
      if (rises[targets[i] / 3] - rises_noted[targets[i] / 3] != 1)
        fail($sformatf("%s: slice %0d rebuilt %0d times for 960 hashes of group %0d", label, targets[i] / 3,
                       rises[targets[i] / 3] - rises_noted[targets[i] / 3], targets[i]));
      if (!groups[targets[i]].settle_rebuild())
        fail($sformatf("%s: group %0d has uncertain hashes, no exact check", label, targets[i]));
      if (groups[targets[i]].theta_bound == THETA_MAX)
        fail($sformatf("%s: the bench expects no rebuild in group %0d", label, targets[i]));
      send_config(targets[i], CMD_STATUS, 0);
      push(dump_packet(targets[i]));
    end
    wait_quiet({label, " readback"});
  endtask

  function automatic bit link_busy();
    return normal_packets.size() > 0 || urgent_packets.size() > 0 || current != null;
  endfunction

  function automatic bit replies_open();
    foreach (open_reply[s])
      if (open_reply[s] != null)
        return 1;
    return link_open;
  endfunction

  task automatic wait_sent();
    while (link_busy())
      @(posedge noc_clk);
  endtask

  // Serve every quiet wait from one process, because the simulator copies a task's body into each caller
  string quiet_label;
  int quiet_timeout;
  bit quiet_request;

  task automatic wait_quiet(string label, int timeout = 40000);
    quiet_label = label;
    quiet_timeout = timeout;
    quiet_request = 1;
    wait (!quiet_request);
  endtask

  initial begin
    int stable;
    int waited;
    forever begin
      wait (quiet_request);
      stable = 0;
      waited = 0;
      while (stable < 64) begin
        @(posedge core_clk);
        waited++;
        if (link_busy() || in_packet || mandatory_pending() > 0 || replies_open() || stat_busy !== 1'b0 ||
            router_credits != ROUTER_CREDITS || noc_cycle - last_tx_cycle < 64 || !noc_rst_n || !core_rst_n ||
            core_reset_left > 0 || noc_reset_left > 0 || stat_rebuild != 0)
          stable = 0;
        else
          stable++;
        if (waited > quiet_timeout) begin
          fail($sformatf("%s: not quiet after %0d cycles: %0d packets to send, %0d replies outstanding, open reply %0d, stat_busy %b, stat_rebuild %b, router credits %0d",
                         quiet_label, quiet_timeout, normal_packets.size() + urgent_packets.size() + (current != null),
                         mandatory_pending(), replies_open(), stat_busy, stat_rebuild, router_credits));
          foreach (expects[s])
            if (expects[s].size() > 0)
              info($sformatf("slice %0d waits for kind %0d group %0d and %0d more", s, expects[s][0].kind, expects[s][0].group, expects[s].size() - 1));
          finish_run();
        end
      end

      check_union_rebuilds(quiet_label);

      foreach (abort_due[s]) begin
        if (abort_due[s])
          fail($sformatf("%s: no aborted end for reply kind %0d group %0d after the core reset", quiet_label, abort_due_kind[s], abort_due_group[s]));
        abort_due[s] = 0;
      end

      // Optional replies that did not come
      foreach (expects[s])
        expects[s].delete();
      quiet_request = 0;
    end
  end

  task automatic check_discards(int expected);
    if (stat_discards !== 8'(expected))
      fail($sformatf("stat_discards %0d, expected %0d", stat_discards, expected));
    if (discards_sent != expected)
      fail($sformatf("bench counted %0d malformed packets, the case %0d", discards_sent, expected));
  endtask

  task automatic audit(string label, int first_group = 0, int last_group = GROUPS - 1);
    for (int g = first_group; g <= last_group; g++) begin
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    wait_quiet(label);
    for (int g = first_group; g <= last_group; g++) begin
      if (groups[g].unknown) begin
        send_config(g, CMD_CLEAR, 0);
      end
    end
    wait_quiet(label);
  endtask

  // Reset requests; each holds its reset low for the given cycles
  // Keep two credits back so the first access after the release can go at once
  task automatic keep_reserve();
    reserve_credits = 2;
    while (router_credits < 2 + (current != null ? current.flits.size() - current_index : 0))
      @(posedge noc_clk);
  endtask

  task automatic core_reset(int cycles, Packet access);
    keep_reserve();
    if (access != null)
      urgent_packets.push_back(access);
    urgent_time = 1.0e12;
    core_reset_left = cycles;
    while (core_reset_left > 0 || core_release_next)
      @(posedge core_clk);
    while (urgent_packets.size() > 0 || current_urgent && current != null)
      @(posedge noc_clk);
    reserve_credits = 0;
    hold_normal = 0;
  endtask

  // Core reset at once, without the credits that the first access after it would need
  task automatic core_reset_now(int cycles);
    hold_normal = 1;
    core_reset_left = cycles;
    while (core_reset_left > 0 || core_release_next)
      @(posedge core_clk);
    hold_normal = 0;
  endtask

  // Wait until the router has held no credit for some cycles, so the ingress FIFO is full
  task automatic wait_fifo_full();
    int empty_cycles;
    int waited;
    empty_cycles = 0;
    waited = 0;
    while (empty_cycles < 24 && waited < 2000) begin
      @(posedge noc_clk);
      waited++;
      empty_cycles = router_credits == 0 ? empty_cycles + 1 : 0;
    end
    if (empty_cycles < 24)
      fail("the ingress FIFO never filled behind a dump");
  endtask

  task automatic noc_reset(int cycles, Packet access);
    noc_reset_left = cycles;
    while (noc_reset_left > 0)
      @(posedge noc_clk);
    urgent_time = 0;
    if (access != null)
      urgent_packets.push_back(access);
    while (noc_release_next)
      @(posedge noc_clk);
    while (urgent_packets.size() > 0 || current_urgent && current != null)
      @(posedge noc_clk);
  endtask

  task automatic both_reset(int cycles, Packet access);
    if (access != null)
      urgent_packets.push_back(access);
    urgent_time = 1.0e12;
    core_reset_left = cycles;
    noc_reset_left = cycles;
    while (core_reset_left > 0 || core_release_next || noc_reset_left > 0 || noc_release_next)
      @(posedge core_clk);
    while (urgent_packets.size() > 0 || current_urgent && current != null)
      @(posedge noc_clk);
    reserve_credits = 0;
    hold_normal = 0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (stat_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2 * READY_CYCLES) begin
        fail("stat_ready never rose");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files from the model

  logic [263:0] stimulus [STIM_DEPTH];
  logic [71:0] replies_file [REPLY_DEPTH];

  task automatic run_case(string name);
    string path;
    FileReply expected;
    Packet packet;
    int remaining;
    int op;
    logic [263:0] record;
    int slice;

    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (replies_file[i])
      replies_file[i] = '0;
    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", name, ".reply.hex"};
    $readmemh(path, replies_file);

    // Expected replies, split by slice
    remaining = 0;
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      if (replies_file[i][71:64] == 8'h01) begin
        expected = new();
        expected.kind = int'(replies_file[i][1:0]);
        expected.group = int'(replies_file[i][12:8]);
        remaining = int'(replies_file[i][47:32]);
        file_expected[expected.group / 3].push_back(expected);
      end else if (replies_file[i][71:64] == 8'h02) begin
        if (remaining == 0)
          fail($sformatf("%s: reply file has a stray item at line %0d", name, i));
        else
          expected.items.push_back(replies_file[i][63:0]);
        remaining--;
      end else if (replies_file[i][71:64] == 8'h0f) begin
        break;
      end else begin
        fail($sformatf("%s: reply file unreadable at entry %0d", name, i));
        finish_run();
      end
    end
    remaining = 0;
    foreach (file_expected[s])
      remaining += file_expected[s].size();
    if (remaining == 0)
      fail($sformatf("%s: no expected replies", name));
    file_mode = 1;
    info($sformatf("case %s loaded", name));

    packet = null;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      record = stimulus[i];
      op = int'(record[263:260]);
      if (op == 1) begin
        if (record[259] && packet != null)
          push(packet);
        if (record[259] || packet == null)
          packet = new();
        packet.add(record[259], record[258], record[255:0]);
        if (record[258] || !record[259] && packet.flits.size() == 1 && packet.flits[0].head == 0) begin
          push(packet);
          packet = null;
        end
        while (normal_packets.size() > 64)
          @(posedge noc_clk);
      end else if (packet != null) begin
        push(packet);
        packet = null;
      end
      if (op == 1) begin
      end else if (op == 2) begin
        wait_sent();
        repeat (int'(record[31:0])) @(posedge noc_clk);
      end else if (op == 3) begin
        wait_quiet({name, " quiet"});
        info($sformatf("case %s: quiet at record %0d, %0d replies checked", name, i, replies_checked));
      end else if (op == 4) begin
        check_discards(int'(record[7:0]));
      end else if (op == 5) begin
        push_mark(int'(record[31:0]));
      end else if (op == 15) begin
        break;
      end else begin
        fail($sformatf("%s: stimulus record %0d unreadable", name, i));
        finish_run();
      end
    end
    if (op != 15)
      fail($sformatf("%s: stimulus has no end record", name));
    wait_quiet({name, " end"});
    foreach (file_expected[s]) begin
      if (file_expected[s].size() > 0)
        fail($sformatf("%s: %0d expected replies of slice %0d never came", name, file_expected[s].size(), s));
    end
    info($sformatf("case %s: %0d replies compared with the model", name, replies_compared));
    file_mode = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  function automatic int rate(longint items, longint cycles);
    return cycles > 0 ? int'(items * 1000 / cycles) : 0;
  endfunction

  task automatic run_workload();
    int fill_groups[4] = '{0, 3, 6, 9};
    int fill_packets;
    longint fill_start;
    longint fill_items;
    longint window_items;
    longint window_cycles;
    realtime window_start_time;
    realtime window_end_time;

    if (!$value$plusargs("fill_packets=%d", fill_packets))
      fill_packets = 375;

    // Fill four slices until theta is low
    info($sformatf("workload: fill, %0d packets of 32 keys to each of groups 0, 3, 6, 9", fill_packets));
    fill_start = core_cycle;
    fill_items = items_accepted;
    for (int p = 0; p < fill_packets; p++) begin
      foreach (fill_groups[i])
        send_updates_read(fill_groups[i], 32);
      while (normal_packets.size() > 32)
        @(posedge noc_clk);
    end
    wait_sent();
    info($sformatf("INFO fill_items_per_kcycle %0d", rate(items_accepted - fill_items, core_cycle - fill_start)));
    wait_quiet("workload fill");
    foreach (fill_groups[i])
      send_config(fill_groups[i], CMD_STATUS, 0);
    wait_quiet("workload fill status");

    // Sustained traffic, measured after it settles
    info("workload: sustained traffic");
    for (int p = 0; p < 24; p++)
      foreach (fill_groups[i])
        send_updates_read(fill_groups[i], 32);
    repeat (400) @(posedge core_clk);
    push_mark(1);
    for (int p = 0; p < 150; p++) begin
      foreach (fill_groups[i])
        send_updates(fill_groups[i], 32);
      while (normal_packets.size() > 32)
        @(posedge noc_clk);
    end
    push_mark(2);
    for (int p = 0; p < 8; p++)
      foreach (fill_groups[i])
        send_updates_read(fill_groups[i], 32);
    wait_sent();
    window_items = mark_items[2] - mark_items[1];
    info($sformatf("window from core cycle %0d to %0d, %0d rebuilds seen before its end", marks[1], marks[2], rebuilds_seen));
    window_cycles = marks[2] - marks[1];
    wait_quiet("workload traffic");

    foreach (fill_groups[i]) begin
      send_config(fill_groups[i], CMD_STATUS, 0);
      push(dump_packet(fill_groups[i]));
    end
    wait_quiet("workload dumps");
    $display("FIGURE items_per_kcycle %0d", rate(window_items, window_cycles));
    $display("FIGURE rebuild_cycles %0d", rebuild_longest);
    info($sformatf("window of %0d core cycles, %0d items, %0d rebuilds seen", window_cycles, window_items, rebuilds_seen));
  endtask

  task automatic run_union();
    logic [63:0] none[$];
    logic [63:0] hashes[$];
    logic [63:0] keys[$];
    logic [63:0] lookups[$];
    logic [63:0] quarter;

    // Union then rebuild (group 2)
    info("union: union then rebuild");
    send_updates(2, 700);
    send_config(2, CMD_STATUS, 0);
    quarter = THETA_MAX >> 2;
    hashes.delete();
    for (int i = 0; i < 20; i++)
      hashes.push_back({1'b0, random64() >> 1});
    send_union(2, quarter, hashes);
    send_config(2, CMD_STATUS, 0);
    wait_quiet("union lowered");
    send_updates(2, 3600);
    send_config(2, CMD_STATUS, 0);
    push(dump_packet(2));
    wait_quiet("union then rebuild");

    // Union during a rebuild (groups 7 and 10), below and above the new theta
    info("union: union during a rebuild");
    send_updates(7, 960);
    send_updates(10, 960);
    hashes.delete();
    for (int i = 0; i < 12; i++)
      hashes.push_back({2'b0, random64() >> 2});
    send_union(7, THETA_MAX / 10 * 3, hashes);
    send_union(10, THETA_MAX / 10 * 7, hashes);
    send_updates(7, 64);
    send_updates(10, 64);
    send_config(7, CMD_STATUS, 0);
    send_config(10, CMD_STATUS, 0);
    push(dump_packet(7));
    push(dump_packet(10));
    wait_quiet("union during rebuild");

    // A union after the rebuild cannot raise theta
    send_union(10, THETA_MAX, hashes);
    send_config(10, CMD_STATUS, 0);
    send_updates(7, 2000);
    send_config(7, CMD_STATUS, 0);
    push(dump_packet(7));
    push(dump_packet(10));
    wait_quiet("union after rebuild");

    // Union rebuilds with updates of the group still in flight (group 4), and an intersect behind one
    info("union: unions among updates in flight");
    new_keys(320, keys);
    send_items(OP_UPDATE, 4, keys);
    send_union(4, THETA_MAX >> 1, hashes);
    lookups.delete();
    for (int i = 0; i < 32; i++)
      lookups.push_back({1'b0, mix_hash(keys[i], 0)});
    send_items(OP_INTERSECT, 4, lookups);
    send_updates(4, 160);
    send_config(4, CMD_STATUS, 0);
    push(dump_packet(4));

    // Two lowering unions back to back, then one that keeps theta (group 5)
    send_updates(5, 300);
    send_union(5, THETA_MAX >> 1, hashes);
    send_config(5, CMD_STATUS, 0);
    send_union(5, THETA_MAX >> 2, hashes);
    send_union(5, THETA_MAX >> 1, hashes);
    send_updates(5, 100);
    send_config(5, CMD_STATUS, 0);
    push(dump_packet(5));

    // A union rebuild takes the count back down, so 1340 distinct keys stay clear of 960 (group 8)
    send_updates(8, 940);
    send_config(8, CMD_STATUS, 0);
    send_union(8, THETA_MAX >> 1, hashes);
    send_updates(8, 400);
    send_config(8, CMD_STATUS, 0);
    push(dump_packet(8));
    wait_quiet("union among updates");

    // The first admitted item of an empty group, then at once a union theta below its hash, in
    // every slice. Keys to the slice's local group 0, all dropped at theta 1, queue both records
    // up so the two items meet the filter in consecutive cycles.
    info("union: a lowering union right behind the first admitted item");
    for (int s = 0; s < SLICES; s++) begin
      send_config(3 * s + 2, CMD_CLEAR, 0);
      send_union(3 * s, 64'd1, none);
    end
    wait_quiet("union clear");
    for (int s = 0; s < SLICES; s++) begin
      send_updates(3 * s, 32);
      keys = {random64()};
      push(item_packet(OP_UPDATE, 3 * s + 2, keys));
      send_union(3 * s + 2, key_hash(3 * s + 2, keys[0]) >> 1, none);
      send_config(3 * s + 2, CMD_STATUS, 0);
      push(dump_packet(3 * s + 2));
    end
    wait_quiet("union behind an admitted item");
  endtask

  task automatic run_probes_busy();
    logic [63:0] hashes13[$];
    logic [63:0] hashes19[$];
    logic [63:0] keys13[$];
    logic [63:0] keys14[$];
    logic [63:0] keys12[$];
    logic [63:0] chunk[$];
    int targets[$];

    // Two groups of slice 4 at a load of 0.91, then group 12 through a rebuild among their probes
    info("probes_busy: load groups 13 and 14");
    new_keys(930, keys13);
    new_keys(930, keys14);
    send_items(OP_UPDATE, 13, keys13);
    send_items(OP_UPDATE, 14, keys14);
    wait_quiet("probes_busy load");

    info("probes_busy: group 12 to its rebuild with duplicates of 13 and 14 in flight");
    new_keys(1400, keys12);
    for (int i = 0; i < 1400; i += 32) begin
      chunk = keys12[i:(i + 31 < 1400 ? i + 31 : 1399)];
      send_items(OP_UPDATE, 12, chunk);
      if (i % 96 == 0) begin
        chunk = keys13[(i % 900):(i % 900) + 31];
        send_items(OP_UPDATE, 13, chunk);
        chunk = keys14[(i % 900):(i % 900) + 31];
        send_items(OP_UPDATE, 14, chunk);
      end
    end
    for (int g = 12; g <= 14; g++) begin
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    wait_quiet("probes_busy rebuild");

    // A second rebuild of the same group, started by a burst of single-flit packets
    new_keys(600, keys12);
    for (int i = 0; i < 600; i += 4) begin
      chunk = keys12[i:i + 3];
      push(item_packet(OP_UPDATE, 12, chunk));
    end
    send_config(12, CMD_STATUS, 0);
    push(dump_packet(12));
    wait_quiet("probes_busy second rebuild");

    // Lookups queued behind inserts of the same hashes that a rebuild cancelled, in two slices at once
    info("probes_busy: groups 13 and 19 to 960 with inserts in flight, then lookups of them");
    send_config(13, CMD_CLEAR, 0);
    wait_quiet("probes_busy clear");
    watched.delete();
    send_behind_rebuild(13, 0, hashes13);
    send_behind_rebuild(19, 1, hashes19);
    wait_quiet("probes_busy lookups");
    check_behind_rebuild(13, 1, hashes13);
    check_behind_rebuild(19, 8, hashes19);

    // Rebuilds while another group of each slice keeps its probes busy with duplicates to the end
    info("probes_busy: rebuilds among a long stream of duplicates in slices 4 to 7");
    for (int s = 4; s < SLICES; s++) begin
      send_config(3 * s, CMD_CLEAR, 0);
      send_config(3 * s + 2, CMD_CLEAR, 0);
      targets.push_back(3 * s + 2);
    end
    wait_quiet("probes_busy stream clear");
    note_rises();
    foreach (targets[i])
      queue_rebuild_keys(targets[i]);
    send_turns(OP_UPDATE);
    for (int s = 4; s < SLICES; s++) begin
      new_keys(100, keys12);
      for (int i = 0; i < 800; i++)
        pending[3 * s].items.push_back(keys12[i % 100]);
    end
    send_turns(OP_UPDATE);
    check_rebuilt("probes_busy stream", targets);
    info($sformatf("probes_busy: longest rebuild %0d cycles", rebuild_longest));
  endtask

  // Keys with hashes in the lowest eighth, which a rebuild of 960 hashes keeps below its theta
  function automatic void low_keys(int group, int count, ref logic [63:0] keys[$], ref logic [63:0] hashes[$]);
    logic [63:0] key;
    logic [62:0] h;
    keys.delete();
    hashes.delete();
    while (keys.size() < count) begin
      key = random64();
      h = mix_hash(key, groups[group].seeds[0]);
      if ({1'b0, h} < (THETA_MAX >> 3)) begin
        keys.push_back(key);
        hashes.push_back({1'b0, h});
      end
    end
  endfunction

  // Send 960 distinct keys, the last eight with low hashes, so their inserts are in flight when the
  // rebuild starts. Intersect those hashes at once, in one packet or one packet each, then dump.
  function automatic void send_behind_rebuild(int group, bit single, ref logic [63:0] hashes[$]);
    logic [63:0] keys[$];
    logic [63:0] last_keys[$];
    logic [63:0] one[$];
    watch[group] = 1;
    new_keys(952, keys);
    low_keys(group, 8, last_keys, hashes);
    foreach (last_keys[i])
      keys.push_back(last_keys[i]);
    send_items(OP_UPDATE, group, keys);
    if (single) begin
      foreach (hashes[i]) begin
        one = {hashes[i]};
        push(item_packet(OP_INTERSECT, group, one));
      end
    end else begin
      send_items(OP_INTERSECT, group, hashes);
    end
    push(dump_packet(group));
    send_config(group, CMD_STATUS, 0);
  endfunction

  // Every looked-up hash that the dump shows below the new theta must be in an intersect reply
  function automatic void check_behind_rebuild(int group, int packets, logic [63:0] hashes[$]);
    bit returned[logic [63:0]];
    bit dumped[logic [63:0]];
    int intersects;
    int dumps;
    int kept;
    intersects = 0;
    dumps = 0;
    foreach (watched[r]) begin
      if (watched[r].group != group)
        continue;
      if (watched[r].kind == KIND_INTERSECT) begin
        intersects++;
        for (int i = 1; i < watched[r].items.size(); i++)
          returned[watched[r].items[i]] = 1;
      end else if (watched[r].kind == KIND_DUMP) begin
        dumps++;
        if (watched[r].items.size() > 0 && watched[r].items[0] == THETA_MAX)
          fail($sformatf("group %0d: theta still at the maximum after 960 distinct hashes", group));
        for (int i = 1; i < watched[r].items.size(); i++)
          dumped[watched[r].items[i]] = 1;
      end
    end
    if (intersects != packets || dumps != 1)
      fail($sformatf("group %0d: %0d intersect and %0d dump replies checked, expected %0d and 1", group, intersects, dumps, packets));
    kept = 0;
    foreach (hashes[i]) begin
      if (dumped.exists(hashes[i])) begin
        kept++;
        if (!returned.exists(hashes[i]))
          fail($sformatf("group %0d: lookup of %h missed the insert that was in flight when the rebuild started", group, hashes[i]));
      end
    end
    watch[group] = 0;
    info($sformatf("probes_busy: group %0d, %0d of %0d looked-up hashes below the new theta", group, kept, hashes.size()));
  endfunction

  // Seeds, enables, status, updates, dumps and clears in every group, so each slice and local group
  // is read back on its own
  task automatic run_group_functions();
    info("config: seeds in every group, written up and down");
    for (int g = 0; g < GROUPS; g++)
      send_config(g, CMD_SEED, random64());
    for (int g = 0; g < GROUPS; g++)
      send_config(g, CMD_STATUS, 0);
    for (int g = GROUPS - 1; g >= 0; g--)
      send_config(g, CMD_SEED, random64());
    for (int g = 0; g < GROUPS; g++)
      send_config(g, CMD_STATUS, 0);
    wait_quiet("config seeds");

    info("config: one local group disabled at a time");
    for (int l = 0; l < 3; l++) begin
      for (int s = 0; s < SLICES; s++)
        send_config(3 * s + l, CMD_ENABLE, 0);
      for (int g = 0; g < GROUPS; g++) begin
        send_config(g, CMD_STATUS, 0);
        send_updates(g, 8);
      end
      for (int s = 0; s < SLICES; s++)
        send_config(3 * s + l, CMD_ENABLE, 1);
    end
    wait_quiet("config enables");

    info("config: updates and dumps in every group, then clears");
    for (int g = 0; g < GROUPS; g++)
      send_updates(g, 40);
    for (int g = 0; g < GROUPS; g++) begin
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    wait_quiet("config dumps");
    for (int g = 0; g < GROUPS; g++) begin
      send_config(g, CMD_CLEAR, 0);
      send_config(g, CMD_STATUS, 0);
    end
    wait_quiet("config clears");
  endtask

  task automatic run_three_rebuild();
    longint last_flit_cycle;
    longint gap;
    longint stall;
    longint accepted_before;
    int other_groups[3] = '{18, 21, 23};

    int targets[$];
    int others[$];

    // Exact rebuilds in every slice, the first after reset in local group 1 or 2, with new seeds
    info("three_rebuild: exact rebuild of 960 keys in every slice");
    for (int s = 0; s < SLICES; s++) begin
      targets.push_back(3 * s + 1 + s % 2);
      others.push_back(3 * s + 2 - s % 2);
    end
    foreach (targets[i])
      send_config(targets[i], CMD_SEED, random64());
    wait_quiet("three_rebuild seeds");
    note_rises();
    foreach (targets[i])
      queue_rebuild_keys(targets[i]);
    send_turns(OP_UPDATE);
    check_rebuilt("three_rebuild keys", targets);

    // Union hashes clustered around the new theta, so the last pass collects 13 to 16 candidates. In
    // slices 4 to 7 the new theta is the largest of them, so every other candidate moves, the last
    // captured ones included.
    info("three_rebuild: exact rebuild of clustered union hashes in every slice");
    note_rises();
    foreach (others[i])
      queue_cluster_hashes(others[i], 13 + i % 4, i < 4 ? 9 : 13 + i % 4);
    send_turns(OP_UNION);
    check_rebuilt("three_rebuild clusters", others);

    // Clear every group that rebuilt
    foreach (targets[i]) begin
      send_config(targets[i], CMD_CLEAR, 0);
      send_config(others[i], CMD_CLEAR, 0);
      send_config(targets[i], CMD_STATUS, 0);
      send_config(others[i], CMD_STATUS, 0);
    end
    wait_quiet("three_rebuild clear");

    // Distinct keys round robin to groups 15, 16 and 17, so all three reach 960 together
    info("three_rebuild: groups 15, 16, 17 with traffic to slices 6 and 7");
    stall = 0;
    for (int p = 0; p < 40; p++) begin
      for (int g = 15; g <= 17; g++)
        send_updates(g, 32);
      send_updates(other_groups[p % 3], 8);
    end
    last_flit_cycle = core_cycle;
    accepted_before = flits_accepted;
    while (link_busy()) begin
      @(posedge core_clk);
      if (flits_accepted != accepted_before) begin
        gap = core_cycle - last_flit_cycle;
        if (gap > stall)
          stall = gap;
        last_flit_cycle = core_cycle;
        accepted_before = flits_accepted;
      end
    end
    info($sformatf("INFO ingress_stall_cycles %0d", stall));
    for (int g = 15; g <= 17; g++) begin
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    foreach (other_groups[i])
      push(dump_packet(other_groups[i]));
    wait_quiet("three_rebuild");
    info($sformatf("three_rebuild: %0d rebuilds seen, longest %0d cycles", rebuilds_seen, rebuild_longest));
  endtask

  // Union theta, then 960 union hashes of which 700 lie just under it and share its bits 16 and up,
  // so the select counts them through the equal compares of the upper pieces. Run it in local group 1
  // of each slice in the mask, since a fault can sit in one slice alone.
  task automatic run_near_theta(logic [63:0] theta, logic [SLICES-1:0] slice_mask = '1, int timeout = 40000);
    logic [63:0] none[$];
    int targets[$];

    info($sformatf("near_theta: union theta %h, then 700 hashes just under it and 260 far under it, slices %b", theta, slice_mask));
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_mask[s])
        continue;
      targets.push_back(3 * s + 1);
      send_config(3 * s + 1, CMD_CLEAR, 0);
      send_union(3 * s + 1, theta, none);
    end
    wait_quiet("near_theta theta");
    note_rises();
    foreach (targets[t])
      queue_near_hashes(targets[t], theta);
    send_turns(OP_UNION);
    check_rebuilt("near_theta", targets, timeout);
  endtask

  // Queue 700 union hashes just under theta and 260 far under it. Build the list apart and check its
  // length, because Verilator lost pushes made straight into the list inside the task above.
  function automatic void queue_near_hashes(int group, logic [63:0] theta);
    logic [63:0] hashes[$];
    for (int i = 1; i <= 700; i++)
      hashes.push_back(theta - 64'(i));
    for (int i = 0; i < 260; i++)
      hashes.push_back(random64() % (theta >> 4));
    pending[group].items = hashes;
    if (pending[group].items.size() != REBUILD_COUNT)
      fail($sformatf("near_theta: %0d union hashes queued for group %0d, not %0d", pending[group].items.size(), group, REBUILD_COUNT));
  endfunction

  // Random traffic on a few groups, for the reset runs
  function automatic void random_traffic(int packets, int group_base);
    int group;
    int choice;
    logic [63:0] hashes[$];
    for (int p = 0; p < packets; p++) begin
      group = group_base + 4 * random_below(3);
      choice = random_below(16);
      if (choice < 8) begin
        send_updates(group, 1 + random_below(32));
      end else if (choice < 10) begin
        known_hashes(group, 1 + random_below(12), hashes);
        hashes.push_back(random64() >> 1);
        send_items(OP_INTERSECT, group, hashes);
      end else if (choice < 11) begin
        push(dump_packet(group, 1 + random_below(2)));
      end else if (choice < 13) begin
        send_config(group, CMD_STATUS, 0);
      end else if (choice < 14) begin
        send_config(group, CMD_SEED, random64());
      end else if (choice < 15) begin
        send_config(group, CMD_ENABLE, random_below(4) != 0);
      end else begin
        if (random_below(4) == 0)
          send_config(group, CMD_CLEAR, 0);
        else
          send_union(group, THETA_MAX - (random64() >> 4), hashes);
      end
    end
  endfunction

  task automatic reset_kind(int kind, Packet access);
    case (kind)
      0: core_reset(RESET_CYCLES, access);
      1: noc_reset(RESET_CYCLES, access);
      default: both_reset(RESET_CYCLES, access);
    endcase
  endtask

  // Read back the groups behind whatever the reset left in flight, and clear the uncertain ones
  task automatic after_reset(string label, int group_base);
    bit cleared;
    wait_ready();
    for (int g = group_base; g < group_base + 12; g += 4) begin
      send_config(g, CMD_ENABLE, 1);
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    wait_quiet({label, " audit"});
    cleared = 0;
    for (int g = group_base; g < group_base + 12; g += 4) begin
      if (groups[g].unknown) begin
        send_config(g, CMD_CLEAR, 0);
        cleared = 1;
      end
    end
    if (cleared)
      wait_quiet({label, " clear"});
  endtask

  task automatic run_reset_alone();
    int targets[$];
    int waited;
    logic [63:0] hashes[$];
    Packet access;
    int target;

    info("reset_alone: setup");
    send_updates(1, 600);
    send_updates(4, 300);
    send_config(7, CMD_SEED, 64'h5eed_5eed_5eed_5eed);
    hashes = {64'd1};
    push(item_packet(6, 10, hashes));
    wait_quiet("reset_alone setup");
    check_discards(1);

    // Core reset in a dump and in an ingress packet
    info("reset_alone: core reset during a dump and an update packet");
    push(dump_packet(1));
    for (int p = 0; p < 40; p++)
      send_updates(4 + 6 * (p % 2), 32);
    target = dump_data_flits + 40;
    while (dump_data_flits < target)
      @(posedge noc_clk);
    while (current == null || current_index < 3)
      @(posedge noc_clk);
    core_reset(RESET_CYCLES, config_packet(4, CMD_STATUS, 0));
    info("reset_alone: core reset done");
    for (int p = 0; p < 8; p++)
      send_updates(4 + 6 * (p % 2), 32);
    wait_ready();
    wait_quiet("reset_alone core");
    if (stat_discards !== 8'd1)
      fail($sformatf("stat_discards %0d after a core reset, expected 1", stat_discards));
    audit("reset_alone core audit", 0, 11);

    // Noc reset in a dump and in an update packet
    info("reset_alone: noc reset during a dump and an update packet");
    send_updates(13, 600);
    wait_quiet("reset_alone refill");
    push(dump_packet(13));
    for (int p = 0; p < 40; p++)
      send_updates(16, 32);
    target = dump_data_flits + 40;
    while (dump_data_flits < target)
      @(posedge noc_clk);
    while (current == null || current_index < 4)
      @(posedge noc_clk);
    noc_reset(RESET_CYCLES, config_packet(13, CMD_STATUS, 0));
    for (int p = 0; p < 4; p++)
      send_updates(16, 32);
    wait_quiet("reset_alone noc");
    if (stat_discards !== 8'd0)
      fail($sformatf("stat_discards %0d after a noc reset, expected 0", stat_discards));

    // Noc reset in an intersect packet
    info("reset_alone: noc reset during an intersect packet");
    known_hashes(13, 64, hashes);
    push(item_packet(OP_INTERSECT, 13, hashes, 7));
    for (int i = 0; i < 8; i++)
      hashes[i] = random64() >> 1;
    while (current == null || current.tag != 7 || current_index < 9)
      @(posedge noc_clk);
    noc_reset(RESET_CYCLES, dump_packet(13));
    send_items(OP_INTERSECT, 13, hashes);
    wait_quiet("reset_alone intersect");
    audit("reset_alone noc audit", 12, 17);

    // Records that wait in the ingress FIFO behind a dump are lost with a core reset
    info("reset_alone: core reset with status reads waiting in the ingress FIFO");
    send_updates(19, 120);
    wait_quiet("reset_alone backlog fill");
    push(dump_packet(19));
    for (int i = 0; i < 30; i++)
      send_config(18 + i % 3, CMD_STATUS, 0);
    wait_fifo_full();
    core_reset_now(RESET_CYCLES);
    wait_ready();
    wait_quiet("reset_alone backlog");
    audit("reset_alone backlog audit", 18, 20);

    // A noc reset cuts an intersect packet whose later records still wait behind a dump, and no
    // packet follows, so only the abort record can close it
    info("reset_alone: noc reset in an intersect packet held behind a dump");
    send_updates(19, 120);
    wait_quiet("reset_alone cut fill");
    known_hashes(19, 60, hashes);
    push(dump_packet(19));
    push(item_packet(OP_INTERSECT, 19, hashes, 11));
    while (current == null || current.tag != 11 || current_index < 12)
      @(posedge noc_clk);
    noc_reset(RESET_CYCLES, null);
    wait_quiet("reset_alone cut behind a dump", 8000);

    // Core reset in the middle of rebuilds, then exact rebuilds in another local group
    info("reset_alone: core reset during rebuilds in slices 4 to 7");
    for (int s = 4; s < SLICES; s++) begin
      new_keys(REBUILD_COUNT, hashes);
      pending[3 * s].items = hashes;
    end
    send_turns(OP_UPDATE);
    waited = 0;
    while (stat_rebuild[7:4] != 4'hf && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (150) @(posedge core_clk);
    core_reset(RESET_CYCLES, config_packet(12, CMD_STATUS, 0));
    wait_ready();
    wait_quiet("reset_alone rebuild reset");
    note_rises();
    for (int s = 4; s < SLICES; s++) begin
      targets.push_back(3 * s + 2);
      queue_rebuild_keys(3 * s + 2);
    end
    send_turns(OP_UPDATE);
    check_rebuilt("reset_alone after reset", targets);
  endtask

  task automatic run_reset_random();
    int trials;
    int kind;
    string label;
    if (!$value$plusargs("trials=%d", trials))
      trials = 6;
    for (int t = 0; t < trials; t++) begin
      kind = random_below(3);
      label = $sformatf("reset_random trial %0d kind %0d", t, kind);
      info(label);
      random_traffic(20 + random_below(40), t % 4);
      repeat (100 + random_below(1500)) @(posedge core_clk);
      reset_kind(kind, config_packet(t % 4 + 4 * random_below(3), CMD_STATUS, 0));
      random_traffic(4, t % 4);
      after_reset(label, t % 4);
    end
  endtask

  task automatic run_reset_sweep();
    int kinds;
    int first;
    int last;
    int step;
    longint accepted;
    longint start;
    int latency;
    string label;
    Packet packet;
    logic [63:0] keys[$];

    if (!$value$plusargs("sweep_first=%d", first))
      first = 0;
    if (!$value$plusargs("sweep_last=%d", last))
      last = 9;

    if (!$value$plusargs("sweep_kinds=%d", kinds))
      kinds = 3;

    // Ingress: reset start swept over the cycles that carry an update packet into the core, every
    // cycle for a core reset and every other cycle, in turn, for the other two kinds
    for (int kind = 3 - kinds; kind < 3; kind++) begin
      for (int offset = first + (kind == 2); offset <= last; offset += (kind == 0) ? 1 : 2) begin
        label = $sformatf("reset_sweep ingress kind %0d offset %0d", kind, offset);
        if (trace)
          info(label);
        random_traffic(2 + random_below(6), offset % 4);
        wait_sent();
        new_keys(24, keys);
        packet = item_packet(OP_UPDATE, offset % 4, keys, 9);
        push(packet);
        push(config_packet(4 + offset % 4, CMD_SEED, random64()));
        push(dump_packet(8 + offset % 4));
        while (tag_accepted != 9 && !(current != null && current.tag == 9))
          @(posedge noc_clk);
        if (kind == 0)
          repeat (offset) @(posedge core_clk);
        else
          repeat (offset) @(posedge noc_clk);
        reset_kind(kind, config_packet(offset % 4, CMD_STATUS, 0));
        tag_accepted = 0;
        after_reset(label, offset % 4);
      end
    end

    // Egress: reset start swept around the first flits of a reply
    send_updates(2, 40);
    wait_quiet("reset_sweep egress fill");
    push(dump_packet(2));
    wait_sent();
    start = noc_cycle;
    accepted = tx_flits;
    while (tx_flits == accepted)
      @(posedge noc_clk);
    latency = int'(noc_cycle - start);
    info($sformatf("reset_sweep: dump reply starts %0d noc cycles after its request", latency));
    wait_quiet("reset_sweep calibrate");
    for (int kind = 3 - kinds; kind < 3; kind++) begin
      for (int offset = latency - 6; offset <= latency + 6; offset += 3) begin
        label = $sformatf("reset_sweep egress kind %0d offset %0d", kind, offset);
        if (trace)
          info(label);
        if (groups[2].below < 20) begin
          send_updates(2, 40);
          wait_quiet({label, " refill"});
        end
        push(dump_packet(2));
        wait_sent();
        if (kind == 0)
          repeat (int'(offset / core_period)) @(posedge core_clk);
        else
          repeat (offset) @(posedge noc_clk);
        reset_kind(kind, dump_packet(2));
        after_reset(label, 2);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed runs for rebuilds, lookups, link rate and resets

  // Keys whose hashes in a group lie below a bound, none of them already offered
  function automatic void keys_below(int group, int count, logic [63:0] bound, ref logic [63:0] keys[$]);
    logic [63:0] key;
    logic [63:0] h;
    bit taken[logic [63:0]];
    keys.delete();
    while (keys.size() < count) begin
      key = random64();
      h = key_hash(group, key);
      if (h < bound && !groups[group].offered.exists(h[62:0]) && !taken.exists(h)) begin
        taken[h] = 1;
        keys.push_back(key);
      end
    end
  endfunction

  function automatic Reply watched_reply(int kind, int group, int index = 0);
    int seen;
    seen = 0;
    foreach (watched[r]) begin
      if (watched[r].kind == kind && watched[r].group == group) begin
        if (seen == index)
          return watched[r];
        seen++;
      end
    end
    return null;
  endfunction

  // Wait a bounded time for a condition on the link side; a time-out fails the run
  task automatic wait_noc(string label, int limit, ref bit done);
    int waited;
    waited = 0;
    while (!done) begin
      @(posedge noc_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not reached in %0d noc cycles", label, limit));
        finish_run();
      end
    end
  endtask

  // Dumps in all eight slices at once, each followed by three status reads. The link drains each
  // slice far slower than a status read fills its queue, so a slice waits to push the next theta.
  task automatic run_status_backlog();
    info("status_backlog: dumps of 300 hashes and three status reads in every slice");
    for (int s = 0; s < SLICES; s++) begin
      send_config(3 * s + 1, CMD_CLEAR, 0);
      pending[3 * s + 1].items.delete();
      for (int i = 0; i < 300; i++)
        pending[3 * s + 1].items.push_back(random64());
    end
    send_turns(OP_UPDATE);
    wait_quiet("status_backlog fill");
    for (int s = 0; s < SLICES; s++) begin
      push(dump_packet(3 * s + 1));
      send_config(3 * s + 2, CMD_STATUS, 0);
      send_config(3 * s, CMD_STATUS, 0);
      send_config(3 * s + 2, CMD_STATUS, 0);
    end
    wait_quiet("status_backlog");
  endtask

  // A dump at 959 hashes while every slice dumps, and right behind it the update that brings 960
  task automatic run_dump_rebuild();
    logic [63:0] theta0;
    logic [63:0] keys[$];
    logic [63:0] keys_sent[$];
    logic [63:0] none[$];
    byte expected[logic [62:0]];
    int targets[$];
    Reply reply;

    for (int s = 0; s < SLICES; s++)
      send_config(3 * s, CMD_CLEAR, 0);
    wait_quiet("dump_rebuild clear");

    info("dump_rebuild: group 0 to 959 hashes below a union theta, a group of every other slice to 200");
    theta0 = 64'h6000_0000_0000_0000;
    send_union(0, theta0, none);
    keys_below(0, REBUILD_COUNT - 1, theta0, keys);
    send_items(OP_UPDATE, 0, keys);
    keys_sent = keys;
    for (int s = 1; s < SLICES; s++)
      send_updates(3 * s, 200);
    wait_quiet("dump_rebuild fill");
    if (groups[0].offered.size() != REBUILD_COUNT - 1)
      fail($sformatf("dump_rebuild: the scoreboard holds %0d hashes of group 0, not %0d", groups[0].offered.size(), REBUILD_COUNT - 1));
    expected = groups[0].offered;

    info("dump_rebuild: dumps in all slices, then the update of group 0 that reaches 960");
    watched.delete();
    watch[0] = 1;
    note_rises();
    for (int s = 1; s < SLICES; s++)
      push(dump_packet(3 * s));
    push(dump_packet(0));
    // Only the first key is new, so the rebuild ranks a known set of 960
    keys_below(0, 1, theta0, keys);
    for (int i = 0; i < 31; i++)
      keys.push_back(keys_sent[i]);
    push(item_packet(OP_UPDATE, 0, keys));
    targets = {0};
    check_rebuilt("dump_rebuild", targets);
    watch[0] = 0;

    reply = watched_reply(KIND_DUMP, 0);
    if (reply == null) begin
      fail("dump_rebuild: no complete dump reply of group 0");
    end else begin
      if (reply.items[0] != theta0)
        fail($sformatf("dump_rebuild: dump theta %h, expected %h from before the rebuild", reply.items[0], theta0));
      if (reply.items.size() != REBUILD_COUNT)
        fail($sformatf("dump_rebuild: dump holds %0d hashes, expected %0d", reply.items.size() - 1, REBUILD_COUNT - 1));
      for (int i = 1; i < reply.items.size(); i++)
        if (!expected.exists(reply.items[i][62:0]))
          fail($sformatf("dump_rebuild: dumped hash %h was not retained at the request", reply.items[i]));
      info($sformatf("dump_rebuild: dump of group 0 holds theta %h and %0d hashes", reply.items[0], reply.items.size() - 1));
    end
  endtask

  // The 960th distinct hash with a union right behind it that lowers theta under all but a few
  // hashes, so the rebuild may find fewer than 513 below theta and keep it
  task automatic run_union_at_960();
    logic [63:0] keys[$];
    logic [63:0] last_keys[$];
    logic [63:0] none[$];
    int union_groups[2] = '{14, 20};

    info("union_at_960: groups 14 and 20 to 959 hashes");
    foreach (union_groups[i]) begin
      send_config(union_groups[i], CMD_CLEAR, 0);
      new_keys(REBUILD_COUNT - 1, keys);
      pending[union_groups[i]].items = keys;
    end
    send_turns(OP_UPDATE);
    wait_quiet("union_at_960 fill");

    info("union_at_960: the 960th hash, then at once a union theta of a sixteenth");
    foreach (union_groups[i]) begin
      new_keys(1, last_keys);
      if (i == 1)
        for (int k = 0; k < 3; k++)
          last_keys.push_front(keys[k]);
      push(item_packet(OP_UPDATE, union_groups[i], last_keys));
      send_union(union_groups[i], THETA_MAX >> 4, none);
    end
    foreach (union_groups[i]) begin
      send_config(union_groups[i], CMD_STATUS, 0);
      push(dump_packet(union_groups[i]));
    end
    wait_quiet("union_at_960");
  endtask

  // Lookups never count, and an update right behind a lookup of its own hash inserts it
  task automatic run_intersect_count();
    logic [63:0] keys[$];
    logic [63:0] lookups[$];
    logic [63:0] misses[$];
    logic [63:0] one[$];
    logic [63:0] h;
    int targets[$];
    int group;

    info("intersect_count: clear groups 0 and 1, 4, 7 and so on");
    for (int s = 0; s < SLICES; s++) begin
      send_config(3 * s, CMD_CLEAR, 0);
      send_config(3 * s + 1, CMD_CLEAR, 0);
    end
    wait_quiet("intersect_count clear");

    info("intersect_count: group 0 to 900 hashes, then one intersect of 500 matches and 60 misses");
    new_keys(900, keys);
    send_items(OP_UPDATE, 0, keys);
    wait_quiet("intersect_count fill");
    for (int i = 0; i < 500; i++)
      lookups.push_back(key_hash(0, keys[i]));
    while (misses.size() < 60) begin
      h = random64() >> 1;
      if (!groups[0].offered.exists(h[62:0]))
        misses.push_back(h);
    end
    foreach (misses[i])
      lookups.insert(8 * i + 3, misses[i]);
    push(item_packet(OP_INTERSECT, 0, lookups));
    send_config(0, CMD_STATUS, 0);
    note_rises();
    wait_quiet("intersect_count lookups");

    // Count 959 must not rebuild, the 960th distinct hash rebuilds once
    info("intersect_count: 59 new keys to 959, then one more to 960");
    send_updates(0, 59);
    send_config(0, CMD_STATUS, 0);
    wait_quiet("intersect_count 959");
    if (rises[0] != rises_noted[0])
      fail($sformatf("intersect_count: slice 0 rebuilt at %0d hashes", groups[0].offered.size()));
    send_updates(0, 1);
    targets = {0};
    check_rebuilt("intersect_count first", targets);

    // The rest of 124 new keys after the rebuild must not hang the slice
    info("intersect_count: 64 more new keys after the rebuild");
    send_updates(0, 64);
    send_config(0, CMD_STATUS, 0);
    push(dump_packet(0));
    wait_quiet("intersect_count after the rebuild");

    // Update of X right behind a lookup of X, in local group 1 of every slice
    info("intersect_count: updates right behind lookups of their own hashes");
    for (int s = 0; s < SLICES; s++) begin
      group = 3 * s + 1;
      new_keys(4, keys);
      lookups.delete();
      foreach (keys[i])
        lookups.push_back(key_hash(group, keys[i]));
      push(item_packet(OP_INTERSECT, group, lookups));
      push(item_packet(OP_UPDATE, group, keys));

      new_keys(1, keys);
      one = {key_hash(group, keys[0])};
      push(item_packet(OP_INTERSECT, group, one));
      push(item_packet(OP_UPDATE, group, keys));

      new_keys(1, keys);
      lookups.delete();
      for (int i = 0; i < 31; i++)
        lookups.push_back(random64() >> 1);
      lookups.push_back(key_hash(group, keys[0]));
      push(item_packet(OP_INTERSECT, group, lookups));
      for (int i = 0; i < 31; i++)
        keys.push_back(random64());
      push(item_packet(OP_UPDATE, group, keys));

      one = {random64() >> 1};
      push(item_packet(OP_INTERSECT, group, one));
      send_union(group, THETA_MAX, one);
      send_config(group, CMD_STATUS, 0);
      push(dump_packet(group));
    end
    wait_quiet("intersect_count behind lookups");
  endtask

  // Four slices answering one match per item, measured as the workload measures its rate
  task automatic run_intersect_rate();
    int rate_groups[4] = '{0, 3, 6, 9};
    logic [63:0] lookups[GROUPS][$];
    int rounds;
    int figure;

    if (!$value$plusargs("rate_rounds=%d", rounds))
      rounds = 100;
    info("intersect_rate: 64 hashes in each of groups 0, 3, 6, 9");
    foreach (rate_groups[i])
      send_updates(rate_groups[i], 64);
    wait_quiet("intersect_rate fill");
    foreach (rate_groups[i])
      known_hashes(rate_groups[i], 32, lookups[rate_groups[i]]);

    info($sformatf("intersect_rate: packets of 8 data flits, every item a match, %0d rounds measured", rounds));
    for (int p = 0; p < 24; p++)
      foreach (rate_groups[i])
        push(item_packet(OP_INTERSECT, rate_groups[i], lookups[rate_groups[i]]));
    repeat (400) @(posedge core_clk);
    push_mark(1);
    for (int p = 0; p < rounds; p++) begin
      foreach (rate_groups[i])
        push(item_packet(OP_INTERSECT, rate_groups[i], lookups[rate_groups[i]]));
      while (normal_packets.size() > 32)
        @(posedge noc_clk);
    end
    push_mark(2);
    for (int p = 0; p < 8; p++)
      foreach (rate_groups[i])
        push(item_packet(OP_INTERSECT, rate_groups[i], lookups[rate_groups[i]]));
    wait_sent();
    figure = rate(mark_items[2] - mark_items[1], marks[2] - marks[1]);
    info($sformatf("intersect_rate: window of %0d core cycles, %0d items", marks[2] - marks[1], mark_items[2] - mark_items[1]));
    wait_quiet("intersect_rate traffic");
    $display("FIGURE intersect_items_per_kcycle %0d", figure);
    if (figure < 3600)
      fail($sformatf("intersect_rate: %0d input items per 1000 core cycles, at least 3600 required", figure));
  endtask

  // Core reset of minimum length ending as the noc reset starts, or the mirror, offset by a few cycles
  task automatic overlap_resets(bit core_first, int offset);
    realtime release_time;
    realtime target;
    realtime first_edge;
    realtime second_edge;
    if (core_first) begin
      @(posedge core_clk);
      release_time = $realtime + (RESET_CYCLES + 1) * core_period;
      #0.05;
      core_reset_left = RESET_CYCLES;
      target = release_time + offset * NOC_PERIOD - NOC_PERIOD / 2.0;
    end else begin
      @(posedge noc_clk);
      release_time = $realtime + (RESET_CYCLES + 1) * NOC_PERIOD;
      #0.05;
      noc_reset_left = RESET_CYCLES;
      target = release_time + offset * core_period - core_period / 2.0;
    end
    fork
      begin
        #(target - $realtime);
        if (core_first) begin
          noc_reset_left = RESET_CYCLES;
          @(negedge noc_rst_n);
        end else begin
          core_reset_left = RESET_CYCLES;
          @(negedge core_rst_n);
        end
        second_edge = $realtime;
      end
      begin
        if (core_first)
          @(posedge core_rst_n);
        else
          @(posedge noc_rst_n);
        first_edge = $realtime;
      end
    join
    while (core_reset_left > 0 || core_release_next || noc_reset_left > 0 || noc_release_next || !core_rst_n || !noc_rst_n)
      @(posedge core_clk);
    hold_normal = 0;
    if (core_first)
      info($sformatf("reset_overlap: core reset ends at %0.2f ns, noc reset starts at %0.2f ns (%0.2f ns apart)",
                     first_edge, second_edge, second_edge - first_edge));
    else
      info($sformatf("reset_overlap: noc reset ends at %0.2f ns, core reset starts at %0.2f ns (%0.2f ns apart)",
                     first_edge, second_edge, second_edge - first_edge));
  endtask

  task automatic run_reset_overlap();
    int overlap_groups[4] = '{1, 6, 11, 20};
    logic [63:0] old_hashes[GROUPS][$];
    logic [63:0] keys[$];
    int first;
    int last;
    string label;

    if (!$value$plusargs("overlap_first=%d", first))
      first = -2;
    if (!$value$plusargs("overlap_last=%d", last))
      last = 2;

    // Move both FIFO pointers off zero; each trial's traffic moves them on for the next
    foreach (overlap_groups[i])
      send_updates(overlap_groups[i], 1 + random_below(15));
    foreach (overlap_groups[i])
      push(dump_packet(overlap_groups[i]));
    wait_quiet("reset_overlap start");

    for (int order = 0; order < 2; order++) begin
      for (int offset = first; offset <= last; offset++) begin
        label = $sformatf("reset_overlap %0s first, offset %0d", order == 0 ? "core" : "noc ", offset);
        foreach (overlap_groups[i]) begin
          old_hashes[overlap_groups[i]].delete();
          foreach (groups[overlap_groups[i]].offered[h])
            old_hashes[overlap_groups[i]].push_back({1'b0, h});
        end

        overlap_resets(order == 0, offset);
        wait_ready();

        // Exact traffic after both resets; a stale record shows as a hash from before them
        foreach (overlap_groups[i]) begin
          new_keys(5 + random_below(20), keys);
          send_items(OP_UPDATE, overlap_groups[i], keys);
          send_items(OP_INTERSECT, overlap_groups[i], old_hashes[overlap_groups[i]]);
          if (random_below(2) == 0)
            send_config(overlap_groups[i], CMD_STATUS, 0);
          push(dump_packet(overlap_groups[i]));
        end
        wait_quiet({label, " after"});
      end
    end
  endtask

  // Stop egress credits once the link is between packets, or inside one
  task automatic hold_egress(bit packet_open);
    int waited;
    tx_hold = 1;
    tx_grants = 0;
    waited = 0;
    while (block_credits > 0 || tx_credit || link_open != packet_open) begin
      @(posedge noc_clk);
      waited++;
      if (block_credits == 0 && !tx_credit && tx_grants == 0 && link_open != packet_open)
        tx_grants = 1;
      if (waited > 4000) begin
        fail("hold_egress: the link never stopped where the run needs it");
        finish_run();
      end
    end
    repeat (8) @(posedge noc_clk);
    if (link_open != packet_open || block_credits != 0)
      fail("hold_egress: the link moved after its credits were held");
  endtask

  // Dumps of 512 hashes in groups 2 and 5, under way on the egress link
  task automatic start_long_dumps(int data_flits);
    int target;
    bit done;
    send_updates(2, KEEP);
    send_updates(5, KEEP);
    wait_quiet("long dumps fill");
    push(dump_packet(2));
    push(dump_packet(5));
    target = dump_data_flits + data_flits;
    done = 0;
    fork
      begin
        while (dump_data_flits < target)
          @(posedge noc_clk);
        done = 1;
      end
      wait_noc("long dumps start", 20000, done);
    join
  endtask

  // A noc reset in the middle of dumps; each slice must drop its reply to its next first packet
  task automatic run_reply_noc_reset();
    int cuts[3] = '{3, 10, 25};
    Reply reply;
    foreach (cuts[c]) begin
      info($sformatf("reply_noc_reset: noc reset after %0d dump data flits, then new dumps", cuts[c]));
      send_config(2, CMD_CLEAR, 0);
      send_config(5, CMD_CLEAR, 0);
      start_long_dumps(cuts[c]);
      if (c == 1)
        while (!link_open)
          @(posedge noc_clk);
      noc_reset(RESET_CYCLES, null);
      watched.delete();
      watch[2] = 1;
      watch[5] = 1;
      push(dump_packet(2));
      push(dump_packet(5));
      wait_quiet($sformatf("reply_noc_reset cut %0d", cuts[c]));
      watch[2] = 0;
      watch[5] = 0;
      for (int g = 2; g <= 5; g += 3) begin
        reply = watched_reply(KIND_DUMP, g);
        if (reply == null)
          fail($sformatf("reply_noc_reset: no complete dump of group %0d after the reset", g));
        else if (reply.items.size() != KEEP + 1)
          fail($sformatf("reply_noc_reset: dump of group %0d after the reset holds %0d items, expected %0d", g, reply.items.size(), KEEP + 1));
        if (watched_reply(KIND_DUMP, g, 1) != null)
          fail($sformatf("reply_noc_reset: more than one complete dump of group %0d", g));
      end
    end
    info($sformatf("reply_noc_reset: %0d replies dropped at the resets", replies_dropped));
  endtask

  // A core reset between two packets of a reply, and inside one; each open reply gets an aborted end.
  // Credits come back after the reset, or during it, which the abort flit of an open packet needs.
  task automatic run_reply_core_reset();
    int ends_before;
    int aborts_before;
    string label;
    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: label = "between packets, credits after the reset";
        1: label = "inside a packet, credits during the reset";
        default: label = "inside a packet, credits after the reset";
      endcase
      info({"reply_core_reset: core reset ", label});
      start_long_dumps(12);
      hold_egress(variant != 0);
      ends_before = aborted_ends;
      aborts_before = aborts_seen;
      fork
        core_reset_now(RESET_CYCLES);
        if (variant == 1) begin
          repeat (RESET_CYCLES / 2) @(posedge core_clk);
          tx_hold = 0;
        end
      join
      tx_hold = 0;
      wait_ready();
      push(dump_packet(2));
      push(dump_packet(5));
      wait_quiet({"reply_core_reset ", label});
      info($sformatf("reply_core_reset: %0d aborted ends, %0d abort flits", aborted_ends - ends_before, aborts_seen - aborts_before));

      // Check the abort flit of the held packet, and the aborted end of its reply
      if (aborts_seen - aborts_before != (variant != 0))
        fail($sformatf("reply_core_reset %s: %0d abort flits, expected %0d", label, aborts_seen - aborts_before, variant != 0));
      if (aborted_ends == ends_before)
        fail($sformatf("reply_core_reset %s: no aborted end", label));
    end
  endtask

  // Wait until no ingress credit has come for a while with flits waiting, so the FIFO is full and
  // nothing leaves it; no credit for 24 cycles means no pop for at least the credit loop
  task automatic wait_fifo_frozen();
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 24) begin
      @(posedge noc_clk);
      waited++;
      quiet_cycles = (router_credits == 0 && rx_credit !== 1'b1 && link_busy()) ? quiet_cycles + 1 : 0;
      if (waited > 4000) begin
        fail("the ingress FIFO never stopped behind the rebuild");
        finish_run();
      end
    end
  endtask

  // A noc reset while the ingress FIFO holds 16 records behind a slice that cannot take them
  task automatic run_credit_fifo();
    logic [63:0] keys[$];
    logic [63:0] chunk[$];
    logic [63:0] more[$];
    int targets[$];
    int waited;

    for (int g = 0; g < 3; g++)
      send_config(g, CMD_CLEAR, 0);
    wait_quiet("credit_fifo clear");

    info("credit_fifo: group 0 to a rebuild, its survivor queue, record buffer and the ingress FIFO filled behind it");
    note_rises();
    new_keys(REBUILD_COUNT, keys);
    send_items(OP_UPDATE, 0, keys);

    // Repeat its own keys so the set stays exact, then distinct keys to groups 1 and 2
    for (int i = 0; i < 96; i += 32) begin
      chunk = keys[i:i + 31];
      send_items(OP_UPDATE, 0, chunk);
    end
    for (int p = 0; p < 32; p++) begin
      new_keys(4, more);
      push(item_packet(OP_UPDATE, 1 + p % 2, more));
    end
    waited = 0;
    while (stat_rebuild[0] !== 1'b1 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_fifo_frozen();
    if (stat_rebuild[0] !== 1'b1)
      fail("credit_fifo: the rebuild ended before the ingress FIFO filled");

    // The slice takes no record until its rebuild ends, so all 16 stay
    fifo_held = ROUTER_CREDITS;
    info("credit_fifo: noc reset with 16 records in the ingress FIFO");
    noc_reset(RESET_CYCLES, null);
    while (stat_rebuild[0] === 1'b1)
      @(posedge noc_clk);
    fifo_held = 0;
    info($sformatf("credit_fifo: rebuild ended, router holds %0d credits", router_credits));
    targets = {0};
    check_rebuilt("credit_fifo", targets);
    for (int g = 1; g <= 2; g++) begin
      send_config(g, CMD_STATUS, 0);
      push(dump_packet(g));
    end
    wait_quiet("credit_fifo readback");
  endtask

  // ---------------------------------------------------------------------------
  // Review cases: probe wait queue, reply overlap, lookup behind an insert

  localparam logic [63:0] LOW_BOUND = 64'h0000_0100_0000_0000;
  localparam logic [63:0] HIGH_BOUND = 64'h4000_0000_0000_0000;
  localparam logic [63:0] CHAIN_MASK = 64'h7_ffff;
  localparam int REBUILD_GOAL = 1100;

  // Distinct hashes in [low, high) that the group does not hold, with the bits of mask taken from pattern
  function automatic void fresh_hashes(int group, int count, logic [63:0] low, logic [63:0] high,
                                       logic [63:0] mask, logic [63:0] pattern, ref logic [63:0] hashes[$]);
    logic [63:0] h;
    bit taken[logic [63:0]];
    hashes.delete();
    while (hashes.size() < count) begin
      h = low + (random64() >> 1) % (high - low);
      h = (h & ~mask) | (pattern & mask);
      if (h >= low && h < high && !groups[group].offered.exists(h[62:0]) && !taken.exists(h)) begin
        taken[h] = 1;
        hashes.push_back(h);
      end
    end
  endfunction

  // Retain hashes by unions whose theta item is the maximum, so no rebuild starts
  function automatic void retain(int group, logic [63:0] hashes[$]);
    logic [63:0] chunk[$];
    for (int i = 0; i < hashes.size(); i += 31) begin
      chunk = hashes[i:((i + 30 < hashes.size()) ? i + 30 : hashes.size() - 1)];
      send_union(group, THETA_MAX, chunk);
    end
  endfunction

  function automatic void clear_groups(int targets[$]);
    foreach (targets[i])
      send_config(targets[i], CMD_CLEAR, 0);
  endfunction

  // A reply must hold the given theta and exactly the given multiset of hashes
  function automatic void check_exact(string label, Reply reply, logic [63:0] theta, logic [63:0] hashes[$]);
    int want[logic [63:0]];
    int got[logic [63:0]];
    if (reply == null) begin
      fail({label, ": no complete reply"});
      return;
    end
    if (reply.items.size() == 0 || reply.items[0] != theta)
      fail($sformatf("%s: theta %h, expected %h", label, reply.items.size() > 0 ? reply.items[0] : ALL_ONES, theta));
    if (reply.items.size() != hashes.size() + 1)
      fail($sformatf("%s: %0d items with theta, expected %0d", label, reply.items.size(), hashes.size() + 1));
    foreach (hashes[i])
      want[hashes[i]] = want.exists(hashes[i]) ? want[hashes[i]] + 1 : 1;
    for (int i = 1; i < reply.items.size(); i++)
      got[reply.items[i]] = got.exists(reply.items[i]) ? got[reply.items[i]] + 1 : 1;
    foreach (want[h])
      if (!got.exists(h) || got[h] != want[h])
        fail($sformatf("%s: %h returned %0d times, expected %0d", label, h, got.exists(h) ? got[h] : 0, want[h]));
    foreach (got[h])
      if (!want.exists(h))
        fail($sformatf("%s: %h returned, not expected", label, h));
    info($sformatf("%s: %0d items, theta %h", label, reply.items.size(), reply.items.size() > 0 ? reply.items[0] : ALL_ONES));
  endfunction

  // A dump must hold every given hash
  function automatic void check_holds(string label, Reply reply, logic [63:0] hashes[$]);
    bit seen[logic [63:0]];
    if (reply == null) begin
      fail({label, ": no complete dump"});
      return;
    end
    for (int i = 1; i < reply.items.size(); i++)
      seen[reply.items[i]] = 1;
    foreach (hashes[i])
      if (!seen.exists(hashes[i]))
        fail($sformatf("%s: %h is missing from the dump of %0d hashes", label, hashes[i], reply.items.size() - 1));
  endfunction

  // The status count must equal the hashes that the dump returned
  function automatic void check_count(string label, Reply status, Reply dump);
    if (status == null || dump == null) begin
      fail({label, ": status or dump reply missing"});
      return;
    end
    if (int'(status.items[1][10:0]) != dump.items.size() - 1)
      fail($sformatf("%s: status count %0d, the dump holds %0d hashes", label, status.items[1][10:0], dump.items.size() - 1));
    else
      info($sformatf("%s: count %0d equals the dump", label, status.items[1][10:0]));
  endfunction

  // Hold the egress link in the middle of a dump of group 23, so that no credit reaches the block
  task automatic stall_egress();
    push(dump_packet(23));
    hold_egress(1);
  endtask

  task automatic wait_rise(string label, int slice, int limit);
    int waited;
    waited = 0;
    while (rises[slice] == rises_noted[slice]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: slice %0d started no rebuild in %0d cycles", label, slice, limit));
        return;
      end
    end
  endtask

  // Wait until the core side is idle and every reply is in, within a bound
  task automatic wait_idle_within(string label, int limit);
    int waited;
    int stable;
    waited = 0;
    stable = 0;
    while (stable < 16) begin
      @(posedge core_clk);
      waited++;
      stable = (stat_busy === 1'b0 && !link_busy() && mandatory_pending() == 0) ? stable + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("%s: stat_busy %b and %0d replies outstanding after %0d core cycles", label, stat_busy, mandatory_pending(), limit));
        return;
      end
    end
    info($sformatf("%s: idle after %0d core cycles", label, waited - 16));
  endtask

  // Queue 1 and 5: a rebuild at 960 with the newest, smallest hashes still probing, looked up at once
  task automatic review_late_cancel(bit more_behind);
    logic [63:0] chain;
    logic [63:0] base[$];
    logic [63:0] chained[$];
    logic [63:0] newest[$];
    logic [63:0] extra[$];
    logic [63:0] expected[$];
    string label;
    label = more_behind ? "review queue 5" : "review queue 1";

    info($sformatf("%s: group 0 to 952 hashes, 64 of them on one probe sequence", label));
    clear_groups({0});
    wait_quiet({label, " clear"});
    chain = random64() & CHAIN_MASK;
    fresh_hashes(0, 888, LOW_BOUND, HIGH_BOUND, 0, 0, base);
    fresh_hashes(0, 64, LOW_BOUND, HIGH_BOUND, CHAIN_MASK, chain, chained);
    foreach (chained[i])
      base.push_back(chained[i]);
    retain(0, base);
    wait_quiet({label, " fill"});

    info($sformatf("%s: 8 new smallest hashes on that sequence, then at once an intersect of them%s", label,
                   more_behind ? " and 64 more new hashes" : ""));
    fresh_hashes(0, 8, 64'h1, LOW_BOUND, CHAIN_MASK, chain, newest);
    watched.delete();
    watch[0] = 1;
    note_rises();
    send_union(0, THETA_MAX, newest);
    push(item_packet(OP_INTERSECT, 0, newest));
    if (more_behind) begin
      fresh_hashes(0, 64, 64'h1, LOW_BOUND, 0, 0, extra);
      foreach (extra[i])
        if (extra[i] inside {newest})
          extra[i] = extra[i] ^ 64'h100_0000;
      send_union(0, THETA_MAX, extra);
    end
    wait_sent();
    wait_idle_within(label, 5000);
    send_config(0, CMD_STATUS, 0);
    push(dump_packet(0));
    wait_quiet(label);
    watch[0] = 0;
    if (rises[0] == rises_noted[0])
      fail($sformatf("%s: no rebuild at 960 hashes", label));

    check_exact({label, " intersect"}, watched_reply(KIND_INTERSECT, 0), watched_reply(KIND_INTERSECT, 0) != null ?
                watched_reply(KIND_INTERSECT, 0).items[0] : THETA_MAX, newest);
    expected = newest;
    foreach (extra[i])
      expected.push_back(extra[i]);
    check_holds({label, " dump"}, watched_reply(KIND_DUMP, 0), expected);
    check_count(label, watched_reply(KIND_STATUS, 0), watched_reply(KIND_DUMP, 0));
  endtask

  // Queue 2: a move with long inserts while lookups of another group of the slice arrive
  task automatic review_move_credits();
    logic [63:0] chain;
    logic [63:0] hits[$];
    logic [63:0] fill[$];
    logic [63:0] chained[$];
    logic [63:0] last[$];
    string label;

    info("review queue 2: group 1 holds 32 hashes");
    clear_groups({0, 1});
    fresh_hashes(1, 32, LOW_BOUND, HIGH_BOUND, 0, 0, hits);
    retain(1, hits);
    wait_quiet("review queue 2 fill");

    for (int delay = 360; delay <= 460; delay += 10) begin
      label = $sformatf("review queue 2, intersect %0d cycles after the rise", delay);
      clear_groups({0});
      wait_quiet({label, " clear"});
      chain = random64() & CHAIN_MASK;
      fresh_hashes(0, 16, 64'h1, LOW_BOUND, CHAIN_MASK, chain, chained);
      fresh_hashes(0, REBUILD_COUNT - 17, LOW_BOUND, HIGH_BOUND, 0, 0, fill);
      foreach (chained[i])
        fill.push_back(chained[i]);
      retain(0, fill);
      wait_quiet({label, " fill"});
      fresh_hashes(0, 1, LOW_BOUND, HIGH_BOUND, 0, 0, last);
      note_rises();
      send_union(0, THETA_MAX, last);
      wait_rise(label, 0, 4000);
      repeat (delay) @(posedge core_clk);
      watched.delete();
      watch[1] = 1;
      push(item_packet(OP_INTERSECT, 1, hits));
      push(item_packet(OP_INTERSECT, 1, hits));
      wait_quiet(label);
      watch[1] = 0;
      check_exact({label, ", first reply"}, watched_reply(KIND_INTERSECT, 1, 0), THETA_MAX, hits);
      check_exact({label, ", second reply"}, watched_reply(KIND_INTERSECT, 1, 1), THETA_MAX, hits);
    end
  endtask

  // Queue 3: rebuild time with intersect traffic to another group of the slice
  task automatic review_rebuild_traffic();
    logic [63:0] keys[$];
    logic [63:0] held[$];
    logic [63:0] misses[$];
    logic [63:0] hits[$];
    string label;

    info("review queue 3: group 1 to 940 hashes");
    clear_groups({0, 1});
    fresh_hashes(1, 940, LOW_BOUND, HIGH_BOUND, 0, 0, held);
    retain(1, held);
    wait_quiet("review queue 3 fill");

    for (int variant = 0; variant < 2; variant++) begin
      label = variant == 0 ? "review queue 3, 256 flits of misses" : "review queue 3, 8-flit packets of hits";
      clear_groups({0});
      new_keys(REBUILD_COUNT - 1, keys);
      send_items(OP_UPDATE, 0, keys);
      wait_quiet({label, " fill"});
      note_rises();
      send_updates(0, 1);
      wait_rise(label, 0, 4000);
      if (variant == 0) begin
        fresh_hashes(1, 1024, LOW_BOUND, HIGH_BOUND, 0, 0, misses);
        push(item_packet(OP_INTERSECT, 1, misses));
      end else begin
        hits = held[0:31];
        repeat (16)
          push(item_packet(OP_INTERSECT, 1, hits));
      end
      wait_quiet(label);
      info($sformatf("%s: stat_rebuild high for %0d core cycles", label, last_rebuild_high[0]));
      if (last_rebuild_high[0] > REBUILD_GOAL)
        fail($sformatf("%s: rebuild took %0d core cycles, at most %0d allowed", label, last_rebuild_high[0], REBUILD_GOAL));
    end
  endtask

  // Queue 6: a clear right behind queued lookups, then a core reset with lookups waiting
  task automatic review_queue_clear_reset();
    logic [63:0] loaded[$];
    logic [63:0] misses[$];
    logic [63:0] hits[$];
    logic [63:0] probe[$];

    info("review queue 6: group 11 to 900 hashes, group 10 to 32");
    clear_groups({10, 11});
    fresh_hashes(11, 900, LOW_BOUND, HIGH_BOUND, 0, 0, loaded);
    retain(11, loaded);
    fresh_hashes(10, 32, LOW_BOUND, HIGH_BOUND, 0, 0, hits);
    retain(10, hits);
    wait_quiet("review queue 6 fill");

    info("review queue 6: misses of group 11, hits of group 10, then at once a clear of group 10");
    fresh_hashes(11, 32, LOW_BOUND, HIGH_BOUND, 0, 0, misses);
    watched.delete();
    watch[10] = 1;
    push(item_packet(OP_INTERSECT, 11, misses));
    push(item_packet(OP_INTERSECT, 10, hits));
    send_config(10, CMD_CLEAR, 0);
    push(item_packet(OP_INTERSECT, 10, hits));
    wait_quiet("review queue 6 clear");
    check_exact("review queue 6, hits before the clear", watched_reply(KIND_INTERSECT, 10, 0), THETA_MAX, hits);
    check_exact("review queue 6, lookups after the clear", watched_reply(KIND_INTERSECT, 10, 1), THETA_MAX, probe);

    info("review queue 6: core reset of 32 cycles while the lookups wait, then 4 lookups in group 10");
    retain(10, hits);
    wait_quiet("review queue 6 refill");
    for (int i = 0; i < 8; i++) begin
      push(item_packet(OP_INTERSECT, 11, misses));
      push(item_packet(OP_INTERSECT, 10, hits));
    end
    wait (flits_accepted > 0 && normal_packets.size() < 12);
    repeat (40) @(posedge core_clk);
    core_reset_now(RESET_CYCLES);
    wait_ready();
    wait_quiet("review queue 6 reset");
    watched.delete();
    probe = hits[0:3];
    push(item_packet(OP_INTERSECT, 10, probe));
    wait_quiet("review queue 6 after the reset");
    probe.delete();
    check_exact("review queue 6, lookups after the reset", watched_reply(KIND_INTERSECT, 10, 0), THETA_MAX, probe);
    watch[10] = 0;
  endtask

  // Lookups right behind inserts of the same hashes in the same group
  task automatic review_lookup_behind_insert();
    logic [63:0] loaded[$];
    logic [63:0] keys[$];
    logic [63:0] hashes[$];
    logic [63:0] backwards[$];
    logic [63:0] busy_keys[$];

    info("review lookup behind insert: group 6 to 800 hashes for long inserts beside group 7");
    clear_groups({6, 7});
    fresh_hashes(6, 800, LOW_BOUND, HIGH_BOUND, 0, 0, loaded);
    retain(6, loaded);
    wait_quiet("review lookup behind insert fill");

    watched.delete();
    watch[7] = 1;
    for (int round = 0; round < 16; round++) begin
      new_keys(8, busy_keys);
      new_keys(32, keys);
      backwards.delete();
      foreach (keys[i])
        backwards.push_front(key_hash(7, keys[i]));
      push(item_packet(OP_UPDATE, 6, busy_keys));
      if (round % 2 == 0) begin
        push(item_packet(OP_UPDATE, 7, keys));
      end else begin
        hashes = backwards;
        send_union(7, THETA_MAX, hashes);
      end
      push(item_packet(OP_INTERSECT, 7, backwards));
      wait_sent();
      wait_quiet($sformatf("review lookup behind insert, round %0d", round));
      check_exact($sformatf("review lookup behind insert, round %0d", round), watched_reply(KIND_INTERSECT, 7, round),
                  THETA_MAX, backwards);
    end
    watch[7] = 0;
  endtask

  // The core reset of the last case clears every group
  task automatic run_review_queue();
    review_late_cancel(0);
    review_late_cancel(1);
    review_lookup_behind_insert();
    review_queue_clear_reset();
  endtask

  task automatic run_review_rebuild();
    review_rebuild_traffic();
    review_move_credits();
  endtask

  // Overlap 1: a union to group 4 behind an overlapped intersect, with the egress held
  task automatic review_union_behind_overlap();
    logic [63:0] kept[$];
    logic [63:0] lookups[$];
    logic [63:0] miss[$];
    logic [63:0] low[$];
    logic [63:0] none[$];
    logic [63:0] union_theta;
    Reply status;

    info("review overlap 1: 70 hashes in group 3, intersects of groups 3 and 4 and a union to group 4 with the egress held");
    clear_groups({3, 4});
    fresh_hashes(3, 70, LOW_BOUND, HIGH_BOUND, 0, 0, kept);
    retain(3, kept);
    wait_quiet("review overlap 1 fill");
    union_theta = 64'h0000_1000_0000_0000;
    lookups = kept[0:59];
    fresh_hashes(4, 1, LOW_BOUND, HIGH_BOUND, 0, 0, miss);
    fresh_hashes(4, 1, 64'h1, union_theta, 0, 0, low);

    watched.delete();
    watch[3] = 1;
    watch[4] = 1;
    stall_egress();
    push(item_packet(OP_INTERSECT, 3, lookups));
    push(item_packet(OP_INTERSECT, 4, miss));
    send_union(4, union_theta, low);
    wait_sent();
    repeat (300) @(posedge noc_clk);
    tx_hold = 0;
    send_config(4, CMD_STATUS, 0);
    wait_quiet("review overlap 1");
    watch[3] = 0;
    watch[4] = 0;
    check_exact("review overlap 1, reply M", watched_reply(KIND_INTERSECT, 3), THETA_MAX, lookups);
    check_exact("review overlap 1, reply N", watched_reply(KIND_INTERSECT, 4), THETA_MAX, none);
    status = watched_reply(KIND_STATUS, 4);
    if (status == null)
      fail("review overlap 1: no status reply of group 4");
    else if (status.items[0] != union_theta)
      fail($sformatf("review overlap 1: status theta %h, expected the union theta %h", status.items[0], union_theta));
  endtask

  // Overlap 2: two overlapped intersects with disjoint hashes through the wait queue
  task automatic review_queue_epoch();
    logic [63:0] first[$];
    logic [63:0] second[$];

    info("review overlap 2: 32 hashes in group 3, 16 in group 4, both looked up with the egress held");
    clear_groups({3, 4});
    fresh_hashes(3, 32, LOW_BOUND, HIGH_BOUND, 0, 0, first);
    fresh_hashes(4, 16, LOW_BOUND, HIGH_BOUND, 0, 0, second);
    retain(3, first);
    retain(4, second);
    wait_quiet("review overlap 2 fill");

    watched.delete();
    watch[3] = 1;
    watch[4] = 1;
    stall_egress();
    push(item_packet(OP_INTERSECT, 3, first));
    push(item_packet(OP_INTERSECT, 4, second));
    wait_sent();
    repeat (200) @(posedge noc_clk);
    tx_hold = 0;
    wait_quiet("review overlap 2");
    watch[3] = 0;
    watch[4] = 0;
    check_exact("review overlap 2, reply N", watched_reply(KIND_INTERSECT, 3), THETA_MAX, first);
    check_exact("review overlap 2, reply N+1", watched_reply(KIND_INTERSECT, 4), THETA_MAX, second);
  endtask

  // Overlap 3: an intersect cut by a noc reset after each of its first three data flits
  task automatic review_cut_intersect();
    logic [63:0] kept[$];
    logic [63:0] others[$];
    logic [63:0] items[$];
    logic [63:0] probe[$];
    logic [63:0] four[$];
    longint start;
    bit done;

    info("review overlap 3: 8 hashes in group 3, 2 in group 4");
    clear_groups({3, 4});
    fresh_hashes(3, 8, LOW_BOUND, HIGH_BOUND, 0, 0, kept);
    fresh_hashes(4, 2, LOW_BOUND, HIGH_BOUND, 0, 0, probe);
    retain(3, kept);
    retain(4, probe);
    wait_quiet("review overlap 3 fill");
    fresh_hashes(3, 8, LOW_BOUND, HIGH_BOUND, 0, 0, others);
    for (int i = 0; i < 8; i++) begin
      items.push_back(kept[i]);
      items.push_back(others[i]);
    end
    four = {probe[0], others[0], probe[1], others[1]};

    for (int cut = 1; cut <= 3; cut++) begin
      info($sformatf("review overlap 3: intersect of 4 data flits to group 3, noc reset after data flit %0d", cut));
      wait_sent();
      start = flits_accepted;
      push(item_packet(OP_INTERSECT, 3, items));
      while (flits_accepted < start + 1 + cut)
        @(posedge noc_clk);
      noc_reset(RESET_CYCLES, null);
      watched.delete();
      watch[3] = 1;
      watch[4] = 1;
      push(item_packet(OP_INTERSECT, 4, four));
      push(dump_packet(3));
      wait_idle_within($sformatf("review overlap 3, cut after flit %0d", cut), 2000);
      wait_quiet($sformatf("review overlap 3, cut after flit %0d", cut));
      watch[3] = 0;
      watch[4] = 0;
      check_exact($sformatf("review overlap 3, cut after flit %0d, group 4 reply", cut), watched_reply(KIND_INTERSECT, 4),
                  THETA_MAX, probe);
      check_exact($sformatf("review overlap 3, cut after flit %0d, dump", cut), watched_reply(KIND_DUMP, 3), THETA_MAX, kept);
    end
  endtask

  // Overlap 4: the theta of reply N+1 against the reread phase of its waiting lookups
  task automatic review_theta_cycle();
    logic [63:0] first[$];
    logic [63:0] second[$];
    string label;

    info("review overlap 4: 8 hashes in group 3, 4 in group 4");
    clear_groups({3, 4});
    fresh_hashes(3, 8, LOW_BOUND, HIGH_BOUND, 0, 0, first);
    fresh_hashes(4, 4, LOW_BOUND, HIGH_BOUND, 0, 0, second);
    retain(3, first);
    retain(4, second);
    wait_quiet("review overlap 4 fill");

    for (int delay = 0; delay < 8; delay++) begin
      label = $sformatf("review overlap 4, release %0d cycles later", delay);
      watched.delete();
      watch[3] = 1;
      watch[4] = 1;
      stall_egress();
      push(item_packet(OP_INTERSECT, 3, first));
      push(item_packet(OP_INTERSECT, 4, second));
      wait_sent();
      repeat (100 + delay) @(posedge noc_clk);
      tx_hold = 0;
      wait_quiet(label);
      watch[3] = 0;
      watch[4] = 0;
      check_exact({label, ", reply N"}, watched_reply(KIND_INTERSECT, 3), THETA_MAX, first);
      check_exact({label, ", reply N+1"}, watched_reply(KIND_INTERSECT, 4), THETA_MAX, second);
    end
  endtask

  // Overlap 5: lookups of the next reply reading bank 0 beside the last lookup of the open one
  function automatic bit bank_zero_word(logic [63:0] h, ref bit words[int]);
    logic [4:0] reversed;
    logic [9:0] slot;
    reversed = {h[0], h[1], h[2], h[3], h[4]};
    slot = {h[9:5] ^ reversed, h[4:0]};
    if (slot[1:0] != 0 || words.exists(int'(slot[9:3])))
      return 0;
    words[int'(slot[9:3])] = 1;
    return 1;
  endfunction

  function automatic void bank_zero_hashes(int group, int count, ref logic [63:0] hashes[$]);
    logic [63:0] h;
    bit words[int];
    hashes.delete();
    while (hashes.size() < count) begin
      h = LOW_BOUND + (random64() >> 1) % (HIGH_BOUND - LOW_BOUND);
      if (!groups[group].offered.exists(h[62:0]) && bank_zero_word(h, words))
        hashes.push_back(h);
    end
  endfunction

  task automatic review_bank_starve();
    logic [63:0] kept[$];
    logic [63:0] first[$];
    logic [63:0] second[$];
    longint released;
    int waited;
    bit granting;
    string label;

    info("review overlap 5: 70 hashes of group 3 in distinct words of bank 0");
    clear_groups({3});
    bank_zero_hashes(3, 70, kept);
    retain(3, kept);
    wait_quiet("review overlap 5 fill");
    second = kept[63:69];

    for (int count = 56; count <= 63; count++) begin
      label = $sformatf("review overlap 5, reply N of %0d lookups", count);
      first = kept[0:count - 1];
      watched.delete();
      watch[3] = 1;
      stall_egress();
      push(item_packet(OP_INTERSECT, 3, first));
      push(item_packet(OP_INTERSECT, 3, second));
      wait_sent();
      repeat (100) @(posedge noc_clk);

      // Return one credit every two noc cycles until both replies are in
      granting = 1;
      released = core_cycle;
      fork
        while (granting) begin
          tx_grants++;
          repeat (2) @(posedge noc_clk);
        end
        begin
          waited = 0;
          while (watched_reply(KIND_INTERSECT, 3, 0) == null && waited <= 400) begin
            @(posedge core_clk);
            waited++;
          end
          if (waited > 400)
            fail($sformatf("%s: no end of reply N within 400 core cycles of the first credit", label));
          else
            info($sformatf("%s: end of reply N %0d core cycles after the first credit", label, waited));
          while (watched_reply(KIND_INTERSECT, 3, 1) == null && waited <= 4000) begin
            @(posedge core_clk);
            waited++;
          end
          granting = 0;
        end
      join
      tx_hold = 0;
      wait_quiet(label);
      watch[3] = 0;
      check_exact({label, ", reply N"}, watched_reply(KIND_INTERSECT, 3, 0), THETA_MAX, first);
      check_exact({label, ", reply N+1"}, watched_reply(KIND_INTERSECT, 3, 1), THETA_MAX, second);
    end
  endtask

  // Overlap 8 and 9: one-item intersects back to back, and repeated lookups across two replies
  task automatic review_short_replies();
    logic [63:0] a[$];
    logic [63:0] b[$];
    logic [63:0] g[$];
    logic [63:0] h[$];
    logic [63:0] twice[$];
    logic [63:0] both[$];
    logic [63:0] gh[$];

    info("review overlap 8: 50 pairs of one-item intersects to groups 3 and 4, twice");
    clear_groups({3, 4});
    fresh_hashes(3, 1, LOW_BOUND, HIGH_BOUND, 0, 0, a);
    fresh_hashes(4, 1, LOW_BOUND, HIGH_BOUND, 0, 0, b);
    retain(3, a);
    retain(4, b);
    wait_quiet("review overlap 8 fill");
    for (int pass = 0; pass < 2; pass++) begin
      tx_stall = pass == 1;
      watched.delete();
      watch[3] = 1;
      watch[4] = 1;
      for (int i = 0; i < 50; i++) begin
        push(item_packet(OP_INTERSECT, 3, a));
        push(item_packet(OP_INTERSECT, 4, b));
      end
      wait_quiet("review overlap 8");
      for (int i = 0; i < 50; i++) begin
        check_exact($sformatf("review overlap 8 pass %0d, group 3 reply %0d", pass, i), watched_reply(KIND_INTERSECT, 3, i), THETA_MAX, a);
        check_exact($sformatf("review overlap 8 pass %0d, group 4 reply %0d", pass, i), watched_reply(KIND_INTERSECT, 4, i), THETA_MAX, b);
      end
    end
    tx_stall = 0;
    watch[4] = 0;

    info("review overlap 9: G retained, H not, then [G, G, H, H], [G] and [G, H] back to back");
    clear_groups({3});
    fresh_hashes(3, 1, LOW_BOUND, HIGH_BOUND, 0, 0, g);
    fresh_hashes(3, 1, LOW_BOUND, HIGH_BOUND, 0, 0, h);
    retain(3, g);
    wait_quiet("review overlap 9 fill");
    watched.delete();
    twice = {g[0], g[0], h[0], h[0]};
    both = {g[0], g[0]};
    gh = {g[0], h[0]};
    push(item_packet(OP_INTERSECT, 3, twice));
    push(item_packet(OP_INTERSECT, 3, g));
    push(item_packet(OP_INTERSECT, 3, gh));
    wait_quiet("review overlap 9");
    watch[3] = 0;
    check_exact("review overlap 9, [G, G, H, H]", watched_reply(KIND_INTERSECT, 3, 0), THETA_MAX, both);
    check_exact("review overlap 9, [G]", watched_reply(KIND_INTERSECT, 3, 1), THETA_MAX, g);
    check_exact("review overlap 9, [G, H]", watched_reply(KIND_INTERSECT, 3, 2), THETA_MAX, g);
  endtask

  // Overlap 7: random traffic on slice 1 with the egress credits withheld at random
  task automatic review_random_mix(int packets);
    logic [63:0] items[$];
    logic [63:0] known[$];
    logic [63:0] keys[$];
    int group;
    int choice;
    int size;
    bit mixing;

    info($sformatf("review overlap 7: %0d random packets to groups 3 to 5, egress credits withheld at random", packets));
    clear_groups({3, 4, 5});
    wait_quiet("review overlap 7 clear");
    mixing = 1;
    fork
      while (mixing) begin
        repeat (random_below(300)) @(posedge noc_clk);
        tx_hold = 1;
        tx_grants = 0;
        repeat (random_below(300)) @(posedge noc_clk);
        tx_hold = 0;
      end
      begin
        for (int p = 0; p < packets; p++) begin
          group = 3 + random_below(3);
          choice = random_below(100);
          if (groups[group].offered.size() > 700) begin
            send_config(group, CMD_CLEAR, 0);
          end else if (choice < 45) begin
            size = 1 + random_below(40);
            known_hashes(group, size, known);
            items.delete();
            for (int i = 0; i < size; i++)
              items.push_back((known.size() > 0 && random_below(3) != 0) ? known[random_below(known.size())] : random64() >> 1);
            push(item_packet(OP_INTERSECT, group, items));
          end else if (choice < 65) begin
            new_keys(1 + random_below(32), keys);
            push(item_packet(OP_UPDATE, group, keys));
          end else if (choice < 75) begin
            fresh_hashes(group, 1 + random_below(30), LOW_BOUND, HIGH_BOUND, 0, 0, items);
            send_union(group, THETA_MAX, items);
          end else if (choice < 85) begin
            send_config(group, CMD_STATUS, 0);
          end else if (choice < 95) begin
            push(dump_packet(group));
          end else begin
            send_config(group, CMD_CLEAR, 0);
          end
          while (normal_packets.size() > 8)
            @(posedge noc_clk);
        end
        wait_sent();
        mixing = 0;
      end
    join
    tx_hold = 0;
    wait_quiet("review overlap 7");
  endtask

  task automatic run_review_overlap();
    info("review: group 23 to 100 hashes, whose dump holds the egress link");
    clear_groups({23});
    send_updates(23, 100);
    wait_quiet("review egress fill");
    review_union_behind_overlap();
    review_queue_epoch();
    review_theta_cycle();
    review_bank_starve();
    review_cut_intersect();
    review_short_replies();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    info($sformatf("%0d replies checked (%0d damaged by resets), %0d aborts, %0d aborted ends, %0d ingress flits, %0d egress flits",
                   replies_checked, replies_damaged, aborts_seen, aborted_ends, flits_accepted, tx_flits));
    info($sformatf("longest rebuild %0d core cycles, %0d rebuilds, %0d of them allowed by a union", rebuild_longest, rebuilds_seen, union_rises));
    info($sformatf("rebuild checks: %0d rebuilds checked against the admitted hashes, %0d in chains without a read-back, %0d with uncertain hashes",
                   rebuild_checks, rebuild_chains, rebuild_unsure));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    logic [62:0] check_hash;
    $timeformat(-9, 2, "", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    tx_stall = $test$plusargs("tx_stall");
    trace = $test$plusargs("trace");

    // Diagnostic only: delay the first access after a core reset by this many ns
    if (!$value$plusargs("access_delay_ns=%f", access_delay))
      access_delay = 0.0;
    if (!$value$plusargs("near_theta=%h", near_theta))
      near_theta = 64'h3000_0000_1002_ffff;
    if (!$value$plusargs("max_cycles=%d", max_core_cycles))
      max_core_cycles = 2000000;

    // Give the directed runs a watchdog near their length, since a lost event would otherwise run for minutes
    if (!$test$plusargs("max_cycles=") && test_name inside {"near_theta", "rebuild_time", "union_at_960", "status_backlog", "dump_rebuild", "intersect_count", "intersect_rate",
        "reset_overlap", "reply_noc_reset", "reply_core_reset", "credit_fifo", "review_queue", "review_overlap", "review_rebuild", "review_random"})
      max_core_cycles = 200000;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    foreach (test_name[i])
      random_state = random_state * 64'd31 + 64'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    reset_groups();
    info($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));

    // Hash values of the specification
    check_hash = mix_hash(64'h1, 64'h0);
    if (check_hash != 63'h5a2b5e7e1a616596) fail("bench hash wrong");
    check_hash = mix_hash(64'h1, 64'h5eed5eed5eed5eed);
    if (check_hash != 63'h13456904c71d8a45) fail("bench hash wrong with seed");

    // Initial reset of both sides
    core_rst_n = 0;
    noc_rst_n = 0;
    rx_valid = 0;
    rx_head = 0;
    rx_tail = 0;
    rx_data = '0;
    tx_credit = 0;
    scan_en = 0;
    scan_in = '0;
    noc_prev_rst = 0;
    core_prev_rst = 0;
    core_in_reset = 1;
    noc_reset_left = 40;
    core_reset_left = 40;
    repeat (45) @(posedge core_clk);
    hold_normal = 0;
    core_checks = 1;
    noc_checks = 1;
    wait_ready();
    info("ready");

    case (test_name)
      "workload": run_workload();
      "reset_alone": begin
        run_reset_alone();
        run_credit_fifo();
        run_reply_noc_reset();
      end
      "reset_random": begin
        run_reset_random();
        run_reply_core_reset();
      end
      "reset_sweep": begin
        run_reset_sweep();
        run_reset_overlap();
      end
      "repeat": run_case("repeat");
      "union": begin
        run_union();
        run_union_at_960();
      end
      "probes_busy": begin
        run_probes_busy();
        run_review_queue();
      end
      "three_rebuild": begin
        run_three_rebuild();

        // Hashes equal to theta from bit 16 up, with ones in the piece of bits 16 to 31. A select
        // that loses them rebuilds again and again, so the wait is cut short.
        run_near_theta(64'h0000_0000_1002_ffff, 8'b0010_0001, 12000);
        run_near_theta(64'h3fff_ffff_ffff_ffff);
      end
      "near_theta": run_near_theta(near_theta);

      // Clustered just under a theta of all ones this rebuild runs far past the limit
      "rebuild_time": run_near_theta(64'h3fff_ffff_ffff_ffff);
      "self_intersect": begin
        run_case("self_intersect");
        info($sformatf("INFO intersect_items_per_kcycle %0d", rate(mark_items[2] - mark_items[1], marks[2] - marks[1])));
        run_intersect_count();
        run_review_overlap();
      end
      "malformed": run_case("malformed");
      "config": begin
        run_case("config");
        run_group_functions();
      end
      "dump": begin
        // Hold back egress credits at random so replies meet backpressure
        tx_stall = 1;
        run_case("dump");
        run_status_backlog();
        run_dump_rebuild();
      end
      "union_at_960": run_union_at_960();
      "status_backlog": run_status_backlog();
      "dump_rebuild": run_dump_rebuild();
      "intersect_count": run_intersect_count();
      "intersect_rate": run_intersect_rate();
      "reset_overlap": run_reset_overlap();
      "reply_noc_reset": run_reply_noc_reset();
      "reply_core_reset": run_reply_core_reset();
      "credit_fifo": run_credit_fifo();
      "review_queue": run_review_queue();
      "review_overlap": run_review_overlap();
      "review_rebuild": run_review_rebuild();
      "review_random": review_random_mix(400);
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet("end of run");
    finish_run();
  end

endmodule
