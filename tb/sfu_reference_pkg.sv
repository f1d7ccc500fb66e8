// Bit-exact lane reference
package sfu_reference_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import sfu_bench_pkg::*;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  // Table contents as generated, read once by the bench
  logic [63:0] generated_main [256];
  logic [31:0] generated_offset [256];

  function automatic void read_tables();
    $readmemh("model/tables/main.hex", generated_main);
    $readmemh("model/tables/offset.hex", generated_offset);
  endfunction

  // Result of an operand that bypasses the datapath
  function automatic bit special_result(logic [1:0] func, logic [31:0] operand,
                                        output logic [31:0] result);
    logic sign = operand[31];
    logic [7:0] exponent = operand[30:23];
    bit zero = exponent == 8'd0;
    bit infinite = exponent == 8'hFF && operand[22:0] == 0;
    bit nan = exponent == 8'hFF && operand[22:0] != 0;
    result = '0;
    if (nan) begin
      result = QUIET_NAN;
      return 1;
    end
    case (func)
      2'd0: begin
        if (zero) begin
          result = ONE;
          return 1;
        end
        if (exponent >= 8'd134) begin
          result = sign ? 32'h0000_0000 : POSITIVE_INFINITY;
          return 1;
        end
      end
      2'd1: begin
        if (zero) begin
          result = NEGATIVE_INFINITY;
          return 1;
        end
        if (infinite && !sign) begin
          result = POSITIVE_INFINITY;
          return 1;
        end
        if (sign) begin
          result = QUIET_NAN;
          return 1;
        end
      end
      2'd2: begin
        if (zero) begin
          result = {sign, 31'h7F80_0000};
          return 1;
        end
        if (infinite) begin
          result = {sign, 31'd0};
          return 1;
        end
      end
      default: begin
        if (zero) begin
          result = {sign, 31'h7F80_0000};
          return 1;
        end
        if (infinite && !sign) begin
          result = 32'h0000_0000;
          return 1;
        end
        if (sign) begin
          result = QUIET_NAN;
          return 1;
        end
      end
    endcase
    return 0;
  endfunction

  // Fraction after argument reduction, and the exponent field P
  function automatic void reduce(logic [1:0] func, logic [31:0] operand, output logic [22:0] fraction,
                                 output int exponent_field);
    logic sign = operand[31];
    int biased = int'(operand[30:23]);
    logic [23:0] significand = {1'b1, operand[22:0]};
    logic [29:0] magnitude;
    logic [30:0] fixed;
    logic signed [7:0] integer_part;
    fraction = operand[22:0];
    exponent_field = 0;
    case (func)
      2'd0: begin
        if (biased >= 127)
          magnitude = 30'(significand) << (biased - 127);
        else if (127 - biased >= 30)
          magnitude = '0;
        else
          magnitude = 30'(significand) >> (127 - biased);
        fixed = sign ? 31'((32'h8000_0000 - {2'b00, magnitude}) & 32'h7FFF_FFFF) : {1'b0, magnitude};
        integer_part = fixed[30:23];
        fraction = fixed[22:0];
        exponent_field = int'(integer_part) + 127;
      end
      2'd1: exponent_field = biased - 127;
      2'd2: exponent_field = 254 - biased;
      default: exponent_field = 191 - ((biased + 1) >> 1);
    endcase
  endfunction

  // Table addresses of an operand, or 0 for a special result
  function automatic bit table_indices(logic [1:0] func, logic [31:0] operand,
                                       output logic [7:0] main_index,
                                       output logic [7:0] offset_index);
    logic [31:0] unused;
    logic [22:0] fraction;
    int exponent_field;
    logic [5:0] segment;
    logic [1:0] quarter;
    main_index = '0;
    offset_index = '0;
    if (special_result(func, operand, unused))
      return 0;
    reduce(func, operand, fraction, exponent_field);
    if (func == 2'd3) begin
      segment = {operand[23], fraction[22:18]};
      quarter = fraction[17:16];
    end
    else begin
      segment = fraction[22:17];
      quarter = fraction[16:15];
    end
    main_index = {func, segment};
    offset_index = {segment, quarter};
    return 1;
  endfunction

  // Fixed-point sum of the datapath in units of 2^-35, and the exponent field P
  function automatic logic [43:0] datapath_sum(logic [1:0] func, logic [31:0] operand,
                                               logic [63:0] main_word, logic [31:0] offset_word,
                                               output int exponent_field);
    logic [22:0] fraction;
    logic [17:0] multiplier;
    logic [35:0] base;
    logic signed [27:0] slope;
    logic signed [7:0] offset;
    logic signed [63:0] addend;
    logic signed [63:0] product;
    logic signed [63:0] total;

    reduce(func, operand, fraction, exponent_field);
    multiplier = func == 2'd3 ? fraction[17:0] : {1'b0, fraction[16:0]};
    base = main_word[63:28];
    slope = main_word[27:0];
    offset = offset_word[8*func+:8];
    if (func == 2'd1)
      addend = (64'(signed'(exponent_field)) <<< 35) + 64'({29'd0, base[34:0]});
    else
      addend = 64'({28'd0, base});
    product = 64'(slope) * 64'({46'd0, multiplier});
    total = addend + (product >>> 14) + (64'(offset) <<< 14);
    return total[43:0];
  endfunction

  // Leading-one position of the normalizer's magnitude, -1 for a zero magnitude
  function automatic int leading_position(logic [43:0] sum);
    logic [42:0] magnitude = sum[43] ? ~sum[42:0] : sum[42:0];
    for (int position = 42; position >= 0; position--)
      if (magnitude[position])
        return position;
    return -1;
  endfunction

  // Datapath result for given table words
  function automatic logic [31:0] datapath(logic [1:0] func, logic [31:0] operand,
                                           logic [63:0] main_word, logic [31:0] offset_word);
    int exponent_field;
    logic [43:0] sum;
    bit negative;
    logic [42:0] magnitude;
    logic [42:0] normalized;
    int leading;
    int exponent;
    logic [23:0] kept;
    bit guard;
    bit sticky;
    logic [24:0] rounded;
    logic [22:0] stored;
    logic sign;

    sum = datapath_sum(func, operand, main_word, offset_word, exponent_field);

    // Normalize
    negative = sum[43];
    magnitude = negative ? ~sum[42:0] : sum[42:0];
    leading = leading_position(sum);
    if (leading < 0)
      return 32'h0000_0000;
    normalized = magnitude << (42 - leading);
    kept = normalized[42:19];
    guard = normalized[18];
    sticky = |normalized[17:0];
    exponent = (func == 2'd1 ? 127 : exponent_field) + leading - 35;
    case (func)
      2'd1: sign = negative;
      2'd2: sign = operand[31];
      default: sign = 1'b0;
    endcase

    // Round to nearest even and pack
    rounded = {1'b0, kept} + 25'(guard & (sticky | kept[0]));
    if (rounded[24]) begin
      exponent++;
      stored = '0;
    end
    else
      stored = rounded[22:0];
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, 8'(exponent), stored};
  endfunction

  // Result with the generated tables
  function automatic logic [31:0] evaluate(logic [1:0] func, logic [31:0] operand);
    logic [31:0] result;
    logic [7:0] main_index;
    logic [7:0] offset_index;
    if (!table_indices(func, operand, main_index, offset_index)) begin
      void'(special_result(func, operand, result));
      return result;
    end
    return datapath(func, operand, generated_main[main_index], generated_offset[offset_index]);
  endfunction

  // Compare with the function in real arithmetic, empty when within the bound
  function automatic string exact_error(logic [1:0] func, logic [31:0] operand,
                                        logic [31:0] result);
    real x = fp32_to_real(operand);
    real exact;
    real got = fp32_to_real(result);
    real bound = $pow(2.0, -14.0);
    real smallest = $pow(2.0, -126.0);
    real largest = $pow(2.0, 128.0);
    real error;
    logic [31:0] unused;
    if (special_result(func, operand, unused))
      return "";
    case (func)
      2'd0: exact = $pow(2.0, x);
      2'd1: exact = $ln(x) / $ln(2.0);
      2'd2: exact = 1.0 / x;
      default: exact = 1.0 / $sqrt(x);
    endcase
    if (func == 2'd1) begin
      error = got - exact;
      if (error < 0)
        error = -error;
      if (error > bound)
        return $sformatf("log2 is %g, off by %g", exact, error);
      return "";
    end

    // Results below the normal range flush to zero, above it give infinity
    if (fp32_is_infinity(result)) begin
      if ((exact < 0 ? -exact : exact) < largest * (1.0 - bound) || (result[31] != (exact < 0)))
        return $sformatf("infinity for %g", exact);
      return "";
    end
    if (fp32_is_zero(result)) begin
      if ((exact < 0 ? -exact : exact) >= smallest * (1.0 + bound) || (result[31] != (exact < 0)))
        return $sformatf("zero for %g", exact);
      return "";
    end
    error = (got - exact) / exact;
    if (error < 0)
      error = -error;
    if (error > bound)
      return $sformatf("exact %g, relative error %g", exact, error);
    return "";
  endfunction

  // Keep the order of table writes seen by successive operations
  function automatic string order_check(logic [63:0] words [$], int writes [$], bit matched [],
                                        string name);
    int newest = 0;
    int oldest = -1;
    foreach (matched[i])
      if (matched[i]) begin
        if (oldest < 0)
          oldest = i;
        newest = i;
      end
    for (int i = 1; i < words.size(); i++) begin
      if (newest < i && table_writes[writes[i]].seen_new)
        return $sformatf("used an older %s entry after a later operation used a newer one", name);
      if (oldest >= i)
        table_writes[writes[i]].seen_new = 1;
    end
    return "";
  endfunction

  // Check one lane against the loaded tables and the exact function
  function automatic string check_lane(logic [1:0] func, logic [31:0] operand, logic [31:0] result,
                                       realtime accept_time, realtime result_time,
                                       bit exact_check);
    logic [31:0] expected;
    logic [7:0] main_index;
    logic [7:0] offset_index;
    logic [63:0] main_words [$];
    logic [63:0] offset_words [$];
    int main_writes [$];
    int offset_writes [$];
    bit main_matched [];
    bit offset_matched [];
    bit matched = 0;
    string why;
    string exact;
    if (!table_indices(func, operand, main_index, offset_index)) begin
      void'(special_result(func, operand, expected));
      if (result != expected)
        return $sformatf("expected %h", expected);
      return "";
    end
    table_candidates(TABLE_MAIN, main_index, accept_time, result_time, main_words, main_writes);
    table_candidates(TABLE_OFFSET, offset_index, accept_time, result_time, offset_words,
                     offset_writes);
    if (main_words.size() == 0 || offset_words.size() == 0)
      return $sformatf("bench error: main entry %0d or offset entry %0d not loaded", main_index,
                       offset_index);

    // Match the result against every mix of the candidate words
    main_matched = new[main_words.size()];
    offset_matched = new[offset_words.size()];
    foreach (main_words[i])
      foreach (offset_words[j])
        if (result == datapath(func, operand, main_words[i], offset_words[j][31:0])) begin
          main_matched[i] = 1;
          offset_matched[j] = 1;
          matched = 1;
        end
    if (!matched)
      return $sformatf("expected %h", datapath(func, operand, main_words[0],
                                               offset_words[0][31:0]));

    // Once an operation has used a new word, later ones must not use an older one
    why = order_check(main_words, main_writes, main_matched, "main");
    if (why == "")
      why = order_check(offset_words, offset_writes, offset_matched, "offset");
    if (why != "")
      return why;
    if (exact_check) begin
      exact = exact_error(func, operand, result);
      if (exact != "")
        return exact;
    end
    return "";
  endfunction

endpackage
