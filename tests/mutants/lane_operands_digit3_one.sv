// Lane stage 4 mutant: digit 3 single multiple without its middle bit
module lane_operands (
  input  logic        clk,
  input  logic [63:0] main_data,
  input  logic [31:0] offset_data,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [2:0]  in_special,
  input  logic [17:0] in_multiplier,
  input  logic [9:0]  in_field,
  output logic [27:0] slope,
  output logic [43:0] addend,
  output logic [7:0]  offset,
  output logic [8:0]  booth_negative,
  output logic [9:0]  booth_one,
  output logic [8:0]  booth_two,
  output logic [1:0]  func,
  output logic        sign,
  output logic [2:0]  special,
  output logic [9:0]  field
);

  // Take back the weight of the inverted sign bits that the next stage gives its partial products and the offset,
  // -(2**15 + 2**17 + ... + 2**33) - 2**21 modulo 2**44
  localparam logic [43:0] SIGN_CORRECTION = 44'hffd55358000;

  logic [35:0] base;
  logic [8:0]  addend_high;
  logic [7:0]  offset_next;
  logic [18:0] padded;
  logic [8:0]  negative_next;
  logic [9:0]  one_next;
  logic [8:0]  two_next;

  assign base = main_data[63:28];

  // Put the log2 exponent above the base fraction
  assign addend_high = (in_func == 2'd1) ? in_field[8:0] : {8'd0, base[35]};

  // Pick the offset byte of the function
  always_comb begin
    case (in_func)
      2'd0: offset_next = offset_data[7:0];
      2'd1: offset_next = offset_data[15:8];
      2'd2: offset_next = offset_data[23:16];
      default: offset_next = offset_data[31:24];
    endcase
  end

  // Recode the multiplier into radix-4 digits from -2 to 2; the top digit is 0 or 1
  assign padded = {in_multiplier, 1'b0};
  assign one_next[9] = in_multiplier[17];

  for (genvar digit = 0; digit < 9; digit++) begin : g_booth
    logic high;
    logic middle;
    logic low;
    assign high = padded[2 * digit + 2];
    assign middle = padded[2 * digit + 1];
    assign low = padded[2 * digit];
    assign negative_next[digit] = high && !(middle && low);
    assign one_next[digit] = (digit == 3 ? 1'b0 : middle) ^ low;
    assign two_next[digit] = (high && !middle && !low) || (!high && middle && low);
  end

  always_ff @(posedge clk) begin
    slope <= main_data[27:0];
    addend <= {addend_high, base[34:0]} + SIGN_CORRECTION;
    offset <= offset_next;
    booth_negative <= negative_next;
    booth_one <= one_next;
    booth_two <= two_next;
    func <= in_func;
    sign <= in_sign;
    special <= in_special;
    field <= in_field;
  end

endmodule
