// Rebuild unit
module rebuild_unit
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Requests from the filter and the clear command
  input  logic [2:0]   request_pending,
  input  logic [2:0]   request_rebuild,
  output logic         take_valid,
  output logic [1:0]   take_group,
  input  logic         clear_valid,
  input  logic [1:0]   clear_group,

  // Slice state
  input  logic         pipeline_empty,
  input  logic         queue_empty,
  input  logic [1:0]   queue_group,
  input  logic [2:0]   group_busy,
  input  logic         move_busy,
  input  logic [188:0] theta_all,

  // Control of the rest of the slice
  output logic         hold,
  output logic         divert_active,
  output logic [1:0]   divert_group,
  output logic         cancel_active,
  output logic         rebuilding,
  output logic         ready,
  output logic         busy,
  output logic [5:0]   group_region,
  output logic         finish_valid,
  output logic [1:0]   finish_group,
  output logic [62:0]  finish_theta,
  output logic [10:0]  finish_count,

  // Maintenance port of each bank
  output logic [3:0]   maint_request,
  output logic [3:0]   maint_write,
  output logic [35:0]  maint_address,
  input  logic [3:0]   maint_grant,
  input  logic [3:0]   response_valid,
  input  logic [511:0] response_data,

  // Region reader for the move
  output logic         reader_start,
  output logic [1:0]   reader_region,
  output logic [62:0]  reader_mask,
  output logic [62:0]  reader_bound,
  input  logic         reader_busy,
  output logic [62:0]  reader_limit,
  input  logic [1:0]   capture_valid,
  input  logic [125:0] capture_value,
  output logic [1:0]   move_region,
  input  logic         move_taken,

  // Moves of the ranked candidates
  output logic         candidate_move_valid,
  output logic [62:0]  candidate_move_hash,
  input  logic         candidate_move_ready,

  input  logic         scan_en
);

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_DRAIN,
    STATE_CANCEL,
    STATE_PASS,
    STATE_FLUSH,
    STATE_SELECT,
    STATE_MOVE_DRAIN,
    STATE_MOVE,
    STATE_RANK_COMPARE,
    STATE_RANK_CHECK,
    STATE_MOVE_CANDIDATES,
    STATE_FINISH,
    STATE_CLEAR_OLD,
    STATE_CLEAR,
    STATE_CLEAR_FINISH
  } rebuild_state_t;

  localparam int SELECT_RANK = KEEP_COUNT + 1;
  localparam int CANDIDATES = 16;

  rebuild_state_t state;

  logic [1:0]  region [3];
  logic [1:0]  free_region;
  logic [1:0]  old_region;
  logic [1:0]  group;
  logic        mode_rebuild;
  logic        mode_select;
  logic        reader_started;

  logic [62:0] theta_group;
  logic [6:0]  first_top;
  logic [62:0] first_mask;
  logic [62:0] first_lead;

  // Bank walk for clears and select passes
  logic [9:0]  bank_pointer [4];
  logic [9:0]  bank_limit;
  logic [1:0]  walk_region;
  logic        walk_all;
  logic        walk_write;
  logic [3:0]  bank_done;
  logic [2:0]  flush_count;

  // Select pass
  logic [6:0]  window_top;
  logic        pass_wide;
  logic        last_window;
  logic [62:0] prefix_mask;
  logic [62:0] prefix_value;
  logic [10:0] rank;
  logic [3:0]  select_index;
  logic [10:0] bin_count [32];
  logic [7:0]  slot_match;
  logic [3:0]  slot_less [8];
  logic [2:0]  slot_equal [8];  // pieces 1 to 3 in bits 0 to 2
  logic [7:0]  slot_counted;
  logic [4:0]  slot_digit [8];
  logic [10:0] even_bin;
  logic [10:0] odd_bin;
  logic [10:0] pair_bin;
  logic        pair_high;
  logic [10:0] chosen_bin;
  logic [4:0]  chosen_digit;
  logic [3:0]  index_pattern;
  logic [62:0] wide_value;
  logic [62:0] wide_mask;
  logic [67:0] window_mask;
  logic [67:0] window_value;
  logic [62:0] digit_mask_now;
  logic [62:0] digit_value_now;

  logic [62:0] new_theta;
  logic        new_theta_load;
  logic        new_theta_clock;
  logic [10:0] moved_count;
  logic        finish_clear;

  // Candidate buffer of the chosen bin
  logic [62:0]           candidate [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_clock;
  logic [CANDIDATES-1:0] candidate_below;
  logic [4:0]            candidate_count;
  logic [3:0]            candidate_index;
  logic [CANDIDATES-1:0] candidate_less;
  logic [4:0]            candidate_rank;
  logic [62:0]           capture_first;
  logic [62:0]           capture_even;
  logic [62:0]           capture_odd;

  logic        pending_any;
  logic [1:0]  pending_group;

  // Take the five bits from bit top downwards of the value with five zeros
  // appended, so a window can start at any bit. Taking the 8-bit field of the
  // window's two nibbles first keeps the selection to 16 and then 4 ways.
  function automatic logic [4:0] window_of(input logic [62:0] value, input logic [6:0] top);
    logic [67:0] extended;
    logic [7:0]  field;
    extended = {value, 5'b0};
    field = '0;
    for (int q = 1; q <= 16; q++) begin
      if (top[6:2] == 5'(q)) begin
        field = extended[4*q+3 -: 8];
      end
    end
    return field[4 + int'(top[1:0]) -: 5];
  endfunction

  // Start the first window at the leading one of theta, values below theta are
  // zero above it. It takes five bits, so that the values below theta fill 16
  // to 32 bins whatever theta is. Smear the leading one downwards in six steps
  // rather than a 63-bit priority chain, then count the smeared ones to place it.
  always_comb begin
    logic [62:0] smear;
    theta_group = theta_all[63*group +: 63];
    smear = theta_group;
    for (int step = 1; step < 63; step = step * 2) begin
      smear = smear | (smear >> step);
    end
    first_mask = ~smear;
    first_lead = smear & ~(smear >> 1);
    first_top = 7'd4;
    for (int b = 0; b < 63; b++) begin
      first_top = first_top + 7'(smear[b]);
    end
  end

  // Take the group at the queue head while the queue holds survivors, so that
  // the survivors of the other groups are replayed first
  always_comb begin
    pending_any = |request_pending;
    pending_group = request_pending[0] ? 2'd0 : (request_pending[1] ? 2'd1 : 2'd2);
    if (!queue_empty) begin
      pending_group = queue_group;
    end
  end

  assign take_valid = state == STATE_IDLE && !clear_valid && request_pending[pending_group] && (queue_empty || pending_group == queue_group);
  assign take_group = pending_group;

  // Walk the region of every bank, one word a bank a cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_done[b] = bank_pointer[b] == bank_limit;
      maint_request[b] = (state == STATE_INIT || state == STATE_CLEAR_OLD || state == STATE_CLEAR || state == STATE_PASS) && !bank_done[b];
      maint_write[b] = walk_write;
      maint_address[9*b +: 9] = walk_all ? bank_pointer[b][8:0] : {walk_region, bank_pointer[b][6:0]};
    end
  end

  // Compare each slot with theta in four 16-bit pieces, joined in the bin
  // cycle. A whole 63-bit compare after the SRAM output register left no slack.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        logic [63:0] value;
        value = response_data[128*b + 64*s +: 64];
        slot_match[2*b+s] <= state inside {STATE_PASS, STATE_FLUSH} && response_valid[b] && value[63]
                              && ((value[62:0] ^ prefix_value) & prefix_mask) == '0;
        slot_less[2*b+s][3] <= value[62:48] < theta_group[62:48];
        slot_equal[2*b+s][2] <= value[62:48] == theta_group[62:48];
        for (int piece = 0; piece < 3; piece++) begin
          slot_less[2*b+s][piece] <= value[16*piece +: 16] < theta_group[16*piece +: 16];
        end
        for (int piece = 1; piece < 3; piece++) begin
          slot_equal[2*b+s][piece-1] <= value[16*piece +: 16] == theta_group[16*piece +: 16];
        end
        slot_digit[2*b+s] <= pass_wide ? window_of(value[62:0], window_top) : {1'b0, window_of(value[62:0], window_top)[4:1]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_counted[k] = slot_match[k] && (slot_less[k][3] || slot_equal[k][2] && (slot_less[k][2] || slot_equal[k][1] && (slot_less[k][1] || slot_equal[k][0] && slot_less[k][0])));
    end
  end

  // Count the slots of this pass below theta and under the prefix
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      logic [3:0] hits;
      hits = '0;
      for (int k = 0; k < 8; k++) begin
        hits = hits + 4'(slot_counted[k] && slot_digit[k] == 5'(j));
      end
      if (!(state inside {STATE_PASS, STATE_FLUSH, STATE_SELECT}) || (state == STATE_PASS && bank_pointer[0] == '0 && bank_pointer[1] == '0 && bank_pointer[2] == '0 && bank_pointer[3] == '0)) begin
        bin_count[j] <= '0;
      end
      else begin
        bin_count[j] <= bin_count[j] + 11'(hits);
      end
    end
  end

  // Walk the bins two a cycle
  always_comb begin
    even_bin = bin_count[{select_index, 1'b0}];
    odd_bin = bin_count[{select_index, 1'b1}];
    pair_bin = even_bin + odd_bin;
    pair_high = rank > even_bin;
    chosen_bin = pair_high ? odd_bin : even_bin;
    chosen_digit = {select_index, pair_high};
    last_window = pass_wide ? window_top <= 7'd9 : window_top <= 7'd8;
  end

  // Place the chosen bin under the window. The first window's five bits hang
  // from theta's leading one. A later window's index repeats with its phase.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      // Cast the bit place to unsigned. A size cast keeps the sign of the int, so
      // places 2 and 3 would be -2 and -1 and read out of range.
      index_pattern[j] = chosen_digit[unsigned'(2'(j - int'(window_top[1:0]) - 1))];
    end
    window_mask = 68'hf << (window_top - 7'd3);
    window_value = window_mask & {17{index_pattern}};
    wide_value = '0;
    wide_mask = '0;
    for (int i = 0; i < 5; i++) begin
      wide_mask = wide_mask | (first_lead >> i);
      if (chosen_digit[i]) begin
        wide_value = wide_value | (first_lead >> (4 - i));
      end
    end
  end

  assign digit_mask_now = pass_wide ? wide_mask : window_mask[67:5];
  assign digit_value_now = pass_wide ? wide_value : window_value[67:5];

  // Sequence the rebuild
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      region[0] <= 2'd0;
      region[1] <= 2'd1;
      region[2] <= 2'd2;
      free_region <= 2'd3;
      divert_active <= 1'b0;
      rebuilding <= 1'b0;
      ready <= 1'b0;
      finish_valid <= 1'b0;
      reader_start <= 1'b0;
      bank_limit <= 10'd512;
      walk_all <= 1'b1;
      walk_write <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_pointer[b] <= '0;
      end
    end
    else begin
      finish_valid <= 1'b0;
      reader_start <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (maint_request[b] && maint_grant[b]) begin
          bank_pointer[b] <= bank_pointer[b] + 10'd1;
        end
      end

      case (state)
        STATE_INIT: begin
          if (&bank_done) begin
            ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (clear_valid) begin
            group <= clear_group;
            walk_region <= region[clear_group];
            walk_all <= 1'b0;
            walk_write <= 1'b1;
            bank_limit <= 10'd128;
            for (int b = 0; b < 4; b++) begin
              bank_pointer[b] <= '0;
            end
            state <= STATE_CLEAR;
          end
          else if (take_valid) begin
            group <= pending_group;
            mode_rebuild <= request_rebuild[pending_group];
            divert_active <= 1'b1;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (pipeline_empty) begin
            state <= STATE_CANCEL;
          end
        end

        // Start the select once the group's last probe has finished or gone to
        // the queue. The group's theta is read live from here on, because the
        // filter diverts the group's items and holds it until the finish.
        STATE_CANCEL: begin
          if (!group_busy[group]) begin
            old_region <= region[group];
            rebuilding <= 1'b1;
            mode_select <= 1'b0;
            moved_count <= '0;
            window_top <= first_top;
            pass_wide <= 1'b1;
            prefix_mask <= first_mask;
            prefix_value <= '0;
            rank <= 11'(SELECT_RANK);
            walk_region <= region[group];
            walk_all <= 1'b0;
            walk_write <= 1'b0;
            bank_limit <= 10'd128;
            for (int b = 0; b < 4; b++) begin
              bank_pointer[b] <= '0;
            end
            state <= mode_rebuild ? STATE_PASS : STATE_MOVE_DRAIN;
          end
        end

        STATE_PASS: begin
          if (&bank_done) begin
            flush_count <= 3'd5;
            state <= STATE_FLUSH;
          end
        end

        STATE_FLUSH: begin
          flush_count <= flush_count - 3'd1;
          if (flush_count == 3'd0) begin
            select_index <= '0;
            state <= STATE_SELECT;
          end
        end

        // Walk the bin_count for the one that holds the wanted rank. Each
        // later pass bins the chosen bin on the next four bits.
        STATE_SELECT: begin
          if (rank <= pair_bin) begin
            if (pair_high) begin
              rank <= rank - even_bin;
            end
            prefix_value <= prefix_value | digit_value_now;
            prefix_mask <= prefix_mask | digit_mask_now;
            if (chosen_bin <= 11'(CANDIDATES) || last_window) begin
              mode_select <= 1'b1;
              state <= STATE_MOVE_DRAIN;
            end
            else begin
              window_top <= window_top - (pass_wide ? 7'd5 : 7'd4);
              pass_wide <= 1'b0;
              for (int b = 0; b < 4; b++) begin
                bank_pointer[b] <= '0;
              end
              state <= STATE_PASS;
            end
          end
          else begin
            rank <= rank - pair_bin;
            select_index <= select_index + 4'd1;
            if (select_index == 4'd15) begin
              state <= STATE_MOVE_DRAIN;
            end
          end
        end

        STATE_MOVE_DRAIN: begin
          if (pipeline_empty) begin
            reader_start <= 1'b1;
            reader_started <= 1'b0;
            state <= STATE_MOVE;
          end
        end

        STATE_MOVE: begin
          reader_started <= 1'b1;
          if (move_taken) begin
            moved_count <= moved_count + 11'd1;
          end
          if (reader_started && !reader_busy && !move_busy && !move_taken) begin
            candidate_index <= '0;
            state <= mode_select ? STATE_RANK_COMPARE : STATE_FINISH;
          end
        end

        // Rank one candidate every two cycles against all of them
        STATE_RANK_COMPARE: begin
          state <= STATE_RANK_CHECK;
        end

        STATE_RANK_CHECK: begin
          candidate_index <= candidate_index + 4'd1;
          if (5'(candidate_index) + 5'd1 == candidate_count) begin
            candidate_index <= '0;
            state <= STATE_MOVE_CANDIDATES;
          end
          else begin
            state <= STATE_RANK_COMPARE;
          end
        end

        // Move the candidates below the selected one
        STATE_MOVE_CANDIDATES: begin
          if (!candidate_below[candidate_index] || candidate_move_ready) begin
            candidate_index <= candidate_index + 4'd1;
            if (5'(candidate_index) + 5'd1 == candidate_count) begin
              state <= STATE_FINISH;
            end
          end
          if (candidate_move_valid && candidate_move_ready) begin
            moved_count <= moved_count + 11'd1;
          end
        end

        // Put the new theta in force once the last move has written, and swap the regions
        STATE_FINISH: begin
          if (move_busy) begin
            state <= STATE_FINISH;
          end
          else begin
          finish_valid <= 1'b1;
          finish_clear <= 1'b0;
          region[group] <= free_region;
          free_region <= old_region;
          rebuilding <= 1'b0;
          walk_region <= old_region;
          walk_all <= 1'b0;
          walk_write <= 1'b1;
          bank_limit <= 10'd128;
          for (int b = 0; b < 4; b++) begin
            bank_pointer[b] <= '0;
          end
          state <= STATE_CLEAR_OLD;
          end
        end

        // Release the group once the filter holds its new theta
        STATE_CLEAR_OLD: begin
          divert_active <= 1'b0;
          if (&bank_done) begin
            state <= STATE_IDLE;
          end
        end

        STATE_CLEAR: begin
          if (&bank_done) begin
            state <= STATE_CLEAR_FINISH;
          end
        end

        STATE_CLEAR_FINISH: begin
          finish_valid <= 1'b1;
          finish_clear <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Move the hashes below the new bound into the free region
  assign reader_region = old_region;
  assign reader_mask = mode_select ? prefix_mask : {63{1'b1}};
  assign reader_bound = mode_select ? prefix_value : theta_group;
  assign reader_limit = theta_group;

  // Collect the candidates, two slots a cycle at most
  always_ff @(posedge clk) begin
    if (state == STATE_MOVE_DRAIN) begin
      candidate_count <= '0;
    end
    else if (state == STATE_MOVE) begin
      candidate_count <= candidate_count + 5'(capture_valid[0]) + 5'(capture_valid[1]);
    end
  end

  // Steer the two captures onto an even and an odd bus, so that each entry
  // has one source. The first capture lands at candidate_count and the second
  // one above it.
  always_comb begin
    capture_first = capture_valid[0] ? capture_value[62:0] : capture_value[125:63];
    capture_even = candidate_count[0] ? capture_value[125:63] : capture_first;
    capture_odd = candidate_count[0] ? capture_first : capture_value[125:63];
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    logic take_low;
    logic take_high;
    assign take_low = state == STATE_MOVE && capture_valid[0] && candidate_count == 5'(k);
    assign take_high = state == STATE_MOVE && capture_valid[1] && candidate_count + 5'(capture_valid[0]) == 5'(k);

    clock_gate u_gate (
      .clk(clk),
      .enable(take_low || take_high),
      .scan_en(scan_en),
      .gated_clk(candidate_clock[k])
    );

    logic [62:0] candidate_value;

    always_ff @(posedge candidate_clock[k]) begin
      candidate_value <= k % 2 == 0 ? capture_even : capture_odd;
    end

    assign candidate[k] = candidate_value;
  end

  // Compare the candidate under rank with every candidate
  always_ff @(posedge clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_less[k] <= 5'(k) < candidate_count && candidate[k] < candidate[candidate_index];
    end
  end

  always_comb begin
    candidate_rank = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_rank = candidate_rank + 5'(candidate_less[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RANK_CHECK) begin
      candidate_below[candidate_index] <= candidate_rank < 5'(rank - 11'd1);
    end
  end

  // Start the new theta at the old one and replace it with the candidate of the wanted rank
  assign new_theta_load = rst_n && ((state == STATE_MOVE_DRAIN && pipeline_empty) || (state == STATE_RANK_CHECK && candidate_rank == 5'(rank - 11'd1)));

  clock_gate u_theta_gate (
    .clk(clk),
    .enable(new_theta_load),
    .scan_en(scan_en),
    .gated_clk(new_theta_clock)
  );

  always_ff @(posedge new_theta_clock) begin
    new_theta <= state == STATE_MOVE_DRAIN ? theta_group : candidate[candidate_index];
  end

  assign candidate_move_valid = state == STATE_MOVE_CANDIDATES && candidate_below[candidate_index];
  assign candidate_move_hash = candidate[candidate_index];
  assign move_region = free_region;

  assign hold = pending_any || state inside {STATE_DRAIN, STATE_CANCEL, STATE_MOVE_DRAIN, STATE_MOVE};
  assign cancel_active = state == STATE_CANCEL;
  assign divert_group = group;

  // Hand the result to the filter, new_theta and moved_count hold until the next take
  assign finish_group = group;
  assign finish_theta = finish_clear ? THETA_MAX : new_theta;
  assign finish_count = finish_clear ? '0 : moved_count;
  assign busy = state != STATE_IDLE;
  assign group_region = {region[2], region[1], region[0]};

endmodule
