// ----------------------------------------------------------------------------
// dsa_part_result.sv
// Result half-buffer, lookup and bank write scheduling
// ----------------------------------------------------------------------------

module dsa_part_result
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reset_done,
  input  logic           entry_rst_n,

  // Quadrant result
  input  logic           q_res_valid,
  output logic           q_res_ready,
  input  logic           hold,
  output logic           hit_waiting,
  input  logic [4:0]     q_res_warp,
  input  logic [6:0]     q_res_reg,
  input  logic           q_res_half,
  input  logic [15:0]    q_res_mask,
  input  logic [511:0]   q_res_data,

  // Map result port
  output logic [8:0]     map_key,
  input  page_state_e    map_state,
  input  logic [4:0]     map_page,

  // Pending map update
  input  logic           update_valid,
  input  logic [8:0]     update_key,
  input  page_state_e    update_state,
  input  logic [4:0]     update_page,

  // Map update request
  output logic           change_want,
  output logic           change_write,
  output logic [8:0]     change_key,
  output page_state_e    change_state,
  output pg_evt_e        change_event,
  input  logic           change_grant,

  // Request hazard check
  input  logic           hazard_valid,
  input  logic [4:0]     hazard_warp,
  input  logic [6:0]     hazard_reg,
  output logic           hazard_hit,

  // Spill and release checks
  input  logic           spill_valid,
  input  logic [8:0]     spill_key,
  output logic           spill_busy,
  output logic           spill_waiting,
  input  logic           release_valid,
  input  logic [4:0]     release_warp,
  input  logic [15:0]    release_pages,
  input  logic [8:0]     release_key,
  output logic           release_busy,
  output logic           release_waiting,

  // Bank operation
  output logic           op_valid,
  output logic           op_write,
  output logic [7:0]     op_row,
  output logic [1:0]     op_halves,
  output logic [511:0]   op_data_lo,
  output logic [511:0]   op_data_hi,
  input  logic           op_grant,
  input  logic [1023:0]  bank_rdata
);

  localparam int DEPTH = 4;

  // Buffer entries
  logic         entry_valid    [DEPTH];
  logic         entry_resolved [DEPTH];
  logic         entry_dropped  [DEPTH];
  logic         entry_flush    [DEPTH];
  logic [4:0]   entry_warp     [DEPTH];
  logic [6:0]   entry_reg      [DEPTH];
  logic         entry_half     [DEPTH];
  logic [15:0]  entry_mask     [DEPTH];
  logic [4:0]   entry_page     [DEPTH];
  logic [511:0] entry_data     [DEPTH];
  logic [8:0]   entry_key      [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_key
    assign entry_key[e] = {entry_warp[e], entry_reg[e][6:3]};
  end

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       push;
  logic [1:0] pop_count;
  logic [2:0] count_next;

  assign push       = q_res_valid && q_res_ready;
  assign count_next = count + 3'(push) - 3'(pop_count);

  // Ready drops with the first reset stage, ahead of the logic
  logic result_open;

  assign q_res_ready = result_open && entry_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 2'd0;
      tail        <= 2'd0;
      count       <= 3'd0;
      result_open <= 1'b0;
    end else begin
      head        <= head + pop_count;
      tail        <= tail + 2'(push);
      count       <= count_next;
      result_open <= reset_done && (count_next < 3'(DEPTH)) && !hold;
    end
  end

  // Lookup stage
  logic        look_issue;
  logic [1:0]  look_ptr;
  logic        look_forward;
  logic        rewind;

  assign look_issue   = entry_valid[look_ptr] && !entry_resolved[look_ptr] && !rewind;
  assign map_key      = entry_key[look_ptr];
  assign look_forward = update_valid && (update_key == map_key);

  // Decision stage
  logic        decide_valid;
  logic [1:0]  decide_ptr;
  logic [8:0]  decide_key;
  page_state_e decide_state;
  logic [4:0]  decide_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_ptr     <= 2'd0;
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= look_issue;
      if (rewind) begin
        look_ptr <= decide_ptr;
      end else if (look_issue) begin
        look_ptr <= look_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decide_ptr   <= look_ptr;
    decide_key   <= map_key;
    decide_state <= look_forward ? update_state : map_state;
    decide_page  <= look_forward ? update_page : map_page;
  end

  logic        late_forward;
  page_state_e current_state;
  logic [4:0]  current_page;
  logic        warp_ok;
  logic        resident;
  logic        fault;
  logic        fill;
  logic        resolve;

  assign late_forward  = update_valid && (update_key == decide_key);
  assign current_state = late_forward ? update_state : decide_state;
  assign current_page  = late_forward ? update_page : decide_page;
  assign warp_ok       = 32'(decide_key[8:4]) < WARP_SLOTS;
  assign resident      = warp_ok && (current_state == PAGE_RESIDENT);
  assign fault         = warp_ok && (current_state == PAGE_UNMAPPED);
  assign fill          = warp_ok && (current_state == PAGE_SPILLED);
  assign resolve       = decide_valid && (resident || (!warp_ok && change_grant));
  assign rewind        = decide_valid && !resolve;

  // Fault, fill and drop requests
  assign change_want  = decide_valid && (!warp_ok || fault || fill);
  assign change_write = warp_ok;
  assign change_key   = warp_ok ? decide_key : {decide_key[8:4], ERR_RESULT_DROPPED};
  assign change_state = fault ? PAGE_CLEARING : PAGE_FILLING;

  always_comb begin
    if (!warp_ok) begin
      change_event = EVT_ERROR;
    end else if (fault) begin
      change_event = EVT_FAULT;
    end else begin
      change_event = EVT_FILL;
    end
  end

  // Write scheduling at the head
  logic [1:0] next;
  logic       head_live;
  logic       head_drop;
  logic       next_same;
  logic       pair;
  logic       force_alone;
  logic       alone;
  logic       partial;
  logic       merge_busy;
  logic       merge_pair;

  assign next      = head + 2'd1;
  assign head_live = entry_valid[head] && entry_resolved[head];
  assign head_drop = head_live && entry_dropped[head];
  assign next_same = entry_valid[next]
                  && (entry_warp[next] == entry_warp[head])
                  && (entry_reg[next] == entry_reg[head])
                  && (entry_half[next] != entry_half[head]);
  assign pair      = next_same && entry_resolved[next] && !entry_dropped[next];

  // A lone half leaves when its partner cannot follow soon
  assign force_alone = entry_flush[head]
                    || (spill_valid && (spill_key == entry_key[head]))
                    || (release_valid && (release_warp == entry_warp[head])
                        && release_pages[entry_reg[head][6:3]]);
  assign alone       = (entry_valid[next] && !next_same) || force_alone;

  assign partial = (entry_mask[head] != 16'hffff) || (pair && (entry_mask[next] != 16'hffff));

  assign op_valid  = head_live && !entry_dropped[head] && (pair || alone) && !merge_busy;
  assign op_write  = !partial;
  assign op_row    = {entry_page[head], entry_reg[head][2:0]};
  assign op_halves = pair ? 2'b11 : (entry_half[head] ? 2'b10 : 2'b01);

  always_comb begin
    if (head_drop) begin
      pop_count = 2'd1;
    end else if (op_grant && op_write) begin
      pop_count = pair ? 2'd2 : 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_busy <= 1'b0;
    end else begin
      merge_busy <= op_grant && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (op_grant) begin
      merge_pair <= pair;
    end
  end

  // Write data by half
  logic select_lo [DEPTH];
  logic select_hi [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_select
    logic is_head;
    logic is_next;

    assign is_head      = (head == 2'(e));
    assign is_next      = pair && (next == 2'(e));
    assign select_lo[e] = (is_head || is_next) && !entry_half[e];
    assign select_hi[e] = (is_head || is_next) && entry_half[e];
  end

  always_comb begin
    op_data_lo = '0;
    op_data_hi = '0;
    for (int e = 0; e < DEPTH; e++) begin
      op_data_lo = op_data_lo | (entry_data[e] & {512{select_lo[e]}});
      op_data_hi = op_data_hi | (entry_data[e] & {512{select_hi[e]}});
    end
  end

  // Checks against buffered halves
  logic [DEPTH-1:0] hazard_match;
  logic [DEPTH-1:0] spill_match;
  logic [DEPTH-1:0] spill_unlooked;
  logic [DEPTH-1:0] release_match;
  logic [DEPTH-1:0] release_unlooked;

  for (genvar e = 0; e < DEPTH; e++) begin : g_check
    logic live;

    assign live                = entry_valid[e] && !entry_dropped[e];
    assign hazard_match[e]     = live && (entry_warp[e] == hazard_warp) && (entry_reg[e] == hazard_reg);
    assign spill_match[e]      = live && entry_resolved[e] && (entry_key[e] == spill_key);
    assign spill_unlooked[e]   = live && !entry_resolved[e] && (entry_key[e] == spill_key);
    assign release_match[e]    = live && (entry_key[e] == release_key);
    assign release_unlooked[e] = live && !entry_resolved[e] && release_valid
                              && (entry_warp[e] == release_warp) && release_pages[entry_reg[e][6:3]];
  end

  logic [DEPTH-1:0] hit_match;

  for (genvar e = 0; e < DEPTH; e++) begin : g_hit
    assign hit_match[e] = entry_valid[e] && !entry_dropped[e] && entry_flush[e];
  end

  assign hazard_hit      = |hazard_match;
  assign hit_waiting     = |hit_match;
  assign spill_busy      = |spill_match;
  assign spill_waiting   = |spill_unlooked;
  assign release_busy    = |release_match;
  assign release_waiting = |release_unlooked;

  // Entry updates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         push_here;
    logic         pop_here;
    logic         resolve_here;
    logic         merge_here;
    logic [511:0] old_half;
    logic [511:0] merged;

    assign push_here    = push && (tail == 2'(e));
    assign pop_here     = ((pop_count != 2'd0) && (head == 2'(e)))
                       || ((pop_count == 2'd2) && (next == 2'(e)));
    assign resolve_here = resolve && (decide_ptr == 2'(e));
    assign merge_here   = merge_busy && ((head == 2'(e)) || (merge_pair && (next == 2'(e))));
    assign old_half     = entry_half[e] ? bank_rdata[1023:512] : bank_rdata[511:0];

    for (genvar lane = 0; lane < LANES_PER_HALF; lane++) begin : g_lane
      assign merged[32*lane +: 32] = entry_mask[e][lane] ? entry_data[e][32*lane +: 32]
                                                         : old_half[32*lane +: 32];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]    <= 1'b0;
        entry_resolved[e] <= 1'b0;
        entry_dropped[e]  <= 1'b0;
        entry_flush[e]    <= 1'b0;
      end else if (push_here) begin
        entry_valid[e]    <= 1'b1;
        entry_resolved[e] <= 1'b0;
        entry_dropped[e]  <= 1'b0;
        entry_flush[e]    <= 1'b0;
      end else begin
        if (pop_here) begin
          entry_valid[e] <= 1'b0;
        end
        if (resolve_here) begin
          entry_resolved[e] <= 1'b1;
          entry_dropped[e]  <= !warp_ok;
        end
        if (hazard_valid && hazard_match[e]) begin
          entry_flush[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        entry_warp[e] <= q_res_warp;
        entry_reg[e]  <= q_res_reg;
        entry_half[e] <= q_res_half;
        entry_mask[e] <= q_res_mask;
        entry_data[e] <= q_res_data;
      end else if (merge_here) begin
        entry_mask[e] <= 16'hffff;
        entry_data[e] <= merged;
      end
    end

    always_ff @(posedge clk) begin
      if (resolve_here) begin
        entry_page[e] <= current_page;
      end
    end
  end

endmodule
