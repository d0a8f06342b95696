module context_store
  import bier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   scan_en,

  input  logic                   load_valid,
  input  logic [BITSTRING_W-1:0] load_residual,
  input  logic [SET_W-1:0]       load_set,
  input  logic [SI_W-1:0]        load_si,
  input  logic [HANDLE_W-1:0]    load_handle,

  output logic                   issue_valid_q,
  output logic [CONTEXTS-1:0]    issue_context_q,
  output logic [BITSTRING_W-1:0] issue_residual_q,
  output logic [SET_W-1:0]       issue_set_q,

  input  logic [CONTEXTS-1:0]    merge_context_q,
  output logic [BITSTRING_W-1:0] clear_residual_q,

  input  logic                   retire_valid_q,
  input  logic [CONTEXTS-1:0]    retire_context_q,
  input  logic                   retire_commit,
  input  logic                   retire_release,
  input  logic [BITSTRING_W-1:0] retire_residual,
  output logic [SI_W-1:0]        retire_si,
  output logic [HANDLE_W-1:0]    retire_handle,

  output logic [CONTEXTS-1:0]    busy_q
);

  logic [CONTEXTS-1:0]    in_flight_q;
  logic [CONTEXTS-1:0]    after_last_q;
  logic [BITSTRING_W-1:0] stored_residual [CONTEXTS];
  logic [SET_W-1:0]       stored_set [CONTEXTS];
  logic [SI_W-1:0]        stored_si [CONTEXTS];
  logic [HANDLE_W-1:0]    stored_handle [CONTEXTS];

  logic [CONTEXTS-1:0]    load_select;
  logic [CONTEXTS-1:0]    ready;
  logic [CONTEXTS-1:0]    ready_after_last;
  logic [CONTEXTS-1:0]    issue_select;
  logic [CONTEXTS-1:0]    retire_clear;
  logic [CONTEXTS-1:0]    release_clear;
  logic [BITSTRING_W-1:0] issue_residual;
  logic [SET_W-1:0]       issue_set;
  logic [BITSTRING_W-1:0] merge_residual;

  // lowest free context
  assign load_select = {CONTEXTS{load_valid}} & ~busy_q & (busy_q + 1'b1);

  // round robin over ready contexts
  assign ready = busy_q & ~in_flight_q;
  assign ready_after_last = ready & after_last_q;

  always_comb begin
    if (|ready_after_last) begin
      issue_select = ready_after_last & (~ready_after_last + 1'b1);
    end else begin
      issue_select = ready & (~ready + 1'b1);
    end
  end

  assign retire_clear = {CONTEXTS{retire_valid_q}} & retire_context_q;
  assign release_clear = {CONTEXTS{retire_release}} & retire_context_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= '0;
      in_flight_q <= '0;
      after_last_q <= '1;
    end else begin
      busy_q <= (busy_q | load_select) & ~release_clear;
      in_flight_q <= (in_flight_q | issue_select) & ~retire_clear;
      if (|ready) begin
        after_last_q <= ~(issue_select | (issue_select - 1'b1));
      end
    end
  end

  // context storage
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                   residual_enable;
    logic                   residual_clk;
    logic                   header_clk;
    logic [BITSTRING_W-1:0] residual_q;
    logic [SET_W-1:0]       set_q;
    logic [SI_W-1:0]        si_q;
    logic [HANDLE_W-1:0]    handle_q;

    assign residual_enable = load_select[c] | (retire_commit & retire_context_q[c]);

    clock_gate u_residual_gate (
      .clk        (clk),
      .enable     (residual_enable),
      .test_enable(scan_en),
      .gated_clk  (residual_clk)
    );

    clock_gate u_header_gate (
      .clk        (clk),
      .enable     (load_select[c]),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge residual_clk) begin
      residual_q <= load_select[c] ? load_residual : retire_residual;
    end

    always_ff @(posedge header_clk) begin
      set_q <= load_set;
      si_q <= load_si;
      handle_q <= load_handle;
    end

    assign stored_residual[c] = residual_q;
    assign stored_set[c] = set_q;
    assign stored_si[c] = si_q;
    assign stored_handle[c] = handle_q;
  end

  // read ports
  always_comb begin
    issue_residual = '0;
    issue_set = '0;
    merge_residual = '0;
    retire_si = '0;
    retire_handle = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_residual |= stored_residual[c] & {BITSTRING_W{issue_select[c]}};
      issue_set |= stored_set[c] & {SET_W{issue_select[c]}};
      merge_residual |= stored_residual[c] & {BITSTRING_W{merge_context_q[c]}};
      retire_si |= stored_si[c] & {SI_W{retire_context_q[c]}};
      retire_handle |= stored_handle[c] & {HANDLE_W{retire_context_q[c]}};
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    issue_context_q <= issue_select;
    issue_residual_q <= issue_residual;
    issue_set_q <= issue_set;
    clear_residual_q <= merge_residual;
  end

  // loop rules
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_loop_check
    issue_when_ready: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      issue_select[c] |-> busy_q[c] && !in_flight_q[c]);

    // a reset inside the six cycles cancels the issue, so its retire is not expected
    retire_six_after_issue: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      $past(issue_select[c], 6) && $past(rst_q, 6) && $past(rst_q, 5) && $past(rst_q, 4)
        && $past(rst_q, 3) && $past(rst_q, 2) && $past(rst_q, 1)
      |-> retire_valid_q && retire_context_q[c]);

    issue_six_before_retire: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      retire_valid_q && retire_context_q[c] |-> $past(issue_select[c], 6));

    issue_seven_apart: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
      issue_select[c] |-> !($past(issue_select[c], 1) || $past(issue_select[c], 2) || $past(issue_select[c], 3)
                            || $past(issue_select[c], 4) || $past(issue_select[c], 5) || $past(issue_select[c], 6)));
  end

  load_into_free: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    load_valid |-> !(&busy_q));

endmodule
