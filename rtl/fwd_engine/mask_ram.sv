module mask_ram
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [TABLE_ADDR_W-1:0]  address,
  input  logic [BITSTRING_W/2-1:0] write_data,
  output logic [BITSTRING_W/2-1:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (we),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (ce)
  );

endmodule
