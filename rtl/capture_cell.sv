// Set-dominant capture flop

module capture_cell (
  input  logic clk,
  input  logic set,
  input  logic clear,
  output logic q
);

  // Set asynchronously, clear on the clock edge
  always_ff @(posedge clk or posedge set) begin
    if (set)
      q <= 1'b1;
    else if (clear)
      q <= 1'b0;
  end

endmodule
