// Result return from the lane groups

module result_return
  import sfu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_west_n,
  input  logic                rst_hub_n,
  input  logic [GROUPS-1:0]   group_valid,
  input  logic [GROUPS-1:0][32*LANES-1:0] group_data,
  output logic [GROUPS-1:0]   return_valid,
  output logic [GROUPS-1:0][32*LANES-1:0] return_data
);

  logic [1:0]                first_valid;
  logic [1:0][32*LANES-1:0]  first_data;

  // Bring every group's result to edge 15
  // Groups 0 and 1 give their results at edge 13 and return through two
  // stages in the west bar (edges 14 and 15). Groups 2 and 3 run one cycle
  // behind, give theirs at edge 14 and return through one stage in the hub
  // (edge 15), whose outputs cross channel A to the port output register in
  // one cycle, with repeaters only.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    if (group < 2) begin : gen_near
      return_stage u_west_first (
        .clk       (clk),
        .rst_n     (rst_west_n),
        .in_valid  (group_valid[group]),
        .in_data   (group_data[group]),
        .out_valid (first_valid[group]),
        .out_data  (first_data[group])
      );

      return_stage u_west_second (
        .clk       (clk),
        .rst_n     (rst_west_n),
        .in_valid  (first_valid[group]),
        .in_data   (first_data[group]),
        .out_valid (return_valid[group]),
        .out_data  (return_data[group])
      );
    end else begin : gen_far
      return_stage u_hub (
        .clk       (clk),
        .rst_n     (rst_hub_n),
        .in_valid  (group_valid[group]),
        .in_data   (group_data[group]),
        .out_valid (return_valid[group]),
        .out_data  (return_data[group])
      );
    end
  end

endmodule
