// Droop alert capture

module droop_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic droop_alert,
  output logic droop_alert_sync
);

  logic captured;
  logic capture_clear;

  // Hold the alert until the synchronized level has been seen
  assign capture_clear = droop_alert_sync || !rst_n;

  capture_cell u_capture (
    .clk   (clk),
    .set   (droop_alert),
    .clear (capture_clear),
    .q     (captured)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (captured),
    .q   (droop_alert_sync)
  );

endmodule
