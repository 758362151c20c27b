// Theta filter
module theta_filter
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Items from the hash
  input  logic         item_valid,
  input  logic [1:0]   item_group,
  input  logic [1:0]   item_kind,
  input  logic         item_epoch,
  input  logic [62:0]  item_value,

  // Rebuild control
  input  logic         divert_active,
  input  logic [1:0]   divert_group,
  input  logic         take_valid,
  input  logic [1:0]   take_group,
  input  logic         finish_valid,
  input  logic [1:0]   finish_group,
  input  logic [62:0]  finish_theta,
  input  logic [10:0]  finish_count,
  output logic [2:0]   request_pending,
  output logic [2:0]   request_rebuild,

  // Duplicates found by the probes, three bits for each group
  input  logic [8:0]   decrement,

  // Admitted items and lookups
  output logic         probe_valid,
  output logic [1:0]   probe_group,
  output logic [62:0]  probe_hash,
  output logic         probe_lookup,
  output logic         probe_epoch,
  output logic         drop_valid,
  output logic         release_valid,

  // Survivors, bit 63 marks a union theta
  output logic         divert_valid,
  output logic [63:0]  divert_entry,

  output logic [188:0] theta_all,
  output logic [32:0]  count_all
);

  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_THETA = 2'd1;
  localparam logic [1:0] KIND_LOOKUP = 2'd2;

  localparam logic [2:0] ACTION_DROP = 3'd0;
  localparam logic [2:0] ACTION_ADMIT = 3'd1;
  localparam logic [2:0] ACTION_LOOKUP = 3'd2;
  localparam logic [2:0] ACTION_DIVERT = 3'd3;
  localparam logic [2:0] ACTION_DIVERT_THETA = 3'd4;

  logic [62:0] theta [3];
  logic [10:0] count [3];

  logic [62:0] theta_selected;
  logic        below;
  logic        held;
  logic        lowers;
  logic [2:0]  action;
  logic        count_nonzero;

  logic        stage_valid;
  logic [1:0]  stage_group;
  logic [62:0] stage_value;
  logic [2:0]  stage_action;
  logic        stage_epoch;
  logic        divert_theta;

  logic [10:0] count_next [3];
  logic [2:0]  admit;
  logic        stage_held;
  logic        stage_admit;
  logic        stage_divert;
  logic [2:0]  trigger;
  logic [2:0]  purge;

  // Compare with the group's theta, holding the items of a group from its
  // rebuild request until the rebuild ends
  always_comb begin
    theta_selected = theta[item_group];
    below = item_value < theta_selected;
    held = request_pending[item_group] || (divert_active && divert_group == item_group);
    lowers = item_valid && item_kind == KIND_THETA && !held && below;
    count_nonzero = count[item_group] != '0 || (stage_valid && stage_action == ACTION_ADMIT && stage_group == item_group);
    case (item_kind)
      KIND_THETA: action = held ? ACTION_DIVERT_THETA : ACTION_DROP;
      KIND_LOOKUP: action = below ? ACTION_LOOKUP : ACTION_DROP;
      default: action = !below ? ACTION_DROP : (held ? ACTION_DIVERT : ACTION_ADMIT);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_group <= item_group;
    stage_value <= item_value;
    stage_action <= action;
    stage_epoch <= item_epoch;
  end

  // Divert an admitted item whose group requested a rebuild in the cycle after
  // its compare, so the select counts no item behind the one that reached 960
  assign stage_held = request_pending[stage_group];
  assign stage_admit = stage_action == ACTION_ADMIT && !stage_held;
  assign stage_divert = stage_action == ACTION_DIVERT || stage_action == ACTION_DIVERT_THETA || (stage_action == ACTION_ADMIT && stage_held);

  // Update the counts one cycle later, with the probes' decrements
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      admit[g] = stage_valid && stage_action == ACTION_ADMIT && stage_group == 2'(g) && !request_pending[g];
      count_next[g] = count[g] + 11'(admit[g]) - 11'(decrement[3*g +: 3]);
      trigger[g] = admit[g] && count_next[g] >= 11'(REBUILD_COUNT) && !(divert_active && divert_group == 2'(g));
      purge[g] = lowers && count_nonzero && item_group == 2'(g);
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        theta[g] <= THETA_MAX;
        count[g] <= '0;
        request_pending[g] <= 1'b0;
        request_rebuild[g] <= 1'b0;
      end
      else begin
        if (finish_valid && finish_group == 2'(g)) begin
          theta[g] <= finish_theta;
          count[g] <= finish_count;
        end
        else begin
          if (lowers && item_group == 2'(g)) begin
            theta[g] <= item_value;
          end
          count[g] <= count_next[g];
        end

        // Take wins over a new request in the same cycle, the rebuild then covers it
        if (take_valid && take_group == 2'(g)) begin
          request_pending[g] <= 1'b0;
          request_rebuild[g] <= 1'b0;
        end
        else begin
          if (trigger[g] || purge[g]) begin
            request_pending[g] <= 1'b1;
          end
          if (trigger[g]) begin
            request_rebuild[g] <= 1'b1;
          end
        end
      end
    end
  end

  // Release a dropped item at the compare, so its probe credit returns a cycle
  // early, and a survivor once it is staged for the queue
  assign drop_valid = item_valid && action == ACTION_DROP;
  assign release_valid = stage_valid && stage_divert;

  // Pass admitted items and lookups to the probes, survivors to the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      divert_valid <= 1'b0;
    end
    else begin
      probe_valid <= stage_valid && (stage_admit || stage_action == ACTION_LOOKUP);
      divert_valid <= stage_valid && stage_divert;
    end
  end

  always_ff @(posedge clk) begin
    probe_group <= stage_group;
    probe_hash <= stage_value;
    divert_theta <= stage_action == ACTION_DIVERT_THETA;
    probe_lookup <= stage_action == ACTION_LOOKUP;
    probe_epoch <= stage_epoch;
  end

  // Survivors share the admitted item's value register
  assign divert_entry = {divert_theta, probe_hash};

  assign theta_all = {theta[2], theta[1], theta[0]};
  assign count_all = {count[2], count[1], count[0]};

endmodule
