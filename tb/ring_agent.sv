// Ring master and monitor
module ring_agent
  import sfu_bench_pkg::*;
(
  input  logic ring_clk,
  output logic ring_rst_n,
  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit valid;
    logic [15:0] data;
    int ticket;
    bit reset;
  } slot_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int expect_status;
    bit expect_data_valid;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
    bit done;
    bit dropped;
    bit forwarded;
    bit complete;
    logic [15:0] response_header;
    logic [15:0] response_data;
    realtime request_time;
    realtime response_time;
  } ticket_t;

  // What the node must put out in a slot
  typedef enum {
    EXPECT_IDLE,
    EXPECT_EXACT,
    EXPECT_RESPONSE_HEADER,
    EXPECT_RESPONSE_DATA
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [15:0] data;
    int ticket;
    int position;
  } expect_t;

  slot_t pending [$];
  slot_t driven;
  ticket_t tickets [int];
  int next_ticket = 1;
  int cycle = 0;
  bit checking = 0;

  // Register shadow for table loading
  logic [15:0] shadow_table_addr;
  logic [15:0] shadow_table_data [4];

  // Planned register contents, ahead of the responses
  logic [15:0] planned_address;
  logic [15:0] planned_data [4];
  bit planned_address_known = 0;
  bit planned_data_known [4] = '{default: 0};

  // Node model state
  bit wait_idle = 1;
  bit last_idle = 0;
  int last_position = -1;
  slot_t stage_slot;
  int stage_position = -1;
  logic [15:0] stage_header;
  int stage_ticket = 0;
  expect_t expected_next = '{kind: EXPECT_IDLE, data: 16'd0, ticket: 0, position: -1};

  // Drive one slot per cycle, ring_rst_n with it
  initial
    ring_rst_n = 1'b0;

  always @(negedge ring_clk) begin
    slot_t slot;
    slot.valid = 0;
    slot.data = $urandom();
    slot.ticket = 0;
    slot.reset = 0;
    if (pending.size() > 0)
      slot = pending.pop_front();
    ring_rst_n <= !slot.reset;
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.data;
    driven <= slot;
  end

  // Claimed request's response, or the forwarded flit
  function automatic expect_t transform(int position, logic [15:0] header, logic [15:0] flit,
                                        int ticket);
    expect_t result;
    result.ticket = ticket;
    result.position = position;
    result.data = flit;
    result.kind = EXPECT_EXACT;
    if (header[15] == 1'b0 && header[13:8] == 6'd0) begin
      result.kind = position == 0 ? EXPECT_RESPONSE_HEADER : EXPECT_RESPONSE_DATA;
    end
    else if (header[15] == 1'b0 && position == 0) begin
      result.data = {header[15:14], header[13:8] - 6'd1, header[7:0]};
    end
    return result;
  endfunction

  // Finish a ticket whose packet the node dropped
  // A table write that arrived whole but lost its response to ring_rst_n may or may not be
  // made, so the table keeps both words as candidates until the entry is written again.
  function automatic void drop_ticket(int ticket);
    logic [63:0] word;
    if (ticket == 0 || !tickets.exists(ticket))
      return;
    if (tickets[ticket].done)
      return;
    tickets[ticket].done = 1;
    tickets[ticket].dropped = 1;
    tickets[ticket].response_time = $realtime;
    if (tickets[ticket].complete
        && tickets[ticket].header == {OPCODE_WRITE, 6'd0, REGISTER_TABLE_WRITE}) begin
      word = {shadow_table_data[3], shadow_table_data[2], shadow_table_data[1], shadow_table_data[0]};
      record_table_write(shadow_table_addr[8], shadow_table_addr[7:0], word,
                         tickets[ticket].request_time, NEVER);
    end
  endfunction

  // Follow a write that the node accepted
  function automatic void apply_write(int ticket);
    logic [7:0] address = tickets[ticket].header[7:0];
    logic [15:0] value = tickets[ticket].data;
    logic [63:0] word;
    int table_select;
    if (address == REGISTER_TABLE_ADDR)
      shadow_table_addr = value & 16'h01FF;
    else if (address >= REGISTER_TABLE_DATA0 && address < REGISTER_TABLE_WRITE)
      shadow_table_data[address - REGISTER_TABLE_DATA0] = value;
    else if (address == REGISTER_TABLE_WRITE) begin
      word = {shadow_table_data[3], shadow_table_data[2], shadow_table_data[1], shadow_table_data[0]};
      table_select = shadow_table_addr[8];
      record_table_write(table_select, shadow_table_addr[7:0], word, tickets[ticket].request_time,
                         tickets[ticket].response_time);
      add_disturbance(tickets[ticket].request_time, tickets[ticket].response_time + 200.0);
      shadow_table_addr[7:0] = shadow_table_addr[7:0] + 8'd1;
    end
  endfunction

  // Compare the node's output with the model
  function automatic void check_output(expect_t expected, bit valid, logic [15:0] data);
    int ticket = expected.ticket;
    logic [1:0] opcode;
    if (expected.kind inside {EXPECT_RESPONSE_HEADER, EXPECT_RESPONSE_DATA}
        && !tickets.exists(ticket)) begin
      fail($sformatf("ring: response %0b/%h to a request that the bench did not send", valid,
                     data));
      return;
    end
    case (expected.kind)
      EXPECT_IDLE:
        check(!valid, $sformatf("ring: flit %h in a slot that must be idle", data));
      EXPECT_EXACT: begin
        check(valid && data == expected.data,
              $sformatf("ring: slot %0b/%h, expected flit %h", valid, data, expected.data));
        if (tickets.exists(ticket)) begin
          if (expected.position == 0)
            tickets[ticket].response_header = data;
          else begin
            tickets[ticket].response_data = data;
            tickets[ticket].response_time = $realtime;
            tickets[ticket].forwarded = 1;
            tickets[ticket].done = 1;
          end
        end
      end
      EXPECT_RESPONSE_HEADER: begin
        opcode = tickets[ticket].header[15:14] | 2'b10;
        check(valid && data[15:14] == opcode && data[7:0] == tickets[ticket].header[7:0]
              && data[13:11] == 3'd0,
              $sformatf("ring: response header %0b/%h to request %h", valid, data,
                        tickets[ticket].header));
        tickets[ticket].response_header = data;
        if (tickets[ticket].expect_status >= 0)
          check(data[13:8] == tickets[ticket].expect_status[5:0],
                $sformatf("ring: status %0h to request %h/%h, expected %0h", data[13:8],
                          tickets[ticket].header, tickets[ticket].data,
                          tickets[ticket].expect_status));
      end
      EXPECT_RESPONSE_DATA: begin
        check(valid, $sformatf("ring: response data missing for request %h",
                               tickets[ticket].header));
        if (tickets[ticket].header[14])
          check(data == tickets[ticket].data,
                $sformatf("ring: write response data %h, written %h", data,
                          tickets[ticket].data));
        else if (tickets[ticket].expect_data_valid)
          check((data & tickets[ticket].expect_mask)
                == (tickets[ticket].expect_data & tickets[ticket].expect_mask),
                $sformatf("ring: read of %h gives %h, expected %h under mask %h",
                          tickets[ticket].header[7:0], data, tickets[ticket].expect_data,
                          tickets[ticket].expect_mask));
        tickets[ticket].response_data = data;
        tickets[ticket].response_time = $realtime;
        tickets[ticket].done = 1;
        if (tickets[ticket].header[14] && tickets[ticket].response_header[10:8] == 3'd0)
          apply_write(ticket);
      end
    endcase
  endfunction

  // Model the node one sample at a time
  always @(posedge ring_clk) begin
    bit valid_now;
    logic [15:0] data_now;
    slot_t slot_now;
    int position;
    expect_t next;
    valid_now = ring_in_valid;
    data_now = ring_in_data;
    slot_now = driven;
    cycle++;

    // Check the slot that the output register loaded at the last edge
    if (checking)
      check_output(expected_next, ring_out_valid, ring_out_data);

    next.kind = EXPECT_IDLE;
    next.ticket = 0;
    next.data = '0;
    next.position = -1;

    if (!ring_rst_n) begin
      drop_ticket(stage_ticket);
      drop_ticket(slot_now.ticket);
      wait_idle = 1;
      last_idle = 0;
      last_position = -1;
      stage_position = -1;
      stage_ticket = 0;
      shadow_table_addr = '0;
      shadow_table_data = '{default: '0};
      checking = 1;
      expected_next = next;
    end
    else begin
      // Output of the slot sampled at the last edge
      if (stage_position == 0) begin
        if (valid_now)
          next = transform(0, stage_header, stage_slot.data, stage_ticket);
        else
          drop_ticket(stage_ticket);
      end
      else if (stage_position == 1) begin
        next = transform(1, stage_header, stage_slot.data, stage_ticket);
      end
      expected_next = next;

      // Frame the slot sampled now
      if (!valid_now) begin
        position = -1;
        wait_idle = 0;
        last_idle = 1;
      end
      else begin
        if (wait_idle)
          position = -1;
        else if (last_idle)
          position = 0;
        else if (last_position >= 0)
          position = last_position + 1;
        else
          position = -1;
        last_idle = 0;
        if (position == -1)
          drop_ticket(slot_now.ticket);
      end
      last_position = position;

      if (position == 1 && tickets.exists(slot_now.ticket))
        tickets[slot_now.ticket].complete = 1;
      if (position == 0) begin
        stage_header = data_now;
        stage_ticket = slot_now.ticket;
        if (tickets.exists(slot_now.ticket))
          tickets[slot_now.ticket].request_time = $realtime;
      end
      else if (position != 1)
        stage_ticket = 0;
      stage_slot = slot_now;
      stage_position = position;
    end
  end

  // Queue a packet of two flits and the idle slots after it
  task automatic send_packet(logic [15:0] header, logic [15:0] data, int idle_after,
                             int expect_status, output int ticket);
    slot_t slot;
    ticket = next_ticket++;
    tickets[ticket] = '{header: header, data: data, expect_status: expect_status,
                        expect_data_valid: 0, expect_data: 0, expect_mask: 0, done: 0,
                        dropped: 0, forwarded: 0, complete: 0, response_header: 'x,
                        response_data: 'x,
                        request_time: 0, response_time: 0};
    slot.valid = 1;
    slot.ticket = ticket;
    slot.reset = 0;
    slot.data = header;
    pending.push_back(slot);
    slot.data = data;
    pending.push_back(slot);
    idle(idle_after < 1 ? 1 : idle_after);
  endtask

  // Queue raw slots, for malformed packets
  task automatic send_flits(logic [15:0] flits [$], bit resets [$], int idle_after,
                            output int ticket);
    slot_t slot;
    ticket = next_ticket++;
    tickets[ticket] = '{header: flits[0], data: flits.size() > 1 ? flits[1] : 16'd0,
                        expect_status: -1, expect_data_valid: 0, expect_data: 0, expect_mask: 0,
                        done: 0, dropped: 0, forwarded: 0, complete: 0,
                        response_header: 'x, response_data: 'x, request_time: 0,
                        response_time: 0};
    foreach (flits[i]) begin
      slot.valid = 1;
      slot.data = flits[i];
      slot.ticket = ticket;
      slot.reset = resets.size() > i ? resets[i] : 1'b0;
      pending.push_back(slot);
    end
    idle(idle_after);
  endtask

  task automatic idle(int count, bit reset = 0);
    slot_t slot;
    slot.valid = 0;
    slot.ticket = 0;
    slot.reset = reset;
    repeat (count) begin
      slot.data = $urandom();
      pending.push_back(slot);
    end
  endtask

  // Hold ring_rst_n low for exactly this many ring_clk edges, after the queued slots
  task automatic apply_reset(int edges);
    idle(edges, 1);
    wait_sent();
    plan_reset();
  endtask

  // Wait until every queued slot has been sampled
  task automatic wait_sent();
    while (pending.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Wait for a packet's outcome at the output
  task automatic wait_ticket(int ticket);
    int waited = 0;
    while (!tickets[ticket].done && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!tickets[ticket].done) begin
      fail($sformatf("ring: no outcome for request %h/%h", tickets[ticket].header,
                     tickets[ticket].data));
      tickets[ticket].done = 1;
      tickets[ticket].dropped = 1;
    end
  endtask

  // Wait until every queued slot has left and every packet has an outcome
  task automatic drain();
    bit busy = 1;
    int waited = 0;
    int limit = pending.size() + 400;
    while (busy && waited < limit) begin
      @(posedge ring_clk);
      waited++;
      busy = pending.size() > 0;
      foreach (tickets[i])
        if (!tickets[i].done)
          busy = 1;
    end
    if (busy) begin
      foreach (tickets[i])
        if (!tickets[i].done) begin
          fail($sformatf("ring: no outcome for packet %0d %h/%h", i, tickets[i].header,
                         tickets[i].data));
          tickets[i].done = 1;
          tickets[i].dropped = 1;
        end
    end
    repeat (RING_LATENCY + 1)
      @(posedge ring_clk);
    forget_done();
  endtask

  function automatic void forget_done();
    int keys [$];
    foreach (tickets[i])
      if (tickets[i].done)
        keys.push_back(i);
    foreach (keys[i])
      tickets.delete(keys[i]);
  endfunction

  // Blocking register accesses
  task automatic write_register(logic [7:0] address, logic [15:0] value, int expect_status,
                                output logic [5:0] status);
    int ticket;
    send_packet({OPCODE_WRITE, 6'd0, address}, value, 1, expect_status, ticket);
    wait_ticket(ticket);
    check(!tickets[ticket].dropped, $sformatf("ring: write of %h to %h got no response", value,
                                              address));
    status = tickets[ticket].response_header[13:8];
    tickets.delete(ticket);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value,
                               output logic [5:0] status);
    int ticket;
    send_packet({OPCODE_READ, 6'd0, address}, 16'h0000, 1, -1, ticket);
    wait_ticket(ticket);
    check(!tickets[ticket].dropped, $sformatf("ring: read of %h got no response", address));
    status = tickets[ticket].response_header[13:8];
    value = tickets[ticket].response_data;
    tickets.delete(ticket);
  endtask

  // Read a register and compare it with its expected value
  task automatic expect_register(logic [7:0] address, logic [15:0] mask, logic [15:0] expected,
                                 string what);
    logic [15:0] value;
    logic [5:0] status;
    read_register(address, value, status);
    check(status == 6'd0 && (value & mask) == (expected & mask),
          $sformatf("ring: %s reads %h status %0h, expected %h under mask %h", what, value, status,
                    expected, mask));
  endtask

  // Queue a read whose status and value are known
  task automatic post_read(logic [7:0] address, logic [15:0] mask, logic [15:0] value,
                           int expect_status = 0);
    int ticket;
    send_packet({OPCODE_READ, 6'd0, address}, 16'h0000, 1, expect_status, ticket);
    tickets[ticket].expect_data_valid = 1;
    tickets[ticket].expect_data = value;
    tickets[ticket].expect_mask = mask;
  endtask

  // Queue a write whose status must be clean
  task automatic post_write(logic [7:0] address, logic [15:0] value, int idle_after = 1);
    int ticket;
    send_packet({OPCODE_WRITE, 6'd0, address}, value, idle_after, 0, ticket);
  endtask

  // Queue the writes that load one table entry
  task automatic load_entry(int table_select, int index, logic [63:0] word);
    logic [15:0] address = {7'd0, table_select[0], index[7:0]};
    int words = table_select == TABLE_MAIN ? 4 : 2;
    int slots = 0;
    if (!planned_address_known || planned_address != address) begin
      post_write(REGISTER_TABLE_ADDR, address);
      slots += 3;
    end
    for (int i = 0; i < words; i++)
      if (!planned_data_known[i] || planned_data[i] != word[16*i+:16]) begin
        post_write(REGISTER_TABLE_DATA0 + 8'(i), word[16*i+:16]);
        planned_data[i] = word[16*i+:16];
        planned_data_known[i] = 1;
        slots += 3;
      end

    // Keep the spacing of four data writes between table writes, so the handshake is free
    if (slots < 12)
      idle(12 - slots);
    post_write(REGISTER_TABLE_WRITE, 16'h0000, 3);
    planned_address = {7'd0, table_select[0], 8'(index + 1)};
    planned_address_known = 1;
  endtask

  // Forget the planned contents after a refused write
  function automatic void plan_unknown();
    planned_address_known = 0;
    planned_data_known = '{default: 0};
  endfunction

  // Take the reset values after ring_rst_n
  function automatic void plan_reset();
    planned_address_known = 1;
    planned_address = '0;
    planned_data = '{default: '0};
    planned_data_known = '{default: 1};
  endfunction

endmodule
