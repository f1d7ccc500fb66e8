// Issue fan-out to the lane groups

module issue_fanout
  import sfu_pkg::*;
(
  // Near issue register (groups 0 and 1), edge 3
  input  logic                  near_valid,
  input  logic                  near_table_write,
  input  logic [1:0][PASS_WIDTH-1:0] near_pass,
  input  logic [1:0]            near_func,
  input  logic [15:0]           near_mask,
  input  logic [511:0]          near_data,

  // Far issue register (groups 2 and 3), edge 4
  input  logic                  far_valid,
  input  logic                  far_table_write,
  input  logic [1:0][PASS_WIDTH-1:0] far_pass,
  input  logic [1:0]            far_func,
  input  logic [15:0]           far_mask,
  input  logic [511:0]          far_data,

  output logic [GROUPS-1:0]     group_valid,
  output logic [GROUPS-1:0]     group_table_write,
  output logic [GROUPS-1:0][1:0]            group_func,
  output logic [GROUPS-1:0][LANES-1:0]      group_mask,
  output logic [GROUPS-1:0][32*LANES-1:0]   group_data
);

  logic [GROUPS-1:0][PASS_WIDTH-1:0] pass;
  logic [GROUPS-1:0][15:0]           half_mask;
  logic [GROUPS-1:0][511:0]          half_data;

  // Groups 0 and 1 take the near half, groups 2 and 3 the far half
  // No register stands here. Each issue register drives its groups' input
  // registers directly, over at most about 180 um: the near one (edge 3)
  // those of groups 0 and 1 at edge 4, the far one in the hub (edge 4) those
  // of groups 2 and 3 at edge 5.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    if (group < 2) begin : gen_near
      assign group_valid[group] = near_valid;
      assign group_table_write[group] = near_table_write;
      assign group_func[group] = near_func;
      assign pass[group] = near_pass[group];
      assign half_mask[group] = near_mask;
      assign half_data[group] = near_data;
    end else begin : gen_far
      assign group_valid[group] = far_valid;
      assign group_table_write[group] = far_table_write;
      assign group_func[group] = far_func;
      assign pass[group] = far_pass[group - 2];
      assign half_mask[group] = far_mask;
      assign half_data[group] = far_data;
    end

    // Select the vector lanes of the current pass
    // Group lane j serves vector lane 8 * group + LANES * pass + j. A lane past
    // the group's eight vector lanes is masked, and its operand is left as in
    // the first pass to save a mux input.
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_mask[group][lane] = half_mask[group][8 * (group % 2) + lane];
        group_data[group][32*lane +: 32] = half_data[group][32 * (8 * (group % 2) + lane) +: 32];
        for (int step = 1; step < PASSES; step++) begin
          if (pass[group] == PASS_WIDTH'(step)) begin
            if (step * LANES + lane < 8) begin
              group_mask[group][lane] = half_mask[group][8 * (group % 2) + step * LANES + lane];
              group_data[group][32*lane +: 32] = half_data[group][32 * (8 * (group % 2) + step * LANES + lane) +: 32];
            end else begin
              group_mask[group][lane] = 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
