.. ----------------------------------------------------------------------------
.. spec.rst
.. Specification of the storage allocator
.. ----------------------------------------------------------------------------

===================================
Storage Allocator Specification
===================================

.. sectnum::

Design
======

The storage allocator (``dsa_top``) holds a shader core's registers,
threadgroup memory and tile memory in one pool of 128 pages of 1 KB. It sits
between the core's four SIMD quadrants and its load/store unit and runs at
1.0 GHz on ASAP7. A page is allocated when it is first written, cleared to
zero before first use and returned to the free list when it is released.
Pages that do not fit are spilled to L1 and filled back on demand.

The block has two levels. The partition (``dsa_part``) is hardened once and
placed four times, and instance ``u_part<n>`` serves quadrant n. The top holds
the common units. The units and the cell estimates that size them are given in
the following table.

=========  ============================  ===============================================  ===========
Level      Unit                          Function                                         Cells (est.)
=========  ============================  ===============================================  ===========
dsa_part   Request and map               Operand intake, map in flops (WARP_SLOTS x 16    9,000
                                         entries), in-flight counts, fault and spill
                                         handshakes
dsa_part   Bank arbiter and banks        Eight 256x128 single-port macros as 128-bit      5,000
                                         banks, arbitration, read-merge-write, clearing
dsa_part   Crossbar and collector        1,024-bit bank-to-collector crossbar, output     12,000
                                         stage, result half-buffer, memory port
dsa_top    Page allocator                Free masks, owner table, victim choice           4,000
dsa_top    Spill/fill engine             Two 64x256 staging macros, L1 links, credits     4,000
dsa_top    Load/store crossbar           512-bit port, 64x28 translation macro,           5,500
                                         crossing link
dsa_top    Control registers             AXI4-Lite slave, counters, error log             1,500
=========  ============================  ===============================================  ===========

A partition therefore comes to about 26,000 cells and the top to 15,000, so
the first estimate of the block was about 119,000 cells. The block holds 35
macros (32 bank macros, two staging macros and one translation macro).

The sizing parameter is ``WARP_SLOTS``, the default of a ``dsa_part``
parameter (range 12 to 24) that is never overridden at instantiation. It
changes the map and the warp field of the read records (4 bits up to 16
slots, 5 above) and nothing else, and a warp slot is always 5 bits wide at
the ports. Cells are counted at the first synthesis and again at the first
placement, because SRAM hold buffers and scan add cells after synthesis.
``WARP_SLOTS`` is then set within its range so that the placed total comes
nearest 119,000. The first placement at 16 warp slots gave 42,716 standard
cells in each partition, so the placed total lies above 119,000 at every value
in the range, and ``WARP_SLOTS`` is 12, the value nearest the estimate.

The planned size is the count measured at 12 warp slots. It is given in the
following table beside the first estimate. A count is of the standard cells
placed in the final routed layout, clock tree, hold and port buffers
included, and leaves out taps, fill and decap cells.

===============================  ==============  ============  ==============
Level                            First estimate  Planned size  Run
===============================  ==============  ============  ==============
``dsa_part``, each copy          26,000          42,951        part-signoff-7
``dsa_top``, its own cells       15,000          60,389        top-signoff-4
Block, four partitions and top   119,000         232,193       both above
===============================  ==============  ============  ==============

The estimate fell short for reasons found at the first synthesis and
placement of each level. A partition holds 8,335 registers at 12 warp slots.
The collector's three 1,024-bit stages hold 3,072 of them and the result
half-buffer about 2,200. Every register is a scan flop whose only output is
inverted, and synthesis keeps each register in its own polarity, which puts
an inverter behind nearly every one (about 8,300 in each partition). Hold
buffers on the bank inputs add about 1,800 cells after the clock tree. At the
top, the crossing link took the first synthesis of the units from 27,068 cells
to 32,900 in its lean form. The top's own cells then grew from 35,765 at
synthesis to 47,022 after placement and 57,757 in the final layout, of which
8,170 are port buffers and 8,188 hold buffers (top-route-6). The east reset
copy, the fences and the routed-timing repair took the final layout to 60,389
(top-signoff-4). No function was cut or padded to move the count.

The specification also sets a cell limit on the synthesized netlist of each
level, 52,000 for the partition and 30,000 for the top. It is not the planned
size. Each limit is twice its level's first estimate, because synthesis
settings alone move the count by about half, and sign-off holds the
synthesized cells of a level within 1.5 times its limit (78,000 and 45,000).
Synthesis gave 33,922 cells for the partition (part-signoff-7) and 35,731 for
the top (top-signoff-4), so the top lies above its limit and within the
margin that sign-off allows.

Pages and storage mapping
=========================

A physical page number has 7 bits, the partition in the upper 2 and the local
page in the lower 5, so partition p owns pages 32p to 32p+31. A register page
of quadrant q always lies in partition q. Threadgroup and tile pages may lie
in any partition (section 5.1).

A register is 32 lanes of 32 bits, 1,024 bits, and a page holds 8 registers.
Register r of a warp slot lies in virtual page r[6:3], at bank row
{local page, r[2:0]}. Half h (lanes 16h to 16h+15) lies in banks 4h to 4h+3,
and 128-bit chunk c of the half in bank 4h+c. A register therefore fills one
row of all eight banks, and both halves are read or written in one bank cycle.
A load/store, memory or spill beat is one 512-bit half-row of four banks, so a
page is 16 beats, and 32 beats of 256 bits on the L1 links.

The macros have no bit-write mask. A result half whose lane mask is not all
ones costs one extra bank read (read, merge, write). The bit layout of the
ports and the page key is given in the Storage Allocator Interface (section
Pages and page key).

