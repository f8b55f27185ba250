// ----------------------------------------------------------------------------
// dsa_lsx.sv
// Load/store translation and crossbar
// ----------------------------------------------------------------------------

module dsa_lsx
  import dsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_open,

  // Load/store port
  input  logic             ls_req_valid,
  output logic             ls_req_ready,
  input  logic             ls_req_op,
  input  logic [5:0]       ls_req_vpage,
  input  logic [3:0]       ls_req_beat,
  input  logic [15:0]      ls_req_mask,
  input  logic [511:0]     ls_req_wdata,
  input  logic [5:0]       ls_req_tag,
  output logic             ls_rsp_valid,
  output logic [5:0]       ls_rsp_tag,
  output logic [1:0]       ls_rsp_status,
  output logic [511:0]     ls_rsp_rdata,

  // Memory port requests and responses
  output logic             mreq_valid,
  output logic [1:0]       mreq_part,
  output logic             mreq_write,
  output logic [4:0]       mreq_page,
  output logic [3:0]       mreq_beat,
  output logic [15:0]      mreq_mask,
  output logic [511:0]     mreq_wdata,
  output logic [6:0]       mreq_tag,
  input  logic             mreq_grant,
  input  logic [3:0]       mrsp_valid,
  input  logic [3:0][5:0]  mrsp_tag,
  input  logic [3:0][511:0] mrsp_rdata,

  // Allocator
  output logic             need_valid,
  output logic             need_fill,
  output logic [5:0]       need_vpage,
  input  logic             need_taken,
  input  logic             xl_valid,
  input  logic [5:0]       xl_vpage,
  input  logic [6:0]       xl_ppn,
  input  logic             xl_write,
  input  logic             xl_resident,
  input  logic             vic_valid,
  input  logic [5:0]       vic_vpage,
  input  logic [1:0]       vic_part,
  output logic             vic_ack,
  output logic             vic_refuse,
  output logic             free_valid,
  output logic [6:0]       free_ppn,
  input  logic             free_taken,

  // Control registers
  input  logic             rel_valid,
  input  logic [5:0]       rel_vpage,
  output logic             rel_busy,
  output logic             count_request,
  output logic             count_retry,
  output logic             error_valid
);

  typedef enum logic [2:0] {
    LK_IDLE,
    LK_REQ_LOOK,
    LK_REQ_DECIDE,
    LK_REL_LOOK,
    LK_REL_WAIT,
    LK_REL_FREE
  } lookup_state_e;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  page_state_e   state [64];
  lookup_state_e lk_state;

  logic          r0_valid;
  logic          r0_op;
  logic [5:0]    r0_vpage;
  logic [3:0]    r0_beat;
  logic [15:0]   r0_mask;
  logic [511:0]  r0_wdata;
  logic [5:0]    r0_tag;
  logic          r0_take;
  logic          r0_done;

  logic [6:0]    ppn_r;
  logic          owner_ok;
  logic [3:0]    out_count;
  logic [1:0]    out_part;
  logic          need_wait;
  logic          vic_hold;
  logic [5:0]    vic_vp;
  logic [1:0]    vic_pt;
  logic          rel_pend;
  logic [5:0]    rel_vp;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  assign r0_take = ls_req_valid && ls_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid      <= 1'b0;
      ls_req_ready  <= 1'b0;
      count_request <= 1'b0;
    end else begin
      r0_valid      <= (r0_valid && !r0_done) || r0_take;
      ls_req_ready  <= core_open && !((r0_valid && !r0_done) || r0_take);
      count_request <= r0_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!r0_valid) begin
      r0_op    <= ls_req_op;
      r0_vpage <= ls_req_vpage;
      r0_beat  <= ls_req_beat;
      r0_mask  <= ls_req_mask;
      r0_tag   <= ls_req_tag;
    end
  end

  // Write data, clock gated
  logic wdata_clk;

  dsa_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (!r0_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    r0_wdata <= ls_req_wdata;
  end

  // --------------------------------------------------------------------------
  // Translation macro holding {15'b0, vpage, ppn}
  // --------------------------------------------------------------------------

  page_state_e r0_state;
  page_state_e rel_state;
  page_state_e vic_state;
  logic        macro_write;
  logic        rel_start;
  logic        rel_skip;
  logic        req_start;
  logic        tr_ce;
  logic        tr_we;
  logic [5:0]  tr_addr;
  logic [27:0] tr_wdata;
  logic [27:0] tr_rdata;

  assign r0_state  = state[r0_vpage];
  assign rel_state = state[rel_vp];
  assign vic_state = state[vic_vpage];

  assign macro_write = xl_valid && xl_write;
  assign rel_start   = lk_state == LK_IDLE && rel_pend && rel_state == PAGE_RESIDENT && !macro_write;
  assign rel_skip    = lk_state == LK_IDLE && rel_pend
                       && (rel_state == PAGE_UNMAPPED || rel_state == PAGE_SPILLED);
  assign req_start   = lk_state == LK_IDLE && r0_valid && !rel_start && !rel_skip && !macro_write;

  assign tr_ce    = macro_write || rel_start || req_start;
  assign tr_we    = macro_write;
  assign tr_addr  = macro_write ? xl_vpage : (rel_start ? rel_vp : r0_vpage);
  assign tr_wdata = {15'd0, xl_vpage, xl_ppn};

  dsa_sram_64x28 u_xlate (
    .clk   (clk),
    .ce    (tr_ce),
    .we    (tr_we),
    .addr  (tr_addr),
    .wdata (tr_wdata),
    .rdata (tr_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ppn_r    <= '0;
      owner_ok <= 1'b0;
    end else if (lk_state == LK_REQ_LOOK || lk_state == LK_REL_LOOK) begin
      ppn_r    <= tr_rdata[6:0];
      owner_ok <= tr_rdata[27:13] == '0 && tr_rdata[12:7] == (lk_state == LK_REQ_LOOK ? r0_vpage : rel_vp);
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // The entry state is looked up a cycle ahead. A write to the entry in that cycle makes the
  // copy stale, and the decision then waits one cycle.
  page_state_e seen_state;
  logic        seen_stale;
  logic        vic_accept;
  logic        vic_commit;
  logic        rel_clear;
  logic        touched;

  assign rel_clear = rel_skip || (lk_state == LK_REL_FREE && free_taken);
  assign touched   = (xl_valid && xl_resident && xl_vpage == r0_vpage) || (vic_accept && vic_vpage == r0_vpage)
                     || (vic_commit && vic_vp == r0_vpage) || (rel_clear && rel_vp == r0_vpage);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_state <= PAGE_UNMAPPED;
      seen_stale <= 1'b1;
    end else begin
      seen_state <= r0_state;
      seen_stale <= touched;
    end
  end

  logic       deciding;
  logic [1:0] target;
  logic       in_order;
  logic       can_issue;
  logic       issue;
  logic       immediate;
  logic [1:0] imm_status;
  logic       need_free;
  logic       start_need;
  logic       rsp_from_part;

  assign deciding   = lk_state == LK_REQ_DECIDE && !seen_stale;
  assign target     = ppn_r[6:5];
  assign in_order   = out_count == '0;
  assign need_free  = !need_valid && !need_wait;
  assign can_issue  = (in_order || out_part == target) && out_count != 4'd15 && !(vic_hold && vic_pt == target);

  assign mreq_valid = deciding && seen_state == PAGE_RESIDENT && owner_ok && can_issue;
  assign mreq_part  = target;
  assign mreq_write = r0_op;
  assign mreq_page  = ppn_r[4:0];
  assign mreq_beat  = r0_beat;
  assign mreq_mask  = r0_mask;
  assign mreq_wdata = r0_wdata;
  assign mreq_tag   = {1'b0, r0_tag};
  assign issue      = mreq_valid && mreq_grant;

  // Immediate answers wait for earlier accesses so that answers stay in order
  assign immediate  = deciding && in_order && !(seen_state == PAGE_RESIDENT && owner_ok);
  assign r0_done    = issue || immediate;
  assign start_need = immediate && need_free && ((seen_state == PAGE_UNMAPPED && r0_op) || seen_state == PAGE_SPILLED);

  always_comb begin
    imm_status = STATUS_RETRY;
    if (seen_state == PAGE_RESIDENT) begin
      imm_status = STATUS_ERROR;
    end else if (seen_state == PAGE_UNMAPPED && !r0_op) begin
      imm_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_state <= LK_IDLE;
    end else begin
      case (lk_state)
        LK_IDLE: begin
          if (rel_start) begin
            lk_state <= LK_REL_LOOK;
          end else if (req_start) begin
            lk_state <= LK_REQ_LOOK;
          end
        end
        LK_REQ_LOOK: begin
          lk_state <= LK_REQ_DECIDE;
        end
        LK_REQ_DECIDE: begin
          if (r0_done) begin
            lk_state <= LK_IDLE;
          end
        end
        LK_REL_LOOK: begin
          lk_state <= LK_REL_WAIT;
        end
        LK_REL_WAIT: begin
          if (in_order || out_part != target) begin
            lk_state <= LK_REL_FREE;
          end
        end
        default: begin
          if (free_taken) begin
            lk_state <= LK_IDLE;
          end
        end
      endcase
    end
  end

  assign free_valid = lk_state == LK_REL_FREE;
  assign free_ppn   = ppn_r;

  // --------------------------------------------------------------------------
  // Outstanding accesses
  // --------------------------------------------------------------------------

  assign rsp_from_part = |mrsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_part  <= '0;
    end else begin
      if (issue) begin
        out_part <= target;
      end
      if (issue && !rsp_from_part) begin
        out_count <= out_count + 4'd1;
      end else if (rsp_from_part && !issue) begin
        out_count <= out_count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic [511:0] rsp_data;
  logic [5:0]   rsp_tag;

  always_comb begin
    rsp_data = '0;
    rsp_tag  = r0_tag;
    for (int p = 0; p < 4; p++) begin
      if (mrsp_valid[p]) begin
        rsp_data = rsp_data | mrsp_rdata[p];
        rsp_tag  = mrsp_tag[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_rsp_valid  <= 1'b0;
      ls_rsp_tag    <= '0;
      ls_rsp_status <= STATUS_OK;
      count_retry   <= 1'b0;
      error_valid   <= 1'b0;
    end else begin
      ls_rsp_valid  <= rsp_from_part || immediate;
      ls_rsp_tag    <= rsp_tag;
      ls_rsp_status <= rsp_from_part ? STATUS_OK : imm_status;
      count_retry   <= immediate && imm_status == STATUS_RETRY;
      error_valid   <= immediate && imm_status == STATUS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    ls_rsp_rdata <= rsp_data;
  end

  // --------------------------------------------------------------------------
  // Allocation and fill needs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_valid <= 1'b0;
      need_fill  <= 1'b0;
      need_vpage <= '0;
      need_wait  <= 1'b0;
    end else begin
      if (start_need) begin
        need_valid <= 1'b1;
        need_fill  <= seen_state == PAGE_SPILLED;
        need_vpage <= r0_vpage;
      end else if (need_taken) begin
        need_valid <= 1'b0;
        need_wait  <= 1'b1;
      end
      if (xl_valid && xl_resident) begin
        need_wait <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim commit and release
  // --------------------------------------------------------------------------

  assign vic_accept = vic_valid && vic_state == PAGE_RESIDENT && !(rel_pend && rel_vp == vic_vpage);
  assign vic_commit = vic_hold && (in_order || out_part != vic_pt);
  assign rel_busy   = rel_pend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_hold   <= 1'b0;
      vic_vp     <= '0;
      vic_pt     <= '0;
      vic_ack    <= 1'b0;
      vic_refuse <= 1'b0;
    end else begin
      vic_ack    <= vic_commit;
      vic_refuse <= vic_valid && !vic_accept;
      if (vic_accept) begin
        vic_hold <= 1'b1;
        vic_vp   <= vic_vpage;
        vic_pt   <= vic_part;
      end else if (vic_commit) begin
        vic_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_pend <= 1'b0;
      rel_vp   <= '0;
    end else if (rel_valid && !rel_pend) begin
      rel_pend <= 1'b1;
      rel_vp   <= rel_vpage;
    end else if (rel_clear) begin
      rel_pend <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Entry states
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 64; v++) begin
        state[v] <= PAGE_UNMAPPED;
      end
    end else begin
      if (xl_valid && xl_resident) begin
        state[xl_vpage] <= PAGE_RESIDENT;
      end
      if (start_need) begin
        state[r0_vpage] <= (seen_state == PAGE_SPILLED) ? PAGE_FILLING : PAGE_CLEARING;
      end
      if (vic_accept) begin
        state[vic_vpage] <= PAGE_SPILLING;
      end
      if (vic_commit) begin
        state[vic_vp] <= PAGE_SPILLED;
      end
      if (rel_clear) begin
        state[rel_vp] <= PAGE_UNMAPPED;
      end
    end
  end

endmodule
