// Bank arbiter
module bank_arbiter #(
  parameter int REQUESTERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] read_request,
  input  logic                  write_request,
  input  logic                  maint_request,
  input  logic                  maint_priority,
  output logic [REQUESTERS-1:0] read_grant,
  output logic                  write_grant,
  output logic                  maint_grant
);

  localparam int INDEX_WIDTH = $clog2(REQUESTERS);

  logic [INDEX_WIDTH-1:0] last_read;
  logic                   maint_turn;
  logic [REQUESTERS-1:0]  read_pick;
  logic [INDEX_WIDTH-1:0] read_pick_index;
  logic                   read_found;
  logic                   read_turn;

  // Pick the next read request after the last one granted
  always_comb begin
    read_pick = '0;
    read_pick_index = '0;
    read_found = 1'b0;
    for (int step = 1; step <= REQUESTERS; step++) begin
      int index;
      index = int'(last_read) + step;
      if (index >= REQUESTERS) begin
        index = index - REQUESTERS;
      end
      if (!read_found && read_request[index]) begin
        read_pick[index] = 1'b1;
        read_pick_index = INDEX_WIDTH'(index);
        read_found = 1'b1;
      end
    end
  end

  // Give the one write the bank, then alternate maintenance and reads
  always_comb begin
    write_grant = write_request;
    read_turn = read_found & (~maint_request | (~maint_turn & ~maint_priority));
    maint_grant = ~write_request & maint_request & ~read_turn;
    read_grant = (~write_request & read_turn) ? read_pick : '0;
  end

  // Flip the turn after each conflict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= '0;
      maint_turn <= 1'b0;
    end
    else begin
      if (|read_grant) begin
        last_read <= read_pick_index;
      end
      if (!write_request && maint_request && read_found && !maint_priority) begin
        maint_turn <= ~maint_turn;
      end
    end
  end

endmodule
