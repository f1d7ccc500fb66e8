// Control outputs after reset, in four states
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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

  int errors;
  int credits_seen;
  int results_seen;
  int responses_seen;
  bit checking;
  bit bad_input;

  // Clocks at their functional periods, the ring clock at an odd phase
  always #0.3545 clk = ~clk;

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Control outputs must be known at every edge once both resets have acted
  always @(posedge clk)
    if (checking) begin
      if ($isunknown(credit_return) || $isunknown(res_valid) || $isunknown(scan_out)) begin
        errors++;
        if (errors < 10)
          $display("[%0.3f ns] unknown control output: credit_return %b res_valid %b scan_out %h",
                   $realtime, credit_return, res_valid, scan_out);
      end
      if (credit_return === 1'b1)
        credits_seen++;
      if (res_valid === 1'b1) begin
        results_seen++;
        if ($isunknown(res_mask) || $isunknown(res_tag) || res_data !== '0) begin
          errors++;
          $display("[%0.3f ns] result of a fully masked operation: mask %h tag %h data[31:0] %h",
                   $realtime, res_mask, res_tag, res_data[31:0]);
        end
      end
    end

  always @(posedge ring_clk)
    if (checking) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        errors++;
        if (errors < 10)
          $display("[%0.3f ns] unknown ring output: valid %b data %h", $realtime, ring_out_valid,
                   ring_out_data);
      end
      if (ring_out_valid === 1'b1)
        responses_seen++;
    end

  initial begin
    bad_input = $test$plusargs("bad_input");
    op_valid = 1'b0;
    op_data = 'x;
    op_func = 'x;
    op_mask = 'x;
    op_tag = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // Hold both resets from an unknown start, each at its minimum length
    $display("xprop: resets from an unknown state");
    repeat (2)
      @(negedge clk);
    fork
      begin
        repeat (32)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;

    $display("xprop: idle for 100 cycles with unknown data inputs");
    repeat (100)
      @(negedge clk);

    // One fully masked operation with unknown operands
    $display("xprop: one masked operation with unknown operands");
    op_valid = bad_input ? 1'bx : 1'b1;
    op_func = 2'd2;
    op_mask = '0;
    op_tag = 8'h5A;
    @(negedge clk);
    op_valid = 1'b0;
    op_func = 'x;
    op_mask = 'x;
    op_tag = 'x;

    // One read of the identification register
    $display("xprop: one ring read");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (60)
      @(negedge clk);

    if (credits_seen != 1 || results_seen != 1 || responses_seen != 2) begin
      errors++;
      $display("xprop: %0d credits, %0d results and %0d response flits, expected 1, 1 and 2",
               credits_seen, results_seen, responses_seen);
    end
    if (errors == 0)
      $display("XPROP PASS");
    else begin
      $display("XPROP FAIL with %0d errors", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
