module status_counters
  import bier_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_q,

  input  logic                          retire_commit,
  input  logic                          retire_release,
  input  logic [$clog2(PICKS+1)-1:0]    replica_total,
  input  logic [BANKS-1:0]              retire_parity_fault_q,
  input  logic [BANKS-1:0]              retire_invalid_fault_q,
  input  logic [BANKS-1:0]              retire_own_fault_q,

  output logic [STATUS_COUNTER_W-1:0]   parity_count_q,
  output logic [STATUS_COUNTER_W-1:0]   invalid_count_q,
  output logic [STATUS_COUNTER_W-1:0]   no_own_count_q,
  output logic [STATUS_COUNTER_W-1:0]   done_count_q,
  output logic [STATUS_COUNTER_W-1:0]   queued_count_q
);

  localparam int TALLY_W = $clog2(BANKS + 1);
  localparam int TOTAL_W = $clog2(PICKS + 1);

  function automatic logic [TALLY_W-1:0] ones(input logic [BANKS-1:0] flags);
    ones = '0;
    for (int b = 0; b < BANKS; b++) begin
      ones = ones + TALLY_W'(flags[b]);
    end
  endfunction

  logic                tally_valid_q;
  logic [TALLY_W-1:0]  parity_tally_q;
  logic [TALLY_W-1:0]  invalid_tally_q;
  logic [TALLY_W-1:0]  no_own_tally_q;
  logic                done_tally_q;
  logic [TOTAL_W-1:0]  queued_tally_q;

  // a retired iteration is counted in the next cycle, to keep the adders off the retire path
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tally_valid_q <= 1'b0;
    end else begin
      tally_valid_q <= retire_commit;
    end
  end

  always_ff @(posedge clk) begin
    parity_tally_q <= ones(retire_parity_fault_q);
    invalid_tally_q <= ones(retire_invalid_fault_q);
    no_own_tally_q <= ones(retire_own_fault_q);
    done_tally_q <= retire_release;
    queued_tally_q <= replica_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      parity_count_q <= '0;
      invalid_count_q <= '0;
      no_own_count_q <= '0;
      done_count_q <= '0;
      queued_count_q <= '0;
    end else if (tally_valid_q) begin
      parity_count_q <= parity_count_q + STATUS_COUNTER_W'(parity_tally_q);
      invalid_count_q <= invalid_count_q + STATUS_COUNTER_W'(invalid_tally_q);
      no_own_count_q <= no_own_count_q + STATUS_COUNTER_W'(no_own_tally_q);
      done_count_q <= done_count_q + STATUS_COUNTER_W'(done_tally_q);
      queued_count_q <= queued_count_q + STATUS_COUNTER_W'(queued_tally_q);
    end
  end

endmodule
