// Reply collector
module collector
  import tse_pkg::*;
(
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

  // Packet sender state
  logic       sending_data;
  logic [2:0] current_slice;
  logic       fifo_open;
  logic [SLICES-1:0] flit_ready;
  logic [SLICES-1:0] flit_sent;

  assign fifo_open = fifo_free != '0;

  always_comb begin
    flit_sent = '0;
    flit_sent[current_slice] = sending_data & fifo_open;
  end

  // Input buffers and packing registers
  logic [63:0] lane [SLICES][4];
  logic [2:0]  lane_fill [SLICES];
  logic [1:0]  flit_group [SLICES];
  logic [1:0]  flit_kind [SLICES];
  logic        flit_first [SLICES];
  logic        flit_end [SLICES];
  logic [SLICES-1:0] slice_holding;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [69:0]               entry [BUFFER_DEPTH];
    logic [BUFFER_ADDRESS-1:0] write_pointer;
    logic [BUFFER_ADDRESS-1:0] read_pointer;
    logic [BUFFER_ADDRESS:0]   count;
    logic [2:0]                fill;
    logic                      ready;
    logic [1:0]                group;
    logic [1:0]                kind;
    logic                      first;
    logic                      end_flit;

    // Store each arriving item
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [69:0] entry_data;

      clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(item_valid[s] && write_pointer == BUFFER_ADDRESS'(i)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= item[s];
      end

      assign entry[i] = entry_data;
    end

    // Head of the buffer
    logic [63:0] head_item;
    logic [1:0]  head_group;
    logic [1:0]  head_kind;
    logic        head_first;
    logic        head_end;
    logic        head_valid;

    assign {head_end, head_first, head_kind, head_group, head_item} = entry[read_pointer];
    assign head_valid = count != '0;

    // Pack items into lanes
    // An end marker closes a partial flit first, and then takes lane 0 of an
    // empty packing register as the end flit.
    logic       packing_free;
    logic [2:0] fill_now;
    logic       take;
    logic       close;

    assign packing_free = ~ready | flit_sent[s];
    assign fill_now = flit_sent[s] ? 3'd0 : fill;
    assign close = head_valid & packing_free & head_end & (fill_now != 3'd0);
    assign take = head_valid & packing_free & ~close;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic        lane_clk;
      logic [63:0] lane_data;

      clock_gate u_lane_gate (
        .clk(core_clk),
        .enable(take && fill_now == 3'(j)),
        .scan_en(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= head_item;
      end

      assign lane[s][j] = lane_data;
    end

    always_ff @(posedge core_clk) begin
      if (take && fill_now == 3'd0) begin
        group <= head_group;
        kind <= head_kind;
        first <= head_first;
        end_flit <= head_end;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        fill <= '0;
        ready <= 1'b0;
        egress_credit[s] <= 1'b0;
      end
      else begin
        write_pointer <= write_pointer + BUFFER_ADDRESS'(item_valid[s]);
        read_pointer <= read_pointer + BUFFER_ADDRESS'(take);
        count <= count + (BUFFER_ADDRESS+1)'(item_valid[s]) - (BUFFER_ADDRESS+1)'(take);
        egress_credit[s] <= take;
        if (take) begin
          fill <= fill_now + 3'd1;
          ready <= head_end | (fill_now == 3'd3);
        end
        else if (close) begin
          ready <= 1'b1;
        end
        else if (flit_sent[s]) begin
          fill <= 3'd0;
          ready <= 1'b0;
        end
      end
    end

    assign flit_ready[s] = ready;
    assign lane_fill[s] = fill;
    assign flit_group[s] = group;
    assign flit_kind[s] = kind;
    assign flit_first[s] = first;
    assign flit_end[s] = end_flit;
    assign slice_holding[s] = (count != '0) | (fill != 3'd0);

    assert property (@(posedge core_clk) disable iff (!core_rst_n) item_valid[s] |-> count != (BUFFER_ADDRESS+1)'(BUFFER_DEPTH) || take);
  end

  // Round robin between slices with a flit ready
  // The choice is registered a cycle ahead of its header, and leaves out the
  // slice whose header or data is written now, so the wide record mux only
  // sees registered selects.
  logic [SLICES-1:0] leaving;
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] choice;
  logic [2:0]        choice_slice;
  logic              choice_found;
  logic [SLICES-1:0] pick;
  logic [2:0]        pick_slice;
  logic              pick_valid;
  logic              send_header;

  assign send_header = ~sending_data & pick_valid & fifo_open;

  always_comb begin
    leaving = '0;
    if (send_header) begin
      leaving = pick;
    end
    if (sending_data) begin
      leaving[current_slice] = 1'b1;
    end
  end

  assign candidate = flit_ready & ~leaving;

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

  // Header of the picked slice's flit
  logic [17:0] header_field [SLICES];
  logic [17:0] header;

  always_comb begin
    header = '0;
    for (int s = 0; s < SLICES; s++) begin
      header_field[s] = '0;
      header_field[s][1:0] = flit_kind[s];
      header_field[s][12:8] = 5'(s * GROUPS_PER_SLICE) + 5'(flit_group[s]);
      header_field[s][16] = flit_first[s];
      header_field[s][17] = flit_end[s];
      header = header | (header_field[s] & {18{pick[s]}});
    end
  end

  // Packet writer
  // Each packet is a header record and the data record of one flit. The
  // packing register empties as its flit is sent, so a slice never has a
  // second flit ready to extend the packet.
  logic [63:0] data_lane [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      data_lane[j] = lane[current_slice][j] | {64{lane_fill[current_slice] <= 3'(j)}};
    end
  end

  assign flit_valid = send_header | (sending_data & fifo_open);

  always_comb begin
    if (sending_data) begin
      flit = {1'b0, 1'b1, data_lane[3], data_lane[2], data_lane[1], data_lane[0]};
    end
    else begin
      flit = {1'b1, 1'b0, {192{1'b1}}, 46'd0, header};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sending_data <= 1'b0;
      current_slice <= 3'(SLICES - 1);
    end
    else if (send_header) begin
      sending_data <= 1'b1;
      current_slice <= pick_slice;
    end
    else if (sending_data && fifo_open) begin
      sending_data <= 1'b0;
    end
  end

  assign busy = (|slice_holding) | sending_data | pick_valid | (fifo_free != 4'(8));

endmodule
