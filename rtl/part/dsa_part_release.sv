// ----------------------------------------------------------------------------
// dsa_part_release.sv
// Release intake, one virtual page per step
// ----------------------------------------------------------------------------

module dsa_part_release
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_done,
  input  logic        entry_rst_n,

  // Quadrant release
  input  logic        q_rel_valid,
  output logic        q_rel_ready,
  input  logic [4:0]  q_rel_warp,
  input  logic [15:0] q_rel_pages,

  // Control lookup
  output logic [8:0]  current_key,
  input  logic        look_release,
  input  logic [8:0]  look_key,
  input  page_state_e look_state,
  input  logic [4:0]  look_page,

  // Pending map update
  input  logic        update_valid,
  input  logic [8:0]  update_key,
  input  page_state_e update_state,
  input  logic [4:0]  update_page,

  // Buffered results of the release
  input  logic        busy,
  input  logic        waiting,

  // Named pages clearing, spilling or filling
  input  logic [15:0] transit,

  // Map change request
  output logic        change_want,
  output logic        change_write,
  output logic [8:0]  change_key,
  output logic [4:0]  change_page,
  output pg_evt_e     change_event,
  input  logic        change_grant,

  // Pending release
  output logic        pending_valid,
  output logic [4:0]  pending_warp,
  output logic [15:0] pending_pages,
  output logic        stalled
);

  logic        held;
  logic [4:0]  held_warp;
  logic [15:0] held_pages;
  logic        accept;
  logic        warp_ok;
  logic [3:0]  vpage;
  logic        finish;
  logic        held_next;
  logic        step;

  assign accept    = q_rel_valid && q_rel_ready;
  assign warp_ok   = 32'(held_warp) < WARP_SLOTS;
  assign finish    = warp_ok ? (held_pages == 16'd0) : change_grant;
  assign held_next = (held && !finish) || accept;

  // Lowest named page first
  always_comb begin
    vpage = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (held_pages[i]) begin
        vpage = 4'(i);
      end
    end
  end

  assign current_key = {held_warp, vpage};

  // Page decision
  logic        fresh;
  logic        late_forward;
  page_state_e state;
  logic [4:0]  page;
  logic        settled;

  assign fresh        = held && warp_ok && look_release && (look_key == current_key) && (held_pages != 16'd0);
  assign late_forward = update_valid && (update_key == current_key);
  assign state        = late_forward ? update_state : look_state;
  assign page         = late_forward ? update_page : look_page;
  assign settled      = !busy && ((state == PAGE_RESIDENT) || (state == PAGE_SPILLED));

  assign change_want  = held && (!warp_ok || (fresh && settled));
  assign change_write = warp_ok;
  assign change_key   = warp_ok ? current_key : {held_warp, ERR_RELEASE_DROPPED};
  assign change_page  = (warp_ok && (state == PAGE_RESIDENT)) ? page : 5'd0;

  always_comb begin
    if (!warp_ok) begin
      change_event = EVT_ERROR;
    end else if (state == PAGE_RESIDENT) begin
      change_event = EVT_FREE;
    end else begin
      change_event = EVT_DROP;
    end
  end

  // An unmapped page still waits for buffered halves, which may fault it in
  assign step = fresh && !busy && ((state == PAGE_UNMAPPED) || (settled && change_grant));

  // Ready drops with the first reset stage, ahead of the logic
  logic release_open;

  assign q_rel_ready = release_open && entry_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      release_open <= 1'b0;
      held_warp    <= 5'd0;
      held_pages   <= 16'd0;
    end else begin
      held         <= held_next;
      release_open <= reset_done && !held_next;
      if (accept) begin
        held_warp  <= q_rel_warp;
        held_pages <= q_rel_pages;
      end else if (step) begin
        held_pages[vpage] <= 1'b0;
      end
    end
  end

  assign pending_valid = held && warp_ok;
  assign pending_warp  = held_warp;
  assign pending_pages = held_pages;

  // Named pages are refused as victims only while the release can finish
  // without a new page. A named page in transit or a half not yet looked up
  // may need a victim first, and the release then drops what was spilled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= pending_valid && ((|(held_pages & transit)) || waiting);
    end
  end

endmodule
