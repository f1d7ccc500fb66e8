// Julgoldite-SFU testbench
module sfu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sfu_bench_pkg::*;

  localparam int PASSES = (8 + sfu_pkg::LANES - 1) / sfu_pkg::LANES;

  // Clocks and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic op_valid;
  logic [1023:0] op_data;
  logic [1:0] op_func;
  logic [31:0] op_mask;
  logic [7:0] op_tag;
  logic credit_return;
  logic res_valid;
  logic [1023:0] res_data;
  logic [31:0] res_mask;
  logic [7:0] res_tag;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  sfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_func(op_func),
    .op_mask(op_mask),
    .op_tag(op_tag),
    .credit_return(credit_return),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_mask(res_mask),
    .res_tag(res_tag),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  operation_agent operations (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_func(op_func),
    .op_mask(op_mask),
    .op_tag(op_tag),
    .credit_return(credit_return),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_mask(res_mask),
    .res_tag(res_tag)
  );

  ring_agent ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  realtime clk_period = 0.709;
  realtime ring_period = 4.0;
  string test = "workload";
  int seed = 1;
  int tag_counter = 0;
  int loaded_segments [$];

  // Report progress
  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test, message);
  endfunction

  // Start both clocks, the ring clock at a random phase
  // Both run at 100 MHz while shift_clocks is set, as in scan shift.
  bit shift_clocks = 0;
  localparam realtime SHIFT_HALF_PERIOD = 5.0;

  realtime clk_high;
  realtime clk_low;

  // Set the clk period, which takes effect at the next half period
  task automatic set_clk_period(realtime period_ns);
    int period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_period = period_ns;
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
  endtask

  task automatic run_clocks();
    realtime phase = real'($urandom_range(3999)) / 1000.0;
    set_clk_period(clk_period);
    fork
      forever begin
        #(shift_clocks ? SHIFT_HALF_PERIOD : clk_low) clk = 1'b1;
        #(shift_clocks ? SHIFT_HALF_PERIOD : clk_high) clk = 1'b0;
      end
      begin
        #(phase);
        forever #(shift_clocks ? SHIFT_HALF_PERIOD : ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // Droop alert of the sensor model
  task automatic set_alert(bit level);
    sensor_stimulus_pkg::droop_level = level;
  endtask

  // Operand generation
  function automatic logic [31:0] special_operand(logic [1:0] func);
    logic [31:0] operand;
    for (int attempt = 0; attempt < 50; attempt++) begin
      operand = special_candidate();
      if (operand_loaded(func, operand))
        return operand;
    end
    return 32'h7FC0_0000;
  endfunction

  function automatic logic [31:0] special_candidate();
    case ($urandom_range(11))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return {1'($urandom_range(1)), 8'd0, 23'($urandom_range(32'h7FFFFF, 1))};
      3: return 32'h7F80_0000;
      4: return 32'hFF80_0000;
      5: return {1'($urandom_range(1)), 8'hFF, 23'($urandom_range(32'h7FFFFF, 1))};
      6: return {1'b1, 8'($urandom_range(254, 1)), 23'($urandom())};
      7: return {1'b0, 8'($urandom_range(254, 134)), 23'($urandom())};
      8: return {1'b1, 8'($urandom_range(254, 134)), 23'($urandom())};
      9: return 32'h7FC0_0000;
      10: return {1'($urandom_range(1)), 8'd0, 23'd1};
      default: return {1'($urandom_range(1)), 8'hFF, 23'h400000};
    endcase
  endfunction

  function automatic bit operand_loaded(logic [1:0] func, logic [31:0] operand);
    logic [7:0] main_index;
    logic [7:0] offset_index;
    if (!sfu_reference_pkg::table_indices(func, operand, main_index, offset_index))
      return 1;
    return table_main_known[main_index] && table_offset_known[offset_index];
  endfunction

  // Draw an operand whose table entries are loaded, or a special one
  function automatic logic [31:0] random_operand(logic [1:0] func, int special_percent);
    logic [31:0] operand;
    int segment;
    if (int'($urandom_range(99)) < special_percent || loaded_segments.size() == 0)
      return special_operand(func);
    for (int attempt = 0; attempt < 400; attempt++) begin
      segment = loaded_segments[$urandom_range(loaded_segments.size() - 1)];
      operand = $urandom();
      case (func)
        2'd0: begin
          operand[30:23] = 8'($urandom_range(133, 110));
          if (attempt % 4 == 0)
            operand[30:23] = 8'd127;
          if (operand[30:23] == 8'd127)
            operand[22:17] = 6'(segment);
        end
        2'd1: begin
          operand[31] = 1'b0;
          operand[30:23] = 8'($urandom_range(254, 1));
          operand[22:17] = 6'(segment);
        end
        2'd2: begin
          operand[30:23] = 8'($urandom_range(254, 1));
          operand[22:17] = 6'(segment);
        end
        default: begin
          operand[31] = 1'b0;
          operand[30:23] = {7'($urandom_range(126, 1)), segment[5]};
          operand[22:18] = segment[4:0];
        end
      endcase
      if (operand_loaded(func, operand))
        return operand;
    end
    return special_operand(func);
  endfunction

  function automatic logic [31:0] random_mask();
    case ($urandom_range(19))
      0: return 32'h0000_0000;
      1: return 32'h1 << $urandom_range(31);
      2, 3, 4, 5: return $urandom();
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Queue a random operation
  task automatic send_random(int special_percent = 3, bit ignore_credit = 0);
    logic [1023:0] data;
    logic [1:0] func = 2'($urandom_range(3));
    for (int lane = 0; lane < 32; lane++)
      data[32*lane+:32] = random_operand(func, special_percent);
    operations.send(data, func, random_mask(), 8'(tag_counter++), 1, ignore_credit);
  endtask

  // Queue operations over a list of operands, 32 at a time
  task automatic send_list(logic [1:0] func, logic [31:0] operands [$]);
    logic [31:0] chunk [$];
    foreach (operands[i]) begin
      if (!operand_loaded(func, operands[i]))
        continue;
      chunk.push_back(operands[i]);
      if (chunk.size() == 32) begin
        send_operands(func, chunk);
        chunk.delete();
      end
    end
    if (chunk.size() > 0)
      send_operands(func, chunk);
  endtask

  // Queue an operation with one operand in every lane
  task automatic send_operands(logic [1:0] func, logic [31:0] operands [$],
                               logic [31:0] mask = 32'hFFFF_FFFF);
    logic [1023:0] data;
    for (int lane = 0; lane < 32; lane++)
      data[32*lane+:32] = operands[lane % operands.size()];
    operations.send(data, func, mask, 8'(tag_counter++));
  endtask

  // Load every function's entries of some segments and their quarter offsets
  task automatic load_segments(int segments [$]);
    segments.sort();
    for (int func = 0; func < 4; func++)
      foreach (segments[i])
        ring.load_entry(TABLE_MAIN, func * 64 + segments[i],
                        sfu_reference_pkg::generated_main[func * 64 + segments[i]]);
    foreach (segments[i])
      for (int quarter = 0; quarter < 4; quarter++)
        ring.load_entry(TABLE_OFFSET, segments[i] * 4 + quarter,
                        {32'd0, sfu_reference_pkg::generated_offset[segments[i] * 4 + quarter]});
    ring.drain();
    foreach (segments[i])
      loaded_segments.push_back(segments[i]);
  endtask

  // Pick distinct random segments
  function automatic void pick_segments(int count, ref int segments [$]);
    while (segments.size() < count) begin
      int segment = $urandom_range(63);
      bit present = 0;
      foreach (segments[i])
        if (segments[i] == segment)
          present = 1;
      if (!present)
        segments.push_back(segment);
    end
  endfunction

  // Both resets from power-up, with a random offset between them
  task automatic power_up();
    set_alert(1'b0);
    fork
      operations.apply_reset(RESET_CYCLES + $urandom_range(8));
      ring.apply_reset(RING_RESET_CYCLES + $urandom_range(2));
    join
    ring.idle(2);
    ring.wait_sent();

    // Let the status snapshot catch up with the cleared clk domain
    repeat (24)
      @(posedge ring_clk);
  endtask

  // Background traffic
  bit traffic_on = 0;
  int traffic_percent = 100;
  int traffic_special = 3;
  bit ring_traffic_on = 0;

  always @(posedge clk)
    if (traffic_on && operations.stimulus.size() < 2 && int'($urandom_range(99)) < traffic_percent)
      send_random(traffic_special);

  always @(posedge ring_clk)
    if (ring_traffic_on && ring.pending.size() < 2)
      random_packet();

  // One packet that needs no register state: passing traffic or a read of a fixed register
  task automatic random_packet();
    int ticket;
    logic [15:0] header = $urandom();
    case ($urandom_range(3))
      0: begin
        header[15] = 1'b0;
        if (header[13:8] == 0)
          header[13:8] = 6'd1;
        ring.send_packet(header, $urandom(), 1 + $urandom_range(2), -1, ticket);
      end
      1: begin
        header[15] = 1'b1;
        ring.send_packet(header, $urandom(), 1 + $urandom_range(2), -1, ticket);
      end
      default:
        ring.post_read(REGISTER_ID, 16'hFFFF, ID_VALUE);
    endcase
  endtask

  // Wait for a number of clk or ring_clk edges
  task automatic clk_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // Wait until the clk side has settled and the snapshot shows it
  task automatic settle();
    operations.drain();
    ring.drain();
    ring_cycles(24);
  endtask

  // Check that the unit holds nothing and every credit is back
  task automatic check_idle(string where);
    check(operations.credits == QUEUE_CAPACITY,
          $sformatf("%s: %0d credits held by the register file, expected %0d", where,
                    operations.credits, QUEUE_CAPACITY));
    ring.expect_register(REGISTER_STATUS, 16'h7F0F, 16'h0002, {where, ": STATUS"});
  endtask

  `include "sfu_tb_tests.svh"
  `include "sfu_tb_crossings.svh"

  // Watchdog
  realtime watchdog_ns = 400000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: %s still running after %0.0f ns", test, watchdog_ns));
    finish_report();
    $finish;
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    run_name = test;
    sfu_reference_pkg::read_tables();
    $display("%s: seed %0d, clk %0.3f ns, ring_clk %0.1f ns, %0d lanes a group", test, seed,
             clk_period, ring_period, sfu_pkg::LANES);
    run_clocks();
    case (test)
      "workload": test_workload();
      "droop": test_droop();
      "resets": test_resets();
      "reset_write": test_reset_write();
      "ring": test_ring();
      "special": test_special();
      "queue": test_queue();
      "tables": test_tables();
      "ring_reset": test_ring_reset();
      "crossings": test_crossings();
      "reset_faults": test_reset_faults();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_report();
    $finish;
  end

endmodule
