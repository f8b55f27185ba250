// ----------------------------------------------------------------------------
// dsa_part_tb.sv
// Self-checking testbench of the partition
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsa_part_tb;

  import dsa_pkg::*;
  import dsa_part_model_pkg::*;

  // ==========================================================================
  // Clock and plusargs
  // ==========================================================================
  localparam int SLOTS       = 12;
  localparam int WATCHED     = 1 << 20;
  localparam int COUNT_LIMIT = 52;

  real   period_ns;
  string test_name;
  int    seed;
  bit    trace;
  logic  clk;

  initial begin
    period_ns = 1.0;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          rst_n;
  logic          scan_en;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;
  logic          q_req_valid;
  logic          q_req_ready;
  logic [4:0]    q_req_warp;
  logic [6:0]    q_req_reg;
  logic [4:0]    q_req_tag;
  logic          q_req_again;
  logic          q_opd_valid;
  logic [4:0]    q_opd_tag;
  logic [1:0]    q_opd_status;
  logic [511:0]  q_opd_lo;
  logic [511:0]  q_opd_hi;
  logic          q_res_valid;
  logic          q_res_ready;
  logic [4:0]    q_res_warp;
  logic [6:0]    q_res_reg;
  logic          q_res_half;
  logic [15:0]   q_res_mask;
  logic [511:0]  q_res_data;
  logic          q_rel_valid;
  logic          q_rel_ready;
  logic [4:0]    q_rel_warp;
  logic [15:0]   q_rel_pages;
  logic          mem_req_valid;
  logic          mem_req_ready;
  logic          mem_req_write;
  logic [4:0]    mem_req_page;
  logic [3:0]    mem_req_beat;
  logic [15:0]   mem_req_mask;
  logic [511:0]  mem_req_wdata;
  logic [6:0]    mem_req_tag;
  logic          mem_rsp_valid;
  logic [6:0]    mem_rsp_tag;
  logic [511:0]  mem_rsp_rdata;
  logic          pg_cmd_valid;
  logic          pg_cmd_ready;
  logic [2:0]    pg_cmd_op;
  logic [4:0]    pg_cmd_warp;
  logic [3:0]    pg_cmd_vpage;
  logic [4:0]    pg_cmd_page;
  logic          pg_evt_valid;
  logic          pg_evt_ready;
  logic [2:0]    pg_evt_op;
  logic [4:0]    pg_evt_warp;
  logic [3:0]    pg_evt_vpage;
  logic [4:0]    pg_evt_page;
  logic [3:0]    pg_ls_records;

  dsa_part dut (.*);

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // A read not marked again or fresh is sent as the oldest refused read of
  // its register that waits to be sent again, when there is one
  typedef struct {
    logic [4:0] warp;
    logic [6:0] register;
    int         instr;
    int         gap;
    bit         again;
    bit         fresh;
  } req_item_t;

  typedef struct {
    logic [4:0]   warp;
    logic [6:0]   register;
    logic         half;
    logic [15:0]  mask;
    logic [511:0] data;
    int           instr;
  } res_item_t;

  typedef struct {
    logic [4:0]  warp;
    logic [15:0] pages;
  } rel_item_t;

  typedef enum int {MEM_TILE, MEM_SPILL, MEM_FILL, MEM_CHECK} mem_kind_e;

  typedef struct {
    logic         write;
    logic [4:0]   page;
    logic [3:0]   beat;
    logic [15:0]  mask;
    logic [511:0] wdata;
    mem_kind_e    kind;
    logic [4:0]   warp;
    logic [3:0]   vpage;
    logic [511:0] expect_data;
    bit           expect_known;
  } mem_item_t;

  typedef struct {
    logic [2:0] op;
    logic [4:0] warp;
    logic [3:0] vpage;
    logic [4:0] page;
  } cmd_item_t;

  dsa_part_model model;

  int edge_count;
  bit failed;

  req_item_t req_queue[$];
  res_item_t res_queue[$];
  rel_item_t rel_queue[$];
  mem_item_t mem_queue[$];
  cmd_item_t cmd_queue[$];
  mem_item_t mem_wait[$];
  logic [6:0] mem_tag_wait[$];
  bit mem_zero_ok[$];

  // Presented transfers
  req_item_t req_shown;
  res_item_t res_shown;
  rel_item_t rel_shown;
  mem_item_t mem_shown;
  cmd_item_t cmd_shown;
  logic [6:0] mem_tag_next;

  // Request bookkeeping
  int  tag_edge [32];
  int  tag_instr [32];
  req_item_t tag_item [32];
  bit  tag_used [32];
  int  latency_max;
  int  latency_min;
  int  latency_limit;
  bit  replay_retry;
  int  replay_spread;
  int  last_accept_edge;

  // Reads sent again after RETRY, each at its own edge
  typedef struct {
    req_item_t item;
    int        due;
  } replay_t;

  replay_t replay_wait[$];
  logic [63:0] replay_rng;
  int replays_sent;

  // Refused reads that wait to be sent again with no replay queued, by warp and register
  int  refused_waiting [int];
  bit  req_paired;

  // Fill and read records
  typedef struct {
    logic [4:0] warp;
    logic [3:0] vpage;
    int         stamp;
  } mark_t;

  mark_t fill_log[$];
  mark_t filled_log[$];
  mark_t ack_log[$];
  mark_t refuse_log[$];
  mark_t free_log[$];
  mark_t drop_log[$];
  bit  skip_recorded;
  int  read_first [int];
  int  read_ok [int];
  int  read_retries [int];
  int  read_status [int];
  logic [511:0] read_lo [int];
  logic [511:0] read_hi [int];

  // Every answer to a watched read
  typedef struct {
    int id;
    int accepted;
    int status;
  } answer_t;

  answer_t answer_log[$];

  // Release bookkeeping
  bit  blocked [32][16];
  rel_item_t rel_open[$];
  int  rel_accept_edge[$];
  bit  rel_ready_seen;
  int  rel_ready_edge;
  logic [511:0] released_data [16];

  // Event counters
  int evt_count [8];
  int evt_ready_pct;
  bit evt_seen;
  logic [16:0] evt_fields;

  // Busy windows after acceptance
  bit cmd_open;
  int cmd_accept_edge;
  int mem_accept_edge;
  int rel_accept_last;
  int spill_accept_edge;
  int res_accept_edge;
  int tile_reads;
  int tile_writes;

  // Background wait bounds (0 = not checked)
  int mem_edge_wait[$];
  int mem_wait_limit;
  int mem_wait_max;
  int clear_accept_edge [32];
  int clear_wait_limit;
  int clear_wait_max;

  // Page-control agent
  bit  agent_on;
  bit  auto_spill;
  int  grant_delay;
  int  fill_hold;
  int  watchdog_edges = 200000;
  logic [4:0] free_pages[$];
  typedef struct {
    logic [4:0] warp;
    logic [3:0] vpage;
    int         since;
  } want_t;
  want_t fault_wait[$];
  want_t fill_wait[$];
  logic [511:0] l1_copy [32][16][16];
  bit  l1_valid [32][16];
  int  copy_count [32][16];
  bit  copy_busy [32][16];
  bit  copy_dropped [32][16];
  int  fill_count [32][16];
  logic [4:0] fill_page [32][16];
  bit  fill_busy [32][16];
  int  spills_open;
  int  victim_cursor;
  int  last_spill_edge;

  // Tile pages
  logic [4:0] tile_pages[$];
  bit tile_busy [32];

  // Workload
  int instr_done;
  int instr_parts [int];
  int window_start;
  int window_done;

  // Reset window: S is the first edge with rst_n low, E the first with it high again
  int reset_start;
  int reset_end;
  bit expect_first_accept;

  // ==========================================================================
  // Random numbers (own generator, same stream in every simulator)
  // ==========================================================================
  logic [63:0] rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  // Replay spacing on a stream of its own, so the traffic draws stay as they were
  function automatic int replay_gap(int low, int high);
    replay_rng = replay_rng ^ (replay_rng << 13);
    replay_rng = replay_rng ^ (replay_rng >> 7);
    replay_rng = replay_rng ^ (replay_rng << 17);
    return low + int'(replay_rng[47:16] % (high - low + 1));
  endfunction

  function automatic logic [511:0] rnd_half();
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++)
      value[32*lane +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [15:0] rnd_mask();
    case (rnd() % 4)
      0, 1: return 16'hffff;
      2: return 16'(rnd());
      default: return 16'(1 << (rnd() % 16));
    endcase
  endfunction

  // ==========================================================================
  // Failure
  // ==========================================================================
  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      show_state();
      $display("BENCH FAIL test=%s edge=%0d time=%0t: %s", test_name, edge_count, $time, message);
      $fatal(1, "BENCH FAIL %s", message);
    end
  endtask

  // Agent and model state at a failure
  task automatic show_state();
    string line;
    if (model == null)
      return;
    line = "";
    foreach (free_pages[i])
      line = {line, $sformatf(" %0d", free_pages[i])};
    $display("free pages:%s", line);
    foreach (fault_wait[i])
      $display("fault waiting: warp %0d vpage %0d since %0d", fault_wait[i].warp, fault_wait[i].vpage,
               fault_wait[i].since);
    foreach (fill_wait[i])
      $display("fill waiting: warp %0d vpage %0d since %0d", fill_wait[i].warp, fill_wait[i].vpage, fill_wait[i].since);
    $display("spills open %0d, queues req %0d res %0d rel %0d mem %0d cmd %0d, replays waiting %0d", spills_open,
             req_queue.size(), res_queue.size(), rel_queue.size(), mem_queue.size(), cmd_queue.size(),
             replay_wait.size());
    line = "";
    foreach (model.records[i]) begin
      string doubt;
      string count;
      doubt = model.records[i].sure ? "" : "?";
      count = $sformatf("x%0d", model.records[i].low);
      if (model.records[i].high != model.records[i].low)
        count = $sformatf("x%0d-%0d", model.records[i].low, model.records[i].high);
      line  = {line, $sformatf(" %0d/%0d%s@%0d%s", model.records[i].warp, model.records[i].vpage, count,
                               model.records[i].made, doubt)};
    end
    $display("records, newest first, with pg_ls_records %0d:%s", pg_ls_records, line);
    foreach (model.halves[i])
      if (!model.halves[i].looked)
        $display("half waiting for lookup: warp %0d r%0d half %0d accepted at %0d", model.halves[i].warp,
                 model.halves[i].register, model.halves[i].half, model.halves[i].accepted);
    for (int w = 0; w < 32; w++)
      for (int v = 0; v < 16; v++)
        if (model.state_of(5'(w), 4'(v)) != M_UNMAPPED || model.spill_waiting(5'(w), 4'(v)))
          $display("entry warp %0d vpage %0d: %s page %0d records %0d release %b spill %b", w, v,
                   model.state_of(5'(w), 4'(v)).name(), model.page_of(5'(w), 4'(v)),
                   model.recorded(5'(w), 4'(v)), model.release_pending(5'(w), 4'(v)),
                   model.spill_waiting(5'(w), 4'(v)));
  endtask

  task automatic check(string message);
    if (message != "")
      fail(message);
  endtask

  // ==========================================================================
  // Reset of the bench side
  // ==========================================================================
  task automatic bench_clear();
    req_queue.delete();
    res_queue.delete();
    rel_queue.delete();
    mem_queue.delete();
    cmd_queue.delete();
    mem_wait.delete();
    mem_tag_wait.delete();
    mem_zero_ok.delete();
    mem_edge_wait.delete();
    rel_open.delete();
    rel_accept_edge.delete();
    replay_wait.delete();
    refused_waiting.delete();
    fault_wait.delete();
    fill_wait.delete();
    free_pages.delete();
    tile_pages.delete();
    instr_parts.delete();
    for (int t = 0; t < 32; t++)
      tag_used[t] = 0;
    for (int w = 0; w < 32; w++)
      for (int v = 0; v < 16; v++) begin
        blocked[w][v]      = 0;
        l1_valid[w][v]     = 0;
        copy_busy[w][v]    = 0;
        copy_dropped[w][v] = 0;
        fill_busy[w][v]    = 0;
      end
    for (int p = 0; p < 32; p++)
      tile_busy[p] = 0;
    for (int k = 0; k < 8; k++)
      evt_count[k] = 0;
    spills_open  = 0;
    evt_seen     = 0;
    cmd_open     = 0;
    cmd_accept_edge = -10;
    mem_accept_edge = -10;
    rel_accept_last = -10;
    q_req_valid   <= 1'b0;
    q_res_valid   <= 1'b0;
    q_rel_valid   <= 1'b0;
    mem_req_valid <= 1'b0;
    pg_cmd_valid  <= 1'b0;
    model.reset();
  endtask

  // Register pages handed out by the agent
  task automatic set_pool(int first, int count);
    free_pages.delete();
    for (int p = first; p < first + count; p++)
      free_pages.push_back(5'(p));
  endtask

  // ==========================================================================
  // Per-edge bench cycle
  // ==========================================================================
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!failed && model != null)
      bench_cycle();
  end

  task automatic bench_cycle();
    string message;

    // Crossbar records sampled at this edge
    check(model.ls_sampled(int'(pg_ls_records), edge_count));

    // Reset window
    if (trace && reset_start >= 0)
      $display("%0d reset window: rst_n %b readies %b%b%b%b%b valids %b%b%b", edge_count, rst_n, q_req_ready,
               q_res_ready, q_rel_ready, mem_req_ready, pg_cmd_ready, q_opd_valid, mem_rsp_valid, pg_evt_valid);
    if (reset_start >= 0) begin
      if (reset_end < 0 || edge_count <= reset_end + 3) begin
        if (edge_count >= reset_start + 3) begin
          if (q_req_ready !== 1'b0 || q_res_ready !== 1'b0 || q_rel_ready !== 1'b0 || mem_req_ready !== 1'b0 ||
              pg_cmd_ready !== 1'b0)
            fail($sformatf("a ready output is not low during reset (S=%0d)", reset_start));
          if (q_opd_valid !== 1'b0 || mem_rsp_valid !== 1'b0 || pg_evt_valid !== 1'b0)
            fail($sformatf("a valid output is not low during reset (S=%0d)", reset_start));
        end
        return;
      end
      if (expect_first_accept && !(q_req_ready && q_res_ready && q_rel_ready && mem_req_ready && pg_cmd_ready))
        fail($sformatf("ready outputs not all high at E+4 (E=%0d): req %b res %b rel %b mem %b cmd %b", reset_end,
                       q_req_ready, q_res_ready, q_rel_ready, mem_req_ready, pg_cmd_ready));
      reset_start = -1;
      reset_end   = -1;
    end

    // Output sanity
    if ($isunknown({q_req_ready, q_res_ready, q_rel_ready, mem_req_ready, pg_cmd_ready, q_opd_valid, mem_rsp_valid,
                    pg_evt_valid}))
      fail("unknown value on a valid or ready output");

    if (trace)
      show_cycle();

    // Operand responses
    if (q_opd_valid) begin
      if ($isunknown({q_opd_tag, q_opd_status}))
        fail("unknown operand tag or status");
      else
        take_response();
    end

    // Memory responses
    if (mem_rsp_valid)
      take_memory_response();

    // Command finish and busy readies
    if (cmd_open && edge_count == cmd_accept_edge + 1 && pg_cmd_ready)
      fail($sformatf("pg_cmd_ready high at the edge after the command accepted at %0d", cmd_accept_edge));
    if (cmd_open && edge_count > cmd_accept_edge + 1 && pg_cmd_ready) begin
      model.command_finished(edge_count);
      cmd_open = 0;
    end
    if (edge_count == mem_accept_edge + 1 && mem_req_ready)
      fail($sformatf("mem_req_ready high at the edge after the beat accepted at %0d", mem_accept_edge));
    if (edge_count == rel_accept_last + 1 && q_rel_ready)
      fail($sformatf("q_rel_ready high at the edge after the release accepted at %0d", rel_accept_last));

    // Lookups as far as known
    model.advance(edge_count);

    // Events, judged when first driven
    if (pg_evt_valid) begin
      if ($isunknown({pg_evt_op, pg_evt_warp, pg_evt_vpage, pg_evt_page}))
        fail("unknown event fields");
      else if (!evt_seen) begin
        if (trace)
          $display("%0d evt shown %0d warp %0d vpage %0d page %0d", edge_count, pg_evt_op, pg_evt_warp, pg_evt_vpage,
                   pg_evt_page);
        check(model.event_shown(pg_evt_op, pg_evt_warp, pg_evt_vpage, pg_evt_page, edge_count));
        evt_fields = {pg_evt_op, pg_evt_warp, pg_evt_vpage, pg_evt_page};
        evt_seen   = 1;
      end else if (evt_fields !== {pg_evt_op, pg_evt_warp, pg_evt_vpage, pg_evt_page}) begin
        fail("event fields changed before the transfer");
      end
    end else if (evt_seen) begin
      fail("pg_evt_valid fell before the transfer");
    end
    if (pg_evt_valid && pg_evt_ready) begin
      model.event_taken(edge_count);
      take_event();
      evt_seen = 0;
    end
    check(model.settle_spills(edge_count));

    // Quadrant transfers
    if (q_req_valid && q_req_ready) begin
      check(model.request(req_shown.warp, req_shown.register, q_req_tag, req_shown.again, edge_count));
      if (req_paired && refused_waiting.exists(128 * req_shown.warp + req_shown.register))
        refused_waiting[128 * req_shown.warp + req_shown.register]--;
      tag_used[q_req_tag]  = 1;
      tag_edge[q_req_tag]  = edge_count;
      tag_item[q_req_tag]  = req_shown;
      tag_instr[q_req_tag] = req_shown.instr;
      last_accept_edge     = edge_count;
      if (req_shown.instr >= WATCHED && !read_first.exists(req_shown.instr))
        read_first[req_shown.instr] = edge_count;
      void'(req_queue.pop_front());
    end
    if (q_res_valid && q_res_ready) begin
      res_accept_edge = edge_count;
      check(model.result(res_shown.warp, res_shown.register, res_shown.half, res_shown.mask, res_shown.data,
                         edge_count));
      if (res_shown.instr >= 0)
        instr_part_done(res_shown.instr);
      last_accept_edge = edge_count;
      void'(res_queue.pop_front());
    end
    if (rel_ready_seen == 0 && q_rel_ready && rel_open.size() > 0) begin
      rel_ready_seen = 1;
      rel_ready_edge = edge_count;
    end
    if (q_rel_valid && q_rel_ready) begin
      forget_refused(rel_shown.warp, rel_shown.pages);
      for (int b = 0; b < 16; b++)
        released_data[b] = model.current(rel_shown.warp, {4'(first_page(rel_shown.pages)), 3'(b / 2)}, b[0]);
      check(model.release_pages(rel_shown.warp, rel_shown.pages, edge_count));
      rel_open.push_back(rel_shown);
      rel_accept_edge.push_back(edge_count);
      rel_ready_seen   = 0;
      rel_accept_last  = edge_count;
      last_accept_edge = edge_count;
      void'(rel_queue.pop_front());
    end
    retire_releases();

    // Page-control commands
    if (pg_cmd_valid && pg_cmd_ready) begin
      case (cmd_shown.op)
        CMD_GRANT:  check(model.grant(cmd_shown.warp, cmd_shown.vpage, cmd_shown.page, edge_count));
        CMD_SPILL:  check(model.spill(cmd_shown.warp, cmd_shown.vpage, cmd_shown.page, edge_count));
        CMD_FILLED: check(model.filled(cmd_shown.warp, cmd_shown.vpage, cmd_shown.page, edge_count));
        CMD_CLEAR:  check(model.clear(cmd_shown.page));
        default: ;
      endcase

      // Beats in flight meet the clear in either order
      if (cmd_shown.op == CMD_CLEAR)
        foreach (mem_wait[i])
          if (mem_wait[i].kind == MEM_TILE && mem_wait[i].page == cmd_shown.page) begin
            if (mem_wait[i].write)
              model.tile_dirty[cmd_shown.page][mem_wait[i].beat] = 1;
            else
              mem_zero_ok[i] = 1;
          end
      if (cmd_shown.op == CMD_CLEAR)
        clear_accept_edge[cmd_shown.page] = edge_count;
      if (cmd_shown.op == CMD_SPILL)
        spill_accept_edge = edge_count;
      if (cmd_shown.op == CMD_FILLED)
        filled_log.push_back('{warp: cmd_shown.warp, vpage: cmd_shown.vpage, stamp: edge_count});
      model.command_accepted(cmd_shown.op, cmd_shown.warp, cmd_shown.vpage, edge_count);
      cmd_open        = 1;
      cmd_accept_edge = edge_count;
      last_accept_edge = edge_count;
      void'(cmd_queue.pop_front());
    end

    // Memory requests
    if (mem_req_valid && mem_req_ready) begin
      mem_item_t item;
      item = mem_shown;
      if (item.kind == MEM_TILE) begin
        if (item.write) begin
          model.tile_write(item.page, item.beat, item.mask, item.wdata);
          tile_writes++;
        end else begin
          tile_reads++;
          item.expect_known = model.tile_known[item.page][item.beat] &&
                              !(model.tile_clearing[item.page] && model.tile_dirty[item.page][item.beat]);
          item.expect_data  = model.tile_data[item.page][item.beat];
        end
      end
      mem_zero_ok.push_back(item.kind == MEM_TILE && model.tile_clearing[item.page]);
      mem_edge_wait.push_back(edge_count);
      mem_wait.push_back(item);
      mem_tag_wait.push_back(mem_tag_next);
      mem_tag_next     = mem_tag_next + 7'd1;
      mem_accept_edge  = edge_count;
      last_accept_edge = edge_count;
      void'(mem_queue.pop_front());
    end

    // Overdue work
    message = model.overdue(edge_count);
    check(message);
    for (int t = 0; t < 32; t++)
      if (tag_used[t] && edge_count - tag_edge[t] > 300)
        fail($sformatf("request tag %0d accepted at edge %0d has no response", t, tag_edge[t]));

    send_replays();
    agent_cycle();
    drive();
  endtask

  // Transfer log
  task automatic show_cycle();
    if (q_opd_valid)
      $display("%0d opd tag %0d status %0d lo %h hi %h", edge_count, q_opd_tag, q_opd_status, q_opd_lo[31:0],
               q_opd_hi[31:0]);
    if (mem_rsp_valid)
      $display("%0d mem rsp tag %0d data %h", edge_count, mem_rsp_tag, mem_rsp_rdata[31:0]);
    if (pg_evt_valid && pg_evt_ready)
      $display("%0d evt %0d warp %0d vpage %0d page %0d", edge_count, pg_evt_op, pg_evt_warp, pg_evt_vpage,
               pg_evt_page);
    if (q_req_valid && q_req_ready)
      $display("%0d req warp %0d r%0d tag %0d", edge_count, q_req_warp, q_req_reg, q_req_tag);
    if (q_res_valid && q_res_ready)
      $display("%0d res warp %0d r%0d half %0d mask %h data %h", edge_count, q_res_warp, q_res_reg, q_res_half,
               q_res_mask, q_res_data[31:0]);
    if (q_rel_valid && q_rel_ready)
      $display("%0d rel warp %0d pages %h", edge_count, q_rel_warp, q_rel_pages);
    if (pg_cmd_valid && pg_cmd_ready)
      $display("%0d cmd %0d warp %0d vpage %0d page %0d", edge_count, pg_cmd_op, pg_cmd_warp, pg_cmd_vpage,
               pg_cmd_page);
    if (mem_req_valid && mem_req_ready)
      $display("%0d mem req write %0d page %0d beat %0d mask %h tag %0d data %h", edge_count, mem_req_write,
               mem_req_page, mem_req_beat, mem_req_mask, mem_req_tag, mem_req_wdata[31:0]);
  endtask

  // ==========================================================================
  // Response checks
  // ==========================================================================
  task automatic take_response();
    int tag;
    int latency;
    req_item_t item;
    tag = q_opd_tag;
    if (!tag_used[tag]) begin
      fail($sformatf("operand response with tag %0d that is not outstanding", tag));
      return;
    end
    item    = tag_item[tag];
    latency = edge_count - tag_edge[tag];
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency_limit > 0 && latency > latency_limit)
      fail($sformatf("warp %0d r%0d accepted at edge %0d answered at edge %0d, %0d cycles (limit %0d)", item.warp,
                     item.register, tag_edge[tag], edge_count, latency, latency_limit));
    check(model.response(5'(tag), q_opd_status, q_opd_lo, q_opd_hi, edge_count));
    tag_used[tag] = 0;

    // Watched reads
    if (item.instr >= WATCHED) begin
      answer_log.push_back('{id: item.instr, accepted: tag_edge[tag], status: q_opd_status});
      if (q_opd_status == STATUS_RETRY) begin
        read_retries[item.instr] = read_retries.exists(item.instr) ? read_retries[item.instr] + 1 : 1;
      end else begin
        read_ok[item.instr]     = edge_count;
        read_status[item.instr] = q_opd_status;
        read_lo[item.instr]     = q_opd_lo;
        read_hi[item.instr]     = q_opd_hi;
      end
    end

    // A read refused on a page under release is dropped with it
    if (q_opd_status == STATUS_RETRY && (replay_retry || item.gap > 0) && !blocked[item.warp][item.register[6:3]])
      schedule_replay(item);
    else if (tag_instr[tag] >= 0)
      instr_part_done(tag_instr[tag]);
    if (q_opd_status == STATUS_RETRY && !(replay_retry || item.gap > 0) && !blocked[item.warp][item.register[6:3]])
      refused_waiting[128 * item.warp + item.register] = refused_waiting.exists(128 * item.warp + item.register) ?
                                                         refused_waiting[128 * item.warp + item.register] + 1 : 1;
  endtask

  // Refused reads of released pages need no further send
  task automatic forget_refused(logic [4:0] warp, logic [15:0] pages);
    for (int v = 0; v < 16; v++)
      if (pages[v])
        for (int r = 0; r < 8; r++)
          refused_waiting.delete(128 * warp + 8 * v + r);
  endtask

  task automatic schedule_replay(req_item_t item);
    int gap;
    item.again = 1;
    gap = item.gap;
    if (gap == 0 && replay_spread > 0)
      gap = replay_gap(1, replay_spread);
    replays_sent++;
    if (gap == 0)
      req_queue.push_back(item);
    else
      replay_wait.push_back('{item: item, due: edge_count + gap});
  endtask

  task automatic send_replays();
    replay_t kept[$];
    foreach (replay_wait[i])
      if (replay_wait[i].due > edge_count)
        kept.push_back(replay_wait[i]);
      else if (!blocked[replay_wait[i].item.warp][replay_wait[i].item.register[6:3]])
        req_queue.push_back(replay_wait[i].item);
    replay_wait = kept;
  endtask

  // Replays of released pages are dropped
  task automatic drop_replays(logic [4:0] warp, logic [15:0] pages);
    replay_wait = replay_wait.find(x) with (!(x.item.warp == warp && pages[x.item.register[6:3]]));
  endtask

  task automatic take_memory_response();
    mem_item_t item;
    logic [6:0] tag;
    bit zero_ok;
    int wait_edges;
    if (mem_wait.size() == 0) begin
      fail("memory response without a request");
      return;
    end
    item    = mem_wait.pop_front();
    tag     = mem_tag_wait.pop_front();
    zero_ok = mem_zero_ok.pop_front();
    wait_edges = edge_count - mem_edge_wait.pop_front();
    if (wait_edges > mem_wait_max)
      mem_wait_max = wait_edges;
    if (mem_wait_limit > 0 && wait_edges > mem_wait_limit + (item.write && item.mask != 16'hffff ? 17 : 0))
      fail($sformatf("memory %s page %0d beat %0d mask %h answered %0d edges after acceptance (limit %0d)",
                     item.write ? "write" : "read", item.page, item.beat, item.mask, wait_edges, mem_wait_limit));
    if (mem_rsp_tag !== tag)
      fail($sformatf("memory response tag %0d, expected %0d (request order)", mem_rsp_tag, tag));
    if (item.write && mem_rsp_rdata !== '0)
      fail($sformatf("memory write response page %0d beat %0d with non-zero data", item.page, item.beat));
    case (item.kind)
      MEM_TILE:
        if (!item.write && item.expect_known && mem_rsp_rdata !== item.expect_data && !(zero_ok && mem_rsp_rdata === '0))
          fail($sformatf("memory read page %0d beat %0d got %h expected %h%s", item.page, item.beat, mem_rsp_rdata,
                         item.expect_data, zero_ok ? " or zero (clear running)" : ""));
      MEM_CHECK:
        if (mem_rsp_rdata !== item.expect_data)
          fail($sformatf("memory read page %0d beat %0d got %h expected %h", item.page, item.beat, mem_rsp_rdata,
                         item.expect_data));
      MEM_SPILL: begin
        if (!model.spill_beat_ok(item.warp, item.vpage, item.beat, mem_rsp_rdata))
          fail($sformatf("spill copy of warp %0d vpage %0d page %0d beat %0d got %h expected %h", item.warp,
                         item.vpage, item.page, item.beat, mem_rsp_rdata, item.expect_data));
        l1_copy[item.warp][item.vpage][item.beat] = mem_rsp_rdata;
        copy_count[item.warp][item.vpage]++;
        if (copy_count[item.warp][item.vpage] == 16) begin
          copy_busy[item.warp][item.vpage] = 0;
          l1_valid[item.warp][item.vpage]  = !copy_dropped[item.warp][item.vpage];
          free_pages.push_back(item.page);
        end
      end
      MEM_FILL: begin
        fill_count[item.warp][item.vpage]++;
        if (fill_count[item.warp][item.vpage] == 16)
          cmd_queue.push_back('{op: CMD_FILLED, warp: item.warp, vpage: item.vpage, page: item.page});
      end
      default: ;
    endcase
  endtask

  task automatic take_event();
    logic [2:0] op;
    logic [4:0] warp;
    logic [3:0] vpage;
    logic [4:0] page;
    op    = pg_evt_op;
    warp  = pg_evt_warp;
    vpage = pg_evt_vpage;
    page  = pg_evt_page;
    evt_count[op]++;
    if (op == EVT_FILL)
      fill_log.push_back('{warp: warp, vpage: vpage, stamp: edge_count});
    if (op == EVT_FREE)
      free_log.push_back('{warp: warp, vpage: vpage, stamp: edge_count});
    if (op == EVT_DROP)
      drop_log.push_back('{warp: warp, vpage: vpage, stamp: edge_count});
    if (op == EVT_SPILL_ACK)
      ack_log.push_back('{warp: warp, vpage: vpage, stamp: edge_count});
    if (op == EVT_SPILL_REFUSE)
      refuse_log.push_back('{warp: warp, vpage: vpage, stamp: edge_count});
    if (!agent_on)
      return;
    case (op)
      EVT_FAULT:
        fault_wait.push_back('{warp: warp, vpage: vpage, since: edge_count});
      EVT_FILL:
        fill_wait.push_back('{warp: warp, vpage: vpage, since: edge_count});
      EVT_SPILL_ACK: begin
        spills_open--;
        copy_busy[warp][vpage]    = 1;
        copy_dropped[warp][vpage] = 0;
        copy_count[warp][vpage]   = 0;
        l1_valid[warp][vpage]     = 0;
        for (int b = 0; b < 16; b++)
          mem_queue.push_back('{write: 0, page: page, beat: 4'(b), mask: '0, wdata: '0, kind: MEM_SPILL, warp: warp,
                                vpage: vpage, expect_data: model.spill_beat(warp, vpage, b), expect_known: 1});
      end
      EVT_SPILL_REFUSE:
        spills_open--;
      EVT_FREE:
        free_pages.push_back(page);
      EVT_DROP: begin
        copy_dropped[warp][vpage] = 1;
        l1_valid[warp][vpage]     = 0;
      end
      EVT_CLEARED: begin
        tile_busy[page] = 0;
        if (edge_count - clear_accept_edge[page] > clear_wait_max)
          clear_wait_max = edge_count - clear_accept_edge[page];
        if (clear_wait_limit > 0 && edge_count - clear_accept_edge[page] > clear_wait_limit)
          fail($sformatf("EVT_CLEARED page %0d taken %0d edges after CMD_CLEAR (limit %0d)", page,
                         edge_count - clear_accept_edge[page], clear_wait_limit));
      end
      default: ;
    endcase
  endtask

  function automatic int first_page(logic [15:0] pages);
    for (int v = 0; v < 16; v++)
      if (pages[v])
        return v;
    return 0;
  endfunction

  // Release acts when its events are in and ready has risen again
  task automatic retire_releases();
    while (rel_open.size() > 0) begin
      rel_item_t item;
      item = rel_open[0];
      if (!model.release_done(item.warp, item.pages) || !rel_ready_seen || edge_count - rel_accept_edge[0] < 3)
        break;
      for (int v = 0; v < 16; v++)
        if (item.pages[v])
          blocked[item.warp][v] = 0;
      model.release_retired(item.warp, item.pages, rel_ready_edge);
      void'(rel_open.pop_front());
      void'(rel_accept_edge.pop_front());
    end
  endtask

  // ==========================================================================
  // Workload bookkeeping
  // ==========================================================================
  task automatic instr_part_done(int instr);
    if (!instr_parts.exists(instr))
      return;
    instr_parts[instr] = instr_parts[instr] - 1;
    if (instr_parts[instr] == 0) begin
      instr_parts.delete(instr);
      instr_done++;
      if (window_start > 0 && edge_count > window_start)
        window_done++;
    end
  endtask

  // ==========================================================================
  // Page-control agent (the top's allocator and spill/fill engine)
  // ==========================================================================
  task automatic agent_cycle();
    if (!agent_on)
      return;

    // Faults
    if (fault_wait.size() > 0 && free_pages.size() > 0 && edge_count - fault_wait[0].since >= grant_delay) begin
      want_t want;
      logic [4:0] page;
      want = fault_wait.pop_front();
      page = free_pages.pop_back();
      cmd_queue.push_back('{op: CMD_GRANT, warp: want.warp, vpage: want.vpage, page: page});
    end

    // Fills
    foreach (fill_wait[i]) begin
      want_t want;
      want = fill_wait[i];
      if (free_pages.size() == 0 || copy_busy[want.warp][want.vpage] || edge_count - want.since < fill_hold)
        continue;
      if (!l1_valid[want.warp][want.vpage]) begin
        fail($sformatf("EVT_FILL for warp %0d vpage %0d, which has no copy", want.warp, want.vpage));
        return;
      end
      fill_page[want.warp][want.vpage]  = free_pages.pop_back();
      fill_count[want.warp][want.vpage] = 0;
      for (int b = 0; b < 16; b++)
        mem_queue.push_back('{write: 1, page: fill_page[want.warp][want.vpage], beat: 4'(b), mask: 16'hffff,
                              wdata: l1_copy[want.warp][want.vpage][b], kind: MEM_FILL, warp: want.warp,
                              vpage: want.vpage, expect_data: '0, expect_known: 0});
      l1_valid[want.warp][want.vpage] = 0;
      fill_wait.delete(i);
      break;
    end

    // Victims when pages run out
    if (auto_spill && free_pages.size() == 0 && (fault_wait.size() > 0 || fill_wait.size() > 0) &&
        spills_open == 0 && edge_count - last_spill_edge > 8)
      propose_victim();
  endtask

  task automatic propose_victim();
    for (int k = 0; k < 32 * 16; k++) begin
      int w;
      int v;
      victim_cursor = (victim_cursor + 1) % (32 * 16);
      w = victim_cursor / 16;
      v = victim_cursor % 16;
      if (w >= SLOTS)
        continue;
      if (skip_recorded && model.recorded(5'(w), 4'(v)) == 2)
        continue;
      if (model.state_of(5'(w), 4'(v)) == M_RESIDENT && !spill_queued(5'(w), 4'(v))
          && !model.release_pending(5'(w), 4'(v))) begin
        send_spill(5'(w), 4'(v), model.page_of(5'(w), 4'(v)));
        return;
      end
    end
  endtask

  function automatic bit spill_queued(logic [4:0] warp, logic [3:0] vpage);
    foreach (cmd_queue[i])
      if (cmd_queue[i].op == CMD_SPILL && cmd_queue[i].warp == warp && cmd_queue[i].vpage == vpage)
        return 1;
    return model.spill_waiting(warp, vpage);
  endfunction

  task automatic send_spill(logic [4:0] warp, logic [3:0] vpage, logic [4:0] page);
    cmd_queue.push_back('{op: CMD_SPILL, warp: warp, vpage: vpage, page: page});
    spills_open++;
    last_spill_edge = edge_count;
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  function automatic int free_tag();
    for (int k = 0; k < 32; k++) begin
      int t;
      t = (int'(rnd()) & 31);
      if (!tag_used[t])
        return t;
    end
    for (int t = 0; t < 32; t++)
      if (!tag_used[t])
        return t;
    return -1;
  endfunction

  task automatic drive();
    int tag;

    // Operand request
    if (!(q_req_valid && !q_req_ready)) begin
      if (req_queue.size() > 0) begin
        tag = free_tag();
        if (tag >= 0) begin
          req_shown   = req_queue[0];
          req_paired  = !req_shown.again && !req_shown.fresh &&
                        refused_waiting.exists(128 * req_shown.warp + req_shown.register) &&
                        refused_waiting[128 * req_shown.warp + req_shown.register] > 0;
          req_shown.again = req_shown.again || req_paired;
          q_req_valid <= 1'b1;
          q_req_warp  <= req_queue[0].warp;
          q_req_reg   <= req_queue[0].register;
          q_req_tag   <= 5'(tag);
          q_req_again <= req_shown.again;
        end else begin
          q_req_valid <= 1'b0;
        end
      end else begin
        q_req_valid <= 1'b0;
      end
    end

    // Result
    if (!(q_res_valid && !q_res_ready)) begin
      if (res_queue.size() > 0) begin
        res_shown   = res_queue[0];
        q_res_valid <= 1'b1;
        q_res_warp  <= res_queue[0].warp;
        q_res_reg   <= res_queue[0].register;
        q_res_half  <= res_queue[0].half;
        q_res_mask  <= res_queue[0].mask;
        q_res_data  <= res_queue[0].data;
      end else begin
        q_res_valid <= 1'b0;
      end
    end

    // Release, once every earlier access to its pages is accepted
    if (!(q_rel_valid && !q_rel_ready)) begin
      if (rel_queue.size() > 0 && !accesses_queued(rel_queue[0])) begin
        rel_shown   = rel_queue[0];
        q_rel_valid <= 1'b1;
        q_rel_warp  <= rel_queue[0].warp;
        q_rel_pages <= rel_queue[0].pages;
      end else begin
        q_rel_valid <= 1'b0;
      end
    end

    // Memory port
    if (!(mem_req_valid && !mem_req_ready)) begin
      if (mem_queue.size() > 0) begin
        mem_shown     = mem_queue[0];
        mem_req_valid <= 1'b1;
        mem_req_write <= mem_queue[0].write;
        mem_req_page  <= mem_queue[0].page;
        mem_req_beat  <= mem_queue[0].beat;
        mem_req_mask  <= mem_queue[0].mask;
        mem_req_wdata <= mem_queue[0].wdata;
        mem_req_tag   <= mem_tag_next;
      end else begin
        mem_req_valid <= 1'b0;
      end
    end

    // Page-control command
    if (!(pg_cmd_valid && !pg_cmd_ready)) begin
      if (cmd_queue.size() > 0) begin
        cmd_shown    = cmd_queue[0];
        pg_cmd_valid <= 1'b1;
        pg_cmd_op    <= cmd_queue[0].op;
        pg_cmd_warp  <= cmd_queue[0].warp;
        pg_cmd_vpage <= cmd_queue[0].vpage;
        pg_cmd_page  <= cmd_queue[0].page;
      end else begin
        pg_cmd_valid <= 1'b0;
      end
    end

    pg_evt_ready <= chance(evt_ready_pct);
  endtask

  function automatic bit accesses_queued(rel_item_t item);
    foreach (req_queue[i])
      if (req_queue[i].warp == item.warp && item.pages[req_queue[i].register[6:3]])
        return 1;
    foreach (res_queue[i])
      if (res_queue[i].warp == item.warp && item.pages[res_queue[i].register[6:3]])
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Test helpers (run at the falling edge)
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_dut(int length);
    reset_check(length, 0);
    while (edge_count <= reset_end + 4)
      @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 4000);
    int start;
    start = edge_count;
    while (req_queue.size() > 0 || res_queue.size() > 0 || rel_queue.size() > 0 || mem_queue.size() > 0 ||
           cmd_queue.size() > 0 || mem_wait.size() > 0 || model.outstanding_reads() > 0 || rel_open.size() > 0 ||
           fault_wait.size() > 0 || fill_wait.size() > 0 || spills_open > 0 || replay_wait.size() > 0 ||
           q_req_valid || q_res_valid || q_rel_valid || mem_req_valid || pg_cmd_valid) begin
      @(negedge clk);
      if (edge_count - start > limit) begin
        fail($sformatf("bench did not drain in %0d cycles (req %0d res %0d rel %0d mem %0d cmd %0d wait %0d replay %0d)",
                       limit, req_queue.size(), res_queue.size(), rel_queue.size(), mem_queue.size(),
                       cmd_queue.size(), mem_wait.size(), replay_wait.size()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic write_register(logic [4:0] warp, logic [6:0] register, logic [511:0] lo, logic [511:0] hi,
                                logic [15:0] mask_lo = 16'hffff, logic [15:0] mask_hi = 16'hffff);
    res_queue.push_back('{warp: warp, register: register, half: 0, mask: mask_lo, data: lo, instr: -1});
    res_queue.push_back('{warp: warp, register: register, half: 1, mask: mask_hi, data: hi, instr: -1});
  endtask

  task automatic read_register(logic [4:0] warp, logic [6:0] register);
    req_queue.push_back('{warp: warp, register: register, instr: -1, gap: 0, again: 0, fresh: 0});
  endtask

  // Write every register of a page and read it back until resident
  task automatic fill_page_data(logic [4:0] warp, logic [3:0] vpage);
    for (int r = 0; r < 8; r++)
      write_register(warp, {vpage, 3'(r)}, rnd_half(), rnd_half());
    wait_idle();
    settle_page(warp, vpage);
  endtask

  // A refused read is sent again until answered OK, so that no record of it stays
  task automatic settle_page(logic [4:0] warp, logic [3:0] vpage);
    int tries;
    bit resend;
    tries  = 0;
    resend = replay_retry;
    replay_retry = 1;
    while (model.state_of(warp, vpage) != M_RESIDENT && tries < 200) begin
      read_register(warp, {vpage, 3'd0});
      wait_idle();
      tries++;
    end
    replay_retry = resend;
    if (model.state_of(warp, vpage) != M_RESIDENT)
      fail($sformatf("warp %0d vpage %0d never turned resident", warp, vpage));
  endtask

  task automatic read_page(logic [4:0] warp, logic [3:0] vpage);
    for (int r = 0; r < 8; r++)
      read_register(warp, {vpage, 3'(r)});
  endtask

  task automatic expect_events(int op, int count, string what);
    if (evt_count[op] != count)
      fail($sformatf("%s: %0d events of code %0d, expected %0d", what, evt_count[op], op, count));
  endtask

  // ==========================================================================
  // Random traffic generator
  // ==========================================================================
  int gen_warps;
  int gen_vpages;
  int gen_req_pct;
  int gen_res_pct;
  int gen_rel_pct;
  int gen_mem_pct;
  int gen_spill_pct;
  int gen_bad_pct;
  bit gen_on;

  task automatic pick_access(output logic [4:0] warp, output logic [6:0] register);
    int w;
    int v;
    for (int k = 0; k < 8; k++) begin
      w = rnd_range(0, gen_warps - 1);
      if (gen_bad_pct > 0 && chance(gen_bad_pct))
        w = chance(50) ? rnd_range(SLOTS, 31) : SLOTS - 1;
      v = chance(90) ? rnd_range(0, gen_vpages - 1) : 15;
      if (!blocked[w][v])
        break;
    end
    warp     = 5'(w);
    register = {4'(v), 3'(rnd())};
    if (blocked[w][v])
      warp = 5'(rnd_range(SLOTS, 31));
  endtask

  task automatic generate_cycle();
    logic [4:0] warp;
    logic [6:0] register;
    if (!gen_on)
      return;

    if (req_queue.size() < 4 && chance(gen_req_pct)) begin
      pick_access(warp, register);
      read_register(warp, register);
    end

    if (res_queue.size() < 4 && chance(gen_res_pct)) begin
      pick_access(warp, register);
      if (chance(85)) begin
        write_register(warp, register, rnd_half(), rnd_half(), rnd_mask(), rnd_mask());
      end else begin
        res_queue.push_back('{warp: warp, register: register, half: 1'(rnd()), mask: rnd_mask(), data: rnd_half(),
                              instr: -1});
      end
    end

    if (rel_queue.size() == 0 && chance(gen_rel_pct)) begin
      rel_item_t item;
      item.warp  = 5'(rnd_range(0, gen_warps - 1));
      if (gen_bad_pct > 0 && chance(5))
        item.warp = 5'(rnd_range(SLOTS, 31));
      item.pages = '0;
      for (int v = 0; v < gen_vpages; v++)
        if (chance(40))
          item.pages[v] = 1'b1;
      if (chance(10))
        item.pages[15] = 1'b1;
      for (int v = 0; v < 16; v++)
        if (item.pages[v] && (blocked[item.warp][v] || (item.warp < SLOTS && model.release_pending(item.warp, 4'(v)))))
          item.pages = '0;
      if (item.pages != '0) begin
        if (item.warp < SLOTS)
          for (int v = 0; v < 16; v++)
            if (item.pages[v])
              blocked[item.warp][v] = 1;
        drop_replays(item.warp, item.pages);
        rel_queue.push_back(item);
      end
    end

    if (mem_queue.size() < 2 && tile_pages.size() > 0 && chance(gen_mem_pct)) begin
      logic [4:0] page;
      page = tile_pages[rnd() % tile_pages.size()];
      if (!tile_busy[page] && !tile_queued(page)) begin
        if (chance(3)) begin
          tile_busy[page] = 1;
          cmd_queue.push_back('{op: CMD_CLEAR, warp: '0, vpage: '0, page: page});
        end else begin
          mem_queue.push_back('{write: 1'(rnd()), page: page, beat: 4'(rnd()), mask: rnd_mask(), wdata: rnd_half(),
                                kind: MEM_TILE, warp: '0, vpage: '0, expect_data: '0, expect_known: 0});
        end
      end
    end

    if (spills_open < 2 && chance(gen_spill_pct)) begin
      int w;
      int v;
      w = rnd_range(0, gen_warps - 1);
      v = rnd_range(0, gen_vpages - 1);
      if (!spill_queued(5'(w), 4'(v))) begin
        if (chance(80))
          send_spill(5'(w), 4'(v), model.page_of(5'(w), 4'(v)));
        else
          send_spill(5'(w), 4'(v), 5'(rnd()));
      end
    end
  endtask

  function automatic bit tile_queued(logic [4:0] page);
    foreach (cmd_queue[i])
      if (cmd_queue[i].op == CMD_CLEAR && cmd_queue[i].page == page)
        return 1;
    return 0;
  endfunction

  always @(negedge clk)
    if (!failed && reset_start < 0 && model != null)
      generate_cycle();

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Random traffic against the model
  task automatic test_random(int length);
    int extra;
    gen_warps     = 4;
    gen_vpages    = 4;
    gen_req_pct   = 45;
    gen_res_pct   = 30;
    gen_rel_pct   = 2;
    gen_mem_pct   = 25;
    gen_spill_pct = 1;
    gen_bad_pct   = 3;
    evt_ready_pct = 70;
    grant_delay   = rnd_range(0, 6);
    auto_spill    = 1;
    set_pool(rnd_range(0, 20), 6);
    tile_pages.push_back(5'd30);
    tile_pages.push_back(5'd31);
    tile_busy[30] = 1;
    tile_busy[31] = 1;
    cmd_queue.push_back('{op: CMD_CLEAR, warp: '0, vpage: '0, page: 5'd30});
    cmd_queue.push_back('{op: CMD_CLEAR, warp: '0, vpage: '0, page: 5'd31});
    tile_reads  = 0;
    tile_writes = 0;
    replay_retry  = 1;
    replay_spread = 40;
    gen_on = 1;
    cycles(length);

    // Tile clears are rare draws, so the traffic goes on past its length,
    // for at most twice that again, until every event count has its floor.
    // The two simulators draw the same numbers but reach other edges.
    extra = 0;
    while (!random_floors_met() && extra < 2 * length) begin
      cycles(100);
      extra += 100;
    end
    gen_on = 0;
    drain_all();
    $display("random seed %0d: %0d faults, %0d spills acknowledged, %0d refused, %0d fills, %0d frees, %0d drops, %0d errors, %0d clears",
             seed, evt_count[EVT_FAULT], evt_count[EVT_SPILL_ACK], evt_count[EVT_SPILL_REFUSE], evt_count[EVT_FILL],
             evt_count[EVT_FREE], evt_count[EVT_DROP], evt_count[EVT_ERROR], evt_count[EVT_CLEARED]);
    $display("random seed %0d: %0d tile reads, %0d tile writes on the memory port, %0d reads sent again, %0d edges past the length",
             seed, tile_reads, tile_writes, replays_sent, extra);
    if (!random_floors_met())
      fail("random traffic reached too few faults, spills, fills, frees, clears or memory beats");
  endtask

  function automatic bit random_floors_met();
    return evt_count[EVT_FAULT] >= 10 && evt_count[EVT_SPILL_ACK] >= 5 && evt_count[EVT_FILL] >= 3 &&
           evt_count[EVT_FREE] >= 3 && evt_count[EVT_CLEARED] >= 4 && tile_reads >= 20 && tile_writes >= 20;
  endfunction

  // Drain the traffic and read back every register in use
  // Replays go on, and the read-back of every mapped page is sent at once,
  // because a page filled for a refused read is held until that read is
  // answered OK, and a read kept back behind another page can leave that
  // page's fill without a victim.
  task automatic drain_all();
    evt_ready_pct = 100;
    replay_retry  = 1;
    replay_spread = 40;
    wait_idle(8000);
    for (int w = 0; w < SLOTS; w++)
      for (int v = 0; v < 16; v++)
        if (model.state_of(5'(w), 4'(v)) != M_UNMAPPED)
          read_page(5'(w), 4'(v));
    wait_idle(8000);
    replay_retry  = 0;
    replay_spread = 0;
    if (model.errors_expected() != 0)
      fail($sformatf("%0d EVT_ERROR events missing", model.errors_expected()));
  endtask

  // Sustained two-source instructions with results
  task automatic test_workload();
    int instr;
    int window;
    int figure;
    logic [6:0] source_a;
    logic [6:0] source_b;
    logic [6:0] target;
    logic [4:0] warp;
    evt_ready_pct = 100;
    set_pool(0, 32);
    for (int w = 0; w < 4; w++)
      for (int v = 0; v < 2; v++)
        fill_page_data(5'(w), 4'(v));
    for (int w = 0; w < 4; w++)
      for (int v = 0; v < 2; v++)
        settle_page(5'(w), 4'(v));
    evt_count[EVT_FAULT] = 0;
    window       = 3000;
    instr        = 0;
    window_start = 0;
    for (int c = 0; c < 300 + window + 60; c++) begin
      if (c == 300) begin
        window_start = edge_count;
        window_done  = 0;
      end
      if (c % 3 == 0 && c < 300 + window && instr_parts.size() < 6) begin
        warp     = 5'(rnd_range(0, 3));
        source_a = 7'(rnd_range(0, 15));
        source_b = 7'(rnd_range(0, 15));
        while (source_b == source_a)
          source_b = 7'(rnd_range(0, 15));
        target = 7'(rnd_range(0, 15));
        while (target == source_a || target == source_b)
          target = 7'(rnd_range(0, 15));
        instr_parts[instr] = 4;
        req_queue.push_back('{warp: warp, register: source_a, instr: instr, gap: 0, again: 0, fresh: 0});
        req_queue.push_back('{warp: warp, register: source_b, instr: instr, gap: 0, again: 0, fresh: 0});
        res_queue.push_back('{warp: warp, register: target, half: 0, mask: 16'hffff, data: rnd_half(), instr: instr});
        res_queue.push_back('{warp: warp, register: target, half: 1, mask: 16'hffff, data: rnd_half(), instr: instr});
        instr++;
      end
      if (c == 300 + window)
        window_start = -window_start;
      @(negedge clk);
    end
    wait_idle();
    figure = window_done * 1000 / window;
    $display("workload: %0d instructions issued, %0d completed, %0d in a window of %0d cycles, %0d faults", instr,
             instr_done, window_done, window, evt_count[EVT_FAULT]);
    $display("FIGURE instr_per_kcycle %0d", figure);
    if (evt_count[EVT_FAULT] != 0)
      fail("workload pages were not all resident");
    if (figure < 330)
      fail($sformatf("throughput %0d instructions per 1000 cycles, goal 330", figure));
  endtask

  // Response latency without contention
  task automatic test_latency();
    evt_ready_pct = 100;
    set_pool(0, 32);
    fill_page_data(5'd0, 4'd0);
    fill_page_data(5'd1, 4'd3);
    latency_limit = 6;
    latency_min   = 1000;
    latency_max   = 0;
    for (int k = 0; k < 40; k++) begin
      read_register(5'd0, 7'(rnd_range(0, 7)));
      cycles(rnd_range(1, 12));
    end
    wait_idle();
    for (int k = 0; k < 64; k++)
      read_register(k[0] ? 5'd1 : 5'd0, k[0] ? 7'(24 + rnd_range(0, 7)) : 7'(rnd_range(0, 7)));
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      read_register(5'(rnd_range(2, 15)), 7'(rnd()));
      read_register(5'(rnd_range(SLOTS, 31)), 7'(rnd()));
    end
    wait_idle();
    background_load();
    $display("latency: responses seen %0d to %0d edges after acceptance", latency_min, latency_max);
    if (latency_max > 6)
      fail("a response took more than 6 cycles");
  endtask

  // Memory beats, clears and merges beside a read in every cycle
  task automatic background_load();
    int clears;
    free_pages = free_pages.find(x) with (x != 5'd20 && x != 5'd21);
    for (int b = 0; b < 16; b++)
      mem_queue.push_back('{write: 1, page: 5'd20, beat: 4'(b), mask: 16'hffff, wdata: rnd_half(), kind: MEM_TILE,
                            warp: '0, vpage: '0, expect_data: '0, expect_known: 0});
    wait_idle();
    mem_wait_limit   = 20;
    clear_wait_limit = 8 * 17 + 12;
    clears = evt_count[EVT_CLEARED];
    for (int c = 0; c < 900; c++) begin
      if (req_queue.size() < 3)
        read_register(5'd1, 7'(24 + rnd_range(0, 7)));
      if (res_queue.size() < 4)
        res_queue.push_back('{warp: 5'd0, register: 7'(rnd_range(0, 7)), half: 1'(rnd()), mask: 16'(rnd()) | 16'h0001,
                              data: rnd_half(), instr: -1});
      if (mem_queue.size() < 2)
        mem_queue.push_back('{write: 1'(rnd()), page: 5'd20, beat: 4'(rnd()), mask: rnd_mask(), wdata: rnd_half(),
                              kind: MEM_TILE, warp: '0, vpage: '0, expect_data: '0, expect_known: 0});
      if (!tile_busy[21] && !tile_queued(5'd21) && c < 800) begin
        tile_busy[21] = 1;
        cmd_queue.push_back('{op: CMD_CLEAR, warp: '0, vpage: '0, page: 5'd21});
      end
      @(negedge clk);
    end
    wait_idle();
    mem_wait_limit   = 0;
    clear_wait_limit = 0;
    $display("background load: %0d clears, memory answered within %0d edges, clears within %0d edges",
             evt_count[EVT_CLEARED] - clears, mem_wait_max, clear_wait_max);
    if (evt_count[EVT_CLEARED] - clears < 4)
      fail("background load finished too few clears");
    read_page(5'd0, 4'd0);
    wait_idle();
  endtask

  // Released page granted again reads zero, and a partial write merges zeros
  task automatic test_realloc();
    logic [511:0] data;
    evt_ready_pct = 100;
    set_pool(0, 32);

    // Power-up rows of a never used page
    write_register(5'd5, 7'd3, rnd_half(), rnd_half(), 16'h8001, 16'h0000);
    wait_idle();
    settle_page(5'd5, 4'd0);
    read_page(5'd5, 4'd0);
    wait_idle();

    // Warp 9 fills a page and releases it
    fill_page_data(5'd9, 4'd1);
    read_page(5'd9, 4'd1);
    wait_idle();
    rel_queue.push_back('{warp: 5'd9, pages: 16'h0002});
    blocked[9][1] = 1;
    wait_idle();
    expect_events(EVT_FREE, 1, "release of warp 9");

    // Warp 3 gets the same page
    write_register(5'd3, 7'd8, rnd_half(), rnd_half());
    wait_idle();
    settle_page(5'd3, 4'd1);
    if (model.page_of(5'd3, 4'd1) != model.page_of(5'd9, 4'd1))
      fail("bench: reallocation did not reuse the released page");
    read_page(5'd3, 4'd1);
    wait_idle();
    data = rnd_half();
    res_queue.push_back('{warp: 5'd3, register: 7'd10, half: 0, mask: 16'h00f0, data: data, instr: -1});
    res_queue.push_back('{warp: 5'd3, register: 7'd10, half: 1, mask: 16'h0f01, data: ~data, instr: -1});
    res_queue.push_back('{warp: 5'd3, register: 7'd13, half: 1, mask: 16'h8000, data: data, instr: -1});
    wait_idle();
    cycles(4);
    read_page(5'd3, 4'd1);
    read_page(5'd9, 4'd1);
    wait_idle();

    // Partial first write to a released page
    rel_queue.push_back('{warp: 5'd3, pages: 16'h0002});
    blocked[3][1] = 1;
    wait_idle();
    res_queue.push_back('{warp: 5'd7, register: 7'd121, half: 1, mask: 16'h0101, data: data, instr: -1});
    wait_idle();
    settle_page(5'd7, 4'd15);
    read_page(5'd7, 4'd15);
    wait_idle();
    expect_events(EVT_FAULT, 4, "faults");
    sweep_entries(0, SLOTS / 2 - 1);
  endtask

  // Spill proposed between the two halves of a result
  task automatic test_spill_split();
    int variants;
    logic [4:0] page;
    logic [6:0] target;
    evt_ready_pct = 100;
    set_pool(0, 32);
    variants = 0;
    for (int delay = -2; delay <= 6; delay++) begin
      for (int partial = 0; partial < 2; partial++) begin
        fill_page_data(5'd2, 4'd0);
        read_page(5'd2, 4'd0);
        wait_idle();
        page   = model.page_of(5'd2, 4'd0);
        target = 7'(rnd_range(0, 7));
        res_queue.push_back('{warp: 5'd2, register: target, half: 0, mask: partial ? 16'h0ff0 : 16'hffff,
                              data: rnd_half(), instr: -1});
        while (res_queue.size() > 0)
          @(negedge clk);
        if (delay < 0) begin
          send_spill(5'd2, 4'd0, page);
          cycles(-delay);
          res_queue.push_back('{warp: 5'd2, register: target, half: 1, mask: partial ? 16'hf00f : 16'hffff,
                                data: rnd_half(), instr: -1});
        end else begin
          res_queue.push_back('{warp: 5'd2, register: target, half: 1, mask: partial ? 16'hf00f : 16'hffff,
                                data: rnd_half(), instr: -1});
          cycles(delay);
          send_spill(5'd2, 4'd0, page);
        end
        wait_idle();
        read_page(5'd2, 4'd0);
        replay_retry = 1;
        wait_idle();
        replay_retry = 0;
        read_register(5'd2, target);
        wait_idle();
        variants++;
      end
    end
    $display("spill between halves: %0d variants, %0d acknowledged, %0d refused, %0d fills", variants,
             evt_count[EVT_SPILL_ACK], evt_count[EVT_SPILL_REFUSE], evt_count[EVT_FILL]);
    if (evt_count[EVT_SPILL_ACK] < variants / 2)
      fail("too few spills acknowledged between result halves");
  endtask

  // Release while a result write is in flight
  task automatic test_release_inflight();
    logic [4:0] page;
    evt_ready_pct = 100;
    set_pool(0, 32);
    for (int variant = 0; variant < 12; variant++) begin
      fill_page_data(5'd4, 4'd2);
      page = model.page_of(5'd4, 4'd2);
      if (variant % 3 == 2) begin
        res_queue.push_back('{warp: 5'd4, register: 7'(16 + variant % 8), half: 1'(variant), mask: rnd_mask(),
                              data: rnd_half(), instr: -1});
      end else begin
        write_register(5'd4, 7'(16 + variant % 8), rnd_half(), rnd_half(), variant % 3 ? rnd_mask() : 16'hffff,
                       rnd_mask());
      end
      blocked[4][2] = 1;
      while (res_queue.size() > 1)
        @(negedge clk);
      cycles(variant % 4);
      rel_queue.push_back('{warp: 5'd4, pages: 16'h0004});
      wait_idle();
      free_pages = free_pages.find(x) with (x != page);
      for (int b = 0; b < 16; b++)
        mem_queue.push_back('{write: 0, page: page, beat: 4'(b), mask: '0, wdata: '0, kind: MEM_CHECK, warp: 5'd4,
                              vpage: 4'd2, expect_data: released_data[b], expect_known: 1});
      wait_idle();
      cycles(20);
      for (int b = 0; b < 16; b++)
        mem_queue.push_back('{write: 0, page: page, beat: 4'(b), mask: '0, wdata: '0, kind: MEM_CHECK, warp: 5'd4,
                              vpage: 4'd2, expect_data: released_data[b], expect_known: 1});
      wait_idle();
      free_pages.push_back(page);
      read_page(5'd4, 4'd2);
      wait_idle();
    end
    expect_events(EVT_FREE, 12, "releases with writes in flight");
  endtask

  // Release held off while a page clears, fills or spills
  task automatic test_release_held();
    logic [4:0] page;
    int ready_edge;
    evt_ready_pct = 100;
    set_pool(0, 32);

    // Clearing: grant held back
    grant_delay = 60;
    write_register(5'd6, 7'd40, rnd_half(), rnd_half());
    while (evt_count[EVT_FAULT] == 0)
      @(negedge clk);
    blocked[6][5] = 1;
    rel_queue.push_back('{warp: 5'd6, pages: 16'h0020});
    cycles(40);
    if (evt_count[EVT_FREE] != 0)
      fail("release acted while its page was clearing");
    wait_idle();
    expect_events(EVT_FREE, 1, "release after clearing");
    grant_delay = 0;

    // Filling: fill held back
    for (int variant = 0; variant < 3; variant++) begin
      fill_page_data(5'd6, 4'd2);
      page = model.page_of(5'd6, 4'd2);
      send_spill(5'd6, 4'd2, page);
      wait_idle();
      if (model.state_of(5'd6, 4'd2) != M_SPILLED)
        fail("spill of a resident page was not acknowledged");
      fill_hold = 80;
      if (variant == 2)
        res_queue.push_back('{warp: 5'd6, register: 7'd17, half: 1, mask: 16'h00ff, data: rnd_half(), instr: -1});
      else
        read_register(5'd6, 7'd19);
      while (evt_count[EVT_FILL] == variant)
        @(negedge clk);
      blocked[6][2] = 1;
      rel_queue.push_back('{warp: 5'd6, pages: 16'h0004 | (variant == 1 ? 16'h0100 : 16'h0000)});
      cycles(60);
      if (evt_count[EVT_FREE] != 1 + variant)
        fail("release acted while its page was filling");
      wait_idle();
      fill_hold = 0;
      expect_events(EVT_FREE, 2 + variant, "release after filling");
    end

    // Spilling: release at each distance from the command
    for (int delay = 0; delay < 8; delay++) begin
      fill_page_data(5'd6, 4'd3);
      read_page(5'd6, 4'd3);
      wait_idle();
      page = model.page_of(5'd6, 4'd3);
      send_spill(5'd6, 4'd3, page);
      while (cmd_queue.size() > 0)
        @(negedge clk);
      cycles(delay);
      blocked[6][3] = 1;
      rel_queue.push_back('{warp: 5'd6, pages: 16'h0008});
      wait_idle();
      if (model.state_of(5'd6, 4'd3) != M_UNMAPPED)
        fail("release during a spill left the entry mapped");
    end
    $display("release held: %0d frees, %0d drops, %0d spills acknowledged, %0d refused", evt_count[EVT_FREE],
             evt_count[EVT_DROP], evt_count[EVT_SPILL_ACK], evt_count[EVT_SPILL_REFUSE]);

    release_during_fill(0);
    release_during_fill(1);
    read_fill_limit();
  endtask

  // Release of a filling page and of the only other page, which the top spills to finish the fill
  task automatic release_during_fill(bit fresh);
    logic [4:0] saved[$];
    int acks;
    int refusals;
    int drops;
    int frees;
    int fills;
    string which;
    which = "release during fill";
    if (fresh)
      which = "release during fill, vpage 1 freshly filled";
    fill_page_data(5'd8, 4'd0);
    fill_page_data(5'd8, 4'd1);
    send_spill(5'd8, 4'd0, model.page_of(5'd8, 4'd0));
    if (fresh)
      send_spill(5'd8, 4'd1, model.page_of(5'd8, 4'd1));
    wait_idle();
    if (fresh) begin
      read_register(5'd8, 7'd9);
      wait_idle();
      if (model.recorded(5'd8, 4'd1) != 2)
        fail("bench: vpage 1 of warp 8 was not filled for a read that stays recorded");
    end

    // Read starts the fill of vpage 0 with no page free
    saved = free_pages;
    free_pages.delete();
    fills = evt_count[EVT_FILL];
    read_register(5'd8, 7'd2);
    while (evt_count[EVT_FILL] == fills && edge_count < 120000)
      @(negedge clk);
    acks     = evt_count[EVT_SPILL_ACK];
    refusals = evt_count[EVT_SPILL_REFUSE];
    drops    = evt_count[EVT_DROP];
    frees    = evt_count[EVT_FREE];
    blocked[8][0] = 1;
    blocked[8][1] = 1;
    rel_queue.push_back('{warp: 5'd8, pages: 16'h0003});
    while (rel_queue.size() > 0)
      @(negedge clk);
    send_spill(5'd8, 4'd1, model.page_of(5'd8, 4'd1));
    wait_idle();
    foreach (saved[i])
      free_pages.push_back(saved[i]);

    if (evt_count[EVT_SPILL_ACK] != acks + 1 || evt_count[EVT_SPILL_REFUSE] != refusals)
      fail($sformatf("%s: spill of vpage 1 got %0d acknowledgements and %0d refusals, expected 1 and 0",
                     which, evt_count[EVT_SPILL_ACK] - acks,
                     evt_count[EVT_SPILL_REFUSE] - refusals));
    if (evt_count[EVT_DROP] != drops + 1 || evt_count[EVT_FREE] != frees + 1)
      fail($sformatf("%s: %0d EVT_DROP and %0d EVT_FREE, expected 1 and 1", which, evt_count[EVT_DROP] - drops,
                     evt_count[EVT_FREE] - frees));
  endtask

  // A read of a second spilled page waits while a read fill is outstanding, a result does not
  task automatic read_fill_limit();
    int fills;
    fill_page_data(5'd8, 4'd2);
    fill_page_data(5'd8, 4'd3);
    send_spill(5'd8, 4'd2, model.page_of(5'd8, 4'd2));
    send_spill(5'd8, 4'd3, model.page_of(5'd8, 4'd3));
    wait_idle();
    fill_hold = 200;
    fills     = evt_count[EVT_FILL];
    read_register(5'd8, 7'd16);
    while (evt_count[EVT_FILL] == fills && edge_count < 120000)
      @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      read_register(5'd8, 7'(24 + k));
      cycles(6);
    end
    cycles(20);
    if (evt_count[EVT_FILL] != fills + 1)
      fail($sformatf("reads of a second spilled page started %0d fills while a read fill was outstanding",
                     evt_count[EVT_FILL] - fills - 1));
    res_queue.push_back('{warp: 5'd8, register: 7'd29, half: 0, mask: 16'hffff, data: rnd_half(), instr: -1});
    cycles(60);
    if (evt_count[EVT_FILL] != fills + 2)
      fail("a result to a spilled page started no fill while a read fill was outstanding");
    fill_hold = 0;
    wait_idle();
    read_page(5'd8, 4'd2);
    read_page(5'd8, 4'd3);
    wait_idle();
  endtask

  // ==========================================================================
  // Fills owed to refused reads
  // ==========================================================================
  logic [511:0] owed_lo [16][8];
  logic [511:0] owed_hi [16][8];
  int next_watch;
  int release_offsets [$];

  task automatic test_owed_order();
    evt_ready_pct = 100;
    set_pool(0, 32);
    next_watch = WATCHED;
    owed_key_order();
    for (int round = 0; round < 3; round++)
      slow_replay(round);
    owed_release(0, 0);
    for (int delay = 0; delay < 10; delay++)
      owed_release(1, delay);

    // Releases from 5 edges before the CMD_FILLED to one after meet an owed
    // fill that is otherwise free to start before vpage 6 is handled
    for (int offset = -5; offset <= 1; offset++)
      if (release_offsets.find_first_index(x) with (x == offset).size() == 0)
        fail($sformatf("bench: no owed release accepted %0d edges after the CMD_FILLED", offset));
  endtask

  // Every register written with data kept for the checks
  task automatic owed_page(logic [4:0] warp, logic [3:0] vpage);
    for (int r = 0; r < 8; r++) begin
      owed_lo[vpage][r] = rnd_half();
      owed_hi[vpage][r] = rnd_half();
      write_register(warp, {vpage, 3'(r)}, owed_lo[vpage][r], owed_hi[vpage][r]);
    end
    wait_idle();
    settle_page(warp, vpage);
  endtask

  task automatic owed_spill(logic [4:0] warp, logic [3:0] vpage);
    send_spill(warp, vpage, model.page_of(warp, vpage));
    wait_idle();
    if (model.state_of(warp, vpage) != M_SPILLED)
      fail($sformatf("bench: warp %0d vpage %0d was not spilled", warp, vpage));
  endtask

  task automatic watch_read(logic [4:0] warp, logic [6:0] register, int gap, output int id, input bit fresh = 0);
    id = next_watch++;
    req_queue.push_back('{warp: warp, register: register, instr: id, gap: gap, again: 0, fresh: fresh});
  endtask

  task automatic check_watched(int id, logic [4:0] warp, logic [6:0] register, string what);
    if (!read_ok.exists(id))
      fail($sformatf("%s: read of warp %0d r%0d never answered OK", what, warp, register));
    else if (read_lo[id] !== owed_lo[register[6:3]][register[2:0]] ||
             read_hi[id] !== owed_hi[register[6:3]][register[2:0]])
      fail($sformatf("%s: read of warp %0d r%0d answered OK with data other than written", what, warp, register));
  endtask

  function automatic string marks(mark_t list[$]);
    string line;
    line = "";
    foreach (list[i])
      line = {line, $sformatf(" %0d/%0d@%0d", list[i].warp, list[i].vpage, list[i].stamp)};
    return line;
  endfunction

  function automatic int reads_of(logic [4:0] warp, logic [3:0] vpage);
    int count;
    count = 0;
    foreach (req_queue[i])
      if (req_queue[i].warp == warp && req_queue[i].register[6:3] == vpage)
        count++;
    foreach (replay_wait[i])
      if (replay_wait[i].item.warp == warp && replay_wait[i].item.register[6:3] == vpage)
        count++;
    for (int t = 0; t < 32; t++)
      if (tag_used[t] && tag_item[t].warp == warp && tag_item[t].register[6:3] == vpage)
        count++;
    return count;
  endfunction

  task automatic release_warp(logic [4:0] warp, logic [15:0] pages);
    for (int v = 0; v < 16; v++)
      if (pages[v])
        blocked[warp][v] = 1;
    rel_queue.push_back('{warp: warp, pages: pages});
    wait_idle();
  endtask

  // Five spilled pages read once each, out of key order, while the first fill is held
  task automatic owed_key_order();
    logic [4:0] warp;
    logic [3:0] order [5];
    logic [15:0] pages;
    int ids [5];
    int expected [$];
    bit order_matched;
    int retries;
    string sent;
    string line;
    warp  = 5'd7;
    order = '{4'd9, 4'd3, 4'd12, 4'd2, 4'd5};
    pages = '0;
    foreach (order[k]) begin
      owed_page(warp, order[k]);
      pages[order[k]] = 1'b1;
    end
    foreach (order[k])
      owed_spill(warp, order[k]);

    fill_log.delete();
    filled_log.delete();
    fill_hold     = 100;
    replay_retry  = 1;
    replay_spread = 40;
    foreach (order[k]) begin
      watch_read(warp, {order[k], 3'(k)}, 0, ids[k]);
      cycles(3);
    end
    wait_idle();
    fill_hold     = 0;
    replay_retry  = 0;
    replay_spread = 0;

    // First read's fill, then the pages owed meanwhile in two rounds, each
    // in key order. The rounds split the later reads where the phase
    // flipped, which the bench does not see, so every split is allowed.
    for (int split = 1; split <= 5 && !order_matched; split++) begin
      expected.delete();
      expected.push_back(16 * warp + order[0]);
      for (int vpage = 0; vpage < 16; vpage++)
        foreach (order[k])
          if (k > 0 && k < split && order[k] == 4'(vpage))
            expected.push_back(16 * warp + vpage);
      for (int vpage = 0; vpage < 16; vpage++)
        foreach (order[k])
          if (k >= split && order[k] == 4'(vpage))
            expected.push_back(16 * warp + vpage);
      order_matched = fill_log.size() == 5;
      foreach (fill_log[i])
        if (16 * fill_log[i].warp + fill_log[i].vpage != expected[i])
          order_matched = 0;
    end

    sent = "";
    foreach (order[k])
      sent = {sent, $sformatf(" %0d", order[k])};
    line = "";
    foreach (expected[i])
      line = {line, $sformatf(" %0d", expected[i] % 16)};
    retries = 0;
    foreach (ids[k])
      if (read_retries.exists(ids[k]))
        retries += read_retries[ids[k]];
    $display("owed order: warp %0d vpages read in order%s, fills %s for vpages%s", warp, sent,
             order_matched ? "as rounds" : "expected with no split", line);
    $display("owed order: EVT_FILL (warp/vpage@edge)%s", marks(fill_log));
    $display("owed order: CMD_FILLED (warp/vpage@edge)%s", marks(filled_log));
    $display("owed order: %0d RETRY answers to the 5 reads before OK", retries);

    if (fill_log.size() != 5 || filled_log.size() != 5)
      fail($sformatf("owed order: %0d EVT_FILL and %0d CMD_FILLED, expected 5 each", fill_log.size(),
                     filled_log.size()));
    if (!order_matched)
      fail("owed order: the fills match no split of the later reads into two rounds in key order");
    foreach (fill_log[i]) begin
      if (filled_log.size() > i && (filled_log[i].warp != fill_log[i].warp || filled_log[i].vpage != fill_log[i].vpage))
        fail($sformatf("owed order: CMD_FILLED %0d names vpage %0d, fill %0d was vpage %0d", i, filled_log[i].vpage,
                       i, fill_log[i].vpage));
      if (i > 0 && filled_log.size() >= i && fill_log[i].stamp <= filled_log[i - 1].stamp)
        fail($sformatf("owed order: EVT_FILL of vpage %0d at %0d before CMD_FILLED of vpage %0d at %0d", fill_log[i].vpage,
                       fill_log[i].stamp, filled_log[i - 1].vpage, filled_log[i - 1].stamp));
    end
    foreach (order[k])
      check_watched(ids[k], warp, {order[k], 3'(k)}, "owed order");
    release_warp(warp, pages);
  endtask

  // One read replayed every 30 cycles among three pages read continuously,
  // with two pages for the four entries, so every fill needs a spill
  task automatic slow_replay(int round);
    localparam int SLOW_GAP   = 30;
    localparam int FAST_GAP   = 1;
    localparam int FAST_READS = 3;
    logic [4:0] warp;
    logic [3:0] fast [3];
    logic [3:0] slow;
    logic [6:0] slow_register;
    int slow_id;
    int slow_start;
    int reader;
    int start;
    int first;
    int slow_fill;
    int outstanding;
    int earlier;
    int count [16];
    int beat;
    int copy;
    int fill_worst;
    int turn;
    int bound;
    int fill_max;
    int turn_max;
    int latency;
    string what;

    warp = 5'(9 + round);
    fast = '{4'd1, 4'd4, 4'd7};
    slow = round == 0 ? 4'd0 : (round == 1 ? 4'd5 : 4'd10);
    slow_register = {slow, 3'd6};
    what = $sformatf("slow replay round %0d", round);

    set_pool(0, 32);
    owed_page(warp, slow);
    foreach (fast[r])
      owed_page(warp, fast[r]);
    owed_spill(warp, slow);
    foreach (fast[r])
      owed_spill(warp, fast[r]);
    set_pool(0, 2);

    // Worst fill, EVT_FILL taken to CMD_FILLED accepted, with no page free.
    // A victim is proposed at most 9 edges after the last proposal, and 21
    // more while records hold the resident pages. A fast read refused at D-1
    // is answered at D+5, sent again from D+7 behind at most 8 other fast
    // reads, and its OK, which ends the record, is seen 6 edges after it is
    // accepted. The agent can propose the second page before the first copy
    // frees a page, so a fill waits for two spills and three page copies
    // (two out, one in). A spill command is taken in 1 edge and acknowledged
    // within 12. Each beat is accepted at most 2 + 16 edges after the one
    // before (bank cycle and arbiter bound), the first one edge after its
    // cause, and the last is answered 3 edges after its bank cycle.
    fill_hold  = 10;
    beat       = 2 + 16;
    copy       = 1 + 16 * beat + 3;
    fill_worst = fill_hold + 2 * (9 + 21 + 1 + 12) + 3 * copy + 1;

    // Slow read owed by R+3. The one outstanding fill and at most two fills
    // of each of the 3 other entries, one in the round under way and one in
    // its own, come before its own, each next fill shown within 4 edges of
    // the last CMD_FILLED. A replay refused at D-1 is answered at D+5, sent
    // again 31 edges later, waits at most 3 for the port and is answered 6
    // after.
    turn  = 4;
    bound = 3 + (1 + 2 * 3 + 1) * (fill_worst + turn) + 5 + 31 + 3 + 6;

    auto_spill    = 1;
    skip_recorded = 1;
    fill_log.delete();
    filled_log.delete();
    start   = edge_count;
    reader  = 0;
    slow_id = -1;

    // The slow read starts at another phase of the fills in each round
    slow_start = 304 + 16 * round;
    while (!failed) begin
      if (req_queue.size() < 2 && reads_of(warp, fast[reader]) < FAST_READS)
        req_queue.push_back('{warp: warp, register: {fast[reader], 3'(rnd())}, instr: -1, gap: FAST_GAP, again: 0,
                              fresh: 0});
      reader = (reader + 1) % 3;
      if (slow_id < 0 && edge_count - start >= slow_start)
        watch_read(warp, slow_register, SLOW_GAP, slow_id);
      if (slow_id >= 0 && read_ok.exists(slow_id))
        break;
      if (slow_id >= 0 && read_first.exists(slow_id) && edge_count - read_first[slow_id] > bound) begin
        fail($sformatf("%s: read of warp %0d r%0d accepted at %0d not answered OK within %0d edges; fills since:%s",
                       what, warp, slow_register, read_first[slow_id], bound, marks(fill_log)));
        break;
      end
      @(negedge clk);
    end
    wait_idle();
    if (failed)
      return;

    // Fills around the slow read
    first     = read_first[slow_id];
    slow_fill = -1;
    foreach (fill_log[i])
      if (slow_fill < 0 && fill_log[i].stamp > first && fill_log[i].warp == warp && fill_log[i].vpage == slow)
        slow_fill = i;
    outstanding = -1;
    foreach (fill_log[i])
      if (fill_log[i].stamp <= first && (filled_log.size() <= i || filled_log[i].stamp > first))
        outstanding = i;
    for (int v = 0; v < 16; v++)
      count[v] = 0;
    earlier = 0;
    foreach (fill_log[i])
      if (slow_fill >= 0 && i < slow_fill && (i == outstanding || fill_log[i].stamp > first)) begin
        count[fill_log[i].vpage]++;
        earlier++;
      end

    fill_max = 0;
    turn_max = 0;
    foreach (fill_log[i]) begin
      if (filled_log.size() > i && filled_log[i].stamp - fill_log[i].stamp > fill_max)
        fill_max = filled_log[i].stamp - fill_log[i].stamp;
      if (i > 0 && filled_log.size() >= i && fill_log[i].stamp - filled_log[i - 1].stamp > turn_max)
        turn_max = fill_log[i].stamp - filled_log[i - 1].stamp;
    end
    latency = read_ok[slow_id] - first;

    $display("%s: warp %0d, slow vpage %0d every %0d edges, fast vpages %0d %0d %0d, pool of 2 pages", what, warp, slow,
             SLOW_GAP, fast[0], fast[1], fast[2]);
    $display("%s: worst fill stated %0d edges, measured %0d over %0d fills; next fill within %0d edges of CMD_FILLED",
             what, fill_worst, fill_max, filled_log.size(), turn_max);
    $display("%s: slow read accepted at %0d, answered OK at %0d, %0d edges (bound %0d), %0d RETRY answers", what, first,
             read_ok[slow_id], latency, bound, read_retries.exists(slow_id) ? read_retries[slow_id] : 0);
    $display("%s: %0d fills of other pages before its own, EVT_FILL (warp/vpage@edge)%s", what, earlier, marks(fill_log));

    if (slow_fill < 0)
      fail($sformatf("%s: no EVT_FILL for the slow page after its read at %0d", what, first));
    for (int v = 0; v < 16; v++)
      if (count[v] > 2)
        fail($sformatf("%s: vpage %0d filled %0d times before the slow page owed since %0d", what, v, count[v], first));
    if (filled_log.size() != fill_log.size())
      fail($sformatf("%s: %0d EVT_FILL but %0d CMD_FILLED", what, fill_log.size(), filled_log.size()));
    foreach (fill_log[i]) begin
      if (filled_log.size() > i && (filled_log[i].warp != fill_log[i].warp || filled_log[i].vpage != fill_log[i].vpage))
        fail($sformatf("%s: CMD_FILLED %0d names vpage %0d, fill %0d was vpage %0d", what, i, filled_log[i].vpage, i,
                       fill_log[i].vpage));
      if (i > 0 && filled_log.size() >= i && fill_log[i].stamp <= filled_log[i - 1].stamp)
        fail($sformatf("%s: EVT_FILL at %0d before the CMD_FILLED of the fill before at %0d", what, fill_log[i].stamp,
                       filled_log[i - 1].stamp));
    end
    if (fill_max > fill_worst)
      fail($sformatf("%s: a fill took %0d edges, stated worst %0d", what, fill_max, fill_worst));
    if (latency > bound)
      fail($sformatf("%s: slow read answered after %0d edges, bound %0d", what, latency, bound));
    check_watched(slow_id, warp, slow_register, what);

    auto_spill    = 0;
    skip_recorded = 0;
    fill_hold     = 0;
    release_warp(warp, 16'(1 << slow) | 16'(1 << fast[0]) | 16'(1 << fast[1]) | 16'(1 << fast[2]));
  endtask

  // Release of a warp with two owed fills while a read fill of another warp
  // is held. The timed cases send the release a few edges after the twelfth
  // beat of the held fill is answered, so that it meets the CMD_FILLED, from
  // 8 edges before it to one edge after.
  task automatic owed_release(bit timed, int delay);
    logic [4:0] warp;
    logic [4:0] other;
    logic [3:0] other_vpage;
    logic [3:0] named [3];
    logic [15:0] pages;
    logic [3:0] spilled [2];
    logic [6:0] other_register;
    int other_id;
    int owed_ids [2];
    int after_ids [3];
    int fill_start;
    int fill_end;
    int fill_edges;
    int accept;
    int ready;
    int bound;
    string dropped;
    string freed;
    string what;

    warp           = 5'd8;
    other          = 5'd6;
    other_vpage    = 4'd3;
    other_register = {other_vpage, 3'd2};
    named          = '{4'd0, 4'd5, 4'd6};
    spilled        = '{4'd5, 4'd6};
    pages          = 16'h0061;
    what           = timed ? $sformatf("owed release, delay %0d", delay) : "owed release";

    set_pool(0, 32);
    fill_log.delete();
    filled_log.delete();
    free_log.delete();
    drop_log.delete();
    foreach (named[k])
      owed_page(warp, named[k]);
    owed_page(other, other_vpage);
    foreach (spilled[k])
      owed_spill(warp, spilled[k]);
    owed_spill(other, other_vpage);

    // Held read fill of the other warp, then one read of each spilled page
    fill_hold = 300;
    watch_read(other, other_register, 40, other_id);
    while (fill_log.size() == 0 && !failed)
      @(negedge clk);
    foreach (spilled[k])
      watch_read(warp, {spilled[k], 3'(k + 1)}, 0, owed_ids[k]);
    foreach (owed_ids[k])
      while (!read_retries.exists(owed_ids[k]) && !read_ok.exists(owed_ids[k]) && !failed)
        @(negedge clk);
    foreach (owed_ids[k])
      if (read_ok.exists(owed_ids[k]))
        fail($sformatf("%s: read of warp %0d vpage %0d answered OK while spilled", what, warp, spilled[k]));
    if (filled_log.size() != 0)
      fail($sformatf("%s: held fill of warp %0d vpage %0d ended before the release", what, other, other_vpage));

    // Release inside the held fill, or next to its end
    if (timed) begin
      while (!(fill_wait.size() == 0 && fill_count[other][other_vpage] >= 12) && !failed)
        @(negedge clk);
      cycles(delay);
    end
    release_warp(warp, pages);
    fill_hold = 0;
    accept    = rel_accept_last;
    ready     = rel_ready_edge;

    fill_start = fill_log[0].stamp;
    fill_end   = -1;
    foreach (filled_log[i])
      if (fill_end < 0 && filled_log[i].warp == other && filled_log[i].vpage == other_vpage)
        fill_end = filled_log[i].stamp;
    fill_edges = fill_end - fill_start;

    // Release accepted at A. The first named page is looked up at A+1 and
    // handled at A+2, and each further one takes the next event slot, 2
    // edges later, because pg_evt_ready stays high. Ready rises at the edge
    // after the last page and is sampled one edge later. The held fill's
    // CMD_FILLED is the only command in the window and its map write can go
    // ahead of one page by a cycle. No owed fill may come between.
    bound = 2 + 2 * (3 - 1) + 2 + 1;

    dropped = "";
    foreach (drop_log[i])
      dropped = {dropped, $sformatf(" %0d/%0d@%0d", drop_log[i].warp, drop_log[i].vpage, drop_log[i].stamp)};
    freed = "";
    foreach (free_log[i])
      freed = {freed, $sformatf(" %0d/%0d@%0d", free_log[i].warp, free_log[i].vpage, free_log[i].stamp)};
    $display("%s: warp %0d vpages 0 5 6 released at %0d, q_rel_ready back at %0d, %0d edges (bound %0d)", what, warp,
             accept, ready, ready - accept, bound);
    $display("%s: held fill of warp %0d vpage %0d from %0d to CMD_FILLED at %0d, %0d edges; release %0d edges after it",
             what, other, other_vpage, fill_start, fill_end, fill_edges, accept - fill_end);
    $display("%s: EVT_FILL%s, EVT_DROP%s, EVT_FREE%s", what, marks(fill_log), dropped, freed);

    foreach (fill_log[i])
      if (fill_log[i].warp == warp && (fill_log[i].vpage == 5 || fill_log[i].vpage == 6))
        fail($sformatf("%s: EVT_FILL for warp %0d vpage %0d at %0d, release of vpages 0 5 6 accepted at %0d", what,
                       warp, fill_log[i].vpage, fill_log[i].stamp, accept));
    if (drop_log.size() != 2 || drop_log[0].warp != warp || drop_log[0].vpage != 5 || drop_log[1].warp != warp ||
        drop_log[1].vpage != 6)
      fail($sformatf("%s: EVT_DROP%s, expected warp %0d vpages 5 and 6", what, dropped, warp));
    if (free_log.size() != 1 || free_log[0].warp != warp || free_log[0].vpage != 0)
      fail($sformatf("%s: EVT_FREE%s, expected warp %0d vpage 0", what, freed, warp));
    if (fill_end < 0)
      fail($sformatf("%s: no CMD_FILLED for the held fill", what));
    if (ready - accept > bound)
      fail($sformatf("%s: q_rel_ready back %0d edges after the release, bound %0d", what, ready - accept, bound));
    if (4 * bound > fill_edges)
      fail($sformatf("bench: %s: bound %0d is not well below the held fill of %0d edges", what, bound, fill_edges));
    check_watched(other_id, other, other_register, what);

    // Released pages read back as unmapped
    foreach (named[k])
      watch_read(warp, {named[k], 3'(k + 3)}, 0, after_ids[k]);
    wait_idle();
    foreach (named[k])
      if (model.state_of(warp, named[k]) != M_UNMAPPED)
        fail($sformatf("%s: warp %0d vpage %0d still mapped after the release", what, warp, named[k]));
    foreach (named[k])
      if (!read_ok.exists(after_ids[k]) || read_retries.exists(after_ids[k]) ||
          read_status[after_ids[k]] != STATUS_OK || read_lo[after_ids[k]] !== '0 || read_hi[after_ids[k]] !== '0)
        fail($sformatf("%s: read of released warp %0d vpage %0d not answered OK with zeros", what, warp, named[k]));

    if (timed)
      release_offsets.push_back(accept - fill_end);
    release_warp(other, 16'(1 << other_vpage));
  endtask

  // ==========================================================================
  // Owed fill of every map entry
  // ==========================================================================
  localparam int ENTRIES = SLOTS * 16;

  int owed_bound;
  int owed_turns[$];

  // Read fill of the other entry started and held
  task automatic owed_hold(logic [4:0] other, logic [3:0] other_vpage, string what);
    int start;
    if (model.state_of(other, other_vpage) == M_RESIDENT) begin
      if (model.recorded(other, other_vpage) != 0) begin
        read_register(other, {other_vpage, 3'd1});
        wait_idle();
      end
      owed_spill(other, other_vpage);
    end
    fill_log.delete();
    filled_log.delete();
    fill_hold = 1 << 30;
    read_register(other, {other_vpage, 3'd1});
    start = edge_count;
    while (fill_log.size() == 0 && !failed && edge_count - start < 400)
      @(negedge clk);
    if (fill_log.size() != 1 || fill_log[0].warp != other || fill_log[0].vpage != other_vpage)
      fail($sformatf("%s: read of spilled warp %0d vpage %0d started no fill of its own, EVT_FILL%s", what, other,
                     other_vpage, marks(fill_log)));
  endtask

  // One read, answered RETRY and not sent again
  task automatic owed_refused(logic [4:0] warp, logic [6:0] register, string what, output int id);
    int start;
    watch_read(warp, register, 0, id);
    start = edge_count;
    while (!read_retries.exists(id) && !read_ok.exists(id) && !failed && edge_count - start < 400)
      @(negedge clk);
    if (!read_retries.exists(id))
      fail($sformatf("%s: read of spilled warp %0d r%0d not answered RETRY", what, warp, register));
    if (fill_log.size() != 1)
      fail($sformatf("%s: EVT_FILL%s while the read fill of warp %0d vpage %0d is held", what, marks(fill_log),
                     fill_log[0].warp, fill_log[0].vpage));
  endtask

  // Next EVT_FILL after the CMD_FILLED of fill index-1 names the owed entry
  task automatic owed_next(int index, logic [4:0] warp, logic [3:0] vpage, string what);
    int start;
    int done;
    int turn;
    start = edge_count;
    while (filled_log.size() < index && !failed && edge_count - start < 4000)
      @(negedge clk);
    if (filled_log.size() < index) begin
      fail($sformatf("%s: no CMD_FILLED for warp %0d vpage %0d", what, fill_log[index - 1].warp,
                     fill_log[index - 1].vpage));
      return;
    end
    done = filled_log[index - 1].stamp;
    while (fill_log.size() <= index && !failed && edge_count - done <= owed_bound)
      @(negedge clk);
    if (fill_log.size() <= index) begin
      fail($sformatf("%s: no EVT_FILL within %0d edges of the CMD_FILLED at %0d, warp %0d vpage %0d owed", what,
                     owed_bound, done, warp, vpage));
      return;
    end
    turn = fill_log[index].stamp - done;
    owed_turns.push_back(turn);
    if (fill_log[index].warp != warp || fill_log[index].vpage != vpage)
      fail($sformatf("%s: EVT_FILL for warp %0d vpage %0d at %0d, only warp %0d vpage %0d is owed", what,
                     fill_log[index].warp, fill_log[index].vpage, fill_log[index].stamp, warp, vpage));
    if (turn < 0 || turn > owed_bound)
      fail($sformatf("%s: EVT_FILL %0d edges after the CMD_FILLED at %0d, bound %0d", what, turn, done, owed_bound));
  endtask

  // One entry owed while another entry's read fill is held
  task automatic owed_entry(logic [4:0] warp, logic [3:0] vpage, logic [4:0] other, logic [3:0] other_vpage);
    logic [6:0] register;
    int refused_id;
    int id;
    string what;
    register = {vpage, 3'((warp + vpage) % 8)};
    what     = $sformatf("owed sweep, warp %0d vpage %0d", warp, vpage);

    if (model.state_of(warp, vpage) != M_SPILLED)
      owed_spill(warp, vpage);
    owed_hold(other, other_vpage, what);
    owed_refused(warp, register, what, refused_id);

    fill_hold = 0;
    owed_next(1, warp, vpage, what);
    wait_idle();
    if (fill_log.size() != 2)
      fail($sformatf("%s: EVT_FILL%s, expected the held fill and the owed one", what, marks(fill_log)));

    watch_read(warp, register, 0, id);
    wait_idle();
    if (read_retries.exists(id))
      fail($sformatf("%s: read after the owed fill answered RETRY", what));
    check_watched(id, warp, register, what);
  endtask

  // Entry b below a in key order, owed while the round of a alone is under
  // way. The bench waits two passes after a is refused, by which time that
  // round has begun, so b must wait for the next one.
  task automatic owed_rounds(logic [4:0] warp, logic [3:0] first, logic [3:0] second, logic [4:0] other,
                             logic [3:0] other_vpage);
    logic [6:0] registers [2];
    int refused [2];
    int ids [2];
    string what;
    registers = '{{first, 3'd3}, {second, 3'd5}};
    what      = $sformatf("owed rounds, warp %0d vpages %0d then %0d", warp, first, second);

    owed_hold(other, other_vpage, what);
    owed_refused(warp, registers[0], what, refused[0]);
    cycles(2 * ENTRIES + 8);
    owed_refused(warp, registers[1], what, refused[1]);

    fill_hold = 0;
    owed_next(1, warp, first, what);
    owed_next(2, warp, second, what);
    wait_idle();
    $display("%s: EVT_FILL%s, CMD_FILLED%s", what, marks(fill_log), marks(filled_log));
    if (fill_log.size() != 3)
      fail($sformatf("%s: EVT_FILL%s, expected the held fill and the two owed ones", what, marks(fill_log)));

    foreach (ids[k])
      watch_read(warp, registers[k], 0, ids[k]);
    wait_idle();
    foreach (ids[k])
      check_watched(ids[k], warp, registers[k], what);
  endtask

  // An entry owed while a round of a higher key is under way waits for the
  // next round, behind a lower key owed before it. The round's phase flips
  // every pass while nothing is owed, so each case runs after two idle times
  // that differ by one pass, once with each phase.
  task automatic owed_middle(logic [4:0] warp, logic [3:0] low, logic [3:0] middle, logic [3:0] high,
                             logic [4:0] other, logic [3:0] other_vpage, int idle);
    logic [3:0] vpages [3];
    logic [6:0] registers [3];
    int refused [3];
    int ids [3];
    string what;
    vpages    = '{high, low, middle};
    what      = $sformatf("owed middle, warp %0d vpages %0d %0d %0d, idle %0d", warp, high, low, middle, idle);
    foreach (vpages[k]) begin
      registers[k] = {vpages[k], 3'(k + 1)};
      if (model.state_of(warp, vpages[k]) != M_SPILLED)
        owed_spill(warp, vpages[k]);
    end
    cycles(idle);

    owed_hold(other, other_vpage, what);
    owed_refused(warp, registers[0], what, refused[0]);
    cycles(2 * ENTRIES + 8);
    owed_refused(warp, registers[1], what, refused[1]);
    owed_refused(warp, registers[2], what, refused[2]);

    fill_hold = 0;
    foreach (vpages[k])
      owed_next(k + 1, warp, vpages[k], what);
    wait_idle();
    if (fill_log.size() != 4)
      fail($sformatf("%s: EVT_FILL%s, expected the held fill and the three owed ones", what, marks(fill_log)));

    foreach (ids[k])
      watch_read(warp, registers[k], 0, ids[k]);
    wait_idle();
    foreach (ids[k])
      check_watched(ids[k], warp, registers[k], what);
  endtask

  task automatic test_owed_sweep();
    logic [4:0] other;
    int first;
    int worst;
    watchdog_edges = 1000000;
    evt_ready_pct  = 100;
    next_watch    = WATCHED;

    // Slot free at the edge after CMD_FILLED, then two passes, the
    // candidate register, the event register and the transfer
    owed_bound = 2 * ENTRIES + 8;
    $display("owed sweep: %0d entries, EVT_FILL bound %0d edges after CMD_FILLED", ENTRIES, owed_bound);

    for (int w = 0; w < SLOTS; w++) begin
      other = 5'((w + 1) % SLOTS);
      set_pool(0, 32);
      for (int v = 0; v < 16; v++)
        owed_page(5'(w), 4'(v));
      fill_page_data(other, 4'd0);
      for (int v = 0; v < 16; v++)
        owed_spill(5'(w), 4'(v));

      if (w == SLOTS / 2)
        owed_rounds(5'(w), 4'd11, 4'd4, other, 4'd0);
      first = owed_turns.size();
      for (int v = 0; v < 16; v++)
        owed_entry(5'(w), 4'(v), other, 4'd0);
      worst = 0;
      for (int i = first; i < owed_turns.size(); i++)
        if (owed_turns[i] > worst)
          worst = owed_turns[i];
      $display("owed sweep: warp %0d, 16 entries, EVT_FILL %0d edges after CMD_FILLED at most", w, worst);

      for (int v = 1; v < 15; v++)
        for (int idle = 0; idle <= ENTRIES; idle += ENTRIES)
          owed_middle(5'(w), 4'd0, 4'(v), 4'd15, other, 4'd0, idle);

      release_warp(5'(w), 16'hffff);
      release_warp(other, 16'h0001);
    end

    worst = 0;
    foreach (owed_turns[i])
      if (owed_turns[i] > worst)
        worst = owed_turns[i];
    $display("owed sweep: %0d owed fills, EVT_FILL %0d edges after CMD_FILLED at most (bound %0d)", owed_turns.size(),
             worst, owed_bound);
  endtask

  // ==========================================================================
  // Records of refused reads
  // ==========================================================================
  logic [511:0] kept_lo [int];
  logic [511:0] kept_hi [int];

  function automatic int marks_of(mark_t list[$], logic [4:0] warp, logic [3:0] vpage, int from, int to);
    int count;
    count = 0;
    foreach (list[i])
      if (list[i].warp == warp && list[i].vpage == vpage && list[i].stamp >= from && list[i].stamp <= to)
        count++;
    return count;
  endfunction

  function automatic int marks_of_all(mark_t list[$], int limit);
    int count;
    count = 0;
    foreach (list[i])
      if (list[i].stamp < limit)
        count++;
    return count;
  endfunction

  // First answer to a watched read accepted at or after an edge
  function automatic int answer_from(int id, int from);
    foreach (answer_log[i])
      if (answer_log[i].id == id && answer_log[i].accepted >= from)
        return i;
    return -1;
  endfunction

  function automatic int answers_of(int id);
    int count;
    count = 0;
    foreach (answer_log[i])
      if (answer_log[i].id == id)
        count++;
    return count;
  endfunction

  // A read sent at or after the first CMD_FILLED of its page that follows
  // its first send must be answered OK
  function automatic string filled_miss(int id, logic [4:0] warp, logic [3:0] vpage, output int filled);
    int index;
    filled = -1;
    if (!read_first.exists(id))
      return "";
    foreach (filled_log[i])
      if (filled < 0 && filled_log[i].warp == warp && filled_log[i].vpage == vpage &&
          filled_log[i].stamp >= read_first[id])
        filled = filled_log[i].stamp;
    if (filled < 0)
      return "";
    index = answer_from(id, filled);
    if (index < 0 || answer_log[index].status == STATUS_OK)
      return "";
    return $sformatf("read of warp %0d vpage %0d accepted at %0d, after the CMD_FILLED of its page at %0d, answered RETRY",
                     warp, vpage, answer_log[index].accepted, filled);
  endfunction

  // A read of register a sent again only after a long interval, while a read
  // of register b of the same page follows each refusal of a and is sent
  // again one edge after each RETRY. Both are counted in the one record of
  // the page, so the OKs of b leave it standing as long as a waits. Three
  // other pages of the warp are read without pause, two
  // registers each, with two free pages, so every fill needs a victim and the
  // agent proposes victims in turn.
  task automatic test_replay_other();
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    replay_other_round(5'd4, 4'd2, 7'd21, 7'd17, 2000);
    replay_other_round(5'd6, 4'd11, 7'd88, 7'd94, 4000);
  endtask

  task automatic replay_other_round(logic [4:0] warp, logic [3:0] vpage, logic [6:0] register_a,
                                    logic [6:0] register_b, int gap);
    logic [3:0] others [3];
    int id_a;
    int ids_b [$];
    int refusals;
    int reader;
    int start;
    int limit;
    int filled;
    int index;
    int sends_b;
    string miss;
    string what;

    others = '{4'd6, 4'd9, 4'd13};
    what   = $sformatf("replay other, warp %0d vpage %0d every %0d edges", warp, vpage, gap);

    set_pool(0, 32);
    owed_page(warp, vpage);
    foreach (others[k])
      owed_page(warp, others[k]);
    owed_spill(warp, vpage);
    foreach (others[k])
      owed_spill(warp, others[k]);
    set_pool(0, 2);

    // Watchdog of the round, eight intervals of a
    limit = 8 * (gap + 6 + 3);

    auto_spill = 1;
    fill_log.delete();
    filled_log.delete();
    ack_log.delete();
    refuse_log.delete();
    answer_log.delete();
    watch_read(warp, register_a, gap, id_a);
    refusals = 0;
    reader   = 0;
    start    = edge_count;
    while (!failed && !read_ok.exists(id_a)) begin
      if (req_queue.size() < 2 && reads_of(warp, others[reader]) < 2)
        req_queue.push_back('{warp: warp, register: {others[reader], 3'(3 * rnd_range(0, 1))}, instr: -1, gap: 1,
                              again: 0, fresh: 0});
      reader = (reader + 1) % 3;

      // b follows every refusal of a
      if (read_retries.exists(id_a) && read_retries[id_a] > refusals) begin
        int id;
        refusals = read_retries[id_a];
        watch_read(warp, register_b, 1, id);
        ids_b.push_back(id);
      end

      miss = filled_miss(id_a, warp, vpage, filled);
      if (miss != "") begin
        fail($sformatf("%s: %s; EVT_SPILL_ACK of the page after it:%s", what, miss,
                       marks(ack_log.find(x) with (x.warp == warp && x.vpage == vpage && x.stamp > filled))));
        break;
      end
      if (edge_count - start > limit) begin
        fail($sformatf("%s: read of r%0d not answered OK within %0d edges", what, register_a, limit));
        break;
      end
      @(negedge clk);
    end
    wait_idle(8000);
    auto_spill = 0;
    if (failed)
      return;

    miss    = filled_miss(id_a, warp, vpage, filled);
    index   = answer_from(id_a, filled);
    sends_b = 0;
    foreach (ids_b[k])
      sends_b += answers_of(ids_b[k]);
    $display("%s: r%0d sent %0d times from %0d, answered OK when sent at %0d; first CMD_FILLED of the page after its first send at %0d",
             what, register_a, answers_of(id_a), read_first[id_a], index >= 0 ? answer_log[index].accepted : -1, filled);
    $display("%s: r%0d sent %0d times, %0d fills, page spilled %0d and refused %0d times from its first CMD_FILLED to the OK",
             what, register_b, sends_b, fill_log.size(), marks_of(ack_log, warp, vpage, filled, read_ok[id_a]),
             marks_of(refuse_log, warp, vpage, filled, read_ok[id_a]));
    $display("%s: EVT_FILL%s", what, marks(fill_log));
    if (filled < 0)
      fail($sformatf("%s: the page was never filled after the first send of r%0d", what, register_a));
    if (miss != "")
      fail($sformatf("%s: %s", what, miss));
    if (index < 0 || answer_log[index].status != STATUS_OK)
      fail($sformatf("%s: r%0d not answered OK at its first send after the CMD_FILLED at %0d", what, register_a, filled));
    if (marks_of(refuse_log, warp, vpage, filled, read_ok[id_a]) == 0)
      fail($sformatf("bench: %s: the page was never proposed as a victim while held", what));
    check_watched(id_a, warp, register_a, what);
    release_warp(warp, 16'(1 << vpage) | 16'(1 << others[0]) | 16'(1 << others[1]) | 16'(1 << others[2]));
  endtask

  // Two reads of register a wait at once. The first is sent again only a
  // long interval after each RETRY. A new read of a follows each of its
  // refusals and is sent again one edge after each RETRY until OK. Three
  // other pages of the warp are read without pause with two free pages, and
  // the top proposes the page as a victim whenever it is resident. Bound: the
  // first read is answered OK at its first send accepted at or after the
  // first CMD_FILLED of its page that follows its first send.
  task automatic test_shared_read();
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    shared_read_round(5'd4, 4'd2, 7'd21, 3000);
    shared_read_round(5'd6, 4'd11, 7'd90, 6000);
  endtask

  task automatic shared_read_round(logic [4:0] warp, logic [3:0] vpage, logic [6:0] register, int gap);
    logic [3:0] others [3];
    int id_a;
    int ids_b [$];
    int refusals;
    int reader;
    int start;
    int limit;
    int filled;
    int index;
    int sends_b;
    int refused_b;
    int proposed;
    int proposals;
    int last_ok_b;
    int before_b;
    string miss;
    string what;

    others = '{4'd6, 4'd9, 4'd13};
    what   = $sformatf("shared read, warp %0d r%0d sent again %0d edges after each RETRY", warp, register, gap);

    set_pool(0, 32);
    owed_page(warp, vpage);
    foreach (others[k])
      owed_page(warp, others[k]);
    owed_spill(warp, vpage);
    foreach (others[k])
      owed_spill(warp, others[k]);
    set_pool(0, 2);

    // Watchdog of the round, eight intervals of the first read
    limit = 8 * (gap + 6 + 3);

    auto_spill = 1;
    fill_log.delete();
    filled_log.delete();
    ack_log.delete();
    refuse_log.delete();
    answer_log.delete();
    watch_read(warp, register, gap, id_a);
    refusals  = 0;
    reader    = 0;
    proposed  = -100;
    proposals = 0;
    start     = edge_count;
    while (!failed && !read_ok.exists(id_a)) begin
      if (req_queue.size() < 2 && reads_of(warp, others[reader]) < 2)
        req_queue.push_back('{warp: warp, register: {others[reader], 3'(3 * rnd_range(0, 1))}, instr: -1, gap: 1,
                              again: 0, fresh: 0});
      reader = (reader + 1) % 3;

      // A new read of the same register follows every refusal of the first
      if (read_retries.exists(id_a) && read_retries[id_a] > refusals) begin
        int id;
        refusals = read_retries[id_a];
        watch_read(warp, register, 1, id, 1);
        ids_b.push_back(id);
      end

      // The page proposed as a victim whenever it is resident
      if (model.state_of(warp, vpage) == M_RESIDENT && !spill_queued(warp, vpage) && spills_open == 0 &&
          edge_count - last_spill_edge > 8 && edge_count - proposed >= 32) begin
        send_spill(warp, vpage, model.page_of(warp, vpage));
        proposed = edge_count;
        proposals++;
      end

      miss = filled_miss(id_a, warp, vpage, filled);
      if (miss != "") begin
        fail($sformatf("%s: %s; EVT_SPILL_ACK of the page after it:%s", what, miss,
                       marks(ack_log.find(x) with (x.warp == warp && x.vpage == vpage && x.stamp > filled))));
        break;
      end
      if (edge_count - start > limit) begin
        fail($sformatf("%s: first read not answered OK within %0d edges", what, limit));
        break;
      end
      @(negedge clk);
    end
    wait_idle(8000);
    auto_spill = 0;
    if (failed)
      return;

    miss      = filled_miss(id_a, warp, vpage, filled);
    index     = answer_from(id_a, filled);
    sends_b   = 0;
    refused_b = 0;
    last_ok_b = -1;
    before_b  = 0;
    foreach (ids_b[k]) begin
      sends_b += answers_of(ids_b[k]);
      if (read_retries.exists(ids_b[k]))
        refused_b++;
      if (read_ok.exists(ids_b[k]) && read_ok[ids_b[k]] > last_ok_b)
        last_ok_b = read_ok[ids_b[k]];
      if (read_retries.exists(ids_b[k]) && read_ok.exists(ids_b[k]) && read_ok[ids_b[k]] < read_ok[id_a])
        before_b++;
    end
    $display("%s: first read sent %0d times from %0d, answered OK when sent at %0d; first CMD_FILLED of the page after its first send at %0d (bound: OK at the first send from then)",
             what, answers_of(id_a), read_first[id_a], index >= 0 ? answer_log[index].accepted : -1, filled);
    $display("%s: %0d second reads, %0d of them refused, sent %0d times, the last answered OK at %0d",
             what, ids_b.size(), refused_b, sends_b, last_ok_b);
    $display("%s: %0d victim proposals of the page, spilled %0d and refused %0d times from its first CMD_FILLED to the OK; EVT_FILL%s",
             what, proposals, marks_of(ack_log, warp, vpage, filled, read_ok[id_a]),
             marks_of(refuse_log, warp, vpage, filled, read_ok[id_a]), marks(fill_log));
    if (filled < 0)
      fail($sformatf("%s: the page was never filled after the first send of the first read", what));
    if (miss != "")
      fail($sformatf("%s: %s", what, miss));
    if (index < 0 || answer_log[index].status != STATUS_OK)
      fail($sformatf("%s: first read not answered OK at its first send after the CMD_FILLED at %0d", what, filled));
    if (before_b == 0)
      fail($sformatf("bench: %s: no second read was refused and answered OK while the first waited", what));
    if (marks_of(refuse_log, warp, vpage, filled, read_ok[id_a]) == 0)
      fail($sformatf("bench: %s: the page was never proposed as a victim while held", what));
    check_watched(id_a, warp, register, what);
    foreach (ids_b[k])
      check_watched(ids_b[k], warp, register, what);
    release_warp(warp, 16'(1 << vpage) | 16'(1 << others[0]) | 16'(1 << others[1]) | 16'(1 << others[2]));
  endtask

  // Reads of even registers of 40 pages (warps 0 to 4, vpages 0 to 7) against
  // 32 partition pages, with result halves to odd registers in every other
  // cycle, so pages are spilled and filled all the time. A new read starts
  // with chance 1 in 20 a cycle unless as many reads wait as +reads gives (16
  // by default, at most 24) or one of its register does, and each read
  // answered RETRY is sent again exactly 5,000 edges later. With +pages=P (at
  // most 24) a read of a page that none waits on also waits until fewer than
  // P pages are waited on, and +reads may then go up to 48. Bound: every read
  // is answered OK at its first send accepted at or after the first
  // CMD_FILLED of its page that follows its first send.
  task automatic test_many_waiting();
    int limit;
    int page_limit;
    limit = 16;
    void'($value$plusargs("reads=%d", limit));
    if ($value$plusargs("pages=%d", page_limit)) begin
      if (page_limit < 1 || page_limit > RECORDS)
        fail($sformatf("bench: many waiting: +pages=%0d outside 1 to %0d", page_limit, RECORDS));
      if (limit < 1 || limit > 2 * RECORDS)
        fail($sformatf("bench: many waiting: +reads=%0d outside 1 to %0d", limit, 2 * RECORDS));
    end else begin
      page_limit = limit;
      if (limit < 1 || limit > RECORDS)
        fail($sformatf("bench: many waiting: +reads=%0d outside 1 to %0d", limit, RECORDS));
    end
    next_watch = WATCHED;
    many_waiting_run(limit, page_limit, 200000, 5000, 0, "many waiting");
  endtask

  // The run of many waiting. With vary_budget set, pg_ls_records changes
  // every 50 to 800 edges, to 8 half the time and else to a value from 0 to 7.
  task automatic many_waiting_run(int limit, int page_limit, int length, int gap, bit vary_budget, string what);
    localparam int WARPS   = 5;
    localparam int VPAGES  = 8;
    int waiting [$];
    int reads;
    int refused;
    int most;
    int most_pages;
    int misses;
    int filled_seen;
    int answers_seen;
    int budget_next;
    int budget_most;
    int worst_sends;
    int worst_latency;
    int worst_fills;
    int start;
    int first_id;
    bit busy [int];
    int page_reads [int];
    int page_fills [int];
    int filled_at [int];
    logic [4:0] warp_of [int];
    logic [6:0] register_of [int];
    string first_miss;

    watchdog_edges = 2000000;
    evt_ready_pct  = 100;
    first_id       = next_watch;
    set_pool(0, 32);
    auto_spill = 1;
    for (int w = 0; w < WARPS; w++)
      for (int v = 0; v < VPAGES; v++) begin
        for (int r = 0; r < 8; r++)
          write_register(5'(w), {4'(v), 3'(r)}, rnd_half(), rnd_half());
        wait_idle(8000);
      end

    fill_log.delete();
    filled_log.delete();
    ack_log.delete();
    refuse_log.delete();
    answer_log.delete();
    reads         = 0;
    refused       = 0;
    most          = 0;
    most_pages    = 0;
    misses        = 0;
    filled_seen   = 0;
    answers_seen  = 0;
    worst_sends   = 0;
    worst_latency = 0;
    worst_fills   = 0;
    first_miss    = "";
    budget_next   = 0;
    budget_most   = 0;
    start         = edge_count;
    while (!failed && (edge_count - start < length || waiting.size() > 0)) begin
      int kept [$];

      // Crossbar records
      if (vary_budget && edge_count - start >= budget_next) begin
        pg_ls_records = chance(50) ? 4'(LS_RECORDS) : 4'(rnd_range(0, LS_RECORDS - 1));
        budget_next   = edge_count - start + rnd_range(50, 800);
        if (int'(pg_ls_records) > budget_most)
          budget_most = pg_ls_records;
      end

      // Result halves, mostly pairs, to odd registers
      if (res_queue.size() < 4 && chance(50)) begin
        logic [4:0] warp;
        logic [6:0] register;
        warp     = 5'(rnd_range(0, WARPS - 1));
        register = {4'(rnd_range(0, VPAGES - 1)), 3'(2 * rnd_range(0, 3) + 1)};
        if (chance(85))
          write_register(warp, register, rnd_half(), rnd_half(), rnd_mask(), rnd_mask());
        else
          res_queue.push_back('{warp: warp, register: register, half: 1'(rnd()), mask: rnd_mask(), data: rnd_half(),
                                instr: -1});
      end

      // New reads of even registers
      if (edge_count - start < length && waiting.size() < limit && rnd() % 20 == 0) begin
        logic [4:0] warp;
        logic [6:0] register;
        int id;
        int page;
        warp     = 5'(rnd_range(0, WARPS - 1));
        register = {4'(rnd_range(0, VPAGES - 1)), 3'(2 * rnd_range(0, 3))};
        page     = 16 * warp + register[6:3];
        if (!busy.exists(128 * warp + register) && (page_reads.exists(page) || page_reads.num() < page_limit)) begin
          watch_read(warp, register, gap, id);
          busy[128 * warp + register] = 1;
          page_reads[page] = page_reads.exists(page) ? page_reads[page] + 1 : 1;
          warp_of[id]     = warp;
          register_of[id] = register;
          waiting.push_back(id);
          reads++;
        end
      end
      if (waiting.size() > most)
        most = waiting.size();
      if (page_reads.num() > most_pages)
        most_pages = page_reads.num();

      // CMD_FILLED of the page of a waiting read after its first send
      while (filled_seen < filled_log.size()) begin
        mark_t mark;
        mark = filled_log[filled_seen++];
        foreach (waiting[k]) begin
          int id;
          id = waiting[k];
          if (read_first.exists(id) && mark.stamp >= read_first[id] && mark.warp == warp_of[id] &&
              mark.vpage == register_of[id][6:3]) begin
            page_fills[id] = page_fills.exists(id) ? page_fills[id] + 1 : 1;
            if (!filled_at.exists(id))
              filled_at[id] = mark.stamp;
          end
        end
      end

      // A RETRY at a send accepted from that CMD_FILLED on is a miss
      while (answers_seen < answer_log.size()) begin
        answer_t answer;
        answer = answer_log[answers_seen++];
        if (answer.status == STATUS_RETRY && filled_at.exists(answer.id) && answer.accepted >= filled_at[answer.id]) begin
          misses++;
          if (first_miss == "")
            first_miss = $sformatf("read of warp %0d r%0d first sent at %0d, after the CMD_FILLED of its page at %0d, answered RETRY at a send accepted at %0d",
                                   warp_of[answer.id], register_of[answer.id], read_first[answer.id],
                                   filled_at[answer.id], answer.accepted);
          filled_at.delete(answer.id);
        end
      end

      // Reads answered OK leave
      foreach (waiting[k]) begin
        int id;
        int page;
        id = waiting[k];
        if (!read_ok.exists(id)) begin
          kept.push_back(id);
          continue;
        end
        busy.delete(128 * warp_of[id] + register_of[id]);
        page = 16 * warp_of[id] + register_of[id][6:3];
        page_reads[page]--;
        if (page_reads[page] == 0)
          page_reads.delete(page);
        if (read_retries.exists(id)) begin
          refused++;
          if (read_retries[id] + 1 > worst_sends)
            worst_sends = read_retries[id] + 1;
          if (read_ok[id] - read_first[id] > worst_latency)
            worst_latency = read_ok[id] - read_first[id];
          if (page_fills.exists(id) && page_fills[id] > worst_fills)
            worst_fills = page_fills[id];
        end
      end
      waiting = kept;

      if (edge_count - start > length + 40 * gap) begin
        fail($sformatf("%s: %0d reads still waiting %0d edges after the last new read", what, waiting.size(), 40 * gap));
        break;
      end
      @(negedge clk);
    end
    pg_ls_records = '0;
    wait_idle(40000);
    auto_spill = 0;
    if (failed)
      return;

    $display("%s: %0d reads over %0d edges, %0d refused, at most %0d waiting at once (limit %0d) on at most %0d pages (limit %0d), each sent again %0d edges after its RETRY",
             what, reads, edge_count - start, refused, most, limit, most_pages, page_limit, gap);
    if (vary_budget)
      $display("%s: pg_ls_records varied from 0 to %0d, so at most %0d records were kept", what, budget_most,
               RECORDS - budget_most);
    $display("%s: a refused read sent at most %0d times, answered OK at most %0d edges after its first send, its page filled at most %0d times meanwhile",
             what, worst_sends, worst_latency, worst_fills);
    $display("%s: %0d EVT_FILL, %0d spills acknowledged and %0d refused; %0d sends refused after the first CMD_FILLED of the page (bound 0)",
             what, fill_log.size(), ack_log.size(), refuse_log.size(), misses);
    if (misses > 0)
      fail($sformatf("%s: %0d sends refused after a fill made for the read, first: %s", what, misses, first_miss));
    if (most <= 8 || refused < 40)
      fail($sformatf("bench: %s: at most %0d reads waited at once and %0d were refused", what, most, refused));
  endtask

  // Reads of 35 spilled entries refused once each and held back. Once their
  // fills have taken all 32 pages and the 33rd has started, the read of a
  // 36th entry is sent and sent again every 4 edges, so its fill and the
  // held ones left need victims among pages filled for held reads.
  task automatic test_held_reads();
    localparam int WARPS  = 3;
    localparam int VPAGES = 12;
    localparam int HELD   = WARPS * VPAGES - 1;
    int ids [HELD];
    int active_id;
    int order;
    int reads;
    int fills;
    int bound;
    int stall;
    int filled;
    int index;
    int first;
    int first_fill;
    int sent;
    logic [4:0] active_warp;
    logic [3:0] active_vpage;
    logic [6:0] active_register;
    logic [15:0] pages;
    string miss;

    watchdog_edges = 1000000;
    evt_ready_pct  = 100;
    next_watch     = WATCHED;
    set_pool(0, 32);
    active_warp     = 5'(WARPS - 1);
    active_vpage    = 4'(VPAGES - 1);
    active_register = {active_vpage, 3'd3};

    // One register of every entry written, then the entry spilled
    for (int w = 0; w < WARPS; w++)
      for (int v = 0; v < VPAGES; v++) begin
        int key;
        key = 128 * w + 8 * v + (w + v) % 8;
        if (w == WARPS - 1 && v == VPAGES - 1)
          key = 128 * w + active_register;
        kept_lo[key] = rnd_half();
        kept_hi[key] = rnd_half();
        write_register(5'(w), 7'(key % 128), kept_lo[key], kept_hi[key]);
        wait_idle();
        settle_page(5'(w), 4'(v));
        owed_spill(5'(w), 4'(v));
      end

    // Held reads in a scrambled order, then the active one after the 33rd fill
    fill_log.delete();
    filled_log.delete();
    ack_log.delete();
    refuse_log.delete();
    answer_log.delete();
    auto_spill = 1;
    for (int k = 0; k < HELD; k++) begin
      int w;
      int v;
      order = (k * 11) % HELD;
      w     = order / VPAGES;
      v     = order % VPAGES;
      watch_read(5'(w), {4'(v), 3'((w + v) % 8)}, 0, ids[order]);
      cycles(2);
    end

    // Every EVT_FILL follows the last CMD_FILLED within a victim search
    // that passes at most RECORDS (24) pages held by records, each refused proposal
    // 9 edges apart, a spill acknowledged within 12 edges, the copy out and
    // the copy in (2 x 292 edges, as in slow replay), and the next fill
    // found within two passes over the map (2 x 192 + 8 edges).
    stall = (RECORDS + 1) * 9 + 12 + 2 * 292 + 2 * ENTRIES + 8;
    sent  = edge_count;
    while (fill_log.size() < 33 && !failed) begin
      if (edge_count - (fill_log.size() > 0 ? fill_log[$].stamp : sent) > 2 * stall) begin
        fail($sformatf("held reads: only %0d EVT_FILL for the held reads", fill_log.size()));
        break;
      end
      @(negedge clk);
    end
    watch_read(active_warp, active_register, 4, active_id);
    while (!read_first.exists(active_id) && !failed)
      @(negedge clk);
    first = read_first[active_id];
    reads = HELD + 1;
    bound = 2 * reads - 1;
    while (!failed && !read_ok.exists(active_id)) begin
      int last;
      last = fill_log.size() > 0 ? fill_log[$].stamp : first;
      if (filled_log.size() > 0 && filled_log[$].stamp > last)
        last = filled_log[$].stamp;
      if (edge_count - last > stall) begin
        fail($sformatf("held reads: read of warp %0d r%0d sent at %0d not answered OK, no EVT_FILL or CMD_FILLED for %0d edges after %0d EVT_FILL and %0d CMD_FILLED, %0d spills acknowledged and %0d refused",
                       active_warp, active_register, first, stall, fill_log.size(), filled_log.size(), ack_log.size(),
                       refuse_log.size()));
        break;
      end
      miss = filled_miss(active_id, active_warp, active_vpage, filled);
      if (miss != "") begin
        fail($sformatf("held reads: %s", miss));
        break;
      end
      @(negedge clk);
    end
    if (failed)
      return;

    fills      = 0;
    first_fill = -1;
    foreach (fill_log[i])
      if (fill_log[i].stamp >= first && fill_log[i].stamp <= read_ok[active_id]) begin
        fills++;
        if (first_fill < 0 && fill_log[i].warp == active_warp && fill_log[i].vpage == active_vpage)
          first_fill = fills;
      end
    miss  = filled_miss(active_id, active_warp, active_vpage, filled);
    index = answer_from(active_id, filled);
    $display("held reads: %0d reads waiting, %0d held back, warp %0d r%0d sent every 4 edges from %0d, after %0d EVT_FILL and %0d CMD_FILLED of held entries",
             reads, HELD, active_warp, active_register, first, marks_of_all(fill_log, first), marks_of_all(filled_log, first));
    $display("held reads: answered OK at %0d after %0d EVT_FILL (its own the %0d-th, bound %0d), sent %0d times, %0d spills acknowledged and %0d refused",
             read_ok[active_id], fills, first_fill, bound, answers_of(active_id), ack_log.size(), refuse_log.size());
    $display("held reads: CMD_FILLED of its page at %0d, next send accepted at %0d", filled,
             index >= 0 ? answer_log[index].accepted : -1);
    foreach (ids[k])
      if (read_ok.exists(ids[k]) || !read_retries.exists(ids[k]))
        fail($sformatf("bench: held read %0d was not refused once and held back", k));
    if (fills > bound)
      fail($sformatf("held reads: read answered OK after %0d EVT_FILL, bound 2N - 1 = %0d", fills, bound));
    if (first_fill < 0)
      fail("held reads: no EVT_FILL for the page of the active read before its OK");
    if (miss != "" || index < 0 || answer_log[index].status != STATUS_OK)
      fail($sformatf("held reads: not answered OK at its first send after the CMD_FILLED at %0d", filled));
    if (read_lo[active_id] !== kept_lo[128 * active_warp + active_register] ||
        read_hi[active_id] !== kept_hi[128 * active_warp + active_register])
      fail("held reads: active read answered OK with data other than written");

    // Releases end the held records and the fills still owed
    pages = 16'((1 << VPAGES) - 1);
    for (int w = 0; w < WARPS; w++) begin
      for (int v = 0; v < VPAGES; v++)
        blocked[w][v] = 1;
      rel_queue.push_back('{warp: 5'(w), pages: pages});
    end
    wait_idle(40000);
    auto_spill = 0;
  endtask

  // Spill command expected to be acknowledged or refused
  task automatic spill_expect(logic [4:0] warp, logic [3:0] vpage, bit ack, string what, string test = "record drop");
    spill_now(warp, vpage, ack, what, test);
    wait_idle();
  endtask

  // Spill judged as soon as it is answered, with other work still open
  task automatic spill_now(logic [4:0] warp, logic [3:0] vpage, bit ack, string what, string test);
    int acks;
    int refusals;
    int start;
    acks     = evt_count[EVT_SPILL_ACK];
    refusals = evt_count[EVT_SPILL_REFUSE];
    start    = edge_count;
    send_spill(warp, vpage, model.page_of(warp, vpage));
    while (evt_count[EVT_SPILL_ACK] == acks && evt_count[EVT_SPILL_REFUSE] == refusals && !failed &&
           edge_count - start < 400)
      @(negedge clk);
    if (ack && evt_count[EVT_SPILL_ACK] == acks)
      fail($sformatf("%s: %s: spill of warp %0d vpage %0d refused, expected acknowledged", test, what, warp, vpage));
    if (!ack && evt_count[EVT_SPILL_REFUSE] == refusals)
      fail($sformatf("%s: %s: spill of warp %0d vpage %0d acknowledged, expected refused", test, what, warp, vpage));
  endtask

  // Read refused on a lone half of its register, which then leaves alone. A
  // fresh read is a new read even when a refused read of the register waits.
  task automatic hazard_refusal(logic [4:0] warp, logic [6:0] register, bit fresh = 0, string what = "record drop");
    int id;
    logic [511:0] data;
    data = rnd_half();
    owed_lo[register[6:3]][register[2:0]] = data;
    res_queue.push_back('{warp: warp, register: register, half: 0, mask: 16'hffff, data: data, instr: -1});
    while ((res_queue.size() > 0 || q_res_valid) && !failed)
      @(negedge clk);
    cycles(2);
    watch_read(warp, register, 0, id, fresh);
    wait_idle();
    if (!read_retries.exists(id) || read_ok.exists(id))
      fail($sformatf("%s: read of warp %0d r%0d on a lone buffered half not refused", what, warp, register));
  endtask

  // Read sent again, or a new one, expected to be answered OK at once
  task automatic record_read(logic [4:0] warp, logic [6:0] register, bit fresh);
    int id;
    if (!fresh && !(refused_waiting.exists(128 * warp + register) && refused_waiting[128 * warp + register] > 0))
      fail($sformatf("bench: record drop: no refused read of warp %0d r%0d waits to be sent again", warp, register));
    watch_read(warp, register, 0, id, fresh);
    wait_idle();
    if (read_retries.exists(id))
      fail($sformatf("record drop: read of warp %0d r%0d on a resident page answered RETRY", warp, register));
    check_watched(id, warp, register, "record drop");
  endtask

  // Records of 24 pages and a 25th that drops the oldest, second reads of a
  // page from the same register and from another counted in its record, a
  // record that ends only when every counted read has been sent again and
  // answered OK, a refused read sent again renewing its page, a count held at
  // 15 until the release, a waiting half and a refusal during SPILLING. Pages
  // of warp 9 hold the data of warp 3 and are refused on r7 only, so the
  // bench's copy of the data serves both warps.
  task automatic test_record_drop();
    logic [4:0] warp;
    logic [4:0] other;
    int id;
    int acks;
    int start;
    int fills;
    string verdicts;
    string sign;
    string outcome;
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    warp  = 5'd3;
    other = 5'd9;
    for (int v = 0; v < 16; v++)
      owed_page(warp, 4'(v));
    for (int v = 0; v <= 12; v++) begin
      for (int r = 0; r < 8; r++)
        write_register(other, {4'(v), 3'(r)}, owed_lo[v][r], owed_hi[v][r]);
      wait_idle();
      settle_page(other, 4'(v));
    end

    // Oldest record: the read that starts the fill of vpage 0, not sent again
    owed_spill(warp, 4'd0);
    watch_read(warp, 7'd5, 0, id);
    wait_idle();
    if (!read_retries.exists(id) || model.state_of(warp, 4'd0) != M_RESIDENT)
      fail("bench: record drop: vpage 0 was not filled for a refused read");
    spill_expect(warp, 4'd0, 0, "vpage 0 filled for a read that is not sent again");

    // Vpages 1 to 15 and vpages 0 to 6 of warp 9 refused once. Second reads
    // of vpages 8 to 11 (same register, new reads) and 12 to 15 (another
    // register) add to their counts, so the 24th page keeps the oldest and a
    // 25th drops it.
    for (int v = 1; v <= 15; v++)
      hazard_refusal(warp, {4'(v), 3'd2});
    for (int v = 0; v <= 6; v++)
      hazard_refusal(other, {4'(v), 3'd7});
    for (int v = 8; v <= 11; v++)
      hazard_refusal(warp, {4'(v), 3'd2}, 1);
    for (int v = 12; v <= 15; v++)
      hazard_refusal(warp, {4'(v), 3'd6});
    for (int v = 8; v <= 15; v++)
      if (model.record_count(warp, 4'(v)) != 2)
        fail($sformatf("bench: record drop: vpage %0d counts %0d reads, expected 2", v, model.record_count(warp, 4'(v))));
    if (model.records_held() != RECORDS - 1)
      fail($sformatf("bench: record drop: %0d records held, expected %0d", model.records_held(), RECORDS - 1));
    hazard_refusal(other, {4'd7, 3'd7});
    spill_expect(warp, 4'd0, 0, "vpage 0 after 23 newer pages, 8 of them read twice");
    hazard_refusal(other, {4'd8, 3'd7});
    spill_expect(warp, 4'd0, 1, "vpage 0 after 24 newer pages");
    spill_expect(warp, 4'd1, 0, "vpage 1, now the oldest record");
    $display("record drop: %0d records, the oldest kept through 23 newer pages, 8 of them read twice, and dropped by the 24th",
             RECORDS);

    // A new read answered OK ends no record, the refused read sent again does
    record_read(warp, {4'd1, 3'd2}, 1);
    spill_expect(warp, 4'd1, 0, "vpage 1 after a new read of its register was answered OK");
    record_read(warp, {4'd1, 3'd2}, 0);
    spill_expect(warp, 4'd1, 1, "vpage 1 after its refused read was sent again and answered OK");

    // Counts of 2 end one read at a time, two reads of r66 on vpage 8 and
    // reads of r98 and r102 on vpage 12
    record_read(warp, {4'd8, 3'd2}, 0);
    spill_expect(warp, 4'd8, 0, "vpage 8 with one of its two reads of r66 answered OK");
    record_read(warp, {4'd8, 3'd2}, 0);
    spill_expect(warp, 4'd8, 1, "vpage 8 with both reads of r66 answered OK");
    record_read(warp, {4'd12, 3'd6}, 0);
    spill_expect(warp, 4'd12, 0, "vpage 12 with r102 answered OK and r98 waiting");
    record_read(warp, {4'd12, 3'd2}, 0);
    spill_expect(warp, 4'd12, 1, "vpage 12 with r98 and r102 answered OK");

    // Three more pages make 24 records again. The read of r18 sent again and
    // refused renews vpage 2 with its count of 1 and leaves vpage 3 the
    // oldest, which a 25th page drops.
    for (int v = 9; v <= 11; v++)
      hazard_refusal(other, {4'(v), 3'd7});
    hazard_refusal(warp, {4'd2, 3'd2});
    if (model.records_held() != RECORDS || model.record_count(warp, 4'd2) != 1)
      fail($sformatf("bench: record drop: %0d records held and vpage 2 counts %0d after r18 was refused again, expected %0d and 1",
                     model.records_held(), model.record_count(warp, 4'd2), RECORDS));
    hazard_refusal(other, {4'd12, 3'd7});
    spill_expect(warp, 4'd3, 1, "vpage 3 after r18 renewed vpage 2 and a 25th page was refused");
    spill_expect(warp, 4'd2, 0, "vpage 2 renewed by r18 sent again and refused");
    spill_expect(warp, 4'd4, 0, "vpage 4, now the oldest record");
    record_read(warp, {4'd2, 3'd2}, 0);
    spill_expect(warp, 4'd2, 1, "vpage 2 after r18 was answered OK, its refusal sent again counted once");

    // Sixteen reads of vpage 13 count 16, and the last of them answered OK
    // ends the record
    for (int k = 0; k < 14; k++)
      hazard_refusal(warp, {4'd13, 3'(k % 8)}, 1);
    if (model.record_count(warp, 4'd13) != 16)
      fail($sformatf("bench: record drop: vpage 13 counts %0d reads, expected 16", model.record_count(warp, 4'd13)));
    for (int r = 0; r < 8; r++)
      while (refused_waiting.exists(128 * warp + 8 * 13 + r) && refused_waiting[128 * warp + 8 * 13 + r] > 0 && !failed) begin
        if (model.record_count(warp, 4'd13) == 1)
          spill_expect(warp, 4'd13, 0, "vpage 13 with the last of its 16 reads waiting");
        record_read(warp, {4'd13, 3'(r)}, 0);
      end
    spill_expect(warp, 4'd13, 1, "vpage 13 after its 16 reads were answered OK");
    release_warp(warp, 16'h2000);
    owed_page(warp, 4'd13);
    spill_expect(warp, 4'd13, 1, "vpage 13 released and written again");
    settle_page(warp, 4'd13);
    $display("record drop: a page renewed by a read sent again, and a count of 16 ended by its last read answered OK");

    // Every refused read of a resident page sent again. Those of spilled
    // vpages 0 and 3 are left to the release.
    for (int v = 0; v <= 15; v++)
      for (int r = 0; r < 8; r++)
        while (model.state_of(warp, 4'(v)) == M_RESIDENT && refused_waiting.exists(128 * warp + 8 * v + r) &&
               refused_waiting[128 * warp + 8 * v + r] > 0 && !failed)
          record_read(warp, 7'(8 * v + r), 0);
    for (int v = 0; v <= 12; v++)
      while (refused_waiting.exists(128 * other + 8 * v + 7) && refused_waiting[128 * other + 8 * v + 7] > 0 && !failed)
        record_read(other, {4'(v), 3'd7}, 0);
    if (model.records_held() != 0)
      fail($sformatf("bench: record drop: %0d records held after every read of a resident page was answered OK",
                     model.records_held()));
    release_warp(other, 16'h1fff);

    // A half of vpage 15 waits behind a half of spilled vpage 0 whose fill is held
    fill_hold = 150;
    owed_hi[0][6] = rnd_half();
    res_queue.push_back('{warp: warp, register: 7'd6, half: 1, mask: 16'hffff, data: owed_hi[0][6], instr: -1});
    owed_lo[15][1] = rnd_half();
    res_queue.push_back('{warp: warp, register: 7'd121, half: 0, mask: 16'hffff, data: owed_lo[15][1], instr: -1});
    while ((res_queue.size() > 0 || q_res_valid) && !failed)
      @(negedge clk);
    if (model.recorded(warp, 4'd15) != 0)
      fail("bench: record drop: vpage 15 is recorded");
    spill_expect(warp, 4'd15, 0, "vpage 15 with a half waiting behind a held fill");
    fill_hold = 0;
    wait_idle();
    spill_expect(warp, 4'd15, 1, "vpage 15 once its half was looked up");
    watch_read(warp, 7'd6, 0, id);
    replay_retry = 1;
    wait_idle();
    replay_retry = 0;
    check_watched(id, warp, 7'd6, "record drop");

    // Halves of vpage 14 accepted from one edge before the command to three after
    verdicts = "";
    for (int offset = -1; offset <= 3; offset++) begin
      logic [511:0] data;
      int command;
      int half;
      acks = evt_count[EVT_SPILL_ACK];
      data = rnd_half();
      owed_lo[14][4] = data;
      if (offset < 0) begin
        res_queue.push_back('{warp: warp, register: 7'd116, half: 0, mask: 16'hffff, data: data, instr: -1});
        cycles(-offset);
        send_spill(warp, 4'd14, model.page_of(warp, 4'd14));
      end else begin
        send_spill(warp, 4'd14, model.page_of(warp, 4'd14));
        cycles(offset);
        res_queue.push_back('{warp: warp, register: 7'd116, half: 0, mask: 16'hffff, data: data, instr: -1});
      end
      wait_idle();
      command = spill_accept_edge;
      half    = res_accept_edge;
      sign     = half >= command ? "+" : "";
      outcome  = evt_count[EVT_SPILL_ACK] > acks ? "ack" : "refuse";
      verdicts = {verdicts, $sformatf(" C%s%0d:%s", sign, half - command, outcome)};
      watch_read(warp, 7'd116, 2, id);
      wait_idle();
      check_watched(id, warp, 7'd116, "record drop");
    end
    $display("record drop: spill of vpage 14 with a half of it accepted at%s", verdicts);

    // A read refused while vpage 13 is SPILLING owes it a fill. A fault
    // held in the event register keeps the entry SPILLING.
    evt_ready_pct = 0;
    res_queue.push_back('{warp: other, register: 7'd0, half: 0, mask: 16'hffff, data: rnd_half(), instr: -1});
    while (!pg_evt_valid && !failed)
      @(negedge clk);
    fill_log.delete();
    send_spill(warp, 4'd13, model.page_of(warp, 4'd13));
    while ((cmd_queue.size() > 0 || pg_cmd_valid) && !failed)
      @(negedge clk);
    cycles(4);
    watch_read(warp, 7'd107, 0, id);
    start = edge_count;
    while (!read_retries.exists(id) && !read_ok.exists(id) && !failed && edge_count - start < 100)
      @(negedge clk);
    if (!read_retries.exists(id) || model.state_of(warp, 4'd13) != M_RESIDENT || model.spill_waiting(warp, 4'd13) == 0)
      fail("record drop: read during the spill of vpage 13 not refused while SPILLING");
    evt_ready_pct = 100;
    start = edge_count;
    while (marks_of(fill_log, warp, 4'd13, 0, edge_count) == 0 && !failed && edge_count - start < 2 * ENTRIES + 100)
      @(negedge clk);
    fills = marks_of(fill_log, warp, 4'd13, 0, edge_count);
    $display("record drop: read of r107 refused during the spill of vpage 13, EVT_FILL%s", marks(fill_log));
    if (fills == 0)
      fail("record drop: no EVT_FILL for vpage 13 after a read was refused while it was SPILLING");
    wait_idle();
    watch_read(warp, 7'd107, 0, id);
    wait_idle();
    check_watched(id, warp, 7'd107, "record drop");

    // Reads refused from four edges to one edge before the edge A that loads
    // the acknowledgement, timed by the release of the held fault
    verdicts = "";
    for (int lead = 4; lead >= 1; lead--) begin
      logic [3:0] vpage;
      int ack;
      vpage = 4'(8 - lead);
      evt_ready_pct = 0;
      res_queue.push_back('{warp: other, register: {4'(lead), 3'd0}, half: 0, mask: 16'hffff, data: rnd_half(),
                            instr: -1});
      while (!pg_evt_valid && !failed)
        @(negedge clk);
      fill_log.delete();
      ack_log.delete();
      send_spill(warp, vpage, model.page_of(warp, vpage));
      while ((cmd_queue.size() > 0 || pg_cmd_valid) && !failed)
        @(negedge clk);
      cycles(4);
      watch_read(warp, {vpage, 3'd1}, 0, id);
      cycles(lead - 1);
      evt_ready_pct = 100;
      start = edge_count;
      while (!failed && edge_count - start < 2 * ENTRIES + 100)
        @(negedge clk);
      ack = ack_log.size() > 0 ? ack_log[0].stamp - 1 : -1;
      fills = marks_of(fill_log, warp, vpage, 0, edge_count);
      outcome  = fills > 0 ? "EVT_FILL" : "none";
      verdicts = {verdicts, $sformatf(" A-%0d:%s", ack - read_first[id], outcome)};
      if (!read_retries.exists(id))
        fail($sformatf("record drop: read of vpage %0d during its spill not refused", vpage));
      wait_idle();
      watch_read(warp, {vpage, 3'd1}, 2, id);
      wait_idle();
      check_watched(id, warp, {vpage, 3'd1}, "record drop");
    end
    $display("record drop: read refused while SPILLING, accepted at%s", verdicts);
    release_warp(warp, 16'hffff);
    release_warp(other, 16'h001f);
  endtask

  // ==========================================================================
  // Records shared with the crossbar
  // ==========================================================================
  // Every mapped page of every warp released, with the pool whole again
  task automatic release_all();
    for (int w = 0; w < SLOTS; w++) begin
      logic [15:0] mapped;
      mapped = '0;
      for (int v = 0; v < 16; v++)
        if (model.state_of(5'(w), 4'(v)) != M_UNMAPPED)
          mapped[v] = 1'b1;
      if (mapped != '0)
        release_warp(5'(w), mapped);
    end
    set_pool(0, 32);
  endtask

  // Records refused on lone halves of resident pages, one a page, in order
  task automatic budget_refusals(int keys [$], string what);
    foreach (keys[k])
      hazard_refusal(5'(keys[k] / 16), {4'(keys[k] % 16), 3'd2}, 1, what);
  endtask

  // Records as the bench expects them, oldest first
  task automatic budget_order(int order [$], string what);
    int keys [$];
    bit same;
    model.record_pages(keys);
    same = keys.size() == order.size();
    foreach (keys[k])
      if (same && keys[k] != order[k])
        same = 0;
    if (!same)
      fail($sformatf("bench: %s: %0d records held, %0d expected in the order of their refusals", what, keys.size(),
                     order.size()));
  endtask

  // 24 records, then pg_ls_records raised from 0 to count at the edge S that
  // samples it. The records refused longest ago go one an edge from S+1 on,
  // so the index-th oldest goes at S+1+index. A spill accepted at C is
  // decided on the records after C+2 with the event register free, so it is
  // acknowledged from C = S+index-1 on (offset 0) and refused one edge
  // earlier (offset -1). The record after the dropped ones stays, and the
  // dropped ones stay dropped once pg_ls_records falls back to 0.
  task automatic budget_round(int count, int index, int offset, bit at_limit, int limit_offset, ref int order [$]);
    int sample;
    int command;
    int last;
    int acks;
    int refusals;
    int other;
    int kept [$];
    int dropped [$];
    logic [4:0] warp;
    logic [3:0] vpage;
    string what;
    what    = $sformatf("shared budget, pg_ls_records 0 to %0d, spill of record %0d at S%s%0d", count, index,
                        index - 1 + offset >= 0 ? "+" : "-", index - 1 + offset >= 0 ? index - 1 + offset :
                        1 - index - offset);
    warp    = 5'(order[index] / 16);
    vpage   = 4'(order[index] % 16);
    acks    = evt_count[EVT_SPILL_ACK];
    refusals = evt_count[EVT_SPILL_REFUSE];
    sample  = edge_count + 4;
    command = sample + index - 1 + offset;
    last    = sample > command - 1 ? sample : command - 1;
    while (edge_count <= last && !failed) begin
      if (edge_count == command - 1)
        send_spill(warp, vpage, model.page_of(warp, vpage));
      if (edge_count == sample)
        pg_ls_records = 4'(count);
      @(negedge clk);
    end
    while (evt_count[EVT_SPILL_ACK] == acks && evt_count[EVT_SPILL_REFUSE] == refusals && !failed &&
           edge_count - command < 400)
      @(negedge clk);
    if (spill_accept_edge != command)
      fail($sformatf("bench: %s: spill accepted at %0d, planned %0d", what, spill_accept_edge, command));
    if (offset >= 0 && evt_count[EVT_SPILL_ACK] == acks)
      fail($sformatf("%s: spill of warp %0d vpage %0d refused, its record should be dropped at S+%0d", what, warp,
                     vpage, index + 1));
    if (offset < 0 && evt_count[EVT_SPILL_REFUSE] == refusals)
      fail($sformatf("%s: spill of warp %0d vpage %0d acknowledged, its record should stand until S+%0d", what,
                     warp, vpage, index + 1));
    wait_idle();
    if (!failed)
      spill_expect(5'(order[count] / 16), 4'(order[count] % 16), 0,
                   $sformatf("oldest record kept, with %0d held", RECORDS - count), what);
    for (int k = count; k < RECORDS; k++)
      kept.push_back(order[k]);
    for (int k = 0; k < count; k++)
      dropped.push_back(order[k]);
    other = offset < 0 ? index : (index + 1) % count;
    if (at_limit && !failed)
      budget_limit(limit_offset, order[other], kept, dropped);

    // After the fall
    pg_ls_records = '0;
    cycles(4);
    if (!failed && !(offset >= 0 && other == index))
      spill_expect(5'(order[other] / 16), 4'(order[other] % 16), 1, "dropped record after pg_ls_records fell to 0",
                   what);

    // Dropped pages filled again and refused anew, now the newest records
    foreach (dropped[k])
      if (model.state_of(5'(dropped[k] / 16), 4'(dropped[k] % 16)) == M_SPILLED)
        settle_page(5'(dropped[k] / 16), 4'(dropped[k] % 16));
    budget_order(kept, what);
    budget_refusals(dropped, what);
    order = kept;
    foreach (dropped[k])
      order.push_back(dropped[k]);
    budget_order(order, what);
  endtask

  // With the partition at its limit, a refusal accepted at R makes a new
  // record at R+3 and the oldest goes at R+4, as the budget is then exceeded
  // and no more than 24 records are held. A spill of the oldest page accepted
  // at R+2+offset is refused for offset -1 and acknowledged for offset 0. The
  // refused page is the newest resident one of the dropped, other than avoid.
  task automatic budget_limit(int offset, int avoid, ref int kept [$], ref int dropped [$]);
    int accepted;
    int command;
    int acks;
    int refusals;
    int id;
    int oldest;
    int refused;
    logic [511:0] data;
    string what;
    oldest  = kept[0];
    refused = -1;
    foreach (dropped[k])
      if (dropped[k] != avoid && model.state_of(5'(dropped[k] / 16), 4'(dropped[k] % 16)) == M_RESIDENT)
        refused = dropped[k];
    if (refused < 0) begin
      fail("bench: shared budget: no resident dropped page to refuse at the limit");
      return;
    end
    what    = $sformatf("shared budget, refusal at the limit and a spill at R+%0d", 2 + offset);
    data    = rnd_half();
    owed_lo[refused % 16][2] = data;
    res_queue.push_back('{warp: 5'(refused / 16), register: {4'(refused % 16), 3'd2}, half: 0, mask: 16'hffff,
                          data: data, instr: -1});
    while ((res_queue.size() > 0 || q_res_valid) && !failed)
      @(negedge clk);
    cycles(2);
    acks     = evt_count[EVT_SPILL_ACK];
    refusals = evt_count[EVT_SPILL_REFUSE];
    accepted = edge_count + 1;
    command  = accepted + 2 + offset;
    watch_read(5'(refused / 16), {4'(refused % 16), 3'd2}, 0, id, 1);
    while (edge_count <= command - 1 && !failed) begin
      if (edge_count == command - 1)
        send_spill(5'(oldest / 16), 4'(oldest % 16), model.page_of(5'(oldest / 16), 4'(oldest % 16)));
      @(negedge clk);
    end
    while (evt_count[EVT_SPILL_ACK] == acks && evt_count[EVT_SPILL_REFUSE] == refusals && !failed &&
           edge_count - command < 400)
      @(negedge clk);
    if (!read_first.exists(id) || read_first[id] != accepted || spill_accept_edge != command)
      fail($sformatf("bench: %s: read accepted at %0d and spill at %0d, planned %0d and %0d", what,
                     read_first.exists(id) ? read_first[id] : -1, spill_accept_edge, accepted, command));
    if (offset >= 0 && evt_count[EVT_SPILL_ACK] == acks)
      fail($sformatf("%s: spill of warp %0d vpage %0d refused, its record should be dropped at R+4", what,
                     oldest / 16, oldest % 16));
    if (offset < 0 && evt_count[EVT_SPILL_REFUSE] == refusals)
      fail($sformatf("%s: spill of warp %0d vpage %0d acknowledged, its record should stand until R+4", what,
                     oldest / 16, oldest % 16));
    wait_idle();
    if (!read_retries.exists(id))
      fail($sformatf("%s: read of warp %0d r%0d on a lone buffered half not refused", what, refused / 16,
                     8 * (refused % 16) + 2));
    void'(kept.pop_front());
    dropped = dropped.find(x) with (x != refused);
    kept.push_back(refused);
    dropped.push_back(oldest);
  endtask

  // A release that names a recorded page keeps its record until it unmaps
  // the entry. The release waits on vpage 0 of warp 4, filling for a result
  // half under a held fill, and names vpage 9, which holds the newest of 24
  // records. With pg_ls_records raised to 2, the budget drops the two oldest
  // records, those of warp 6 vpages 0 and 1, and the third oldest stays.
  // Once the release has unmapped vpage 9, 21 records are left, so a budget
  // of 21 drops none.
  task automatic budget_release();
    logic [4:0] warp;
    logic [4:0] other;
    int keys [$];
    int fills;
    string what;
    warp  = 5'd4;
    other = 5'd6;
    what  = "shared budget, release";
    keys  = '{16 * other, 16 * other + 1};
    for (int v = 1; v <= 15; v++)
      if (v != 9)
        keys.push_back(16 * warp + v);
    for (int v = 0; v <= 6; v++)
      keys.push_back(16 * 7 + v);
    keys.push_back(16 * warp + 9);
    fill_page_data(warp, 4'd0);
    foreach (keys[k])
      fill_page_data(5'(keys[k] / 16), 4'(keys[k] % 16));
    budget_refusals(keys, what);
    budget_order(keys, what);

    // Release held by vpage 0
    owed_spill(warp, 4'd0);
    fill_hold = 1 << 30;
    fills     = evt_count[EVT_FILL];
    res_queue.push_back('{warp: warp, register: 7'd3, half: 0, mask: 16'hffff, data: rnd_half(), instr: -1});
    while (evt_count[EVT_FILL] == fills && !failed)
      @(negedge clk);
    blocked[warp][0] = 1;
    blocked[warp][9] = 1;
    rel_queue.push_back('{warp: warp, pages: 16'h0201});
    while (rel_open.size() == 0 && !failed)
      @(negedge clk);
    cycles(4);
    if (model.state_of(warp, 4'd0) != M_FILLING || !model.release_pending(warp, 4'd9))
      fail($sformatf("bench: %s: the release of vpages 0 and 9 is not held by the fill of vpage 0", what));

    pg_ls_records = 4'd2;
    cycles(4);
    spill_now(other, 4'd1, 1, "second oldest record with vpage 9 named by the release", "shared budget");
    spill_now(warp, 4'd1, 0, "third oldest record with vpage 9 named by the release", "shared budget");
    fill_hold = 0;
    wait_idle();
    if (model.state_of(warp, 4'd9) != M_UNMAPPED)
      fail($sformatf("bench: %s: vpage 9 not released", what));

    pg_ls_records = 4'd3;
    cycles(4);
    spill_expect(warp, 4'd1, 0, "oldest record with 21 held, after vpage 9 was unmapped", "shared budget");
    pg_ls_records = '0;
    $display("shared budget: a release held by another page kept the record of a named page until it unmapped it");
  endtask

  // The cycle after the edge at which the release writes an entry UNMAPPED
  // is never eligible for a spill, so a spill decided in it marks its entry
  // one edge later. The release of vpage 1 is accepted from 3 edges before
  // the CMD_SPILL of vpage 0 at C to the same edge, and a read of vpage 0
  // accepted at C+2 is refused unless that edge U, one before EVT_FREE is
  // taken, is C+2, when the read still returns data.
  task automatic budget_unmap();
    string verdicts;
    bit late;
    verdicts = "";
    late     = 0;
    for (int lead = 3; lead >= 0; lead--) begin
      int command;
      int release_at;
      int id;
      int first;
      int unmap;
      string status;
      fill_page_data(5'd2, 4'd0);
      fill_page_data(5'd2, 4'd1);
      command       = edge_count + 6;
      release_at    = command - lead;
      blocked[2][1] = 1;
      while (edge_count <= command + 1 && !failed) begin
        if (edge_count == release_at - 1)
          rel_queue.push_back('{warp: 5'd2, pages: 16'h0002});
        if (edge_count == command - 1)
          send_spill(5'd2, 4'd0, model.page_of(5'd2, 4'd0));
        if (edge_count == command + 1)
          watch_read(5'd2, 7'd3, 3, id);
        @(negedge clk);
      end
      wait_idle();
      if (failed)
        return;
      if (rel_accept_last != release_at || spill_accept_edge != command || read_first[id] != command + 2)
        fail($sformatf("bench: shared budget, unmap: release at %0d, spill at %0d and read at %0d, planned %0d, %0d and %0d",
                       rel_accept_last, spill_accept_edge, read_first[id], release_at, command, command + 2));
      unmap  = free_log[$].stamp - 1;
      first  = answer_from(id, 0);
      status = "RETRY";
      if (first >= 0 && answer_log[first].status == STATUS_OK)
        status = "OK";
      if (unmap == command + 2)
        late = 1;
      if (first < 0 || (status == "OK") != (unmap == command + 2))
        fail($sformatf("shared budget, unmap: read of warp 2 r3 accepted at C+2 answered %s with U = C%s%0d", status,
                       unmap >= command ? "+" : "-", unmap >= command ? unmap - command : command - unmap));
      verdicts = {verdicts, $sformatf(" U=C%s%0d:%s", unmap >= command ? "+" : "-",
                                      unmap >= command ? unmap - command : command - unmap, status)};
    end
    $display("shared budget: spill of vpage 0 at C while the release unmaps vpage 1 at U, read at C+2 answered%s", verdicts);
    if (!late)
      fail("bench: shared budget, unmap: the release never unmapped vpage 1 at C+2");
  endtask

  // Rounds of budget drops, the release case, reads waiting against a varied
  // budget, and spills decided while the release unmaps a page. At most 16
  // reads wait, so with pg_ls_records at most 8 the page of every read keeps
  // its record and the reads meet the bound of many waiting.
  task automatic test_shared_budget();
    int order [$];
    int rounds [10][5];
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);

    // Pages of the rounds: warps 1 and 2, vpages 0 to 11
    for (int k = 0; k < RECORDS; k++) begin
      order.push_back(16 * (1 + k / 12) + k % 12);
      fill_page_data(5'(order[k] / 16), 4'(order[k] % 16));
    end
    budget_refusals(order, "shared budget");
    budget_order(order, "shared budget");
    // Count, index and offset of each round, then whether a refusal at the
    // limit follows, and its offset
    rounds = '{'{8, 0, -1, 0, 0}, '{8, 0, 0, 0, 0}, '{8, 3, -1, 1, -1}, '{8, 3, 0, 1, 0}, '{8, 7, -1, 0, 0},
               '{8, 7, 0, 0, 0}, '{3, 2, -1, 1, 0}, '{3, 2, 0, 1, -1}, '{1, 0, -1, 0, 0}, '{1, 0, 0, 0, 0}};
    foreach (rounds[r])
      if (!failed)
        budget_round(rounds[r][0], rounds[r][1], rounds[r][2], rounds[r][3] != 0, rounds[r][4], order);
    $display("shared budget: %0d rounds, the records refused longest ago dropped one an edge from the edge after the one that sampled pg_ls_records",
             $size(rounds));

    release_all();
    if (model.records_held() != 0)
      fail($sformatf("bench: shared budget: %0d records left after every page was released", model.records_held()));
    budget_release();
    release_all();
    many_waiting_run(16, 16, 100000, 2000, 1, "shared budget");
    release_all();
    budget_unmap();
  endtask

  // ==========================================================================
  // Release held by a half not yet looked up
  // ==========================================================================
  function automatic int first_mark(mark_t list[$], logic [4:0] warp, logic [3:0] vpage, int from);
    foreach (list[i])
      if (list[i].warp == warp && list[i].vpage == vpage && list[i].stamp >= from)
        return list[i].stamp;
    return -1;
  endfunction

  // A half of named vpage 2 waits for lookup behind a half whose fill or
  // fault is held back, and named vpage 6 is spilled meanwhile
  task automatic unlooked_spill(logic [4:0] other, logic [3:0] other_vpage, bit fill, int delay);
    logic [4:0] warp;
    logic [4:0] page;
    logic [15:0] mask;
    int holds;
    int acks;
    int refusals;
    int frees;
    int drops;
    int start;
    int accepted;
    int lifted;
    int ack_edge;
    int free_edge;
    int drop_edge;
    int id;
    string what;
    warp = 5'd5;
    what = $sformatf("release unlooked, %s of warp %0d vpage %0d held, spill %0d cycles after the release",
                     fill ? "fill" : "fault", other, other_vpage, delay);

    // Named pages resident, holding page spilled or unmapped
    owed_page(warp, 4'd2);
    owed_page(warp, 4'd6);
    if (fill) begin
      owed_page(other, other_vpage);
      owed_spill(other, other_vpage);
    end else begin
      owed_lo[other_vpage][3] = '0;
    end
    page = model.page_of(warp, 4'd2);

    // Holding half, then a half of vpage 2 behind it
    holds = evt_count[fill ? EVT_FILL : EVT_FAULT];
    if (fill)
      fill_hold = watchdog_edges;
    else
      grant_delay = watchdog_edges;
    owed_hi[other_vpage][3] = rnd_half();
    res_queue.push_back('{warp: other, register: {other_vpage, 3'd3}, half: 1, mask: 16'hffff,
                          data: owed_hi[other_vpage][3], instr: -1});
    mask = delay % 2 ? rnd_mask() : 16'hffff;
    res_queue.push_back('{warp: warp, register: 7'd21, half: 0, mask: mask, data: rnd_half(), instr: -1});
    while ((res_queue.size() > 0 || q_res_valid || evt_count[fill ? EVT_FILL : EVT_FAULT] == holds) && !failed)
      @(negedge clk);
    if (!model.halves_waiting(warp, 4'd2, 1))
      fail($sformatf("bench: %s: the half of vpage 2 was looked up", what));

    // Release of vpages 2 and 6
    blocked[warp][2] = 1;
    blocked[warp][6] = 1;
    frees = evt_count[EVT_FREE];
    drops = evt_count[EVT_DROP];
    rel_queue.push_back('{warp: warp, pages: 16'h0044});
    while ((rel_queue.size() > 0 || q_rel_valid) && !failed)
      @(negedge clk);
    accepted = rel_accept_last;

    // Spill of vpage 6 while the release cannot go ahead
    cycles(delay);
    acks     = evt_count[EVT_SPILL_ACK];
    refusals = evt_count[EVT_SPILL_REFUSE];
    send_spill(warp, 4'd6, model.page_of(warp, 4'd6));
    start = edge_count;
    while (evt_count[EVT_SPILL_ACK] == acks && evt_count[EVT_SPILL_REFUSE] == refusals && !failed &&
           edge_count - start < 400)
      @(negedge clk);
    if (evt_count[EVT_SPILL_ACK] != acks + 1 || evt_count[EVT_SPILL_REFUSE] != refusals)
      fail($sformatf("%s: spill of vpage 6 got %0d acknowledgements and %0d refusals, expected 1 and 0", what,
                     evt_count[EVT_SPILL_ACK] - acks, evt_count[EVT_SPILL_REFUSE] - refusals));
    if ((fill ? fill_wait.size() : fault_wait.size()) == 0 || !model.halves_waiting(warp, 4'd2, 1))
      fail($sformatf("bench: %s: the hold ended before the spill verdict", what));
    if (evt_count[EVT_FREE] != frees || evt_count[EVT_DROP] != drops || rel_ready_seen)
      fail($sformatf("%s: release acted or q_rel_ready rose while a half of vpage 2 waited for lookup", what));

    // Hold lifted, vpage 2 freed after its half, then vpage 6 dropped
    cycles(10);
    fill_hold   = 0;
    grant_delay = 0;
    lifted      = edge_count;
    wait_idle();
    ack_edge  = first_mark(ack_log, warp, 4'd6, accepted);
    free_edge = first_mark(free_log, warp, 4'd2, accepted);
    drop_edge = first_mark(drop_log, warp, 4'd6, accepted);
    $display("%s: release at %0d, CMD_SPILL at %0d, EVT_SPILL_ACK at %0d, hold lifted at %0d, EVT_FREE at %0d, EVT_DROP at %0d, q_rel_ready at %0d",
             what, accepted, spill_accept_edge, ack_edge, lifted, free_edge, drop_edge, rel_ready_edge);
    if (evt_count[EVT_FREE] != frees + 1 || evt_count[EVT_DROP] != drops + 1 || free_edge < 0 || drop_edge < 0)
      fail($sformatf("%s: %0d EVT_FREE and %0d EVT_DROP, expected EVT_FREE for vpage 2 and EVT_DROP for vpage 6",
                     what, evt_count[EVT_FREE] - frees, evt_count[EVT_DROP] - drops));
    if (free_edge <= lifted || drop_edge <= free_edge)
      fail($sformatf("%s: vpage 2 freed at %0d and vpage 6 dropped at %0d, expected in that order after %0d", what,
                     free_edge, drop_edge, lifted));
    if (rel_ready_edge <= drop_edge)
      fail($sformatf("%s: q_rel_ready high at %0d, before the release handled vpage 6 at %0d", what, rel_ready_edge,
                     drop_edge));

    // Freed page holds the half written before the free
    if (free_pages.find_first_index(x) with (x == page).size() == 0)
      fail($sformatf("bench: %s: freed page %0d was taken again", what, page));
    free_pages = free_pages.find(x) with (x != page);
    for (int b = 0; b < 16; b++)
      mem_queue.push_back('{write: 0, page: page, beat: 4'(b), mask: '0, wdata: '0, kind: MEM_CHECK, warp: warp,
                            vpage: 4'd2, expect_data: released_data[b], expect_known: 1});
    wait_idle();
    free_pages.push_back(page);

    // Holding register and the released pages read back
    watch_read(other, {other_vpage, 3'd3}, 2, id);
    wait_idle();
    check_watched(id, other, {other_vpage, 3'd3}, what);
    read_register(warp, 7'd21);
    read_register(warp, 7'd48);
    wait_idle();
    release_warp(other, 16'(1 << other_vpage));
  endtask

  task automatic test_release_unlooked();
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    for (int delay = 0; delay < 4; delay++) begin
      unlooked_spill(5'd9, 4'd0, 1, delay);
      unlooked_spill(5'd9, 4'd1, 0, delay);
      unlooked_spill(5'd5, 4'd0, 1, delay);
    end
    $display("release unlooked: %0d spills acknowledged, %0d refused, %0d frees, %0d drops", evt_count[EVT_SPILL_ACK],
             evt_count[EVT_SPILL_REFUSE], evt_count[EVT_FREE], evt_count[EVT_DROP]);
  endtask

  // ==========================================================================
  // Sweep over every map entry
  // ==========================================================================

  // Page of vpage v in the first grant round, complemented for fills
  function automatic logic [4:0] sweep_page(int warp, int vpage);
    return {1'(warp), 4'((vpage + warp) % 16)};
  endfunction

  task automatic wait_event(int op, int count, int limit = 400);
    int start;
    start = edge_count;
    while (evt_count[op] < count && !failed && edge_count - start < limit)
      @(negedge clk);
  endtask

  task automatic expect_step(int acks, int refusals, int frees, int drops, string what);
    if (evt_count[EVT_SPILL_ACK] != acks || evt_count[EVT_SPILL_REFUSE] != refusals || evt_count[EVT_FREE] != frees ||
        evt_count[EVT_DROP] != drops)
      fail($sformatf("%s: %0d acks, %0d refusals, %0d frees, %0d drops, expected %0d, %0d, %0d, %0d", what,
                     evt_count[EVT_SPILL_ACK], evt_count[EVT_SPILL_REFUSE], evt_count[EVT_FREE], evt_count[EVT_DROP],
                     acks, refusals, frees, drops));
  endtask

  task automatic sweep_entries(int first_warp, int last_warp);
    int acks;
    int refusals;
    int frees;
    int drops;
    logic [4:0] page;
    logic [15:0] mapped;
    evt_ready_pct = 100;

    // Every page free first
    for (int w = 0; w < SLOTS; w++) begin
      mapped = '0;
      for (int v = 0; v < 16; v++)
        if (model.state_of(5'(w), 4'(v)) != M_UNMAPPED) begin
          mapped[v]     = 1'b1;
          blocked[w][v] = 1;
        end
      if (mapped != '0)
        rel_queue.push_back('{warp: 5'(w), pages: mapped});
      wait_idle();
    end
    set_pool(0, 32);

    for (int w = first_warp; w <= last_warp; w++) begin
      acks     = evt_count[EVT_SPILL_ACK];
      refusals = evt_count[EVT_SPILL_REFUSE];
      frees    = evt_count[EVT_FREE];
      drops    = evt_count[EVT_DROP];

      // Unmapped reads, then grants in vpage order
      for (int v = 0; v < 16; v++)
        read_register(5'(w), {4'(v), 3'(w + v)});
      wait_idle();
      free_pages.delete();
      for (int v = 15; v >= 0; v--)
        free_pages.push_back(sweep_page(w, v));
      for (int v = 0; v < 16; v++) begin
        write_register(5'(w), {4'(v), 3'd0}, rnd_half(), rnd_half());
        write_register(5'(w), {4'(v), 3'd7}, rnd_half(), rnd_half(), rnd_mask(), rnd_mask());
      end
      wait_idle();
      for (int v = 0; v < 16; v++)
        if (model.page_of(5'(w), 4'(v)) != sweep_page(w, v))
          fail($sformatf("bench: warp %0d vpage %0d granted page %0d, planned %0d", w, v,
                         model.page_of(5'(w), 4'(v)), sweep_page(w, v)));
      for (int p = 0; p < 16; p++)
        free_pages.push_back(sweep_page(w, p) ^ 5'h1f);

      // A read that meets a masked half still merging is refused, and sent
      // again so that its record ends
      replay_retry = 1;
      for (int v = 0; v < 16; v++) begin
        read_register(5'(w), {4'(v), 3'd0});
        read_register(5'(w), {4'(v), 3'd7});
      end
      wait_idle();
      replay_retry = 0;

      // Spill and fill into the complement page. The read that started the
      // fill is not sent again, so its record refuses the page through other
      // reads and results of it until that read is answered OK.
      for (int v = 0; v < 16; v++) begin
        write_register(5'(w), {4'(v), 3'd2}, rnd_half(), rnd_half());
        write_register(5'(w), {4'(v), 3'd4}, rnd_half(), rnd_half());
        wait_idle();
        send_spill(5'(w), 4'(v), sweep_page(w, v));
        wait_idle();
        acks++;
        expect_step(acks, refusals, frees, drops, "spill of a resident page");
        page = sweep_page(w, v) ^ 5'h1f;
        free_pages = free_pages.find(x) with (x != page);
        free_pages.push_back(page);
        read_register(5'(w), {4'(v), 3'd2});
        wait_idle();
        if (model.state_of(5'(w), 4'(v)) != M_RESIDENT || model.page_of(5'(w), 4'(v)) != page)
          fail($sformatf("bench: warp %0d vpage %0d not filled into page %0d", w, v, page));
        read_register(5'((w + 1) % SLOTS), {4'(v), 3'd1});
        if (v < 15) begin
          read_register(5'(w), {4'(v + 1), 3'd1});
          write_register(5'(w), {4'(v + 1), 3'd3}, rnd_half(), rnd_half());
        end
        wait_idle();
        send_spill(5'(w), 4'(v), page);
        wait_idle();
        refusals++;
        expect_step(acks, refusals, frees, drops, "spill of a page filled for a recorded read");
        if (v % 2 == 0) begin
          read_register(5'(w), {4'(v), 3'd0});
          read_register(5'(w), {4'(v), 3'd7});
        end else begin
          write_register(5'(w), {4'(v), 3'd5}, rnd_half(), rnd_half(), rnd_mask(), 16'hffff);
        end
        wait_idle();
        send_spill(5'(w), 4'(v), page);
        wait_idle();
        refusals++;
        expect_step(acks, refusals, frees, drops, "spill after other accesses to the recorded page");
        read_register(5'(w), {4'(v), 3'd2});
        wait_idle();
        send_spill(5'(w), 4'(v), page);
        wait_idle();
        acks++;
        expect_step(acks, refusals, frees, drops, "spill after the recorded read was answered OK");
      end

      // Release of a filling page and of vpage 15, spilled meanwhile
      for (int v = 0; v < 15; v++) begin
        if (model.state_of(5'(w), 4'd15) == M_SPILLED)
          read_register(5'(w), 7'(120 + v % 8));
        else
          write_register(5'(w), 7'(120 + v % 8), rnd_half(), rnd_half());
        wait_idle();
        settle_page(5'(w), 4'd15);
        fill_hold = 30;
        read_register(5'(w), {4'(v), 3'd2});
        wait_event(EVT_FILL, evt_count[EVT_FILL] + 1);
        blocked[w][v]  = 1;
        blocked[w][15] = 1;
        rel_queue.push_back('{warp: 5'(w), pages: 16'h8000 | 16'(1 << v)});
        while (rel_open.size() == 0 && !failed)
          @(negedge clk);
        send_spill(5'(w), 4'd15, model.page_of(5'(w), 4'd15));
        wait_idle();
        fill_hold = 0;
        acks++;
        frees++;
        drops++;
        expect_step(acks, refusals, frees, drops, "spill named by a release held by a filling page");
      end

      // Release that can go ahead refuses a spill of a page it names
      for (int v = 0; v < 16; v++)
        write_register(5'(w), {4'(v), 3'(v)}, rnd_half(), rnd_half());
      wait_idle();
      for (int v = 0; v < 16; v++)
        settle_page(5'(w), 4'(v));
      read_page(5'(w), 4'd15);
      wait_idle();
      evt_ready_pct = 20;
      for (int v = 0; v < 16; v++)
        blocked[w][v] = 1;
      rel_queue.push_back('{warp: 5'(w), pages: 16'hffff});
      while (rel_open.size() == 0 && !failed)
        @(negedge clk);
      // Past the window in which the release is seen one cycle late
      repeat (3)
        @(negedge clk);
      send_spill(5'(w), 4'd15, model.page_of(5'(w), 4'd15));
      wait_idle();
      evt_ready_pct = 100;
      refusals++;
      frees += 16;
      wait_event(EVT_FREE, frees);
      expect_step(acks, refusals, frees, drops, "spill named by a release that can go ahead");
    end
    set_pool(0, 32);
  endtask

  // Warp slots at and above WARP_SLOTS
  task automatic test_warp_range();
    evt_ready_pct = 100;
    set_pool(0, 32);
    fill_page_data(5'd0, 4'd0);
    fill_page_data(5'(SLOTS - 1), 4'd0);
    for (int k = 0; k < 48; k++) begin
      logic [4:0] warp;
      warp = 5'(rnd_range(SLOTS, 31));
      case (k % 4)
        0: read_register(warp, 7'(rnd_range(0, 7)));
        1: write_register(warp, 7'(rnd_range(0, 7)), rnd_half(), rnd_half(), rnd_mask(), rnd_mask());
        2: rel_queue.push_back('{warp: warp, pages: 16'(rnd()) | 16'h0001});
        default: begin
          read_register(5'd0, 7'(rnd_range(0, 7)));
          read_register(5'(SLOTS - 1), 7'(rnd_range(0, 7)));
        end
      endcase
      if (k % 8 == 7)
        wait_idle();
    end
    wait_idle();
    read_page(5'd0, 4'd0);
    read_page(5'(SLOTS - 1), 4'd0);
    wait_idle();
    expect_events(EVT_ERROR, 36, "out-of-range results and releases");
    expect_events(EVT_FAULT, 2, "faults");
    if (model.errors_expected() != 0)
      fail("EVT_ERROR events missing");
    sweep_entries(SLOTS / 2, SLOTS - 1);
  endtask

  // Buffer slots that last held a dropped half
  task automatic test_dropped_slot();
    logic [4:0] warp;
    logic [3:0] vpage;
    int offsets [4];
    int errors;
    evt_ready_pct = 100;
    set_pool(0, 32);
    next_watch = WATCHED;
    warp  = 5'd2;
    vpage = 4'd1;
    owed_page(warp, vpage);

    // First read of each round, in edges after the half. A read also owes the
    // half accepted at the edge after its own, so one round starts a read early.
    offsets = '{0, 1, 2, -1};
    errors  = 0;

    // Five halves a round, so the valid half moves on one slot each round
    for (int round = 0; round < 4; round++) begin
      logic [6:0] register;
      logic       half;
      logic [511:0] data;
      int offset;
      int first;
      int last;
      int push_edge;
      int ids [4];
      int sent;
      register = {vpage, 3'(round)};
      half     = 1'(round);
      data     = rnd_half();
      offset   = offsets[round];

      // Every slot drops a half
      for (int k = 0; k < 4; k++)
        res_queue.push_back('{warp: 5'(SLOTS + 4 * round + k), register: 7'(rnd()), half: 1'(k), mask: 16'hffff,
                              data: rnd_half(), instr: -1});
      errors += 4;
      wait_idle();
      wait_event(EVT_ERROR, errors);
      expect_events(EVT_ERROR, errors, "dropped results");
      cycles(2);

      // New half and reads of its register, one per cycle
      first     = offset < 0 ? offset : 0;
      last      = offset + 3;
      push_edge = -1;
      sent      = 0;
      for (int step = first; step <= last; step++) begin
        if (step == 0) begin
          res_queue.push_back('{warp: warp, register: register, half: half, mask: 16'hffff, data: data, instr: -1});
          if (half)
            owed_hi[vpage][register[2:0]] = data;
          else
            owed_lo[vpage][register[2:0]] = data;
        end
        if (step >= offset) begin
          watch_read(warp, register, 0, ids[sent]);
          sent++;
        end
        @(negedge clk);
        if (push_edge < 0 && step >= 0 && res_queue.size() == 0 && !q_res_valid)
          push_edge = edge_count - 1;
      end
      while (push_edge < 0 && res_queue.size() > 0)
        @(negedge clk);
      if (push_edge < 0)
        push_edge = edge_count - 1;
      wait_idle();

      // RETRY, or OK with the new half
      for (int k = 0; k < 4; k++) begin
        int id;
        id = ids[k];
        if (!read_first.exists(id) || read_first[id] - push_edge != offset + k)
          fail($sformatf("bench: read %0d of round %0d not accepted %0d edges after the half", k, round, offset + k));
        else if (read_ok.exists(id)) begin
          if (read_status[id] != STATUS_OK)
            fail($sformatf("read of warp %0d r%0d %0d edges after the half answered status %0d", warp, register,
                           offset + k, read_status[id]));
          else if (read_lo[id] !== owed_lo[vpage][register[2:0]] || read_hi[id] !== owed_hi[vpage][register[2:0]])
            fail($sformatf("read of warp %0d r%0d %0d edges after the half (round %0d) answered OK without it",
                           warp, register, offset + k, round));
        end else if (!read_retries.exists(id)) begin
          fail($sformatf("read of warp %0d r%0d %0d edges after the half never answered", warp, register, offset + k));
        end
      end
    end

    // Page holds every new half
    for (int r = 0; r < 4; r++) begin
      int id;
      watch_read(warp, {vpage, 3'(r)}, 2, id);
      wait_idle();
      check_watched(id, warp, {vpage, 3'(r)}, "after the dropped-slot rounds");
    end
    expect_events(EVT_ERROR, errors, "dropped results");
    if (model.errors_expected() != 0)
      fail("EVT_ERROR events missing");
  endtask

  // Dropped halves in every buffer slot, with every register page in use
  function automatic logic [511:0] merge_lanes(logic [511:0] old, logic [511:0] data, logic [15:0] mask);
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane])
        old[32*lane +: 32] = data[32*lane +: 32];
    return old;
  endfunction

  function automatic logic [15:0] partial_mask();
    logic [15:0] mask;
    mask = 16'(rnd());
    if (mask == 16'h0000 || mask == 16'hffff)
      mask = 16'h0ff0;
    return mask;
  endfunction

  task automatic kept_half(logic [4:0] warp, logic [6:0] register, logic half, logic [15:0] mask);
    logic [511:0] data;
    int key;
    key  = 128 * warp + register;
    data = rnd_half();
    if (half)
      kept_hi[key] = merge_lanes(kept_hi[key], data, mask);
    else
      kept_lo[key] = merge_lanes(kept_lo[key], data, mask);
    res_queue.push_back('{warp: warp, register: register, half: half, mask: mask, data: data, instr: -1});
  endtask

  task automatic test_dropped_every_entry();
    logic [4:0] warps [2];
    int errors;
    int low;
    int low_most;
    int ids [int];
    evt_ready_pct = 100;
    set_pool(0, 32);
    next_watch = WATCHED;
    warps = '{5'd0, 5'(SLOTS - 1)};

    // Known data in all 32 register pages, page 0 among them
    foreach (warps[i])
      for (int v = 0; v < 16; v++) begin
        for (int r = 0; r < 8; r++) begin
          kept_lo[128 * warps[i] + 8 * v + r] = rnd_half();
          kept_hi[128 * warps[i] + 8 * v + r] = rnd_half();
          write_register(warps[i], 7'(8 * v + r), kept_lo[128 * warps[i] + 8 * v + r],
                         kept_hi[128 * warps[i] + 8 * v + r]);
        end
        wait_idle();
        settle_page(warps[i], 4'(v));
      end
    if (free_pages.size() != 0)
      fail($sformatf("bench: %0d register pages left unused", free_pages.size()));

    // Four halves a round, so the dropped one moves on one buffer entry each
    // round and every entry drops a full and a partial half of each kind.
    errors   = evt_count[EVT_ERROR];
    low_most = 0;
    for (int round = 0; round < 16; round++) begin
      int place;
      logic half;
      logic [15:0] mask;
      place = round % 4;
      half  = 1'(round / 4);
      mask  = round / 8 == 0 ? 16'hffff : partial_mask();
      for (int k = 0; k < 4; k++) begin
        if (k == place)
          res_queue.push_back('{warp: 5'(SLOTS + round), register: 7'(rnd()), half: half, mask: mask,
                                data: rnd_half(), instr: -1});
        else
          kept_half(warps[rnd() % 2], 7'(rnd()), 1'(rnd()), rnd_mask());
      end

      // Ready stays high apart from short waits on the bank
      low = 0;
      while (res_queue.size() > 0 || q_res_valid) begin
        @(negedge clk);
        low = q_res_ready ? 0 : low + 1;
        if (low > low_most)
          low_most = low;
        if (low > 24) begin
          fail($sformatf("q_res_ready low for %0d cycles in round %0d (dropped half in place %0d)", low, round,
                         place));
          return;
        end
      end
      errors++;
      wait_event(EVT_ERROR, errors);
      expect_events(EVT_ERROR, errors, $sformatf("dropped half in place %0d of round %0d", place, round));
      if (model.errors_expected() != 0)
        fail($sformatf("round %0d: EVT_ERROR with vpage 1 missing for warp %0d", round, SLOTS + round));
    end

    // A last register, so that no half waits for a partner
    kept_half(warps[0], 7'd0, 1'b0, 16'hffff);
    kept_half(warps[0], 7'd0, 1'b1, 16'hffff);
    wait_idle();

    // Every register of every page as written
    foreach (warps[i])
      for (int register = 0; register < 128; register++) begin
        int id;
        watch_read(warps[i], 7'(register), 2, id);
        ids[128 * warps[i] + register] = id;
      end
    wait_idle();
    foreach (ids[key]) begin
      int id;
      id = ids[key];
      if (!read_ok.exists(id) || read_status[id] != STATUS_OK)
        fail($sformatf("read of warp %0d r%0d never answered OK", key / 128, key % 128));
      else if (read_lo[id] !== kept_lo[key] || read_hi[id] !== kept_hi[key])
        fail($sformatf("warp %0d r%0d (page %0d) changed by the dropped halves", key / 128, key % 128,
                       model.page_of(5'(key / 128), 4'((key % 128) / 8))));
    end
    expect_events(EVT_ERROR, errors, "dropped halves");
    expect_events(EVT_FAULT, 32, "faults");
    $display("dropped_every_entry: longest ready low %0d cycles", low_most);
  endtask

  // Reset in mid-traffic and an access in the first cycle after it
  task automatic test_reset_traffic();
    for (int round = 0; round < 4; round++) begin
      random_setup();
      gen_on = 1;
      cycles(rnd_range(300, 1500));
      gen_on = 0;
      reset_check(round == 0 ? 16 : rnd_range(16, 40), 0);
      first_access_check();
    end
  endtask

  // Minimum reset from a random start state
  task automatic test_reset_min();
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        random_setup();
        gen_on = 1;
        cycles(rnd_range(100, 1200));
        gen_on = 0;
      end
      reset_check(16, 1);
      first_access_check();
    end
  endtask

  task automatic random_setup();
    gen_warps     = 3;
    gen_vpages    = 3;
    gen_req_pct   = 45;
    gen_res_pct   = 35;
    gen_rel_pct   = 2;
    gen_mem_pct   = 25;
    gen_spill_pct = 2;
    gen_bad_pct   = 3;
    evt_ready_pct = 70;
    auto_spill    = 1;
    grant_delay   = rnd_range(0, 4);
    set_pool(0, 5);
    tile_pages.push_back(5'd29);
    tile_busy[29] = 1;
    cmd_queue.push_back('{op: CMD_CLEAR, warp: '0, vpage: '0, page: 5'd29});
  endtask

  // Reset of a given length; garbage on every input if asked
  task automatic reset_check(int length, bit garbage);
    @(negedge clk);
    rst_n       = 1'b0;
    reset_start = edge_count;
    reset_end   = -1;
    bench_clear();
    for (int k = 0; k < length; k++) begin
      if (garbage)
        drive_garbage();
      @(negedge clk);
    end
    rst_n     = 1'b1;
    reset_end = edge_count;
    q_req_valid   <= 1'b0;
    q_res_valid   <= 1'b0;
    q_rel_valid   <= 1'b0;
    mem_req_valid <= 1'b0;
    pg_cmd_valid  <= 1'b0;
    pg_evt_ready  <= 1'b0;
  endtask

  task automatic drive_garbage();
    q_req_valid   <= 1'(rnd());
    q_req_warp    <= 5'(rnd());
    q_req_reg     <= 7'(rnd());
    q_req_tag     <= 5'(rnd());
    q_req_again   <= 1'(rnd());
    q_res_valid   <= 1'(rnd());
    q_res_warp    <= 5'(rnd());
    q_res_reg     <= 7'(rnd());
    q_res_half    <= 1'(rnd());
    q_res_mask    <= 16'(rnd());
    q_res_data    <= rnd_half();
    q_rel_valid   <= 1'(rnd());
    q_rel_warp    <= 5'(rnd());
    q_rel_pages   <= 16'(rnd());
    mem_req_valid <= 1'(rnd());
    mem_req_write <= 1'(rnd());
    mem_req_page  <= 5'(rnd());
    mem_req_beat  <= 4'(rnd());
    mem_req_mask  <= 16'(rnd());
    mem_req_wdata <= rnd_half();
    mem_req_tag   <= 7'(rnd());
    pg_cmd_valid  <= 1'(rnd());
    pg_cmd_op     <= 3'(rnd());
    pg_cmd_warp   <= 5'(rnd());
    pg_cmd_vpage  <= 4'(rnd());
    pg_cmd_page   <= 5'(rnd());
    pg_evt_ready  <= 1'(rnd());
  endtask

  // Transfers presented from the first cycle after reset are taken at E+4
  task automatic first_access_check();
    logic [511:0] data;
    int release_at;
    release_at = reset_end;
    set_pool(10, 18);
    tile_pages.delete();
    evt_ready_pct = 100;
    data = rnd_half();
    rng_state = rng_state ^ 64'(reset_end);
    q_req_valid   <= 1'b1;
    q_req_warp    <= 5'd1;
    q_req_reg     <= 7'd9;
    q_req_tag     <= 5'd3;
    q_req_again   <= 1'b0;
    req_shown     = '{warp: 5'd1, register: 7'd9, instr: -1, gap: 0, again: 0, fresh: 0};
    req_paired    = 0;
    req_queue.push_back(req_shown);
    q_res_valid   <= 1'b1;
    q_res_warp    <= 5'd2;
    q_res_reg     <= 7'd20;
    q_res_half    <= 1'b0;
    q_res_mask    <= 16'hffff;
    q_res_data    <= data;
    res_shown     = '{warp: 5'd2, register: 7'd20, half: 1'b0, mask: 16'hffff, data: data, instr: -1};
    res_queue.push_back(res_shown);
    mem_req_valid <= 1'b1;
    mem_req_write <= 1'b1;
    mem_req_page  <= 5'd31;
    mem_req_beat  <= 4'd5;
    mem_req_mask  <= 16'hffff;
    mem_req_wdata <= data;
    mem_req_tag   <= mem_tag_next;
    mem_shown     = '{write: 1, page: 5'd31, beat: 4'd5, mask: 16'hffff, wdata: data, kind: MEM_TILE, warp: '0,
                      vpage: '0, expect_data: '0, expect_known: 0};
    mem_queue.push_back(mem_shown);
    pg_cmd_valid  <= 1'b1;
    pg_cmd_op     <= CMD_CLEAR;
    pg_cmd_warp   <= '0;
    pg_cmd_vpage  <= '0;
    pg_cmd_page   <= 5'd30;
    cmd_shown     = '{op: CMD_CLEAR, warp: '0, vpage: '0, page: 5'd30};
    cmd_queue.push_back(cmd_shown);
    tile_busy[30] = 1;
    pg_evt_ready  <= 1'b1;

    // Readies low until E+3, every transfer taken at E+4
    expect_first_accept = 1;
    while (edge_count <= release_at + 4)
      @(negedge clk);
    expect_first_accept = 0;
    if (last_accept_edge != release_at + 4)
      fail($sformatf("first transfers accepted at %0d, expected E+4 = %0d", last_accept_edge, release_at + 4));
    wait_idle();
    write_register(5'd2, 7'd21, rnd_half(), rnd_half());
    read_register(5'd2, 7'd20);
    read_register(5'd1, 7'd9);
    mem_queue.push_back('{write: 0, page: 5'd31, beat: 4'd5, mask: '0, wdata: '0, kind: MEM_TILE, warp: '0, vpage: '0,
                          expect_data: '0, expect_known: 0});
    res_queue.push_back('{warp: 5'd2, register: 7'd20, half: 1'b1, mask: 16'hffff, data: rnd_half(), instr: -1});
    wait_idle();
    settle_page(5'd2, 4'd2);
    read_page(5'd2, 4'd2);
    wait_idle();
  endtask

  // ==========================================================================
  // Record ends (specification, section Faults, retries and fills; Storage
  // Allocator Interface, section Page-control handshakes). A refused new read
  // adds 1 to its page's count, making a record with a count of 1 when the
  // page has none. A read sent again that
  // is answered OK takes 1 off and ends the record at 0. CMD_SPILL is refused
  // while a record names the entry, so the entry stays RESIDENT until every
  // counted read has been sent again and answered OK, and a counted read is
  // answered OK the first time that it is sent after its entry turns
  // RESIDENT. Once the record has ended, a spill of the RESIDENT entry with
  // no release and no half waiting is acknowledged, as for a page that never
  // had a record.
  // ==========================================================================
  function automatic logic [4:0] key_warp(int key);
    return 5'(key / 16);
  endfunction

  function automatic logic [3:0] key_vpage(int key);
    return 4'(key % 16);
  endfunction

  // Entries written in full, then spilled, so that a read of each is refused
  // and owes a fill
  task automatic record_spilled(int keys [$]);
    foreach (keys[k])
      fill_page_data(key_warp(keys[k]), key_vpage(keys[k]));
    foreach (keys[k])
      owed_spill(key_warp(keys[k]), key_vpage(keys[k]));
  endtask

  // Refused reads answered, fills released, then every entry RESIDENT
  task automatic record_resident(int keys [$], string what);
    int start;
    start = edge_count;
    while ((req_queue.size() > 0 || q_req_valid || model.outstanding_reads() > 0) && !failed) begin
      if (edge_count - start > 4000) begin
        fail($sformatf("bench: %s: refused reads not answered in 4000 edges", what));
        return;
      end
      @(negedge clk);
    end
    fill_hold = 0;
    start = edge_count;
    foreach (keys[k])
      while (model.state_of(key_warp(keys[k]), key_vpage(keys[k])) != M_RESIDENT && !failed) begin
        if (edge_count - start > 2000 + 600 * keys.size()) begin
          fail($sformatf("%s: warp %0d vpage %0d not RESIDENT again after its refused read owed it a fill", what,
                         key_warp(keys[k]), key_vpage(keys[k])));
          return;
        end
        @(negedge clk);
      end
    wait_idle();
  endtask

  // A counted read sent again (q_req_again) must be answered OK at this send
  task automatic record_again(logic [4:0] warp, logic [6:0] register, string what, string test);
    int id;
    if (!(refused_waiting.exists(128 * warp + register) && refused_waiting[128 * warp + register] > 0)) begin
      fail($sformatf("bench: %s: no refused read of warp %0d r%0d waits to be sent again", test, warp, register));
      return;
    end
    watch_read(warp, register, 0, id);
    wait_idle();
    if (read_retries.exists(id) || !read_ok.exists(id) || read_status[id] != STATUS_OK)
      fail($sformatf("%s: %s: read of warp %0d r%0d sent again on its RESIDENT page was not answered OK; a counted read is answered OK the first time it is sent after its entry turns RESIDENT, since CMD_SPILL is refused while a record names the entry",
                     test, what, warp, register));
  endtask

  // 24 pages refused once each, so that 24 records stand at once, the newest
  // first. No refusal follows, so each record stays where it was made while
  // the others end: every one of the 24 records ends from its own place. Each
  // page is refused as a victim while its record stands, its read sent again
  // is answered OK, and the spill that follows is acknowledged, while a page
  // whose record still stands is refused.
  task automatic test_record_slots();
    int keys [$];
    int ids [RECORDS];
    int order [$];
    int key;
    int newer;
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    for (int k = 0; k < RECORDS; k++)
      keys.push_back(16 * (k / 8) + k % 8);
    record_spilled(keys);

    // One refused read a page, oldest first, each owing its page a fill
    fill_hold = 1 << 30;
    foreach (keys[k])
      watch_read(key_warp(keys[k]), {key_vpage(keys[k]), 3'(k % 8)}, 0, ids[k]);
    record_resident(keys, "record slots");
    if (failed)
      return;
    foreach (keys[k])
      if (!read_retries.exists(ids[k]) || read_ok.exists(ids[k]))
        fail($sformatf("bench: record slots: read of warp %0d vpage %0d was not refused on its SPILLED entry",
                       key_warp(keys[k]), key_vpage(keys[k])));
    if (model.records_held() != RECORDS)
      fail($sformatf("bench: record slots: %0d records held, expected %0d", model.records_held(), RECORDS));
    foreach (keys[k])
      if (model.record_count(key_warp(keys[k]), key_vpage(keys[k])) != 1)
        fail($sformatf("bench: record slots: warp %0d vpage %0d counts %0d reads, expected 1", key_warp(keys[k]),
                       key_vpage(keys[k]), model.record_count(key_warp(keys[k]), key_vpage(keys[k]))));

    // Every page is held by its record
    foreach (keys[k])
      spill_expect(key_warp(keys[k]), key_vpage(keys[k]), 0,
                   $sformatf("record %0d of %0d newer, count 1, its read not yet sent again (CMD_SPILL is refused while a record names the entry)",
                             RECORDS - 1 - k, RECORDS - 1), "record slots");

    // Records ended in a scrambled order, newest, oldest and all between
    for (int j = 0; j < RECORDS; j++)
      order.push_back((RECORDS - 1 + 7 * j) % RECORDS);
    foreach (order[j]) begin
      int k;
      k   = order[j];
      key = keys[k];
      record_again(key_warp(key), {key_vpage(key), 3'(k % 8)},
                   $sformatf("the only read counted by a record with %0d newer records", RECORDS - 1 - k),
                   "record slots");
      spill_expect(key_warp(key), key_vpage(key), 1,
                   $sformatf("record with %0d newer records, after its only counted read was sent again and answered OK (a read sent again that is answered OK takes 1 off and ends the record at 0; the entry is RESIDENT with no release and no half waiting, so CMD_SPILL is acknowledged)",
                             RECORDS - 1 - k), "record slots");
      if (j + 1 < RECORDS) begin
        newer = keys[order[j + 1]];
        spill_expect(key_warp(newer), key_vpage(newer), 0,
                     "a page whose record still stands after another page's record ended (CMD_SPILL is refused while a record names the entry)",
                     "record slots");
      end
      if (failed)
        return;
    end
    if (model.records_held() != 0)
      fail($sformatf("bench: record slots: %0d records left, expected none", model.records_held()));
    $display("record slots: %0d records made at once, each refused as a victim, each ended by its read sent again and answered OK, then acknowledged as a victim",
             RECORDS);
  endtask

  // Pages with 4 to 8 refused reads of distinct registers each (+pages=N
  // pages, 6 by default, up to 24), all records standing at once. After each
  // read sent again and answered OK but the last, the page is still refused as
  // a victim and the next read is answered OK at its first send; after the
  // last, the spill is acknowledged.
  task automatic test_record_count();
    int keys [$];
    int ids [$];
    int pages;
    int reads;
    int index;
    logic [4:0] warp;
    logic [3:0] vpage;
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    pages = 6;
    void'($value$plusargs("pages=%d", pages));
    if (pages < 1 || pages > RECORDS)
      fail($sformatf("bench: record count: +pages=%0d out of 1 to %0d", pages, RECORDS));
    for (int k = 0; k < pages; k++)
      keys.push_back(16 * (4 + k / 8) + k % 8);
    record_spilled(keys);

    // All reads of a page refused before its fill, which is held back
    fill_hold = 1 << 30;
    foreach (keys[k])
      for (int r = 0; r < 4 + k % 5; r++) begin
        int id;
        watch_read(key_warp(keys[k]), {key_vpage(keys[k]), 3'(r)}, 0, id);
        ids.push_back(id);
      end
    record_resident(keys, "record count");
    if (failed)
      return;
    foreach (ids[i])
      if (!read_retries.exists(ids[i]) || read_ok.exists(ids[i]))
        fail("bench: record count: a read of a SPILLED or FILLING entry was not refused");
    foreach (keys[k])
      if (model.record_count(key_warp(keys[k]), key_vpage(keys[k])) != 4 + k % 5)
        fail($sformatf("bench: record count: warp %0d vpage %0d counts %0d reads, expected %0d", key_warp(keys[k]),
                       key_vpage(keys[k]), model.record_count(key_warp(keys[k]), key_vpage(keys[k])), 4 + k % 5));

    // Reads sent again one at a time, page by page, the other records standing
    foreach (keys[k]) begin
      warp  = key_warp(keys[k]);
      vpage = key_vpage(keys[k]);
      reads = 4 + k % 5;
      spill_expect(warp, vpage, 0,
                   $sformatf("%0d counted reads waiting, none sent again (CMD_SPILL is refused while a record names the entry)",
                             reads), "record count");
      for (int r = 0; r < reads; r++) begin
        record_again(warp, {vpage, 3'(r)},
                     $sformatf("read %0d of %0d counted by its page's record, %0d answered OK before it", r + 1, reads, r),
                     "record count");
        if (r + 1 < reads)
          spill_expect(warp, vpage, 0,
                       $sformatf("%0d of %0d counted reads answered OK and %0d still waiting (the record ends only at a count of 0, and CMD_SPILL is refused while it stands)",
                                 r + 1, reads, reads - r - 1), "record count");
        else
          spill_expect(warp, vpage, 1,
                       $sformatf("all %0d counted reads sent again and answered OK (the record ended at 0; the entry is RESIDENT with no release and no half waiting, so CMD_SPILL is acknowledged)",
                                 reads), "record count");
        if (failed)
          return;
      end
    end
    if (model.records_held() != 0)
      fail($sformatf("bench: record count: %0d records left, expected none", model.records_held()));
    $display("record count: %0d pages with 4 to 8 counted reads each, held until the last read sent again was answered OK",
             pages);
  endtask

  // ==========================================================================
  // Counts of 32 and more
  // ==========================================================================
  bit  high_watch;
  bit  high_req_ready [int];
  bit  high_res_ready [int];
  int  high_res_taken [$];
  int  high_count_most;
  logic [4:0] high_warp;
  logic [3:0] high_vpage;

  // Readies as sampled at each edge, and the highest count of the watched page
  always @(posedge clk)
    if (high_watch && !failed) begin
      high_req_ready[edge_count] = q_req_ready;
      high_res_ready[edge_count] = q_res_ready;
      if (q_res_valid && q_res_ready)
        high_res_taken.push_back(edge_count);
      if (model.record_count(high_warp, high_vpage) > high_count_most)
        high_count_most = model.record_count(high_warp, high_vpage);
    end

  // Ready of the request (0) or result (1) port at every edge from first to last
  function automatic string ready_span(bit result, bit level, int first, int last, string why, string test);
    string name;
    bit seen;
    name = result ? "q_res_ready" : "q_req_ready";
    for (int e = first; e <= last; e++) begin
      if (result ? !high_res_ready.exists(e) : !high_req_ready.exists(e))
        return $sformatf("bench: %s: %s not sampled at edge %0d", test, name, e);
      seen = result ? high_res_ready[e] : high_req_ready[e];
      if (seen != level)
        return $sformatf("%s: %s %s at edge %0d, expected %s at every edge from %0d to %0d (%s)", test, name,
                         seen ? "high" : "low", e, level ? "high" : "low", first, last, why);
    end
    return "";
  endfunction

  // First edge from first to last at which q_req_ready is at level, -1 when none
  function automatic int ready_edge(bit level, int first, int last);
    for (int e = first; e <= last; e++)
      if (high_req_ready.exists(e) && high_req_ready[e] == level)
        return e;
    return -1;
  endfunction

  // Reads drained, or the rest held back by q_req_ready
  task automatic high_drain(int limit);
    int start;
    start = edge_count;
    while ((q_req_valid || req_queue.size() > 0 || model.outstanding_reads() > 0) && !failed &&
           edge_count - start < limit)
      @(negedge clk);
  endtask

  // A counted read sent again must be answered OK at this send. Other work,
  // such as a result held by q_res_ready, stays open.
  task automatic high_again(logic [4:0] warp, logic [6:0] register, string test, output int id);
    int start;
    id = -1;
    if (!(refused_waiting.exists(128 * warp + register) && refused_waiting[128 * warp + register] > 0)) begin
      fail($sformatf("bench: %s: no refused read of warp %0d r%0d waits to be sent again", test, warp, register));
      return;
    end
    watch_read(warp, register, 0, id);
    start = edge_count;
    while (!read_ok.exists(id) && !read_retries.exists(id) && !failed && edge_count - start < 400)
      @(negedge clk);
    if (read_retries.exists(id) || !read_ok.exists(id) || read_status[id] != STATUS_OK)
      fail($sformatf("%s: read of warp %0d r%0d sent again on its RESIDENT page was not answered OK at this send",
                     test, warp, register));
  endtask

  // A spilled page (warp 2 vpage 5) read +reads=N times (40 by default), back
  // to back and all new reads, while its fill is held back. Every read
  // accepted before the CMD_FILLED at D is refused and counted. The count
  // reaches 32 at R+3 of the 32nd read, so q_req_ready is low from the edge
  // after and stays low until the entry turns RESIDENT at D, and q_res_ready
  // stays low until a read sent again takes the count below 32, which a
  // result half of another page offered meanwhile shows. Each read sent again
  // is answered OK at once, and the page is refused as a victim until the
  // last one. With hit set, a lone half of r7 accepted first starts the fill,
  // the burst reads r0 to r6, and once the entry is RESIDENT new reads of r7
  // hit that half, which holds q_req_ready low until it is written alone.
  task automatic record_high(bit hit);
    logic [4:0] warp;
    logic [3:0] vpage;
    logic [4:0] other;
    int keys [$];
    int ids [$];
    int hit_ids [$];
    int reads;
    int refused;
    int hits;
    int count;
    int first;
    int reach;
    int filled;
    int fall;
    int hit_edge;
    int hold_first;
    int hold_end;
    int settled;
    int start;
    int id;
    string late;
    string test;
    test  = hit ? "record high hit" : "record high";
    hits  = 0;
    reads = 40;
    void'($value$plusargs("reads=%d", reads));

    // Below a count of 32 the result of the other page is taken at once and
    // the lone half is written before any read can hit it
    if (reads < (hit ? 32 : 1) || reads > 64)
      fail($sformatf("bench: %s: +reads=%0d out of %0d to 64", test, reads, hit ? 32 : 1));
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    warp  = 5'd2;
    vpage = 4'd5;
    other = 5'd6;
    fill_page_data(other, 4'd1);
    keys.push_back(16 * warp + vpage);
    record_spilled(keys);

    // Lone half of r7, whose lookup starts the fill
    fill_hold = 1 << 30;
    if (hit) begin
      res_queue.push_back('{warp: warp, register: {vpage, 3'd7}, half: 0, mask: 16'hffff, data: rnd_half(),
                            instr: -1});
      while ((res_queue.size() > 0 || q_res_valid) && !failed)
        @(negedge clk);
      cycles(4);
    end

    // Burst of new reads
    high_warp       = warp;
    high_vpage      = vpage;
    high_count_most = 0;
    high_req_ready.delete();
    high_res_ready.delete();
    high_res_taken.delete();
    filled_log.delete();
    high_watch = 1;
    for (int k = 0; k < reads; k++) begin
      watch_read(warp, {vpage, 3'(k % (hit ? 7 : 8))}, 0, id, 1);
      ids.push_back(id);
    end
    high_drain(reads + 40);

    // Result of another page offered, then the fill let go
    write_register(other, 7'd11, rnd_half(), rnd_half());
    cycles(20);
    fill_hold = 0;
    start = edge_count;
    while (filled_log.size() == 0 && !failed && edge_count - start < 1000)
      @(negedge clk);
    if (filled_log.size() == 0) begin
      fail($sformatf("%s: warp %0d vpage %0d not filled within 1000 edges of the fill let go", test, warp, vpage));
      return;
    end
    filled = filled_log[0].stamp;
    high_drain(400);
    cycles(8);

    // Burst outcomes
    refused = 0;
    foreach (ids[k]) begin
      if (!read_first.exists(ids[k])) begin
        fail($sformatf("%s: new read %0d of %0d never accepted", test, k + 1, reads));
        return;
      end
      if (read_first[ids[k]] < filled) begin
        if (!read_retries.exists(ids[k]))
          fail($sformatf("%s: new read %0d accepted at %0d, before the CMD_FILLED at %0d, was not refused", test,
                         k + 1, read_first[ids[k]], filled));
        refused++;
      end else if (read_retries.exists(ids[k]) || !read_ok.exists(ids[k])) begin
        fail($sformatf("%s: new read %0d accepted at %0d, after the CMD_FILLED at %0d, was not answered OK", test,
                       k + 1, read_first[ids[k]], filled));
      end
    end
    count   = refused;
    first   = read_first[ids[0]];
    reach   = -1;
    settled = filled + 2;
    late    = "";
    if (model.record_count(warp, vpage) != count)
      fail($sformatf("%s: warp %0d vpage %0d counts %0d reads, expected the %0d refused new reads", test, warp, vpage,
                     model.record_count(warp, vpage), count));
    if (refused >= 32) begin
      reach = read_first[ids[31]] + 3;
      check(ready_span(0, 1, first, reach + 1, "count below 32 until the 32nd read takes effect at R+3", test));
      check(ready_span(0, 0, reach + 2, filled + 3, "count of 32 or more and the entry's RESIDENT write not yet in the records",
                       test));
      check(ready_span(1, 1, first, reach + 1, "count below 32 until the 32nd read takes effect at R+3", test));

      // A late rise is reported at the end, so that the checks after it still run
      settled = ready_edge(1, filled + 4, edge_count - 1);
      if (settled < 0) begin
        fail($sformatf("%s: q_req_ready still low at edge %0d after the CMD_FILLED at D=%0d", test, edge_count - 1,
                       filled));
        return;
      end
      if (settled != filled + 4)
        late = $sformatf("%s: q_req_ready rose again at edge D+%0d (sampled high from D+%0d), expected D+3, with D=%0d the edge that accepted CMD_FILLED: the records see the entry RESIDENT after edge D+2",
                         test, settled - filled - 1, settled - filled, filled);
    end else begin
      check(ready_span(0, 1, first, filled + 1, "count below 32", test));
    end
    if (reach >= 0)
      $display("%s: %0d of %0d new reads accepted back to back and refused, count 32 at edge %0d, CMD_FILLED at D=%0d, q_req_ready high again from D+%0d",
               test, refused, reads, reach, filled, settled - filled - 1);
    else
      $display("%s: %0d new reads accepted back to back and refused, no hold", test, refused);

    // New reads of r7 hit its lone half, then reads of r0 to r3
    if (hit) begin
      for (int k = 0; k < 8; k++) begin
        watch_read(warp, {vpage, k < 4 ? 3'd7 : 3'(k - 4)}, 0, id, 1);
        hit_ids.push_back(id);
      end
      high_drain(400);
      hit_edge = read_first[hit_ids[0]];
      if (!read_retries.exists(hit_ids[0]))
        fail($sformatf("%s: new read of r7 accepted at %0d on its lone buffered half not refused", test, hit_edge));
      hits = 0;
      foreach (hit_ids[k])
        if (read_retries.exists(hit_ids[k]))
          hits++;
      count += hits;
      if (model.record_count(warp, vpage) != count)
        fail($sformatf("%s: warp %0d vpage %0d counts %0d reads after %0d hits, expected %0d", test, warp, vpage,
                       model.record_count(warp, vpage), hits, count));

      // Hit known after the lookup at H+1 at the earliest, so low from H+3
      hold_first = ready_edge(0, hit_edge + 1, edge_count - 1);
      hold_end   = hold_first < 0 ? -1 : ready_edge(1, hold_first, edge_count - 1);
      if (hold_first < hit_edge + 3 || hold_first > hit_edge + 5)
        fail($sformatf("%s: q_req_ready first low at edge %0d after the hit of r7 accepted at H=%0d, expected H+3 to H+5",
                       test, hold_first, hit_edge));
      else if (hold_end < 0 || hold_end > hit_edge + 20)
        fail($sformatf("%s: q_req_ready low from edge %0d still low at %0d, the hit half not written within 20 edges of H=%0d",
                       test, hold_first, hold_end < 0 ? edge_count - 1 : hold_end, hit_edge));
      if (failed)
        return;
      check(ready_span(0, 1, settled, hold_first - 1, "entry RESIDENT and no hit half waiting", test));
      settled = hold_end;
      $display("%s: %0d of 4 new reads of r7 refused on its lone half, q_req_ready low from H+%0d to H+%0d, count %0d",
               test, hits, hold_first - hit_edge, hold_end - 1 - hit_edge, count);
    end

    // Counted reads sent again one at a time, the page refused as a victim
    // until the last is answered OK
    fall = -1;
    for (int r = 0; r < 8; r++)
      while (refused_waiting.exists(128 * warp + 8 * vpage + r) && refused_waiting[128 * warp + 8 * vpage + r] > 0 &&
             !failed) begin
        spill_now(warp, vpage, 0, $sformatf("%0d counted reads waiting", count), test);
        high_again(warp, {vpage, 3'(r)}, test, id);
        if (failed)
          return;
        count--;
        if (count == 31)
          fall = read_first[id] + 3;
        if (count > 0 && model.record_count(warp, vpage) != count)
          fail($sformatf("%s: warp %0d vpage %0d counts %0d reads, expected %0d", test, warp, vpage,
                         model.record_count(warp, vpage), count));
      end
    if (count != 0)
      fail($sformatf("bench: %s: %0d counted reads have no refused read left to send again", test, count));
    spill_now(warp, vpage, 1, "every counted read sent again and answered OK", test);
    if (model.records_held() != 0)
      fail($sformatf("%s: %0d records left after the last counted read was answered OK", test, model.records_held()));
    high_watch = 0;
    if (high_count_most > 52 || high_count_most != refused + hits)
      fail($sformatf("%s: count reached %0d, expected %0d and at most 52", test, high_count_most, refused + hits));
    check(ready_span(0, 1, settled, edge_count - 1, "entry RESIDENT and no hit half waiting", test));

    // Result held while the count was 32 or more
    if (reach >= 0) begin
      if (fall < 0)
        fail($sformatf("bench: %s: no read sent again took the count below 32", test));
      check(ready_span(1, 0, reach + 2, fall + 1, "count of 32 or more", test));
      check(ready_span(1, 1, fall + 2, fall + 2, "count below 32", test));
      if (high_res_taken.size() == 0 || high_res_taken[0] != fall + 2)
        fail($sformatf("%s: offered result half accepted at edge %0d, expected %0d, the edge after the count fell below 32 at %0d",
                       test, high_res_taken.size() > 0 ? high_res_taken[0] : -1, fall + 2, fall));
    end
    read_register(other, 7'd11);
    wait_idle();
    $display("%s: count at most %0d, %0d reads sent again and answered OK at once, result half accepted at edge %0d (count below 32 at %0d), victim acknowledged after the last",
             test, high_count_most, refused + hits, high_res_taken.size() > 0 ? high_res_taken[0] : -1, fall);
    check(late);
  endtask

  // ==========================================================================
  // Spill beside a refused read of its page
  // ==========================================================================
  // Half 0 of r8 (warp 0, vpage 1) waits alone in the half-buffer of its
  // RESIDENT entry when CMD_SPILL, accepted at C, meets a new read of r8. The
  // entry would turn SPILLING at M = C+3, and a read accepted at R changes the
  // records at R+3. A read accepted at C-1 has its record by the decision, and
  // one accepted at C or C+1 (M-3 or M-2) is refused with its change still on
  // its way, so the spill is refused at all three. A read accepted at C+2
  // (M-1) finds the entry SPILLING, and the spill is acknowledged. Either way,
  // 70 new reads of the page then meet an entry that is not RESIDENT, so the
  // count reaches 32 and q_req_ready is held low until the held fill makes
  // the entry RESIDENT.
  localparam int RACE_READS = 70;

  bit race_ready [int];

  function automatic string race_edge_name(int offset);
    return $sformatf("C%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // One edge, noting q_req_ready as that edge set it
  task automatic race_edge();
    @(negedge clk);
    race_ready[edge_count - 1] = q_req_ready;
  endtask

  task automatic test_spill_race();
    string verdicts;
    string outcome;
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 4);
    verdicts = "";
    for (int offset = -1; offset <= 2; offset++) begin
      race_round(offset, outcome);
      verdicts = {verdicts, outcome};
      if (failed)
        return;
    end
    $display("spill race: CMD_SPILL at C beside a read of r8 accepted at%s", verdicts);
  endtask

  task automatic race_round(int offset, output string outcome);
    logic [4:0] warp;
    logic [3:0] vpage;
    logic [6:0] register;
    int ids [RACE_READS];
    int counted [$];
    int id;
    int acks;
    int refusals;
    int start;
    int stalled;
    int reach;
    int filled;
    int rise;
    int count;
    int waiting;
    bit acked;
    bit refuse;
    string at;
    warp     = 5'd0;
    vpage    = 4'd1;
    register = {vpage, 3'd0};
    refuse   = offset <= 1;
    at       = race_edge_name(offset);
    outcome  = "";

    // Lone half of a RESIDENT entry
    res_queue.push_back('{warp: warp, register: register, half: 0, mask: 16'hffff, data: rnd_half(), instr: -1});
    start = edge_count;
    while ((model.state_of(warp, vpage) != M_RESIDENT || cmd_queue.size() > 0 || pg_cmd_valid) && !failed) begin
      if (edge_count - start > 400) begin
        fail("bench: spill race: warp 0 vpage 1 not RESIDENT after its fault");
        return;
      end
      @(negedge clk);
    end
    cycles(40);

    // Spill and read
    fill_hold = 1 << 30;
    acks      = evt_count[EVT_SPILL_ACK];
    refusals  = evt_count[EVT_SPILL_REFUSE];
    if (offset < 0) begin
      watch_read(warp, register, 0, id);
      cycles(-offset);
      send_spill(warp, vpage, model.page_of(warp, vpage));
    end else begin
      send_spill(warp, vpage, model.page_of(warp, vpage));
      cycles(offset);
      watch_read(warp, register, 0, id);
    end
    start = edge_count;
    while (((evt_count[EVT_SPILL_ACK] == acks && evt_count[EVT_SPILL_REFUSE] == refusals) ||
            (!read_retries.exists(id) && !read_ok.exists(id))) && !failed) begin
      if (edge_count - start > 400) begin
        fail($sformatf("spill race: %s: spill or read of r8 not answered in 400 edges", at));
        return;
      end
      @(negedge clk);
    end
    if (read_first[id] - spill_accept_edge != offset)
      fail($sformatf("bench: spill race: read of r8 accepted at %s, expected %s",
                     race_edge_name(read_first[id] - spill_accept_edge), at));
    if (!read_retries.exists(id) || read_ok.exists(id))
      fail($sformatf("spill race: %s: read of r8 on the lone half answered OK", at));
    acked   = evt_count[EVT_SPILL_ACK] > acks;
    outcome = $sformatf(" %s:%s", at, acked ? "ack" : "refuse");

    // A refused spill leaves the page RESIDENT until its read is sent again.
    // The verdict is judged after the burst, so that a spill wrongly
    // acknowledged still shows what it does to the count.
    if (acked) begin
      counted.push_back(read_first[id]);
    end else begin
      record_again(warp, register, $sformatf("read of r8 accepted at %s", at), "spill race");
      spill_expect(warp, vpage, 1, "vpage 1 after the read refused beside the last spill was answered OK",
                   "spill race");
    end

    // New reads while the fill is held
    race_ready.delete();
    for (int k = 0; k < RACE_READS; k++)
      watch_read(warp, {vpage, 3'(k % 8)}, 0, ids[k], 1);
    start   = edge_count;
    stalled = 0;
    while (stalled < 100 && (req_queue.size() > 0 || q_req_valid) && !failed) begin
      if (edge_count - start > 2000) begin
        fail($sformatf("spill race: %s: new reads neither taken nor held in 2000 edges", at));
        return;
      end
      race_edge();
      stalled = q_req_valid && !q_req_ready ? stalled + 1 : 0;
    end
    fill_hold = 0;
    start = edge_count;
    while ((req_queue.size() > 0 || q_req_valid || model.outstanding_reads() > 0 ||
            model.state_of(warp, vpage) != M_RESIDENT) && !failed) begin
      if (edge_count - start > 2000) begin
        fail($sformatf("spill race: %s: new reads not answered in 2000 edges after the fill was let go", at));
        return;
      end
      race_edge();
    end
    repeat (8)
      race_edge();
    wait_idle();
    if (failed)
      return;

    // Spill verdict
    if (acked && refuse)
      fail($sformatf("spill race: %s: spill acknowledged, expected EVT_SPILL_REFUSE (the read of r8, accepted at M-%0d, was refused and %s at the decision)",
                     at, 3 - offset, offset < 0 ? "its record named the entry" : "its change to the records had not yet taken effect"));
    if (!acked && !refuse)
      fail($sformatf("spill race: %s: spill refused, expected EVT_SPILL_ACK (the read of r8, accepted at M-1, finds the entry SPILLING)",
                     at));

    // New reads refused until the CMD_FILLED at D, answered OK from D on
    filled = -1;
    foreach (filled_log[i])
      if (filled_log[i].warp == warp && filled_log[i].vpage == vpage)
        filled = filled_log[i].stamp;
    for (int k = 0; k < RACE_READS; k++) begin
      if (read_first[ids[k]] < filled) begin
        if (!read_retries.exists(ids[k]) || read_ok.exists(ids[k]))
          fail($sformatf("spill race: %s: new read %0d of r%0d accepted at %0d, before the CMD_FILLED at %0d, answered OK",
                         at, k, 8 * vpage + k % 8, read_first[ids[k]], filled));
        counted.push_back(read_first[ids[k]]);
      end else if (read_retries.exists(ids[k])) begin
        fail($sformatf("spill race: %s: new read %0d of r%0d accepted at %0d, after the CMD_FILLED at %0d, answered RETRY",
                       at, k, 8 * vpage + k % 8, read_first[ids[k]], filled));
      end
    end
    counted.sort();
    count = counted.size();
    if (model.record_count(warp, vpage) != count)
      fail($sformatf("bench: spill race: %s: record counts %0d reads, %0d refused", at,
                     model.record_count(warp, vpage), count));
    if (count < 32) begin
      fail($sformatf("bench: spill race: %s: only %0d reads counted before the fill", at, count));
      return;
    end
    if (count > COUNT_LIMIT)
      fail($sformatf("spill race: %s: %0d reads counted, above %0d", at, count, COUNT_LIMIT));

    // Hold from the edge after the count reached 32 until the entry is
    // RESIDENT. A read accepted at D finds it RESIDENT in its lookup cycle,
    // which ends at D+2, so the ready rises by D+3.
    reach = counted[31] + 3;
    rise  = -1;
    for (int e = reach + 1; e <= filled + 8 && rise < 0; e++)
      if (race_ready.exists(e) && race_ready[e])
        rise = e;
    $display("spill race: %s: %0d reads counted, count 32 after edge %0d, q_req_ready low from %0d to %0d, CMD_FILLED at %0d",
             at, count, reach, reach + 1, rise - 1, filled);
    if (!race_ready.exists(reach) || !race_ready[reach])
      fail($sformatf("spill race: %s: q_req_ready low before the count reached 32 after edge %0d", at, reach));
    for (int e = reach + 1; e < filled; e++)
      if (race_ready[e])
        fail($sformatf("spill race: %s: q_req_ready high at edge %0d, with the count 32 or more since edge %0d and the entry not RESIDENT before the CMD_FILLED at %0d",
                       at, e, reach, filled));
    if (rise < 0 || rise > filled + 3)
      fail($sformatf("spill race: %s: q_req_ready still low 3 edges after the CMD_FILLED at %0d", at, filled));

    // Counted reads sent again one at a time, the page held until the last
    spill_expect(warp, vpage, 0, $sformatf("%s: %0d counted reads waiting", at, count), "spill race");
    waiting = count;
    for (int r = 0; r < 8; r++)
      while (refused_waiting.exists(128 * warp + 8 * vpage + r) && refused_waiting[128 * warp + 8 * vpage + r] > 0 &&
             !failed) begin
        record_again(warp, {vpage, 3'(r)}, $sformatf("%s: counted read %0d of %0d", at, count - waiting + 1, count),
                     "spill race");
        waiting--;
        if (waiting == count / 2 || waiting == 1)
          spill_expect(warp, vpage, 0, $sformatf("%s: %0d of %0d counted reads still waiting", at, waiting, count),
                       "spill race");
      end
    if (waiting != 0)
      fail($sformatf("bench: spill race: %s: %0d counted reads left unsent", at, waiting));
    spill_expect(warp, vpage, 1, $sformatf("%s: all %0d counted reads answered OK", at, count), "spill race");
    release_warp(warp, 16'(1) << vpage);
  endtask

  // ==========================================================================
  // Counts of 32 and more in deeper record slots
  // ==========================================================================
  // Page P (warp 2 vpage 5) is refused 32 times or more while its fill is
  // held, and +depth=K other spilled pages (1 to 23, 5 by default) are then
  // refused once each, so that P's record moves back one slot for each. The
  // first round lets P turn RESIDENT before the other pages are read, one at
  // a time, so that its record and its RESIDENT note move from slot 0 to K.
  // While there is room (K up to 22), a page Q refused between P's first read
  // and the rest keeps a record that has not turned RESIDENT just behind P's.
  // A result half of warp 8 vpage 9 offered meanwhile shows the hold of
  // q_res_ready until the count falls below 32. The second round reads the other
  // pages right behind P's 32nd read while P is not RESIDENT. Only the reads
  // accepted in the four edges before the hold acts get in, so P waits for
  // its fill in slot min(K, 4), and the rest push it on to K from D+3.
  //
  // The RESIDENT round goes first, while no slot holds a note left by an
  // earlier record, so that a note not carried along with P's record shows.
  localparam int         DEEP_WINDOW = 4;
  localparam logic [4:0] DEEP_WARP   = 5'd2;
  localparam logic [3:0] DEEP_VPAGE  = 4'd5;
  localparam logic [4:0] DEEP_OTHER  = 5'd8;
  localparam int         DEEP_BEHIND = 16 * 8 + 2;

  // Place of a page's record, 0 for the newest, -1 when it has none
  function automatic int record_place(logic [4:0] warp, logic [3:0] vpage);
    foreach (model.records[i])
      if (model.records[i].warp == warp && model.records[i].vpage == vpage)
        return i;
    return -1;
  endfunction

  task automatic test_record_high_deep();
    int keys [$];
    int pages [$];
    int depth;
    depth = 5;
    void'($value$plusargs("depth=%d", depth));
    if (depth < 1 || depth > RECORDS - 1) begin
      fail($sformatf("bench: record high deep: +depth=%0d out of 1 to %0d", depth, RECORDS - 1));
      return;
    end
    evt_ready_pct = 100;
    next_watch    = WATCHED;
    set_pool(0, 32);
    for (int j = 0; j < depth; j++)
      pages.push_back(16 * (4 + j / 8) + j % 8);
    fill_page_data(DEEP_OTHER, 4'd9);
    keys = pages;
    keys.push_back(16 * DEEP_WARP + DEEP_VPAGE);
    keys.push_back(DEEP_BEHIND);
    record_spilled(keys);

    deep_resident(pages, depth + 2 <= RECORDS);
    if (failed)
      return;
    deep_absent(pages);
  endtask

  // Ready holds around D, the edge that accepts P's CMD_FILLED
  task automatic deep_holds(int first, int reach, int filled, int place, string test, output int settled);
    check(ready_span(0, 1, first, reach + 1, "count below 32 until the 32nd read takes effect at R+3", test));
    check(ready_span(0, 0, reach + 2, filled + 3,
                     $sformatf("count of 32 or more, the record in slot %0d and the entry's RESIDENT write not yet in the records",
                               place), test));
    check(ready_span(1, 1, first, reach + 1, "count below 32 until the 32nd read takes effect at R+3", test));
    settled = ready_edge(1, filled + 4, edge_count - 1);
    if (settled != filled + 4)
      fail($sformatf("%s: q_req_ready high again from edge %0d, expected D+3 with D=%0d and P's record in slot %0d",
                     test, settled < 0 ? -1 : settled - 1, filled, place));
  endtask

  // New read of each page, each refused and made a record in front of P's
  task automatic deep_push(int pages [$], int count, string test);
    int id;
    int start;
    foreach (pages[j]) begin
      watch_read(key_warp(pages[j]), {key_vpage(pages[j]), 3'd0}, 0, id, 1);
      start = edge_count;
      while (!read_retries.exists(id) && !read_ok.exists(id) && !failed && edge_count - start < 200)
        @(negedge clk);
      if (!read_retries.exists(id) && !read_ok.exists(id)) begin
        fail($sformatf("%s: new read of warp %0d vpage %0d not answered in 200 edges, with q_req_ready %s and P's record in slot %0d, counting %0d reads, its entry RESIDENT",
                       test, key_warp(pages[j]), key_vpage(pages[j]), q_req_ready ? "high" : "low", j, count));
        return;
      end
      if (read_ok.exists(id))
        fail($sformatf("bench: %s: new read of spilled warp %0d vpage %0d answered OK", test, key_warp(pages[j]),
                       key_vpage(pages[j])));
      cycles(6);
      if (record_place(DEEP_WARP, DEEP_VPAGE) != j + 1)
        fail($sformatf("bench: %s: P's record in slot %0d after %0d newer refusals", test,
                       record_place(DEEP_WARP, DEEP_VPAGE), j + 1));
      if (failed)
        return;
    end
  endtask

  // P's counted reads sent again one at a time, each answered OK at once, the
  // page refused as a victim until the last
  task automatic deep_drain(int count, int place, string test, output int fall);
    int id;
    fall = -1;
    for (int r = 0; r < 8; r++)
      while (refused_waiting.exists(128 * DEEP_WARP + 8 * DEEP_VPAGE + r) &&
             refused_waiting[128 * DEEP_WARP + 8 * DEEP_VPAGE + r] > 0 && !failed) begin
        spill_now(DEEP_WARP, DEEP_VPAGE, 0, $sformatf("%0d counted reads waiting, record in slot %0d", count, place),
                  test);
        high_again(DEEP_WARP, {DEEP_VPAGE, 3'(r)}, test, id);
        if (failed)
          return;
        count--;
        if (count == 31)
          fall = read_first[id] + 3;
        if (count > 0 && record_place(DEEP_WARP, DEEP_VPAGE) != place)
          fail($sformatf("bench: %s: P's record moved to slot %0d by a read answered OK", test,
                         record_place(DEEP_WARP, DEEP_VPAGE)));
      end
    if (count != 0)
      fail($sformatf("bench: %s: %0d counted reads have no refused read left to send again", test, count));
    spill_now(DEEP_WARP, DEEP_VPAGE, 1, "every counted read sent again and answered OK", test);
  endtask

  // Result of the other page held while the count was 32 or more
  task automatic deep_result(int reach, int fall, string test);
    if (fall < 0) begin
      fail($sformatf("bench: %s: no read sent again took the count below 32", test));
      return;
    end
    check(ready_span(1, 0, reach + 2, fall + 1, "count of 32 or more", test));
    check(ready_span(1, 1, fall + 2, fall + 2, "count below 32", test));
    if (high_res_taken.size() == 0 || high_res_taken[0] != fall + 2)
      fail($sformatf("%s: offered result half accepted at edge %0d, expected %0d, the edge after the count fell below 32 at %0d",
                     test, high_res_taken.size() > 0 ? high_res_taken[0] : -1, fall + 2, fall));
  endtask

  // Other pages filled, their reads sent again so that their records end
  task automatic deep_settle(int keys [$], bit spill, string test);
    int start;
    fill_hold = 0;
    start = edge_count;
    foreach (keys[k])
      while (model.state_of(key_warp(keys[k]), key_vpage(keys[k])) != M_RESIDENT && !failed) begin
        if (edge_count - start > 2000 + 600 * keys.size()) begin
          fail($sformatf("%s: warp %0d vpage %0d not RESIDENT after its refused read owed it a fill", test,
                         key_warp(keys[k]), key_vpage(keys[k])));
          return;
        end
        @(negedge clk);
      end
    wait_idle();
    foreach (keys[k])
      record_again(key_warp(keys[k]), {key_vpage(keys[k]), 3'd0}, "read of a page refused beside P", test);
    if (spill)
      foreach (keys[k])
        spill_expect(key_warp(keys[k]), key_vpage(keys[k]), 1, "page beside P with its record ended", test);
    if (model.records_held() != 0)
      fail($sformatf("%s: %0d records left after every refused read was answered OK", test, model.records_held()));
  endtask

  // Round with P's record pushed back while its entry is not RESIDENT
  task automatic deep_absent(int pages [$]);
    int ids [$];
    int others [$];
    int id;
    int depth;
    int early;
    int place;
    int first;
    int reach;
    int filled;
    int settled;
    int fall;
    int start;
    string test;
    test  = "record high deep";
    depth = pages.size();

    // P read 32 times, then each other page once, back to back
    fill_hold       = 1 << 30;
    high_warp       = DEEP_WARP;
    high_vpage      = DEEP_VPAGE;
    high_count_most = 0;
    high_req_ready.delete();
    high_res_ready.delete();
    high_res_taken.delete();
    filled_log.delete();
    high_watch = 1;
    for (int k = 0; k < 32; k++) begin
      watch_read(DEEP_WARP, {DEEP_VPAGE, 3'(k % 8)}, 0, id, 1);
      ids.push_back(id);
    end
    foreach (pages[j]) begin
      watch_read(key_warp(pages[j]), {key_vpage(pages[j]), 3'd0}, 0, id, 1);
      others.push_back(id);
    end
    high_drain(32 + depth + 40);
    write_register(DEEP_OTHER, {4'd9, 3'd3}, rnd_half(), rnd_half());
    cycles(20);
    place = record_place(DEEP_WARP, DEEP_VPAGE);

    // Fill let go
    fill_hold = 0;
    start = edge_count;
    while (filled_log.size() == 0 && !failed && edge_count - start < 1000)
      @(negedge clk);
    if (filled_log.size() == 0) begin
      fail($sformatf("%s: P not filled within 1000 edges of the fill let go", test));
      return;
    end
    filled = filled_log[0].stamp;
    high_drain(400);
    cycles(8);

    // Outcomes
    foreach (ids[k])
      if (!read_first.exists(ids[k]) || read_first[ids[k]] >= filled || !read_retries.exists(ids[k])) begin
        fail($sformatf("%s: new read %0d of P not accepted and refused before the CMD_FILLED at %0d", test, k + 1,
                       filled));
        return;
      end
    early = 0;
    foreach (others[j]) begin
      if (!read_first.exists(others[j]) || !read_retries.exists(others[j])) begin
        fail($sformatf("%s: new read of spilled warp %0d vpage %0d not refused", test, key_warp(pages[j]),
                       key_vpage(pages[j])));
        return;
      end
      if (read_first[others[j]] < filled)
        early++;
    end
    if (model.record_count(DEEP_WARP, DEEP_VPAGE) != 32)
      fail($sformatf("%s: P counts %0d reads, expected its 32 refused new reads", test,
                     model.record_count(DEEP_WARP, DEEP_VPAGE)));
    if (early != (depth < DEEP_WINDOW ? depth : DEEP_WINDOW) || place != early)
      fail($sformatf("%s: %0d other pages refused before the hold and P's record in slot %0d, expected %0d of each (reads accepted in the %0d edges after P's 32nd read get in before the hold acts)",
                     test, early, place, depth < DEEP_WINDOW ? depth : DEEP_WINDOW, DEEP_WINDOW));
    if (record_place(DEEP_WARP, DEEP_VPAGE) != depth)
      fail($sformatf("bench: %s: P's record in slot %0d after %0d newer refusals", test,
                     record_place(DEEP_WARP, DEEP_VPAGE), depth));
    first = read_first[ids[0]];
    reach = read_first[ids[31]] + 3;
    deep_holds(first, reach, filled, place, test, settled);
    check(ready_span(0, 1, settled, edge_count - 1,
                     $sformatf("entry RESIDENT since D, record moved on to slot %0d", depth), test));
    check(ready_span(1, 0, reach + 2, edge_count - 1, $sformatf("count of 32, record in slot %0d", depth), test));
    if (failed)
      return;
    $display("%s: P refused 32 times, %0d of %0d pages refused after it before the hold, count 32 at edge %0d, CMD_FILLED at D=%0d, q_req_ready high again from D+%0d",
             test, early, depth, reach, filled, settled - filled - 1);

    // Counted reads sent again
    deep_drain(32, depth, test, fall);
    if (failed)
      return;
    high_watch = 0;
    check(ready_span(0, 1, settled, edge_count - 1, "entry RESIDENT and no hit half waiting", test));
    deep_result(reach, fall, test);
    if (high_count_most != 32)
      fail($sformatf("%s: P's count reached %0d, expected 32", test, high_count_most));
    wait_idle();
    deep_settle(pages, 0, test);
    read_register(DEEP_OTHER, {4'd9, 3'd3});
    wait_idle();
    $display("%s: P's record in slot %0d while not RESIDENT and in slot %0d after, each read sent again answered OK at once, result half accepted at edge %0d (count below 32 at %0d)",
             test, place, depth, high_res_taken.size() > 0 ? high_res_taken[0] : -1, fall);
  endtask

  // Round with P's entry RESIDENT before its record is pushed back
  task automatic deep_resident(int pages [$], bit behind);
    int ids [$];
    int keys [$];
    int id;
    int held;
    int count;
    int first;
    int reach;
    int filled;
    int settled;
    int fall;
    int start;
    string test;
    test = "record high deep resident";

    // First read of P starts its fill, Q is refused behind it
    fill_hold       = 1 << 30;
    high_warp       = DEEP_WARP;
    high_vpage      = DEEP_VPAGE;
    high_count_most = 0;
    high_req_ready.delete();
    high_res_ready.delete();
    high_res_taken.delete();
    filled_log.delete();
    high_watch = 1;
    watch_read(DEEP_WARP, {DEEP_VPAGE, 3'd0}, 0, id, 1);
    ids.push_back(id);
    start = edge_count;
    while (!read_retries.exists(id) && !read_ok.exists(id) && !failed && edge_count - start < 200)
      @(negedge clk);
    if (!read_retries.exists(id))
      fail($sformatf("bench: %s: first new read of spilled P not refused", test));
    if (behind) begin
      watch_read(key_warp(DEEP_BEHIND), {key_vpage(DEEP_BEHIND), 3'd0}, 0, held, 1);
      start = edge_count;
      while (!read_retries.exists(held) && !read_ok.exists(held) && !failed && edge_count - start < 200)
        @(negedge clk);
      if (!read_retries.exists(held))
        fail($sformatf("bench: %s: new read of spilled Q not refused", test));
    end

    // Burst of new reads of P
    for (int k = 1; k < 36; k++) begin
      watch_read(DEEP_WARP, {DEEP_VPAGE, 3'(k % 8)}, 0, id, 1);
      ids.push_back(id);
    end
    high_drain(80);
    write_register(DEEP_OTHER, {4'd9, 3'd4}, rnd_half(), rnd_half());
    cycles(20);

    // P's fill alone let go, the later ones held again
    fill_hold = 0;
    start = edge_count;
    while (fill_wait.size() > 0 && fill_wait[0].warp == DEEP_WARP && fill_wait[0].vpage == DEEP_VPAGE && !failed &&
           edge_count - start < 100)
      @(negedge clk);
    fill_hold = 1 << 30;
    start = edge_count;
    while (filled_log.size() == 0 && !failed && edge_count - start < 1000)
      @(negedge clk);
    if (filled_log.size() == 0) begin
      fail($sformatf("%s: P not filled within 1000 edges of the fill let go", test));
      return;
    end
    filled = filled_log[0].stamp;
    high_drain(400);
    while (edge_count < filled + 8)
      @(negedge clk);

    // Burst outcomes
    count = 0;
    foreach (ids[k]) begin
      if (!read_first.exists(ids[k])) begin
        fail($sformatf("%s: new read %0d of P never accepted", test, k + 1));
        return;
      end
      if (read_first[ids[k]] < filled) begin
        if (!read_retries.exists(ids[k]))
          fail($sformatf("%s: new read %0d of P accepted at %0d, before the CMD_FILLED at %0d, was not refused", test,
                         k + 1, read_first[ids[k]], filled));
        count++;
      end else if (read_retries.exists(ids[k]) || !read_ok.exists(ids[k])) begin
        fail($sformatf("%s: new read %0d of P accepted at %0d, after the CMD_FILLED at %0d, was not answered OK", test,
                       k + 1, read_first[ids[k]], filled));
      end
    end
    if (count < 32) begin
      fail($sformatf("bench: %s: only %0d reads of P refused before the fill", test, count));
      return;
    end
    if (model.record_count(DEEP_WARP, DEEP_VPAGE) != count || record_place(DEEP_WARP, DEEP_VPAGE) != 0)
      fail($sformatf("bench: %s: P counts %0d reads in slot %0d, expected %0d in slot 0", test,
                     model.record_count(DEEP_WARP, DEEP_VPAGE), record_place(DEEP_WARP, DEEP_VPAGE), count));
    first = read_first[ids[0]];
    reach = read_first[ids[31]] + 3;
    deep_holds(first, reach, filled, 0, test, settled);
    if (failed)
      return;

    // Record pushed back one slot a page, the entry RESIDENT throughout
    deep_push(pages, count, test);
    if (failed)
      return;
    cycles(8);
    check(ready_span(0, 1, settled, edge_count - 1,
                     $sformatf("entry RESIDENT since D and its record pushed from slot 0 to %0d", pages.size()), test));
    check(ready_span(1, 0, reach + 2, edge_count - 1,
                     $sformatf("count of %0d, record pushed from slot 0 to %0d", count, pages.size()), test));
    if (failed)
      return;
    $display("%s: P refused %0d times, RESIDENT from D=%0d, q_req_ready high again from D+%0d, record then pushed to slot %0d%s",
             test, count, filled, settled - filled - 1, pages.size(), behind ? " ahead of Q's" : "");

    // Counted reads sent again
    deep_drain(count, pages.size(), test, fall);
    if (failed)
      return;
    high_watch = 0;
    check(ready_span(0, 1, settled, edge_count - 1, "entry RESIDENT and no hit half waiting", test));
    deep_result(reach, fall, test);
    if (high_count_most != count)
      fail($sformatf("%s: P's count reached %0d, expected %0d", test, high_count_most, count));
    if (behind)
      keys.push_back(DEEP_BEHIND);
    foreach (pages[j])
      keys.push_back(pages[j]);
    deep_settle(keys, 1, test);
    read_register(DEEP_OTHER, {4'd9, 3'd4});
    wait_idle();
    $display("%s: each read sent again answered OK at once in slot %0d, result half accepted at edge %0d (count below 32 at %0d)",
             test, pages.size(), high_res_taken.size() > 0 ? high_res_taken[0] : -1, fall);
  endtask

  // ==========================================================================
  // Sequencer and watchdog
  // ==========================================================================
  initial begin
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    pg_ls_records = '0;
    reset_start   = 0;
    reset_end     = -1;
    expect_first_accept = 0;
    failed        = 0;
    edge_count    = 0;
    mem_tag_next  = '0;
    agent_on      = 1;
    auto_spill    = 0;
    grant_delay   = 0;
    fill_hold     = 0;
    gen_on        = 0;
    replay_retry  = 0;
    replay_spread = 0;
    skip_recorded = 0;
    latency_limit = 0;
    mem_wait_limit   = 0;
    clear_wait_limit = 0;
    mem_wait_max     = 0;
    clear_wait_max   = 0;
    latency_min   = 1000;
    latency_max   = 0;
    evt_ready_pct = 100;
    victim_cursor = 0;
    rel_ready_seen   = 0;
    last_accept_edge = 0;
    window_start     = 0;
    window_done      = 0;
    instr_done       = 0;
    q_req_valid   = 1'b0;
    q_res_valid   = 1'b0;
    q_rel_valid   = 1'b0;
    mem_req_valid = 1'b0;
    pg_cmd_valid  = 1'b0;
    pg_evt_ready  = 1'b0;
    q_req_warp = '0; q_req_reg = '0; q_req_tag = '0; q_req_again = '0;
    req_paired = 0;
    q_res_warp = '0; q_res_reg = '0; q_res_half = '0; q_res_mask = '0; q_res_data = '0;
    q_rel_warp = '0; q_rel_pages = '0;
    mem_req_write = '0; mem_req_page = '0; mem_req_beat = '0; mem_req_mask = '0; mem_req_wdata = '0; mem_req_tag = '0;
    pg_cmd_op = '0; pg_cmd_warp = '0; pg_cmd_vpage = '0; pg_cmd_page = '0;
    #0;
    rng_state  = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    replay_rng = 64'hd1b54a32d192ed03 ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    void'(rnd());
    model = new(SLOTS);

    if (test_name == "reset_min") begin
      reset_check(16, 1);
      first_access_check();
    end else begin
      reset_dut(20);
    end

    case (test_name)
      "workload":            test_workload();
      "random":              test_random(12000);
      "latency":             test_latency();
      "realloc":             test_realloc();
      "spill_split":         test_spill_split();
      "release_inflight":    test_release_inflight();
      "release_held":        test_release_held();
      "warp_range":          test_warp_range();
      "reset_traffic":       test_reset_traffic();
      "reset_min":           test_reset_min();
      "owed_order":          test_owed_order();
      "owed_sweep":          test_owed_sweep();
      "dropped_slot":        test_dropped_slot();
      "dropped_every_entry": test_dropped_every_entry();
      "replay_other":        test_replay_other();
      "held_reads":          test_held_reads();
      "record_drop":         test_record_drop();
      "release_unlooked":    test_release_unlooked();
      "shared_read":         test_shared_read();
      "many_waiting":        test_many_waiting();
      "shared_budget":       test_shared_budget();
      "record_slots":        test_record_slots();
      "record_count":        test_record_count();
      "record_high":         record_high(0);
      "record_high_hit":     record_high(1);
      "spill_race":          test_spill_race();
      "record_high_deep":    test_record_high_deep();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    if (!failed) begin
      $display("test %s: %0d edges", test_name, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  end

  always @(posedge clk)
    if (edge_count > watchdog_edges)
      fail("watchdog: run did not finish");

  // Record counts, as the model follows them from the ports
  always @(posedge clk)
    if (model != null && model.most_counted() > COUNT_LIMIT)
      fail($sformatf("a record counts %0d reads, above the %0d that the port holds allow", model.most_counted(),
                     COUNT_LIMIT));

endmodule
