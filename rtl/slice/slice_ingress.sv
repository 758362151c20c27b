// Slice ingress
module slice_ingress
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records from the pin registers
  input  logic         record_valid,
  input  logic [2:0]   record_opcode,
  input  logic [1:0]   record_group,
  input  logic         record_first,
  input  logic         record_last,
  input  logic [1:0]   record_count,
  input  logic [255:0] record_data,
  output logic         record_free,

  // Slice state
  input  logic         slice_ready,
  input  logic         slice_idle,
  input  logic         hold,
  input  logic         probe_credit,
  input  logic         lookup_credit,
  input  logic         queue_room,
  input  logic         scan_busy,
  input  logic         unit_busy,
  input  logic         lookups_idle,

  // Survivor replay
  input  logic         replay_valid,
  input  logic [63:0]  replay_entry,
  input  logic [1:0]   replay_group,
  input  logic         divert_active,
  input  logic         replay_paused,
  output logic         replay_pop,

  // Items to the hash
  output logic         item_issue,
  output logic         item_valid,
  output logic         item_bypass,
  output logic [63:0]  item_key,
  output logic [1:0]   item_group,
  output logic [1:0]   item_kind,
  output logic         item_epoch,

  // Reply requests
  output logic         request_valid,
  output logic [1:0]   request_type,
  output logic [1:0]   request_group,
  output logic [63:0]  request_seed,
  output logic         request_enable,
  input  logic         request_ready,

  // Clear command
  output logic         clear_valid,
  output logic [1:0]   clear_group,

  output logic         busy
);

  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_THETA = 2'd1;
  localparam logic [1:0] KIND_LOOKUP = 2'd2;

  localparam logic [1:0] REQUEST_START = 2'd0;
  localparam logic [1:0] REQUEST_END = 2'd1;
  localparam logic [1:0] REQUEST_DUMP = 2'd2;
  localparam logic [1:0] REQUEST_STATUS = 2'd3;

  localparam int RECORDS = INGRESS_CREDITS;
  localparam int POINTER_WIDTH = $clog2(RECORDS);

  typedef enum logic [1:0] {
    PHASE_HEAD,
    PHASE_END,
    PHASE_CLEAR
  } phase_t;

  // Record buffer, each entry on its own gated clock
  logic [RECORDS-1:0]     entry_clock;
  logic [2:0]             entry_opcode [RECORDS];
  logic [1:0]             entry_group [RECORDS];
  logic                   entry_first [RECORDS];
  logic                   entry_last [RECORDS];
  logic [1:0]             entry_count [RECORDS];
  logic [255:0]           entry_data [RECORDS];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored;

  logic [63:0]  seed [3];
  logic [2:0]   seed_clock;
  logic [2:0]   seed_write;
  logic [2:0]   enable;

  phase_t       phase;
  logic [1:0]   item_index;
  logic         intersect_open;
  logic [1:0]   open_group;
  logic         issue_epoch;
  logic         overlap_ok;
  logic         start_accepted;
  logic         end_accepted;

  logic         head_present;
  logic [2:0]   head_opcode;
  logic [1:0]   head_group;
  logic         head_first;
  logic         head_last;
  logic [1:0]   head_count;
  logic [255:0] head_data;
  logic [63:0]  head_item;
  logic [1:0]   head_command;
  logic         head_enable;
  logic         group_defined;

  logic         replay_active;
  logic         items_go;
  logic         lookups_go;
  logic         issue;
  logic         issue_kind_theta;
  logic         pop;

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    clock_gate u_gate (
      .clk(clk),
      .enable(record_valid && write_pointer == POINTER_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [2:0]   opcode_value;
    logic [1:0]   group_value;
    logic         first_value;
    logic         last_value;
    logic [1:0]   count_value;
    logic [255:0] data_value;

    always_ff @(posedge entry_clock[i]) begin
      opcode_value <= record_opcode;
      group_value <= record_group;
      first_value <= record_first;
      last_value <= record_last;
      count_value <= record_count;
      data_value <= record_data;
    end

    assign entry_opcode[i] = opcode_value;
    assign entry_group[i] = group_value;
    assign entry_first[i] = first_value;
    assign entry_last[i] = last_value;
    assign entry_count[i] = count_value;
    assign entry_data[i] = data_value;
  end

  // Look at the head record
  always_comb begin
    head_present = stored != '0 && slice_ready;
    head_opcode = entry_opcode[read_pointer];
    head_group = entry_group[read_pointer];
    head_first = entry_first[read_pointer];
    head_last = entry_last[read_pointer];
    head_count = entry_count[read_pointer];
    head_data = entry_data[read_pointer];
    head_item = head_data[64*item_index +: 64];
    head_command = head_data[1:0];
    group_defined = head_group != 2'd3;
    head_enable = group_defined && enable[head_group];
  end

  // Replay survivors ahead of new records
  assign replay_active = replay_valid && !divert_active && !replay_paused;
  assign replay_pop = replay_active && probe_credit;
  assign items_go = !replay_active && probe_credit && queue_room && !hold && !scan_busy && lookups_idle;
  assign lookups_go = !replay_active && lookup_credit && queue_room && !hold && !scan_busy;

  // Decide what the head record does this cycle
  always_comb begin
    issue = 1'b0;
    issue_kind_theta = 1'b0;
    pop = 1'b0;
    request_valid = 1'b0;
    request_type = REQUEST_START;
    request_group = head_group;
    clear_valid = 1'b0;
    clear_group = head_group;
    if (phase == PHASE_END) begin
      request_valid = 1'b1;
      request_type = REQUEST_END;
      request_group = open_group;
      pop = request_ready;
    end
    else if (phase == PHASE_CLEAR) begin
      pop = !unit_busy;
    end
    else if (head_present) begin
      case (head_opcode)
        OP_UPDATE, OP_UNION: begin
          if (!head_enable) begin
            pop = 1'b1;
          end
          else if (items_go) begin
            issue = 1'b1;
            issue_kind_theta = head_opcode == OP_UNION && head_first && item_index == 2'd0;
            pop = item_index == head_count;
          end
        end
        OP_INTERSECT: begin
          if (!group_defined) begin
            pop = 1'b1;
          end
          else if (head_first && !intersect_open) begin
            request_valid = slice_idle || overlap_ok;
            request_type = REQUEST_START;
          end
          else if (lookups_go) begin
            issue = 1'b1;
            pop = item_index == head_count && !head_last;
          end
        end
        OP_DUMP: begin
          if (!group_defined) begin
            pop = 1'b1;
          end
          else begin
            request_valid = slice_idle;
            request_type = REQUEST_DUMP;
            pop = slice_idle && request_ready;
          end
        end
        OP_CONFIG: begin
          if (!group_defined || head_command == CMD_SEED || head_command == CMD_ENABLE) begin
            pop = 1'b1;
          end
          else if (head_command == CMD_STATUS) begin
            request_valid = slice_idle;
            request_type = REQUEST_STATUS;
            pop = slice_idle && request_ready;
          end
          else begin
            clear_valid = slice_idle && !scan_busy;
          end
        end
        OP_ABORT: begin
          pop = !intersect_open;
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end
  end

  assign request_seed = seed[request_group];
  assign request_enable = enable[request_group];

  assign start_accepted = request_valid && request_ready && request_type == REQUEST_START;
  assign end_accepted = request_valid && request_ready && request_type == REQUEST_END;

  // Advance the buffer and the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      phase <= PHASE_HEAD;
      item_index <= '0;
      intersect_open <= 1'b0;
      issue_epoch <= 1'b0;
      overlap_ok <= 1'b0;
      enable <= 3'b111;
    end
    else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (POINTER_WIDTH+1)'(record_valid) - (POINTER_WIDTH+1)'(pop);

      if (pop) begin
        item_index <= '0;
      end
      else if (issue) begin
        item_index <= item_index + 2'd1;
      end

      // Open and close an intersect reply, each with the other epoch
      if (start_accepted) begin
        intersect_open <= 1'b1;
        open_group <= head_group;
        issue_epoch <= !issue_epoch;
      end
      if (end_accepted) begin
        intersect_open <= 1'b0;
      end

      // Let the next reply start behind the lookups of this one only while
      // nothing else has been issued, popped or cleared since its end
      if (end_accepted) begin
        overlap_ok <= 1'b1;
      end
      else if (phase == PHASE_HEAD && (issue || pop || clear_valid || start_accepted)) begin
        overlap_ok <= 1'b0;
      end

      case (phase)
        PHASE_HEAD: begin
          if (head_present && head_opcode == OP_INTERSECT && group_defined && intersect_open && issue && item_index == head_count && head_last) begin
            phase <= PHASE_END;
          end
          if (head_present && head_opcode == OP_ABORT && intersect_open) begin
            phase <= PHASE_END;
          end
          if (clear_valid) begin
            phase <= PHASE_CLEAR;
          end
        end
        default: begin
          if (pop) begin
            phase <= PHASE_HEAD;
          end
        end
      endcase

      // Apply seed and enable writes in record order
      if (head_present && head_opcode == OP_CONFIG && group_defined && phase == PHASE_HEAD) begin
        if (head_command == CMD_ENABLE) begin
          enable[head_group] <= head_data[64];
        end
      end
    end
  end

  // Write the seeds on gated clocks, clearing them in reset
  for (genvar g = 0; g < 3; g++) begin : g_seed
    assign seed_write[g] = !rst_n || (head_present && head_opcode == OP_CONFIG && head_group == 2'(g) && head_command == CMD_SEED && phase == PHASE_HEAD);

    clock_gate u_seed_gate (
      .clk(clk),
      .enable(seed_write[g]),
      .scan_en(scan_en),
      .gated_clk(seed_clock[g])
    );

    logic [63:0] seed_value;

    always_ff @(posedge seed_clock[g]) begin
      if (!rst_n) begin
        seed_value <= '0;
      end
      else begin
        seed_value <= head_data[127:64];
      end
    end

    assign seed[g] = seed_value;
  end

  // Register the item for the hash, an update key with its seed applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end
    else begin
      item_valid <= replay_pop || issue;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pop) begin
      item_bypass <= 1'b1;
      item_key <= {1'b0, replay_entry[62:0]};
      item_group <= replay_group;
      item_kind <= replay_entry[63] ? KIND_THETA : KIND_INSERT;
      item_epoch <= 1'b0;
    end
    else if (issue) begin
      item_bypass <= head_opcode != OP_UPDATE;
      item_key <= head_opcode == OP_UPDATE ? head_item ^ seed[head_group] : head_item;
      item_group <= head_group;
      item_epoch <= issue_epoch;
      if (head_opcode == OP_INTERSECT) begin
        item_kind <= KIND_LOOKUP;
      end
      else if (issue_kind_theta) begin
        item_kind <= KIND_THETA;
      end
      else begin
        item_kind <= KIND_INSERT;
      end
    end
  end

  // Free the entry straight to the credit pin register, which saves a cycle of the credit loop
  assign record_free = pop;

  assign item_issue = replay_pop || issue;
  assign busy = stored != '0 || phase != PHASE_HEAD || item_valid;

endmodule
