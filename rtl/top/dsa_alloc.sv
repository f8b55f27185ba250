// ----------------------------------------------------------------------------
// dsa_alloc.sv
// Page allocator, owner table and victim choice
// ----------------------------------------------------------------------------

module dsa_alloc
  import dsa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_open,

  // Page commands
  output logic [3:0]      pg_cmd_valid,
  input  logic [3:0]      pg_cmd_ready,
  output logic [3:0][2:0] pg_cmd_op,
  output logic [3:0][4:0] pg_cmd_warp,
  output logic [3:0][3:0] pg_cmd_vpage,
  output logic [3:0][4:0] pg_cmd_page,
  output logic [3:0]      pg_cmd_send,
  input  logic [3:0]      pg_cmd_done,

  // Page events
  input  logic [3:0]      pg_evt_valid,
  output logic [3:0]      pg_evt_ready,
  input  logic [3:0][2:0] pg_evt_op,
  input  logic [3:0][4:0] pg_evt_warp,
  input  logic [3:0][3:0] pg_evt_vpage,
  input  logic [3:0][4:0] pg_evt_page,
  output logic [3:0]      pg_evt_done,

  // Load/store allocation and fill needs
  input  logic            ls_need_valid,
  input  logic            ls_need_fill,
  input  logic [5:0]      ls_need_vpage,
  output logic            ls_need_taken,

  // Translation updates
  output logic            xl_valid,
  output logic [5:0]      xl_vpage,
  output logic [6:0]      xl_ppn,
  output logic            xl_write,
  output logic            xl_resident,

  // Threadgroup and tile victims
  output logic            vic_valid,
  output logic [5:0]      vic_vpage,
  output logic [1:0]      vic_part,
  input  logic            vic_ack,
  input  logic            vic_refuse,

  // Threadgroup and tile releases
  input  logic            ls_free_valid,
  input  logic [6:0]      ls_free_ppn,
  output logic            ls_free_taken,

  // Spill/fill engine
  output logic            spill_valid,
  output logic [6:0]      spill_ppn,
  output logic [15:0]     spill_key,
  input  logic            spill_ready,
  input  logic            copy_valid,
  input  logic [6:0]      copy_ppn,
  output logic            copy_taken,
  output logic            fill_valid,
  output logic [6:0]      fill_ppn,
  output logic [15:0]     fill_key,
  input  logic            fill_ready,
  input  logic            filled_valid,
  input  logic [6:0]      filled_ppn,
  input  logic [15:0]     filled_key,
  output logic            filled_taken,

  // Status, counting and error log
  output logic [3:0][5:0] free_count,
  output logic            count_fault,
  output logic            count_fill,
  output logic            count_spill,
  output logic            error_valid,
  output logic [1:0]      error_source,
  output logic [1:0]      error_code,
  output logic [4:0]      error_warp
);

  // A partition has at most one fill started by reads, one fill started by
  // results and one fault outstanding. The fourth slot holds a granted entry
  // in the cycle before it leaves.
  localparam int NEED_SLOTS = 4;

  // Partitions 0 and 2 sit across the die behind a relay in the west strip.
  // Their commands leave as a send pulse and their slot stays busy until the
  // relay reports acceptance. Their events arrive as a pulse into an empty
  // register, and each pop returns the relay's single credit.
  localparam logic [3:0] FAR = 4'b0101;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [3:0]        ev_valid;
  logic [3:0][2:0]   ev_op;
  logic [3:0][4:0]   ev_warp;
  logic [3:0][3:0]   ev_vpage;
  logic [3:0][4:0]   ev_page;
  logic [3:0]        ev_pop;
  logic [3:0]        ev_push;
  logic [3:0]        ev_valid_next;

  logic [9:0]        need_data [4][NEED_SLOTS];
  logic [3:0][NEED_SLOTS:0] need_tail;
  logic [3:0]        need_push;
  logic [3:0]        need_load;
  logic [3:0]        need_unload;
  logic [9:0]        need_entry;
  logic [3:0]        need_valid;
  logic [3:0][9:0]   need_head;
  logic [3:0]        need_pop;

  logic [3:0][31:0]  free_mask;
  logic [127:0]      own_valid;
  logic [1:0]        own_kind  [128];
  logic [4:0]        own_warp  [128];
  logic [5:0]        own_vpage [128];

  logic [3:0]        ev_mask;
  logic [3:0]        need_mask;
  logic [3:0][4:0]   low_page;
  logic [3:0]        low_valid;
  logic [3:0]        alloc_recent;
  logic [3:0]        alloc_older;
  logic [1:0]        best_part;
  logic [3:0]        best_hot;
  logic [3:0]        room;
  logic [5:0]        tg_vpage;

  logic              vic_busy;
  logic [6:0]        vic_ppn;
  logic [15:0]       vic_key;
  logic [1:0]        scan_part;
  logic [3:0]        scan_hot;
  logic              scan_want;
  logic [3:0][4:0]   scan_ptr;
  logic              scan_held;
  logic              held_valid;
  logic [1:0]        held_kind;
  logic [4:0]        held_warp;
  logic [5:0]        held_vpage;
  logic [6:0]        held_ppn;

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  assign ev_push       = pg_evt_valid & (pg_evt_ready | FAR);
  assign ev_valid_next = (ev_valid & ~ev_pop) | ev_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid     <= '0;
      pg_evt_ready <= '0;
      pg_evt_done  <= '0;
    end else begin
      ev_valid     <= ev_valid_next;
      pg_evt_ready <= {4{core_open}} & ~ev_valid_next & ~FAR;
      pg_evt_done  <= ev_pop & FAR;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (ev_push[q]) begin
        ev_op[q]    <= pg_evt_op[q];
        ev_warp[q]  <= pg_evt_warp[q];
        ev_vpage[q] <= pg_evt_vpage[q];
        ev_page[q]  <= pg_evt_page[q];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending faults and fills in arrival order, head in slot 0
  // --------------------------------------------------------------------------

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      need_valid[q] = !need_tail[q][0];
      need_head[q]  = need_data[q][0];
    end
  end

  // The tail is kept one-hot, bit i set when i slots are in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_tail <= {4{(NEED_SLOTS + 1)'(1)}};
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (need_load[q] && !need_unload[q]) begin
          need_tail[q] <= need_tail[q] << 1;
        end else if (need_unload[q] && !need_load[q]) begin
          need_tail[q] <= need_tail[q] >> 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < NEED_SLOTS; i++) begin
        if (need_unload[q] && i < NEED_SLOTS - 1) begin
          need_data[q][i] <= need_data[q][(i + 1) % NEED_SLOTS];
        end
        if (need_load[q] && (need_unload[q] ? need_tail[q][i + 1] : need_tail[q][i])) begin
          need_data[q][i] <= need_entry;
        end
      end
    end
  end

  // Checks start after a reset of two cycles or more. Flops start at random
  // before that, the reset stages included.
  logic reset_low;
  logic reset_seen;

  initial begin
    reset_low  = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Bound on outstanding faults and fills
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (reset_seen && rst_n && need_load[q] && !need_unload[q]) begin
        assert (!need_tail[q][NEED_SLOTS])
          else $error("partition %0d has more faults and fills outstanding than slots", q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate actions
  // --------------------------------------------------------------------------

  logic [3:0]      cmd_free;
  logic [3:0]      can_alloc;
  logic            fill_slot;
  logic [3:0]      ev_ok;
  logic [3:0]      need_ok;
  logic            ev_any;
  logic [1:0]      ev_pick;
  logic            need_any;
  logic [1:0]      need_pick;
  logic [3:0]      ev_first;
  logic [3:0]      need_first;
  logic            filled_reg;
  logic            take_copy;
  logic            take_lsfree;
  logic            take_filled;
  logic            take_event;
  logic            take_need;
  logic            take_ls;
  logic            ls_room;
  logic            ls_cand;
  logic            ls_first;

  // A command slot is reused only after it has emptied, keeping the partition's ready off the decision
  assign cmd_free  = ~pg_cmd_valid;
  assign fill_slot = fill_ready && !fill_valid;

  // Lowest free page of each partition, registered. The masks change one cycle after the
  // decision, so a partition is skipped for two cycles after each of its allocations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_page  <= '0;
      low_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        low_page[p]  <= '0;
        low_valid[p] <= free_mask[p] != '0;
        for (int b = 31; b >= 0; b--) begin
          if (free_mask[p][b]) begin
            low_page[p] <= 5'(b);
          end
        end
      end
    end
  end

  assign can_alloc = low_valid & ~alloc_recent & ~alloc_older;

  // Every event completes at once
  assign ev_ok = ev_valid;

  // Needs that can be granted now. While the load/store need comes first,
  // its partition's pages are kept for it, and it is taken ahead of every
  // register need in a cycle in which it can be.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      need_ok[q] = need_valid[q] && can_alloc[q] && !(ls_first && (best_hot[q] || ls_cand));
      if (need_head[q][9]) begin
        need_ok[q] = need_ok[q] && fill_slot;
      end else begin
        need_ok[q] = need_ok[q] && cmd_free[q];
      end
    end
  end

  // Round-robin picks, partitions above the last one served first
  assign ev_first   = ((ev_ok & ev_mask) != '0) ? (ev_ok & ev_mask) : ev_ok;
  assign need_first = ((need_ok & need_mask) != '0) ? (need_ok & need_mask) : need_ok;
  assign ev_any     = ev_ok != '0;
  assign need_any   = need_ok != '0;

  always_comb begin
    ev_pick   = '0;
    need_pick = '0;
    for (int q = 3; q >= 0; q--) begin
      if (ev_first[q]) begin
        ev_pick = 2'(q);
      end
      if (need_first[q]) begin
        need_pick = 2'(q);
      end
    end
  end

  // One-hot copies of the picks, which select without a decode
  logic [3:0] need_hot;
  logic [6:0] need_ppn;
  logic [3:0] ev_hot;
  logic [2:0] pick_op;

  always_comb begin
    pick_op = '0;
    for (int q = 0; q < 4; q++) begin
      ev_hot[q] = ev_first[q];
      for (int r = 0; r < q; r++) begin
        if (ev_first[r]) begin
          ev_hot[q] = 1'b0;
        end
      end
      pick_op = pick_op | ({3{ev_hot[q]}} & ev_op[q]);
    end
  end

  always_comb begin
    need_ppn = '0;
    for (int q = 0; q < 4; q++) begin
      need_hot[q] = need_first[q];
      for (int r = 0; r < q; r++) begin
        if (need_first[r]) begin
          need_hot[q] = 1'b0;
        end
      end
      need_ppn = need_ppn | ({7{need_hot[q]}} & {2'(q), low_page[q]});
    end
  end

  assign filled_reg = filled_key[15:14] == KIND_REGISTER;

  // Partition of the finished fill, a cycle late. The engine holds the page from
  // the start of the fill-out, long before the fill is offered.
  logic [3:0] filled_hot;

  always_ff @(posedge clk) begin
    filled_hot <= 4'd1 << filled_ppn[6:5];
  end
  assign ls_room    = |(best_hot & room & can_alloc);

  // The crossbar's valid falls three cycles after a take, so it is ignored for that long
  logic [1:0] need_gone;
  logic [1:0] free_gone;
  logic       ls_need_live;
  logic       ls_free_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_gone <= '0;
      free_gone <= '0;
    end else begin
      need_gone <= {need_gone[0], ls_need_taken};
      free_gone <= {free_gone[0], ls_free_taken};
    end
  end

  assign ls_need_live = ls_need_valid && !ls_need_taken && need_gone == '0;
  assign ls_free_live = ls_free_valid && !ls_free_taken && free_gone == '0;
  assign ls_cand      = ls_need_live && ls_room && (ls_need_fill ? fill_slot : |(best_hot & cmd_free));

  // One action per cycle, frees first. Each take is its candidate with every higher candidate idle.
  logic filled_here;
  logic filled_cand;

  assign filled_here = filled_valid && !filled_taken;
  assign filled_cand = filled_here && (!filled_reg || |(filled_hot & cmd_free));
  assign take_copy   = copy_valid && !copy_taken;
  assign take_lsfree = ls_free_live && !take_copy;
  assign take_filled = filled_cand && !(take_copy || ls_free_live);
  assign take_event  = ev_any && !(take_copy || ls_free_live || filled_cand);
  assign take_need   = need_any && !(take_copy || ls_free_live || filled_cand || ev_any);
  assign take_ls     = ls_cand && !(take_copy || ls_free_live || filled_cand || ev_any || need_any);

  // --------------------------------------------------------------------------
  // Allocation and free
  // --------------------------------------------------------------------------

  logic            do_alloc;
  logic [1:0]      alloc_part;
  logic [4:0]      alloc_page;
  logic [6:0]      alloc_ppn;
  logic [1:0]      alloc_kind;
  logic [4:0]      alloc_warp;
  logic [5:0]      alloc_vpage;
  logic            do_free;
  logic [6:0]      free_ppn;
  logic [1:0]      tg_kind;

  assign tg_kind = ls_need_vpage[5] ? KIND_TILE : KIND_THREADGROUP;

  assign do_alloc    = take_need || take_ls;
  assign alloc_ppn   = need_any ? need_ppn : {best_part, low_page[best_part]};
  assign alloc_part  = alloc_ppn[6:5];
  assign alloc_page  = alloc_ppn[4:0];
  assign alloc_kind  = need_any ? KIND_REGISTER : tg_kind;
  assign alloc_warp  = need_any ? need_head[need_pick][8:4] : 5'd0;
  assign alloc_vpage = need_any ? {2'b00, need_head[need_pick][3:0]} : ls_need_vpage;

  assign do_free = take_copy || take_lsfree || (take_event && pick_op == EVT_FREE);

  // Page of the action, chosen by the candidates alone. It is used only when
  // the action frees or allocates, and then no higher candidate is waiting.
  logic [6:0] act_ppn;

  always_comb begin
    free_ppn = {ev_pick, ev_page[ev_pick]};
    if (take_copy) begin
      free_ppn = copy_ppn;
    end else if (ls_free_live) begin
      free_ppn = ls_free_ppn;
    end
    act_ppn = free_ppn;
    if (!take_copy && !ls_free_live && !ev_any) begin
      act_ppn = alloc_ppn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_recent <= '0;
      alloc_older  <= '0;
    end else begin
      alloc_recent <= '0;
      alloc_older  <= alloc_recent;
      if (do_alloc) begin
        alloc_recent[alloc_part] <= 1'b1;
      end
    end
  end

  // Masks and owner table are written one cycle after the decision, through
  // a registered one-hot select. Both decodes are formed ahead of the decision.
  // Owner fields are written on a free too, where nothing reads them.
  logic        upd_valid;
  logic [3:0]  upd_take;
  logic [3:0]  upd_give;
  logic [7:0]  upd_group;
  logic [15:0] upd_page;
  logic [7:0]  upd_set;
  logic [1:0]  upd_kind;
  logic [4:0]  upd_warp;
  logic [5:0]  upd_vpage;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_take  <= '0;
      upd_give  <= '0;
      upd_group <= '0;
      upd_page  <= '0;
      upd_set   <= '0;
      upd_kind  <= '0;
      upd_warp  <= '0;
      upd_vpage <= '0;
    end else begin
      upd_valid <= do_free || do_alloc;
      upd_take  <= do_alloc ? 4'd1 << act_ppn[6:5] : 4'd0;
      upd_give  <= do_free ? 4'd1 << act_ppn[6:5] : 4'd0;
      upd_group <= 8'd1 << act_ppn[6:4];
      upd_page  <= 16'd1 << act_ppn[3:0];
      upd_set   <= {8{do_alloc}};
      upd_kind  <= alloc_kind;
      upd_warp  <= alloc_warp;
      upd_vpage <= alloc_vpage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      own_valid <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        for (int b = 0; b < 16; b++) begin
          if (upd_valid && upd_group[g] && upd_page[b]) begin
            free_mask[g / 2][16*(g % 2) + b] <= !upd_set[g];
            own_valid[16*g + b]              <= upd_set[g];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 16; b++) begin
        if (upd_valid && upd_group[g] && upd_page[b]) begin
          own_kind[16*g + b]  <= upd_kind;
          own_warp[16*g + b]  <= upd_warp;
          own_vpage[16*g + b] <= upd_vpage;
        end
      end
    end
  end

  // Free counts follow the masks. A partition is skipped for two cycles after
  // each of its allocations, so it never sees its own count a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        free_count[p] <= 6'd32;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (upd_take[p]) begin
          free_count[p] <= free_count[p] - 6'd1;
        end else if (upd_give[p]) begin
          free_count[p] <= free_count[p] + 6'd1;
        end
      end
    end
  end

  // Placement: most free pages, ties in the order 0, 2, 1, 3. The room flags are a
  // cycle late like the choice, which the two skipped cycles after an allocation cover.
  logic [1:0] best_next;

  always_comb begin
    best_next = 2'd0;
    if (free_count[2] > free_count[0]) begin
      best_next = 2'd2;
    end
    if (free_count[1] > free_count[0] && free_count[1] > free_count[2]) begin
      best_next = 2'd1;
    end
    if (free_count[3] > free_count[0] && free_count[3] > free_count[2] && free_count[3] > free_count[1]) begin
      best_next = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_part <= 2'd0;
      best_hot  <= 4'b0001;
      room      <= '1;
    end else begin
      best_part <= best_next;
      best_hot  <= 4'd1 << best_next;
      for (int p = 0; p < 4; p++) begin
        room[p] <= free_count[p] > 6'(REG_RESERVE);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue and pointer updates
  // --------------------------------------------------------------------------

  always_comb begin
    ev_pop    = '0;
    need_push = '0;
    need_pop  = '0;
    if (take_event) begin
      ev_pop[ev_pick]    = 1'b1;
      need_push[ev_pick] = pick_op == EVT_FAULT || pick_op == EVT_FILL;
    end
    if (take_need) begin
      need_pop[need_pick] = 1'b1;
    end
  end

  // A taken fault or fill enters its queue one cycle later, and a granted one
  // leaves it one cycle later. Its head is still offered in that cycle, when
  // the partition is skipped for its recent allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_load   <= '0;
      need_unload <= '0;
    end else begin
      need_load   <= need_push;
      need_unload <= need_pop;
    end
  end

  always_ff @(posedge clk) begin
    need_entry <= {pick_op == EVT_FILL, ev_warp[ev_pick], ev_vpage[ev_pick]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_mask   <= '0;
      need_mask <= '0;
      tg_vpage  <= '0;
    end else begin
      if (take_event) begin
        ev_mask <= 4'b1110 << ev_pick;
      end
      if (take_need) begin
        need_mask <= 4'b1110 << need_pick;
      end
      if (take_ls && !ls_need_fill) begin
        tg_vpage <= ls_need_vpage;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim scan, one owner entry read per cycle and judged in the next
  // --------------------------------------------------------------------------

  logic [3:0] starved;
  logic       ls_starved;
  logic       want_any;
  logic [1:0] want_part;
  logic       scan_go;
  logic [4:0] scan_page;
  logic [6:0] scan_ppn;
  logic       scan_read;
  logic       scan_decide;
  logic       held_reg;
  logic       scan_spill_cmd;
  logic       scan_propose;
  logic       scan_drop;
  logic [3:0] action_cmd;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      starved[q] = need_valid[q] && free_count[q] == '0;
    end
  end

  assign ls_starved = ls_need_live && free_count[best_part] <= 6'(REG_RESERVE);

  // Starved partitions take victims in turn, above the last one served first.
  // The turn moves only on victims proposed for a starved partition, so that
  // victims for the load/store need leave it where it was.
  logic [3:0] want_mask;
  logic [3:0] starved_first;
  logic       want_ls;
  logic       scan_ls;

  assign starved_first = ((starved & want_mask) != '0) ? (starved & want_mask) : starved;
  assign want_ls       = (ls_first && ls_starved) || starved == '0;

  always_comb begin
    want_any  = 1'b1;
    want_part = best_part;
    if (!want_ls) begin
      for (int q = 3; q >= 0; q--) begin
        if (starved_first[q]) begin
          want_part = 2'(q);
        end
      end
    end
    if (starved == '0 && !ls_starved) begin
      want_any = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_want <= 1'b0;
      scan_ls   <= 1'b0;
      scan_part <= '0;
      scan_hot  <= 4'b0001;
    end else begin
      scan_want <= want_any;
      scan_ls   <= want_ls;
      scan_part <= want_part;
      scan_hot  <= 4'd1 << want_part;
    end
  end

  assign scan_go   = scan_want && want_any && (want_part == scan_part) && !vic_busy
                     && spill_ready && !spill_valid && !vic_valid;
  assign scan_page   = scan_ptr[scan_part];
  assign scan_ppn    = {scan_part, scan_page};
  assign scan_read   = scan_go && !scan_held;
  assign scan_decide = scan_go && scan_held && held_ppn[6:5] == scan_part;
  assign held_reg    = held_kind == KIND_REGISTER;

  // A register victim needs the command slot of its partition, and waits while any
  // command for that partition is a candidate, so the command fields never depend on
  // which action is taken
  logic [3:0] act_cand;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      act_cand[q] = (filled_here && filled_reg && filled_hot[q]) || (need_ok[q] && !need_head[q][9])
                    || (ls_need_live && ls_room && !ls_need_fill && best_hot[q]);
    end
  end

  assign scan_spill_cmd = scan_decide && held_valid && held_reg && cmd_free[scan_part] && !act_cand[scan_part];
  assign scan_propose   = scan_spill_cmd || (scan_decide && held_valid && !held_reg);
  assign scan_drop      = scan_held && (!scan_decide || !held_valid || scan_propose);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr  <= '0;
      scan_held <= 1'b0;
    end else if (scan_read) begin
      scan_ptr[scan_part] <= scan_page + 5'd1;
      scan_held           <= 1'b1;
    end else if (scan_drop) begin
      scan_held <= 1'b0;
    end
  end

  // Each partition's entry is picked by its own pointer first, and the partition last
  logic [3:0]      look_valid;
  logic [3:0][1:0] look_kind;
  logic [3:0][4:0] look_warp;
  logic [3:0][5:0] look_vpage;

  // Registered every cycle. A pointer moves only when an entry is held, and the
  // next entry is held at the earliest a cycle after it is released, so the read
  // always matches the pointer. The owner fields may be a cycle older, as the
  // held entry may be for as long as it is held.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        look_valid[p] <= 1'b0;
      end else begin
        look_valid[p] <= own_valid[{2'(p), scan_ptr[p]}];
      end
      look_kind[p]  <= own_kind[{2'(p), scan_ptr[p]}];
      look_warp[p]  <= own_warp[{2'(p), scan_ptr[p]}];
      look_vpage[p] <= own_vpage[{2'(p), scan_ptr[p]}];
    end
  end

  // The owner entry is read every cycle until one is held, which keeps the scan decision off its enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_kind  <= '0;
      held_warp  <= '0;
      held_vpage <= '0;
      held_ppn   <= '0;
    end else if (!scan_held) begin
      held_valid <= |(scan_hot & look_valid);
      held_kind  <= '0;
      held_warp  <= '0;
      held_vpage <= '0;
      for (int p = 0; p < 4; p++) begin
        if (scan_hot[p]) begin
          held_kind  <= look_kind[p];
          held_warp  <= look_warp[p];
          held_vpage <= look_vpage[p];
        end
      end
      held_ppn   <= scan_ppn;
    end
  end

  // Outstanding proposal
  logic ev_ack;
  logic ev_refuse;

  assign ev_ack    = take_event && pick_op == EVT_SPILL_ACK;
  assign ev_refuse = take_event && pick_op == EVT_SPILL_REFUSE;

  // --------------------------------------------------------------------------
  // Turns between load/store and register needs
  // --------------------------------------------------------------------------

  // A waiting load/store need comes first: victims are spilled in its
  // partition, and that partition's freed pages are kept for it. Once it is
  // served that way, register needs come first until every partition that
  // is starved has been granted a register page in their turn.
  logic       reg_turn;
  logic [3:0] reg_left;
  logic       reg_done;

  assign reg_done = (reg_left & starved) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_first  <= 1'b0;
      reg_turn  <= 1'b0;
      reg_left  <= '0;
      want_mask <= '0;
    end else begin
      ls_first <= ls_need_live && !take_ls && !reg_turn;
      if (take_ls && ls_first) begin
        reg_turn <= 1'b1;
        reg_left <= '1;
      end else begin
        if (reg_turn && reg_done) begin
          reg_turn <= 1'b0;
        end
        if (take_need) begin
          reg_left[need_pick] <= 1'b0;
        end
      end
      if (scan_propose && !scan_ls) begin
        want_mask <= 4'b1110 << scan_part;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_busy <= 1'b0;
      vic_ppn  <= '0;
      vic_key  <= '0;
    end else begin
      if (scan_propose) begin
        vic_busy <= 1'b1;
      end else if (ev_ack || ev_refuse || vic_ack || vic_refuse) begin
        vic_busy <= 1'b0;
      end
      // Fields follow the held entry until a proposal is out
      if (!vic_busy) begin
        vic_ppn <= held_ppn;
        vic_key <= {held_kind, held_reg ? scan_part : 2'd0, held_warp, held_vpage, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_valid <= 1'b0;
      vic_vpage <= '0;
      vic_part  <= '0;
    end else begin
      vic_valid <= scan_propose && !held_reg;
      vic_vpage <= held_vpage;
      vic_part  <= scan_part;
    end
  end

  // --------------------------------------------------------------------------
  // Page commands
  // --------------------------------------------------------------------------

  logic [1:0] filled_part;
  logic       key_unused;

  assign filled_part = filled_ppn[6:5];
  assign key_unused  = ^{filled_key[13:12], filled_key[0]};

  always_comb begin
    action_cmd = '0;
    if (take_filled && filled_reg) begin
      action_cmd[filled_part] = 1'b1;
    end
    if (take_need && !need_head[need_pick][9]) begin
      action_cmd[need_pick] = 1'b1;
    end
    if (take_ls && !ls_need_fill) begin
      action_cmd = best_hot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_cmd_valid <= '0;
      pg_cmd_send  <= '0;
      pg_cmd_op    <= '0;
      pg_cmd_warp  <= '0;
      pg_cmd_vpage <= '0;
      pg_cmd_page  <= '0;
    end else begin
      pg_cmd_send <= FAR & (action_cmd | ({3'b000, scan_spill_cmd} << scan_part));
      for (int q = 0; q < 4; q++) begin
        if (action_cmd[q] || (scan_spill_cmd && scan_part == 2'(q))) begin
          pg_cmd_valid[q] <= 1'b1;
        end else if (FAR[q] ? pg_cmd_done[q] : pg_cmd_ready[q]) begin
          pg_cmd_valid[q] <= 1'b0;
        end
        // Fields follow the candidates while the slot is free
        if (cmd_free[q]) begin
          if (scan_held && held_valid && held_reg && scan_part == 2'(q) && !act_cand[q]) begin
            pg_cmd_op[q]    <= CMD_SPILL;
            pg_cmd_warp[q]  <= held_warp;
            pg_cmd_vpage[q] <= held_vpage[3:0];
            pg_cmd_page[q]  <= held_ppn[4:0];
          end else if (filled_here && filled_reg && filled_hot[q]) begin
            pg_cmd_op[q]    <= CMD_FILLED;
            pg_cmd_warp[q]  <= filled_key[11:7];
            pg_cmd_vpage[q] <= filled_key[4:1];
            pg_cmd_page[q]  <= filled_ppn[4:0];
          end else if (need_hot[q]) begin
            pg_cmd_op[q]    <= CMD_GRANT;
            pg_cmd_warp[q]  <= alloc_warp;
            pg_cmd_vpage[q] <= alloc_vpage[3:0];
            pg_cmd_page[q]  <= alloc_page;
          end else begin
            pg_cmd_op[q]    <= CMD_CLEAR;
            pg_cmd_warp[q]  <= '0;
            pg_cmd_vpage[q] <= '0;
            pg_cmd_page[q]  <= alloc_page;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine jobs, load/store replies and translation updates
  // --------------------------------------------------------------------------

  logic ev_cleared;

  assign ev_cleared = take_event && pick_op == EVT_CLEARED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid   <= 1'b0;
      spill_ppn     <= '0;
      spill_key     <= '0;
      fill_valid    <= 1'b0;
      fill_ppn      <= '0;
      fill_key      <= '0;
      copy_taken    <= 1'b0;
      ls_free_taken <= 1'b0;
      filled_taken  <= 1'b0;
      ls_need_taken <= 1'b0;
    end else begin
      spill_valid   <= ev_ack || vic_ack;
      copy_taken    <= take_copy;
      ls_free_taken <= take_lsfree;
      filled_taken  <= take_filled;
      ls_need_taken <= take_ls;
      // Loaded every cycle, read only with spill_valid
      if (vic_ack) begin
        spill_ppn <= vic_ppn;
        spill_key <= vic_key;
      end else begin
        spill_ppn <= {ev_pick, ev_page[ev_pick]};
        spill_key <= {KIND_REGISTER, ev_pick, ev_warp[ev_pick], 2'b00, ev_vpage[ev_pick], 1'b0};
      end
      fill_valid <= (take_need && need_head[need_pick][9]) || (take_ls && ls_need_fill);
      fill_ppn   <= alloc_ppn;
      if (take_need) begin
        fill_key <= {KIND_REGISTER, need_pick, alloc_warp, alloc_vpage, 1'b0};
      end else begin
        fill_key <= {tg_kind, 2'b00, 5'd0, ls_need_vpage, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_valid    <= 1'b0;
      xl_vpage    <= '0;
      xl_ppn      <= '0;
      xl_write    <= 1'b0;
      xl_resident <= 1'b0;
    end else begin
      xl_valid    <= ev_cleared || (take_ls && !ls_need_fill) || (take_filled && !filled_reg);
      // Fields chosen by the candidates, which match the action whenever one is sent
      xl_write    <= (filled_here && !filled_reg) || !ev_any;
      xl_resident <= (filled_here && !filled_reg) || ev_any;
      if (filled_here && !filled_reg) begin
        xl_vpage <= filled_key[6:1];
        xl_ppn   <= filled_ppn;
      end else if (ev_any) begin
        xl_vpage <= tg_vpage;
        xl_ppn   <= {ev_pick, ev_page[ev_pick]};
      end else begin
        xl_vpage <= ls_need_vpage;
        xl_ppn   <= alloc_ppn;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counting and error log
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_fault  <= 1'b0;
      count_fill   <= 1'b0;
      count_spill  <= 1'b0;
      error_valid  <= 1'b0;
      error_source <= '0;
      error_code   <= '0;
      error_warp   <= '0;
    end else begin
      count_fault  <= take_event && pick_op == EVT_FAULT;
      count_fill   <= (take_need && need_head[need_pick][9]) || (take_ls && ls_need_fill);
      count_spill  <= ev_ack || vic_ack;
      error_valid  <= take_event && pick_op == EVT_ERROR;
      error_source <= ev_pick;
      error_code   <= ev_vpage[ev_pick][1:0];
      error_warp   <= ev_warp[ev_pick];
    end
  end

endmodule
