// ----------------------------------------------------------------------------
// dsa_lsx_replay.sv
// Records of load/store accesses answered RETRY
// ----------------------------------------------------------------------------

module dsa_lsx_replay #(
  parameter int RECORDS = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  // Access outcomes from the decision
  input  logic       refused,
  input  logic       answered,
  input  logic [5:0] access_vpage,
  input  logic [3:0] access_beat,
  input  logic       access_op,
  input  logic       access_again,

  // Page named by the pending release
  input  logic       release_valid,
  input  logic [5:0] release_vpage,

  // Page checks for victims and spill commits
  input  logic [5:0] victim_vpage,
  output logic       victim_hit,
  input  logic [5:0] commit_vpage,
  output logic       commit_hit,

  // Records in use, which every partition counts against its own
  output logic [3:0] in_use
);

  logic       valid [RECORDS];
  logic [5:0] vpage [RECORDS];
  logic [3:0] beat  [RECORDS];
  logic       op    [RECORDS];

  // Outcome register
  // A refusal of the page that the pending release names makes no record, in
  // the cycle of the refusal or in the next one, when it reaches the slots.
  logic       access_named;
  logic       seen_named;
  logic       seen_kept;
  logic       seen_refused;
  logic       seen_answered;
  logic [5:0] seen_vpage;
  logic [3:0] seen_beat;
  logic       seen_op;
  logic       seen_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_refused  <= 1'b0;
      seen_answered <= 1'b0;
    end else begin
      seen_refused  <= refused && !access_named;
      seen_answered <= answered;
    end
  end

  assign access_named = release_valid && (access_vpage == release_vpage);
  assign seen_named   = release_valid && (seen_vpage == release_vpage);
  assign seen_kept    = seen_refused && !seen_named;

  always_ff @(posedge clk) begin
    seen_vpage <= access_vpage;
    seen_beat  <= access_beat;
    seen_op    <= access_op;
    seen_again <= access_again;
  end

  // Matches and ends
  // Records with the same fields stand alike for the accesses that wait on
  // them, so an access sent again renews or ends the oldest of them.
  logic [RECORDS-1:0] match;
  logic [RECORDS-1:0] oldest;
  logic [RECORDS-1:0] live;
  logic [RECORDS-1:0] victim_match;
  logic [RECORDS-1:0] commit_match;

  for (genvar i = 0; i < RECORDS; i++) begin : g_match
    logic named;

    assign match[i]        = valid[i] && (vpage[i] == seen_vpage) && (beat[i] == seen_beat)
                          && (op[i] == seen_op);
    assign named           = release_valid && (vpage[i] == release_vpage);
    assign live[i]         = valid[i] && !named && !(seen_answered && seen_again && oldest[i]);
    assign victim_match[i] = valid[i] && (vpage[i] == victim_vpage);
    assign commit_match[i] = valid[i] && (vpage[i] == commit_vpage);
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (match[i]) begin
        oldest = RECORDS'(1) << i;
      end
    end
  end

  assign victim_hit = (victim_match != '0) || (seen_kept && (seen_vpage == victim_vpage));
  // Refusals still on their way to the records count for the spill's end
  logic refused_now;
  logic refused_seen;

  assign refused_now  = refused && !access_named && (access_vpage == commit_vpage);
  assign refused_seen = seen_kept && (seen_vpage == commit_vpage);
  assign commit_hit   = (commit_match != '0) || refused_seen || refused_now;

  // Insertion point
  // A refusal of an access sent again takes the slot of the oldest matching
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
      vpage[0] <= seen_vpage;
      beat[0]  <= seen_beat;
      op[0]    <= seen_op;
    end
    for (int i = 1; i < RECORDS; i++) begin
      if (shift[i]) begin
        vpage[i] <= vpage[i-1];
        beat[i]  <= beat[i-1];
        op[i]    <= op[i-1];
      end
    end
  end

  // Records in use, registered
  logic [3:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < RECORDS; i++) begin
      count = count + 4'(valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      in_use <= count;
    end
  end

endmodule
