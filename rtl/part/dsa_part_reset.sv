// ----------------------------------------------------------------------------
// dsa_part_reset.sv
// Partition reset pipeline and reset-done flag
// ----------------------------------------------------------------------------

module dsa_part_reset (
  input  logic clk,
  input  logic rst_n,
  output logic entry_rst_n,
  output logic logic_rst_n,
  output logic reset_done
);

  logic stage1_n;

  // Two-stage pipeline
  always_ff @(posedge clk) begin
    stage1_n    <= rst_n;
    logic_rst_n <= stage1_n;
  end

  assign entry_rst_n = stage1_n;

  // Rises one cycle after the last stage releases
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

endmodule
