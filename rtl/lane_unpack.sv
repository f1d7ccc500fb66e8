// Lane stage 1: unpack and classify
module lane_unpack (
  input  logic        clk,
  input  logic [1:0]  in_func,
  input  logic [31:0] in_operand,
  output logic [1:0]  func,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [22:0] mantissa,
  output logic        shift_left,
  output logic [4:0]  shift_count,
  output logic [2:0]  special
);

  localparam logic [2:0] SPECIAL_NONE = 3'd0;
  localparam logic [2:0] SPECIAL_NAN = 3'd1;
  localparam logic [2:0] SPECIAL_PLUS_INFINITY = 3'd2;
  localparam logic [2:0] SPECIAL_MINUS_INFINITY = 3'd3;
  localparam logic [2:0] SPECIAL_PLUS_ZERO = 3'd4;
  localparam logic [2:0] SPECIAL_MINUS_ZERO = 3'd5;
  localparam logic [2:0] SPECIAL_ONE = 3'd6;

  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic [22:0] operand_mantissa;
  logic        zero;
  logic        infinite;
  logic        nan;
  logic        exp2_large;
  logic [2:0]  special_next;
  logic        left;
  logic [2:0]  left_count;
  logic [7:0]  right_count;
  logic [4:0]  shift_count_next;

  assign operand_sign = in_operand[31];
  assign operand_exponent = in_operand[30:23];
  assign operand_mantissa = in_operand[22:0];

  // Classify
  assign zero = operand_exponent == 8'd0;
  assign infinite = (&operand_exponent) && (operand_mantissa == 23'd0);
  assign nan = (&operand_exponent) && (operand_mantissa != 23'd0);
  assign exp2_large = operand_exponent >= 8'd134;

  // Pick the special result
  always_comb begin
    special_next = SPECIAL_NONE;
    case (in_func)
      2'd0: begin
        if (zero) begin
          special_next = SPECIAL_ONE;
        end
        else if (exp2_large) begin
          special_next = operand_sign ? SPECIAL_PLUS_ZERO : SPECIAL_PLUS_INFINITY;
        end
      end
      2'd1: begin
        if (zero) begin
          special_next = SPECIAL_MINUS_INFINITY;
        end
        else if (operand_sign) begin
          special_next = SPECIAL_NAN;
        end
        else if (infinite) begin
          special_next = SPECIAL_PLUS_INFINITY;
        end
      end
      2'd2: begin
        if (zero) begin
          special_next = operand_sign ? SPECIAL_MINUS_INFINITY : SPECIAL_PLUS_INFINITY;
        end
        else if (infinite) begin
          special_next = operand_sign ? SPECIAL_MINUS_ZERO : SPECIAL_PLUS_ZERO;
        end
      end
      default: begin
        if (zero) begin
          special_next = operand_sign ? SPECIAL_MINUS_INFINITY : SPECIAL_PLUS_INFINITY;
        end
        else if (operand_sign) begin
          special_next = SPECIAL_NAN;
        end
        else if (infinite) begin
          special_next = SPECIAL_PLUS_ZERO;
        end
      end
    endcase
    if (nan) begin
      special_next = SPECIAL_NAN;
    end
  end

  // Plan the exp2 conversion to fixed point with 23 fraction bits
  assign left = operand_exponent >= 8'd127;

  // E - 127 is E + 1 modulo 8, and only E up to 133 is shifted left
  assign left_count = operand_exponent[2:0] + 3'd1;
  assign right_count = 8'd127 - operand_exponent;

  // Shifting right by 31 already clears the 24-bit significand
  always_comb begin
    if (left) begin
      shift_count_next = {2'd0, left_count};
    end
    else if (right_count > 8'd31) begin
      shift_count_next = 5'd31;
    end
    else begin
      shift_count_next = right_count[4:0];
    end
  end

  always_ff @(posedge clk) begin
    func <= in_func;
    sign <= operand_sign;
    exponent <= operand_exponent;
    mantissa <= operand_mantissa;
    shift_left <= left;
    shift_count <= shift_count_next;
    special <= special_next;
  end

endmodule
