// Probe engine
module probe_engine
  import tse_pkg::*;
#(
  parameter int ENTRIES = PROBES,
  parameter int QUEUE_DEPTH = 8,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int QUEUE_POINTER_WIDTH = $clog2(QUEUE_DEPTH),
  localparam int TAG_WIDTH = INDEX_WIDTH + 1,
  localparam int COUNT_WIDTH_FREE = $clog2(ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Filtered items
  input  logic                        item_valid,
  input  logic [1:0]                  item_group,
  input  logic [62:0]                 item_hash,
  input  logic                        item_lookup,
  input  logic                        item_epoch,
  output logic                        item_release,

  // Moves of a rebuild
  input  logic                        move_valid,
  input  logic [1:0]                  move_group,
  input  logic [1:0]                  move_region,
  input  logic [62:0]                 move_hash,
  output logic                        move_ready,

  input  logic [5:0]                  group_region,

  // Cancel of the rebuilding group
  input  logic                        cancel_active,
  input  logic [1:0]                  cancel_group,
  output logic                        cancel_valid,
  output logic [62:0]                 cancel_hash,

  // Count decrements, three bits for each group
  output logic [8:0]                  decrement,

  // Intersect matches, taken only for the reply that the egress has open
  input  logic                        match_ready,
  input  logic                        match_epoch,
  output logic                        match_valid,
  output logic [62:0]                 match_hash,
  output logic [5:0]                  lookup_finish,

  output logic [COUNT_WIDTH_FREE-1:0] free_count,
  output logic [2:0]                  group_busy,
  output logic                        move_busy,
  output logic                        idle,

  // Maintenance port of each bank
  input  logic [3:0]                  maint_request,
  input  logic [3:0]                  maint_priority,
  input  logic [3:0]                  maint_write,
  input  logic [35:0]                 maint_address,
  output logic [3:0]                  maint_grant,
  output logic [3:0]                  write_busy,

  // Bank accesses and responses
  output logic [3:0]                  access_valid,
  output logic [3:0]                  access_write,
  output logic [35:0]                 access_address,
  output logic [7:0]                  access_slot_valid,
  output logic [251:0]                write_word,
  output logic [4*TAG_WIDTH-1:0]      access_tag,
  output logic [251:0]                compare_hash,
  input  logic [3:0]                  read_valid,
  input  logic [4*TAG_WIDTH-1:0]      read_tag,
  input  logic [35:0]                 read_address,
  input  logic [511:0]                read_data,
  input  logic [7:0]                  read_match,
  input  logic [7:0]                  read_empty
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_REQUEST,
    STATE_READ_WAIT,
    STATE_WRITE_REQUEST,
    STATE_WRITE_WAIT
  } probe_state_t;

  // Probe entries
  probe_state_t entry_state [ENTRIES];
  logic [1:0]   entry_wait [ENTRIES];
  logic [62:0]  entry_hash [ENTRIES];
  logic [63:0]  entry_other [ENTRIES];
  logic [1:0]   entry_group [ENTRIES];
  logic [1:0]   entry_region [ENTRIES];
  logic [9:0]   entry_slot [ENTRIES];
  logic         entry_lookup [ENTRIES];
  logic         entry_epoch [ENTRIES];
  logic         entry_move [ENTRIES];
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] other_clock;

  // Queue of items that wait for an entry
  logic [QUEUE_DEPTH-1:0]         queue_clock;
  logic [62:0]                    queue_hash [QUEUE_DEPTH];
  logic [1:0]                     queue_group [QUEUE_DEPTH];
  logic                           queue_lookup [QUEUE_DEPTH];
  logic                           queue_epoch [QUEUE_DEPTH];
  logic [QUEUE_POINTER_WIDTH-1:0] queue_head;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_tail;
  logic [QUEUE_POINTER_WIDTH:0]   queue_count;
  logic                           queue_empty;
  logic                           queue_push;
  logic                           queue_pop;

  // Allocation stage
  logic              load_valid;
  logic [1:0]        load_group;
  logic [62:0]       load_hash;
  logic              load_lookup;
  logic              load_epoch;
  logic              stage_advance;
  logic              stage_valid;
  logic [1:0]        stage_group;
  logic [62:0]       stage_hash;
  logic              stage_lookup;
  logic              stage_epoch;
  logic              stage_duplicate;
  logic [ENTRIES-1:0] entry_equal;
  logic              previous_equal;

  logic [ENTRIES-1:0]     entry_idle;
  logic                   free_found;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   allocate_item;
  logic                   allocate_move;
  logic [9:0]             allocate_low;
  logic [4:0]             allocate_reversed;
  logic [9:0]             allocate_slot;

  // Bank requests and grants
  logic [ENTRIES-1:0]     read_request [4];
  logic [ENTRIES-1:0]     read_grant [4];
  logic [ENTRIES-1:0]     entry_granted;
  logic [3:0]             write_grant;
  logic [ENTRIES-1:0]     cancel_candidate;
  logic [ENTRIES-1:0]     lock_held;
  logic [ENTRIES-1:0]     locked;
  logic [10:0]            lock_key [ENTRIES];

  logic                   writer_found;
  logic [INDEX_WIDTH-1:0] writer_index;
  logic                   writer_valid;
  logic [INDEX_WIDTH-1:0] writer_chosen;
  logic [1:0]             writer_bank;
  logic [8:0]             writer_address;
  logic [127:0]           writer_data;

  logic                   cancel_found;
  logic [INDEX_WIDTH-1:0] cancel_index;

  // Decisions of each bank in the compare cycle
  logic [3:0]             response_probe;
  logic [INDEX_WIDTH-1:0] response_index [4];
  logic [3:0]             found_hash;
  logic [3:0]             found_empty;
  logic [3:0]             lookup_hit;
  logic [3:0]             lookup_open;
  logic [3:0]             lookup_end;
  logic [3:0]             match_taken;
  logic [3:0]             decide_retry;
  logic [3:0]             decide_advance;
  logic [3:0]             decide_insert;
  logic [3:0]             decide_duplicate;
  logic [63:0]            other_slot [4];
  logic                   match_found;
  logic [1:0]             match_bank;

  logic [2:0]             decrement_next [3];
  logic [2:0]             finish_next [2];

  // Mark idle entries and find the first free one
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_idle[i] = (entry_state[i] == STATE_IDLE);
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_idle[i]) begin
        free_found = 1'b1;
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + COUNT_WIDTH_FREE'(entry_idle[i]);
    end
  end

  // Hold the staged item while every entry is busy and queue the items behind
  // it in order. Only lookups are issued against the queue places, so the
  // in-flight inserts stay within the entries and the survivor queue's cancel room.
  assign stage_advance = !stage_valid || stage_duplicate || free_found;
  assign queue_empty = queue_count == '0;
  assign queue_pop = !queue_empty && stage_advance;
  assign queue_push = item_valid && (!queue_empty || !stage_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        queue_tail <= queue_tail == QUEUE_POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == QUEUE_POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_POINTER_WIDTH+1)'(queue_push) - (QUEUE_POINTER_WIDTH+1)'(queue_pop);
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && queue_tail == QUEUE_POINTER_WIDTH'(q)),
      .scan_en(scan_en),
      .gated_clk(queue_clock[q])
    );

    logic [62:0] hash_value;
    logic [1:0]  group_value;
    logic        lookup_value;
    logic        epoch_value;

    always_ff @(posedge queue_clock[q]) begin
      hash_value <= item_hash;
      group_value <= item_group;
      lookup_value <= item_lookup;
      epoch_value <= item_epoch;
    end

    assign queue_hash[q] = hash_value;
    assign queue_group[q] = group_value;
    assign queue_lookup[q] = lookup_value;
    assign queue_epoch[q] = epoch_value;
  end

  // Take the next item from the queue head, or straight from the filter
  always_comb begin
    if (queue_empty) begin
      load_valid = item_valid;
      load_group = item_group;
      load_hash = item_hash;
      load_lookup = item_lookup;
      load_epoch = item_epoch;
    end
    else begin
      load_valid = 1'b1;
      load_group = queue_group[queue_head];
      load_hash = queue_hash[queue_head];
      load_lookup = queue_lookup[queue_head];
      load_epoch = queue_epoch[queue_head];
    end
  end

  // Match the next item against in-flight hashes of its group
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_equal[i] = !entry_idle[i] && !entry_lookup[i] && !entry_move[i] && entry_group[i] == load_group && entry_hash[i] == load_hash;
    end
    previous_equal = stage_valid && !stage_lookup && stage_group == load_group && stage_hash == load_hash;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (stage_advance) begin
      stage_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_advance) begin
      stage_group <= load_group;
      stage_hash <= load_hash;
      stage_lookup <= load_lookup;
      stage_epoch <= load_epoch;
      stage_duplicate <= !load_lookup && (|entry_equal || previous_equal);
    end
  end

  // Allocate the staged item, or a move when no item waits
  assign item_release = stage_valid && stage_advance;
  assign allocate_item = stage_valid && !stage_duplicate && free_found;
  assign move_ready = !stage_valid && !item_valid && queue_empty && free_found;
  assign allocate_move = move_valid && move_ready;

  // Fold the reversed low slot bits into the word bits of the first slot
  // Hashes that differ only in their low bits then start in words spread over
  // the region. With the raw bits, a run of consecutive union hashes filled a
  // run of consecutive slots, and each collision stepped through all of it.
  assign allocate_low = allocate_item ? stage_hash[9:0] : move_hash[9:0];
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      allocate_reversed[bit_index] = allocate_low[4 - bit_index];
    end
  end
  assign allocate_slot = {allocate_low[9:5] ^ allocate_reversed, allocate_low[4:0]};

  // Lock a word from its read until the decision, or until the write enters the SRAM input register
  // Two lookups never lock each other out, because neither writes. A lookup
  // held back for the next reply keeps reading its word, and with the lock it
  // could starve a lookup of the same hash in the open reply.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lock_held[i] = entry_state[i] == STATE_READ_WAIT || entry_state[i] == STATE_WRITE_REQUEST;
      lock_key[i] = {entry_region[i], entry_slot[i][9:3], entry_slot[i][1:0]};
    end
    for (int i = 0; i < ENTRIES; i++) begin
      locked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && lock_held[j] && !(entry_lookup[i] && entry_lookup[j]) && lock_key[j] == lock_key[i]) begin
          locked[i] = 1'b1;
        end
      end
    end
  end

  // Collect read requests by bank, holding back locked words and a cancelled group
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      cancel_candidate[i] = cancel_active && entry_state[i] == STATE_READ_REQUEST && entry_group[i] == cancel_group && !entry_lookup[i] && !entry_move[i];
      if (entry_state[i] == STATE_READ_REQUEST && !cancel_candidate[i] && !locked[i]) begin
        read_request[entry_slot[i][1:0]][i] = 1'b1;
      end
    end
  end

  // Choose the next writer a cycle ahead, round robin, so the choice stays off the grant path
  always_comb begin
    writer_found = 1'b0;
    writer_index = '0;
    for (int step = 1; step <= ENTRIES; step++) begin
      int index;
      index = int'(writer_chosen) + step;
      if (index >= ENTRIES) begin
        index = index - ENTRIES;
      end
      if (!writer_found && entry_state[index] == STATE_WRITE_REQUEST && !(writer_valid && writer_chosen == INDEX_WIDTH'(index))) begin
        writer_found = 1'b1;
        writer_index = INDEX_WIDTH'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_valid <= 1'b0;
      writer_chosen <= '0;
    end
    else begin
      writer_valid <= writer_found;
      if (writer_found) begin
        writer_chosen <= writer_index;
        writer_bank <= entry_slot[writer_index][1:0];
      end
    end
  end

  // Form the chosen write, which always wins its bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_busy[b] = writer_valid && writer_bank == 2'(b);
    end
    writer_address = {entry_region[writer_chosen], entry_slot[writer_chosen][9:3]};
    if (entry_slot[writer_chosen][2]) begin
      writer_data = {1'b1, entry_hash[writer_chosen], entry_other[writer_chosen]};
    end
    else begin
      writer_data = {entry_other[writer_chosen], 1'b1, entry_hash[writer_chosen]};
    end
  end

  // Arbitrate each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_arbiter #(
      .REQUESTERS(ENTRIES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .read_request(read_request[b]),
      .write_request(writer_valid && writer_bank == 2'(b)),
      .maint_request(maint_request[b]),
      .maint_priority(maint_priority[b]),
      .read_grant(read_grant[b]),
      .write_grant(write_grant[b]),
      .maint_grant(maint_grant[b])
    );
  end

  // Form the access of each bank from its grant
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [8:0]             read_address_pick;
      logic [INDEX_WIDTH-1:0] read_index_pick;
      read_address_pick = '0;
      read_index_pick = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_grant[b][i]) begin
          read_address_pick = read_address_pick | {entry_region[i], entry_slot[i][9:3]};
          read_index_pick = read_index_pick | INDEX_WIDTH'(i);
        end
      end
      access_valid[b] = |read_grant[b] | write_grant[b] | maint_grant[b];
      access_write[b] = write_grant[b] | (maint_grant[b] & maint_write[b]);
      if (write_grant[b]) begin
        access_address[9*b +: 9] = writer_address;
        access_slot_valid[2*b +: 2] = {writer_data[127], writer_data[63]};
        access_tag[TAG_WIDTH*b +: TAG_WIDTH] = {1'b0, writer_chosen};
      end
      else if (maint_grant[b]) begin
        access_address[9*b +: 9] = maint_address[9*b +: 9];
        access_slot_valid[2*b +: 2] = 2'b00;
        access_tag[TAG_WIDTH*b +: TAG_WIDTH] = {1'b1, INDEX_WIDTH'(0)};
      end
      else begin
        access_address[9*b +: 9] = read_address_pick;
        access_slot_valid[2*b +: 2] = 2'b00;
        access_tag[TAG_WIDTH*b +: TAG_WIDTH] = {1'b0, read_index_pick};
      end
    end
  end

  // Register the written word once for each side, west banks 0 and 1 and east
  // banks 2 and 3. A cycle has at most one probe write, and a clear only has to
  // zero the slot valid bits, which each bank registers itself. A cleared slot
  // therefore keeps stale hash bits behind its zero valid bit.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      write_word[126*side +: 126] <= {writer_data[126:64], writer_data[62:0]};
    end
  end

  always_comb begin
    entry_granted = '0;
    for (int b = 0; b < 4; b++) begin
      entry_granted = entry_granted | read_grant[b];
    end
  end

  // Choose the hash that each bank compares with its returned word
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      compare_hash[63*b +: 63] = entry_hash[read_tag[TAG_WIDTH*b +: INDEX_WIDTH]];
    end
  end

  // Look at the slot of each response
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [INDEX_WIDTH-1:0] probe;
      logic                   position;
      probe = read_tag[TAG_WIDTH*b +: INDEX_WIDTH];
      position = entry_slot[probe][2];
      response_index[b] = probe;
      response_probe[b] = read_valid[b] && !read_tag[TAG_WIDTH*b + INDEX_WIDTH];
      found_hash[b] = read_match[2*b + int'(position)];
      found_empty[b] = read_empty[2*b + int'(position)];
      other_slot[b] = position ? read_data[128*b +: 64] : read_data[128*b + 64 +: 64];
      lookup_hit[b] = response_probe[b] && entry_lookup[probe] && found_hash[b];
      lookup_open[b] = entry_epoch[probe] == match_epoch;
    end
  end

  // Take at most one intersect match a cycle. A match of the next reply retries
  // its read until the egress has queued the open reply's end and the next theta.
  always_comb begin
    match_taken = '0;
    match_found = 1'b0;
    match_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (!match_found && match_ready && lookup_hit[b] && lookup_open[b]) begin
        match_taken[b] = 1'b1;
        match_found = 1'b1;
        match_bank = 2'(b);
      end
    end
  end

  // Decide: end on the hash, insert at an empty slot, or advance by the stride
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic lookup;
      lookup = entry_lookup[response_index[b]];
      decide_retry[b] = lookup_hit[b] && !match_taken[b];
      decide_duplicate[b] = response_probe[b] && !lookup && found_hash[b] && !entry_move[response_index[b]];
      decide_insert[b] = !lookup && found_empty[b];
      decide_advance[b] = !found_hash[b] && !found_empty[b];
      lookup_end[b] = response_probe[b] && lookup && !decide_retry[b] && !decide_advance[b];
    end
  end

  // Cancel one probe of the rebuilding group a cycle
  always_comb begin
    cancel_found = 1'b0;
    cancel_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (cancel_candidate[i]) begin
        cancel_found = 1'b1;
        cancel_index = INDEX_WIDTH'(i);
      end
    end
  end

  // Update the entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [1:0] bank;
    logic       load;
    logic       decide;
    assign bank = entry_slot[i][1:0];
    assign load = entry_idle[i] && free_index == INDEX_WIDTH'(i) && (allocate_item || allocate_move);
    assign decide = entry_state[i] == STATE_READ_WAIT && entry_wait[i] == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= STATE_IDLE;
      end
      else begin
        case (entry_state[i])
          STATE_IDLE: begin
            if (load) begin
              entry_state[i] <= STATE_READ_REQUEST;
            end
          end
          STATE_READ_REQUEST: begin
            if (cancel_found && cancel_index == INDEX_WIDTH'(i)) begin
              entry_state[i] <= STATE_IDLE;
            end
            else if (entry_granted[i]) begin
              entry_state[i] <= STATE_READ_WAIT;
            end
          end
          STATE_READ_WAIT: begin
            if (decide) begin
              if (decide_retry[bank] || decide_advance[bank]) begin
                entry_state[i] <= STATE_READ_REQUEST;
              end
              else if (decide_insert[bank]) begin
                entry_state[i] <= STATE_WRITE_REQUEST;
              end
              else begin
                entry_state[i] <= STATE_IDLE;
              end
            end
          end
          default: begin
            if (writer_valid && writer_chosen == INDEX_WIDTH'(i)) begin
              entry_state[i] <= STATE_IDLE;
            end
          end
        endcase
      end
    end

    // Count the read latency
    always_ff @(posedge clk) begin
      if (entry_state[i] == STATE_READ_REQUEST) begin
        entry_wait[i] <= 2'd2;
      end
      else if (entry_wait[i] != 2'd0) begin
        entry_wait[i] <= entry_wait[i] - 2'd1;
      end
    end

    // Load the probe's fixed fields on a gated clock
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [62:0] hash_value;
    logic [1:0]  group_value;
    logic [1:0]  region_value;
    logic        lookup_value;
    logic        epoch_value;
    logic        move_value;

    always_ff @(posedge entry_clock[i]) begin
      if (allocate_item) begin
        hash_value <= stage_hash;
        group_value <= stage_group;
        region_value <= group_region[2*stage_group +: 2];
        lookup_value <= stage_lookup;
        epoch_value <= stage_epoch;
        move_value <= 1'b0;
      end
      else begin
        hash_value <= move_hash;
        group_value <= move_group;
        region_value <= move_region;
        lookup_value <= 1'b0;
        epoch_value <= 1'b0;
        move_value <= 1'b1;
      end
    end

    assign entry_hash[i] = hash_value;
    assign entry_group[i] = group_value;
    assign entry_region[i] = region_value;
    assign entry_lookup[i] = lookup_value;
    assign entry_epoch[i] = epoch_value;
    assign entry_move[i] = move_value;

    // Keep the other slot of the word for the write
    clock_gate u_other_gate (
      .clk(clk),
      .enable(decide && decide_insert[bank]),
      .scan_en(scan_en),
      .gated_clk(other_clock[i])
    );

    logic [63:0] other_value;

    always_ff @(posedge other_clock[i]) begin
      other_value <= other_slot[bank];
    end

    assign entry_other[i] = other_value;

    // Start at the hash's first slot, then step by the odd stride from the hash
    always_ff @(posedge clk) begin
      if (load) begin
        entry_slot[i] <= allocate_slot;
      end
      else if (decide && decide_advance[bank]) begin
        entry_slot[i] <= entry_slot[i] + {entry_hash[i][18:10], 1'b1};
      end
    end
  end

  // Add up the duplicates of each group
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      decrement_next[g] = 3'(stage_valid && stage_duplicate && stage_group == 2'(g));
      for (int b = 0; b < 4; b++) begin
        decrement_next[g] = decrement_next[g] + 3'(decide_duplicate[b] && entry_group[response_index[b]] == 2'(g));
      end
    end
  end

  // Count the lookups of each reply that end, with a match or at an empty slot
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      finish_next[e] = '0;
      for (int b = 0; b < 4; b++) begin
        finish_next[e] = finish_next[e] + 3'(lookup_end[b] && entry_epoch[response_index[b]] == 1'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement <= '0;
      match_valid <= 1'b0;
      cancel_valid <= 1'b0;
      lookup_finish <= '0;
    end
    else begin
      decrement <= {decrement_next[2], decrement_next[1], decrement_next[0]};
      match_valid <= match_found;
      cancel_valid <= cancel_found;
      lookup_finish <= {finish_next[1], finish_next[0]};
    end
  end

  always_ff @(posedge clk) begin
    match_hash <= compare_hash[63*match_bank +: 63];
    cancel_hash <= entry_hash[cancel_index];
  end

  // Report occupancy
  always_comb begin
    group_busy = {3{cancel_valid}};
    move_busy = 1'b0;
    idle = !stage_valid && queue_empty && !match_valid && !cancel_valid && decrement == '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!entry_idle[i]) begin
        idle = 1'b0;
        if (entry_move[i]) begin
          move_busy = 1'b1;
        end
        else begin
          group_busy[entry_group[i]] = 1'b1;
        end
      end
    end
  end

endmodule
