// Egress link sender
module noc_tx
  import tse_pkg::*;
(
  input  logic         noc_clk,
  input  logic         noc_rst_n,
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

  logic                    record_head;
  logic                    record_tail;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    packet_open;
  logic                    dropping;

  assign record_head = record[257];
  assign record_tail = record[256];

  // Send, drop or abort
  // While the core side is in reset every record is stale, so the FIFO is
  // emptied and an open packet is closed with one abort flit. After a link
  // reset the rest of a cut packet is dropped up to the next header, and
  // whole packets behind it wait for credits.
  logic have_credit;
  logic core_reset;
  logic drop;
  logic send_record;
  logic send_abort;
  logic send;

  assign have_credit = credits != '0;
  assign core_reset = ~core_rst_n_seen;
  assign drop = record_valid & (core_reset | (dropping & ~record_head));
  assign send_record = record_valid & ~drop & have_credit;
  assign send_abort = core_reset & packet_open & have_credit;
  assign send = send_record | send_abort;
  assign record_pop = drop | send_record;

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      credits <= '0;
      packet_open <= 1'b0;
      dropping <= 1'b1;
      tx_valid <= 1'b0;
      tx_head <= 1'b0;
      tx_tail <= 1'b0;
    end
    else begin
      credits <= credits + CREDIT_WIDTH'(tx_credit) - CREDIT_WIDTH'(send);
      if (send_abort || (send_record && record_tail)) begin
        packet_open <= 1'b0;
      end
      else if (send_record && record_head) begin
        packet_open <= 1'b1;
      end
      if (core_reset) begin
        dropping <= 1'b1;
      end
      else if (record_valid && record_head) begin
        dropping <= 1'b0;
      end
      tx_valid <= send;
      tx_head <= send_record & record_head;
      tx_tail <= send_abort | (send_record & record_tail);
    end
  end

  // Flit data
  logic data_clk;

  clock_gate u_data_gate (
    .clk(noc_clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= record[255:0] | {256{send_abort}};
  end

  assert property (@(posedge noc_clk) disable iff (!noc_rst_n) !(tx_credit && &credits));

endmodule
