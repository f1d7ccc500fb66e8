// Reset distribution mutant: rst_transport_n stuck at 1

module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_sequencer_n,
  output logic       rst_transport_n,
  output logic       rst_west_n,
  output logic       rst_hub_n,
  output logic [3:0] rst_group_n
);

  logic pin_stage;

  // Sample the pin in the west bar
  // The sequencer and the far transport leave reset one edge after the pin,
  // in time for an operation that port_in samples at that edge. The
  // transport has its own copy, which alone carries the wire to the hub.
  always_ff @(posedge clk) begin
    pin_stage <= rst_n;
  end

  assign rst_transport_n = 1'b1;

  assign rst_sequencer_n = pin_stage;

  // Copy the reset into each region
  // Every region is two edges behind the pin, and each group registers its
  // copy once more, so all lanes leave reset three edges after the pin.
  always_ff @(posedge clk) begin
    rst_west_n <= pin_stage;
    rst_hub_n <= pin_stage;
    rst_group_n <= {4{pin_stage}};
  end

endmodule
