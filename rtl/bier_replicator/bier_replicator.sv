module bier_replicator
  import bier_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       hdr_valid,
  input  logic                       hdr_cfg,
  input  logic [BEAT_W-1:0]          hdr_data,
  output logic                       hdr_ready,

  output logic                       rep0_valid,
  output logic [LANE_W-1:0]          rep0_data,
  input  logic                       rep0_credit,
  output logic                       rep1_valid,
  output logic [LANE_W-1:0]          rep1_data,
  input  logic                       rep1_credit,
  output logic                       rep2_valid,
  output logic [LANE_W-1:0]          rep2_data,
  input  logic                       rep2_credit,
  output logic                       rep3_valid,
  output logic [LANE_W-1:0]          rep3_data,
  input  logic                       rep3_credit,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ENGINE_W = $clog2(ENGINES);
  localparam int FREE_W = $clog2(CONTEXTS + 1);
  localparam int SKID_DEPTH = 2;
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam int PARITY_GROUP = BITSTRING_W / (PARITY_W - 1);

  function automatic logic [PARITY_W-1:0] entry_parity(input logic [BEAT_W-1:0] beat);
    logic [PARITY_W-1:0] parity;
    for (int k = 0; k < PARITY_W - 1; k++) begin
      parity[k] = ^beat[k*PARITY_GROUP +: PARITY_GROUP];
    end
    parity[PARITY_W-1] = ^{beat[CFG_VALID_BIT], beat[CFG_NEIGHBOR_LSB +: NEIGHBOR_W]};
    return parity;
  endfunction

  // reset
  logic sync_rst_n;
  logic rst_q;

  reset_synchronizer u_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_q <= sync_rst_n;
  end

  // engine ports
  logic [ENGINES-1:0]    in_valid_q;
  logic [ENGINES-1:0]    in_cfg_q;
  logic [BEAT_W-1:0]     in_data_q;
  logic [ENGINES-1:0]    engine_ctx_free;
  logic [ENGINES-1:0]    engine_cfg_done;
  logic [SLOTS-1:0]      engine_rep_valid [ENGINES];
  logic [LANE_W-1:0]     engine_rep_data0 [ENGINES];
  logic [LANE_W-1:0]     engine_rep_data1 [ENGINES];
  logic [SLOTS-1:0]      engine_rep_credit [ENGINES];
  logic [SCAN_CHAINS-1:0] engine_scan_out [ENGINES];
  logic [SCAN_CHAINS-1:0] arbiter_scan_out;

  // link register
  logic              hdr_ready_q;
  logic              accept;
  logic              link_clk;
  logic              link_valid_q;
  logic              link_cfg_q;
  logic [BEAT_W-1:0] link_data_q;
  logic              link_empty;
  logic [PARITY_W-1:0] link_parity;

  assign hdr_ready = hdr_ready_q;
  assign accept = hdr_valid && hdr_ready_q;

  clock_gate u_link_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= accept;
    end
  end

  always_ff @(posedge link_clk) begin
    link_cfg_q <= hdr_cfg;
    link_data_q <= hdr_data;
  end

  assign link_empty = link_data_q[BITSTRING_W-1:0] == '0;
  assign link_parity = entry_parity(link_data_q);

  // skid buffer
  // every link beat is written, and one taken at once from the link register is retired in the same cycle
  logic [SKID_DEPTH-1:0]   skid_cfg;
  logic [SKID_DEPTH-1:0]   skid_empty;
  logic [BEAT_W-1:0]       skid_data [SKID_DEPTH];
  logic [PARITY_W-1:0]     skid_parity [SKID_DEPTH];
  logic                    skid_write_ptr_q;
  logic                    skid_read_ptr_q;
  logic [SKID_COUNT_W-1:0] skid_count_q;
  logic [SKID_COUNT_W-1:0] skid_count_next;

  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    logic              skid_clk;
    logic              cfg_q;
    logic              empty_q;
    logic [BEAT_W-1:0] data_q;
    logic [PARITY_W-1:0] parity_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (link_valid_q && skid_write_ptr_q == 1'(k)),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      cfg_q <= link_cfg_q;
      empty_q <= link_empty;
      data_q <= link_data_q;
      parity_q <= link_parity;
    end

    assign skid_cfg[k] = cfg_q;
    assign skid_empty[k] = empty_q;
    assign skid_data[k] = data_q;
    assign skid_parity[k] = parity_q;
  end

  // head beat, picked by one-hot select registers that mirror the skid pointers
  logic                  head_link_q;
  logic [SKID_DEPTH-1:0] head_entry_q;
  logic                  head_valid;
  logic                  head_cfg;
  logic                  head_empty;
  logic [BEAT_W-1:0]     head_data;
  logic [PARITY_W-1:0]   head_parity;
  logic [1:0]            head_op;
  logic [ENGINE_W-1:0]   head_engine;

  always_comb begin
    head_cfg = head_link_q && link_cfg_q;
    head_empty = head_link_q && link_empty;
    head_data = head_link_q ? link_data_q : '0;
    head_parity = head_link_q ? link_parity : '0;
    for (int k = 0; k < SKID_DEPTH; k++) begin
      head_cfg = head_cfg || (head_entry_q[k] && skid_cfg[k]);
      head_empty = head_empty || (head_entry_q[k] && skid_empty[k]);
      head_data = head_data | (head_entry_q[k] ? skid_data[k] : '0);
      head_parity = head_parity | (head_entry_q[k] ? skid_parity[k] : '0);
    end
  end

  assign head_valid = !head_link_q || link_valid_q;
  assign head_op = head_data[CFG_OP_LSB +: 2];
  assign head_engine = head_data[CFG_ENGINE_LSB +: ENGINE_W];

  // table set of the head, matched against the registered tags
  logic [SETS-1:0]                  tag_valid_q;
  logic [SUBDOMAIN_W-1:0]           tag_subdomain_q [SETS];
  logic [SI_W-1:0]                  tag_si_q [SETS];
  logic [SETS-1:0][SET_TAG_W-1:0]   set_tags;
  logic [SETS-1:0]                  set_match;
  logic                             matched;
  logic [SET_W-1:0]                 head_set;

  for (genvar k = 0; k < SETS; k++) begin : g_match
    assign set_tags[k] = {tag_valid_q[k], tag_subdomain_q[k], tag_si_q[k]};
    assign set_match[k] = tag_valid_q[k] && tag_subdomain_q[k] == head_data[SUBDOMAIN_LSB +: SUBDOMAIN_W]
                          && tag_si_q[k] == head_data[SI_LSB +: SI_W];
  end

  // lowest matching set
  always_comb begin
    head_set = '0;
    for (int k = SETS - 1; k >= 0; k--) begin
      if (set_match[k]) begin
        head_set = SET_W'(k);
      end
    end
  end

  assign matched = set_match != '0;

  // engine bookkeeping
  logic [ENGINES-1:0]  ctx_free_q;
  logic [ENGINES-1:0]  cfg_done_q;
  logic [ENGINES-1:0]  announced_q;
  logic [ENGINES-1:0]  pending_q;
  logic [ENGINES-1:0]  outstanding;
  logic [FREE_W-1:0]   free_count_q [ENGINES];
  logic [ENGINES-1:0]  engine_open;
  logic [ENGINE_W-1:0] last_engine_q;

  assign outstanding = pending_q & ~cfg_done_q;

  for (genvar e = 0; e < ENGINES; e++) begin : g_open
    assign engine_open[e] = free_count_q[e] != '0;
  end

  // steering, round robin from the engine after the last one chosen
  logic [ENGINES-1:0]  steer_choice;
  logic [ENGINE_W-1:0] steer_engine;

  always_comb begin
    logic [ENGINE_W-1:0] candidate;
    steer_choice = '0;
    steer_engine = last_engine_q;
    for (int i = ENGINES; i >= 1; i--) begin
      candidate = last_engine_q + ENGINE_W'(i);
      if (engine_open[candidate]) begin
        steer_engine = candidate;
      end
    end
    steer_choice[steer_engine] = engine_open[steer_engine];
  end

  // head decision
  logic               handle;
  logic               drop_unmatched;
  logic               drop_empty;
  logic               steer;
  logic               pop;
  logic [ENGINES-1:0] cfg_targets;
  logic [ENGINES-1:0] dispatch;
  logic [ENGINES-1:0] steered;
  logic               tag_write_op;

  assign handle = head_valid && outstanding == '0;
  assign drop_unmatched = !head_cfg && !matched;
  assign drop_empty = !head_cfg && matched && head_empty;
  assign steer = !head_cfg && matched && !head_empty;
  assign pop = handle && (head_cfg || drop_unmatched || drop_empty || engine_open != '0);

  // a tag write reaches no engine
  assign tag_write_op = head_op == OP_WRITE && head_data[CFG_TAG_WRITE_BIT];

  always_comb begin
    if (tag_write_op) begin
      cfg_targets = '0;
    end else if (head_op == OP_WRITE || head_op == OP_INJECT) begin
      cfg_targets = '1;
    end else begin
      cfg_targets = ENGINES'(1) << head_engine;
    end
  end

  assign steered = (handle && steer) ? steer_choice : '0;
  assign dispatch = (handle && head_cfg) ? cfg_targets : steered;

  // tag writes
  // a tag write completes in the cycle it is handled, and the beat behind it is handled one
  // cycle later at the earliest, so a header behind it always matches against the new tag
  logic             tag_write;
  logic [SET_W-1:0] tag_set;

  assign tag_write = handle && head_cfg && tag_write_op;
  assign tag_set = head_data[CFG_ADDR_LSB + POSITION_W +: SET_W];

  for (genvar k = 0; k < SETS; k++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        tag_valid_q[k] <= 1'b1;
        tag_subdomain_q[k] <= '0;
        tag_si_q[k] <= SI_W'(k);
      end else if (tag_write && tag_set == SET_W'(k)) begin
        tag_valid_q[k] <= head_data[CFG_VALID_BIT];
        tag_subdomain_q[k] <= head_data[SI_W +: SUBDOMAIN_W];
        tag_si_q[k] <= head_data[SI_W-1:0];
      end
    end
  end

  // dispatch data
  logic [BEAT_W-1:0] dispatch_data;
  logic [STATUS_COUNTER_W-1:0] unmatched_drops_q;
  logic [STATUS_COUNTER_W-1:0] empty_drops_q;
  logic [STATUS_COUNTER_W-1:0] unmatched_drops;
  logic [STATUS_COUNTER_W-1:0] empty_drops;
  logic                        drop_unmatched_q;
  logic                        drop_empty_q;
  logic              dispatch_clk;

  always_comb begin
    dispatch_data = head_data;
    if (!head_cfg) begin
      dispatch_data[SUBDOMAIN_LSB +: SUBDOMAIN_W] = SUBDOMAIN_W'(head_set);
    end
    if (head_cfg && head_op == OP_WRITE) begin
      dispatch_data[CFG_PARITY_LSB +: PARITY_W] = head_parity;
    end
    if (head_cfg && head_op == OP_STATUS) begin
      dispatch_data[STATUS_UNMATCHED_DROPS_LSB +: STATUS_COUNTER_W] = unmatched_drops;
      dispatch_data[STATUS_EMPTY_DROPS_LSB +: STATUS_COUNTER_W] = empty_drops;
      dispatch_data[STATUS_FREE_LSB +: FREE_W] = free_count_q[head_engine];
      dispatch_data[SET_TAGS_DATA_LSB +: SETS * SET_TAG_W] = set_tags;
    end
  end

  clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    in_data_q <= dispatch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= '0;
      in_cfg_q <= '0;
    end else begin
      in_valid_q <= dispatch;
      in_cfg_q <= {ENGINES{head_cfg}};
    end
  end

  // skid pointers and link flow control
  logic skid_read_ptr_next;

  assign skid_count_next = skid_count_q + SKID_COUNT_W'(link_valid_q) - SKID_COUNT_W'(pop);
  assign skid_read_ptr_next = skid_read_ptr_q ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      skid_write_ptr_q <= 1'b0;
      skid_read_ptr_q <= 1'b0;
      skid_count_q <= '0;
      head_link_q <= 1'b1;
      head_entry_q <= '0;
      hdr_ready_q <= 1'b0;
    end else begin
      skid_write_ptr_q <= skid_write_ptr_q ^ link_valid_q;
      skid_read_ptr_q <= skid_read_ptr_next;
      skid_count_q <= skid_count_next;
      head_link_q <= skid_count_next == '0;
      for (int k = 0; k < SKID_DEPTH; k++) begin
        head_entry_q[k] <= skid_count_next != '0 && skid_read_ptr_next == 1'(k);
      end
      hdr_ready_q <= announced_q == '1 && skid_count_next + SKID_COUNT_W'(accept) < SKID_COUNT_W'(SKID_DEPTH);
    end
  end

  // drop counters
  // a drop is added one cycle late, to keep the head decision off the increment, and the
  // counts read by a status beat include that pending drop
  assign unmatched_drops = unmatched_drops_q + STATUS_COUNTER_W'(drop_unmatched_q);
  assign empty_drops = empty_drops_q + STATUS_COUNTER_W'(drop_empty_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_unmatched_q <= 1'b0;
      drop_empty_q <= 1'b0;
      unmatched_drops_q <= '0;
      empty_drops_q <= '0;
    end else begin
      drop_unmatched_q <= handle && drop_unmatched;
      drop_empty_q <= handle && drop_empty;
      unmatched_drops_q <= unmatched_drops;
      empty_drops_q <= empty_drops;
    end
  end

  // contexts and configuration acknowledgements
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ctx_free_q <= '0;
      cfg_done_q <= '0;
      announced_q <= '0;
      pending_q <= '0;
      last_engine_q <= ENGINE_W'(ENGINES - 1);
    end else begin
      ctx_free_q <= engine_ctx_free;
      cfg_done_q <= engine_cfg_done;
      announced_q <= announced_q | ctx_free_q;
      pending_q <= outstanding | ((handle && head_cfg) ? cfg_targets : '0);
      if (steered != '0) begin
        last_engine_q <= steer_engine;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_free
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        free_count_q[e] <= '0;
      end else begin
        free_count_q[e] <= free_count_q[e] + FREE_W'(ctx_free_q[e]) - FREE_W'(steered[e]);
      end
    end
  end

  skid_overflow : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(link_valid_q && skid_count_q == SKID_COUNT_W'(SKID_DEPTH)));

  // partitions
  fwd_engine u_engine0 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out  (engine_scan_out[0]),
    .in_valid  (in_valid_q[0]),
    .in_cfg    (in_cfg_q[0]),
    .in_data   (in_data_q),
    .ctx_free  (engine_ctx_free[0]),
    .cfg_done  (engine_cfg_done[0]),
    .rep_valid (engine_rep_valid[0]),
    .rep_data0 (engine_rep_data0[0]),
    .rep_data1 (engine_rep_data1[0]),
    .rep_credit(engine_rep_credit[0])
  );

  fwd_engine u_engine1 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out  (engine_scan_out[1]),
    .in_valid  (in_valid_q[1]),
    .in_cfg    (in_cfg_q[1]),
    .in_data   (in_data_q),
    .ctx_free  (engine_ctx_free[1]),
    .cfg_done  (engine_cfg_done[1]),
    .rep_valid (engine_rep_valid[1]),
    .rep_data0 (engine_rep_data0[1]),
    .rep_data1 (engine_rep_data1[1]),
    .rep_credit(engine_rep_credit[1])
  );

  fwd_engine u_engine2 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out  (engine_scan_out[2]),
    .in_valid  (in_valid_q[2]),
    .in_cfg    (in_cfg_q[2]),
    .in_data   (in_data_q),
    .ctx_free  (engine_ctx_free[2]),
    .cfg_done  (engine_cfg_done[2]),
    .rep_valid (engine_rep_valid[2]),
    .rep_data0 (engine_rep_data0[2]),
    .rep_data1 (engine_rep_data1[2]),
    .rep_credit(engine_rep_credit[2])
  );

  fwd_engine u_engine3 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out  (engine_scan_out[3]),
    .in_valid  (in_valid_q[3]),
    .in_cfg    (in_cfg_q[3]),
    .in_data   (in_data_q),
    .ctx_free  (engine_ctx_free[3]),
    .cfg_done  (engine_cfg_done[3]),
    .rep_valid (engine_rep_valid[3]),
    .rep_data0 (engine_rep_data0[3]),
    .rep_data1 (engine_rep_data1[3]),
    .rep_credit(engine_rep_credit[3])
  );

  replica_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out       (arbiter_scan_out),
    .eng0_rep_valid (engine_rep_valid[0]),
    .eng0_rep_data0 (engine_rep_data0[0]),
    .eng0_rep_data1 (engine_rep_data1[0]),
    .eng0_rep_credit(engine_rep_credit[0]),
    .eng1_rep_valid (engine_rep_valid[1]),
    .eng1_rep_data0 (engine_rep_data0[1]),
    .eng1_rep_data1 (engine_rep_data1[1]),
    .eng1_rep_credit(engine_rep_credit[1]),
    .eng2_rep_valid (engine_rep_valid[2]),
    .eng2_rep_data0 (engine_rep_data0[2]),
    .eng2_rep_data1 (engine_rep_data1[2]),
    .eng2_rep_credit(engine_rep_credit[2]),
    .eng3_rep_valid (engine_rep_valid[3]),
    .eng3_rep_data0 (engine_rep_data0[3]),
    .eng3_rep_data1 (engine_rep_data1[3]),
    .eng3_rep_credit(engine_rep_credit[3]),
    .lane0_valid    (rep0_valid),
    .lane0_data     (rep0_data),
    .lane0_credit   (rep0_credit),
    .lane1_valid    (rep1_valid),
    .lane1_data     (rep1_data),
    .lane1_credit   (rep1_credit),
    .lane2_valid    (rep2_valid),
    .lane2_data     (rep2_data),
    .lane2_credit   (rep2_credit),
    .lane3_valid    (rep3_valid),
    .lane3_data     (rep3_data),
    .lane3_credit   (rep3_credit)
  );

  // scan map
  assign scan_out = {arbiter_scan_out, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0], SCAN_CHAINS'(0)};

endmodule
