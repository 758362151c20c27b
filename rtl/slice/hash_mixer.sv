// Key hash mixer
module hash_mixer #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_bypass,
  input  logic [63:0]          in_key,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [62:0]          out_hash,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [63:0] FIRST_CONSTANT = 64'hff51afd7ed558ccd;
  localparam logic [63:0] SECOND_CONSTANT = 64'hc4ceb9fe1a85ec53;
  localparam int SHIFT = 33;

  logic [63:0] first_input;

  logic             stage1_valid;
  logic             stage1_bypass;
  logic [3:0][63:0] stage1_rows;
  logic [62:0]      stage1_bypass_hash;
  logic [TAG_WIDTH-1:0] stage1_tag;

  logic [63:0] first_upper_sum;
  logic [63:0] first_upper_carry;
  logic [63:0] first_sum;
  logic [63:0] first_carry;
  logic [63:0] first_product;

  logic        stage2_valid;
  logic        stage2_bypass;
  logic [63:0] stage2_mixed;
  logic [62:0] stage2_bypass_hash;
  logic [TAG_WIDTH-1:0] stage2_tag;

  logic             stage3_valid;
  logic             stage3_bypass;
  logic [3:0][63:0] stage3_rows;
  logic [62:0]      stage3_bypass_hash;
  logic [TAG_WIDTH-1:0] stage3_tag;

  logic [63:0] second_upper_sum;
  logic [63:0] second_upper_carry;
  logic [63:0] second_sum;
  logic [63:0] second_carry;
  logic [63:0] second_product;

  logic        stage4_valid;
  logic        stage4_bypass;
  logic [62:0] stage4_product;
  logic [62:0] stage4_bypass_hash;
  logic [TAG_WIDTH-1:0] stage4_tag;

  logic [62:0] second_hash;

  // Stage 1: xor-shift of the seeded key, first tree down to four rows
  assign first_input = in_key ^ (in_key >> SHIFT);

  constant_multiplier #(
    .WIDTH(64),
    .CONSTANT(FIRST_CONSTANT),
    .ROWS(4)
  ) u_first_multiplier (
    .clk(clk),
    .multiplicand(first_input),
    .rows(stage1_rows)
  );

  // Saturate a bypassed key with bit 63 set, so it drops at any theta
  always_ff @(posedge clk) begin
    stage1_bypass <= in_bypass;
    stage1_bypass_hash <= in_key[62:0] | {63{in_key[63]}};
    stage1_tag <= in_tag;
  end

  // Stage 2: rest of the first tree, first sum, xor-shift
  carry_save_adder #(
    .WIDTH(64)
  ) u_first_upper_level (
    .a(stage1_rows[0]),
    .b(stage1_rows[1]),
    .c(stage1_rows[2]),
    .sum(first_upper_sum),
    .carry(first_upper_carry)
  );

  carry_save_adder #(
    .WIDTH(64)
  ) u_first_last_level (
    .a(stage1_rows[3]),
    .b(first_upper_sum),
    .c(first_upper_carry),
    .sum(first_sum),
    .carry(first_carry)
  );

  assign first_product = first_sum + first_carry;

  always_ff @(posedge clk) begin
    stage2_bypass <= stage1_bypass;
    stage2_mixed <= first_product ^ (first_product >> SHIFT);
    stage2_bypass_hash <= stage1_bypass_hash;
    stage2_tag <= stage1_tag;
  end

  // Stage 3: second tree down to four rows
  constant_multiplier #(
    .WIDTH(64),
    .CONSTANT(SECOND_CONSTANT),
    .ROWS(4)
  ) u_second_multiplier (
    .clk(clk),
    .multiplicand(stage2_mixed),
    .rows(stage3_rows)
  );

  always_ff @(posedge clk) begin
    stage3_bypass <= stage2_bypass;
    stage3_bypass_hash <= stage2_bypass_hash;
    stage3_tag <= stage2_tag;
  end

  // Stage 4: rest of the second tree, second sum
  carry_save_adder #(
    .WIDTH(64)
  ) u_second_upper_level (
    .a(stage3_rows[0]),
    .b(stage3_rows[1]),
    .c(stage3_rows[2]),
    .sum(second_upper_sum),
    .carry(second_upper_carry)
  );

  carry_save_adder #(
    .WIDTH(64)
  ) u_second_last_level (
    .a(stage3_rows[3]),
    .b(second_upper_sum),
    .c(second_upper_carry),
    .sum(second_sum),
    .carry(second_carry)
  );

  assign second_product = second_sum + second_carry;

  // Drop the low product bit here, because the hash is shifted right by one
  always_ff @(posedge clk) begin
    stage4_bypass <= stage3_bypass;
    stage4_product <= second_product[63:1];
    stage4_bypass_hash <= stage3_bypass_hash;
    stage4_tag <= stage3_tag;
  end

  // Stage 5: xor-shift, bypass select
  assign second_hash = stage4_product ^ (stage4_product >> SHIFT);

  always_ff @(posedge clk) begin
    out_hash <= stage4_bypass ? stage4_bypass_hash : second_hash;
    out_tag <= stage4_tag;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      out_valid <= stage4_valid;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off from power-up or scan shift until the next reset,
  // because a start state or a shifted one can hold a valid flag over rows
  // that were never computed
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= ~scan_en & (checks_on | ~rst_n);
  end

  // Check the trees against the product
  first_tree_product : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_on) stage1_valid |-> stage1_rows[0] + stage1_rows[1] + stage1_rows[2] + stage1_rows[3] == $past(first_input) * FIRST_CONSTANT);
  second_tree_product : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_on) stage3_valid |-> stage3_rows[0] + stage3_rows[1] + stage3_rows[2] + stage3_rows[3] == $past(stage2_mixed) * SECOND_CONSTANT);

  // Check the latency against the package
  latency : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checks_on) out_valid |-> $past(in_valid, tse_pkg::HASH_LATENCY));
`endif

endmodule
