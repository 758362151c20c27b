// Ingress link receiver
module noc_rx
  import tse_pkg::*;
(
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         link_rst_n,
  input  logic         core_rst_n_seen,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic         rx_head,
  input  logic         rx_tail,
  input  logic [255:0] rx_data,
  output logic         rx_credit,

  output logic         record_valid,
  output logic [267:0] record,
  input  logic [4:0]   fifo_free,

  output logic [7:0]   discard_gray
);

  // Link registers at the pins
  logic         flit_valid;
  logic         flit_head;
  logic         flit_tail;
  logic [255:0] flit_data;
  logic         flit_clk;

  clock_gate u_flit_gate (
    .clk(noc_clk),
    .enable(rx_valid),
    .scan_en(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_data <= rx_data;
  end

  // Clear on the pin too, so that a flit at the first edge of a NoC reset is ignored
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n || !link_rst_n) begin
      flit_valid <= 1'b0;
      flit_head <= 1'b0;
      flit_tail <= 1'b0;
    end
    else begin
      flit_valid <= rx_valid;
      flit_head <= rx_head;
      flit_tail <= rx_tail;
    end
  end

  // Header check
  logic [2:0] header_opcode;
  logic [4:0] header_group;
  logic [1:0] header_last_items;
  logic       header_flit;
  logic       data_flit;
  logic       malformed;

  assign header_flit = flit_valid & flit_head;
  assign data_flit = flit_valid & ~flit_head;
  assign malformed = (flit_data[2:0] > OP_CONFIG) | (flit_data[12:8] >= 5'(GROUPS)) | flit_tail;

  // Packet framing
  logic in_packet;
  logic dropping;
  logic first_pending;
  logic write_data_flit;

  assign write_data_flit = data_flit & in_packet & ~dropping;

  always_ff @(posedge noc_clk) begin
    if (header_flit) begin
      header_opcode <= flit_data[2:0];
      header_group <= flit_data[12:8];
      header_last_items <= flit_data[17:16];
    end
  end

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      first_pending <= 1'b0;
    end
    else if (header_flit) begin
      in_packet <= ~flit_tail;
      dropping <= malformed;
      first_pending <= 1'b1;
    end
    else if (data_flit && in_packet) begin
      in_packet <= ~flit_tail;
      first_pending <= 1'b0;
    end
  end

  // Start records around a core reset
  // While this side sees the core side in reset, and for the first header
  // after that, each header writes a start record (opcode 7). After its reset
  // the core side drops every record up to the first start record that it had
  // not seen by the release, so a packet whose header came during the reset is
  // dropped even when its data flits come after it.
  logic start_due;
  logic write_start;

  assign write_start = header_flit & start_due;

  always_ff @(posedge noc_clk) begin
    if (!core_rst_n_seen) begin
      start_due <= 1'b1;
    end
    else if (header_flit) begin
      start_due <= 1'b0;
    end
  end

  // Record to the ingress FIFO
  logic       last_flit_counted;
  logic [1:0] record_count;

  assign last_flit_counted = flit_tail & (header_opcode <= OP_INTERSECT);
  assign record_count = last_flit_counted ? header_last_items : 2'd3;
  assign record_valid = write_data_flit | write_start;
  assign record = {header_opcode | {3{write_start}}, header_group & ~{5{write_start}}, first_pending & ~write_start,
                   flit_tail, record_count, flit_data};

  // Credits
  // Outstanding counts the credits returned less the flits resolved, and
  // never exceeds the free entries that the read pointer shows. A flit that
  // takes no entry frees its credit at once. No credit leaves while the core
  // side is in reset, which empties the FIFO of what arrives meanwhile.
  logic [4:0] outstanding;
  logic       flit_freed;
  logic       credit_next;

  assign flit_freed = flit_valid & ~record_valid;
  assign credit_next = core_rst_n_seen & ({1'b0, outstanding} < {1'b0, fifo_free} + 6'(flit_freed));

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding + 5'(credit_next) - 5'(flit_valid);
    end
  end

  // Credit port register
  // It also clears on the pin's reset, so that rx_credit is 0 from the
  // first cycle of a NoC reset, one cycle before the registered reset acts.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n || !link_rst_n) begin
      rx_credit <= 1'b0;
    end
    else begin
      rx_credit <= credit_next;
    end
  end

  // Discard counter
  // The counter clears two cycles into noc_rst_n, so the core side sees the
  // reset before it can sample the Gray code changing by more than one bit.
  logic [1:0] clear_delay;
  logic       discard_pulse;
  logic [7:0] discard_count;
  logic [7:0] discard_count_next;

  assign discard_count_next = discard_count + 8'(discard_pulse);

  always_ff @(posedge noc_clk) begin
    clear_delay <= {clear_delay[0], noc_rst_n};
    discard_pulse <= header_flit & malformed;
    if (!clear_delay[1]) begin
      discard_count <= '0;
      discard_gray <= '0;
    end
    else begin
      discard_count <= discard_count_next;
      discard_gray <= discard_count_next ^ (discard_count_next >> 1);
    end
  end

endmodule
