// Slice egress
module slice_egress
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reply requests from the ingress
  input  logic         request_valid,
  input  logic [1:0]   request_type,
  input  logic [1:0]   request_group,
  input  logic [63:0]  request_seed,
  input  logic         request_enable,
  output logic         request_ready,
  output logic         scan_busy,

  // Group state
  input  logic [188:0] theta_all,
  input  logic [32:0]  count_all,
  input  logic [5:0]   group_region,

  // Intersect matches and the lookups still open in each epoch
  input  logic         match_valid,
  input  logic [62:0]  match_hash,
  output logic         match_ready,
  output logic         match_epoch,
  input  logic [1:0]   lookups_empty,

  // Region reader for the dump
  output logic         reader_start,
  output logic [1:0]   reader_region,
  output logic [62:0]  reader_bound,
  input  logic         reader_busy,
  input  logic         reader_item_valid,
  input  logic [62:0]  reader_item_value,
  output logic         reader_item_ready,

  // Items to the collector
  input  logic         credit_return,
  output logic         send_valid,
  output logic [63:0]  send_item,
  output logic [1:0]   send_group,
  output logic [1:0]   send_kind,
  output logic         send_first,
  output logic         send_end,

  output logic         busy
);

  localparam logic [1:0] REQUEST_START = 2'd0;
  localparam logic [1:0] REQUEST_END = 2'd1;
  localparam logic [1:0] REQUEST_DUMP = 2'd2;
  localparam logic [1:0] REQUEST_STATUS = 2'd3;

  localparam int DEPTH = 6;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 70;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_THETA,
    STATE_STATUS,
    STATE_DUMP_START,
    STATE_DUMP,
    STATE_END
  } egress_state_t;

  egress_state_t state;
  logic [1:0]  group;
  logic [1:0]  kind;
  logic [1:0]  request_kind;
  logic [63:0] seed;
  logic        seed_clock;
  logic        enable;
  logic [1:0]  status_step;
  logic [31:0] reply_items;
  logic        reader_started;
  logic        reply_epoch;
  logic        next_valid;
  logic [1:0]  next_group;
  logic        overlap_ready;
  logic        theta_pushed;
  logic        start_taken;

  logic [62:0] theta_group;
  logic [10:0] count_group;

  // Output FIFO of reply items
  logic [ENTRY_WIDTH-1:0] fifo_entry [DEPTH];
  logic [DEPTH-1:0]       fifo_clock;
  logic [POINTER_WIDTH-1:0] fifo_head;
  logic [POINTER_WIDTH-1:0] fifo_tail;
  logic [3:0]  fifo_count;
  logic [3:0]  credits;

  logic        push;
  logic        push_item_counted;
  logic [63:0] push_item;
  logic        push_first;
  logic        push_end;
  logic        sequence_push;
  logic        sequence_room;
  logic        send;

  assign theta_group = theta_all[63*group +: 63];
  assign count_group = count_all[11*group +: 11];

  always_comb begin
    case (request_type)
      REQUEST_DUMP: request_kind = KIND_DUMP;
      REQUEST_STATUS: request_kind = KIND_STATUS;
      default: request_kind = KIND_INTERSECT;
    endcase
  end

  // Take the start of the next intersect while this one waits for its lookups
  assign overlap_ready = state == STATE_END && kind == KIND_INTERSECT && !next_valid;
  assign request_ready = state == STATE_IDLE || (request_type == REQUEST_START && overlap_ready);
  assign start_taken = request_valid && request_type == REQUEST_START && overlap_ready;

  // Hold new records from the accepted request until the dump has read its
  // last slot or the status count is queued. Theta and the count are read
  // live, so an item that passed the filter in the meantime would leak in.
  assign scan_busy = (state == STATE_THETA && kind != KIND_INTERSECT) || state == STATE_STATUS || state == STATE_DUMP_START || state == STATE_DUMP;

  // Matches reserve their room a cycle ahead, and push before the sequencer
  assign sequence_room = fifo_count < 4'(DEPTH) && !match_valid;

  always_comb begin
    sequence_push = 1'b0;
    push_item = {1'b0, match_hash};
    push_first = 1'b0;
    push_end = 1'b0;
    reader_item_ready = 1'b0;
    case (state)
      STATE_THETA: begin
        sequence_push = sequence_room;
        push_item = {1'b0, theta_group};
        push_first = 1'b1;
      end
      STATE_STATUS: begin
        sequence_push = sequence_room;
        case (status_step)
          2'd0: push_item = {47'd0, enable, 5'd0, count_group};
          2'd1: push_item = {32'd0, seed[63:32]};
          default: push_item = {32'd0, seed[31:0]};
        endcase
      end
      STATE_DUMP: begin
        reader_item_ready = sequence_room;
        sequence_push = sequence_room && reader_item_valid;
        push_item = {1'b0, reader_item_value};
      end
      STATE_END: begin
        sequence_push = sequence_room && lookups_empty[reply_epoch];
        push_item = {32'd0, reply_items};
        push_end = 1'b1;
      end
      default: begin
      end
    endcase

    // A match can arrive while the end of its reply waits, and then goes first
    if (match_valid) begin
      push_item = {1'b0, match_hash};
      push_first = 1'b0;
      push_end = 1'b0;
    end
    push = match_valid || sequence_push;
    push_item_counted = push && !push_end;
  end

  // Release the matches of the next reply in the cycle that its theta is queued
  assign theta_pushed = state == STATE_THETA && kind == KIND_INTERSECT && sequence_push;
  assign match_epoch = reply_epoch ^ theta_pushed;

  // Sequence each reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      reader_start <= 1'b0;
      reply_epoch <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      reader_start <= 1'b0;
      if (theta_pushed) begin
        reply_epoch <= !reply_epoch;
      end
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            group <= request_group;
            kind <= request_kind;
            enable <= request_enable;
            status_step <= '0;
            state <= request_type == REQUEST_END ? STATE_END : STATE_THETA;
          end
        end
        STATE_THETA: begin
          if (sequence_push) begin
            if (kind == KIND_STATUS) begin
              state <= STATE_STATUS;
            end
            else if (kind == KIND_DUMP) begin
              state <= STATE_DUMP_START;
            end
            else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_STATUS: begin
          if (sequence_push) begin
            status_step <= status_step + 2'd1;
            if (status_step == 2'd2) begin
              state <= STATE_END;
            end
          end
        end
        STATE_DUMP_START: begin
          reader_start <= 1'b1;
          reader_started <= 1'b0;
          state <= STATE_DUMP;
        end
        STATE_DUMP: begin
          reader_started <= 1'b1;
          if (reader_started && !reader_busy) begin
            state <= STATE_END;
          end
        end
        STATE_END: begin
          if (sequence_push) begin
            if (next_valid || start_taken) begin
              group <= next_valid ? next_group : request_group;
              kind <= KIND_INTERSECT;
              next_valid <= 1'b0;
              state <= STATE_THETA;
            end
            else begin
              state <= STATE_IDLE;
            end
          end
          else if (start_taken) begin
            next_valid <= 1'b1;
            next_group <= request_group;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Take the seed of an accepted request on a gated clock
  clock_gate u_seed_gate (
    .clk(clk),
    .enable(rst_n && state == STATE_IDLE && request_valid),
    .scan_en(scan_en),
    .gated_clk(seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed <= request_seed;
  end

  assign reader_region = group_region[2*group +: 2];
  assign reader_bound = theta_group;

  // Count the items of the open reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_items <= '0;
    end
    else if (push_end && push) begin
      reply_items <= '0;
    end
    else if (push_item_counted) begin
      reply_items <= reply_items + 32'd1;
    end
  end

  // Queue the items and send them while the collector has credits
  assign send = fifo_count != '0 && credits != '0;
  assign match_ready = fifo_count < 4'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      credits <= 4'(EGRESS_CREDITS);
    end
    else begin
      if (push) begin
        fifo_tail <= fifo_tail == POINTER_WIDTH'(DEPTH - 1) ? '0 : fifo_tail + 1'b1;
      end
      if (send) begin
        fifo_head <= fifo_head == POINTER_WIDTH'(DEPTH - 1) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(send);
      credits <= credits + 4'(credit_return) - 4'(send);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(push && fifo_tail == POINTER_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(fifo_clock[i])
    );

    logic [ENTRY_WIDTH-1:0] entry_value;

    always_ff @(posedge fifo_clock[i]) begin
      entry_value <= {push_end, push_first, kind, group, push_item};
    end

    assign fifo_entry[i] = entry_value;
  end

  assign send_valid = send;
  assign {send_end, send_first, send_kind, send_group, send_item} = fifo_entry[fifo_head];

  assign busy = state != STATE_IDLE || fifo_count != '0;

endmodule
