module fwd_engine
  import bier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  input  logic                   in_cfg,
  input  logic [BEAT_W-1:0]      in_data,
  output logic                   ctx_free,
  output logic                   cfg_done,

  output logic [SLOTS-1:0]       rep_valid,
  output logic [LANE_W-1:0]      rep_data0,
  output logic [LANE_W-1:0]      rep_data1,
  input  logic [SLOTS-1:0]       rep_credit
);

  localparam int TOTAL_W = $clog2(PICKS + 1);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                                      rst_q;
  logic                                      in_valid_q;
  logic                                      in_cfg_q;
  logic [BEAT_W-1:0]                         in_data_q;
  logic                                      capture_clk;
  logic                                      cfg_hold;
  logic                                      cfg_wait;
  logic [SLOTS-1:0]                          rep_credit_q;
  logic                                      ctx_free_q;

  logic                                      init_active_q;
  logic [TABLE_ADDR_W-1:0]                   init_address_q;
  logic                                      announce;

  logic                                      issue_valid_q;
  logic [CONTEXTS-1:0]                       issue_context_q;
  logic [BITSTRING_W-1:0]                    issue_residual_q;
  logic [SET_W-1:0]                          issue_set_q;
  logic [CONTEXTS-1:0]                       busy_q;

  logic                                      grant_valid_q;
  logic [CONTEXTS-1:0]                       grant_context_q;
  logic [SET_W-1:0]                          grant_set_q;
  logic [PICKS-1:0]                          pick_valid_q;
  logic [PICKS-1:0][POSITION_W-1:0]          pick_position_q;

  logic                                      cfg_access;
  logic                                      cfg_write;
  logic [BANK_W-1:0]                         cfg_bank;
  logic [TABLE_ADDR_W-1:0]                   cfg_address;
  logic [BITSTRING_W-1:0]                    cfg_mask;
  logic [STORED_W-1:0]                       cfg_word;

  logic [BANKS-1:0]                          ram_ce;
  logic [BANKS-1:0]                          ram_we;
  logic [BANKS-1:0][TABLE_ADDR_W-1:0]        ram_address;
  logic [BITSTRING_W-1:0]                    ram_write_mask;
  logic [WORD_W-1:0]                         ram_write_word;
  logic [BANKS-1:0][BITSTRING_W-1:0]         read_mask;
  logic [BANKS-1:0][WORD_W-1:0]              read_word;

  logic                                      read_valid_q;
  logic [CONTEXTS-1:0]                       read_context_q;
  logic [BANKS-1:0]                          bank_granted_q;
  logic [BANKS-1:0][PICK_W-1:0]              bank_pick_q;
  logic [BANKS-1:0][OFFSET_W-1:0]            bank_offset_q;

  logic                                      merge_valid_q;
  logic [CONTEXTS-1:0]                       merge_context_q;
  logic [BANKS-1:0]                          return_granted_q;
  logic [BANKS-1:0][PICK_W-1:0]              return_pick_q;
  logic [BANKS-1:0][OFFSET_W-1:0]            return_offset_q;
  logic [BANKS-1:0][BITSTRING_W-1:0]         return_mask_q;
  logic [BANKS-1:0][STORED_W-1:0]            return_word_q;
  logic [BANKS-1:0]                          counting_q;
  logic [BANKS-1:0]                          parity_fault_q;
  logic [BANKS-1:0]                          invalid_fault_q;
  logic [BANKS-1:0]                          own_fault_q;

  logic                                      clear_valid_q;
  logic [CONTEXTS-1:0]                       clear_context_q;
  logic [BITSTRING_W-1:0]                    clear_residual_q;
  logic [PICKS-1:0][BITSTRING_W-1:0]         merged_q;
  logic [PICKS-1:0][NEIGHBOR_W-1:0]          slot_neighbor_q;
  logic [BANKS-1:0]                          own_granted_q;
  logic [BANKS-1:0][OFFSET_W-1:0]            own_offset_q;
  logic [BANKS-1:0]                          clear_parity_fault_q;
  logic [BANKS-1:0]                          clear_invalid_fault_q;
  logic [BANKS-1:0]                          clear_own_fault_q;

  logic                                      retire_valid_q;
  logic [CONTEXTS-1:0]                       retire_context_q;
  logic [PICKS-1:0][BITSTRING_W-1:0]         replica_q;
  logic [PICKS-1:0][NEIGHBOR_W-1:0]          replica_neighbor_q;
  logic [PICKS-1:0]                          replica_nonzero_q;
  logic [BITSTRING_W-1:0]                    next_residual_q;
  logic                                      residual_done_q;
  logic [BANKS-1:0]                          retire_parity_fault_q;
  logic [BANKS-1:0]                          retire_invalid_fault_q;
  logic [BANKS-1:0]                          retire_own_fault_q;
  logic                                      retire_commit;
  logic                                      retire_release;
  logic [TOTAL_W-1:0]                        replica_total;
  logic [SI_W-1:0]                           retire_si;
  logic [HANDLE_W-1:0]                       retire_handle;

  logic                                      readback_valid_q;
  logic [LANE_W-1:0]                         readback_beat_q;
  logic                                      readback_taken;
  logic [1:0]                                pop_count;
  logic [COUNT_W-1:0]                        queue_count_q;
  logic [LANE_W-1:0]                         head_beat;
  logic [LANE_W-1:0]                         second_beat;
  logic                                      second_skip;

  logic [STATUS_COUNTER_W-1:0]               parity_count_q;
  logic [STATUS_COUNTER_W-1:0]               invalid_count_q;
  logic [STATUS_COUNTER_W-1:0]               no_own_count_q;
  logic [STATUS_COUNTER_W-1:0]               done_count_q;
  logic [STATUS_COUNTER_W-1:0]               queued_count_q;

  // reset and input capture
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
      rep_credit_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      rep_credit_q <= rep_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_cfg_q <= in_cfg;
  end

  // the capture register holds a configuration beat one more cycle, for its table write
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (!cfg_hold),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_data_q <= in_data;
  end

  table_init u_init (
    .clk           (clk),
    .rst_q         (rst_q),
    .init_active_q (init_active_q),
    .init_address_q(init_address_q),
    .announce      (announce)
  );

  // s0 issue and s1 pick
  // the top sends a header with its table set in the low bits of the sub-domain field
  context_store u_contexts (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .load_valid      (in_valid_q && !in_cfg_q),
    .load_residual   (in_data_q[BITSTRING_W-1:0]),
    .load_set        (in_data_q[SUBDOMAIN_LSB +: SET_W]),
    .load_si         (in_data_q[SI_LSB +: SI_W]),
    .load_handle     (in_data_q[HANDLE_LSB +: HANDLE_W]),
    .issue_valid_q   (issue_valid_q),
    .issue_context_q (issue_context_q),
    .issue_residual_q(issue_residual_q),
    .issue_set_q     (issue_set_q),
    .merge_context_q (merge_context_q),
    .clear_residual_q(clear_residual_q),
    .retire_valid_q  (retire_valid_q),
    .retire_context_q(retire_context_q),
    .retire_commit   (retire_commit),
    .retire_release  (retire_release),
    .retire_residual (next_residual_q),
    .retire_si       (retire_si),
    .retire_handle   (retire_handle),
    .busy_q          (busy_q)
  );

  pick_encoder u_encoder (
    .clk             (clk),
    .rst_q           (rst_q),
    .issue_valid_q   (issue_valid_q),
    .issue_context_q (issue_context_q),
    .issue_residual_q(issue_residual_q),
    .issue_set_q     (issue_set_q),
    .grant_valid_q   (grant_valid_q),
    .grant_context_q (grant_context_q),
    .grant_set_q     (grant_set_q),
    .pick_valid_q    (pick_valid_q),
    .pick_position_q (pick_position_q)
  );

  // s2 grant and s3 read
  bank_grant u_grant (
    .clk            (clk),
    .rst_q          (rst_q),
    .issue_valid_q  (issue_valid_q),
    .issue_context_q(issue_context_q),
    .grant_valid_q  (grant_valid_q),
    .grant_context_q(grant_context_q),
    .grant_set_q    (grant_set_q),
    .pick_valid_q   (pick_valid_q),
    .pick_position_q(pick_position_q),
    .init_active_q  (init_active_q),
    .init_address_q (init_address_q),
    .cfg_access     (cfg_access),
    .cfg_write      (cfg_write),
    .cfg_bank       (cfg_bank),
    .cfg_address    (cfg_address),
    .cfg_mask       (cfg_mask),
    .cfg_word       (cfg_word),
    .cfg_wait       (cfg_wait),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_address    (ram_address),
    .ram_write_mask (ram_write_mask),
    .ram_write_word (ram_write_word),
    .read_valid_q   (read_valid_q),
    .read_context_q (read_context_q),
    .bank_granted_q (bank_granted_q),
    .bank_pick_q    (bank_pick_q),
    .bank_offset_q  (bank_offset_q)
  );

  table_bank u_bank0 (
    .clk       (clk),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .address   (ram_address[0]),
    .write_mask(ram_write_mask),
    .write_word(ram_write_word),
    .read_mask (read_mask[0]),
    .read_word (read_word[0])
  );

  table_bank u_bank1 (
    .clk       (clk),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .address   (ram_address[1]),
    .write_mask(ram_write_mask),
    .write_word(ram_write_word),
    .read_mask (read_mask[1]),
    .read_word (read_word[1])
  );

  table_bank u_bank2 (
    .clk       (clk),
    .ce        (ram_ce[2]),
    .we        (ram_we[2]),
    .address   (ram_address[2]),
    .write_mask(ram_write_mask),
    .write_word(ram_write_word),
    .read_mask (read_mask[2]),
    .read_word (read_word[2])
  );

  table_bank u_bank3 (
    .clk       (clk),
    .ce        (ram_ce[3]),
    .we        (ram_we[3]),
    .address   (ram_address[3]),
    .write_mask(ram_write_mask),
    .write_word(ram_write_word),
    .read_mask (read_mask[3]),
    .read_word (read_word[3])
  );

  // s3 check and s4 merge
  return_check u_check (
    .clk             (clk),
    .rst_q           (rst_q),
    .read_valid_q    (read_valid_q),
    .read_context_q  (read_context_q),
    .bank_granted_q  (bank_granted_q),
    .bank_pick_q     (bank_pick_q),
    .bank_offset_q   (bank_offset_q),
    .read_mask       (read_mask),
    .read_word       (read_word),
    .merge_valid_q   (merge_valid_q),
    .merge_context_q (merge_context_q),
    .return_granted_q(return_granted_q),
    .return_pick_q   (return_pick_q),
    .return_offset_q (return_offset_q),
    .return_mask_q   (return_mask_q),
    .return_word_q   (return_word_q),
    .counting_q      (counting_q),
    .parity_fault_q  (parity_fault_q),
    .invalid_fault_q (invalid_fault_q),
    .own_fault_q     (own_fault_q)
  );

  merge_select u_merge (
    .clk                  (clk),
    .rst_q                (rst_q),
    .merge_valid_q        (merge_valid_q),
    .merge_context_q      (merge_context_q),
    .return_granted_q     (return_granted_q),
    .return_pick_q        (return_pick_q),
    .return_offset_q      (return_offset_q),
    .return_mask_q        (return_mask_q),
    .return_word_q        (return_word_q),
    .counting_q           (counting_q),
    .parity_fault_q       (parity_fault_q),
    .invalid_fault_q      (invalid_fault_q),
    .own_fault_q          (own_fault_q),
    .clear_valid_q        (clear_valid_q),
    .clear_context_q      (clear_context_q),
    .merged_q             (merged_q),
    .slot_neighbor_q      (slot_neighbor_q),
    .own_granted_q        (own_granted_q),
    .own_offset_q         (own_offset_q),
    .clear_parity_fault_q (clear_parity_fault_q),
    .clear_invalid_fault_q(clear_invalid_fault_q),
    .clear_own_fault_q    (clear_own_fault_q)
  );

  // s5 clear
  clear_unit u_clear (
    .clk                   (clk),
    .rst_q                 (rst_q),
    .clear_valid_q         (clear_valid_q),
    .clear_context_q       (clear_context_q),
    .clear_residual_q      (clear_residual_q),
    .merged_q              (merged_q),
    .slot_neighbor_q       (slot_neighbor_q),
    .own_granted_q         (own_granted_q),
    .own_offset_q          (own_offset_q),
    .clear_parity_fault_q  (clear_parity_fault_q),
    .clear_invalid_fault_q (clear_invalid_fault_q),
    .clear_own_fault_q     (clear_own_fault_q),
    .retire_valid_q        (retire_valid_q),
    .retire_context_q      (retire_context_q),
    .replica_q             (replica_q),
    .replica_neighbor_q    (replica_neighbor_q),
    .replica_nonzero_q     (replica_nonzero_q),
    .next_residual_q       (next_residual_q),
    .residual_done_q       (residual_done_q),
    .retire_parity_fault_q (retire_parity_fault_q),
    .retire_invalid_fault_q(retire_invalid_fault_q),
    .retire_own_fault_q    (retire_own_fault_q)
  );

  // s6 retire into the replica queue
  replica_queue u_queue (
    .clk               (clk),
    .rst_q             (rst_q),
    .scan_en           (scan_en),
    .readback_valid_q  (readback_valid_q),
    .readback_beat_q   (readback_beat_q),
    .readback_taken    (readback_taken),
    .retire_valid_q    (retire_valid_q),
    .replica_q         (replica_q),
    .replica_neighbor_q(replica_neighbor_q),
    .replica_nonzero_q (replica_nonzero_q),
    .retire_context_q  (retire_context_q),
    .retire_si         (retire_si),
    .retire_handle     (retire_handle),
    .retire_commit     (retire_commit),
    .replica_total     (replica_total),
    .pop_count         (pop_count),
    .second_skip       (second_skip),
    .queue_count_q     (queue_count_q),
    .head_beat         (head_beat),
    .second_beat       (second_beat)
  );

  assign retire_release = retire_commit && residual_done_q;

  status_counters u_status (
    .clk                   (clk),
    .rst_q                 (rst_q),
    .retire_commit         (retire_commit),
    .retire_release        (retire_release),
    .replica_total         (replica_total),
    .retire_parity_fault_q (retire_parity_fault_q),
    .retire_invalid_fault_q(retire_invalid_fault_q),
    .retire_own_fault_q    (retire_own_fault_q),
    .parity_count_q        (parity_count_q),
    .invalid_count_q       (invalid_count_q),
    .no_own_count_q        (no_own_count_q),
    .done_count_q          (done_count_q),
    .queued_count_q        (queued_count_q)
  );

  credit_link u_link (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .queue_count_q(queue_count_q),
    .head_beat    (head_beat),
    .second_beat  (second_beat),
    .pop_count    (pop_count),
    .second_skip  (second_skip),
    .rep_credit_q (rep_credit_q),
    .rep_valid_q  (rep_valid),
    .rep_data0_q  (rep_data0),
    .rep_data1_q  (rep_data1)
  );

  // configuration
  config_port u_config (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .in_valid_q      (in_valid_q),
    .in_cfg_q        (in_cfg_q),
    .in_data_q       (in_data_q),
    .cfg_access      (cfg_access),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_address     (cfg_address),
    .cfg_mask        (cfg_mask),
    .cfg_word        (cfg_word),
    .cfg_hold        (cfg_hold),
    .cfg_wait        (cfg_wait),
    .return_mask_q   (return_mask_q),
    .return_word_q   (return_word_q),
    .parity_count_q  (parity_count_q),
    .invalid_count_q (invalid_count_q),
    .no_own_count_q  (no_own_count_q),
    .done_count_q    (done_count_q),
    .queued_count_q  (queued_count_q),
    .busy_q          (busy_q),
    .readback_valid_q(readback_valid_q),
    .readback_beat_q (readback_beat_q),
    .readback_taken  (readback_taken),
    .cfg_done_q      (cfg_done)
  );

  // context release pulses
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ctx_free_q <= 1'b0;
    end else begin
      ctx_free_q <= announce || retire_release;
    end
  end

  assign ctx_free = ctx_free_q;

  // chains are stitched after placement
  assign scan_out = '0;

  announce_alone: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    !(announce && retire_release));

endmodule
