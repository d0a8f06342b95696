`timescale 1ns / 1ps

// the macros' pins as in their Liberty views, with a read of the old word on a write
module sram_model #(
  parameter BITS = 32
) (
  output reg [BITS-1:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [BITS-1:0] wd_in,
  input clk,
  input ce_in
);
  reg [BITS-1:0] memory [0:255];
  integer word;

  // a write that may have happened at an unknown word spoils the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {BITS{1'bx}};
    end
  end
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);
  sram_model #(.BITS(128)) u_model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);
  sram_model #(.BITS(32)) u_model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule
