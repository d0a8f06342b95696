module context_store_miter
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
  input  logic [CONTEXTS-1:0]    merge_context_q,
  input  logic                   retire_valid_q,
  input  logic [CONTEXTS-1:0]    retire_context_q,
  input  logic                   retire_commit,
  input  logic                   retire_release,
  input  logic [BITSTRING_W-1:0] retire_residual,
  output logic                   paired,
  output logic                   agree,
  output logic                   differ
);

  logic                   issue_valid [2];
  logic [CONTEXTS-1:0]    issue_context [2];
  logic [BITSTRING_W-1:0] issue_residual [2];
  logic [SET_W-1:0]       issue_set [2];
  logic [BITSTRING_W-1:0] clear_residual [2];
  logic [SI_W-1:0]        retire_si [2];
  logic [HANDLE_W-1:0]    retire_handle [2];
  logic [CONTEXTS-1:0]    busy [2];

  context_store u_reference (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_residual   (load_residual),
    .load_set        (load_set),
    .load_si         (load_si),
    .load_handle     (load_handle),
    .issue_valid_q   (issue_valid[0]),
    .issue_context_q (issue_context[0]),
    .issue_residual_q(issue_residual[0]),
    .issue_set_q     (issue_set[0]),
    .merge_context_q (merge_context_q),
    .clear_residual_q(clear_residual[0]),
    .retire_valid_q  (retire_valid_q),
    .retire_context_q(retire_context_q),
    .retire_commit   (retire_commit),
    .retire_release  (retire_release),
    .retire_residual (retire_residual),
    .retire_si       (retire_si[0]),
    .retire_handle   (retire_handle[0]),
    .busy_q          (busy[0])
  );

  context_store_mutant u_mutant (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_residual   (load_residual),
    .load_set        (load_set),
    .load_si         (load_si),
    .load_handle     (load_handle),
    .issue_valid_q   (issue_valid[1]),
    .issue_context_q (issue_context[1]),
    .issue_residual_q(issue_residual[1]),
    .issue_set_q     (issue_set[1]),
    .merge_context_q (merge_context_q),
    .clear_residual_q(clear_residual[1]),
    .retire_valid_q  (retire_valid_q),
    .retire_context_q(retire_context_q),
    .retire_commit   (retire_commit),
    .retire_release  (retire_release),
    .retire_residual (retire_residual),
    .retire_si       (retire_si[1]),
    .retire_handle   (retire_handle[1]),
    .busy_q          (busy[1])
  );

  // stored words and clock gate latches
  logic [CONTEXTS-1:0] context_equal;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign context_equal[c] = u_reference.g_context[c].residual_q == u_mutant.g_context[c].residual_q
      && u_reference.g_context[c].set_q == u_mutant.g_context[c].set_q
      && u_reference.g_context[c].si_q == u_mutant.g_context[c].si_q
      && u_reference.g_context[c].handle_q == u_mutant.g_context[c].handle_q
      && u_reference.g_context[c].u_residual_gate.u_icg.enable_latched
         == u_mutant.g_context[c].u_residual_gate.u_icg.enable_latched
      && u_reference.g_context[c].u_header_gate.u_icg.enable_latched
         == u_mutant.g_context[c].u_header_gate.u_icg.enable_latched;
  end

  // control and issue registers
  logic control_equal;

  assign control_equal = u_reference.busy_q == u_mutant.busy_q
    && u_reference.in_flight_q == u_mutant.in_flight_q
    && u_reference.issue_valid_q == u_mutant.issue_valid_q
    && u_reference.issue_context_q == u_mutant.issue_context_q
    && u_reference.issue_residual_q == u_mutant.issue_residual_q
    && u_reference.issue_set_q == u_mutant.issue_set_q
    && u_reference.clear_residual_q == u_mutant.clear_residual_q;

  assign paired = &context_equal && control_equal && u_reference.after_last_q == u_mutant.after_last_q;

  // the round-robin pointers may differ only while no context has issued and none above context 0 is
  // busy, since after a reset the lowest free context is loaded first and is then ready alone
  assign agree = &context_equal && control_equal
    && (u_reference.after_last_q == u_mutant.after_last_q
        || (u_reference.in_flight_q == '0 && u_reference.busy_q[CONTEXTS-1:1] == '0));

  assign differ = issue_valid[0] != issue_valid[1]
    || issue_context[0] != issue_context[1]
    || issue_residual[0] != issue_residual[1]
    || issue_set[0] != issue_set[1]
    || clear_residual[0] != clear_residual[1]
    || retire_si[0] != retire_si[1]
    || retire_handle[0] != retire_handle[1]
    || busy[0] != busy[1];

endmodule
