-- ----------------------------------------------------------------------------
-- part_pipeline.m
-- Partition map and bank pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  VPAGES       : 2;
  PAGES        : 2;
  WRITE_DEPTH  : 2;
  EVT_DEPTH    : 4;
  MAX_INFLIGHT : 4;
  RECORDS      : 1;

  -- A read refused while its entry is spilling owes the entry a fill when it
  -- turns SPILLED, and a release ends the record of every read refused before
  -- it, also while the record is still on its way. False leaves both out.
  CHECK_LATE_REFUSALS : true;

type
  Vpage   : 0..VPAGES-1;
  Page    : 0..PAGES-1;
  Half    : 0..1;
  Count   : 0..MAX_INFLIGHT;

  State   : enum { UNMAPPED, CLEARING, RESIDENT, SPILLING, SPILLED, FILLING };

  Op      : enum { EVT_FAULT, EVT_FILL, EVT_SPILL_ACK, EVT_SPILL_REFUSE,
                   EVT_FREE, EVT_DROP, CMD_GRANT, CMD_SPILL, CMD_FILLED };

  Message : record
              valid : boolean;
              op    : Op;
              vpage : Vpage;
              page  : Page;
            end;

  Entry   : record
              state    : State;
              page     : Page;
              inflight : Count;
              owed     : boolean;
            end;

  -- flush: a read has hit the half, which is then written alone
  Result  : record
              valid : boolean;
              vpage : Vpage;
              half  : Half;
              flush : boolean;
            end;

  Outcome : record
              valid   : boolean;
              vpage   : Vpage;
              refused : boolean;
            end;

  Access  : record
              valid : boolean;
              vpage : Vpage;
              page  : Page;
            end;

  Write   : record
              vpage : Vpage;
              page  : Page;
              halves : 1..2;
            end;

  Pending : enum { NONE, WANTS_PAGE, WANTS_FILL };

-- ============================================================================
-- State
-- ============================================================================

var
  -- pin registers and ready flops
  req_pin      : Access;
  res_pin      : Result;
  rel_pin      : array [Vpage] of boolean;
  cmd_pin      : Message;
  req_ready    : boolean;
  res_ready    : boolean;
  rel_ready    : boolean;
  cmd_ready    : boolean;

  -- map
  map          : array [Vpage] of Entry;

  -- half-buffer, write queue, bank stage
  half_buffer  : Result;
  half_page    : Page;
  write_count  : 0..WRITE_DEPTH;
  write_queue  : array [0..WRITE_DEPTH-1] of Write;
  read_stage   : Access;
  read_counted : boolean;
  write_aged   : boolean;

  -- read records, latest refusal first, and the read outcome register
  record_count : 0..RECORDS;
  records      : array [0..RECORDS-1] of Vpage;
  seen         : Outcome;

  -- event queue and pin register
  evt_count    : 0..EVT_DEPTH;
  evt_queue    : array [0..EVT_DEPTH-1] of Message;
  evt_pin      : Message;

  -- top, one cycle behind the pins
  top_pending  : array [Vpage] of Pending;
  top_owner    : array [Page] of Vpage;
  top_spilling : boolean;

  -- ghost: page closed by SPILL_ACK or FREE until it is given out again
  closed       : array [Page] of boolean;

  -- ghost: recorded vpage whose entry turned resident after its refusal
  promised     : array [Vpage] of boolean;

  -- ghost: recorded read refused while its entry was spilling
  spill_refused : array [Vpage] of boolean;

  -- ghost: the outcome register holds a refusal looked up in the cycle that
  -- released its vpage
  seen_late     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure push_evt(op : Op; v : Vpage; p : Page);
begin
  assert evt_count < EVT_DEPTH "event queue overrun";
  evt_queue[evt_count].valid := true;
  evt_queue[evt_count].op := op;
  evt_queue[evt_count].vpage := v;
  evt_queue[evt_count].page := p;
  evt_count := evt_count + 1;
end;

