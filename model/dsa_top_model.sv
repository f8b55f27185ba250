// ----------------------------------------------------------------------------
// dsa_top_model.sv
// Transaction-level reference model of the allocator top
// ----------------------------------------------------------------------------

package dsa_top_model_pkg;

  typedef logic [1023:0] register_t;
  typedef logic [511:0]  half_t;
  typedef logic [255:0]  link_beat_t;

  // ==========================================================================
  // Fixed numbers
  // ==========================================================================

  localparam int QUADRANTS         = 4;
  localparam int PAGES_PER_PART    = 32;
  localparam int REGISTER_RESERVE  = 3;
  localparam int BEATS_PER_PAGE    = 16;
  localparam int LINK_BEATS        = 32;
  localparam int TG_VPAGES         = 64;

  // Every WARP_SLOTS value in 12..24 keeps slots 0..11 mapped and 24..31 out of range
  localparam int SLOTS_SURELY_VALID = 12;
  localparam int SLOTS_SURELY_OUT   = 24;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] KIND_REGISTER    = 2'd0;
  localparam logic [1:0] KIND_THREADGROUP = 2'd1;
  localparam logic [1:0] KIND_TILE        = 2'd2;

  localparam logic [1:0] ERROR_RESULT_DROPPED  = 2'd1;
  localparam logic [1:0] ERROR_RELEASE_DROPPED = 2'd2;
  localparam logic [1:0] ERROR_LS_VPAGE        = 2'd3;

  // AXI register offsets
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_TG_RELEASE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_FREE_PAGES = 12'h020;
  localparam logic [11:0] ADDR_CNT_FAULT  = 12'h040;
  localparam logic [11:0] ADDR_CNT_FILL   = 12'h044;
  localparam logic [11:0] ADDR_CNT_SPILL  = 12'h048;
  localparam logic [11:0] ADDR_CNT_LS     = 12'h04C;
  localparam logic [11:0] ADDR_CNT_RETRY  = 12'h050;
  localparam logic [11:0] ADDR_ERR_LOG    = 12'h060;
  localparam logic [11:0] ADDR_ERR_INFO   = 12'h064;
  localparam logic [31:0] ID_VALUE        = 32'h0D5A_0100;

  localparam int WRITE_LOG_CYCLES = 65536;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ==========================================================================
  // Keys
  // ==========================================================================

  function automatic int register_key(int quadrant, int warp, int register_index);
    return (quadrant * 32 + warp) * 128 + register_index;
  endfunction

  function automatic int vpage_key(int quadrant, int warp, int vpage);
    return (quadrant * 32 + warp) * 16 + vpage;
  endfunction

  function automatic logic [15:0] register_page_key(int quadrant, int warp, int vpage);
    return {KIND_REGISTER, 2'(quadrant), 5'(warp), 2'b00, 4'(vpage), 1'b0};
  endfunction

  function automatic logic [15:0] tg_page_key(logic [1:0] kind, int vpage);
    return {kind, 2'b00, 5'd0, 6'(vpage), 1'b0};
  endfunction

  function automatic half_t merge_lanes(half_t old_value, half_t new_value, logic [15:0] mask);
    half_t merged;
    merged = old_value;
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane])
        merged[lane*32 +: 32] = new_value[lane*32 +: 32];
    return merged;
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  typedef struct {
    int    cycle;
    int    key;
    bit    half;
    half_t old_value;
    half_t new_value;
  } write_record_t;

  class dsa_top_model;

    // Register contents and map
    register_t     registers[int];
    bit            vpage_mapped[int];
    write_record_t write_log[$];

    // Threadgroup and tile pages
    half_t     tg_beats[int];
    bit        tg_mapped[int];
    int        tg_partition[int];

    // Page accounting, exact only while nothing spills
    int        free_pages[QUADRANTS];

    // Contents of released pages, which a spill already under way may still carry
    link_beat_t released_contents[int];

    // L1 page store
    link_beat_t l1_store[int];
    bit         l1_holds[int];

    // Control registers
    logic [31:0] ctrl;
    int unsigned cnt_fault;
    int unsigned cnt_fill;
    int unsigned cnt_spill;
    int unsigned cnt_ls;
    int unsigned cnt_ls_retry;
    bit          err_valid;
    int          err_count;
    logic [7:0]  err_code;
    logic [4:0]  err_warp;

    function new();
      ctrl = 32'd1;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      registers.delete();
      vpage_mapped.delete();
      write_log.delete();
      released_contents.delete();
      tg_beats.delete();
      tg_mapped.delete();
      tg_partition.delete();
      for (int p = 0; p < QUADRANTS; p++)
        free_pages[p] = PAGES_PER_PART;
      cnt_fault    = 0;
      cnt_fill     = 0;
      cnt_spill    = 0;
      cnt_ls       = 0;
      cnt_ls_retry = 0;
      clear_error_log();
    endfunction

    function void axi_reset();
      ctrl = 32'd1;
    endfunction

    function void clear_counters();
      cnt_fault    = 0;
      cnt_fill     = 0;
      cnt_spill    = 0;
      cnt_ls       = 0;
      cnt_ls_retry = 0;
    endfunction

    function void clear_error_log();
      err_valid = 0;
      err_count = 0;
      err_code  = '0;
      err_warp  = '0;
    endfunction

    function bit counting();
      return ctrl[0];
    endfunction

    // ------------------------------------------------------------------------
    // Quadrant side
    // ------------------------------------------------------------------------

    function bit warp_in_range(int warp);
      return warp < SLOTS_SURELY_OUT;
    endfunction

    function bit is_mapped(int quadrant, int warp, int vpage);
      int key;
      key = vpage_key(quadrant, warp, vpage);
      return vpage_mapped.exists(key) && vpage_mapped[key];
    endfunction

    function register_t read_register(int quadrant, int warp, int register_index);
      int key;
      key = register_key(quadrant, warp, register_index);
      if (!warp_in_range(warp))
        return '0;
      if (!is_mapped(quadrant, warp, register_index / 8))
        return '0;
      if (!registers.exists(key))
        return '0;
      return registers[key];
    endfunction

    function logic [1:0] read_status(int warp);
      return warp_in_range(warp) ? STATUS_OK : STATUS_ERROR;
    endfunction

    function void write_result(int quadrant, int warp, int register_index, bit half,
                               logic [15:0] mask, half_t data, int cycle);
      int            key;
      int            vpage;
      register_t     value;
      write_record_t record;
      if (!warp_in_range(warp)) begin
        log_error(2'(quadrant), ERROR_RESULT_DROPPED, warp);
        return;
      end
      vpage = register_index / 8;
      if (!is_mapped(quadrant, warp, vpage)) begin
        vpage_mapped[vpage_key(quadrant, warp, vpage)] = 1;
        free_pages[quadrant]--;
        if (counting())
          cnt_fault++;
      end
      key = register_key(quadrant, warp, register_index);
      // A wide associative read inside ?: gives random bits for a missing key
      // in the compiled simulator under a random start, so it is an if here.
      if (registers.exists(key))
        value = registers[key];
      else
        value = '0;
      record.cycle = cycle;
      record.key   = key;
      record.half  = half;
      if (half) begin
        record.old_value = value[1023:512];
        value[1023:512]  = merge_lanes(value[1023:512], data, mask);
        record.new_value = value[1023:512];
      end else begin
        record.old_value = value[511:0];
        value[511:0]     = merge_lanes(value[511:0], data, mask);
        record.new_value = value[511:0];
      end
      registers[key] = value;
      write_log.push_back(record);
      while (write_log.size() > 0 && write_log[0].cycle < cycle - WRITE_LOG_CYCLES)
        void'(write_log.pop_front());
    endfunction

    // A read accepted at edge R answered OK holds every half accepted up to R+1 and none later
    function bit half_matches(int quadrant, int warp, int register_index, bit half,
                              int read_cycle, half_t observed);
      register_t value;
      value = register_before(quadrant, warp, register_index, read_cycle + 2);
      return (half ? value[1023:512] : value[511:0]) === observed;
    endfunction

    // Value before every write accepted at or after a cut, for halves still held when a spill is marked
    function register_t register_before(int quadrant, int warp, int register_index, int cut);
      int        key;
      register_t value;
      key = register_key(quadrant, warp, register_index);
      value = read_register(quadrant, warp, register_index);
      for (int index = write_log.size() - 1; index >= 0; index--)
        if (write_log[index].key == key && write_log[index].cycle >= cut) begin
          if (write_log[index].half)
            value[1023:512] = write_log[index].old_value;
          else
            value[511:0] = write_log[index].old_value;
        end
      return value;
    endfunction

    // Cycle of the k-th latest write to a register page, k = 1 for the latest
    function int page_write_cycle(int quadrant, int warp, int vpage, int k);
      int found;
      found = 0;
      for (int index = write_log.size() - 1; index >= 0; index--)
        if (write_log[index].key / 8 == vpage_key(quadrant, warp, vpage)) begin
          found++;
          if (found == k)
            return write_log[index].cycle;
        end
      return -1;
    endfunction

    function string page_history(int quadrant, int warp, int vpage);
      string text;
      text = "";
      foreach (write_log[index])
        if (write_log[index].key / 8 == vpage_key(quadrant, warp, vpage))
          text = {text, $sformatf(" r%0d.%0d@%0d", write_log[index].key % 128, write_log[index].half,
                                  write_log[index].cycle)};
      return text;
    endfunction

    function int last_write_cycle(int quadrant, int warp, int vpage);
      for (int index = write_log.size() - 1; index >= 0; index--)
        if (write_log[index].key / 8 == vpage_key(quadrant, warp, vpage))
          return write_log[index].cycle;
      return -1;
    endfunction

    function void release_pages(int quadrant, int warp, logic [15:0] pages);
      if (!warp_in_range(warp)) begin
        log_error(2'(quadrant), ERROR_RELEASE_DROPPED, warp);
        return;
      end
      for (int vpage = 0; vpage < 16; vpage++) begin
        if (pages[vpage] && is_mapped(quadrant, warp, vpage)) begin
          for (int beat = 0; beat < LINK_BEATS; beat++)
            released_contents[int'(register_page_key(quadrant, warp, vpage)) * LINK_BEATS + beat]
              = register_link_beat(quadrant, warp, vpage, beat);
          vpage_mapped[vpage_key(quadrant, warp, vpage)] = 0;
          free_pages[quadrant]++;
          for (int row = 0; row < 8; row++)
            registers.delete(register_key(quadrant, warp, vpage * 8 + row));
          for (int index = write_log.size() - 1; index >= 0; index--)
            if (write_log[index].key / 8 == vpage_key(quadrant, warp, vpage))
              write_log.delete(index);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Load/store side
    // ------------------------------------------------------------------------

    function bit tg_is_mapped(int vpage);
      return tg_mapped.exists(vpage) && tg_mapped[vpage];
    endfunction

    // Placement with the register reserve, ties in the order 0, 2, 1, 3
    function int place_tg_page();
      int order[4] = '{0, 2, 1, 3};
      int best;
      best = -1;
      foreach (order[i]) begin
        if (free_pages[order[i]] > REGISTER_RESERVE)
          if (best < 0 || free_pages[order[i]] > free_pages[best])
            best = order[i];
      end
      return best;
    endfunction

    function half_t ls_read(int vpage, int beat);
      int key;
      key = vpage * BEATS_PER_PAGE + beat;
      if (!tg_is_mapped(vpage) || !tg_beats.exists(key))
        return '0;
      return tg_beats[key];
    endfunction

    function void ls_write(int vpage, int beat, logic [15:0] mask, half_t data);
      int key;
      int part;
      half_t old_beat;
      key = vpage * BEATS_PER_PAGE + beat;
      if (!tg_is_mapped(vpage)) begin
        tg_mapped[vpage] = 1;
        part = place_tg_page();
        tg_partition[vpage] = part;
        if (part >= 0)
          free_pages[part]--;
      end
      if (tg_beats.exists(key))
        old_beat = tg_beats[key];
      else
        old_beat = '0;
      tg_beats[key] = merge_lanes(old_beat, data, mask);
    endfunction

    function void tg_release(int vpage);
      if (!tg_is_mapped(vpage))
        return;
      for (int beat = 0; beat < LINK_BEATS; beat++)
        released_contents[int'(tg_page_key(vpage < 32 ? KIND_THREADGROUP : KIND_TILE, vpage)) * LINK_BEATS + beat]
          = tg_link_beat(vpage, beat);
      tg_mapped[vpage] = 0;
      if (tg_partition[vpage] >= 0)
        free_pages[tg_partition[vpage]]++;
      for (int beat = 0; beat < BEATS_PER_PAGE; beat++)
        tg_beats.delete(vpage * BEATS_PER_PAGE + beat);
    endfunction

    function void ls_accepted();
      if (counting())
        cnt_ls++;
    endfunction

    function void ls_retried();
      if (counting())
        cnt_ls_retry++;
    endfunction

    // ------------------------------------------------------------------------
    // Spill link contents
    // ------------------------------------------------------------------------

    // Link beat j holds bits [256*(j%2) +: 256] of memory beat j/2, which is half (j/2)%2 of row j/4
    function link_beat_t register_link_beat(int quadrant, int warp, int vpage, int beat);
      register_t value;
      int        half;
      value = read_register(quadrant, warp, vpage * 8 + beat / 4);
      half  = (beat / 2) % 2;
      return value[half * 512 + (beat % 2) * 256 +: 256];
    endfunction

    function link_beat_t tg_link_beat(int vpage, int beat);
      half_t value;
      value = ls_read(vpage, beat / 2);
      return value[(beat % 2) * 256 +: 256];
    endfunction

    function void l1_store_beat(logic [15:0] key, int beat, link_beat_t data);
      l1_store[int'(key) * LINK_BEATS + beat] = data;
      if (beat == LINK_BEATS - 1)
        l1_holds[int'(key)] = 1;
    endfunction

    function bit l1_has_page(logic [15:0] key);
      return l1_holds.exists(int'(key)) && l1_holds[int'(key)];
    endfunction

    function link_beat_t l1_fill_beat(logic [15:0] key, int beat);
      return l1_store[int'(key) * LINK_BEATS + beat];
    endfunction

    function void spill_seen();
      if (counting())
        cnt_spill++;
    endfunction

    function void fill_seen();
      if (counting())
        cnt_fill++;
    endfunction

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------

    function void log_error(logic [1:0] source, logic [1:0] code, int warp);
      if (!err_valid) begin
        err_valid = 1;
        err_code  = {source, 4'b0000, code};
        err_warp  = 5'(warp);
      end
      if (err_count < 255)
        err_count++;
    endfunction

    function logic [31:0] err_log_value();
      return {err_valid, 7'd0, 8'(err_count), 8'd0, err_code};
    endfunction

    // ------------------------------------------------------------------------
    // Register reads over AXI
    // ------------------------------------------------------------------------

    function logic [31:0] csr_value(logic [11:0] addr);
      case (addr)
        ADDR_ID:        return ID_VALUE;
        ADDR_CTRL:      return ctrl;
        ADDR_CNT_FAULT: return cnt_fault;
        ADDR_CNT_FILL:  return cnt_fill;
        ADDR_CNT_SPILL: return cnt_spill;
        ADDR_CNT_LS:    return cnt_ls;
        ADDR_CNT_RETRY: return cnt_ls_retry;
        ADDR_ERR_LOG:   return err_log_value();
        ADDR_ERR_INFO:  return {27'd0, err_warp};
        default:        return '0;
      endcase
    endfunction

    function bit csr_decoded(logic [11:0] addr);
      if (addr inside {ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_TG_RELEASE, ADDR_STATUS,
                       ADDR_CNT_FAULT, ADDR_CNT_FILL, ADDR_CNT_SPILL, ADDR_CNT_LS,
                       ADDR_CNT_RETRY, ADDR_ERR_LOG, ADDR_ERR_INFO})
        return 1;
      return addr >= ADDR_FREE_PAGES && addr < ADDR_FREE_PAGES + 16 && addr[1:0] == 2'b00;
    endfunction

  endclass

endpackage
