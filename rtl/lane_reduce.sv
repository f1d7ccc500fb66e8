// Lane stage 2: exp2 argument to fixed point
module lane_reduce (
  input  logic        clk,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [7:0]  in_exponent,
  input  logic [22:0] in_mantissa,
  input  logic        in_shift_left,
  input  logic [4:0]  in_shift_count,
  input  logic [2:0]  in_special,
  output logic [1:0]  func,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [29:0] magnitude,
  output logic [2:0]  special
);

  logic [29:0] significand;
  logic [29:0] magnitude_next;

  assign significand = {7'd1, in_mantissa};

  // Shift the significand; other functions pass the fraction
  always_comb begin
    if (in_func != 2'd0) begin
      magnitude_next = {7'd0, in_mantissa};
    end
    else if (in_shift_left) begin
      magnitude_next = significand << in_shift_count[2:0];
    end
    else begin
      magnitude_next = significand >> in_shift_count;
    end
  end

  always_ff @(posedge clk) begin
    func <= in_func;
    sign <= in_sign;
    exponent <= in_exponent;
    magnitude <= magnitude_next;
    special <= in_special;
  end

endmodule
