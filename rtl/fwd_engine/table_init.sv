module table_init
  import bier_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_q,
  output logic                    init_active_q,
  output logic [TABLE_ADDR_W-1:0] init_address_q,
  output logic                    announce
);

  localparam int ANNOUNCE_W = $clog2(CONTEXTS + 1);

  logic [ANNOUNCE_W-1:0] announce_left_q;

  // every entry written invalid, then one release pulse per context
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      init_active_q <= 1'b1;
      init_address_q <= '0;
      announce_left_q <= '0;
    end else if (init_active_q) begin
      init_address_q <= init_address_q + 1'b1;
      if (&init_address_q) begin
        init_active_q <= 1'b0;
        announce_left_q <= ANNOUNCE_W'(CONTEXTS);
      end
    end else if (announce_left_q != '0) begin
      announce_left_q <= announce_left_q - 1'b1;
    end
  end

  assign announce = announce_left_q != '0;

endmodule
