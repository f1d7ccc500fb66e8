// Lane datapath from the table fields to the sum
module lane_datapath (
  input  logic        clk,
  input  logic [63:0] main_data,
  input  logic [31:0] offset_data,
  input  logic [1:0]  in_func,
  input  logic [17:0] in_multiplier,
  input  logic [9:0]  in_field,
  output logic [43:0] total
);

  logic [27:0]  slope;
  logic [43:0]  addend;
  logic [7:0]   offset;
  logic [8:0]   booth_negative;
  logic [9:0]   booth_one;
  logic [8:0]   booth_two;
  logic [57:0]  first_row;
  logic [48:4]  second_row;
  logic [47:15] third_row;

  // Tie off the fields that only pass through, since they never reach the sum
  lane_operands u_operands (
    .clk            (clk),
    .main_data      (main_data),
    .offset_data    (offset_data),
    .in_func        (in_func),
    .in_sign        (1'b0),
    .in_special     (3'd0),
    .in_multiplier  (in_multiplier),
    .in_field       (in_field),
    .slope          (slope),
    .addend         (addend),
    .offset         (offset),
    .booth_negative (booth_negative),
    .booth_one      (booth_one),
    .booth_two      (booth_two),
    .func           (),
    .sign           (),
    .special        (),
    .field          ()
  );

  lane_tree u_tree (
    .clk               (clk),
    .in_slope          (slope),
    .in_addend         (addend),
    .in_offset         (offset),
    .in_booth_negative (booth_negative),
    .in_booth_one      (booth_one),
    .in_booth_two      (booth_two),
    .in_func           (2'd0),
    .in_sign           (1'b0),
    .in_special        (3'd0),
    .in_field          (10'd0),
    .first_row         (first_row),
    .second_row        (second_row),
    .third_row         (third_row),
    .func              (),
    .sign              (),
    .special           (),
    .field             ()
  );

  lane_sum u_sum (
    .clk           (clk),
    .in_first_row  (first_row),
    .in_second_row (second_row),
    .in_third_row  (third_row),
    .in_func       (2'd0),
    .in_sign       (1'b0),
    .in_special    (3'd0),
    .in_field      (10'd0),
    .total         (total),
    .func          (),
    .sign          (),
    .special       (),
    .field         ()
  );

endmodule
