.. ----------------------------------------------------------------------------
.. model_findings.rst
.. Results of the protocol models
.. ----------------------------------------------------------------------------

The page lifecycle was model-checked with Murphi before its RTL was written,
again when the per-entry replay flag was replaced by records of refused
reads, and again when the records were made one for each page with a count
of its waiting reads. Two models are kept in ``model/murphi`` and both are
built and run by ``make model`` (each checker runs on 4 threads and must
finish inside five minutes). Each model is sized at the smallest point at
which requests meet on one page, and the names, states and commands are
those of the page control port.

Models and sizes
~~~~~~~~~~~~~~~~

The message model (``page_messages.m``) holds one partition map with its read
records and owed fills, the allocator with its request queue and round-robin
victim pointer, the spill/fill engine with its staging buffers, and the L1
end of both links. The partition and the allocator talk only through the
``pg_`` command and event channels, which are in-order queues, and a message
that its receiver does not expect in its present state stops the check. The
quadrant writes results, reads operands and releases vpages at any time,
except that a warp never accesses a vpage named in its own pending release.
A read answered RETRY waits in the quadrant until it is sent again and
answered OK, or until its vpage is released. The model has three start
states. In the first, the quadrant sends every waiting read again. In each of
the other two, the read of one key is sent again, and the quadrant may hold
back a waiting read of the other key for good (holding), after which it
neither reads nor releases that key.

The pipeline model (``part_pipeline.m``) steps one partition cycle by cycle.
It holds the pin registers and ready flops, the map lookup stage for
requests, results, releases and commands, the result half-buffer, a write
queue, the bank stage with read priority and the one-cycle ``q_req_ready``
drop for a waiting write or clear, the in-flight counts, the spill commit and
the release rule. It also holds the read records and the register for a
read's outcome, the owed fills, and the RETRY of a read that finds a half of
its register buffered. The top answers faults and fills with a free page and
proposes any owned page as a victim at any time, one cycle behind the event
pins, and frees a page at once on SPILL_ACK or FREE so that a late write is
seen at the earliest reuse. The quadrant sends no access for a vpage while a
release naming it is pending, but a read may be accepted at the release's
own edge.

The sizes are given in the following table.

==========================  ======================  ======================
Item                        Message model           Pipeline model
==========================  ======================  ======================
Local pages                 1                       2
Warps x vpages              1 x 2                   1 x 2
Registers per vpage         1                       1
Reads waiting per vpage     2                       1
Read records                2, or 1 with holding    1
Count stops at              3, never reached        no count
Staging buffers             2                       none
Data and request credits    1 and 1                 none
Fills started by reads      1 outstanding           any
Event and command queues    4 and 3                 4 and pin register
Write queue                 none                    2
==========================  ======================  ======================

Neither model holds the load/store crossbar's records or the share of a
partition's pages that they take, so the partition's drops for that share
are left to the partition bench (run ``shared_budget``). In the message
model the record of a vpage ends when the release unmaps its entry.

Properties
~~~~~~~~~~

The message model checks the following:

* ownership: a page is held by exactly one entry, message or staging buffer
  while the allocator owns it, and by none while it is free,
* data: a page's content is a small version tagged with its key, a read of a
  resident entry returns the last version written, a granted page reads as
  zero before its first write, and a fill brings back the version that was
  spilled,
* order: a fill request is sent only after every beat of an earlier spill of
  its key, staged or sent, has had its credit returned,
* counts: the record of a key counts exactly the reads waiting on it, as
  long as the keys with waiting reads have not outnumbered the records since
  the key last had none waiting (a key that a pending release names counts
  as waiting until its unmap, and its reads are not counted),
* records: under the same bound, each read that waits when its entry turns
  resident finds the entry still resident when it is sent again, so it is
  answered OK then,
* progress: in the start state without holding, from every reachable state a
  state can be reached in which no result, release, allocation, spill, fill,
  owed fill or waiting read is pending (a Rumur liveness property), together
  with the checker's deadlock detection,
* progress with holding: from every reachable state a state can be reached
  in which the read that is sent again has been answered OK.

The pipeline model checks that no write lands in a page after SPILL_ACK or
FREE was sent for it, that a landing write still belongs to a resident or
spilling entry that maps the page, that no two vpages map one page, that the
result port and the release port always drain again, and that no queue or
count overflows. For the records it checks that a read of a recorded vpage
whose entry has turned resident since the refusal finds the entry resident,
so that it is answered RETRY only for a buffered half of its register. With
the constant ``CHECK_LATE_REFUSALS`` set, as kept, it also checks the records
of refusals that have not yet taken effect (Storage Allocator Interface,
section Page-control handshakes):

