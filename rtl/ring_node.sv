// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        register_read,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data,
  input  logic [2:0]  register_status
);

  logic        previous_idle;
  logic        header_flit;
  logic        second_flit;
  logic [15:0] flit;
  logic [1:0]  opcode;
  logic [5:0]  hop_count;
  logic        complete;
  logic        request;
  logic        claim;
  logic        claimed;
  logic        claimed_write;
  logic        write_allowed;
  logic [7:0]  claimed_address;
  logic [15:0] read_data;
  logic        next_valid;
  logic [15:0] next_data;

  // Frame packets at the input register
  // After a reset no slot counts as idle until one is sampled, so a data flit
  // that is still passing is never taken as a header.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_idle <= 1'b0;
      header_flit <= 1'b0;
      second_flit <= 1'b0;
    end else begin
      previous_idle <= !ring_in_valid;
      header_flit <= ring_in_valid && previous_idle;
      second_flit <= ring_in_valid && header_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    flit <= ring_in_data;
  end

  // Decode the header
  // The data flit of a header is already at the input pins, so a packet cut
  // short by an idle slot is known here and dropped whole.
  assign opcode = flit[15:14];
  assign hop_count = flit[13:8];
  assign complete = header_flit && ring_in_valid;
  assign request = !opcode[1];
  assign claim = complete && request && (hop_count == 6'd0);

  // Access the registers
  // A claimed header reads, or asks for the status of a write; the write itself
  // comes with the data flit and only if that status was clear.
  assign register_read = claim && !opcode[0];
  assign register_write = second_flit && claimed && claimed_write && write_allowed;
  assign register_address = header_flit ? flit[7:0] : claimed_address;
  assign register_write_data = flit;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      claimed <= 1'b0;
    else
      claimed <= claim;
  end

  always_ff @(posedge ring_clk) begin
    if (header_flit) begin
      claimed_write <= opcode[0];
      write_allowed <= (register_status == 3'd0);
      claimed_address <= flit[7:0];
      read_data <= register_read_data;
    end
  end

  // Choose the outgoing flit
  always_comb begin
    next_valid = 1'b0;
    next_data = flit;
    if (complete) begin
      next_valid = 1'b1;
      if (claim)
        next_data = {1'b1, opcode[0], 3'b000, register_status, flit[7:0]};
      else if (request)
        next_data = {opcode, hop_count - 6'd1, flit[7:0]};
    end else if (second_flit) begin
      next_valid = 1'b1;
      if (claimed && !claimed_write)
        next_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= next_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

endmodule
