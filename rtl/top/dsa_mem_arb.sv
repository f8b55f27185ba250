// ----------------------------------------------------------------------------
// dsa_mem_arb.sv
// Memory port arbiter of one partition
// ----------------------------------------------------------------------------

module dsa_mem_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Load/store requester
  input  logic         ls_valid,
  input  logic         ls_write,
  input  logic [4:0]   ls_page,
  input  logic [3:0]   ls_beat,
  input  logic [15:0]  ls_mask,
  input  logic [511:0] ls_wdata,
  input  logic [6:0]   ls_tag,
  output logic         ls_grant,

  // Spill/fill requester
  input  logic         sp_valid,
  input  logic         sp_write,
  input  logic [4:0]   sp_page,
  input  logic [3:0]   sp_beat,
  input  logic [511:0] sp_wdata,
  input  logic [6:0]   sp_tag,
  output logic         sp_grant,

  // Partition memory port
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [4:0]   mem_req_page,
  output logic [3:0]   mem_req_beat,
  output logic [15:0]  mem_req_mask,
  output logic [511:0] mem_req_wdata,
  output logic [6:0]   mem_req_tag
);

  logic slot_free;
  logic spill_turn;
  logic ls_waiting;

  // Grant. The spill side looks at a waiting load/store request of the previous cycle only,
  // which keeps the load/store decision off its path.
  assign slot_free = !mem_req_valid || mem_req_ready;
  assign sp_grant  = slot_free && sp_valid && (spill_turn || !ls_waiting);
  assign ls_grant  = slot_free && ls_valid && !sp_grant;

  // Alternate when both wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_turn <= 1'b0;
      ls_waiting <= 1'b0;
    end else begin
      ls_waiting <= ls_valid && !ls_grant;
      if (sp_grant) begin
        spill_turn <= 1'b0;
      end else if (ls_grant) begin
        spill_turn <= 1'b1;
      end
    end
  end

  // Request valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (slot_free) begin
      mem_req_valid <= sp_grant || ls_grant;
    end
  end

  // Request control fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_write <= 1'b0;
      mem_req_page  <= '0;
      mem_req_beat  <= '0;
      mem_req_mask  <= '0;
      mem_req_tag   <= '0;
    end else if (sp_grant) begin
      mem_req_write <= sp_write;
      mem_req_page  <= sp_page;
      mem_req_beat  <= sp_beat;
      mem_req_mask  <= '1;
      mem_req_tag   <= sp_tag;
    end else if (ls_grant) begin
      mem_req_write <= ls_write;
      mem_req_page  <= ls_page;
      mem_req_beat  <= ls_beat;
      mem_req_mask  <= ls_mask;
      mem_req_tag   <= ls_tag;
    end
  end

  // Request data, clock gated
  logic data_clk;

  dsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sp_grant || ls_grant),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_req_wdata <= sp_grant ? sp_wdata : ls_wdata;
  end

endmodule
