// Table bank
module table_bank #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [8:0]           access_address,
  input  logic [1:0]           access_slot_valid,
  input  logic [125:0]         write_word,
  input  logic [TAG_WIDTH-1:0] access_tag,

  input  logic [62:0]          compare_hash,

  output logic                 read_valid,
  output logic [TAG_WIDTH-1:0] read_tag,
  output logic [8:0]           read_address,
  output logic [127:0]         read_data,
  output logic [1:0]           read_match,
  output logic [1:0]           read_empty
);

  logic                 input_valid;
  logic                 input_write;
  logic [8:0]           input_address;
  logic [1:0]           input_slot_valid;
  logic [127:0]         input_data;
  logic [TAG_WIDTH-1:0] input_tag;

  logic                 array_valid;
  logic [TAG_WIDTH-1:0] array_tag;
  logic                 array_high;
  logic [8:0]           array_address;

  logic [127:0]         low_data;
  logic [127:0]         high_data;

  // Register the granted access at the SRAM inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_write <= access_write;
    input_address <= access_address;
    input_slot_valid <= access_slot_valid;
    input_tag <= access_tag;
  end

  // Take the slots from the shared write register and their valid bits from this bank
  assign input_data = {input_slot_valid[1], write_word[125:63], input_slot_valid[0], write_word[62:0]};

  // Address bit 8 picks the SRAM, so regions 0 and 1 sit in the low one
  sram_256x128 u_sram_low (
    .clk(clk),
    .enable(input_valid & ~input_address[8]),
    .write(input_write),
    .address(input_address[7:0]),
    .write_data(input_data),
    .read_data(low_data)
  );

  sram_256x128 u_sram_high (
    .clk(clk),
    .enable(input_valid & input_address[8]),
    .write(input_write),
    .address(input_address[7:0]),
    .write_data(input_data),
    .read_data(high_data)
  );

  // Follow the read through the array cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_valid <= 1'b0;
    end
    else begin
      array_valid <= input_valid & ~input_write;
    end
  end

  always_ff @(posedge clk) begin
    array_tag <= input_tag;
    array_high <= input_address[8];
    array_address <= input_address;
  end

  // Register the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= array_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= array_tag;
    read_address <= array_address;
    read_data <= array_high ? high_data : low_data;
  end

  // Compare both slots with the probe's hash, bit 63 of a slot is its valid bit
  assign read_empty[0] = ~read_data[63];
  assign read_empty[1] = ~read_data[127];
  assign read_match[0] = read_data[63] & (read_data[62:0] == compare_hash);
  assign read_match[1] = read_data[127] & (read_data[126:64] == compare_hash);

endmodule
