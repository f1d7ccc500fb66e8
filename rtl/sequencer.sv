// Issue sequencer

module sequencer
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_pin_n,

  // Port input register
  input  logic                  port_valid,

  // Queue control, same cycle for both halves
  output logic                  write_enable,
  output logic [5:0]            write_address,
  output logic                  read_enable,
  output logic [5:0]            read_address,
  output logic                  bypass_load,

  // Issue register load, registered for both halves
  output logic                  issue_new,
  output logic                  issue_from_bypass,
  output logic                  issue_table_load,

  // Issue register state, one copy for each half
  output logic                  near_valid,
  output logic                  near_table_write,
  output logic [PASS_WIDTH-1:0] near_pass,
  output logic                  far_valid,
  output logic                  far_table_write,
  output logic [PASS_WIDTH-1:0] far_pass,

  output logic                  credit_return,

  // Command handshake
  input  logic                  command_valid,
  input  logic                  command_kind,
  output logic                  command_done,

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
  logic                  command_busy;
  logic                  queue_overflow;
  logic                  droop_previous;
  logic                  droop_rise;
  logic [15:0]           droop_count;
  logic [2:0]            table_track;

  logic                  stall;
  logic                  accept;
  logic                  overflow;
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

  // Accept or drop the operation in the port register
  // A held count of 64 is bit 6 alone.
  assign accept = port_valid && !held_count[6];
  assign overflow = port_valid && held_count[6];

  // Place it in the bypass register when nothing older waits
  assign bypass_leaving = slot_valid && (slot_pass == '0) && slot_bypass;
  assign bypass_load = accept && (queue_count == '0) && (!bypass_valid || bypass_leaving);
  assign write_enable = accept && !bypass_load;
  assign write_address = write_pointer;
  assign bypass_next = bypass_load || (bypass_valid && !bypass_leaving);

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

  assign issue_new = slot_valid && (slot_pass == '0);
  assign issue_from_bypass = slot_bypass;
  assign issue_table_load = slot_table_write;

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      bypass_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + {6'd0, write_enable} - {6'd0, issue_queue};
      write_pointer <= write_pointer + {5'd0, write_enable};
      read_pointer <= read_pointer + {5'd0, issue_queue};
      bypass_valid <= bypass_next;
    end
  end

  // Load the issue register state of each half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_table_write <= 1'b0;
      near_pass <= '0;
      far_valid <= 1'b0;
      far_table_write <= 1'b0;
      far_pass <= '0;
    end else begin
      near_valid <= slot_valid;
      near_table_write <= slot_table_write;
      near_pass <= slot_pass;
      far_valid <= slot_valid;
      far_table_write <= slot_table_write;
      far_pass <= slot_pass;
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
  // The table write is done when it reaches the lanes' table-read stage, four
  // edges after the issue register. A reset before then clears the track and
  // leaves the request standing, so it issues again.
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
      table_track <= {table_track[1:0], near_table_write};
      command_done <= table_track[2] || clear_request;
    end
  end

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
