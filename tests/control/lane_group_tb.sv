// Lane group unit test

module lane_group_tb;
  import sfu_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_table_write = 1'b0;
  logic [1:0]          in_func = '0;
  logic [LANES-1:0]    in_mask = '0;
  logic [32*LANES-1:0] in_data = '0;
  logic                out_valid;
  logic [32*LANES-1:0] out_data;
  logic [7:0]          scan_out;
  int                  errors = 0;
  int                  cycle = 0;
  int                  sent_cycle [$];
  logic [32*LANES-1:0] expected [$];

  lane_group dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_table_write (in_table_write),
    .in_func        (in_func),
    .in_mask        (in_mask),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Note the edge that samples each slot
  always @(posedge clk) begin
    if (in_valid) sent_cycle.push_back(cycle);
  end

  // Check every result against the queue of expected words
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected result at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_data !== expected[0]) begin
          $display("FAIL result %h, expected %h", out_data, expected[0]);
          errors++;
        end
        if (cycle - sent_cycle[0] != GROUP_LATENCY) begin
          $display("FAIL latency %0d", cycle - sent_cycle[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(sent_cycle.pop_front());
      end
    end
  end

  // Drive the inputs at the falling edge, clear of the gated clocks
  task automatic send(input logic [1:0] func, input logic [LANES-1:0] mask, input logic [32*LANES-1:0] data, input logic [31:0] table_word);
    logic [32*LANES-1:0] result;
    in_valid <= 1'b1;
    in_func <= func;
    in_mask <= mask;
    in_data <= data;
    for (int lane = 0; lane < LANES; lane++)
      result[32*lane +: 32] = mask[lane] ? (data[32*lane +: 32] ^ {30'd0, func} ^ table_word) : 32'd0;
    expected.push_back(result);
    @(negedge clk);
    in_valid <= 1'b0;
  endtask

  task automatic write_table(input logic [31:0] word);
    in_table_write <= 1'b1;
    in_data <= '0;
    in_data[31:0] <= word;
    @(negedge clk);
    in_table_write <= 1'b0;
  endtask

  initial begin
    logic [31:0] table_word;
    logic [32*LANES-1:0] data;
    $display("lane_group: reset");
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    table_word = 32'h1234_5678;
    $display("lane_group: table write then operations");
    write_table(table_word);
    for (int n = 0; n < 40; n++) begin
      for (int word = 0; word < LANES; word++) data[32*word +: 32] = $urandom;
      send(2'($urandom), LANES'($urandom), data, table_word);
      if (n % 7 == 3) @(negedge clk);
    end
    $display("lane_group: sparse masks");
    for (int n = 0; n < 20; n++) begin
      for (int word = 0; word < LANES; word++) data[32*word +: 32] = $urandom;
      send(2'($urandom), LANES'(1 << (n % LANES)), data, table_word);
      repeat (n % 12) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d results missing", expected.size());
      errors++;
    end
    if (errors == 0) $display("TEST PASS lane_group");
    else $display("TEST FAIL lane_group (%0d errors)", errors);
    $finish;
  end
endmodule