Partition pipeline and throughput
=================================

An operand request names a warp slot, one source register and a tag. The
response returns both halves of the register in one cycle. The stages of a
request are given in the following table.

=====  ==============================================================
Cycle  Stage
=====  ==============================================================
1      Request registered at the partition pins
2      Map lookup (ports for requests, results, releases and updates)
3      Bank arbitration, address and enables driven to the 8 macros
4      Macro read, crossbar, capture in the collector
5      Collector to output registers
6      Register data at the pins
=====  ==============================================================

Map lookup, arbitration and the fan-out to eight macro address buses get
cycles 2 and 3 and no more. Every request takes the bank cycle of stage 3,
whatever its status, so the latency is fixed and responses leave in request
order.

A two-source, 32-thread instruction with its result needs three bank cycles:
two reads, each taking all eight banks for one register, and one write of the
buffered result with both halves. One instruction every three cycles gives
1000 / 3 = 333 instructions per 1,000 cycles (rounded down) for each quadrant,
above the goal of 330. Memory-port beats, page clears and read-merge-write
reads take bank cycles from this stream. The arbiter bounds their wait by
holding ``q_req_ready`` low for one cycle to serve them. A smoke test of the
RTL measured 333 instructions per 1,000 cycles.

Page lifecycle
==============

States
------

Each map entry holds a state, a local page and a count of accesses in
flight. The states are given in the following table.

==========  =================================================================
State       Meaning
==========  =================================================================
UNMAPPED    No page. Reads return zeros and allocate nothing.
CLEARING    Waiting for a grant, or clearing the granted page's 8 rows
RESIDENT    Page mapped. Reads and results proceed.
SPILLING    Chosen as victim. Accesses get RETRY or wait, in-flight count
            draining.
SPILLED     No local page. The contents are being copied out or lie in L1.
FILLING     Fill started, waiting for the data to be written
==========  =================================================================

Transitions
-----------

Page state changes only in the unit that translates the page: the partition
map for register pages and the load/store crossbar for threadgroup and tile
pages. The allocator only proposes. The transitions are given in the
following table.

==========  ==========  ==========================================================
From        To          Cause
==========  ==========  ==========================================================
UNMAPPED    CLEARING    Result write (EVT_FAULT), or load/store write
CLEARING    RESIDENT    Grant received and 8 rows cleared
RESIDENT    SPILLING    Victim proposal accepted
SPILLING    SPILLED     In-flight count zero, acknowledgement sent
SPILLED     FILLING     First access (EVT_FILL)
FILLING     RESIDENT    Fill data written (CMD_FILLED)
RESIDENT    UNMAPPED    Release (EVT_FREE)
SPILLED     UNMAPPED    Release (EVT_DROP)
==========  ==========  ==========================================================

Faults, retries and fills
-------------------------

A result write to an unmapped page raises a fault. The allocator grants a
page, the partition clears its eight rows, and only then does the entry turn
resident and the write proceed. Clearing comes first because a granted page
still holds its previous owner's data, and after power-up its rows are
unknown.

A request to a page that is clearing, spilling, spilled or filling is answered
RETRY and the quadrant replays it. A request to a spilled page also starts a
fill. Fills started by reads go one at a time in each partition, so a read
that cannot start its fill at once leaves the entry owed one, one flag per
map entry. Owed entries are filled in rounds, each in key order, and an
entry owed during a round waits for the next, so a read's fill starts after
at most the fills owed before it and those of its own round, whatever the
timing of the replays.

Each page with refused reads waiting also has a record, by warp slot and
virtual page, that counts those reads. A partition keeps up to 24 records
in the order of their latest refusal. The quadrant marks a read that it
sends again after RETRY (``q_req_again``), because the partition cannot
otherwise tell a second read of a register from the first one sent again:
the tag, the interval and the order are the quadrant's to choose. A refused
new read adds 1 to its page's count and a refused read sent again leaves
it, either one making a record with a count of 1 when the page has none and
moving the record to the front. A read sent again that is answered OK takes
1 off and ends the record at 0. The release ends the record of a page when
it unmaps the entry. While a record names a page, the page is not spilled,
so a refused read is answered OK the first time that it is sent after its
page turns resident, whatever other accesses to the page or the register
do. The exception is a read behind a waiting half of the same register.

Records are kept per page because pages, not reads, are what a partition
holds for waiting reads, and any number of reads may wait on one page (the
two sources of an instruction often lie in one page of a warp). The count
keeps the page until its last waiting read comes back, although another
read or result of the page can be served first and a second read of the
page can be answered first. A record names the page and not the register,
because every read of a page needs the same page. The count is exact, so a
record ends as soon as the last read that it counts is answered OK, and the
page then takes nothing from the pages kept for waiting reads. A quadrant
can keep any number of reads of a page waiting by sending new ones and
holding back the refused ones, so the partition holds the quadrant back
instead of letting the count run over. From a count of 32 it accepts no
result half, and no request while the page is not resident or a read has
hit a waiting half. The reads already accepted and the at most four halves
already buffered then raise the count to at most 52, within its 6 bits,
and once the page is resident no read of it is refused except behind such
a half. Every hold ends without a request or a result, through the page's
owed fill or clearing and the hit half's write, so the quadrant's refused
reads can then come back. Records are limited, and replaced oldest first,
because a quadrant may hold back refused reads while it sends one of them
again, and pages held for reads that are not being sent must not take
every page of the partition. A partition keeps pages for 24 waiting
accesses, its own reads and the load/store crossbar's records together.
The crossbar holds at most 8 records, and a page that one names can be
filled into any partition, so each partition counts all of them: with K in
use it keeps at most 24 - K records of its own, and drops the one refused
longest ago while it holds more. That leaves at least 8 of its 32 pages for
victims and for pages being filled or cleared. While reads have waited on
no more than 24 - K pages at one time since a read's page last had none
waiting, the read's page keeps its record and the read is counted, however
many reads wait on each page and in whatever order and at whatever
interval they are sent. After reads have waited on more pages, a record can
be dropped, and a read of that page refused again starts a count of 1,
which another read of the page can end while the first still waits,
because the partition cannot tell which read a count holds. Beyond the
pages that a partition can keep, no design can give every waiting read
this bound. When a quadrant waits on more pages than the partition can hold
and sends one read while it holds back the others, a page held for a
held-back read must be given up, and the partition cannot tell that
quadrant from one that sends the held-back read next.

