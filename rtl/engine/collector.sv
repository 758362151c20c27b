// Reply collector
module collector
  import tse_pkg::*;
#(
  parameter logic [SLICES-1:0] STAGED = '0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic [SLICES-1:0]  item_valid,
  input  logic [69:0]        item [SLICES],
  output logic [SLICES-1:0]  egress_credit,

  output logic               flit_valid,
  output logic [257:0]       flit,
  input  logic [3:0]         fifo_free,

  output logic               busy
);

  localparam int BUFFER_DEPTH = EGRESS_CREDITS;
  localparam int BUFFER_ADDRESS = $clog2(BUFFER_DEPTH);
  localparam int HEADER_LANES = 3;
  localparam int PACKET_LANES = 7;

  function automatic logic [BUFFER_ADDRESS-1:0] next_entry(input logic [BUFFER_ADDRESS-1:0] pointer);
    next_entry = pointer == BUFFER_ADDRESS'(BUFFER_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Packet sender state
  // The slice whose data record is due is kept one-hot too, for the control
  // logic, so the wide record mux alone loads the encoded copy.
  logic              sending_data;
  logic [2:0]        current_slice;
  logic [SLICES-1:0] current;
  logic              fifo_open;
  logic [SLICES-1:0] header_sent;
  logic [SLICES-1:0] data_sent;
  logic [SLICES-1:0] pick;
  logic              send_header;

  assign fifo_open = fifo_free != '0;

  always_comb begin
    header_sent = pick & {SLICES{send_header}};
    data_sent = current & {SLICES{sending_data & fifo_open}};
  end

  // Input buffers and packet registers
  logic [63:0] lane [SLICES][PACKET_LANES];
  logic [2:0]  lane_fill [SLICES];
  logic [1:0]  packet_group [SLICES];
  logic [1:0]  packet_kind [SLICES];
  logic        packet_first [SLICES];
  logic [SLICES-1:0] packet_ready;
  logic [SLICES-1:0] slice_holding;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [68:0]               entry [BUFFER_DEPTH];
    logic [BUFFER_ADDRESS-1:0] write_pointer;
    logic [BUFFER_ADDRESS-1:0] read_pointer;
    logic [BUFFER_ADDRESS:0]   count;
    logic [2:0]                fill;
    logic                      ready;
    logic                      data_held;

    // Store each arriving item
    // A reply item has bit 63 clear, so bit 63 marks the reply count instead
    // of a flag of its own. Items of a staged slice come straight from a
    // spine register, whose inverted output the entries take as it is, so
    // they hold the complement.
    localparam logic [68:0] ENTRY_INVERT = {69{STAGED[s]}};

    logic [68:0] arriving;

    assign arriving = {item[s][68:64], item[s][63] | item[s][69], item[s][62:0]};

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [68:0] entry_data;

      clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(item_valid[s] && write_pointer == BUFFER_ADDRESS'(i)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= arriving ^ ENTRY_INVERT;
      end

      assign entry[i] = entry_data ^ ENTRY_INVERT;
    end

    // Head of the buffer
    logic [63:0] head_item;
    logic [1:0]  head_group;
    logic [1:0]  head_kind;
    logic        head_first;
    logic        head_end;
    logic        head_valid;

    assign {head_first, head_kind, head_group, head_item} = entry[read_pointer];
    assign head_end = head_item[63];
    assign head_valid = count != '0;

    // Gather a packet
    // A packet takes up to three items for its header and four for its data
    // flit. It closes when it is full or takes the reply count. Its header
    // lanes refill once its header has gone, but its data lanes wait until
    // the data record has gone too.
    logic       header_free;
    logic       data_free;
    logic [2:0] fill_now;
    logic       take;

    assign header_free = ~ready | header_sent[s];
    assign data_free = ~(data_held & ~data_sent[s]);
    assign fill_now = header_sent[s] ? 3'd0 : fill;
    assign take = head_valid & header_free & (fill_now < 3'(HEADER_LANES) || data_free);

    // Select the count late, since take is the deepest signal here
    logic [BUFFER_ADDRESS:0] count_kept;

    assign count_kept = count + (BUFFER_ADDRESS+1)'(item_valid[s]);

    // Lanes hold the complement, which a south-row buffer's read mux gives without an inverter
    for (genvar j = 0; j < PACKET_LANES; j++) begin : g_lane
      logic        lane_clk;
      logic [63:0] lane_data_n;

      clock_gate u_lane_gate (
        .clk(core_clk),
        .enable(take && fill_now == 3'(j)),
        .scan_en(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data_n <= ~head_item;
      end

      assign lane[s][j] = ~lane_data_n;
    end

    always_ff @(posedge core_clk) begin
      if (take && fill_now == 3'd0) begin
        packet_group[s] <= head_group;
        packet_kind[s] <= head_kind;
        packet_first[s] <= head_first;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        fill <= '0;
        ready <= 1'b0;
        data_held <= 1'b0;
        egress_credit[s] <= 1'b0;
      end
      else begin
        if (item_valid[s]) begin
          write_pointer <= next_entry(write_pointer);
        end
        if (take) begin
          read_pointer <= next_entry(read_pointer);
        end
        count <= take ? count_kept - 1'b1 : count_kept;
        egress_credit[s] <= take;
        fill <= fill_now + 3'(take);
        if (take) begin
          ready <= head_end | (fill_now == 3'(PACKET_LANES - 1));
        end
        else if (header_sent[s]) begin
          ready <= 1'b0;
        end
        if (header_sent[s]) begin
          data_held <= fill > 3'(HEADER_LANES);
        end
        else if (data_sent[s]) begin
          data_held <= 1'b0;
        end
      end
    end

    assign packet_ready[s] = ready;
    assign lane_fill[s] = fill;
    assign slice_holding[s] = (count != '0) | (fill != 3'd0) | data_held;

    // Check the buffer, from the first reset after power-up or scan shift on,
    // because either leaves any state
`ifndef SYNTHESIS
    logic checks_on = 1'b0;

    always @(posedge core_clk) begin
      checks_on <= ~scan_en & (checks_on | ~core_rst_n);
    end

    assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en || !checks_on) item_valid[s] |-> count != (BUFFER_ADDRESS+1)'(BUFFER_DEPTH) || take);
`endif
  end

  // Round robin between slices with a packet ready
  // The choice is registered a cycle ahead of its header, and leaves out the
  // slice whose header or data is written now, so the wide record mux only
  // sees registered selects.
  logic [SLICES-1:0] leaving;
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] choice;
  logic [2:0]        choice_slice;
  logic              choice_found;
  logic [2:0]        pick_slice;
  logic              pick_valid;

  assign send_header = ~sending_data & pick_valid & fifo_open;

  always_comb begin
    leaving = header_sent;
    if (sending_data) begin
      leaving = leaving | current;
    end
  end

  assign candidate = packet_ready & ~leaving;

  always_comb begin
    choice = '0;
    choice_slice = current_slice;
    choice_found = 1'b0;
    for (int i = 1; i <= SLICES; i++) begin
      if (!choice_found && candidate[3'(current_slice + 3'(i))]) begin
        choice[3'(current_slice + 3'(i))] = 1'b1;
        choice_slice = 3'(current_slice + 3'(i));
        choice_found = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
    end
    else if (!pick_valid || send_header) begin
      pick_valid <= choice_found;
    end
    if (!pick_valid || send_header) begin
      pick <= choice;
      pick_slice <= choice_slice;
    end
  end

  // Header record of the picked slice
  // Bits 22:18 carry the slice and local group to the link side, which
  // clears them.
  logic [63:0] header_lane [4];
  logic        header_tail;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      header_lane[j] = '0;
    end
    header_tail = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        header_lane[0][1:0] = packet_kind[s];
        header_lane[0][12:8] = 5'(s * GROUPS_PER_SLICE) + 5'(packet_group[s]);
        header_lane[0][16] = packet_first[s];
        header_lane[0][20:18] = 3'(s);
        header_lane[0][22:21] = packet_group[s];
        for (int j = 1; j < 4; j++) begin
          header_lane[j] = lane[s][j-1] | {64{lane_fill[s] < 3'(j)}};
        end
        header_tail = lane_fill[s] <= 3'(HEADER_LANES);
      end
    end
  end

  // Data record of the slice whose header went last
  logic [2:0]  data_fill;
  logic [63:0] data_lane [4];

  always_ff @(posedge core_clk) begin
    if (send_header) begin
      data_fill <= lane_fill[pick_slice];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      data_lane[j] = lane[current_slice][j + HEADER_LANES] | {64{data_fill <= 3'(j + HEADER_LANES)}};
    end
  end

  // Packet writer
  assign flit_valid = send_header | (sending_data & fifo_open);

  always_comb begin
    if (sending_data) begin
      flit = {1'b0, 1'b1, data_lane[3], data_lane[2], data_lane[1], data_lane[0]};
    end
    else begin
      flit = {1'b1, header_tail, header_lane[3], header_lane[2], header_lane[1], header_lane[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sending_data <= 1'b0;
      current_slice <= 3'(SLICES - 1);
      current <= '0;
    end
    else if (send_header) begin
      sending_data <= ~header_tail;
      current_slice <= pick_slice;
      current <= pick;
    end
    else if (sending_data && fifo_open) begin
      sending_data <= 1'b0;
    end
  end

  assign busy = (|slice_holding) | sending_data | pick_valid | (fifo_free != 4'(8));

endmodule
