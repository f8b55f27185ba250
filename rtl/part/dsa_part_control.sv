// ----------------------------------------------------------------------------
// dsa_part_control.sv
// Page-control commands, map updates and events
// ----------------------------------------------------------------------------

module dsa_part_control
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_done,
  input  logic        entry_rst_n,

  // Page-control command
  input  logic        pg_cmd_valid,
  output logic        pg_cmd_ready,
  input  logic [2:0]  pg_cmd_op,
  input  logic [4:0]  pg_cmd_warp,
  input  logic [3:0]  pg_cmd_vpage,
  input  logic [4:0]  pg_cmd_page,

  // Page-control event
  output logic        pg_evt_valid,
  input  logic        pg_evt_ready,
  output logic [2:0]  pg_evt_op,
  output logic [4:0]  pg_evt_warp,
  output logic [3:0]  pg_evt_vpage,
  output logic [4:0]  pg_evt_page,

  // Map control port
  output logic [8:0]  map_key,
  input  page_state_e map_state,
  input  logic [4:0]  map_page,

  // Control lookup for the release unit
  input  logic [8:0]  release_look_key,
  output logic        look_release,
  output logic [8:0]  look_key,
  output page_state_e look_state,
  output logic [4:0]  look_page,

  // Map update
  output logic        update_valid,
  output logic [8:0]  update_key,
  output page_state_e update_state,
  output logic [4:0]  update_page,
  output logic        update_owed,

  // Release changes
  input  logic        release_want,
  input  logic        release_write,
  input  logic [8:0]  release_key,
  input  logic [4:0]  release_page,
  input  pg_evt_e     release_event,
  output logic        release_grant,

  // Result changes
  input  logic        result_want,
  input  logic        result_write,
  input  logic [8:0]  result_key,
  input  page_state_e result_state,
  input  pg_evt_e     result_event,
  output logic        result_grant,

  // Fill starts from requests, and the fills owed to refused reads
  input  logic        fill_want,
  input  logic [8:0]  fill_key,
  output logic        owe_valid,
  output logic [8:0]  owe_key,
  output logic        owe_phase,
  input  logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed,
  input  logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed_phase,

  // Spill commit
  output logic        spill_valid,
  output logic [8:0]  spill_key,
  input  logic        spill_busy,
  input  logic        spill_waiting,
  input  logic        spill_owed,
  input  logic        pending_valid,
  input  logic [4:0]  pending_warp,
  input  logic [15:0] pending_pages,
  input  logic        pending_stalled,

  // Page clearing
  output logic        clear_valid,
  output logic [7:0]  clear_row,
  input  logic        clear_grant
);

  typedef enum logic [2:0] {
    PHASE_START  = 3'd0,
    PHASE_LOOK   = 3'd1,
    PHASE_DECIDE = 3'd2,
    PHASE_WAIT   = 3'd3,
    PHASE_CLEAR  = 3'd4,
    PHASE_FINISH = 3'd5
  } phase_e;

  // Command register
  logic       command_valid;
  phase_e     phase;
  phase_e     phase_next;
  logic [2:0] command_op;
  logic [4:0] command_warp;
  logic [3:0] command_vpage;
  logic [4:0] command_page;
  logic [8:0] command_key;
  logic [2:0] clear_count;
  logic       command_done;
  logic       command_next;
  logic       accept;

  assign accept       = pg_cmd_valid && pg_cmd_ready;
  assign command_key  = {command_warp, command_vpage};
  assign command_next = (command_valid && !command_done) || accept;

  // Ready drops with the first reset stage, ahead of the logic
  logic command_open;

  assign pg_cmd_ready = command_open && entry_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_open  <= 1'b0;
      phase         <= PHASE_START;
      clear_count   <= 3'd0;
    end else begin
      command_valid <= command_next;
      command_open  <= reset_done && !command_next;
      if (accept) begin
        phase       <= PHASE_START;
        clear_count <= 3'd0;
      end else if (command_valid) begin
        phase <= phase_next;
        if (clear_grant) begin
          clear_count <= clear_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_op    <= pg_cmd_op;
      command_warp  <= pg_cmd_warp;
      command_vpage <= pg_cmd_vpage;
      command_page  <= pg_cmd_page;
    end
  end

  // Control lookup port
  logic look_command;
  logic look_forward;

  assign look_command = command_valid && ((phase == PHASE_LOOK) || (phase == PHASE_DECIDE));
  assign map_key      = look_command ? command_key : release_look_key;
  assign look_forward = update_valid && (update_key == map_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_release <= 1'b0;
    end else begin
      look_release <= !look_command;
    end
  end

  always_ff @(posedge clk) begin
    look_key    <= map_key;
    look_state  <= look_forward ? update_state : map_state;
    look_page   <= look_forward ? update_page : map_page;
  end

  // Spill eligibility
  logic        late_forward;
  page_state_e current_state;
  logic [4:0]  current_page;
  logic        named_in_release;
  logic        eligible;

  assign late_forward     = update_valid && (update_key == look_key);
  assign current_state    = late_forward ? update_state : look_state;
  assign current_page     = late_forward ? update_page : look_page;
  assign named_in_release = pending_valid && (pending_warp == command_warp) && pending_pages[command_vpage];

  // A released page is never read again, so a named page skips the record
  // check and is refused only while its release can go ahead. A refusal on
  // its way to the records counts as a record, so that a record that finds
  // its entry RESIDENT never sees it spilled.
  assign eligible         = (32'(command_warp) < WARP_SLOTS)
                         && (current_state == PAGE_RESIDENT)
                         && (current_page == command_page)
                         && (named_in_release ? pending_stalled : !(spill_owed || spill_waiting));

  assign spill_valid = command_valid && (phase == PHASE_WAIT);
  assign spill_key   = command_key;
  assign clear_valid = command_valid && (phase == PHASE_CLEAR);
  assign clear_row   = {command_page, clear_count};

  // Command changes
  logic        command_want;
  logic        command_write;
  page_state_e command_state;
  logic        command_owed;
  logic        command_event;
  pg_evt_e     command_event_op;
  logic [8:0]  command_event_key;
  logic        command_grant;

  always_comb begin
    command_want      = 1'b0;
    command_write     = 1'b0;
    command_state     = PAGE_RESIDENT;
    command_owed      = 1'b0;
    command_event     = 1'b0;
    command_event_op  = EVT_CLEARED;
    command_event_key = command_key;
    command_done      = 1'b0;
    phase_next        = phase;
    case (phase)
      PHASE_START: begin
        if (command_op == 3'(CMD_GRANT)) begin
          command_want  = 1'b1;
          command_write = 1'b1;
          command_state = PAGE_CLEARING;
          if (command_grant) begin
            phase_next = PHASE_CLEAR;
          end
        end else if (command_op == 3'(CMD_FILLED)) begin
          command_want   = 1'b1;
          command_write  = 1'b1;
          command_state  = PAGE_RESIDENT;
          command_done   = command_grant;
        end else if (command_op == 3'(CMD_CLEAR)) begin
          phase_next = PHASE_CLEAR;
        end else if (command_op == 3'(CMD_SPILL)) begin
          phase_next = PHASE_LOOK;
        end else begin
          command_done = 1'b1;
        end
      end
      PHASE_LOOK: begin
        phase_next = PHASE_DECIDE;
      end
      PHASE_DECIDE: begin
        command_want = 1'b1;
        if (eligible) begin
          command_write = 1'b1;
          command_state = PAGE_SPILLING;
          if (command_grant) begin
            phase_next = PHASE_WAIT;
          end
        end else begin
          command_event    = 1'b1;
          command_event_op = EVT_SPILL_REFUSE;
          command_done     = command_grant;
        end
      end
      PHASE_WAIT: begin
        command_want     = !spill_busy;
        command_write    = 1'b1;
        command_state    = PAGE_SPILLED;
        command_owed     = spill_owed;
        command_event    = 1'b1;
        command_event_op = EVT_SPILL_ACK;
        command_done     = command_grant;
      end
      PHASE_CLEAR: begin
        if (clear_grant && (clear_count == 3'd7)) begin
          phase_next = PHASE_FINISH;
        end
      end
      PHASE_FINISH: begin
        command_want = 1'b1;
        if (command_op == 3'(CMD_GRANT)) begin
          command_write = 1'b1;
          command_state = PAGE_RESIDENT;
        end else begin
          command_event     = 1'b1;
          command_event_op  = EVT_CLEARED;
          command_event_key = 9'd0;
        end
        command_done = command_grant;
      end
      default: begin
        command_done = 1'b1;
      end
    endcase
  end

  // One fill started by reads at a time
  logic       read_fill_busy;
  logic [8:0] read_fill_key;
  logic       read_fill_done;
  logic       fill_grant;
  logic [8:0] fill_grant_key;

  assign read_fill_done = command_grant && (phase == PHASE_START) && (command_op == 3'(CMD_FILLED))
                       && (command_key == read_fill_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fill_busy <= 1'b0;
    end else if (fill_grant) begin
      read_fill_busy <= 1'b1;
    end else if (read_fill_done) begin
      read_fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      read_fill_key <= fill_grant_key;
    end
  end

  // Fills owed to refused reads
  // The map keeps the debt in the page field of each SPILLED entry, and any
  // later write of the entry ends it, so an owed entry needs no second
  // lookup. Owed entries are served in rounds, each in key order. An entry
  // owed during a round takes the other phase and waits for the next round,
  // so that later reads cannot pass. The choice looks at one entry a cycle,
  // stays on an entry of the round until its fill starts or its debt ends,
  // and starts the next round after a whole pass that finds none.
  localparam int ENTRIES = WARP_SLOTS * VPAGES_PER_WARP;

  logic       round_phase;
  logic       next_phase;
  logic       round_over;
  logic       fill_record;
  logic [8:0] look_owed_key;
  logic       look_owed_match;
  logic [8:0] misses;
  logic       candidate_valid;
  logic [8:0] candidate_key;
  logic       candidate_live;

  assign fill_record = fill_want && !(fill_grant && !candidate_live);
  assign owe_valid   = fill_record;
  assign owe_key     = fill_key;
  assign owe_phase   = !next_phase;

  assign look_owed_match = owed[look_owed_key] && (owed_phase[look_owed_key] == round_phase);
  assign round_over      = !look_owed_match && (misses == 9'(ENTRIES - 1));
  assign next_phase      = round_over ? !round_phase : round_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_owed_key   <= 9'd0;
      misses          <= 9'd0;
      round_phase     <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      round_phase     <= next_phase;
      candidate_valid <= look_owed_match;
      if (look_owed_match) begin
        misses <= 9'd0;
      end else begin
        misses        <= round_over ? 9'd0 : misses + 9'd1;
        look_owed_key <= (look_owed_key == 9'(ENTRIES - 1)) ? 9'd0 : look_owed_key + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_key <= look_owed_key;
  end

  // The candidate was read from the map a cycle ago, so an update of that
  // cycle or of this one ends it
  logic       last_update_valid;
  logic [8:0] last_update_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_update_valid <= 1'b0;
    end else begin
      last_update_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_update_key <= update_key;
  end

  assign candidate_live = candidate_valid
                       && !(update_valid && (update_key == candidate_key))
                       && !(last_update_valid && (last_update_key == candidate_key))
                       && !(pending_valid && (pending_warp == candidate_key[8:4]) && pending_pages[candidate_key[3:0]]);
  assign fill_grant_key = candidate_live ? candidate_key : fill_key;

  // A read's own fill goes at once only while nothing is owed, and never
  // for a page that the pending release names
  logic fill_direct;

  assign fill_direct = fill_want && (owed == '0)
                    && !(pending_valid && (pending_warp == fill_key[8:4]) && pending_pages[fill_key[3:0]]);

  // Update arbitration
  // A command's map write goes first. An owed fill or a read's fill goes
  // next, ahead of every other event, so that no stream of events holds it
  // back. A command's event, the release and result lookups follow.
  logic event_free;
  logic command_plain;
  logic command_eligible;
  logic release_eligible;
  logic result_eligible;
  logic fill_eligible;

  assign event_free       = !pg_evt_valid;
  assign command_plain    = command_valid && command_want && !command_event;
  assign fill_eligible    = (candidate_live || fill_direct) && event_free && !read_fill_busy;
  assign command_eligible = command_plain || (command_valid && command_want && event_free && !fill_eligible);
  assign release_eligible = release_want && event_free;
  assign result_eligible  = result_want && event_free;

  assign command_grant = command_eligible;
  assign fill_grant    = fill_eligible && !command_plain;
  assign release_grant = release_eligible && !command_eligible && !fill_grant;
  assign result_grant  = result_eligible && !command_eligible && !fill_grant && !release_eligible;

  logic        chosen_write;
  logic [8:0]  chosen_key;
  page_state_e chosen_state;
  logic [4:0]  chosen_page;
  logic        chosen_owed;
  logic        chosen_event;
  pg_evt_e     chosen_event_op;
  logic [8:0]  chosen_event_key;

  always_comb begin
    chosen_write     = 1'b0;
    chosen_key       = fill_grant_key;
    chosen_state     = PAGE_FILLING;
    chosen_page      = 5'd0;
    chosen_owed      = 1'b0;
    chosen_event     = 1'b0;
    chosen_event_op  = EVT_FILL;
    chosen_event_key = fill_grant_key;
    if (command_grant) begin
      chosen_write     = command_write;
      chosen_key       = command_key;
      chosen_state     = command_state;
      chosen_page      = command_page;
      chosen_owed      = command_owed;
      chosen_event     = command_event;
      chosen_event_op  = command_event_op;
      chosen_event_key = command_event_key;
    end else if (release_grant) begin
      chosen_write     = release_write;
      chosen_key       = release_key;
      chosen_state     = PAGE_UNMAPPED;
      chosen_page      = release_page;
      chosen_event     = 1'b1;
      chosen_event_op  = release_event;
      chosen_event_key = release_key;
    end else if (result_grant) begin
      chosen_write     = result_write;
      chosen_key       = result_key;
      chosen_state     = result_state;
      chosen_event     = 1'b1;
      chosen_event_op  = result_event;
      chosen_event_key = result_key;
    end else if (fill_grant) begin
      chosen_write     = 1'b1;
      chosen_event     = 1'b1;
    end
  end

  // Map update register
  logic any_grant;

  assign any_grant = command_grant || release_grant || result_grant || fill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= any_grant && chosen_write;
    end
  end

  always_ff @(posedge clk) begin
    update_key    <= chosen_key;
    update_state  <= chosen_state;
    update_page   <= chosen_page;
    update_owed   <= chosen_owed;
  end

  // Event pin register
  logic event_load;

  assign event_load = any_grant && chosen_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_evt_valid <= 1'b0;
      pg_evt_op    <= 3'd0;
      pg_evt_warp  <= 5'd0;
      pg_evt_vpage <= 4'd0;
      pg_evt_page  <= 5'd0;
    end else if (pg_evt_valid) begin
      pg_evt_valid <= !pg_evt_ready;
    end else if (event_load) begin
      pg_evt_valid <= 1'b1;
      pg_evt_op    <= chosen_event_op;
      pg_evt_warp  <= chosen_event_key[8:4];
      pg_evt_vpage <= chosen_event_key[3:0];
      pg_evt_page  <= chosen_page;
    end
  end

endmodule
