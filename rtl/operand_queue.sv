// Operand queue

module operand_queue (
  input  logic          clk,

  // Port register
  input  logic [1023:0] port_data,
  input  logic [1:0]    port_func,
  input  logic [31:0]   port_mask,
  input  logic [7:0]    port_tag,

  // Sequencer control
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic          read_enable,
  input  logic [5:0]    read_address,
  input  logic          bypass_load,
  input  logic          issue_new,
  input  logic          issue_from_bypass,
  input  logic          issue_table_load,

  // Table write command
  input  logic          command_select,
  input  logic [7:0]    command_index,
  input  logic [63:0]   command_data,

  // Issue register, near half (groups 0 and 1)
  output logic [1:0]    near_func,
  output logic [31:0]   near_mask,
  output logic [7:0]    near_tag,
  output logic [511:0]  near_data,

  // Issue register, far half (groups 2 and 3)
  output logic [1:0]    far_func,
  output logic [15:0]   far_mask,
  output logic [511:0]  far_data
);

  logic [72:0] table_word;
  logic [63:0] field_write;
  logic [63:0] field_read;
  logic [41:0] bypass_fields;
  logic [41:0] new_fields;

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
    if (bypass_load) begin
      bypass_fields <= field_write[41:0];
    end
  end

  assign new_fields = issue_from_bypass ? bypass_fields : field_read[41:0];

  // Load the issue fields, one copy in each half
  // The far copy is loaded straight from the west bar's field memory and
  // bypass register, a wire of up to 300 um within the cycle.
  always_ff @(posedge clk) begin
    if (issue_new) begin
      near_func <= new_fields[1:0];
      near_mask <= new_fields[33:2];
      near_tag <= new_fields[41:34];
      far_func <= new_fields[1:0];
      far_mask <= new_fields[33:18];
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

  // Store the operands of groups 2 and 3 in the hub
  // Its controls come from the sequencer in the same cycle as the operands
  // come from port_in, so both halves issue the same slot.
  queue_bank u_far (
    .clk               (clk),
    .port_data         (port_data[1023:512]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .bypass_load       (bypass_load),
    .issue_new         (issue_new),
    .issue_from_bypass (issue_from_bypass),
    .issue_table_load  (issue_table_load),
    .table_word        (table_word),
    .issue_data        (far_data)
  );

endmodule
