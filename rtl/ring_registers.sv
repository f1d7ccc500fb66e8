// Ring register map

module ring_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_read,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [15:0] register_write_data,
  output logic [15:0] register_read_data,
  output logic [2:0]  register_status,
  output logic        command_valid,
  output logic        command_kind,
  output logic        command_select,
  output logic [7:0]  command_index,
  output logic [63:0] command_data,
  input  logic        command_done,
  input  logic        held_command_done,
  input  logic        status_queue_empty,
  input  logic        status_droop_stalled,
  input  logic        status_table_write_pending,
  input  logic [6:0]  status_queue_occupancy,
  input  logic        status_queue_overflow,
  input  logic [15:0] status_droop_count,
  output logic        droop_stall_enable,
  output logic        sensor_enable,
  output logic [3:0]  sensor_trim,
  input  logic [9:0]  sensor_temperature,
  input  logic        sensor_temperature_valid
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA0 = 8'h05;
  localparam logic [7:0] ADDRESS_TABLE_DATA1 = 8'h06;
  localparam logic [7:0] ADDRESS_TABLE_DATA2 = 8'h07;
  localparam logic [7:0] ADDRESS_TABLE_DATA3 = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_WRITE = 8'h09;
  localparam logic [7:0] ADDRESS_SENSOR_CONTROL = 8'h0A;
  localparam logic [7:0] ADDRESS_SENSOR_DATA = 8'h0B;
  localparam logic [7:0] ADDRESS_DROOP_COUNT = 8'h0C;
  localparam logic [15:0] BLOCK_ID = 16'h5F01;
  localparam int SNAPSHOT_WIDTH = 27;

  logic                      stall_enable;
  logic                      table_select;
  logic [7:0]                table_index;
  logic [63:0]               table_data;
  logic                      clk_reset_seen_n;
  logic                      clk_in_reset;
  logic                      clk_reset_copy_n;
  logic                      command_busy;
  logic                      launch_table_write;
  logic                      launch_error_clear;
  logic                      launch;
  logic [SNAPSHOT_WIDTH-1:0] clk_status;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;
  logic                      snapshot_queue_empty;
  logic                      snapshot_droop_stalled;
  logic                      snapshot_table_write_pending;
  logic [6:0]                snapshot_queue_occupancy;
  logic                      snapshot_queue_overflow;
  logic [15:0]               snapshot_droop_count;

  // Write the plain registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stall_enable <= 1'b1;
      table_select <= 1'b0;
      table_index <= 8'd0;
      table_data <= 64'd0;
      sensor_enable <= 1'b0;
      sensor_trim <= 4'd0;
    end else if (register_write) begin
      case (register_address)
        ADDRESS_CONTROL: begin
          stall_enable <= register_write_data[0];
        end
        ADDRESS_TABLE_ADDR: begin
          table_select <= register_write_data[8];
          table_index <= register_write_data[7:0];
        end
        ADDRESS_TABLE_DATA0: begin
          table_data[15:0] <= register_write_data;
        end
        ADDRESS_TABLE_DATA1: begin
          table_data[31:16] <= register_write_data;
        end
        ADDRESS_TABLE_DATA2: begin
          table_data[47:32] <= register_write_data;
        end
        ADDRESS_TABLE_DATA3: begin
          table_data[63:48] <= register_write_data;
        end
        ADDRESS_TABLE_WRITE: begin
          table_index <= table_index + 8'd1;
        end
        ADDRESS_SENSOR_CONTROL: begin
          sensor_enable <= register_write_data[0];
          sensor_trim <= register_write_data[4:1];
        end
        default: begin
        end
      endcase
    end
  end

  // Launch table writes and error clears
  // The node asserts register_write only when the status at the header was
  // clear, so the handshake is idle here.
  assign launch_table_write = register_write && (register_address == ADDRESS_TABLE_WRITE);
  assign launch_error_clear = register_write && (register_address == ADDRESS_ERROR) && register_write_data[0];
  assign launch = launch_table_write || launch_error_clear;

  command_crossing u_command_crossing (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .launch         (launch),
    .launch_kind    (launch_error_clear),
    .launch_select  (table_select),
    .launch_index   (table_index),
    .launch_data    (table_data),
    .busy           (command_busy),
    .clk            (clk),
    .rst_n          (rst_n),
    .command_valid  (command_valid),
    .command_kind   (command_kind),
    .command_select (command_select),
    .command_index  (command_index),
    .command_data   (command_data),
    .command_done      (command_done),
    .held_command_done (held_command_done)
  );

  // Register the clk domain reset beside its pin before it crosses, so
  // that the crossing starts at a clk register like the others
  always_ff @(posedge clk) begin
    clk_reset_copy_n <= rst_n;
  end

  // Bring the clk domain reset and status across
  sync_cell #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (ring_clk),
    .d   (clk_reset_copy_n),
    .q   (clk_reset_seen_n)
  );

  assign clk_in_reset = !clk_reset_seen_n;

  assign clk_status = {
    status_droop_count,
    status_queue_overflow,
    status_queue_occupancy,
    status_table_write_pending,
    status_droop_stalled,
    status_queue_empty
  };

  status_crossing #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_status_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .status     (clk_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .snapshot   (snapshot)
  );

  assign {
    snapshot_droop_count,
    snapshot_queue_overflow,
    snapshot_queue_occupancy,
    snapshot_table_write_pending,
    snapshot_droop_stalled,
    snapshot_queue_empty
  } = snapshot;

  // Send the stall enable to the clk domain
  sync_cell #(
    .WIDTH (1)
  ) u_stall_enable_sync (
    .clk (clk),
    .d   (stall_enable),
    .q   (droop_stall_enable)
  );

  // Read the registers
  always_comb begin
    register_read_data = 16'd0;
    case (register_address)
      ADDRESS_ID: begin
        register_read_data = BLOCK_ID;
      end
      ADDRESS_CONTROL: begin
        register_read_data[0] = stall_enable;
      end
      ADDRESS_STATUS: begin
        register_read_data[0] = clk_in_reset;
        register_read_data[1] = snapshot_queue_empty;
        register_read_data[2] = snapshot_droop_stalled;
        register_read_data[3] = snapshot_table_write_pending;
        register_read_data[14:8] = snapshot_queue_occupancy;
      end
      ADDRESS_ERROR: begin
        register_read_data[0] = snapshot_queue_overflow;
      end
      ADDRESS_TABLE_ADDR: begin
        register_read_data[8] = table_select;
        register_read_data[7:0] = table_index;
      end
      ADDRESS_TABLE_DATA0: begin
        register_read_data = table_data[15:0];
      end
      ADDRESS_TABLE_DATA1: begin
        register_read_data = table_data[31:16];
      end
      ADDRESS_TABLE_DATA2: begin
        register_read_data = table_data[47:32];
      end
      ADDRESS_TABLE_DATA3: begin
        register_read_data = table_data[63:48];
      end
      ADDRESS_SENSOR_CONTROL: begin
        register_read_data[0] = sensor_enable;
        register_read_data[4:1] = sensor_trim;
      end
      ADDRESS_SENSOR_DATA: begin
        register_read_data[9:0] = sensor_temperature;
        register_read_data[10] = sensor_temperature_valid;
      end
      ADDRESS_DROOP_COUNT: begin
        register_read_data = snapshot_droop_count;
      end
      default: begin
      end
    endcase
  end

  // Give the status of an access
  // Bit 0 busy, bit 1 in_reset, bit 2 bad_address. Without register_read the
  // status is that of a write to the address.
  always_comb begin
    register_status = 3'b000;
    case (register_address)
      ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SENSOR_DATA, ADDRESS_DROOP_COUNT: begin
        register_status[2] = !register_read;
      end
      ADDRESS_ERROR, ADDRESS_TABLE_WRITE: begin
        register_status[0] = command_busy && !register_read;
        register_status[1] = clk_in_reset && !register_read;
      end
      ADDRESS_CONTROL, ADDRESS_TABLE_ADDR, ADDRESS_TABLE_DATA0, ADDRESS_TABLE_DATA1,
      ADDRESS_TABLE_DATA2, ADDRESS_TABLE_DATA3, ADDRESS_SENSOR_CONTROL: begin
      end
      default: begin
        register_status[2] = 1'b1;
      end
    endcase
  end

endmodule