procedure push_evt_vpage(op : Op; v : Vpage);
begin
  assert evt_count < EVT_DEPTH "event queue overrun";
  evt_queue[evt_count].valid := true;
  evt_queue[evt_count].op := op;
  evt_queue[evt_count].vpage := v;
  undefine evt_queue[evt_count].page;
  evt_count := evt_count + 1;
end;

procedure push_write(v : Vpage; p : Page; halves : 1..2);
begin
  assert write_count < WRITE_DEPTH "write queue overrun";
  write_queue[write_count].vpage := v;
  write_queue[write_count].page := p;
  write_queue[write_count].halves := halves;
  write_count := write_count + 1;
end;

procedure clear_message(var m : Message);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_result(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_access(var a : Access);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_outcome(var o : Outcome);
begin
  undefine o;
  o.valid := false;
end;

function transient(state : State) : boolean;
begin
  return state = CLEARING | state = SPILLING | state = FILLING;
end;

function rel_named() : boolean;
begin
  return exists v : Vpage do rel_pin[v] end;
end;

function mask_bit(m : 0..3; v : Vpage) : boolean;
begin
  if v = 0 then
    return m % 2 = 1;
  end;
  return m / 2 = 1;
end;

-- The partition takes no command while a GRANT still clears its page.
function clear_running() : boolean;
begin
  return exists u : Vpage do map[u].state = CLEARING & !isundefined(map[u].page) end;
end;

function free_page_exists() : boolean;
begin
  return exists p : Page do isundefined(top_owner[p]) end;
end;

function recorded(v : Vpage) : boolean;
begin
  return exists i : 0..RECORDS-1 do i < record_count & records[i] = v end;
end;

procedure take_out(v : Vpage);
var remaining : 0..RECORDS;
begin
  remaining := 0;
  for i : 0..RECORDS-1 do
    if i < record_count then
      if records[i] != v then
        records[remaining] := records[i];
        remaining := remaining + 1;
      end;
    end;
  end;
  for i : 0..RECORDS-1 do
    if i >= remaining then
      undefine records[i];
    end;
  end;
  record_count := remaining;
end;

-- A refusal moves its record to the front, and a new record with all in use
-- drops the one refused longest ago.
procedure add_record(v : Vpage);
var j : 0..RECORDS-1;
begin
  take_out(v);
  if record_count = RECORDS then
    promised[records[RECORDS - 1]] := false;
    spill_refused[records[RECORDS - 1]] := false;
    undefine records[RECORDS - 1];
    record_count := RECORDS - 1;
  end;
  for i : 0..RECORDS-1 do
    j := RECORDS - 1 - i;
    if j > 0 & j <= record_count then
      records[j] := records[j - 1];
    end;
  end;
  records[0] := v;
  record_count := record_count + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  clear_access(req_pin);
  clear_result(res_pin);
  for v : Vpage do
    rel_pin[v] := false;
    map[v].state := UNMAPPED;
    undefine map[v].page;
    map[v].inflight := 0;
    map[v].owed := false;
    top_pending[v] := NONE;
    promised[v] := false;
    spill_refused[v] := false;
  end;
  clear_message(cmd_pin);
  req_ready := true;
  res_ready := true;
  rel_ready := true;
  cmd_ready := true;

  clear_result(half_buffer);
  undefine half_page;
  write_count := 0;
  undefine write_queue;
  clear_access(read_stage);
  read_counted := false;
  write_aged := false;

  evt_count := 0;
  for i : 0..EVT_DEPTH-1 do
    clear_message(evt_queue[i]);
  end;
  clear_message(evt_pin);

  record_count := 0;
  undefine records;
  clear_outcome(seen);
  seen_late := false;

  for p : Page do
    undefine top_owner[p];
    closed[p] := false;
  end;
  top_spilling := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs: req 0 none or 1 + vpage, res 0 none or 1 + 2 * vpage + half,
-- rel 0 none or a vpage mask, top 0 idle, 1 + vpage answer that vpage,
-- 3 + vpage propose it as victim.

-- The quadrant sends no access for a vpage while a release naming it is
-- pending, but a read may come at the release's own edge.

ruleset req : 0..VPAGES; res : 0..2*VPAGES; rel : 0..3; top : 0..2*VPAGES do
rule "cycle"
  (req = 0 | (req_ready & !rel_pin[req - 1])) &
  (res = 0 | (res_ready & !rel_pin[(res - 1) / 2])) &
  (rel = 0 | (rel_ready &
              !(res_pin.valid & mask_bit(rel, res_pin.vpage)) &
              !(res != 0 & mask_bit(rel, (res - 1) / 2)))) &
  (top = 0 |
   (!cmd_pin.valid & !clear_running() &
    ((top <= VPAGES & top_pending[top - 1] != NONE & free_page_exists()) |
     (top > VPAGES & !top_spilling &
      exists p : Page do
        !isundefined(top_owner[p]) & top_owner[p] = top - VPAGES - 1
      end))))
==>
var
  old_map    : array [Vpage] of Entry;
  old_hb     : Result;
  old_hb_page : Page;
  old_evt    : Message;
  v          : Vpage;
  p          : Page;
  m          : Message;
  hold_res   : boolean;
  accept_rel : boolean;
  bank_busy  : boolean;
  new_read   : Access;
  new_seen   : Outcome;
  old_rel    : array [Vpage] of boolean;
  hazard     : boolean;
  started    : boolean;
  released   : boolean;
  flush      : boolean;
  refused    : boolean;
begin
  old_map := map;
  old_hb := half_buffer;
  if half_buffer.valid then
    old_hb_page := half_page;
  end;
  old_evt := evt_pin;
  old_rel := rel_pin;

  -- Read outcome of this cycle
  refused := false;
  hazard := false;
  if req_pin.valid then
    v := req_pin.vpage;
    hazard := (res_pin.valid & res_pin.vpage = v) | (old_hb.valid & old_hb.vpage = v);
    refused := hazard | !(old_map[v].state = RESIDENT | old_map[v].state = UNMAPPED);
  end;

  -- Bank stage
  -- A read in the arbiter stage always takes the banks, so that the data
  -- leaves on time. A write or clear that waited drops q_req_ready for a
  -- cycle, which opens a gap two cycles later.
  bank_busy := false;
  if read_stage.valid then
    if read_counted then
      assert map[read_stage.vpage].inflight > 0 "read without in-flight count";
      map[read_stage.vpage].inflight := map[read_stage.vpage].inflight - 1;
    end;
    bank_busy := true;
  elsif write_count > 0 then
    p := write_queue[0].page;
    v := write_queue[0].vpage;
    assert !closed[p] "write lands in a page after SPILL_ACK or FREE";
    assert !isundefined(old_map[v].page) "write lands for an entry without a page";
    assert old_map[v].page = p &
           (old_map[v].state = RESIDENT | old_map[v].state = SPILLING) "write lands in a page its entry left";
    map[v].inflight := map[v].inflight - write_queue[0].halves;
    for i : 0..WRITE_DEPTH-2 do
      write_queue[i] := write_queue[i + 1];
    end;
    undefine write_queue[WRITE_DEPTH - 1];
    write_count := write_count - 1;
    bank_busy := true;
  end;
  if !bank_busy then
    for u : Vpage do
      if !bank_busy & old_map[u].state = CLEARING & !isundefined(old_map[u].page) then
        map[u].state := RESIDENT;
        bank_busy := true;
      end;
    end;
  end;
  write_aged := read_stage.valid &
                (write_count > 0 |
                 exists u : Vpage do old_map[u].state = CLEARING & !isundefined(old_map[u].page) end);

  -- Spill commit
  -- A record in effect owes the spilled entry a fill, and so do a refusal in
  -- the outcome register and one decided in this cycle, unless the pending
  -- release names the entry.
  for u : Vpage do
    if old_map[u].state = SPILLING & old_map[u].inflight = 0 &
       !(old_hb.valid & old_hb.vpage = u) & evt_count < EVT_DEPTH then
      assert !closed[old_map[u].page] "spill of a closed page";
      push_evt(EVT_SPILL_ACK, u, old_map[u].page);
      closed[old_map[u].page] := true;
      map[u].state := SPILLED;
      map[u].owed := recorded(u) |
                     (!old_rel[u] & seen.valid & seen.refused & seen.vpage = u) |
                     (!old_rel[u] & refused & req_pin.vpage = u);
      undefine map[u].page;
    end;
  end;

  -- Command lookup
  if cmd_pin.valid & evt_count < EVT_DEPTH then
    v := cmd_pin.vpage;
    switch cmd_pin.op
    case CMD_GRANT:
      assert old_map[v].state = CLEARING & isundefined(old_map[v].page) "unexpected GRANT";
      map[v].page := cmd_pin.page;
    case CMD_FILLED:
      assert old_map[v].state = FILLING "unexpected FILLED";
      map[v].state := RESIDENT;
      map[v].page := cmd_pin.page;
    case CMD_SPILL:
      -- A release accepted in this cycle wins over the proposal. A vpage
      -- named in the pending release is not refused for its records or for
      -- a half waiting to be looked up.
      accept_rel := rel_pin[v] &
                    forall u : Vpage do
                      !rel_pin[u] | (!transient(old_map[u].state) & old_map[u].inflight = 0 &
                                     !(old_hb.valid & old_hb.vpage = u))
                    end;
      if old_map[v].state = RESIDENT & old_map[v].page = cmd_pin.page &
         (rel_pin[v] ? !accept_rel
                     : !recorded(v) & !(res_pin.valid & res_pin.vpage = v)) then
        map[v].state := SPILLING;
      else
        push_evt(EVT_SPILL_REFUSE, v, cmd_pin.page);
      end;
    else
      error "event on the command port";
    end;
    clear_message(cmd_pin);
  end;

  -- Release lookup
  accept_rel := rel_named() & evt_count + VPAGES <= EVT_DEPTH &
                forall u : Vpage do
                  !rel_pin[u] | (!transient(old_map[u].state) & map[u].state = old_map[u].state &
                                 old_map[u].inflight = 0 & !(old_hb.valid & old_hb.vpage = u))
                end;
  if accept_rel then
    for u : Vpage do
      if rel_pin[u] then
        if old_map[u].state = RESIDENT then
          push_evt(EVT_FREE, u, old_map[u].page);
          closed[old_map[u].page] := true;
        elsif old_map[u].state = SPILLED then
          push_evt_vpage(EVT_DROP, u);
        end;
        map[u].state := UNMAPPED;
        undefine map[u].page;
        map[u].owed := false;
        rel_pin[u] := false;
      end;
    end;
  end;

  -- Half-buffer flush
  -- A buffered half goes out alone when its entry is spilling or named in a
  -- release, because the other half may never come, and when a read has hit
  -- it.
  flush := old_hb.valid &
           (map[old_hb.vpage].state = SPILLING | rel_pin[old_hb.vpage] | old_hb.flush);

  -- Result lookup
  -- A half that needs a write queue slot waits in the pin register while the
  -- queue is full, so q_res_ready also falls for a full write queue.
  hold_res := false;
  if res_pin.valid then
    v := res_pin.vpage;
    switch old_map[v].state
    case RESIDENT:
      if old_hb.valid & write_count = WRITE_DEPTH then
        hold_res := true;
      elsif old_hb.valid & old_hb.vpage = v & old_hb.half != res_pin.half then
        map[v].inflight := map[v].inflight + 1;
        push_write(v, old_map[v].page, 2);
        clear_result(half_buffer);
        undefine half_page;
        flush := false;
      else
        map[v].inflight := map[v].inflight + 1;
        if old_hb.valid then
          push_write(old_hb.vpage, old_hb_page, 1);
          flush := false;
        end;
        half_buffer := res_pin;
        half_page := old_map[v].page;
      end;
    case UNMAPPED:
      hold_res := true;
      if evt_count < EVT_DEPTH then
        push_evt_vpage(EVT_FAULT, v);
        map[v].state := CLEARING;
      end;
    case SPILLED:
      hold_res := true;
      if evt_count < EVT_DEPTH then
        push_evt_vpage(EVT_FILL, v);
        map[v].state := FILLING;
        map[v].owed := false;
      end;
    else
      hold_res := true;
    end;
  end;
  if flush & write_count < WRITE_DEPTH then
    push_write(old_hb.vpage, old_hb_page, 1);
    clear_result(half_buffer);
    undefine half_page;
  end;

  -- Request lookup
  -- A read that finds a half of its register buffered, looked up or not, is
  -- answered RETRY, and that half is then written alone. A spilled entry
  -- whose fill cannot start now is owed one, and so is one that the pending
  -- release names. A refusal of a named vpage leaves the outcome register
  -- empty.
  clear_access(new_read);
  clear_outcome(new_seen);
  if req_pin.valid then
    v := req_pin.vpage;

    -- Only a buffered half may refuse a promised read
    if promised[v] then
      assert old_map[v].state = RESIDENT "recorded read refused after its entry was made resident";
    end;

    switch old_map[v].state
    case RESIDENT:
      -- A read of an entry released in this cycle still takes the banks, but
      -- the page is not given out again before its bank cycle.
      read_counted := map[v].state != UNMAPPED;
      if read_counted then
        map[v].inflight := map[v].inflight + 1;
      end;
      new_read.valid := true;
      new_read.vpage := v;
      new_read.page := old_map[v].page;
    case SPILLED:
      if map[v].state = SPILLED then
        if evt_count < EVT_DEPTH & !old_rel[v] then
          push_evt_vpage(EVT_FILL, v);
          map[v].state := FILLING;
          map[v].owed := false;
        else
          map[v].owed := true;
        end;
      end;
    else
    end;
    if !(refused & old_rel[v]) then
      new_seen.valid := true;
      new_seen.vpage := v;
      new_seen.refused := refused;
    end;
    if refused then
      if CHECK_LATE_REFUSALS & !old_rel[v] & old_map[v].state = SPILLING then
        spill_refused[v] := true;
      end;
      if hazard & half_buffer.valid & half_buffer.vpage = v then
        half_buffer.flush := true;
      end;
      if hazard & hold_res & res_pin.vpage = v then
        res_pin.flush := true;
      end;
    else
      promised[v] := false;
    end;
  end;
  read_stage := new_read;
  if !new_read.valid then
    read_counted := false;
  end;

  -- Owed fill
  started := false;
  for u : Vpage do
    if !started & old_map[u].state = SPILLED & map[u].state = SPILLED & map[u].owed &
       !rel_pin[u] & evt_count < EVT_DEPTH then
      push_evt_vpage(EVT_FILL, u);
      map[u].state := FILLING;
      map[u].owed := false;
      started := true;
    end;
  end;

  -- Read records
  -- A lookup's outcome is registered, and its record takes effect or ends a
  -- cycle later. A pending release ends the records of the vpages it names,
  -- and a refusal that reaches the records while the release names its
  -- vpage makes none.
  for u : Vpage do
    if old_rel[u] then
      take_out(u);
    end;
  end;
  if seen.valid then
    if seen.refused then
      if !old_rel[seen.vpage] then
        if CHECK_LATE_REFUSALS then
          assert !seen_late "record outlives the release of its vpage";
        end;
        add_record(seen.vpage);
      end;
    else
      take_out(seen.vpage);
    end;
  end;
  seen := new_seen;
  seen_late := false;

  -- Record guarantees
  for u : Vpage do
    released := old_rel[u] & !rel_pin[u];
    if CHECK_LATE_REFUSALS & released then
      assert !recorded(u) "record outlives the release of its vpage";
      if seen.valid & seen.refused & seen.vpage = u then
        seen_late := true;
      end;
    end;
    if released | !(recorded(u) | (seen.valid & seen.refused & seen.vpage = u)) then
      promised[u] := false;
      spill_refused[u] := false;
    elsif map[u].state = RESIDENT & old_map[u].state != RESIDENT then
      promised[u] := true;
    end;
    if spill_refused[u] & map[u].state != SPILLING then
      assert map[u].state = SPILLED & map[u].owed "read refused while spilling leaves the entry without a fill";
      spill_refused[u] := false;
    end;
  end;

  -- Event pin
  if evt_count > 0 then
    evt_pin := evt_queue[0];
    for i : 0..EVT_DEPTH-2 do
      evt_queue[i] := evt_queue[i + 1];
    end;
    clear_message(evt_queue[EVT_DEPTH - 1]);
    evt_count := evt_count - 1;
  else
    clear_message(evt_pin);
  end;

  -- Top command to the pins
  if top > 0 then
    if top <= VPAGES then
      v := top - 1;
      p := 0;
      while !isundefined(top_owner[p]) do
        p := p + 1;
      end;
      top_owner[p] := v;
      closed[p] := false;
      cmd_pin.valid := true;
      cmd_pin.vpage := v;
      cmd_pin.page := p;
      if top_pending[v] = WANTS_PAGE then
        cmd_pin.op := CMD_GRANT;
      else
        cmd_pin.op := CMD_FILLED;
      end;
      top_pending[v] := NONE;
    else
      v := top - VPAGES - 1;
      for q : Page do
        if !isundefined(top_owner[q]) then
          if top_owner[q] = v then
            p := q;
          end;
        end;
      end;
      cmd_pin.valid := true;
      cmd_pin.op := CMD_SPILL;
      cmd_pin.vpage := v;
      cmd_pin.page := p;
      top_spilling := true;
    end;
  end;

  -- Top sees the previous event pin
  if old_evt.valid then
    v := old_evt.vpage;
    switch old_evt.op
    case EVT_FAULT:
      top_pending[v] := WANTS_PAGE;
    case EVT_FILL:
      top_pending[v] := WANTS_FILL;
    case EVT_SPILL_ACK:
      assert top_spilling "unexpected SPILL_ACK";
      top_spilling := false;
      undefine top_owner[old_evt.page];
    case EVT_SPILL_REFUSE:
      assert top_spilling "unexpected SPILL_REFUSE";
      top_spilling := false;
    case EVT_FREE:
      assert top_owner[old_evt.page] = v "FREE of a page the vpage does not own";
      undefine top_owner[old_evt.page];
    case EVT_DROP:
    else
      error "command on the event port";
    end;
  end;

  -- Quadrant inputs to the pins
  if req > 0 then
    req_pin.valid := true;
    req_pin.vpage := req - 1;
    undefine req_pin.page;
  else
    clear_access(req_pin);
  end;
  if !hold_res then
    if res > 0 then
      res_pin.valid := true;
      res_pin.vpage := (res - 1) / 2;
      res_pin.half := (res - 1) % 2;
      res_pin.flush := false;
    else
      clear_result(res_pin);
    end;
  end;
  if rel > 0 then
    for u : Vpage do
      rel_pin[u] := mask_bit(rel, u);
    end;
  end;

  -- Ready flops
  req_ready := !write_aged;
  res_ready := !res_pin.valid;
  rel_ready := !rel_named();
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "page held by at most one vpage"
  forall p : Page do
    !(exists u : Vpage do
        exists w : Vpage do
          u != w & !isundefined(map[u].page) & !isundefined(map[w].page) &
          map[u].page = p & map[w].page = p
        end
      end)
  end;

invariant "in-flight only in resident or spilling entries"
  forall u : Vpage do
    map[u].inflight = 0 | map[u].state = RESIDENT | map[u].state = SPILLING
  end;

liveness "result port drains"
  !res_pin.valid & !half_buffer.valid & write_count = 0;

liveness "release completes"
  !rel_named();
