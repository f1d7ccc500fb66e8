// Julgoldite-SFU top level

module sfu
  import sfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Operations
  input  logic                   op_valid,
  input  logic [1023:0]          op_data,
  input  logic [1:0]             op_func,
  input  logic [31:0]            op_mask,
  input  logic [7:0]             op_tag,
  output logic                   credit_return,

  // Results
  output logic                   res_valid,
  output logic [1023:0]          res_data,
  output logic [31:0]            res_mask,
  output logic [7:0]             res_tag,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic                  rst_sequencer_n;
  logic                  rst_transport_n;
  logic                  rst_west_n;
  logic                  rst_hub_n;
  logic [GROUPS-1:0]     rst_group_n;

  // Port register
  logic                  port_valid;
  logic [1023:0]         port_data;
  logic [1:0]            port_func;
  logic [31:0]           port_mask;
  logic [7:0]            port_tag;

  // Queue control
  logic                  write_enable;
  logic [5:0]            write_address;
  logic                  read_enable;
  logic [5:0]            read_address;
  logic [7:0]            bypass_load;
  logic [7:0]            issue_new;
  logic [7:0]            issue_from_bypass;
  logic [1:0]            issue_table_load;
  logic                  field_bypass_load;
  logic                  field_issue_new;
  logic                  field_issue_from_bypass;
  logic                  transport_bypass_load;
  logic                  transport_issue_new;
  logic                  transport_issue_from_bypass;
  logic                  transport_issue_table_load;
  logic                  transport_valid;
  logic                  transport_table_write;
  logic [PASS_WIDTH-1:0] transport_pass;

  // Issue registers, near at edge 3 and far at edge 4
  logic                  near_valid;
  logic                  near_table_write;
  logic [1:0][PASS_WIDTH-1:0] near_pass;
  logic [1:0]            near_func;
  logic [31:0]           near_mask;
  logic [7:0]            near_tag;
  logic [511:0]          near_data;
  logic                  far_valid;
  logic                  far_table_write;
  logic [1:0][PASS_WIDTH-1:0] far_pass;
  logic [1:0]            far_func;
  logic [15:0]           far_mask;
  logic [511:0]          far_data;

  // Lane groups
  logic [GROUPS-1:0]     group_in_valid;
  logic [GROUPS-1:0]     group_in_table_write;
  logic [GROUPS-1:0][1:0]            group_in_func;
  logic [GROUPS-1:0][LANES-1:0]      group_in_mask;
  logic [GROUPS-1:0][32*LANES-1:0]   group_in_data;
  logic [GROUPS-1:0]     group_out_valid;
  logic [GROUPS-1:0][32*LANES-1:0]   group_out_data;
  logic [GROUPS-1:0]     return_valid;
  logic [GROUPS-1:0][32*LANES-1:0]   return_data;

  // Ring registers
  logic                  register_read;
  logic                  register_write;
  logic [7:0]            register_address;
  logic [15:0]           register_write_data;
  logic [15:0]           register_read_data;
  logic [2:0]            register_status;
  logic                  command_valid;
  logic                  command_kind;
  logic                  command_select;
  logic [7:0]            command_index;
  logic [63:0]           command_data;
  logic                  command_done;
  logic                  held_command_done;
  logic                  status_queue_empty;
  logic                  status_droop_stalled;
  logic                  status_table_write_pending;
  logic [6:0]            status_queue_occupancy;
  logic                  status_queue_overflow;
  logic [15:0]           status_droop_count;
  logic                  droop_stall_enable;

  // Sensor
  logic                  sensor_enable;
  logic [3:0]            sensor_trim;
  logic [9:0]            sensor_temperature;
  logic                  sensor_temperature_valid;
  logic                  sensor_pin_enable;
  logic [3:0]            sensor_pin_trim;
  logic [9:0]            sensor_pin_temperature;
  logic                  sensor_pin_temperature_valid;
  logic                  droop_alert;
  logic                  droop_alert_sync;

  // Reset distribution
  reset_pipeline u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sequencer_n (rst_sequencer_n),
    .rst_transport_n (rst_transport_n),
    .rst_west_n      (rst_west_n),
    .rst_hub_n       (rst_hub_n),
    .rst_group_n     (rst_group_n)
  );

  // Port input register in the west bar
  port_in u_port_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_func    (op_func),
    .op_mask    (op_mask),
    .op_tag     (op_tag),
    .port_valid (port_valid),
    .port_data  (port_data),
    .port_func  (port_func),
    .port_mask  (port_mask),
    .port_tag   (port_tag)
  );

  // Sequencer in the west bar
  sequencer u_sequencer (
    .clk                        (clk),
    .rst_n                      (rst_sequencer_n),
    .rst_pin_n                  (rst_n),
    .port_valid                 (port_valid),
    .write_enable               (write_enable),
    .write_address              (write_address),
    .read_enable                (read_enable),
    .read_address               (read_address),
    .bypass_load                (bypass_load),
    .field_bypass_load          (field_bypass_load),
    .transport_bypass_load      (transport_bypass_load),
    .issue_new                  (issue_new),
    .issue_from_bypass          (issue_from_bypass),
    .issue_table_load           (issue_table_load),
    .field_issue_new            (field_issue_new),
    .field_issue_from_bypass    (field_issue_from_bypass),
    .transport_issue_new        (transport_issue_new),
    .transport_issue_from_bypass (transport_issue_from_bypass),
    .transport_issue_table_load (transport_issue_table_load),
    .near_valid                 (near_valid),
    .near_table_write           (near_table_write),
    .near_pass                  (near_pass),
    .transport_valid            (transport_valid),
    .transport_table_write      (transport_table_write),
    .transport_pass             (transport_pass),
    .credit_return              (credit_return),
    .command_valid              (command_valid),
    .command_kind               (command_kind),
    .command_done               (command_done),
    .held_command_done          (held_command_done),
    .droop_alert_sync           (droop_alert_sync),
    .droop_stall_enable         (droop_stall_enable),
    .status_queue_empty         (status_queue_empty),
    .status_droop_stalled       (status_droop_stalled),
    .status_table_write_pending (status_table_write_pending),
    .status_queue_occupancy     (status_queue_occupancy),
    .status_queue_overflow      (status_queue_overflow),
    .status_droop_count         (status_droop_count)
  );

  // Operand queue in the west bar, far half one cycle behind in the hub
  operand_queue u_queue (
    .clk                         (clk),
    .rst_transport_n             (rst_transport_n),
    .port_data                   (port_data),
    .port_func                   (port_func),
    .port_mask                   (port_mask),
    .port_tag                    (port_tag),
    .write_enable                (write_enable),
    .write_address               (write_address),
    .read_enable                 (read_enable),
    .read_address                (read_address),
    .bypass_load                 (bypass_load),
    .issue_new                   (issue_new),
    .issue_from_bypass           (issue_from_bypass),
    .issue_table_load            (issue_table_load),
    .field_bypass_load           (field_bypass_load),
    .field_issue_new             (field_issue_new),
    .field_issue_from_bypass     (field_issue_from_bypass),
    .transport_bypass_load       (transport_bypass_load),
    .transport_issue_new         (transport_issue_new),
    .transport_issue_from_bypass (transport_issue_from_bypass),
    .transport_issue_table_load  (transport_issue_table_load),
    .transport_valid             (transport_valid),
    .transport_table_write       (transport_table_write),
    .transport_pass              (transport_pass),
    .command_select              (command_select),
    .command_index               (command_index),
    .command_data                (command_data),
    .near_func                   (near_func),
    .near_mask                   (near_mask),
    .near_tag                    (near_tag),
    .near_data                   (near_data),
    .far_valid                   (far_valid),
    .far_table_write             (far_table_write),
    .far_pass                    (far_pass),
    .far_func                    (far_func),
    .far_mask                    (far_mask),
    .far_data                    (far_data)
  );

  // Issue to the groups
  issue_fanout u_fanout (
    .near_valid        (near_valid),
    .near_table_write  (near_table_write),
    .near_pass         (near_pass),
    .near_func         (near_func),
    .near_mask         (near_mask[15:0]),
    .near_data         (near_data),
    .far_valid         (far_valid),
    .far_table_write   (far_table_write),
    .far_pass          (far_pass),
    .far_func          (far_func),
    .far_mask          (far_mask),
    .far_data          (far_data),
    .group_valid       (group_in_valid),
    .group_table_write (group_in_table_write),
    .group_func        (group_in_func),
    .group_mask        (group_in_mask),
    .group_data        (group_in_data)
  );

  // Lane groups, west to east
  lane_group u_group0 (
    .clk            (clk),
    .rst_n          (rst_group_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .in_valid       (group_in_valid[0]),
    .in_table_write (group_in_table_write[0]),
    .in_func        (group_in_func[0]),
    .in_mask        (group_in_mask[0]),
    .in_data        (group_in_data[0]),
    .out_valid      (group_out_valid[0]),
    .out_data       (group_out_data[0])
  );

  lane_group u_group1 (
    .clk            (clk),
    .rst_n          (rst_group_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .in_valid       (group_in_valid[1]),
    .in_table_write (group_in_table_write[1]),
    .in_func        (group_in_func[1]),
    .in_mask        (group_in_mask[1]),
    .in_data        (group_in_data[1]),
    .out_valid      (group_out_valid[1]),
    .out_data       (group_out_data[1])
  );

  lane_group u_group2 (
    .clk            (clk),
    .rst_n          (rst_group_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .in_valid       (group_in_valid[2]),
    .in_table_write (group_in_table_write[2]),
    .in_func        (group_in_func[2]),
    .in_mask        (group_in_mask[2]),
    .in_data        (group_in_data[2]),
    .out_valid      (group_out_valid[2]),
    .out_data       (group_out_data[2])
  );

  lane_group u_group3 (
    .clk            (clk),
    .rst_n          (rst_group_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .in_valid       (group_in_valid[3]),
    .in_table_write (group_in_table_write[3]),
    .in_func        (group_in_func[3]),
    .in_mask        (group_in_mask[3]),
    .in_data        (group_in_data[3]),
    .out_valid      (group_out_valid[3]),
    .out_data       (group_out_data[3])
  );

  // Return from the groups
  result_return u_return (
    .clk          (clk),
    .rst_west_n   (rst_west_n),
    .rst_hub_n    (rst_hub_n),
    .group_valid  (group_out_valid),
    .group_data   (group_out_data),
    .return_valid (return_valid),
    .return_data  (return_data)
  );

  // Port output register in the west bar
  port_out u_port_out (
    .clk          (clk),
    .rst_pin_n    (rst_n),
    .issue_pass   (near_pass[0]),
    .issue_mask   (near_mask),
    .issue_tag    (near_tag),
    .return_valid (return_valid),
    .return_data  (return_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_mask     (res_mask),
    .res_tag      (res_tag)
  );

  // Ring node in the east bar
  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_read       (register_read),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_status     (register_status)
  );

  // Ring registers and their crossings
  // The clk side takes rst_n from the pin, so that it leaves reset one edge
  // ahead of the sequencer and a table write held over the reset takes the
  // first slot after it. Its registers therefore stand in the west bar, by
  // the pin and the sequencer. The ring side's synchronizer takes the pin
  // through the bounded crossing.
  ring_registers u_ring_registers (
    .ring_clk                   (ring_clk),
    .ring_rst_n                 (ring_rst_n),
    .clk                        (clk),
    .rst_n                      (rst_n),
    .register_read              (register_read),
    .register_write             (register_write),
    .register_address           (register_address),
    .register_write_data        (register_write_data),
    .register_read_data         (register_read_data),
    .register_status            (register_status),
    .command_valid              (command_valid),
    .command_kind               (command_kind),
    .command_select             (command_select),
    .command_index              (command_index),
    .command_data               (command_data),
    .command_done               (command_done),
    .held_command_done          (held_command_done),
    .status_queue_empty         (status_queue_empty),
    .status_droop_stalled       (status_droop_stalled),
    .status_table_write_pending (status_table_write_pending),
    .status_queue_occupancy     (status_queue_occupancy),
    .status_queue_overflow      (status_queue_overflow),
    .status_droop_count         (status_droop_count),
    .droop_stall_enable         (droop_stall_enable),
    .sensor_enable              (sensor_enable),
    .sensor_trim                (sensor_trim),
    .sensor_temperature         (sensor_temperature),
    .sensor_temperature_valid   (sensor_temperature_valid)
  );

  // Sensor and its control in the hub
  sensor_control u_sensor_control (
    .ring_clk                     (ring_clk),
    .ring_rst_n                   (ring_rst_n),
    .sensor_enable                (sensor_enable),
    .sensor_trim                  (sensor_trim),
    .sensor_temperature           (sensor_temperature),
    .sensor_temperature_valid     (sensor_temperature_valid),
    .sensor_pin_enable            (sensor_pin_enable),
    .sensor_pin_trim              (sensor_pin_trim),
    .sensor_pin_temperature       (sensor_pin_temperature),
    .sensor_pin_temperature_valid (sensor_pin_temperature_valid)
  );

  thermal_droop_sensor u_sensor (
    .clk               (ring_clk),
    .enable            (sensor_pin_enable),
    .trim              (sensor_pin_trim),
    .temperature       (sensor_pin_temperature),
    .temperature_valid (sensor_pin_temperature_valid),
    .droop_alert       (droop_alert)
  );

  // Droop alert capture beside the sequencer
  droop_capture u_droop_capture (
    .clk              (clk),
    .rst_n            (rst_west_n),
    .droop_alert      (droop_alert),
    .droop_alert_sync (droop_alert_sync)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:32] = '0;

endmodule
