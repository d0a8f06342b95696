module context_store_proof (
  input clk,
  input rst_q
);

  wire paired;
  wire agree;
  wire differ;

  // the other inputs of the miter stay open, and the prover drives them freely in every cycle
  context_store_miter u_miter (
    .clk   (clk),
    .rst_q (rst_q),
    .paired(paired),
    .agree (agree),
    .differ(differ)
  );

  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  // both copies power up in one arbitrary state, and the first edge resets them
  always @* begin
    if (first) begin
      assume (!rst_q);
      assume (paired);
    end
    outputs_equal: assert (!differ);
    registers_agree: assert (agree);
  end

endmodule
