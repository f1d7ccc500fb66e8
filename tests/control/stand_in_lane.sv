// Stand-in lane for the control tests
module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_enable,
  input  logic [1:0]  in_func,
  input  logic [31:0] in_operand,
  input  logic        in_table_write,
  input  logic        in_table_select,
  input  logic [7:0]  in_table_index,
  input  logic [63:0] in_table_data,
  output logic        out_valid,
  output logic [31:0] out_result
);
  logic [8:1] valid;
  logic [8:1] enable;
  logic [31:0] value [8:1];
  logic [2:1] table_write;
  logic [31:0] table_word [2:1];
  logic [31:0] table_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      table_write <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
      table_write <= {table_write[1], in_table_write};
    end
  end

  always_ff @(posedge clk) begin
    enable <= {enable[7:1], in_enable};
    value[1] <= in_operand ^ {30'd0, in_func};
    table_word[1] <= in_table_data[31:0] ^ {23'd0, in_table_select, in_table_index};
    table_word[2] <= table_word[1];
    if (table_write[2]) table_current <= table_word[2];
    value[2] <= value[1];
    value[3] <= value[2] ^ table_current;
    for (int s = 4; s <= 8; s++) value[s] <= value[s-1];
  end

  assign out_valid = valid[8];
  assign out_result = enable[8] ? value[8] : 32'd0;
endmodule
