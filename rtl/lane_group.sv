// Lane group

module lane_group
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  in_valid,
  input  logic                  in_table_write,
  input  logic [1:0]            in_func,
  input  logic [LANES-1:0]      in_mask,
  input  logic [32*LANES-1:0]   in_data,
  output logic                  out_valid,
  output logic [32*LANES-1:0]   out_data
);

  logic                group_rst_n;
  logic                valid_q;
  logic                table_write_q;
  logic [1:0]          func_q;
  logic [LANES-1:0]    mask_q;
  logic [LANES-1:0][31:0] operand_q;
  logic [LANES-1:0]    input_clk;
  logic                output_clk;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0][31:0] lane_result;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the group reset at the group edge
  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  // Register the slot at the group edge
  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      valid_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      table_write_q <= in_table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid || in_table_write) begin
      func_q <= in_func;
      mask_q <= in_mask;
    end
  end

  // Load only the operands of computed lanes
  // A table-write slot loads every lane, because its word sits in the low lanes.
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : gen_input
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((in_valid && in_mask[lane_index]) || in_table_write),
      .test_enable (scan_en),
      .gated_clk   (input_clk[lane_index])
    );

    always_ff @(posedge input_clk[lane_index]) begin
      operand_q[lane_index] <= in_data[32*lane_index +: 32];
    end
  end

  // Build the lanes, each gating its own stages
  // The table word, index and select are decoded from the low lanes and
  // broadcast to every lane.
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : gen_lane
    lane u_lane (
      .clk             (clk),
      .rst_n           (group_rst_n),
      .scan_en         (scan_en),
      .in_valid        (valid_q),
      .in_enable       (mask_q[lane_index]),
      .in_func         (func_q),
      .in_operand      (operand_q[lane_index]),
      .in_table_write  (table_write_q),
      .in_table_select (operand_q[2][8]),
      .in_table_index  (operand_q[2][7:0]),
      .in_table_data   ({operand_q[1], operand_q[0]}),
      .out_valid       (lane_valid[lane_index]),
      .out_result      (lane_result[lane_index])
    );
  end

  // Register the results
  // Every lane carries the same valid, so lane 0 stands for all.
  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid[0];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lane_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      out_data[32*lane_index +: 32] <= lane_result[lane_index];
    end
  end

endmodule
