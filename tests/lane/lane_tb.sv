// Lane unit test
module lane_tb;

  localparam int LATENCY = 8;
  localparam int MAX_VECTORS = 20000;
  localparam int MAX_SLOTS = 40000;

  localparam int SLOT_IDLE = 0;
  localparam int SLOT_OPERATION = 1;
  localparam int SLOT_WRITE = 2;

  localparam int CHECK_EQUAL = 0;
  localparam int CHECK_DIFFERENT = 1;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_enable;
  logic [1:0]  in_func;
  logic [31:0] in_operand;
  logic        in_table_write;
  logic        in_table_select;
  logic [7:0]  in_table_index;
  logic [63:0] in_table_data;
  logic        out_valid;
  logic [31:0] out_result;

  lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_enable       (in_enable),
    .in_func         (in_func),
    .in_operand      (in_operand),
    .in_table_write  (in_table_write),
    .in_table_select (in_table_select),
    .in_table_index  (in_table_index),
    .in_table_data   (in_table_data),
    .out_valid       (out_valid),
    .out_result      (out_result)
  );

  logic [63:0] main_table [0:255];
  logic [31:0] offset_table [0:255];
  logic [31:0] vectors [0:3*MAX_VECTORS-1];

  // Slot schedule
  int          slot_kind [0:MAX_SLOTS-1];
  logic        slot_enable [0:MAX_SLOTS-1];
  logic [1:0]  slot_func [0:MAX_SLOTS-1];
  logic [31:0] slot_operand [0:MAX_SLOTS-1];
  logic [31:0] slot_expected [0:MAX_SLOTS-1];
  int          slot_check [0:MAX_SLOTS-1];
  logic        slot_select [0:MAX_SLOTS-1];
  logic [7:0]  slot_index [0:MAX_SLOTS-1];
  logic [63:0] slot_data [0:MAX_SLOTS-1];
  int          slot_count;

  int passed;
  int failed;
  int vector_count;
  int masked_count;
  int write_count;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic void add_idle();
    slot_kind[slot_count] = SLOT_IDLE;
    slot_count++;
  endfunction

  function automatic void add_write(input logic select, input logic [7:0] index, input logic [63:0] data);
    slot_kind[slot_count] = SLOT_WRITE;
    slot_select[slot_count] = select;
    slot_index[slot_count] = index;
    slot_data[slot_count] = data;
    slot_count++;
    write_count++;
  endfunction

  function automatic void add_operation(input logic enable, input logic [1:0] func, input logic [31:0] operand,
                                        input logic [31:0] expected, input int check);
    slot_kind[slot_count] = SLOT_OPERATION;
    slot_enable[slot_count] = enable;
    slot_func[slot_count] = func;
    slot_operand[slot_count] = operand;
    slot_expected[slot_count] = enable ? expected : 32'h0000_0000;
    slot_check[slot_count] = check;
    slot_count++;
  endfunction

  function automatic void add_rewrite(input int index);
    if (index < 256) begin
      add_write(1'b0, 8'(index), main_table[index]);
    end
    else begin
      add_write(1'b1, 8'(index - 256), {32'd0, offset_table[index - 256]});
    end
  endfunction

  // Build the schedule
  function automatic void build_schedule(input int seed);
    int random_state;
    int vector;
    int draw;
    logic [31:0] probe_operand;
    logic [31:0] probe_result;
    logic [31:0] offset_operand;
    logic [31:0] offset_result;
    random_state = seed;
    slot_count = 0;

    // Load both tables, with main entry 0x85 and offset entry 0x16 wrong at first
    for (int index = 0; index < 256; index++) begin
      add_write(1'b0, 8'(index), (index == 8'h85) ? ~main_table[index] : main_table[index]);
    end
    for (int index = 0; index < 256; index++) begin
      add_write(1'b1, 8'(index), {32'd0, (index == 8'h16) ? ~offset_table[index] : offset_table[index]});
    end

    // Find vectors that read the wrong entries
    probe_operand = 32'h0;
    probe_result = 32'h0;
    offset_operand = 32'h0;
    offset_result = 32'h0;
    for (int index = 0; index < vector_count; index++) begin
      logic [1:0] func;
      logic [31:0] operand;
      func = vectors[3 * index][1:0];
      operand = vectors[3 * index + 1];
      if (func == 2'd2 && operand[30:23] == 8'd127 && operand[22:17] == 6'd5) begin
        probe_operand = operand;
        probe_result = vectors[3 * index + 2];
      end
      if (func == 2'd1 && operand[30:23] == 8'd127 && operand[22:15] == 8'h16) begin
        offset_operand = operand;
        offset_result = vectors[3 * index + 2];
      end
    end

    // An operation issued before a table write sees the old entry, the next one the new entry
    add_operation(1'b1, 2'd2, probe_operand, probe_result, CHECK_DIFFERENT);
    add_write(1'b0, 8'h85, main_table[8'h85]);
    add_operation(1'b1, 2'd2, probe_operand, probe_result, CHECK_EQUAL);
    add_operation(1'b1, 2'd1, offset_operand, offset_result, CHECK_DIFFERENT);
    add_write(1'b1, 8'h16, {32'd0, offset_table[8'h16]});
    add_write(1'b0, 8'h85, main_table[8'h85]);
    add_operation(1'b1, 2'd1, offset_operand, offset_result, CHECK_EQUAL);

    // Stream the vectors with masked lanes, idle slots and table rewrites between them
    vector = 0;
    while (vector < vector_count) begin
      random_state = random_state * 1103515245 + 12345;
      draw = (random_state >>> 16) & 32'h7fff;
      if (draw % 100 < 3) begin
        add_rewrite(draw % 512);
        add_rewrite((draw * 7) % 512);
      end
      else if (draw % 100 < 6) begin
        add_idle();
      end
      else begin
        logic enable;
        enable = (draw % 100) >= 14;
        if (!enable) begin
          masked_count++;
        end
        add_operation(enable, vectors[3 * vector][1:0], vectors[3 * vector + 1], vectors[3 * vector + 2], CHECK_EQUAL);
        vector++;
      end
    end
    for (int index = 0; index < LATENCY + 2; index++) begin
      add_idle();
    end
  endfunction

  // Drive slots and check results
  int cycle;

  initial begin
    string tables;
    string vector_file;
    if (!$value$plusargs("tables=%s", tables)) begin
      tables = "model/tables";
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/lane_vectors.hex";
    end
    for (int index = 0; index < 3 * MAX_VECTORS; index++) begin
      vectors[index] = 32'hffff_ffff;
    end
    $readmemh({tables, "/main.hex"}, main_table);
    $readmemh({tables, "/offset.hex"}, offset_table);
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[3 * vector_count] != 32'hffff_ffff) begin
      vector_count++;
    end
    $display("lane: %0d vectors from %s, tables from %s", vector_count, vector_file, tables);
    if (vector_count == 0) begin
      $display("lane: no vectors");
      $display("lane: FAIL");
      $finish;
    end

    passed = 0;
    failed = 0;
    masked_count = 0;
    write_count = 0;
    build_schedule(1);
    $display("lane: %0d slots, %0d table writes, %0d masked operations", slot_count, write_count, masked_count);

    // Hold reset with inputs idle
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_enable = 1'b0;
    in_func = 2'd0;
    in_operand = 32'd0;
    in_table_write = 1'b0;
    in_table_select = 1'b0;
    in_table_index = 8'd0;
    in_table_data = 64'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    while (cycle < slot_count + LATENCY) begin
      @(negedge clk);

      // Check the slot presented LATENCY cycles ago
      if (cycle >= LATENCY) begin
        int checked;
        logic expect_valid;
        checked = cycle - LATENCY;
        expect_valid = slot_kind[checked] == SLOT_OPERATION;
        if (out_valid !== expect_valid) begin
          failed++;
          $display("lane: slot %0d: out_valid %b, expected %b", checked, out_valid, expect_valid);
        end
        else if (expect_valid) begin
          logic match;
          match = out_result === slot_expected[checked];
          if (slot_check[checked] == CHECK_DIFFERENT) begin
            match = !match && !$isunknown(out_result);
          end
          if (match) begin
            passed++;
          end
          else begin
            failed++;
            if (failed <= 10) begin
              $display("lane: slot %0d: func %0d operand %h enable %b gave %h, expected %s%h", checked,
                       slot_func[checked], slot_operand[checked], slot_enable[checked], out_result,
                       (slot_check[checked] == CHECK_DIFFERENT) ? "other than " : "", slot_expected[checked]);
            end
          end
        end
      end

      // Present the next slot, away from the clock edge
      in_valid = 1'b0;
      in_table_write = 1'b0;
      if (cycle < slot_count) begin
        if (slot_kind[cycle] == SLOT_OPERATION) begin
          in_valid = 1'b1;
          in_enable = slot_enable[cycle];
          in_func = slot_func[cycle];
          in_operand = slot_operand[cycle];
        end
        else if (slot_kind[cycle] == SLOT_WRITE) begin
          in_table_write = 1'b1;
          in_table_select = slot_select[cycle];
          in_table_index = slot_index[cycle];
          in_table_data = slot_data[cycle];
        end
      end
      if (cycle % 2000 == 0) begin
        $display("lane: cycle %0d of %0d, %0d passed, %0d failed", cycle, slot_count, passed, failed);
      end
      cycle++;
    end

    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("lane: PASS");
    end
    else begin
      $display("lane: FAIL");
    end
    $finish;
  end

endmodule
