// Result output port

module port_out
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_pin_n,

  // Issue register fields
  input  logic [PASS_WIDTH-1:0] issue_pass,
  input  logic [31:0]           issue_mask,
  input  logic [7:0]            issue_tag,

  // Return stages, every group at edge 15
  input  logic [GROUPS-1:0]     return_valid,
  input  logic [GROUPS-1:0][32*LANES-1:0]   return_data,

  output logic                  res_valid,
  output logic [1023:0]         res_data,
  output logic [31:0]           res_mask,
  output logic [7:0]            res_tag
);

  // Field registers from edge 4 to edge 15
  localparam int FIELD_STAGES = 12;
  localparam logic [PASS_WIDTH-1:0] LAST_PASS = PASS_WIDTH'(PASSES - 1);

  logic [FIELD_STAGES-1:0][PASS_WIDTH-1:0] field_pass;
  logic [FIELD_STAGES-1:0][31:0]           field_mask;
  logic [FIELD_STAGES-1:0][7:0]            field_tag;
  logic [PASS_WIDTH-1:0] arriving_pass;

  // Carry the fields at the fixed latency of the groups
  always_ff @(posedge clk) begin
    field_pass[0] <= issue_pass;
    field_mask[0] <= issue_mask;
    field_tag[0] <= issue_tag;
    for (int stage = 1; stage < FIELD_STAGES; stage++) begin
      field_pass[stage] <= field_pass[stage-1];
      field_mask[stage] <= field_mask[stage-1];
      field_tag[stage] <= field_tag[stage-1];
    end
  end

  assign arriving_pass = field_pass[FIELD_STAGES-1];

  // Present the vector with its last pass
  // The pin reset clears the valid at once.
  always_ff @(posedge clk) begin
    res_valid <= return_valid[0] && (arriving_pass == LAST_PASS) && rst_pin_n;
  end

  always_ff @(posedge clk) begin
    if (return_valid[0]) begin
      res_mask <= field_mask[FIELD_STAGES-1];
      res_tag <= field_tag[FIELD_STAGES-1];
    end
  end

  // Place each pass's lanes, which come in consecutive cycles
  // Groups 2 and 3 arrive from the hub's return stage, 300 um in one cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    for (genvar offset = 0; offset < 8; offset++) begin : gen_lane
      always_ff @(posedge clk) begin
        if (return_valid[group] && (arriving_pass == PASS_WIDTH'(offset / LANES))) begin
          res_data[32 * (8 * group + offset) +: 32] <= return_data[group][32 * (offset % LANES) +: 32];
        end
      end
    end
  end

endmodule
