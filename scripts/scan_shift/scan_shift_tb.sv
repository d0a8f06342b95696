`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string observed_file;
  int observed;

  // every other input floats, so a functional path that leaks into the chains shows up as X
  `DESIGN dut (
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan_shift_tb needs +pattern=FILE and +observed=FILE");
    $readmemb(pattern_file, pattern);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "cannot write %s", observed_file);

    // scan_out is sampled before the edge that shifts pattern[cycle] in
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle];
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(observed);
    $finish;
  end
endmodule
