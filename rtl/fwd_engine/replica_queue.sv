module replica_queue
  import bier_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_q,
  input  logic                                   scan_en,

  input  logic                                   readback_valid_q,
  input  logic [LANE_W-1:0]                      readback_beat_q,
  output logic                                   readback_taken,

  input  logic                                   retire_valid_q,
  input  logic [CONTEXTS-1:0]                    retire_context_q,
  input  logic [PICKS-1:0][BITSTRING_W-1:0]      replica_q,
  input  logic [PICKS-1:0][NEIGHBOR_W-1:0]       replica_neighbor_q,
  input  logic [PICKS-1:0]                       replica_nonzero_q,
  input  logic [SI_W-1:0]                        retire_si,
  input  logic [HANDLE_W-1:0]                    retire_handle,
  output logic                                   retire_commit,
  output logic [$clog2(PICKS+1)-1:0]             replica_total,

  input  logic [1:0]                             pop_count,
  input  logic                                   second_skip,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]       queue_count_q,
  output logic [LANE_W-1:0]                      head_beat,
  output logic [LANE_W-1:0]                      second_beat
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int TOTAL_W = $clog2(PICKS + 1);
  localparam int BODY_W = LANE_NEIGHBOR_LSB + NEIGHBOR_W;

  logic [LANE_W-1:0]               entry [QUEUE_DEPTH];
  logic [INDEX_W-1:0]              head_q;
  logic [INDEX_W-1:0]              tail_q;
  logic [COUNT_W-1:0]              free_q;
  logic [CONTEXTS-1:0]             record_q;

  logic                            recorded;
  logic                            own_retire;
  logic [COUNT_W-1:0]              retire_need;
  logic [COUNT_W-1:0]              room;
  logic [PICKS-1:0][TOTAL_W-1:0]   rank;
  logic [PICKS-1:0][INDEX_W-1:0]   replica_index;
  logic [INDEX_W-1:0]              readback_index;
  logic [LANE_W-1:BODY_W]          replica_common;
  logic [COUNT_W-1:0]              written;

  // while a context is recorded, readbacks and other contexts leave PICKS entries free for it
  assign recorded = record_q != '0;
  assign own_retire = (record_q & retire_context_q) != '0;

  // readback first, then the whole iteration or nothing
  assign readback_taken = readback_valid_q && free_q > (recorded ? COUNT_W'(PICKS) : '0);
  assign room = free_q - COUNT_W'(readback_taken);

  always_comb begin
    replica_total = '0;
    for (int j = 0; j < PICKS; j++) begin
      rank[j] = replica_total;
      replica_total = replica_total + TOTAL_W'(replica_nonzero_q[j]);
    end
  end

  assign retire_need = COUNT_W'(replica_total) + ((recorded && !own_retire) ? COUNT_W'(PICKS) : '0);
  assign retire_commit = retire_valid_q && retire_need <= room;
  assign written = COUNT_W'(readback_taken) + (retire_commit ? COUNT_W'(replica_total) : '0);

  // write steering
  assign readback_index = tail_q;

  always_comb begin
    for (int j = 0; j < PICKS; j++) begin
      replica_index[j] = tail_q + INDEX_W'(readback_taken) + INDEX_W'(rank[j]);
    end
  end

  assign replica_common = {KIND_REPLICA, retire_si, retire_handle};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic              readback_select;
    logic [PICKS-1:0]  replica_select;
    logic              write_enable;
    logic [LANE_W-1:0] write_beat;
    logic              entry_clk;
    logic [LANE_W-1:0] entry_q;

    assign readback_select = readback_taken && readback_index == INDEX_W'(e);

    always_comb begin
      for (int j = 0; j < PICKS; j++) begin
        replica_select[j] = replica_nonzero_q[j] && replica_index[j] == INDEX_W'(e);
      end
    end

    assign write_enable = readback_select || (retire_commit && |replica_select);

    always_comb begin
      if (readback_select) begin
        write_beat = readback_beat_q;
      end else begin
        write_beat = {replica_common, {BODY_W{1'b0}}};
        for (int j = 0; j < PICKS; j++) begin
          write_beat[BODY_W-1:0] |= {BODY_W{replica_select[j]}} & {replica_neighbor_q[j], replica_q[j]};
        end
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_beat;
    end

    assign entry[e] = entry_q;
  end

  // the first context refused for room is recorded until its iteration is queued
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      record_q <= '0;
    end else if (retire_valid_q && !retire_commit && !recorded) begin
      record_q <= retire_context_q;
    end else if (retire_commit && own_retire) begin
      record_q <= '0;
    end
  end

  // pointers wrap by overflow, which needs a power-of-two depth
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_q <= '0;
      tail_q <= '0;
      queue_count_q <= '0;
      free_q <= COUNT_W'(QUEUE_DEPTH);
    end else begin
      head_q <= head_q + INDEX_W'(pop_count);
      tail_q <= tail_q + INDEX_W'(written);
      queue_count_q <= queue_count_q + written - COUNT_W'(pop_count);
      free_q <= free_q - written + COUNT_W'(pop_count);
    end
  end

  assign head_beat = entry[head_q];
  assign second_beat = entry[head_q + INDEX_W'(second_skip)];

  queue_bounds: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    queue_count_q + free_q == COUNT_W'(QUEUE_DEPTH) && COUNT_W'(pop_count) <= queue_count_q);

  // record rules
  readback_leaves_reserve: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    recorded && readback_taken |-> free_q - 1'b1 >= COUNT_W'(PICKS));

  other_leaves_reserve: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    recorded && retire_commit && !own_retire |-> free_q - written >= COUNT_W'(PICKS));

  // once PICKS entries are free they stay free, so the recorded context is queued at its next S6,
  // within 14 cycles because at most seven other contexts issue ahead of it and six stages follow
  record_bound: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    $past(recorded && free_q >= COUNT_W'(PICKS), 14)
      && $past(recorded, 13) && $past(recorded, 12) && $past(recorded, 11) && $past(recorded, 10)
      && $past(recorded, 9) && $past(recorded, 8) && $past(recorded, 7) && $past(recorded, 6)
      && $past(recorded, 5) && $past(recorded, 4) && $past(recorded, 3) && $past(recorded, 2)
      && $past(recorded, 1)
    |-> !recorded);

endmodule
