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

    // A command that the clk side holds from the start state takes the first slot after rst_n,
    // so the first operation may issue a cycle late and its latency is judged as a bound only
    add_disturbance($realtime, $realtime + (RESET_CYCLES + 12) * clk_period);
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

  // Results by tag, for verdicts lane by lane
  logic [1023:0] results_by_tag [int];

  always @(posedge clk)
    if (res_valid)
      results_by_tag[res_tag] = res_data;

  // Read the time into a variable first, because Verilator scales $realtime wrongly in a product
  function automatic longint now_ps();
    realtime now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // Reciprocal operands whose lanes all read one main entry and tell two words apart
  task automatic entry_operands(int segment, logic [63:0] old_word, logic [63:0] new_word,
                                ref logic [31:0] operands [$]);
    logic [31:0] operand;
    logic [7:0] main_index;
    logic [7:0] offset_index;
    operands.delete();
    for (int lane = 0; lane < 32; lane++) begin
      for (int attempt = 0; attempt < 50; attempt++) begin
        operand = {1'($urandom_range(1)), 8'($urandom_range(200, 60)), 6'(segment), 17'($urandom())};
        void'(sfu_reference_pkg::table_indices(2'd2, operand, main_index, offset_index));
        if (sfu_reference_pkg::datapath(2'd2, operand, old_word, table_offset[offset_index][31:0])
            != sfu_reference_pkg::datapath(2'd2, operand, new_word, table_offset[offset_index][31:0]))
          break;
      end
      operands.push_back(operand);
    end
  endtask

  // Name the table word that each lane of a result used
  // Lanes 0 to 15 run in groups 0 and 1, lanes 16 to 31 in groups 2 and 3.
  function automatic string write_outcome(logic [31:0] operands [$], logic [1023:0] result,
                                          logic [63:0] old_word, logic [63:0] new_word);
    logic [31:0] new_lanes = '0;
    logic [31:0] old_lanes = '0;
    logic [31:0] offset_word;
    logic [7:0] main_index;
    logic [7:0] offset_index;
    for (int lane = 0; lane < 32; lane++) begin
      void'(sfu_reference_pkg::table_indices(2'd2, operands[lane], main_index, offset_index));
      offset_word = table_offset[offset_index][31:0];
      new_lanes[lane] = result[32*lane+:32]
                        == sfu_reference_pkg::datapath(2'd2, operands[lane], new_word, offset_word);
      old_lanes[lane] = result[32*lane+:32]
                        == sfu_reference_pkg::datapath(2'd2, operands[lane], old_word, offset_word);
    end
    if (new_lanes == '1)
      return "new word";
    if (old_lanes == '1)
      return "old word (lost)";
    if (new_lanes[15:0] == '1 && old_lanes[31:16] == '1)
      return "new word in lanes 0-15, old in 16-31 (torn)";
    return $sformatf("new word in lanes %h, old in %h", new_lanes, old_lanes);
  endfunction

  // Wait until the command handshake is idle, probing with ERROR writes of 0
  // Such a write launches nothing and is refused while the handshake is busy.
  task automatic wait_command_idle();
    int ticket;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0000, 1, -1, ticket);
      ring.wait_ticket(ticket);
      if (ring.tickets[ticket].response_header[13:8] == 6'd0)
        return;
      ring_cycles(4);
    end
    fail("command handshake still busy after 20 probes");
  endtask

  // One TABLE_WRITE, then rst_n first sampled low at a clk edge counted from its launch
  // and ring_rst_n first sampled low at a ring slot counted from its header
  // NO_EDGE leaves out rst_n and a slot of 0 leaves out ring_rst_n. The header is planned
  // two ring_clk edges ahead, so that rst_n can start before it is sampled at a slow clk.
  localparam int NO_EDGE = 1000;

  task automatic overlap_case(int segment, int clk_edge, int ring_slot, int reset_cycles,
                              output string outcome);
    int index = 2 * 64 + segment;
    int ticket;
    bit accepted;
    logic [63:0] old_word = table_main[index];
    logic [63:0] new_word = old_word + (64'd1 << 43);
    logic [31:0] operands [$];
    logic [7:0] tags [2];
    string outcomes [2];
    string what;
    longint ring_ps = $rtoi(ring_period * 1000.0 + 0.5);
    longint step_ps = period_ps();
    longint ring_edge;
    longint clk_edge_time;
    longint launch;
    longint first_after;
    longint header_time = 0;
    longint reset_time = 0;
    realtime start;
    outcome = "not judged";
    entry_operands(segment, old_word, new_word, operands);

    // Set the address and the new word
    ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
    write_data_registers(new_word);
    ring.drain();
    wait_command_idle();

    // Skip an alignment with a clk edge at the launch edge, a race
    for (int attempt = 0; attempt < 4; attempt++) begin
      @(posedge ring_clk);
      ring_edge = now_ps();
      @(posedge clk);
      clk_edge_time = now_ps();
      launch = ring_edge + 5 * ring_ps;
      if ((launch - clk_edge_time) % step_ps != 0)
        break;
    end
    if ((launch - clk_edge_time) % step_ps == 0)
      return;
    first_after = clk_edge_time + ((launch - clk_edge_time) / step_ps + 1) * step_ps;

    start = $realtime;
    fork
      begin
        repeat (2)
          @(posedge ring_clk);
        ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000,
                         ring_slot > 0 ? ring_slot - 2 : 3, 0, ticket);
        if (ring_slot > 0)
          ring.idle(RING_RESET_CYCLES, 1);
        ring.wait_ticket(ticket);
        accepted = !ring.tickets[ticket].dropped && ring.tickets[ticket].response_header[13:8] == 0;
        header_time = $rtoi(ring.tickets[ticket].request_time * 1000.0 + 0.5);
        ring.wait_sent();
        if (ring_slot > 0)
          ring.plan_reset();
      end

      // Call the reset after edge k - 2, so that edge k samples it first
      if (clk_edge != NO_EDGE) begin
        #(real'(first_after + (clk_edge - 3) * step_ps + step_ps / 4 - now_ps()) / 1000.0);
        fork
          operations.apply_reset(reset_cycles);
          begin
            @(negedge rst_n);
            @(posedge clk);
            reset_time = now_ps();
          end
        join
      end
    join
    add_disturbance(start, $realtime + 100.0 * clk_period);
    check(accepted, "TABLE_WRITE before the resets not answered with status 0");
    check(header_time == launch - 2 * ring_ps,
          $sformatf("bench error: TABLE_WRITE header sampled at %0d ps, planned for %0d ps",
                    header_time, launch - 2 * ring_ps));
    check(clk_edge == NO_EDGE || reset_time == first_after + (clk_edge - 1) * step_ps,
          $sformatf("bench error: rst_n first sampled low at %0d ps, planned for %0d ps", reset_time,
                    first_after + (clk_edge - 1) * step_ps));

    // One operation at once, and one later that a late write would reach
    for (int i = 0; i < 2; i++) begin
      tags[i] = 8'(tag_counter);
      results_by_tag.delete(tags[i]);
      send_operands(2'd2, operands);
      if (i == 0)
        clk_cycles(60);
    end

    // Wait for both results by tag, since drain can return between sending and sampling
    for (int waited = 0; waited < 400; waited++) begin
      if (results_by_tag.exists(tags[0]) && results_by_tag.exists(tags[1]))
        break;
      clk_cycles(1);
    end
    operations.drain();
    foreach (tags[i])
      outcomes[i] = results_by_tag.exists(tags[i])
                    ? write_outcome(operands, results_by_tag[tags[i]], old_word, new_word)
                    : "no result";
    outcome = outcomes[0] == outcomes[1] ? outcomes[0]
              : $sformatf("%s, then %s", outcomes[0], outcomes[1]);
    if (clk_edge == NO_EDGE)
      what = $sformatf("ring_rst_n alone from slot %0d", ring_slot);
    else if (ring_slot == 0)
      what = $sformatf("rst_n alone from clk edge %0d", clk_edge);
    else
      what = $sformatf("rst_n from clk edge %0d for %0d cycles and ring_rst_n from slot %0d", clk_edge,
                       reset_cycles, ring_slot);
    check(outcome == "new word",
          $sformatf("accepted TABLE_WRITE of main entry %0d, %s: operations after the resets used the %s",
                    index, what, outcome));

    // Put the generated word back, so that the next case starts from a known entry
    ring.idle(1);
    load_checked(TABLE_MAIN, index, 0);
  endtask

  // Both reset faults: the table write under both resets at the run's clk period and at 4.0 ns, then
  // the status snapshot under rst_n at the run's period
  task automatic test_reset_faults();
    realtime period = clk_period;
    test_reset_overlap();
    progress("the same at a clk period of 4.0 ns");
    set_clk_period(4.0);
    test_reset_overlap();
    set_clk_period(period);
    test_status_reset();
  endtask

  localparam int LONG_RESET_CYCLES = 64;

  // Accepted table write met by rst_n, then ring_rst_n
  // Edges are counted from the launch edge (edge 1 is the first clk edge after it) and
  // ring slots from the header. rst_n and ring_rst_n alone follow as a reference.
  task automatic test_reset_overlap();
    int segments [$];
    int edges [$];
    int slots [$];
    int lengths [$];
    int order [$];
    int lost = 0;
    int torn = 0;
    int other = 0;
    int judged = 0;
    int long_judged = 0;
    int long_lost = 0;
    int long_torn = 0;
    string outcome;
    watchdog_ns = $realtime + 150000.0;
    power_up();
    segments.push_back($urandom_range(63));

    // Load the entries one at a time, because at a slow clk the handshake stays busy for
    // longer than the spacing of load_segments
    load_checked(TABLE_MAIN, 2 * 64 + segments[0], 0);
    for (int quarter = 0; quarter < 4; quarter++)
      load_checked(TABLE_OFFSET, segments[0] * 4 + quarter, 0);

    // List the cases, both resets first and then each alone
    // Both resets at their minimum lengths, then with rst_n at 63 cycles at the edge before
    // the issue and at the edge after it.
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++)
      for (int ring_slot = 3; ring_slot <= 6; ring_slot++) begin
        edges.push_back(clk_edge);
        slots.push_back(ring_slot);
        lengths.push_back(RESET_CYCLES);
      end
    foreach (edges[i])
      order.push_back(i);
    order.shuffle();
    for (int clk_edge = 4; clk_edge <= 6; clk_edge += 2)
      for (int ring_slot = 3; ring_slot <= 6; ring_slot++) begin
        edges.push_back(clk_edge);
        slots.push_back(ring_slot);
        lengths.push_back(LONG_RESET_CYCLES - 1);
        order.push_back(edges.size() - 1);
      end

    // Add rst_n of 64 cycles at every edge and slot, then one longer rst_n at each edge
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++)
      for (int ring_slot = 3; ring_slot <= 6; ring_slot++) begin
        edges.push_back(clk_edge);
        slots.push_back(ring_slot);
        lengths.push_back(LONG_RESET_CYCLES);
        order.push_back(edges.size() - 1);
      end
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++) begin
      edges.push_back(clk_edge);
      slots.push_back($urandom_range(6, 3));
      lengths.push_back($urandom_range(324, LONG_RESET_CYCLES + 1));
      order.push_back(edges.size() - 1);
    end
    for (int clk_edge = -1; clk_edge <= 6; clk_edge++) begin
      edges.push_back(clk_edge);
      slots.push_back(0);
      lengths.push_back(RESET_CYCLES);
      order.push_back(edges.size() - 1);
    end
    for (int ring_slot = 3; ring_slot <= 6; ring_slot++) begin
      edges.push_back(NO_EDGE);
      slots.push_back(ring_slot);
      lengths.push_back(RESET_CYCLES);
      order.push_back(edges.size() - 1);
    end

    progress($sformatf("%0d table writes under rst_n from clk edges -1 to 6 and ring_rst_n from slots 3 to 6",
                       order.size()));
    foreach (order[i]) begin
      int case_index = order[i];
      overlap_case(segments[0], edges[case_index], slots[case_index], lengths[case_index], outcome);
      if (outcome == "not judged")
        continue;
      judged++;
      if (outcome == "old word (lost)")
        lost++;
      else if (outcome == "new word in lanes 0-15, old in 16-31 (torn)")
        torn++;
      else if (outcome != "new word")
        other++;
      if (lengths[case_index] >= LONG_RESET_CYCLES && slots[case_index] > 0) begin
        long_judged++;
        if (outcome == "old word (lost)")
          long_lost++;
        else if (outcome == "new word in lanes 0-15, old in 16-31 (torn)")
          long_torn++;
      end
      if (outcome != "new word" || i % 8 == 7)
        progress($sformatf("case %0d of %0d, rst_n edge %s for %0d cycles, ring_rst_n slot %s: %s",
                           i + 1, order.size(),
                           edges[case_index] == NO_EDGE ? "none" : $sformatf("%0d", edges[case_index]),
                           lengths[case_index],
                           slots[case_index] == 0 ? "none" : $sformatf("%0d", slots[case_index]),
                           outcome));
    end
    progress($sformatf("%0d cases judged: %0d lost, %0d torn, %0d otherwise wrong", judged, lost,
                       torn, other));
    progress($sformatf("%0d of them with rst_n of %0d cycles or more: %0d lost, %0d torn",
                       long_judged, LONG_RESET_CYCLES, long_lost, long_torn));
    check(judged == order.size(), $sformatf("only %0d of %0d cases free of a race", judged,
                                            order.size()));
    settle();
    check_idle("after the table writes under both resets");
  endtask

  // rst_n at a random phase of the status transfer, with a read during it
  // The snapshot holds what it had before the reset, which is at most 20 ring_clk cycles
  // older than the reset, so the bench's held count over that window bounds the occupancy.
  // The occupancy drops when an operation leaves, a cycle ahead of its credit pulse, so it
  // can read one below the held count.
  task automatic status_round(int round, ref int stale);
    int alerts = 1 + round % 3;
    int window = $rtoi(22.0 * ring_period / clk_period) + 4;
    int dropped_before = operations.dropped;
    int waited = 0;
    int lowest = QUEUE_CAPACITY;
    int highest = 0;
    int held_history [$];
    int tickets [3];
    logic [7:0] addresses [3] = '{REGISTER_STATUS, REGISTER_ERROR, REGISTER_DROOP_COUNT};
    logic [15:0] values [3];
    logic [6:0] occupancy;
    int rise_cycle;
    int fall_cycle;
    bit good;
    realtime rise_time;

    // Overflow the queue under a held alert
    traffic_on = 1;
    set_alert(1'b1);
    rise_time = $realtime;
    while (operations.credits > 0 && waited < 400) begin
      clk_cycles(1);
      waited++;
    end
    traffic_on = 0;
    operations.flush_stimulus();
    send_random(3, 1);
    clk_cycles(4);
    set_alert(1'b0);
    add_disturbance(rise_time - 1.0, $realtime + 20.0 * clk_period);
    check(operations.dropped == dropped_before + 1, "operation beyond the credits not dropped");
    operations.drain();

    // Count more alerts
    for (int i = 1; i < alerts; i++) begin
      alert_pulse(0.1, 0.3, rise_cycle, fall_cycle);
      clk_cycles(8);
    end
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0001, "ERROR before rst_n");
    ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'(alerts), "DROOP_COUNT before rst_n");

    // Stream, then rst_n for 200 cycles with three reads 25 ring_clk cycles into it
    traffic_on = 1;
    fork
      begin
        clk_cycles(300 + $urandom_range(63));
        operations.apply_reset(200);
      end
      begin
        @(posedge clk);
        while (rst_n) begin
          held_history.push_back(operations.held.size());
          @(posedge clk);
        end
        traffic_on = 0;
        operations.flush_stimulus();
        ring_cycles(24);
        foreach (addresses[i])
          ring.send_packet({OPCODE_READ, 6'd0, addresses[i]}, 16'h0000, 1, 0, tickets[i]);
        foreach (tickets[i]) begin
          ring.wait_ticket(tickets[i]);
          values[i] = ring.tickets[tickets[i]].response_data;
        end
      end
    join

    for (int i = held_history.size() - window; i < held_history.size(); i++) begin
      if (held_history[i] < lowest)
        lowest = held_history[i];
      if (held_history[i] > highest)
        highest = held_history[i];
    end
    occupancy = values[0][14:8];
    good = values[0][0] && values[0][3:2] == 2'b00 && occupancy + 1 >= lowest && occupancy <= highest
           && values[0][1] == (occupancy == 0);
    check(good, $sformatf("round %0d: STATUS reads %h during rst_n, expected clk_in_reset and %s",
                          round, values[0],
                          $sformatf("an occupancy of %0d to %0d from before it", lowest - 1, highest)));
    check(values[1] == 16'h0001,
          $sformatf("round %0d: ERROR reads %h during rst_n, expected 0001 from before it", round,
                    values[1]));
    check(values[2] == 16'(alerts),
          $sformatf("round %0d: DROOP_COUNT reads %h during rst_n, expected %h from before it",
                    round, values[2], 16'(alerts)));
    if (!good || values[1] != 16'h0001 || values[2] != 16'(alerts))
      stale++;
    if (round % 5 == 4 || !good)
      progress($sformatf("round %0d: STATUS %h ERROR %h DROOP_COUNT %h, held %0d to %0d before rst_n",
                         round, values[0], values[1], values[2], lowest, highest));
    ring.drain();
    operations.drain();
    ring_cycles(24);
    check_idle($sformatf("round %0d after rst_n", round));
  endtask

  // Status snapshot across rst_n in a stream
  task automatic test_status_reset();
    int segments [$];
    int rounds = 30;
    int stale = 0;
    watchdog_ns = $realtime + 150000.0;
    power_up();
    segments.push_back($urandom_range(63));
    load_segments(segments);
    void'($value$plusargs("rounds=%d", rounds));
    traffic_percent = 100;
    traffic_special = 3;

    progress($sformatf("%0d rounds of a 300-cycle stream, then rst_n with STATUS, ERROR and %s",
                       rounds, "DROOP_COUNT read during it"));
    for (int round = 0; round < rounds; round++)
      status_round(round, stale);
    progress($sformatf("%0d of %0d resets read something other than the snapshot from before them",
                       stale, rounds));
  endtask
