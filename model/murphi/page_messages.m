-- ----------------------------------------------------------------------------
-- page_messages.m
-- Page lifecycle messages of one partition
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PAGES        : 1;
  WARPS        : 1;
  VPAGES       : 2;
  KEYS         : WARPS * VPAGES;
  BUFFERS      : 2;
  DATA_CREDITS : 1;
  REQ_CREDITS  : 1;
  READ_FILLS   : 1;
  RECORDS      : 2;
  READERS      : 2;
  ALLOC_DEPTH  : 4;
  EVT_DEPTH    : 4;
  CMD_DEPTH    : 3;
  DIRTY        : 2 * KEYS + 1;

  -- A count never passes the reads waiting on its key, so this stop is never
  -- reached here. The partition stops at 15.
  SATURATION   : READERS + 1;

type
  Page     : 0..PAGES-1;
  Warp     : 0..WARPS-1;
  Key      : 0..KEYS-1;
  Buffer   : 0..BUFFERS-1;
  Mask     : 1..3;

  -- 0 is a cleared page, 1 + 2 * key + version is data written by key,
  -- DIRTY is whatever a free page holds
  Data     : 0..DIRTY;

  State    : enum { UNMAPPED, CLEARING, RESIDENT, SPILLING, SPILLED, FILLING };

  Op       : enum { EVT_FAULT, EVT_FILL, EVT_SPILL_ACK, EVT_SPILL_REFUSE,
                    EVT_FREE, EVT_DROP,
                    CMD_GRANT, CMD_SPILL, CMD_FILLED };

  Message  : record
               op   : Op;
               key  : Key;
               page : Page;
             end;

  Entry    : record
               state : State;
               page  : Page;
               owed  : boolean;
             end;

  Request  : record
               key  : Key;
               fill : boolean;
             end;

  AllocState : enum { ALLOC_IDLE, ALLOC_VICTIM, ALLOC_COPY };

  ReadRecord : record
                 key   : Key;
                 reads : 1..SATURATION;
               end;

  BufferUse  : enum { BUF_FREE, BUF_SPILL, BUF_FILL_REQUEST, BUF_FILL_WAIT, BUF_FILL_WRITE };

  StagingBuffer : record
                    use   : BufferUse;
                    key   : Key;
                    page  : Page;
                    data  : Data;
                  end;

  Beat     : record
               key  : Key;
               data : Data;
             end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- quadrant
  expect         : array [Key] of Data;
  result_key     : Key;
  result_waiting : boolean;
  named          : array [Key] of boolean;
  waiting        : array [Key] of 0..READERS;
  holding        : boolean;
  kept           : Key;
  held           : array [Key] of boolean;

  -- partition
  entry          : array [Key] of Entry;
  bank           : array [Page] of Data;
  read_fills     : 0..READ_FILLS;
  read_fill      : array [Key] of boolean;

  -- read records, one for each key with refused reads waiting, latest
  -- refusal first
  record_limit   : 1..RECORDS;
  record_count   : 0..RECORDS;
  records        : array [0..RECORDS-1] of ReadRecord;

  -- page control channels
  evt_count      : 0..EVT_DEPTH;
  evt            : array [0..EVT_DEPTH-1] of Message;
  cmd_count      : 0..CMD_DEPTH;
  cmd            : array [0..CMD_DEPTH-1] of Message;

  -- allocator
  owner          : array [Page] of Key;
  queue_count    : 0..ALLOC_DEPTH;
  queue          : array [0..ALLOC_DEPTH-1] of Request;
  alloc_state    : AllocState;
  victim_page    : Page;
  victim_key     : Key;
  round_robin    : Page;

  -- spill/fill engine
  staging        : array [Buffer] of StagingBuffer;
  spill_count    : 0..BUFFERS;
  spill_order    : array [0..BUFFERS-1] of Buffer;
  data_credits   : 0..DATA_CREDITS;
  req_credits    : 0..REQ_CREDITS;

  -- L1
  l1_data_count  : 0..DATA_CREDITS;
  l1_data        : array [0..DATA_CREDITS-1] of Beat;
  l1_req_count   : 0..REQ_CREDITS;
  l1_req         : array [0..REQ_CREDITS-1] of Key;
  l1_store       : array [Key] of Data;
  l1_stored      : array [Key] of boolean;

  -- ghost: keys with waiting reads have outnumbered the records since the
  -- key last had none waiting
  crowded        : array [Key] of boolean;

  -- ghost: reads of a key that waited when its entry turned resident
  promised       : array [Key] of 0..READERS;

