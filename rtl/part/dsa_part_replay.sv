// ----------------------------------------------------------------------------
// dsa_part_replay.sv
// Records of pages with reads answered RETRY
// ----------------------------------------------------------------------------

module dsa_part_replay
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 12,
  parameter int RECORDS    = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // Read outcomes from the request pipeline
  input  logic        refused,
  input  logic        answered,
  input  logic [4:0]  read_warp,
  input  logic [3:0]  read_vpage,
  input  logic        read_again,
  input  logic        read_resident,

  // Pages named by the pending release, and map entries made UNMAPPED or
  // RESIDENT
  input  logic        release_valid,
  input  logic [4:0]  release_warp,
  input  logic [15:0] release_pages,
  input  logic        unmap_valid,
  input  logic        resident_valid,
  input  logic [8:0]  update_key,

  // Crossbar records, which every partition counts against its own
  input  logic [3:0]  shared,

  // Entry checks for spill commands
  input  logic [8:0]  check_key,
  output logic        check_owed,

  // Port holds while a count is high
  input  logic        hit_waiting,
  output logic        hold_requests,
  output logic        hold_results
);

  // Refused and answered reads are of warp slots in range, so a record
  // keeps only the bits that such a slot needs.
  localparam int WARP_BITS  = $clog2(WARP_SLOTS);
  localparam int KEY_BITS   = WARP_BITS + 4;
  localparam int COUNT_BITS = 6;

  logic                  valid   [RECORDS];
  logic [KEY_BITS-1:0]   key     [RECORDS];
  logic [COUNT_BITS-1:0] count   [RECORDS];
  logic                  present [RECORDS];

  // Outcome register
  // A refusal of a page that the pending release names is not counted, in
  // the cycle of the refusal or in the next one, when it reaches the slots.
  logic       read_named;
  logic       seen_named;
  logic       seen_kept;
  logic       seen_refused;
  logic       seen_answered;
  logic [4:0] seen_warp;
  logic [3:0] seen_vpage;
  logic       seen_again;
  logic       seen_resident;

  assign read_named = release_valid && (read_warp == release_warp) && release_pages[read_vpage];
  assign seen_named = release_valid && (seen_warp == release_warp) && release_pages[seen_vpage];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_refused  <= 1'b0;
      seen_answered <= 1'b0;
    end else begin
      seen_refused  <= refused && !read_named;
      seen_answered <= answered;
    end
  end

  assign seen_kept = seen_refused && !seen_named;

  always_ff @(posedge clk) begin
    seen_warp     <= read_warp;
    seen_vpage    <= read_vpage;
    seen_again    <= read_again;
    seen_resident <= read_resident;
  end

  // Matches
  // A page has at most one record, since a record is made only for a page
  // that has none.
  logic [8:0]            entry_key;
  logic [RECORDS-1:0]    match;
  logic [RECORDS-1:0]    entry_hit;
  logic [COUNT_BITS-1:0] match_count;

  // The spill check, the release's unmap and a command's RESIDENT write
  // share one compare a record. An unmap follows the edge that loaded the
  // release's event, so the event register is busy, and a spill command held
  // by the forced hit decides a cycle later. Only a command writes RESIDENT,
  // and a spill command is then not yet checking.
  assign entry_key = (unmap_valid || resident_valid) ? update_key : check_key;

  for (genvar i = 0; i < RECORDS; i++) begin : g_match
    logic [4:0] record_warp;
    logic [3:0] record_vpage;

    assign record_warp  = 5'(key[i][KEY_BITS-1:4]);
    assign record_vpage = key[i][3:0];
    assign match[i]     = valid[i] && (record_warp == seen_warp) && (record_vpage == seen_vpage);
    assign entry_hit[i] = valid[i] && ({record_warp, record_vpage} == entry_key);
  end

  always_comb begin
    match_count = '0;
    for (int i = 0; i < RECORDS; i++) begin
      match_count = match_count | (count[i] & {COUNT_BITS{match[i]}});
    end
  end

  logic check_hit;

  assign check_hit = unmap_valid || (entry_hit != '0);

  // Refusals still on their way to the records count for the spill's decision
  // and its end
  logic refused_now;
  logic refused_seen;

  assign refused_now  = refused && !read_named && ({read_warp, read_vpage} == check_key);
  assign refused_seen = seen_kept && ({seen_warp, seen_vpage} == check_key);
  assign check_owed   = check_hit || refused_seen || refused_now;

  // Counts
  // A refused new read adds one to its page's count, and a read sent again
  // and answered OK takes one off. A refused read sent again leaves the count
  // as it is, or counts 1 when its page has no record.
  logic                  lowered;
  logic                  emptied;
  logic [RECORDS-1:0]    ended;
  logic [COUNT_BITS-1:0] renewed_count;
  logic [COUNT_BITS-1:0] lowered_count;

  assign lowered = seen_answered && seen_again;
  assign emptied = lowered && (match_count == COUNT_BITS'(1));

  for (genvar i = 0; i < RECORDS; i++) begin : g_ended
    assign ended[i] = (unmap_valid && entry_hit[i]) || (emptied && match[i]);
  end

  assign lowered_count = match_count - COUNT_BITS'(1);

  always_comb begin
    if (match == '0) begin
      renewed_count = COUNT_BITS'(1);
    end else if (!seen_again) begin
      renewed_count = match_count + COUNT_BITS'(1);
    end else begin
      renewed_count = match_count;
    end
  end

  // Resident pages
  // A recorded page cannot be spilled, so once its entry is RESIDENT it stays
  // so until the release unmaps it and the record ends.
  logic               present_seen;
  logic               renewed_present;
  logic [RECORDS-1:0] present_next;

  assign present_seen = seen_resident || (resident_valid && (update_key == {seen_warp, seen_vpage}));

  for (genvar i = 0; i < RECORDS; i++) begin : g_present
    assign present_next[i] = present[i] || (resident_valid && entry_hit[i]);
  end

  assign renewed_present = present_seen || ((match & present_next) != '0);

  // Port holds
  // From a count of 32, no result is accepted, and no request while the page
  // is not RESIDENT or a half hit by a read waits in the half-buffer. Reads
  // already accepted and the four buffered halves then raise a count by at
  // most 20, so the count never passes 63 and stays exact.
  logic [RECORDS-1:0] high;
  logic [RECORDS-1:0] absent;

  for (genvar i = 0; i < RECORDS; i++) begin : g_high
    assign high[i]   = valid[i] && count[i][COUNT_BITS-1];
    assign absent[i] = high[i] && !present[i];
  end

  assign hold_results  = high != '0;
  assign hold_requests = (absent != '0) || (hold_results && hit_waiting);

  // Page budget
  // The crossbar's records come first, so while more than RECORDS - shared
  // records are held, the one refused longest ago is dropped at each edge.
  logic [3:0]         shared_seen;
  logic [5:0]         kept;
  logic               over;
  logic [RECORDS-1:0] last_valid;
  logic [RECORDS-1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_seen <= '0;
    end else begin
      shared_seen <= shared;
    end
  end

  always_comb begin
    kept = '0;
    for (int i = 0; i < RECORDS; i++) begin
      kept = kept + 6'(valid[i]);
    end
  end

  always_comb begin
    last_valid = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (valid[i]) begin
        last_valid = RECORDS'(1) << i;
      end
    end
  end

  assign over = (kept + 6'(shared_seen)) > 6'(RECORDS);

  for (genvar i = 0; i < RECORDS; i++) begin : g_live
    assign live[i] = valid[i] && !ended[i] && !(over && last_valid[i]);
  end

  // Insertion point
  // A refusal of a page with a record moves that record to the front. Any
  // other refusal takes the first free slot, else the last. Every slot ahead
  // of the one taken moves back by one.
  logic [RECORDS-1:0] stop;
  logic [RECORDS-1:0] shift;
  logic [RECORDS-1:0] free_first;

  always_comb begin
    free_first = '0;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (!live[i]) begin
        free_first = RECORDS'(1) << i;
      end
    end
  end

  always_comb begin
    if (match != '0) begin
      stop = match;
    end else if (free_first != '0) begin
      stop = free_first;
    end else begin
      stop = RECORDS'(1) << (RECORDS - 1);
    end
  end

  always_comb begin
    shift[0] = 1'b0;
    for (int i = 1; i < RECORDS; i++) begin
      shift[i] = seen_kept && ((stop >> i) != '0);
    end
  end

  // Record slots, most recent refusal first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RECORDS; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= seen_kept || live[0];
      for (int i = 1; i < RECORDS; i++) begin
        valid[i] <= shift[i] ? live[i-1] : live[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seen_kept) begin
      key[0]     <= {WARP_BITS'(seen_warp), seen_vpage};
      count[0]   <= renewed_count;
      present[0] <= renewed_present;
    end else begin
      present[0] <= present_next[0];
      if (lowered && match[0]) begin
        count[0] <= lowered_count;
      end
    end
    for (int i = 1; i < RECORDS; i++) begin
      if (shift[i]) begin
        key[i]     <= key[i-1];
        count[i]   <= count[i-1];
        present[i] <= present_next[i-1];
      end else begin
        present[i] <= present_next[i];
        if (lowered && match[i]) begin
          count[i] <= lowered_count;
        end
      end
    end
  end

endmodule
