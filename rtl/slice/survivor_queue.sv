// Survivor queue
module survivor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_entry,
  input  logic [1:0]  write_group,
  output logic [6:0]  count,
  output logic        head_valid,
  output logic [63:0] head_entry,
  output logic [1:0]  head_group,
  input  logic        pop
);

  logic [5:0] read_pointer;
  logic [5:0] write_pointer;
  logic       pop_taken;
  logic [6:0] remaining;
  logic       read_enable;
  logic [5:0] read_address;
  logic [1:0] entry_group [64];

  // Read the head again every cycle, so the SRAM output holds it without a register
  assign pop_taken = pop && head_valid;
  assign remaining = count - 7'(pop_taken);
  assign read_enable = remaining != '0;
  assign read_address = read_pointer + 6'(pop_taken);

  sram_64x64_2p u_sram (
    .clk(clk),
    .write(write_valid),
    .write_address(write_pointer),
    .write_data(write_entry),
    .read(read_enable),
    .read_address(read_address),
    .read_data(head_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end
    else begin
      read_pointer <= read_address;
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      count <= remaining + 7'(write_valid);
      head_valid <= read_enable;
    end
  end

  // Keep each entry's group beside the SRAM, since the survivors of a group
  // that waits for its rebuild can queue behind those of the group rebuilding
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_group[write_pointer] <= write_group;
    end
  end

  // Register the head's group ahead of the pop, so the replay decision reads
  // a flop rather than a 64-way multiplexer. A write into an empty queue
  // becomes the head at once.
  always_ff @(posedge clk) begin
    if (remaining == '0) begin
      head_group <= write_group;
    end
    else if (pop_taken) begin
      head_group <= entry_group[read_pointer + 6'd1];
    end
  end

endmodule
