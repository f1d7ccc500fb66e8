// Crossing, reset and scan runs of the testbench

  // Edges counted from the launch of a ring command
  // A TABLE_WRITE or ERROR write is launched at the ring_clk edge after the one that samples
  // its data flit, two edges after the header. The clk edge that samples the launch is the
  // first one strictly after it; a clk edge at the same instant is a race and the trial is
  // not judged.
  function automatic realtime launch_time(int ticket);
    return ring.tickets[ticket].request_time + 2.0 * ring_period;
  endfunction

  // Wait until the ring has sampled a packet's header
  task automatic wait_header(int ticket);
    int waited = 0;
    while (ring.tickets[ticket].request_time == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    check(waited < 400, "ring: header never sampled");
  endtask

  // Both resets at their minimum lengths from the start state, then an access in the
  // first cycle after each
  // Both are low from time 0 and the edge that first samples each counts, so the
  // agents hold them one edge fewer. The ring clock's random phase sets their offset.
  task automatic start_exact();
    set_alert(1'b0);
    progress("both resets at their minimum lengths from the start state");
    fork
      operations.apply_reset(RESET_CYCLES - 1);
      begin
        wait (operations.reset_remaining > 0);
        send_random(100);
      end
      begin
        ring.apply_reset(RING_RESET_CYCLES - 1);
        ring.idle(1);
        ring.post_read(REGISTER_ID, 16'hFFFF, ID_VALUE);
        ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
        ring.post_read(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0000);
      end
    join
    ring.drain();
    operations.drain();
    check(operations.accept_log.size() == 1
          && operations.accept_log[0] == operations.reset_end_cycle,
          "operation in the first cycle after rst_n not taken at once");
    ring_cycles(24);
    check_idle("after both resets");
    ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'h0000, "DROOP_COUNT after both resets");
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0000, "ERROR after both resets");
  endtask

  // Busy window of the command handshake at the nominal clock periods
  // A probe is an ERROR write of 0, which launches nothing and is refused while busy.
  task automatic busy_window();
    int index = 64 + loaded_segments[0];
    int command;
    int probe;
    logic [5:0] status;
    int last_busy;
    progress("busy window after a TABLE_WRITE and after an ERROR clear");
    write_data_registers(sfu_reference_pkg::generated_main[index]);
    for (int kind = 0; kind < 2; kind++) begin
      last_busy = 0;
      for (int spacing = 3; spacing <= 9; spacing++) begin
        bit busy_expected = spacing <= (kind == 0 ? 7 : 6);
        if (kind == 0) begin
          ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
          ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, spacing - 2, 0,
                           command);
        end
        else
          ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0001, spacing - 2, 0, command);
        ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0000, 12, -1, probe);
        ring.wait_ticket(probe);
        status = ring.tickets[probe].response_header[13:8];
        if (status[STATUS_BUSY])
          last_busy = spacing;
        check(status == 6'(busy_expected << STATUS_BUSY),
              $sformatf("%s, then a write %0d slots after its header: status %0h, expected %0h",
                        kind == 0 ? "TABLE_WRITE" : "ERROR clear", spacing, status,
                        busy_expected << STATUS_BUSY));
        ring.drain();
      end
      progress($sformatf("%s: busy for headers up to %0d slots after its own",
                         kind == 0 ? "TABLE_WRITE" : "ERROR clear", last_busy));
    end
    ring.plan_unknown();
  endtask

  // Put a word into the four data registers
  task automatic write_data_registers(logic [63:0] word);
    for (int i = 0; i < 4; i++)
      ring.post_write(REGISTER_TABLE_DATA0 + 8'(i), word[16*i+:16]);
  endtask

  // STATUS.table_write_pending during table writes
  // The snapshot is sampled once per transfer, so a single read catches the few cycles of a
  // table write only now and then; many writes with reads after each must catch it.
  task automatic pending_reads();
    int index = 128 + loaded_segments[0];
    int command;
    int reads [$];
    int seen = 0;
    int total = 0;
    progress("STATUS.table_write_pending during 40 table writes");
    write_data_registers(sfu_reference_pkg::generated_main[index]);
    for (int i = 0; i < 40; i++) begin
      ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 1, 0, command);
      reads.delete();
      for (int j = 0; j < 5; j++) begin
        int ticket;
        ring.send_packet({OPCODE_READ, 6'd0, REGISTER_STATUS}, 16'h0000, 1, 0, ticket);
        reads.push_back(ticket);
      end
      ring.idle($urandom_range(7));
      foreach (reads[j]) begin
        ring.wait_ticket(reads[j]);
        total++;
        if (ring.tickets[reads[j]].response_data[STATUS_TABLE_WRITE_PENDING])
          seen++;
      end
      ring.drain();
    end
    progress($sformatf("table_write_pending read 1 in %0d of %0d reads", seen, total));
    check(seen > 0, "STATUS.table_write_pending never read 1 during 40 table writes");
    ring.plan_unknown();
    ring_cycles(24);
    ring.expect_register(REGISTER_STATUS, 16'h0008, 16'h0000, "STATUS after the table writes");
  endtask

  // An ERROR clear and an overflow at the same clk edge
  // The clear takes effect at the fourth clk edge after its launch. An operation sampled at
  // the third sets the flag at the fourth, and the set must win.
  task automatic error_collision();
    int command;
    int sample_edge;
    int edge_count;
    int judged = 0;
    bit racy;
    realtime launch;
    logic [15:0] value;
    logic [5:0] status;
    progress("ERROR clear against an overflow at edges 2 to 5 after its launch");
    set_alert(1'b1);
    add_disturbance($realtime, $realtime + 1.0e6);
    clk_cycles(10);
    for (int i = 0; i < QUEUE_CAPACITY; i++)
      send_random(100);
    clk_cycles(QUEUE_CAPACITY + 10);
    check(operations.held.size() == QUEUE_CAPACITY, "queue not full under the alert");
    for (int trial = 0; trial < 12; trial++) begin
      sample_edge = 2 + trial % 4;
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0001, 1, 0, command);
      wait_header(command);
      launch = launch_time(command);
      edge_count = 0;
      racy = 0;
      while (edge_count < sample_edge - 1) begin
        @(posedge clk);
        if ($realtime > launch - 0.0005 && $realtime < launch + 0.0005)
          racy = 1;
        else if ($realtime > launch)
          edge_count++;
      end

      // Driven at the next falling edge, sampled at the edge after it
      send_random(100, 1);
      ring.drain();
      ring_cycles(24);
      ring.read_register(REGISTER_ERROR, value, status);
      if (racy)
        continue;
      judged++;
      check(value == 16'(sample_edge >= 3),
            $sformatf("ERROR reads %h after a clear and an overflow sampled at edge %0d after the launch",
                      value, sample_edge));
      if (trial < 4)
        progress($sformatf("overflow sampled at edge %0d after the clear's launch: ERROR %0d",
                           sample_edge, value));
    end
    check(judged >= 8, $sformatf("only %0d of 12 ERROR collision trials free of a race", judged));
    set_alert(1'b0);
    operations.drain();
    ring.write_register(REGISTER_ERROR, 16'h0001, 0, status);
    ring_cycles(24);
    check_idle("after the ERROR collisions");
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0000, "ERROR after the last clear");
  endtask

  // Two short alerts, so that DROOP_COUNT moves away from its reset value
  task automatic two_alerts();
    int rise_cycle;
    int fall_cycle;
    alert_pulse(0.1, 0.3, rise_cycle, fall_cycle);
    clk_cycles(8);
    alert_pulse(0.1, 0.3, rise_cycle, fall_cycle);
    clk_cycles(8);
  endtask

  // rst_n alone at each clk cycle of a status transfer
  // A first rst_n restarts the transfer, which then takes about 40 clk cycles. The second
  // falls at a swept offset after it, and the snapshot must show the cleared count and a
  // new alert within the staleness bound.
  task automatic status_clk_resets();
    int rise_cycle;
    int fall_cycle;
    progress("rst_n at each of 56 clk cycles of a status transfer");
    for (int offset = 0; offset < 56; offset++) begin
      operations.apply_reset(RESET_CYCLES);
      two_alerts();
      clk_cycles(offset);
      fork
        operations.apply_reset(RESET_CYCLES);
        begin
          wait (operations.reset_remaining > 0);
          send_random(100);
        end
      join
      clk_cycles(2);
      operations.drain();
      check(operations.accept_log[operations.accept_log.size() - 1] == operations.reset_end_cycle,
            $sformatf("rst_n at offset %0d: operation in the first cycle taken at cycle %0d, %s",
                      offset, operations.accept_log[operations.accept_log.size() - 1],
                      $sformatf("rst_n ended at %0d", operations.reset_end_cycle)));
      ring_cycles(24);
      ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'h0000,
                           $sformatf("DROOP_COUNT after rst_n at offset %0d", offset));
      alert_pulse(0.1, 0.3, rise_cycle, fall_cycle);
      clk_cycles(8);
      ring_cycles(24);
      ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'h0001,
                           $sformatf("DROOP_COUNT after an alert, rst_n at offset %0d", offset));
    end
  endtask

  // ring_rst_n alone at each ring_clk cycle of a status transfer
  // The snapshot is cleared and must be loaded again with the count of two alerts.
  task automatic status_ring_resets();
    progress("ring_rst_n at each of 12 ring_clk cycles of a status transfer");
    operations.apply_reset(RESET_CYCLES);
    two_alerts();
    for (int offset = 0; offset < 12; offset++) begin
      ring.apply_reset(RING_RESET_CYCLES);
      ring.idle(offset, 0);
      ring.apply_reset(RING_RESET_CYCLES);
      ring.idle(1);
      ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
      ring.drain();
      ring_cycles(24);
      ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'h0002,
                           $sformatf("DROOP_COUNT after ring_rst_n at offset %0d", offset));
      ring.expect_register(REGISTER_STATUS, 16'h7F0F, 16'h0002,
                           $sformatf("STATUS after ring_rst_n at offset %0d", offset));
    end
  endtask

  // ring_rst_n alone at each ring_clk cycle of a table write's transfer
  // The reset is first sampled 2 to 10 edges after the header. A write whose launch edge
  // falls in the reset is lost, and every later one completes. The entry is written again
  // afterwards so that later operations know its word.
  task automatic command_ring_resets();
    int index;
    int ticket;
    logic [63:0] word;
    logic [15:0] flits [$];
    bit resets [$];
    progress("ring_rst_n at each of 9 ring_clk cycles of a table write's transfer");
    for (int offset = 2; offset <= 10; offset++) begin
      index = (offset % 4) * 64 + loaded_segments[1];
      word = sfu_reference_pkg::generated_main[index] + (64'(offset % 2) << 43);
      ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
      write_data_registers(word);
      flits = '{{OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000};
      resets.delete();
      ring.send_flits(flits, resets, offset - 2, ticket);
      ring.apply_reset(RING_RESET_CYCLES);
      ring.idle(1);
      ring.post_read(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0000);
      ring.drain();
      ring_cycles(8);
      load_checked(TABLE_MAIN, index, 0);
    end
  endtask

  // Scan shift at 100 MHz, then both resets and traffic
  // The shift leaves every register and the tables undefined, so the bench stops judging the
  // outputs until the resets and loads the tables again.
  task automatic scan_then_traffic();
    int segments [$];
    progress("scan shift of 200 cycles with random chain inputs");
    traffic_on = 0;
    ring_traffic_on = 0;
    settle();
    operations.checking = 0;
    ring.checking = 0;
    shift_clocks = 1;
    @(negedge clk);
    scan_en = 1'b1;
    for (int i = 0; i < 200; i++) begin
      scan_in = {$urandom(), $urandom()};
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    shift_clocks = 0;
    clk_cycles(4);

    progress("both resets after the shift, then the tables and traffic");
    table_main_known = '{default: 0};
    table_offset_known = '{default: 0};
    loaded_segments.delete();
    ring.plan_unknown();
    fork
      operations.apply_reset(RESET_CYCLES);
      begin
        ring.apply_reset(RING_RESET_CYCLES);
        ring.idle(1);
        ring.post_read(REGISTER_ID, 16'hFFFF, ID_VALUE);
      end
      begin
        wait (operations.reset_remaining > 0);
        send_random(100);
      end
    join
    ring.drain();
    operations.drain();
    check(operations.accept_log[operations.accept_log.size() - 1] == operations.reset_end_cycle,
          "operation in the first cycle after the shift's reset not taken at once");
    ring_cycles(24);
    check_idle("after the scan shift and the resets");
    segments = '{0};
    pick_segments(3, segments);
    load_segments(segments);
    for (int i = 0; i < 60; i++)
      send_random(3);
    settle();
    check_idle("after traffic that followed the scan shift");
  endtask

  // Crossings under resets, the busy window, ERROR and STATUS collisions, and scan
  task automatic test_crossings();
    int segments [$];
    watchdog_ns = 200000.0;
    start_exact();
    segments = '{0};
    pick_segments(2, segments);
    load_segments(segments);
    busy_window();
    pending_reads();
    error_collision();
    status_clk_resets();
    status_ring_resets();
    command_ring_resets();
    for (int i = 0; i < 40; i++)
      send_random(0);
    settle();
    check_idle("after the crossing sweeps");
    scan_then_traffic();
  endtask
