// Region reader
module region_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_region,
  input  logic         start_owner,
  output logic         busy,
  output logic         reading,
  output logic         owner,

  // Compare values, held by the owner until the scan ends
  input  logic [62:0]  mask,
  input  logic [62:0]  bound,
  input  logic [62:0]  limit,

  // Maintenance reads, one word a cycle
  output logic         maint_request,
  output logic [1:0]   maint_bank,
  output logic [8:0]   maint_address,
  input  logic         maint_grant,
  input  logic [3:0]   write_busy,
  input  logic [3:0]   response_valid,
  input  logic [511:0] response_data,

  // Slots below the bound, one a cycle
  output logic         item_valid,
  output logic [62:0]  item_value,
  input  logic         item_ready,

  // Slots equal to the bound under the mask and below the limit
  output logic [1:0]   capture_valid,
  output logic [125:0] capture_value
);

  localparam int DEPTH = 6;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [1:0]  region;
  logic        active;
  logic [7:0]  word_pointer [4];
  logic [1:0]  next_bank;
  logic [3:0]  bank_left;
  logic        words_left;
  logic        pick_found;
  logic [1:0]  pick_bank;
  logic [COUNT_WIDTH-1:0] outstanding;

  logic [127:0] response_word;
  logic         response_any;
  logic [1:0]   keep;
  logic [1:0]   capture;

  logic [1:0]   buffer_keep [DEPTH];
  logic [125:0] buffer_word [DEPTH];
  logic [DEPTH-1:0] buffer_clock;
  logic [POINTER_WIDTH-1:0] buffer_head;
  logic [POINTER_WIDTH-1:0] buffer_tail;
  logic [COUNT_WIDTH-1:0]   buffer_count;
  logic         push;
  logic         pop;
  logic         head_high;
  logic         take;

  // Latch the scan at its start
  always_ff @(posedge clk) begin
    if (start) begin
      region <= start_region;
      owner <= start_owner;
    end
  end

  // Pick the next bank with words left whose port no probe write holds this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_left[b] = word_pointer[b] != 8'd128;
    end
    words_left = |bank_left;
    pick_found = 1'b0;
    pick_bank = next_bank;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] bank;
      bank = next_bank + 2'(step);
      if (!pick_found && bank_left[bank] && !write_busy[bank]) begin
        pick_found = 1'b1;
        pick_bank = bank;
      end
    end
  end

  assign reading = active && (words_left || outstanding != '0);
  assign busy = active;

  // Read one word a cycle while the buffer has room for it, counting the
  // word that leaves this cycle as gone
  assign maint_request = active && pick_found && (COUNT_WIDTH+1)'(buffer_count) + (COUNT_WIDTH+1)'(outstanding) < (COUNT_WIDTH+1)'(DEPTH) + (COUNT_WIDTH+1)'(pop);
  assign maint_bank = pick_bank;
  assign maint_address = {region, word_pointer[pick_bank][6:0]};

  // Compare both slots of the returned word
  always_comb begin
    response_word = '0;
    response_any = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (response_valid[b]) begin
        response_word = response_word | response_data[128*b +: 128];
        response_any = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      keep[s] = response_any && response_word[64*s+63] && (response_word[64*s +: 63] & mask) < bound;
      capture[s] = response_any && response_word[64*s+63] && (response_word[64*s +: 63] & mask) == bound && response_word[64*s +: 63] < limit;
    end
  end

  assign push = active && |keep;

  // Hand out the kept slots, low slot first
  assign head_high = !buffer_keep[buffer_head][0];
  assign item_valid = buffer_count != '0;
  assign item_value = head_high ? buffer_word[buffer_head][125:63] : buffer_word[buffer_head][62:0];
  assign take = item_valid && item_ready;
  assign pop = take && (head_high || !buffer_keep[buffer_head][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_bank <= '0;
      for (int b = 0; b < 4; b++) begin
        word_pointer[b] <= '0;
      end
      outstanding <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      capture_valid <= '0;
    end
    else begin
      if (start) begin
        active <= 1'b1;
        for (int b = 0; b < 4; b++) begin
          word_pointer[b] <= '0;
        end
      end
      else if (active && !reading && buffer_count == '0) begin
        active <= 1'b0;
      end
      else if (maint_request && maint_grant) begin
        word_pointer[pick_bank] <= word_pointer[pick_bank] + 8'd1;
        next_bank <= pick_bank + 2'd1;
      end
      outstanding <= outstanding + COUNT_WIDTH'(maint_request && maint_grant) - COUNT_WIDTH'(active && response_any);
      if (push) begin
        buffer_tail <= buffer_tail == POINTER_WIDTH'(DEPTH - 1) ? '0 : buffer_tail + 1'b1;
      end
      if (pop) begin
        buffer_head <= buffer_head == POINTER_WIDTH'(DEPTH - 1) ? '0 : buffer_head + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      capture_valid <= active ? capture : 2'b00;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    clock_gate u_gate (
      .clk(clk),
      .enable(push && buffer_tail == POINTER_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(buffer_clock[i])
    );

    logic [125:0] word_value;

    always_ff @(posedge buffer_clock[i]) begin
      word_value <= {response_word[126:64], response_word[62:0]};
    end

    assign buffer_word[i] = word_value;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_keep[buffer_tail] <= keep;
    end
    if (take && !pop) begin
      buffer_keep[buffer_head][0] <= 1'b0;
    end
    capture_value <= {response_word[126:64], response_word[62:0]};
  end

endmodule
