// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v    Simulation model of the kit's clock gate
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
