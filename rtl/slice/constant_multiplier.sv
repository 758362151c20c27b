// Carry-save constant multiplier
module constant_multiplier #(
  parameter int WIDTH = 64,
  parameter logic [WIDTH-1:0] CONSTANT = '1,
  parameter int ROWS = 2
) (
  input  logic                      clk,
  input  logic [WIDTH-1:0]           multiplicand,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  // Count partial products
  function automatic int set_bits(input logic [WIDTH-1:0] value);
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Find the weight of partial product n
  function automatic int set_bit_position(input logic [WIDTH-1:0] value, input int n);
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        if (count == n) begin
          return i;
        end
        count++;
      end
    end
    return 0;
  endfunction

  localparam int PARTIAL_PRODUCTS = set_bits(CONSTANT);

  // Count rows left after a number of adder levels
  function automatic int rows_after(input int levels);
    int remaining;
    remaining = PARTIAL_PRODUCTS;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  // Count levels down to the output rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Find the lowest bit of a row that can be set, so that bits known to be zero get no register
  function automatic int lowest_bit(input int level, input int row);
    int adders;
    int passed;
    int first;
    int second;
    int third;
    int low;
    int high;
    if (level == 0) begin
      return row < PARTIAL_PRODUCTS ? set_bit_position(CONSTANT, row) : WIDTH;
    end
    adders = rows_after(level - 1) / 3;
    passed = rows_after(level - 1) % 3;
    if (row >= rows_after(level)) begin
      return WIDTH;
    end
    if (row < passed) begin
      return lowest_bit(level - 1, 3 * adders + row);
    end
    first = lowest_bit(level - 1, 3 * ((row - passed) / 2));
    second = lowest_bit(level - 1, 3 * ((row - passed) / 2) + 1);
    third = lowest_bit(level - 1, 3 * ((row - passed) / 2) + 2);
    low = first < second ? first : second;
    high = first < second ? second : first;
    if ((row - passed) % 2 == 0) begin
      return low < third ? low : third;
    end
    high = high < third ? high : third;
    high = high < low ? low : high;
    return high + 1 < WIDTH ? high + 1 : WIDTH;
  endfunction

  logic [WIDTH-1:0] partial [PARTIAL_PRODUCTS];

  // Shift the multiplicand to each set bit of the constant
  for (genvar row = 0; row < PARTIAL_PRODUCTS; row++) begin : g_partial
    assign partial[row] = multiplicand << set_bit_position(CONSTANT, row);
  end

  // Reduce three rows to two at each level. The rows of a level are ordered
  // passed rows first, then the sum and carry of each adder, so the rows that
  // waited a level are the first to be taken by the next one.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ADDERS = rows_after(level) / 3;
    localparam int PASSED = rows_after(level) % 3;

    logic [WIDTH-1:0] rows_in [rows_after(level)];
    logic [WIDTH-1:0] rows_out [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level - 1].rows_out;
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_pass
      assign rows_out[row] = rows_in[3 * ADDERS + row];
    end

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      carry_save_adder #(
        .WIDTH(WIDTH)
      ) u_adder (
        .a(rows_in[3 * adder]),
        .b(rows_in[3 * adder + 1]),
        .c(rows_in[3 * adder + 2]),
        .sum(rows_out[PASSED + 2 * adder]),
        .carry(rows_out[PASSED + 2 * adder + 1])
      );
    end
  end

  // Register the last rows
  for (genvar row = 0; row < ROWS; row++) begin : g_output
    localparam int LOW = lowest_bit(LEVELS, row);

    logic [WIDTH-1:0] tree_row;

    if (LEVELS > 0) begin : g_tree
      assign tree_row = g_level[LEVELS - 1].rows_out[row];
    end else if (row < PARTIAL_PRODUCTS) begin : g_partial
      assign tree_row = partial[row];
    end else begin : g_zero
      assign tree_row = '0;
    end

    if (LOW >= WIDTH) begin : g_empty
      assign rows[row] = '0;
    end else if (LOW == 0) begin : g_full
      always_ff @(posedge clk) begin
        rows[row] <= tree_row;
      end
    end else begin : g_upper
      logic [WIDTH-1:LOW] upper;

      always_ff @(posedge clk) begin
        upper <= tree_row[WIDTH-1:LOW];
      end

      assign rows[row] = {upper, {LOW{1'b0}}};
    end
  end

endmodule
