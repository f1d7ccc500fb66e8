// Far transport reset miter

module transport_reset_miter #(
  parameter int CLK_RESET_CYCLES = 32,
  parameter bit GROUP_RESET_USED = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            op_valid,
  input  logic [511:0]    far_operands,
  input  logic [1:0]      field_func,
  input  logic [15:0]     field_mask,
  input  logic [72:0]     table_word,
  input  logic            command_valid,
  input  logic            command_kind,
  input  logic            droop_alert_sync,
  input  logic            droop_stall_enable,
  input  logic [7:0][63:0] memory_word
);

  // Sizes of the sfu package
  localparam int GROUPS = 4;
  localparam int LANES = 8;
  localparam int PASS_WIDTH = 1;

  // Hold rst_n for its minimum length, from the first edge on
  // This is the only assumption. Operations, commands, droop and every data
  // input are free at every step, past the interface's credit and command
  // rules.
  logic       started = 1'b0;
  logic [5:0] reset_edges = '0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst_n)
      reset_edges <= '0;
    else if (reset_edges != '1)
      reset_edges <= reset_edges + 6'd1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
    if ((reset_edges != '0) && (reset_edges < CLK_RESET_CYCLES))
      assume (!rst_n);
  end

  // Distribute the reset in both versions
  // Only the transport reset of the mutant is used. The assertions below
  // check that its other outputs match.
  logic             rst_sequencer_n;
  logic [1:0]       rst_transport_n;
  logic             rst_west_n;
  logic             rst_hub_n;
  logic [GROUPS-1:0] rst_group_n;
  logic             mutant_sequencer_n;
  logic             mutant_west_n;
  logic             mutant_hub_n;
  logic [GROUPS-1:0] mutant_group_n;

  reset_pipeline u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sequencer_n (rst_sequencer_n),
    .rst_transport_n (rst_transport_n[0]),
    .rst_west_n      (rst_west_n),
    .rst_hub_n       (rst_hub_n),
    .rst_group_n     (rst_group_n)
  );

  reset_pipeline_transport_stuck u_reset_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sequencer_n (mutant_sequencer_n),
    .rst_transport_n (rst_transport_n[1]),
    .rst_west_n      (mutant_west_n),
    .rst_hub_n       (mutant_hub_n),
    .rst_group_n     (mutant_group_n)
  );

  // Share the port register and the sequencer
  // Both lie ahead of the transport reset. The operands, the fields and the
  // table word are free at every step, which covers every value that the
  // port register, the field registers and the command can hold.
  logic                  port_valid;
  logic                  write_enable;
  logic [5:0]            write_address;
  logic                  read_enable;
  logic [5:0]            read_address;
  logic                  transport_bypass_load;
  logic                  transport_issue_new;
  logic                  transport_issue_from_bypass;
  logic                  transport_issue_table_load;
  logic                  transport_valid;
  logic                  transport_table_write;
  logic [PASS_WIDTH-1:0] transport_pass;

  port_in u_port_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_data    ('0),
    .op_func    ('0),
    .op_mask    ('0),
    .op_tag     ('0),
    .port_valid (port_valid),
    .port_data  (),
    .port_func  (),
    .port_mask  (),
    .port_tag   ()
  );

  sequencer u_sequencer (
    .clk                         (clk),
    .rst_n                       (rst_sequencer_n),
    .rst_pin_n                   (rst_n),
    .port_valid                  (port_valid),
    .write_enable                (write_enable),
    .write_address               (write_address),
    .read_enable                 (read_enable),
    .read_address                (read_address),
    .bypass_load                 (),
    .field_bypass_load           (),
    .transport_bypass_load       (transport_bypass_load),
    .issue_new                   (),
    .issue_from_bypass           (),
    .issue_table_load            (),
    .field_issue_new             (),
    .field_issue_from_bypass     (),
    .transport_issue_new         (transport_issue_new),
    .transport_issue_from_bypass (transport_issue_from_bypass),
    .transport_issue_table_load  (transport_issue_table_load),
    .near_valid                  (),
    .near_table_write            (),
    .near_pass                   (),
    .transport_valid             (transport_valid),
    .transport_table_write       (transport_table_write),
    .transport_pass              (transport_pass),
    .credit_return               (),
    .command_valid               (command_valid),
    .command_kind                (command_kind),
    .command_done                (),
    .droop_alert_sync            (droop_alert_sync),
    .droop_stall_enable          (droop_stall_enable),
    .status_queue_empty          (),
    .status_droop_stalled        (),
    .status_table_write_pending  (),
    .status_queue_occupancy      (),
    .status_queue_overflow       (),
    .status_droop_count          ()
  );

  // Build the transport, the far bank and the fan-out of each version
  // Copy 0 is the RTL, copy 1 the mutant.
  logic [1:0]                          far_write_enable;
  logic [1:0][5:0]                     far_write_address;
  logic [1:0][511:0]                   far_port_data;
  logic [1:0]                          far_valid;
  logic [1:0]                          far_table_write;
  logic [1:0][1:0][PASS_WIDTH-1:0]     far_pass;
  logic [1:0][1:0]                     far_func;
  logic [1:0][15:0]                    far_mask;
  logic [1:0][511:0]                   far_data;
  logic [1:0][GROUPS-1:0]              group_valid;
  logic [1:0][GROUPS-1:0]              group_table_write;
  logic [1:0][GROUPS-1:0][1:0]         group_func;
  logic [1:0][GROUPS-1:0][LANES-1:0]   group_mask;
  logic [1:0][GROUPS-1:0][32*LANES-1:0] group_data;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    logic         far_read_enable;
    logic [5:0]   far_read_address;
    logic [7:0]   far_bypass_load;
    logic [7:0]   far_issue_new;
    logic [7:0]   far_issue_from_bypass;
    logic [1:0]   far_issue_table_load;
    logic [72:0]  far_table_word;

    queue_transport u_transport (
      .clk                   (clk),
      .rst_n                 (rst_transport_n[copy]),
      .port_data             (far_operands),
      .write_enable          (write_enable),
      .write_address         (write_address),
      .read_enable           (read_enable),
      .read_address          (read_address),
      .bypass_load           (transport_bypass_load),
      .issue_new             (transport_issue_new),
      .issue_from_bypass     (transport_issue_from_bypass),
      .issue_table_load      (transport_issue_table_load),
      .table_word            (table_word),
      .issue_valid           (transport_valid),
      .issue_table_write     (transport_table_write),
      .issue_pass            (transport_pass),
      .issue_func            (field_func),
      .issue_mask            (field_mask),
      .far_port_data         (far_port_data[copy]),
      .far_write_enable      (far_write_enable[copy]),
      .far_write_address     (far_write_address[copy]),
      .far_read_enable       (far_read_enable),
      .far_read_address      (far_read_address),
      .far_bypass_load       (far_bypass_load),
      .far_issue_new         (far_issue_new),
      .far_issue_from_bypass (far_issue_from_bypass),
      .far_issue_table_load  (far_issue_table_load),
      .far_table_word        (far_table_word),
      .far_valid             (far_valid[copy]),
      .far_table_write       (far_table_write[copy]),
      .far_pass              (far_pass[copy]),
      .far_func              (far_func[copy]),
      .far_mask              (far_mask[copy])
    );

    queue_bank u_far (
      .clk               (clk),
      .port_data         (far_port_data[copy]),
      .write_enable      (far_write_enable[copy]),
      .write_address     (far_write_address[copy]),
      .read_enable       (far_read_enable),
      .read_address      (far_read_address),
      .bypass_load       (far_bypass_load),
      .issue_new         (far_issue_new),
      .issue_from_bypass (far_issue_from_bypass),
      .issue_table_load  (far_issue_table_load),
      .table_word        (far_table_word),
      .issue_data        (far_data[copy])
    );

    issue_fanout u_fanout (
      .near_valid        (1'b0),
      .near_table_write  (1'b0),
      .near_pass         ('0),
      .near_func         ('0),
      .near_mask         ('0),
      .near_data         ('0),
      .far_valid         (far_valid[copy]),
      .far_table_write   (far_table_write[copy]),
      .far_pass          (far_pass[copy]),
      .far_func          (far_func[copy]),
      .far_mask          (far_mask[copy]),
      .far_data          (far_data[copy]),
      .group_valid       (group_valid[copy]),
      .group_table_write (group_table_write[copy]),
      .group_func        (group_func[copy]),
      .group_mask        (group_mask[copy]),
      .group_data        (group_data[copy])
    );
  end

  // Compare the far bank writes at every step
  // The read port is a free word shared by both copies, which is sound only
  // while both arrays see the same writes.
  always @* begin
    assert (far_write_enable[1] == far_write_enable[0]);
    if (far_write_enable[0]) begin
      assert (far_write_address[1] == far_write_address[0]);
      assert (far_port_data[1] == far_port_data[0]);
    end
  end

  // Check the mutant's other resets
  always @* begin
    assert (mutant_sequencer_n == rst_sequencer_n);
    assert (mutant_west_n == rst_west_n);
    assert (mutant_hub_n == rst_hub_n);
    assert (mutant_group_n == rst_group_n);
  end

  // Compare what the far groups take at each edge where a lane uses it
  // A group registers its reset copy (group_reset_n here) and samples its
  // inputs into valid_q, table_write_q, func_q, mask_q and operand_q. The
  // lanes take valid_q and table_write_q one edge later only if the copy is
  // high then, which is rst_group_n now. A slot sampled at any other edge is
  // cleared before a lane's valid, active or write_valid bit takes it. The
  // other input registers and the lanes' stage-1 and write stage-1 registers
  // are never reset, but each loads at the edge that sets the valid bit
  // that uses it, so equal inputs at the edges checked here give equal lane
  // state, tables and results.
  logic [GROUPS-1:0] group_reset_n;
  logic [GROUPS-1:0] group_used;

  always @(posedge clk) begin
    group_reset_n <= rst_group_n;
  end

  assign group_used = GROUP_RESET_USED ? (group_reset_n & rst_group_n) : '1;

  for (genvar group = 2; group < GROUPS; group++) begin : gen_group
    always @* begin
      if (group_used[group]) begin
        assert (group_valid[1][group] == group_valid[0][group]);
        assert (group_table_write[1][group] == group_table_write[0][group]);
        if (group_valid[0][group]) begin
          assert (group_func[1][group] == group_func[0][group]);
          assert (group_mask[1][group] == group_mask[0][group]);
        end
        if (group_table_write[0][group])
          assert (group_data[1][group][72:0] == group_data[0][group][72:0]);
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      always @* begin
        if (group_used[group] && group_valid[0][group] && group_mask[0][group][lane])
          assert (group_data[1][group][32*lane +: 32] == group_data[0][group][32*lane +: 32]);
      end
    end
  end

endmodule