-- ============================================================================
-- Helpers
-- ============================================================================

function warp_of(key : Key) : Warp;
begin
  return key / VPAGES;
end;

function vpage_of(key : Key) : 0..VPAGES-1;
begin
  return key % VPAGES;
end;

function mask_bit(m : Mask; v : 0..VPAGES-1) : boolean;
begin
  if v = 0 then
    return m % 2 = 1;
  end;
  return m / 2 = 1;
end;

function release_pending(w : Warp) : boolean;
begin
  return exists v : 0..VPAGES-1 do named[w * VPAGES + v] end;
end;

-- Only key 0 counts versions. A write by another key writes one fixed value,
-- which still tells its owner apart from others.
function next_data(key : Key) : Data;
begin
  if expect[key] = 0 | key != 0 then
    return 1 + 2 * key;
  elsif expect[key] = 1 + 2 * key then
    return 2 + 2 * key;
  else
    return 1 + 2 * key;
  end;
end;

function free_pages() : 0..PAGES;
var count : 0..PAGES;
begin
  count := 0;
  for p : Page do
    if isundefined(owner[p]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_buffers() : 0..BUFFERS;
var count : 0..BUFFERS;
begin
  count := 0;
  for b : Buffer do
    if staging[b].use = BUF_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function transient(state : State) : boolean;
begin
  return state = CLEARING | state = SPILLING | state = FILLING;
end;

function release_open(w : Warp) : boolean;
begin
  return forall v : 0..VPAGES-1 do
           !named[w * VPAGES + v] | !transient(entry[w * VPAGES + v].state)
         end;
end;

-- ============================================================================
-- Read records
-- ============================================================================

function slot_of(key : Key) : 0..RECORDS;
var slot : 0..RECORDS;
begin
  slot := RECORDS;
  for i : 0..RECORDS-1 do
    if i < record_count then
      if records[i].key = key then
        slot := i;
      end;
    end;
  end;
  return slot;
end;

function recorded(key : Key) : boolean;
begin
  return slot_of(key) < RECORDS;
end;

function counted(key : Key) : 0..SATURATION;
var slot : 0..RECORDS;
begin
  slot := slot_of(key);
  if slot = RECORDS then
    return 0;
  end;
  return records[slot].reads;
end;

procedure take_out(slot : 0..RECORDS-1);
begin
  for i : 0..RECORDS-1 do
    if i >= slot & i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  undefine records[record_count - 1];
  record_count := record_count - 1;
end;

procedure end_record(key : Key);
var slot : 0..RECORDS;
begin
  slot := slot_of(key);
  if slot < RECORDS then
    take_out(slot);
  end;
  promised[key] := 0;
end;

-- A refusal moves the record of its key to the front. A key without one
-- gets a count of 1, and with all records in use that drops the one refused
-- longest ago.
procedure refuse_read(key : Key; again : boolean);
var slot  : 0..RECORDS;
var reads : 1..SATURATION;
var j     : 0..RECORDS-1;
begin
  slot := slot_of(key);
  if slot < RECORDS then
    reads := records[slot].reads;
    if !again & reads < SATURATION then
      reads := reads + 1;
    end;
    take_out(slot);
  else
    reads := 1;
    if record_count = record_limit then
      take_out(record_limit - 1);
    end;
  end;
  for i : 0..RECORDS-1 do
    j := RECORDS - 1 - i;
    if j > 0 & j <= record_count then
      records[j] := records[j - 1];
    end;
  end;
  records[0].key := key;
  records[0].reads := reads;
  record_count := record_count + 1;
end;

-- A read sent again and answered OK takes 1 off the count of its key and
-- ends the record at 0. A stopped count is left as it is.
procedure answer_again(key : Key);
var slot : 0..RECORDS;
begin
  slot := slot_of(key);
  if slot < RECORDS then
    if records[slot].reads = 1 then
      take_out(slot);
    elsif records[slot].reads < SATURATION then
      records[slot].reads := records[slot].reads - 1;
    end;
  end;
  if promised[key] > 0 then
    promised[key] := promised[key] - 1;
  end;
end;

-- A key counts as waiting while a read of it waits, and until its unmap
-- while the release names it or its count has stopped.
function key_waiting(key : Key) : boolean;
begin
  return waiting[key] > 0 | named[key] | counted(key) = SATURATION;
end;

-- The promise lapses once more keys wait than there are records
procedure track_bound();
var keys : 0..KEYS;
begin
  keys := 0;
  for k : Key do
    if key_waiting(k) then
      keys := keys + 1;
    end;
  end;
  for k : Key do
    if !key_waiting(k) then
      crowded[k] := false;
    elsif keys > record_limit then
      crowded[k] := true;
      promised[k] := 0;
    end;
  end;
end;

function owed_exists() : boolean;
begin
  return exists k : Key do entry[k].state = SPILLED & entry[k].owed end;
end;

-- ============================================================================
-- Channels
-- ============================================================================

procedure send_evt(op : Op; key : Key; page : Page);
begin
  assert evt_count < EVT_DEPTH "event channel overrun";
  evt[evt_count].op := op;
  evt[evt_count].key := key;
  evt[evt_count].page := page;
  evt_count := evt_count + 1;
end;

procedure send_evt_key(op : Op; key : Key);
begin
  assert evt_count < EVT_DEPTH "event channel overrun";
  evt[evt_count].op := op;
  evt[evt_count].key := key;
  undefine evt[evt_count].page;
  evt_count := evt_count + 1;
end;

procedure send_cmd(op : Op; key : Key; page : Page);
begin
  assert cmd_count < CMD_DEPTH "command channel overrun";
  cmd[cmd_count].op := op;
  cmd[cmd_count].key := key;
  cmd[cmd_count].page := page;
  cmd_count := cmd_count + 1;
end;

procedure pop_evt();
begin
  for i : 0..EVT_DEPTH-2 do
    evt[i] := evt[i + 1];
  end;
  undefine evt[EVT_DEPTH - 1];
  evt_count := evt_count - 1;
end;

procedure pop_cmd();
begin
  for i : 0..CMD_DEPTH-2 do
    cmd[i] := cmd[i + 1];
  end;
  undefine cmd[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;
end;

procedure enqueue(key : Key; fill : boolean);
begin
  for i : 0..ALLOC_DEPTH-1 do
    if i < queue_count then
      assert queue[i].key != key "second allocation request for one key";
    end;
  end;
  assert queue_count < ALLOC_DEPTH "allocator queue overrun";
  queue[queue_count].key := key;
  queue[queue_count].fill := fill;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i : 0..ALLOC_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[ALLOC_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure clear_buffer(b : Buffer);
begin
  undefine staging[b];
  staging[b].use := BUF_FREE;
end;

-- A free page is given one content value, so that old data does not
-- multiply the states. Reading it without a clear still fails.
procedure free_page(p : Page);
begin
  undefine owner[p];
  bank[p] := DIRTY;
end;

-- Forget a stale L1 copy once the key is resident or unmapped and no spill
-- of it is staged or on the link, because no fill can ask for it before a
-- new spill overwrites it.
procedure forget_copy(key : Key);
begin
  if !(alloc_state = ALLOC_COPY & victim_key = key) &
     !(exists b : Buffer do staging[b].use = BUF_SPILL & staging[b].key = key end) &
     !(exists i : 0..DATA_CREDITS-1 do i < l1_data_count & l1_data[i].key = key end) then
    l1_stored[key] := false;
    undefine l1_store[key];
  end;
end;

procedure unmap(key : Key);
begin
  entry[key].state := UNMAPPED;
  undefine entry[key].page;
  entry[key].owed := false;
  expect[key] := 0;
  forget_copy(key);
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- Mode 0 starts a run without holding, and mode 1 + k a run with holding in
-- which key k is the one that is sent again.

ruleset mode : 0..KEYS do
startstate "reset"
begin
  holding := mode > 0;
  if holding then
    kept := mode - 1;
  else
    undefine kept;
  end;
  undefine result_key;
  result_waiting := false;
  for k : Key do
    named[k] := false;
    waiting[k] := 0;
    held[k] := false;
    expect[k] := 0;
    entry[k].state := UNMAPPED;
    undefine entry[k].page;
    entry[k].owed := false;
    read_fill[k] := false;
    crowded[k] := false;
    promised[k] := 0;
    l1_stored[k] := false;
    undefine l1_store[k];
  end;
  for p : Page do
    bank[p] := DIRTY;
    undefine owner[p];
  end;
  read_fills := 0;
  record_limit := holding ? 1 : RECORDS;
  record_count := 0;
  undefine records;

  evt_count := 0;
  undefine evt;
  cmd_count := 0;
  undefine cmd;

  queue_count := 0;
  undefine queue;
  alloc_state := ALLOC_IDLE;
  undefine victim_page;
  undefine victim_key;
  round_robin := 0;

  for b : Buffer do
    clear_buffer(b);
  end;
  spill_count := 0;
  undefine spill_order;
  data_credits := DATA_CREDITS;
  req_credits := REQ_CREDITS;

  l1_data_count := 0;
  undefine l1_data;
  l1_req_count := 0;
  undefine l1_req;
end;
end;

-- ============================================================================
-- Quadrant
-- ============================================================================

-- A warp presents no result or read for a vpage named in its pending release,
-- and names no vpage in a release while a result for it is held. A read
-- answered RETRY waits until it is sent again and answered OK, or until its
-- vpage is released. In a run with holding, the quadrant may hold back such
-- a read of any key but one for good, and it then sends no read of that key
-- and names it in no release.

ruleset k : Key do

  rule "result"
    !result_waiting & !named[k]
  ==>
  begin
    if entry[k].state = RESIDENT then
      expect[k] := next_data(k);
      bank[entry[k].page] := expect[k];
    else
      result_key := k;
      result_waiting := true;
    end;
  end;

  -- A read of a spilled entry starts its fill at once only while no other
  -- entry is owed one, because owed entries go first. A new read of a key
  -- may be sent while READERS - 1 others wait on it, and a read sent again
  -- is one of those that wait.
  ruleset again : boolean do
  rule "operand read"
    !named[k] & !held[k] & (again ? waiting[k] > 0 : waiting[k] < READERS)
  ==>
  begin
    switch entry[k].state
    case RESIDENT:
      assert bank[entry[k].page] = expect[k] "read returns stale data";
      if again then
        answer_again(k);
        waiting[k] := waiting[k] - 1;
      end;
    case UNMAPPED:
      assert expect[k] = 0 "unmapped read of written data";
      if again then
        answer_again(k);
        waiting[k] := waiting[k] - 1;
      end;
    else
      refuse_read(k, again);
      if !again then
        waiting[k] := waiting[k] + 1;
      end;
      if entry[k].state = SPILLED then
        if !entry[k].owed & !owed_exists() &
           read_fills < READ_FILLS & evt_count < EVT_DEPTH then
          entry[k].state := FILLING;
          read_fill[k] := true;
          read_fills := read_fills + 1;
          send_evt_key(EVT_FILL, k);
        else
          entry[k].owed := true;
        end;
      end;
    end;
    track_bound();
  end;
  end;

  rule "hold back"
    holding & k != kept & waiting[k] > 0 & !held[k]
  ==>
  begin
    held[k] := true;
  end;

end;

rule "result held"
  result_waiting &
  (entry[result_key].state = RESIDENT |
   ((entry[result_key].state = UNMAPPED | entry[result_key].state = SPILLED) &
    evt_count < EVT_DEPTH))
==>
begin
  switch entry[result_key].state
  case RESIDENT:
    expect[result_key] := next_data(result_key);
    bank[entry[result_key].page] := expect[result_key];
    undefine result_key;
    result_waiting := false;
  case UNMAPPED:
    entry[result_key].state := CLEARING;
    send_evt_key(EVT_FAULT, result_key);
  case SPILLED:
    entry[result_key].state := FILLING;
    entry[result_key].owed := false;
    send_evt_key(EVT_FILL, result_key);
  end;
end;

-- A release stands in for the waiting reads of the vpages it names. Their
-- records end when it unmaps the entries.
ruleset w : Warp; m : Mask do
  rule "release issue"
    !release_pending(w) &
    !(result_waiting & warp_of(result_key) = w & mask_bit(m, vpage_of(result_key))) &
    !(exists v : 0..VPAGES-1 do mask_bit(m, v) & held[w * VPAGES + v] end)
  ==>
  begin
    for v : 0..VPAGES-1 do
      named[w * VPAGES + v] := mask_bit(m, v);
      if mask_bit(m, v) then
        promised[w * VPAGES + v] := 0;
        waiting[w * VPAGES + v] := 0;
      end;
    end;
    track_bound();
  end;
end;

-- ============================================================================
-- Partition map
-- ============================================================================

ruleset w : Warp do
  rule "release accept"
    release_pending(w) & release_open(w) & evt_count + VPAGES <= EVT_DEPTH
  ==>
  var k : Key;
  begin
    for v : 0..VPAGES-1 do
      k := w * VPAGES + v;
      if named[k] then
        if entry[k].state = RESIDENT then
          send_evt(EVT_FREE, k, entry[k].page);
        elsif entry[k].state = SPILLED then
          send_evt_key(EVT_DROP, k);
        end;
        unmap(k);
        end_record(k);
        named[k] := false;
      end;
    end;
    track_bound();
  end;
end;

-- The message model clears a granted page and commits a spill in one step,
-- because nothing is in flight here. The pipeline model covers the clearing
-- and SPILLING windows.

rule "command"
  cmd_count > 0 & evt_count < EVT_DEPTH
==>
var m : Message;
begin
  m := cmd[0];
  pop_cmd();
  switch m.op
  case CMD_GRANT:
    assert entry[m.key].state = CLEARING & isundefined(entry[m.key].page) "unexpected GRANT";
    bank[m.page] := 0;
    entry[m.key].page := m.page;
    entry[m.key].state := RESIDENT;
    promised[m.key] := crowded[m.key] ? 0 : waiting[m.key];
  case CMD_SPILL:
    -- A pending release refuses the victim only when it can be accepted,
    -- because a release held by a filling vpage waits for this very page.
    -- Otherwise a read record or a held result refuses it.
    if entry[m.key].state = RESIDENT & entry[m.key].page = m.page &
       (named[m.key] ? !release_open(warp_of(m.key))
                     : !recorded(m.key) & !(result_waiting & result_key = m.key)) then
      entry[m.key].state := SPILLED;
      undefine entry[m.key].page;
      send_evt(EVT_SPILL_ACK, m.key, m.page);
    else
      send_evt(EVT_SPILL_REFUSE, m.key, m.page);
    end;
  case CMD_FILLED:
    assert entry[m.key].state = FILLING "unexpected FILLED";
    entry[m.key].state := RESIDENT;
    entry[m.key].page := m.page;
    promised[m.key] := crowded[m.key] ? 0 : waiting[m.key];
    if read_fill[m.key] then
      read_fill[m.key] := false;
      read_fills := read_fills - 1;
    end;
  else
    error "event on the command channel";
  end;
end;

-- Owed entries are started in any order, which includes the order of the
-- rounds. An entry named in the pending release is left to the release.
ruleset k : Key do
  rule "owed fill"
    entry[k].state = SPILLED & entry[k].owed & !named[k] &
    read_fills < READ_FILLS & evt_count < EVT_DEPTH
  ==>
  begin
    entry[k].state := FILLING;
    entry[k].owed := false;
    read_fill[k] := true;
    read_fills := read_fills + 1;
    send_evt_key(EVT_FILL, k);
  end;
end;

-- ============================================================================
-- Allocator
-- ============================================================================

rule "event"
  evt_count > 0
==>
var m : Message;
begin
  m := evt[0];
  pop_evt();
  switch m.op
  case EVT_FAULT:
    enqueue(m.key, false);
  case EVT_FILL:
    enqueue(m.key, true);
  case EVT_SPILL_ACK:
    assert alloc_state = ALLOC_VICTIM & victim_page = m.page & victim_key = m.key "unexpected SPILL_ACK";
    alloc_state := ALLOC_COPY;
  case EVT_SPILL_REFUSE:
    assert alloc_state = ALLOC_VICTIM & victim_page = m.page & victim_key = m.key "unexpected SPILL_REFUSE";
    alloc_state := ALLOC_IDLE;
    undefine victim_page;
    undefine victim_key;
  case EVT_FREE:
    assert owner[m.page] = m.key "FREE of a page the key does not own";
    free_page(m.page);
  case EVT_DROP:
  else
    error "command on the event channel";
  end;
end;

rule "allocate"
  alloc_state = ALLOC_IDLE & queue_count > 0 & free_pages() > 0 &
  (!queue[0].fill | free_buffers() > 1) &
  (queue[0].fill | cmd_count < CMD_DEPTH)
==>
var key : Key;
var b : Buffer;
var p : Page;
begin
  p := 0;
  while !isundefined(owner[p]) do
    p := p + 1;
  end;
  key := queue[0].key;
  owner[p] := key;
  if queue[0].fill then
    b := 0;
    while staging[b].use != BUF_FREE do
      b := b + 1;
    end;
    staging[b].use := BUF_FILL_REQUEST;
    staging[b].key := key;
    staging[b].page := p;
  else
    send_cmd(CMD_GRANT, key, p);
  end;
  dequeue();
end;

-- A page owned by a transient entry is proposed all the same and refused.

rule "propose victim"
  alloc_state = ALLOC_IDLE & queue_count > 0 &
  free_pages() = 0 &
  cmd_count < CMD_DEPTH
==>
var p : Page;
begin
  p := round_robin;
  while isundefined(owner[p]) do
    p := (p + 1) % PAGES;
  end;
  round_robin := (p + 1) % PAGES;
  victim_page := p;
  victim_key := owner[p];
  send_cmd(CMD_SPILL, owner[p], p);
  alloc_state := ALLOC_VICTIM;
end;

-- ============================================================================
-- Spill/fill engine
-- ============================================================================

-- The copy through the memory port is one step. The page is free once the
-- copy is in the staging buffer.

ruleset b : Buffer do

  rule "spill copy"
    alloc_state = ALLOC_COPY & staging[b].use = BUF_FREE
  ==>
  begin
    staging[b].use := BUF_SPILL;
    staging[b].key := victim_key;
    staging[b].page := victim_page;
    staging[b].data := bank[victim_page];
    spill_order[spill_count] := b;
    spill_count := spill_count + 1;
    free_page(victim_page);
    undefine victim_page;
    undefine victim_key;
    alloc_state := ALLOC_IDLE;
  end;

  -- Spills leave in the order of their SPILL_ACK, because two staged spills
  -- of one key (spill, release, fault, spill) must reach L1 oldest first.
  rule "spill beat"
    staging[b].use = BUF_SPILL & data_credits > 0 & spill_order[0] = b
  ==>
  begin
    for i : 0..BUFFERS-2 do
      if i + 1 < spill_count then
        spill_order[i] := spill_order[i + 1];
      else
        undefine spill_order[i];
      end;
    end;
    undefine spill_order[BUFFERS - 1];
    spill_count := spill_count - 1;
    data_credits := data_credits - 1;
    l1_data[l1_data_count].key := staging[b].key;
    l1_data[l1_data_count].data := staging[b].data;
    l1_data_count := l1_data_count + 1;
    clear_buffer(b);
  end;

  -- A fill request waits for every beat of an earlier spill of its key,
  -- staged or sent, to have its credit back.
  rule "fill request"
    staging[b].use = BUF_FILL_REQUEST & req_credits > 0 &
    !exists c : Buffer do
      staging[c].use = BUF_SPILL & staging[c].key = staging[b].key
    end &
    !exists i : 0..DATA_CREDITS-1 do
      i < l1_data_count & l1_data[i].key = staging[b].key
    end
  ==>
  begin
    req_credits := req_credits - 1;
    l1_req[l1_req_count] := staging[b].key;
    l1_req_count := l1_req_count + 1;
    staging[b].use := BUF_FILL_WAIT;
  end;

  rule "fill write"
    staging[b].use = BUF_FILL_WRITE & cmd_count < CMD_DEPTH
  ==>
  begin
    assert staging[b].data = expect[staging[b].key] "fill returns other data than was spilled";
    bank[staging[b].page] := staging[b].data;
    forget_copy(staging[b].key);
    send_cmd(CMD_FILLED, staging[b].key, staging[b].page);
    clear_buffer(b);
  end;

end;

-- ============================================================================
-- L1
-- ============================================================================

-- Draining a beat and returning its credit is one step, because a returned
-- credit means the beat is visible to later fill requests.

rule "L1 data"
  l1_data_count > 0
==>
begin
  l1_store[l1_data[0].key] := l1_data[0].data;
  l1_stored[l1_data[0].key] := true;
  undefine l1_data[0];
  l1_data_count := 0;
  data_credits := data_credits + 1;
end;

rule "L1 fill"
  l1_req_count > 0
==>
var found : boolean;
begin
  assert l1_stored[l1_req[0]] "fill request for a key never spilled";
  found := false;
  for b : Buffer do
    if !found & staging[b].use = BUF_FILL_WAIT & staging[b].key = l1_req[0] then
      staging[b].data := l1_store[l1_req[0]];
      staging[b].use := BUF_FILL_WRITE;
      found := true;
    end;
  end;
  assert found "fill data without a waiting buffer";
  undefine l1_req[0];
  l1_req_count := 0;
  req_credits := req_credits + 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function holders(p : Page) : 0..8;
var count : 0..8;
begin
  count := 0;
  for k : Key do
    if !isundefined(entry[k].page) then
      if entry[k].page = p then
        count := count + 1;
      end;
    end;
  end;
  for i : 0..CMD_DEPTH-1 do
    if i < cmd_count then
      if cmd[i].page = p & (cmd[i].op = CMD_GRANT | cmd[i].op = CMD_FILLED) then
        count := count + 1;
      end;
    end;
  end;
  for i : 0..EVT_DEPTH-1 do
    if i < evt_count then
      if !isundefined(evt[i].page) then
        if evt[i].page = p & (evt[i].op = EVT_SPILL_ACK | evt[i].op = EVT_FREE) then
          count := count + 1;
        end;
      end;
    end;
  end;
  if alloc_state = ALLOC_COPY & victim_page = p then
    count := count + 1;
  end;
  for b : Buffer do
    if staging[b].use != BUF_FREE & staging[b].use != BUF_SPILL then
      if staging[b].page = p then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "free page has no holder, owned page exactly one"
  forall p : Page do
    isundefined(owner[p]) ? holders(p) = 0 : holders(p) = 1
  end;

invariant "entry page owned by its key"
  forall k : Key do
    isundefined(entry[k].page) |
    (!isundefined(owner[entry[k].page]) & owner[entry[k].page] = k)
  end;

invariant "page held only in page-holding states"
  forall k : Key do
    isundefined(entry[k].page) ->
      (entry[k].state != RESIDENT & entry[k].state != SPILLING)
  end;

function fill_buffers() : 0..BUFFERS;
var count : 0..BUFFERS;
begin
  count := 0;
  for b : Buffer do
    if staging[b].use != BUF_FREE & staging[b].use != BUF_SPILL then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one buffer kept for spills"
  fill_buffers() < BUFFERS;

invariant "waiting reads counted while keys fit the records"
  forall k : Key do
    crowded[k] | named[k] | counted(k) = waiting[k] | counted(k) = SATURATION
  end;

-- A waiting read is answered OK the next time it is sent once its entry has
-- turned resident, so the entry stays resident until each read that waited
-- then has been sent again, as long as the keys with waiting reads have not
-- outnumbered the records since its key last had none waiting.
invariant "entry made resident stays resident for its waiting reads"
  forall k : Key do
    promised[k] = 0 | entry[k].state = RESIDENT
  end;

-- Without holding, every read answered RETRY is answered OK in the end.
liveness "every request completes"
  holding |
  (!result_waiting & queue_count = 0 &
   evt_count = 0 & cmd_count = 0 & alloc_state = ALLOC_IDLE &
   free_buffers() = BUFFERS & l1_data_count = 0 & l1_req_count = 0 &
   forall k : Key do
     !named[k] & !transient(entry[k].state) & !entry[k].owed & waiting[k] = 0
   end);

-- With holding, the read that is sent again is answered. Its key holds the
-- latest record and has no page while the read waits, so the records of the
-- held-back keys hold at most record_limit - 1 pages. Runs with holding keep
-- one record, which leaves a victim among one page as the 24 records that a
-- partition shares with the crossbar leave victims among its 32, since two
-- would let a held-back key keep the only page from that read's fill for
-- ever. Runs without holding keep two, so that both keys can hold a record at
-- once. Results, faults and releases are left out with holding, because at
-- one page any held-back record can keep the page from them.
liveness "read sent again is answered"
  !holding | waiting[kept] = 0;
