module return_check
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,

  input  logic                                read_valid_q,
  input  logic [CONTEXTS-1:0]                 read_context_q,
  input  logic [BANKS-1:0]                    bank_granted_q,
  input  logic [BANKS-1:0][PICK_W-1:0]        bank_pick_q,
  input  logic [BANKS-1:0][OFFSET_W-1:0]      bank_offset_q,
  input  logic [BANKS-1:0][BITSTRING_W-1:0]   read_mask,
  input  logic [BANKS-1:0][WORD_W-1:0]        read_word,

  output logic                                merge_valid_q,
  output logic [CONTEXTS-1:0]                 merge_context_q,
  output logic [BANKS-1:0]                    return_granted_q,
  output logic [BANKS-1:0][PICK_W-1:0]        return_pick_q,
  output logic [BANKS-1:0][OFFSET_W-1:0]      return_offset_q,
  output logic [BANKS-1:0][BITSTRING_W-1:0]   return_mask_q,
  output logic [BANKS-1:0][STORED_W-1:0]      return_word_q,
  output logic [BANKS-1:0]                    counting_q,
  output logic [BANKS-1:0]                    parity_fault_q,
  output logic [BANKS-1:0]                    invalid_fault_q,
  output logic [BANKS-1:0]                    own_fault_q
);

  localparam int PARITY_GROUP_W = BITSTRING_W / (PARITY_W - 1);
  localparam int BANK_POSITIONS = BITSTRING_W / BANKS;

  logic [BANKS-1:0] counting;
  logic [BANKS-1:0] parity_fault;
  logic [BANKS-1:0] invalid_fault;
  logic [BANKS-1:0] own_fault;

  // granted, valid, parity good, own bit set
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PARITY_W-1:0]       parity;
    logic [BANK_POSITIONS-1:0] bank_bits;
    logic                      parity_good;
    logic                      entry_valid;
    logic                      own_bit;

    for (genvar k = 0; k < PARITY_W - 1; k++) begin : g_parity
      assign parity[k] = ^read_mask[b][k*PARITY_GROUP_W +: PARITY_GROUP_W];
    end
    assign parity[PARITY_W-1] = ^read_word[b][WORD_VALID_BIT:0];

    for (genvar i = 0; i < BANK_POSITIONS; i++) begin : g_bank_bit
      assign bank_bits[i] = read_mask[b][i*BANKS + b];
    end

    assign parity_good = parity == read_word[b][WORD_PARITY_LSB +: PARITY_W];
    assign entry_valid = read_word[b][WORD_VALID_BIT];
    assign own_bit = bank_bits[bank_offset_q[b]];

    assign counting[b] = bank_granted_q[b] && parity_good && entry_valid && own_bit;
    assign parity_fault[b] = bank_granted_q[b] && !parity_good;
    assign invalid_fault[b] = bank_granted_q[b] && parity_good && !entry_valid;
    assign own_fault[b] = bank_granted_q[b] && parity_good && entry_valid && !own_bit;
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      merge_valid_q <= 1'b0;
      return_granted_q <= '0;
      counting_q <= '0;
      parity_fault_q <= '0;
      invalid_fault_q <= '0;
      own_fault_q <= '0;
    end else begin
      merge_valid_q <= read_valid_q;
      return_granted_q <= bank_granted_q;
      counting_q <= counting;
      parity_fault_q <= parity_fault;
      invalid_fault_q <= invalid_fault;
      own_fault_q <= own_fault;
    end
  end

  always_ff @(posedge clk) begin
    merge_context_q <= read_context_q;
    return_pick_q <= bank_pick_q;
    return_offset_q <= bank_offset_q;
    for (int b = 0; b < BANKS; b++) begin
      return_mask_q[b] <= read_mask[b];
      return_word_q[b] <= read_word[b][STORED_W-1:0];
    end
  end

endmodule
