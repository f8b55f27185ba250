// ----------------------------------------------------------------------------
// part_clearing.sv
// No spill decision on a release held only by clearing
// ----------------------------------------------------------------------------

module part_clearing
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

  logic [1578:0] gold_out;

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

  // A spill decides only on a release that no named page holds as CLEARING
  // unless a half of that page also waits unlooked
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
      assert (!gold_clearing);
  end

endmodule
