// Engine top
module tse_engine
  import tse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,

  input  logic                   rx_valid,
  input  logic                   rx_head,
  input  logic                   rx_tail,
  input  logic [255:0]           rx_data,
  output logic                   rx_credit,

  output logic                   tx_valid,
  output logic                   tx_head,
  output logic                   tx_tail,
  output logic [255:0]           tx_data,
  input  logic                   tx_credit,

  output logic                   stat_ready,
  output logic                   stat_busy,
  output logic [7:0]             stat_rebuild,
  output logic [7:0]             stat_discards,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset register at the west edge
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // NoC reset register at the west edge
  logic noc_reset_n;

  always_ff @(posedge noc_clk) begin
    noc_reset_n <= noc_rst_n;
  end

  // Each side's view of the other side's reset
  logic core_rst_n_seen;
  logic noc_rst_n_seen;

  sync_bit u_core_reset_sync (
    .clk(noc_clk),
    .async_in(core_reset_n),
    .sync_out(core_rst_n_seen)
  );

  sync_bit u_noc_reset_sync (
    .clk(core_clk),
    .async_in(noc_reset_n),
    .sync_out(noc_rst_n_seen)
  );

  // Scan stages of the slice chains
  // The far column of slices lies about 700 um from the west scan pins,
  // farther than a scan port's half period reaches in functional mode, so
  // each slice chain passes one register on its way in and one on its way out.
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;
  logic [SLICES*SLICE_CHAINS-1:0] scan_out_stage;

  always_ff @(posedge core_clk) begin
    slice_scan_in <= scan_in[SLICES*SLICE_CHAINS-1:0];
    scan_out_stage <= slice_scan_out;
  end

  assign scan_out[SLICES*SLICE_CHAINS-1:0] = scan_out_stage;

  // Ingress link
  logic         ingress_write;
  logic [267:0] ingress_write_record;
  logic [4:0]   ingress_free;
  logic [7:0]   discard_gray;

  noc_rx u_noc_rx (
    .noc_clk(noc_clk),
    .noc_rst_n(noc_reset_n),
    .link_rst_n(noc_rst_n),
    .core_rst_n_seen(core_rst_n_seen),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_head(rx_head),
    .rx_tail(rx_tail),
    .rx_data(rx_data),
    .rx_credit(rx_credit),
    .record_valid(ingress_write),
    .record(ingress_write_record),
    .fifo_free(ingress_free),
    .discard_gray(discard_gray)
  );

  logic         ingress_valid;
  logic [267:0] ingress_record;
  logic         ingress_pop;
  logic         cut_mark;
  logic         cut_reached;

  cdc_fifo #(
    .WIDTH(268),
    .DEPTH(16),
    .COMPLEMENT(1'b1),
    .MARKS(1'b1)
  ) u_ingress_fifo (
    .scan_en(scan_en),
    .write_clk(noc_clk),
    .write_rst_n(noc_reset_n),
    .write_peer_rst_n(core_rst_n_seen),
    .write_valid(ingress_write),
    .write_data(ingress_write_record),
    .write_free(ingress_free),
    .read_clk(core_clk),
    .read_drain(~core_reset_n),
    .read_mark(cut_mark),
    .read_at_mark(cut_reached),
    .read_valid(ingress_valid),
    .read_data(ingress_record),
    .read_pop(ingress_pop)
  );

  // Dispatch onto the spine
  logic [SLICES-1:0] ing_credit;
  logic [SLICES-1:0] spine_valid;
  logic [2:0]        spine_opcode;
  logic [1:0]        spine_group;
  logic              spine_first;
  logic              spine_last;
  logic [1:0]        spine_count;
  logic [255:0]      spine_data;
  logic              dispatch_busy;

  dispatch u_dispatch (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .noc_rst_n_seen(noc_rst_n_seen),
    .scan_en(scan_en),
    .record_valid(ingress_valid),
    .record(ingress_record),
    .record_pop(ingress_pop),
    .cut_mark(cut_mark),
    .cut_reached(cut_reached),
    .slice_credit(ing_credit),
    .spine_valid(spine_valid),
    .spine_opcode(spine_opcode),
    .spine_group(spine_group),
    .spine_first(spine_first),
    .spine_last(spine_last),
    .spine_count(spine_count),
    .spine_data(spine_data),
    .busy(dispatch_busy)
  );

  // North row channel stage
  logic [3:0]   north_valid;
  logic [2:0]   north_opcode;
  logic [1:0]   north_group;
  logic         north_first;
  logic         north_last;
  logic [1:0]   north_count;
  logic [255:0] north_data;
  logic [3:0]   north_egr_credit;
  logic [3:0]   north_ing_credit;
  logic [69:0]  north_item [4];
  logic [3:0]   staged_egr_valid;
  logic [69:0]  staged_item [4];
  logic         spine_busy;

  logic [SLICES-1:0] egr_valid;
  logic [69:0]       egr_bundle [SLICES];
  logic [SLICES-1:0] egr_credit;
  logic [SLICES-1:0] slice_ing_credit;
  logic [SLICES-1:0] sts_ready;
  logic [SLICES-1:0] sts_busy;
  logic [SLICES-1:0] sts_rebuild;

  spine_stage u_spine_stage (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .record_valid_in(spine_valid[7:4]),
    .record_in({spine_opcode, spine_group, spine_first, spine_last, spine_count, spine_data}),
    .record_valid_out(north_valid),
    .record_out({north_opcode, north_group, north_first, north_last, north_count, north_data}),
    .egress_credit_in(egr_credit[7:4]),
    .egress_credit_out(north_egr_credit),
    .ingress_credit_in(slice_ing_credit[7:4]),
    .ingress_credit_out(north_ing_credit),
    .item_valid_in(egr_valid[7:4]),
    .item_in(north_item),
    .item_valid_out(staged_egr_valid),
    .item_out(staged_item),
    .busy(spine_busy)
  );

  assign north_item[0] = egr_bundle[4];
  assign north_item[1] = egr_bundle[5];
  assign north_item[2] = egr_bundle[6];
  assign north_item[3] = egr_bundle[7];
  assign ing_credit = {north_ing_credit, slice_ing_credit[3:0]};

  // South row
  logic [63:0] egr_item_0;
  logic [1:0]  egr_group_0;
  logic [1:0]  egr_kind_0;
  logic        egr_first_0;
  logic        egr_end_0;

  tse_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(spine_valid[0]),
    .ing_opcode(spine_opcode),
    .ing_group(spine_group),
    .ing_first(spine_first),
    .ing_last(spine_last),
    .ing_count(spine_count),
    .ing_data(spine_data),
    .ing_credit(slice_ing_credit[0]),
    .egr_valid(egr_valid[0]),
    .egr_item(egr_item_0),
    .egr_group(egr_group_0),
    .egr_kind(egr_kind_0),
    .egr_first(egr_first_0),
    .egr_end(egr_end_0),
    .egr_credit(egr_credit[0]),
    .sts_ready(sts_ready[0]),
    .sts_busy(sts_busy[0]),
    .sts_rebuild(sts_rebuild[0]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[0] = {egr_end_0, egr_first_0, egr_kind_0, egr_group_0, egr_item_0};

  logic [63:0] egr_item_1;
  logic [1:0]  egr_group_1;
  logic [1:0]  egr_kind_1;
  logic        egr_first_1;
  logic        egr_end_1;

  tse_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(spine_valid[1]),
    .ing_opcode(spine_opcode),
    .ing_group(spine_group),
    .ing_first(spine_first),
    .ing_last(spine_last),
    .ing_count(spine_count),
    .ing_data(spine_data),
    .ing_credit(slice_ing_credit[1]),
    .egr_valid(egr_valid[1]),
    .egr_item(egr_item_1),
    .egr_group(egr_group_1),
    .egr_kind(egr_kind_1),
    .egr_first(egr_first_1),
    .egr_end(egr_end_1),
    .egr_credit(egr_credit[1]),
    .sts_ready(sts_ready[1]),
    .sts_busy(sts_busy[1]),
    .sts_rebuild(sts_rebuild[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[1] = {egr_end_1, egr_first_1, egr_kind_1, egr_group_1, egr_item_1};

  logic [63:0] egr_item_2;
  logic [1:0]  egr_group_2;
  logic [1:0]  egr_kind_2;
  logic        egr_first_2;
  logic        egr_end_2;

  tse_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(spine_valid[2]),
    .ing_opcode(spine_opcode),
    .ing_group(spine_group),
    .ing_first(spine_first),
    .ing_last(spine_last),
    .ing_count(spine_count),
    .ing_data(spine_data),
    .ing_credit(slice_ing_credit[2]),
    .egr_valid(egr_valid[2]),
    .egr_item(egr_item_2),
    .egr_group(egr_group_2),
    .egr_kind(egr_kind_2),
    .egr_first(egr_first_2),
    .egr_end(egr_end_2),
    .egr_credit(egr_credit[2]),
    .sts_ready(sts_ready[2]),
    .sts_busy(sts_busy[2]),
    .sts_rebuild(sts_rebuild[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[2] = {egr_end_2, egr_first_2, egr_kind_2, egr_group_2, egr_item_2};

  logic [63:0] egr_item_3;
  logic [1:0]  egr_group_3;
  logic [1:0]  egr_kind_3;
  logic        egr_first_3;
  logic        egr_end_3;

  tse_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(spine_valid[3]),
    .ing_opcode(spine_opcode),
    .ing_group(spine_group),
    .ing_first(spine_first),
    .ing_last(spine_last),
    .ing_count(spine_count),
    .ing_data(spine_data),
    .ing_credit(slice_ing_credit[3]),
    .egr_valid(egr_valid[3]),
    .egr_item(egr_item_3),
    .egr_group(egr_group_3),
    .egr_kind(egr_kind_3),
    .egr_first(egr_first_3),
    .egr_end(egr_end_3),
    .egr_credit(egr_credit[3]),
    .sts_ready(sts_ready[3]),
    .sts_busy(sts_busy[3]),
    .sts_rebuild(sts_rebuild[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[3] = {egr_end_3, egr_first_3, egr_kind_3, egr_group_3, egr_item_3};

  // North row
  logic [63:0] egr_item_4;
  logic [1:0]  egr_group_4;
  logic [1:0]  egr_kind_4;
  logic        egr_first_4;
  logic        egr_end_4;

  tse_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(north_valid[0]),
    .ing_opcode(north_opcode),
    .ing_group(north_group),
    .ing_first(north_first),
    .ing_last(north_last),
    .ing_count(north_count),
    .ing_data(north_data),
    .ing_credit(slice_ing_credit[4]),
    .egr_valid(egr_valid[4]),
    .egr_item(egr_item_4),
    .egr_group(egr_group_4),
    .egr_kind(egr_kind_4),
    .egr_first(egr_first_4),
    .egr_end(egr_end_4),
    .egr_credit(north_egr_credit[0]),
    .sts_ready(sts_ready[4]),
    .sts_busy(sts_busy[4]),
    .sts_rebuild(sts_rebuild[4]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[4] = {egr_end_4, egr_first_4, egr_kind_4, egr_group_4, egr_item_4};

  logic [63:0] egr_item_5;
  logic [1:0]  egr_group_5;
  logic [1:0]  egr_kind_5;
  logic        egr_first_5;
  logic        egr_end_5;

  tse_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(north_valid[1]),
    .ing_opcode(north_opcode),
    .ing_group(north_group),
    .ing_first(north_first),
    .ing_last(north_last),
    .ing_count(north_count),
    .ing_data(north_data),
    .ing_credit(slice_ing_credit[5]),
    .egr_valid(egr_valid[5]),
    .egr_item(egr_item_5),
    .egr_group(egr_group_5),
    .egr_kind(egr_kind_5),
    .egr_first(egr_first_5),
    .egr_end(egr_end_5),
    .egr_credit(north_egr_credit[1]),
    .sts_ready(sts_ready[5]),
    .sts_busy(sts_busy[5]),
    .sts_rebuild(sts_rebuild[5]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[5] = {egr_end_5, egr_first_5, egr_kind_5, egr_group_5, egr_item_5};

  logic [63:0] egr_item_6;
  logic [1:0]  egr_group_6;
  logic [1:0]  egr_kind_6;
  logic        egr_first_6;
  logic        egr_end_6;

  tse_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(north_valid[2]),
    .ing_opcode(north_opcode),
    .ing_group(north_group),
    .ing_first(north_first),
    .ing_last(north_last),
    .ing_count(north_count),
    .ing_data(north_data),
    .ing_credit(slice_ing_credit[6]),
    .egr_valid(egr_valid[6]),
    .egr_item(egr_item_6),
    .egr_group(egr_group_6),
    .egr_kind(egr_kind_6),
    .egr_first(egr_first_6),
    .egr_end(egr_end_6),
    .egr_credit(north_egr_credit[2]),
    .sts_ready(sts_ready[6]),
    .sts_busy(sts_busy[6]),
    .sts_rebuild(sts_rebuild[6]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[6] = {egr_end_6, egr_first_6, egr_kind_6, egr_group_6, egr_item_6};

  logic [63:0] egr_item_7;
  logic [1:0]  egr_group_7;
  logic [1:0]  egr_kind_7;
  logic        egr_first_7;
  logic        egr_end_7;

  tse_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ing_valid(north_valid[3]),
    .ing_opcode(north_opcode),
    .ing_group(north_group),
    .ing_first(north_first),
    .ing_last(north_last),
    .ing_count(north_count),
    .ing_data(north_data),
    .ing_credit(slice_ing_credit[7]),
    .egr_valid(egr_valid[7]),
    .egr_item(egr_item_7),
    .egr_group(egr_group_7),
    .egr_kind(egr_kind_7),
    .egr_first(egr_first_7),
    .egr_end(egr_end_7),
    .egr_credit(north_egr_credit[3]),
    .sts_ready(sts_ready[7]),
    .sts_busy(sts_busy[7]),
    .sts_rebuild(sts_rebuild[7]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign egr_bundle[7] = {egr_end_7, egr_first_7, egr_kind_7, egr_group_7, egr_item_7};

  // Replies from the slices
  logic [SLICES-1:0] collect_valid;
  logic [69:0]       collect_item [SLICES];
  logic              egress_write;
  logic [257:0]      egress_write_flit;
  logic [3:0]        egress_free;
  logic              collector_busy;

  assign collect_valid = {staged_egr_valid, egr_valid[3:0]};

  for (genvar s = 0; s < 4; s++) begin : g_collect
    assign collect_item[s] = egr_bundle[s];
    assign collect_item[s+4] = staged_item[s];
  end

  collector #(
    .STAGED(8'hf0)
  ) u_collector (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .item_valid(collect_valid),
    .item(collect_item),
    .egress_credit(egr_credit),
    .flit_valid(egress_write),
    .flit(egress_write_flit),
    .fifo_free(egress_free),
    .busy(collector_busy)
  );

  // Egress link
  logic         egress_valid;
  logic [257:0] egress_flit;
  logic         egress_pop;

  cdc_fifo #(
    .WIDTH(258),
    .DEPTH(8)
  ) u_egress_fifo (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_rst_n(core_reset_n),
    .write_peer_rst_n(noc_rst_n_seen),
    .write_valid(egress_write),
    .write_data(egress_write_flit),
    .write_free(egress_free),
    .read_clk(noc_clk),
    .read_drain(1'b0),
    .read_mark(1'b0),
    .read_at_mark(),
    .read_valid(egress_valid),
    .read_data(egress_flit),
    .read_pop(egress_pop)
  );

  noc_tx u_noc_tx (
    .noc_clk(noc_clk),
    .noc_rst_n(noc_reset_n),
    .link_rst_n(noc_rst_n),
    .core_rst_n_seen(core_rst_n_seen),
    .scan_en(scan_en),
    .record_valid(egress_valid),
    .record(egress_flit),
    .record_pop(egress_pop),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_tail(tx_tail),
    .tx_data(tx_data),
    .tx_credit(tx_credit)
  );

  // Status
  status u_status (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .noc_rst_n_seen(noc_rst_n_seen),
    .slice_ready(sts_ready),
    .slice_busy(sts_busy),
    .slice_rebuild(sts_rebuild),
    .ingress_holding(ingress_valid),
    .dispatch_busy(dispatch_busy),
    .spine_busy(spine_busy),
    .collector_busy(collector_busy),
    .discard_gray(discard_gray),
    .stat_ready(stat_ready),
    .stat_busy(stat_busy),
    .stat_rebuild(stat_rebuild),
    .stat_discards(stat_discards)
  );

  // Engine scan chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
