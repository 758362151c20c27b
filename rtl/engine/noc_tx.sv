// Egress link sender
module noc_tx
  import tse_pkg::*;
(
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         link_rst_n,
  input  logic         core_rst_n_seen,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [257:0] record,
  output logic         record_pop,

  output logic         tx_valid,
  output logic         tx_head,
  output logic         tx_tail,
  output logic [255:0] tx_data,
  input  logic         tx_credit
);

  localparam int CREDIT_WIDTH = $clog2(LINK_CREDITS + 1);

  localparam logic [1:0] PHASE_RECORD = 2'd0;
  localparam logic [1:0] PHASE_EMPTY = 2'd1;
  localparam logic [1:0] PHASE_END_HEADER = 2'd2;
  localparam logic [1:0] PHASE_END_COUNT = 2'd3;

  // Abort flit: 2^63 in every lane, which no data flit of a reply can carry
  localparam logic [255:0] ABORT_FLIT = {4{1'b1, 63'd0}};

  function automatic logic [63:0] end_header(input logic [1:0] kind, input logic [4:0] group);
    end_header = '0;
    end_header[1:0] = kind;
    end_header[12:8] = group;
    end_header[17] = 1'b1;
  endfunction

  // Record fields
  // A lane with bit 63 set is empty when bit 62 is set too, and otherwise
  // holds the reply count that the collector put behind the last item. A
  // header also carries its slice and local group in bits 22:18, which the
  // link never sees.
  logic              record_head;
  logic              record_tail;
  logic [255:0]      record_data;
  logic [1:0]        record_kind;
  logic [4:0]        record_group;
  logic              record_first;
  logic [2:0]        record_slice;
  logic [1:0]        record_local;
  logic [3:0]        lane_count;
  logic [3:0]        lane_item;
  logic              has_count;
  logic              has_items;
  logic [31:0]       count;
  logic [255:0]      count_mask;

  assign {record_head, record_tail, record_data} = record;
  assign record_kind = record_data[1:0];
  assign record_group = record_data[12:8];
  assign record_first = record_data[16];
  assign record_slice = record_data[20:18];
  assign record_local = record_data[22:21];

  always_comb begin
    count = '0;
    for (int l = 0; l < 4; l++) begin
      lane_count[l] = record_data[64*l+63] & ~record_data[64*l+62];
      lane_item[l] = ~record_data[64*l+63];
      count_mask[64*l +: 64] = {64{lane_count[l]}};
      count = count | (record_data[64*l +: 32] & {32{lane_count[l]}});
    end
    if (record_head) begin
      lane_item[0] = 1'b0;
    end
  end

  assign has_count = |lane_count;
  assign has_items = |lane_item;

  // Link state
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    packet_open;
  logic                    aborted_end_open;
  logic                    skipping;
  logic [1:0]              phase;
  logic [1:0]              packet_kind;
  logic [4:0]              packet_group;
  logic [2:0]              packet_slice;
  logic [SLICES-1:0]       resyncing;

  // Open replies, one at most per slice
  logic [SLICES-1:0] reply_open;
  logic [1:0]        reply_kind [SLICES];
  logic [1:0]        reply_local [SLICES];
  logic              ending;
  logic [2:0]        ending_slice;
  logic              ending_found;

  always_comb begin
    ending_slice = '0;
    ending_found = 1'b0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (reply_open[s]) begin
        ending_slice = 3'(s);
        ending_found = 1'b1;
      end
    end
  end

  // Choose this cycle's flit
  // While the core side is in reset every record is stale, so the FIFO is
  // emptied. An open packet is then closed with the abort flit, and every
  // reply that has not sent its end count gets an aborted end, whose count
  // lanes are all ones.
  // Records written after the reset wait until that is done. After a link
  // reset each slice drops its packets up to its next first packet.
  logic        have_credit;
  logic        core_reset;
  logic        closing;
  logic        drop_header;
  logic        drop_record;
  logic        pass_record;
  logic        take_count;
  logic        send_abort;
  logic        send_reply_end;
  logic        send_record;
  logic        send_empty;
  logic        send_end_header;
  logic        send_end_count;
  logic        send;
  logic        pop;
  logic        head_sent;

  // Select the credit count late, since send is the deepest signal here
  logic [CREDIT_WIDTH-1:0] credits_kept;

  assign have_credit = credits != '0;
  assign credits_kept = credits + CREDIT_WIDTH'(tx_credit);
  assign core_reset = ~core_rst_n_seen;
  assign closing = ending | core_reset;
  assign pass_record = record_valid & ~closing & (phase == PHASE_RECORD);
  assign drop_header = record_head & resyncing[record_slice] & ~record_first;
  assign drop_record = pass_record & (head_sent | (record_head ? drop_header : skipping));
  assign take_count = pass_record & ~drop_record & record_head & record_tail & ~has_items;
  assign send_record = pass_record & ~drop_record & ~take_count & have_credit;
  assign send_empty = record_valid & ~closing & (phase == PHASE_EMPTY) & have_credit;
  assign send_end_header = record_valid & ~closing & (phase == PHASE_END_HEADER) & have_credit;
  assign send_end_count = record_valid & ~closing & (phase == PHASE_END_COUNT) & have_credit;
  assign send_abort = closing & packet_open & have_credit;
  assign send_reply_end = closing & ~packet_open & ending_found & have_credit;
  assign send = send_record | send_empty | send_end_header | send_end_count | send_abort | send_reply_end;

  // Pop a record once its last flit has left, never in link reset
  always_comb begin
    pop = drop_record | send_end_count;
    if (send_record) begin
      pop = ~(record_tail & (record_head | has_count));
    end
    if (send_empty) begin
      pop = ~has_count;
    end
    if (core_reset) begin
      pop = record_valid;
    end
  end

  // Pop nothing in the first cycle of a NoC reset, whose flit never leaves
  assign record_pop = noc_rst_n & link_rst_n & pop;

  // Head record partly sent
  // A record that expands into several flits stays at the head until its
  // last one has gone. The flag outlives a NoC reset, so that the rest of
  // such a record is dropped after it, as the rest of every reply that had
  // sent a flit is.
  always_ff @(posedge noc_clk) begin
    if (core_reset || record_pop) begin
      head_sent <= 1'b0;
    end
    else if (noc_rst_n && link_rst_n && send && !closing) begin
      head_sent <= 1'b1;
    end
  end

  // Link credit count
  // It follows the pin's reset, so that a credit in the first cycle after a
  // NoC reset counts while the rest of the sender is still in reset.
  always_ff @(posedge noc_clk) begin
    if (!link_rst_n) begin
      credits <= '0;
    end
    else begin
      credits <= send ? credits_kept - CREDIT_WIDTH'(1) : credits_kept;
    end
  end

  // Link port registers
  // They also clear on the pin's reset, so that tx_valid is 0 from the first
  // cycle of a NoC reset, one cycle before the registered reset acts.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n || !link_rst_n) begin
      tx_valid <= 1'b0;
      tx_head <= 1'b0;
      tx_tail <= 1'b0;
    end
    else begin
      tx_valid <= send;
      tx_head <= (send_record & record_head) | send_end_header | send_reply_end;
      tx_tail <= (send_record & record_tail & ~record_head) | send_empty | send_end_count | send_abort;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      packet_open <= 1'b0;
      skipping <= 1'b1;
      phase <= PHASE_RECORD;
      resyncing <= '1;
      reply_open <= '0;
      ending <= 1'b0;
      aborted_end_open <= 1'b0;
    end
    else begin

      // Framing of the packet on the link
      if (send_abort || send_empty || send_end_count || (send_record && record_tail && !record_head)) begin
        packet_open <= 1'b0;
      end
      else if (send_end_header || send_reply_end || (send_record && record_head)) begin
        packet_open <= 1'b1;
      end
      if (send_reply_end) begin
        aborted_end_open <= 1'b1;
      end
      else if (send_abort) begin
        aborted_end_open <= 1'b0;
      end

      // Skip the data records of a dropped packet
      if (core_reset) begin
        skipping <= 1'b1;
      end
      else if (pass_record && record_head) begin
        skipping <= drop_header;
      end

      // Expand a record into the flits that follow it
      if (core_reset) begin
        phase <= PHASE_RECORD;
      end
      else if (take_count) begin
        phase <= PHASE_END_HEADER;
      end
      else if (send_record && record_head && record_tail) begin
        phase <= PHASE_EMPTY;
      end
      else if (send_record && record_tail && has_count) begin
        phase <= PHASE_END_HEADER;
      end
      else if (send_empty) begin
        phase <= has_count ? PHASE_END_HEADER : PHASE_RECORD;
      end
      else if (send_end_header) begin
        phase <= PHASE_END_COUNT;
      end
      else if (send_end_count) begin
        phase <= PHASE_RECORD;
      end

      // Track each slice's open reply
      // A reply stays open until its end count has gone, so an end packet
      // that the core reset cuts is followed by an aborted end.
      if (send_record && record_head && record_first) begin
        resyncing[record_slice] <= 1'b0;
        reply_open[record_slice] <= 1'b1;
      end
      if (send_end_count) begin
        reply_open[packet_slice] <= 1'b0;
      end
      if (send_reply_end) begin
        reply_open[ending_slice] <= 1'b0;
      end

      // Close what the core reset left open
      if (core_reset) begin
        ending <= 1'b1;
      end
      else if (!packet_open && !ending_found) begin
        ending <= 1'b0;
      end
    end

    if (pass_record && record_head) begin
      packet_kind <= record_kind;
      packet_group <= record_group;
      packet_slice <= record_slice;
    end
    if (send_record && record_head && record_first) begin
      reply_kind[record_slice] <= record_kind;
      reply_local[record_slice] <= record_local;
    end
  end

  // Flit data
  // The register holds the complement, so its inverted output drives the
  // pins without an inverter on every bit.
  logic [255:0] flit;
  logic [255:0] tx_data_n;
  logic         data_clk;

  always_comb begin
    flit = '1;
    if (send_record) begin
      flit = record_data | count_mask;
      flit[22:18] = flit[22:18] & {5{~record_head}};
    end
    else if (send_end_header) begin
      flit[63:0] = end_header(packet_kind, packet_group);
    end
    else if (send_end_count) begin
      flit[63:0] = {32'd0, count};
    end
    else if (send_reply_end) begin
      flit[63:0] = end_header(reply_kind[ending_slice], 5'(3 * ending_slice) + 5'(reply_local[ending_slice]));
    end
    else if (send_abort && !aborted_end_open) begin
      flit = ABORT_FLIT;
    end
  end

  clock_gate u_data_gate (
    .clk(noc_clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data_n <= ~flit;
  end

  assign tx_data = ~tx_data_n;

  // Checks
  // Hold them off from power-up or scan shift until the next reset, because
  // either leaves any state.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always @(posedge noc_clk) begin
    checks_on <= ~scan_en & (checks_on | ~noc_rst_n);
  end

  assert property (@(posedge noc_clk) disable iff (!noc_rst_n || scan_en || !checks_on) !(tx_credit && &credits));
  assert property (@(posedge noc_clk) disable iff (!noc_rst_n || scan_en || !checks_on) send_record && !record_head |-> packet_open);
  assert property (@(posedge noc_clk) disable iff (!noc_rst_n || scan_en || !checks_on) send_record && record_head |-> !packet_open);
`endif

endmodule
