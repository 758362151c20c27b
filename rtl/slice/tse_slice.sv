// Theta-sketch slice
module tse_slice
  import tse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    ing_valid,
  input  logic [2:0]              ing_opcode,
  input  logic [1:0]              ing_group,
  input  logic                    ing_first,
  input  logic                    ing_last,
  input  logic [1:0]              ing_count,
  input  logic [255:0]            ing_data,
  output logic                    ing_credit,

  output logic                    egr_valid,
  output logic [63:0]             egr_item,
  output logic [1:0]              egr_group,
  output logic [1:0]              egr_kind,
  output logic                    egr_first,
  output logic                    egr_end,
  input  logic                    egr_credit,

  output logic                    sts_ready,
  output logic                    sts_busy,
  output logic                    sts_rebuild,

  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int INDEX_WIDTH = $clog2(PROBES);
  localparam int TAG_WIDTH = INDEX_WIDTH + 1;
  localparam int FREE_WIDTH = $clog2(PROBES + 1);
  localparam int QUEUE_LIMIT = 56;
  localparam int LOOKUP_QUEUE = 8;
  localparam logic [1:0] KIND_LOOKUP = 2'd2;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset and every functional input at the pins
  logic         record_valid;
  logic [2:0]   record_opcode;
  logic [1:0]   record_group;
  logic         record_first;
  logic         record_last;
  logic [1:0]   record_count;
  logic [255:0] record_data;
  logic         credit_return;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      record_valid <= ing_valid;
      credit_return <= egr_credit;
    end
  end

  always_ff @(posedge clk) begin
    record_opcode <= ing_opcode;
    record_group <= ing_group;
    record_first <= ing_first;
    record_last <= ing_last;
    record_count <= ing_count;
    record_data <= ing_data;
  end

  // Ingress
  logic         slice_idle;
  logic         probe_credit;
  logic         lookup_credit;
  logic         queue_room;
  logic         record_free;
  logic         item_issue;
  logic         item_valid;
  logic         item_bypass;
  logic [63:0]  item_key;
  logic [1:0]   item_group;
  logic [1:0]   item_kind;
  logic         item_epoch;
  logic         request_valid;
  logic [1:0]   request_type;
  logic [1:0]   request_group;
  logic [63:0]  request_seed;
  logic         request_enable;
  logic         request_ready;
  logic         scan_busy;
  logic         clear_valid;
  logic [1:0]   clear_group;
  logic         ingress_busy;
  logic         replay_pop;

  // Rebuild
  logic         hold;
  logic         divert_active;
  logic [1:0]   divert_group;
  logic         cancel_active;
  logic         rebuilding;
  logic         ready;
  logic         unit_busy;
  logic [5:0]   group_region;
  logic         take_valid;
  logic [1:0]   take_group;
  logic         finish_valid;
  logic [1:0]   finish_group;
  logic [62:0]  finish_theta;
  logic [10:0]  finish_count;
  logic [3:0]   unit_maint_request;
  logic [3:0]   unit_maint_write;
  logic [35:0]  unit_maint_address;
  logic         unit_reader_start;
  logic [1:0]   unit_reader_region;
  logic [62:0]  unit_reader_mask;
  logic [62:0]  unit_reader_bound;
  logic [1:0]   move_region;

  // Filter
  logic         filter_valid;
  logic [1:0]   filter_group;
  logic [1:0]   filter_kind;
  logic         filter_epoch;
  logic [62:0]  filter_value;
  logic [2:0]   request_pending;
  logic [2:0]   request_rebuild;
  logic         probe_valid;
  logic [1:0]   probe_group;
  logic [62:0]  probe_hash;
  logic         probe_lookup;
  logic         probe_epoch;
  logic         filter_drop;
  logic         filter_release;
  logic         divert_valid;
  logic [63:0]  divert_entry;
  logic [188:0] theta_all;
  logic [32:0]  count_all;

  // Probes
  logic                  probe_release;
  logic                  move_ready;
  logic                  cancel_valid;
  logic [62:0]           cancel_hash;
  logic [8:0]            decrement;
  logic                  match_ready;
  logic                  match_valid;
  logic [62:0]           match_hash;
  logic                  match_epoch;
  logic [5:0]            lookup_finish;
  logic [FREE_WIDTH-1:0] free_count;
  logic [2:0]            group_busy;
  logic                  move_busy;
  logic                  probe_idle;
  logic [3:0]            maint_request;
  logic [3:0]            maint_priority;
  logic [3:0]            maint_write;
  logic [35:0]           maint_address;
  logic [3:0]            maint_grant;
  logic [3:0]            write_busy;
  logic [3:0]            access_valid;
  logic [3:0]            access_write;
  logic [35:0]           access_address;
  logic [7:0]            access_slot_valid;
  logic [251:0]          write_word;
  logic [4*TAG_WIDTH-1:0] access_tag;
  logic [251:0]          compare_hash;
  logic [3:0]            read_valid;
  logic [4*TAG_WIDTH-1:0] read_tag;
  logic [35:0]           read_address;
  logic [511:0]          read_data;
  logic [7:0]            read_match;
  logic [7:0]            read_empty;
  logic [3:0]            maint_response;

  // Region reader
  logic         reader_start;
  logic [1:0]   reader_region;
  logic [62:0]  reader_mask;
  logic [62:0]  reader_bound;
  logic         reader_busy;
  logic         reader_reading;
  logic         reader_owner;
  logic         reader_request;
  logic [1:0]   reader_bank;
  logic [8:0]   reader_address;
  logic         reader_item_valid;
  logic [62:0]  reader_item_value;
  logic         reader_item_ready;
  logic [62:0]  reader_limit;
  logic [1:0]   capture_valid;
  logic [125:0] capture_value;
  logic         candidate_move_valid;
  logic [62:0]  candidate_move_hash;
  logic         egress_reader_start;
  logic [1:0]   egress_reader_region;
  logic [62:0]  egress_reader_bound;
  logic         egress_reader_ready;

  // Queue and egress
  logic [6:0]   queue_count;
  logic         queue_head_valid;
  logic [63:0]  queue_head_entry;
  logic [1:0]   queue_head_group;
  logic         egress_busy;
  logic         send_valid;
  logic [63:0]  send_item;
  logic [1:0]   send_group;
  logic [1:0]   send_kind;
  logic         send_first;
  logic         send_end;

  // Count the items between the ingress and the probe allocation
  logic [4:0]   pipeline_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_count <= '0;
    end
    else begin
      pipeline_count <= pipeline_count + 5'(item_issue) - 5'(filter_drop) - 5'(filter_release) - 5'(probe_release);
    end
  end

  // Issue an item only when a probe is kept for it, and a new record item only with queue room
  // A lookup may also count on a place in the probe engine's wait queue
  assign probe_credit = 5'(free_count) > pipeline_count;
  assign lookup_credit = 5'(free_count) + 5'(LOOKUP_QUEUE) > pipeline_count;
  assign queue_room = (7'(pipeline_count) + queue_count) < 7'(QUEUE_LIMIT);
  assign slice_idle = pipeline_count == '0 && probe_idle && !unit_busy && request_pending == '0 && queue_count == '0 && !divert_valid;

  // Count the lookups of each reply epoch from their issue until they are
  // dropped at the filter or end in the probe engine
  logic [5:0]   lookups_open [2];
  logic [1:0]   lookups_empty;
  logic         lookups_idle;

  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic issued;
    logic dropped;
    assign issued = item_valid && item_kind == KIND_LOOKUP && item_epoch == 1'(e);
    assign dropped = filter_drop && filter_kind == KIND_LOOKUP && filter_epoch == 1'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookups_open[e] <= '0;
      end
      else begin
        lookups_open[e] <= lookups_open[e] + 6'(issued) - 6'(dropped) - 6'(lookup_finish[3*e +: 3]);
      end
    end

    assign lookups_empty[e] = lookups_open[e] == '0;
  end

  assign lookups_idle = &lookups_empty;

  slice_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_opcode(record_opcode),
    .record_group(record_group),
    .record_first(record_first),
    .record_last(record_last),
    .record_count(record_count),
    .record_data(record_data),
    .record_free(record_free),
    .slice_ready(ready),
    .slice_idle(slice_idle),
    .hold(hold),
    .probe_credit(probe_credit),
    .lookup_credit(lookup_credit),
    .queue_room(queue_room),
    .scan_busy(scan_busy),
    .unit_busy(unit_busy),
    .lookups_idle(lookups_idle),
    .replay_valid(queue_head_valid),
    .replay_entry(queue_head_entry),
    .replay_group(queue_head_group),
    .divert_active(divert_active),
    .replay_paused(request_pending[queue_head_group]),
    .replay_pop(replay_pop),
    .item_issue(item_issue),
    .item_valid(item_valid),
    .item_bypass(item_bypass),
    .item_key(item_key),
    .item_group(item_group),
    .item_kind(item_kind),
    .item_epoch(item_epoch),
    .request_valid(request_valid),
    .request_type(request_type),
    .request_group(request_group),
    .request_seed(request_seed),
    .request_enable(request_enable),
    .request_ready(request_ready),
    .clear_valid(clear_valid),
    .clear_group(clear_group),
    .busy(ingress_busy)
  );

  // Hash, with the item's epoch, group and kind as its tag
  hash_mixer #(
    .TAG_WIDTH(5)
  ) u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(item_valid),
    .in_bypass(item_bypass),
    .in_key(item_key),
    .in_tag({item_epoch, item_group, item_kind}),
    .out_valid(filter_valid),
    .out_hash(filter_value),
    .out_tag({filter_epoch, filter_group, filter_kind})
  );

  theta_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(filter_valid),
    .item_group(filter_group),
    .item_kind(filter_kind),
    .item_epoch(filter_epoch),
    .item_value(filter_value),
    .divert_active(divert_active),
    .divert_group(divert_group),
    .take_valid(take_valid),
    .take_group(take_group),
    .finish_valid(finish_valid),
    .finish_group(finish_group),
    .finish_theta(finish_theta),
    .finish_count(finish_count),
    .request_pending(request_pending),
    .request_rebuild(request_rebuild),
    .decrement(decrement),
    .probe_valid(probe_valid),
    .probe_group(probe_group),
    .probe_hash(probe_hash),
    .probe_lookup(probe_lookup),
    .probe_epoch(probe_epoch),
    .drop_valid(filter_drop),
    .release_valid(filter_release),
    .divert_valid(divert_valid),
    .divert_entry(divert_entry),
    .theta_all(theta_all),
    .count_all(count_all)
  );

  probe_engine #(
    .QUEUE_DEPTH(LOOKUP_QUEUE)
  ) u_probe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item_valid(probe_valid),
    .item_group(probe_group),
    .item_hash(probe_hash),
    .item_lookup(probe_lookup),
    .item_epoch(probe_epoch),
    .item_release(probe_release),
    .move_valid((reader_item_valid && reader_owner) || candidate_move_valid),
    .move_group(divert_group),
    .move_region(move_region),
    .move_hash(candidate_move_valid ? candidate_move_hash : reader_item_value),
    .move_ready(move_ready),
    .group_region(group_region),
    .cancel_active(cancel_active),
    .cancel_group(divert_group),
    .cancel_valid(cancel_valid),
    .cancel_hash(cancel_hash),
    .decrement(decrement),
    .match_ready(match_ready),
    .match_epoch(match_epoch),
    .match_valid(match_valid),
    .match_hash(match_hash),
    .lookup_finish(lookup_finish),
    .free_count(free_count),
    .group_busy(group_busy),
    .move_busy(move_busy),
    .idle(probe_idle),
    .maint_request(maint_request),
    .maint_priority(maint_priority),
    .maint_write(maint_write),
    .maint_address(maint_address),
    .maint_grant(maint_grant),
    .write_busy(write_busy),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_slot_valid(access_slot_valid),
    .write_word(write_word),
    .access_tag(access_tag),
    .compare_hash(compare_hash),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_address(read_address),
    .read_data(read_data),
    .read_match(read_match),
    .read_empty(read_empty)
  );

  // Four table banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    table_bank #(
      .TAG_WIDTH(TAG_WIDTH)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .access_valid(access_valid[b]),
      .access_write(access_write[b]),
      .access_address(access_address[9*b +: 9]),
      .access_slot_valid(access_slot_valid[2*b +: 2]),
      .write_word(write_word[126*(b/2) +: 126]),
      .access_tag(access_tag[TAG_WIDTH*b +: TAG_WIDTH]),
      .compare_hash(compare_hash[63*b +: 63]),
      .read_valid(read_valid[b]),
      .read_tag(read_tag[TAG_WIDTH*b +: TAG_WIDTH]),
      .read_address(read_address[9*b +: 9]),
      .read_data(read_data[128*b +: 128]),
      .read_match(read_match[2*b +: 2]),
      .read_empty(read_empty[2*b +: 2])
    );

    assign maint_response[b] = read_valid[b] && read_tag[TAG_WIDTH*b + INDEX_WIDTH];
  end

  // Share the maintenance ports between the rebuild walk and the region reader
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic reader_here;
      reader_here = reader_request && reader_bank == 2'(b);
      maint_request[b] = unit_maint_request[b] || reader_here;
      maint_priority[b] = reader_here;
      maint_write[b] = unit_maint_write[b] && !reader_here;
      maint_address[9*b +: 9] = reader_here ? reader_address : unit_maint_address[9*b +: 9];
    end
  end

  rebuild_unit u_rebuild (
    .clk(clk),
    .rst_n(rst_n),
    .request_pending(request_pending),
    .request_rebuild(request_rebuild),
    .take_valid(take_valid),
    .take_group(take_group),
    .clear_valid(clear_valid),
    .clear_group(clear_group),
    .pipeline_empty(pipeline_count == '0),
    .queue_empty(queue_count == '0),
    .queue_group(queue_head_group),
    .group_busy(group_busy),
    .move_busy(move_busy),
    .theta_all(theta_all),
    .hold(hold),
    .divert_active(divert_active),
    .divert_group(divert_group),
    .cancel_active(cancel_active),
    .rebuilding(rebuilding),
    .ready(ready),
    .busy(unit_busy),
    .group_region(group_region),
    .finish_valid(finish_valid),
    .finish_group(finish_group),
    .finish_theta(finish_theta),
    .finish_count(finish_count),
    .maint_request(unit_maint_request),
    .maint_write(unit_maint_write),
    .maint_address(unit_maint_address),
    .maint_grant(maint_grant),
    .response_valid(maint_response),
    .response_data(read_data),
    .reader_start(unit_reader_start),
    .reader_region(unit_reader_region),
    .reader_mask(unit_reader_mask),
    .reader_bound(unit_reader_bound),
    .reader_limit(reader_limit),
    .reader_busy(reader_busy),
    .capture_valid(capture_valid),
    .capture_value(capture_value),
    .move_region(move_region),
    .move_taken(reader_item_valid && reader_owner && move_ready),
    .candidate_move_valid(candidate_move_valid),
    .candidate_move_hash(candidate_move_hash),
    .candidate_move_ready(move_ready),
    .scan_en(scan_en)
  );

  // Start the reader for a move or for a dump, which never overlap. Each
  // owner holds its compare values steady until the reader is idle.
  assign reader_start = unit_reader_start || egress_reader_start;
  assign reader_region = unit_reader_start ? unit_reader_region : egress_reader_region;
  assign reader_mask = reader_owner ? unit_reader_mask : {63{1'b1}};
  assign reader_bound = reader_owner ? unit_reader_bound : egress_reader_bound;
  assign reader_item_ready = reader_owner ? move_ready : egress_reader_ready;

  region_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(reader_start),
    .start_region(reader_region),
    .start_owner(unit_reader_start),
    .busy(reader_busy),
    .reading(reader_reading),
    .owner(reader_owner),
    .mask(reader_mask),
    .bound(reader_bound),
    .limit(reader_limit),
    .maint_request(reader_request),
    .maint_bank(reader_bank),
    .maint_address(reader_address),
    .maint_grant(maint_grant[reader_bank]),
    .write_busy(write_busy),
    .response_valid(maint_response),
    .response_data(read_data),
    .item_valid(reader_item_valid),
    .item_value(reader_item_value),
    .item_ready(reader_item_ready),
    .capture_valid(capture_valid),
    .capture_value(capture_value)
  );

  // Survivors come from the filter while their group waits for or runs its
  // rebuild, and from cancelled probes
  survivor_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(divert_valid || cancel_valid),
    .write_entry(cancel_valid ? {1'b0, cancel_hash} : divert_entry),
    .write_group(cancel_valid ? divert_group : probe_group),
    .count(queue_count),
    .head_valid(queue_head_valid),
    .head_entry(queue_head_entry),
    .head_group(queue_head_group),
    .pop(replay_pop)
  );

  slice_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_type(request_type),
    .request_group(request_group),
    .request_seed(request_seed),
    .request_enable(request_enable),
    .request_ready(request_ready),
    .scan_busy(scan_busy),
    .theta_all(theta_all),
    .count_all(count_all),
    .group_region(group_region),
    .match_valid(match_valid),
    .match_hash(match_hash),
    .match_ready(match_ready),
    .match_epoch(match_epoch),
    .lookups_empty(lookups_empty),
    .reader_start(egress_reader_start),
    .reader_region(egress_reader_region),
    .reader_bound(egress_reader_bound),
    .reader_busy(reader_busy),
    .reader_item_valid(reader_item_valid && !reader_owner),
    .reader_item_value(reader_item_value),
    .reader_item_ready(egress_reader_ready),
    .credit_return(credit_return),
    .send_valid(send_valid),
    .send_item(send_item),
    .send_group(send_group),
    .send_kind(send_kind),
    .send_first(send_first),
    .send_end(send_end),
    .busy(egress_busy)
  );

  // Register every functional output at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_credit <= 1'b0;
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
      egr_end <= 1'b0;
      sts_ready <= 1'b0;
      sts_busy <= 1'b0;
      sts_rebuild <= 1'b0;
    end
    else begin
      ing_credit <= record_free;
      egr_valid <= send_valid;
      egr_first <= send_valid & send_first;
      egr_end <= send_valid & send_end;
      sts_ready <= ready;
      sts_busy <= record_valid || ingress_busy || pipeline_count != '0 || !probe_idle || unit_busy || request_pending != '0 || queue_count != '0 || reader_busy || egress_busy;
      sts_rebuild <= rebuilding;
    end
  end

  always_ff @(posedge clk) begin
    egr_item <= send_item;
    egr_group <= send_group;
    egr_kind <= send_kind;
  end

endmodule