Results are never dropped for a valid warp slot. A result half waits in the
half-buffer until its page is resident, and ``q_res_ready`` falls once the
buffer is full. A result or release for a warp slot at or
above ``WARP_SLOTS`` is dropped and logged, and an operand request for one is
answered ERROR.

Spill commit
------------

A spill is committed by the translating unit, never by the allocator. The
allocator proposes a victim (CMD_SPILL for a register page). The unit accepts
it only if the entry is resident, maps that page, has no release pending,
no read record or refused read on its way to one, and no result half waiting
to be looked up. A page that the
pending release names is judged by the release alone. It marks the entry spilling in one cycle and answers RETRY
from then on. A result half of that page waiting in the half-buffer is written
out at once, alone. The unit then waits until the entry's in-flight count is
zero, half-buffer, read-merge-write and crossing link included, and only then
acknowledges (EVT_SPILL_ACK). Any other case is refused (EVT_SPILL_REFUSE) and
the allocator proposes another page.

After the acknowledgement the spill/fill engine reads the 16 beats over the
memory port and sends them to L1. The allocator frees the page after the last
read response. A page held by a read record is never a victim, so two
sources cannot evict each other forever.

Release
-------

A release names virtual pages of one warp slot. They are handled one at a
time, lowest first. A page is handled only when it is not clearing, spilling
or filling and no half of it is in the half-buffer, and a buffered half of a
named page is written out first. ``q_rel_ready`` stays low until the last
named page is handled. A resident page is returned to the allocator
(EVT_FREE), a spilled page is dropped (EVT_DROP, the L1 copy is abandoned)
and an unmapped page is left alone.

Top units
=========

Page allocator
--------------

The allocator (``dsa_alloc``) keeps a 32-bit free mask for each partition and
a 128-entry owner table (kind, quadrant, warp slot, virtual page, valid). It
answers partition faults and fills and the load/store crossbar's allocation
requests. A register page of quadrant q is taken from partition q.

Three pages of every partition are kept for registers, so that a two-source
instruction and its result can always be resident together. A threadgroup or
tile page may therefore be taken from a partition only if it has at least four
free pages. Among those partitions the one with the most free pages is taken,
and ties go in the order 0, 2, 1, 3. The allocator takes one action per
cycle, frees before allocations, and gives the lowest free page of the chosen
partition. Each partition event is taken at once, and faults and fills wait
in a queue of four per partition, in arrival order. The free masks are
written one cycle after each decision, and the lowest free page of each
partition is registered, so a partition is given no page in the two cycles
after an allocation. When no partition has more than 3 free pages, a threadgroup or
tile allocation spills victims in the partition with the most free pages.

A waiting threadgroup or tile allocation or fill takes turns with register
faults and fills. In its turn, victims are spilled in the partition with the
most free pages, that partition's freed pages are kept from register needs
while the load/store need waits, and the load/store need is served ahead of
every register need. Once it is served, register needs take the next turn,
which lasts until every partition that is out of pages with a register need
waiting has been granted a register page in it. A load/store need therefore
waits for at most one register turn, and a starved partition is granted a
register page in the register turn under way or, after one load/store turn,
in the next.

When a partition has no page to give, the allocator proposes a victim of
any kind, round-robin among that partition's resident pages, to the unit
that translates it: the partition (CMD_SPILL) for a register page, the
load/store crossbar for a threadgroup or tile page. Partitions that are out
of pages with register needs waiting take victims round-robin, and the
order moves only on victims proposed for them. One proposal is
outstanding at a time, and proposals are made only while the spill engine is
idle. A refused proposal moves on to the next resident page.

Spill/fill engine
-----------------

The spill/fill engine (``dsa_spill``) copies pages between the partitions and
L1 through two 64x256 staging macros. A page is 32 words of 256 bits, so each
macro holds two pages and the engine has four page buffers. Buffer 1 shares
macro 0 with the spill buffer, so at most one writer may use that macro at a
time. A fill into buffer 1 is not requested while a spill copy runs, from its
first read to its last write, and a spill copy issues no read while buffer 1
still has beats owed by L1. Each macro then takes at most one write in any
cycle, and no write waits. A spill copy can wait for buffer 1's fill (L1's
latency plus 32 cycles), and a fill into buffer 1 for one spill copy.

Buffer b lies in macro b[1] at rows {b[0], word}. Buffer 0 is kept for
spills, one spill at a time, and buffers 1 to 3 hold fills. A fill request is
sent only when its destination page has been allocated and a buffer is
reserved for it, so fills into a full partition can never take every buffer
and stop the spills they wait for. A spill reads the page over the
partition's memory port into buffer 0, the page is freed once it is copied
in, and the engine then sends a header beat and 32 data beats on
``l1_spill``. A fill
receives 32 beats on ``l1_fill``, writes the 16 page beats over the memory
port and then sends CMD_FILLED, or marks the load/store translation resident.
Spill messages leave in the order of their acknowledgements.

