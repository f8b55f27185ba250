.. ----------------------------------------------------------------------------
.. model_findings.rst
.. Results of the protocol models
.. ----------------------------------------------------------------------------

The page lifecycle was model-checked with Murphi before its RTL was written.
Two models are kept in ``model/murphi`` and both are built and run by
``make model`` (each checker runs on 4 threads and must finish inside five
minutes). Each model is sized at the smallest point at which requests meet on
one page, and the names, states and commands are those of the page control
port.

Models and sizes
~~~~~~~~~~~~~~~~

The message model (``page_messages.m``) holds one partition map, the
allocator with its request queue and round-robin victim pointer, the
spill/fill engine with its staging buffers, and the L1 end of both links. The
partition and the allocator talk only through the ``pg_`` command and event
channels, which are in-order queues, and a message that its receiver does not
expect in its present state stops the check. The quadrant writes results,
reads operands and releases vpages at any time, except that a warp never
accesses a vpage named in its own pending release.

The pipeline model (``part_pipeline.m``) steps one partition cycle by cycle.
It holds the pin registers and ready flops, the map lookup stage for
requests, results, releases and commands, the result half-buffer, a write
queue, the bank stage with read priority and the one-cycle ``q_req_ready``
drop for a waiting write or clear, the in-flight counts, the spill commit and
the release rule. The top answers faults and fills with a free page and
proposes any owned page as a victim at any time, one cycle behind the event
pins, and frees a page at once on SPILL_ACK or FREE so that a late write is
seen at the earliest reuse.

The sizes are given in the following table.

==========================  ======================  ======================
Item                        Message model           Pipeline model
==========================  ======================  ======================
Local pages                 1                       2
Warps x vpages              1 x 2                   1 x 2
Staging buffers             2                       none
Data and request credits    1 and 1                 none
Fills started by reads      1 outstanding           any
Event and command queues    4 and 3                 4 and pin register
Write queue                 none                    2
==========================  ======================  ======================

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
* progress: from every reachable state a state can be reached in which no
  result, release, allocation, spill or fill is pending (a Rumur liveness
  property), together with the checker's deadlock detection.

The pipeline model checks that no write lands in a page after SPILL_ACK or
FREE was sent for it, that a landing write still belongs to a resident or
spilling entry that maps the page, that no two vpages map one page, that the
result port and the release port always drain again, and that no queue or
count overflows.

Results
~~~~~~~

The runs of ``make model`` on 4 threads gave the following figures.

==================  ============  ============  ==========
Model               States        Rules fired   Run time
==================  ============  ============  ==========
page_messages       364,209       1,386,866     10 s
part_pipeline       101,272       841,069       20 s
==================  ============  ============  ==========

Decisions made while writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator accepts every event at once and queues faults and fills in
arrival order, so that a SPILL_ACK or SPILL_REFUSE never waits behind a fault
that needs the spill. To bound that queue, a partition keeps at most one fill
started by operand requests outstanding. A read of a spilled entry while that
fill is outstanding is answered RETRY and leaves the entry spilled, so the
allocator needs at most two queue slots per partition (one for the result
port and one for reads) and one for the load/store crossbar.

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

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below was found in the protocol as first specified. The
fix is now part of the rules above and of the models, and each becomes a
testbench case under the title given.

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
still has its replay pending. The quadrant never replays a released vpage, so
the replay refusal held for ever. Fix: the replay refusal does not apply to a
vpage named in a pending release. The liveness property failed after 364,105
states.

Each kind of check was also seen to fail on a broken copy of its model, built
under ``build/model`` and not kept. A spill commit that does not wait for
in-flight zero let a write land after SPILL_ACK, a half-buffer that is not
flushed on a spill stopped the result port, a fill request that does not
wait for spill credits reached L1 before the spill, and a GRANT without the
clear returned old data to a read.

Limits of the models
~~~~~~~~~~~~~~~~~~~~

The message model is cut down to stay within five minutes. It has one local
page and one warp with two vpages, and it leaves out threadgroup and tile
pages (load/store crossbar, CMD_CLEAR and EVT_CLEARED, the register reserve),
which made the state space too large at every size tried. A run with a
threadgroup page and two local pages was used only to find the first
counterexample and did not finish, and a run with two warps and one local
page had passed 15.6 million states without error when it was stopped at
150 s. A spill message is one beat and a fill
returns in one beat, the fill link credit is left out because a fill request
is sent only with a reserved buffer, and the page copy over the memory port
is one step. Only key 0 counts data versions, and the others write one fixed
value that still names the writer. The SPILLING window and the page clear
are single steps here and are covered by the pipeline model.

The pipeline model has no data path and no read-merge-write cycle, its
``q_res_ready`` flop admits one result half every two cycles (so it says
nothing about throughput), and the top is a free environment rather than the
allocator. Ordering of a read against an older write to the same register is
not checked, and neither are the operand response latency and the memory
port.
