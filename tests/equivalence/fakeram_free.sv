// ----------------------------------------------------------------------------
// fakeram_free.sv
// Bank macro with free read data, for proofs
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] free;

  // Left undriven, so that the proof takes it as an input
  assign rd_out = free;

endmodule
