// Runs of the testbench, included in sfu_tb

  // Sustained stream from reset, one operation a cycle
  task automatic test_workload();
    int segments [$];
    int count = 600;
    int first_index;
    int span;
    realtime stream_start;
    realtime stream_end;
    watchdog_ns = 60000.0;
    power_up();

    segments.push_back(0);
    pick_segments(5, segments);
    progress($sformatf("loading %0d segments of every function", segments.size()));
    load_segments(segments);

    // Let the table writes age out of the issue model's disturbance windows
    #250;
    progress($sformatf("rst_n, then %0d operations a cycle apart", count));
    fork
      operations.apply_reset(RESET_CYCLES);
    join_none
    wait (operations.reset_remaining > 0);
    first_index = operations.issue_log.size();
    for (int i = 0; i < count; i++)
      send_random(2);
    operations.credit_starved = 0;
    wait (operations.reset_remaining == 0);
    stream_start = $realtime;
    wait (operations.issue_log.size() == first_index + count);
    stream_end = $realtime;
    operations.drain();

    span = operations.issue_log[operations.issue_log.size() - 1] - operations.issue_log[first_index] + 1;
    check(operations.issue_log.size() - first_index == count,
          $sformatf("%0d results for %0d operations", operations.issue_log.size() - first_index,
                    count));
    check(operations.accept_log[first_index] == operations.reset_end_cycle,
          "first operation after rst_n not taken in the first cycle");
    if (PASSES == 1)
      check(operations.credit_starved == 0,
            $sformatf("stream waited %0d cycles for credits", operations.credit_starved));
    check(operations.latency_empty == LATENCY_EMPTY + PASSES - 1,
          $sformatf("latency with the queue empty %0d cycles, expected %0d", operations.latency_empty,
                    LATENCY_EMPTY + PASSES - 1));
    $display("FIGURE stream_start_ns %0.1f", stream_start);
    $display("FIGURE stream_end_ns %0.1f", stream_end);
    $display("FIGURE vectors_per_cycle %0.4f", real'(count) / real'(span));
    $display("FIGURE passes_per_vector %0d", PASSES);
    $display("FIGURE latency_cycles %0d", operations.latency_empty);
    progress($sformatf("%0d results in %0d cycles, latency %0d to %0d, credits %0d cycles ahead",
                       count, span, operations.latency_min, operations.latency_max,
                       operations.credit_to_result));
    settle();
    check_idle("after the stream");
  endtask

  // Edges with an issue, and whether an operation was waiting at an edge
  function automatic bit edge_issued(int edge_cycle);
    foreach (operations.issue_log[i])
      if (operations.issue_log[i] - PASSES < edge_cycle && operations.issue_log[i] >= edge_cycle)
        return 1;
    return 0;
  endfunction

  function automatic bit edge_waiting(int edge_cycle);
    foreach (operations.issue_log[i])
      if (operations.issue_log[i] >= edge_cycle)
        return operations.accept_log[i] + 2 <= edge_cycle;
    return 0;
  endfunction

  // Measure one alert: edges from the rise to the stop of issue, and the edge of the restart
  task automatic measure_stall(int rise_cycle, int fall_cycle, string what, output int stop_edges,
                               output bit stalled);
    int resume;
    int bound;
    stop_edges = 1;
    while (stop_edges < 60 && !(edge_waiting(rise_cycle + stop_edges)
                                && !edge_issued(rise_cycle + stop_edges)))
      stop_edges++;
    stalled = stop_edges < 60;
    check(stalled, $sformatf("%s: no stall", what));
    if (!stalled)
      return;
    check(stop_edges <= STALL_BOUND,
          $sformatf("%s: issue stopped at edge %0d after the rise", what, stop_edges));
    resume = rise_cycle + stop_edges;
    while (!edge_issued(resume) && resume < rise_cycle + 2000)
      resume++;
    bound = (fall_cycle > rise_cycle + STALL_BOUND ? fall_cycle : rise_cycle + STALL_BOUND) + STALL_BOUND;
    check(resume <= bound + 1,
          $sformatf("%s: issue restarted %0d edges after the fall", what, resume - fall_cycle));
    progress($sformatf("%s: stopped at edge %0d, restarted %0d edges after the fall", what,
                       stop_edges, resume - fall_cycle));
  endtask

  // Raise the alert a given time after a clk edge, for a given width
  task automatic alert_pulse(realtime delay, realtime width, output int rise_cycle,
                             output int fall_cycle);
    @(posedge clk);
    #(delay);
    set_alert(1'b1);
    rise_cycle = operations.cycle;
    add_disturbance($realtime - 1.0, $realtime + width + 20.0 * clk_period);
    #(width);
    set_alert(1'b0);
    fall_cycle = operations.cycle;
  endtask

  // Alert pulses long and short under traffic
  task automatic test_droop();
    int segments [$];
    realtime widths [$];
    int rises [$];
    int falls [$];
    int rise_cycle;
    int fall_cycle;
    int stop_edges;
    int worst = 0;
    int worst_short = 0;
    int worst_long = 0;
    int short_count = 0;
    int stalls = 0;
    bit stalled;
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [5:0] status;
    logic [63:0] word;
    int index;
    realtime rise_time;
    watchdog_ns = 80000.0;
    power_up();
    segments.push_back(0);
    pick_segments(2, segments);
    load_segments(segments);
    ring.read_register(REGISTER_DROOP_COUNT, count_before, status);
    check(count_before == 16'd0, $sformatf("DROOP_COUNT %0d after reset", count_before));

    // Long pulses, then pulses between two clk edges
    widths = '{30.0, 6.0, 3.0 * clk_period, 2.0 * clk_period};
    for (int i = 0; i < 6; i++)
      widths.push_back(real'(60 + $urandom_range(period_ps() - 280)) / 1000.0);

    progress($sformatf("%0d alert pulses under a stream of one operation a cycle", widths.size()));
    traffic_special = 2;
    traffic_on = 1;
    clk_cycles(80);
    foreach (widths[i]) begin
      realtime delay;
      if (widths[i] < clk_period)
        delay = real'(50 + $urandom_range(period_ps() - $rtoi(widths[i] * 1000.0) - 100)) / 1000.0;
      else
        delay = real'($urandom_range(period_ps() - 10)) / 1000.0;
      alert_pulse(delay, widths[i], rise_cycle, fall_cycle);
      rises.push_back(rise_cycle);
      falls.push_back(fall_cycle);
      clk_cycles(90 + $urandom_range(30));
    end

    // A long alert with table writes inside it
    progress("long alert with table writes during it");
    index = loaded_segments[1] + 64 * 2;
    @(posedge clk);
    #0.2;
    set_alert(1'b1);
    rise_cycle = operations.cycle;
    rise_time = $realtime;
    ring_cycles(25);
    ring.expect_register(REGISTER_STATUS, 16'h0004, 16'h0004, "STATUS.droop_stalled in a stall");
    word = sfu_reference_pkg::generated_main[index] + (64'd1 << 43);
    ring.load_entry(TABLE_MAIN, index, word);
    ring.load_entry(TABLE_MAIN, index, sfu_reference_pkg::generated_main[index]);
    ring.load_entry(TABLE_MAIN, index, word);
    ring.drain();
    set_alert(1'b0);
    fall_cycle = operations.cycle;
    add_disturbance(rise_time - 1.0, $realtime + 20.0 * clk_period);
    widths.push_back($realtime - rise_time);
    progress($sformatf("alert held %0.1f ns", $realtime - rise_time));
    rises.push_back(rise_cycle);
    falls.push_back(fall_cycle);
    clk_cycles(200);
    traffic_on = 0;
    settle();

    foreach (rises[i]) begin
      bit short_pulse = widths[i] < clk_period;
      measure_stall(rises[i], falls[i], $sformatf("pulse %0d (%0.3f ns)", i, widths[i]), stop_edges,
                    stalled);
      if (stalled)
        stalls++;
      if (stop_edges > worst && stalled)
        worst = stop_edges;
      if (stalled && short_pulse && stop_edges > worst_short)
        worst_short = stop_edges;
      if (stalled && !short_pulse && stop_edges > worst_long)
        worst_long = stop_edges;
      if (short_pulse)
        short_count++;
    end
    progress($sformatf("alert to stall, %0d pulses shorter than one clk period: at most %0d edges",
                       short_count, worst_short));
    progress($sformatf("alert to stall, %0d alerts of one clk period or longer: at most %0d edges",
                       rises.size() - short_count, worst_long));
    ring.read_register(REGISTER_DROOP_COUNT, count_after, status);
    check(count_after - count_before == 16'(rises.size()) && stalls == rises.size(),
          $sformatf("DROOP_COUNT moved by %0d for %0d pulses and %0d stalls",
                    count_after - count_before, rises.size(), stalls));
    $display("FIGURE droop_stall_cycles %0d", worst);

    // Alert with the queue empty: no credit may be lost
    progress("alert with the queue empty");
    alert_pulse(0.1, 40.0, rise_cycle, fall_cycle);
    clk_cycles(20);
    ring_cycles(24);
    check_idle("after an alert with the queue empty");
    progress("alert with one operation arriving during the stall");
    fork
      alert_pulse(0.1, 30.0, rise_cycle, fall_cycle);
      begin
        clk_cycles(12);
        send_random();
      end
    join
    settle();
    check_idle("after an alert with one operation");

    // With the stall turned off, the alert changes no latency
    progress("alert with CONTROL.droop_stall_enable low");
    ring.write_register(REGISTER_CONTROL, 16'h0000, 0, status);
    ring_cycles(4);
    traffic_on = 1;
    clk_cycles(40);
    @(posedge clk);
    #0.1;
    set_alert(1'b1);
    #50.0;
    set_alert(1'b0);
    clk_cycles(40);
    traffic_on = 0;
    settle();
    ring.write_register(REGISTER_CONTROL, 16'h0001, 0, status);

    // rst_n clears the capture, the stall and the count
    progress("alert pulses inside rst_n, ending 1 to 6 cycles before its end");
    for (int long_pulse = 0; long_pulse < 2; long_pulse++)
      for (int cycles_left = 1; cycles_left <= 6; cycles_left++)
        reset_with_alert(cycles_left, long_pulse);
    progress($sformatf("alert to stall, %0d alerts ending inside rst_n and caught: %s", reset_caught,
                       reset_caught > 0 ? $sformatf("at most %0d edges after rst_n ended",
                                                    reset_worst) : "none"));
  endtask

  // Alerts caught across the end of rst_n, and the latest edge of their stall after it
  int reset_caught = 0;
  int reset_worst = 0;

  // One alert pulse inside rst_n that falls in the cycle that ends a given number of edges
  // before rst_n is first sampled high, then an operation in every cycle after the reset
  // A pulse that falls at least two cycles before that edge must leave nothing behind. For a
  // later one the interface leaves the outcome open, so it may cause at most one count, and
  // its stall must agree with the count and end within the stall bound.
  task automatic reset_with_alert(int cycles_left, bit long_pulse);
    int ahead = long_pulse ? 3 : 0;
    bit cleared = cycles_left >= 3;
    int first_index;
    int reset_end;
    int gaps = 0;
    int first_gap = 0;
    int last_gap = 0;
    realtime fall_time;
    logic [15:0] count;
    logic [5:0] status;
    fork
      operations.apply_reset(RESET_CYCLES);
      begin
        wait (operations.reset_remaining > cycles_left + ahead);
        wait (operations.reset_remaining == cycles_left + ahead - 1);
        @(posedge clk);
        #(real'(50 + $urandom_range(250)) / 1000.0);
        set_alert(1'b1);
        if (long_pulse) begin
          repeat (ahead)
            @(posedge clk);
          #(real'(50 + $urandom_range(400)) / 1000.0);
        end
        else
          #(real'(60 + $urandom_range(250)) / 1000.0);
        set_alert(1'b0);
        fall_time = $realtime;
        if (!cleared)
          add_disturbance(fall_time - 1.0, fall_time + 30.0 * clk_period);
      end
      begin
        // Queue the stream ahead, to be sent from the first edge after the reset
        wait (operations.reset_remaining > 0);
        first_index = operations.issue_log.size();
        for (int i = 0; i < 12; i++)
          send_random(0);
      end
    join
    operations.drain();
    reset_end = operations.reset_end_cycle;
    check(operations.accept_log[first_index] == reset_end,
          $sformatf("alert %0d cycles before the end of rst_n: first operation not taken at once",
                    cycles_left));

    // An empty issue edge with an operation waiting is a stall
    for (int edge_cycle = reset_end + 2; edge_cycle < reset_end + 14; edge_cycle++)
      if (edge_waiting(edge_cycle) && !edge_issued(edge_cycle)) begin
        if (gaps == 0)
          first_gap = edge_cycle;
        gaps++;
        last_gap = edge_cycle;
      end
    ring_cycles(24);
    ring.read_register(REGISTER_DROOP_COUNT, count, status);
    if (gaps > 0) begin
      reset_caught++;
      if (first_gap - reset_end > reset_worst)
        reset_worst = first_gap - reset_end;
    end
    progress($sformatf("%s pulse falling %0d cycles before the end of rst_n: %0d stalled edges%s, %s",
                       long_pulse ? "long" : "short", cycles_left, gaps,
                       gaps > 0 ? $sformatf(" from edge %0d after it", first_gap - reset_end) : "",
                       $sformatf("DROOP_COUNT %0d", count)));
    if (cleared)
      check(gaps == 0 && count == 16'd0,
            $sformatf("alert %0d cycles before the end of rst_n left %0d stalled edges, %s",
                      cycles_left, gaps, $sformatf("DROOP_COUNT %0d", count)));
    else
      check(count <= 16'd1 && (gaps == 0 || count == 16'd1)
            && (gaps == 0 || last_gap <= reset_end + 1 + STALL_BOUND),
            $sformatf("alert %0d cycles before the end of rst_n left %0d stalled edges, %s",
                      cycles_left, gaps,
                      $sformatf("the last %0d after it, DROOP_COUNT %0d", last_gap - reset_end,
                                count)));
    ring.expect_register(REGISTER_STATUS, 16'h0004, 16'h0000,
                         "STATUS.droop_stalled after the alert");
  endtask

  function automatic int period_ps();
    return $rtoi(clk_period * 1000.0 + 0.5);
  endfunction

  // Credit exhaustion, queue overflow and the ERROR register
  task automatic test_queue();
    int segments [$];
    int returned;
    int partial;
    logic [5:0] status;
    watchdog_ns = 60000.0;
    power_up();
    segments.push_back($urandom_range(63));
    load_segments(segments);

    progress("alert held, 64 operations fill the queue");
    set_alert(1'b1);
    add_disturbance($realtime, $realtime + 1000.0);
    clk_cycles(10);
    returned = operations.credits_returned;
    partial = 1 + $urandom_range(QUEUE_CAPACITY - 2);
    for (int i = 0; i < partial; i++)
      send_random();
    clk_cycles(partial + 10);
    ring_cycles(24);
    ring.expect_register(REGISTER_STATUS, 16'h7F0F, {1'b0, 7'(partial), 8'h04},
                         $sformatf("STATUS with %0d operations held", partial));
    for (int i = partial; i < QUEUE_CAPACITY; i++)
      send_random();
    clk_cycles(QUEUE_CAPACITY + 40);
    check(operations.credits == 0 && operations.held.size() == QUEUE_CAPACITY
          && operations.credits_returned == returned,
          $sformatf("stalled queue: %0d credits left, %0d held, %0d credits returned",
                    operations.credits, operations.held.size(),
                    operations.credits_returned - returned));
    ring_cycles(24);
    ring.expect_register(REGISTER_STATUS, 16'h7F0F, 16'h4004, "STATUS with the queue full");

    progress("one operation beyond the credits");
    send_random(3, 1);
    clk_cycles(10);
    check(operations.dropped == 1, "operation beyond the credits not seen by the bench");
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0001, "ERROR after an overflow");

    progress("alert released");
    set_alert(1'b0);
    operations.drain();
    ring_cycles(24);
    check_idle("after the overflow");
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0001, "ERROR stays set");
    ring.write_register(REGISTER_ERROR, 16'h0000, 0, status);
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0001, "ERROR after writing 0");
    ring.write_register(REGISTER_ERROR, 16'h0001, 0, status);
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0000, "ERROR after writing 1");

    // rst_n clears ERROR
    progress("overflow, then rst_n");
    set_alert(1'b1);
    add_disturbance($realtime, $realtime + 1000.0);
    clk_cycles(10);
    for (int i = 0; i < QUEUE_CAPACITY; i++)
      send_random();
    send_random(3, 1);
    clk_cycles(QUEUE_CAPACITY + 20);
    check(operations.dropped == 2, "second overflow not seen by the bench");
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0001, "ERROR after the second overflow");
    operations.apply_reset(RESET_CYCLES);
    set_alert(1'b0);
    ring_cycles(24);
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0000, "ERROR after rst_n");
    check_idle("after rst_n");

    // Credits run out and come back under alerts that come and go
    progress("stream with alerts coming and going");
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      int rise_cycle;
      int fall_cycle;
      clk_cycles(20 + $urandom_range(40));
      alert_pulse(0.1, real'(20 + $urandom_range(80)), rise_cycle, fall_cycle);
    end
    traffic_on = 0;
    settle();
    check_idle("after the alerts");
  endtask

  // Operands on both sides of every segment and quarter boundary of loaded segments
  function automatic void boundary_operands(logic [1:0] func, int segment,
                                            ref logic [31:0] operands [$]);
    logic [22:0] start;
    logic [7:0] exponent;
    for (int quarter = 0; quarter < 4; quarter++)
      for (int side = 0; side < 2; side++) begin
        if (func == 2'd3) begin
          start = {segment[4:0], 18'd0} + 23'(quarter << 16);
          exponent = {7'($urandom_range(126, 1)), segment[5]};
        end
        else begin
          start = {segment[5:0], 17'd0} + 23'(quarter << 15);
          exponent = func == 2'd0 ? 8'd127 : 8'($urandom_range(254, 1));
        end
        if (side == 0)
          start = start - 23'd1;
        operands.push_back({func == 2'd2 ? 1'($urandom_range(1)) : 1'b0, exponent, start});
        operands.push_back({1'b0, func == 2'd0 ? 8'd127 : exponent, start});

        // Negative exp2 arguments reach the segment from the other side
        if (func == 2'd0)
          operands.push_back({1'b1, 8'd127, 23'(-start)});
      end
  endfunction

  // Special values, boundaries, range edges and masks
  task automatic test_special();
    int segments [$];
    logic [31:0] operands [$];
    logic [1023:0] data;
    logic [63:0] word;
    int infinite;
    int inner [$];
    watchdog_ns = 150000.0;
    power_up();
    for (int segment = 0; segment < 64; segment++)
      segments.push_back(segment);
    progress("loading the main table, and the offsets at every segment boundary");
    load_boundaries(inner);

    progress("special operands of every function");
    operands = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h0040_0000,
                 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001,
                 32'hFFBF_FFFF, 32'h3F80_0000, 32'hBF80_0000, 32'h4000_0000, 32'h4080_0000,
                 32'h3E80_0000, 32'h0080_0000, 32'h8080_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
                 32'h4300_0000, 32'hC300_0000, 32'h42FF_FFFF, 32'hC2FF_FFFF, 32'hC2FC_0000,
                 32'hC2FE_0000, 32'hC2FD_0000, 32'h42FE_0000, 32'h3380_0000, 32'h3400_0000,
                 32'hB380_0000, 32'h7E80_0000, 32'h7EC0_0000, 32'h7F00_0000, 32'hFE80_0000,
                 32'h0100_0000, 32'h3F7F_FFFF, 32'h3FFF_FFFF, 32'h4B00_0000, 32'hCB00_0000};
    for (int func = 0; func < 4; func++)
      send_list(2'(func), operands);
    operations.drain();

    progress("segment and quarter boundaries");
    for (int func = 0; func < 4; func++) begin
      operands.delete();
      foreach (segments[i])
        boundary_operands(2'(func), segments[i], operands);
      send_list(2'(func), operands);
    end
    operations.drain();

    progress("exp2 range edges, one step apart");
    operands.delete();
    for (int step = -6; step <= 6; step++) begin
      operands.push_back(32'h4300_0000 + step);
      operands.push_back(32'hC2FC_0000 + step);
      operands.push_back(32'hC2FE_0000 + step);
      operands.push_back(32'h3380_0000 + step);
      operands.push_back(32'h7E80_0000 + step);
      operands.push_back(32'hFE80_0000 + step);
    end
    send_list(2'd0, operands);
    send_list(2'd2, operands);
    operations.drain();

    sweep_log2_shifts();

    progress("lane masks");
    for (int lane = 0; lane < 32; lane++)
      send_random_masked(32'h1 << lane);
    for (int lane = 0; lane < 32; lane++)
      send_random_masked(~(32'h1 << lane));
    send_random_masked(32'h0000_0000);
    send_random_masked(32'h5555_5555);
    send_random_masked(32'hAAAA_AAAA);
    for (int i = 0; i < 40; i++)
      send_random_masked($urandom());
    operations.drain();

    progress("random operands in loaded segments");
    for (int i = 0; i < 200; i++)
      send_random(8);
    operations.drain();

    // The generated tables never carry exp2 past 2^128, so a raised entry forces the overflow
    progress("exp2 overflow after rounding, with a raised table entry");
    word = sfu_reference_pkg::generated_main[63] + (64'd1 << 53);
    ring.load_entry(TABLE_MAIN, 63, word);
    ring.drain();
    infinite = 0;
    for (int lane = 0; lane < 32; lane++) begin
      data[32*lane+:32] = 32'h42FF_FFFF - 32'(lane * 15);
      if (sfu_reference_pkg::datapath(2'd0, data[32*lane+:32], word,
                                      sfu_reference_pkg::generated_offset[{6'd63, 2'd3}])
          == 32'h7F80_0000)
        infinite++;
    end
    check(infinite > 0, "bench error: no lane reaches the exp2 overflow");
    operations.send(data, 2'd0, 32'hFFFF_FFFF, 8'(tag_counter++), 0);
    operations.drain();
    ring.load_entry(TABLE_MAIN, 63, sfu_reference_pkg::generated_main[63]);
    settle();
    check_idle("after the special values");
  endtask

  // Every normalization shift of a log2 sum, positive and negative, on every lane
  // The generated tables give no log2 sum below about 2^12 in magnitude and none at 2^42,
  // so three main entries are replaced and their quarters get a zero log2 offset. Two with a
  // unit slope give a sum of r just above 1.0 and of r - 2^17 just below it, and one with the
  // largest base and slope gives sums above 2^42 for the largest operands.
  task automatic sweep_log2_shifts();
    int segments [3];
    logic [63:0] words [3];
    logic [31:0] candidates [$];
    logic [31:0] pool [$];
    int pool_keys [$];
    int found [$];
    logic [31:0] operand;
    logic [1023:0] data;
    logic [7:0] main_index;
    logic [7:0] offset_index;
    logic [43:0] sum;
    int exponent_field;
    int position;
    int sides;
    int low;
    bit raised;

    segments = '{1 + $urandom_range(19), 21 + $urandom_range(19), 41 + $urandom_range(21)};
    words[0] = {36'd0, 28'd16384};
    words[1] = {36'h7_FFFE_0000, 28'd16384};
    words[2] = {36'h7_FFFF_FFFF, 28'h7FF_FFFF};
    progress($sformatf("log2 with unit slopes in segments %0d, %0d and %0d", segments[0],
                       segments[1], segments[2]));
    foreach (segments[i]) begin
      ring.load_entry(TABLE_MAIN, 64 + segments[i], words[i]);
      for (int quarter = 0; quarter < 4; quarter++)
        ring.load_entry(TABLE_OFFSET, 4 * segments[i] + quarter,
                        {32'd0, sfu_reference_pkg::generated_offset[4 * segments[i] + quarter]
                                & 32'hFFFF_00FF});
    end

    // Operands next to 1.0 need every quarter of the first and last segment
    for (int index = 0; index < 256; index++)
      if ((index < 4 || index >= 252) && !table_offset_known[index])
        ring.load_entry(TABLE_OFFSET, index, {32'd0, sfu_reference_pkg::generated_offset[index]});
    ring.drain();

    // Operands with the generated entries, near 1.0 and at every exponent
    for (int shift = 0; shift < 23; shift++)
      for (int i = 0; i < 4; i++) begin
        low = i == 0 ? 0 : int'($urandom_range((1 << shift) - 1));
        candidates.push_back(32'h3F80_0000 + (32'h1 << shift) + 32'(low));
        candidates.push_back(32'h3F80_0000 - (32'h1 << shift) - 32'(low));
      end
    for (int biased = 1; biased < 255; biased++)
      for (int i = 0; i < 3; i++)
        candidates.push_back({1'b0, 8'(biased), 23'($urandom())});

    // Operands with the raised entries
    for (int shift = 0; shift < 17; shift++)
      for (int i = 0; i < 4; i++) begin
        low = (1 << shift) + int'($urandom_range((1 << shift) - 1));
        candidates.push_back({1'b0, 8'd127, 6'(segments[0]), 17'(low)});
        candidates.push_back({1'b0, 8'd126, 6'(segments[1]), 17'((1 << 17) - 1 - low)});
      end
    for (int i = 0; i < 8; i++)
      candidates.push_back({1'b0, 8'd254, 6'(segments[2]), 17'($urandom_range(131071, 1))});

    // Sort them by the sign and the leading-one position of the sum with the loaded words
    foreach (candidates[i]) begin
      operand = candidates[i];
      if (!operand_loaded(2'd1, operand)
          || !sfu_reference_pkg::table_indices(2'd1, operand, main_index, offset_index))
        continue;
      sum = sfu_reference_pkg::datapath_sum(2'd1, operand, table_main[main_index],
                                            table_offset[offset_index][31:0], exponent_field);
      position = sfu_reference_pkg::leading_position(sum);
      if (position >= 0) begin
        pool.push_back(operand);
        pool_keys.push_back(43 * int'(sum[43]) + position);
      end
    end
    for (int key = 0; key < 85; key++) begin
      found = pool_keys.find_index(item) with (item == key);
      check(found.size() > 0, $sformatf("bench error: no log2 operand with a %s sum at bit %0d",
                                        key < 43 ? "positive" : "negative", key % 43));
    end

    // Rotate the positions across the lanes, so that every lane takes every one
    progress("log2 sums at every leading-one position on every lane");
    for (int negative = 0; negative < 2; negative++) begin
      sides = negative ? 42 : 43;
      for (int step = 0; step < sides; step++) begin
        raised = 0;
        for (int lane = 0; lane < 32; lane++) begin
          position = (step + lane) % sides;
          found = pool_keys.find_index(item) with (item == 43 * negative + position);
          operand = 32'h3F80_0000;
          if (found.size() > 0)
            operand = pool[found[$urandom_range(found.size() - 1)]];
          data[32*lane+:32] = operand;
          if (operand[22:17] inside {segments})
            raised = 1;
        end
        operations.send(data, 2'd1, 32'hFFFF_FFFF, 8'(tag_counter++), !raised);
      end
    end
    operations.drain();

    // Restore the generated entries
    foreach (segments[i]) begin
      ring.load_entry(TABLE_MAIN, 64 + segments[i],
                      sfu_reference_pkg::generated_main[64 + segments[i]]);
      for (int quarter = 0; quarter < 4; quarter++)
        ring.load_entry(TABLE_OFFSET, 4 * segments[i] + quarter,
                        {32'd0, sfu_reference_pkg::generated_offset[4 * segments[i] + quarter]});
    end
    ring.drain();
  endtask

  // Load every main entry, the first and last quarter of every segment, and all quarters of a few
  task automatic load_boundaries(ref int inner [$]);
    pick_segments(8, inner);
    for (int index = 0; index < 256; index++)
      ring.load_entry(TABLE_MAIN, index, sfu_reference_pkg::generated_main[index]);
    for (int index = 0; index < 256; index++)
      if (index % 4 == 0 || index % 4 == 3 || index / 4 inside {inner})
        ring.load_entry(TABLE_OFFSET, index, {32'd0, sfu_reference_pkg::generated_offset[index]});
    ring.drain();
    for (int segment = 0; segment < 64; segment++)
      loaded_segments.push_back(segment);
  endtask

  task automatic send_random_masked(logic [31:0] mask);
    logic [1023:0] data;
    logic [1:0] func = 2'($urandom_range(3));
    for (int lane = 0; lane < 32; lane++)
      data[32*lane+:32] = random_operand(func, 5);
    operations.send(data, func, mask, 8'(tag_counter++));
  endtask

  // Table writes in traffic, during an alert and around rst_n
  task automatic test_tables();
    int segments [$];
    int index;
    int ticket;
    logic [63:0] word;
    logic [5:0] status;
    logic [15:0] address;
    int start_cycle;
    int end_cycle;
    int gaps;
    watchdog_ns = 120000.0;
    power_up();
    segments.push_back($urandom_range(63));
    pick_segments(4, segments);
    load_segments(segments);

    progress("rewriting entries under traffic");
    traffic_on = 1;
    traffic_percent = 70;
    for (int i = 0; i < 16; i++) begin
      int segment = loaded_segments[$urandom_range(loaded_segments.size() - 1)];
      if (i % 2 == 0) begin
        index = $urandom_range(3) * 64 + segment;
        word = sfu_reference_pkg::generated_main[index];
        if (i % 4 == 0)
          word = word + (64'd1 << (36 + $urandom_range(4)));
        ring.load_entry(TABLE_MAIN, index, word);
      end
      else begin
        index = segment * 4 + $urandom_range(3);
        word = {32'd0, sfu_reference_pkg::generated_offset[index]};
        if (i % 4 == 1) begin
          int byte_index = $urandom_range(3);
          word[8 * byte_index +: 8] = word[8 * byte_index +: 8] ^ 8'h01;
        end
        ring.load_entry(TABLE_OFFSET, index, word);
      end
    end
    ring.drain();
    clk_cycles(100);

    // A reset of the ring's planned registers is not needed: every write above was accepted
    progress("24 table writes during a 200 ns alert");
    @(posedge clk);
    #0.1;
    set_alert(1'b1);
    add_disturbance($realtime - 1.0, $realtime + 250.0);
    for (int i = 0; i < 24; i++) begin
      int segment = loaded_segments[i % loaded_segments.size()];
      index = (i % 4) * 64 + segment;
      ring.load_entry(TABLE_MAIN, index, sfu_reference_pkg::generated_main[index]);
    end
    #200.0;
    set_alert(1'b0);
    ring.drain();
    clk_cycles(100);
    traffic_on = 0;
    settle();

    // Each table write takes exactly one issue slot from a full stream
    progress("one issue slot for each table write");
    traffic_percent = 100;
    traffic_on = 1;
    clk_cycles(40);
    start_cycle = operations.cycle;
    for (int i = 0; i < 6; i++) begin
      int segment = loaded_segments[i % loaded_segments.size()];
      index = $urandom_range(3) * 64 + segment;
      ring.load_entry(TABLE_MAIN, index, table_main[index]);
    end
    ring.drain();
    clk_cycles(60);
    end_cycle = operations.cycle;
    traffic_on = 0;
    operations.drain();
    gaps = 0;
    for (int edge_cycle = start_cycle; edge_cycle <= end_cycle; edge_cycle++)
      if (edge_waiting(edge_cycle) && !edge_issued(edge_cycle))
        gaps++;
    check(gaps == 6, $sformatf("6 table writes left %0d issue edges empty in a full stream", gaps));
    settle();

    progress("table writes while rst_n is low");
    traffic_percent = 70;
    traffic_on = 1;
    clk_cycles(50);
    fork
      operations.apply_reset(200);
      begin
        ring_cycles(6);
        ring.read_register(REGISTER_TABLE_ADDR, address, status);
        ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 3,
                         1 << STATUS_IN_RESET, ticket);
        ring.wait_ticket(ticket);
        ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0001, 1,
                         1 << STATUS_IN_RESET, ticket);
        ring.wait_ticket(ticket);
        ring.expect_register(REGISTER_TABLE_ADDR, 16'h01FF, address,
                             "TABLE_ADDR after a refused table write");
        ring.expect_register(REGISTER_STATUS, 16'h0001, 16'h0001, "STATUS.clk_in_reset");
        ring.expect_register(REGISTER_ID, 16'hFFFF, ID_VALUE, "ID during rst_n");
      end
    join
    ring.plan_unknown();

    progress("table writes across a rst_n of the minimum length");
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          clk_cycles($urandom_range(40));
          operations.apply_reset(RESET_CYCLES);
        end
        load_checked(TABLE_MAIN, $urandom_range(3) * 64 + loaded_segments[i % loaded_segments.size()],
                     i % 2 == 0);
      join
      clk_cycles(30);
    end
    traffic_on = 0;
    traffic_percent = 100;
    settle();

    progress("every loaded entry through results");
    for (int i = 0; i < 120; i++)
      send_random(0);
    settle();
    check_idle("after the table writes");
  endtask

  // Write one entry until it is accepted, a changed word with its base raised by 2^-20
  task automatic load_checked(int table_select, int index, bit changed);
    int ticket;
    logic [63:0] word = table_select == TABLE_MAIN ? sfu_reference_pkg::generated_main[index]
                                                   : {32'd0, sfu_reference_pkg::generated_offset[index]};
    if (changed && table_select == TABLE_MAIN)
      word = word + (64'd1 << 43);
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring.post_write(REGISTER_TABLE_ADDR, {7'd0, table_select[0], index[7:0]});
      for (int i = 0; i < 4; i++)
        ring.post_write(REGISTER_TABLE_DATA0 + 8'(i), word[16*i+:16]);
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 3, -1, ticket);
      ring.wait_ticket(ticket);
      if (ring.tickets[ticket].response_header[10:8] == 3'd0)
        break;
      check(ring.tickets[ticket].response_header[10:8] == 3'b010
            || ring.tickets[ticket].response_header[10:8] == 3'b001,
            $sformatf("table write refused with status %0h", ring.tickets[ticket].response_header[13:8]));
      ring_cycles(10);
    end
    ring.drain();
    ring.plan_unknown();
  endtask

  // rst_n in each cycle of a table-write transfer
  task automatic test_reset_write();
    int segments [$];
    int index;
    int ticket;
    int last_offset = 80;
    logic [63:0] words [2];
    logic [31:0] operands [$];
    watchdog_ns = 200000.0;
    power_up();
    segments.push_back($urandom_range(63));
    load_segments(segments);
    index = 2 * 64 + segments[0];
    words[0] = sfu_reference_pkg::generated_main[index];
    words[1] = words[0] + (64'd1 << 43);

    progress($sformatf("rst_n at each of %0d cycles after a table write reaches the node",
                       last_offset + 1));
    for (int offset = -1; offset <= last_offset; offset++) begin
      logic [63:0] word = words[(offset + 2) % 2];

      // The two words differ in TABLE_DATA2 alone
      ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
      for (int i = 0; i < 4; i++)
        if (offset < 0 || i == 2)
          ring.post_write(REGISTER_TABLE_DATA0 + 8'(i), word[16*i+:16]);
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 3, 0, ticket);
      while (ring.tickets[ticket].request_time == 0)
        @(posedge clk);

      // The first pass has no reset, to show the write on its own
      clk_cycles(offset < 0 ? 100 : offset);
      operands.delete();
      for (int lane = 0; lane < 32; lane++)
        operands.push_back({1'($urandom_range(1)), 8'($urandom_range(200, 60)), segments[0][5:0],
                            17'($urandom())});
      if (offset < 0)
        send_operands(2'd2, operands);
      else
        fork
          operations.apply_reset(RESET_CYCLES);
          begin
            clk_cycles(3);
            send_operands(2'd2, operands);
          end
        join

      // A later operation tells a lost write from a late one
      clk_cycles(60);
      send_operands(2'd2, operands);
      operations.drain();
      ring.drain();
      ring_cycles(16);
      if (offset % 15 == 0)
        progress($sformatf("rst_n %0d cycles after the request", offset));
    end
    settle();
    check_idle("after the sweep");
  endtask

  // Resets alone, together, in mid-traffic and at random phases
  task automatic test_resets();
    int segments [$];
    logic [5:0] status;
    int rounds = 4;
    watchdog_ns = 150000.0;
    power_up();
    segments.push_back($urandom_range(63));
    pick_segments(2, segments);
    load_segments(segments);
    void'($value$plusargs("rounds=%d", rounds));

    progress("operations during rst_n are ignored");
    traffic_on = 1;
    ring_traffic_on = 1;
    for (int round = 0; round < rounds; round++) begin
      traffic_percent = 40 + $urandom_range(60);
      clk_cycles(30 + $urandom_range(200));
      progress($sformatf("round %0d: rst_n alone in mid-traffic", round));
      reset_clk_in_traffic();

      clk_cycles(30 + $urandom_range(100));
      progress($sformatf("round %0d: ring_rst_n alone in mid-packet", round));
      reset_ring_mid_packet();

      clk_cycles(30 + $urandom_range(100));
      progress($sformatf("round %0d: both resets", round));
      reset_both();
    end
    traffic_on = 0;
    ring_traffic_on = 0;
    settle();
    check_idle("after the resets");

    // A long rst_n, with the ring answering and refusing writes
    progress("long rst_n with ring accesses");
    fork
      operations.apply_reset(160);
      begin
        ring_cycles(8);
        ring.expect_register(REGISTER_STATUS, 16'h0001, 16'h0001, "STATUS.clk_in_reset");
        ring.expect_register(REGISTER_CONTROL, 16'hFFFF, 16'h0001, "CONTROL during rst_n");
        ring.write_register(REGISTER_ERROR, 16'h0001, 1 << STATUS_IN_RESET, status);
      end
    join
    ring_cycles(24);
    ring.expect_register(REGISTER_STATUS, 16'h0001, 16'h0000, "STATUS.clk_in_reset after rst_n");
  endtask

  // rst_n alone while operations and ring packets flow
  task automatic reset_clk_in_traffic();
    traffic_on = 0;
    operations.flush_stimulus();
    fork
      operations.apply_reset(RESET_CYCLES);
      begin
        @(negedge clk);
        @(negedge clk);

        // Operations presented during the reset must vanish
        repeat (4)
          send_ignored();
        clk_cycles(RESET_CYCLES - 8);
        operations.flush_stimulus();
        send_random();
      end
    join
    traffic_on = 1;
  endtask

  task automatic send_ignored();
    send_random(3, 1);
  endtask

  // ring_rst_n alone, starting inside a packet, then a read and a write in the first packet after
  task automatic reset_ring_mid_packet();
    logic [15:0] flits [$];
    bit resets [$];
    int ticket;
    logic [15:0] value = 16'($urandom_range(31));
    ring_traffic_on = 0;
    while (ring.pending.size() > 0)
      @(posedge ring_clk);
    flits = '{{OPCODE_READ, 6'd3, 8'($urandom())}, 16'($urandom())};
    resets = '{0, 1};
    for (int i = 0; i < RING_RESET_CYCLES - 1; i++) begin
      flits.push_back(16'($urandom()));
      resets.push_back(1);
    end
    ring.send_flits(flits, resets, 0, ticket);
    ring.idle(1);
    ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
    ring.post_write(REGISTER_SENSOR_CONTROL, value);
    ring.post_read(REGISTER_SENSOR_CONTROL, 16'hFFFF, value);
    ring.post_read(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0000);
    ring.drain();
    ring.plan_reset();
    ring_traffic_on = 1;
  endtask

  // Both resets at their minimum lengths, at a random offset
  task automatic reset_both();
    int offset = $urandom_range(20);
    traffic_on = 0;
    ring_traffic_on = 0;
    fork
      begin
        clk_cycles(offset);
        operations.flush_stimulus();
        fork
          operations.apply_reset(RESET_CYCLES);
          begin
            clk_cycles(RESET_CYCLES - 4);
            send_random();
          end
        join
      end
      ring.apply_reset(RING_RESET_CYCLES);
    join
    ring.idle(1);
    ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
    ring.post_read(REGISTER_ID, 16'hFFFF, ID_VALUE);
    ring.drain();
    traffic_on = 1;
    ring_traffic_on = 1;
  endtask

  // Register map, forwarding and framing
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] header;
    logic [5:0] status;
    logic [15:0] flits [$];
    bit resets [$];
    int ticket;
    int first;
    int second;
    logic [7:0] read_only [4] = '{REGISTER_ID, REGISTER_STATUS, REGISTER_SENSOR_DATA,
                                  REGISTER_DROOP_COUNT};
    logic [7:0] writable [7] = '{REGISTER_CONTROL, REGISTER_TABLE_ADDR, REGISTER_TABLE_DATA0,
                                 REGISTER_TABLE_DATA0 + 8'd1, REGISTER_TABLE_DATA0 + 8'd2,
                                 REGISTER_TABLE_DATA0 + 8'd3, REGISTER_SENSOR_CONTROL};
    logic [15:0] masks [7] = '{16'h0001, 16'h01FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h001F};
    watchdog_ns = 60000.0;
    power_up();

    progress("reset values");
    ring.expect_register(REGISTER_ID, 16'hFFFF, ID_VALUE, "ID");
    ring.expect_register(REGISTER_CONTROL, 16'hFFFF, 16'h0001, "CONTROL");
    ring.expect_register(REGISTER_STATUS, 16'hFFFF, 16'h0002, "STATUS");
    ring.expect_register(REGISTER_ERROR, 16'hFFFF, 16'h0000, "ERROR");
    ring.expect_register(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0000, "TABLE_ADDR");
    for (int i = 0; i < 4; i++)
      ring.expect_register(REGISTER_TABLE_DATA0 + 8'(i), 16'hFFFF, 16'h0000, "TABLE_DATA");
    ring.expect_register(REGISTER_TABLE_WRITE, 16'hFFFF, 16'h0000, "TABLE_WRITE");
    ring.expect_register(REGISTER_SENSOR_CONTROL, 16'hFFFF, 16'h0000, "SENSOR_CONTROL");
    ring.expect_register(REGISTER_SENSOR_DATA, 16'hF800, 16'h0000, "SENSOR_DATA");
    ring.expect_register(REGISTER_DROOP_COUNT, 16'hFFFF, 16'h0000, "DROOP_COUNT");

    progress("writes and reads of every writable register");
    for (int round = 0; round < 3; round++)
      foreach (writable[i]) begin
        value = round == 0 ? 16'hFFFF : 16'($urandom());
        if (writable[i] == REGISTER_CONTROL)
          value[0] = round != 1;
        ring.write_register(writable[i], value, 0, status);
        ring.expect_register(writable[i], 16'hFFFF, value & masks[i],
                             $sformatf("register %h", writable[i]));
      end

    progress("read-only and unmapped addresses");
    foreach (read_only[i]) begin
      ring.read_register(read_only[i], value, status);
      ring.write_register(read_only[i], ~value, 1 << STATUS_BAD_ADDRESS, status);
      if (read_only[i] == REGISTER_ID)
        ring.expect_register(REGISTER_ID, 16'hFFFF, ID_VALUE, "ID after a write");
    end
    for (int i = 0; i < 12; i++) begin
      logic [7:0] address = i < 4 ? 8'h0D + 8'(i) : 8'($urandom_range(255, 13));
      ring.read_register(address, value, status);
      check(value == 16'h0000 && status == 6'(1 << STATUS_BAD_ADDRESS),
            $sformatf("unmapped %h reads %h status %0h", address, value, status));
      ring.write_register(address, 16'($urandom()), 1 << STATUS_BAD_ADDRESS, status);
    end

    progress("forwarded requests and passing responses");
    for (int i = 0; i < 60; i++) begin
      header = $urandom();
      header[15] = i % 3 == 2;
      if (!header[15] && header[13:8] == 0)
        header[13:8] = 6'd1 + 6'($urandom_range(62));
      ring.send_packet(header, $urandom(), 1 + $urandom_range(1), -1, ticket);
    end
    ring.drain();
    ring.write_register(REGISTER_SENSOR_CONTROL, 16'h0005, 0, status);
    ring.write_register(REGISTER_CONTROL, 16'h0001, 0, status);
    ring.send_packet({OPCODE_WRITE, 6'd1, REGISTER_SENSOR_CONTROL}, 16'h001E, 1, -1, ticket);
    ring.send_packet({OPCODE_WRITE, 6'd2, REGISTER_CONTROL}, 16'h0000, 1, -1, ticket);
    ring.drain();
    ring.expect_register(REGISTER_SENSOR_CONTROL, 16'hFFFF, 16'h0005,
                         "SENSOR_CONTROL after a forwarded write");
    ring.expect_register(REGISTER_CONTROL, 16'hFFFF, 16'h0001, "CONTROL after a forwarded write");

    progress("requests beside responses and back to back");
    for (int i = 0; i < 10; i++) begin
      header = {OPCODE_READ_RESPONSE + 2'($urandom_range(1)), 14'($urandom())};
      ring.send_packet(header, $urandom(), 1, -1, ticket);
      ring.post_read(REGISTER_ID, 16'hFFFF, ID_VALUE);
      ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
      ring.send_packet({OPCODE_READ, 6'd5, 8'h02}, $urandom(), 1, -1, ticket);
    end
    ring.drain();

    progress("cut packets and extra flits");
    ring.write_register(REGISTER_SENSOR_CONTROL, 16'h0006, 0, status);
    flits = '{{OPCODE_WRITE, 6'd0, REGISTER_SENSOR_CONTROL}};
    resets.delete();
    ring.send_flits(flits, resets, 2, ticket);
    flits = '{{OPCODE_READ, 6'd4, 8'h33}};
    ring.send_flits(flits, resets, 1, ticket);
    flits = '{{OPCODE_READ, 6'd0, REGISTER_ID}, 16'h1234, 16'h5678};
    ring.send_flits(flits, resets, 1, ticket);
    flits = '{{OPCODE_WRITE, 6'd0, REGISTER_SENSOR_CONTROL}, 16'h0008, 16'h000A, 16'h000C};
    ring.send_flits(flits, resets, 1, ticket);
    flits = '{{OPCODE_WRITE, 6'd7, REGISTER_CONTROL}, 16'h0000, 16'hFFFF};
    ring.send_flits(flits, resets, 1, ticket);
    flits = '{{OPCODE_WRITE_RESPONSE, 6'd3, 8'h09}, 16'hBEEF, 16'hDEAD, 16'hF00D};
    ring.send_flits(flits, resets, 1, ticket);
    ring.drain();
    ring.expect_register(REGISTER_SENSOR_CONTROL, 16'hFFFF, 16'h0008,
                         "SENSOR_CONTROL after a cut write and a long one");

    progress("table address increment and a busy handshake");
    ring.write_register(REGISTER_TABLE_ADDR, 16'h01FF, 0, status);
    for (int i = 0; i < 4; i++)
      ring.write_register(REGISTER_TABLE_DATA0 + 8'(i),
                          i < 2 ? sfu_reference_pkg::generated_offset[255][16*i+:16] : 16'h0000, 0,
                          status);
    ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 1, 0, first);
    ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 1,
                     1 << STATUS_BUSY, second);
    ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_ERROR}, 16'h0001, 1, 1 << STATUS_BUSY, ticket);
    ring.drain();
    ring.expect_register(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0100, "TABLE_ADDR after one table write");
    ring_cycles(24);
    ring.expect_register(REGISTER_STATUS, 16'hFFFF, 16'h0002, "STATUS after the table write");

    progress("sensor enable, trim and readout");
    for (int i = 0; i < 3; i++) begin
      logic [3:0] trim = 4'($urandom());
      logic [9:0] code = 10'($urandom_range(1000, 20));
      sensor_stimulus_pkg::temperature_code = code;
      ring.write_register(REGISTER_SENSOR_CONTROL, {11'd0, trim, 1'b1}, 0, status);
      ring_cycles(16);
      ring.expect_register(REGISTER_SENSOR_DATA, 16'hFFFF, {5'd0, 1'b1, code + {{6{trim[3]}}, trim}},
                           "SENSOR_DATA with the sensor enabled");
      ring.write_register(REGISTER_SENSOR_CONTROL, 16'h0000, 0, status);
      ring_cycles(4);
      ring.expect_register(REGISTER_SENSOR_DATA, 16'hFFFF, 16'h0000, "SENSOR_DATA with the sensor off");
    end

    progress("random packets at full rate");
    ring.write_register(REGISTER_SENSOR_CONTROL, 16'h0000, 0, status);
    ring_traffic_on = 1;
    ring_cycles(300);
    ring_traffic_on = 0;
    ring.drain();
  endtask

  // ring_rst_n ending at each flit of a packet, and table writes across it
  task automatic test_ring_reset();
    int segments [$];
    logic [15:0] headers [5];
    logic [15:0] flits [$];
    bit resets [$];
    int ticket;
    int index;
    logic [15:0] value;
    logic [5:0] status;
    logic [63:0] word;
    watchdog_ns = 80000.0;
    power_up();
    segments = '{0};
    pick_segments(2, segments);
    load_segments(segments);
    traffic_on = 1;
    traffic_percent = 60;

    headers = '{{OPCODE_READ, 6'd2, REGISTER_CONTROL}, {OPCODE_WRITE, 6'd1, REGISTER_SENSOR_CONTROL},
                {OPCODE_WRITE, 6'd0, REGISTER_SENSOR_CONTROL}, {OPCODE_WRITE_RESPONSE, 6'd0, 8'h0A},
                {OPCODE_READ, 6'd0, REGISTER_ID}};
    progress("ring_rst_n ending at each flit of a packet");
    foreach (headers[kind])
      for (int position = 0; position < 4; position++) begin
        flits = '{headers[kind], 16'h001F, 16'h0015};
        resets = '{position > 0, position > 1, position > 2};
        if (position == 3) begin
          flits = '{headers[kind], 16'h001F};
          resets = '{1, 1};
        end
        ring.idle(RING_RESET_CYCLES - (position < flits.size() ? position : flits.size()), 1);
        ring.send_flits(flits, resets, 0, ticket);
        ring.idle(1);
        ring.post_read(REGISTER_SENSOR_CONTROL, 16'hFFFF, 16'h0000);
        ring.post_read(REGISTER_CONTROL, 16'hFFFF, 16'h0001);
        value = 16'($urandom_range(31));
        ring.post_write(REGISTER_SENSOR_CONTROL, value);
        ring.post_read(REGISTER_SENSOR_CONTROL, 16'hFFFF, value);
        ring.post_read(REGISTER_TABLE_ADDR, 16'hFFFF, 16'h0000);
        ring.drain();
      end
    ring.plan_reset();

    progress("ring_rst_n after an accepted table write");
    for (int delay = 3; delay < 9; delay++) begin
      index = $urandom_range(3) * 64 + loaded_segments[1];
      word = sfu_reference_pkg::generated_main[index] + (64'(delay % 2) << 43);
      ring.load_entry(TABLE_MAIN, index, word);
      ring.wait_sent();
      ring_cycles(delay - 3);
      ring.apply_reset(RING_RESET_CYCLES);
      ring.idle(1);
      ring.drain();
      ring_cycles(20);
    end

    progress("ring_rst_n at each slot of a table write and its response");
    for (int start = 0; start < 7; start++) begin
      index = $urandom_range(3) * 64 + loaded_segments[1];
      word = sfu_reference_pkg::generated_main[index] + (64'(start % 2) << 43);
      ring.post_write(REGISTER_TABLE_ADDR, {7'd0, 1'b0, 8'(index)});
      for (int i = 0; i < 4; i++)
        ring.post_write(REGISTER_TABLE_DATA0 + 8'(i), word[16*i+:16]);
      flits = '{{OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000};
      resets = '{start == 0, start <= 1};
      ring.send_flits(flits, resets, 0, ticket);
      if (start >= 2)
        ring.idle(start - 2);
      ring.idle(start >= 2 ? RING_RESET_CYCLES : RING_RESET_CYCLES - 2 + start, 1);
      ring.idle(1);
      ring.drain();
      ring.plan_reset();

      // Write the entry again so that later operations know its word
      ring_cycles(20);
      ring.load_entry(TABLE_MAIN, index, sfu_reference_pkg::generated_main[index]);
      ring.drain();
    end

    // The table registers are cleared, so these writes put a zero word into main entry 0
    progress("table write in the first packet after ring_rst_n");
    traffic_on = 0;
    operations.drain();
    for (int delay = 0; delay < 6; delay++) begin
      index = $urandom_range(3) * 64 + loaded_segments[2];
      ring.load_entry(TABLE_MAIN, index, sfu_reference_pkg::generated_main[index] + (64'd1 << 43));
      ring_cycles(delay);
      ring.apply_reset(RING_RESET_CYCLES);
      ring.idle(1);
      ring.send_packet({OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}, 16'h0000, 3, -1, ticket);
      ring.wait_ticket(ticket);
      check(ring.tickets[ticket].response_header[10:8] == 3'b000
            || ring.tickets[ticket].response_header[10:8] == 3'b001,
            $sformatf("table write after ring_rst_n answered with status %0h",
                      ring.tickets[ticket].response_header[13:8]));
      ring.drain();
      ring_cycles(20);
    end
    ring.plan_unknown();
    ring.load_entry(TABLE_MAIN, 0, sfu_reference_pkg::generated_main[0]);
    settle();

    progress("every loaded entry through results");
    for (int i = 0; i < 60; i++)
      send_random(0);
    settle();
    check_idle("after the ring resets");
  endtask