* a read refused while its entry is SPILLING, whose page no pending release
  names, leaves the entry owed a fill when it turns SPILLED,
* no record of a vpage remains after the release has handled it, and none is
  made afterwards by a read looked up in the cycle that handled the release.

Results
~~~~~~~

The runs gave the following figures. The first three rows are ``make
model`` on 4 threads, beside other jobs on the machine, the first with one
record for each refused read and the next two as kept. The last is the
pipeline model with ``CHECK_LATE_REFUSALS`` set to false, built and run from
a copy with the same commands and limits before the message model's records
were made to end at the unmap (that row was not run again).

==============  =================  ==========  ===========  ========  ======
Model           Run                States      Rules fired  Run time  Result
==============  =================  ==========  ===========  ========  ======
page_messages   record per read    8,318,477   43,527,534   169 s     pass
page_messages   as kept            10,078,630  51,119,125   211 s     pass
part_pipeline   as kept            576,342     4,911,413    85 s      pass
part_pipeline   late refusals off  571,588     4,875,493    84 s      pass
==============  =================  ==========  ===========  ========  ======

Every property of both models holds. The records by page with a count
raised the message model's states by a fifth. The models of the replay flag
had explored 364,209 and 101,272 states.

Decisions made while writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator accepts every event at once and queues faults and fills in
arrival order, so that a SPILL_ACK or SPILL_REFUSE never waits behind a fault
that needs the spill. To bound that queue, a partition keeps at most one fill
started by operand requests outstanding. A read of a spilled entry while that
fill is outstanding is answered RETRY and leaves the entry owed a fill, so
the allocator needs at most two queue slots per partition (one for the
result port and one for reads) and one for the load/store crossbar.

A victim proposal names the page, and the partition refuses it when the entry
no longer maps that page. This covers a FREE that crosses a SPILL on the
``pg_`` channels.

A fill reserves its staging buffer only while another buffer stays free, and
the spill copy may take the last buffer. The page is free for the waiting
request as soon as its copy is in the staging buffer.

In the pipeline, a SPILL and a release that name one vpage in the same lookup
cycle are resolved in favour of the release, and the proposal is refused.
Two accesses that find one spilled entry in the same cycle raise one
EVT_FILL. A result half that needs a write queue slot waits in its pin
register while the queue is full, so ``q_res_ready`` also falls for a full
write queue. Without this stall the model overflowed a two-entry write queue
when reads held the banks and a spill flushed the half-buffer. The in-flight
count of an entry must count the buffered half, queued writes and a read in
the bank stage. It reached 4 in the model, so a three-bit counter is enough.

A record names a page and counts the refused reads waiting on it, and a
spill of the entry is refused while it has a record. In the message model a
read of a key is sent new or again, and up to two reads of one key wait at
once, so that both share one record and the second can be answered before
the first. The count stops at 3 in place of 15. A count never exceeds the
reads waiting on its key, so it never reaches 3 here. A copy in which a
read sent again and answered OK ends the record whatever its count failed
the counts property after 70 states. With that property left out it failed
the records property after 277 states. Two new reads of key 0 were refused
while its page was cleared (count 2), one of them was sent again and
answered OK, which ended the record, and the entry was then spilled for a
fault of key 1 while the other read still waited. The pipeline model keeps
one read for each vpage, so there a count never passes 1 and a plain record
stands for it, and a read answered OK is always the one recorded. Both
models give each vpage one register, so the two keys of the message model
meet on its one page and the two vpages of the pipeline model meet in the
records. One record is enough to reach the drop of the oldest record, which
a refusal of the second key causes, and the message model keeps two without
holding so that both keys can hold a record at once.

The record count was chosen against the page count. While the quadrant holds
reads back and sends one, the key of that read holds the latest record and
names an entry without a page, so the records of the held-back keys hold at
most one page fewer than there are records. One record therefore still
leaves a victim for that read's fill among one page, as the 24 records that
a partition shares with the crossbar leave victims among its 32 pages. A
copy with two records failed the progress property with holding after
6,997,828 states. The held-back key's record kept the only page, and the
fill of the read that was sent again proposed it for ever. At one page no
record count leaves a victim for results, faults and releases while a held-
back record holds that page, so those are checked only in the start state
without holding. A copy that checks them with holding as well failed at the
end of its run (10,078,630 states). A held-back read of one key kept the
only page, and a release of the other key waited for ever for a fill of its
vpage. The partition's 32 pages leave victims beside the 24 records, so this
case belongs to the model's size. The read that is sent again is fixed in
the start state, because a quadrant free to hold back every waiting read
satisfied the property with two records by holding back the read that it was
meant to follow.

