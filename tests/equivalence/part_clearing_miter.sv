// ----------------------------------------------------------------------------
// part_clearing_miter.sv
// Partition against its copy without the clearing transit
// ----------------------------------------------------------------------------

module part_clearing_miter
  import dsa_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  input  logic          q_req_valid,
  input  logic [4:0]    q_req_warp,
  input  logic [6:0]    q_req_reg,
  input  logic [4:0]    q_req_tag,
  input  logic          q_res_valid,
  input  logic [4:0]    q_res_warp,
  input  logic [6:0]    q_res_reg,
  input  logic          q_res_half,
  input  logic [15:0]   q_res_mask,
  input  logic [511:0]  q_res_data,
  input  logic          q_rel_valid,
  input  logic [4:0]    q_rel_warp,
  input  logic [15:0]   q_rel_pages,
  input  logic          mem_req_valid,
  input  logic          mem_req_write,
  input  logic [4:0]    mem_req_page,
  input  logic [3:0]    mem_req_beat,
  input  logic [15:0]   mem_req_mask,
  input  logic [511:0]  mem_req_wdata,
  input  logic [6:0]    mem_req_tag,
  input  logic          pg_cmd_valid,
  input  logic [2:0]    pg_cmd_op,
  input  logic [4:0]    pg_cmd_warp,
  input  logic [3:0]    pg_cmd_vpage,
  input  logic [4:0]    pg_cmd_page,
  input  logic          pg_evt_ready
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  localparam int WIDTH = 1579;

  logic [WIDTH-1:0] gold_out;
  logic [WIDTH-1:0] gate_out;

  dsa_part u_gold (
    .clk, .rst_n, .scan_en, .scan_in,
    .q_req_valid, .q_req_warp, .q_req_reg, .q_req_tag,
    .q_res_valid, .q_res_warp, .q_res_reg, .q_res_half, .q_res_mask, .q_res_data,
    .q_rel_valid, .q_rel_warp, .q_rel_pages,
    .mem_req_valid, .mem_req_write, .mem_req_page, .mem_req_beat, .mem_req_mask, .mem_req_wdata, .mem_req_tag,
    .pg_cmd_valid, .pg_cmd_op, .pg_cmd_warp, .pg_cmd_vpage, .pg_cmd_page, .pg_evt_ready,
    .scan_out (gold_out[3:0]),
    .q_req_ready (gold_out[4]),
    .q_opd_valid (gold_out[5]),
    .q_opd_tag (gold_out[10:6]),
    .q_opd_status (gold_out[12:11]),
    .q_opd_lo (gold_out[524:13]),
    .q_opd_hi (gold_out[1036:525]),
    .q_res_ready (gold_out[1037]),
    .q_rel_ready (gold_out[1038]),
    .mem_req_ready (gold_out[1039]),
    .mem_rsp_valid (gold_out[1040]),
    .mem_rsp_tag (gold_out[1047:1041]),
    .mem_rsp_rdata (gold_out[1559:1048]),
    .pg_cmd_ready (gold_out[1560]),
    .pg_evt_valid (gold_out[1561]),
    .pg_evt_op (gold_out[1564:1562]),
    .pg_evt_warp (gold_out[1569:1565]),
    .pg_evt_vpage (gold_out[1573:1570]),
    .pg_evt_page (gold_out[1578:1574])
  );

  dsa_part_mutant u_gate (
    .clk, .rst_n, .scan_en, .scan_in,
    .q_req_valid, .q_req_warp, .q_req_reg, .q_req_tag,
    .q_res_valid, .q_res_warp, .q_res_reg, .q_res_half, .q_res_mask, .q_res_data,
    .q_rel_valid, .q_rel_warp, .q_rel_pages,
    .mem_req_valid, .mem_req_write, .mem_req_page, .mem_req_beat, .mem_req_mask, .mem_req_wdata, .mem_req_tag,
    .pg_cmd_valid, .pg_cmd_op, .pg_cmd_warp, .pg_cmd_vpage, .pg_cmd_page, .pg_evt_ready,
    .scan_out (gate_out[3:0]),
    .q_req_ready (gate_out[4]),
    .q_opd_valid (gate_out[5]),
    .q_opd_tag (gate_out[10:6]),
    .q_opd_status (gate_out[12:11]),
    .q_opd_lo (gate_out[524:13]),
    .q_opd_hi (gate_out[1036:525]),
    .q_res_ready (gate_out[1037]),
    .q_rel_ready (gate_out[1038]),
    .mem_req_ready (gate_out[1039]),
    .mem_rsp_valid (gate_out[1040]),
    .mem_rsp_tag (gate_out[1047:1041]),
    .mem_rsp_rdata (gate_out[1559:1048]),
    .pg_cmd_ready (gate_out[1560]),
    .pg_evt_valid (gate_out[1561]),
    .pg_evt_op (gate_out[1564:1562]),
    .pg_evt_warp (gate_out[1569:1565]),
    .pg_evt_vpage (gate_out[1573:1570]),
    .pg_evt_page (gate_out[1578:1574])
  );

  // ==========================================================================
  // Bank macros
  // ==========================================================================

  logic [7:0]        gold_ce;
  logic [7:0]        gate_ce;
  logic [7:0]        gold_we;
  logic [7:0]        gate_we;
  logic [7:0][7:0]   gold_addr;
  logic [7:0][7:0]   gate_addr;
  logic [7:0][127:0] gold_wd;
  logic [7:0][127:0] gate_wd;
  logic [7:0][127:0] gold_rd;
  logic [7:0][127:0] gate_rd;

  assign gold_ce[0]   = u_gold.u_bank0.u_macro.ce_in;
  assign gold_we[0]   = u_gold.u_bank0.u_macro.we_in;
  assign gold_addr[0] = u_gold.u_bank0.u_macro.addr_in;
  assign gold_wd[0]   = u_gold.u_bank0.u_macro.wd_in;
  assign gold_rd[0]   = u_gold.u_bank0.u_macro.rd_out;
  assign gate_ce[0]   = u_gate.u_bank0.u_macro.ce_in;
  assign gate_we[0]   = u_gate.u_bank0.u_macro.we_in;
  assign gate_addr[0] = u_gate.u_bank0.u_macro.addr_in;
  assign gate_wd[0]   = u_gate.u_bank0.u_macro.wd_in;
  assign gate_rd[0]   = u_gate.u_bank0.u_macro.rd_out;
  assign gold_ce[1]   = u_gold.u_bank1.u_macro.ce_in;
  assign gold_we[1]   = u_gold.u_bank1.u_macro.we_in;
  assign gold_addr[1] = u_gold.u_bank1.u_macro.addr_in;
  assign gold_wd[1]   = u_gold.u_bank1.u_macro.wd_in;
  assign gold_rd[1]   = u_gold.u_bank1.u_macro.rd_out;
  assign gate_ce[1]   = u_gate.u_bank1.u_macro.ce_in;
  assign gate_we[1]   = u_gate.u_bank1.u_macro.we_in;
  assign gate_addr[1] = u_gate.u_bank1.u_macro.addr_in;
  assign gate_wd[1]   = u_gate.u_bank1.u_macro.wd_in;
  assign gate_rd[1]   = u_gate.u_bank1.u_macro.rd_out;
  assign gold_ce[2]   = u_gold.u_bank2.u_macro.ce_in;
  assign gold_we[2]   = u_gold.u_bank2.u_macro.we_in;
  assign gold_addr[2] = u_gold.u_bank2.u_macro.addr_in;
  assign gold_wd[2]   = u_gold.u_bank2.u_macro.wd_in;
  assign gold_rd[2]   = u_gold.u_bank2.u_macro.rd_out;
  assign gate_ce[2]   = u_gate.u_bank2.u_macro.ce_in;
  assign gate_we[2]   = u_gate.u_bank2.u_macro.we_in;
  assign gate_addr[2] = u_gate.u_bank2.u_macro.addr_in;
  assign gate_wd[2]   = u_gate.u_bank2.u_macro.wd_in;
  assign gate_rd[2]   = u_gate.u_bank2.u_macro.rd_out;
  assign gold_ce[3]   = u_gold.u_bank3.u_macro.ce_in;
  assign gold_we[3]   = u_gold.u_bank3.u_macro.we_in;
  assign gold_addr[3] = u_gold.u_bank3.u_macro.addr_in;
  assign gold_wd[3]   = u_gold.u_bank3.u_macro.wd_in;
  assign gold_rd[3]   = u_gold.u_bank3.u_macro.rd_out;
  assign gate_ce[3]   = u_gate.u_bank3.u_macro.ce_in;
  assign gate_we[3]   = u_gate.u_bank3.u_macro.we_in;
  assign gate_addr[3] = u_gate.u_bank3.u_macro.addr_in;
  assign gate_wd[3]   = u_gate.u_bank3.u_macro.wd_in;
  assign gate_rd[3]   = u_gate.u_bank3.u_macro.rd_out;
  assign gold_ce[4]   = u_gold.u_bank4.u_macro.ce_in;
  assign gold_we[4]   = u_gold.u_bank4.u_macro.we_in;
  assign gold_addr[4] = u_gold.u_bank4.u_macro.addr_in;
  assign gold_wd[4]   = u_gold.u_bank4.u_macro.wd_in;
  assign gold_rd[4]   = u_gold.u_bank4.u_macro.rd_out;
  assign gate_ce[4]   = u_gate.u_bank4.u_macro.ce_in;
  assign gate_we[4]   = u_gate.u_bank4.u_macro.we_in;
  assign gate_addr[4] = u_gate.u_bank4.u_macro.addr_in;
  assign gate_wd[4]   = u_gate.u_bank4.u_macro.wd_in;
  assign gate_rd[4]   = u_gate.u_bank4.u_macro.rd_out;
  assign gold_ce[5]   = u_gold.u_bank5.u_macro.ce_in;
  assign gold_we[5]   = u_gold.u_bank5.u_macro.we_in;
  assign gold_addr[5] = u_gold.u_bank5.u_macro.addr_in;
  assign gold_wd[5]   = u_gold.u_bank5.u_macro.wd_in;
  assign gold_rd[5]   = u_gold.u_bank5.u_macro.rd_out;
  assign gate_ce[5]   = u_gate.u_bank5.u_macro.ce_in;
  assign gate_we[5]   = u_gate.u_bank5.u_macro.we_in;
  assign gate_addr[5] = u_gate.u_bank5.u_macro.addr_in;
  assign gate_wd[5]   = u_gate.u_bank5.u_macro.wd_in;
  assign gate_rd[5]   = u_gate.u_bank5.u_macro.rd_out;
  assign gold_ce[6]   = u_gold.u_bank6.u_macro.ce_in;
  assign gold_we[6]   = u_gold.u_bank6.u_macro.we_in;
  assign gold_addr[6] = u_gold.u_bank6.u_macro.addr_in;
  assign gold_wd[6]   = u_gold.u_bank6.u_macro.wd_in;
  assign gold_rd[6]   = u_gold.u_bank6.u_macro.rd_out;
  assign gate_ce[6]   = u_gate.u_bank6.u_macro.ce_in;
  assign gate_we[6]   = u_gate.u_bank6.u_macro.we_in;
  assign gate_addr[6] = u_gate.u_bank6.u_macro.addr_in;
  assign gate_wd[6]   = u_gate.u_bank6.u_macro.wd_in;
  assign gate_rd[6]   = u_gate.u_bank6.u_macro.rd_out;
  assign gold_ce[7]   = u_gold.u_bank7.u_macro.ce_in;
  assign gold_we[7]   = u_gold.u_bank7.u_macro.we_in;
  assign gold_addr[7] = u_gold.u_bank7.u_macro.addr_in;
  assign gold_wd[7]   = u_gold.u_bank7.u_macro.wd_in;
  assign gold_rd[7]   = u_gold.u_bank7.u_macro.rd_out;
  assign gate_ce[7]   = u_gate.u_bank7.u_macro.ce_in;
  assign gate_we[7]   = u_gate.u_bank7.u_macro.we_in;
  assign gate_addr[7] = u_gate.u_bank7.u_macro.addr_in;
  assign gate_wd[7]   = u_gate.u_bank7.u_macro.wd_in;
  assign gate_rd[7]   = u_gate.u_bank7.u_macro.rd_out;

  // The macros' read data is free. Both copies write alike (asserted below),
  // so their contents match, and a read of one row by both gives one value.
  logic [7:0] same_read;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      same_read[b] <= gold_ce[b] && gate_ce[b] && gold_addr[b] == gate_addr[b];
  end

  always_comb begin
    for (int b = 0; b < 8; b++)
      if (same_read[b])
        assume (gold_rd[b] == gate_rd[b]);
  end

  // ==========================================================================
  // Lemma of part_clearing, taken as given
  // ==========================================================================

  logic gold_clearing;

  always_ff @(posedge clk) begin
    gold_clearing <= 1'b0;
    for (int i = 0; i < 192; i++)
      if (u_gold.u_release.pending_valid && !u_gold.u_release.waiting
          && u_gold.u_release.pending_warp == 5'(i / 16) && u_gold.u_release.pending_pages[i % 16]
          && u_gold.u_map.state[i] == PAGE_CLEARING)
        gold_clearing <= 1'b1;
  end

  always_comb begin
    if (u_gold.u_control.command_valid && u_gold.u_control.phase == 3'd2)
      assume (!gold_clearing);
  end

  // ==========================================================================
  // Equal ports and equal bank writes
  // ==========================================================================

  always_comb begin
    assert (gold_out == gate_out);
    for (int b = 0; b < 8; b++) begin
      assert ((gold_ce[b] && gold_we[b]) == (gate_ce[b] && gate_we[b]));
      if (gold_ce[b] && gold_we[b])
        assert (gold_addr[b] == gate_addr[b] && gold_wd[b] == gate_wd[b]);
    end
  end

endmodule
