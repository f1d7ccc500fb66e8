// Special-function lane
module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_enable,
  input  logic [1:0]  in_func,
  input  logic [31:0] in_operand,
  input  logic        in_table_write,
  input  logic        in_table_select,
  input  logic [7:0]  in_table_index,
  input  logic [63:0] in_table_data,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam int STAGES = 8;

  logic [STAGES:1] valid;
  logic [STAGES-1:1] active;
  logic [2:1]      write_valid;
  logic            write_select_stage1;
  logic [7:0]      write_index_stage1;
  logic [63:0]     write_data_stage1;
  logic            write_select_stage2;
  logic [7:0]      write_index_stage2;
  logic [63:0]     write_data_stage2;
  logic [STAGES:1] stage_clk;
  logic [2:1]      write_clk;
  logic [STAGES:1] stage_enable;

  // Track operations and table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      active <= '0;
      write_valid <= '0;
    end
    else begin
      valid <= {valid[STAGES-1:1], in_valid};
      active <= {active[STAGES-2:1], in_valid && in_enable};
      write_valid <= {write_valid[1], in_table_write};
    end
  end

  assign out_valid = valid[STAGES];

  // Gate each stage with the operation entering it; the last stage also loads +0.0 for a masked lane
  assign stage_enable = {valid[STAGES-1], active[STAGES-2:1], in_valid && in_enable};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Carry table writes to the table stage
  clock_gate u_write_gate1 (
    .clk         (clk),
    .enable      (in_table_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk[1])
  );

  clock_gate u_write_gate2 (
    .clk         (clk),
    .enable      (write_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (write_clk[2])
  );

  always_ff @(posedge write_clk[1]) begin
    write_select_stage1 <= in_table_select;
    write_index_stage1 <= in_table_index;
    write_data_stage1 <= in_table_data;
  end

  always_ff @(posedge write_clk[2]) begin
    write_select_stage2 <= write_select_stage1;
    write_index_stage2 <= write_index_stage1;
    write_data_stage2 <= write_data_stage1;
  end

  // Stage 1
  logic [1:0]  unpack_func;
  logic        unpack_sign;
  logic [7:0]  unpack_exponent;
  logic [22:0] unpack_mantissa;
  logic        unpack_shift_left;
  logic [4:0]  unpack_shift_count;
  logic [2:0]  unpack_special;

  lane_unpack u_unpack (
    .clk         (stage_clk[1]),
    .in_func     (in_func),
    .in_operand  (in_operand),
    .func        (unpack_func),
    .sign        (unpack_sign),
    .exponent    (unpack_exponent),
    .mantissa    (unpack_mantissa),
    .shift_left  (unpack_shift_left),
    .shift_count (unpack_shift_count),
    .special     (unpack_special)
  );

  // Stage 2
  logic [1:0]  reduce_func;
  logic        reduce_sign;
  logic [7:0]  reduce_exponent;
  logic [29:0] reduce_magnitude;
  logic [2:0]  reduce_special;

  lane_reduce u_reduce (
    .clk            (stage_clk[2]),
    .in_func        (unpack_func),
    .in_sign        (unpack_sign),
    .in_exponent    (unpack_exponent),
    .in_mantissa    (unpack_mantissa),
    .in_shift_left  (unpack_shift_left),
    .in_shift_count (unpack_shift_count),
    .in_special     (unpack_special),
    .func           (reduce_func),
    .sign           (reduce_sign),
    .exponent       (reduce_exponent),
    .magnitude      (reduce_magnitude),
    .special        (reduce_special)
  );

  // Stage 3
  logic [63:0] table_main_data;
  logic [31:0] table_offset_data;
  logic [1:0]  table_func;
  logic        table_sign;
  logic [2:0]  table_special;
  logic [17:0] table_multiplier;
  logic [9:0]  table_field;

  lane_table u_table (
    .clk          (clk),
    .side_clk     (stage_clk[3]),
    .read         (active[2]),
    .in_func      (reduce_func),
    .in_sign      (reduce_sign),
    .in_exponent  (reduce_exponent),
    .in_magnitude (reduce_magnitude),
    .in_special   (reduce_special),
    .write        (write_valid[2]),
    .write_select (write_select_stage2),
    .write_index  (write_index_stage2),
    .write_data   (write_data_stage2),
    .main_data    (table_main_data),
    .offset_data  (table_offset_data),
    .func         (table_func),
    .sign         (table_sign),
    .special      (table_special),
    .multiplier   (table_multiplier),
    .field        (table_field)
  );

  // Stage 4
  logic [27:0] operand_slope;
  logic [43:0] operand_addend;
  logic [7:0]  operand_offset;
  logic [8:0]  operand_booth_negative;
  logic [9:0]  operand_booth_one;
  logic [8:0]  operand_booth_two;
  logic [1:0]  operand_func;
  logic        operand_sign;
  logic [2:0]  operand_special;
  logic [9:0]  operand_field;

  lane_operands u_operands (
    .clk            (stage_clk[4]),
    .main_data      (table_main_data),
    .offset_data    (table_offset_data),
    .in_func        (table_func),
    .in_sign        (table_sign),
    .in_special     (table_special),
    .in_multiplier  (table_multiplier),
    .in_field       (table_field),
    .slope          (operand_slope),
    .addend         (operand_addend),
    .offset         (operand_offset),
    .booth_negative (operand_booth_negative),
    .booth_one      (operand_booth_one),
    .booth_two      (operand_booth_two),
    .func           (operand_func),
    .sign           (operand_sign),
    .special        (operand_special),
    .field          (operand_field)
  );

  // Stage 5
  logic [57:0] tree_first_row;
  logic [48:4] tree_second_row;
  logic [47:15] tree_third_row;
  logic [1:0]  tree_func;
  logic        tree_sign;
  logic [2:0]  tree_special;
  logic [9:0]  tree_field;

  lane_tree u_tree (
    .clk               (stage_clk[5]),
    .in_slope          (operand_slope),
    .in_addend         (operand_addend),
    .in_offset         (operand_offset),
    .in_booth_negative (operand_booth_negative),
    .in_booth_one      (operand_booth_one),
    .in_booth_two      (operand_booth_two),
    .in_func           (operand_func),
    .in_sign           (operand_sign),
    .in_special        (operand_special),
    .in_field          (operand_field),
    .first_row         (tree_first_row),
    .second_row        (tree_second_row),
    .third_row         (tree_third_row),
    .func              (tree_func),
    .sign              (tree_sign),
    .special           (tree_special),
    .field             (tree_field)
  );

  // Stage 6
  logic [43:0] sum_total;
  logic [1:0]  sum_func;
  logic        sum_sign;
  logic [2:0]  sum_special;
  logic [9:0]  sum_field;

  lane_sum u_sum (
    .clk           (stage_clk[6]),
    .in_first_row  (tree_first_row),
    .in_second_row (tree_second_row),
    .in_third_row  (tree_third_row),
    .in_func       (tree_func),
    .in_sign       (tree_sign),
    .in_special    (tree_special),
    .in_field      (tree_field),
    .total         (sum_total),
    .func          (sum_func),
    .sign          (sum_sign),
    .special       (sum_special),
    .field         (sum_field)
  );

  // Stage 7
  logic [23:0] normal_significand;
  logic        normal_guard;
  logic        normal_sticky;
  logic [9:0]  normal_exponent;
  logic        normal_sign;
  logic        normal_zero;
  logic [2:0]  normal_special;

  lane_normalize u_normalize (
    .clk         (stage_clk[7]),
    .in_total    (sum_total),
    .in_func     (sum_func),
    .in_sign     (sum_sign),
    .in_special  (sum_special),
    .in_field    (sum_field),
    .significand (normal_significand),
    .guard       (normal_guard),
    .sticky      (normal_sticky),
    .exponent    (normal_exponent),
    .sign        (normal_sign),
    .zero        (normal_zero),
    .special     (normal_special)
  );

  // Stage 8
  lane_round u_round (
    .clk            (stage_clk[8]),
    .active         (active[7]),
    .in_significand (normal_significand),
    .in_guard       (normal_guard),
    .in_sticky      (normal_sticky),
    .in_exponent    (normal_exponent),
    .in_sign        (normal_sign),
    .in_zero        (normal_zero),
    .in_special     (normal_special),
    .result         (out_result)
  );

endmodule
