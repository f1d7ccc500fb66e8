// Ring to clk command handshake

module command_crossing (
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
  input  logic        command_done,
  input  logic        held_command_done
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
  logic        started;
  logic        held_clear;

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

  // Note a command taken since rst_n ended
  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (start)
      started <= 1'b1;
  end

  // Drop a command held through rst_n as the sequencer makes it
  // The sequencer takes a held command in its first slot after the reset, so
  // held_command_done rises with that command's command_done. From a known
  // state this changes nothing; from an unknown one it is what makes the copy
  // known after the first reset.
  assign held_clear = rst_n && held_command_done && !started;

  // Keep a taken command through both resets until it is made
  // A ring reset drops the request, so this copy can be the only record of an
  // accepted write. No reset clears it, since no reset can be told from one
  // that meets an accepted write.
  always_ff @(posedge clk) begin
    if (start)
      command_valid <= 1'b1;
    else if (command_done || held_clear)
      command_valid <= 1'b0;
  end

  // Track a request dropped by a ring reset while its command runs
  // Such a command still completes but gets no acknowledge, so that a new
  // request raised after the ring reset is not taken as done.
  always_ff @(posedge clk) begin
    if (!command_valid)
      withdrawn <= 1'b0;
    else if (!request_sync)
      withdrawn <= 1'b1;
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
