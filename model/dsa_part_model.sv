// ----------------------------------------------------------------------------
// dsa_part_model.sv
// Transaction-level reference model of the partition
// ----------------------------------------------------------------------------

package dsa_part_model_pkg;

  import dsa_pkg::*;

  typedef logic [511:0] half_t;
  typedef logic [15:0]  mask_t;

  localparam int NEVER = 1 << 30;

  // Entry states as the model tracks them
  typedef enum int {
    M_UNMAPPED,
    M_CLEARING,
    M_RESIDENT,
    M_SPILLING,
    M_SPILLED,
    M_FILLING
  } entry_state_e;

  // A read accepted at R sees the new state when R >= last, the old one when R < first
  typedef struct {
    int           first;
    int           last;
    entry_state_e state;
  } change_t;

  typedef struct {
    int    stamp;
    half_t value;
  } version_t;

  // Spill verdict
  typedef enum int {V_OPEN, V_ACK, V_REFUSE} verdict_e;

  // Decision cycles of a spill command run from mark_first to mark_last, the
  // mark following one edge later
  typedef struct {
    entry_state_e state;
    logic [4:0]   page;
    bit           release_pending;
    int           release_edge;
    int           release_done;
    bit           spill_open;
    int           spill_edge;
    logic [4:0]   spill_page;
    logic [4:0]   spill_mapped;
    int           spill_release_edge;
    verdict_e     verdict;
    int           verdict_edge;
    int           mark_first;
    int           mark_last;
    int           ok_last;
    int           retry_first;
    int           owe_edge;
    bit           fill_allowed;
    int           last_read;
    int           since;
  } entry_t;

  // Read records, shared with the crossbar's records
  localparam int RECORDS    = 24;
  localparam int LS_RECORDS = 8;

  // A record names a page and counts its waiting reads, from low to high when
  // the count is in doubt. It was made or last renewed at edge made.
  typedef struct {
    logic [4:0] warp;
    logic [3:0] vpage;
    int         low;
    int         high;
    int         made;
    bit         sure;
  } record_t;

  // Read outcome, acting on the records at edge R+3
  typedef struct {
    int         edge_at;
    bit         refused;
    bit         again;
    logic [4:0] warp;
    logic [3:0] vpage;
  } outcome_t;

  // Entry written UNMAPPED by the release at an edge from first to last
  typedef struct {
    logic [4:0] warp;
    logic [3:0] vpage;
    int         first;
    int         last;
  } unmap_t;

  // Crossbar records sampled at edge_at and the edges after it
  typedef struct {
    int edge_at;
    int count;
  } shared_t;

  // Release naming a page in the cycles from first to last-1, the end unknown when unsure
  typedef struct {
    int first;
    int last;
    bit unsure;
  } naming_t;

  // Records of an entry after an edge: 2 surely, 1 maybe, 0 none
  typedef struct {
    int edge_at;
    int level;
  } record_seen_t;

  // Event register held from the load edge until the transfer edge
  typedef struct {
    int load;
    int done;
    int op;
  } event_use_t;

  // One result half in arrival order
  typedef struct {
    logic [4:0]  warp;
    logic [6:0]  register;
    bit          half;
    int          accepted;
    bit          looked;
    int          lookup_early;
    int          lookup_late;
    bit          lookup_soft;
    int          soft_key;
    bit          second;
    int          flush;
  } buffered_t;

  typedef struct {
    bit    status_ok;
    bit    status_retry;
    bit    status_error;
    bit    again;
    logic  [4:0] warp;
    logic  [6:0] register;
    int    stamp;
  } read_t;

  // Merge of a masked half
  function automatic half_t merge_half(half_t old_value, half_t new_value, mask_t mask);
    half_t result;
    result = old_value;
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane])
        result[32*lane +: 32] = new_value[32*lane +: 32];
    return result;
  endfunction

  class dsa_part_model;

    int warp_slots;
    int settle_cycles;
    int write_bound;

    entry_t    entry   [32][16];
    change_t   changes [32][16][$];
    version_t  history [32][128][2][$];
    buffered_t halves[$];
    half_t     spill_options [32][16][16][$];

    read_t reads [32];
    bit    read_busy [32];

    half_t tile_data  [32][16];
    bit    tile_known [32][16];
    bit    tile_clearing [32];
    bit    tile_dirty [32][16];

    // Read-started fill outstanding (one per partition)
    bit         read_fill_open;
    logic [4:0] read_fill_warp;
    logic [3:0] read_fill_vpage;
    int         read_fill_load;

    // Read records, known up to three edges before the latest answers
    record_t      records [$];
    outcome_t     outcomes [$];
    bit           records_started;
    int           record_edge;
    naming_t      namings [32][16][$];
    unmap_t       unmaps [$];
    shared_t      shared [$];
    record_seen_t record_seen [32][16][$];
    int           spill_keys [$];
    int           owe_keys [$];

    // Event register use, and the half at which lookups wait for an open spill
    event_use_t event_uses [$];
    int         hold_index;

    int error_count [32][4];
    int command_edge;
    int command_op;
    logic [4:0] command_warp;
    logic [3:0] command_vpage;
    int release_warp;

    function new(int slots = 16);
      warp_slots    = slots;
      settle_cycles = 2000;
      write_bound   = 150;
      reset();
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================
    function void reset();
      for (int w = 0; w < 32; w++) begin
        for (int v = 0; v < 16; v++) begin
          entry[w][v] = '{state: M_UNMAPPED, page: '0, verdict: V_OPEN, spill_release_edge: NEVER,
                          mark_first: NEVER, mark_last: NEVER, ok_last: -NEVER, retry_first: NEVER,
                          owe_edge: NEVER, last_read: -NEVER, release_done: NEVER, default: 0};
          changes[w][v].delete();
          namings[w][v].delete();
          record_seen[w][v].delete();
        end
        for (int r = 0; r < 128; r++)
          for (int h = 0; h < 2; h++)
            history[w][r][h].delete();
        for (int k = 0; k < 4; k++)
          error_count[w][k] = 0;
      end
      halves.delete();
      for (int t = 0; t < 32; t++)
        read_busy[t] = 0;
      for (int p = 0; p < 32; p++) begin
        tile_clearing[p] = 0;
        for (int b = 0; b < 16; b++)
          tile_dirty[p][b] = 0;
      end
      read_fill_open = 0;
      command_op   = -1;
      release_warp = -1;
      records.delete();
      outcomes.delete();
      unmaps.delete();
      shared.delete();
      spill_keys.delete();
      owe_keys.delete();
      event_uses.delete();
      records_started = 0;
      hold_index      = -1;
    endfunction

    function bit in_range(logic [4:0] warp);
      return int'(warp) < warp_slots;
    endfunction

    // ========================================================================
    // State changes and the states a read can see
    // ========================================================================
    function void change(logic [4:0] warp, logic [3:0] vpage, int first, int last, entry_state_e state);
      changes[warp][vpage].push_back('{first: first, last: last, state: state});
      while (changes[warp][vpage].size() > 6)
        void'(changes[warp][vpage].pop_front());
      entry[warp][vpage].state = state;
      entry[warp][vpage].since = last;
    endfunction

    // Bit s set when state s is possible for a read accepted at stamp
    function int states_seen(logic [4:0] warp, logic [3:0] vpage, int stamp);
      int seen;
      seen = 1 << M_UNMAPPED;
      foreach (changes[warp][vpage][i]) begin
        if (stamp >= changes[warp][vpage][i].last)
          seen = 1 << changes[warp][vpage][i].state;
        else if (stamp >= changes[warp][vpage][i].first)
          seen = seen | (1 << changes[warp][vpage][i].state);
      end
      return seen;
    endfunction

    // ========================================================================
    // Register contents
    // ========================================================================
    function half_t current(logic [4:0] warp, logic [6:0] register, bit half);
      if (history[warp][register][half].size() == 0)
        return '0;
      return history[warp][register][half][$].value;
    endfunction

    function void add_version(logic [4:0] warp, logic [6:0] register, bit half, int stamp, half_t value);
      history[warp][register][half].push_back('{stamp: stamp, value: value});
      while (history[warp][register][half].size() > 2 && history[warp][register][half][1].stamp < stamp - 3000)
        void'(history[warp][register][half].pop_front());
    endfunction

    // Value after every version stamped at or before cut
    function half_t value_at(logic [4:0] warp, logic [6:0] register, bit half, int cut);
      half_t value;
      value = '0;
      foreach (history[warp][register][half][i])
        if (history[warp][register][half][i].stamp <= cut)
          value = history[warp][register][half][i].value;
      return value;
    endfunction

    function void zero_page(logic [4:0] warp, logic [3:0] vpage, int stamp);
      for (int r = 0; r < 8; r++)
        for (int h = 0; h < 2; h++)
          if (current(warp, {vpage, r[2:0]}, h[0]) !== '0)
            add_version(warp, {vpage, r[2:0]}, h[0], stamp, '0);
    endfunction

    // ========================================================================
    // Half-buffer
    // ========================================================================
    function bit halves_waiting(logic [4:0] warp, logic [3:0] vpage, bit sure = 0);
      foreach (halves[i])
        if (halves[i].warp == warp && halves[i].register[6:3] == vpage && !halves[i].looked &&
            !(sure && halves[i].lookup_soft))
          return 1;
      return 0;
    endfunction

    // Flush cause for every buffered half of a page
    function void flush_page(logic [4:0] warp, logic [3:0] vpage, int edge_at);
      foreach (halves[i])
        if (halves[i].warp == warp && halves[i].register[6:3] == vpage && halves[i].flush > edge_at)
          halves[i].flush = edge_at;
    endfunction

    // A half that may have been looked up before a spill mark, now known to be looked up by edge_at
    function void settle_soft(int index, int edge_at);
      if (halves[index].looked || !halves[index].lookup_soft)
        return;
      halves[index].looked      = 1;
      halves[index].lookup_late = edge_at;
    endfunction

    // A release handles a page only once no half of it is buffered
    function void settle_page_halves(logic [4:0] warp, logic [3:0] vpage, int edge_at);
      foreach (halves[i])
        if (halves[i].warp == warp && halves[i].register[6:3] == vpage)
          settle_soft(i, edge_at);
    endfunction

    // Lookups in arrival order, as far as the entry states are known
    function void advance(int now);
      int early;
      int late;
      bit vague;
      int vague_key;
      hold_index = -1;
      early      = -NEVER;
      late       = -NEVER;
      vague      = 0;
      vague_key  = -1;
      records_advance(now - 3);
      foreach (halves[i]) begin
        buffered_t h;
        entry_t e;
        int key;
        int lo;
        int hi;
        h = halves[i];
        if (h.looked) begin
          early = h.lookup_early;
          late  = h.lookup_late;
          continue;
        end
        key = 16 * h.warp + h.register[6:3];
        e   = entry[h.warp][h.register[6:3]];
        lo  = h.accepted + 1 > early + 1 ? h.accepted + 1 : early + 1;
        hi  = h.accepted + 1 > late + 1 ? h.accepted + 1 : late + 1;

        // Acknowledged spill: a half accepted by the first decision cycle was
        // looked up before the mark, one accepted up to the last may have been.
        // A page named by the release is marked with halves still waiting, so
        // there only a lookup before the last decision cycle may come first.
        if (e.verdict == V_ACK && e.mark_first != NEVER && h.accepted <= e.mark_last &&
            (e.spill_release_edge > e.mark_last || lo <= e.mark_last)) begin
          if (h.accepted <= e.mark_first && e.spill_release_edge > e.mark_last) begin
            halves[i].looked       = 1;
            halves[i].lookup_soft  = 0;
            halves[i].lookup_early = lo;
            halves[i].lookup_late  = hi < e.mark_last - 1 ? hi : (lo > e.mark_last - 1 ? lo : e.mark_last - 1);
            early = lo;
            late  = halves[i].lookup_late;
            continue;
          end
          if (!halves[i].lookup_soft) begin
            halves[i].lookup_soft = 1;
            halves[i].soft_key    = key;
          end
          h = halves[i];
        end

        // A half that may have been looked up before a spill mark leaves every later lookup open
        if (vague || (e.state != M_RESIDENT && h.lookup_soft)) begin
          if (!vague)
            vague_key = h.soft_key;
          vague = 1;
          if (!halves[i].lookup_soft)
            halves[i].soft_key = vague_key;
          halves[i].lookup_soft = 1;
          if (halves[i].lookup_early > lo)
            halves[i].lookup_early = lo;
          early = lo;
          continue;
        end
        if (e.state != M_RESIDENT)
          break;
        if (e.since + 1 > hi)
          hi = e.since + 1;
        if (h.lookup_soft && h.lookup_early < lo)
          lo = h.lookup_early;
        else if (changes_first(h.warp, h.register[6:3]) + 1 > lo)
          lo = changes_first(h.warp, h.register[6:3]) + 1;

        // Open spill: a lookup before the last possible decision cycle may
        // come before the mark, and then later lookups go on
        if (e.spill_open && e.verdict == V_OPEN && hi > e.spill_edge + 2) begin
          halves[i].lookup_early = lo;
          if (lo < window_end(e.spill_edge, now - 3)) begin
            if (!halves[i].lookup_soft)
              halves[i].soft_key = key;
            halves[i].lookup_soft = 1;
            vague     = 1;
            vague_key = halves[i].soft_key;
            early     = lo;
            continue;
          end
          hold_index = i;
          break;
        end
        if (hi > now)
          break;
        halves[i].looked       = 1;
        halves[i].lookup_early = lo;
        halves[i].lookup_late  = hi;
        early = lo;
        late  = hi;
      end
      while (halves.size() > 0 && halves[0].looked && halves[0].lookup_late < now - 4000)
        void'(halves.pop_front());
    endfunction

    // A verdict ends the doubt that its open spill left on later lookups
    function void unsettle(logic [4:0] warp, logic [3:0] vpage);
      foreach (halves[i])
        if (!halves[i].looked && halves[i].lookup_soft && halves[i].soft_key == 16 * warp + vpage) begin
          halves[i].lookup_soft  = 0;
          halves[i].soft_key     = -1;
          halves[i].lookup_early = NEVER;
        end
    endfunction

    // Halves of an entry waiting in decision cycle t (accepted by t, not looked
    // up as resident by then): 2 surely, 1 maybe, 0 none
    function int waiting_level(logic [4:0] warp, logic [3:0] vpage, int t);
      int level;
      level = 0;
      foreach (halves[i]) begin
        int lower;
        if (halves[i].warp != warp || halves[i].register[6:3] != vpage || halves[i].accepted > t)
          continue;
        lower = halves[i].accepted + 1;
        if (halves[i].lookup_early != NEVER && halves[i].lookup_early > lower)
          lower = halves[i].lookup_early;
        if (lower >= t)
          return 2;
        if (halves[i].looked) begin
          if (halves[i].lookup_late >= t)
            level = 1;
        end else if (halves[i].lookup_soft || (hold_index >= 0 && i >= hold_index)) begin
          level = 1;
        end else begin
          return 2;
        end
      end
      return level;
    endfunction

    function int changes_first(logic [4:0] warp, logic [3:0] vpage);
      if (changes[warp][vpage].size() == 0)
        return -NEVER;
      return changes[warp][vpage][$].first;
    endfunction

    // ========================================================================
    // Read records
    // ========================================================================
    function void records_advance(int upto);
      if (!records_started) begin
        records_started = 1;
        record_edge     = upto;
        return;
      end
      for (int e = record_edge + 1; e <= upto; e++)
        record_step(e);
      if (upto > record_edge)
        record_edge = upto;
    endfunction

    // Records as the partition holds them after edge e. The budget, the
    // release and the read answered at e all act on the records held before
    // e, so a record that two of them name goes once. A page has one record
    // that is sure, or any number of unsure ones that stand for where and
    // with what count its one record may be.
    function void record_step(int e);
      int kept [$];
      bit gone [$];
      int mine [$];
      record_t left [$];
      outcome_t outcome;
      bit have;
      bit refused;
      bit lowered;
      bit held;
      int named;
      int low;
      int high;
      int bump;
      int limit;
      int sure;
      int oldest_sure;

      named = 0;

      foreach (records[i])
        gone.push_back(0);

      // Budget left by the crossbar's records sampled at the edge before
      limit       = RECORDS - shared_at(e - 1);
      sure        = 0;
      oldest_sure = -1;
      foreach (records[i])
        if (records[i].sure) begin
          sure++;
          oldest_sure = i;
        end
      if (records.size() > limit) begin
        if (records[$].sure && sure > limit) begin
          gone[$] = 1;
        end else begin
          // Either the unsure oldest goes or it was gone already
          if (!records[$].sure && sure > limit)
            gone[$] = 1;
          if (oldest_sure >= 0 && !gone[oldest_sure])
            records[oldest_sure].sure = 0;
        end
      end

      // Entries that the release unmaps end their records
      foreach (unmaps[u])
        if (e >= unmaps[u].first && e <= unmaps[u].last)
          foreach (records[i])
            if (records[i].warp == unmaps[u].warp && records[i].vpage == unmaps[u].vpage && records[i].made < e) begin
              if (e == unmaps[u].last && records[i].made < unmaps[u].first)
                gone[i] = 1;
              else
                records[i].sure = 0;
            end
      unmaps = unmaps.find(x) with (x.last > e);

      // Read answered at this edge
      while (outcomes.size() > 0 && outcomes[0].edge_at < e)
        void'(outcomes.pop_front());
      have = outcomes.size() > 0 && outcomes[0].edge_at == e;
      if (have) begin
        outcome = outcomes.pop_front();
        foreach (records[i])
          if (records[i].warp == outcome.warp && records[i].vpage == outcome.vpage)
            mine.push_back(i);
      end

      // A refusal changes no record while the release names its page in the
      // cycles that end at R+2 and R+3
      if (have && outcome.refused) begin
        named = naming_level(outcome.warp, outcome.vpage, e - 2);
        if (naming_level(outcome.warp, outcome.vpage, e - 1) > named)
          named = naming_level(outcome.warp, outcome.vpage, e - 1);
      end
      refused = have && outcome.refused && named < 2;
      lowered = have && !outcome.refused && outcome.again;

      // A read sent again and answered OK takes 1 off, ending the record at
      // 0
      if (lowered)
        foreach (mine[k]) begin
          records[mine[k]].low--;
          records[mine[k]].high--;
          if (records[mine[k]].high == 0) begin
            gone[mine[k]] = 1;
          end else if (records[mine[k]].low == 0) begin
            records[mine[k]].low  = 1;
            records[mine[k]].sure = 0;
          end
        end

      // A refused new read adds 1, a refused read sent again leaves the
      // count, and a page without a record starts at 1. The budget's drop
      // at this edge spares a record that the refusal renews.
      held = 0;
      low  = 1;
      high = 1;
      bump = have && !outcome.again;
      if (refused && mine.size() > 0) begin
        low  = 1 << 30;
        high = 0;
        foreach (mine[k]) begin
          held = held || records[mine[k]].sure;
          if (records[mine[k]].low + bump < low)
            low = records[mine[k]].low + bump;
          if (records[mine[k]].high + bump > high)
            high = records[mine[k]].high + bump;
        end
        if (!held)
          low = 1;
      end

      // A refusal that may not have acted leaves the records of its page in
      // place as well as renewed
      if (refused)
        foreach (mine[k])
          if (named == 0)
            gone[mine[k]] = 1;
          else
            records[mine[k]].sure = 0;
      foreach (records[i])
        if (!gone[i])
          left.push_back(records[i]);
      records = left;
      if (refused) begin
        if (!held)
          record_room(named != 0);
        records.push_front('{warp: outcome.warp, vpage: outcome.vpage, low: low, high: high, made: e,
                             sure: named == 0});
      end

      // Entries that an open spill or an owed check looks at
      foreach (spill_keys[k]) begin
        logic [4:0] warp;
        logic [3:0] vpage;
        warp  = 5'(spill_keys[k] / 16);
        vpage = 4'(spill_keys[k] % 16);
        if (e >= entry[warp][vpage].spill_edge + 2)
          record_seen[warp][vpage].push_back('{edge_at: e, level: record_level_now(warp, vpage)});
      end
      foreach (owe_keys[k]) begin
        logic [4:0] warp;
        logic [3:0] vpage;
        warp  = 5'(owe_keys[k] / 16);
        vpage = 4'(owe_keys[k] % 16);
        if (entry[warp][vpage].owe_edge == e) begin
          if (record_level_now(warp, vpage) != 0 && entry[warp][vpage].state == M_SPILLED)
            entry[warp][vpage].fill_allowed = 1;
          entry[warp][vpage].owe_edge = NEVER;
        end else if (entry[warp][vpage].owe_edge != NEVER) begin
          kept.push_back(owe_keys[k]);
        end
      end
      owe_keys = kept;
    endfunction

    // Crossbar records sampled at an edge, 0 to 8
    function string ls_sampled(int count, int edge_at);
      if (shared.size() == 0 || shared[$].count != count)
        shared.push_back('{edge_at: edge_at, count: count});
      while (shared.size() > 1 && shared[1].edge_at < record_edge - 4)
        void'(shared.pop_front());
      if (count > LS_RECORDS)
        return $sformatf("bench: pg_ls_records %0d above %0d", count, LS_RECORDS);
      return "";
    endfunction

    function int shared_at(int edge_at);
      int count;
      count = 0;
      foreach (shared[i])
        if (shared[i].edge_at <= edge_at)
          count = shared[i].count;
      return count;
    endfunction

    // A new record while all are in use drops the one refused longest ago.
    // When the refusal may not have acted, that record may stand.
    function void record_room(bit maybe);
      int sure;
      sure = 0;
      foreach (records[i])
        sure += records[i].sure;
      if (sure >= RECORDS)
        records = records.find(x) with (x.sure);
      if (sure >= RECORDS && !maybe) begin
        void'(records.pop_back());
      end else if (records.size() >= RECORDS) begin
        for (int i = records.size() - 1; i >= 0; i--)
          if (records[i].sure) begin
            records[i].sure = 0;
            break;
          end
      end
    endfunction

    // Release naming a page in a cycle: 2 surely, 1 maybe, 0 not
    function int naming_level(logic [4:0] warp, logic [3:0] vpage, int cycle);
      if (!in_range(warp))
        return 0;
      foreach (namings[warp][vpage][i]) begin
        naming_t naming;
        naming = namings[warp][vpage][i];
        if (cycle < naming.first || cycle >= naming.last)
          continue;
        if (naming.unsure && cycle > naming.first + 1)
          return 1;
        return 2;
      end
      return 0;
    endfunction

    function int record_level_now(logic [4:0] warp, logic [3:0] vpage);
      int level;
      level = 0;
      foreach (records[i])
        if (records[i].warp == warp && records[i].vpage == vpage)
          level = records[i].sure ? 2 : (level > 1 ? level : 1);
      return level;
    endfunction

    // Records of an entry in decision cycle t of its open spill
    function int record_level(logic [4:0] warp, logic [3:0] vpage, int t);
      foreach (record_seen[warp][vpage][i])
        if (record_seen[warp][vpage][i].edge_at == t)
          return record_seen[warp][vpage][i].level;
      return 1;
    endfunction

    // ========================================================================
    // Event register
    // ========================================================================
    function bit event_busy(int cycle);
      foreach (event_uses[i])
        if (event_uses[i].load <= cycle && cycle < event_uses[i].done)
          return 1;
      return 0;
    endfunction

    function bit fill_loaded(int load);
      foreach (event_uses[i])
        if (event_uses[i].op == EVT_FILL && event_uses[i].load == load)
          return 1;
      return 0;
    endfunction

    // Last decision cycle of a spill command accepted at c: the first from c+2
    // in which the event register is free and no fill takes it (NEVER while
    // the events up to limit leave it open)
    function int window_end(int c, int limit);
      for (int t = c + 2; t <= limit; t++)
        if (!event_busy(t) && !fill_loaded(t + 1))
          return t;
      return NEVER;
    endfunction

    // Event transferred at edge
    function void event_taken(int edge_at);
      if (event_uses.size() > 0 && event_uses[$].done == NEVER)
        event_uses[$].done = edge_at;
      while (event_uses.size() > 0 && event_uses[0].done < edge_at - 5000)
        void'(event_uses.pop_front());
    endfunction

    string buffer_reason;

    // Buffered halves of a register at a read accepted at stamp: 2 must retry, 1 may retry, 0 none
    function int buffered_for_read(logic [4:0] warp, logic [6:0] register, int stamp);
      int verdict;
      verdict = 0;
      foreach (halves[i]) begin
        buffered_t h;
        int settled;
        h = halves[i];
        if (h.warp != warp || h.register != register || h.accepted > stamp + 1)
          continue;
        if (!h.looked) begin
          if (h.lookup_soft || (entry[warp][register[6:3]].spill_open && entry[warp][register[6:3]].verdict == V_OPEN)) begin
            verdict = 1;
            continue;
          end
          buffer_reason = $sformatf("half %0d accepted at %0d waits for lookup behind a page that is not resident",
                                    h.half, h.accepted);
          return 2;
        end
        if (h.lookup_early > stamp || h.flush > stamp) begin
          buffer_reason = $sformatf("half %0d accepted at %0d %s", h.half, h.accepted,
                                    h.flush > stamp ? "waits for its partner" : "is looked up after the read");
          return 2;
        end
        settled = h.lookup_late > h.flush ? h.lookup_late : h.flush;
        if (stamp <= settled + write_bound)
          verdict = 1;
      end
      return verdict;
    endfunction

    // A read that retried on a buffered half flushes it
    function void read_hit(logic [4:0] warp, logic [6:0] register, int stamp);
      foreach (halves[i])
        if (halves[i].warp == warp && halves[i].register == register && halves[i].accepted <= stamp + 1 &&
            halves[i].flush > stamp + 2)
          halves[i].flush = stamp + 2;
    endfunction

    // ========================================================================
    // Operand request accepted at stamp, judged at its response
    // ========================================================================
    function string request(logic [4:0] warp, logic [6:0] register, logic [4:0] tag, bit again, int stamp);
      if (read_busy[tag])
        return $sformatf("tag %0d reused while outstanding", tag);
      reads[tag]     = '{status_ok: 0, status_retry: 0, status_error: !in_range(warp), again: again, warp: warp,
                         register: register, stamp: stamp};
      read_busy[tag] = 1;
      if (in_range(warp)) begin
        entry[warp][register[6:3]].last_read = stamp;
        if (entry[warp][register[6:3]].state == M_SPILLED)
          entry[warp][register[6:3]].fill_allowed = 1;
      end
      return "";
    endfunction

    function string response(logic [4:0] tag, logic [1:0] status, half_t lo, half_t hi, int stamp);
      read_t x;
      entry_t e;
      logic [3:0] vpage;
      int seen;
      int buffered;
      bit may_ok;
      bit may_retry;
      bit spill_open;
      bit spill_watch;
      int spill_only;
      string who;
      if (!read_busy[tag])
        return $sformatf("response with tag %0d that has no request outstanding", tag);
      x = reads[tag];
      read_busy[tag] = 0;
      vpage = x.register[6:3];
      who = $sformatf("warp %0d r%0d accepted at %0d", x.warp, x.register, x.stamp);
      if (x.status_error) begin
        if (status != STATUS_ERROR)
          return $sformatf("%s: status %0d, expected ERROR (warp out of range)", who, status);
        if (lo !== '0 || hi !== '0)
          return $sformatf("%s: ERROR with non-zero data", who);
        return "";
      end
      e          = entry[x.warp][vpage];
      seen       = states_seen(x.warp, vpage, x.stamp);
      if (command_op == CMD_FILLED && command_warp == x.warp && command_vpage == vpage && x.stamp >= command_edge)
        seen = seen | (1 << M_RESIDENT);
      buffered   = buffered_for_read(x.warp, x.register, x.stamp);
      spill_open = e.spill_open && e.verdict == V_OPEN && x.stamp >= e.spill_edge + 2;

      // Reads in the decision cycles of a spill tell where the mark fell
      spill_watch = e.spill_open && x.stamp >= e.spill_edge + 2 &&
                    (e.verdict == V_OPEN || (e.verdict == V_ACK && x.stamp < e.mark_last));
      spill_only  = (1 << M_RESIDENT) | (1 << M_UNMAPPED) | (1 << M_SPILLING);
      may_ok     = (seen & ((1 << M_RESIDENT) | (1 << M_UNMAPPED))) != 0 && buffered != 2;
      may_retry  = (seen & ~((1 << M_RESIDENT) | (1 << M_UNMAPPED))) != 0 || buffered != 0 ||
                   (spill_open && (seen & (1 << M_RESIDENT)) != 0);
      case (status)
        STATUS_OK: begin
          if (!may_ok)
            return $sformatf("%s: status OK, expected RETRY (%s)", who,
                             buffered == 2 ? buffer_reason : "entry not resident");
          if (lo !== value_at(x.warp, x.register, 0, x.stamp + 1))
            return $sformatf("%s: half 0 got %h expected %h", who, lo, value_at(x.warp, x.register, 0, x.stamp + 1));
          if (hi !== value_at(x.warp, x.register, 1, x.stamp + 1))
            return $sformatf("%s: half 1 got %h expected %h", who, hi, value_at(x.warp, x.register, 1, x.stamp + 1));
          if (spill_watch && x.stamp > entry[x.warp][vpage].ok_last)
            entry[x.warp][vpage].ok_last = x.stamp;
        end
        STATUS_RETRY: begin
          if (!may_retry)
            return $sformatf("%s: status RETRY, expected OK (entry %s, no half of it buffered)", who,
                             (seen & (1 << M_RESIDENT)) != 0 ? "RESIDENT" : "UNMAPPED");
          if (lo !== '0 || hi !== '0)
            return $sformatf("%s: RETRY with non-zero data", who);
          if (buffered != 0)
            read_hit(x.warp, x.register, x.stamp);
          if (spill_watch && buffered == 0 && (seen & ~spill_only) == 0 && x.stamp < entry[x.warp][vpage].retry_first)
            entry[x.warp][vpage].retry_first = x.stamp;
        end
        default:
          return $sformatf("%s: status %0d, expected %s", who, status, may_ok ? "OK" : "RETRY");
      endcase

      // Records change at R+3, and a read answered OK changes one only when sent again
      outcomes.push_back('{edge_at: x.stamp + 3, refused: status == STATUS_RETRY, again: x.again, warp: x.warp,
                           vpage: vpage});
      return "";
    endfunction

    function int outstanding_reads();
      int count;
      count = 0;
      for (int t = 0; t < 32; t++)
        count += read_busy[t];
      return count;
    endfunction

    // ========================================================================
    // Result half accepted at stamp
    // ========================================================================
    function string result(logic [4:0] warp, logic [6:0] register, bit half, mask_t mask, half_t data, int stamp);
      bit partner;
      if (!in_range(warp)) begin
        error_count[warp][ERR_RESULT_DROPPED]++;
        return "";
      end
      add_version(warp, register, half, stamp, merge_half(current(warp, register, half), data, mask));
      partner = halves.size() > 0 && halves[$].warp == warp && halves[$].register == register &&
                halves[$].half != half && !halves[$].second && halves[$].flush == NEVER;
      foreach (halves[i])
        if (halves[i].flush > stamp)
          halves[i].flush = stamp;

      // The buffer holds 4 halves, so every half 4 or more places ahead has been looked up
      for (int i = 0; i <= halves.size() - 4; i++)
        settle_soft(i, stamp);
      halves.push_back('{warp: warp, register: register, half: half, accepted: stamp, looked: 0,
                         lookup_early: NEVER, lookup_late: NEVER, lookup_soft: 0, soft_key: -1, second: partner,
                         flush: partner ? stamp : NEVER});
      return "";
    endfunction

    // ========================================================================
    // Release accepted at stamp
    // ========================================================================
    function string release_pages(logic [4:0] warp, logic [15:0] pages, int stamp);
      if (!in_range(warp)) begin
        error_count[warp][ERR_RELEASE_DROPPED]++;
        return "";
      end
      release_warp = warp;
      for (int v = 0; v < 16; v++) begin
        if (!pages[v])
          continue;
        if (entry[warp][v].release_pending)
          return $sformatf("bench: warp %0d vpage %0d released twice", warp, v);
        if (entry[warp][v].state != M_UNMAPPED || halves_waiting(warp, 4'(v))) begin
          entry[warp][v].release_pending = 1;
          entry[warp][v].release_edge    = stamp;
          entry[warp][v].release_done    = NEVER;
        end

        // An unmapped page is passed over at a lookup that the bench does not see
        namings[warp][v].push_back('{first: stamp, last: NEVER, unsure: !entry[warp][v].release_pending});
        while (namings[warp][v].size() > 3)
          void'(namings[warp][v].pop_front());
        if (entry[warp][v].spill_open && entry[warp][v].verdict == V_OPEN &&
            entry[warp][v].spill_release_edge == NEVER)
          entry[warp][v].spill_release_edge = stamp;
        flush_page(warp, 4'(v), stamp + 1);

        // Zero one edge late, because a read accepted just before the release returns the old data
        zero_page(warp, v[3:0], stamp + 1);
      end
      return "";
    endfunction

    // Release whose ready output rose again at edge_at
    function void release_retired(logic [4:0] warp, logic [15:0] pages, int edge_at);
      if (!in_range(warp))
        return;
      for (int v = 0; v < 16; v++)
        if (pages[v] && namings[warp][v].size() > 0 && namings[warp][v][$].last == NEVER)
          namings[warp][v][$].last = edge_at;
    endfunction

    function bit release_done(logic [4:0] warp, logic [15:0] pages);
      if (!in_range(warp))
        return 1;
      for (int v = 0; v < 16; v++)
        if (pages[v] && entry[warp][v].release_pending)
          return 0;
      return 1;
    endfunction

    // ========================================================================
    // Commands accepted at stamp
    // ========================================================================
    function string grant(logic [4:0] warp, logic [3:0] vpage, logic [4:0] page, int stamp);
      if (entry[warp][vpage].state != M_CLEARING)
        return $sformatf("bench: grant to warp %0d vpage %0d in state %s", warp, vpage, entry[warp][vpage].state.name());
      entry[warp][vpage].page = page;
      return "";
    endfunction

    function string filled(logic [4:0] warp, logic [3:0] vpage, logic [4:0] page, int stamp);
      if (entry[warp][vpage].state != M_FILLING)
        return $sformatf("bench: filled to warp %0d vpage %0d in state %s", warp, vpage, entry[warp][vpage].state.name());
      entry[warp][vpage].page = page;
      return "";
    endfunction

    function string spill(logic [4:0] warp, logic [3:0] vpage, logic [4:0] page, int stamp);
      if (entry[warp][vpage].spill_open)
        return $sformatf("bench: second spill of warp %0d vpage %0d", warp, vpage);
      entry[warp][vpage].spill_open         = 1;
      entry[warp][vpage].spill_edge         = stamp;
      entry[warp][vpage].spill_page         = page;
      entry[warp][vpage].spill_mapped       = entry[warp][vpage].page;
      entry[warp][vpage].spill_release_edge = entry[warp][vpage].release_pending ? entry[warp][vpage].release_edge : NEVER;
      entry[warp][vpage].verdict            = V_OPEN;
      entry[warp][vpage].verdict_edge       = NEVER;
      entry[warp][vpage].mark_first         = NEVER;
      entry[warp][vpage].mark_last          = NEVER;
      entry[warp][vpage].ok_last            = -NEVER;
      entry[warp][vpage].retry_first        = NEVER;
      record_seen[warp][vpage].delete();
      spill_keys.push_back(16 * warp + vpage);
      return "";
    endfunction

    function string clear(logic [4:0] page);
      if (tile_clearing[page])
        return $sformatf("bench: second clear of page %0d", page);
      tile_clearing[page] = 1;
      return "";
    endfunction

    // Command accepted at stamp, pg_cmd_ready first seen high again at done
    function void command_accepted(int op, logic [4:0] warp, logic [3:0] vpage, int stamp);
      command_op    = op;
      command_warp  = warp;
      command_vpage = vpage;
      command_edge  = stamp;
      if (op == CMD_FILLED && in_range(warp)) begin
        if (read_fill_open && read_fill_warp == warp && read_fill_vpage == vpage)
          read_fill_open = 0;
      end
    endfunction

    function void command_finished(int done);
      if (command_op == CMD_GRANT && in_range(command_warp)) begin
        change(command_warp, command_vpage, done - 3, done - 1, M_RESIDENT);
      end else if (command_op == CMD_FILLED && in_range(command_warp)) begin
        change(command_warp, command_vpage, command_edge, done - 1, M_RESIDENT);
      end
      command_op = -1;
    endfunction

    // ========================================================================
    // Spill verdict
    // ========================================================================
    // Decision in cycle t of a spill command: 1 may mark, 2 may refuse, 3 either
    function int decide_at(logic [4:0] warp, logic [3:0] vpage, int t);
      entry_t e;
      int seen;
      bit may_mark;
      bit may_refuse;
      e = entry[warp][vpage];
      if (!in_range(warp) || e.spill_mapped != e.spill_page)
        return 2;
      seen       = states_seen(warp, vpage, t - 1);
      may_mark   = (seen & (1 << M_RESIDENT)) != 0;
      may_refuse = seen != (1 << M_RESIDENT);

      // A page named by the release is judged by the release alone, whose
      // stall flag lags a cycle behind
      if (e.spill_release_edge <= t) begin
        if (e.spill_release_edge >= t - 1) begin
          may_refuse = 1;
        end else begin
          int go;
          go = release_free(warp, t - 2);
          if (go == 2) begin
            may_mark   = 0;
            may_refuse = 1;
          end else if (go == 1) begin
            may_refuse = 1;
          end
        end
      end else begin
        int recorded;
        int waiting;
        recorded = record_level(warp, vpage, t);
        waiting  = waiting_level(warp, vpage, t);
        if (recorded == 2 || waiting == 2)
          may_mark = 0;
        if (recorded != 0 || waiting != 0)
          may_refuse = 1;
      end

      // The record check serves the record ends in the cycle after the
      // release writes an entry UNMAPPED, while its event holds the register
      if (unmap_cycle(t)) begin
        may_mark   = 0;
        may_refuse = 1;
      end
      return (may_mark ? 1 : 0) + (may_refuse ? 2 : 0);
    endfunction

    function bit unmap_cycle(int t);
      foreach (event_uses[i])
        if ((event_uses[i].op == EVT_FREE || event_uses[i].op == EVT_DROP) && event_uses[i].load == t)
          return 1;
      return 0;
    endfunction

    // Why a spill command is held in cycle t
    function string decide_reason(logic [4:0] warp, logic [3:0] vpage, int t);
      entry_t e;
      string reasons;
      int level;
      e = entry[warp][vpage];
      if (e.spill_release_edge <= t - 2)
        return release_free(warp, t - 2) == 2 ? "the release naming it can go ahead" : "the release naming it cannot go ahead";
      if (e.spill_release_edge <= t)
        return "release accepted at C+1 or C+2";
      reasons = "";
      if (unmap_cycle(t))
        reasons = " the release wrote an entry UNMAPPED at the edge before";
      level   = record_level(warp, vpage, t);
      if (level != 0)
        reasons = {reasons, level == 2 ? " a record names it" : " a record may name it"};
      level = waiting_level(warp, vpage, t);
      if (level != 0)
        reasons = {reasons, level == 2 ? " a half of it waits" : " a half of it may wait"};
      if (reasons == "")
        reasons = " no record, waiting half or release";
      return reasons.substr(1, reasons.len() - 1);
    endfunction

    // Decision cycles in which an acknowledged spill can have marked its
    // entry, given what was known up to limit
    function void mark_window(logic [4:0] warp, logic [3:0] vpage, int limit, output int first, output int last);
      entry_t e;
      int stop;
      e     = entry[warp][vpage];
      first = NEVER;
      last  = NEVER;
      stop  = window_end(e.spill_edge, limit);
      if (stop > e.verdict_edge - 2)
        stop = e.verdict_edge - 2;
      for (int t = e.spill_edge + 2; t <= stop; t++) begin
        int decision;
        decision = decide_at(warp, vpage, t);
        if (!fill_loaded(t + 1) && (decision & 1) != 0 && e.ok_last <= t - 1 && e.retry_first >= t) begin
          if (first == NEVER)
            first = t;
          last = t;
        end
        if ((decision & 2) == 0)
          break;
      end
    endfunction

    // Acknowledgement judged at its event
    function string spill_acked(logic [4:0] warp, logic [3:0] vpage, int limit);
      entry_t e;
      int first;
      int last;
      e = entry[warp][vpage];
      mark_window(warp, vpage, limit, first, last);
      if (first == NEVER)
        return $sformatf("EVT_SPILL_ACK warp %0d vpage %0d for CMD_SPILL at %0d, expected EVT_SPILL_REFUSE (%s%s)", warp,
                         vpage, e.spill_edge, decide_reason(warp, vpage, e.spill_edge + 2),
                         e.ok_last >= e.spill_edge + 2 ? ", a later read was answered OK" : "");
      entry[warp][vpage].mark_first = first;
      entry[warp][vpage].mark_last  = last;
      return "";
    endfunction

    // Refusal judged once the reads of its decision cycles are answered
    function string spill_refused(logic [4:0] warp, logic [3:0] vpage, int limit);
      entry_t e;
      int load;
      int stop;
      e    = entry[warp][vpage];
      load = e.verdict_edge;
      stop = window_end(e.spill_edge, limit);
      for (int t = e.spill_edge + 2; t < load; t++)
        if ((decide_at(warp, vpage, t) & 2) == 0)
          return $sformatf("EVT_SPILL_REFUSE warp %0d vpage %0d page %0d for CMD_SPILL at %0d: entry resident at decision cycle %0d, %s%s",
                           warp, vpage, e.spill_page, e.spill_edge, t, decide_reason(warp, vpage, t),
                           e.retry_first != NEVER ? ", and a later read got RETRY" : "");
      if (e.retry_first != NEVER)
        return $sformatf("EVT_SPILL_REFUSE warp %0d vpage %0d for CMD_SPILL at %0d, and a read accepted at %0d got RETRY",
                         warp, vpage, e.spill_edge, e.retry_first);
      if (stop != load - 1)
        return $sformatf("EVT_SPILL_REFUSE warp %0d vpage %0d for CMD_SPILL at %0d loaded at %0d, the event register was free in cycle %0d",
                         warp, vpage, e.spill_edge, load, stop);
      return "";
    endfunction

    // The release pending at C+2 can go ahead: 2 surely, 1 maybe, 0 never, over the edges C+1 and C+2
    function int release_free(logic [4:0] warp, int c);
      bit sure;
      bit maybe;
      sure  = 1;
      maybe = 0;
      for (int t = c + 1; t <= c + 2; t++) begin
        bit sure_at;
        bit maybe_at;
        sure_at  = 1;
        maybe_at = 1;
        for (int v = 0; v < 16; v++) begin
          int seen;
          int holding;
          if (!release_names(warp, 4'(v), c))
            continue;
          holding = (1 << M_CLEARING) | (1 << M_SPILLING) | (1 << M_FILLING);
          seen    = states_seen(warp, 4'(v), t);
          if ((seen & holding) != 0)
            sure_at = 0;
          if ((seen & ~holding) == 0)
            maybe_at = 0;
          if (entry[warp][v].spill_open && entry[warp][v].verdict == V_OPEN && entry[warp][v].spill_edge + 2 <= t + 1)
            sure_at = 0;
        end
        foreach (halves[i]) begin
          buffered_t h;
          h = halves[i];
          if (h.warp != warp || !release_names(warp, h.register[6:3], c) || h.accepted > t + 1)
            continue;
          if (!h.looked || h.lookup_soft || h.lookup_late >= t - 1)
            sure_at = 0;
          if (h.accepted <= t - 1 && !h.lookup_soft && (!h.looked || h.lookup_early > t + 1))
            maybe_at = 0;
        end
        sure  = sure & sure_at;
        maybe = maybe | maybe_at;
      end
      return sure ? 2 : (maybe ? 1 : 0);
    endfunction

    function bit release_names(logic [4:0] warp, logic [3:0] vpage, int c);
      return entry[warp][vpage].release_edge <= c + 2 && entry[warp][vpage].release_done > c + 2 &&
             (entry[warp][vpage].release_pending || entry[warp][vpage].release_done != NEVER);
    endfunction

    // Spill verdicts judged once the reads of their decision cycles are answered
    function string settle_spills(int now);
      int kept [$];
      string message;
      message = "";
      foreach (spill_keys[k]) begin
        logic [4:0] warp;
        logic [3:0] vpage;
        entry_t e;
        int ready;
        warp  = 5'(spill_keys[k] / 16);
        vpage = 4'(spill_keys[k] % 16);
        e     = entry[warp][vpage];
        ready = e.spill_edge + 7;
        if (e.verdict == V_REFUSE && e.verdict_edge + 5 > ready)
          ready = e.verdict_edge + 5;
        if (e.verdict == V_ACK && e.mark_last + 6 > ready)
          ready = e.mark_last + 6;
        if (!e.spill_open || e.verdict == V_OPEN || now < ready) begin
          if (e.spill_open)
            kept.push_back(spill_keys[k]);
          continue;
        end
        entry[warp][vpage].spill_open = 0;
        record_seen[warp][vpage].delete();
        if (message != "")
          continue;
        if (e.verdict == V_REFUSE)
          message = spill_refused(warp, vpage, now - 2);
        else
          message = spill_acked(warp, vpage, now - 2);
      end
      spill_keys = kept;
      return message;
    endfunction

    // Values a spilled register half may hold. Every half of the entry
    // accepted by the decision cycle is in the page, and none after it, unless
    // the release named the page, when the halves looked up by then form a
    // prefix. The release writes every other buffered half of the page out
    // before it drops the copy, so those may be in the copy as well.
    function void spill_candidates(logic [4:0] warp, logic [3:0] vpage, int first, int last);
      int sure;
      int maybe;
      bit named;
      sure  = -NEVER;
      maybe = -NEVER;
      named = entry[warp][vpage].spill_release_edge <= last;
      foreach (halves[i]) begin
        if (halves[i].warp != warp || halves[i].register[6:3] != vpage)
          continue;
        if (named) begin
          if (halves[i].looked && halves[i].lookup_late <= first)
            sure = halves[i].accepted;
          maybe = halves[i].accepted;
        end else begin
          if (halves[i].accepted <= first)
            sure = halves[i].accepted;
          if (halves[i].accepted <= last)
            maybe = halves[i].accepted;
        end
      end
      for (int b = 0; b < 16; b++) begin
        logic [6:0] register;
        int cut;
        register = {vpage, 3'(b / 2)};
        spill_options[warp][vpage][b].delete();
        cut = sure;
        if (cut == -NEVER)
          cut = halves_first(warp, vpage) - 1;
        spill_options[warp][vpage][b].push_back(value_at(warp, register, b[0], cut));
        foreach (history[warp][register][b[0]][i])
          if (history[warp][register][b[0]][i].stamp > cut && history[warp][register][b[0]][i].stamp <= maybe)
            spill_options[warp][vpage][b].push_back(history[warp][register][b[0]][i].value);

        // The release zeroes the registers as the quadrant sees them, not the
        // page, so the copy may still hold what the release found
        if (named && cut > entry[warp][vpage].spill_release_edge)
          spill_options[warp][vpage][b].push_back(value_at(warp, register, b[0], entry[warp][vpage].spill_release_edge));
      end
    endfunction

    // Stamp before which every half of a page has been looked up
    function int halves_first(logic [4:0] warp, logic [3:0] vpage);
      foreach (halves[i])
        if (halves[i].warp == warp && halves[i].register[6:3] == vpage && !halves[i].looked)
          return halves[i].accepted;
      return NEVER - 1;
    endfunction

    function bit spill_beat_ok(logic [4:0] warp, logic [3:0] vpage, int beat, half_t value);
      foreach (spill_options[warp][vpage][beat][i])
        if (spill_options[warp][vpage][beat][i] === value)
          return 1;
      return 0;
    endfunction

    function half_t spill_beat(logic [4:0] warp, logic [3:0] vpage, int beat);
      return spill_options[warp][vpage][beat][$];
    endfunction

    // ========================================================================
    // Event first driven at shown (loaded into the event register at shown-1)
    // ========================================================================
    function string event_shown(logic [2:0] op, logic [4:0] warp, logic [3:0] vpage, logic [4:0] page, int shown);
      entry_t e;
      int load;
      load = shown - 1;
      event_uses.push_back('{load: load, done: NEVER, op: op});
      if (op != EVT_CLEARED && op != EVT_ERROR && !in_range(warp))
        return $sformatf("event %0d for warp %0d, which is out of range", op, warp);
      e = entry[warp][vpage];
      case (op)
        EVT_ERROR: begin
          if (in_range(warp))
            return $sformatf("EVT_ERROR for warp %0d, which is in range", warp);
          if (vpage != ERR_RESULT_DROPPED && vpage != ERR_RELEASE_DROPPED)
            return $sformatf("EVT_ERROR warp %0d with code %0d", warp, vpage);
          if (error_count[warp][vpage] == 0)
            return $sformatf("EVT_ERROR warp %0d code %0d not expected", warp, vpage);
          if (page != 0)
            return $sformatf("EVT_ERROR warp %0d with page %0d, expected zero", warp, page);
          error_count[warp][vpage]--;
        end
        EVT_FAULT: begin
          if (e.state != M_UNMAPPED)
            return $sformatf("EVT_FAULT warp %0d vpage %0d in state %s", warp, vpage, e.state.name());
          if (!fault_is_next(warp, vpage))
            return $sformatf("EVT_FAULT warp %0d vpage %0d, but an earlier half is held back or none is buffered",
                             warp, vpage);
          if (page != 0)
            return $sformatf("EVT_FAULT warp %0d vpage %0d with page %0d, expected zero", warp, vpage, page);
          change(warp, vpage, load - 1, load, M_CLEARING);
        end
        EVT_FILL: begin
          if (e.state != M_SPILLED)
            return $sformatf("EVT_FILL warp %0d vpage %0d in state %s (one EVT_FILL per fill)", warp, vpage,
                             e.state.name());
          if (!e.fill_allowed && !halves_waiting(warp, vpage))
            return $sformatf("EVT_FILL warp %0d vpage %0d without an access to the spilled entry", warp, vpage);
          if (page != 0)
            return $sformatf("EVT_FILL warp %0d vpage %0d with page %0d, expected zero", warp, vpage, page);
          if (!halves_waiting(warp, vpage)) begin
            if (read_fill_open)
              return $sformatf("EVT_FILL warp %0d vpage %0d started by a read while the read fill of warp %0d vpage %0d is outstanding",
                               warp, vpage, read_fill_warp, read_fill_vpage);
            read_fill_open  = 1;
            read_fill_warp  = warp;
            read_fill_vpage = vpage;
            read_fill_load  = load;
          end
          entry[warp][vpage].fill_allowed = 0;
          change(warp, vpage, load - 1, load, M_FILLING);
        end
        EVT_SPILL_ACK, EVT_SPILL_REFUSE: begin
          if (!e.spill_open || e.verdict != V_OPEN)
            return $sformatf("event %0d warp %0d vpage %0d without a spill command", op, warp, vpage);
          if (page != e.spill_page)
            return $sformatf("event %0d warp %0d vpage %0d page %0d, the command named page %0d", op, warp, vpage,
                             page, e.spill_page);
          entry[warp][vpage].verdict      = op == EVT_SPILL_ACK ? V_ACK : V_REFUSE;
          entry[warp][vpage].verdict_edge = load;
          unsettle(warp, vpage);
          if (op == EVT_SPILL_ACK) begin
            string message;
            int first;
            int last;
            if (e.state != M_RESIDENT)
              return $sformatf("EVT_SPILL_ACK warp %0d vpage %0d in state %s", warp, vpage, e.state.name());
            if (load < e.spill_edge + 3)
              return $sformatf("EVT_SPILL_ACK warp %0d vpage %0d loaded at %0d, before the mark at C+3 = %0d", warp,
                               vpage, load, e.spill_edge + 3);

            // The mark follows the decision cycle, which a busy event register moves
            message = spill_acked(warp, vpage, shown - 2);
            if (message != "")
              return message;
            first = entry[warp][vpage].mark_first;
            last  = entry[warp][vpage].mark_last;
            spill_candidates(warp, vpage, first, last);
            change(warp, vpage, first, last, M_SPILLING);
            change(warp, vpage, load - 1, load, M_SPILLED);
            flush_page(warp, vpage, first + 1);
            // A read accepted from load - 3 on is refused on its way to the
            // records or sees SPILLED, and either owes the entry a fill
            entry[warp][vpage].fill_allowed = e.last_read >= load - 3;

            // A record standing when the entry turns SPILLED owes it a fill
            entry[warp][vpage].owe_edge = load - 1;
            owe_keys.push_back(16 * warp + vpage);
          end
        end
        EVT_FREE: begin
          if (!e.release_pending)
            return $sformatf("EVT_FREE warp %0d vpage %0d page %0d without a release", warp, vpage, page);
          if (e.state != M_RESIDENT)
            return $sformatf("EVT_FREE warp %0d vpage %0d in state %s", warp, vpage, e.state.name());
          if (page != e.page)
            return $sformatf("EVT_FREE warp %0d vpage %0d page %0d, mapped page %0d", warp, vpage, page, e.page);
          if (halves_waiting(warp, vpage, 1))
            return $sformatf("EVT_FREE warp %0d vpage %0d while a half of it waits for lookup", warp, vpage);
          check_release_order(warp, vpage);
          settle_page_halves(warp, vpage, load);
          entry[warp][vpage].release_pending = 0;
          entry[warp][vpage].release_done    = load;
          end_naming(warp, vpage, load);
          unmapped(warp, vpage, load);
          change(warp, vpage, load - 1, load, M_UNMAPPED);
        end
        EVT_DROP: begin
          if (!e.release_pending)
            return $sformatf("EVT_DROP warp %0d vpage %0d without a release", warp, vpage);
          if (e.state != M_SPILLED)
            return $sformatf("EVT_DROP warp %0d vpage %0d in state %s", warp, vpage, e.state.name());
          if (halves_waiting(warp, vpage, 1))
            return $sformatf("EVT_DROP warp %0d vpage %0d while a half of it is buffered", warp, vpage);
          if (page != 0)
            return $sformatf("EVT_DROP warp %0d vpage %0d with page %0d, expected zero", warp, vpage, page);
          settle_page_halves(warp, vpage, load);
          entry[warp][vpage].release_pending = 0;
          entry[warp][vpage].release_done    = load;
          entry[warp][vpage].fill_allowed    = 0;
          end_naming(warp, vpage, load);
          unmapped(warp, vpage, load);
          change(warp, vpage, load - 1, load, M_UNMAPPED);
        end
        EVT_CLEARED: begin
          if (!tile_clearing[page])
            return $sformatf("EVT_CLEARED page %0d without a clear", page);
          if (warp != 0 || vpage != 0)
            return $sformatf("EVT_CLEARED page %0d with warp %0d vpage %0d, expected zero", page, warp, vpage);
          tile_clearing[page] = 0;
          for (int b = 0; b < 16; b++) begin
            tile_data[page][b]  = '0;
            tile_known[page][b] = !tile_dirty[page][b];
            tile_dirty[page][b] = 0;
          end
        end
        default: return $sformatf("event code %0d", op);
      endcase
      return order_error;
    endfunction

    string order_error;

    // A handled page leaves the release at the edge of its event
    function void end_naming(logic [4:0] warp, logic [3:0] vpage, int load);
      if (namings[warp][vpage].size() > 0 && namings[warp][vpage][$].last == NEVER)
        namings[warp][vpage][$].last = load;
    endfunction

    // The release writes the entry UNMAPPED with its event, and the records
    // of the page end at the load edge or one edge either side of it
    function void unmapped(logic [4:0] warp, logic [3:0] vpage, int load);
      unmaps.push_back('{warp: warp, vpage: vpage, first: load - 1, last: load + 1});
    endfunction

    // Named pages are handled lowest first
    function void check_release_order(logic [4:0] warp, logic [3:0] vpage);
      order_error = "";
      for (int v = 0; v < int'(vpage); v++)
        if (entry[warp][v].release_pending)
          order_error = $sformatf("release of warp %0d handled vpage %0d before vpage %0d", warp, vpage, v);
    endfunction

    // The faulting half is the first half not yet looked up, or follows only halves that may have been
    function bit fault_is_next(logic [4:0] warp, logic [3:0] vpage);
      foreach (halves[i]) begin
        if (halves[i].looked)
          continue;
        if (halves[i].warp == warp && halves[i].register[6:3] == vpage)
          return 1;
        if (!halves[i].lookup_soft && entry[halves[i].warp][halves[i].register[6:3]].state != M_RESIDENT)
          return 0;
      end
      return 0;
    endfunction

    // Entries that wait on the partition for too long
    function string overdue(int stamp);
      foreach (halves[i])
        if (!halves[i].looked && !halves[i].lookup_soft && stamp - halves[i].accepted > settle_cycles)
          return $sformatf("half of warp %0d r%0d accepted at %0d not looked up after %0d cycles", halves[i].warp,
                           halves[i].register, halves[i].accepted, settle_cycles);
      for (int w = 0; w < 32; w++)
        for (int v = 0; v < 16; v++)
          if (entry[w][v].spill_open && entry[w][v].verdict == V_OPEN && stamp - entry[w][v].spill_edge > settle_cycles)
            return $sformatf("warp %0d vpage %0d: CMD_SPILL at %0d not answered", w, v, entry[w][v].spill_edge);
      return "";
    endfunction

    function int errors_expected();
      int count;
      count = 0;
      for (int w = 0; w < 32; w++)
        count += error_count[w][1] + error_count[w][2];
      return count;
    endfunction

    // ========================================================================
    // Memory port on tile pages
    // ========================================================================
    // Beats written while a clear runs may end either way
    function void tile_write(logic [4:0] page, logic [3:0] beat, mask_t mask, half_t data);
      if (tile_clearing[page])
        tile_dirty[page][beat] = 1;
      tile_data[page][beat] = merge_half(tile_data[page][beat], data, mask);
      if (mask != 16'hffff && !tile_known[page][beat])
        tile_known[page][beat] = 0;
      else
        tile_known[page][beat] = 1;
    endfunction

    // Queries for the bench
    function entry_state_e state_of(logic [4:0] warp, logic [3:0] vpage);
      return entry[warp][vpage].state;
    endfunction

    function logic [4:0] page_of(logic [4:0] warp, logic [3:0] vpage);
      return entry[warp][vpage].page;
    endfunction

    function bit release_pending(logic [4:0] warp, logic [3:0] vpage);
      return entry[warp][vpage].release_pending;
    endfunction

    function bit spill_waiting(logic [4:0] warp, logic [3:0] vpage);
      return entry[warp][vpage].spill_open;
    endfunction

    // Records naming an entry, as far as the answers are in: 2 surely, 1 maybe, 0 none
    function int recorded(logic [4:0] warp, logic [3:0] vpage);
      return record_level_now(warp, vpage);
    endfunction

    // Count of the record surely naming an entry, -1 when none or in doubt
    function int record_count(logic [4:0] warp, logic [3:0] vpage);
      foreach (records[i])
        if (records[i].warp == warp && records[i].vpage == vpage && records[i].sure && records[i].low == records[i].high)
          return records[i].low;
      return -1;
    endfunction

    // Most reads that any record surely counts
    function int most_counted();
      int most;
      most = 0;
      foreach (records[i])
        if (records[i].low > most)
          most = records[i].low;
      return most;
    endfunction

    // Pages surely recorded
    function int records_held();
      int count;
      count = 0;
      foreach (records[i])
        count += records[i].sure;
      return count;
    endfunction

    // Pages of the records surely held, the one refused longest ago first
    function void record_pages(output int keys [$]);
      keys.delete();
      for (int i = records.size() - 1; i >= 0; i--)
        if (records[i].sure)
          keys.push_back(16 * records[i].warp + records[i].vpage);
    endfunction

  endclass

endpackage
