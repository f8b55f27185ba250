// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift bench for every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The netlist's module comes in as SCAN_DUT and its chain count as
// SCAN_CHAINS. SCAN_AXI_CLOCK adds the top's aclk, which is driven from the
// shift clock like every other clock pin in shift mode.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Clock and netlist
  // ==========================================================================
  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Every other input floats, since shift mode ignores them
  `SCAN_DUT u_dut (
    .clk      (clk),
`ifdef SCAN_AXI_CLOCK
    .aclk     (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Traced chains
  // ==========================================================================
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  int seed;

  initial begin
    int chains;
    int value;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $error("chain count %0d from the trace, %0d in the netlist", chains, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;

      name = $sformatf("scan_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $error("no traced length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      name = $sformatf("scan_invert_%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // At each falling edge scan_out is read first and the next bit is then
  // driven, so a bit is read exactly length cycles after it went in. Each
  // chain is compared over at least twice the longest chain.
  bit     sent [CHAINS][$];
  int     compared [CHAINS];
  int     errors;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    #1;
    cycles = 3 * longest + 16;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit next;

        if (cycle >= length[chain]) begin
          logic expected;

          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end

        next = $urandom_range(1, 0);
        sent[chain].push_back(next);
        scan_in[chain] = next;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: length %5d, invert %0d, %6d bits compared", chain, length[chain], invert[chain],
               compared[chain]);
    if (errors == 0)
      $display("SCAN PASS (%0d chains, %0d cycles)", CHAINS, cycles);
    else
      $display("SCAN FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
