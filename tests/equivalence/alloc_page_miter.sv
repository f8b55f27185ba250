// ----------------------------------------------------------------------------
// alloc_page_miter.sv
// Allocator against itself, event page free where no page is named
// ----------------------------------------------------------------------------

module alloc_page_miter
  import dsa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_open,
  input  logic [3:0]      pg_cmd_ready,
  input  logic [3:0]      pg_cmd_done,
  input  logic [3:0]      pg_evt_valid,
  input  logic [3:0][2:0] pg_evt_op,
  input  logic [3:0][4:0] pg_evt_warp,
  input  logic [3:0][3:0] pg_evt_vpage,
  input  logic [3:0][4:0] pg_evt_page,
  input  logic            ls_need_valid,
  input  logic            ls_need_fill,
  input  logic [5:0]      ls_need_vpage,
  input  logic            vic_ack,
  input  logic            vic_refuse,
  input  logic            ls_free_valid,
  input  logic [6:0]      ls_free_ppn,
  input  logic            spill_ready,
  input  logic            copy_valid,
  input  logic [6:0]      copy_ppn,
  input  logic            fill_ready,
  input  logic            filled_valid,
  input  logic [6:0]      filled_ppn,
  input  logic [15:0]     filled_key,
  input  logic [3:0][4:0] gate_evt_page
);

  // ==========================================================================
  // Both copies, the second with its own event page
  // ==========================================================================

  logic [3:0]      gold_pg_cmd_valid;
  logic [3:0]      gate_pg_cmd_valid;
  logic [3:0][2:0] gold_pg_cmd_op;
  logic [3:0][2:0] gate_pg_cmd_op;
  logic [3:0][4:0] gold_pg_cmd_warp;
  logic [3:0][4:0] gate_pg_cmd_warp;
  logic [3:0][3:0] gold_pg_cmd_vpage;
  logic [3:0][3:0] gate_pg_cmd_vpage;
  logic [3:0][4:0] gold_pg_cmd_page;
  logic [3:0][4:0] gate_pg_cmd_page;
  logic [3:0]      gold_pg_cmd_send;
  logic [3:0]      gate_pg_cmd_send;
  logic [3:0]      gold_pg_evt_ready;
  logic [3:0]      gate_pg_evt_ready;
  logic [3:0]      gold_pg_evt_done;
  logic [3:0]      gate_pg_evt_done;
  logic            gold_ls_need_taken;
  logic            gate_ls_need_taken;
  logic            gold_xl_valid;
  logic            gate_xl_valid;
  logic [5:0]      gold_xl_vpage;
  logic [5:0]      gate_xl_vpage;
  logic [6:0]      gold_xl_ppn;
  logic [6:0]      gate_xl_ppn;
  logic            gold_xl_write;
  logic            gate_xl_write;
  logic            gold_xl_resident;
  logic            gate_xl_resident;
  logic            gold_vic_valid;
  logic            gate_vic_valid;
  logic [5:0]      gold_vic_vpage;
  logic [5:0]      gate_vic_vpage;
  logic [1:0]      gold_vic_part;
  logic [1:0]      gate_vic_part;
  logic            gold_ls_free_taken;
  logic            gate_ls_free_taken;
  logic            gold_spill_valid;
  logic            gate_spill_valid;
  logic [6:0]      gold_spill_ppn;
  logic [6:0]      gate_spill_ppn;
  logic [15:0]     gold_spill_key;
  logic [15:0]     gate_spill_key;
  logic            gold_copy_taken;
  logic            gate_copy_taken;
  logic            gold_fill_valid;
  logic            gate_fill_valid;
  logic [6:0]      gold_fill_ppn;
  logic [6:0]      gate_fill_ppn;
  logic [15:0]     gold_fill_key;
  logic [15:0]     gate_fill_key;
  logic            gold_filled_taken;
  logic            gate_filled_taken;
  logic [3:0][5:0] gold_free_count;
  logic [3:0][5:0] gate_free_count;
  logic            gold_count_fault;
  logic            gate_count_fault;
  logic            gold_count_fill;
  logic            gate_count_fill;
  logic            gold_count_spill;
  logic            gate_count_spill;
  logic            gold_error_valid;
  logic            gate_error_valid;
  logic [1:0]      gold_error_source;
  logic [1:0]      gate_error_source;
  logic [1:0]      gold_error_code;
  logic [1:0]      gate_error_code;
  logic [4:0]      gold_error_warp;
  logic [4:0]      gate_error_warp;

  dsa_alloc u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_open     (core_open),
    .pg_cmd_valid  (gold_pg_cmd_valid),
    .pg_cmd_ready  (pg_cmd_ready),
    .pg_cmd_op     (gold_pg_cmd_op),
    .pg_cmd_warp   (gold_pg_cmd_warp),
    .pg_cmd_vpage  (gold_pg_cmd_vpage),
    .pg_cmd_page   (gold_pg_cmd_page),
    .pg_cmd_send   (gold_pg_cmd_send),
    .pg_cmd_done   (pg_cmd_done),
    .pg_evt_valid  (pg_evt_valid),
    .pg_evt_ready  (gold_pg_evt_ready),
    .pg_evt_op     (pg_evt_op),
    .pg_evt_warp   (pg_evt_warp),
    .pg_evt_vpage  (pg_evt_vpage),
    .pg_evt_page   (pg_evt_page),
    .pg_evt_done   (gold_pg_evt_done),
    .ls_need_valid (ls_need_valid),
    .ls_need_fill  (ls_need_fill),
    .ls_need_vpage (ls_need_vpage),
    .ls_need_taken (gold_ls_need_taken),
    .xl_valid      (gold_xl_valid),
    .xl_vpage      (gold_xl_vpage),
    .xl_ppn        (gold_xl_ppn),
    .xl_write      (gold_xl_write),
    .xl_resident   (gold_xl_resident),
    .vic_valid     (gold_vic_valid),
    .vic_vpage     (gold_vic_vpage),
    .vic_part      (gold_vic_part),
    .vic_ack       (vic_ack),
    .vic_refuse    (vic_refuse),
    .ls_free_valid (ls_free_valid),
    .ls_free_ppn   (ls_free_ppn),
    .ls_free_taken (gold_ls_free_taken),
    .spill_valid   (gold_spill_valid),
    .spill_ppn     (gold_spill_ppn),
    .spill_key     (gold_spill_key),
    .spill_ready   (spill_ready),
    .copy_valid    (copy_valid),
    .copy_ppn      (copy_ppn),
    .copy_taken    (gold_copy_taken),
    .fill_valid    (gold_fill_valid),
    .fill_ppn      (gold_fill_ppn),
    .fill_key      (gold_fill_key),
    .fill_ready    (fill_ready),
    .filled_valid  (filled_valid),
    .filled_ppn    (filled_ppn),
    .filled_key    (filled_key),
    .filled_taken  (gold_filled_taken),
    .free_count    (gold_free_count),
    .count_fault   (gold_count_fault),
    .count_fill    (gold_count_fill),
    .count_spill   (gold_count_spill),
    .error_valid   (gold_error_valid),
    .error_source  (gold_error_source),
    .error_code    (gold_error_code),
    .error_warp    (gold_error_warp)
  );

  dsa_alloc u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_open     (core_open),
    .pg_cmd_valid  (gate_pg_cmd_valid),
    .pg_cmd_ready  (pg_cmd_ready),
    .pg_cmd_op     (gate_pg_cmd_op),
    .pg_cmd_warp   (gate_pg_cmd_warp),
    .pg_cmd_vpage  (gate_pg_cmd_vpage),
    .pg_cmd_page   (gate_pg_cmd_page),
    .pg_cmd_send   (gate_pg_cmd_send),
    .pg_cmd_done   (pg_cmd_done),
    .pg_evt_valid  (pg_evt_valid),
    .pg_evt_ready  (gate_pg_evt_ready),
    .pg_evt_op     (pg_evt_op),
    .pg_evt_warp   (pg_evt_warp),
    .pg_evt_vpage  (pg_evt_vpage),
    .pg_evt_page   (gate_evt_page),
    .pg_evt_done   (gate_pg_evt_done),
    .ls_need_valid (ls_need_valid),
    .ls_need_fill  (ls_need_fill),
    .ls_need_vpage (ls_need_vpage),
    .ls_need_taken (gate_ls_need_taken),
    .xl_valid      (gate_xl_valid),
    .xl_vpage      (gate_xl_vpage),
    .xl_ppn        (gate_xl_ppn),
    .xl_write      (gate_xl_write),
    .xl_resident   (gate_xl_resident),
    .vic_valid     (gate_vic_valid),
    .vic_vpage     (gate_vic_vpage),
    .vic_part      (gate_vic_part),
    .vic_ack       (vic_ack),
    .vic_refuse    (vic_refuse),
    .ls_free_valid (ls_free_valid),
    .ls_free_ppn   (ls_free_ppn),
    .ls_free_taken (gate_ls_free_taken),
    .spill_valid   (gate_spill_valid),
    .spill_ppn     (gate_spill_ppn),
    .spill_key     (gate_spill_key),
    .spill_ready   (spill_ready),
    .copy_valid    (copy_valid),
    .copy_ppn      (copy_ppn),
    .copy_taken    (gate_copy_taken),
    .fill_valid    (gate_fill_valid),
    .fill_ppn      (gate_fill_ppn),
    .fill_key      (gate_fill_key),
    .fill_ready    (fill_ready),
    .filled_valid  (filled_valid),
    .filled_ppn    (filled_ppn),
    .filled_key    (filled_key),
    .filled_taken  (gate_filled_taken),
    .free_count    (gate_free_count),
    .count_fault   (gate_count_fault),
    .count_fill    (gate_count_fill),
    .count_spill   (gate_count_spill),
    .error_valid   (gate_error_valid),
    .error_source  (gate_error_source),
    .error_code    (gate_error_code),
    .error_warp    (gate_error_warp)
  );
  // ==========================================================================
  // Event pages alike where the interface names them
  // ==========================================================================

  function automatic logic page_named(logic [2:0] op);
    return op inside {EVT_SPILL_ACK, EVT_SPILL_REFUSE, EVT_FREE, EVT_CLEARED};
  endfunction

  always_comb begin
    for (int q = 0; q < 4; q++)
      if (pg_evt_valid[q] && page_named(pg_evt_op[q]))
        assume (gate_evt_page[q] == pg_evt_page[q]);
  end

  // An event register's page is loaded with its code
  always_comb begin
    for (int q = 0; q < 4; q++)
      if (page_named(u_gold.ev_op[q]))
        assert (u_gold.ev_page[q] == u_gate.ev_page[q]);
  end

  // ==========================================================================
  // Equal outputs, the engine's page and the translation page where read
  // ==========================================================================

  // The spill engine takes spill_ppn only with spill_valid, and the crossbar
  // writes xl_ppn into its macro only a cycle after xl_valid.
  always_comb begin
    assert ({gold_pg_cmd_valid, gold_pg_cmd_op, gold_pg_cmd_warp, gold_pg_cmd_vpage, gold_pg_cmd_page,
             gold_pg_cmd_send, gold_pg_evt_ready, gold_pg_evt_done, gold_ls_need_taken}
         == {gate_pg_cmd_valid, gate_pg_cmd_op, gate_pg_cmd_warp, gate_pg_cmd_vpage, gate_pg_cmd_page,
             gate_pg_cmd_send, gate_pg_evt_ready, gate_pg_evt_done, gate_ls_need_taken});
    assert ({gold_xl_valid, gold_xl_vpage, gold_xl_write, gold_xl_resident, gold_vic_valid, gold_vic_vpage,
             gold_vic_part, gold_ls_free_taken, gold_spill_valid, gold_spill_key, gold_copy_taken}
         == {gate_xl_valid, gate_xl_vpage, gate_xl_write, gate_xl_resident, gate_vic_valid, gate_vic_vpage,
             gate_vic_part, gate_ls_free_taken, gate_spill_valid, gate_spill_key, gate_copy_taken});
    assert ({gold_fill_valid, gold_fill_ppn, gold_fill_key, gold_filled_taken, gold_free_count,
             gold_count_fault, gold_count_fill, gold_count_spill, gold_error_valid, gold_error_source,
             gold_error_code, gold_error_warp}
         == {gate_fill_valid, gate_fill_ppn, gate_fill_key, gate_filled_taken, gate_free_count,
             gate_count_fault, gate_count_fill, gate_count_spill, gate_error_valid, gate_error_source,
             gate_error_code, gate_error_warp});
    if (gold_spill_valid)
      assert (gold_spill_ppn == gate_spill_ppn);
    if (gold_xl_valid)
      assert (gold_xl_ppn == gate_xl_ppn);
  end

endmodule
