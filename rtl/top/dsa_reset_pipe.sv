// ----------------------------------------------------------------------------
// dsa_reset_pipe.sv
// Core reset pipeline and reset-done flops
// ----------------------------------------------------------------------------

module dsa_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic       east_rst_n,
  output logic       entry_rst_n,
  output logic [3:0] part_rst_n,
  output logic [3:0] part_done,
  output logic       core_done,
  output logic       core_open
);

  logic       stage1;
  logic       stage2;
  logic       east_stage2;
  logic [3:0] part_stage1;
  logic [3:0] part_stage2;

  // Two top stages
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Second stage copy for the east column. One second stage for both sides
  // fanned out across the die and set the worst setup path (runs
  // top-route-3 and top-route-6); the copy is placed with the east units.
  always_ff @(posedge clk) begin
    east_stage2 <= stage1;
  end

  assign entry_rst_n = stage1;
  assign top_rst_n   = stage2;
  assign east_rst_n  = east_stage2;

  // One flop per partition, placed beside it
  always_ff @(posedge clk) begin
    part_rst_n <= {4{stage2}};
  end

  // Model of each partition's own two stages and reset-done flop.
  // The chain clears from the first stage so that readiness drops early.
  always_ff @(posedge clk) begin
    if (!stage1) begin
      part_stage1 <= '0;
      part_stage2 <= '0;
      part_done   <= '0;
    end else begin
      part_stage1 <= part_rst_n;
      part_stage2 <= part_stage1;
      part_done   <= part_stage2;
    end
  end

  // Top reset-done, one cycle after every partition
  always_ff @(posedge clk) begin
    if (!stage1) begin
      core_done <= 1'b0;
    end else begin
      core_done <= &part_done;
    end
  end

  // Readiness also follows the first stage, so it drops a cycle before the units reset
  assign core_open = core_done && stage1;

endmodule
