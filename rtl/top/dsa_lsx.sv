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
  input  logic             ls_req_again,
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
  input  logic             mreq_hold,
  input  logic [3:0]       mrsp_valid,
  input  logic [3:0][5:0]  mrsp_tag,
  input  logic [511:0]     mrsp_rdata,
  input  logic [3:0]       mrsp_chunk,
  input  logic [127:0]     mrsp_chunk_data,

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

  // Crossbar records, counted by every partition
  output logic [3:0]       ls_records,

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
  lookup_state_e lk_next;
  logic          lk_idle;
  logic          lk_rel_free;

  logic          r0_valid;
  logic          r0_op;
  logic [5:0]    r0_vpage;
  logic [63:0]   r0_hot;
  logic [3:0]    r0_beat;
  logic [15:0]   r0_mask;
  logic [511:0]  r0_wdata;
  logic [5:0]    r0_tag;
  logic          r0_again;
  logic          r0_take;
  logic          r0_done;
  logic          r0_read;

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
  logic          vic_recorded;
  logic          commit_recorded;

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
      ls_req_ready  <= core_open && !((r0_valid && !r0_done) || r0_take) && !r0_read;
      count_request <= r0_take;
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_op    <= 1'b0;
      r0_vpage <= '0;
      r0_beat  <= '0;
      r0_mask  <= '0;
      r0_tag   <= '0;
      r0_again <= 1'b0;
    end else if (!r0_valid && !mreq_hold) begin
      r0_op    <= ls_req_op;
      r0_vpage <= ls_req_vpage;
      r0_beat  <= ls_req_beat;
      r0_mask  <= ls_req_mask;
      r0_tag   <= ls_req_tag;
      r0_again <= ls_req_again;
    end
  end

  // Decoded vpage, ready by the lookup cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_hot <= '0;
    end else begin
      r0_hot <= 64'd1 << r0_vpage;
    end
  end

  // Write data, clock gated
  logic wdata_clk;

  dsa_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (!r0_valid && !mreq_hold),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    r0_wdata <= ls_req_wdata;
  end

  // --------------------------------------------------------------------------
  // Translation updates, registered and decoded on arrival
  // --------------------------------------------------------------------------

  logic        xl_seen;
  logic [5:0]  xl_seen_vpage;
  logic [6:0]  xl_seen_ppn;
  logic        xl_seen_write;
  logic        xl_seen_resident;
  logic [63:0] xl_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_seen <= 1'b0;
    end else begin
      xl_seen <= xl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_seen_vpage    <= '0;
      xl_seen_write    <= 1'b0;
      xl_seen_resident <= 1'b0;
      xl_hot           <= '0;
    end else begin
      xl_seen_vpage    <= xl_vpage;
      xl_seen_write    <= xl_write;
      xl_seen_resident <= xl_resident;
      xl_hot           <= 64'd1 << xl_vpage;
    end
  end

  always_ff @(posedge clk) begin
    xl_seen_ppn <= xl_ppn;
  end

  // --------------------------------------------------------------------------
  // Translation macro holding {15'b0, vpage, ppn}
  // --------------------------------------------------------------------------

  page_state_e r0_state;
  logic [2:0]  r0_bits;
  logic [63:0] rel_hot;
  logic [63:0] rel_here;
  logic [63:0] rel_gone;
  logic [63:0] rel_drop;
  logic        macro_write;
  logic        rel_start;
  logic        rel_skip;
  logic        req_start;
  logic        tr_ce;
  logic        tr_we;
  logic [5:0]  tr_addr;
  logic [27:0] tr_wdata;
  logic [27:0] tr_rdata;

  always_comb begin
    r0_bits = '0;
    for (int v = 0; v < 64; v++) begin
      r0_bits = r0_bits | ({3{r0_hot[v]}} & state[v]);
    end
  end

  assign r0_state = page_state_e'(r0_bits);
  // The released entry is found through a one-hot copy of its vpage
  always_comb begin
    for (int v = 0; v < 64; v++) begin
      rel_here[v] = rel_hot[v] && state[v] == PAGE_RESIDENT;
      rel_gone[v] = rel_hot[v] && (state[v] == PAGE_UNMAPPED || state[v] == PAGE_SPILLED);
    end
  end


  assign macro_write = xl_seen && xl_seen_write;
  assign rel_start   = lk_idle && rel_pend && rel_here != '0 && !macro_write;
  assign rel_skip    = lk_idle && rel_pend && rel_gone != '0;
  assign req_start   = lk_idle && r0_valid && !rel_start && !rel_skip && !macro_write;

  assign tr_ce    = macro_write || rel_start || req_start;
  assign tr_we    = macro_write;
  assign tr_addr  = macro_write ? xl_seen_vpage : (rel_start ? rel_vp : r0_vpage);
  assign tr_wdata = {15'd0, xl_seen_vpage, xl_seen_ppn};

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

  // The entry state is looked up a cycle ahead. A write to the entry after its lookup makes
  // the copy and the page number stale, and the lookup then starts again.
  page_state_e seen_state;
  logic        seen_stale;
  logic        vic_accept;
  logic        vic_named;
  logic        vic_seen;
  logic [63:0] vic_hot;
  logic [5:0]  vic_seen_vpage;
  logic [1:0]  vic_seen_part;
  logic [63:0] vic_take;
  logic        vic_commit;
  logic        rel_clear;
  logic        touched;

  assign rel_clear = rel_skip || (lk_rel_free && free_taken);
  logic        owed_start;
  logic [5:0]  owed_vpage;

  assign touched   = (xl_seen && xl_seen_resident && xl_seen_vpage == r0_vpage)
                     || (vic_accept && vic_seen_vpage == r0_vpage)
                     || (vic_commit && vic_vp == r0_vpage) || (rel_clear && rel_vp == r0_vpage)
                     || (owed_start && owed_vpage == r0_vpage);

  // Per entry, which keeps the search for the released entry off the state writes
  always_comb begin
    for (int v = 0; v < 64; v++) begin
      rel_drop[v] = (lk_idle && rel_pend && rel_gone[v]) || (rel_hot[v] && lk_rel_free && free_taken);
    end
  end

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
  logic       nothing_owed;
  logic       would_start;
  logic       start_need;
  logic       rsp_from_part;

  // Deciding is kept as a flop of its own, equal to being in LK_REQ_DECIDE with a fresh lookup
  logic decide_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_r <= 1'b0;
    end else begin
      decide_r <= (lk_state == LK_REQ_LOOK || (lk_state == LK_REQ_DECIDE && !r0_done && !seen_stale)) && !touched;
    end
  end

  assign deciding   = decide_r;
  assign target     = ppn_r[6:5];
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

  // The link sender reads a write for partitions 1 and 3 in the cycles after taking it
  assign r0_read    = (issue && target[0] && r0_op) || mreq_hold;

  // Immediate answers wait for earlier accesses so that answers stay in order
  assign immediate  = deciding && in_order && !(seen_state == PAGE_RESIDENT && owner_ok);
  assign r0_done    = issue || immediate;
  assign would_start = immediate && ((seen_state == PAGE_UNMAPPED && r0_op) || seen_state == PAGE_SPILLED);
  assign start_need  = would_start && need_free && nothing_owed;

  always_comb begin
    imm_status = STATUS_RETRY;
    if (seen_state == PAGE_RESIDENT) begin
      imm_status = STATUS_ERROR;
    end else if (seen_state == PAGE_UNMAPPED && !r0_op) begin
      imm_status = STATUS_OK;
    end
  end

  always_comb begin
    lk_next = lk_state;
    case (lk_state)
      LK_IDLE: begin
        if (rel_start) begin
          lk_next = LK_REL_LOOK;
        end else if (req_start) begin
          lk_next = LK_REQ_LOOK;
        end
      end
      LK_REQ_LOOK: begin
        lk_next = LK_REQ_DECIDE;
      end
      LK_REQ_DECIDE: begin
        if (r0_done || seen_stale) begin
          lk_next = LK_IDLE;
        end
      end
      LK_REL_LOOK: begin
        lk_next = LK_REL_WAIT;
      end
      LK_REL_WAIT: begin
        if (in_order || out_part != target) begin
          lk_next = LK_REL_FREE;
        end
      end
      default: begin
        if (free_taken) begin
          lk_next = LK_IDLE;
        end
      end
    endcase
  end

  // Idle and free flags are flops of their own, off the state decode that fans out to every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_state    <= LK_IDLE;
      lk_idle     <= 1'b1;
      lk_rel_free <= 1'b0;
    end else begin
      lk_state    <= lk_next;
      lk_idle     <= lk_next == LK_IDLE;
      lk_rel_free <= lk_next == LK_REL_FREE;
    end
  end

  // Free request from a flop of its own, high exactly in LK_REL_FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else if (lk_state == LK_REL_WAIT && (in_order || out_part != target)) begin
      free_valid <= 1'b1;
    end else if (free_taken) begin
      free_valid <= 1'b0;
    end
  end

  assign free_ppn = ppn_r;

  // --------------------------------------------------------------------------
  // Outstanding accesses, none outstanding kept as a flop of its own
  // --------------------------------------------------------------------------

  assign rsp_from_part = |mrsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_part  <= '0;
      in_order  <= 1'b1;
    end else begin
      if (issue) begin
        out_part <= target;
      end
      if (issue && !rsp_from_part) begin
        out_count <= out_count + 4'd1;
        in_order  <= 1'b0;
      end else if (rsp_from_part && !issue) begin
        out_count <= out_count - 4'd1;
        in_order  <= out_count == 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Far read data arrives in chunks ahead of its response. A response without
  // chunks loads the whole register, with zeros unless a near partition sends data.
  logic [5:0] rsp_tag;
  logic       rsp_whole;

  always_comb begin
    rsp_tag = r0_tag;
    for (int p = 0; p < 4; p++) begin
      if (mrsp_valid[p]) begin
        rsp_tag = mrsp_tag[p];
      end
    end
  end

  assign rsp_whole = (rsp_from_part || immediate) && mrsp_chunk == '0;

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

  // One gate for all four chunks. Separate gates would leave the output port
  // driven from four clocks once the hierarchy is flattened.
  logic rsp_clk;

  dsa_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (mrsp_chunk != '0 || rsp_whole),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (mrsp_chunk[c]) begin
        ls_rsp_rdata[128*c +: 128] <= mrsp_chunk_data;
      end else if (rsp_whole) begin
        ls_rsp_rdata[128*c +: 128] <= mrsp_rdata[128*c +: 128];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation and fill needs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_valid <= 1'b0;
      need_wait  <= 1'b0;
    end else begin
      if (start_need || owed_start) begin
        need_valid <= 1'b1;
      end else if (need_taken) begin
        need_valid <= 1'b0;
        need_wait  <= 1'b1;
      end
      if (xl_seen && xl_seen_resident) begin
        need_wait <= 1'b0;
      end
    end
  end

  // Fields follow the decision until the need is raised, which keeps them off its enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_fill  <= 1'b0;
      need_vpage <= '0;
    end else if (!need_valid) begin
      need_fill  <= owed_start ? owed_fill : seen_state == PAGE_SPILLED;
      need_vpage <= owed_start ? owed_vpage : r0_vpage;
    end
  end

  // --------------------------------------------------------------------------
  // Allocations and fills owed to refused accesses
  // --------------------------------------------------------------------------

  // Only a start or a release changes an UNMAPPED or SPILLED entry, and both
  // clear its owed bit, so an owed entry needs no new lookup. An owed start
  // waits while a release is pending, which keeps it apart from rel_drop.
  // Owed entries start in rounds, each in vpage order. An entry owed during
  // a round waits for the next one, so that later accesses cannot pass.
  logic [63:0] owed_round;
  logic [63:0] owed_wait;
  logic [63:0] round_left;
  logic [63:0] wait_left;
  logic [63:0] started;
  logic        round_empty;
  logic        owed_record;
  logic        owed_valid;
  logic        owed_fill;

  assign owed_start  = owed_valid && need_free && !rel_pend;
  assign owed_record = would_start && !start_need;

  // A spill that a recorded access waited for owes the page its fill
  logic commit_owed;

  assign commit_owed = vic_commit && commit_recorded;

  always_comb begin
    for (int v = 0; v < 64; v++) begin
      started[v]    = (owed_start && owed_vpage == 6'(v)) || (start_need && r0_hot[v]);
      round_left[v] = owed_round[v] && !started[v] && !rel_drop[v];
      wait_left[v]  = owed_wait[v] && !started[v] && !rel_drop[v];
    end
  end

  assign round_empty  = round_left == '0;

  // A fresh access starts at once only while nothing is owed
  assign nothing_owed = (owed_round == '0) && (owed_wait == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_round <= '0;
      owed_wait  <= '0;
    end else begin
      for (int v = 0; v < 64; v++) begin
        owed_round[v] <= round_empty ? wait_left[v] : round_left[v];
        owed_wait[v]  <= (wait_left[v] && !round_empty)
                      || (owed_record && r0_hot[v] && !started[v] && !round_left[v] && !wait_left[v])
                      || (commit_owed && vic_vp == 6'(v) && !round_left[v] && !wait_left[v]);
      end
    end
  end

  // Lowest vpage of the round, registered
  logic [63:0] owed_pick;
  logic [8:0]  owed_first;

  assign owed_pick  = round_empty ? wait_left : round_left;
  assign owed_first = lowest_set({192'd0, owed_pick});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_valid <= 1'b0;
    end else begin
      owed_valid <= owed_first[8];
    end
  end

  always_ff @(posedge clk) begin
    owed_vpage <= owed_first[5:0];
    owed_fill  <= state[owed_first[5:0]] == PAGE_SPILLED;
  end

  // --------------------------------------------------------------------------
  // Records of refused accesses
  // --------------------------------------------------------------------------

  dsa_lsx_replay u_replay (
    .clk           (clk),
    .rst_n         (rst_n),
    .refused       (immediate && imm_status == STATUS_RETRY),
    .answered      (issue || (immediate && imm_status == STATUS_OK)),
    .access_vpage  (r0_vpage),
    .access_beat   (r0_beat),
    .access_op     (r0_op),
    .access_again  (r0_again),
    .release_valid (rel_pend),
    .release_vpage (rel_vp),
    .victim_vpage  (vic_seen_vpage),
    .victim_hit    (vic_recorded),
    .commit_vpage  (vic_vp),
    .commit_hit    (commit_recorded),
    .in_use        (ls_records)
  );

  // --------------------------------------------------------------------------
  // Victim commit and release
  // --------------------------------------------------------------------------

  // A proposal is registered and decoded first, and judged against the entry as it is then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_seen <= 1'b0;
    end else begin
      vic_seen <= vic_valid;
    end
  end

  always_ff @(posedge clk) begin
    vic_hot        <= 64'd1 << vic_vpage;
    vic_seen_vpage <= vic_vpage;
    vic_seen_part  <= vic_part;
  end

  // A page named in a pending release is refused for the release, so its records never hold it.
  // The match is registered with the victim, and a release that ends meanwhile still refuses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_named <= 1'b0;
    end else begin
      vic_named <= (rel_pend && rel_vp == vic_vpage) || (rel_valid && rel_vpage == vic_vpage);
    end
  end

  always_comb begin
    for (int v = 0; v < 64; v++) begin
      vic_take[v] = vic_seen && vic_hot[v] && state[v] == PAGE_RESIDENT && !vic_recorded && !vic_named;
    end
  end

  assign vic_accept = vic_take != '0;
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
      vic_refuse <= vic_seen && !vic_accept;
      if (!vic_hold) begin
        vic_vp <= vic_seen_vpage;
        vic_pt <= vic_seen_part;
      end
      if (vic_accept) begin
        vic_hold <= 1'b1;
      end else if (vic_commit) begin
        vic_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_pend <= 1'b0;
      rel_vp   <= '0;
      rel_hot  <= '0;
    end else if (rel_valid && !rel_pend) begin
      rel_pend <= 1'b1;
      rel_vp   <= rel_vpage;
      rel_hot  <= 64'd1 << rel_vpage;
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
      for (int v = 0; v < 64; v++) begin
        if (xl_seen && xl_seen_resident && xl_hot[v]) begin
          state[v] <= PAGE_RESIDENT;
        end
        if (start_need && r0_hot[v]) begin
          state[v] <= (seen_state == PAGE_SPILLED) ? PAGE_FILLING : PAGE_CLEARING;
        end
        if (owed_start && owed_vpage == 6'(v)) begin
          state[v] <= owed_fill ? PAGE_FILLING : PAGE_CLEARING;
        end
      end
      for (int v = 0; v < 64; v++) begin
        if (vic_take[v]) begin
          state[v] <= PAGE_SPILLING;
        end
      end
      if (vic_commit) begin
        state[vic_vp] <= PAGE_SPILLED;
      end
      for (int v = 0; v < 64; v++) begin
        if (rel_drop[v]) begin
          state[v] <= PAGE_UNMAPPED;
        end
      end
    end
  end

endmodule
