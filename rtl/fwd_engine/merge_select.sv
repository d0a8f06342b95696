module merge_select
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,

  input  logic                                merge_valid_q,
  input  logic [CONTEXTS-1:0]                 merge_context_q,
  input  logic [BANKS-1:0]                    return_granted_q,
  input  logic [BANKS-1:0][PICK_W-1:0]        return_pick_q,
  input  logic [BANKS-1:0][OFFSET_W-1:0]      return_offset_q,
  input  logic [BANKS-1:0][BITSTRING_W-1:0]   return_mask_q,
  input  logic [BANKS-1:0][STORED_W-1:0]      return_word_q,
  input  logic [BANKS-1:0]                    counting_q,
  input  logic [BANKS-1:0]                    parity_fault_q,
  input  logic [BANKS-1:0]                    invalid_fault_q,
  input  logic [BANKS-1:0]                    own_fault_q,

  output logic                                clear_valid_q,
  output logic [CONTEXTS-1:0]                 clear_context_q,
  output logic [PICKS-1:0][BITSTRING_W-1:0]   merged_q,
  output logic [PICKS-1:0][NEIGHBOR_W-1:0]    slot_neighbor_q,
  output logic [BANKS-1:0]                    own_granted_q,
  output logic [BANKS-1:0][OFFSET_W-1:0]      own_offset_q,
  output logic [BANKS-1:0]                    clear_parity_fault_q,
  output logic [BANKS-1:0]                    clear_invalid_fault_q,
  output logic [BANKS-1:0]                    clear_own_fault_q
);

  logic [BANKS-1:0][BANKS-1:0]         same;
  logic [BANKS-1:0][BANKS-1:0]         earlier;
  logic [BANKS-1:0]                    leader;
  logic [PICKS-1:0][BANKS-1:0]         slot_bank;
  logic [PICKS-1:0][BANKS-1:0]         member;
  logic [PICKS-1:0][NEIGHBOR_W-1:0]    slot_neighbor;
  logic [PICKS-1:0][BITSTRING_W-1:0]   merged;

  // neighbor matches and pick order between banks
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      for (int d = 0; d < BANKS; d++) begin
        same[c][d] = return_word_q[c][NEIGHBOR_W-1:0] == return_word_q[d][NEIGHBOR_W-1:0];
        earlier[c][d] = return_granted_q[d] && return_pick_q[d] < return_pick_q[c];
      end
    end
  end

  // the first counting pick of each neighbor leads its group
  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      leader[c] = counting_q[c];
      for (int d = 0; d < BANKS; d++) begin
        leader[c] = leader[c] && !(counting_q[d] && same[c][d] && earlier[c][d]);
      end
    end
  end

  // leaders placed in pick order
  always_comb begin
    for (int j = 0; j < PICKS; j++) begin
      member[j] = '0;
      slot_neighbor[j] = '0;
      for (int c = 0; c < BANKS; c++) begin
        slot_bank[j][c] = return_granted_q[c] && return_pick_q[c] == PICK_W'(j);
        slot_neighbor[j] |= {NEIGHBOR_W{slot_bank[j][c]}} & return_word_q[c][NEIGHBOR_W-1:0];
        for (int d = 0; d < BANKS; d++) begin
          member[j][d] |= slot_bank[j][c] && leader[c] && counting_q[d] && same[c][d];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PICKS; j++) begin
      merged[j] = '0;
      for (int d = 0; d < BANKS; d++) begin
        merged[j] |= {BITSTRING_W{member[j][d]}} & return_mask_q[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= merge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    clear_context_q <= merge_context_q;
    merged_q <= merged;
    slot_neighbor_q <= slot_neighbor;
    own_granted_q <= return_granted_q;
    own_offset_q <= return_offset_q;
    clear_parity_fault_q <= parity_fault_q;
    clear_invalid_fault_q <= invalid_fault_q;
    clear_own_fault_q <= own_fault_q;
  end

endmodule
