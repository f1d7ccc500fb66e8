// Lane stage 3: table indices, table read and table write
module lane_table (
  input  logic        clk,
  input  logic        side_clk,
  input  logic        read,
  input  logic [1:0]  in_func,
  input  logic        in_sign,
  input  logic [7:0]  in_exponent,
  input  logic [29:0] in_magnitude,
  input  logic [2:0]  in_special,
  input  logic        write,
  input  logic        write_select,
  input  logic [7:0]  write_index,
  input  logic [63:0] write_data,
  output logic [63:0] main_data,
  output logic [31:0] offset_data,
  output logic [1:0]  func,
  output logic        sign,
  output logic [2:0]  special,
  output logic [17:0] multiplier,
  output logic [9:0]  field
);

  logic [30:0] fixed;
  logic [22:0] fraction;
  logic        rsqrt;
  logic [5:0]  segment;
  logic [1:0]  quarter;
  logic [17:0] multiplier_next;
  logic [8:0]  rounded_half;
  logic [9:0]  field_next;
  logic        main_write;
  logic        offset_write;
  logic [7:0]  main_address;
  logic [7:0]  offset_address;

  // Apply the exp2 argument sign
  assign fixed = in_sign ? (31'd0 - {1'b0, in_magnitude}) : {1'b0, in_magnitude};
  assign fraction = (in_func == 2'd0) ? fixed[22:0] : in_magnitude[22:0];

  // Split the fraction into table indices and the multiplier operand
  assign rsqrt = in_func == 2'd3;
  assign segment = rsqrt ? {in_exponent[0], fraction[22:18]} : fraction[22:17];
  assign quarter = rsqrt ? fraction[17:16] : fraction[16:15];
  assign multiplier_next = rsqrt ? fraction[17:0] : {1'b0, fraction[16:0]};

  // Form the exponent field
  assign rounded_half = ({1'b0, in_exponent} + 9'd1) >> 1;

  always_comb begin
    case (in_func)
      2'd0: field_next = {{2{fixed[30]}}, fixed[30:23]} + 10'd127;
      2'd1: field_next = {2'd0, in_exponent} - 10'd127;
      2'd2: field_next = 10'd254 - {2'd0, in_exponent};
      default: field_next = 10'd191 - {1'b0, rounded_half};
    endcase
  end

  // Steer a table write to its SRAM
  assign main_write = write && !write_select;
  assign offset_write = write && write_select;
  assign main_address = write ? write_index : {in_func, segment};
  assign offset_address = write ? write_index : {segment, quarter};

  sram_main u_main (
    .clk        (clk),
    .enable     (read || main_write),
    .write      (main_write),
    .address    (main_address),
    .write_data (write_data),
    .read_data  (main_data)
  );

  sram_offset u_offset (
    .clk        (clk),
    .enable     (read || offset_write),
    .write      (offset_write),
    .address    (offset_address),
    .write_data (write_data[31:0]),
    .read_data  (offset_data)
  );

  always_ff @(posedge side_clk) begin
    func <= in_func;
    sign <= in_sign;
    special <= in_special;
    multiplier <= multiplier_next;
    field <= field_next;
  end

endmodule
