module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_q;
  logic sync_q;

  // both stages stay out of the scan chains, so the first one feeds only the second
  always_ff @(posedge clk) begin
    meta_q <= async_rst_n;
    sync_q <= meta_q;
  end

  assign sync_rst_n = sync_q;

endmodule
