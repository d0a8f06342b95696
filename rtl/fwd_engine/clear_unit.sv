module clear_unit
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,

  input  logic                                clear_valid_q,
  input  logic [CONTEXTS-1:0]                 clear_context_q,
  input  logic [BITSTRING_W-1:0]              clear_residual_q,
  input  logic [PICKS-1:0][BITSTRING_W-1:0]   merged_q,
  input  logic [PICKS-1:0][NEIGHBOR_W-1:0]    slot_neighbor_q,
  input  logic [BANKS-1:0]                    own_granted_q,
  input  logic [BANKS-1:0][OFFSET_W-1:0]      own_offset_q,
  input  logic [BANKS-1:0]                    clear_parity_fault_q,
  input  logic [BANKS-1:0]                    clear_invalid_fault_q,
  input  logic [BANKS-1:0]                    clear_own_fault_q,

  output logic                                retire_valid_q,
  output logic [CONTEXTS-1:0]                 retire_context_q,
  output logic [PICKS-1:0][BITSTRING_W-1:0]   replica_q,
  output logic [PICKS-1:0][NEIGHBOR_W-1:0]    replica_neighbor_q,
  output logic [PICKS-1:0]                    replica_nonzero_q,
  output logic [BITSTRING_W-1:0]              next_residual_q,
  output logic                                residual_done_q,
  output logic [BANKS-1:0]                    retire_parity_fault_q,
  output logic [BANKS-1:0]                    retire_invalid_fault_q,
  output logic [BANKS-1:0]                    retire_own_fault_q
);

  logic [BITSTRING_W-1:0]            given [PICKS];
  logic [PICKS-1:0][BITSTRING_W-1:0] replica;
  logic [BITSTRING_W-1:0]            own;
  logic [BITSTRING_W-1:0]            next_residual;

  // sequential rule: a leader gives no bit that an earlier leader gives
  assign given[0] = '0;

  for (genvar j = 1; j < PICKS; j++) begin : g_given
    assign given[j] = given[j-1] | merged_q[j-1];
  end

  for (genvar j = 0; j < PICKS; j++) begin : g_replica
    assign replica[j] = clear_residual_q & merged_q[j] & ~given[j];
  end

  // own bits of granted picks, which clear even when the lookup failed
  for (genvar i = 0; i < BITSTRING_W; i++) begin : g_own
    assign own[i] = own_granted_q[i % BANKS] && own_offset_q[i % BANKS] == OFFSET_W'(i / BANKS);
  end

  assign next_residual = clear_residual_q & ~(given[PICKS-1] | merged_q[PICKS-1] | own);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= clear_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    retire_context_q <= clear_context_q;
    replica_q <= replica;
    replica_neighbor_q <= slot_neighbor_q;
    for (int j = 0; j < PICKS; j++) begin
      replica_nonzero_q[j] <= |replica[j];
    end
    next_residual_q <= next_residual;
    residual_done_q <= !(|next_residual);
    retire_parity_fault_q <= clear_parity_fault_q;
    retire_invalid_fault_q <= clear_invalid_fault_q;
    retire_own_fault_q <= clear_own_fault_q;
  end

endmodule
