module bank_grant
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,

  input  logic                                issue_valid_q,
  input  logic [CONTEXTS-1:0]                 issue_context_q,
  input  logic                                grant_valid_q,
  input  logic [CONTEXTS-1:0]                 grant_context_q,
  input  logic [SET_W-1:0]                    grant_set_q,
  input  logic [PICKS-1:0]                    pick_valid_q,
  input  logic [PICKS-1:0][POSITION_W-1:0]    pick_position_q,

  input  logic                                init_active_q,
  input  logic [TABLE_ADDR_W-1:0]             init_address_q,

  input  logic                                cfg_access,
  input  logic                                cfg_write,
  input  logic [BANK_W-1:0]                   cfg_bank,
  input  logic [TABLE_ADDR_W-1:0]             cfg_address,
  input  logic [BITSTRING_W-1:0]              cfg_mask,
  input  logic [STORED_W-1:0]                 cfg_word,
  output logic                                cfg_wait,

  output logic [BANKS-1:0]                    ram_ce,
  output logic [BANKS-1:0]                    ram_we,
  output logic [BANKS-1:0][TABLE_ADDR_W-1:0]  ram_address,
  output logic [BITSTRING_W-1:0]              ram_write_mask,
  output logic [WORD_W-1:0]                   ram_write_word,

  output logic                                read_valid_q,
  output logic [CONTEXTS-1:0]                 read_context_q,
  output logic [BANKS-1:0]                    bank_granted_q,
  output logic [BANKS-1:0][PICK_W-1:0]        bank_pick_q,
  output logic [BANKS-1:0][OFFSET_W-1:0]      bank_offset_q
);

  logic [CONTEXTS-1:0]            lost_q;
  logic                           favored_q;
  logic [BANKS-1:0]               bank_request;
  logic [BANKS-1:0]               cfg_hit;
  logic [BANKS-1:0][PICKS-1:0]    request;
  logic [BANKS-1:0][PICKS-1:0]    grant;
  logic [BANKS-1:0]               bank_granted;
  logic [BANKS-1:0][PICK_W-1:0]   bank_pick;
  logic [BANKS-1:0][OFFSET_W-1:0] bank_offset;

  // a context that lost a bank to a configuration access is favored at its next s2, where an
  // access waits a cycle, so no context loses to configuration twice in a row, whatever the
  // accesses' period. The wait does not look at the picks, to keep them off the address path.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lost_q <= '0;
      favored_q <= 1'b0;
    end else begin
      favored_q <= issue_valid_q && (lost_q & issue_context_q) != '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (grant_valid_q && grant_context_q[c]) begin
          lost_q[c] <= (bank_request & cfg_hit) != '0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < PICKS; j++) begin
        request[b][j] = pick_valid_q[j] && pick_position_q[j][BANK_W-1:0] == BANK_W'(b);
      end
      bank_request[b] = |request[b];
    end
  end

  assign cfg_wait = cfg_access && favored_q;

  // configuration first, then the lowest pick
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cfg_hit[b] = cfg_access && !cfg_wait && cfg_bank == BANK_W'(b);
      bank_pick[b] = '0;
      bank_offset[b] = '0;
      for (int j = 0; j < PICKS; j++) begin
        grant[b][j] = request[b][j] && !cfg_hit[b];
        for (int i = 0; i < j; i++) begin
          grant[b][j] = grant[b][j] && !request[b][i];
        end
        bank_pick[b] |= {PICK_W{grant[b][j]}} & PICK_W'(j);
        bank_offset[b] |= {OFFSET_W{grant[b][j]}} & pick_position_q[j][POSITION_W-1:BANK_W];
      end
      bank_granted[b] = |grant[b];
    end
  end

  // macro pins come straight from the grant, so the read happens at the end of this stage
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ram_ce[b] = init_active_q || cfg_hit[b] || bank_granted[b];
      ram_we[b] = init_active_q || (cfg_hit[b] && cfg_write);
      if (init_active_q) begin
        ram_address[b] = init_address_q;
      end else if (cfg_hit[b]) begin
        ram_address[b] = cfg_address;
      end else begin
        ram_address[b] = {grant_set_q, bank_offset[b]};
      end
    end
  end

  assign ram_write_mask = cfg_mask & {BITSTRING_W{!init_active_q}};
  assign ram_write_word = WORD_W'(cfg_word & {STORED_W{!init_active_q}});

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid_q <= 1'b0;
      bank_granted_q <= '0;
    end else begin
      read_valid_q <= grant_valid_q;
      bank_granted_q <= bank_granted;
    end
  end

  always_ff @(posedge clk) begin
    read_context_q <= grant_context_q;
    bank_pick_q <= bank_pick;
    bank_offset_q <= bank_offset;
  end

endmodule
