module pick_encoder
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,

  input  logic                                issue_valid_q,
  input  logic [CONTEXTS-1:0]                 issue_context_q,
  input  logic [BITSTRING_W-1:0]              issue_residual_q,
  input  logic [SET_W-1:0]                    issue_set_q,

  output logic                                grant_valid_q,
  output logic [CONTEXTS-1:0]                 grant_context_q,
  output logic [SET_W-1:0]                    grant_set_q,
  output logic [PICKS-1:0]                    pick_valid_q,
  output logic [PICKS-1:0][POSITION_W-1:0]    pick_position_q
);

  localparam int QUARTER_W = BITSTRING_W / QUARTERS;
  localparam int GROUP_W = 8;
  localparam int GROUPS = QUARTER_W / GROUP_W;
  localparam int GROUP_INDEX_W = $clog2(GROUP_W);
  localparam int QUARTER_INDEX_W = $clog2(QUARTERS);
  localparam int RANK_W = $clog2(QUARTERS + 1);

  // lowest set bit of eight
  function automatic logic [GROUP_INDEX_W-1:0] lowest_of_eight(input logic [GROUP_W-1:0] bits);
    lowest_of_eight = '0;
    for (int i = GROUP_W - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = GROUP_INDEX_W'(i);
      end
    end
  endfunction

  logic [QUARTERS-1:0]                 quarter_found;
  logic [QUARTERS-1:0][POSITION_W-1:0] quarter_position;
  logic [PICKS-1:0]                    pick_valid;
  logic [PICKS-1:0][POSITION_W-1:0]    pick_position;

  // lowest set bit of each quarter, in two levels of eight
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    logic [QUARTER_W-1:0]                    bits;
    logic [GROUPS-1:0]                       group_found;
    logic [GROUPS-1:0][GROUP_INDEX_W-1:0]    group_index;
    logic [GROUP_INDEX_W-1:0]                first_group;

    assign bits = issue_residual_q[q*QUARTER_W +: QUARTER_W];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_found[g] = |bits[g*GROUP_W +: GROUP_W];
      assign group_index[g] = lowest_of_eight(bits[g*GROUP_W +: GROUP_W]);
    end

    assign first_group = lowest_of_eight(group_found);
    assign quarter_found[q] = |group_found;
    assign quarter_position[q] = {QUARTER_INDEX_W'(q), first_group, group_index[first_group]};
  end

  // first PICKS non-empty quarters, in quarter order
  always_comb begin
    logic [RANK_W-1:0] rank;
    pick_valid = '0;
    pick_position = '0;
    rank = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int j = 0; j < PICKS; j++) begin
        if (quarter_found[q] && rank == RANK_W'(j)) begin
          pick_valid[j] = 1'b1;
          pick_position[j] = quarter_position[q];
        end
      end
      rank = rank + RANK_W'(quarter_found[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      grant_valid_q <= 1'b0;
      pick_valid_q <= '0;
    end else begin
      grant_valid_q <= issue_valid_q;
      pick_valid_q <= pick_valid & {PICKS{issue_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    grant_context_q <= issue_context_q;
    grant_set_q <= issue_set_q;
    pick_position_q <= pick_position;
  end

endmodule
