// Ring and crossing unit testbench

module ring_tb;

  localparam int SLOTS = 1 << 16;
  localparam int CLK_HIGH = 354;
  localparam int CLK_LOW = 355;
  localparam int RING_HALF = 2000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   clk_phase = 0;
  int   ring_phase = 700;

  initial begin
    void'($value$plusargs("clk_phase=%d", clk_phase));
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    void'($value$plusargs("ring_phase=%d", ring_phase));
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // Design under test
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        register_read;
  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  logic [2:0]  register_status;
  logic        command_valid;
  logic        command_kind;
  logic        command_select;
  logic [7:0]  command_index;
  logic [63:0] command_data;
  logic        command_done = 1'b0;
  logic        held_command_done = 1'b0;
  logic        status_queue_empty = 1'b1;
  logic        status_droop_stalled = 1'b0;
  logic        status_table_write_pending = 1'b0;
  logic [6:0]  status_queue_occupancy = 7'd0;
  logic        status_queue_overflow = 1'b0;
  logic [15:0] status_droop_count;
  logic        droop_stall_enable;
  logic        sensor_enable;
  logic [3:0]  sensor_trim;
  logic [9:0]  sensor_temperature;
  logic        sensor_temperature_valid;
  logic        sensor_pin_enable;
  logic [3:0]  sensor_pin_trim;
  logic [9:0]  sensor_pin_temperature = 10'd0;
  logic        sensor_pin_temperature_valid = 1'b0;
  logic        droop_alert = 1'b0;
  logic        droop_alert_sync;

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_read       (register_read),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_status     (register_status)
  );

  ring_registers u_ring_registers (
    .ring_clk                   (ring_clk),
    .ring_rst_n                 (ring_rst_n),
    .clk                        (clk),
    .rst_n                      (rst_n),
    .register_read              (register_read),
    .register_write             (register_write),
    .register_address           (register_address),
    .register_write_data        (register_write_data),
    .register_read_data         (register_read_data),
    .register_status            (register_status),
    .command_valid              (command_valid),
    .command_kind               (command_kind),
    .command_select             (command_select),
    .command_index              (command_index),
    .command_data               (command_data),
    .command_done               (command_done),
    .held_command_done          (held_command_done),
    .status_queue_empty         (status_queue_empty),
    .status_droop_stalled       (status_droop_stalled),
    .status_table_write_pending (status_table_write_pending),
    .status_queue_occupancy     (status_queue_occupancy),
    .status_queue_overflow      (status_queue_overflow),
    .status_droop_count         (status_droop_count),
    .droop_stall_enable         (droop_stall_enable),
    .sensor_enable              (sensor_enable),
    .sensor_trim                (sensor_trim),
    .sensor_temperature         (sensor_temperature),
    .sensor_temperature_valid   (sensor_temperature_valid)
  );

  sensor_control u_sensor_control (
    .ring_clk                     (ring_clk),
    .ring_rst_n                   (ring_rst_n),
    .sensor_enable                (sensor_enable),
    .sensor_trim                  (sensor_trim),
    .sensor_temperature           (sensor_temperature),
    .sensor_temperature_valid     (sensor_temperature_valid),
    .sensor_pin_enable            (sensor_pin_enable),
    .sensor_pin_trim              (sensor_pin_trim),
    .sensor_pin_temperature       (sensor_pin_temperature),
    .sensor_pin_temperature_valid (sensor_pin_temperature_valid)
  );

  droop_capture u_droop_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .droop_alert      (droop_alert),
    .droop_alert_sync (droop_alert_sync)
  );

  // Error reporting
  int    errors = 0;
  string test_name = "all";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // Random numbers, identical in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Ring slots
  // Slot n is the one sampled by the n-th rising ring_clk edge; what the node
  // sends from it is logged at slot n + 1.
  bit          scheduled_valid [SLOTS];
  logic [15:0] scheduled_data [SLOTS];
  bit          scheduled_reset [SLOTS];
  bit          output_valid_log [SLOTS];
  logic [15:0] output_data_log [SLOTS];
  logic [10:0] sensor_pin_log [SLOTS];
  logic [10:0] sensor_next = 11'd0;
  int          slot = 0;
  int          last_scheduled = 0;

  initial begin
    forever begin
      @(posedge ring_clk);
      slot++;
      #(1000);
      ring_in_valid = scheduled_valid[slot + 1];
      ring_in_data = scheduled_valid[slot + 1] ? scheduled_data[slot + 1] : 16'hDEAD;
      ring_rst_n = !scheduled_reset[slot + 1];
      #(1000);
      output_valid_log[slot] = ring_out_valid;
      output_data_log[slot] = ring_out_data;
      if (scheduled_reset[slot] && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid not low after reset edge %0d", slot));
      if (scheduled_reset[slot] && u_ring_registers.snapshot !== '0)
        fail($sformatf("snapshot not cleared after reset edge %0d", slot));
      if (!scheduled_reset[slot] && slot > 20 && (ring_out_valid === 1'bx || ^ring_out_data === 1'bx && ring_out_valid))
        fail($sformatf("unknown ring output at slot %0d", slot));
    end
  end

  // Drive the sensor outputs 60 to 180 ps after each ring_clk edge
  initial begin
    forever begin
      @(posedge ring_clk);
      #(random_range(60, 180));
      sensor_pin_temperature = sensor_next[9:0];
      sensor_pin_temperature_valid = sensor_next[10];
      sensor_pin_log[slot] = sensor_next;
    end
  end

  function automatic void schedule(input int at, input bit valid, input logic [15:0] data);
    scheduled_valid[at] = valid;
    scheduled_data[at] = data;
    if (valid && at > last_scheduled)
      last_scheduled = at;
  endfunction

  function automatic int free_slot();
    int at;
    at = slot + 3;
    if (at < last_scheduled + 2)
      at = last_scheduled + 2;
    return at;
  endfunction

  task automatic wait_slot(input int target);
    wait (slot >= target);
  endtask

  task automatic wait_ring(input int cycles);
    wait_slot(slot + cycles);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Send one packet and return the two flits that left in its slots
  task automatic transfer(input logic [15:0] header, input logic [15:0] data,
                          output logic [15:0] response_header, output logic [15:0] response_data,
                          output bit response_valid, output int at);
    at = free_slot();
    schedule(at, 1'b1, header);
    schedule(at + 1, 1'b1, data);
    wait_slot(at + 3);
    response_valid = output_valid_log[at + 1] && output_valid_log[at + 2];
    response_header = output_data_log[at + 1];
    response_data = output_data_log[at + 2];
    if (output_valid_log[at + 1] != output_valid_log[at + 2])
      fail($sformatf("packet at slot %0d left with one flit", at));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value, output logic [5:0] status);
    logic [15:0] response_header;
    bit          response_valid;
    int          at;
    transfer({2'd0, 6'd0, address}, 16'h0000, response_header, value, response_valid, at);
    status = response_header[13:8];
    if (!response_valid || response_header[15:14] != 2'd2 || response_header[7:0] != address)
      fail($sformatf("read of 0x%02h: bad response %b %04h", address, response_valid, response_header));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, output logic [5:0] status);
    logic [15:0] response_header;
    logic [15:0] response_data;
    bit          response_valid;
    int          at;
    transfer({2'd1, 6'd0, address}, value, response_header, response_data, response_valid, at);
    status = response_header[13:8];
    if (!response_valid || response_header[15:14] != 2'd3 || response_header[7:0] != address
        || response_data != value)
      fail($sformatf("write of 0x%02h: bad response %b %04h %04h", address, response_valid,
                     response_header, response_data));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input logic [5:0] expected_status);
    logic [15:0] value;
    logic [5:0]  status;
    ring_read(address, value, status);
    if (value !== expected || status !== expected_status)
      fail($sformatf("read 0x%02h gave %04h status %02h, expected %04h status %02h",
                     address, value, status, expected, expected_status));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] value, input logic [5:0] expected_status);
    logic [5:0] status;
    ring_write(address, value, status);
    if (status !== expected_status)
      fail($sformatf("write 0x%02h=%04h gave status %02h, expected %02h", address, value, status, expected_status));
  endtask

  task automatic ring_reset(input int cycles);
    int at;
    at = slot + 2;
    for (int i = 0; i < cycles; i++)
      scheduled_reset[at + i] = 1'b1;
    wait_slot(at + cycles);
  endtask

  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #(100);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(100);
    rst_n = 1'b1;
  endtask

  // Sequencer stand-in: command_done a fixed time after issue, cancelled by rst_n
  typedef struct packed {
    logic        kind;
    logic        select;
    logic [7:0]  index;
    logic [63:0] data;
  } command_t;

  command_t executed [$];
  command_t issued_command;
  int       done_delay = 5;
  int       countdown = 0;
  bit       in_flight = 1'b0;
  bit       overflow_set_request = 1'b0;
  int       valid_rises = 0;
  bit       rst_n_sampled = 1'b0;
  bit       command_valid_seen = 1'b0;
  command_t command_at_rise;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      command_done <= 1'b0;
    end else if (command_done) begin
      command_done <= 1'b0;
      in_flight <= 1'b0;
    end else if (in_flight) begin
      if (countdown <= 1) begin
        command_done <= 1'b1;
        if ({command_kind, command_select, command_index, command_data} !== issued_command)
          fail("command data changed while the command ran");
        executed.push_back(issued_command);
        if (command_kind)
          status_queue_overflow <= overflow_set_request;
      end
      countdown <= countdown - 1;
    end else if (command_valid) begin
      in_flight <= 1'b1;
      countdown <= done_delay;
      issued_command <= {command_kind, command_select, command_index, command_data};
    end
  end

  // Mark a command held through rst_n as made, as the sequencer does
  // The stand-in issues a held command at the first edge after the reset, so held_command_done
  // rises with that command's command_done, or at once where none is held.
  bit       first_after_reset = 1'b1;
  bit       held_settled = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_after_reset <= 1'b1;
      held_command_done <= 1'b0;
    end else begin
      first_after_reset <= 1'b0;
      if (first_after_reset && command_valid !== 1'b1)
        held_command_done <= 1'b1;
      else if (in_flight && !command_done && countdown <= 1)
        held_command_done <= 1'b1;
    end
  end

  // The clk side drops a held command only as it is done
  always @(posedge clk)
    if (rst_n && held_command_done && !u_ring_registers.u_command_crossing.started
        && command_valid === 1'b1 && command_done !== 1'b1)
      fail("held command dropped before its command_done");

  // Check the clk side outputs
  // A command that the clk side has taken stays valid through rst_n, and from an unknown start
  // it is known once held_command_done has risen, so command_valid is judged only from then.
  always @(posedge clk) begin
    if (held_settled && command_valid === 1'bx)
      fail("command_valid unknown");
    held_settled <= held_command_done === 1'b1;
    if (command_valid === 1'b1 && !command_valid_seen) begin
      valid_rises++;
      command_at_rise = {command_kind, command_select, command_index, command_data};
    end
    if (command_valid === 1'b1 && command_valid_seen
        && {command_kind, command_select, command_index, command_data} !== command_at_rise)
      fail("command data changed while command_valid was high");
    command_valid_seen = (command_valid === 1'b1);
    rst_n_sampled <= rst_n;
  end

  // Count droop events as the sequencer does
  logic        alert_previous = 1'b0;
  logic [15:0] droop_count = 16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      alert_previous <= 1'b0;
      droop_count <= 16'd0;
    end else begin
      alert_previous <= droop_alert_sync;
      if (droop_alert_sync && !alert_previous)
        droop_count <= droop_count + 16'd1;
    end
  end

  bit          droop_count_override = 1'b0;
  logic [15:0] droop_count_pattern = 16'd0;

  assign status_droop_count = droop_count_override ? droop_count_pattern : droop_count;

  function automatic logic [63:0] table_word(input int seed);
    return {16'hA000 + 16'(seed), 16'hB000 + 16'(seed), 16'hC000 + 16'(seed), 16'hD000 + 16'(seed)};
  endfunction

  task automatic load_table_data(input logic [63:0] word);
    expect_write(8'h05, word[15:0], 6'd0);
    expect_write(8'h06, word[31:16], 6'd0);
    expect_write(8'h07, word[47:32], 6'd0);
    expect_write(8'h08, word[63:48], 6'd0);
  endtask

  function automatic int executions(input logic [63:0] word);
    int count;
    count = 0;
    foreach (executed[i])
      if (executed[i].data == word && !executed[i].kind)
        count++;
    return count;
  endfunction

  task automatic wait_handshake_idle(input int limit);
    int waited;
    waited = 0;
    while ((u_ring_registers.command_busy || command_valid) && waited < limit) begin
      wait_ring(1);
      waited++;
    end
    if (waited >= limit)
      fail("handshake did not return to idle");
  endtask

  // Reference of the node for traffic that needs no register state
  // Slots before synced_from were sampled in reset. Returns 0 where a claim's
  // answer depends on register state.
  function automatic bit reference_flit(input int at, input int synced_from,
                                        output bit valid, output logic [15:0] data);
    int  input_slot;
    bit  header;
    bit  second;
    logic [15:0] flit;
    logic [15:0] header_flit;
    input_slot = at - 1;
    valid = 1'b0;
    data = 16'h0000;
    if (input_slot < synced_from)
      return 1'b1;
    header = scheduled_valid[input_slot] && !scheduled_valid[input_slot - 1] && (input_slot - 1 >= synced_from);
    second = scheduled_valid[input_slot] && scheduled_valid[input_slot - 1] && !scheduled_valid[input_slot - 2]
             && (input_slot - 2 >= synced_from);
    flit = scheduled_data[input_slot];
    if (header && scheduled_valid[input_slot + 1]) begin
      valid = 1'b1;
      if (flit[15] == 1'b1)
        data = flit;
      else if (flit[13:8] != 6'd0)
        data = {flit[15:14], flit[13:8] - 6'd1, flit[7:0]};
      else if (flit[14] == 1'b0 && flit[7:0] == 8'h00)
        data = {2'd2, 6'd0, 8'h00};
      else if (flit[14] == 1'b0 && flit[7:0] >= 8'h0D)
        data = {2'd2, 6'd4, flit[7:0]};
      else if (flit[14] == 1'b1 && (flit[7:0] == 8'h00 || flit[7:0] == 8'h02 || flit[7:0] >= 8'h0B))
        data = {2'd3, 6'd4, flit[7:0]};
      else
        return 1'b0;
    end else if (second) begin
      valid = 1'b1;
      header_flit = scheduled_data[input_slot - 1];
      if (header_flit[15] == 1'b0 && header_flit[13:8] == 6'd0 && header_flit[14] == 1'b0)
        data = (header_flit[7:0] == 8'h00) ? 16'h5F01 : 16'h0000;
      else
        data = flit;
    end
    return 1'b1;
  endfunction

  function automatic void check_slots(input int first, input int last, input int synced_from);
    bit          valid;
    logic [15:0] data;
    for (int at = first; at <= last; at++) begin
      if (!reference_flit(at, synced_from, valid, data))
        continue;
      if (output_valid_log[at] !== valid || (valid && output_data_log[at] !== data))
        fail($sformatf("slot %0d: sent %b %04h, expected %b %04h", at, output_valid_log[at],
                       output_data_log[at], valid, data));
    end
  endfunction

  // Random flit that makes a claim only with a fixed answer
  function automatic logic [15:0] random_flit();
    logic [15:0] flit;
    int          pick;
    flit = 16'(random_next());
    pick = random_range(0, 9);
    if (flit[15] == 1'b0 && flit[13:8] == 6'd0) begin
      if (flit[14] == 1'b0)
        flit[7:0] = (pick < 5) ? 8'h00 : 8'(random_range(13, 255));
      else
        flit[7:0] = (pick < 3) ? 8'h00 : (pick < 5) ? 8'h02 : 8'(random_range(11, 255));
    end
    if (pick == 9)
      flit[13:8] = 6'd0;
    if (flit[15] == 1'b0 && flit[13:8] == 6'd0) begin
      if (flit[14] == 1'b0 && flit[7:0] != 8'h00 && flit[7:0] < 8'h0D)
        flit[7:0] = 8'h00;
      if (flit[14] == 1'b1 && flit[7:0] != 8'h00 && flit[7:0] != 8'h02 && flit[7:0] < 8'h0B)
        flit[7:0] = 8'h0C;
    end
    return flit;
  endfunction

  // Tests
  task automatic test_framing();
    int start;
    int at;
    $display("framing: forwarding, hop counts, cut and long packets");
    start = free_slot();
    at = start;
    // Response forwarded untouched
    schedule(at, 1, {2'd2, 6'h15, 8'h33});
    schedule(at + 1, 1, 16'hABCD);
    at += 3;
    // Requests forwarded with the count lowered
    schedule(at, 1, {2'd0, 6'd5, 8'h02});
    schedule(at + 1, 1, 16'h1234);
    at += 3;
    schedule(at, 1, {2'd1, 6'd63, 8'h04});
    schedule(at + 1, 1, 16'h0000);
    at += 3;
    // Cut packets are dropped, claimed ones too
    schedule(at, 1, {2'd0, 6'd3, 8'h01});
    at += 2;
    schedule(at, 1, {2'd1, 6'd0, 8'h01});
    at += 2;
    schedule(at, 1, {2'd0, 6'd0, 8'h00});
    at += 2;
    // Flits after the second are dropped
    schedule(at, 1, {2'd0, 6'd2, 8'h07});
    schedule(at + 1, 1, 16'h5555);
    schedule(at + 2, 1, {2'd0, 6'd0, 8'h00});
    at += 4;
    schedule(at, 1, {2'd3, 6'd1, 8'h09});
    schedule(at + 1, 1, 16'h4001);
    schedule(at + 2, 1, 16'h4001);
    schedule(at + 3, 1, 16'h0000);
    at += 5;
    for (int i = 0; i < 12; i++)
      schedule(at + i, 1, {2'd0, 6'd0, 8'h00});
    at += 13;
    // Packets one idle slot apart
    for (int i = 0; i < 6; i++) begin
      schedule(at, 1, {2'd0, 6'(i + 1), 8'(i)});
      schedule(at + 1, 1, 16'(i));
      at += 3;
    end
    wait_slot(at + 4);
    check_slots(start, at + 2, 0);
    expect_read(8'h01, 16'h0001, 6'd0);

    $display("framing: 4000 random slots against the reference");
    start = free_slot();
    at = start;
    while (at < start + 4000) begin
      int length;
      length = random_range(1, 10);
      length = (length <= 7) ? 2 : (length == 8) ? 1 : random_range(3, 5);
      for (int i = 0; i < length; i++)
        schedule(at + i, 1, random_flit());
      at += length + random_range(1, 3);
    end
    wait_slot(at + 4);
    check_slots(start, at + 2, 0);
    expect_read(8'h01, 16'h0001, 6'd0);
    expect_read(8'h04, 16'h0000, 6'd0);
  endtask

  task automatic test_claim();
    logic [15:0] value;
    logic [5:0]  status;
    int          at;
    $display("claim: register map, status bits and unlisted bits");
    expect_read(8'h00, 16'h5F01, 6'd0);
    expect_read(8'h01, 16'h0001, 6'd0);
    expect_write(8'h01, 16'hFFFE, 6'd0);
    expect_read(8'h01, 16'h0000, 6'd0);
    expect_write(8'h01, 16'h0001, 6'd0);
    expect_write(8'h04, 16'hFFFF, 6'd0);
    expect_read(8'h04, 16'h01FF, 6'd0);
    for (int i = 0; i < 4; i++) begin
      expect_write(8'(5 + i), 16'h1111 * 16'(i + 1), 6'd0);
    end
    for (int i = 0; i < 4; i++)
      expect_read(8'(5 + i), 16'h1111 * 16'(i + 1), 6'd0);
    expect_write(8'h0A, 16'hFFFF, 6'd0);
    expect_read(8'h0A, 16'h001F, 6'd0);
    expect_read(8'h09, 16'h0000, 6'd0);
    expect_read(8'h03, 16'h0000, 6'd0);
    expect_read(8'h0C, 16'h0000, 6'd0);
    expect_read(8'h0D, 16'h0000, 6'd4);
    expect_read(8'hFF, 16'h0000, 6'd4);
    expect_write(8'h00, 16'h1234, 6'd4);
    expect_write(8'h02, 16'hFFFF, 6'd4);
    expect_write(8'h0B, 16'hFFFF, 6'd4);
    expect_write(8'h0C, 16'hFFFF, 6'd4);
    expect_write(8'h80, 16'hFFFF, 6'd4);
    expect_read(8'h00, 16'h5F01, 6'd0);
    expect_read(8'h0C, 16'h0000, 6'd0);
    expect_read(8'h04, 16'h01FF, 6'd0);

    $display("claim: two requests for this node in consecutive packets");
    at = free_slot();
    schedule(at, 1, {2'd1, 6'd0, 8'h0A});
    schedule(at + 1, 1, 16'h0014);
    schedule(at + 3, 1, {2'd0, 6'd0, 8'h0A});
    schedule(at + 4, 1, 16'hFFFF);
    schedule(at + 6, 1, {2'd1, 6'd0, 8'h0A});
    schedule(at + 7, 1, 16'h0003);
    schedule(at + 9, 1, {2'd0, 6'd0, 8'h0A});
    schedule(at + 10, 1, 16'h0000);
    wait_slot(at + 13);
    if (output_data_log[at + 1] !== 16'hC00A || output_data_log[at + 2] !== 16'h0014
        || output_data_log[at + 4] !== 16'h800A || output_data_log[at + 5] !== 16'h0014
        || output_data_log[at + 7] !== 16'hC00A || output_data_log[at + 8] !== 16'h0003
        || output_data_log[at + 10] !== 16'h800A || output_data_log[at + 11] !== 16'h0003)
      fail("consecutive requests not answered in their own slots");
    for (int i = 1; i <= 11; i++)
      if (output_valid_log[at + i] !== ((i % 3) != 0))
        fail($sformatf("consecutive requests: slot %0d valid %b", i, output_valid_log[at + i]));
    if (sensor_pin_enable !== 1'b1 || sensor_pin_trim !== 4'd1)
      fail("sensor pins do not follow SENSOR_CONTROL");
  endtask

  task automatic test_passing();
    int at;
    int start;
    $display("passing: requests for this node between passing responses and requests");
    start = free_slot();
    at = start;
    for (int i = 0; i < 20; i++) begin
      schedule(at, 1, {2'd3, 6'h01, 8'h09});
      schedule(at + 1, 1, 16'h5555);
      at += 3;
      schedule(at, 1, {2'd0, 6'd0, 8'h00});
      schedule(at + 1, 1, 16'hFFFF);
      at += 3;
      schedule(at, 1, {2'd2, 6'h04, 8'h00});
      schedule(at + 1, 1, 16'h0000);
      at += 2 + (i % 2);
      schedule(at, 1, {2'd1, 6'd0, 8'h02});
      schedule(at + 1, 1, 16'h7777);
      at += 3;
      schedule(at, 1, {2'd0, 6'd1, 8'h00});
      schedule(at + 1, 1, 16'h0000);
      at += 3;
    end
    wait_slot(at + 4);
    check_slots(start, at + 2, 0);
  endtask

  // Reset the node so that its first sampled slot is at a chosen place
  task automatic reset_case(input int offset, input int passing_length, input bit first_is_write);
    int          at;
    int          passing;
    int          first;
    int          check;
    int          synced_from;
    logic [15:0] value;
    logic [5:0]  status;
    at = free_slot() + 12;
    passing = at;
    // A passing request whose later flits look like claimable headers
    schedule(passing, 1, {2'd1, 6'd1, 8'h01});
    schedule(passing + 1, 1, {2'd1, 6'd0, 8'h01});
    if (passing_length > 2)
      schedule(passing + 2, 1, 16'h0000);
    if (passing_length > 3)
      schedule(passing + 3, 1, {2'd0, 6'd0, 8'h0A});
    first = passing + passing_length + 1;
    if (first_is_write) begin
      schedule(first, 1, {2'd1, 6'd0, 8'h0A});
      schedule(first + 1, 1, 16'h001B);
    end else begin
      schedule(first, 1, {2'd0, 6'd0, 8'h01});
      schedule(first + 1, 1, 16'h0000);
    end
    check = first + 3;
    schedule(check, 1, {2'd0, 6'd0, 8'h0A});
    schedule(check + 1, 1, 16'h0000);
    synced_from = passing + offset;
    for (int i = synced_from - 8; i < synced_from; i++)
      scheduled_reset[i] = 1'b1;
    wait_slot(check + 4);
    // Slots of the passing packet after the reset follow the reference
    for (int s = synced_from + 1; s <= first; s++) begin
      bit          valid;
      logic [15:0] data;
      void'(reference_flit(s, synced_from, valid, data));
      if (output_valid_log[s] !== valid || (valid && output_data_log[s] !== data))
        fail($sformatf("reset end %0d, length %0d: slot %0d sent %b %04h, expected %b %04h", offset,
                       passing_length, s - passing, output_valid_log[s], output_data_log[s], valid, data));
    end
    if (first_is_write) begin
      if (output_valid_log[first + 1] !== 1'b1 || output_data_log[first + 1] !== 16'hC00A
          || output_data_log[first + 2] !== 16'h001B)
        fail($sformatf("reset end %0d: first write not answered (%04h %04h)", offset,
                       output_data_log[first + 1], output_data_log[first + 2]));
      if (output_data_log[check + 2] !== 16'h001B)
        fail($sformatf("reset end %0d: first write not made", offset));
    end else begin
      if (output_valid_log[first + 1] !== 1'b1 || output_data_log[first + 1] !== 16'h8001
          || output_data_log[first + 2] !== 16'h0001)
        fail($sformatf("reset end %0d: first read not answered (%04h %04h)", offset,
                       output_data_log[first + 1], output_data_log[first + 2]));
      if (output_data_log[check + 2] !== 16'h0000)
        fail($sformatf("reset end %0d: SENSOR_CONTROL changed by a false write", offset));
    end
    if (output_valid_log[check + 1] !== 1'b1 || output_data_log[check + 1] !== 16'h800A)
      fail($sformatf("reset end %0d: check read not answered", offset));
    ring_read(8'h01, value, status);
    if (value !== 16'h0001)
      fail($sformatf("reset end %0d: CONTROL changed by a false write", offset));
  endtask

  task automatic test_ring_reset();
    int at;
    int executed_before;
    $display("ring_reset: reset ending at each flit of a passing packet (R6)");
    for (int length = 2; length <= 4; length++)
      for (int offset = -1; offset <= length; offset++)
        for (int write = 0; write <= 1; write++)
          reset_case(offset, length, write[0]);

    $display("ring_reset: claimed table write cut by the reset is not made");
    load_table_data(table_word(77));
    for (int cut = 0; cut <= 2; cut++) begin
      executed_before = executed.size();
      at = free_slot() + 4;
      schedule(at, 1, {2'd1, 6'd0, 8'h09});
      schedule(at + 1, 1, 16'h0000);
      for (int i = 0; i < 8; i++)
        scheduled_reset[at + 1 + cut + i] = 1'b1;
      wait_slot(at + 14);
      wait_clk(60);
      if (cut < 2 && executed.size() != executed_before)
        fail($sformatf("table write cut at flit %0d was made", cut));
      if (cut == 0 && output_valid_log[at + 1] !== 1'b0)
        fail("response header sent for a packet cut by the reset");
      load_table_data(table_word(77));
    end
    wait_handshake_idle(100);
  endtask

  task automatic test_table_write();
    logic [15:0] value;
    logic [5:0]  status;
    int          at;
    int          launched;
    int          longest;
    int          executed_before;
    $display("table_write: copy, TABLE_ADDR increment and wrap");
    expect_write(8'h04, 16'h01FE, 6'd0);
    load_table_data(table_word(1));
    expect_write(8'h09, 16'h0000, 6'd0);
    expect_read(8'h04, 16'h01FF, 6'd0);
    wait_handshake_idle(100);
    load_table_data(table_word(2));
    expect_write(8'h09, 16'hFFFF, 6'd0);
    expect_read(8'h04, 16'h0100, 6'd0);
    wait_handshake_idle(100);
    if (executed.size() != 2 || executed[0] !== {1'b0, 1'b1, 8'hFE, table_word(1)}
        || executed[1] !== {1'b0, 1'b1, 8'hFF, table_word(2)})
      fail("table writes not executed as written");

    $display("table_write: refused while busy, status busy, TABLE_ADDR kept");
    load_table_data(table_word(3));
    at = free_slot();
    schedule(at, 1, {2'd1, 6'd0, 8'h09});
    schedule(at + 1, 1, 16'h0000);
    schedule(at + 3, 1, {2'd1, 6'd0, 8'h09});
    schedule(at + 4, 1, 16'h0000);
    schedule(at + 6, 1, {2'd1, 6'd0, 8'h03});
    schedule(at + 7, 1, 16'h0001);
    wait_slot(at + 9);
    if (output_data_log[at + 1] !== 16'hC009 || output_data_log[at + 4] !== 16'hC109
        || output_data_log[at + 7] !== 16'hC103)
      fail($sformatf("busy refusal: responses %04h %04h %04h", output_data_log[at + 1],
                     output_data_log[at + 4], output_data_log[at + 7]));
    expect_read(8'h04, 16'h0101, 6'd0);
    wait_handshake_idle(100);
    if (executed.size() != 3 || executions(table_word(3)) != 1)
      fail("busy refusal: wrong commands executed");

    $display("table_write: three idle slots and four data writes never meet busy");
    longest = 0;
    for (int round = 0; round < 24; round++) begin
      done_delay = 4 + (round % 4);
      at = free_slot();
      schedule(at, 1, {2'd1, 6'd0, 8'h09});
      schedule(at + 1, 1, 16'h0000);
      launched = at + 2;
      for (int i = 0; i < 4; i++) begin
        schedule(at + 5 + 3 * i, 1, {2'd1, 6'd0, 8'(5 + i)});
        schedule(at + 6 + 3 * i, 1, 16'(round * 4 + i));
      end
      schedule(at + 17, 1, {2'd1, 6'd0, 8'h09});
      schedule(at + 18, 1, 16'h0000);
      wait_slot(at + 3);
      while (u_ring_registers.command_busy)
        wait_ring(1);
      if (slot - launched > longest)
        longest = slot - launched;
      wait_slot(at + 20);
      for (int i = 0; i < 4; i++)
        if (output_data_log[at + 7 + 3 * i] !== 16'(round * 4 + i))
          fail("data write during a table write not answered");
      if (output_data_log[at + 1] !== 16'hC009 || output_data_log[at + 18] !== 16'hC009)
        fail($sformatf("round %0d: table write refused (%04h %04h)", round, output_data_log[at + 1],
                       output_data_log[at + 18]));
      wait_handshake_idle(100);
      wait_ring(random_range(0, 3));
    end
    $display("FIGURE handshake_busy_ring_cycles %0d", longest);
    if (executed.size() != 3 + 48)
      fail($sformatf("expected 51 table writes, saw %0d", executed.size()));

    $display("table_write: slow command_done, refusals lose nothing");
    done_delay = 60;
    executed_before = executed.size();
    for (int i = 0; i < 20; i++) begin
      load_table_data(table_word(100 + i));
      do begin
        ring_write(8'h09, 16'h0000, status);
        if (status != 6'd0 && status != 6'd1)
          fail($sformatf("slow table write: status %02h", status));
      end while (status != 6'd0);
    end
    wait_handshake_idle(200);
    for (int i = 0; i < 20; i++)
      if (executions(table_word(100 + i)) != 1)
        fail($sformatf("slow table write %0d executed %0d times", i, executions(table_word(100 + i))));
    if (executed.size() != executed_before + 20)
      fail("slow table writes: extra commands");
    done_delay = 5;
  endtask

  task automatic test_clk_reset_refusal();
    logic [15:0] value;
    logic [5:0]  status;
    int          executed_before;
    $display("clk_reset: TABLE_WRITE and ERROR refused while rst_n is seen low");
    expect_write(8'h04, 16'h0010, 6'd0);
    load_table_data(table_word(10));
    executed_before = executed.size();
    fork
      clk_reset(200);
      begin
        wait_ring(4);
        expect_read(8'h02, 16'h0003, 6'd0);
        expect_write(8'h09, 16'h0000, 6'd2);
        expect_write(8'h03, 16'h0001, 6'd2);
        expect_read(8'h04, 16'h0010, 6'd0);
      end
    join
    wait_ring(4);
    expect_read(8'h02, 16'h0002, 6'd0);
    expect_write(8'h09, 16'h0000, 6'd0);
    expect_read(8'h04, 16'h0011, 6'd0);
    wait_handshake_idle(100);
    if (executed.size() != executed_before + 1 || executions(table_word(10)) != 1)
      fail("clk_reset: refused writes were made or the accepted one was lost");

    $display("clk_reset: busy and in reset together, the standing write is made after the reset");
    done_delay = 200;
    load_table_data(table_word(11));
    expect_write(8'h09, 16'h0000, 6'd0);
    wait_clk(20);
    fork
      clk_reset(100);
      begin
        wait_ring(5);
        expect_write(8'h09, 16'h0000, 6'd3);
      end
    join
    done_delay = 5;
    wait_handshake_idle(100);
    if (executions(table_word(11)) != 1)
      fail($sformatf("standing table write executed %0d times", executions(table_word(11))));
  endtask

  task automatic test_error_clear();
    logic [15:0] value;
    logic [5:0]  status;
    int          executed_before;
    $display("error_clear: ERROR write-1-to-clear through the handshake");
    @(posedge clk);
    status_queue_overflow <= 1'b1;
    wait_ring(20);
    expect_read(8'h03, 16'h0001, 6'd0);
    executed_before = executed.size();
    expect_write(8'h03, 16'h0000, 6'd0);
    wait_ring(10);
    if (executed.size() != executed_before)
      fail("ERROR write of 0 launched a command");
    expect_write(8'h03, 16'h0001, 6'd0);
    wait_handshake_idle(100);
    if (executed.size() != executed_before + 1 || executed[executed_before].kind !== 1'b1)
      fail("ERROR clear not executed as command kind 1");
    wait_ring(20);
    expect_read(8'h03, 16'h0000, 6'd0);
  endtask

  // Send a TABLE_WRITE and return at the ring_clk edge that raises the request
  task automatic launch_table_write(output int at);
    at = free_slot();
    schedule(at, 1, {2'd1, 6'd0, 8'h09});
    schedule(at + 1, 1, 16'h0000);
    wait_slot(at + 2);
  endtask

  function automatic void check_launched(input int at);
    if (output_valid_log[at + 1] !== 1'b1 || output_data_log[at + 1] !== 16'hC009)
      fail($sformatf("TABLE_WRITE at slot %0d answered %b %04h", at, output_valid_log[at + 1],
                     output_data_log[at + 1]));
  endfunction

  // Phase of the command handshake: 0 request not yet taken, 1 command
  // running, 2 acknowledge with the request high, 3 acknowledge with the
  // request low, 4 ring side waiting for the acknowledge to fall, 5 idle
  bit phases_seen [6];

  function automatic int handshake_phase();
    if (u_ring_registers.u_command_crossing.request && !command_valid
        && !u_ring_registers.u_command_crossing.acknowledge)
      return 0;
    if (command_valid)
      return 1;
    if (u_ring_registers.u_command_crossing.acknowledge)
      return u_ring_registers.u_command_crossing.request ? 2 : 3;
    if (u_ring_registers.command_busy)
      return 4;
    return 5;
  endfunction

  task automatic check_phases(input string name, input bit [5:0] required);
    for (int i = 0; i < 6; i++)
      if (required[i] && !phases_seen[i])
        fail($sformatf("%s: handshake phase %0d never met by a reset", name, i));
  endtask

  // rst_n alone at each offset of a table write
  task automatic test_handshake_rst_n();
    int   offset;
    int   count;
    int   duplicates;
    $display("handshake_rst_n: rst_n of minimum length at each clk cycle of a table write");
    duplicates = 0;
    for (offset = 0; offset < 64; offset++) begin
      int at;
      load_table_data(table_word(1000 + offset));
      launch_table_write(at);
      wait_clk(offset);
      @(posedge clk);
      #(100);
      phases_seen[handshake_phase()] = 1'b1;
      rst_n = 1'b0;
      repeat (32) @(posedge clk);
      #(100);
      rst_n = 1'b1;
      wait_handshake_idle(100);
      check_launched(at);
      count = executions(table_word(1000 + offset));
      if (count < 1 || count > 2)
        fail($sformatf("rst_n at offset %0d: table write executed %0d times", offset, count));
      if (count == 2)
        duplicates++;
      load_table_data(table_word(2000 + offset));
      expect_write(8'h09, 16'h0000, 6'd0);
      wait_handshake_idle(100);
      if (executions(table_word(2000 + offset)) != 1)
        fail($sformatf("rst_n at offset %0d: following table write executed %0d times", offset,
                       executions(table_word(2000 + offset))));
    end
    $display("FIGURE rst_n_repeated_table_writes %0d", duplicates);
    check_phases("handshake_rst_n", 6'b111111);
  endtask

  // ring_rst_n alone at each offset of a table write
  task automatic test_handshake_ring_reset();
    int       count;
    int       rises_before;
    int       at;
    $display("handshake_ring_reset: ring_rst_n of minimum length at each ring cycle of a table write");
    for (int slow = 0; slow <= 1; slow++) begin
      for (int offset = 0; offset < 16; offset++) begin
        done_delay = slow ? 400 : 5;
        wait_handshake_idle(200);
        wait_ring(offset % 3);
        load_table_data(table_word(3000 + 100 * slow + offset));
        rises_before = valid_rises;
        launch_table_write(at);
        wait_ring(offset);
        phases_seen[handshake_phase()] = 1'b1;
        if (slow && !command_valid && offset > 0)
          fail("slow command not running at the ring reset");
        ring_reset(8);
        if (offset > 0)
          check_launched(at);
        // First packets after the reset: a new table write
        load_table_data(table_word(4000 + 100 * slow + offset));
        expect_write(8'h09, 16'h0000, 6'd0);
        if (slow && offset > 0 && !in_flight)
          fail("slow command ended before the new request");
        wait_handshake_idle(300);
        count = executions(table_word(3000 + 100 * slow + offset));
        if (count > 1 || (count == 0 && valid_rises > rises_before + 1))
          fail($sformatf("ring reset at %0d: first table write executed %0d times", offset, count));
        if (executions(table_word(4000 + 100 * slow + offset)) != 1)
          fail($sformatf("ring reset at %0d (slow %0d): table write after the reset executed %0d times",
                         offset, slow, executions(table_word(4000 + 100 * slow + offset))));
        if (executed[executed.size() - 1].data !== table_word(4000 + 100 * slow + offset))
          fail("table write after the ring reset not last");
      end
    end
    // The clk side takes a request within one ring_clk cycle, and drops the
    // acknowledge within one after the request falls.
    check_phases("handshake_ring_reset", 6'b110110);
    done_delay = 5;
  endtask

  // Both resets together at each ring_clk cycle of a table write
  task automatic test_both_resets();
    int at;
    $display("both_resets: rst_n and ring_rst_n together during a table write");
    for (int offset = 0; offset < 12; offset++) begin
      done_delay = (offset % 2) ? 40 : 5;
      wait_handshake_idle(200);
      load_table_data(table_word(5000 + offset));
      launch_table_write(at);
      wait_ring(offset);
      fork
        clk_reset(32 + offset);
        ring_reset(8);
      join
      wait_handshake_idle(300);

      // The write is made after the resets, once more where rst_n came after it was done
      // but before the acknowledge reached the ring side
      if (executions(table_word(5000 + offset)) < 1 || executions(table_word(5000 + offset)) > 2)
        fail($sformatf("both resets at %0d: accepted table write executed %0d times", offset,
                       executions(table_word(5000 + offset))));
      load_table_data(table_word(6000 + offset));
      wait_ring(2);
      expect_write(8'h09, 16'h0000, 6'd0);
      wait_handshake_idle(300);
      if (executions(table_word(6000 + offset)) != 1)
        fail($sformatf("both resets at %0d: following table write executed %0d times", offset,
                       executions(table_word(6000 + offset))));
      expect_read(8'h04, 16'h0001, 6'd0);
      expect_read(8'h01, 16'h0001, 6'd0);
    end

    // The same with rst_n of 64 cycles and longer, ring_rst_n inside it
    for (int offset = 0; offset < 12; offset++) begin
      int length = 64 + 24 * offset + random_range(0, 23);
      done_delay = (offset % 2) ? 40 : 5;
      wait_handshake_idle(200);
      load_table_data(table_word(7000 + offset));
      launch_table_write(at);
      wait_ring(offset % 6);
      fork
        clk_reset(length);
        begin
          wait_ring(offset / 6);
          ring_reset(8);
        end
      join
      wait_handshake_idle(300 + length);
      if (executions(table_word(7000 + offset)) < 1 || executions(table_word(7000 + offset)) > 2)
        fail($sformatf("rst_n of %0d cycles at %0d: accepted table write executed %0d times",
                       length, offset, executions(table_word(7000 + offset))));
    end
    done_delay = 5;
  endtask

  task automatic test_snapshot();
    logic [15:0] value;
    logic [5:0]  status;
    logic [26:0] pattern;
    logic [26:0] previous;
    int          changed_at;
    int          age;
    int          oldest;
    $display("snapshot: STATUS, ERROR and DROOP_COUNT follow the clk domain");
    oldest = 0;

    // Let the first transfer after the power-up reset replace the word held through it
    wait_ring(24);
    previous = u_ring_registers.snapshot;
    for (int round = 0; round < 60; round++) begin
      pattern = 27'(random_next());
      pattern[16] = pattern[16] & (round < 59);
      wait_clk(random_range(0, 3));
      #(random_range(0, 700));
      @(posedge clk);
      status_droop_stalled <= pattern[1];
      status_queue_empty <= pattern[0];
      status_table_write_pending <= pattern[2];
      status_queue_occupancy <= pattern[9:3];
      status_queue_overflow <= pattern[10];
      droop_count_pattern <= pattern[26:11];
      droop_count_override <= 1'b1;
      changed_at = slot;
      while (u_ring_registers.snapshot !== pattern && slot < changed_at + 40) begin
        if (u_ring_registers.snapshot !== previous && u_ring_registers.snapshot !== pattern)
          fail("snapshot torn between two values");
        wait_ring(1);
      end
      age = slot - changed_at;
      if (age > oldest)
        oldest = age;
      if (u_ring_registers.snapshot !== pattern)
        fail("snapshot not renewed");
      expect_read(8'h02, {1'b0, pattern[9:3], 4'b0000, pattern[2:0], 1'b0}, 6'd0);
      expect_read(8'h03, {15'd0, pattern[10]}, 6'd0);
      expect_read(8'h0C, pattern[26:11], 6'd0);
      previous = pattern;
    end
    $display("FIGURE snapshot_age_ring_cycles %0d", oldest);
    if (oldest > 20)
      fail("snapshot older than 20 ring_clk cycles");

    $display("snapshot: rst_n and ring_rst_n at each phase of the snapshot handshake");
    for (int i = 0; i < 24; i++) begin
      wait_clk(random_range(0, 12));
      #(random_range(0, 700));
      if (i % 2)
        clk_reset(32);
      else
        ring_reset(8);
      @(posedge clk);
      pattern = 27'(random_next());
      status_queue_occupancy <= pattern[9:3];
      droop_count_pattern <= pattern[26:11];
      droop_count_override <= 1'b1;
      wait_ring(20);
      expect_read(8'h0C, pattern[26:11], 6'd0);
    end
    droop_count_override = 1'b0;
  endtask

  // Pulse the alert for a given time at a given offset after a clk edge
  task automatic droop_pulse(input int offset, input int width);
    @(posedge clk);
    #(offset);
    droop_alert = 1'b1;
    #(width);
    droop_alert = 1'b0;
  endtask

  int alert_edges = 0;
  int alert_latency = -1;

  // Count clk edges from each alert rise to the synchronized level
  initial begin
    forever begin
      @(posedge droop_alert);
      alert_edges = 0;
      alert_latency = -1;
      while (alert_latency < 0 && alert_edges < 20) begin
        @(posedge clk);
        alert_edges++;
        #(1);
        if (droop_alert_sync === 1'b1)
          alert_latency = alert_edges;
      end
    end
  end

  task automatic test_droop();
    logic [15:0] count;
    int          worst;
    int          offset;
    int          width;
    int          fall_edges;
    $display("droop: pulses of 50 ps at every phase of clk");
    worst = 0;
    for (int i = 0; i < 80; i++) begin
      count = droop_count;
      offset = (i < 40) ? (i * 709) / 40 : random_range(0, 708);
      droop_pulse(offset, 50);
      wait_clk(12);
      if (droop_count != count + 16'd1)
        fail($sformatf("50 ps pulse at %0d ps counted %0d times", offset, droop_count - count));
      if (alert_latency < 0 || alert_latency > 3)
        fail($sformatf("50 ps pulse at %0d ps: synchronized after %0d edges", offset, alert_latency));
      if (alert_latency > worst)
        worst = alert_latency;
    end
    $display("FIGURE droop_sync_edges_short %0d", worst);

    $display("droop: pulses between two clk edges and at an edge");
    for (int i = 0; i < 20; i++) begin
      count = droop_count;
      width = random_range(50, 300);
      droop_pulse(random_range(1, 708 - width), width);
      wait_clk(12);
      if (droop_count != count + 16'd1)
        fail($sformatf("pulse of %0d ps between edges counted %0d times", width, droop_count - count));
    end
    for (int i = 0; i < 4; i++) begin
      count = droop_count;
      droop_pulse(709 - i, 50);
      wait_clk(12);
      if (droop_count != count + 16'd1)
        fail("pulse across an edge not counted once");
    end

    $display("droop: long alerts hold the level and count once");
    worst = 0;
    for (int i = 0; i < 10; i++) begin
      count = droop_count;
      width = random_range(2000, 60000);
      fork
        droop_pulse(random_range(0, 708), width);
        begin
          wait (droop_alert === 1'b1);
          wait_clk(4);
          while (droop_alert === 1'b1) begin
            if (droop_alert_sync !== 1'b1)
              fail("synchronized alert fell while the alert was high");
            @(posedge clk);
          end
        end
      join
      fall_edges = 0;
      while (droop_alert_sync === 1'b1 && fall_edges < 20) begin
        @(posedge clk);
        #(1);
        fall_edges++;
      end
      if (fall_edges > worst)
        worst = fall_edges;
      if (alert_latency > 3)
        fail("long alert synchronized late");
      wait_clk(8);
      if (droop_count != count + 16'd1)
        fail($sformatf("long alert counted %0d times", droop_count - count));
    end
    $display("FIGURE droop_release_edges %0d", worst);
    if (worst > 3)
      fail("synchronized alert held more than 3 edges after the alert fell");

    $display("droop: pulses while an earlier one is held merge");
    count = droop_count;
    fork
      droop_pulse(100, 60);
      begin
        #(1400);
        droop_alert = 1'b1;
        #(50);
        droop_alert = 1'b0;
      end
    join
    wait_clk(12);
    if (droop_count != count + 16'd1)
      fail("merged pulses not counted once");

    $display("droop: rst_n clears the capture");
    fork
      clk_reset(40);
      begin
        wait_clk(10);
        droop_pulse(200, 50);
      end
    join
    wait_clk(10);
    if (droop_alert_sync !== 1'b0 || droop_count != 16'd0)
      fail("pulse during rst_n left a capture");
    count = droop_count;
    droop_pulse(300, 50);
    wait_clk(12);
    if (droop_count != count + 16'd1)
      fail("pulse after rst_n not counted");

    $display("droop: DROOP_COUNT through the snapshot");
    wait_ring(22);
    expect_read(8'h0C, droop_count, 6'd0);

    $display("droop: CONTROL.droop_stall_enable reaches the clk domain");
    if (droop_stall_enable !== 1'b1)
      fail("droop_stall_enable not 1 after reset");
    expect_write(8'h01, 16'h0000, 6'd0);
    wait_clk(4);
    if (droop_stall_enable !== 1'b0)
      fail("droop_stall_enable did not follow CONTROL");
    ring_reset(8);
    wait_clk(4);
    if (droop_stall_enable !== 1'b1)
      fail("droop_stall_enable not back to 1 after ring_rst_n");
  endtask

  task automatic test_sensor();
    logic [15:0] value;
    logic [5:0]  status;
    logic [15:0] response_header;
    bit          response_valid;
    int          at;
    $display("sensor: enable and trim registered to the pins");
    if (sensor_pin_enable !== 1'b0 || sensor_pin_trim !== 4'd0)
      fail("sensor not disabled after reset");
    expect_read(8'h0B, 16'h0000, 6'd0);
    expect_write(8'h0A, 16'h0015, 6'd0);
    wait_ring(1);
    if (sensor_pin_enable !== 1'b1 || sensor_pin_trim !== 4'hA)
      fail("sensor pins do not follow SENSOR_CONTROL");

    $display("sensor: temperature sampled on every ring_clk edge");
    for (int i = 0; i < 40; i++) begin
      sensor_next = 11'(random_next());
      transfer({2'd0, 6'd0, 8'h0B}, 16'h0000, response_header, value, response_valid, at);
      if (value !== {5'd0, sensor_pin_log[at - 1]})
        fail($sformatf("SENSOR_DATA %04h, pins held %03h before the header", value, sensor_pin_log[at - 1]));
      sensor_next = 11'(random_next());
    end
    ring_reset(8);
    if (sensor_pin_enable !== 1'b0)
      fail("ring_rst_n did not disable the sensor");
    expect_read(8'h0A, 16'h0000, 6'd0);
  endtask

  // Sequence
  initial begin
    int limit_ns;
    limit_ns = 40_000_000;
    void'($value$plusargs("test=%s", test_name));
    for (int i = 1; i <= 10; i++)
      scheduled_reset[i] = 1'b1;
    fork
      begin
        #(64'(limit_ns) * 64'd1000);
        $display("TEST FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    // Hold rst_n for its minimum length from the start state
    wait_clk(32);
    #(100);
    rst_n = 1'b1;
    wait_slot(14);
    if (test_name == "framing" || test_name == "all") test_framing();
    if (test_name == "claim" || test_name == "all") test_claim();
    if (test_name == "passing" || test_name == "all") test_passing();
    if (test_name == "ring_reset" || test_name == "all") test_ring_reset();
    if (test_name == "table_write" || test_name == "all") test_table_write();
    if (test_name == "clk_reset" || test_name == "all") test_clk_reset_refusal();
    if (test_name == "error_clear" || test_name == "all") test_error_clear();
    if (test_name == "handshake_rst_n" || test_name == "all") test_handshake_rst_n();
    if (test_name == "handshake_ring_reset" || test_name == "all") test_handshake_ring_reset();
    if (test_name == "both_resets" || test_name == "all") test_both_resets();
    if (test_name == "snapshot" || test_name == "all") test_snapshot();
    if (test_name == "droop" || test_name == "all") test_droop();
    if (test_name == "sensor" || test_name == "all") test_sensor();
    wait_ring(4);
    if (errors == 0)
      $display("TEST PASS %s", test_name);
    else
      $display("TEST FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
