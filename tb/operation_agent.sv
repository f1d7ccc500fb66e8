// Register-file side of the operation interface
module operation_agent
  import sfu_bench_pkg::*;
(
  input  logic clk,
  output logic rst_n,
  output logic op_valid,
  output logic [1023:0] op_data,
  output logic [1:0] op_func,
  output logic [31:0] op_mask,
  output logic [7:0] op_tag,
  input  logic credit_return,
  input  logic res_valid,
  input  logic [1023:0] res_data,
  input  logic [31:0] res_mask,
  input  logic [7:0] res_tag
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASSES = (8 + sfu_pkg::LANES - 1) / sfu_pkg::LANES;

  // Sample edge of a result, counted from its last pass's issue edge
  localparam int ISSUE_TO_SAMPLE = ISSUE_TO_RESULT + 1;

  typedef struct {
    logic [1023:0] data;
    logic [1:0] func;
    logic [31:0] mask;
    logic [7:0] tag;
    bit ignore_credit;
    bit exact_check;
    int id;
    int accept_cycle;
    realtime accept_time;
    int credit_cycle;
  } operation_t;

  operation_t stimulus [$];
  operation_t held [$];
  operation_t in_flight [$];
  operation_t driven;
  bit driven_valid = 0;

  int cycle = 0;
  int credits = QUEUE_CAPACITY;
  bit checking = 0;
  bit reset_previous = 0;
  int reset_remaining = 0;
  int next_id = 1;

  // Figures for the runs
  int accepted = 0;
  int results = 0;
  int credits_returned = 0;
  int dropped = 0;
  int last_result_cycle = -1;
  int last_issue_cycle = -1000;
  int credit_to_result = -1;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int latency_empty = -1;
  int credit_starved = 0;
  int reset_end_cycle = 0;
  int issue_log [$];
  int accept_log [$];

  // Drive resets and operations half a cycle ahead of the sampling edge
  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
  end

  always @(negedge clk) begin
    operation_t operation;
    bit reset_now;
    bit send;
    reset_now = reset_remaining > 0;
    if (reset_now)
      reset_remaining--;
    rst_n <= !reset_now;
    send = 0;
    if (stimulus.size() > 0) begin
      send = stimulus[0].ignore_credit || (!reset_now && credits > 0);
      if (!reset_now && credits == 0 && !stimulus[0].ignore_credit)
        credit_starved++;
    end
    if (send) begin
      operation = stimulus.pop_front();
      op_valid <= 1'b1;
      op_data <= operation.data;
      op_func <= operation.func;
      op_mask <= operation.mask;
      op_tag <= operation.tag;
      driven <= operation;
      driven_valid <= 1'b1;
    end
    else begin
      op_valid <= 1'b0;
      driven_valid <= 1'b0;
    end
  end

  // Hold rst_n low for exactly this many clk edges
  task automatic apply_reset(int edges);
    @(posedge clk);
    reset_remaining = edges;
    wait (reset_remaining == 0);
    @(posedge clk);
  endtask

  // Queue an operation, sent when a credit allows
  task automatic send(logic [1023:0] data, logic [1:0] func, logic [31:0] mask, logic [7:0] tag,
                      bit exact_check = 1, bit ignore_credit = 0);
    operation_t operation;
    operation.data = data;
    operation.func = func;
    operation.mask = mask;
    operation.tag = tag;
    operation.exact_check = exact_check;
    operation.ignore_credit = ignore_credit;
    operation.id = next_id++;
    stimulus.push_back(operation);
  endtask

  // Wait until every queued operation has been sent and answered
  task automatic drain(int limit = 20000);
    int waited = 0;
    while ((stimulus.size() > 0 || in_flight.size() > 0 || held.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("operations: %0d queued, %0d without result after %0d cycles",
                                    stimulus.size(), in_flight.size(), limit));
    repeat (2)
      @(posedge clk);
  endtask

  // Forget queued stimulus and expectations
  function automatic void flush_stimulus();
    stimulus.delete();
  endfunction

  // Compare one result with the reference
  function automatic void check_result(operation_t operation, logic [1023:0] data,
                                       realtime result_time);
    for (int lane = 0; lane < 32; lane++) begin
      logic [31:0] operand = operation.data[32*lane+:32];
      logic [31:0] got = data[32*lane+:32];
      string why;
      if (!operation.mask[lane]) begin
        check(got == 32'h0000_0000,
              $sformatf("result tag %0d lane %0d masked gives %h, expected +0.0", operation.tag,
                        lane, got));
        continue;
      end
      why = sfu_reference_pkg::check_lane(operation.func, operand, got, operation.accept_time,
                                          result_time, operation.exact_check);
      check(why == "", $sformatf("result tag %0d lane %0d %s(%h) = %h: %s", operation.tag, lane,
                                 function_name(operation.func), operand, got, why));
    end
  endfunction

  // Sample credits, results and accepted operations
  always @(posedge clk) begin
    operation_t operation;
    int latency;
    int expected_issue;
    int issue;
    cycle++;

    if (reset_previous && checking) begin
      check(!res_valid, "res_valid high during rst_n");
      check(!credit_return, "credit_return high during rst_n");
    end
    else if (checking) begin
      // Credit for the oldest held operation
      if (credit_return) begin
        if (held.size() == 0)
          fail("credit_return with no operation held");
        else begin
          operation = held.pop_front();
          credits++;
          credits_returned++;
          foreach (in_flight[i])
            if (in_flight[i].id == operation.id)
              in_flight[i].credit_cycle = cycle;
        end
      end

      // Result of the oldest operation in flight
      if (res_valid) begin
        if (in_flight.size() == 0)
          fail($sformatf("result tag %0d with no operation in flight", res_tag));
        else begin
          operation = in_flight.pop_front();
          results++;
          check(res_tag == operation.tag && res_mask == operation.mask,
                $sformatf("result tag %0d mask %h, expected tag %0d mask %h", res_tag, res_mask,
                          operation.tag, operation.mask));
          check_result(operation, res_data, $realtime);

          // Latency against the issue model
          latency = cycle - operation.accept_cycle;
          issue = cycle - ISSUE_TO_SAMPLE;
          expected_issue = operation.accept_cycle + 2 + PASSES - 1;
          if (last_issue_cycle + PASSES > expected_issue)
            expected_issue = last_issue_cycle + PASSES;
          check(issue >= expected_issue,
                $sformatf("result tag %0d after %0d cycles, earlier than issue allows", res_tag,
                          latency));
          if (!disturbed(operation.accept_time - 20.0, $realtime))
            check(issue == expected_issue,
                  $sformatf("result tag %0d after %0d cycles, expected %0d", res_tag, latency,
                            expected_issue + ISSUE_TO_SAMPLE - operation.accept_cycle));
          if (expected_issue == operation.accept_cycle + 2 + PASSES - 1 && latency_empty < 0
              && !disturbed(operation.accept_time - 20.0, $realtime))
            latency_empty = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          last_issue_cycle = issue;
          last_result_cycle = cycle;
          issue_log.push_back(issue);
          accept_log.push_back(operation.accept_cycle);

          // Credit pulsed in the cycle after the last pass left, sampled one edge after issue
          credit_to_result = cycle - operation.credit_cycle;
          if (operation.credit_cycle <= 0)
            fail($sformatf("result tag %0d before its credit", res_tag));
          else
            check(credit_to_result == ISSUE_TO_SAMPLE - 1,
                  $sformatf("credit of tag %0d %0d cycles before its result, expected %0d",
                            res_tag, credit_to_result, ISSUE_TO_SAMPLE - 1));
        end
      end
    end

    // Operations sampled at this edge
    if (!rst_n) begin
      held.delete();
      in_flight.delete();
      credits = QUEUE_CAPACITY;
      last_issue_cycle = -1000;
      reset_previous = 1;
      checking = 1;
    end
    else begin
      if (reset_previous)
        reset_end_cycle = cycle;
      reset_previous = 0;
      if (op_valid && driven_valid && checking) begin
        operation = driven;
        operation.accept_cycle = cycle;
        operation.accept_time = $realtime;
        operation.credit_cycle = 0;
        if (held.size() >= QUEUE_CAPACITY)
          dropped++;
        else begin
          accepted++;
          credits--;
          held.push_back(operation);
          in_flight.push_back(operation);
        end
      end
    end
  end

endmodule
