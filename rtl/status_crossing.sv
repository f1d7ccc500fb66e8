// Clk to ring status snapshot

module status_crossing #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] snapshot
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             sample;
  logic [WIDTH-1:0] held_status;

  // Sample and request whenever the last transfer has closed
  // rst_n drops the request outside the handshake, so the sample waits for the
  // reset to end. The ring side may still be loading the word held before it.
  assign sample = rst_n && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= !acknowledge_sync;
  end

  always_ff @(posedge clk) begin
    if (sample)
      held_status <= status;
  end

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Load the snapshot on a new request
  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      snapshot <= '0;
    else if (request_sync && !acknowledge)
      snapshot <= held_status;
  end

endmodule
