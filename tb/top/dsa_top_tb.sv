// ----------------------------------------------------------------------------
// dsa_top_tb.sv
// Self-checking testbench of the allocator top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsa_top_tb;

  import dsa_top_model_pkg::*;
  import dsa_top_tb_pkg::*;

  // ==========================================================================
  // Item types
  // ==========================================================================

  localparam int MODE_STRICT   = 1;
  localparam int MODE_WORKLOAD = 4;
  localparam int MODE_ANY      = 8;

  typedef struct {
    int warp;
    int register_index;
    int mode;
    int instruction;
    int operand;
    int retries;
    int first_retry;
    int retry_cycles;
    bit again;
    int avoid_tag;
    int tag;
  } read_item_t;

  typedef struct {
    bit         busy;
    read_item_t item;
    int         accept_cycle;
  } read_slot_t;

  typedef struct {
    int           warp;
    int           register_index;
    bit           half;
    logic [15:0]  mask;
    logic [511:0] data;
    int           instruction;
  } result_item_t;

  typedef struct {
    int          warp;
    logic [15:0] pages;
  } release_item_t;

  typedef struct {
    int warp;
    int register_index;
    int accept_cycle;
  } accepted_half_t;

  typedef struct {
    bit           write;
    int           vpage;
    int           beat;
    logic [15:0]  mask;
    logic [511:0] data;
    int           mode;
    int           retries;
    int           first_retry;
    int           retry_cycles;
    bit           again;
    int           avoid_tag;
  } ls_item_t;

  typedef struct {
    bit       busy;
    ls_item_t item;
    int       accept_cycle;
  } ls_slot_t;

  typedef struct {
    int           warp;
    int           source[2];
    int           destination;
    logic [1023:0] operand[2];
    int           operands_back;
  } instruction_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  int   cycle;
  bit   aclk_edge;
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle     = 0;
    clk       = 1'b0;
    aclk      = 1'b0;
    aclk_edge = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      aclk_edge = !aclk_edge;
      clk = 1'b1;
      if (aclk_edge)
        aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (!aclk_edge)
        aclk = 1'b0;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         q_req_valid [4];
  logic         q_req_ready [4];
  logic [4:0]   q_req_warp [4];
  logic [6:0]   q_req_reg [4];
  logic [4:0]   q_req_tag [4];
  logic         q_req_again [4];
  logic         q_opd_valid [4];
  logic [4:0]   q_opd_tag [4];
  logic [1:0]   q_opd_status [4];
  logic [511:0] q_opd_lo [4];
  logic [511:0] q_opd_hi [4];
  logic         q_res_valid [4];
  logic         q_res_ready [4];
  logic [4:0]   q_res_warp [4];
  logic [6:0]   q_res_reg [4];
  logic         q_res_half [4];
  logic [15:0]  q_res_mask [4];
  logic [511:0] q_res_data [4];
  logic         q_rel_valid [4];
  logic         q_rel_ready [4];
  logic [4:0]   q_rel_warp [4];
  logic [15:0]  q_rel_pages [4];

  logic         ls_req_valid;
  logic         ls_req_ready;
  logic         ls_req_op;
  logic [5:0]   ls_req_vpage;
  logic [3:0]   ls_req_beat;
  logic [15:0]  ls_req_mask;
  logic [511:0] ls_req_wdata;
  logic [5:0]   ls_req_tag;
  logic         ls_req_again;
  logic         ls_rsp_valid;
  logic [5:0]   ls_rsp_tag;
  logic [1:0]   ls_rsp_status;
  logic [511:0] ls_rsp_rdata;

  logic         l1_spill_valid;
  logic         l1_spill_last;
  logic         l1_spill_type;
  logic [255:0] l1_spill_data;
  logic         l1_spill_credit;
  logic         l1_spill_req_credit;
  logic         l1_fill_valid;
  logic         l1_fill_last;
  logic [255:0] l1_fill_data;
  logic         l1_fill_credit;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  dsa_top dut (
    .clk                 (clk),
    .aclk                (aclk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .q0_req_valid        (q_req_valid[0]),
    .q0_req_ready        (q_req_ready[0]),
    .q0_req_warp         (q_req_warp[0]),
    .q0_req_reg          (q_req_reg[0]),
    .q0_req_tag          (q_req_tag[0]),
    .q0_req_again        (q_req_again[0]),
    .q0_opd_valid        (q_opd_valid[0]),
    .q0_opd_tag          (q_opd_tag[0]),
    .q0_opd_status       (q_opd_status[0]),
    .q0_opd_lo           (q_opd_lo[0]),
    .q0_opd_hi           (q_opd_hi[0]),
    .q0_res_valid        (q_res_valid[0]),
    .q0_res_ready        (q_res_ready[0]),
    .q0_res_warp         (q_res_warp[0]),
    .q0_res_reg          (q_res_reg[0]),
    .q0_res_half         (q_res_half[0]),
    .q0_res_mask         (q_res_mask[0]),
    .q0_res_data         (q_res_data[0]),
    .q0_rel_valid        (q_rel_valid[0]),
    .q0_rel_ready        (q_rel_ready[0]),
    .q0_rel_warp         (q_rel_warp[0]),
    .q0_rel_pages        (q_rel_pages[0]),
    .q1_req_valid        (q_req_valid[1]),
    .q1_req_ready        (q_req_ready[1]),
    .q1_req_warp         (q_req_warp[1]),
    .q1_req_reg          (q_req_reg[1]),
    .q1_req_tag          (q_req_tag[1]),
    .q1_req_again        (q_req_again[1]),
    .q1_opd_valid        (q_opd_valid[1]),
    .q1_opd_tag          (q_opd_tag[1]),
    .q1_opd_status       (q_opd_status[1]),
    .q1_opd_lo           (q_opd_lo[1]),
    .q1_opd_hi           (q_opd_hi[1]),
    .q1_res_valid        (q_res_valid[1]),
    .q1_res_ready        (q_res_ready[1]),
    .q1_res_warp         (q_res_warp[1]),
    .q1_res_reg          (q_res_reg[1]),
    .q1_res_half         (q_res_half[1]),
    .q1_res_mask         (q_res_mask[1]),
    .q1_res_data         (q_res_data[1]),
    .q1_rel_valid        (q_rel_valid[1]),
    .q1_rel_ready        (q_rel_ready[1]),
    .q1_rel_warp         (q_rel_warp[1]),
    .q1_rel_pages        (q_rel_pages[1]),
    .q2_req_valid        (q_req_valid[2]),
    .q2_req_ready        (q_req_ready[2]),
    .q2_req_warp         (q_req_warp[2]),
    .q2_req_reg          (q_req_reg[2]),
    .q2_req_tag          (q_req_tag[2]),
    .q2_req_again        (q_req_again[2]),
    .q2_opd_valid        (q_opd_valid[2]),
    .q2_opd_tag          (q_opd_tag[2]),
    .q2_opd_status       (q_opd_status[2]),
    .q2_opd_lo           (q_opd_lo[2]),
    .q2_opd_hi           (q_opd_hi[2]),
    .q2_res_valid        (q_res_valid[2]),
    .q2_res_ready        (q_res_ready[2]),
    .q2_res_warp         (q_res_warp[2]),
    .q2_res_reg          (q_res_reg[2]),
    .q2_res_half         (q_res_half[2]),
    .q2_res_mask         (q_res_mask[2]),
    .q2_res_data         (q_res_data[2]),
    .q2_rel_valid        (q_rel_valid[2]),
    .q2_rel_ready        (q_rel_ready[2]),
    .q2_rel_warp         (q_rel_warp[2]),
    .q2_rel_pages        (q_rel_pages[2]),
    .q3_req_valid        (q_req_valid[3]),
    .q3_req_ready        (q_req_ready[3]),
    .q3_req_warp         (q_req_warp[3]),
    .q3_req_reg          (q_req_reg[3]),
    .q3_req_tag          (q_req_tag[3]),
    .q3_req_again        (q_req_again[3]),
    .q3_opd_valid        (q_opd_valid[3]),
    .q3_opd_tag          (q_opd_tag[3]),
    .q3_opd_status       (q_opd_status[3]),
    .q3_opd_lo           (q_opd_lo[3]),
    .q3_opd_hi           (q_opd_hi[3]),
    .q3_res_valid        (q_res_valid[3]),
    .q3_res_ready        (q_res_ready[3]),
    .q3_res_warp         (q_res_warp[3]),
    .q3_res_reg          (q_res_reg[3]),
    .q3_res_half         (q_res_half[3]),
    .q3_res_mask         (q_res_mask[3]),
    .q3_res_data         (q_res_data[3]),
    .q3_rel_valid        (q_rel_valid[3]),
    .q3_rel_ready        (q_rel_ready[3]),
    .q3_rel_warp         (q_rel_warp[3]),
    .q3_rel_pages        (q_rel_pages[3]),
    .ls_req_valid        (ls_req_valid),
    .ls_req_ready        (ls_req_ready),
    .ls_req_op           (ls_req_op),
    .ls_req_vpage        (ls_req_vpage),
    .ls_req_beat         (ls_req_beat),
    .ls_req_mask         (ls_req_mask),
    .ls_req_wdata        (ls_req_wdata),
    .ls_req_tag          (ls_req_tag),
    .ls_req_again        (ls_req_again),
    .ls_rsp_valid        (ls_rsp_valid),
    .ls_rsp_tag          (ls_rsp_tag),
    .ls_rsp_status       (ls_rsp_status),
    .ls_rsp_rdata        (ls_rsp_rdata),
    .l1_spill_valid      (l1_spill_valid),
    .l1_spill_last       (l1_spill_last),
    .l1_spill_type       (l1_spill_type),
    .l1_spill_data       (l1_spill_data),
    .l1_spill_credit     (l1_spill_credit),
    .l1_spill_req_credit (l1_spill_req_credit),
    .l1_fill_valid       (l1_fill_valid),
    .l1_fill_last        (l1_fill_last),
    .l1_fill_data        (l1_fill_data),
    .l1_fill_credit      (l1_fill_credit),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_awprot          (axi_awprot),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arprot          (axi_arprot),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp)
  );

  // ==========================================================================
  // L1 and model
  // ==========================================================================

  dsa_top_model model;

  dsa_top_tb_l1 l1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .spill_valid      (l1_spill_valid),
    .spill_last       (l1_spill_last),
    .spill_type       (l1_spill_type),
    .spill_data       (l1_spill_data),
    .spill_credit     (l1_spill_credit),
    .spill_req_credit (l1_spill_req_credit),
    .fill_valid       (l1_fill_valid),
    .fill_last        (l1_fill_last),
    .fill_data        (l1_fill_data),
    .fill_credit      (l1_fill_credit)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Quadrant agents
  read_item_t    read_queue [4][$];
  read_slot_t    read_slots [4][32];
  bit            request_shown [4];
  int            request_tag [4];
  result_item_t  result_queue [4][$];
  accepted_half_t result_log [4][$];
  bit            result_shown [4];
  int            last_result_warp [4];
  int            last_result_register [4];
  release_item_t release_queue [4][$];
  bit            release_shown [4];
  int            release_accept_cycle [4];
  bit            release_waiting [4];
  int            stall_percent;

  // Load/store agent
  ls_item_t      ls_queue [$];
  ls_slot_t      ls_slots [64];
  bit            ls_shown;
  int            ls_tag;
  int            ls_vpage_busy [64];
  int            ls_tag_order [$];

  // Workload
  instruction_t  instructions [4][int];
  int            window_start;
  int            window_end;
  int            window_count [4];
  int            request_stalls [4];
  int            result_stalls [4];
  int            idle_cycles [4];

  // Random traffic bookkeeping
  int            vpage_busy [int];
  bit            vpage_releasing [int];

  // Reset tracking
  int            core_reset_start;
  int            core_reset_end;
  int            axi_reset_start;
  int            axi_reset_end;
  int            core_axi_ready_edge;
  bit            core_in_reset;
  bit            axi_in_reset;
  bit            hold_valids_in_reset;
  int            first_request_accept [4];
  int            first_result_accept [4];
  int            first_release_accept [4];
  int            first_ls_accept;
  int            first_fill_credit;

  // Counters seen by the bench
  int            reads_accepted;
  int            read_retries;
  int            ls_accepted_total;
  int            ls_retries_total;
  int            ls_accept_edges [$];
  bit            ls_answer_log;
  int            ls_answer_vpage [$];
  logic [1:0]    ls_answer_status [$];
  bit            random_inputs;
  bit            exact_axi_timing;
  bit            quiet_now;
  logic [3:0]    write_strobe;

  string         test_name;
  int unsigned   seed;
  int            watchdog_cycles;

  // ==========================================================================
  // Sampling at the rising edge of clk
  // ==========================================================================

  function automatic bit register_response_ok(int quadrant, read_slot_t slot,
                                              logic [511:0] low, logic [511:0] high);
    return model.half_matches(quadrant, slot.item.warp, slot.item.register_index, 0,
                              slot.accept_cycle, low)
        && model.half_matches(quadrant, slot.item.warp, slot.item.register_index, 1,
                              slot.accept_cycle, high);
  endfunction

  task automatic take_operand(int quadrant, read_slot_t slot, logic [1023:0] value);
    int id;
    id = slot.item.instruction;
    instructions[quadrant][id].operand[slot.item.operand] = value;
    instructions[quadrant][id].operands_back++;
    if (instructions[quadrant][id].operands_back == 2) begin
      for (int half = 0; half < 2; half++)
        result_queue[quadrant].push_back('{
          warp:           instructions[quadrant][id].warp,
          register_index: instructions[quadrant][id].destination,
          half:           1'(half),
          mask:           16'hFFFF,
          data:           instructions[quadrant][id].operand[0][half*512 +: 512]
                          ^ {instructions[quadrant][id].operand[1][half*512 +: 480], 32'(id)},
          instruction:    id});
    end
  endtask

  function automatic void window_statistics(int quadrant);
    if (cycle < window_start || cycle >= window_end)
      return;
    if (q_req_valid[quadrant] && q_req_ready[quadrant] !== 1'b1)
      request_stalls[quadrant]++;
    if (q_res_valid[quadrant] && q_res_ready[quadrant] !== 1'b1)
      result_stalls[quadrant]++;
    if (!q_req_valid[quadrant] && !q_res_valid[quadrant])
      idle_cycles[quadrant]++;
  endfunction

  task automatic sample_quadrant(int quadrant);
    read_slot_t   slot;
    read_item_t   item;
    result_item_t result;
    int           tag;
    int           latency;

    // Request accepted
    if (q_req_valid[quadrant] && q_req_ready[quadrant] === 1'b1) begin
      item = read_queue[quadrant].pop_front();
      read_slots[quadrant][request_tag[quadrant]] = '{1, item, cycle};
      request_shown[quadrant] = 0;
      reads_accepted++;
      if (first_request_accept[quadrant] < 0)
        first_request_accept[quadrant] = cycle;
    end

    // Operand response
    if (q_opd_valid[quadrant] === 1'b1) begin
      tag = int'(q_opd_tag[quadrant]);
      slot = read_slots[quadrant][tag];
      if (!slot.busy || slot.accept_cycle < 0) begin
        fail($sformatf("cycle %0d: quadrant %0d response with tag %0d, which is not outstanding", cycle, quadrant, tag));
      end else begin
        read_slots[quadrant][tag].busy = 0;
        latency = cycle - slot.accept_cycle;
        if (latency != 6)
          fail_once("operand latency", $sformatf("cycle %0d: quadrant %0d response sampled %0d edges after its request, expected 6",
                         cycle, quadrant, latency));
        if (slot.item.warp >= SLOTS_SURELY_OUT) begin
          if (q_opd_status[quadrant] !== STATUS_ERROR || q_opd_lo[quadrant] !== '0 || q_opd_hi[quadrant] !== '0)
            fail($sformatf("cycle %0d: quadrant %0d warp %0d status %0d, expected ERROR with zero data",
                           cycle, quadrant, slot.item.warp, q_opd_status[quadrant]));
        end else if (q_opd_status[quadrant] === STATUS_OK) begin
          if (!register_response_ok(quadrant, slot, q_opd_lo[quadrant], q_opd_hi[quadrant]))
            fail($sformatf("cycle %0d: quadrant %0d warp %0d r%0d (read accepted %0d) data %h_%h, model %h",
                           cycle, quadrant, slot.item.warp, slot.item.register_index, slot.accept_cycle,
                           q_opd_hi[quadrant][31:0], q_opd_lo[quadrant][31:0],
                           model.read_register(quadrant, slot.item.warp, slot.item.register_index)));
          if (slot.item.retry_cycles > 0)
            note_read_wait(cycle - slot.item.first_retry);
          if (slot.item.mode & MODE_WORKLOAD)
            take_operand(quadrant, slot, {q_opd_hi[quadrant], q_opd_lo[quadrant]});
        end else if (q_opd_status[quadrant] === STATUS_RETRY) begin
          read_retries++;
          if (q_opd_lo[quadrant] !== '0 || q_opd_hi[quadrant] !== '0)
            fail($sformatf("cycle %0d: quadrant %0d RETRY with non-zero data", cycle, quadrant));
          if (slot.item.mode & MODE_STRICT)
            fail($sformatf("cycle %0d: quadrant %0d warp %0d r%0d answered RETRY on a resident page",
                           cycle, quadrant, slot.item.warp, slot.item.register_index));
          item = slot.item;
          item.retries++;
          item.again = 1;
          if (item.first_retry < 0) begin
            item.first_retry  = cycle;
            item.retry_cycles = starve_read_cycles();
          end
          if (item.retry_cycles > 0 && cycle - item.first_retry > item.retry_cycles)
            fail($sformatf("cycle %0d: quadrant %0d warp %0d r%0d answered RETRY for %0d cycles, %0d times, bound %0d",
                           cycle, quadrant, item.warp, item.register_index, cycle - item.first_retry,
                           item.retries, item.retry_cycles));
          else if (item.retry_cycles == 0 && item.retries > 2000)
            fail($sformatf("cycle %0d: quadrant %0d warp %0d r%0d retried 2000 times", cycle, quadrant, item.warp, item.register_index));
          else if (!(item.mode & MODE_ANY))
            read_queue[quadrant].push_back(item);
        end else begin
          fail($sformatf("cycle %0d: quadrant %0d warp %0d r%0d status %b", cycle, quadrant,
                         slot.item.warp, slot.item.register_index, q_opd_status[quadrant]));
        end
      end
    end

    // Result half accepted
    if (q_res_valid[quadrant] && q_res_ready[quadrant] === 1'b1) begin
      result = result_queue[quadrant].pop_front();
      model.write_result(quadrant, result.warp, result.register_index, result.half, result.mask,
                         result.data, cycle);
      result_shown[quadrant] = 0;
      result_log[quadrant].push_back('{result.warp, result.register_index, cycle});
      if (result_log[quadrant].size() > 16)
        void'(result_log[quadrant].pop_front());
      last_result_warp[quadrant]     = result.warp;
      last_result_register[quadrant] = result.register_index;
      if (first_result_accept[quadrant] < 0)
        first_result_accept[quadrant] = cycle;
      if (result.instruction >= 0 && result.half) begin
        instructions[quadrant].delete(result.instruction);
        if (cycle >= window_start && cycle < window_end)
          window_count[quadrant]++;
      end
    end

    // Release accepted, and acted once ready rises again
    if (release_waiting[quadrant] && q_rel_ready[quadrant] === 1'b1
        && cycle >= release_accept_cycle[quadrant] + 8)
      release_waiting[quadrant] = 0;
    if (q_rel_valid[quadrant] && q_rel_ready[quadrant] === 1'b1) begin
      model.release_pages(quadrant, release_queue[quadrant][0].warp, release_queue[quadrant][0].pages);
      void'(release_queue[quadrant].pop_front());
      release_shown[quadrant] = 0;
      release_waiting[quadrant] = 1;
      release_accept_cycle[quadrant] = cycle;
      if (first_release_accept[quadrant] < 0)
        first_release_accept[quadrant] = cycle;
    end
  endtask

  function automatic logic [15:0] tg_key(int vpage);
    return tg_page_key(vpage < 32 ? KIND_THREADGROUP : KIND_TILE, vpage);
  endfunction

  task automatic sample_load_store();
    ls_slot_t slot;
    ls_item_t item;
    int       tag;
    int       key;

    if (ls_req_valid && ls_req_ready === 1'b1) begin
      item = ls_queue.pop_front();
      ls_slots[ls_tag] = '{1, item, cycle};
      ls_shown = 0;
      ls_accepted_total++;
      ls_accept_edges.push_back(cycle);
      ls_tag_order.push_back(ls_tag);
      model.ls_accepted();
      if (first_ls_accept < 0)
        first_ls_accept = cycle;
      if (item.write) begin
        key = item.vpage * 16 + item.beat;
        l1.pending_tg_write_data[key] = item.data;
        l1.pending_tg_write_mask[key] = item.mask;
      end
    end

    if (ls_rsp_valid === 1'b1) begin
      tag = int'(ls_rsp_tag);
      slot = ls_slots[tag];
      if (!slot.busy || slot.accept_cycle < 0) begin
        fail($sformatf("cycle %0d: load/store response with tag %0d, which is not outstanding", cycle, tag));
      end else begin
        if (ls_tag_order.size() > 0 && ls_tag_order[0] != tag)
          fail_once("load/store order", $sformatf("cycle %0d: load/store response with tag %0d ahead of the older tag %0d",
                         cycle, tag, ls_tag_order[0]));
        foreach (ls_tag_order[index])
          if (ls_tag_order[index] == tag) begin
            ls_tag_order.delete(index);
            break;
          end
        ls_slots[tag].busy = 0;
        item = slot.item;
        if (ls_answer_log) begin
          ls_answer_vpage.push_back(item.vpage);
          ls_answer_status.push_back(ls_rsp_status);
        end
        if (item.write) begin
          key = item.vpage * 16 + item.beat;
          l1.pending_tg_write_data.delete(key);
          l1.pending_tg_write_mask.delete(key);
        end
        if (ls_rsp_status === STATUS_OK) begin
          if (item.write) begin
            if (ls_rsp_rdata !== '0)
              fail_once("write response data", $sformatf("cycle %0d: load/store write to vpage %0d beat %0d answered OK with data %h, expected zero",
                             cycle, item.vpage, item.beat, ls_rsp_rdata[63:0]));
            model.ls_write(item.vpage, item.beat, item.mask, item.data);
          end else if (ls_rsp_rdata !== model.ls_read(item.vpage, item.beat)) begin
            foreach (model.tg_beats[key])
              if (model.tg_beats[key] === ls_rsp_rdata && ls_rsp_rdata !== '0)
                $display("cycle %0d: the data read from vpage %0d beat %0d is the model's vpage %0d beat %0d",
                         cycle, item.vpage, item.beat, key / 16, key % 16);
            fail($sformatf("cycle %0d: load/store read of vpage %0d beat %0d gave %h, model %h (page spilled to L1 %0d beats, filled %0d times)",
                           cycle, item.vpage, item.beat, ls_rsp_rdata[63:0], model.ls_read(item.vpage, item.beat)[63:0],
                           l1.beats_received.exists(int'(tg_key(item.vpage))) ? l1.beats_received[int'(tg_key(item.vpage))] : 0,
                           l1.fills_of_key.exists(int'(tg_key(item.vpage))) ? l1.fills_of_key[int'(tg_key(item.vpage))] : 0));
          end
          ls_vpage_busy[item.vpage]--;
        end else if (ls_rsp_status === STATUS_RETRY) begin
          ls_retries_total++;
          model.ls_retried();
          if (ls_rsp_rdata !== '0)
            fail($sformatf("cycle %0d: load/store RETRY with non-zero data", cycle));
          if (item.mode & MODE_STRICT)
            fail($sformatf("cycle %0d: load/store access to vpage %0d answered RETRY on a resident page", cycle, item.vpage));
          item.retries++;
          item.again = 1;
          if (item.first_retry < 0) begin
            item.first_retry  = cycle;
            item.retry_cycles = starve_access_cycles();
          end
          if (item.retry_cycles > 0 && cycle - item.first_retry > item.retry_cycles) begin
            fail($sformatf("cycle %0d: load/store access to vpage %0d answered RETRY for %0d cycles, %0d times, bound %0d",
                           cycle, item.vpage, cycle - item.first_retry, item.retries, item.retry_cycles));
            ls_vpage_busy[item.vpage]--;
          end else if (item.retry_cycles == 0 && item.retries > 2000) begin
            fail($sformatf("cycle %0d: load/store access to vpage %0d retried 2000 times", cycle, item.vpage));
            ls_vpage_busy[item.vpage]--;
          end else if (item.mode & MODE_ANY)
            ls_vpage_busy[item.vpage]--;
          else
            ls_queue.push_back(item);
        end else begin
          fail($sformatf("cycle %0d: load/store status %b", cycle, ls_rsp_status));
          ls_vpage_busy[item.vpage]--;
        end
      end
    end
  endtask

  // Every ready and credit output low while the logic behind it is in reset
  task automatic check_reset_outputs();
    bit quadrant_window;
    bit top_window;
    bit axi_window;
    quadrant_window = core_reset_start >= 0 && cycle >= core_reset_start + 6
                      && (core_in_reset || cycle <= core_reset_end + 6);
    top_window      = core_reset_start >= 0 && cycle >= core_reset_start + 2
                      && (core_in_reset || cycle <= core_reset_end + 7);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (quadrant_window) begin
        if (q_req_ready[quadrant] !== 1'b0 || q_res_ready[quadrant] !== 1'b0 || q_rel_ready[quadrant] !== 1'b0)
          fail_once("quadrant ready in reset", $sformatf("cycle %0d: quadrant %0d ready %b%b%b while its partition is in reset (rst_n low at %0d, high at %0d)",
                         cycle, quadrant, q_req_ready[quadrant], q_res_ready[quadrant], q_rel_ready[quadrant],
                         core_reset_start, core_in_reset ? -1 : core_reset_end));
        if (q_opd_valid[quadrant] !== 1'b0)
          fail_once("quadrant ready in reset", $sformatf("cycle %0d: quadrant %0d operand valid while its partition is in reset", cycle, quadrant));
      end
    if (top_window) begin
      if (ls_req_ready !== 1'b0)
        fail($sformatf("cycle %0d: ls_req_ready high while the core is in reset (rst_n low at %0d)", cycle, core_reset_start));
      if (l1_fill_credit !== 1'b0)
        fail($sformatf("cycle %0d: l1_fill_credit high while the core is in reset (rst_n low at %0d)", cycle, core_reset_start));
      if (cycle >= core_reset_start + 3 && (ls_rsp_valid !== 1'b0 || l1_spill_valid !== 1'b0))
        fail($sformatf("cycle %0d: load/store response or spill beat while the core is in reset (rst_n low at %0d)",
                       cycle, core_reset_start));
    end

    // Initial fill credits, one per cycle from E+7
    if (!core_in_reset && core_reset_end >= 0 && cycle >= core_reset_end + 8
        && cycle < core_reset_end + 8 + 3 * LINK_BEATS && l1_fill_credit !== 1'b1)
      fail_once("initial fill credits", $sformatf("cycle %0d: initial fill credit pulse %0d of %0d missing (rst_n high at %0d)",
                     cycle, cycle - core_reset_end - 8, 3 * LINK_BEATS, core_reset_end));

    // AXI readies low from the first aclk edge after S, and from the slave's own reset stages
    axi_window = (core_reset_start >= 0 && cycle >= core_reset_start + 3
                  && (core_in_reset || cycle <= core_axi_ready_edge))
                 || (axi_reset_start >= 0 && cycle >= axi_reset_start + 6
                     && (axi_in_reset || cycle <= axi_reset_end + 4));
    if (aclk_edge && axi_window)
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail_once("axi ready in reset", $sformatf("cycle %0d: AXI ready %b%b%b during a reset (rst_n low at %0d, aresetn low at %0d)",
                       cycle, axi_awready, axi_wready, axi_arready, core_reset_start, axi_reset_start));
  endtask

  always @(posedge clk) begin

    // Reset edges
    if (!rst_n && !core_in_reset) begin
      core_in_reset    = 1;
      core_reset_start = cycle;
    end
    if (rst_n && core_in_reset) begin
      core_in_reset  = 0;
      core_reset_end = cycle;
      core_axi_ready_edge = cycle + (aclk_edge ? 8 : 7);
      $display("cycle %0d: rst_n released after %0d cycles", cycle, cycle - core_reset_start);
      model.core_reset();
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        first_request_accept[quadrant] = -1;
        first_result_accept[quadrant]  = -1;
        first_release_accept[quadrant] = -1;
      end
      first_ls_accept   = -1;
      first_fill_credit = -1;
      vpage_busy.delete();
      vpage_releasing.delete();
    end
    if (aclk_edge && !aresetn && !axi_in_reset) begin
      axi_in_reset    = 1;
      axi_reset_start = cycle;
    end
    if (aclk_edge && aresetn && axi_in_reset) begin
      axi_in_reset  = 0;
      axi_reset_end = cycle;
      model.axi_reset();
    end

    check_reset_outputs();

    if (core_in_reset) begin
      if (!hold_valids_in_reset)
        flush_core_agents();
    end else begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        window_statistics(quadrant);
        sample_quadrant(quadrant);
      end
      sample_load_store();
      if (l1_fill_credit === 1'b1 && first_fill_credit < 0)
        first_fill_credit = cycle;
    end
    quiet_now = agents_quiet();
  end

  function automatic void flush_core_agents();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      read_queue[quadrant].delete();
      result_queue[quadrant].delete();
      result_log[quadrant].delete();
      release_queue[quadrant].delete();
      instructions[quadrant].delete();
      for (int tag = 0; tag < 32; tag++)
        read_slots[quadrant][tag].busy = 0;
      request_shown[quadrant]   = 0;
      result_shown[quadrant]    = 0;
      last_result_warp[quadrant] = -1;
      release_shown[quadrant]   = 0;
      release_waiting[quadrant] = 0;
    end
    ls_queue.delete();
    ls_tag_order.delete();
    foreach (ls_slots[tag])
      ls_slots[tag].busy = 0;
    foreach (ls_vpage_busy[vpage])
      ls_vpage_busy[vpage] = 0;
    ls_shown = 0;
  endfunction

  // ==========================================================================
  // Driving at the falling edge of clk
  // ==========================================================================

  function automatic int free_read_tag(int quadrant, int avoid_tag);
    for (int tag = 0; tag < 32; tag++)
      if (!read_slots[quadrant][tag].busy && tag != avoid_tag)
        return tag;
    return -1;
  endfunction

  function automatic int free_ls_tag(int avoid_tag);
    for (int tag = 0; tag < 64; tag++)
      if (!ls_slots[tag].busy && tag != avoid_tag)
        return tag;
    return -1;
  endfunction

  // The again bits come from the tag words, so the random sequence of the
  // other inputs is that of earlier runs
  task automatic drive_random_inputs();
    int unsigned word;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      q_req_valid[quadrant] <= 1'(random_word());
      q_req_warp[quadrant]  <= 5'(random_word());
      q_req_reg[quadrant]   <= 7'(random_word());
      word                   = random_word();
      q_req_tag[quadrant]   <= 5'(word);
      q_req_again[quadrant] <= word[31];
      q_res_valid[quadrant] <= 1'(random_word());
      q_res_warp[quadrant]  <= 5'(random_word());
      q_res_reg[quadrant]   <= 7'(random_word());
      q_res_half[quadrant]  <= 1'(random_word());
      q_res_mask[quadrant]  <= 16'(random_word());
      q_res_data[quadrant]  <= random_half();
      q_rel_valid[quadrant] <= 1'(random_word());
      q_rel_warp[quadrant]  <= 5'(random_word());
      q_rel_pages[quadrant] <= 16'(random_word());
    end
    ls_req_valid <= 1'(random_word());
    ls_req_op    <= 1'(random_word());
    ls_req_vpage <= 6'(random_word());
    ls_req_beat  <= 4'(random_word());
    ls_req_mask  <= 16'(random_word());
    ls_req_wdata <= random_half();
    word          = random_word();
    ls_req_tag   <= 6'(word);
    ls_req_again <= word[31];
  endtask

  task automatic drive_quadrant(int quadrant);
    int tag;
    if (!request_shown[quadrant] && read_queue[quadrant].size() > 0 && !random_chance(stall_percent)) begin
      tag = read_queue[quadrant][0].tag;
      if (tag < 0)
        tag = free_read_tag(quadrant, read_queue[quadrant][0].avoid_tag);
      else if (read_slots[quadrant][tag].busy)
        tag = -1;
      if (tag >= 0) begin
        request_shown[quadrant] = 1;
        request_tag[quadrant]   = tag;
        read_slots[quadrant][tag].busy = 1;
        read_slots[quadrant][tag].accept_cycle = -1;
      end
    end
    q_req_valid[quadrant] <= request_shown[quadrant];
    if (request_shown[quadrant]) begin
      q_req_warp[quadrant] <= 5'(read_queue[quadrant][0].warp);
      q_req_reg[quadrant]  <= 7'(read_queue[quadrant][0].register_index);
      q_req_tag[quadrant]  <= 5'(request_tag[quadrant]);
      q_req_again[quadrant] <= read_queue[quadrant][0].again;
    end

    if (!result_shown[quadrant] && result_queue[quadrant].size() > 0 && !random_chance(stall_percent))
      result_shown[quadrant] = 1;
    q_res_valid[quadrant] <= result_shown[quadrant];
    if (result_shown[quadrant]) begin
      q_res_warp[quadrant] <= 5'(result_queue[quadrant][0].warp);
      q_res_reg[quadrant]  <= 7'(result_queue[quadrant][0].register_index);
      q_res_half[quadrant] <= result_queue[quadrant][0].half;
      q_res_mask[quadrant] <= result_queue[quadrant][0].mask;
      q_res_data[quadrant] <= result_queue[quadrant][0].data;
    end

    if (!release_shown[quadrant] && release_queue[quadrant].size() > 0 && !random_chance(stall_percent))
      release_shown[quadrant] = 1;
    q_rel_valid[quadrant] <= release_shown[quadrant];
    if (release_shown[quadrant]) begin
      q_rel_warp[quadrant]  <= 5'(release_queue[quadrant][0].warp);
      q_rel_pages[quadrant] <= release_queue[quadrant][0].pages;
    end
  endtask

  task automatic drive_load_store();
    int tag;
    if (!ls_shown && ls_queue.size() > 0 && !random_chance(stall_percent)) begin
      tag = free_ls_tag(ls_queue[0].avoid_tag);
      if (tag >= 0) begin
        ls_shown = 1;
        ls_tag   = tag;
        ls_slots[tag].busy = 1;
        ls_slots[tag].accept_cycle = -1;
      end
    end
    ls_req_valid <= ls_shown;
    if (ls_shown) begin
      ls_req_op    <= ls_queue[0].write;
      ls_req_vpage <= 6'(ls_queue[0].vpage);
      ls_req_beat  <= 4'(ls_queue[0].beat);
      ls_req_mask  <= ls_queue[0].mask;
      ls_req_wdata <= ls_queue[0].data;
      ls_req_tag   <= 6'(ls_tag);
      ls_req_again <= ls_queue[0].again;
    end
  endtask

  always @(negedge clk) begin
    if (random_inputs)
      drive_random_inputs();
    else begin
      for (int quadrant = 0; quadrant < 4; quadrant++)
        drive_quadrant(quadrant);
      drive_load_store();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // AXI inputs change half a clk cycle after an aclk rising edge
  task automatic axi_step();
    @(posedge clk);
    while (!aclk_edge)
      @(posedge clk);
  endtask

  task automatic axi_drive_point();
    @(negedge clk);
  endtask

  // Executed at W+2, answered then in aclk or two edges later for a write acting in clk
  function automatic int write_response_delay(logic [11:0] address);
    if ({address[11:2], 2'b00} inside {ADDR_CMD, ADDR_TG_RELEASE})
      return 6;
    return 4;
  endfunction

  function automatic logic [31:0] strobed(logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[lane*8 +: 8] = strobe[lane] ? data[lane*8 +: 8] : 8'h00;
    return value;
  endfunction

  task automatic axi_write_bus(input logic [11:0] address, input logic [31:0] data,
                               output logic [1:0] response, output int accept_edge);
    bit address_done;
    bit data_done;
    int start;
    int response_edge;
    address_done = 0;
    data_done    = 0;
    axi_step();
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_awprot  = 3'(random_word());
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = write_strobe;
    start = cycle;
    while (!(address_done && data_done)) begin
      axi_step();
      if (!aresetn) begin
        response    = 2'bxx;
        accept_edge = -1;
        axi_drive_point();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      accept_edge = cycle;
      if (cycle - start > 4000) begin
        fail($sformatf("cycle %0d: AXI write to %h not accepted", cycle, address));
        return;
      end
      axi_drive_point();
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    do begin
      axi_step();
      if (!aresetn) begin
        response = 2'bxx;
        axi_drive_point();
        axi_bready = 1'b0;
        return;
      end
      if (cycle - accept_edge > 4000) begin
        fail($sformatf("cycle %0d: AXI write to %h never answered", cycle, address));
        return;
      end
    end while (axi_bvalid !== 1'b1);
    response      = axi_bresp;
    response_edge = cycle;
    if (exact_axi_timing && response_edge != accept_edge + write_response_delay(address))
      fail_once("write response time", $sformatf("cycle %0d: AXI write to %h accepted at %0d answered at %0d, expected %0d",
                     cycle, address, accept_edge, response_edge, accept_edge + write_response_delay(address)));
    axi_drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_bus(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response, output int accept_edge);
    int start;
    axi_step();
    axi_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_arprot  = 3'(random_word());
    start = cycle;
    do begin
      axi_step();
      if (!aresetn) begin
        axi_drive_point();
        axi_arvalid = 1'b0;
        data        = 'x;
        response    = 2'bxx;
        accept_edge = -1;
        return;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("cycle %0d: AXI read of %h not accepted", cycle, address));
        return;
      end
    end while (axi_arready !== 1'b1);
    accept_edge = cycle;
    axi_drive_point();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do begin
      axi_step();
      if (!aresetn) begin
        axi_drive_point();
        axi_rready = 1'b0;
        data       = 'x;
        response   = 2'bxx;
        return;
      end
    end while (axi_rvalid !== 1'b1);
    data     = axi_rdata;
    response = axi_rresp;
    if (exact_axi_timing && cycle != accept_edge + 4)
      fail($sformatf("cycle %0d: AXI read accepted at %0d answered at %0d, expected %0d",
                     cycle, accept_edge, cycle, accept_edge + 4));
    axi_drive_point();
    axi_rready = 1'b0;
  endtask

  // One process owns the bus, so the bus code exists once
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } axi_command_t;

  axi_command_t axi_commands [$];
  int           axi_issued;
  int           axi_completed;
  logic [31:0]  axi_result_data [int];
  logic [1:0]   axi_result_response [int];
  int           axi_result_edge [int];
  event         axi_kick;
  event         axi_finished;

  initial begin
    axi_command_t command;
    logic [31:0]  data;
    logic [1:0]   response;
    int           accept_edge;
    axi_issued    = 0;
    axi_completed = 0;
    forever begin
      while (axi_commands.size() == 0)
        @(axi_kick);
      command = axi_commands.pop_front();
      data = command.data;
      if (command.write)
        axi_write_bus(command.address, command.data, response, accept_edge);
      else
        axi_read_bus(command.address, data, response, accept_edge);
      axi_result_data[axi_completed]     = data;
      axi_result_response[axi_completed] = response;
      axi_result_edge[axi_completed]     = accept_edge;
      axi_completed++;
      ->axi_finished;
    end
  end

  task automatic axi_access(input bit write, input logic [11:0] address, inout logic [31:0] data,
                            output logic [1:0] response, output int accept_edge);
    int ticket;
    ticket = axi_issued++;
    axi_commands.push_back('{write, address, data});
    ->axi_kick;
    while (axi_completed <= ticket)
      @(axi_finished);
    data        = axi_result_data[ticket];
    response    = axi_result_response[ticket];
    accept_edge = axi_result_edge[ticket];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output int accept_edge);
    logic [31:0] value;
    value = data;
    axi_access(1, address, value, response, accept_edge);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output int accept_edge);
    data = '0;
    axi_access(0, address, data, response, accept_edge);
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    int         edge_number;
    axi_write(address, data, response, edge_number);
    if (response !== (model.csr_decoded(address) ? RESP_OKAY : RESP_DECERR))
      fail($sformatf("cycle %0d: AXI write to %h answered %b", cycle, address, response));
    if (address == ADDR_CTRL && response === RESP_OKAY)
      model.ctrl = strobed(data, write_strobe) & 32'h1;
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         edge_number;
    axi_read(address, data, response, edge_number);
    if (response !== (model.csr_decoded(address) ? RESP_OKAY : RESP_DECERR))
      fail($sformatf("cycle %0d: AXI read of %h answered %b", cycle, address, response));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("cycle %0d: %s read %h, expected %h", cycle, what, data, expected));
  endtask

  task automatic check_counters();
    csr_expect(ADDR_CNT_FAULT, model.cnt_fault, "CNT_FAULT");
    csr_expect(ADDR_CNT_FILL, model.cnt_fill, "CNT_FILL");
    csr_expect(ADDR_CNT_SPILL, model.cnt_spill, "CNT_SPILL");
    csr_expect(ADDR_CNT_LS, model.cnt_ls, "CNT_LS");
    csr_expect(ADDR_CNT_RETRY, model.cnt_ls_retry, "CNT_LS_RETRY");
    csr_expect(ADDR_ERR_LOG, model.err_log_value(), "ERR_LOG");
    csr_expect(ADDR_ERR_INFO, {27'd0, model.err_warp}, "ERR_INFO");
  endtask

  task automatic check_free_pages();
    for (int part = 0; part < 4; part++)
      csr_expect(ADDR_FREE_PAGES + 12'(4 * part), model.free_pages[part],
                 $sformatf("FREE_PAGES_%0d", part));
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit agents_quiet();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (read_queue[quadrant].size() > 0 || result_queue[quadrant].size() > 0
          || release_queue[quadrant].size() > 0 || release_waiting[quadrant])
        return 0;
      for (int tag = 0; tag < 32; tag++)
        if (read_slots[quadrant][tag].busy)
          return 0;
    end
    if (ls_queue.size() > 0)
      return 0;
    foreach (ls_slots[tag])
      if (ls_slots[tag].busy)
        return 0;
    return l1.idle();
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int start;
    int quiet_for;
    start     = cycle;
    quiet_for = 0;
    while (quiet_for < 24) begin
      @(posedge clk);
      #0;
      quiet_for = quiet_now ? quiet_for + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: traffic did not drain within %0d cycles (queues %0d %0d %0d %0d, load/store %0d, L1 idle %b)",
                       cycle, limit, read_queue[0].size() + result_queue[0].size() + release_queue[0].size(),
                       read_queue[1].size() + result_queue[1].size() + release_queue[1].size(),
                       read_queue[2].size() + result_queue[2].size() + release_queue[2].size(),
                       read_queue[3].size() + result_queue[3].size() + release_queue[3].size(),
                       ls_queue.size(), l1.idle()));
        return;
      end
    end
  endtask

  // Results looked up in order, so a read of the last one answered OK means every earlier fault is served
  task automatic settle_results();
    wait_quiet();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (last_result_warp[quadrant] >= 0 && last_result_warp[quadrant] < SLOTS_SURELY_OUT)
        read_register(quadrant, last_result_warp[quadrant], last_result_register[quadrant]);
    wait_quiet();
  endtask

  // Load/store accesses answered, other traffic may go on
  task automatic wait_ls_done();
    int start;
    start = cycle;
    do begin
      @(posedge clk);
      #0;
      if (cycle - start > 20000) begin
        fail($sformatf("cycle %0d: load/store accesses not answered within 20000 cycles", cycle));
        return;
      end
    end while (!ls_idle());
  endtask

  function automatic bit ls_idle();
    if (ls_queue.size() > 0)
      return 0;
    foreach (ls_slots[tag])
      if (ls_slots[tag].busy)
        return 0;
    return 1;
  endfunction

  // A tag of -1 takes the lowest free one, another waits until that tag is free
  task automatic read_register(int quadrant, int warp, int register_index, int mode = 0,
                               bit again = 0, int avoid_tag = -1, int tag = -1);
    read_queue[quadrant].push_back('{warp, register_index, mode, -1, 0, 0, -1, 0, again, avoid_tag, tag});
  endtask

  task automatic write_register(int quadrant, int warp, int register_index, bit half,
                                logic [15:0] mask, logic [511:0] data);
    result_queue[quadrant].push_back('{warp, register_index, half, mask, data, -1});
  endtask

  task automatic write_full_register(int quadrant, int warp, int register_index);
    write_register(quadrant, warp, register_index, 0, 16'hFFFF, random_half());
    write_register(quadrant, warp, register_index, 1, 16'hFFFF, random_half());
  endtask

  task automatic release_vpages(int quadrant, int warp, logic [15:0] pages);
    release_queue[quadrant].push_back('{warp, pages});
  endtask

  task automatic ls_access(bit write, int vpage, int beat, logic [15:0] mask,
                           logic [511:0] data, int mode = 0, bit again = 0, int avoid_tag = -1);
    ls_vpage_busy[vpage]++;
    ls_queue.push_back('{write, vpage, beat, mask, data, mode, 0, -1, 0, again, avoid_tag});
  endtask

  // Read every register and threadgroup beat the model holds
  task automatic read_back_all(int mode = 0);
    int quadrant;
    int warp;
    int vpage;
    foreach (model.vpage_mapped[key])
      if (model.vpage_mapped[key]) begin
        quadrant = key / 512;
        warp     = (key / 16) % 32;
        vpage    = key % 16;
        for (int row = 0; row < 8; row++)
          if (row == 7 || model.registers.exists(register_key(quadrant, warp, vpage * 8 + row)))
            read_register(quadrant, warp, vpage * 8 + row, mode);
      end
    wait_quiet(40000);

    // One page at a time, so that replays do not evict each other
    foreach (model.tg_mapped[tg_vpage])
      if (model.tg_mapped[tg_vpage]) begin
        for (int beat = 0; beat < 16; beat++)
          if (beat == 15 || model.tg_beats.exists(tg_vpage * 16 + beat))
            ls_access(0, tg_vpage, beat, 16'h0, '0, mode);
        wait_ls_done();
      end
  endtask

  task automatic tg_release(int vpage);
    logic [1:0] response;
    int         edge_number;
    axi_write(ADDR_TG_RELEASE, 32'h100 | vpage, response, edge_number);
    if (response !== RESP_OKAY)
      fail($sformatf("cycle %0d: TG_RELEASE of %0d answered %b", cycle, vpage, response));
    else
      model.tg_release(vpage);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset held for exactly the given number of sampling edges
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // AXI reset held for exactly the given number of aclk edges
  task automatic axi_reset(int aclk_cycles);
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    aresetn = 1'b0;
    repeat (2 * aclk_cycles)
      @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int start;
    start = cycle;
    while (core_in_reset || cycle < core_reset_end + 8) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail("core reset never completed");
        return;
      end
    end
  endtask

  // First reset from a random start, every input random until the reset ends
  task automatic power_on_reset();
    random_inputs = 1;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (20 + random_below(8))
      @(negedge clk);
    random_inputs = 0;
    @(negedge clk);
    rst_n   = 1'b1;
    while (!aclk_edge)
      @(negedge clk);
    aresetn = 1'b1;
    wait_core_ready();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  function automatic int slowest_window_count();
    int lowest;
    lowest = window_count[0];
    for (int quadrant = 1; quadrant < 4; quadrant++)
      if (window_count[quadrant] < lowest)
        lowest = window_count[quadrant];
    return lowest;
  endfunction

  task automatic issue_instructions(int quadrant);
    int id;
    int source;
    id = 0;
    while (cycle < window_end) begin
      @(posedge clk);
      #0;
      if (cycle % 3 == 0 && instructions[quadrant].size() < 12) begin
        source = random_below(32);
        instructions[quadrant][id] = '{
          warp:          id % 3,
          source:        '{source, (source + 1 + random_below(31)) % 32},
          destination:   32 + id % 32,
          operand:       '{'0, '0},
          operands_back: 0};
        for (int operand = 0; operand < 2; operand++)
          read_queue[quadrant].push_back('{id % 3, instructions[quadrant][id].source[operand],
                                           MODE_WORKLOAD | MODE_STRICT, id, operand, 0, -1, 0, 0, -1, -1});
        id++;
      end
    end
  endtask

  task automatic uncontended_reads(int warp, int first_register);
    for (int index = 0; index < 6; index++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++)
        read_register(quadrant, warp, first_register + 9 * index, MODE_STRICT);
      wait_cycles(12);
    end
    wait_quiet();
  endtask

  // Sustained two-source instructions on warps 0 to 2 of every quadrant
  task automatic measure_throughput();
    int figure;
    window_start = cycle + 300;
    window_end   = window_start + 3000;
    fork
      issue_instructions(0);
      issue_instructions(1);
      issue_instructions(2);
      issue_instructions(3);
    join
    wait_quiet();
    figure = slowest_window_count() * 1000 / (window_end - window_start);
    $display("FIGURE instr_per_kcycle %0d", figure);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      $display("quadrant %0d: %0d instructions, %0d request stalls, %0d result stalls, %0d idle cycles in %0d",
               quadrant, window_count[quadrant], request_stalls[quadrant], result_stalls[quadrant],
               idle_cycles[quadrant], window_end - window_start);
    if (figure < 330)
      fail($sformatf("slowest quadrant completed %0d instructions per 1000 cycles, below 330", figure));
  endtask

  task automatic test_workload();

    // Uncontended latency on unmapped pages
    uncontended_reads(0, 0);

    // Threadgroup pages first, one at a time so that placement is exact
    for (int vpage = 0; vpage < 32; vpage++) begin
      ls_access(1, vpage, 0, 16'hFFFF, random_half());
      wait_ls_done();
    end
    check_free_pages();

    // Register pages: warps 0 to 2, virtual pages 0 to 7 in every quadrant
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int warp = 0; warp < 3; warp++)
        for (int vpage = 0; vpage < 8; vpage++)
          write_full_register(quadrant, warp, vpage * 8);
    wait_quiet();
    check_free_pages();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int warp = 0; warp < 3; warp++)
        for (int register_index = 0; register_index < 32; register_index++)
          write_full_register(quadrant, warp, register_index);
    wait_quiet();

    // Uncontended latency on resident pages
    uncontended_reads(1, 2);

    measure_throughput();

    // Nothing spilled, every page in use
    if (l1.spill_messages != 0)
      fail($sformatf("%0d pages spilled under a load that fits the pool", l1.spill_messages));
    read_back_all(MODE_STRICT);
    check_free_pages();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Exact load: 32 threadgroup pages and 24 register pages per quadrant
  // --------------------------------------------------------------------------

  task automatic expect_free_everywhere(int pages, string when);
    for (int part = 0; part < 4; part++)
      csr_expect(ADDR_FREE_PAGES + 12'(4 * part), pages, $sformatf("FREE_PAGES_%0d %s", part, when));
  endtask

  task automatic test_exact_load();

    // Threadgroup pages back to back, spread evenly by most free pages
    for (int vpage = 0; vpage < 32; vpage++)
      ls_access(1, vpage, 0, 16'hFFFF, random_half());
    wait_ls_done();
    expect_free_everywhere(24, "after 32 threadgroup pages");

    // Register pages while the threadgroup pages are written in full
    fork
      for (int warp = 0; warp < 3; warp++)
        for (int vpage = 0; vpage < 8; vpage++)
          for (int quadrant = 0; quadrant < 4; quadrant++)
            write_full_register(quadrant, warp, vpage * 8);
      for (int vpage = 0; vpage < 32; vpage++)
        for (int beat = 1; beat < 16; beat++)
          ls_access(1, vpage, beat, random_mask(), random_half());
    join
    settle_results();
    expect_free_everywhere(0, "with the pool exactly full");
    check_free_pages();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int warp = 0; warp < 3; warp++)
        for (int register_index = 0; register_index < 64; register_index++)
          if (register_index % 8 != 0)
            write_full_register(quadrant, warp, register_index);
    wait_quiet();

    measure_throughput();

    // No page left its partition
    read_back_all(MODE_STRICT);
    if (l1.spill_messages != 0 || l1.fill_requests != 0)
      fail($sformatf("%0d spills and %0d fills under the exact load", l1.spill_messages, l1.fill_requests));
    csr_expect(ADDR_CNT_SPILL, 0, "CNT_SPILL under the exact load");
    csr_expect(ADDR_CNT_FILL, 0, "CNT_FILL under the exact load");
    expect_free_everywhere(0, "after the exact load");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  int  error_quadrant;
  bit  traffic_running;
  bit  tg_releasing [64];

  function automatic bit warp_idle(int quadrant, int warp);
    for (int index = 0; index < read_queue[quadrant].size(); index++)
      if (read_queue[quadrant][index].warp == warp)
        return 0;
    for (int index = 0; index < result_queue[quadrant].size(); index++)
      if (result_queue[quadrant][index].warp == warp)
        return 0;
    for (int tag = 0; tag < 32; tag++)
      if (read_slots[quadrant][tag].busy && read_slots[quadrant][tag].item.warp == warp)
        return 0;
    return 1;
  endfunction

  task automatic random_quadrant(int quadrant, int operations, int warps, int vpages);
    int          choice;
    int          warp;
    int          vpage;
    int          register_index;
    logic [15:0] pages;
    bit          blocked;
    for (int step = 0; step < operations && traffic_running; step++) begin
      wait_cycles(1 + random_below(3));
      if (release_queue[quadrant].size() == 0 && !release_waiting[quadrant])
        foreach (vpage_releasing[key])
          if (key / 512 == quadrant)
            vpage_releasing.delete(key);
      while (read_queue[quadrant].size() > 6 || result_queue[quadrant].size() > 6)
        wait_cycles(1);
      choice         = random_below(100);
      warp           = random_below(warps);
      vpage          = random_below(vpages);
      register_index = vpage * 8 + random_below(8);
      blocked        = vpage_releasing.exists(vpage_key(quadrant, warp, vpage));
      if (choice < 45) begin
        if (!blocked)
          read_register(quadrant, warp, register_index);
      end else if (choice < 88) begin
        if (!blocked)
          case (random_below(6))
            0:       write_register(quadrant, warp, register_index, 1'(random_word()),
                                    random_mask(), random_half());
            1: begin
              write_register(quadrant, warp, register_index, 1, random_mask(), random_half());
              write_register(quadrant, warp, register_index, 0, random_mask(), random_half());
            end
            default: begin
              write_register(quadrant, warp, register_index, 0, random_mask(), random_half());
              write_register(quadrant, warp, register_index, 1, random_mask(), random_half());
            end
          endcase
      end else if (choice < 95) begin
        if (warp_idle(quadrant, warp) && release_queue[quadrant].size() == 0 && !release_waiting[quadrant]) begin
          pages = 16'(random_word()) & ((1 << vpages) - 1);
          for (int page = 0; page < 16; page++)
            if (pages[page])
              vpage_releasing[vpage_key(quadrant, warp, page)] = 1;
          release_vpages(quadrant, warp, pages);
        end
      end else if (quadrant == error_quadrant) begin
        warp = SLOTS_SURELY_OUT + random_below(8);
        if (random_chance(50))
          read_register(quadrant, warp, register_index);
        else
          write_register(quadrant, warp, register_index, 1'(random_word()), random_mask(), random_half());
      end else begin
        read_register(quadrant, 4 + random_below(SLOTS_SURELY_VALID - 4), random_below(128));
      end
    end
  endtask

  function automatic int random_tg_vpage();
    return random_chance(70) ? random_below(8) : 32 + random_below(4);
  endfunction

  task automatic random_load_store(int operations);
    int vpage;
    for (int step = 0; step < operations && traffic_running; step++) begin
      wait_cycles(1 + random_below(4));
      vpage = random_tg_vpage();
      if (ls_vpage_busy[vpage] == 0 && !tg_releasing[vpage])
        ls_access(1'(random_word()), vpage, random_below(16), random_mask(), random_half());
    end
  endtask

  task automatic random_tg_releases(int count);
    int vpage;
    for (int step = 0; step < count && traffic_running; step++) begin
      wait_cycles(300 + random_below(300));
      vpage = random_tg_vpage();
      tg_releasing[vpage] = 1;
      while (ls_vpage_busy[vpage] != 0)
        wait_cycles(1);
      tg_release(vpage);
      tg_releasing[vpage] = 0;
    end
  endtask

  task automatic random_traffic(int operations, bit with_tg_releases);
    traffic_running = 1;
    fork
      random_quadrant(0, operations, 4, 14);
      random_quadrant(1, operations, 4, 14);
      random_quadrant(2, operations, 4, 14);
      random_quadrant(3, operations, 4, 14);
      random_load_store(operations);
      if (with_tg_releases)
        random_tg_releases(3);
    join
    traffic_running = 0;
  endtask

  task automatic release_everything();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int warp = 0; warp < 4; warp++)
        release_vpages(quadrant, warp, 16'hFFFF);
    wait_quiet();
    foreach (model.tg_mapped[vpage])
      if (model.tg_mapped[vpage])
        tg_release(vpage);
    for (int part = 0; part < 4; part++)
      csr_expect(ADDR_FREE_PAGES + 12'(4 * part), 32, $sformatf("FREE_PAGES_%0d after releasing everything", part));
  endtask

  task automatic configure_l1_for_seed();
    case (seed % 3)
      0: begin
        l1.data_depth     = 1;
        l1.request_depth  = 1;
        l1.drain_interval = 4;
        l1.serve_delay    = 6;
        l1.fill_gap_pct   = 40;
      end
      1: begin
        l1.data_depth     = 8;
        l1.request_depth  = 2;
        l1.drain_interval = 1;
        l1.serve_delay    = 2;
      end
      default: begin
        l1.data_depth     = 3;
        l1.request_depth  = 1;
        l1.drain_interval = 2;
        l1.serve_delay    = 4;
        l1.fill_gap_pct   = 20;
        stall_percent     = 25;
      end
    endcase
  endtask

  task automatic test_random();
    error_quadrant = int'(seed % 4);
    configure_l1_for_seed();
    core_reset(16);
    wait_core_ready();
    random_traffic(200, 1);
    wait_quiet(40000);
    stall_percent = 0;
    read_back_all();
    check_counters();
    $display("random seed %0d: %0d reads, %0d read retries, %0d load/store, %0d retries, %0d spills, %0d fills",
             seed, reads_accepted, read_retries, ls_accepted_total, ls_retries_total,
             l1.spill_messages, l1.fill_requests);
    if (l1.spill_messages == 0 || l1.fill_requests == 0)
      fail("random traffic never spilled and filled a page");
    release_everything();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_history [int];

  always @(posedge clk)
    rst_history[cycle] = rst_n;

  // SLVERR when rst_n is low at X or the core reset-done (falls at S+1, rises at E+6) is low after X
  function automatic bit reset_seen_before_execution(int execution_edge);
    for (int edge_number = execution_edge - 6; edge_number <= execution_edge; edge_number++)
      if (rst_history.exists(edge_number) && rst_history[edge_number] === 1'b0)
        return 1;
    return 0;
  endfunction

  task automatic core_reset_after(int edges, int length);
    wait_cycles(edges);
    core_reset(length);
  endtask

  task automatic check_first_accepts(string what);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (first_request_accept[quadrant] != core_reset_end + 7)
        fail($sformatf("%s: quadrant %0d request accepted at E+%0d, expected E+7", what, quadrant,
                       first_request_accept[quadrant] - core_reset_end));
      if (first_result_accept[quadrant] != core_reset_end + 7)
        fail($sformatf("%s: quadrant %0d result accepted at E+%0d, expected E+7", what, quadrant,
                       first_result_accept[quadrant] - core_reset_end));
      if (first_release_accept[quadrant] != core_reset_end + 7)
        fail($sformatf("%s: quadrant %0d release accepted at E+%0d, expected E+7", what, quadrant,
                       first_release_accept[quadrant] - core_reset_end));
    end
    if (first_ls_accept != core_reset_end + 8)
      fail($sformatf("%s: load/store accepted at E+%0d, expected E+8", what, first_ls_accept - core_reset_end));
    if (first_fill_credit != core_reset_end + 8)
      fail($sformatf("%s: first fill credit seen at E+%0d, expected E+8", what, first_fill_credit - core_reset_end));
  endtask

  // Accesses waiting at every core port when rst_n rises
  task automatic first_cycle_accesses(int length);
    logic [31:0] status;
    logic [1:0]  response;
    int          accept_edge;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    hold_valids_in_reset = 1;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      read_register(quadrant, 0, 5, MODE_STRICT);
      write_register(quadrant, 1, 9, 0, 16'h00FF, random_half());
      release_vpages(quadrant, 2, 16'h0001);
    end
    ls_access(1, 3, 2, 16'h0F0F, random_half());
    repeat (length - 8)
      @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    hold_valids_in_reset = 0;
    axi_read(ADDR_STATUS, status, response, accept_edge);
    if (status !== 32'hF1 || response !== RESP_OKAY)
      fail($sformatf("STATUS after the core reset read %h (%b), expected f1", status, response));
    if (accept_edge > core_reset_end + 16)
      fail($sformatf("AXI read after the core reset accepted at E+%0d", accept_edge - core_reset_end));
    wait_quiet();
    check_first_accepts("first cycle after rst_n");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0]  response;
    int          accept_edge;

    // State that the reset must clear
    for (int beat = 0; beat < 16; beat++)
      ls_access(1, 3, beat, 16'hFFFF, random_half());
    for (int quadrant = 0; quadrant < 4; quadrant++)
      write_full_register(quadrant, 0, 5);
    wait_quiet();
    csr_write(ADDR_CTRL, 0);

    // Mid-traffic reset, with a counter read crossing it
    fork
      random_traffic(100, 0);
      begin
        wait_cycles(400);
        fork
          axi_read(ADDR_CNT_LS, value, response, accept_edge);
          core_reset_after(3, 20);
        join
        if (response !== RESP_OKAY)
          fail($sformatf("counter read across the core reset answered %b", response));
      end
    join
    wait_quiet(40000);
    csr_expect(ADDR_CTRL, 0, "CTRL after the core reset");
    csr_write(ADDR_CTRL, 1);

    // A spill or fill started while counting was off may still be finishing
    wait_cycles(200);
    clear_counters_quietly();
    read_back_all();
    check_counters();

    // Store and every other port in the first cycle after the reset
    for (int beat = 0; beat < 16; beat++)
      ls_access(1, 3, beat, 16'hFFFF, random_half());
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      write_full_register(quadrant, 0, 5);
      write_full_register(quadrant, 1, 9);
    end
    wait_quiet();
    first_cycle_accesses(20);
    read_back_all();
    for (int beat = 0; beat < 16; beat++)
      ls_access(0, 3, beat, 16'h0, '0);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0]  response;
    int          accept_edge;
    int          start;
    bit          write_taken;
    bit          read_taken;

    // Mid-traffic AXI reset with accesses in flight
    fork
      random_traffic(100, 0);
      begin
        wait_cycles(300);
        fork
          axi_read(ADDR_CNT_FAULT, value, response, accept_edge);
          begin
            wait_cycles(2);
            axi_reset(10);
          end
        join
        wait_cycles(20);
        axi_write(ADDR_CTRL, 1, response, accept_edge);
        wait_cycles(40);
        fork
          axi_write(ADDR_ID, 0, response, accept_edge);
          begin
            wait_cycles(4);
            axi_reset(8);
          end
        join
      end
    join
    wait_quiet(40000);
    read_back_all();
    check_counters();

    // CTRL returns to counters enabled
    csr_write(ADDR_CTRL, 0);
    csr_expect(ADDR_CTRL, 0, "CTRL");
    axi_reset(8);
    csr_expect(ADDR_CTRL, 1, "CTRL after the AXI reset");
    for (int index = 0; index < 10; index++)
      ls_access(0, 40, index, 16'h0, '0);
    wait_quiet();
    check_counters();

    // Write and read waiting when aresetn rises
    axi_step();
    @(negedge clk);
    aresetn     = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_CTRL;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0;
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_ID;
    repeat (16)
      @(negedge clk);
    aresetn = 1'b1;
    start = cycle;
    while (axi_awvalid || axi_wvalid || axi_arvalid) begin
      axi_step();
      write_taken = axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1;
      read_taken  = axi_arvalid && axi_arready === 1'b1;
      if (write_taken && cycle != axi_reset_end + 6)
        fail($sformatf("write waiting at the AXI reset accepted at G+%0d, expected G+6", cycle - axi_reset_end));
      if (read_taken && cycle != axi_reset_end + 6)
        fail($sformatf("read waiting at the AXI reset accepted at G+%0d, expected G+6", cycle - axi_reset_end));
      @(negedge clk);
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
        model.ctrl  = 0;
      end
      if (read_taken) begin
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
      end
      if (cycle - start > 100) begin
        fail("accesses waiting at the AXI reset never accepted");
        break;
      end
    end
    wait_cycles(20);
    @(negedge clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    csr_expect(ADDR_CTRL, 0, "CTRL written in the first cycle after the AXI reset");
    csr_write(ADDR_CTRL, 1);
    check_counters();
  endtask

  // Random values on the AXI inputs while aresetn is low
  task automatic axi_reset_random(int aclk_cycles);
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    aresetn = 1'b0;

    // Valids stay low for two aclk edges, because the slave enters reset through two flops
    repeat (4)
      @(negedge clk);
    repeat (2 * aclk_cycles - 4) begin
      axi_awvalid = 1'(random_word());
      axi_awaddr  = 12'(random_word());
      axi_wvalid  = 1'(random_word());
      axi_wdata   = random_word();
      axi_bready  = 1'(random_word());
      axi_arvalid = 1'(random_word());
      axi_araddr  = 12'(random_word());
      axi_rready  = 1'(random_word());
      @(negedge clk);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    aresetn     = 1'b1;
  endtask

  // Random values on the core inputs while rst_n is low
  task automatic core_reset_random(int length);
    @(negedge clk);
    rst_n = 1'b0;
    random_inputs = 1;
    repeat (length - 1)
      @(negedge clk);
    random_inputs = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic short_traffic_check();
    wait_core_ready();
    fork
      random_traffic(25, 0);
    join
    wait_quiet(40000);
    read_back_all();
    csr_expect(ADDR_STATUS, 32'hF1, "STATUS");
    csr_expect(ADDR_CTRL, model.ctrl, "CTRL");
    check_counters();
  endtask

  task automatic test_reset_min();
  
    // Core reset alone, 16 cycles, mid-traffic
    fork
      random_traffic(60, 0);
      begin
        wait_cycles(200);
        core_reset_random(16);
      end
    join
    short_traffic_check();

    // AXI reset alone, 8 aclk cycles, mid-traffic
    fork
      random_traffic(60, 0);
      begin
        wait_cycles(200);
        axi_reset_random(8);
      end
    join
    short_traffic_check();

    // Both together
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset_random(16);
      axi_reset_random(8);
    join
    short_traffic_check();

    // Overlapping, core first
    fork
      core_reset_random(16);
      begin
        wait_cycles(7);
        axi_reset_random(8);
      end
    join
    short_traffic_check();

    // Overlapping, AXI first
    fork
      axi_reset_random(8);
      begin
        wait_cycles(9);
        core_reset_random(16);
      end
    join
    short_traffic_check();
  endtask

  int ls_count_base;

  function automatic int ls_accepts_between(int first_edge, int last_edge);
    int count;
    count = 0;
    foreach (ls_accept_edges[index])
      if (ls_accept_edges[index] >= first_edge && ls_accept_edges[index] <= last_edge)
        count++;
    return count;
  endfunction

  task automatic clear_counters_quietly();
    csr_write(ADDR_CMD, 32'h1);
    model.clear_counters();
    ls_count_base = cycle;
  endtask

  task automatic stream_ls_reads(int count);
    for (int index = 0; index < count; index++)
      ls_queue.push_back('{0, 60, index % 16, 16'h0, '0, 0, 0, -1, 0, 0, -1});
    ls_vpage_busy[60] += count;
  endtask

  task automatic test_reset_cross();
    logic [1:0]  response;
    int          accept_edge;
    int          start;
    int          predicted;
    logic [31:0] value;
    int          total;
    int          after_clear;
    logic [11:0] address;

    // Core reset at each offset of a CMD or TG_RELEASE write
    for (int target = 0; target < 2; target++)
      for (int offset = -3; offset <= 5; offset++) begin
        wait_core_ready();
        address = target == 0 ? ADDR_CMD : ADDR_TG_RELEASE;
        axi_step();
        start     = cycle;
        predicted = start + 4;
        fork
          axi_write(address, target == 0 ? 32'h1 : 32'h105, response, accept_edge);
          begin
            while (cycle < predicted + offset - 1)
              @(posedge clk);
            core_reset(16);
          end
        join
        if (accept_edge < 0)
          fail($sformatf("core reset at W+(%0d): write never accepted", offset));
        else if (response !== (reset_seen_before_execution(accept_edge + 2) ? RESP_SLVERR : RESP_OKAY))
          fail($sformatf("core reset at W+(%0d): write to %h accepted at W+(%0d) answered %b, rst_n low at some edge X-6..X is %b",
                         offset, address, accept_edge - predicted, response, reset_seen_before_execution(accept_edge + 2)));
        wait_core_ready();
        csr_expect(ADDR_STATUS, 32'hF1, "STATUS after the core reset");
        check_counters();
      end

    // CTRL writes act in aclk whatever the core does
    for (int offset = -3; offset <= 5; offset++) begin
      wait_core_ready();
      axi_step();
      predicted = cycle + 4;
      fork
        axi_write(ADDR_CTRL, 32'h1, response, accept_edge);
        begin
          while (cycle < predicted + offset - 1)
            @(posedge clk);
          core_reset(16);
        end
      join
      if (response !== RESP_OKAY)
        fail($sformatf("core reset at W+(%0d): CTRL write answered %b", offset, response));
    end
    wait_core_ready();

    // AXI reset at each offset of a CMD clear while counted events stream
    for (int offset = -2; offset <= 4; offset++) begin
      clear_counters_quietly();
      stream_ls_reads(60);
      wait_cycles(10);
      axi_step();
      predicted = cycle + 4;
      fork
        axi_write(ADDR_CMD, 32'h1, response, accept_edge);
        begin
          while (cycle < predicted + 2 * offset - 1)
            @(posedge clk);
          axi_reset(8);
        end
      join
      wait_quiet();
      csr_read(ADDR_CNT_LS, value);
      total       = ls_accepts_between(ls_count_base, cycle);
      after_clear = ls_accepts_between(predicted + 3, cycle);
      if (value != total && value != after_clear)
        fail($sformatf("AXI reset at W+(%0d) aclk edges: CNT_LS %0d, expected %0d (no clear) or %0d (one clear at W+3)",
                       offset, value, total, after_clear));
      model.cnt_ls = value;
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------
  // Control registers and counters
  // --------------------------------------------------------------------------

  task automatic expect_decode(logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge;
    axi_read(address, data, response, accept_edge);
    if (response !== RESP_DECERR || data !== '0)
      fail($sformatf("read of unmapped offset %h gave %h (%b), expected zero with DECERR", address, data, response));
    axi_write(address, 32'hFFFF_FFFF, response, accept_edge);
    if (response !== RESP_DECERR)
      fail($sformatf("write to unmapped offset %h answered %b, expected DECERR", address, response));
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge;
    int          write_edge;
    int          second_edge;
    int          expected;
    bit          parity_seen [2];

    // Register map
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(ADDR_STATUS, 32'hF1, "STATUS");
    csr_expect(ADDR_CTRL, 32'h1, "CTRL");
    csr_expect(ADDR_CMD, 32'h0, "CMD");
    csr_expect(ADDR_TG_RELEASE, 32'h0, "TG_RELEASE");
    check_free_pages();
    check_counters();
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_write(ADDR_CTRL, 32'hFFFF_FFFE);
    csr_expect(ADDR_CTRL, 32'h0, "CTRL");
    write_strobe = 4'h0;
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_CTRL, 32'h0, "CTRL written with no strobe bit set");
    write_strobe = 4'hE;
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_CTRL, 32'h0, "CTRL written without the strobe of byte 0");
    write_strobe = 4'h1;
    csr_write(ADDR_CTRL, 32'h1);
    csr_expect(ADDR_CTRL, 32'h1, "CTRL written with the strobe of byte 0 alone");
    write_strobe = 4'hF;
    csr_write(ADDR_CTRL, 32'h1);
    expect_decode(12'h014);
    expect_decode(12'h068);
    expect_decode(12'h100);
    expect_decode(12'hFFC);

    // Single events on odd and even edges
    clear_counters_quietly();
    parity_seen = '{0, 0};
    for (int index = 0; index < 9; index++) begin
      stream_ls_reads(1);
      wait_cycles(5 + index % 2);
    end
    wait_quiet();
    foreach (ls_accept_edges[index])
      if (ls_accept_edges[index] >= ls_count_base)
        parity_seen[ls_accept_edges[index] % 2] = 1;
    if (!parity_seen[0] || !parity_seen[1])
      fail("load/store events did not fall on both odd and even edges");
    csr_expect(ADDR_CNT_LS, 9, "CNT_LS after nine single events");
    write_strobe = 4'h0;
    csr_write(ADDR_CMD, 32'h3);
    write_strobe = 4'hF;
    csr_expect(ADDR_CNT_LS, 9, "CNT_LS after a clear written with no strobe bit set");

    // Reads while events stream
    clear_counters_quietly();
    stream_ls_reads(120);
    for (int index = 0; index < 4; index++) begin
      wait_cycles(index);
      axi_read(ADDR_CNT_LS, data, response, accept_edge);
      expected = ls_accepts_between(ls_count_base, accept_edge - 1);
      if (data != expected)
        fail($sformatf("CNT_LS read at A=%0d gave %0d, expected %0d (events up to A-1; %0d accepted at A, %0d at A-1)",
                       accept_edge, data, expected, ls_accepts_between(accept_edge, accept_edge),
                       ls_accepts_between(accept_edge - 1, accept_edge - 1)));
    end
    wait_quiet();
    model.cnt_ls = ls_accepts_between(ls_count_base, cycle);
    check_counters();

    // A clear acts once, at W+3
    clear_counters_quietly();
    stream_ls_reads(60);
    wait_cycles(11);
    axi_write(ADDR_CMD, 32'h1, response, write_edge);
    wait_quiet();
    expected = ls_accepts_between(write_edge + 3, cycle);
    csr_expect(ADDR_CNT_LS, expected, $sformatf("CNT_LS after a clear written at %0d", write_edge));
    model.cnt_ls = expected;

    // Counting stops and restarts with CTRL
    clear_counters_quietly();
    stream_ls_reads(80);
    wait_cycles(9);
    axi_write(ADDR_CTRL, 32'h0, response, write_edge);
    wait_cycles(13);
    axi_write(ADDR_CTRL, 32'h1, response, second_edge);
    wait_quiet();
    expected = ls_accepts_between(ls_count_base, write_edge + 1) + ls_accepts_between(second_edge + 2, cycle);
    csr_expect(ADDR_CNT_LS, expected, $sformatf("CNT_LS with CTRL cleared at %0d and set at %0d", write_edge, second_edge));
    model.cnt_ls = expected;
    model.ctrl   = 1;

    // Error log
    write_register(2, 27, 3, 0, 16'hFFFF, random_half());
    wait_quiet();
    csr_expect(ADDR_ERR_LOG, 32'h8001_0081, "ERR_LOG after a dropped result");
    csr_expect(ADDR_ERR_INFO, 27, "ERR_INFO");
    release_vpages(1, 30, 16'h0003);
    read_register(3, 25, 9);
    wait_quiet();
    check_counters();
    csr_write(ADDR_CMD, 32'h2);
    model.clear_error_log();
    check_counters();
    release_vpages(1, 30, 16'h8000);
    wait_quiet();
    csr_expect(ADDR_ERR_LOG, 32'h8001_0042, "ERR_LOG after a dropped release");
    csr_expect(ADDR_ERR_INFO, 30, "ERR_INFO");
    csr_write(ADDR_CMD, 32'h1);
    model.clear_counters();
    check_counters();
    parity_seen = '{0, 0};
    for (int quadrant = 0; quadrant < 4; quadrant++)
      first_result_accept[quadrant] = -1;
    for (int index = 0; index < 12; index++) begin
      write_register(index % 4, SLOTS_SURELY_OUT + index % 8, index % 128, 1'(index), 16'hFFFF, '0);
      wait_cycles(2 + index % 3);
      if (first_result_accept[index % 4] >= 0)
        parity_seen[first_result_accept[index % 4] % 2] = 1;
      first_result_accept[index % 4] = -1;
    end
    wait_quiet();
    check_counters();
    if (!parity_seen[0] || !parity_seen[1])
      fail("dropped results did not fall on both odd and even edges");
    for (int index = 0; index < 300; index++) begin
      write_register(index % 4, SLOTS_SURELY_OUT + index % 8, index % 128, 1'(index), 16'hFFFF, '0);
      if (index % 7 == 0)
        wait_cycles(1 + index % 3);
    end
    wait_quiet();
    check_counters();

    // TG_RELEASE acts only with its go bit
    for (int beat = 0; beat < 16; beat++)
      ls_access(1, 4, beat, random_mask(), random_half());
    wait_quiet();
    csr_write(ADDR_TG_RELEASE, 32'h004);
    ls_access(0, 4, 7, 16'h0, '0, MODE_STRICT);
    wait_quiet();
    tg_release(4);
    for (int beat = 0; beat < 16; beat++)
      ls_access(0, 4, beat, 16'h0, '0);
    wait_quiet();
    check_free_pages();
    check_counters();

    // A release that arrives while its page is being cleared waits for the clear
    ls_access(1, 8, 0, 16'hFFFF, random_half(), MODE_ANY);
    wait_ls_done();
    tg_release(8);
    ls_access(0, 8, 0, 16'h0, '0);
    wait_quiet();
    check_free_pages();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Full pool, out-of-range slots, release during spill and fill
  // --------------------------------------------------------------------------

  function automatic int spilled_register_page(int quadrant);
    foreach (l1.spilled_now[key])
      if (l1.spilled_now[key] && key[15:14] == KIND_REGISTER && key[13:12] == quadrant
          && model.is_mapped(quadrant, int'(key[11:7]), int'(key[6:1])))
        return key;
    return -1;
  endfunction

  // Read of a spilled page, then its release, which must wait for the fill
  task automatic release_during_fill(int quadrant, int key, int ls_vpage);
    int warp;
    int vpage;
    int fills_before;
    int accept;
    bit streaming;
    warp  = key[11:7];
    vpage = key[6:1];
    l1.serve_delay = 150;
    fills_before = l1.fill_pages_sent;
    streaming = ls_vpage >= 0;
    read_register(quadrant, warp, vpage * 8, MODE_ANY);
    fork
      begin
        wait_cycles(30);
        release_vpages(quadrant, warp, 16'(1 << vpage));
        while (release_queue[quadrant].size() > 0)
          wait_cycles(1);
        accept = cycle;
        while (q_rel_ready[quadrant] !== 1'b1)
          wait_cycles(1);
        streaming = 0;
      end

      // Load/store reads meet the spill copy and the fill at the partition's memory port
      while (streaming) begin
        if (ls_queue.size() < 2)
          ls_access(0, ls_vpage, random_below(16), 16'h0, '0);
        wait_cycles(1);
      end
    join
    if (l1.fill_pages_sent == fills_before)
      fail($sformatf("release accepted at %0d acted at %0d before its page had filled", accept, cycle));
    l1.serve_delay = 2;
    wait_quiet();
    read_register(quadrant, warp, vpage * 8, MODE_STRICT);
    wait_quiet();
  endtask

  // Every map entry of every partition, two warp slots filling each partition at a time
  task automatic sweep_map_entries();
    int spills_before;
    int warp;
    spills_before = l1.spill_messages;

    // The warp written second takes pages 16 to 31, and both use the same rows
    for (int first_warp = 0; first_warp < SLOTS_SURELY_VALID; first_warp += 2) begin
      for (int order = 0; order < 2; order++) begin
        warp = first_warp + ((first_warp / 2) % 2 == 0 ? 1 - order : order);
        for (int vpage = 0; vpage < 16; vpage++)
          for (int quadrant = 0; quadrant < 4; quadrant++)
            write_full_register(quadrant, warp, vpage * 8 + (first_warp / 2 + vpage) % 8);
      end
      settle_results();
      check_free_pages();
      for (warp = first_warp; warp < first_warp + 2; warp++)
        for (int vpage = 0; vpage < 16; vpage++)
          for (int quadrant = 0; quadrant < 4; quadrant++)
            read_register(quadrant, warp, vpage * 8 + (first_warp / 2 + vpage) % 8, MODE_STRICT);
      wait_quiet();
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        release_vpages(quadrant, first_warp, 16'hFFFF);
        release_vpages(quadrant, first_warp + 1, 16'hFFFF);
      end
      wait_quiet();
      check_free_pages();
      for (warp = first_warp; warp < first_warp + 2; warp++)
        for (int vpage = 0; vpage < 16; vpage++)
          for (int quadrant = 0; quadrant < 4; quadrant++)
            read_register(quadrant, warp, vpage * 8 + (first_warp / 2 + vpage + 1) % 8, MODE_STRICT);
      wait_quiet();
    end
    if (l1.spill_messages != spills_before)
      fail($sformatf("%0d pages spilled while every partition held exactly 32 register pages",
                     l1.spill_messages - spills_before));
  endtask

  task automatic test_pool();
    int          spills_before;
    int          key;
    int          warp;
    int          vpage;
    int          quadrant;

    sweep_map_entries();

    // Quadrant 1 over-full, with a threadgroup page in partition 1 waiting for its first access
    for (quadrant = 0; quadrant < 4; quadrant++)
      if (quadrant != 1)
        write_full_register(quadrant, 0, 0);
    settle_results();
    ls_access(1, 9, 0, 16'hFFFF, random_half(), MODE_ANY);
    wait_ls_done();
    wait_cycles(100);
    // The write was answered RETRY and not replayed, so the model maps the page here
    model.ls_write(9, 0, 16'h0, '0);
    check_free_pages();
    write_full_register(1, 3, 15 * 8);
    for (vpage = 0; vpage < 16; vpage++)
      write_full_register(1, 4, vpage * 8);
    for (vpage = 0; vpage < 14; vpage++)
      write_full_register(1, 5, vpage * 8);
    settle_results();
    check_free_pages();
    spills_before = l1.spill_messages;
    write_full_register(1, 5, 14 * 8);
    settle_results();
    while (l1.spill_messages == spills_before && cycle < watchdog_cycles)
      wait_cycles(1);
    wait_quiet();

    // Release while the page fills, with load/store reads to partition 1 meanwhile
    key = spilled_register_page(1);
    $display("cycle %0d: quadrant 1 spilled page %h", cycle, l1.message_key);
    if (key < 0)
      fail("no spilled register page of quadrant 1 to fill");
    else
      release_during_fill(1, key, 9);
    read_back_all();
    for (quadrant = 0; quadrant < 4; quadrant++)
      for (warp = 0; warp < 6; warp++)
        release_vpages(quadrant, warp, 16'hFFFF);
    wait_quiet();
    tg_release(9);
    check_free_pages();
    check_counters();

    // Released page comes back cleared
    for (int register_index = 0; register_index < 8; register_index++)
      write_full_register(0, 0, register_index);
    wait_quiet();
    release_vpages(0, 0, 16'h0001);
    wait_quiet();
    write_register(0, 0, 1, 0, 16'h00FF, random_half());
    wait_quiet();
    for (int register_index = 0; register_index < 8; register_index++)
      read_register(0, 0, register_index);
    wait_quiet();

    // Every threadgroup and tile page in use
    for (int tg_vpage = 0; tg_vpage < 64; tg_vpage++) begin
      ls_access(1, tg_vpage, tg_vpage % 16, 16'hFFFF, random_half());
      wait_ls_done();
    end
    check_free_pages();

    // Registers beyond the partition, with out-of-range slots mixed in
    for (warp = 0; warp < 2; warp++)
      for (vpage = 0; vpage < 12; vpage++)
        for (int quadrant = 0; quadrant < 4; quadrant += 2) begin
          write_full_register(quadrant, warp, vpage * 8 + vpage % 8);
          if (vpage % 5 == 0 && quadrant == 0) begin
            write_register(quadrant, SLOTS_SURELY_OUT + vpage % 8, vpage, 0, 16'hFFFF, random_half());
            read_register(quadrant, SLOTS_SURELY_OUT + warp, vpage);
            release_vpages(quadrant, 31 - warp, 16'h0001);
          end
        end
    wait_quiet(60000);

    // Release while the page fills
    quadrant = 0;
    key = spilled_register_page(0);
    if (key < 0) begin
      quadrant = 2;
      key = spilled_register_page(2);
    end
    if (key < 0)
      fail("no spilled register page of quadrants 0 and 2 to fill");
    else
      release_during_fill(quadrant, key, -1);

    read_back_all();
    check_counters();
    if (l1.spill_messages == 0)
      fail("a full pool spilled nothing");

    // Release while the page spills
    for (warp = 0; warp < 2; warp++)
      for (vpage = 0; vpage < 16; vpage++)
        write_full_register(1, warp, vpage * 8 + warp);
    wait_quiet(60000);
    fork
      write_full_register(1, 2, 17);
      release_vpages(1, 0, 16'hFFFF);
      release_vpages(1, 1, 16'hFFFF);
    join
    wait_quiet(60000);
    read_back_all();
    check_counters();
    release_everything();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Fills with few L1 credits
  // --------------------------------------------------------------------------

  task automatic fill_partition(int quadrant, int warps);
    for (int warp = 0; warp < warps; warp++)
      for (int vpage = 0; vpage < 16; vpage++)
        write_full_register(quadrant, warp, vpage * 8 + (warp + vpage) % 8);
  endtask

  // Key of the next spill header, -1 when none comes within the limit
  task automatic next_spill_header(int headers_before, int limit, output int key);
    int start;
    start = cycle;
    key   = -1;
    while (l1.spill_headers == headers_before && cycle - start < limit)
      wait_cycles(1);
    if (l1.spill_headers > headers_before)
      key = int'(l1.message_key);
  endtask

  // Fill one spilled register page by a read that is not sent again, so its record holds the page
  task automatic fill_without_replay(int key);
    int fills_before;
    int retries_before;
    bit again;
    fills_before = l1.fills_of_key.exists(key) ? l1.fills_of_key[key] : 0;
    again        = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      retries_before = read_retries;
      read_register(int'(key[13:12]), int'(key[11:7]), int'(key[6:1]) * 8, MODE_ANY, again);
      wait_quiet();
      again = read_retries > retries_before;
      wait_cycles(120);
      if (l1.fills_of_key.exists(key) && l1.fills_of_key[key] > fills_before)
        return;
    end
    fail($sformatf("cycle %0d: reads of spilled page %h started no fill", cycle, key));
  endtask

  // Spilled, released, written and spilled again while the first message waits for credits
  task automatic test_respill_after_release();
    int          key;
    int          victim;
    int          headers;
    int          warp;
    int          vpage;
    int          next_page;
    int          credited_before;
    int          fills_before;
    bit          respilled;
    bit          first_waiting;

    // Partition 3 full, its pages handed out lowest first after the reset
    l1.data_depth     = 4 * (LINK_BEATS + 1);
    l1.request_depth  = 2;
    l1.drain_interval = 1;
    l1.serve_delay    = 2;
    core_reset(16);
    wait_core_ready();
    fill_partition(3, 2);
    settle_results();

    // First spill of the victim, then its release and a new write
    l1.drain_interval = 100;
    headers = l1.spill_headers;
    write_full_register(3, 2, 0);
    next_spill_header(headers, 4000, victim);
    if (victim < 0) begin
      fail("respill after release: a new page spilled nothing");
      return;
    end
    warp  = int'(victim[11:7]);
    vpage = int'(victim[6:1]);
    credited_before = l1.beats_credited.exists(victim) ? l1.beats_credited[victim] : 0;
    fills_before    = l1.fills_of_key.exists(victim) ? l1.fills_of_key[victim] : 0;
    while (l1.in_message)
      wait_cycles(1);

    // Victims are proposed round-robin, so the page after the victim's is the
    // next one proposed. Its owner is released with the victim, and the
    // victim's new write takes that page as the only free one.
    next_page = (warp * 16 + vpage + 1) % PAGES_PER_PART;
    if (next_page / 16 == warp) begin
      release_vpages(3, warp, 16'(1 << vpage) | 16'(1 << (next_page % 16)));
    end else begin
      release_vpages(3, warp, 16'(1 << vpage));
      release_vpages(3, next_page / 16, 16'(1 << (next_page % 16)));
    end
    while (release_queue[3].size() > 0 || release_waiting[3])
      wait_cycles(1);
    headers = l1.spill_headers;
    write_full_register(3, warp, vpage * 8 + 1);
    write_full_register(3, 3, 0);

    // New pages until the victim spills again
    respilled     = 0;
    first_waiting = 0;
    for (int page = 1; page < 10 && !respilled; page++) begin
      next_spill_header(headers, 12000, key);
      headers = l1.spill_headers;
      if (key < 0)
        break;
      if (key == victim) begin
        respilled     = 1;
        first_waiting = (l1.beats_credited.exists(victim) ? l1.beats_credited[victim] : 0)
                        < credited_before + LINK_BEATS + 1;
        $display("cycle %0d: page %h spilled again after %0d other spills, %0d beats of its first message credited",
                 cycle, victim, page - 1,
                 (l1.beats_credited.exists(victim) ? l1.beats_credited[victim] : 0) - credited_before);
      end else
        write_full_register(3, 3, page * 8);
    end
    if (!respilled)
      fail($sformatf("respill after release: page %h was not spilled again", victim));
    else if (!first_waiting)
      fail($sformatf("respill after release: page %h spilled again only after its first message was credited", victim));

    // A later fill returns the newest data
    l1.drain_interval = 1;
    wait_quiet(80000);
    read_register(3, warp, vpage * 8 + 1);
    read_register(3, warp, vpage * 8);
    wait_quiet(80000);
    if (!l1.fills_of_key.exists(victim) || l1.fills_of_key[victim] == fills_before)
      fail($sformatf("respill after release: page %h was not filled again", victim));
    read_back_all();
    check_counters();
  endtask

  task automatic test_fills();
    int spills_before;
    int key;

    // Fill requests from three partitions at once with one request credit
    l1.data_depth     = 8;
    l1.request_depth  = 1;
    l1.drain_interval = 1;
    l1.serve_delay    = 40;
    core_reset(16);
    wait_core_ready();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      fill_partition(quadrant, 2);
    wait_quiet();
    spills_before = l1.spill_messages;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      write_full_register(quadrant, 2, 0);
    settle_results();
    while (l1.spill_messages < spills_before + 4 && cycle < watchdog_cycles)
      wait_cycles(1);
    wait_quiet();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      release_vpages(quadrant, 2, 16'h0001);
    wait_quiet();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      key = spilled_register_page(quadrant);
      if (key < 0)
        fail($sformatf("no spilled register page of quadrant %0d to fill", quadrant));
      else
        read_register(quadrant, int'(key[11:7]), int'(key[6:1]) * 8);
    end
    wait_quiet(60000);
    read_back_all();
    check_counters();

    // Four concurrent fills in every partition with one credit of each kind
    l1.data_depth     = 1;
    l1.request_depth  = 1;
    l1.drain_interval = 3;
    l1.serve_delay    = 3;
    core_reset(16);
    wait_core_ready();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      fill_partition(quadrant, 2);
    wait_quiet();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int vpage = 0; vpage < 4; vpage++)
        write_full_register(quadrant, 2, vpage * 8);
    wait_quiet(60000);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int warp = 0; warp < 2; warp++)
        for (int vpage = 0; vpage < 16; vpage++)
          read_register(quadrant, warp, vpage * 8 + (warp + vpage) % 8);
    wait_quiet(80000);
    read_back_all();
    check_counters();
    if (l1.spill_messages < 16 || l1.fill_requests < 16)
      fail($sformatf("only %0d spills and %0d fills after over-filling every partition",
                     l1.spill_messages, l1.fill_requests));

    // Fill after a spill while L1 is slow to return credits
    l1.data_depth     = 2;
    l1.request_depth  = 2;
    l1.drain_interval = 12;
    l1.serve_delay    = 2;
    core_reset(16);
    wait_core_ready();
    fill_partition(3, 2);
    wait_quiet();
    write_full_register(3, 2, 40);
    wait_quiet(60000);
    spills_before = l1.spill_messages;
    write_full_register(3, 2, 48);
    while (l1.spill_messages == spills_before && !l1.in_message)
      wait_cycles(1);
    for (int warp = 0; warp < 2; warp++)
      for (int vpage = 0; vpage < 16; vpage++)
        read_register(3, warp, vpage * 8 + (warp + vpage) % 8);
    wait_quiet(80000);
    read_back_all();
    check_counters();
    if (!l1.seen_type[0] || !l1.seen_type[1])
      fail("the spill link never carried both beat types");
    if (!l1.request_beside_blocked_spill)
      fail("no fill request was sent while spill beats waited for credits");
    test_respill_after_release();
    $display("fills: %0d spills, %0d fill requests, %0d pages filled, at most %0d fill credits held",
             l1.spill_messages, l1.fill_requests, l1.fill_pages_sent, l1.max_fill_credits);
  endtask

  // --------------------------------------------------------------------------
  // Victim refusals and threadgroup victims
  // --------------------------------------------------------------------------

  // Spill headers by key, sampled away from the L1 agent's own edge
  int header_count_of [int];
  int headers_logged = 0;

  always @(negedge clk) begin
    if (l1.spill_headers != headers_logged) begin
      headers_logged = l1.spill_headers;
      if (!header_count_of.exists(int'(l1.message_key)))
        header_count_of[int'(l1.message_key)] = 0;
      header_count_of[int'(l1.message_key)]++;
    end
  end

  function automatic int headers_of(logic [15:0] key);
    return header_count_of.exists(int'(key)) ? header_count_of[int'(key)] : 0;
  endfunction

  // One register in each of the virtual pages, written in order
  task automatic map_pages(int quadrant, int warp, int first_vpage, int count);
    for (int vpage = first_vpage; vpage < first_vpage + count; vpage++)
      write_full_register(quadrant, warp, vpage * 8 + vpage % 8);
  endtask

  // After a reset each partition hands out its pages lowest first, so the page
  // written first below lies where the allocator's victim search starts.
  task automatic test_victims();
    logic [15:0] key;
    int          earlier;
    int          headers;
    int          spills;
    int          vpage;

    // Partitions 0, 1 and 3 full, threadgroup page 23 in partition 3
    write_full_register(0, 9, 14 * 8);
    write_full_register(1, 11, 15 * 8);
    write_full_register(2, 0, 0);
    settle_results();
    ls_access(1, 23, 0, 16'hFFFF, random_half());
    wait_ls_done();
    write_full_register(0, 5, 0);
    map_pages(0, 11, 0, 16);
    map_pages(0, 10, 0, 14);
    map_pages(1, 10, 0, 16);
    map_pages(1, 9, 0, 15);
    map_pages(3, 0, 0, 16);
    map_pages(3, 1, 0, 15);
    settle_results();
    check_free_pages();

    // A release that can go ahead keeps its pages from a spill. Pages 0 to 14
    // of the warp are unmapped, so page 15 stays named for a while, and the
    // fault that needs a victim comes after the release was accepted.
    key = register_page_key(1, 11, 15);
    release_vpages(1, 11, 16'hFFFF);
    while (release_queue[1].size() > 0)
      wait_cycles(1);
    earlier = headers_of(key);
    write_full_register(1, 3, 15 * 8);
    settle_results();
    if (headers_of(key) != earlier)
      fail($sformatf("cycle %0d: page %h spilled while a release that could go ahead named it", cycle, key));

    // A page filled by a read that was not replayed is refused as a victim
    key = register_page_key(0, 9, 14);
    for (vpage = 0; vpage < 8 && !l1.spilled_now.exists(int'(key)); vpage++) begin
      write_full_register(0, 8, vpage * 8);
      settle_results();
    end
    if (!l1.spilled_now.exists(int'(key))) begin
      fail($sformatf("cycle %0d: page %h was not spilled by %0d new pages", cycle, key, vpage));
    end else begin
      release_vpages(0, 5, 16'h0001);
      wait_quiet();
      fill_without_replay(int'(key));
      wait_quiet();
      wait_cycles(300);
      earlier = headers_of(key);
      for (int page = vpage; page < vpage + 3; page++)
        write_full_register(0, 8, page * 8);
      settle_results();
      if (headers_of(key) != earlier)
        fail($sformatf("cycle %0d: page %h spilled with its replay pending", cycle, key));
    end

    // Within one round of the victim search every resident page is proposed,
    // so a threadgroup page that has had its first access is spilled.
    key    = tg_key(23);
    spills = 0;
    for (vpage = 0; spills < 33 && headers_of(key) == 0; vpage++) begin
      headers = l1.spill_headers;
      write_full_register(3, 2 + vpage / 16, (vpage % 16) * 8);
      settle_results();
      spills += l1.spill_headers - headers;
    end
    if (headers_of(key) == 0)
      fail($sformatf("cycle %0d: %0d spills of partition 3 never took threadgroup page 23", cycle, spills));

    read_back_all();
    check_counters();
    $display("victims: %0d spills, %0d fill requests", l1.spill_messages, l1.fill_requests);
  endtask

  // --------------------------------------------------------------------------
  // Dropped result halves behind a buffered pair
  // --------------------------------------------------------------------------

  // Each round queues a pair with partial masks, which takes two bank cycles,
  // then a half for a slot out of range, so the dropped half is looked up
  // while the pair still waits. Rounds of three halves move the dropped half
  // through every buffer position. Reads keep the banks busy meanwhile. One
  // quadrant at a time, so that the error log's first entry is known.
  task automatic test_dropped_halves();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int register_index = 0; register_index < 8; register_index++)
        write_full_register(quadrant, 0, register_index);
      write_full_register(quadrant, 1, 8);
    end
    settle_results();

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int round = 0; round < 8; round++) begin
        write_register(quadrant, 1, 8 + round, 0, 16'(random_word()) & 16'h7FFF, random_half());
        write_register(quadrant, 1, 8 + round, 1, 16'(random_word()) & 16'hFFFE, random_half());
        write_register(quadrant, SLOTS_SURELY_OUT + round, round, 1'(round), 16'hFFFF, random_half());
        for (int register_index = 0; register_index < 8; register_index++)
          read_register(quadrant, 0, register_index);
      end
      settle_results();
    end
    read_back_all();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Load/store allocation in an over-subscribed pool
  // --------------------------------------------------------------------------

  // Five far spills (one under way, four for room) of 290 + 16 x 16 bank waits + 33 link beats, then a fill of 60 + 32 + 141 + 256: 3,384, with room for register spills between them
  localparam int LS_ANSWER_CYCLES  = 6000;

  // Two faults or fills, each after a spill in every partition (2 x 579 + 2 x 435), behind one load/store allocation, then a fill: 2 x 2,028 + 3,384 + 489 = 7,929
  localparam int RESULT_GAP_CYCLES = 8000;

  // Under a stream of load/store allocations a quadrant's result can need two grants, and each can wait
  // for one load/store turn of five spills and one register turn of four: 2 x 9 x 579 = 10,422
  localparam int STREAM_GAP_CYCLES = 11000;

  // Load/store allocations of the stream, to threadgroup pages 16 to 27
  localparam int STREAM_PAGES      = 12;

  // A result held this long waits for a page, since a clear or a bank wait is far shorter
  localparam int PAGE_WAIT_CYCLES  = 64;

  // Last replay of a read or access, and a spill or clear under way at its first RETRY
  localparam int REPLAY_CYCLES     = 100;

  bit starve_traffic;
  bit starve_watch;
  int result_gap_limit = RESULT_GAP_CYCLES;
  int starve_reads     = 4;
  int starve_accesses  = 1;
  int longest_read_wait;
  int result_stall_run [4];
  int last_result_cycle [4];
  int longest_result_gap [4];

  // Result progress of every quadrant
  always @(posedge clk) begin
    if (starve_watch && !core_in_reset)
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if (q_res_valid[quadrant] && q_res_ready[quadrant] === 1'b1) begin
          last_result_cycle[quadrant] = cycle;
          result_stall_run[quadrant]  = 0;
        end else if (q_res_valid[quadrant]) begin
          result_stall_run[quadrant]++;
        end else begin
          result_stall_run[quadrant] = 0;
        end
        if (cycle - last_result_cycle[quadrant] > longest_result_gap[quadrant])
          longest_result_gap[quadrant] = cycle - last_result_cycle[quadrant];
        if (cycle - last_result_cycle[quadrant] == result_gap_limit + 1)
          fail_once($sformatf("result gap %0d", quadrant),
                    $sformatf("cycle %0d: quadrant %0d had no result accepted for %0d cycles",
                              cycle, quadrant, result_gap_limit));
      end
  end

  // Cycles allowed from the first RETRY of a read sent while the starve traffic
  // runs, zero elsewhere (the retry count is limited there). With starve_reads
  // reads in flight per quadrant, the read's own fill is at most the
  // (2 x starve_reads)th started by reads in its partition. Each of those can
  // wait behind one result fault or fill, and result_gap_limit covers two
  // grants in a partition.
  function automatic int starve_read_cycles();
    if (!starve_traffic)
      return 0;
    return 2 * starve_reads * result_gap_limit + REPLAY_CYCLES;
  endfunction

  // The same for a load/store access, with starve_accesses waiting and each
  // allocation or fill that the crossbar starts answered within LS_ANSWER_CYCLES
  function automatic int starve_access_cycles();
    if (!starve_traffic)
      return 0;
    return 2 * starve_accesses * LS_ANSWER_CYCLES + REPLAY_CYCLES;
  endfunction

  function automatic void note_read_wait(int cycles);
    if (cycles > longest_read_wait)
      longest_read_wait = cycles;
  endfunction

  function automatic logic [511:0] starve_pattern(int beat);
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++)
      value[lane*32 +: 32] = {16'h5709, 8'(beat), 8'(lane)};
    return value;
  endfunction

  function automatic int reads_in_flight(int quadrant);
    int count;
    count = read_queue[quadrant].size();
    for (int tag = 0; tag < 32; tag++)
      if (read_slots[quadrant][tag].busy)
        count++;
    return count;
  endfunction

  // Reads and result halves on warp slots 0 to 4, virtual pages 0 to 7. Reads
  // answered RETRY stay in flight, and a new read waits while starve_reads
  // are, so that every replay is sent within a few cycles.
  task automatic oversubscribe_quadrant(int quadrant);
    while (starve_traffic) begin
      wait_cycles(1);
      if (reads_in_flight(quadrant) < starve_reads && random_chance(50))
        read_register(quadrant, random_below(5), random_below(64));
      random_result(quadrant);
    end
  endtask

  // Mostly both halves back to back, now and then one half
  task automatic random_result(int quadrant);
    int warp;
    int register_index;
    if (result_queue[quadrant].size() == 0 && random_chance(50)) begin
      warp           = random_below(5);
      register_index = random_below(64);
      if (random_chance(85)) begin
        write_register(quadrant, warp, register_index, 0, random_mask(), random_half());
        write_register(quadrant, warp, register_index, 1, random_mask(), random_half());
      end else begin
        write_register(quadrant, warp, register_index, 1'(random_word()), random_mask(), random_half());
      end
    end
  endtask

  task automatic vary_fill_delay();
    while (starve_traffic) begin
      l1.serve_delay = 9 + random_below(51);
      wait_cycles(1);
    end
  endtask

  // Every FREE_PAGES count at zero, read over AXI, and every quadrant's results held for a page
  task automatic wait_pool_starved(int limit);
    logic [31:0] free;
    int          start;
    bit          starved;
    start   = cycle;
    starved = 0;
    while (!starved && cycle - start < limit) begin
      wait_cycles(1);
      starved = 1;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (result_stall_run[quadrant] < PAGE_WAIT_CYCLES)
          starved = 0;
      for (int part = 0; part < 4 && starved; part++) begin
        csr_read(ADDR_FREE_PAGES + 12'(4 * part), free);
        if (free != 0)
          starved = 0;
      end
    end
    if (!starved)
      fail($sformatf("cycle %0d: the pool was not exhausted with a fault waiting in every partition after %0d cycles",
                     cycle, limit));
    else
      $display("cycle %0d: every partition out of pages, every quadrant waiting for one", cycle);
  endtask

  // One beat access, sent again after each RETRY until it is answered OK or the bound runs out
  task automatic ls_until_ok(bit write, int vpage, logic [511:0] data, output bit answered);
    int    start;
    int    retries_before;
    int    attempts;
    string what;
    what = "read";
    if (write)
      what = "write";
    start    = cycle;
    answered = 0;
    attempts = 0;
    while (!answered && cycle - start <= LS_ANSWER_CYCLES) begin
      retries_before = ls_retries_total;
      ls_access(write, vpage, 0, write ? 16'hFFFF : 16'h0, data, MODE_ANY, attempts > 0);
      attempts++;
      do
        wait_cycles(1);
      while (!ls_idle() && cycle - start <= LS_ANSWER_CYCLES);
      answered = ls_idle() && ls_retries_total == retries_before;
    end
    if (answered)
      $display("ls_starve %s answered OK after %0d cycles, %0d attempts", what, cycle - start, attempts);
    else
      fail($sformatf("cycle %0d: load/store %s of vpage %0d answered RETRY for %0d cycles, %0d attempts, bound %0d",
                     cycle, what, vpage, cycle - start, attempts, LS_ANSWER_CYCLES));
  endtask

  task automatic test_ls_starve();
    bit          write_answered;
    bit          read_answered;
    int          start;
    int          starved_at;
    int          mapped;
    logic [15:0] key;

    // L1 settings, then both resets at their minimum length
    l1.data_depth     = 66;
    l1.request_depth  = 4;
    l1.drain_interval = 1;
    l1.serve_delay    = 35;
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_core_ready();

    // Threadgroup page 9 resident with known data
    for (int beat = 0; beat < 16; beat++)
      ls_access(1, 9, beat, 16'hFFFF, starve_pattern(beat));
    wait_ls_done();

    // Forty register pages per quadrant against thirty-two
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      last_result_cycle[quadrant]  = cycle;
      longest_result_gap[quadrant] = 0;
      result_stall_run[quadrant]   = 0;
    end
    write_answered = 0;
    read_answered  = 0;
    starve_traffic = 1;
    starve_watch   = 1;
    $display("ls_starve: %0d reads per quadrant, each answered OK within %0d cycles of its first RETRY",
             starve_reads, starve_read_cycles());
    fork
      oversubscribe_quadrant(0);
      oversubscribe_quadrant(1);
      oversubscribe_quadrant(2);
      oversubscribe_quadrant(3);
      vary_fill_delay();
      begin
        wait_pool_starved(8000);
        starved_at = cycle;

        // Allocation for a write
        ls_until_ok(1, 5, starve_pattern(15), write_answered);

        // Fill of the spilled page
        key   = tg_key(9);
        start = cycle;
        while (!l1.spilled_now.exists(int'(key)) && cycle - start < 10000)
          wait_cycles(1);
        if (!l1.spilled_now.exists(int'(key)))
          fail($sformatf("cycle %0d: threadgroup page 9 was not spilled within 10000 cycles", cycle));
        else
          ls_until_ok(0, 9, '0, read_answered);

        // Register progress watched for two windows after the pool ran out
        while (cycle < starved_at + 2 * RESULT_GAP_CYCLES)
          wait_cycles(1);
        starve_traffic = 0;
      end
    join
    starve_watch = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      $display("ls_starve quadrant %0d: longest wait for a result %0d cycles", quadrant, longest_result_gap[quadrant]);
    $display("ls_starve: %0d spills, %0d fill requests, %0d reads, %0d read retries, %0d load/store retries, longest read wait %0d cycles",
             l1.spill_messages, l1.fill_requests, reads_accepted, read_retries, ls_retries_total, longest_read_wait);

    // An unanswered access keeps the crossbar's one allocation outstanding, so the read-back could not finish
    if (!write_answered || !read_answered) begin
      $display("ls_starve: end checks not run, a load/store access was never answered");
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      mapped = 0;
      foreach (model.vpage_mapped[page_key])
        if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
          mapped++;
      if (mapped <= 32)
        fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
      release_vpages(quadrant, 4, 16'hFFFF);
    end
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // Load/store allocations one after another while every partition is out of pages
  task automatic test_ls_stream();
    bit answered;
    bit all_answered;
    int starved_at;
    int mapped;

    void'($value$plusargs("reads=%d", starve_reads));

    l1.data_depth     = 66;
    l1.request_depth  = 4;
    l1.drain_interval = 1;
    l1.serve_delay    = 35;
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_core_ready();

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      last_result_cycle[quadrant]  = cycle;
      longest_result_gap[quadrant] = 0;
      result_stall_run[quadrant]   = 0;
    end
    result_gap_limit = STREAM_GAP_CYCLES;
    all_answered     = 1;
    starve_traffic   = 1;
    starve_watch     = 1;
    $display("ls_stream: %0d reads per quadrant, each answered OK within %0d cycles of its first RETRY",
             starve_reads, starve_read_cycles());
    fork
      oversubscribe_quadrant(0);
      oversubscribe_quadrant(1);
      oversubscribe_quadrant(2);
      oversubscribe_quadrant(3);
      vary_fill_delay();
      begin
        wait_pool_starved(8000);
        starved_at = cycle;

        // Each write allocates, and the next follows at once
        for (int page = 0; page < STREAM_PAGES && all_answered; page++) begin
          ls_until_ok(1, 16 + page, starve_pattern(page), answered);
          all_answered = all_answered && answered;
        end
        $display("ls_stream: %0d allocations in %0d cycles", STREAM_PAGES, cycle - starved_at);
        starve_traffic = 0;
      end
    join
    starve_watch     = 0;
    result_gap_limit = RESULT_GAP_CYCLES;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      $display("ls_stream quadrant %0d: longest wait for a result %0d cycles", quadrant, longest_result_gap[quadrant]);
    $display("ls_stream: %0d spills, %0d fill requests, %0d reads, %0d read retries, %0d load/store retries, longest read wait %0d cycles",
             l1.spill_messages, l1.fill_requests, reads_accepted, read_retries, ls_retries_total, longest_read_wait);
    if (!all_answered) begin
      $display("ls_stream: end checks not run, a load/store access was never answered");
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      mapped = 0;
      foreach (model.vpage_mapped[page_key])
        if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
          mapped++;
      if (mapped <= 32)
        fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
      release_vpages(quadrant, 4, 16'hFFFF);
    end
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Read fills in turn
  // --------------------------------------------------------------------------

  localparam int FAST_READS        = 6;

  // With the six fast reads and the slow one waiting, the slow read's fill is at most the
  // fourteenth started by reads in the partition (the rounds rule with N = 7). Each of the
  // fourteen can wait behind the one fill from results, which makes 28 page copies. A copy
  // reads the victim's 16 beats one after another, about 15 cycles each while the reads
  // hold the banks (240), sends 33 spill beats and the fill request, waits up to 60 cycles
  // at L1, takes 32 fill beats and writes 16 beats at about 8 cycles each (128), 493 cycles
  // in all. 28 copies of 500 and 100 cycles for the last replay give the bound. The engine
  // overlaps each fill with the next victim's spill, and that overlap is the margin.
  localparam int SLOW_READ_CYCLES  = 2 * 2 * (FAST_READS + 1) * 500 + REPLAY_CYCLES;

  // A round that runs this long is given up, so that the rounds fit the watchdog
  localparam int SLOW_READ_LIMIT   = 20000;

  // Victims are proposed in turn, so a resident page is spilled within about 32 copies
  localparam int SLOW_SPILL_CYCLES = 25000;

  localparam int SLOW_READ_ROUNDS  = 6;

  // Reads of warp slots 0 to 4 sent or answered RETRY, the shown one counted once
  function automatic int fast_reads_in_flight(int quadrant);
    int count;
    count = 0;
    for (int index = 0; index < read_queue[quadrant].size(); index++)
      if (read_queue[quadrant][index].warp < 5)
        count++;
    for (int tag = 0; tag < 32; tag++)
      if (read_slots[quadrant][tag].busy && read_slots[quadrant][tag].accept_cycle >= 0
          && read_slots[quadrant][tag].item.warp < 5)
        count++;
    return count;
  endfunction

  // Results as in the over-subscribed runs, and a new read as soon as one is answered OK
  task automatic crowd_quadrant(int quadrant);
    while (starve_traffic) begin
      wait_cycles(1);
      #0;
      while (fast_reads_in_flight(quadrant) < FAST_READS)
        read_register(quadrant, random_below(5), random_below(64));
      random_result(quadrant);
    end
  endtask

  // One read sent again 16 cycles after each RETRY, until it is answered OK or the limit runs out
  task automatic read_slowly(int quadrant, int warp, int register_index, int limit,
                             output bit answered, output int cycles, output int attempts);
    int  start;
    bit  responded;
    start     = cycle;
    attempts  = 0;
    answered  = 0;
    responded = 0;
    while (!answered && cycle - start <= limit) begin
      read_register(quadrant, warp, register_index, MODE_ANY, attempts > 0);
      attempts++;
      do begin
        wait_cycles(1);
        #0;
        responded = q_opd_valid[quadrant] === 1'b1
                    && read_slots[quadrant][int'(q_opd_tag[quadrant])].item.warp == warp;
      end while (!responded && cycle - start <= limit);
      if (responded && q_opd_status[quadrant] === STATUS_OK)
        answered = 1;
      else if (responded)
        wait_cycles(15);
    end
    cycles = cycle - start;
  endtask

  task automatic test_slow_read();
    logic [15:0] key;
    bit          answered;
    int          start;
    int          fills_before;
    int          cycles;
    int          attempts;
    int          longest;
    int          mapped;

    // L1 settings, then both resets at their minimum length
    l1.data_depth     = 66;
    l1.request_depth  = 4;
    l1.drain_interval = 1;
    l1.serve_delay    = 35;
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_core_ready();

    // Warp slot 6, virtual page 6 resident
    for (int row = 0; row < 8; row++)
      write_full_register(3, 6, 6 * 8 + row);
    settle_results();

    // Forty register pages of warp slots 0 to 4 against thirty-two, and the slow read in rounds
    key      = register_page_key(3, 6, 6);
    longest  = 0;
    answered = 1;
    starve_reads   = FAST_READS + 1;
    starve_traffic = 1;
    $display("slow_read: slow read bound %0d cycles, every other read answered OK within %0d cycles of its first RETRY",
             SLOW_READ_CYCLES, starve_read_cycles());
    fork
      crowd_quadrant(3);
      vary_fill_delay();
      begin
        for (int round = 0; round < SLOW_READ_ROUNDS && answered; round++) begin
          start = cycle;
          while (!l1.spilled_now.exists(int'(key)) && cycle - start < SLOW_SPILL_CYCLES)
            wait_cycles(1);
          if (!l1.spilled_now.exists(int'(key))) begin
            fail($sformatf("cycle %0d: page %h was not spilled within %0d cycles", cycle, key, SLOW_SPILL_CYCLES));
            break;
          end

          fills_before = l1.fill_requests;
          read_slowly(3, 6, 6 * 8 + random_below(8), SLOW_READ_LIMIT, answered, cycles, attempts);
          if (cycles > longest)
            longest = cycles;
          $display("slow_read round %0d: %s after %0d cycles, %0d attempts, %0d fill requests meanwhile",
                   round, answered ? "answered OK" : "still answered RETRY", cycles, attempts,
                   l1.fill_requests - fills_before);
          if (cycles > SLOW_READ_CYCLES)
            fail($sformatf("cycle %0d: read of spilled page %h %s after %0d cycles, %0d attempts, %0d fill requests meanwhile, bound %0d",
                           cycle, key, answered ? "answered OK" : "still answered RETRY", cycles, attempts,
                           l1.fill_requests - fills_before, SLOW_READ_CYCLES));
        end
        starve_traffic = 0;
      end
    join
    $display("slow_read: longest round %0d cycles, bound %0d, %0d spills, %0d fill requests, %0d reads, %0d read retries, longest read wait %0d cycles",
             longest, SLOW_READ_CYCLES, l1.spill_messages, l1.fill_requests, reads_accepted, read_retries, longest_read_wait);

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    mapped = 0;
    foreach (model.vpage_mapped[page_key])
      if (model.vpage_mapped[page_key] && page_key / 512 == 3)
        mapped++;
    if (mapped <= 32)
      fail($sformatf("quadrant 3 mapped only %0d register pages, which fit its partition", mapped));
    release_vpages(3, 4, 16'hFFFF);
    release_vpages(3, 6, 16'hFFFF);
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Owed load/store allocations in turn
  // --------------------------------------------------------------------------

  localparam int OWED_FAST_WRITES  = 3;
  localparam int OWED_REPLAY       = 40;
  localparam int OWED_ROUNDS       = 6;

  // With the three fast writes and the slow one waiting, the slow write's allocation is
  // at most the eighth that the crossbar starts (the rounds rule with N = 4), and each
  // allocation is answered within LS_ANSWER_CYCLES. The last replay comes on top.
  localparam int OWED_WRITE_CYCLES = 2 * (OWED_FAST_WRITES + 1) * LS_ANSWER_CYCLES + REPLAY_CYCLES;

  // A round that runs this long is given up
  localparam int OWED_WRITE_LIMIT  = OWED_WRITE_CYCLES + 10000;

  int fast_writes_answered;

  // Writes to threadgroup pages from 0 up, each sent again at once after a RETRY, three waiting at a time
  task automatic keep_fast_writes(int vpage_limit);
    int vpage;
    int waiting [$];
    vpage = 0;
    fast_writes_answered = 0;
    while (starve_traffic) begin
      wait_cycles(1);
      #0;
      for (int index = waiting.size() - 1; index >= 0; index--)
        if (ls_vpage_busy[waiting[index]] == 0) begin
          waiting.delete(index);
          fast_writes_answered++;
        end
      while (waiting.size() < OWED_FAST_WRITES && vpage < vpage_limit) begin
        ls_access(1, vpage, 0, 16'hFFFF, starve_pattern(vpage));
        waiting.push_back(vpage);
        vpage++;
      end
    end
  endtask

  // One write sent again OWED_REPLAY cycles after each RETRY, until it is answered OK or the limit runs out
  task automatic write_slowly(int vpage, int limit, output bit answered, output int cycles, output int attempts);
    int start;
    bit responded;
    start     = cycle;
    attempts  = 0;
    answered  = 0;
    responded = 0;
    while (!answered && cycle - start <= limit) begin
      ls_access(1, vpage, 0, 16'hFFFF, starve_pattern(vpage), MODE_ANY, attempts > 0);
      attempts++;
      do begin
        wait_cycles(1);
        #0;
        responded = ls_rsp_valid === 1'b1 && ls_slots[int'(ls_rsp_tag)].item.vpage == vpage;
      end while (!responded && cycle - start <= limit);
      if (responded && ls_rsp_status === STATUS_OK)
        answered = 1;
      else if (responded)
        wait_cycles(OWED_REPLAY - 1);
    end
    cycles = cycle - start;
  endtask

  task automatic test_ls_owed();
    bit answered;
    int starved_at;
    int cycles;
    int attempts;
    int longest;
    int answered_before;
    int mapped;

    l1.data_depth     = 66;
    l1.request_depth  = 4;
    l1.drain_interval = 1;
    l1.serve_delay    = 35;
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_core_ready();

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      last_result_cycle[quadrant]  = cycle;
      longest_result_gap[quadrant] = 0;
      result_stall_run[quadrant]   = 0;
    end
    result_gap_limit = STREAM_GAP_CYCLES;
    starve_accesses  = OWED_FAST_WRITES + 1;
    longest          = 0;
    answered         = 1;
    starve_traffic   = 1;
    starve_watch     = 1;
    $display("ls_owed: slow write bound %0d cycles, fast writes within %0d and reads within %0d cycles of their first RETRY",
             OWED_WRITE_CYCLES, starve_access_cycles(), starve_read_cycles());
    fork
      oversubscribe_quadrant(0);
      oversubscribe_quadrant(1);
      oversubscribe_quadrant(2);
      oversubscribe_quadrant(3);
      vary_fill_delay();
      begin
        wait_pool_starved(8000);
        starved_at = cycle;

        // Slow writes to the top threadgroup pages, the last of each round in vpage order
        fork
          keep_fast_writes(32 - OWED_ROUNDS);
          begin
            for (int round = 0; round < OWED_ROUNDS && answered; round++) begin
              answered_before = fast_writes_answered;
              write_slowly(31 - round, OWED_WRITE_LIMIT, answered, cycles, attempts);
              if (cycles > longest)
                longest = cycles;
              $display("ls_owed round %0d: write to vpage %0d %s after %0d cycles, %0d attempts, %0d fast writes answered meanwhile",
                       round, 31 - round, answered ? "answered OK" : "still answered RETRY", cycles, attempts,
                       fast_writes_answered - answered_before);
              if (cycles > OWED_WRITE_CYCLES)
                fail($sformatf("cycle %0d: load/store write to vpage %0d %s after %0d cycles, %0d attempts, bound %0d",
                               cycle, 31 - round, answered ? "answered OK" : "still answered RETRY", cycles, attempts,
                               OWED_WRITE_CYCLES));
            end
            starve_traffic = 0;
          end
        join
        $display("ls_owed: %0d fast writes answered in %0d cycles", fast_writes_answered, cycle - starved_at);
      end
    join
    starve_watch     = 0;
    result_gap_limit = RESULT_GAP_CYCLES;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      $display("ls_owed quadrant %0d: longest wait for a result %0d cycles", quadrant, longest_result_gap[quadrant]);
    $display("ls_owed: longest round %0d cycles, bound %0d, %0d spills, %0d fill requests, %0d reads, %0d read retries, %0d load/store retries, longest read wait %0d cycles",
             longest, OWED_WRITE_CYCLES, l1.spill_messages, l1.fill_requests, reads_accepted, read_retries,
             ls_retries_total, longest_read_wait);
    if (!answered) begin
      $display("ls_owed: end checks not run, a load/store access was never answered");
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      mapped = 0;
      foreach (model.vpage_mapped[page_key])
        if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
          mapped++;
      if (mapped <= 32)
        fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
      release_vpages(quadrant, 4, 16'hFFFF);
    end
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Owed load/store allocation of every vpage
  // --------------------------------------------------------------------------

  localparam int SWEEP_PAUSE_CYCLES  = 200;

  // The leading allocation and the owed one that follows it take a grant, a clear of
  // 8 rows and the registered paths each, under 100 cycles in an idle pool. The owed
  // vpages are left alone for the pause, and a write to partition 1 or 3 is answered
  // in 19 cycles, so 2 x 100 + 200 + 2 x 19 from the first refusal is rounded up.
  localparam int SWEEP_ANSWER_CYCLES = 450;

  int sweep_longest;

  // Leading write, writes to the vpages to be owed, then a read of the lead page
  task automatic owe_behind(int lead, int vpages [$]);
    int count;
    ls_answer_vpage.delete();
    ls_answer_status.delete();
    ls_answer_log = 1;
    ls_access(1, lead, 0, 16'hFFFF, starve_pattern(lead), MODE_ANY);
    foreach (vpages[index])
      ls_access(1, vpages[index], 0, 16'hFFFF, starve_pattern(vpages[index]), MODE_ANY);
    ls_access(0, lead, 0, 16'h0, '0, MODE_ANY);
    wait_ls_done();
    ls_answer_log = 0;

    count = vpages.size() + 2;
    if (ls_answer_status.size() != count) begin
      fail($sformatf("cycle %0d: %0d load/store answers behind leading vpage %0d, expected %0d",
                     cycle, ls_answer_status.size(), lead, count));
      return;
    end
    if (ls_answer_status[0] !== STATUS_RETRY)
      fail($sformatf("cycle %0d: write to unmapped leading vpage %0d answered %b, expected RETRY",
                     cycle, lead, ls_answer_status[0]));
    foreach (vpages[index])
      if (ls_answer_status[index + 1] !== STATUS_RETRY)
        fail($sformatf("cycle %0d: write to unmapped vpage %0d behind leading vpage %0d answered %b, expected RETRY",
                       cycle, vpages[index], lead, ls_answer_status[index + 1]));

    // Leading page still clearing after the last refusal, so every refusal was owed
    if (ls_answer_status[count - 1] !== STATUS_RETRY)
      fail($sformatf("cycle %0d: leading vpage %0d resident before the writes behind it were refused, nothing owed",
                     cycle, lead));
  endtask

  // Write sent again after each RETRY until it is answered OK, the first one expected OK
  task automatic replay_owed(int vpage, int start, bit expect_first);
    int  attempts;
    bit  answered;
    answered = 0;
    attempts = 0;
    while (!answered && cycle - start <= SWEEP_ANSWER_CYCLES) begin
      ls_answer_status.delete();
      ls_answer_log = 1;
      ls_access(1, vpage, 0, 16'hFFFF, starve_pattern(vpage), MODE_ANY, 1);
      wait_ls_done();
      ls_answer_log = 0;
      attempts++;
      answered = ls_answer_status.size() == 1 && ls_answer_status[0] === STATUS_OK;
    end
    if (!answered)
      fail($sformatf("cycle %0d: owed vpage %0d still answered RETRY %0d cycles after its first refusal, %0d attempts, bound %0d",
                     cycle, vpage, cycle - start, attempts, SWEEP_ANSWER_CYCLES));
    else if (expect_first && attempts > 1)
      fail($sformatf("cycle %0d: owed vpage %0d not allocated during the %0d-cycle pause, answered OK at attempt %0d",
                     cycle, vpage, SWEEP_PAUSE_CYCLES, attempts));
    if (cycle - start > sweep_longest)
      sweep_longest = cycle - start;
  endtask

  // Pages held by the threadgroup and tile vpages, compared with the vpages written
  task automatic check_tg_pages(int written, string when);
    logic [31:0] free;
    int          held;
    check_free_pages();
    held = 0;
    for (int part = 0; part < 4; part++) begin
      csr_read(ADDR_FREE_PAGES + 12'(4 * part), free);
      held += 32 - int'(free);
    end
    if (held != written)
      fail($sformatf("cycle %0d: %0d pages allocated %s, %0d vpages written", cycle, held, when, written));
  endtask

  task automatic test_ls_owed_sweep();
    int start;
    int lead;
    int pair [$];

    sweep_longest = 0;
    $display("ls_owed_sweep: owed write answered OK within %0d cycles of its refusal, pause %0d cycles",
             SWEEP_ANSWER_CYCLES, SWEEP_PAUSE_CYCLES);

    // One owed vpage
    for (int vpage = 0; vpage < 64; vpage++) begin
      lead = vpage ^ 32;
      start  = cycle;
      owe_behind(lead, '{vpage});
      wait_cycles(SWEEP_PAUSE_CYCLES);
      replay_owed(vpage, start, 1);
      replay_owed(lead, start, 1);
      check_tg_pages(2, $sformatf("with vpage %0d owed behind %0d", vpage, lead));
      release_everything();
    end

    // Two owed vpages, the higher refused first
    for (int vpage = 0; vpage < 32; vpage++) begin
      lead = vpage ^ 16;
      pair   = '{vpage + 32, vpage};
      start  = cycle;
      owe_behind(lead, pair);
      wait_cycles(SWEEP_PAUSE_CYCLES);
      replay_owed(vpage, start, 1);
      replay_owed(vpage + 32, start, 1);
      replay_owed(lead, start, 1);
      check_tg_pages(3, $sformatf("with vpages %0d and %0d owed behind %0d", vpage, vpage + 32, lead));
      release_everything();
    end

    $display("ls_owed_sweep: longest owed write %0d cycles from its refusal, bound %0d", sweep_longest, SWEEP_ANSWER_CYCLES);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Recorded reads with other reads of their page
  // --------------------------------------------------------------------------

  // From L1's last fill beat of a page to the CMD_FILLED or translation update
  // that makes it resident, the block writes at most the 16 beats of the page,
  // one memory request at a time and each within 2 cycles and 16 cycles of bank
  // wait (288), possibly behind the 16 reads of a spill copy (288 more). The
  // command then waits for the partition's command slot and the crossing, well
  // under 100 cycles. The 676 cycles are rounded up.
  localparam int FILL_SETTLE_CYCLES = 1000;

  // Far longer than a fill, so the recorded read's second send is checked
  localparam int OTHER_INTERVAL     = 15000;
  localparam int OTHER_EPISODES     = 3;
  localparam int OTHER_SENDS        = 7;

  localparam int LS_OTHER_INTERVAL  = 75000;
  localparam int LS_OTHER_EPISODES  = 2;
  localparam int LS_OTHER_SENDS     = 3;

  // A few reads may be queued ahead, so a response comes long before this
  localparam int ANSWER_WAIT_CYCLES = 2000;

  int recorded_misses;
  int other_answer_longest;

  // One operand read, its status, acceptance edge and tag once it is answered
  task automatic read_once(int quadrant, int warp, int register_index, bit again, int avoid_tag,
                           output bit ok, output int accept_edge, output int tag);
    int start;
    bit responded;
    start = cycle;
    read_register(quadrant, warp, register_index, MODE_ANY, again, avoid_tag);
    do begin
      wait_cycles(1);
      #0;
      tag       = int'(q_opd_tag[quadrant]);
      responded = q_opd_valid[quadrant] === 1'b1
                  && read_slots[quadrant][tag].item.warp == warp
                  && read_slots[quadrant][tag].item.register_index == register_index;
    end while (!responded && cycle - start < ANSWER_WAIT_CYCLES);
    ok          = responded && q_opd_status[quadrant] === STATUS_OK;
    accept_edge = responded ? read_slots[quadrant][tag].accept_cycle : -1;
    if (!responded)
      fail($sformatf("cycle %0d: quadrant %0d read of warp %0d r%0d not answered within %0d cycles",
                     cycle, quadrant, warp, register_index, ANSWER_WAIT_CYCLES));
  endtask

  // One load/store read, its status, acceptance edge and tag once it is answered
  task automatic ls_read_once(int vpage, int beat, bit again, int avoid_tag,
                              output bit ok, output int accept_edge, output int tag);
    int start;
    bit responded;
    start = cycle;
    ls_access(0, vpage, beat, 16'h0, '0, MODE_ANY, again, avoid_tag);
    do begin
      wait_cycles(1);
      #0;
      tag       = int'(ls_rsp_tag);
      responded = ls_rsp_valid === 1'b1 && !ls_slots[tag].item.write
                  && ls_slots[tag].item.vpage == vpage && ls_slots[tag].item.beat == beat;
    end while (!responded && cycle - start < ANSWER_WAIT_CYCLES);
    ok          = responded && ls_rsp_status === STATUS_OK;
    accept_edge = responded ? ls_slots[tag].accept_cycle : -1;
    if (!responded)
      fail($sformatf("cycle %0d: load/store read of vpage %0d beat %0d not answered within %0d cycles",
                     cycle, vpage, beat, ANSWER_WAIT_CYCLES));
  endtask

  // Row of a register page, or beat of a threadgroup page when quadrant is -1
  task automatic page_read_once(int quadrant, int warp, int vpage, int index, bit again, int avoid_tag,
                                output bit ok, output int accept_edge, output int tag);
    if (quadrant < 0)
      ls_read_once(vpage, index, again, avoid_tag, ok, accept_edge, tag);
    else
      read_once(quadrant, warp, vpage * 8 + index, again, avoid_tag, ok, accept_edge, tag);
  endtask

  function automatic string page_read_name(int quadrant, int vpage, int index);
    if (quadrant < 0)
      return $sformatf("beat %0d", index);
    return $sformatf("r%0d", vpage * 8 + index);
  endfunction

  // Sent again one cycle after each RETRY, -1 when the limit runs out first
  task automatic page_read_until_ok(int quadrant, int warp, int vpage, int index, int limit,
                                    int avoid_tag, output int ok_edge, output int sends);
    int start;
    int accept_edge;
    int tag;
    bit ok;
    start   = cycle;
    ok      = 0;
    ok_edge = -1;
    sends   = 0;
    while (!ok && cycle - start <= limit) begin
      page_read_once(quadrant, warp, vpage, index, sends > 0, avoid_tag, ok, accept_edge, tag);
      if (accept_edge < 0)
        return;
      sends++;
    end
    if (ok)
      ok_edge = accept_edge;
  endtask

  // The recorded read is sent again an interval after each RETRY, and right
  // after each RETRY another read of its page is sent until it is answered OK.
  // With same_index the other read is a new read of the recorded read's own
  // register or beat, under another tag.
  task automatic recorded_episode(string test, int quadrant, int warp, int vpage, logic [15:0] key,
                                  int interval, int sends_allowed, bit same_index, inout bit kept);
    int    count;
    int    index;
    int    other;
    int    start;
    int    sends;
    int    retries;
    int    accept_edge;
    int    tag;
    int    refused_at;
    int    fill_end;
    int    fill_gap;
    int    fills_before;
    int    other_ok;
    int    other_sends;
    int    other_now;
    bit    ok;
    string what;
    count        = quadrant < 0 ? 16 : 8;
    index        = random_below(count);
    what         = page_read_name(quadrant, vpage, index);
    start        = cycle;
    fills_before = l1.fills_of_key.exists(int'(key)) ? l1.fills_of_key[int'(key)] : 0;
    fill_gap     = -1;
    sends        = 0;
    retries      = 0;
    other_sends  = 0;
    ok           = 0;
    while (!ok && sends < sends_allowed) begin
      page_read_once(quadrant, warp, vpage, index, sends > 0, -1, ok, accept_edge, tag);
      if (accept_edge < 0) begin
        kept = 0;
        return;
      end
      sends++;
      fill_end = l1.fill_end_cycle.exists(int'(key)) ? l1.fill_end_cycle[int'(key)] : -1;
      fill_gap = fill_end > start ? accept_edge - fill_end : -1;
      if (ok)
        break;

      // Bound
      retries++;
      if (fill_gap >= FILL_SETTLE_CYCLES) begin
        recorded_misses++;
        if (kept)
          fail($sformatf("cycle %0d: %s page %h %s answered RETRY at send %0d, accepted %0d cycles after L1's last fill beat of the page, bound %0d",
                         cycle, test, key, what, sends, fill_gap, FILL_SETTLE_CYCLES));
        kept = 0;
      end

      // Another read of the page
      refused_at = cycle;
      other      = same_index ? index : (index + 1 + random_below(count - 1)) % count;
      page_read_until_ok(quadrant, warp, vpage, other, interval, same_index ? tag : -1, other_ok, other_now);
      other_sends += other_now;
      if (other_ok < 0) begin
        fail($sformatf("cycle %0d: %s page %h %s still answered RETRY %0d cycles after the recorded read's refusal",
                       cycle, test, key, page_read_name(quadrant, vpage, other), interval));
        kept = 0;
        return;
      end
      fill_end = l1.fill_end_cycle.exists(int'(key)) ? l1.fill_end_cycle[int'(key)] : -1;
      if (fill_end > start && other_ok - fill_end > other_answer_longest)
        other_answer_longest = other_ok - fill_end;
      while (cycle < refused_at + interval)
        wait_cycles(1);
    end
    $display("%s: page %h %s %s at send %0d, %0d cycles after the page was spilled, %0d RETRY, page filled %0d times, last fill beat %0d cycles before the last send, %0d sends of the other reads",
             test, key, what, ok ? "answered OK" : "still answered RETRY", sends, cycle - start, retries,
             (l1.fills_of_key.exists(int'(key)) ? l1.fills_of_key[int'(key)] : 0) - fills_before, fill_gap, other_sends);
    if (!ok && kept) begin
      fail($sformatf("cycle %0d: %s page %h %s answered RETRY at each of %0d sends", cycle, test, key, what, sends));
      kept = 0;
    end
  endtask

  task automatic reset_for_replay();
    l1.data_depth     = 66;
    l1.request_depth  = 4;
    l1.drain_interval = 1;
    l1.serve_delay    = 35;
    @(negedge clk);
    while (!aclk_edge)
      @(negedge clk);
    fork
      core_reset(16);
      axi_reset(8);
    join
    wait_core_ready();
  endtask

  // Warp slot 6 page resident, then the crowd of warp slots 0 to 4 and the episodes
  task automatic replay_other_phase(string test, int quadrant, int vpage, bit same_index, int sends_allowed,
                                    inout bit kept);
    logic [15:0] key;
    int          start;
    key = register_page_key(quadrant, 6, vpage);
    for (int row = 0; row < 8; row++)
      write_full_register(quadrant, 6, vpage * 8 + row);
    settle_results();
    starve_traffic = 1;
    fork
      crowd_quadrant(quadrant);
      vary_fill_delay();
      begin
        for (int episode = 0; episode < OTHER_EPISODES && kept; episode++) begin
          start = cycle;
          while (!l1.spilled_now.exists(int'(key)) && cycle - start < SLOW_SPILL_CYCLES)
            wait_cycles(1);
          if (!l1.spilled_now.exists(int'(key))) begin
            fail($sformatf("cycle %0d: page %h was not spilled within %0d cycles", cycle, key, SLOW_SPILL_CYCLES));
            kept = 0;
          end else
            recorded_episode(test, quadrant, 6, vpage, key, OTHER_INTERVAL, sends_allowed, same_index, kept);
        end
        starve_traffic = 0;
      end
    join
    wait_quiet(60000);
  endtask

  task automatic test_replay_other();
    int quadrants [2];
    int vpages [2];
    int mapped;
    bit kept;

    // Pages 1 and 4 on quadrants 1 and 3, swapped on even seeds
    reset_for_replay();
    quadrants            = '{1, 3};
    vpages               = seed % 2 ? '{1, 4} : '{4, 1};
    starve_reads         = FAST_READS + 2;
    recorded_misses      = 0;
    other_answer_longest = 0;
    kept                 = 1;
    $display("replay_other: a recorded read is answered OK at its first send that follows L1's last fill beat of its page by %0d cycles or more, sends %0d cycles apart",
             FILL_SETTLE_CYCLES, OTHER_INTERVAL);
    for (int phase = 0; phase < 2 && kept; phase++)
      replay_other_phase("replay_other", quadrants[phase], vpages[phase], 0, OTHER_SENDS, kept);
    $display("replay_other: %0d RETRY past the bound, other reads answered OK at most %0d cycles after the last fill beat, %0d spills, %0d fill requests, %0d reads, %0d read retries",
             recorded_misses, other_answer_longest, l1.spill_messages, l1.fill_requests, reads_accepted, read_retries);
    if (!kept) begin
      $display("replay_other: end checks not run");
      return;
    end

    // Data, counters and pages
    read_back_all();
    check_counters();
    foreach (quadrants[index]) begin
      mapped = 0;
      foreach (model.vpage_mapped[page_key])
        if (model.vpage_mapped[page_key] && page_key / 512 == quadrants[index])
          mapped++;
      if (mapped <= 32)
        fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrants[index], mapped));
      release_vpages(quadrants[index], 4, 16'hFFFF);
      release_vpages(quadrants[index], 6, 16'hFFFF);
    end
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // Every quadrant crowded, and episodes on threadgroup pages 1, 3, 5 to 23
  task automatic ls_replay_run(string test, bit same_index, int sends_allowed);
    int pages [$];
    int spilled;
    int vpage;
    int start;
    int mapped;
    bit kept;

    reset_for_replay();
    for (int index = 0; index < 12; index++)
      pages.push_back(2 * index + 1);
    foreach (pages[index])
      for (int beat = 0; beat < 16; beat++)
        ls_access(1, pages[index], beat, random_mask(), random_half());
    wait_ls_done();

    starve_reads         = FAST_READS;
    recorded_misses      = 0;
    other_answer_longest = 0;
    kept                 = 1;
    $display("%s: a recorded load/store read is answered OK at its first send that follows L1's last fill beat of its page by %0d cycles or more, sends %0d cycles apart%s",
             test, FILL_SETTLE_CYCLES, LS_OTHER_INTERVAL, same_index ? ", a new read of its beat after each RETRY" : "");
    starve_traffic = 1;
    fork
      crowd_quadrant(0);
      crowd_quadrant(1);
      crowd_quadrant(2);
      crowd_quadrant(3);
      vary_fill_delay();
      begin
        for (int episode = 0; episode < LS_OTHER_EPISODES && kept; episode++) begin
          start   = cycle;
          spilled = -1;
          while (spilled < 0 && cycle - start < SLOW_SPILL_CYCLES) begin
            wait_cycles(1);
            foreach (pages[index])
              if (l1.spilled_now.exists(int'(tg_key(pages[index]))) && spilled < 0)
                spilled = index;
          end
          if (spilled < 0) begin
            fail($sformatf("cycle %0d: no threadgroup page spilled within %0d cycles", cycle, SLOW_SPILL_CYCLES));
            kept = 0;
          end else begin
            vpage = pages[spilled];
            pages.delete(spilled);
            recorded_episode(test, -1, 0, vpage, tg_key(vpage), LS_OTHER_INTERVAL, sends_allowed, same_index, kept);
          end
        end
        starve_traffic = 0;
      end
    join
    $display("%s: %0d RETRY past the bound, other reads answered OK at most %0d cycles after the last fill beat, %0d spills, %0d fill requests, %0d reads, %0d read retries, %0d load/store retries",
             test, recorded_misses, other_answer_longest, l1.spill_messages, l1.fill_requests, reads_accepted, read_retries,
             ls_retries_total);
    if (!kept) begin
      $display("%s: end checks not run", test);
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      mapped = 0;
      foreach (model.vpage_mapped[page_key])
        if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
          mapped++;
      if (mapped <= 32)
        fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
      release_vpages(quadrant, 4, 16'hFFFF);
    end
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  task automatic test_ls_replay_other();
    ls_replay_run("ls_replay_other", 0, LS_OTHER_SENDS);
  endtask

  // --------------------------------------------------------------------------
  // Two refused reads of one register or beat
  // --------------------------------------------------------------------------

  // Sends of the first read. The second send is the first after its fill, and
  // the two more show whether a missed read ever recovers.
  localparam int SHARED_SENDS    = 4;
  localparam int LS_SHARED_SENDS = 3;

  // Bound: the first read of a register of warp slot 6 is answered OK at its
  // first send accepted FILL_SETTLE_CYCLES or more after L1's last fill beat
  // of its page, though a new read of the same register, sent right after each
  // of its RETRY, is answered OK long before it. Quadrant 1 on odd seeds, 3 on
  // even ones.
  task automatic test_shared_read();
    int quadrant;
    int vpage;
    int mapped;
    bit kept;

    reset_for_replay();
    quadrant             = seed % 2 ? 1 : 3;
    vpage                = random_below(16);
    starve_reads         = FAST_READS + 2;
    recorded_misses      = 0;
    other_answer_longest = 0;
    kept                 = 1;
    $display("shared_read: quadrant %0d, a recorded read is answered OK at its first send that follows L1's last fill beat of its page by %0d cycles or more, sends %0d cycles apart, a new read of its register after each RETRY",
             quadrant, FILL_SETTLE_CYCLES, OTHER_INTERVAL);
    replay_other_phase("shared_read", quadrant, vpage, 1, SHARED_SENDS, kept);
    $display("shared_read: %0d RETRY past the bound, second reads answered OK at most %0d cycles after the last fill beat, %0d spills, %0d fill requests, %0d reads, %0d read retries",
             recorded_misses, other_answer_longest, l1.spill_messages, l1.fill_requests, reads_accepted, read_retries);
    if (!kept) begin
      $display("shared_read: end checks not run");
      return;
    end

    // Data, counters and pages
    read_back_all();
    check_counters();
    mapped = 0;
    foreach (model.vpage_mapped[page_key])
      if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
        mapped++;
    if (mapped <= 32)
      fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
    release_vpages(quadrant, 4, 16'hFFFF);
    release_vpages(quadrant, 6, 16'hFFFF);
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // Bound: the first load/store read of a beat of a spilled threadgroup page is
  // answered OK at its first send accepted FILL_SETTLE_CYCLES or more after
  // L1's last fill beat of its page, though a new read of the same beat, sent
  // right after each of its RETRY, is answered OK long before it
  task automatic test_ls_shared_read();
    ls_replay_run("ls_shared_read", 1, LS_SHARED_SENDS);
  endtask

  // --------------------------------------------------------------------------
  // Refused reads held back while one read is sent again
  // --------------------------------------------------------------------------

  localparam int HELD_WARPS         = 12;
  localparam int HELD_VPAGES        = 6;

  // Fills started by reads are one at a time in a partition. Each proposes up
  // to 8 recorded pages that are refused, about 12 cycles each (96), copies
  // the victim's 16 beats at most 18 cycles apart (288), and its fill request
  // then waits up to 60 cycles at L1 before 32 fill beats and 16 beat writes
  // (288). The spill beats leave meanwhile. The 764 cycles and the commands
  // between the steps are rounded up.
  localparam int HELD_FILL_CYCLES   = 900;

  // Two rounds, each found in up to two passes over the 192 map entries
  localparam int HELD_SEARCH_CYCLES = 2 * 2 * 192;

  // Sent again two cycles after each RETRY until it is answered OK or the bound runs out
  task automatic read_every_two_cycles(int quadrant, int warp, int register_index, int bound,
                                       output bit ok, output int first_edge, output int sends);
    int start;
    int accept_edge;
    int tag;
    start      = cycle;
    first_edge = -1;
    sends      = 0;
    ok         = 0;
    while (!ok && cycle - start <= bound) begin
      read_once(quadrant, warp, register_index, sends > 0, -1, ok, accept_edge, tag);
      if (accept_edge < 0)
        return;
      if (first_edge < 0)
        first_edge = accept_edge;
      sends++;
      if (!ok)
        wait_cycles(1);
    end
  endtask

  task automatic test_held_reads();
    int          quadrant;
    int          spilled [$];
    int          held;
    int          waiting;
    int          retries_before;
    int          start;
    int          first_edge;
    int          sends;
    int          counted;
    int          bound;
    bit          own_seen;
    bit          ok;
    logic [15:0] key;

    quadrant = 1 + int'((seed - 1) % 3);
    reset_for_replay();

    // Seventy-two pages against thirty-two
    for (int warp = 0; warp < HELD_WARPS; warp++)
      for (int vpage = 0; vpage < HELD_VPAGES; vpage++)
        write_full_register(quadrant, warp, vpage * 8);
    settle_results();
    for (int warp = 0; warp < HELD_WARPS; warp++)
      for (int vpage = 0; vpage < HELD_VPAGES; vpage++)
        if (l1.spilled_now.exists(int'(register_page_key(quadrant, warp, vpage))))
          spilled.push_back(warp * 16 + vpage);
    $display("held_reads: quadrant %0d, %0d of %0d pages spilled, warp slots %0d to %0d",
             quadrant, spilled.size(), HELD_WARPS * HELD_VPAGES, spilled.size() > 0 ? spilled[0] / 16 : -1,
             spilled.size() > 0 ? spilled[$] / 16 : -1);
    if (spilled.size() != HELD_WARPS * HELD_VPAGES - PAGES_PER_PART) begin
      fail($sformatf("held_reads: %0d pages spilled, expected %0d", spilled.size(), HELD_WARPS * HELD_VPAGES - PAGES_PER_PART));
      return;
    end

    // One read of each spilled page but the highest, each held back after its
    // RETRY, then the highest page sent again two cycles after each RETRY
    held           = spilled.size() - 1;
    waiting        = spilled.size();
    retries_before = read_retries;
    key            = register_page_key(quadrant, spilled[held] / 16, spilled[held] % 16);

    // Its fill request is at most the 2N-th at L1 (2N - 2 others of its rounds
    // and the one outstanding), and the first send after its fill is answered OK
    bound = 2 * waiting * HELD_FILL_CYCLES + HELD_SEARCH_CYCLES + REPLAY_CYCLES;
    $display("held_reads: with %0d reads waiting, page %h is filled within %0d fill requests at L1 from its first send and read OK within %0d cycles",
             waiting, key, 2 * waiting, bound);
    starve_traffic = 1;
    fork
      vary_fill_delay();
      begin
        for (int index = 0; index < held; index++)
          read_register(quadrant, spilled[index] / 16, (spilled[index] % 16) * 8, MODE_ANY);
        while (reads_in_flight(quadrant) > 0)
          wait_cycles(1);
        if (read_retries - retries_before != held)
          fail($sformatf("held_reads: %0d of %0d reads of spilled pages answered RETRY", read_retries - retries_before, held));
        read_every_two_cycles(quadrant, spilled[held] / 16, (spilled[held] % 16) * 8, bound, ok, first_edge, sends);
        starve_traffic = 0;
      end
    join

    // Fill requests at L1 from the first send up to the page's own
    counted  = 0;
    own_seen = 0;
    foreach (l1.request_cycle[index])
      if (l1.request_cycle[index] >= first_edge && !own_seen) begin
        counted++;
        own_seen = l1.request_key[index] == key;
      end
    $display("held_reads: page %h %s after %0d cycles and %0d sends, %0d fill requests at L1 from its first send%s",
             key, ok ? "answered OK" : "still answered RETRY", cycle - first_edge, sends, counted,
             own_seen ? ", its own the last of them" : ", none of them its own");
    if (!ok) begin
      fail($sformatf("cycle %0d: read of page %h answered RETRY for %0d cycles, %0d sends, %0d fill requests at L1, bound %0d cycles",
                     cycle, key, cycle - first_edge, sends, counted, bound));
      $display("held_reads: end checks not run");
      return;
    end
    if (!own_seen || counted > 2 * waiting)
      fail($sformatf("cycle %0d: page %h filled by fill request %0d at L1 from its first send, bound %0d",
                     cycle, key, counted, 2 * waiting));

    // The held reads, each sent again until it is answered OK
    start = cycle;
    for (int index = 0; index < held; index++)
      read_register(quadrant, spilled[index] / 16, (spilled[index] % 16) * 8, 0, 1);
    wait_quiet(100000);
    $display("held_reads: the %0d held reads answered OK within %0d cycles", held, cycle - start);
    read_back_all();
    check_counters();
    for (int warp = 0; warp < HELD_WARPS; warp++)
      release_vpages(quadrant, warp, 16'hFFFF);
    wait_quiet();
    release_everything();
    check_counters();
    $display("held_reads: %0d spills, %0d fill requests, %0d reads, %0d read retries",
             l1.spill_messages, l1.fill_requests, reads_accepted, read_retries);
  endtask

  // --------------------------------------------------------------------------
  // Refused reads of many registers waiting at once
  // --------------------------------------------------------------------------

  localparam int MANY_READS        = 16;
  localparam int MANY_INTERVAL     = 20000;
  localparam int MANY_CYCLES       = 200000;

  // After the last new read, each waiting one has two more sends for a fill
  // that waits behind the other 2N - 2
  localparam int MANY_DRAIN_CYCLES = 3 * MANY_INTERVAL;

  typedef struct {
    int warp;
    int register_index;
    int queued;
    int first_retry;
    int fills_before;
    int sends;
    int next_send;
  } waiting_read_t;

  // A half of the register accepted at the edge after the read's or earlier
  // may still be in the half-buffer, which makes the read RETRY. The buffer
  // holds 4 halves in order, so a half followed by 4 others has left it.
  // Gives the acceptance edge of such a half, else -1.
  function automatic int half_may_wait(int quadrant, int warp, int register_index, int read_edge);
    int later;
    later = 0;
    for (int index = result_log[quadrant].size() - 1; index >= 0 && later < 4; index--)
      if (result_log[quadrant][index].accept_cycle <= read_edge + 1) begin
        if (result_log[quadrant][index].warp == warp
            && result_log[quadrant][index].register_index == register_index)
          return result_log[quadrant][index].accept_cycle;
        later++;
      end
    return -1;
  endfunction

  // Bound: every read answered RETRY is answered OK at its first send accepted
  // FILL_SETTLE_CYCLES or more after L1's last fill beat of its page, when that
  // fill came after the read was first sent. Up to N reads (+reads=N,
  // MANY_READS by default) of distinct registers of warp slots 0 to 4 wait at
  // once, naming at most P pages with +pages=P, each sent again MANY_INTERVAL
  // cycles after each RETRY. Quadrant 1 on odd seeds, 3 on even ones.
  task automatic test_many_waiting();
    waiting_read_t waiting [$];
    waiting_read_t entry;
    read_item_t    item;
    int            quadrant;
    int            reads;
    int            start;
    int            tag;
    int            found;
    int            accept_edge;
    int            fill_end;
    int            half_edge;
    int            fills;
    int            warp;
    int            register_index;
    int            mapped;
    logic [15:0]   key;
    int            new_reads;
    int            refused;
    int            sends;
    int            most_sends;
    int            most_fills;
    int            refilled;
    int            misses;
    int            excused;
    int            longest_wait;
    int            most_waiting;
    int            pages;
    int            page;
    int            most_pages;
    int            page_reads [int];
    bit            duplicate;

    quadrant = seed % 2 ? 1 : 3;
    reads    = MANY_READS;
    void'($value$plusargs("reads=%d", reads));
    pages = reads;
    void'($value$plusargs("pages=%d", pages));
    reset_for_replay();
    new_reads    = 0;
    refused      = 0;
    sends        = 0;
    most_sends   = 0;
    most_fills   = 0;
    refilled     = 0;
    misses       = 0;
    excused      = 0;
    longest_wait = 0;
    most_waiting = 0;
    most_pages   = 0;
    $display("many_waiting: quadrant %0d, up to %0d refused reads waiting on up to %0d pages, each sent again %0d cycles after each RETRY and answered OK at its first send that follows L1's last fill beat of its page by %0d cycles or more",
             quadrant, reads, pages, MANY_INTERVAL, FILL_SETTLE_CYCLES);

    starve_traffic = 1;
    fork
      vary_fill_delay();
      begin
        start = cycle;
        while (cycle - start < MANY_CYCLES
               || (waiting.size() > 0 && cycle - start < MANY_CYCLES + MANY_DRAIN_CYCLES)) begin
          wait_cycles(1);
          #0;

          // Response
          found = -1;
          if (q_opd_valid[quadrant] === 1'b1) begin
            tag  = int'(q_opd_tag[quadrant]);
            item = read_slots[quadrant][tag].item;
            foreach (waiting[index])
              if (waiting[index].warp == item.warp && waiting[index].register_index == item.register_index
                  && waiting[index].next_send < 0)
                found = index;
          end
          if (found >= 0) begin
            entry       = waiting[found];
            accept_edge = read_slots[quadrant][tag].accept_cycle;
            key         = register_page_key(quadrant, entry.warp, entry.register_index / 8);
            fill_end    = l1.fill_end_cycle.exists(int'(key)) ? l1.fill_end_cycle[int'(key)] : -1;
            fills       = (l1.fills_of_key.exists(int'(key)) ? l1.fills_of_key[int'(key)] : 0) - entry.fills_before;
            entry.sends++;
            if (q_opd_status[quadrant] === STATUS_OK) begin
              if (entry.sends > most_sends)
                most_sends = entry.sends;
              if (fills > most_fills)
                most_fills = fills;
              if (fills > 1)
                refilled++;
              if (entry.first_retry >= 0 && cycle - entry.first_retry > longest_wait)
                longest_wait = cycle - entry.first_retry;
              page = 8 * entry.warp + entry.register_index / 8;
              page_reads[page]--;
              if (page_reads[page] == 0)
                page_reads.delete(page);
              waiting.delete(found);
            end else begin
              if (entry.first_retry < 0) begin
                entry.first_retry = cycle;
                refused++;
              end
              if (fill_end > entry.queued && accept_edge - fill_end >= FILL_SETTLE_CYCLES) begin
                half_edge = half_may_wait(quadrant, entry.warp, entry.register_index, accept_edge);
                if (half_edge >= 0) begin
                  excused++;
                  $display("cycle %0d: many_waiting page %h r%0d answered RETRY at send %0d accepted at %0d, a half of the register accepted at %0d",
                           cycle, key, entry.register_index, entry.sends, accept_edge, half_edge);
                end else begin
                  misses++;
                  fail_once("many_waiting bound",
                            $sformatf("cycle %0d: many_waiting page %h r%0d answered RETRY at send %0d, accepted %0d cycles after L1's last fill beat of the page, page filled %0d times since the read was first sent, bound %0d",
                                      cycle, key, entry.register_index, entry.sends, accept_edge - fill_end, fills,
                                      FILL_SETTLE_CYCLES));
                end
              end
              entry.next_send = cycle + MANY_INTERVAL;
              waiting[found] = entry;
            end
          end

          // Sends again
          foreach (waiting[index])
            if (waiting[index].next_send >= 0 && cycle >= waiting[index].next_send) begin
              read_register(quadrant, waiting[index].warp, waiting[index].register_index, MODE_ANY, 1);
              waiting[index].next_send = -1;
              sends++;
            end

          // New read of a register with none waiting, within the page limit
          if (cycle - start < MANY_CYCLES && random_below(20) == 0) begin
            warp           = random_below(5);
            register_index = random_below(64);
            page           = 8 * warp + register_index / 8;
            duplicate      = 0;
            foreach (waiting[index])
              if (waiting[index].warp == warp && waiting[index].register_index == register_index)
                duplicate = 1;
            if (waiting.size() < reads && !duplicate && (page_reads.exists(page) || page_reads.num() < pages)) begin
              page_reads[page] = page_reads.exists(page) ? page_reads[page] + 1 : 1;
              key = register_page_key(quadrant, warp, register_index / 8);
              waiting.push_back('{warp, register_index, cycle, -1,
                                  l1.fills_of_key.exists(int'(key)) ? l1.fills_of_key[int'(key)] : 0, 0, -1});
              read_register(quadrant, warp, register_index, MODE_ANY);
              new_reads++;
              sends++;
            end
          end
          if (waiting.size() > most_waiting)
            most_waiting = waiting.size();
          if (page_reads.num() > most_pages)
            most_pages = page_reads.num();

          random_result(quadrant);
        end
        starve_traffic = 0;
      end
    join
    $display("many_waiting: %0d new reads, %0d refused, %0d sends in %0d cycles, at most %0d waiting on at most %0d pages, at most %0d sends of one read, longest wait %0d cycles from the first RETRY",
             new_reads, refused, sends, cycle - start, most_waiting, most_pages, most_sends, longest_wait);
    $display("many_waiting: %0d RETRY past the bound, %0d after a half of the same register, %0d reads saw their page filled more than once (at most %0d times), %0d still waiting, %0d spills, %0d fill requests",
             misses, excused, refilled, most_fills, waiting.size(), l1.spill_messages, l1.fill_requests);
    if (waiting.size() > 0) begin
      fail($sformatf("cycle %0d: many_waiting %0d reads still answered RETRY %0d cycles after the last new read",
                     cycle, waiting.size(), MANY_DRAIN_CYCLES));
      $display("many_waiting: end checks not run");
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    mapped = 0;
    foreach (model.vpage_mapped[page_key])
      if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
        mapped++;
    if (mapped <= 32)
      fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
    release_vpages(quadrant, 4, 16'hFFFF);
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Bursts of refused reads on one page among single waiting reads
  // --------------------------------------------------------------------------

  localparam int BURST_READS    = 18;
  localparam int BURST_INTERVAL = 1500;
  localparam int BURST_RESEND   = 300;
  localparam int BURST_WAITING  = 50;
  localparam int BURST_PAGES    = 24;
  localparam int BURST_CYCLES   = 200000;

  typedef struct {
    int warp;
    int register_index;
    int tag;
    bit burst;
    int queued;
    int order;
    int first_retry;
    int fills_before;
    int sends;
    int next_send;
    bit excused;
  } paged_read_t;

  function automatic int burst_run_cycles();
    int cycles;
    cycles = BURST_CYCLES;
    void'($value$plusargs("cycles=%d", cycles));
    return cycles;
  endfunction

  function automatic int fills_of(logic [15:0] key);
    return l1.fills_of_key.exists(int'(key)) ? l1.fills_of_key[int'(key)] : 0;
  endfunction

  // Single reads of registers of warp slots 0 to 4 as in many_waiting, up to
  // BURST_WAITING waiting, each sent again MANY_INTERVAL cycles after each
  // RETRY. About every BURST_INTERVAL cycles, once the previous burst is
  // answered, a burst of new reads (+burst=N, BURST_READS by default) of one
  // spilled page that no waiting read names, registers 0 to 7 in turn under
  // tags 0, 1, 2 and on, each sent again BURST_RESEND cycles after each RETRY.
  // The reads never name more than BURST_PAGES pages. Bound: every read is
  // answered OK at its first send accepted FILL_SETTLE_CYCLES or more after
  // L1's last fill beat of its page, its page is filled at most once while it
  // waits, and a single read needs at most 2 sends. A RETRY with a half of the
  // register maybe still buffered excuses the read from the bound and the
  // send count. Burst reads are sent again before their fill can settle, so
  // their send count is only shown. Quadrant 1 on odd seeds, 3 on even ones.
  task automatic test_page_bursts();
    paged_read_t waiting [$];
    paged_read_t entry;
    read_item_t  item;
    int          quadrant;
    int          burst_size;
    int          run_cycles;
    int          start;
    int          order;
    int          next_burst;
    int          burst_open;
    int          tag;
    int          found;
    int          accept_edge;
    int          fill_end;
    int          half_edge;
    int          fills;
    int          warp;
    int          register_index;
    int          page;
    int          mapped;
    logic [15:0] key;
    bit          duplicate;
    int          candidates [$];
    int          page_reads [int];
    int          page_refused [int];
    int          bursts;
    int          burst_refused;
    int          new_reads;
    int          refused;
    int          sends;
    int          most_single_sends;
    int          most_burst_sends;
    int          most_fills;
    int          most_on_page;
    int          most_waiting;
    int          most_pages;
    int          longest_wait;
    int          refilled;
    int          misses;
    int          excused;
    int          over_sends;

    quadrant   = seed % 2 ? 1 : 3;
    burst_size = BURST_READS;
    void'($value$plusargs("burst=%d", burst_size));
    run_cycles = burst_run_cycles();
    reset_for_replay();
    order             = 0;
    burst_open        = 0;
    bursts            = 0;
    burst_refused     = 0;
    new_reads         = 0;
    refused           = 0;
    sends             = 0;
    most_single_sends = 0;
    most_burst_sends  = 0;
    most_fills        = 0;
    most_on_page      = 0;
    most_waiting      = 0;
    most_pages        = 0;
    longest_wait      = 0;
    refilled          = 0;
    misses            = 0;
    excused           = 0;
    over_sends        = 0;
    $display("page_bursts: quadrant %0d, bursts of %0d reads of one spilled page about every %0d cycles, sent again %0d cycles after each RETRY, single reads up to %0d waiting, sent again %0d cycles after each RETRY, at most %0d pages named",
             quadrant, burst_size, BURST_INTERVAL, BURST_RESEND, BURST_WAITING, MANY_INTERVAL, BURST_PAGES);
    $display("page_bursts: every read answered OK at its first send that follows L1's last fill beat of its page by %0d cycles or more, its page filled at most once while it waits, a single read answered OK by its second send",
             FILL_SETTLE_CYCLES);

    starve_traffic = 1;
    fork
      vary_fill_delay();
      begin
        start      = cycle;
        next_burst = start + BURST_INTERVAL;
        while (cycle - start < run_cycles
               || (waiting.size() > 0 && cycle - start < run_cycles + MANY_DRAIN_CYCLES)) begin
          wait_cycles(1);
          #0;

          // Response, to the oldest send in flight of its register and tag
          found = -1;
          if (q_opd_valid[quadrant] === 1'b1) begin
            tag  = int'(q_opd_tag[quadrant]);
            item = read_slots[quadrant][tag].item;
            foreach (waiting[index])
              if (waiting[index].next_send < 0 && waiting[index].warp == item.warp
                  && waiting[index].register_index == item.register_index
                  && (waiting[index].tag < 0 || waiting[index].tag == tag)
                  && (found < 0 || waiting[index].order < waiting[found].order))
                found = index;
          end
          if (found >= 0) begin
            entry       = waiting[found];
            accept_edge = read_slots[quadrant][tag].accept_cycle;
            page        = 8 * entry.warp + entry.register_index / 8;
            key         = register_page_key(quadrant, entry.warp, entry.register_index / 8);
            fill_end    = l1.fill_end_cycle.exists(int'(key)) ? l1.fill_end_cycle[int'(key)] : -1;
            fills       = fills_of(key) - entry.fills_before;
            entry.sends++;
            if (q_opd_status[quadrant] === STATUS_OK) begin
              if (entry.burst && entry.sends > most_burst_sends)
                most_burst_sends = entry.sends;
              if (!entry.burst && entry.sends > most_single_sends)
                most_single_sends = entry.sends;
              if (fills > most_fills)
                most_fills = fills;
              if (fills > 1) begin
                refilled++;
                fail_once("page_bursts refill",
                          $sformatf("cycle %0d: page_bursts page %h r%0d %s answered OK at send %0d, page filled %0d times while the read waited",
                                    cycle, key, entry.register_index, entry.burst ? "burst read" : "single read",
                                    entry.sends, fills));
              end
              if (!entry.burst && !entry.excused && entry.sends > 2) begin
                over_sends++;
                fail_once("page_bursts sends",
                          $sformatf("cycle %0d: page_bursts page %h r%0d single read answered OK at send %0d, bound 2",
                                    cycle, key, entry.register_index, entry.sends));
              end
              if (entry.first_retry >= 0) begin
                if (cycle - entry.first_retry > longest_wait)
                  longest_wait = cycle - entry.first_retry;
                page_refused[page]--;
                if (page_refused[page] == 0)
                  page_refused.delete(page);
              end
              page_reads[page]--;
              if (page_reads[page] == 0)
                page_reads.delete(page);
              if (entry.burst)
                burst_open--;
              waiting.delete(found);
            end else begin
              if (entry.first_retry < 0) begin
                entry.first_retry = cycle;
                refused++;
                if (entry.burst && entry.sends == 1)
                  burst_refused++;
                page_refused[page] = page_refused.exists(page) ? page_refused[page] + 1 : 1;
                if (page_refused[page] > most_on_page)
                  most_on_page = page_refused[page];
              end

              // A half of the register in the half-buffer refuses a read of a
              // resident page too, so it excuses the read whatever the fills.
              half_edge = half_may_wait(quadrant, entry.warp, entry.register_index, accept_edge);
              if (half_edge >= 0) begin
                excused++;
                entry.excused = 1;
                $display("cycle %0d: page_bursts page %h r%0d answered RETRY at send %0d accepted at %0d, a half of the register accepted at %0d",
                         cycle, key, entry.register_index, entry.sends, accept_edge, half_edge);
              end else if (fill_end > entry.queued && accept_edge - fill_end >= FILL_SETTLE_CYCLES) begin
                misses++;
                fail_once("page_bursts bound",
                          $sformatf("cycle %0d: page_bursts page %h r%0d %s answered RETRY at send %0d, accepted %0d cycles after L1's last fill beat of the page, page filled %0d times since the read was first sent, bound %0d",
                                    cycle, key, entry.register_index, entry.burst ? "burst read" : "single read",
                                    entry.sends, accept_edge - fill_end, fills, FILL_SETTLE_CYCLES));
              end
              entry.next_send = cycle + (entry.burst ? BURST_RESEND : MANY_INTERVAL);
              waiting[found] = entry;
            end
          end

          // Sends again
          foreach (waiting[index])
            if (waiting[index].next_send >= 0 && cycle >= waiting[index].next_send) begin
              read_register(quadrant, waiting[index].warp, waiting[index].register_index, MODE_ANY, 1, -1,
                            waiting[index].tag);
              waiting[index].next_send = -1;
              waiting[index].order     = order;
              order++;
              sends++;
            end

          // Burst on a spilled page that no waiting read names
          if (cycle - start < run_cycles && cycle >= next_burst && burst_open == 0
              && page_reads.num() < BURST_PAGES) begin
            candidates.delete();
            for (int slot = 0; slot < 5; slot++)
              for (int vpage = 0; vpage < 8; vpage++)
                if (l1.spilled_now.exists(int'(register_page_key(quadrant, slot, vpage)))
                    && !page_reads.exists(8 * slot + vpage))
                  candidates.push_back(8 * slot + vpage);
            if (candidates.size() > 0) begin
              page = candidates[random_below(candidates.size())];
              warp = page / 8;
              key  = register_page_key(quadrant, warp, page % 8);
              for (int index = 0; index < burst_size; index++) begin
                register_index = (page % 8) * 8 + index % 8;
                waiting.push_back('{warp, register_index, index % 32, 1, cycle, order, -1, fills_of(key), 0, -1, 0});
                read_register(quadrant, warp, register_index, MODE_ANY, 0, -1, index % 32);
                order++;
              end
              page_reads[page] = burst_size;
              burst_open       = burst_size;
              next_burst       = cycle + BURST_INTERVAL;
              bursts++;
              new_reads += burst_size;
              sends     += burst_size;
            end
          end

          // Single read of a register with none waiting, within the page limit
          if (cycle - start < run_cycles && random_below(20) == 0) begin
            warp           = random_below(5);
            register_index = random_below(64);
            page           = 8 * warp + register_index / 8;
            duplicate      = 0;
            foreach (waiting[index])
              if (waiting[index].warp == warp && waiting[index].register_index == register_index)
                duplicate = 1;
            if (waiting.size() < BURST_WAITING && !duplicate
                && (page_reads.exists(page) || page_reads.num() < BURST_PAGES)) begin
              page_reads[page] = page_reads.exists(page) ? page_reads[page] + 1 : 1;
              key = register_page_key(quadrant, warp, register_index / 8);
              waiting.push_back('{warp, register_index, -1, 0, cycle, order, -1, fills_of(key), 0, -1, 0});
              read_register(quadrant, warp, register_index, MODE_ANY);
              order++;
              new_reads++;
              sends++;
            end
          end
          if (waiting.size() > most_waiting)
            most_waiting = waiting.size();
          if (page_reads.num() > most_pages)
            most_pages = page_reads.num();

          random_result(quadrant);
        end
        starve_traffic = 0;
      end
    join
    $display("page_bursts: %0d bursts, %0d burst reads refused at their first send, %0d new reads, %0d refused, %0d sends in %0d cycles, at most %0d waiting on at most %0d pages, at most %0d refused reads waiting on one page",
             bursts, burst_refused, new_reads, refused, sends, cycle - start, most_waiting, most_pages, most_on_page);
    $display("page_bursts: at most %0d sends of a single read and %0d of a burst read, longest wait %0d cycles from the first RETRY, at most %0d fills seen by one read",
             most_single_sends, most_burst_sends, longest_wait, most_fills);
    $display("page_bursts: %0d RETRY past the bound, %0d after a half of the same register, %0d reads saw their page filled more than once, %0d single reads needed more than 2 sends, %0d still waiting, %0d spills, %0d fill requests",
             misses, excused, refilled, over_sends, waiting.size(), l1.spill_messages, l1.fill_requests);
    if (waiting.size() > 0) begin
      fail($sformatf("cycle %0d: page_bursts %0d reads still answered RETRY %0d cycles after the last new read",
                     cycle, waiting.size(), MANY_DRAIN_CYCLES));
      $display("page_bursts: end checks not run");
      return;
    end

    // Data, counters and pages
    wait_quiet(60000);
    read_back_all();
    check_counters();
    mapped = 0;
    foreach (model.vpage_mapped[page_key])
      if (model.vpage_mapped[page_key] && page_key / 512 == quadrant)
        mapped++;
    if (mapped <= 32)
      fail($sformatf("quadrant %0d mapped only %0d register pages, which fit its partition", quadrant, mapped));
    release_vpages(quadrant, 4, 16'hFFFF);
    wait_quiet();
    release_everything();
    check_counters();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    model = new();
    l1.model = model;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = '0;
    axi_awprot  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_araddr  = '0;
    axi_arprot  = '0;
    core_reset_start = -1;
    core_reset_end   = -1;
    axi_reset_start  = -1;
    axi_reset_end    = -1;
    core_axi_ready_edge = -1;
    core_in_reset    = 0;
    axi_in_reset     = 0;
    hold_valids_in_reset = 0;
    stall_percent    = 0;
    starve_traffic   = 0;
    starve_watch     = 0;
    exact_axi_timing = 1;
    write_strobe     = 4'hF;
    reads_accepted    = 0;
    read_retries      = 0;
    ls_accepted_total = 0;
    ls_retries_total  = 0;
    ls_answer_log     = 0;
    window_start = 0;
    window_end   = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      window_count[quadrant]   = 0;
      request_stalls[quadrant] = 0;
      result_stalls[quadrant]  = 0;
      idle_cycles[quadrant]    = 0;
    end
    foreach (ls_vpage_busy[vpage])
      ls_vpage_busy[vpage] = 0;
    flush_core_agents();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    random_inputs = 1;

    // The recorded-read runs wait 15,000, 20,000 or 75,000 cycles between sends
    case (test_name)
      "replay_other":    watchdog_cycles = 400000;
      "ls_replay_other": watchdog_cycles = 300000;
      "held_reads":      watchdog_cycles = 300000;
      "shared_read":     watchdog_cycles = 250000;
      "ls_shared_read":  watchdog_cycles = 300000;
      "many_waiting":    watchdog_cycles = 400000;
      "page_bursts":     watchdog_cycles = burst_run_cycles() + 200000;
      default:           watchdog_cycles = 150000;
    endcase
    fork
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload":        test_workload();
      "exact_load":      test_exact_load();
      "random":          test_random();
      "reset_core":      test_reset_core();
      "reset_axi":       test_reset_axi();
      "reset_min":       test_reset_min();
      "reset_cross":     test_reset_cross();
      "counters":        test_counters();
      "pool":            test_pool();
      "fills":           test_fills();
      "victims":         test_victims();
      "dropped_halves":  test_dropped_halves();
      "ls_starve":       test_ls_starve();
      "ls_stream":       test_ls_stream();
      "slow_read":       test_slow_read();
      "ls_owed":         test_ls_owed();
      "ls_owed_sweep":   test_ls_owed_sweep();
      "replay_other":    test_replay_other();
      "ls_replay_other": test_ls_replay_other();
      "held_reads":      test_held_reads();
      "shared_read":     test_shared_read();
      "ls_shared_read":  test_ls_shared_read();
      "many_waiting":    test_many_waiting();
      "page_bursts":     test_page_bursts();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s seed %0d ran %0d cycles", test_name, seed, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  end

endmodule
