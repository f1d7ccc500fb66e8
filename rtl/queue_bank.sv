// Operand queue bank for two groups

module queue_bank (
  input  logic         clk,

  // Operands from the port register
  input  logic [511:0] port_data,

  // Queue control
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         bypass_load,
  input  logic         issue_new,
  input  logic         issue_from_bypass,
  input  logic         issue_table_load,

  // Table word, index and select in the low lanes of each group
  input  logic [72:0]  table_word,

  output logic [511:0] issue_data
);

  logic [511:0] read_data;
  logic [511:0] bypass_data;
  logic [511:0] new_data;

  // Store two vector lanes in each macro
  for (genvar macro = 0; macro < 8; macro++) begin : gen_macro
    sram_queue u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (port_data[64*macro +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*macro +: 64])
    );
  end

  // Hold an operation that found the queue empty
  always_ff @(posedge clk) begin
    if (bypass_load) begin
      bypass_data <= port_data;
    end
  end

  assign new_data = issue_from_bypass ? bypass_data : read_data;

  // Load the issue register
  // Only bits [72:0] of each group's operands carry a table write.
  for (genvar group = 0; group < 2; group++) begin : gen_issue
    always_ff @(posedge clk) begin
      if (issue_table_load) begin
        issue_data[256*group +: 73] <= table_word;
      end else if (issue_new) begin
        issue_data[256*group +: 73] <= new_data[256*group +: 73];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_new) begin
        issue_data[256*group + 73 +: 183] <= new_data[256*group + 73 +: 183];
      end
    end
  end

endmodule
