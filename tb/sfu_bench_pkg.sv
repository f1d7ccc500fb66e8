// Testbench constants, shared state and checks
package sfu_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;


  // Ring opcodes
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OPCODE_WRITE_RESPONSE = 2'd3;

  // Ring registers
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_ERROR = 8'h03;
  localparam logic [7:0] REGISTER_TABLE_ADDR = 8'h04;
  localparam logic [7:0] REGISTER_TABLE_DATA0 = 8'h05;
  localparam logic [7:0] REGISTER_TABLE_WRITE = 8'h09;
  localparam logic [7:0] REGISTER_SENSOR_CONTROL = 8'h0A;
  localparam logic [7:0] REGISTER_SENSOR_DATA = 8'h0B;
  localparam logic [7:0] REGISTER_DROOP_COUNT = 8'h0C;
  localparam logic [15:0] ID_VALUE = 16'h5F01;

  // Response status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_BAD_ADDRESS = 2;

  // STATUS register fields
  localparam int STATUS_CLK_IN_RESET = 0;
  localparam int STATUS_QUEUE_EMPTY = 1;
  localparam int STATUS_DROOP_STALLED = 2;
  localparam int STATUS_TABLE_WRITE_PENDING = 3;

  // Fixed figures of the interface
  localparam int LATENCY_EMPTY = 16;
  localparam int ISSUE_TO_RESULT = 13;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int QUEUE_CAPACITY = 64;
  localparam int STALL_BOUND = 5;

  // Ring samples from a flit at the node's input to the same slot at its output
  localparam int RING_LATENCY = 2;

  // Tables
  localparam int TABLE_MAIN = 0;
  localparam int TABLE_OFFSET = 1;

  // One table write seen by the ring, for the old and new entry bounds
  typedef struct {
    int table_select;
    int index;
    logic [63:0] old_word;
    logic [63:0] new_word;
    bit old_known;
    bit seen_new;
    realtime request_time;
    realtime response_time;
  } table_write_t;

  // Shared state
  int errors = 0;
  int checks = 0;
  string run_name = "";
  logic [63:0] table_main [256];
  logic [63:0] table_offset [256];
  bit table_main_known [256] = '{default: 0};
  bit table_offset_known [256] = '{default: 0};
  table_write_t table_writes [$];

  // Times when issue may be held up by something other than the queue
  realtime disturbance_start [$];
  realtime disturbance_end [$];

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] CHECK FAILED %s", $realtime, message);
  endfunction

  // Count a check and report it when it fails
  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Record a window in which issue can be delayed
  function automatic void add_disturbance(realtime start_time, realtime end_time);
    disturbance_start.push_back(start_time);
    disturbance_end.push_back(end_time);
  endfunction

  function automatic bit disturbed(realtime from_time, realtime to_time);
    foreach (disturbance_start[i])
      if (disturbance_start[i] <= to_time && disturbance_end[i] >= from_time)
        return 1;
    return 0;
  endfunction

  // Record a table write at its request time
  // A write whose response was lost gets no response time.
  localparam realtime NEVER = 1.0e12;

  function automatic void record_table_write(int table_select, int index, logic [63:0] word,
                                             realtime request_time, realtime response_time);
    table_write_t entry;
    entry.table_select = table_select;
    entry.index = index;
    entry.new_word = word;
    entry.seen_new = 0;
    entry.request_time = request_time;
    entry.response_time = response_time;
    if (table_select == TABLE_MAIN) begin
      entry.old_word = table_main[index];
      entry.old_known = table_main_known[index];
      table_main[index] = word;
      table_main_known[index] = 1;
    end
    else begin
      entry.old_word = table_offset[index];
      entry.old_known = table_offset_known[index];
      table_offset[index] = {32'd0, word[31:0]};
      table_offset_known[index] = 1;
    end
    table_writes.push_back(entry);
  endfunction

  // Find the entry values that an operation may have used, oldest first
  // An operation whose result left before a write's request reached the node used the
  // old word, one accepted after the response left used the new one, and one in between
  // may have used either. Each candidate after the first comes with its write's index.
  // Nothing is returned while the entry's value is unknown.
  function automatic void table_candidates(int table_select, int index, realtime accept_time,
                                           realtime result_time, ref logic [63:0] words [$],
                                           ref int writes [$]);
    bit known = 0;
    words.delete();
    writes.delete();
    foreach (table_writes[i]) begin
      if (table_writes[i].table_select != table_select || table_writes[i].index != index)
        continue;
      if (result_time < table_writes[i].request_time)
        break;
      if (accept_time > table_writes[i].response_time) begin
        known = 1;
        words.delete();
        writes.delete();
        words.push_back(table_writes[i].new_word);
        writes.push_back(-1);
      end
      else if (known) begin
        words.push_back(table_writes[i].new_word);
        writes.push_back(i);
      end
    end
  endfunction

  // Convert FP32 to real, with denormals read as zero
  function automatic real fp32_to_real(logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'd0)
      return bits[31] ? -0.0 : 0.0;
    magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * $pow(2.0, real'(int'(bits[30:23]) - 127));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 0;
  endfunction

  function automatic bit fp32_is_infinity(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] == 0;
  endfunction

  function automatic bit fp32_is_zero(logic [31:0] bits);
    return bits[30:23] == 8'd0;
  endfunction

  function automatic string function_name(logic [1:0] code);
    case (code)
      2'd0: return "exp2";
      2'd1: return "log2";
      2'd2: return "reciprocal";
      default: return "rsqrt";
    endcase
  endfunction

  // Summarize the run on its last line
  function automatic void finish_report();
    $display("checks %0d, failed %0d", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

endpackage
