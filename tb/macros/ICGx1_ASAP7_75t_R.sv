// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Behavioural model of the kit's clock gate for RTL simulation
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
