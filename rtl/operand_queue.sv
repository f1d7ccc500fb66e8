// Operand queue

module operand_queue
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_transport_n,

  // Port register
  input  logic [1023:0]         port_data,
  input  logic [1:0]            port_func,
  input  logic [31:0]           port_mask,
  input  logic [7:0]            port_tag,

  // Sequencer control of the near bank and the fields
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic                  read_enable,
  input  logic [5:0]            read_address,
  input  logic [7:0]            bypass_load,
  input  logic [7:0]            issue_new,
  input  logic [7:0]            issue_from_bypass,
  input  logic [1:0]            issue_table_load,
  input  logic                  field_bypass_load,
  input  logic                  field_issue_new,
  input  logic                  field_issue_from_bypass,

  // Sequencer control for the far transport
  input  logic                  transport_bypass_load,
  input  logic                  transport_issue_new,
  input  logic                  transport_issue_from_bypass,
  input  logic                  transport_issue_table_load,
  input  logic                  transport_valid,
  input  logic                  transport_table_write,
  input  logic [PASS_WIDTH-1:0] transport_pass,

  // Table write command
  input  logic                  command_select,
  input  logic [7:0]            command_index,
  input  logic [63:0]           command_data,

  // Issue register, near half (groups 0 and 1), edge 3
  output logic [1:0]            near_func,
  output logic [31:0]           near_mask,
  output logic [7:0]            near_tag,
  output logic [511:0]          near_data,

  // Issue register, far half (groups 2 and 3), edge 4
  output logic                  far_valid,
  output logic                  far_table_write,
  output logic [1:0][PASS_WIDTH-1:0] far_pass,
  output logic [1:0]            far_func,
  output logic [15:0]           far_mask,
  output logic [511:0]          far_data
);

  logic [72:0]  table_word;
  logic [63:0]  field_write;
  logic [63:0]  field_read;
  logic [41:0]  bypass_fields;
  logic [41:0]  new_fields;

  logic [511:0] far_port_data;
  logic         far_write_enable;
  logic [5:0]   far_write_address;
  logic         far_read_enable;
  logic [5:0]   far_read_address;
  logic [7:0]   far_bypass_load;
  logic [7:0]   far_issue_new;
  logic [7:0]   far_issue_from_bypass;
  logic [1:0]   far_issue_table_load;
  logic [72:0]  far_table_word;

  assign table_word = {command_select, command_index, command_data};

  // Store the operation fields in the west bar
  assign field_write = {22'd0, port_tag, port_mask, port_func};

  sram_queue u_fields (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (field_write),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (field_read)
  );

  always_ff @(posedge clk) begin
    if (field_bypass_load) begin
      bypass_fields <= field_write[41:0];
    end
  end

  assign new_fields = field_issue_from_bypass ? bypass_fields : field_read[41:0];

  // Load the issue fields
  // The far groups take theirs through the transport, with their operands.
  always_ff @(posedge clk) begin
    if (field_issue_new) begin
      near_func <= new_fields[1:0];
      near_mask <= new_fields[33:2];
      near_tag <= new_fields[41:34];
    end
  end

  // Store the operands of groups 0 and 1 in the west bar
  queue_bank u_near (
    .clk               (clk),
    .port_data         (port_data[511:0]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .bypass_load       (bypass_load),
    .issue_new         (issue_new),
    .issue_from_bypass (issue_from_bypass),
    .issue_table_load  (issue_table_load),
    .table_word        (table_word),
    .issue_data        (near_data)
  );

  // Carry the far half's operands and control to the hub
  queue_transport u_far_transport (
    .clk                   (clk),
    .rst_n                 (rst_transport_n),
    .port_data             (port_data[1023:512]),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .bypass_load           (transport_bypass_load),
    .issue_new             (transport_issue_new),
    .issue_from_bypass     (transport_issue_from_bypass),
    .issue_table_load      (transport_issue_table_load),
    .table_word            (table_word),
    .issue_valid           (transport_valid),
    .issue_table_write     (transport_table_write),
    .issue_pass            (transport_pass),
    .issue_func            (near_func),
    .issue_mask            (near_mask[31:16]),
    .far_port_data         (far_port_data),
    .far_write_enable      (far_write_enable),
    .far_write_address     (far_write_address),
    .far_read_enable       (far_read_enable),
    .far_read_address      (far_read_address),
    .far_bypass_load       (far_bypass_load),
    .far_issue_new         (far_issue_new),
    .far_issue_from_bypass (far_issue_from_bypass),
    .far_issue_table_load  (far_issue_table_load),
    .far_table_word        (far_table_word),
    .far_valid             (far_valid),
    .far_table_write       (far_table_write),
    .far_pass              (far_pass),
    .far_func              (far_func),
    .far_mask              (far_mask)
  );

  // Store the operands of groups 2 and 3 in the hub, one cycle behind
  queue_bank u_far (
    .clk               (clk),
    .port_data         (far_port_data),
    .write_enable      (far_write_enable),
    .write_address     (far_write_address),
    .read_enable       (far_read_enable),
    .read_address      (far_read_address),
    .bypass_load       (far_bypass_load),
    .issue_new         (far_issue_new),
    .issue_from_bypass (far_issue_from_bypass),
    .issue_table_load  (far_issue_table_load),
    .table_word        (far_table_word),
    .issue_data        (far_data)
  );

endmodule
