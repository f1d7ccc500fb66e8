// Lane stage 7: normalize
module lane_normalize (
  input  logic        clk,
  input  logic [43:0] in_total,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [2:0]  in_special,
  input  logic [9:0]  in_field,
  output logic [23:0] significand,
  output logic        guard,
  output logic        sticky,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        zero,
  output logic [2:0]  special
);

  logic        negative;
  logic [42:0] magnitude;
  logic [5:0]  leading_zeros;
  logic [42:0] normalized;
  logic [9:0]  base_exponent;
  logic        sign_next;

  // Take the one's complement of a negative log2 sum
  assign negative = in_total[43];
  assign magnitude = negative ? ~in_total[42:0] : in_total[42:0];

  // Count leading zeros
  always_comb begin
    leading_zeros = 6'd0;
    for (int position = 0; position < 43; position++) begin
      if (magnitude[position]) begin
        leading_zeros = 6'(42 - position);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;

  // Form the exponent and the sign
  assign base_exponent = (in_func == 2'd1) ? 10'd127 : in_field;

  always_comb begin
    case (in_func)
      2'd1: sign_next = negative;
      2'd2: sign_next = in_sign;
      default: sign_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    significand <= normalized[42:19];
    guard <= normalized[18];
    sticky <= |normalized[17:0];
    exponent <= base_exponent + 10'd7 - {4'd0, leading_zeros};
    sign <= sign_next;
    zero <= magnitude == 43'd0;
    special <= in_special;
  end

endmodule
