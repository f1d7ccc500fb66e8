// Far queue transport register

module queue_transport
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Near bank's operands and control, from the west bar
  input  logic [511:0]          port_data,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic                  read_enable,
  input  logic [5:0]            read_address,
  input  logic                  bypass_load,
  input  logic                  issue_new,
  input  logic                  issue_from_bypass,
  input  logic                  issue_table_load,
  input  logic [72:0]           table_word,

  // Near issue register fields of groups 2 and 3
  input  logic                  issue_valid,
  input  logic                  issue_table_write,
  input  logic [PASS_WIDTH-1:0] issue_pass,
  input  logic [1:0]            issue_func,
  input  logic [15:0]           issue_mask,

  // Far bank, one cycle later
  output logic [511:0]          far_port_data,
  output logic                  far_write_enable,
  output logic [5:0]            far_write_address,
  output logic                  far_read_enable,
  output logic [5:0]            far_read_address,
  output logic [7:0]            far_bypass_load,
  output logic [7:0]            far_issue_new,
  output logic [7:0]            far_issue_from_bypass,
  output logic [1:0]            far_issue_table_load,
  output logic [72:0]           far_table_word,

  // Far issue register fields
  output logic                  far_valid,
  output logic                  far_table_write,
  output logic [1:0][PASS_WIDTH-1:0] far_pass,
  output logic [1:0]            far_func,
  output logic [15:0]           far_mask
);

  // Delay the control by one cycle
  // The far bank sees every write and read of the near bank one edge later,
  // so both banks hold the same entries and issue the same slots. Loads get
  // one copy per 64-bit slice, and each far group its own pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_write_enable <= 1'b0;
      far_read_enable <= 1'b0;
      far_bypass_load <= '0;
      far_issue_new <= '0;
      far_issue_from_bypass <= '0;
      far_issue_table_load <= '0;
      far_valid <= 1'b0;
      far_table_write <= 1'b0;
      far_pass <= '0;
    end else begin
      far_write_enable <= write_enable;
      far_read_enable <= read_enable;
      far_bypass_load <= {8{bypass_load}};
      far_issue_new <= {8{issue_new}};
      far_issue_from_bypass <= {8{issue_from_bypass}};
      far_issue_table_load <= {2{issue_table_load}};
      far_valid <= issue_valid;
      far_table_write <= issue_table_write;
      far_pass <= {2{issue_pass}};
    end
  end

  // Delay the operands, addresses, table word and fields
  always_ff @(posedge clk) begin
    far_port_data <= port_data;
    far_write_address <= write_address;
    far_read_address <= read_address;
    far_table_word <= table_word;
    far_func <= issue_func;
    far_mask <= issue_mask;
  end

endmodule
