// Lane stage 5: slope multiply and addends in carry-save form
module lane_tree (
  input  logic        clk,
  input  logic [27:0] in_slope,
  input  logic [43:0] in_addend,
  input  logic [7:0]  in_offset,
  input  logic [8:0]  in_booth_negative,
  input  logic [9:0]  in_booth_one,
  input  logic [8:0]  in_booth_two,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [2:0]  in_special,
  input  logic [9:0]  in_field,
  output logic [57:0] first_row,
  output logic [48:4] second_row,
  output logic [47:15] third_row,
  output logic [1:0]  func,
  output logic        sign,
  output logic [2:0]  special,
  output logic [9:0]  field
);

  localparam int LEVELS = 4;
  localparam int ROWS [0:LEVELS] = '{12, 8, 6, 4, 3};

  logic [29:0] slope_wide;
  logic [16:0] negative_bits;
  logic [57:0] rows [0:LEVELS][0:11];

  assign slope_wide = {{2{in_slope[27]}}, in_slope};

  // Add the base with the sign correction, and the offset with the digit signs
  assign rows[0][0] = {in_addend, 14'd0};
  assign rows[0][1] = {22'd0, ~in_offset[7], in_offset[6:0], 11'd0, negative_bits};

  // Select the partial products; a negative digit adds its one at the digit's own position
  for (genvar digit = 0; digit < 10; digit++) begin : g_product
    logic [29:0] selected;
    logic [29:0] partial;
    if (digit < 9) begin : g_signed
      assign selected = ({30{in_booth_one[digit]}} & slope_wide) | ({30{in_booth_two[digit]}} & {slope_wide[28:0], 1'b0});
      assign partial = selected ^ {30{in_booth_negative[digit]}};
      assign negative_bits[2 * digit] = in_booth_negative[digit];
    end
    else begin : g_positive
      assign selected = {30{in_booth_one[digit]}} & slope_wide;
      assign partial = selected;
    end
    if (digit < 8) begin : g_gap
      assign negative_bits[2 * digit + 1] = 1'b0;
    end
    assign rows[0][digit + 2] = {28'd0, ~partial[29], partial[28:0]} << (2 * digit);
  end

  // Reduce with 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = ROWS[level] / 3;
    localparam int PASSED = ROWS[level] - 3 * GROUPS;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [57:0] a;
      logic [57:0] b;
      logic [57:0] c;
      logic [56:0] majority;
      assign a = rows[level][3 * group];
      assign b = rows[level][3 * group + 1];
      assign c = rows[level][3 * group + 2];
      assign majority = (a[56:0] & b[56:0]) | (a[56:0] & c[56:0]) | (b[56:0] & c[56:0]);
      assign rows[level + 1][2 * group] = a ^ b ^ c;
      assign rows[level + 1][2 * group + 1] = {majority, 1'b0};
    end
    for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
      assign rows[level + 1][2 * GROUPS + pass] = rows[level][3 * GROUPS + pass];
    end
  end

  always_ff @(posedge clk) begin
    first_row <= rows[LEVELS][0];
    second_row <= rows[LEVELS][1][48:4];
    third_row <= rows[LEVELS][2][47:15];
    func <= in_func;
    sign <= in_sign;
    special <= in_special;
    field <= in_field;
  end

endmodule
