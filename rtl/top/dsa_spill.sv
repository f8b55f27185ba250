// ----------------------------------------------------------------------------
// dsa_spill.sv
// Spill/fill engine with staging buffers and L1 links
// ----------------------------------------------------------------------------

module dsa_spill
  import dsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_open,

  // Jobs from the allocator
  input  logic             spill_valid,
  input  logic [6:0]       spill_ppn,
  input  logic [15:0]      spill_key,
  output logic             spill_ready,
  output logic             copy_valid,
  output logic [6:0]       copy_ppn,
  input  logic             copy_taken,
  input  logic             fill_valid,
  input  logic [6:0]       fill_ppn,
  input  logic [15:0]      fill_key,
  output logic             fill_ready,
  output logic             filled_valid,
  output logic [6:0]       filled_ppn,
  output logic [15:0]      filled_key,
  input  logic             filled_taken,

  // Memory port requests and responses
  output logic             mreq_valid,
  output logic [1:0]       mreq_part,
  output logic             mreq_write,
  output logic [4:0]       mreq_page,
  output logic [3:0]       mreq_beat,
  output logic [511:0]     mreq_wdata,
  output logic [6:0]       mreq_tag,
  input  logic             mreq_grant,
  input  logic             mreq_hold,
  input  logic [3:0]       mrsp_valid,
  input  logic [3:0][6:0]  mrsp_tag,
  input  logic [511:0]     mrsp_rdata,
  input  logic [3:0]       mrsp_chunk,
  input  logic [127:0]     mrsp_chunk_data,

  // L1 spill link
  output logic             l1_spill_valid,
  output logic             l1_spill_last,
  output logic             l1_spill_type,
  output logic [255:0]     l1_spill_data,
  input  logic             l1_spill_credit,
  input  logic             l1_spill_req_credit,

  // L1 fill link
  input  logic             l1_fill_valid,
  input  logic             l1_fill_last,
  input  logic [255:0]     l1_fill_data,
  output logic             l1_fill_credit
);

  localparam logic [5:0] MESSAGE_BEATS = 6'd33;
  localparam logic [6:0] FILL_SLOTS    = 7'd96;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         credit_in;
  logic         req_credit_in;
  logic         fin_valid;
  logic         m0_fill;
  logic         m1_fill;
  logic [1:0]   ord_head_next;
  logic         fin_last;
  logic [255:0] fin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in     <= 1'b0;
      req_credit_in <= 1'b0;
      fin_valid     <= 1'b0;
      fin_last      <= 1'b0;
      m0_fill       <= 1'b0;
      m1_fill       <= 1'b0;
    end else begin
      credit_in     <= l1_spill_credit;
      req_credit_in <= l1_spill_req_credit;
      fin_valid     <= l1_fill_valid;
      fin_last      <= l1_fill_last;
      m0_fill       <= l1_fill_valid && !ord_head_next[1];
      m1_fill       <= l1_fill_valid && ord_head_next[1];
    end
  end

  always_ff @(posedge clk) begin
    fin_data <= l1_fill_data;
  end

  // --------------------------------------------------------------------------
  // Fill-out state
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FO_IDLE,
    FO_READ,
    FO_LAST,
    FO_REQUEST,
    FO_WAIT,
    FO_DONE
  } fill_out_state_e;

  fill_out_state_e fo_state;
  logic [1:0]      fo_buffer;
  logic [3:0]      fo_beat;
  logic            fo_half;
  logic [4:0]      fo_acks;
  logic [255:0]    fo_lo;
  logic [255:0]    fo_hi;
  logic            fo_read_ok;
  logic            fo_mreq;
  logic            fo_rsp;
  logic            fo_any;
  logic [1:0]      fo_pick;
  logic [6:0]      fo_ppn;
  logic            fo_release;

  // --------------------------------------------------------------------------
  // Spill side
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SP_IDLE,
    SP_READ,
    SP_WAIT,
    SP_WRITE_LO,
    SP_WRITE_HI,
    SP_FREE,
    SP_HEAD,
    SP_SEND
  } spill_state_e;

  spill_state_e sp_state;
  logic [6:0]   sp_ppn;
  logic [15:0]  sp_key;
  logic [3:0]   sp_beat;
  logic [4:0]   sp_word;
  logic [511:0] sp_hold;
  logic [9:0]   sp_avail;
  logic         sp_rsp;
  logic         sp_mreq;
  logic         sp_send_head;
  logic         sp_send_data;
  logic         sp_write_ok;
  logic         sp_read_ok;

  logic         sp_copying;
  logic         copy_wsel;
  logic         copy_whigh;
  logic         sp_reading;
  logic         fill1_owed;

  // Buffer 1 shares staging macro 0 with the spill buffer. A copy reads no beat
  // while L1 still owes beats of buffer 1, and buffer 1 is not requested while a
  // copy runs, so fill beats and copy writes never meet on the macro.
  assign copy_ppn    = sp_ppn;
  assign sp_rsp      = mrsp_valid[sp_ppn[6:5]] && !mrsp_tag[sp_ppn[6:5]][5];
  assign sp_mreq     = sp_reading && !fill1_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_state <= SP_IDLE;
      sp_ppn   <= '0;
      sp_key   <= '0;
      sp_beat  <= '0;
      sp_word  <= '0;
    end else begin
      case (sp_state)
        SP_IDLE: begin
          if (spill_valid) begin
            sp_state <= SP_READ;
            sp_ppn   <= spill_ppn;
            sp_key   <= spill_key;
            sp_beat  <= '0;
          end
        end
        SP_READ: begin
          if (mreq_grant && !fo_mreq) begin
            sp_state <= SP_WAIT;
          end
        end
        SP_WAIT: begin
          if (sp_rsp) begin
            sp_state <= SP_WRITE_LO;
          end
        end
        SP_WRITE_LO: begin
          if (sp_write_ok) begin
            sp_state <= SP_WRITE_HI;
          end
        end
        SP_WRITE_HI: begin
          if (sp_write_ok) begin
            sp_beat <= sp_beat + 4'd1;
            if (sp_beat == 4'd15) begin
              sp_state <= SP_FREE;
            end else begin
              sp_state <= SP_READ;
            end
          end
        end
        SP_FREE: begin
          if (copy_taken) begin
            sp_state <= SP_HEAD;
          end
        end
        SP_HEAD: begin
          if (sp_send_head) begin
            sp_state <= SP_SEND;
            sp_word  <= '0;
          end
        end
        default: begin
          if (sp_send_data) begin
            sp_word <= sp_word + 5'd1;
            if (sp_word == 5'd31) begin
              sp_state <= SP_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Job handshakes from flops of their own, equal to SP_IDLE and SP_FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_ready <= 1'b1;
      copy_valid  <= 1'b0;
    end else begin
      spill_ready <= (sp_state == SP_SEND && sp_send_data && sp_word == 5'd31) || (spill_ready && !spill_valid);
      copy_valid  <= (sp_state == SP_WRITE_HI && sp_beat == 4'd15) || (copy_valid && !copy_taken);
    end
  end

  // Copy and send flags, copies of SP_READ to SP_WRITE_HI and of SP_SEND
  logic sp_sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_copying <= 1'b0;
      sp_sending <= 1'b0;
    end else begin
      sp_copying <= (sp_state == SP_IDLE && spill_valid) || (sp_copying && !(sp_state == SP_WRITE_HI && sp_beat == 4'd15));
      sp_sending <= (sp_state == SP_HEAD && sp_send_head) || (sp_sending && !(sp_send_data && sp_word == 5'd31));
    end
  end

  // Read flag, a copy of SP_READ kept off the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_reading <= 1'b0;
    end else begin
      sp_reading <= (sp_state == SP_IDLE && spill_valid) || (sp_state == SP_WRITE_HI && sp_beat != 4'd15)
                    || (sp_reading && !(mreq_grant && !fo_mreq));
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

  // One spill at a time, whole message out before the next, so spill
  // messages leave in the order of their SPILL_ACK
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && spill_valid) begin
      assert (spill_ready)
        else $error("spill job while the previous one is still in the engine");
    end
  end

  // Copied beat, one clock gate per chunk. Far read data arrives in chunks
  // ahead of its response, a near response loads all four at once.
  logic sp_whole;

  assign sp_whole = sp_state == SP_WAIT && sp_rsp && mrsp_chunk == '0;

  for (genvar c = 0; c < 4; c++) begin : g_hold
    logic         hold_clk;
    logic [127:0] hold_data;

    dsa_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (mrsp_chunk[c] || sp_whole),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= mrsp_chunk[c] ? mrsp_chunk_data : mrsp_rdata[128*c +: 128];
    end

    assign sp_hold[128*c +: 128] = hold_data;
  end

  // --------------------------------------------------------------------------
  // Spill credits and keys of messages not yet credited
  // --------------------------------------------------------------------------

  logic [15:0] kt_key [4];
  logic [3:0]  kt_valid;
  logic [1:0]  kt_rd;
  logic [1:0]  kt_wr;
  logic [2:0]  kt_count;
  logic        kt_any;
  logic        kt_full;
  logic [5:0]  head_credits;
  logic        head_last;
  logic        kt_push;
  logic        kt_retire;
  logic        kt_pop;

  // Credits come back in message order, so one count serves the oldest message
  assign kt_push   = sp_send_head;
  assign kt_retire = credit_in && kt_any;
  assign kt_pop    = kt_retire && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_credits <= '0;
      head_last    <= 1'b0;
    end else if (kt_pop) begin
      head_credits <= '0;
      head_last    <= 1'b0;
    end else if (kt_retire) begin
      head_credits <= head_credits + 6'd1;
      head_last    <= head_credits == MESSAGE_BEATS - 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kt_rd    <= '0;
      kt_wr    <= '0;
      kt_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        kt_key[i] <= '0;
      end
    end else begin
      if (kt_pop) begin
        kt_rd           <= kt_rd + 2'd1;
        kt_valid[kt_rd] <= 1'b0;
      end
      if (kt_push) begin
        kt_valid[kt_wr] <= 1'b1;
        kt_key[kt_wr]   <= sp_key;
        kt_wr           <= kt_wr + 2'd1;
      end
    end
  end

  // Message count with its zero and full flags formed ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kt_count <= '0;
      kt_any   <= 1'b0;
      kt_full  <= 1'b0;
    end else if (kt_push && !kt_pop) begin
      kt_count <= kt_count + 3'd1;
      kt_any   <= 1'b1;
      kt_full  <= kt_count == 3'd3;
    end else if (kt_pop && !kt_push) begin
      kt_count <= kt_count - 3'd1;
      kt_any   <= kt_count != 3'd1;
      kt_full  <= 1'b0;
    end
  end

  // Credits returned while no beat is outstanding are initial credits. The
  // count follows the events a cycle late, which keeps the wide update off the
  // send decision. The credit flag alone is exact.
  logic       credit_seen;
  logic       spend_seen;
  logic       sp_avail_one;
  logic       sp_any;
  logic       sp_spend;

  assign sp_spend     = sp_send_head || sp_send_data;
  assign sp_avail_one = (sp_avail == 10'd1 && credit_seen == spend_seen)
                        || (sp_avail == 10'd0 && credit_seen && !spend_seen)
                        || (sp_avail == 10'd2 && spend_seen && !credit_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      spend_seen  <= 1'b0;
      sp_avail    <= '0;
      sp_any      <= 1'b0;
    end else begin
      credit_seen <= credit_in;
      spend_seen  <= sp_spend;
      case ({credit_seen, spend_seen})
        2'b10:   sp_avail <= sp_avail + 10'd1;
        2'b01:   sp_avail <= sp_avail - 10'd1;
        default: sp_avail <= sp_avail;
      endcase
      case ({credit_in, sp_spend})
        2'b10:   sp_any <= 1'b1;
        2'b01:   sp_any <= !sp_avail_one;
        default: sp_any <= sp_any;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fill side with buffers 1 to 3
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FB_FREE,
    FB_RESERVED,
    FB_REQUESTED,
    FB_FULL
  } buffer_state_e;

  buffer_state_e fb_state [4];
  logic [15:0]   fb_key   [4];
  logic [6:0]    fb_ppn   [4];
  logic [1:0]    ord_id   [4];
  logic [1:0]    ord_rd;
  logic [1:0]    ord_wr;
  logic [1:0]    ord_head;
  logic [1:0]    ord_after;
  logic [1:0]    head_now;
  logic [1:0]    head_after;
  logic [4:0]    fin_word;
  logic [6:0]    req_avail;
  logic          req_any_credit;
  logic [1:0]    new_buffer;
  logic          req_any;
  logic [1:0]    req_buffer;
  logic          req_send;
  logic          fin_done;
  logic          pipe_data;
  logic [3:0]    key_clash;
  logic [3:0]    fb_fresh;

  always_comb begin
    new_buffer = 2'd1;
    for (int b = 3; b >= 1; b--) begin
      if (fb_state[b] == FB_FREE) begin
        new_buffer = 2'(b);
      end
    end
  end

  // Registered. A reservation still on its way from the allocator is counted
  // as taken, and a buffer freed shows a cycle late.
  logic [1:0] free_buffers;

  always_comb begin
    free_buffers = '0;
    for (int b = 1; b < 4; b++) begin
      free_buffers = free_buffers + 2'(fb_state[b] == FB_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= free_buffers > 2'(fill_valid);
    end
  end

  // Fill request held while a spill of the same key is not fully credited. The compare is
  // registered, so a buffer waits one extra cycle after it is reserved.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_clash <= '0;
      fb_fresh  <= '0;
    end else begin
      fb_fresh <= '0;
      if (fill_valid) begin
        fb_fresh[new_buffer] <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        key_clash[b] <= (sp_state != SP_IDLE) && (sp_key == fb_key[b]);
        for (int k = 0; k < 4; k++) begin
          if (kt_valid[k] && kt_key[k] == fb_key[b]) begin
            key_clash[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    req_any    = 1'b0;
    req_buffer = 2'd1;
    for (int b = 3; b >= 1; b--) begin
      if (fb_state[b] == FB_RESERVED && !key_clash[b] && !fb_fresh[b] && !(b == 1 && sp_copying)) begin
        req_any    = 1'b1;
        req_buffer = 2'(b);
      end
    end
  end

  assign req_send = req_any && req_any_credit && !pipe_data;
  assign ord_after = ord_rd + 2'd1;
  assign fin_done = fin_valid && (fin_word == 5'd31 || fin_last);

  // Request credits, counted a cycle late like the data credits
  logic req_credit_seen;
  logic req_send_seen;
  logic req_avail_one;

  assign req_avail_one = (req_avail == 7'd1 && req_credit_seen == req_send_seen)
                         || (req_avail == 7'd0 && req_credit_seen && !req_send_seen)
                         || (req_avail == 7'd2 && req_send_seen && !req_credit_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_seen <= 1'b0;
      req_send_seen   <= 1'b0;
      req_avail       <= '0;
      req_any_credit  <= 1'b0;
    end else begin
      req_credit_seen <= req_credit_in;
      req_send_seen   <= req_send;
      case ({req_credit_seen, req_send_seen})
        2'b10:   req_avail <= req_avail + 7'd1;
        2'b01:   req_avail <= req_avail - 7'd1;
        default: req_avail <= req_avail;
      endcase
      case ({req_credit_in, req_send})
        2'b10:   req_any_credit <= 1'b1;
        2'b01:   req_any_credit <= !req_avail_one;
        default: req_any_credit <= req_any_credit;
      endcase
    end
  end

  assign fill1_owed = fb_state[1] == FB_REQUESTED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_rd   <= '0;
      ord_wr   <= '0;
      ord_head <= 2'd1;
      fin_word <= '0;
      for (int i = 0; i < 4; i++) begin
        ord_id[i] <= 2'd1;
      end
    end else begin
      if (req_send) begin
        ord_id[ord_wr] <= req_buffer;
        ord_wr         <= ord_wr + 2'd1;
      end
      if (fin_valid) begin
        fin_word <= fin_done ? 5'd0 : fin_word + 5'd1;
      end
      if (fin_done) begin
        ord_rd <= ord_rd + 2'd1;
      end
      // Registered head, which keeps the list read off the macro enables
      ord_head <= ord_head_next;
    end
  end

  // Both possible heads formed ahead of the fill's last beat. A request's first
  // beat comes at least a cycle after the request leaves, by when the list holds it.
  assign head_now      = ord_id[ord_rd];
  assign head_after    = ord_id[ord_after];
  assign ord_head_next = fin_done ? head_after : head_now;

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        fb_state[b] <= FB_FREE;
        fb_key[b]   <= '0;
        fb_ppn[b]   <= '0;
      end
    end else begin
      for (int b = 1; b < 4; b++) begin
        if (fill_valid && new_buffer == 2'(b)) begin
          fb_state[b] <= FB_RESERVED;
          fb_key[b]   <= fill_key;
          fb_ppn[b]   <= fill_ppn;
        end else if (req_send && req_buffer == 2'(b)) begin
          fb_state[b] <= FB_REQUESTED;
        end else if (fin_done && ord_head == 2'(b)) begin
          fb_state[b] <= FB_FULL;
        end else if (fo_release && fo_buffer == 2'(b)) begin
          fb_state[b] <= FB_FREE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill-out to the destination page
  // --------------------------------------------------------------------------

  assign fo_rsp       = mrsp_valid[fo_ppn[6:5]] && mrsp_tag[fo_ppn[6:5]][5];
  assign fo_release   = fo_state == FO_DONE && filled_taken;

  // Destination and finished page, registered. The buffer does not change from
  // FO_READ to the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_ppn     <= '0;
      filled_ppn <= '0;
    end else begin
      if (fo_state == FO_IDLE) begin
        fo_ppn <= fb_ppn[fo_pick];
      end
      filled_ppn <= fo_ppn;
    end
    filled_key <= fb_key[fo_buffer];
  end

  always_comb begin
    fo_any  = 1'b0;
    fo_pick = 2'd1;
    for (int b = 3; b >= 1; b--) begin
      if (fb_state[b] == FB_FULL) begin
        fo_any  = 1'b1;
        fo_pick = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_state  <= FO_IDLE;
      fo_buffer <= 2'd1;
      fo_beat   <= '0;
      fo_half   <= 1'b0;
    end else begin
      case (fo_state)
        FO_IDLE: begin
          if (fo_any) begin
            fo_state  <= FO_READ;
            fo_buffer <= fo_pick;
            fo_beat   <= '0;
            fo_half   <= 1'b0;
          end
        end
        FO_READ: begin
          if (fo_read_ok) begin
            fo_half <= !fo_half;
            if (fo_half) begin
              fo_state <= FO_LAST;
            end
          end
        end
        FO_LAST: begin
          fo_state <= FO_REQUEST;
        end
        FO_REQUEST: begin
          if (mreq_grant) begin
            fo_beat <= fo_beat + 4'd1;
            if (fo_beat == 4'd15) begin
              fo_state <= FO_WAIT;
            end else begin
              fo_state <= FO_READ;
            end
          end
        end
        FO_WAIT: begin
          if (fo_acks == 5'd16) begin
            fo_state <= FO_DONE;
          end
        end
        default: begin
          if (filled_taken) begin
            fo_state <= FO_IDLE;
          end
        end
      endcase
    end
  end

  // Request and finished flags, copies of FO_REQUEST and FO_DONE kept off the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_mreq      <= 1'b0;
      filled_valid <= 1'b0;
    end else begin
      fo_mreq      <= fo_state == FO_LAST || (fo_mreq && !mreq_grant);
      filled_valid <= (fo_state == FO_WAIT && fo_acks == 5'd16) || (filled_valid && !filled_taken);
    end
  end

  // Write acknowledgements of the current fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_acks <= '0;
    end else if (fo_state == FO_IDLE) begin
      fo_acks <= '0;
    end else if (fo_rsp) begin
      fo_acks <= fo_acks + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory request
  // --------------------------------------------------------------------------

  // The fill-out write goes first because it frees a staging buffer
  assign mreq_valid = fo_mreq || sp_mreq;
  assign mreq_part  = fo_mreq ? fo_ppn[6:5] : sp_ppn[6:5];
  assign mreq_write = fo_mreq;
  assign mreq_page  = fo_mreq ? fo_ppn[4:0] : sp_ppn[4:0];
  assign mreq_beat  = fo_mreq ? fo_beat : sp_beat;
  assign mreq_wdata = {fo_hi, fo_lo};
  assign mreq_tag   = {1'b1, fo_mreq, 1'b0, fo_mreq ? fo_beat : sp_beat};

  // --------------------------------------------------------------------------
  // Staging macros, buffer b in macro b[1] at rows {b[0], word}
  // --------------------------------------------------------------------------

  logic         m0_fo;
  logic         m1_fo;
  logic         m0_ce;
  logic         m0_we;
  logic [5:0]   m0_addr;
  logic [255:0] m0_wdata;
  logic [255:0] m0_rdata;
  logic         m1_ce;
  logic         m1_we;
  logic [5:0]   m1_addr;
  logic [255:0] m1_wdata;
  logic [255:0] m1_rdata;
  logic         fo_pipe;
  logic         fo_pipe_half;
  logic         fo_pipe_macro;

  // Writes first, then the spill send, then the fill-out read
  assign sp_write_ok  = sp_state == SP_WRITE_LO || sp_state == SP_WRITE_HI;
  assign sp_read_ok   = sp_sending && sp_any && !m0_fill;
  assign sp_send_data = sp_read_ok;
  assign sp_send_head = sp_state == SP_HEAD && sp_any && !kt_full && !pipe_data && !req_send;
  assign m0_fo        = fo_state == FO_READ && !mreq_hold && fo_buffer[1] == 1'b0 && !m0_fill && !copy_wsel
                        && !sp_read_ok;
  assign m1_fo        = fo_state == FO_READ && !mreq_hold && fo_buffer[1] == 1'b1 && !m1_fill;
  assign fo_read_ok   = m0_fo || m1_fo;

  // Write data select from flops of its own, off the macro control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wsel  <= 1'b0;
      copy_whigh <= 1'b0;
    end else begin
      copy_wsel  <= (sp_state == SP_WAIT && sp_rsp) || sp_state == SP_WRITE_LO;
      copy_whigh <= sp_state == SP_WRITE_LO;
    end
  end

  always_comb begin
    case ({copy_wsel, copy_whigh})
      2'b10:   m0_wdata = sp_hold[255:0];
      2'b11:   m0_wdata = sp_hold[511:256];
      default: m0_wdata = fin_data;
    endcase
  end

  always_comb begin
    m0_ce    = 1'b1;
    m0_we    = 1'b0;
    m0_addr  = {1'b1, fo_beat, fo_half};
    if (m0_fill) begin
      m0_we   = 1'b1;
      m0_addr = {ord_head[0], fin_word};
    end else if (copy_wsel) begin
      m0_we    = 1'b1;
      m0_addr  = {1'b0, sp_beat, copy_whigh};
    end else if (sp_read_ok) begin
      m0_addr = {1'b0, sp_word};
    end else if (!m0_fo) begin
      m0_ce = 1'b0;
    end
  end

  always_comb begin
    m1_ce    = m1_fill || m1_fo;
    m1_we    = m1_fill;
    m1_addr  = m1_fill ? {ord_head[0], fin_word} : {fo_buffer[0], fo_beat, fo_half};
    m1_wdata = fin_data;
  end

  dsa_sram_64x256 u_stage0 (
    .clk   (clk),
    .ce    (m0_ce),
    .we    (m0_we),
    .addr  (m0_addr),
    .wdata (m0_wdata),
    .rdata (m0_rdata)
  );

  dsa_sram_64x256 u_stage1 (
    .clk   (clk),
    .ce    (m1_ce),
    .we    (m1_we),
    .addr  (m1_addr),
    .wdata (m1_wdata),
    .rdata (m1_rdata)
  );

  // Flag copies follow their states
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (spill_ready == (sp_state == SP_IDLE) && copy_valid == (sp_state == SP_FREE)
              && sp_reading == (sp_state == SP_READ) && fo_mreq == (fo_state == FO_REQUEST)
              && filled_valid == (fo_state == FO_DONE) && sp_sending == (sp_state == SP_SEND)
              && sp_copying == (sp_state inside {SP_READ, SP_WAIT, SP_WRITE_LO, SP_WRITE_HI})
              && copy_wsel == sp_write_ok && copy_whigh == (sp_state == SP_WRITE_HI))
        else $error("engine flag differs from its state");
    end
  end

  // Staging writes are never deferred, so a write that meets another is lost
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(m0_fill && sp_write_ok))
        else $error("fill beat and spill copy write collide on staging macro 0");
      assert (!m0_fill || (m0_we && m0_addr == {ord_head[0], fin_word} && m0_wdata == fin_data))
        else $error("fill beat dropped at staging macro 0");
      assert (!m1_fill || (m1_we && m1_addr == {ord_head[0], fin_word}))
        else $error("fill beat dropped at staging macro 1");
      assert (!sp_write_ok || (m0_we && m0_addr == {1'b0, sp_beat, sp_state == SP_WRITE_HI}
                               && m0_wdata == (sp_state == SP_WRITE_HI ? sp_hold[511:256] : sp_hold[255:0])))
        else $error("spill copy write dropped at staging macro 0");
    end
  end

  // Read data steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_data     <= 1'b0;
      fo_pipe       <= 1'b0;
      fo_pipe_half  <= 1'b0;
      fo_pipe_macro <= 1'b0;
    end else begin
      pipe_data     <= sp_read_ok;
      fo_pipe       <= fo_read_ok;
      fo_pipe_half  <= fo_half;
      fo_pipe_macro <= fo_buffer[1];
    end
  end

  // Assembled fill beat, one clock gate per half
  logic lo_clk;
  logic hi_clk;

  dsa_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (fo_pipe && !fo_pipe_half),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  dsa_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (fo_pipe && fo_pipe_half),
    .test_enable (scan_en),
    .gated_clk   (hi_clk)
  );

  always_ff @(posedge lo_clk) begin
    fo_lo <= fo_pipe_macro ? m1_rdata : m0_rdata;
  end

  always_ff @(posedge hi_clk) begin
    fo_hi <= fo_pipe_macro ? m1_rdata : m0_rdata;
  end

  // --------------------------------------------------------------------------
  // L1 spill link output
  // --------------------------------------------------------------------------

  logic pipe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_last <= 1'b0;
    end else begin
      pipe_last <= sp_word == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_spill_valid <= 1'b0;
      l1_spill_last  <= 1'b0;
      l1_spill_type  <= LINK_SPILL_BEAT;
      l1_spill_data  <= '0;
    end else begin
      l1_spill_valid <= pipe_data || req_send || sp_send_head;
      if (pipe_data) begin
        l1_spill_last <= pipe_last;
        l1_spill_type <= LINK_SPILL_BEAT;
        l1_spill_data <= m0_rdata;
      end else if (req_send) begin
        l1_spill_last <= 1'b1;
        l1_spill_type <= LINK_FILL_REQUEST;
        l1_spill_data <= {240'd0, fb_key[req_buffer]};
      end else begin
        l1_spill_last <= 1'b0;
        l1_spill_type <= LINK_SPILL_BEAT;
        l1_spill_data <= {240'd0, sp_key};
      end
    end
  end

  // --------------------------------------------------------------------------
  // L1 fill credits
  // --------------------------------------------------------------------------

  logic [6:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed           <= FILL_SLOTS;
      l1_fill_credit <= 1'b0;
    end else begin
      l1_fill_credit <= core_open && owed != '0;
      if (fo_release) begin
        owed <= owed + 7'd32 - 7'(core_open && owed != '0);
      end else if (core_open && owed != '0) begin
        owed <= owed - 7'd1;
      end
    end
  end

endmodule
