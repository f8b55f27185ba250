// ----------------------------------------------------------------------------
// fakeram7_64x28.sv
// Behavioural model of the kit's fakeram7_64x28 macro
// ----------------------------------------------------------------------------

module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  // Read returns the old word on a write; a disabled cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
