`timescale 1ns / 1ps

// the latch is open while the clock is low, as in the cell's Liberty statetable
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input CLK,
  input ENA,
  input SE
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
