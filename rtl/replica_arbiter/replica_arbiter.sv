module replica_arbiter
  import bier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [SLOTS-1:0]       eng0_rep_valid,
  input  logic [LANE_W-1:0]      eng0_rep_data0,
  input  logic [LANE_W-1:0]      eng0_rep_data1,
  output logic [SLOTS-1:0]       eng0_rep_credit,
  input  logic [SLOTS-1:0]       eng1_rep_valid,
  input  logic [LANE_W-1:0]      eng1_rep_data0,
  input  logic [LANE_W-1:0]      eng1_rep_data1,
  output logic [SLOTS-1:0]       eng1_rep_credit,
  input  logic [SLOTS-1:0]       eng2_rep_valid,
  input  logic [LANE_W-1:0]      eng2_rep_data0,
  input  logic [LANE_W-1:0]      eng2_rep_data1,
  output logic [SLOTS-1:0]       eng2_rep_credit,
  input  logic [SLOTS-1:0]       eng3_rep_valid,
  input  logic [LANE_W-1:0]      eng3_rep_data0,
  input  logic [LANE_W-1:0]      eng3_rep_data1,
  output logic [SLOTS-1:0]       eng3_rep_credit,

  output logic                   lane0_valid,
  output logic [LANE_W-1:0]      lane0_data,
  input  logic                   lane0_credit,
  output logic                   lane1_valid,
  output logic [LANE_W-1:0]      lane1_data,
  input  logic                   lane1_credit,
  output logic                   lane2_valid,
  output logic [LANE_W-1:0]      lane2_data,
  input  logic                   lane2_credit,
  output logic                   lane3_valid,
  output logic [LANE_W-1:0]      lane3_data,
  input  logic                   lane3_credit
);

  localparam int BUFFERS = ENGINES * SLOTS;
  localparam int ENGINE_W = $clog2(ENGINES);
  localparam int BUFFER_W = $clog2(BUFFERS);
  localparam int POINTER_W = $clog2(SLOT_DEPTH);
  localparam int COUNT_W = $clog2(SLOT_DEPTH + 1);
  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

  function automatic logic [BUFFERS-1:0] rotate_down(input logic [BUFFERS-1:0] value, input logic [BUFFER_W-1:0] first);
    logic [BUFFERS-1:0] rotated;
    for (int j = 0; j < BUFFERS; j++) begin
      rotated[j] = value[(j + int'(first)) % BUFFERS];
    end
    return rotated;
  endfunction

  function automatic logic [BUFFERS-1:0] rotate_up(input logic [BUFFERS-1:0] value, input logic [BUFFER_W-1:0] first);
    logic [BUFFERS-1:0] rotated;
    for (int j = 0; j < BUFFERS; j++) begin
      rotated[(j + int'(first)) % BUFFERS] = value[j];
    end
    return rotated;
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign scan_out = '0;

  // engine and lane ports
  logic [BUFFERS-1:0] port_valid;
  logic [LANE_W-1:0]  port_data [BUFFERS];
  logic [BUFFERS-1:0] credit_return_q;
  logic [LANES-1:0]   lane_credit_in;
  logic [LANES-1:0]   lane_valid_q;
  logic [LANE_W-1:0]  lane_data [LANES];

  assign port_valid = {eng3_rep_valid, eng2_rep_valid, eng1_rep_valid, eng0_rep_valid};
  assign port_data[0] = eng0_rep_data0;
  assign port_data[1] = eng0_rep_data1;
  assign port_data[2] = eng1_rep_data0;
  assign port_data[3] = eng1_rep_data1;
  assign port_data[4] = eng2_rep_data0;
  assign port_data[5] = eng2_rep_data1;
  assign port_data[6] = eng3_rep_data0;
  assign port_data[7] = eng3_rep_data1;
  assign {eng3_rep_credit, eng2_rep_credit, eng1_rep_credit, eng0_rep_credit} = credit_return_q;

  assign lane_credit_in = {lane3_credit, lane2_credit, lane1_credit, lane0_credit};
  assign lane0_valid = lane_valid_q[0];
  assign lane1_valid = lane_valid_q[1];
  assign lane2_valid = lane_valid_q[2];
  assign lane3_valid = lane_valid_q[3];
  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];

  // input capture
  logic [BUFFERS-1:0] capture_valid_q;
  logic [LANE_W-1:0]  capture_data_q [BUFFERS];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      capture_valid_q <= '0;
    end else begin
      capture_valid_q <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data_q <= port_data;
  end

  // slot buffers
  logic [BUFFERS-1:0] head_valid;
  logic [BUFFERS-1:0] head_readback;
  logic [BUFFERS-1:0] pop;
  logic [LANE_W-1:0]  read_data [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [POINTER_W-1:0] write_ptr_q;
    logic [POINTER_W-1:0] read_ptr_q;
    logic [COUNT_W-1:0]   count_q;
    logic [POINTER_W-1:0] head_ptr;
    logic [LANE_W-1:0]    entry_data [SLOT_DEPTH];
    logic [1:0]           entry_kind [SLOT_DEPTH];

    for (genvar k = 0; k < SLOT_DEPTH; k++) begin : g_entry
      logic              entry_clk;
      logic [LANE_W-1:0] data_q;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (capture_valid_q[b] && write_ptr_q == POINTER_W'(k)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= capture_data_q[b];
      end

      assign entry_data[k] = data_q;
      assign entry_kind[k] = data_q[LANE_KIND_LSB +: 2];
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
      end else begin
        write_ptr_q <= write_ptr_q + POINTER_W'(capture_valid_q[b]);
        read_ptr_q <= read_ptr_q + POINTER_W'(credit_return_q[b]);
        count_q <= count_q + COUNT_W'(capture_valid_q[b]) - COUNT_W'(credit_return_q[b]);
      end
    end

    // a pop reaches the pointer and count one cycle late, from the credit return register,
    // to keep the allocation off the counter logic; the popped entry is read out meanwhile
    assign head_ptr = read_ptr_q + POINTER_W'(credit_return_q[b]);
    assign head_valid[b] = count_q > COUNT_W'(credit_return_q[b]);
    assign head_readback[b] = entry_kind[head_ptr] != KIND_REPLICA;
    assign read_data[b] = entry_data[read_ptr_q];

    overflow : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(capture_valid_q[b] && count_q == COUNT_W'(SLOT_DEPTH) && !credit_return_q[b]));
  end

  // lane credits
  logic [LANES-1:0]   lane_credit_q;
  logic [CREDIT_W-1:0] lane_credits_q [LANES];
  logic [LANES-1:0]   lane_open;
  logic [LANES-1:0]   lane_grant;
  logic [LANES-1:0]   lane_go_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lane_credit_q <= '0;
    end else begin
      lane_credit_q <= lane_credit_in;
    end
  end

  // a grant is charged from lane_go_q one cycle late, so the open test takes it off first
  for (genvar l = 0; l < LANES; l++) begin : g_lane_credit
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        lane_credits_q[l] <= CREDIT_W'(LANE_CREDITS);
      end else begin
        lane_credits_q[l] <= lane_credits_q[l] + CREDIT_W'(lane_credit_q[l]) - CREDIT_W'(lane_go_q[l]);
      end
    end

    assign lane_open[l] = lane_credits_q[l] > CREDIT_W'(lane_go_q[l]);
  end

  // allocation
  logic [BUFFER_W-1:0] replica_ptr_q;
  logic [ENGINE_W-1:0] readback_ptr_q;
  logic [BUFFER_W-1:0] readback_start;
  logic [BUFFERS-1:0]  rotated_replica;
  logic [BUFFERS-1:0]  rotated_readback;
  logic [BUFFERS-1:0]  readback_first;
  logic [BUFFERS-1:0]  readback_select;
  logic [ENGINE_W-1:0] readback_engine;
  logic                take_readback;
  logic [LANES-1:0]    replica_lane;
  logic [LANES-1:0]    candidate_rank [BUFFERS];
  logic [LANES-1:0]    lane_rank [LANES];
  logic [BUFFERS-1:0]  rotated_select [LANES];
  logic [BUFFERS-1:0]  lane_select [LANES];
  logic [BUFFERS-1:0]  rotated_grant;
  logic [BUFFERS-1:0]  replica_grant;
  logic [BUFFER_W-1:0] last_grant;

  assign rotated_replica = rotate_down(head_valid & ~head_readback, replica_ptr_q);
  assign readback_start = BUFFER_W'(readback_ptr_q) * BUFFER_W'(SLOTS);

  // readbacks take turns by a pointer of their own, because the replica pointer does not move
  // when a readback leaves and could stand at the same engine at every lane 0 credit
  assign rotated_readback = rotate_down(head_valid & head_readback, readback_start);
  assign readback_first = rotated_readback & ~(rotated_readback - BUFFERS'(1));
  assign readback_select = rotate_up(readback_first, readback_start);
  assign take_readback = lane_open[0] && rotated_readback != '0;

  always_comb begin
    readback_engine = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      readback_engine |= {ENGINE_W{readback_select[b]}} & ENGINE_W'(b / SLOTS);
    end
  end

  // replicas stay off lane 0 while any readback waits at a buffer head
  assign replica_lane = {lane_open[LANES-1:1], lane_open[0] && rotated_readback == '0};

  // ranks as thermometer codes, saturating at LANES
  always_comb begin
    candidate_rank[0] = '0;
    for (int j = 1; j < BUFFERS; j++) begin
      candidate_rank[j] = rotated_replica[j-1] ? {candidate_rank[j-1][LANES-2:0], 1'b1} : candidate_rank[j-1];
    end
    lane_rank[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      lane_rank[l] = replica_lane[l-1] ? {lane_rank[l-1][LANES-2:0], 1'b1} : lane_rank[l-1];
    end
  end

  // the k-th open replica lane takes the k-th replica candidate
  always_comb begin
    rotated_grant = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < BUFFERS; j++) begin
        rotated_select[l][j] = replica_lane[l] && rotated_replica[j] && candidate_rank[j] == lane_rank[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      rotated_grant = rotated_grant | rotated_select[l];
      lane_select[l] = rotate_up(rotated_select[l], replica_ptr_q);
      lane_grant[l] = rotated_select[l] != '0;
    end
    if (take_readback) begin
      lane_select[0] = readback_select;
      lane_grant[0] = 1'b1;
    end
  end

  assign replica_grant = rotate_up(rotated_grant, replica_ptr_q);
  assign pop = replica_grant | (take_readback ? readback_select : '0);

  // last replica granted
  always_comb begin
    last_grant = '0;
    for (int j = 0; j < BUFFERS; j++) begin
      if (rotated_grant[j]) begin
        last_grant = BUFFER_W'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      replica_ptr_q <= '0;
    end else if (rotated_grant != '0) begin
      replica_ptr_q <= replica_ptr_q + last_grant + BUFFER_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      readback_ptr_q <= '0;
    end else if (take_readback) begin
      readback_ptr_q <= readback_engine + 1'b1;
    end
  end

  // replica grants past a waiting head. these counters feed only the assertion, so synthesis
  // removes them
  for (genvar b = 0; b < BUFFERS; b++) begin : g_wait
    logic [BUFFER_W:0] passed_q;
    logic [BUFFER_W:0] passed;

    always_comb begin
      passed = passed_q;
      for (int j = 0; j < BUFFERS; j++) begin
        passed = passed + (BUFFER_W + 1)'(replica_grant[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q || replica_grant[b] || !head_valid[b] || head_readback[b]) begin
        passed_q <= '0;
      end else begin
        passed_q <= passed;
      end
    end

    replica_bound : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) passed_q < (BUFFER_W + 1)'(BUFFERS));
  end

  // allocation register
  logic [BUFFERS-1:0] lane_select_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lane_go_q <= '0;
      credit_return_q <= '0;
    end else begin
      lane_go_q <= lane_grant;
      credit_return_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    lane_select_q <= lane_select;
  end

  // lane output registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_go_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic              lane_clk;
    logic [LANE_W-1:0] lane_next;
    logic [LANE_W-1:0] data_q;

    always_comb begin
      lane_next = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        lane_next = lane_next | (read_data[b] & {LANE_W{lane_select_q[l][b]}});
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_go_q[l]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= lane_next;
    end

    assign lane_data[l] = data_q;
  end

endmodule
