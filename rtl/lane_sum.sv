// Lane stage 6: sum of the carry-save rows
module lane_sum (
  input  logic        clk,
  input  logic [57:0] in_first_row,
  input  logic [48:4] in_second_row,
  input  logic [47:15] in_third_row,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [2:0]  in_special,
  input  logic [9:0]  in_field,
  output logic [43:0] total,
  output logic [1:0]  func,
  output logic        sign,
  output logic [2:0]  special,
  output logic [9:0]  field
);

  logic [57:0] second;
  logic [57:0] third;
  logic [57:0] partial_sum;
  logic [56:0] partial_carry;
  logic [57:0] full_sum;

  // Place the rows at their weights; the bits outside them are always zero
  assign second = {9'd0, in_second_row, 4'd0};
  assign third = {10'd0, in_third_row, 15'd0};

  // Compress the last three rows, then add; the low 14 bits only give the carry into the result
  assign partial_sum = in_first_row ^ second ^ third;
  assign partial_carry = (in_first_row[56:0] & second[56:0]) | (in_first_row[56:0] & third[56:0]) | (second[56:0] & third[56:0]);
  assign full_sum = partial_sum + {partial_carry, 1'b0};

  always_ff @(posedge clk) begin
    total <= full_sum[57:14];
    func <= in_func;
    sign <= in_sign;
    special <= in_special;
    field <= in_field;
  end

endmodule
