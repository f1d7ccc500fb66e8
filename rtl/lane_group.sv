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
  logic [32*LANES-1:0] data_q;
  logic [LANES-1:0]    lane_valid;
  logic [31:0]         lane_result [LANES];

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the group reset at the group edge
  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  // Input register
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
    always_ff @(posedge clk) begin
      if ((in_valid && in_mask[lane_index]) || in_table_write) begin
        data_q[32*lane_index +: 32] <= in_data[32*lane_index +: 32];
      end
    end
  end

  // Lanes, each gating its own stages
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
      .in_operand      (data_q[32*lane_index +: 32]),
      .in_table_write  (table_write_q),
      .in_table_select (data_q[72]),
      .in_table_index  (data_q[71:64]),
      .in_table_data   (data_q[63:0]),
      .out_valid       (lane_valid[lane_index]),
      .out_result      (lane_result[lane_index])
    );
  end

  // Output register
  // Every lane carries the same valid, so lane 0 stands for all.
  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid[0];
    end
  end

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : gen_output
    always_ff @(posedge clk) begin
      if (lane_valid[0]) begin
        out_data[32*lane_index +: 32] <= lane_result[lane_index];
      end
    end
  end

endmodule
