module table_bank
  import bier_pkg::*;
(
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [TABLE_ADDR_W-1:0] address,
  input  logic [BITSTRING_W-1:0]  write_mask,
  input  logic [WORD_W-1:0]       write_word,
  output logic [BITSTRING_W-1:0]  read_mask,
  output logic [WORD_W-1:0]       read_word
);

  localparam int HALF_W = BITSTRING_W / 2;

  mask_ram u_mask_lo (
    .clk       (clk),
    .ce        (ce),
    .we        (we),
    .address   (address),
    .write_data(write_mask[HALF_W-1:0]),
    .read_data (read_mask[HALF_W-1:0])
  );

  mask_ram u_mask_hi (
    .clk       (clk),
    .ce        (ce),
    .we        (we),
    .address   (address),
    .write_data(write_mask[BITSTRING_W-1:HALF_W]),
    .read_data (read_mask[BITSTRING_W-1:HALF_W])
  );

  word_ram u_word (
    .clk       (clk),
    .ce        (ce),
    .we        (we),
    .address   (address),
    .write_data(write_word),
    .read_data (read_word)
  );

endmodule
