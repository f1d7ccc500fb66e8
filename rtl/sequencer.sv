// Issue sequencer

module sequencer
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,

  // Port input register
  input  logic                  port_valid,

  // Near bank control at the queue edge, also taken by the far transport
  output logic                  write_enable,
  output logic [5:0]            write_address,
  output logic                  read_enable,
  output logic [5:0]            read_address,

  // Bypass register load, one copy per 64-bit slice, the fields and the transport
  output logic [7:0]            bypass_load,
  output logic                  field_bypass_load,
  output logic                  transport_bypass_load,

  // Issue register load, one copy per 64-bit slice of the near bank
  output logic [7:0]            issue_new,
  output logic [7:0]            issue_from_bypass,
  output logic [1:0]            issue_table_load,

  // Issue register load of the fields
  output logic                  field_issue_new,
  output logic                  field_issue_from_bypass,

  // Issue register load for the far transport
  output logic                  transport_issue_new,
  output logic                  transport_issue_from_bypass,
  output logic                  transport_issue_table_load,

  // Issue register state of the near groups, and its copy for the far transport
  output logic                  near_valid,
  output logic                  near_table_write,
  output logic [1:0][PASS_WIDTH-1:0] near_pass,
  output logic                  transport_valid,
  output logic                  transport_table_write,
  output logic [PASS_WIDTH-1:0] transport_pass,

  output logic                  credit_return,

  // Command handshake
  input  logic                  command_valid,
  input  logic                  command_kind,
  output logic                  command_done,
  output logic                  held_command_done,

  // Droop
  input  logic                  droop_alert_sync,
  input  logic                  droop_stall_enable,

  // Status
  output logic                  status_queue_empty,
  output logic                  status_droop_stalled,
  output logic                  status_table_write_pending,
  output logic [6:0]            status_queue_occupancy,
  output logic                  status_queue_overflow,
  output logic [15:0]           status_droop_count
);

  localparam logic [PASS_WIDTH-1:0] LAST_PASS = PASS_WIDTH'(PASSES - 1);

  // Slot that the issue register loads at the next edge
  logic                  slot_valid;
  logic                  slot_bypass;
  logic                  slot_table_write;
  logic [PASS_WIDTH-1:0] slot_pass;

  logic [6:0]            queue_count;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic                  bypass_valid;
  logic [6:0]            held_count;
  logic                  bypass_open;
  logic [7:0]            slice_bypass_open;
  logic                  field_bypass_open;
  logic                  transport_bypass_open;
  logic                  command_busy;
  logic                  queue_overflow;
  logic                  droop_previous;
  logic                  droop_rise;
  logic [15:0]           droop_count;
  logic [4:0]            table_track;
  logic [6:0]            reset_slots;

  logic                  stall;
  logic                  accept;
  logic                  overflow;
  logic                  bypass_enter;
  logic                  bypass_leaving;
  logic                  bypass_next;
  logic                  continuing;
  logic                  table_request;
  logic                  clear_request;
  logic                  take_table;
  logic                  can_issue;
  logic                  issue_bypass;
  logic                  issue_queue;
  logic                  last_pass;
  logic                  held_full_next;
  logic                  queue_empty_next;
  logic                  bypass_open_next;

  // Accept or drop the operation in the port register
  // A held count of 64 is bit 6 alone.
  assign accept = port_valid && !held_count[6];
  assign overflow = port_valid && held_count[6];

  // Place it in the bypass register when nothing older waits
  // bypass_open is registered ahead from the next state, so that each load
  // copy is one gate from port_valid.
  assign bypass_enter = port_valid && bypass_open;
  assign bypass_leaving = slot_valid && (slot_pass == '0) && slot_bypass;
  assign write_enable = accept && !bypass_open;
  assign write_address = write_pointer;
  assign bypass_next = bypass_enter || (bypass_valid && !bypass_leaving);

  for (genvar slice = 0; slice < 8; slice++) begin : gen_bypass_load
    assign bypass_load[slice] = port_valid && slice_bypass_open[slice];
  end

  assign field_bypass_load = port_valid && field_bypass_open;
  assign transport_bypass_load = port_valid && transport_bypass_open;

  // Choose the next slot
  // Passes of one operation stay together, so neither a table write nor a
  // stall can split a vector. The bypass register always holds the oldest
  // operation, because it is loaded only while the queue is empty.
  assign stall = droop_alert_sync && droop_stall_enable;
  assign continuing = slot_valid && (slot_pass != LAST_PASS);
  assign table_request = command_valid && !command_kind && !command_busy;
  assign clear_request = command_valid && command_kind && !command_busy;
  assign take_table = table_request && !continuing;
  assign can_issue = !continuing && !take_table && !stall;
  assign issue_bypass = can_issue && bypass_next;
  assign issue_queue = can_issue && !bypass_next && (queue_count != '0);

  // Read the head one edge ahead of the issue register
  assign read_enable = issue_queue;
  assign read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_bypass <= 1'b0;
      slot_table_write <= 1'b0;
      slot_pass <= '0;
    end else begin
      slot_valid <= continuing || issue_bypass || issue_queue;
      slot_bypass <= issue_bypass;
      slot_table_write <= take_table;
      slot_pass <= continuing ? slot_pass + 1'b1 : '0;
    end
  end

  // Load the issue register controls, one copy for each group of loads
  // Each copy is the slot's first pass, from the bypass or the queue, or its
  // table write, registered with the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_new <= '0;
      issue_from_bypass <= '0;
      issue_table_load <= '0;
      field_issue_new <= 1'b0;
      field_issue_from_bypass <= 1'b0;
      transport_issue_new <= 1'b0;
      transport_issue_from_bypass <= 1'b0;
      transport_issue_table_load <= 1'b0;
    end else begin
      issue_new <= {8{issue_bypass || issue_queue}};
      issue_from_bypass <= {8{issue_bypass}};
      issue_table_load <= {2{take_table}};
      field_issue_new <= issue_bypass || issue_queue;
      field_issue_from_bypass <= issue_bypass;
      transport_issue_new <= issue_bypass || issue_queue;
      transport_issue_from_bypass <= issue_bypass;
      transport_issue_table_load <= take_table;
    end
  end

  // Move the queue pointers
  // The sums are formed ahead and chosen by the late write and read enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      bypass_valid <= 1'b0;
    end else begin
      if (write_enable && !issue_queue) begin
        queue_count <= queue_count + 7'd1;
      end else if (!write_enable && issue_queue) begin
        queue_count <= queue_count - 7'd1;
      end
      if (write_enable) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (issue_queue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      bypass_valid <= bypass_next;
    end
  end

  // Open the bypass register for the next edge
  // It is open while fewer than 64 operations are held, the queue is empty
  // and the bypass register is free or its operation issues. The slot that
  // issues from the bypass register next is exactly issue_bypass. The full
  // and empty terms are decoded from the present counts, not from the sums,
  // to keep the adders off this path.
  assign held_full_next = !credit_return && (held_count[6] || (accept && (held_count == 7'd63)));
  assign queue_empty_next = !write_enable && ((queue_count == '0) || (issue_queue && (queue_count == 7'd1)));
  assign bypass_open_next = !held_full_next && queue_empty_next && (!bypass_next || issue_bypass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_open <= 1'b1;
      slice_bypass_open <= '1;
      field_bypass_open <= 1'b1;
      transport_bypass_open <= 1'b1;
    end else begin
      bypass_open <= bypass_open_next;
      slice_bypass_open <= {8{bypass_open_next}};
      field_bypass_open <= bypass_open_next;
      transport_bypass_open <= bypass_open_next;
    end
  end

  // Load the issue register state
  // Each near group's pass has its own copy, because at fewer than eight
  // lanes it selects every operand of the group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_table_write <= 1'b0;
      near_pass <= '0;
      transport_valid <= 1'b0;
      transport_table_write <= 1'b0;
      transport_pass <= '0;
    end else begin
      near_valid <= slot_valid;
      near_table_write <= slot_table_write;
      near_pass <= {2{slot_pass}};
      transport_valid <= slot_valid;
      transport_table_write <= slot_table_write;
      transport_pass <= slot_pass;
    end
  end

  // Return a credit as the last pass enters the issue register
  // The pin reset clears the pulse at once, whatever the sequencer holds.
  assign last_pass = slot_valid && (slot_pass == LAST_PASS);

  always_ff @(posedge clk) begin
    credit_return <= last_pass && rst_pin_n;
  end

  // Count held operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + {6'd0, accept} - {6'd0, credit_return};
    end
  end

  // Sticky overflow, the set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_overflow <= 1'b0;
    end else if (overflow) begin
      queue_overflow <= 1'b1;
    end else if (clear_request) begin
      queue_overflow <= 1'b0;
    end
  end

  // Take each command once
  // A command stays busy until command_valid falls, so that it is taken once.
  // The table write is done when it reaches the far groups' table-read stage
  // (edge 8), five edges after the near issue register and one after the
  // near groups'. A reset before then clears the track and leaves the
  // request standing, so it issues again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
    end else if (command_busy) begin
      command_busy <= command_valid;
    end else begin
      command_busy <= take_table || clear_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_track <= '0;
      command_done <= 1'b0;
    end else begin
      table_track <= {table_track[3:0], slot_table_write};
      command_done <= table_track[4] || clear_request;
    end
  end

  // Mark the edge by which a command held through rst_n is done
  // The first slot after the reset takes a held command, since no pass
  // continues and no command is busy then. A table write's command_done
  // rises six edges later, and an error clear's with the slot itself.
  // held_command_done rises with the table write's and stays high until the
  // next reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_slots <= '0;
    else
      reset_slots <= {reset_slots[5:0], 1'b1};
  end

  assign held_command_done = reset_slots[6];

  // Count droop events, a cycle after each rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      droop_previous <= 1'b0;
      droop_rise <= 1'b0;
      droop_count <= '0;
    end else begin
      droop_previous <= droop_alert_sync;
      droop_rise <= droop_alert_sync && !droop_previous;
      droop_count <= droop_count + {15'd0, droop_rise};
    end
  end

  // Report the status
  assign status_queue_empty = (held_count == '0);
  assign status_droop_stalled = stall;
  assign status_table_write_pending = command_valid && !command_kind;
  assign status_queue_occupancy = held_count;
  assign status_queue_overflow = queue_overflow;
  assign status_droop_count = droop_count;

endmodule
