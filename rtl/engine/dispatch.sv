// Record dispatch to the slices
module dispatch
  import tse_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               noc_rst_n_seen,
  input  logic               scan_en,

  input  logic               record_valid,
  input  logic [267:0]       record,
  output logic               record_pop,
  output logic               cut_mark,
  input  logic               cut_reached,

  input  logic [SLICES-1:0]  slice_credit,

  output logic [SLICES-1:0]  spine_valid,
  output logic [2:0]         spine_opcode,
  output logic [1:0]         spine_group,
  output logic               spine_first,
  output logic               spine_last,
  output logic [1:0]         spine_count,
  output logic [255:0]       spine_data,

  output logic               busy
);

  localparam int CREDIT_WIDTH = $clog2(INGRESS_CREDITS + 1);

  // Record fields
  logic [2:0]   head_opcode;
  logic [4:0]   head_group;
  logic         head_first;
  logic         head_last;
  logic [1:0]   head_count;
  logic [255:0] head_data;
  logic [2:0]   head_slice;
  logic [1:0]   head_local;

  assign {head_opcode, head_group, head_first, head_last, head_count, head_data} = record;
  assign head_slice = 3'(head_group / 5'd3);
  assign head_local = 2'(head_group % 5'd3);

  // Credits per slice
  logic [CREDIT_WIDTH-1:0] credit [SLICES];
  logic [SLICES-1:0]       credit_spent;

  // Open packet and cut detection
  // Wait one cycle after the reset is first seen, so the write pointer of the
  // last flit before it has crossed too. That pointer marks the cut.
  logic       open;
  logic [2:0] open_slice;
  logic [1:0] open_local;
  logic       cut_pending;
  logic [1:0] noc_reset_delay;
  logic       noc_reset_event;

  assign noc_reset_event = noc_reset_delay[0] & ~noc_reset_delay[1];
  assign cut_mark = noc_reset_event;

  // Send decision
  // After a core reset every record up to the next start record belongs to a
  // packet that overlapped the reset, so it is dropped. Start records go no
  // further. Once the records before the cut have gone, a packet still open
  // is closed with an abort record.
  logic head_start;
  logic resync;
  logic drop_record;
  logic abort_before;
  logic abort_cut;
  logic send_abort;
  logic send_record;

  assign head_start = head_opcode == OP_ABORT;
  assign abort_before = record_valid & head_first & open;
  assign abort_cut = cut_pending & cut_reached & open;
  assign drop_record = record_valid & (resync | head_start) & ~abort_cut;
  assign send_abort = (abort_before | abort_cut) & (credit[open_slice] != '0);
  assign send_record = record_valid & ~resync & ~head_start & ~abort_before & ~abort_cut & (credit[head_slice] != '0);
  assign record_pop = send_record | drop_record;

  always_comb begin
    credit_spent = '0;
    if (send_record) begin
      credit_spent[head_slice] = 1'b1;
    end
    if (send_abort) begin
      credit_spent[open_slice] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        credit[s] <= CREDIT_WIDTH'(INGRESS_CREDITS);
      end
      else begin
        credit[s] <= credit[s] + CREDIT_WIDTH'(slice_credit[s]) - CREDIT_WIDTH'(credit_spent[s]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    noc_reset_delay <= {noc_reset_delay[0], ~noc_rst_n_seen};
    if (!core_rst_n) begin
      resync <= 1'b1;
      open <= 1'b0;
      cut_pending <= 1'b0;
    end
    else begin
      if (drop_record && head_start) begin
        resync <= 1'b0;
      end
      if (send_record) begin
        open <= ~head_last;
      end
      else if (send_abort) begin
        open <= 1'b0;
      end
      if (noc_reset_event) begin
        cut_pending <= 1'b1;
      end
      else if (cut_reached && (!open || send_abort)) begin
        cut_pending <= 1'b0;
      end
    end
    if (send_record) begin
      open_slice <= head_slice;
      open_local <= head_local;
    end
  end

  // Spine output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spine_valid <= '0;
    end
    else begin
      spine_valid <= credit_spent;
    end
    if (send_record) begin
      spine_opcode <= head_opcode;
      spine_group <= head_local;
      spine_first <= head_first;
      spine_last <= head_last;
      spine_count <= head_count;
    end
    else if (send_abort) begin
      spine_opcode <= OP_ABORT;
      spine_group <= open_local;
      spine_first <= 1'b0;
      spine_last <= 1'b1;
      spine_count <= 2'd0;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk(core_clk),
    .enable(send_record),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    spine_data <= head_data;
  end

  assign busy = (|spine_valid) | (cut_pending & open);

  // Checks
  // Hold them off from power-up or scan shift until the next reset, because
  // either leaves any state.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    checks_on <= ~scan_en & (checks_on | ~core_rst_n);
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en || !checks_on) !(send_record && send_abort));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en || !checks_on) record_valid |-> head_group < 5'(GROUPS));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || scan_en || !checks_on) send_record && !head_first |-> open && open_slice == head_slice);
`endif

endmodule