Copies to and from partitions 0 and 2 cross the crossing link (section
5.4). The page copy times measured in simulation of the RTL are given in the
following table.

===========================  ==================  ==================
Copy of one page             Partitions 1 and 3  Partitions 0 and 2
===========================  ==================  ==================
Spill copy out of the banks  146 cycles          290 cycles
Fill write into the banks    72 cycles           141 cycles
===========================  ==================  ==================

Both L1 links are 256 bits wide with beat credits. The spill link also carries
fill requests, which have a credit of their own so that they never wait
behind spill data. A fill request for a page is held until every spill beat
of that page has had its credit returned. Tags on the memory port mark the
engine's accesses in bit 6 and its writes in bit 5, and carry the beat in
bits [3:0]. A load/store access goes out with tag {0, ls_req_tag}.

Load/store crossbar
-------------------

The load/store crossbar (``dsa_lsx``) takes 512-bit accesses to threadgroup
and tile pages (virtual pages 0 to 31 and 32 to 63), translates the 6-bit
virtual page and sends the beat to the owning partition's memory port. The
crossing link carries the beats to partitions 1 and 3.

The translation data (PPN and owner) lies in the 64x28 macro. Each entry's
valid and state bits are flops cleared by the core reset, so nothing in the
macro is trusted after a reset or scan. An access to a page that is not
resident is answered RETRY. A write to an unmapped page allocates a page,
which the partition clears (CMD_CLEAR) before it turns resident. The
crossbar starts one allocation or fill at a time. An access that would
start another meanwhile leaves its entry owed one, and owed entries start in
rounds in the order of their virtual page, as in the partitions. An access
whose translation owner field does not match its virtual page is answered
ERROR and logged.

Each access answered RETRY is recorded by virtual page, beat and operation,
one record for each refused access, in 8 records kept in the order of their
latest refusal, renewed by an access sent again and replaced oldest first.
The load/store unit marks an access that it sends again
(``ls_req_again``). The number of records in use goes to every partition,
which keeps that many fewer records of its own (section Faults, retries and
fills). A page with a record is refused as a victim until the
access has been sent again to its partition, and a
page named in a pending TG_RELEASE is refused as well. Victim proposals and
translation updates from the allocator are registered on arrival, which
adds a cycle to each.

Crossing link
-------------

The crossing link joins the west strip and the east column. The eastward
direction carries load/store requests to partitions 1 and 3 and the read
data of spill copies from partitions 0 and 2. The westward direction
carries spill reads and fill writes to partitions 0 and 2 and the load/store
responses of partitions 1 and 3. Each direction has the wires in the
following table, 140 in all, and uses one corridor.

===============  =====  =====================================================
Wire             Width  Meaning
===============  =====  =====================================================
valid            1      Flit valid
response         1      1 for a response, 0 for a request
last             1      Last flit of a message
head             8      Byte i of the head word on flit i
data             128    Chunk i of the 512-bit beat on flit i
credit           1      Runs the other way, the request slot is free again
===============  =====  =====================================================

A request head word is {mask[15:0], beat[3:0], page[4:0], tag[5:0], high},
where high selects the upper partition at the far end (2 or 3). A response
head is {tag[5:0], high} in its head byte. Write requests and read
responses take 4 flits. Read requests and write acknowledgements take one
flit, with the whole head in data bits [31:0]. When a request and a
response both wait, the sender alternates between them.

A request is sent straight from its source register, which holds it until
the last flit has left. Each receiver has one request slot, so each sender
has one credit. Responses need no credit. Each end keeps two response slots
and one 512-bit register for read data from its own partitions, and a
request from the link is passed to a memory port only when its response has
a slot (a read only when no other read holds the register). Every wire of
the link runs from a flop to a flop across its corridor.

Control registers
-----------------

The control registers (``dsa_csr``) form an AXI4-Lite slave on ``aclk``.
Counters and the error log run on ``clk`` and are read over the synchronous
1 ns path from a ``clk`` edge to the next ``aclk`` edge. Each AXI write that
acts in the core acts as one ``clk`` pulse, qualified by a phase flop that
compares the ``aclk`` toggle flop with a delayed copy. ``aresetn`` passes two
``aclk`` flops before it reaches the slave. The 512-bit data registers are
clock gated. No synchronizers are used, because the two clocks are related. The register map
is given in the Storage Allocator Interface (section Control registers).

Protocol decisions
==================

This specification leaves the order of requests that meet on one register, page, bank
or table entry to the interface. The rules settled there are summarized in
the following table with the reason for each. The Storage Allocator Interface
(section Order where requests meet) gives the exact cycles.

==================================  ==================================================
Decision                            Reason
==================================  ==================================================
A read sees every result half       Reads and writes of one row keep lookup order,
accepted up to the edge after its   and a read that finds a buffered half of its
own, or gets RETRY                  register retries and flushes it, so the map
                                    and arbiter need no bypass.
Transfers accepted up to the edge   The map decides the command in the same
after CMD_SPILL act before the      cycle as those transfers' last lookup stage.
spill, later get RETRY or wait
A buffered half is written alone    Otherwise the spill waits for the half, the
when its page is marked spilling    half for its partner and the partner for the
                                    page.
A release acts only with no         A half in flight would otherwise land in the
access in flight on a named page    page's next owner.
A pending release refuses spills    The release and the spill cannot both own the
                                    entry.
A fill request waits for the        L1 would otherwise answer from an older copy.
credits of every earlier spill
beat of its page
L1 gives all its initial credits    The engine is in reset until then, and it
two edges or more after ``rst_n``   counts a credit as a return only while a sent
is sampled high, and before the     message is short of credits.
first spill header
A freed page can be granted from    The masks are written and their lowest free
the third edge after the free       pages registered off the decision path, and a
                                    partition waits two cycles after each of its
                                    allocations, so a page is never granted twice.
