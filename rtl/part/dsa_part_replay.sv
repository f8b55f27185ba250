// ----------------------------------------------------------------------------
// dsa_part_replay.sv
// Records of reads answered RETRY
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

  // Pages named by the pending release, and map entries it unmaps
  input  logic        release_valid,
  input  logic [4:0]  release_warp,
  input  logic [15:0] release_pages,
  input  logic        unmap_valid,
  input  logic [8:0]  unmap_key,

  // Crossbar records, which every partition counts against its own
  input  logic [3:0]  shared,

  // Entry checks for spill commands
  input  logic [8:0]  check_key,
  output logic        check_hit,
  output logic        check_owed
);

  // Refused and answered reads are of warp slots in range, so a record
  // keeps only the bits that such a slot needs.
  localparam int WARP_BITS = $clog2(WARP_SLOTS);
  localparam int KEY_BITS  = WARP_BITS + 4;

  logic                valid [RECORDS];
  logic [KEY_BITS-1:0] key   [RECORDS];

  // Outcome register
  // A refusal of a page that the pending release names makes no record, in
  // the cycle of the refusal or in the next one, when it reaches the slots.
  logic       read_named;
  logic       seen_named;
  logic       seen_kept;
  logic       seen_refused;
  logic       seen_answered;
  logic [4:0] seen_warp;
  logic [3:0] seen_vpage;
  logic       seen_again;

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
    seen_warp  <= read_warp;
    seen_vpage <= read_vpage;
    seen_again <= read_again;
  end

  // Page budget
  // The crossbar's records come first, so while more than RECORDS - shared
  // records are held, the one refused longest ago is dropped at each edge.
  logic [3:0]         shared_seen;
  logic [5:0]         kept;
  logic               over;
  logic [RECORDS-1:0] last_valid;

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

  // Matches and ends
  // Records of one page stand alike for the reads that wait on it, so a
  // read sent again renews or ends the oldest of them.
  logic [8:0]         entry_key;
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] oldest;
  logic [RECORDS-1:0] live;
  logic [RECORDS-1:0] entry_hit;

  // The spill check and the release's unmap share one compare a record. An
  // unmap follows the edge that loaded the release's event, so the event
  // register is busy, and a spill command held by the forced hit decides a
  // cycle later.
  assign entry_key = unmap_valid ? unmap_key : check_key;

  for (genvar i = 0; i < RECORDS; i++) begin : g_match
    logic [4:0] record_warp;
    logic [3:0] record_vpage;

    assign record_warp  = 5'(key[i][KEY_BITS-1:4]);
    assign record_vpage = key[i][3:0];
    assign match[i]     = valid[i] && (record_warp == seen_warp) && (record_vpage == seen_vpage);
    assign entry_hit[i] = valid[i] && ({record_warp, record_vpage} == entry_key);
    assign live[i]      = valid[i] && !(unmap_valid && entry_hit[i])
                       && !(seen_answered && seen_again && oldest[i]) && !(over && last_valid[i]);
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (match[i]) begin
        oldest = RECORDS'(1) << i;
      end
    end
  end

  assign check_hit = unmap_valid || (entry_hit != '0);

  // Refusals still on their way to the records count for the spill's end
  logic refused_now;
  logic refused_seen;

  assign refused_now  = refused && !read_named && ({read_warp, read_vpage} == check_key);
  assign refused_seen = seen_kept && ({seen_warp, seen_vpage} == check_key);
  assign check_owed   = check_hit || refused_seen || refused_now;

  // Insertion point
  // A refusal of a read sent again takes the slot of the oldest matching
  // record. Any other refusal takes the first free slot, else the last. Every
  // slot ahead of the one taken moves back by one.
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
    if (seen_again && (match != '0)) begin
      stop = oldest;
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
      key[0] <= {WARP_BITS'(seen_warp), seen_vpage};
    end
    for (int i = 1; i < RECORDS; i++) begin
      if (shift[i]) begin
        key[i] <= key[i-1];
      end
    end
  end

endmodule
