// Control unit tests of the top level

`timescale 1ps / 1ps

module sfu_control_tb;
  import sfu_pkg::*;

  localparam int CLK_HALF = 355;
  localparam int RING_HALF = 2000;
  localparam int CREDITS = 64;
  localparam int LATENCY = 16 + PASSES - 1;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          op_valid = 1'b0;
  logic [1023:0] op_data = '0;
  logic [1:0]    op_func = '0;
  logic [31:0]   op_mask = '0;
  logic [7:0]    op_tag = '0;
  logic          credit_return;
  logic          res_valid;
  logic [1023:0] res_data;
  logic [31:0]   res_mask;
  logic [7:0]    res_tag;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [40:0]   scan_out;

  sfu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_func        (op_func),
    .op_mask        (op_mask),
    .op_tag         (op_tag),
    .credit_return  (credit_return),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_mask       (res_mask),
    .res_tag        (res_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // Test state
  string         test_name;
  int            errors = 0;
  longint        edge_count = 0;
  int            credits = CREDITS;
  int            credit_pulses = 0;
  bit            stream_on = 1'b0;
  bit            ignore_credits = 1'b0;
  int            stream_gap = 0;
  int            stream_left = 0;
  int            gap_count = 0;
  int            sent = 0;
  int            received = 0;
  int            blocked_cycles = 0;
  int            max_occupancy = 0;
  logic [31:0]   table_word = 32'h0;
  logic [31:0]   table_previous = 32'h0;
  int            table_issue_number = -1;
  int            issued = 0;
  int            table_issues = 0;
  int            done_pulses = 0;
  int            bypass_loads = 0;
  longint        alert_rise_edge = -1;
  int            stall_violations = 0;
  int            latency_min = 1000;
  int            latency_max = 0;
  bit            accept_next = 1'b0;
  bit            reset_seen = 1'b0;
  bit            reset_previous = 1'b0;

  typedef struct {
    logic [1023:0] data;
    logic [1:0]    func;
    logic [31:0]   mask;
    logic [7:0]    tag;
    longint        accept_edge;
    int            number;
  } operation_t;

  operation_t    expected [$];

  // Result of the stand-in lane
  function automatic logic [1023:0] model(input operation_t op, input logic [31:0] word);
    logic [1023:0] result;
    for (int lane = 0; lane < 32; lane++)
      result[32*lane +: 32] = op.mask[lane] ? (op.data[32*lane +: 32] ^ {30'd0, op.func} ^ word) : 32'd0;
    return result;
  endfunction

  function automatic logic [1023:0] random_data();
    logic [1023:0] data;
    for (int word = 0; word < 32; word++) data[32*word +: 32] = $urandom;
    return data;
  endfunction

  // Sample the ports and drive the operation stream at every clk edge
  always @(posedge clk) begin
    operation_t op;
    edge_count++;

    if (rst_n) begin
      if (credit_return) begin
        credits++;
        credit_pulses++;
      end
      if (op_valid) begin
        credits--;
      end
    end

    if (credits > CREDITS) begin
      $display("FAIL credit count %0d above %0d", credits, CREDITS);
      errors++;
    end

    // Watch the sequencer
    if (dut.u_sequencer.issue_new[0]) issued++;
    if (dut.u_sequencer.issue_table_load[0]) begin
      table_issues++;
      table_issue_number = issued;
    end
    if (dut.u_sequencer.bypass_load[0]) bypass_loads++;
    if (dut.command_done && !dut.command_kind) done_pulses++;

    // A command held through rst_n is dropped only as it is done
    if (dut.u_ring_registers.u_command_crossing.held_clear && dut.command_valid === 1'b1
        && dut.command_done !== 1'b1) begin
      $display("FAIL command held through rst_n dropped before its command_done");
      errors++;
    end
    if (dut.status_queue_occupancy > max_occupancy) max_occupancy = dut.status_queue_occupancy;

    // No queue operation may enter the issue register from the fifth edge after the alert
    if (alert_rise_edge >= 0 && edge_count >= alert_rise_edge + 5 && dut.u_sequencer.issue_new[0]) begin
      stall_violations++;
    end

    if (!rst_n) issued = sent;

    // Check results in order, once a reset has acted
    if (reset_previous) begin
      check(!res_valid && !credit_return, "outputs active in reset");
    end
    if (reset_seen && res_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL result with tag %h and nothing expected", res_tag);
        errors++;
      end else begin
        logic [31:0] word;
        int latency;
        op = expected.pop_front();
        word = (op.number < table_issue_number || table_issue_number < 0) ? table_previous : table_word;
        latency = int'(edge_count - op.accept_edge);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (res_tag !== op.tag || res_mask !== op.mask || res_data !== model(op, word)) begin
          $display("FAIL operation %0d tag %h/%h mask %h/%h data %s", op.number, res_tag, op.tag, res_mask, op.mask,
                   (res_data === model(op, word)) ? "ok" : "wrong");
          errors++;
        end
        received++;
      end
    end

    // Forget everything held at a reset, after the last result before it
    if (!rst_n) begin
      credits = CREDITS;
      expected.delete();
      reset_seen = 1'b1;
    end
    reset_previous = !rst_n;

    // Note operations that the design samples
    if (op_valid && rst_n && (!ignore_credits || accept_next)) begin
      op.data = op_data;
      op.func = op_func;
      op.mask = op_mask;
      op.tag = op_tag;
      op.accept_edge = edge_count;
      op.number = sent;
      expected.push_back(op);
      sent++;
    end

    // Drive the next operation while a credit is left
    if (stream_on && stream_left > 0 && gap_count == 0 && (credits > 0 || ignore_credits) && rst_n) begin
      op_valid <= 1'b1;
      op_data <= random_data();
      op_func <= 2'($urandom);
      op_mask <= ($urandom % 4 == 0) ? 32'hffff_ffff : $urandom;
      op_tag <= 8'(sent + 1);
      accept_next = (credits > 0);
      stream_left--;
      gap_count = stream_gap;
    end else begin
      if (stream_on && stream_left > 0 && credits == 0 && gap_count == 0) blocked_cycles++;
      if (gap_count > 0) gap_count--;
      op_valid <= 1'b0;
    end
  end

  // The table write is acknowledged only once every lane holds it
  always @(posedge clk) begin
    if (dut.command_done && !dut.command_kind) begin
      if (dut.u_group0.gen_lane[0].u_lane.table_current !== table_word ||
          dut.u_group1.gen_lane[LANES-1].u_lane.table_current !== table_word ||
          dut.u_group2.gen_lane[0].u_lane.table_current !== table_word ||
          dut.u_group3.gen_lane[LANES-1].u_lane.table_current !== table_word) begin
        $display("FAIL command_done before the lanes hold the table word");
        errors++;
      end
    end
  end

  // The far groups take exactly the near groups' slots one cycle later
  logic [1:0] near_slot_previous = '0;
  logic [1:0] near_func_previous = '0;
  int         far_checks = 0;

  always @(posedge clk) begin
    if (rst_n && dut.rst_transport_n) begin
      for (int group = 2; group < 4; group++) begin
        if ({dut.group_in_valid[group], dut.group_in_table_write[group]} !== near_slot_previous ||
            (dut.group_in_valid[group] && dut.group_in_func[group] !== near_func_previous)) begin
          $display("FAIL group %0d input differs from the near groups' one cycle earlier", group);
          errors++;
        end
      end
      if (dut.group_in_valid[2] || dut.group_in_table_write[2]) far_checks++;
    end
    near_slot_previous = {dut.group_in_valid[0], dut.group_in_table_write[0]};
    near_func_previous = dut.group_in_func[0];
  end

  // The bypass load copies equal the plain decode
  always @(posedge clk) begin
    if (dut.u_sequencer.rst_n && dut.u_sequencer.bypass_open !==
        (!dut.u_sequencer.held_count[6] && dut.u_sequencer.queue_count == 0 &&
         (!dut.u_sequencer.bypass_valid || dut.u_sequencer.bypass_leaving))) begin
      $display("FAIL bypass_open differs from its decode");
      errors++;
    end
  end

  // Ring master
  int          responses = 0;
  logic [5:0]  response_status;
  logic [15:0] response_data;
  bit          response_header = 1'b0;

  // Collect responses as they pass the output
  always @(posedge ring_clk) begin
    if (ring_out_valid && response_header) begin
      response_data = ring_out_data;
      response_header = 1'b0;
      responses++;
    end else if (ring_out_valid && ring_out_data[15]) begin
      response_status = ring_out_data[13:8];
      response_header = 1'b1;
    end else begin
      response_header = 1'b0;
    end
  end

  task automatic ring_access(input logic [1:0] opcode, input logic [7:0] address, input logic [15:0] data,
                             output logic [5:0] status, output logic [15:0] read_data);
    int count_before = responses;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {opcode, 6'd0, address};
    @(posedge ring_clk);
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    status = 6'h3f;
    read_data = 16'hdead;
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      @(posedge ring_clk);
      if (responses != count_before) begin
        status = response_status;
        read_data = response_data;
        break;
      end
    end
    @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output logic [5:0] status);
    logic [15:0] unused;
    ring_access(2'd1, address, data, status, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [5:0] status;
    ring_access(2'd0, address, 16'd0, status, data);
  endtask

  // Load a table word through the ring; the stand-in lane keeps word ^ {select, index}
  task automatic table_write(input logic [31:0] word, output logic [5:0] status);
    logic [5:0] step_status;
    ring_write(8'h04, 16'h0000, step_status);
    ring_write(8'h05, word[15:0], step_status);
    ring_write(8'h06, word[31:16], step_status);
    ring_write(8'h07, 16'h0000, step_status);
    ring_write(8'h08, 16'h0000, step_status);
    ring_write(8'h09, 16'h0000, status);
  endtask

  task automatic wait_command_idle();
    int limit = 0;
    while (dut.command_valid || dut.u_ring_registers.command_busy) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        $display("FAIL command handshake never idle");
        errors++;
        break;
      end
    end
  endtask

  task automatic set_table(input logic [31:0] word);
    logic [5:0] status;
    table_previous = table_word;
    table_word = word;
    table_issue_number = -1;
    table_write(word, status);
    if (status != 0) begin
      $display("FAIL table write status %h", status);
      errors++;
    end
    wait_command_idle();
    table_previous = word;
  endtask

  task automatic reset_all();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_stream(input int count, input int gap);
    stream_gap = gap;
    stream_left = count;
    gap_count = 0;
    stream_on = 1'b1;
  endtask

  task automatic drain(input int limit);
    int cycles = 0;
    int quiet = 0;
    while (quiet < LATENCY + 8 && cycles < limit) begin
      @(posedge clk);
      cycles++;
      quiet = (stream_left > 0 || expected.size() > 0 || op_valid) ? 0 : quiet + 1;
    end
    stream_on = 1'b0;
    if (expected.size() != 0) begin
      $display("FAIL %0d results missing", expected.size());
      errors++;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic set_alert(input bit level);
    sensor_stimulus_pkg::droop_level = level;
  endtask

  // Tests
  task automatic test_bypass();
    $display("bypass: sparse operations take the bypass register at %0d cycles", LATENCY);
    run_stream(30, 25);
    drain(3000);
    check(latency_min == LATENCY && latency_max == LATENCY, $sformatf("latency %0d to %0d", latency_min, latency_max));
    check(bypass_loads == 30, $sformatf("%0d bypass loads for 30 operations", bypass_loads));
  endtask

  task automatic test_credits();
    $display("credits: 300 operations back to back from reset");
    run_stream(300, PASSES - 1);
    drain(5000);
    check(blocked_cycles == 0, $sformatf("register file ran out of credits for %0d cycles", blocked_cycles));
    check(credits == CREDITS, $sformatf("%0d credits after the stream", credits));
    check(credit_pulses == 300, $sformatf("%0d credit pulses", credit_pulses));
    check(latency_max == LATENCY, $sformatf("latency %0d to %0d", latency_min, latency_max));
  endtask

  task automatic test_stall();
    logic [15:0] count;
    logic [5:0] status;
    int fill_cycles;
    $display("stall: alert with the queue empty");
    @(posedge clk);
    #100;
    set_alert(1'b1);
    alert_rise_edge = edge_count;
    run_stream(1, 0);
    repeat (30) @(posedge clk);
    check(received == 0 && credits == CREDITS - 1, "operation left the bypass register during the stall");
    set_alert(1'b0);
    alert_rise_edge = -1;
    drain(200);
    check(credits == CREDITS, "bypassed operation returned no credit after the stall");

    $display("stall: queue fills while stalled, table write still issues");
    run_stream(200, 0);
    repeat (20) @(posedge clk);
    #100;
    set_alert(1'b1);
    alert_rise_edge = edge_count;
    fill_cycles = 0;
    while (credits > 0 && fill_cycles < 400) begin
      @(posedge clk);
      fill_cycles++;
    end
    repeat (20) @(posedge clk);
    check(dut.status_queue_occupancy == 64, $sformatf("occupancy %0d while stalled", dut.status_queue_occupancy));
    check(dut.status_droop_stalled, "stall not reported");
    table_previous = table_word;
    table_word = 32'h0bad_f00d;
    table_issue_number = -1;
    table_write(table_word, status);
    check(status == 0, $sformatf("table write status %h during stall", status));
    wait_command_idle();
    check(done_pulses == 2, $sformatf("%0d table writes done during stall", done_pulses));
    set_alert(1'b0);
    alert_rise_edge = -1;
    drain(5000);
    check(stall_violations == 0, $sformatf("%0d issues after the stall bound", stall_violations));
    check(credits == CREDITS, $sformatf("%0d credits after the stream", credits));
    repeat (10) @(posedge ring_clk);
    ring_read(8'h0C, count);
    check(count == 16'd2, $sformatf("droop count %0d", count));
  endtask

  task automatic test_overflow();
    logic [15:0] value;
    logic [5:0] status;
    $display("overflow: an operation beyond 64 held is dropped");
    set_alert(1'b1);
    repeat (10) @(posedge clk);
    run_stream(64, 0);
    repeat (100) @(posedge clk);
    check(credits == 0, "credits not spent");
    ignore_credits = 1'b1;
    accept_next = 1'b0;
    run_stream(2, 0);
    repeat (10) @(posedge clk);
    ignore_credits = 1'b0;
    check(dut.status_queue_overflow, "overflow not set");
    check(dut.status_queue_occupancy == 64, "occupancy not 64");
    set_alert(1'b0);
    drain(3000);
    check(sent == 64 && received == 64, $sformatf("%0d sent, %0d received", sent, received));
    repeat (30) @(posedge ring_clk);
    ring_read(8'h03, value);
    check(value == 16'd1, $sformatf("ERROR reads %h", value));
    ring_write(8'h03, 16'h0001, status);
    check(status == 0, "ERROR clear refused");
    repeat (30) @(posedge ring_clk);
    ring_read(8'h03, value);
    check(value == 16'd0, $sformatf("ERROR reads %h after clear", value));
  endtask

  task automatic test_table();
    logic [5:0] status;
    longint valid_edge;
    longint slot_edge;
    $display("table: table write takes the next slot ahead of a full queue");
    set_alert(1'b1);
    run_stream(40, 0);
    repeat (80) @(posedge clk);
    table_previous = table_word;
    table_word = 32'h1357_9bdf;
    table_issue_number = -1;
    fork
      table_write(table_word, status);
    join_none
    wait (dut.command_valid);
    valid_edge = edge_count;
    set_alert(1'b0);
    wait (dut.u_sequencer.issue_table_load[0]);
    slot_edge = edge_count;
    check(slot_edge - valid_edge <= 2, $sformatf("table slot %0d edges after the request", slot_edge - valid_edge));
    check(dut.u_sequencer.queue_count > 30, "queue drained before the table slot");
    drain(3000);
    wait_command_idle();
    check(table_issue_number >= 0 && table_issue_number < 5, $sformatf("table slot after %0d operations", table_issue_number));
    table_previous = table_word;
  endtask

  task automatic test_reset();
    logic [5:0] status;
    $display("reset: rst_n in each cycle of a table write");
    // The write is acknowledged only if rst_n is first sampled low six or
    // more edges after the near issue register took it: the far groups'
    // table-read stage is five edges after it, and the crossing sees the
    // acknowledge one edge later.
    for (int offset = 0; offset < 10; offset++) begin
      int issues_before;
      int issues;
      int first_after_reset;
      table_previous = table_word;
      table_word = 32'h5000_0000 + offset;
      table_issue_number = -1;
      issues_before = table_issues;
      fork
        table_write(table_word, status);
      join_none
      wait (dut.u_sequencer.issue_table_load[0]);
      repeat (offset) @(posedge clk);
      rst_n <= 1'b0;
      repeat (32) @(posedge clk);
      rst_n <= 1'b1;

      // Send an operation at the first edge after the reset
      // Its response left the node long ago, so it must use the new word,
      // and the pending write must take the first slot.
      first_after_reset = sent;
      op_valid <= 1'b1;
      op_data <= random_data();
      op_func <= 2'd2;
      op_mask <= 32'hffff_ffff;
      op_tag <= 8'hc0 + 8'(offset);
      @(posedge clk);
      op_valid <= 1'b0;
      wait_command_idle();
      issues = table_issues - issues_before;
      if (offset < 6) begin
        check(issues == 2, $sformatf("offset %0d: table slot issued %0d times, not again after the reset", offset, issues));
        check(table_issue_number == first_after_reset,
              $sformatf("offset %0d: operation at the first edge after rst_n issued ahead of the pending table write", offset));
      end else begin
        check(issues >= 1 && issues <= 2, $sformatf("offset %0d: table slot issued %0d times", offset, issues));
      end
      repeat (4) @(posedge clk);
      table_previous = table_word;
      run_stream(3, 0);
      drain(200);
    end

    $display("reset: operations in the first cycles after rst_n");
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    op_valid <= 1'b1;
    op_data <= random_data();
    op_func <= 2'd1;
    op_mask <= 32'hffff_ffff;
    op_tag <= 8'ha5;
    @(posedge clk);
    op_valid <= 1'b1;
    op_tag <= 8'ha6;
    @(posedge clk);
    op_valid <= 1'b0;
    drain(200);
    check(received >= 2, "operations at the end of reset were not accepted");

    $display("reset: mid-stream reset loses held operations");
    run_stream(100, 0);
    repeat (30) @(posedge clk);
    rst_n <= 1'b0;
    stream_on = 1'b0;
    op_valid <= 1'b0;
    repeat (32) @(posedge clk);
    check(!res_valid && !credit_return, "outputs active in reset");
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    check(expected.size() == 0 && !res_valid, "result after reset");
    run_stream(20, 0);
    drain(500);
  endtask

  // DROOP_COUNT across its 16-bit wrap, with pulses seven clk edges apart
  task automatic test_droop_count();
    logic [15:0] count;
    $display("droop_count: 65,537 alert pulses");
    for (int pulse = 1; pulse <= 65537; pulse++) begin
      @(posedge clk);
      #100;
      set_alert(1'b1);
      #300;
      set_alert(1'b0);
      repeat (6) @(posedge clk);
      if (pulse >= 65535) begin
        repeat (150) @(posedge clk);
        ring_read(8'h0C, count);
        $display("droop_count: DROOP_COUNT %h after %0d pulses", count, pulse);
        check(count == 16'(pulse), $sformatf("DROOP_COUNT %h after %0d pulses", count, pulse));
      end
    end
    run_stream(10, 0);
    drain(500);
  endtask

  localparam int LONG_RESET_CYCLES = 64;

  // Accepted table write met by rst_n, then ring_rst_n
  // Edge k counts clk edges from the launch (edge 1 is the first after it), slots count ring
  // edges from the header. Edge 7 stands for no rst_n and slot 2 for no ring_rst_n, so each
  // reset also runs alone. The clocks start together, so the phase moves by 450 ps a ring cycle.
  task automatic overlap_case(input int clk_edge, input int ring_slot, input int reset_cycles,
                              input logic [31:0] word, inout int lost, inout int torn);
    logic [5:0] status;
    logic [31:0] near_word;
    logic [31:0] far_word;
    longint header_edge;
    longint launch;
    longint first_after;
    int count_before;
    bit clk_reset = clk_edge <= 6;
    bit ring_reset = ring_slot >= 3;

    // Set the address and data registers
    ring_write(8'h04, 16'h0000, status);
    ring_write(8'h05, word[15:0], status);
    ring_write(8'h06, word[31:16], status);
    ring_write(8'h07, 16'h0000, status);
    ring_write(8'h08, 16'h0000, status);
    table_previous = table_word;
    table_word = word;
    table_issue_number = -1;
    count_before = responses;

    // Drive the header at a falling ring edge and find the clk edges around the launch
    // Every input changes at a falling edge, clear of the edges that sample it.
    @(negedge ring_clk);
    header_edge = longint'($time) + RING_HALF;
    launch = header_edge + 4 * RING_HALF;
    first_after = CLK_HALF + ((launch - CLK_HALF) / (2 * CLK_HALF) + 1) * 2 * CLK_HALF;
    fork
      begin
        ring_in_valid <= 1'b1;
        ring_in_data <= {2'd1, 6'd0, 8'h09};
        @(negedge ring_clk);
        ring_in_data <= 16'h0000;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        if (ring_reset) begin
          repeat (ring_slot - 2) @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (8) @(negedge ring_clk);
          ring_rst_n <= 1'b1;
        end
      end
      if (clk_reset) begin
        #(first_after + longint'(clk_edge - 1) * 2 * CLK_HALF - CLK_HALF - 1 - longint'($time));
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (reset_cycles) @(negedge clk);
        rst_n <= 1'b1;
      end
    join
    check(responses == count_before + 1 && response_status == 6'd0,
          $sformatf("edge %0d slot %0d: TABLE_WRITE not answered with status 0", clk_edge, ring_slot));

    // Check that operations after the resets use the new word
    table_previous = word;
    repeat (4) @(posedge ring_clk);
    run_stream(1, 0);
    drain(200);
    repeat (60) @(posedge clk);
    run_stream(1, 0);
    drain(200);
    near_word = dut.u_group0.gen_lane[0].u_lane.table_current;
    far_word = dut.u_group3.gen_lane[LANES-1].u_lane.table_current;
    if (near_word !== word && far_word !== word) lost++;
    if (near_word === word && far_word !== word) torn++;
    check(near_word === word && far_word === word,
          $sformatf("rst_n from clk edge %s, ring_rst_n from slot %s: near groups hold %h, far groups %h, written %h",
                    clk_reset ? $sformatf("%0d for %0d cycles", clk_edge, reset_cycles) : "none",
                    ring_reset ? $sformatf("%0d", ring_slot) : "none", near_word, far_word, word));
    repeat (10) @(posedge ring_clk);
  endtask

  task automatic test_reset_overlap();
    int lost = 0;
    int torn = 0;
    int cases = 0;
    int long_lost = 0;
    int long_torn = 0;
    int long_cases = 0;
    $display("reset_overlap: rst_n from clk edges -1 to 6 after a TABLE_WRITE's launch, ring_rst_n from slots 3 to 6, together and alone");
    for (int clk_edge = -1; clk_edge <= 7; clk_edge++)
      for (int ring_slot = 2; ring_slot <= 6; ring_slot++) begin
        if (clk_edge == 7 && ring_slot == 2)
          continue;
        overlap_case(clk_edge, ring_slot, 32, 32'h6000_0000 + 32'(cases), lost, torn);
        cases++;
      end
    $display("reset_overlap: %0d cases, %0d writes lost, %0d torn", cases, lost, torn);

    // Hold rst_n 64 cycles at every edge and slot, then longer at each edge
    $display("reset_overlap: rst_n of %0d cycles from every edge and slot, then of %0d to 324 cycles from each edge",
             LONG_RESET_CYCLES, LONG_RESET_CYCLES + 1);
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++)
      for (int ring_slot = 3; ring_slot <= 6; ring_slot++) begin
        overlap_case(clk_edge, ring_slot, LONG_RESET_CYCLES, 32'h6000_0000 + 32'(cases + long_cases),
                     long_lost, long_torn);
        long_cases++;
      end
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++) begin
      overlap_case(clk_edge, $urandom_range(6, 3), $urandom_range(324, LONG_RESET_CYCLES + 1),
                   32'h6000_0000 + 32'(cases + long_cases), long_lost, long_torn);
      long_cases++;
    end
    $display("reset_overlap: %0d cases with rst_n of %0d cycles or more, %0d writes lost, %0d torn", long_cases,
             LONG_RESET_CYCLES, long_lost, long_torn);
  endtask

  // Read three registers in consecutive packets
  task automatic ring_read_three(input logic [7:0] addresses [3], output logic [15:0] values [3]);
    int count_before = responses;
    fork
      foreach (addresses[i]) begin
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= {2'd0, 6'd0, addresses[i]};
        @(posedge ring_clk);
        ring_in_data <= 16'h0000;
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        int waited = 0;
        while (responses <= count_before + i && waited < 20) begin
          @(posedge ring_clk);
          waited++;
        end
        values[i] = response_data;
      end
    join
  endtask

  // Status snapshot read during rst_n after an overflow and a stream
  task automatic test_status_reset();
    logic [7:0] addresses [3] = '{8'h02, 8'h03, 8'h0C};
    logic [15:0] values [3];
    int stale = 0;
    int window = 22 * 2 * RING_HALF / (2 * CLK_HALF) + 4;
    $display("status_reset: 30 rounds of a 300-cycle stream, then rst_n with STATUS, ERROR and DROOP_COUNT read");
    for (int round = 0; round < 30; round++) begin
      int occupancy_history [$];
      int lowest = 1000;
      int highest = 0;
      bit good;

      // Overflow the queue under an alert, so that ERROR and DROOP_COUNT are set
      set_alert(1'b1);
      repeat (10) @(posedge clk);
      run_stream(64, 0);
      repeat (100) @(posedge clk);
      ignore_credits = 1'b1;
      accept_next = 1'b0;
      run_stream(1, 0);
      repeat (6) @(posedge clk);
      ignore_credits = 1'b0;
      set_alert(1'b0);
      drain(3000);

      // Stream, then rst_n at a random phase with reads 25 ring_clk cycles into it
      run_stream(1000, 0);
      fork
        begin
          repeat (300 + $urandom_range(63)) begin
            @(posedge clk);
            occupancy_history.push_back(dut.status_queue_occupancy);
          end
          stream_on = 1'b0;
          rst_n <= 1'b0;
          op_valid <= 1'b0;
          repeat (200) @(posedge clk);
          rst_n <= 1'b1;
        end
        begin
          wait (!rst_n);
          repeat (25) @(posedge ring_clk);
          ring_read_three(addresses, values);
        end
      join
      for (int i = occupancy_history.size() - window; i < occupancy_history.size(); i++) begin
        if (occupancy_history[i] < lowest) lowest = occupancy_history[i];
        if (occupancy_history[i] > highest) highest = occupancy_history[i];
      end
      good = values[0][0] && values[0][14:8] >= lowest && values[0][14:8] <= highest &&
             values[0][1] == (values[0][14:8] == 0) && values[1] == 16'h0001 && values[2] == 16'h0001;
      if (!good) stale++;
      check(good, $sformatf("round %0d: STATUS %h ERROR %h DROOP_COUNT %h during rst_n, expected occupancy %0d to %0d, ERROR 1, DROOP_COUNT 1",
                            round, values[0], values[1], values[2], lowest, highest));
      stream_left = 0;
      repeat (30) @(posedge ring_clk);
    end
    $display("status_reset: %0d of 30 reads during rst_n differ from the snapshot before it", stale);
  endtask

  // Fail on a hang
  initial begin
    #(400_000_000);
    $display("FAIL watchdog");
    $display("TEST FAIL %s", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "credits";
    $display("%s: LANES %0d, PASSES %0d", test_name, LANES, PASSES);
    reset_all();
    set_table(32'h2468_ace0);
    case (test_name)
      "bypass": test_bypass();
      "credits": test_credits();
      "stall": test_stall();
      "overflow": test_overflow();
      "table": test_table();
      "reset": test_reset();
      "droop_count": test_droop_count();
      "reset_overlap": test_reset_overlap();
      "status_reset": test_status_reset();
      default: begin
        $display("FAIL unknown test");
        errors++;
      end
    endcase
    $display("%s: %0d far-group slots checked against the near groups", test_name, far_checks);
    if (far_checks == 0) begin
      $display("FAIL no far-group slot checked");
      errors++;
    end
    if (errors == 0) $display("TEST PASS %s", test_name);
    else $display("TEST FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

endmodule