The memory port holds one beat      A spill read or fill write never needs a
at a time, and a background bank    response reordered, and no beat starves.
cycle waits at most 16 cycles
A counter read returns the value    The read is captured at the next ``aclk``
after the ``clk`` edge in the       edge over the 1 ns path.
middle of the read's ``aclk``
cycle
A clear wins over an event in the   The counter logic stays one priority mux.
same cycle, which is lost
A write acting in ``clk`` during    The ``clk`` side reports whether it acted, so
core reset answers SLVERR           no write is lost without an error.
Operand and load/store responses    Every operand request takes its bank cycle,
leave in request order              and the crossbar drains one partition before
                                    answering from another.
==================================  ==================================================

Model-checking results
----------------------

.. include:: model_findings.rst

Clocks
======

The block has two clocks, given in the following table. The partitions have
``clk`` alone.

======  ==========  ==========  ======================================================
Clock   Frequency   Period      Source
======  ==========  ==========  ======================================================
clk     1.0 GHz     1.0 ns      Core clock
aclk    500 MHz     2.0 ns      ``clk`` divided by 2 upstream, rising edges aligned
======  ==========  ==========  ======================================================

The two clocks are declared related. Each transfer between them is a
synchronous path of 1 ns, from a ``clk`` edge between two ``aclk`` edges to
the next ``aclk`` edge, or from an ``aclk`` edge to the next ``clk`` edge.
A port on ``aclk`` is timed against ``aclk`` at the block boundary.

Resets
======

Both resets are synchronous and active low, and both are sampled at rising
edges. ``rst_n`` resets the core (``clk``) domain and ``aresetn`` the AXI
(``aclk``) domain. They can be asserted in any order and can overlap.

At the top, ``rst_n`` enters a two-stage pipeline (``dsa_reset_pipe``). Its
second stage has two copies, both loaded from the first stage. One is placed
in the west strip and drives the west strip's units and, through one more
flop for each partition, the partition's ``rst_n`` input. The other is
placed in the east column and drives the east column's units, so that
their reset net stays inside the column and the one net across the die is
the single load from the first stage to the copy. Inside the partition the
reset passes two more stages (``dsa_part_reset``). Each level's ready and
credit outputs come from a reset-done flop that rises one cycle after its last
stage releases. The top's reset-done flop rises only after every partition's
reset-done has risen, through a delay chain of matching depth, because the
top cannot see into a partition. The top's ready and credit outputs load the
reset-done flop ANDed with the first reset stage, so they fall one cycle
before the top's units enter reset.

The minimum reset lengths are given in the following table.

=========  ============================  ================================================
Reset      Minimum asserted length       Covers
=========  ============================  ================================================
rst_n      16 ``clk`` cycles             Five flops to the deepest partition logic, 4
                                         cycles for the ``aclk`` side to see the core
                                         reset-done fall and drop its readies, and 4
                                         cycles for a write already on its way to
                                         ``clk`` to meet the reset, 13 cycles in all
aresetn    8 ``aclk`` cycles (16 clk)    The slave's reset stages, a pending response and
                                         a write pulse on its way to ``clk``, about 5
                                         ``aclk`` cycles in all
=========  ============================  ================================================

A reset of the core domain alone (``aresetn`` high) clears all core state:
the maps, the allocator's free masks (all pages free) and owner table, the
spill/fill engine and its link credits, the load/store translation valid and
state flops, the counters and the error log. The L1 links restart with the
core reset at both ends. The AXI slave keeps its state, but its ready outputs
are low while the core is in reset or not yet reset-done. A write already
accepted is answered SLVERR if it would act in ``clk`` while the core is in
reset. A read of a ``clk`` register accepted before the reset completes
normally and may return the cleared value.

A reset of the AXI domain alone (``rst_n`` high) clears the slave's state,
its pending responses and CTRL (counters enabled). The core keeps running and
the counters keep counting. A write accepted before ``aresetn`` was sampled
low acts at most once.

No port accepts a transfer while the logic behind it is in reset. The cycle
at which each ready output rises after a reset is given in the Storage
Allocator Interface (section Resets at the ports).

Modes and scan
==============

The block has the two modes given in the following table.

======  =========  ==============================================================
Mode    scan_en    Clocks
======  =========  ==============================================================
func    0          ``clk`` 1.0 GHz, ``aclk`` 500 MHz
shift   1          Both clocks at 100 MHz (10 ns)
======  =========  ==============================================================

All flops are scan flops, and each clock gate is an ICG (behind
``dsa_clock_gate``) whose test enable is ``scan_en``. The chains are given in
the following table.

==========  ======  ===========================================================
Level       Chains  Contents
==========  ======  ===========================================================
dsa_part    4       Partition flops, ``scan_in[3:0]`` to ``scan_out[3:0]``
dsa_top     18      Chains 4n to 4n+3 pass through partition n, chain 16 holds
                    the top's ``clk`` flops, chain 17 the top's ``aclk`` flops
==========  ======  ===========================================================

The top's own chains are split by clock so that no chain shifts from one clock
to the other. The flow's constraints leave ``scan_en`` free so that shift
paths get hold repair. Sign-off holds it by case analysis in each mode.

Floorplan
=========

Partition
---------

Partition width and height are multiples of 8.64 um, the common multiple of
the cell site, a row pair and every routing pitch. The eight bank macros are
16.72 um by 84.0 um. The partition is sized from the following figures.