The message model starts owed fills in any order, which includes the order of
the rounds, and a read starts its own fill at once only while no entry is
owed. A pending release stands in for the waiting reads of the vpages it
names, and a named vpage is not refused for its records or for a held
result.

In the pipeline model a read's outcome enters an outcome register, and its
record changes one cycle later, two cycles after the lookup. A map change of
the model is seen one cycle after its decision, so the record lags the map
as in the RTL, where a read accepted at edge R takes effect at R+3 against a
spill decided at C+3. The model's lookup cycle of a read stands for the RTL's
cycle that ends at R+2, in which the refusal is decided. A release is looked
up and handled in one cycle of the model, where the RTL takes two. The
promise of a record ends when the record is dropped,
even while a new refusal of the same register is on its way, and when the
release handles the vpage. A read that finds a half of its register in the
half-buffer or the result pin register is answered RETRY, and that half is
marked to be written alone, as in the RTL. The check of the record
guarantee allows this RETRY.

The quadrant of the pipeline model may send a read at the edge that accepts
a release naming its vpage. The interface does not forbid it, and its record
rule for the cycle that ends at R+2 covers such a read. Both lookups then
fall in one cycle of the model. A read that finds the entry RESIDENT as the
release frees it is answered OK and still takes the banks, but it is not
counted in flight, because the page cannot be given out again before that
bank cycle. A read that finds a spilled entry named by the pending release
leaves it owed rather than starting its fill, as in the RTL, and the release
then ends the debt. A copy that starts the fill instead passed as well
(576,390 states).

The top of the pipeline model sends no command while a GRANT still clears its
page, as the partition holds that command until the clear ends. A copy
without this passed as well. A spill proposed in the cycle after the clear
can come before the record of a read refused during the clear, but the
result half that faulted the page still waits in its pin register and
refuses that spill.

With the GRANT held, neither model needs the refusal of a spill while a
result half waits to be looked up, and a copy of each without it passed. The
half then only waits longer when its page is spilled again, and a liveness
property of Rumur (a good state reachable from every state) cannot see a
wait that repeats.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below was found by a model. The fix is now part of the
rules above and of the models. The first three were found in the protocol as
first specified, and each becomes a testbench case under the title given.
The last two were found in the RTL's timing of the read records. They were
closed in the RTL rather than stated in the interface as exceptions, and the
interface now states the rules that close them. In a failing copy the count
at which the four-thread checker stops changes from run to run, so the
counts given for them are those of one run.

Spill messages sent out of order (testbench case "respill after release").
Warp 0 writes vpage 0, which is spilled (spill A). The warp releases it
(EVT_DROP), writes it again, faults, and it is spilled a second time
(spill B) while spill A still waits in a staging buffer for data credit. The
engine sent spill B first, so L1 kept spill A, and a later fill returned the
old register. Fix: spill messages leave the spill/fill engine in the order of
their SPILL_ACK. The check failed after 2,802,356 states in a run with a
threadgroup page and two local pages.

