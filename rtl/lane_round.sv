// Lane stage 8: round and pack
module lane_round (
  input  logic        clk,
  input  logic        active,
  input  logic [23:0] in_significand,
  input  logic        in_guard,
  input  logic        in_sticky,
  input  logic [9:0]  in_exponent,
  input  logic        in_sign,
  input  logic        in_zero,
  input  logic [2:0]  in_special,
  output logic [31:0] result
);

  logic        increment;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;
  logic [31:0] result_next;

  // Round to nearest even
  assign increment = in_guard && (in_sticky || in_significand[0]);
  assign rounded = {1'b0, in_significand} + {24'd0, increment};
  assign exponent = in_exponent + {9'd0, rounded[24]};
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  // Check the range
  assign overflow = !exponent[9] && (exponent >= 10'd255);
  assign underflow = exponent[9] || (exponent == 10'd0);

  always_comb begin
    if (in_zero) begin
      packed_result = 32'h0000_0000;
    end
    else if (overflow) begin
      packed_result = {in_sign, 8'hff, 23'd0};
    end
    else if (underflow) begin
      packed_result = {in_sign, 31'd0};
    end
    else begin
      packed_result = {in_sign, exponent[7:0], fraction};
    end
  end

  // Replace by a special value, or by +0.0 in a masked lane
  always_comb begin
    case (in_special)
      3'd1: result_next = 32'h7fc0_0000;
      3'd2: result_next = 32'h7f80_0000;
      3'd3: result_next = 32'hff80_0000;
      3'd4: result_next = 32'h0000_0000;
      3'd5: result_next = 32'h8000_0000;
      3'd6: result_next = 32'h3f80_0000;
      default: result_next = packed_result;
    endcase
    if (!active) begin
      result_next = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
