// Simulation model of the ICGx1_ASAP7_75t_R integrated clock gate for RTL benches.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
