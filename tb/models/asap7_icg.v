// Behavioural model of the kit's integrated clock gate for simulation.
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
/* verilator lint_on DECLFILENAME */
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;
endmodule