=====================================  ===============================
Item                                   Value
=====================================  ===============================
Outline                                172.80 um x 155.52 um
                                       (20 x 8.64 by 18 x 8.64)
Core, 1.08 um margin on the south and  171.18 um x 153.90 um,
west, 0.54 um on the north and east    26,344.60 um2
Macros, 8 x 16.72 um x 84.0 um         11,235.84 um2
Core less macro footprints             15,108.76 um2
Cell area at 46% utilization           6,950.03 um2
Cells and taps at first placement      6,633.5 um2 (43.9%)
=====================================  ===============================

The first estimate was 164.16 um by 146.88 um (19 x 8.64 by 17 x 8.64). It
allowed 5,923 um2 of cells for the 26,000 cells estimated, a mean of
0.228 um2. The first placement, at 16 warp slots, gave 42,716 cells with a
mean of 0.152 um2, or 6,508.9 um2 and 124.6 um2 of taps. That is 54.3% of
the first core less its macros before hold buffers and the clock tree are
added, so each side grew by one 8.64 um step. In the present outline the
same cells take 43.9%, which leaves 317 um2 below 46% for hold buffers and
the clock tree. The core keeps 1.08 um from the south and west edges, where
its origin sets the rows and the supply straps, and 0.54 um from the north
and east edges.

The macros stand in one row near the inner horizontal edge, in four pairs
whose pin edges face a common channel of 4.66 um. The row is 154.10 um long,
channels included, and starts 17.28 um from the outward edge. The strip
at the outward end carries the memory port's read data to its pins and
holds the memory-port logic. The row's lower edge lies 18.73 um above the
inner edge, so that the memory port's write data reaches each channel
through the strip below it. The 52.79 um between the row and the quadrant
edge hold the map, arbiter and collector. The crossbar leaves the pin
channels on M5 and M6 over the macros. The macros' clock pins are driven
from the register tree, not a separate tree, to keep their hold repair
small.

Die
---

The die is 500.40 um by 339.84 um (1.47:1). Its columns and rows are given
in the following table, from west to east and from south to north.

=====================  =========  ==============================================
Column or row          Size       Contents
=====================  =========  ==============================================
West strip             43.20 um   Load/store crossbar, translation macro,
                                  control registers, memory-port arbiters of
                                  partitions 0 and 2, west end of the crossing
                                  link
West partitions        172.80 um  Partitions 0 and 2
Vertical channel       11.52 um   Clock entry, clock trunk
East partitions        172.80 um  Partitions 1 and 3
East column            100.08 um  A fifth of the width. Keep-out at the north
                                  end. Allocator, spill/fill engine, staging
                                  macros, L1 links, memory-port arbiters of
                                  partitions 1 and 3 and the east end of the
                                  crossing link below it.
Width                  500.40 um  43.20 + 2 x 172.80 + 11.52 + 100.08
South corridor         11.52 um   East-west wires, the port buffers of
                                  quadrants 0 and 1 in a 2.97 um band along
                                  the south edge, and a 2.88 um repeater
                                  band above it
South partitions       155.52 um  Partitions 0 and 1
Horizontal channel     11.52 um   East-west wires, and their repeaters in a
                                  2.88 um band along the middle
North partitions       155.52 um  Partitions 2 and 3
North strip            5.76 um    Port buffers of quadrants 2 and 3
Height                 339.84 um  11.52 + 2 x 155.52 + 11.52 + 5.76
=====================  =========  ==============================================

The east column is a fifth of the width, so the width is five fourths of
the rest, (43.20 + 2 x 172.80 + 11.52) x 5 / 4 = 400.32 x 1.25 = 500.40 um,
and the column is 100.08 um wide. The first estimate of the die was 450.0 um
by 316.8 um, with a 20.16 um west strip, a 90 um east column and no north
strip. It grew with the partitions, with the north strip and with the west
strip. The west strip is 43.20 um because every load/store beat and both
west memory ports cross it vertically at the horizontal channel. Bit k of
the load/store write data goes to bit k of the memory ports of partitions 0
and 2, which lie mirrored about the channel, and the read data of both comes
back to one set of pins, so about 1,300 wires cross the channel's height in
the strip whatever the pin order. At 28.80 um, global route counted 1,466 to
1,889 such wires against about 1,690 vertical tracks on M3, M5 and M7
(run top-place-3). At 43.20 um the strip has about 2,510, of which global
routing takes 75% as capacity. The translation macro sits against the west
edge just south of partition 0's memory pins, out of that crossing. The die
is wider than the 1.4:1 of the first estimate because of this strip and of
the east column, which grows with it, and its ratio is 1.47.

The keep-out is the 100.08 um square at the north end of the east column
(x = 400.32 um to 500.40 um, y = 239.76 um to 339.84 um), for the core's
process monitor and thermal diode. It takes no cells and no routing below
M8. Partition 3 spans y = 178.56 um to 334.08 um, so 61.20 um of its east
edge stays free. The east column below the keep-out is 100.08 um by
239.76 um (23,995 um2).

Each channel is 11.52 um, within the 12 um allowed. The east column is
wider than the top's logic needs because the keep-out sets it. The top's
logic is placed in fenced regions next to its pins, as the following table
shows. Each fence is sized so that its cells fill 48% of its rows once scan,
port, hold and repair buffers are added, from the growth seen between the
synthesized and the routed cells of each region (1.26 in the west strip and
1.16 in the east column), with a margin. The reset pipeline is fenced with
the west strip's units, so that a wide fence cannot push its first stage
away from ``rst_n``.

=============  ==========================  ===================================
Region         Span                        Contents
=============  ==========================  ===================================
West fence     West strip, about the       Load/store crossbar, control
               horizontal channel          registers, west end of the crossing
                                           link, reset pipeline