Pending release blocks its own fill (testbench case "release during fill with
one free page"). Warp 0 reads vpage 0, which is spilled, so a fill starts. It
then releases vpages 0 and 1 together, and vpage 1 holds the only page. The
release waits for the fill, the fill waits for a victim, and the partition
refused vpage 1 as victim because a release was pending, so the allocator
proposed it for ever. Fix: a pending release makes the partition refuse a
victim only when that release can be accepted now, that is when no vpage it
names is clearing, spilling or filling. Otherwise the spill goes ahead and
the release then reports EVT_DROP. The liveness property failed after 364,893
states.

Replay never served after a release (testbench case "release of a freshly
filled page"). As above, but vpage 1 was filled just before the release and
still had its replay pending. The quadrant never replays a released vpage, so
the replay refusal held for ever. Fix: the replay refusal does not apply to a
vpage named in a pending release. The liveness property failed after 364,105
states. The record rule keeps this fix, because a pending release ends the
records of the vpages it names.

Read refused in the last cycles of a spill. A read accepted at edge R is
recorded at R+3 (Storage Allocator Interface, section Page-control
handshakes), while the spill's end looked only at the records in effect. Let
S be the edge that loads EVT_SPILL_ACK. A read accepted at S-3 or S-2 that
finds the entry SPILLING is answered RETRY, and its record arrives at S or
S+1. The entry turned SPILLED before that with no fill owed, so no EVT_FILL
was sent until the quadrant sent the read again, and a quadrant that held
the read back left the entry spilled. In the pipeline model the read was
looked up in the cycle of the spill commit or in the one before it. Fix: the
SPILLED write also owes the fill for a refusal of the entry held in the
outcome register and for one decided in that cycle, unless the pending
release names the page. Copies of the pipeline model without the first part,
without the second part and without both failed the owed-fill check after
11,445, 7,658 and 13,273 states.

Record that outlives its release. A read of a spilled entry is accepted at
edge R and answered RETRY. A release naming the entry is accepted at R+1,
looked up in the cycle that ends at R+2 and, with the event register free,
handles the entry at R+3 (EVT_DROP, entry UNMAPPED). The read's record was
written at R+3, after the last cycle in which the release could end it, and
it stayed. When the vpage was mapped again by a result's fault, a CMD_SPILL
for it was refused until a read of that register was answered OK, a later
release named the vpage, or refusals of 12 other registers dropped the
record. A read accepted at the release's own edge is refused in the cycle
that handles the release, and its record came one cycle later. In the
pipeline model the refusal was in the outcome register when the release
handled the entry, or was looked up in that cycle. Fix: a refused read makes
no record when the pending release names its page in the cycle that decides
the refusal (ending at R+2) or in the cycle that writes the record (ending
at R+3). A copy of the pipeline model without either part failed the release
check after 21,165 states. A copy without the second part failed after
21,234 states, and one without the first part failed after 37,207 states,
with the read at the release's own edge. The copy without the first part
passed (454,190 states) when its quadrant sent no read at the release's own
edge, so only such a read reaches the first part in the model.

Each kind of check was also seen to fail on a broken copy of its model,
built under ``build/model`` and not kept. A spill commit that does not wait
for in-flight zero let a write land after SPILL_ACK, a half-buffer that is
not flushed on a spill stopped the result port, a fill request that does not
wait for spill credits reached L1 before the spill, and a GRANT without the
clear returned old data to a read. Copies made in the same way for the
record rule showed that a spill that ignores the records breaks the record
guarantee, after 214 states in the message model with records by page and
1,993 in the pipeline model. A copy of the pipeline model that counts a read
of an entry freed in its own lookup cycle as in flight failed the in-flight
invariant after 6,393 states.

Limits of the models
~~~~~~~~~~~~~~~~~~~~

The message model is cut down to stay within five minutes. It has one local
page and one warp with two vpages, and it leaves out threadgroup and tile
pages (load/store crossbar, CMD_CLEAR and EVT_CLEARED, the register reserve,
the crossbar's records), which made the state space too large at every size
tried. A run with a threadgroup page and two local pages was used only to
find the first counterexample and did not finish, and a run with two warps
and one local page had passed 15.6 million states without error when it was
stopped at 150 s. A spill message is one beat and a fill returns in one
beat, the fill link credit is left out because a fill request is sent only
with a reserved buffer, and the page copy over the memory port is one step.
Only key 0 counts data versions, and the others write one fixed value that
still names the writer. The SPILLING window and the page clear are single
steps here and are covered by the pipeline model, which alone checks a read
refused during SPILLING. Reads and releases act on the records at once, so
the message model has neither late-refusal window. Each vpage is one
register, so neither model has reads of two registers of one page, which
share its record as two reads of one register do. No count reaches its stop,
so a stopped count, which holds its page until the release, is not checked.
The record limit is fixed for a run, so the drops for the crossbar's share
are left out as above. With one record (holding), the records and counts
properties are checked only while one key has reads waiting, and the drop of
a record is checked only for progress. With holding, only the read that is
sent again is checked for progress. Owed fills are started in any order
rather than in rounds, so the round bound of a read's fill is not checked.

The pipeline model has no data path and no read-merge-write cycle, its
``q_res_ready`` flop admits one result half every two cycles (so it says
nothing about throughput), its half-buffer holds one looked-up half behind
the pin register where the RTL holds four halves, and the top is a free
environment rather than the allocator. It has a page for each vpage, so
records never keep a fill from a victim there, and the held-back reads are
checked only in the message model. A release is pending for at least one
cycle in the model and two in the RTL, so a release that names a page in
both the refusal cycle and the record cycle of a read without waiting, as
one accepted at R+1 does in the RTL, is reached in the model only through a
release that waits for another cause.
Ordering of a read against an older write to the same register is not
checked, and neither are the operand response latency, the memory port and
the 12-record depth. The windows above are checked in the model with cycles
read from the RTL, and the RTL itself is checked only by its testbenches.
