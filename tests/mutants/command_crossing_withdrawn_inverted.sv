// Command handshake mutant: next value of withdrawn inverted

module command_crossing #(
  parameter int POWER_UP_CYCLES = 64
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        launch,
  input  logic        launch_kind,
  input  logic        launch_select,
  input  logic [7:0]  launch_index,
  input  logic [63:0] launch_data,
  output logic        busy,
  input  logic        clk,
  input  logic        rst_n,
  output logic        command_valid,
  output logic        command_kind,
  output logic        command_select,
  output logic [7:0]  command_index,
  output logic [63:0] command_data,
  input  logic        command_done
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        withdrawn;
  logic        start;
  logic        held_kind;
  logic        held_select;
  logic [7:0]  held_index;
  logic [63:0] held_data;
  logic [POWER_UP_CYCLES-1:0] reset_age;
  logic        power_up_clear;

  // Raise the request with held data
  // A launch comes only while the handshake is idle, so it needs no priority over the acknowledge.
  assign busy = request || acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_kind <= launch_kind;
      held_select <= launch_select;
      held_index <= launch_index;
      held_data <= launch_data;
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Take the held data once the request is seen
  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync && !command_valid && !acknowledge;

  always_ff @(posedge clk) begin
    if (start) begin
      command_kind <= held_kind;
      command_select <= held_select;
      command_index <= held_index;
      command_data <= held_data;
    end
  end

  // Count the cycles of rst_n up to the power-up length
  // A shift register, unlike a counter, is known after its length in cycles
  // from any start state.
  always_ff @(posedge clk) begin
    if (rst_n)
      reset_age <= '0;
    else
      reset_age <= {reset_age[POWER_UP_CYCLES-2:0], 1'b1};
  end

  // Drop a command that no request stands for after a power-up length of rst_n
  // A request that still stands is kept, so that it issues at once after the
  // reset.
  assign power_up_clear = reset_age[POWER_UP_CYCLES-1] && !request_sync;

  // Keep a taken command through rst_n
  // A ring reset inside rst_n drops the request, so this copy is then the
  // only record of an accepted write. Only a reset of the power-up length
  // clears it, because a shorter one cannot be told from a warm reset.
  always_ff @(posedge clk) begin
    if (power_up_clear)
      command_valid <= 1'b0;
    else if (start)
      command_valid <= 1'b1;
    else if (command_done)
      command_valid <= 1'b0;
  end

  // Track a request dropped by a ring reset while its command runs
  // Such a command still completes but gets no acknowledge, so that a new
  // request raised after the ring reset is not taken as done.
  always_ff @(posedge clk) begin
    if (!command_valid)
      withdrawn <= 1'b1;
    else if (!request_sync)
      withdrawn <= 1'b0;
    else
      withdrawn <= !withdrawn;
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (command_valid && command_done && request_sync && !withdrawn)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

endmodule