East fence     East column, down from the  Allocator, spill/fill engine, L1
               keep-out                    links, east end of the crossing
                                           link, east reset copy
Link, west     South end of the west       Receiving flops of the link's
               strip                       westward direction
Link, east     South end of the east       Sending flops of the link's
               column                      westward direction
=============  ==========================  ===================================

The rest holds corridors, decap and fill.
No row lies on the die's south or north edge, where its outer rail could not
be reached by a strap.

Partition placement
-------------------

The partitions form a 2x2 array. The southern pair mirrors the northern pair
and the eastern pair mirrors the western pair. Origins lie on a 2.88 um grid,
as the following table shows.

==========  ========  ===========  ====================  ================
Partition   Position  Orientation  Origin (um)           Quadrant edge
==========  ========  ===========  ====================  ================
2           NW        R0           (43.20, 178.56)       North
3           NE        MY           (227.52, 178.56)      North
0           SW        MX           (43.20, 11.52)        South
1           SE        R180         (227.52, 11.52)       South
==========  ========  ===========  ====================  ================

Both levels set the M4 to M7 tracks at half-pitch offsets, so that the pins of
mirrored copies fall on the top's tracks. A script holds every partition pin
centre to a top track.

Pin edges
---------

The partition's pins, given for the R0 copy (partition 2), lie on the edges
in the following table.

=========================  =================================================
Pins                       Edge
=========================  =================================================
Quadrant ports             North (outer horizontal) edge, in the quadrant's
                           bit order
Memory and page-control    West (outward) edge, within 55 um of the south
                           end, at one-track spacing on M4 and M6
clk                        South-east corner, nearest the die centre
rst_n, scan                West (outward) edge, inside the memory window,
                           between the write data and the page-control pins
Supply                     M6 straps
=========================  =================================================

The 55 um window holds 1,145 M4 and 859 M6 tracks, so the 1,105 memory and
page-control pins take about 55% of them and fit in the 61.20 um that the
keep-out leaves. The
top's pins lie on the edges in the following table.

=========================  =================================================
Pins                       Edge
=========================  =================================================
Quadrants 0 and 1          South, over partitions 0 and 1
Quadrants 2 and 3          North, over partitions 2 and 3
Load/store, AXI4-Lite      West
Resets and scan            West
L1 spill and fill links    East, below the keep-out
clk, aclk                  South, in the vertical channel
=========================  =================================================

The north and south edges each carry 3,234 quadrant pins.

Top routing
-----------

Top routing may cross a partition only on M7, which runs north-south, so
east-west wires use the horizontal channel and the south corridor. Each has
240 M4 and 180 M6 tracks, about 420 in all, and neither is planned above 60%
of them. The crossing link (section 5.4) carries load/store beats to
partitions 1 and 3 and spill and fill beats to partitions 0 and 2, at 128
bits in each direction, one direction in each corridor. The eastward
direction uses the horizontal channel. The westward direction uses the
south corridor, because its sending and receiving flops are placed at the
south end of the east column and of the west strip. Its 140 wires take a
third of a corridor's tracks. The page-control ports of partitions 0 and 2
and the other traffic to the east column share the remaining tracks.

Power grid
==========

The partitions use M1 and M2 rails with M5 and M6 straps, and their supply
pins are the M6 straps. The top adds an M7, M8 and M9 mesh, fed at M9 points
on a 50 um pitch for each rail. The M7 straps lie between the reserved M7
tracks, in groups that repeat every 10.8 um for each rail, as M7 also
carries the top's north-south signals. M8 and M9 carry supply only, because
the current of a 50 um by 50 um area has to gather into each feed point.
Every 10 um each rail has a 4 um M9 strap, a 2 um M8 strap (the layer's
widest) and a 1 um M8 strap in the gap between the wide ones. Each feed
point lies on a crossing of its rail's M8 and M9 straps, at (22.5 + 50i,
2.5 + 50j) um for VSS and (47.5 + 50i, 27.5 + 50j) um for VDD, so every
partition's middle lies within 18 um of a feed column of each rail. Eight
M7 straps, VDD and VSS in turn, run down the middle of each partition,
joined to every supply pin below and to the M8 straps above, and two M5
straps of each rail cross the middle of each SRAM in the same way. M8 and
M9 pass over the keep-out, and nothing below M8 enters it.

The static IR drop limit of 3% per rail is divided between the levels,
because their drops add: 2.0% for the top and 1.0% for a partition. The
macro power used for the IR analysis rests on the budgets in section 14 and
is an estimate.

M7 straps
---------

Every fifth M7 track is reserved, so reserved tracks lie 0.32 um apart and
a minimum-width wire on one takes 0.032 um. Between the footprints of two
reserved tracks 0.288 um are left. M7 takes only the widths of its width
table (0.032, 0.16, 0.288, 0.416 and 0.544 um), and a V6 cut must be as
long as the M7 wire above it is wide. A 0.288 um strap would meet both
footprints, so each strap is 0.16 um wide and lies in the middle of a gap,
0.064 um from each footprint. It holds two columns of V6 and V7 cuts at
the grid's cut pitch of 0.078 um, where a 0.544 um strap held seven.

The mesh keeps its 10.8 um pitch for each rail, so that every strap keeps
its crossings with the M8 straps above and with the M6 straps and
partition pins below. The grid generator draws 0.544 um straps, and the
flow replaces them after placement and before global route. Each group of
straps takes every gap inside the footprint of one generated strap,
widened by one reserved pitch on each side, and carries that strap's vias.
A gap where no via would land on a shape below or above stays empty. The
four straps that run down each partition's middle form one group of eight
gaps, which take VDD and VSS in turn, so that each rail has a strap within
0.19 um of the partition's middle. The drop analysis takes a partition's
current into the middle of each supply pin, and the current then runs
along the 0.16 um M6 pin to the nearest strap of its rail.

