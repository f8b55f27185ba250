// ----------------------------------------------------------------------------
// dsa_top_tb_l1.sv
// L1 end of the spill and fill links
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsa_top_tb_l1
  import dsa_top_model_pkg::*;
  import dsa_top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic         spill_valid,
  input  logic         spill_last,
  input  logic         spill_type,
  input  logic [255:0] spill_data,
  output logic         spill_credit,
  output logic         spill_req_credit,
  output logic         fill_valid,
  output logic         fill_last,
  output logic [255:0] fill_data,
  input  logic         fill_credit
);

  // Writes to a page accepted after its spill mark are held and miss the spilled copy
  localparam int HELD_WRITES = 4;

  typedef struct {
    logic [15:0] key;
    int          beat;
    link_beat_t  data;
  } buffered_beat_t;

  dsa_top_model model;

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================

  int data_depth      = 8;
  int request_depth   = 2;
  int drain_interval  = 1;
  int serve_delay     = 2;
  int fill_gap_pct    = 0;
  int start_delay     = 0;
  bit check_contents  = 1;

  // ==========================================================================
  // State
  // ==========================================================================

  buffered_beat_t buffer[$];
  logic [15:0]    request_queue[$];
  int             beats_received[int];
  int             beats_credited[int];
  int             data_credits_held;
  int             request_credits_held;
  int             data_credits_due;
  int             initial_credits_due;
  int             request_credits_due;
  int             credit_keys_due[$];
  int             credit_keys_sent[$];
  int             fill_credits;
  int             drain_timer;
  int             serve_timer;
  bit             serving;
  logic [15:0]    serve_key;
  int             serve_beat;
  bit             in_message;
  logic [15:0]    message_key;
  int             message_beat;
  link_beat_t     expected_now[LINK_BEATS];
  link_beat_t     expected_before[LINK_BEATS];
  link_beat_t     expected_released[LINK_BEATS];
  link_beat_t     expected_cut[HELD_WRITES][LINK_BEATS];
  bit [HELD_WRITES-1:0] matches_cut;
  bit             matches_released;
  bit             matches_previous_copy;
  bit             matches_now;
  bit             matches_before;
  int             first_mismatch;
  int             mismatches_now;
  int             mismatches_before;
  int             header_cycle;
  link_beat_t     first_mismatch_data;
  int             start_countdown;
  bit             started;
  int             spill_messages;
  int             spill_headers;
  int             fill_requests;
  int             fill_pages_sent;
  int             max_fill_credits;
  bit             seen_type[2];
  bit             spilled_now[int];
  int             fills_of_key[int];
  int             fill_end_cycle[int];
  int             request_cycle[$];
  logic [15:0]    request_key[$];
  bit             request_beside_blocked_spill;

  // LS writes still waiting for their response, for the threadgroup spill check
  logic [511:0]   pending_tg_write_data[int];
  logic [15:0]    pending_tg_write_mask[int];

  function automatic bit idle();
    return buffer.size() == 0 && request_queue.size() == 0 && !serving && !in_message
           && data_credits_due == 0 && request_credits_due == 0;
  endfunction

  function automatic void restart();
    buffer.delete();
    request_queue.delete();
    beats_received.delete();
    beats_credited.delete();
    credit_keys_due.delete();
    credit_keys_sent.delete();
    pending_tg_write_data.delete();
    pending_tg_write_mask.delete();
    spilled_now.delete();
    data_credits_held    = 0;
    request_credits_held = 0;
    data_credits_due     = 0;
    initial_credits_due  = 0;
    request_credits_due  = 0;
    fill_credits         = 0;
    drain_timer          = 0;
    serve_timer          = 0;
    serving              = 0;
    in_message           = 0;
    started              = 0;
    start_countdown      = 7 + start_delay;
  endfunction

  initial begin
    spill_messages   = 0;
    spill_headers    = 0;
    fill_requests    = 0;
    fill_pages_sent  = 0;
    max_fill_credits = 0;
    seen_type        = '{0, 0};
    request_beside_blocked_spill = 0;
    restart();
  end

  // ==========================================================================
  // Expected spill contents
  // ==========================================================================

  function automatic void expect_page(logic [15:0] key);
    int          quadrant;
    int          warp;
    int          vpage;
    int          last_cycle;
    register_t   prior_value;
    logic [511:0] merged;
    quadrant = int'(key[13:12]);
    warp     = int'(key[11:7]);
    vpage    = int'(key[6:1]);
    if (key[15:14] == KIND_REGISTER) begin
      for (int beat = 0; beat < LINK_BEATS; beat++)
        expected_now[beat] = model.register_link_beat(quadrant, warp, vpage, beat);
      for (int cut = 0; cut < HELD_WRITES; cut++) begin
        last_cycle = model.page_write_cycle(quadrant, warp, vpage, cut + 1);
        matches_cut[cut] = last_cycle >= 0;
        for (int beat = 0; beat < LINK_BEATS; beat++) begin
          prior_value = model.register_before(quadrant, warp, vpage * 8 + beat / 4, last_cycle);
          expected_cut[cut][beat] = prior_value[((beat / 2) % 2) * 512 + (beat % 2) * 256 +: 256];
        end
      end
      expected_before = expected_cut[0];
    end else begin
      matches_cut = '0;
      for (int beat = 0; beat < LINK_BEATS; beat++) begin
        expected_now[beat] = model.tg_link_beat(vpage, beat);
        merged = model.ls_read(vpage, beat / 2);
        if (pending_tg_write_data.exists(vpage * 16 + beat / 2))
          merged = merge_lanes(merged, pending_tg_write_data[vpage * 16 + beat / 2],
                               pending_tg_write_mask[vpage * 16 + beat / 2]);
        expected_before[beat] = merged[(beat % 2) * 256 +: 256];
      end
    end
    matches_now      = 1;
    matches_before   = 1;
    matches_released = model.released_contents.exists(int'(key) * LINK_BEATS);
    for (int beat = 0; beat < LINK_BEATS; beat++)
      if (matches_released)
        expected_released[beat] = model.released_contents[int'(key) * LINK_BEATS + beat];
    matches_previous_copy = model.l1_has_page(key);
    first_mismatch    = -1;
    mismatches_now    = 0;
    mismatches_before = 0;
    header_cycle      = cycle;
  endfunction

  function automatic bit key_is_valid(logic [15:0] key);
    if (key[0] != 1'b0)
      return 0;
    case (key[15:14])
      KIND_REGISTER:    return key[6:5] == 2'b00 && key[11:7] < SLOTS_SURELY_OUT;
      KIND_THREADGROUP: return key[13:7] == '0 && key[6] == 1'b0;
      KIND_TILE:        return key[13:7] == '0 && key[6] == 1'b1;
      default:          return 0;
    endcase
  endfunction

  // ==========================================================================
  // Sampling at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      restart();
    end else begin

      // Spill link beats
      if (spill_valid === 1'b1) begin
        seen_type[spill_type] = 1;
        if (spill_type == 1'b0) begin
          if (data_credits_held <= 0)
            fail($sformatf("cycle %0d: spill beat sent without a spill-beat credit", cycle));
          data_credits_held--;
          if (!in_message) begin
            message_key  = spill_data[15:0];
            message_beat = 0;
            in_message   = 1;
            spill_headers++;
            if (!key_is_valid(message_key) || spill_data[255:16] != '0)
              fail($sformatf("cycle %0d: spill header with bad key %h", cycle, spill_data[15:0]));
            if (spill_last)
              fail($sformatf("cycle %0d: spill header marked last", cycle));
            if (!started || initial_credits_due > 0)
              fail($sformatf("cycle %0d: spill header before L1 had given its %0d initial credits", cycle, data_depth));
            expect_page(message_key);
            buffer.push_back('{message_key, -1, spill_data});
          end else begin
            if (spill_last !== (message_beat == LINK_BEATS - 1))
              fail($sformatf("cycle %0d: spill last flag %b on data beat %0d", cycle, spill_last, message_beat));
            if (spill_data !== expected_before[message_beat])
              mismatches_before++;
            if (spill_data !== expected_now[message_beat]) begin
              mismatches_now++;
              matches_now = 0;
              if (first_mismatch < 0) begin
                first_mismatch      = message_beat;
                first_mismatch_data = spill_data;
              end
            end
            if (spill_data !== expected_before[message_beat])
              matches_before = 0;
            if (spill_data !== expected_released[message_beat])
              matches_released = 0;
            for (int cut = 0; cut < HELD_WRITES; cut++)
              if (spill_data !== expected_cut[cut][message_beat])
                matches_cut[cut] = 0;
            if (matches_previous_copy && spill_data !== model.l1_fill_beat(message_key, message_beat))
              matches_previous_copy = 0;
            buffer.push_back('{message_key, message_beat, spill_data});
            message_beat++;
            if (message_beat == LINK_BEATS) begin
              in_message = 0;
              spill_messages++;
              spilled_now[int'(message_key)] = 1;
              model.spill_seen();
              if (check_contents && !matches_now && !matches_before && !matches_released && !(|matches_cut))
                fail($sformatf("cycle %0d: spilled data of key %h (header at %0d, last write to the page at %0d) differs from the model in %0d beats (%0d without the last write), first at link beat %0d: %h, model %h or %h",
                               cycle, message_key, header_cycle,
                               model.last_write_cycle(int'(message_key[13:12]), int'(message_key[11:7]), int'(message_key[6:1])),
                               mismatches_now, mismatches_before, first_mismatch, first_mismatch_data[63:0],
                               expected_now[first_mismatch][63:0], expected_before[first_mismatch][63:0]));
              if (check_contents && !matches_now && !matches_before && !matches_released && !(|matches_cut)
                  && message_key[15:14] == KIND_REGISTER)
                $display("previous L1 copy of the page %s; writes to the page:%s",
                         matches_previous_copy ? "equals the spilled data" : "differs or is absent",
                         model.page_history(int'(message_key[13:12]), int'(message_key[11:7]),
                                                                     int'(message_key[6:1])));
            end
          end
          if (!beats_received.exists(int'(buffer[$].key)))
            beats_received[int'(buffer[$].key)] = 0;
          beats_received[int'(buffer[$].key)]++;
        end else begin
          if (request_credits_held <= 0)
            fail($sformatf("cycle %0d: fill request sent without a request credit", cycle));
          request_credits_held--;
          if (spill_last !== 1'b1 || spill_data[255:16] != '0 || !key_is_valid(spill_data[15:0]))
            fail($sformatf("cycle %0d: malformed fill request %h last %b", cycle, spill_data[15:0], spill_last));
          if (beats_received.exists(int'(spill_data[15:0]))
              && beats_credited[int'(spill_data[15:0])] != beats_received[int'(spill_data[15:0])])
            fail($sformatf("cycle %0d: fill request for %h before its spill beats were credited", cycle, spill_data[15:0]));
          if (!model.l1_has_page(spill_data[15:0]))
            fail($sformatf("cycle %0d: fill request for %h, which L1 never received", cycle, spill_data[15:0]));
          if (in_message || buffer.size() > 0)
            request_beside_blocked_spill = 1;
          spilled_now.delete(int'(spill_data[15:0]));
          if (!fills_of_key.exists(int'(spill_data[15:0])))
            fills_of_key[int'(spill_data[15:0])] = 0;
          fills_of_key[int'(spill_data[15:0])]++;
          request_queue.push_back(spill_data[15:0]);
          request_cycle.push_back(cycle);
          request_key.push_back(spill_data[15:0]);
          fill_requests++;
          model.fill_seen();
        end
      end

      // Credits the block has now seen
      if (spill_credit) begin
        if (credit_keys_sent.size() > 0) begin
          if (!beats_credited.exists(credit_keys_sent[0]))
            beats_credited[credit_keys_sent[0]] = 0;
          beats_credited[credit_keys_sent[0]]++;
          void'(credit_keys_sent.pop_front());
        end
        data_credits_held++;
      end
      if (spill_req_credit)
        request_credits_held++;
      if (fill_credit === 1'b1) begin
        fill_credits++;
        if (fill_credits > max_fill_credits)
          max_fill_credits = fill_credits;
        if (fill_credits > 3 * LINK_BEATS)
          fail($sformatf("cycle %0d: %0d fill credits outstanding, more than three fill buffers", cycle, fill_credits));
      end

      // Initial credit run
      if (!started) begin
        if (start_countdown > 0)
          start_countdown--;
        else begin
          started             = 1;
          data_credits_due    = data_depth;
          initial_credits_due = data_depth;
          request_credits_due = request_depth;
          repeat (data_depth)
            credit_keys_due.push_back(-1);
        end
      end

      // Store buffered beats
      if (drain_timer > 0)
        drain_timer--;
      else if (buffer.size() > 0) begin
        if (buffer[0].beat >= 0)
          model.l1_store_beat(buffer[0].key, buffer[0].beat, buffer[0].data);
        credit_keys_due.push_back(int'(buffer[0].key));
        data_credits_due++;
        void'(buffer.pop_front());
        drain_timer = drain_interval - 1;
      end

      // Take the next fill request
      if (serve_timer > 0)
        serve_timer--;
      else if (!serving && request_queue.size() > 0) begin
        serving     = 1;
        serve_key   = request_queue.pop_front();
        serve_beat  = 0;
        serve_timer = serve_delay;
        request_credits_due++;
      end
    end
  end

  // ==========================================================================
  // Driving at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    spill_credit     <= 1'b0;
    spill_req_credit <= 1'b0;
    fill_valid       <= 1'b0;
    fill_last        <= 1'b0;
    fill_data        <= '0;
    if (rst_n && started) begin
      if (data_credits_due > 0) begin
        spill_credit <= 1'b1;
        data_credits_due--;
        if (initial_credits_due > 0)
          initial_credits_due--;
        credit_keys_sent.push_back(credit_keys_due.pop_front());
      end
      if (request_credits_due > 0) begin
        spill_req_credit <= 1'b1;
        request_credits_due--;
      end
      if (serving && serve_timer == 0 && fill_credits > 0 && !random_chance(fill_gap_pct)) begin
        fill_valid <= 1'b1;
        fill_last  <= serve_beat == LINK_BEATS - 1;
        fill_data  <= model.l1_fill_beat(serve_key, serve_beat);
        fill_credits--;
        serve_beat++;
        if (serve_beat == LINK_BEATS) begin
          serving = 0;
          fill_pages_sent++;
          fill_end_cycle[int'(serve_key)] = cycle + 1;
        end
      end
    end
  end

endmodule
