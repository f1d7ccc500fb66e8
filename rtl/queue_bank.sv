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

  // Register loads, one copy per 64-bit slice, table load per group
  input  logic [7:0]   bypass_load,
  input  logic [7:0]   issue_new,
  input  logic [7:0]   issue_from_bypass,
  input  logic [1:0]   issue_table_load,

  // Table word, index and select in the low lanes of each group
  input  logic [72:0]  table_word,

  output logic [511:0] issue_data
);

  logic [511:0] read_data;
  logic [511:0] bypass_data;
  logic [511:0] new_data;

  // Store two vector lanes in each slice's macro
  // Only bits [72:0] of each group's operands carry a table write, which are
  // the first slice of the group and nine bits of the second.
  for (genvar slice = 0; slice < 8; slice++) begin : gen_slice
    localparam int GROUP = slice / 4;
    localparam int BASE = 64 * slice;

    sram_queue u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (port_data[BASE +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[BASE +: 64])
    );

    // Hold an operation that found the queue empty
    always_ff @(posedge clk) begin
      if (bypass_load[slice]) begin
        bypass_data[BASE +: 64] <= port_data[BASE +: 64];
      end
    end

    assign new_data[BASE +: 64] = issue_from_bypass[slice] ? bypass_data[BASE +: 64] : read_data[BASE +: 64];

    // Load the issue register
    if (slice % 4 == 0) begin : gen_table_low
      always_ff @(posedge clk) begin
        if (issue_table_load[GROUP]) begin
          issue_data[BASE +: 64] <= table_word[63:0];
        end else if (issue_new[slice]) begin
          issue_data[BASE +: 64] <= new_data[BASE +: 64];
        end
      end
    end else if (slice % 4 == 1) begin : gen_table_high
      always_ff @(posedge clk) begin
        if (issue_table_load[GROUP]) begin
          issue_data[BASE +: 9] <= table_word[72:64];
        end else if (issue_new[slice]) begin
          issue_data[BASE +: 9] <= new_data[BASE +: 9];
        end
      end

      always_ff @(posedge clk) begin
        if (issue_new[slice]) begin
          issue_data[BASE + 9 +: 55] <= new_data[BASE + 9 +: 55];
        end
      end
    end else begin : gen_operand
      always_ff @(posedge clk) begin
        if (issue_new[slice]) begin
          issue_data[BASE +: 64] <= new_data[BASE +: 64];
        end
      end
    end
  end

endmodule