The number of gaps was set by the top's share of the drop. The following
table gives the drop of each layout tried, from the sign-off command's
drop analysis at the M9 feed points. Figures rest on the SRAM power
budgets and are estimates.

==========================================  ======  ======  ======  ======  ==================================
M7 straps                                   Straps  Vias    VDD     VSS     Worst point
==========================================  ======  ======  ======  ======  ==================================
Release 1.0, 0.544 um, top-signoff-4        110     12,262  1.76%   1.55%   Middle of ``u_part2``'s pins
One per gap in each footprint, eco1-ir-1    133     15,034  2.34%   2.13%   Middle of ``u_part0``'s pins
Middle groups of eight, eco1-ir-2           149     17,902  1.97%   1.87%   Translation macro, west strip
Widened one pitch, eco1-signoff-2           658     40,349  1.65%   1.49%   Middle of ``u_part2``'s pins
Widened, before routing, top-signoff-11     336     40,276  1.65%   1.57%   Middle of ``u_part2``'s pins
==========================================  ======  ======  ======  ======  ==================================

The three middle layouts were drawn on release 1.0's routed top, where a
strap beside a signal wire was cut, so a strap count there counts pieces.
In the first the nearest VDD strap lay 0.45 um and 1.15 um from the middle
of ``u_part0``'s pins, along which 3.1 mA flows. The middle groups cure
that. In the second, the translation macro in the west strip is fed
through V6 crossings of two cut columns in place of seven. Widening each
group restores the cuts at a crossing to about the old count. The flow now
draws the widened groups before routing, and its layout drops 1.65% on VDD
and 1.57% on VSS, the worst VSS point at the translation macro. Summed with
the partition's 0.55% and 0.48%, the drop is 2.20% on VDD and 2.05% on
VSS, against 3% per rail.

A minimum-width wire on a reserved track beside a strap is 0.064 um from
it. That meets the rule deck's M7 spacing of 0.032 um, but the router's
spacing table asks 0.072 um beside a wire wider than 0.033 um, so a router
that keeps that table will not use a reserved track beside a strap. The
partition's M6 straps lie between its reserved tracks in the same way.

Clock plan
==========

Both clocks enter at the south edge in the vertical channel. Each partition's
clock pin lies at the corner nearest the die centre, so one ``clk`` trunk on
M6 and M7 runs north up the vertical channel to all four, with branches to the
west strip and the east column. ``aclk`` follows the same route to the west
strip, and its tree is balanced to the same insertion delay as ``clk``, so
the transfers between the clocks see no more than the block's skew.

The insertion delay budget of 600 ps is split into 250 ps for the top trunk
and 350 ps for the partition tree. The skew budget of 100 ps covers all
registers of the block, ``aclk`` registers included, and is split into 40 ps
within each partition, 30 ps among the top's registers and 30 ps between the
levels. Above the leaf buffers, clock nets route on M5 and M6 in partitions
and on M6 and M7 at the top.

Manufacturability rules
=======================

Three rules from the GPU's yield review are applied by one script from the
installed kit, as tightening only. They are given in the following table.

====  ================================================================
Rule  Requirement
====  ================================================================
1     Clock nets above the leaf buffers route on M5 and M6 in
      partitions and on M6 and M7 at the top
2     Every cell with four or more signal inputs has one site of
      padding on each side
3     Every fifth track of M6 in partitions and of M7 at the top is
      left free for the core's own wires
====  ================================================================

A report from the final routed databases shows no block wiring on reserved
tracks, every listed cell padded and no clock trunk below its allowed layers.

Budgets
=======

The main budgets are given in the following table.

=============================  ===========================================================
Item                           Budget
=============================  ===========================================================
Partition utilization          46% of the core less macro footprints, SRAM hold buffers
                               and scan included
Top logic utilization          48% of the fenced regions that hold the top's logic
Insertion delay                600 ps for ``clk`` and ``aclk``, clock port to any
                               register: top trunk 250 ps, partition tree 350 ps
Skew                           100 ps: 40 ps in each partition, 30 ps among the top's
                               registers, 30 ps between levels
Static IR drop                 3% per rail: top 2.0%, partition 1.0%
Macro power for IR             1.5 mW per 256x128, 0.8 mW per 64x256, 0.2 mW per
                               64x28 (estimates)
SLVT share                     At most 28% of cells at each level
East-west corridors            At most 60% of M4 and M6 tracks in each
Throughput                     At least 330 instructions per 1,000 cycles for the
                               slowest quadrant
=============================  ===========================================================

The SRAM views are typical only, so their arcs carry a 10% derate, and each
figure that rests on them is marked as an estimate.

Timing targets
==============

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and at
FF. The uncertainty is 30 ps for setup and 8 ps for hold. Port budgets count
from the mean clock arrival at the port registers, so the insertion delay does
not consume them. The port delays are given in the following table.

=====================================  ==========  ===========  =============
Ports                                  Clock       Input delay  Output delay
=====================================  ==========  ===========  =============
Quadrant ports (``q<n>_``, ``q_``)     clk         450 ps       400 ps
Load/store (``ls_``)                   clk         450 ps       400 ps
L1 links (``l1_``)                     clk         550 ps       550 ps
AXI4-Lite (``axi_``)                   aclk        1.0 ns       1.0 ns
=====================================  ==========  ===========  =============

All ports of both levels are registered at its first and last flop. The
partitions route on M1 to M6, and the top on M1 to M7 with M8 and M9 for
power.
