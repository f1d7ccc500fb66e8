// Command handshake miter

module command_crossing_miter #(
  parameter int CLK_RESET_CYCLES = 32,
  parameter int RING_RESET_CYCLES = 8,
  parameter int RING_PERIOD_STEPS = 10
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic        launch,
  input  logic        launch_kind,
  input  logic        launch_select,
  input  logic [7:0]  launch_index,
  input  logic [63:0] launch_data,
  input  logic        port_valid,
  input  logic        droop_alert_sync,
  input  logic        droop_stall_enable
);

  // Run clk at two global steps a cycle
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Space the ring clock edges
  // A step is half a clk cycle, so ten steps are five clk cycles, fewer than
  // the 5.6 that fit in one ring_clk period at 709 ps and 4.0 ns.
  logic       ring_clk_previous = 1'b0;
  logic [4:0] ring_gap = '1;
  logic       ring_rise;

  assign ring_rise = ring_clk && !ring_clk_previous;

  always @($global_clock) begin
    ring_clk_previous <= ring_clk;
    if (ring_rise)
      ring_gap <= 5'd1;
    else if (ring_gap != '1)
      ring_gap <= ring_gap + 5'd1;
  end

  always @* begin
    if (ring_rise)
      assume (ring_gap >= RING_PERIOD_STEPS);
  end

  // Hold each reset for its minimum length, from the first edge on
  logic       clk_started = 1'b0;
  logic [5:0] clk_reset_edges = '0;
  logic       ring_started = 1'b0;
  logic [5:0] ring_reset_edges = '0;

  always @(posedge clk) begin
    clk_started <= 1'b1;
    if (rst_n)
      clk_reset_edges <= '0;
    else if (clk_reset_edges != '1)
      clk_reset_edges <= clk_reset_edges + 6'd1;
  end

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
    if (ring_rst_n)
      ring_reset_edges <= '0;
    else if (ring_reset_edges != '1)
      ring_reset_edges <= ring_reset_edges + 6'd1;
  end

  always @* begin
    if (!clk_started)
      assume (!rst_n);
    if ((clk_reset_edges != '0) && (clk_reset_edges < CLK_RESET_CYCLES))
      assume (!rst_n);
    if (!ring_started)
      assume (!ring_rst_n);
    if ((ring_reset_edges != '0) && (ring_reset_edges < RING_RESET_CYCLES))
      assume (!ring_rst_n);
  end

  // Launch two ring edges after a header that found the handshake free
  // The node refuses a write whose header sees the handshake busy or the clk
  // domain in reset, the latter through its own copy of the pin and a
  // synchronizer, and a packet cut by the ring reset is dropped.
  logic busy;
  logic clk_reset_copy_n;
  logic clk_reset_first_n;
  logic clk_reset_seen_n;
  logic header_clear;
  logic data_clear;
  logic launch_previous;
  logic launch_before;

  always @(posedge clk) begin
    clk_reset_copy_n <= rst_n;
  end

  always @(posedge ring_clk) begin
    clk_reset_first_n <= clk_reset_copy_n;
    clk_reset_seen_n <= clk_reset_first_n;
    header_clear <= ring_rst_n && !busy && clk_reset_seen_n;
    data_clear <= ring_rst_n && header_clear;
    launch_previous <= launch;
    launch_before <= launch_previous;
  end

  always @* begin
    if (launch)
      assume (ring_rst_n && data_clear && !launch_previous && !launch_before);
  end

  // Share the pin stage between both copies
  logic rst_sequencer_n;

  reset_pipeline u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sequencer_n (rst_sequencer_n),
    .rst_transport_n (),
    .rst_west_n      (),
    .rst_hub_n       (),
    .rst_group_n     ()
  );

  // Build the RTL and the mutant, each with its own sequencer
  logic        busy_mutant;
  logic [1:0]  command_valid;
  logic [1:0]  command_kind;
  logic [1:0]  command_select;
  logic [1:0][7:0]  command_index;
  logic [1:0][63:0] command_data;
  logic [1:0]  command_done;

  command_crossing u_rtl (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .launch         (launch),
    .launch_kind    (launch_kind),
    .launch_select  (launch_select),
    .launch_index   (launch_index),
    .launch_data    (launch_data),
    .busy           (busy),
    .clk            (clk),
    .rst_n          (rst_n),
    .command_valid  (command_valid[0]),
    .command_kind   (command_kind[0]),
    .command_select (command_select[0]),
    .command_index  (command_index[0]),
    .command_data   (command_data[0]),
    .command_done   (command_done[0])
  );

  command_crossing_withdrawn u_mutant (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .launch         (launch),
    .launch_kind    (launch_kind),
    .launch_select  (launch_select),
    .launch_index   (launch_index),
    .launch_data    (launch_data),
    .busy           (busy_mutant),
    .clk            (clk),
    .rst_n          (rst_n),
    .command_valid  (command_valid[1]),
    .command_kind   (command_kind[1]),
    .command_select (command_select[1]),
    .command_index  (command_index[1]),
    .command_data   (command_data[1]),
    .command_done   (command_done[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : gen_sequencer
    sequencer u_sequencer (
      .clk                         (clk),
      .rst_n                       (rst_sequencer_n),
      .rst_pin_n                   (rst_n),
      .port_valid                  (port_valid),
      .write_enable                (),
      .write_address               (),
      .read_enable                 (),
      .read_address                (),
      .bypass_load                 (),
      .field_bypass_load           (),
      .transport_bypass_load       (),
      .issue_new                   (),
      .issue_from_bypass           (),
      .issue_table_load            (),
      .field_issue_new             (),
      .field_issue_from_bypass     (),
      .transport_issue_new         (),
      .transport_issue_from_bypass (),
      .transport_issue_table_load  (),
      .near_valid                  (),
      .near_table_write            (),
      .near_pass                   (),
      .transport_valid             (),
      .transport_table_write       (),
      .transport_pass              (),
      .credit_return               (),
      .command_valid               (command_valid[copy]),
      .command_kind                (command_kind[copy]),
      .command_done                (command_done[copy]),
      .droop_alert_sync            (droop_alert_sync),
      .droop_stall_enable          (droop_stall_enable),
      .status_queue_empty          (),
      .status_droop_stalled        (),
      .status_table_write_pending  (),
      .status_queue_occupancy      (),
      .status_queue_overflow       (),
      .status_droop_count          ()
    );
  end

  // Compare every output of the handshake in every step
  always @* begin
    assert (busy_mutant == busy);
    assert (command_valid[1] == command_valid[0]);
    assert (command_kind[1] == command_kind[0]);
    assert (command_select[1] == command_select[0]);
    assert (command_index[1] == command_index[0]);
    assert (command_data[1] == command_data[0]);
    assert (command_done[1] == command_done[0]);
  end

endmodule
