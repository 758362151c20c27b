// Clock-crossing FIFO
module cdc_fifo #(
  parameter int WIDTH = 268,
  parameter int DEPTH = 16,
  parameter bit COMPLEMENT = 1'b0,
  parameter bit MARKS = 1'b0
) (
  input  logic                       scan_en,

  input  logic                       write_clk,
  input  logic                       write_rst_n,
  input  logic                       write_peer_rst_n,
  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH):0]     write_free,

  input  logic                       read_clk,
  input  logic                       read_drain,
  input  logic                       read_mark,
  output logic                       read_at_mark,
  output logic                       read_valid,
  output logic [WIDTH-1:0]           read_data,
  input  logic                       read_pop
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] binary_to_gray(input logic [POINTER_WIDTH-1:0] value);
    binary_to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] value);
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      gray_to_binary[i] = ^(value >> i);
    end
  endfunction

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     clear_request;
  logic                     clear_request_seen;
  logic                     clear_ack;
  logic                     clear_ack_seen;

  // Cross the pointers and the clear handshake
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_pointer_sync
    sync_bit u_read_gray_sync (
      .clk(write_clk),
      .async_in(read_gray[i]),
      .sync_out(read_gray_seen[i])
    );

    sync_bit u_write_gray_sync (
      .clk(read_clk),
      .async_in(write_gray[i]),
      .sync_out(write_gray_seen[i])
    );
  end

  sync_bit u_request_sync (
    .clk(read_clk),
    .async_in(clear_request),
    .sync_out(clear_request_seen)
  );

  sync_bit u_ack_sync (
    .clk(write_clk),
    .async_in(clear_ack),
    .sync_out(clear_ack_seen)
  );

  // Write side
  // Both pointers are cleared only through this handshake, which the writer
  // starts while it is in reset and sees the reader in reset. The request is
  // held until acknowledged, so a barely overlapping reset still clears both
  // sides. The reader clears its pointer when it sees the request and keeps
  // its acknowledge until the cleared write pointer has crossed, and neither
  // side moves data while its window is open.
  logic                     write_window;
  logic                     write_clear;
  logic                     write_accept;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic [POINTER_WIDTH-1:0] write_used;

  assign write_window = clear_request | clear_ack_seen;
  assign write_clear = clear_request & clear_ack_seen;
  assign write_accept = write_valid & ~write_window;
  assign read_pointer_seen = gray_to_binary(read_gray_seen);

  always_comb begin
    write_pointer_next = write_pointer + POINTER_WIDTH'(write_accept);
    if (write_clear) begin
      write_pointer_next = '0;
    end
  end

  assign write_used = write_pointer_next - read_pointer_seen;

  always_ff @(posedge write_clk) begin
    clear_request <= (~write_rst_n & ~write_peer_rst_n) | (clear_request & ~clear_ack_seen);
    write_pointer <= write_pointer_next;
    write_gray <= binary_to_gray(write_pointer_next);
    if (write_window) begin
      write_free <= '0;
    end
    else begin
      write_free <= POINTER_WIDTH'(DEPTH) - write_used;
    end
  end

  // Storage, one gated bank per entry
  // With COMPLEMENT set each entry holds the complement, so a register that
  // writes the FIFO directly needs no inverter on every bit.
  localparam logic [WIDTH-1:0] ENTRY_INVERT = {WIDTH{COMPLEMENT}};

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_accept && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data ^ ENTRY_INVERT;
    end

    assign storage[i] = entry ^ ENTRY_INVERT;
  end

  // Read side
  // A reader that must discard what it holds empties the FIFO one Gray step
  // a cycle instead of clearing its pointer, so the writer never sees the
  // pointer jump.
  logic read_window;
  logic read_present;
  logic read_discard;
  logic read_step;

  assign read_window = clear_request_seen | clear_ack;
  assign read_present = ~read_window & (read_gray != write_gray_seen);
  assign read_valid = read_present & ~read_discard;
  assign read_step = read_present & (read_pop | read_discard);
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    clear_ack <= clear_request_seen | (clear_ack & (write_gray_seen != '0));
    if (read_window) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
    else begin
      read_pointer <= read_pointer + POINTER_WIDTH'(read_step);
      read_gray <= binary_to_gray(read_pointer + POINTER_WIDTH'(read_step));
    end
  end

  if (MARKS) begin : g_marks
    // Drain tail
    // The drain goes on after read_drain falls, up to the write pointer seen
    // in the cycle after, so that all written before the end of the drain is
    // discarded however full the FIFO is.
    logic                     drain_last;
    logic                     drain_tail;
    logic [POINTER_WIDTH-1:0] drain_gray;
    logic [POINTER_WIDTH-1:0] mark_gray;

    assign read_discard = read_drain | drain_last | (drain_tail & (read_gray != drain_gray));

    always_ff @(posedge read_clk) begin
      drain_last <= read_drain;
      drain_tail <= ~read_window & (drain_last | (drain_tail & (read_gray != drain_gray)));
      if (drain_last) begin
        drain_gray <= write_gray_seen;
      end
    end

    // Mark of the write pointer seen, reached once everything before it is read
    // A clear under the handshake leaves nothing before the mark.
    assign read_at_mark = ~read_window & (read_gray == mark_gray);

    always_ff @(posedge read_clk) begin
      if (read_window) begin
        mark_gray <= '0;
      end
      else if (read_mark) begin
        mark_gray <= write_gray_seen;
      end
    end
  end
  else begin : g_no_marks
    assign read_discard = read_drain;
    assign read_at_mark = 1'b0;
  end

  // Checks
  // Hold them off from power-up or scan shift until the next reset, because
  // either leaves any state.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always @(posedge write_clk) begin
    checks_on <= ~scan_en & (checks_on | ~write_rst_n);
  end

  assert property (@(posedge write_clk) disable iff (!write_rst_n || scan_en || !checks_on) write_valid |-> write_free != '0);
`endif

endmodule
