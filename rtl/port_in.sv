// Operation input port

module port_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          op_valid,
  input  logic [1023:0] op_data,
  input  logic [1:0]    op_func,
  input  logic [31:0]   op_mask,
  input  logic [7:0]    op_tag,
  output logic          port_valid,
  output logic [1023:0] port_data,
  output logic [1:0]    port_func,
  output logic [31:0]   port_mask,
  output logic [7:0]    port_tag
);

  // Sample the valid together with the reset pin
  // The reset comes straight from the pin, so an operation sampled at the
  // first edge that sees rst_n high is accepted.
  always_ff @(posedge clk) begin
    port_valid <= op_valid && rst_n;
  end

  always_ff @(posedge clk) begin
    port_data <= op_data;
    port_func <= op_func;
    port_mask <= op_mask;
    port_tag <= op_tag;
  end

endmodule
