// Register file read port for the transport miter

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Register the word that the miter drives
  // The script ties stored_word of the same slice in both copies to one free
  // input, which stands for the array. The miter asserts that both copies
  // write alike, so both arrays hold the same words at every edge.
  (* keep *) logic [63:0] stored_word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored_word;
    end
  end

endmodule
