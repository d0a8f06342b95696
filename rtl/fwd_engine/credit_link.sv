module credit_link
  import bier_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_q,
  input  logic                               scan_en,

  input  logic [$clog2(QUEUE_DEPTH+1)-1:0]   queue_count_q,
  input  logic [LANE_W-1:0]                  head_beat,
  input  logic [LANE_W-1:0]                  second_beat,
  output logic [1:0]                         pop_count,
  output logic                               second_skip,

  input  logic [SLOTS-1:0]                   rep_credit_q,
  output logic [SLOTS-1:0]                   rep_valid_q,
  output logic [LANE_W-1:0]                  rep_data0_q,
  output logic [LANE_W-1:0]                  rep_data1_q
);

  localparam int CREDIT_W = $clog2(SLOT_DEPTH + 1);

  logic [SLOTS-1:0][CREDIT_W-1:0] credit_q;
  logic [SLOTS-1:0]               open;
  logic [SLOTS-1:0]               send;
  logic                           one_waiting;
  logic                           two_waiting;
  logic                           second_readback;
  logic                           data0_clk;
  logic                           data1_clk;

  // oldest beat first, slot 0 first
  assign one_waiting = queue_count_q != '0;
  assign two_waiting = queue_count_q > 1;

  // readbacks go on slot 0 alone. The arbiter keeps each slot in order, and two readbacks of one
  // engine that stood in both slots could pass each other on lane 0 under one tag.
  assign second_readback = second_beat[LANE_KIND_LSB +: 2] != KIND_REPLICA;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      open[s] = credit_q[s] != '0;
    end
  end

  assign send[0] = one_waiting && open[0];
  assign send[1] = open[1] && (open[0] ? two_waiting : one_waiting) && !second_readback;
  assign pop_count = 2'(send[0]) + 2'(send[1]);

  // slot 1 takes the beat after the head when slot 0 sends too
  assign second_skip = open[0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 0; s < SLOTS; s++) begin
        credit_q[s] <= CREDIT_W'(SLOT_DEPTH);
      end
      rep_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        credit_q[s] <= credit_q[s] - CREDIT_W'(send[s]) + CREDIT_W'(rep_credit_q[s]);
      end
      rep_valid_q <= send;
    end
  end

  // beat registers load only when their slot sends
  clock_gate u_data0_gate (
    .clk        (clk),
    .enable     (send[0]),
    .test_enable(scan_en),
    .gated_clk  (data0_clk)
  );

  clock_gate u_data1_gate (
    .clk        (clk),
    .enable     (send[1]),
    .test_enable(scan_en),
    .gated_clk  (data1_clk)
  );

  always_ff @(posedge data0_clk) begin
    rep_data0_q <= head_beat;
  end

  always_ff @(posedge data1_clk) begin
    rep_data1_q <= second_beat;
  end

  credit_bound: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    credit_q[0] <= CREDIT_W'(SLOT_DEPTH) && credit_q[1] <= CREDIT_W'(SLOT_DEPTH));

endmodule
