.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the design reviews
.. ----------------------------------------------------------------------------

================
Design Review
================

.. sectnum::

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan.

First review
============

Each finding of the first review is listed in the following table with its
failing case, its severity, the fix now in the plan and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A request carrying two sources reads both half 0s from banks 0 to 3 on
       different rows, so the second leaves in cycle 7.
     - High
     - A request names one register and returns both halves in one cycle.
     - run: partition bench latency run, top bench (every read exactly 6
       cycles); partition sign-off slack at SS and FF
   * - R2
     - A page granted after another warp released it returns that warp's
       data for registers never written.
     - High
     - The partition clears the 8 rows before the entry turns resident, and
       threadgroup and tile pages likewise.
     - run: partition bench realloc and warp_range (every map entry), top
       bench pool (a released page comes back cleared); page message model
   * - R3
     - A spill proposed between the two halves of a result copies the page
       while half 1 is still to come, and half 1 lands in the new owner's
       page.
     - High
     - The translating unit marks the page spilling, answers RETRY, waits for
       zero accesses in flight, then acknowledges.
     - run: partition pipeline model, partition bench spill_split
   * - R4
     - Threadgroup pages placed in partitions 0 and 2 first leave quadrant 0
       eight pages short while 1 and 3 have free pages.
     - Medium
     - Threadgroup and tile pages go to the partition with the most free
       pages, ties to 0 and 2.
     - run: top bench exact_load (32 threadgroup pages and 24 register pages
       per quadrant, 8 threadgroup pages in each partition, no spill or fill,
       333 instructions per 1,000 cycles): passes
   * - R5
     - A one-cycle ``clk`` error pulse is missed by an ``aclk`` counter, and
       an AXI write strobe acts twice in ``clk``.
     - Medium
     - Counters and the error log run on ``clk``, and each AXI write is one
       ``clk`` pulse qualified by a phase flop.
     - run: top bench counters (single events on odd and even edges, a CMD
       clear at each AXI reset offset), reset_cross
   * - R6
     - With threadgroup pages filling a partition, a register fault finds no
       page and nothing to spill, and a result for an out-of-range slot
       waits forever.
     - High
     - Three pages per partition are kept for registers, filled pages are no
       victims until replayed, out-of-range results are dropped and logged.
     - run: page message model, top bench pool (every threadgroup and tile
       page in use, out-of-range slots), partition bench warp_range
   * - R7
     - Four fills into a full partition take all four staging buffers and
       the spills they need have none.
     - High
     - One buffer is kept for spills, a fill is requested only with a page
       and a buffer reserved, fill requests have their own credit.
     - run: page message model, top bench fills (four concurrent fills in
       every partition with one credit of each kind)
   * - R8
     - A page released while filling is granted to another warp and the
       remaining fill beats overwrite it.
     - High
     - ``q_rel_ready`` stays low while a named page is clearing, spilling or
       filling.
     - run: page message model, partition bench release_held, top bench
       pool (release during spill and fill)
   * - R9
     - After a core reset the translation macro keeps stale entries and the
       load/store port opens before the partitions leave reset.
     - Medium
     - Translation valid and state bits are flops cleared by reset, and every
       ready and credit comes from a reset-done flop.
     - run: top bench reset_core, reset_axi, reset_min, reset_cross and
       partition bench reset_traffic, reset_min, in both simulators; the
       four-state reset check on the RTL and the routed netlists of both
       levels: passes
   * - R10
     - Pins of mirrored partitions fall half a pitch off the top's M4 to M7
       tracks.
     - High
     - Both levels use half-pitch track offsets, and a script holds every
       pin centre to a top track.
     - run: partition floorplan check in CI, top floorplan script (pins on
       the top's tracks); the top routed with all four mirrored copies and
       0 router violations (top-route-2): passes
   * - R11
     - Unrelated port clocks, clocks entering on two edges, ICGs with the
       test pin held at 1 and a top chain mixing clocks fail sign-off.
     - Medium
     - Related clocks, clock entry on the south edge, ``scan_en`` left free
       in the flow, top chains split by clock.
     - run: whole sign-off of both levels in both modes (top-signoff-1):
       crossings and shift-mode hold at FF pass at both levels
   * - R12
     - The west strip came out at 8.96 um, narrower than the 14.63 um
       translation macro.
     - High
     - A 20.16 um strip, giving a 450.0 um by 316.8 um die.
     - superseded: the strip is now 43.20 um (fourth review); runs
       top-route-1 and top-route-2
   * - R13
     - The horizontal channel had about 420 M4 and M6 tracks for 540 to 610
       wires.
     - High
     - A second 11.52 um corridor along the south edge, 128-bit crossing
       link each way, at most 60% of the tracks in each.
     - run: corridor script on the routed top (top-route-6): south
       corridor 6.0% and 4.8%, horizontal channel 64.3% and 62.6% of its
       tracks: fails, listed in signoff/pending (top-route-4 had 59.5% and
       60.0%, before the repair after global route could remove buffers)
   * - R14
     - SRAM hold buffers add about 25,000 cells after synthesis, so a count
       taken there sets ``WARP_SLOTS`` too high.
     - Medium
     - Cells are counted at synthesis and at first placement, and
       ``WARP_SLOTS`` follows the placed count.
     - run: part-place-1 and the sizing record
   * - R15
     - About 1,110 memory and page-control pins must fit on the 57 um of
       partition 3's east edge beside the keep-out.
     - Medium
     - One-track spacing on M4 and M6 within 55 um of the inner corner.
     - run: partition floorplan check (pin window) in CI
   * - R16
     - An ``aclk`` tree of about 150 ps against ``clk`` registers near 500 ps
       fails hold by about 300 ps.
     - Medium
     - ``aclk`` enters beside ``clk`` and is balanced to the same 600 ps
       insertion delay.
     - run: flat timing on the routed top (top-route-2): every aclk-clk
       hold path meets at FF (worst 25.5 ps); the hierarchy clock script's
       figures are in runs/top-signoff-1

Second review
=============

A second review of the revised plan, on the same terms, found the cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A fill request for a page is served at L1 before that page's spill
       beats are stored there, so L1 returns the old copy.
     - High
     - The fill request waits until L1 has returned the credit of every
       spill beat of that page, and a returned credit means the beat is
       visible to later fills.
     - run: page message model, top bench fills (respill after release with
       a slow L1)
   * - S2
     - A spill marked between the two halves of a result waits for the
       buffered half, which waits for a partner that is held, and both stop.
     - High
     - The buffered half is written out alone as soon as the page is marked
       spilling.
     - run: partition pipeline model, partition bench spill_split
   * - S3
     - A release frees a page while a result half to it is still in flight,
       and the half is written into the page's next owner.
     - High
     - A release acts only when every named page has no access in flight,
       after any buffered half has been written out.
     - run: partition pipeline model, partition bench release_inflight
   * - S4
     - With only the core in reset, the AXI slave accepts a write whose
       ``clk`` action is lost without an error.
     - Medium
     - AXI readies stay low until both domains are out of reset, and a
       write already accepted whose action falls in reset gets SLVERR.
     - run: top bench reset_core and reset_cross
   * - S5
     - The spill link has no way to mark a fill request or to credit it
       apart from spill data, so the S1 and R7 fixes cannot be built.
     - Medium
     - A beat-type output and a second credit input give the spill link 261
       pins.
     - run: top bench fills and its L1 credit checks

Review of the grown floorplan and the crossing link
===================================================

After the first placements the partition and die grew and the crossing link
was built. The changed design (specification and interface datasheet) was
reviewed again on the same terms. The following table gives its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - A link or page-control wire across the horizontal channel runs about
       360 um with no room for a repeater, and its far-end slew is 350 to
       585 ps against the 320 ps limit at SS.
     - High
     - Repeaters are allowed in a cell band where the channels cross and in
       the horizontal channel, and those nets are repeated there.
     - open: top global route and sign-off electrical check
   * - T2
     - The port-buffer band in the south corridor takes about 105 of its
       420 M4 and M6 tracks, leaving fewer than the east-west wires need at
       60%.
     - Medium
     - The corridor is counted as 315 tracks, and the surplus east-west
       wires route over partition 3 on M7 or through the north strip.
     - run: corridor script on the routed top (top-route-6): the south
       corridor carries 25 and 20 wires on 420 tracks (6%): passes
   * - T3
     - Spill buffer 0 and fill buffer 1 share staging macro 0, so a burst of
       32 fill beats during a spill copy asks for 39 writes in 32 cycles of a
       single-port macro.
     - Medium
     - The fill buffer that shares the spill macro is requested only while
       no spill copy runs, and a copy reads only while that buffer owes no
       beat. Assertions fire on a collision or a lost write.
     - run: RTL assertions with a 32-beat fill burst held until a copy runs
       (fails on the earlier RTL); planned: top bench case
   * - T4
     - The mirrored copies run the quadrant bit order west to east for
       quadrants 0 and 2 and east to west for quadrants 1 and 3.
     - Medium
     - Stated in the integration notes: quadrants 1 and 3 are mirrored, so
       each quadrant's pins are in its own bit order.
     - doc: integration notes
   * - T5
     - The 55% pin-window figure leaves out the reserved M6 tracks, and
       60.3% of the slots are needed.
     - Low
     - Pins are placed at one-track pitch off reserved and strap tracks; the
       figure is corrected.
     - run: partition floorplan check
   * - T6
     - Partition 3's reset and scan pins above the memory window have only
       9.8 um below the keep-out.
     - Low
     - These pins lie between 55.0 and 64.8 um of the inner end.
     - open: top pin check
   * - T7
     - Every fifth M6 track reserved from the partition's first track lands
       on a different phase of the top's tracks in mirrored copies.
     - Low
     - Reserve tracks k with k mod 5 equal to 2, a set that mirrors onto
       itself.
     - run: rule report on part-route-3 and top-route-6: reserved phase 2
       of 5 in the partition, 0 segments on reserved M6 and M7 tracks at
       both levels: passes
   * - T8
     - The partition's readies are still high in the cycle that ends at the
       first edge its logic is in reset, so a transfer can be accepted then.
     - Medium
     - The readies are gated by the first reset stage, as at the top.
     - run: reset-entry check at each edge from P+1 to P+5 (fails on the
       earlier RTL); top bench reset runs
   * - T9
     - The top's ``clk`` chain holds about 6,000 flops and its ``aclk``
       chain about 120, so shift time is set by the first.
     - Low
     - Not taken: the plan splits the top's chains by clock to keep every
       chain in one domain, and a lockup latch between clocks is avoided.
     - none

Fourth review
=============

The west strip grew from 28.80 um to 43.20 um after global route found it
short of vertical tracks (run top-place-3), and the die, the west pin order,
the translation macro, the partition clock legs and the top's scan chains
changed with it. The change was reviewed on the same terms, and its findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T10
     - Global routing takes 75% of the tracks as capacity, so the 43.20 um
       strip offers about 1,880 vertical tracks against the 1,466 to 1,889
       wires counted across it at 28.80 um.
     - High
     - The load/store data pins alternate about the channel in bit order,
       so each bit lies between its two memory-port pins, and the
       translation macro leaves the crossing. The wires across the strip
       at the channel's height are counted at every global route.
     - run: top global route, strip cut figure in the congestion report
   * - T11
     - Read-data pins on M6 at two-track pitch land on the strip's M6 supply
       straps (60 of 512), and 36 of the east edge's M6 pins do too.
     - Medium
     - M6 pin slots keep one track clear of the strap pattern on both
       edges.
     - run: top detailed route and sign-off routing check
   * - T12
     - The die's ratio moves from 1.42 to 1.47, away from about 1.4:1.
     - Low
     - Taken: the strip and the east column, a fifth of the width, set it.
       The specification states the ratio and its cause.
     - doc: specification, die
   * - T13
     - Stitching left the port buffer of each top scan output floating with
       its tie cell, and the clk chain ended about 146 um from its port.
     - Low
     - The last flop drives the port buffer's input and the tie cell goes;
       the east column is walked from north to south, so the chain ends
       near its port on the east edge.
     - run: scan shift check on the top netlist
   * - T14
     - The pin table put the partition's reset and scan pins above the
       memory window, where the pin script places them inside it.
     - Low
     - The table is corrected. The pins lie 6.20 um below the keep-out at
       partition 3 in either case.
     - doc: specification, pin edges


Fifth review
============

After RTL freeze the east column got its own copy of the core reset's
second stage, because one second stage for both sides set the worst setup
path of the top after layout (runs top-route-3 and top-route-6). The change
was reviewed on the same terms: the reset cycles, the readies, the
four-state start, scan, synthesis and the placement were worked through it,
and the old and new pipelines were simulated side by side from random
states for 2,056 cycles without a mismatch. The faults found are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T15
     - The east reset copy has only an inverted output, and its inverter
       was fenced with the west units, so the east column's reset net
       crossed the die twice (placement repair read -1,514 ps on it).
     - Medium
     - The reset pipeline's unnamed gates join the fence of the flop that
       drives them.
     - run: top-route-10, placement of ``u_reset`` cells
   * - T16
     - Without a fence of its own, the copy was placed over partition 2,
       273 um west of the east column.
     - Low
     - The copy joins the east fence by name.
     - run: top-route-10
   * - T17
     - The specification said that no reset net crosses the die and that a
       flop is placed beside each partition, neither of which holds: the
       first stage now crosses to the copy, and the partition reset flops
       settle in the west strip.
     - Low
     - The specification is corrected.
     - doc: specification, resets


Sixth review
============

The page allocator was changed after RTL freeze so that a waiting
threadgroup or tile allocation or fill and the register faults and fills
take turns for victims and freed pages (run top-route-12). The change was
reviewed on the same terms by reading the allocator and the specification
and by simulating cases with the top bench and with probes of the
allocator: deadlock and livelock of each kind of need, starvation of one
kind by the other and of one partition by the others, double grants, the
three-page register reserve, command fields against the action taken, and
a core reset at three points of a turn. No page was granted twice, the
reserve held, and the turn state cleared after refusals and resets. The
faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T18
     - Every victim proposed for the load/store need moved the round-robin
       of starved partitions, so each register turn went to the same
       starved partition. Under a stream of load/store writes with all
       four quadrants over-subscribing, partitions 2 and 3 got no victim
       for about 89,000 cycles.
     - High
     - The order moves only on victims proposed for a starved partition,
       and a register turn lasts until every starved partition has been
       granted a page in it.
     - bench: ``ls_stream``
   * - T19
     - A read of a spilled page was retried more than 2,000 times in
       ``ls_starve`` on seeds 11, 18, 21 and 22 of 7 to 22 (seeds 17 and
       22 of 1 to 22 after the fix of T18). Reads of
       different spilled pages of one partition compete for its one fill
       started by a read, and the read that replays first after it is freed
       starts the next.
     - Medium
     - A read refused on a SPILLED entry leaves it owed a fill, and owed
       entries are filled in rounds in key order (seventh review). The
       load/store crossbar owes its allocations and fills in the same way.
     - bench: ``slow_read``, ``ls_owed``, ``ls_stream`` (four reads),
       ``ls_starve`` seeds 1 to 22, partition ``owed_order``
   * - T20
     - The reference model kept 4,096 cycles of writes, and results that
       waited longer in the half-buffer were reported as spilled data that
       differs from the model.
     - Low
     - The model keeps 65,536 cycles.
     - bench: ``ls_stream``
   * - T21
     - The specification said that a register turn ends at the first grant
       in the partition of its victim, and that neither kind of need waits
       for more than one turn of the other, which the first fault broke.
     - Low
     - The specification gives the turns as they now are.
     - doc: specification, page allocator


Seventh review
==============

The partition's control unit and the load/store crossbar were changed
after RTL freeze so that a read or access refused for the one fill or
allocation outstanding leaves its entry owed one. The first version served
the owed entries round-robin from the last one served. It was reviewed on
the same terms by reading the changed units, the interface and the
specification, by simulating both benches and by synthesizing the changed
units alone. Resets, two writers in one cycle, an EVT_FILL for an entry
that is not SPILLED, lost or doubled events and the starvation of commands,
releases and results by owed fills were checked and showed no fault. The
faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T22
     - The partition bench's random runs never send a read again after
       RETRY. Fills owed to those reads held their pages with replay
       pending, and random seed 3 stopped in its drain with six such pages
       and no free page.
     - High
     - The random runs send every refused read again until it is answered
       OK, as the interface now requires, and the drain reads every page at
       once.
     - bench: partition random seeds 1 to 6 and 8 to 10 (seed 7 fails on a
       gap of the model, ``signoff/pending``)
   * - T23
     - ``ls_stream`` with four reads in flight failed on seeds 2, 4, 5, 6
       and 7 on the bench's limit of 2,000 retries of one read. With every
       partition out of pages and load/store allocations streaming, each
       fill started by a read took about 5,000 cycles, and reads were
       served in their turn.
     - Medium
     - In the runs that over-subscribe the pool, a read's wait is bounded
       in cycles from the fill rule and the bench's own per-grant bounds.
     - bench: ``ls_stream`` seeds 1 to 8, ``ls_starve`` seeds 1 to 22
   * - T24
     - Replay pending is kept per entry. Another access to the entry can
       serve it after the owed fill, and the entry can then be spilled
       again before the refused read is sent again, which may repeat.
     - Medium
     - Each refused read is recorded by register, and a page with a
       record is not spilled (eighth review). Eight records in place of
       the 192 per-entry flags cost no area.
     - bench: ``replay_other`` at both levels, ``ls_replay_other``
   * - T25
     - The round-robin search from the last key served synthesized as a
       chain of about 30 cells, 51 ps short at SS before layout, and the
       crossbar's search 3 ps short.
     - Medium
     - The partition's choice looks at one map entry a cycle, in key order,
       and the debt is kept in the page field of SPILLED entries. Layouts
       with the chain, with a tree and with a two-step search missed setup
       by 124 ps or failed global routing or the utilization limit. The
       crossbar's 64 entries use a tree.
     - run: part-route-4, top-route-14
   * - T26
     - An owed fill could start for a page named in the pending release,
       and the release then waited a whole fill with ``q_rel_ready`` low.
     - Medium
     - Entries named in the pending release are left out of the choice,
       and a candidate chosen before the release was accepted is dropped.
     - bench: partition ``owed_order`` (release accepted from 8 edges
       before to 1 edge after the CMD_FILLED of the fill outstanding)
   * - T27
     - A fresh read could start its own fill ahead of entries owed in the
       two cycles before the registered choice saw them, and a fresh
       load/store access ahead of owed entries while a release held their
       start back.
     - Low
     - A fresh start goes at once only while nothing is owed.
     - bench: ``ls_owed``, partition ``owed_order`` (neither aims at the
       two-cycle window)
   * - T28
     - The interface said that the owed fill takes the event register in
       the first free cycle, but an entry is in the choice only from the
       second edge after it became owed.
     - Low
     - The interface gives the delay.
     - doc: interface, page-control handshakes


Eighth review
=============

The partition and the load/store crossbar were changed after release-7 so
that each refused access is recorded, in eight records a unit kept in the
order of the latest refusal, and a page with a record is not spilled. The
change answers T24 and two further failing cases, listed as T29 and T30.
It was reviewed on the same terms by reading the changed units, the
interface and the specification, by directed simulations of both units,
by both protocol models, and by both benches. Moving a record to the
front, the choice of a free slot, the drop of the oldest, the record and
spill edges against a delayed spill decision, a read refused on FILLING
at the edge before CMD_FILLED, the release rule and the core reset showed
no fault. Records and waiting halves hold fewer than 32 pages of a
partition, so victims remain. The faults found are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T29
     - A load/store read of beat a of a spilled threadgroup page, sent
       again 75,000 cycles after each RETRY, with a read of another beat
       of the page sent right after each RETRY. The other read was served
       first after each fill, and the page was spilled again before the
       read of beat a came back (three RETRY in 151,900 cycles).
     - High
     - The crossbar records each refused access by page, beat and
       operation, and a page with a record is refused as a victim.
     - bench: ``ls_replay_other``
   * - T30
     - One quadrant holds back one refused read of each of 39 spilled pages
       and sends a fortieth again every two cycles. The fills owed to the
       held reads took all 32 pages, each held until an access, so no
       victim was left for the fortieth read's fill (32 fill requests,
       then none for 72,872 cycles).
     - High
     - Records are limited to eight and replaced oldest first, so a read
       that is sent again keeps its record while held reads lose theirs.
     - bench: ``held_reads`` at both levels, partition ``record_drop``
   * - T31
     - A read accepted two or three edges before the edge that loads
       EVT_SPILL_ACK is refused on SPILLING, but its record arrives after
       the entry turned SPILLED, which was then owed no fill.
     - Medium
     - The spill's end also counts the refusal held in the outcome
       register and the one decided in that cycle.
     - partition ``record_drop``, pipeline model
   * - T32
     - A read refused just before a release handled its page left a
       record after the release, which refused spills of the page once it
       was mapped again. A refused read of a page named by the pending
       release also pushed out the oldest live record.
     - Low
     - A refusal makes no record while the pending release names its page,
       in its refusal cycle or in the cycle that writes the record.
     - pipeline model
   * - T33
     - In the crossbar, an access refused on SPILLING is decided in the
       cycle that ends the spill, so its record never owed the fill. An
       access refused at the edge at which its page turned RESIDENT reached
       the records a cycle after a victim proposal of the page was judged.
     - Medium
     - The spill's end and the victim check also count the refusal held in
       the outcome register, and the spill's end the one being decided.
     - directed simulation of the crossbar only; no bench run aims at
       either cycle (``signoff/pending``)
   * - T34
     - The top bench's ``fills`` run filled 30 pages for reads that were
       never sent again to leave two victims, which records no longer
       allow.
     - Medium
     - The run narrows the victims by the allocator's proposal order.
     - bench: ``fills``
   * - T35
     - Twelve records a partition put its cells at 46.1% of the core less
       the macros, over the 46% limit.
     - Medium
     - Eight records (45.2%).
     - run: part-route-5


Ninth review
============

After release-8 the records were changed to one for each refused access,
and the quadrant and the load/store unit now mark an access that they send
again (``q<n>_req_again``, ``ls_req_again``). The change answers T36 to T38.
It was reviewed on the same terms by reading the changed units, the
interface and the specification, by directed simulations of the partition
and of the crossbar's records, by the message model, and by both benches.
Record timing at R+3, the spill edges C to C+3 with refusals accepted at C
to C+3 and a delayed decision, refusals during SPILLING and FILLING and on
an unmapped page behind a waiting half, the slot choice, renewal, drop and
release ends, the reset, the warp field's width over 12 to 24 slots, the
crossbar's record ends, victim and commit checks, and the count of 16 and 8
records against 32 pages showed no fault. The faults found are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T36
     - ``dsa_top``, one quadrant crowding 40 pages into 32. A read of a
       spilled page is sent again 15,000 cycles after each RETRY, and a
       second read of the same register, under another tag, right after
       each RETRY. The second read was answered OK first after each fill,
       ended the record that both shared, and the page was spilled again
       before the first came back (RETRY after about 46,500 cycles and 4
       sends, the page filled 4 times).
     - High
     - The quadrant marks a read sent again. A refused new read makes its
       own record, and only a read sent again that is answered OK ends one.
     - bench: ``shared_read`` at both levels; message model
   * - T37
     - The same with two load/store reads of one beat of a spilled
       threadgroup page, the first sent again 75,000 cycles after each
       RETRY (RETRY after about 151,000 cycles and 3 sends).
     - High
     - As T36 at the crossbar, with ``ls_req_again``.
     - bench: ``ls_shared_read``
   * - T38
     - Up to 16 reads of distinct registers wait at once, each sent again
       exactly 20,000 cycles after its RETRY. More than 8 registers were
       refused within one interval, so records were pushed out before their
       reads came back (14 to 24 reads a run refused after their fill, the
       worst after 7 sends and 120,036 cycles).
     - High
     - Sixteen partition records, which with the crossbar's 8 hold at most
       24 of 32 pages.
     - bench: ``many_waiting`` at both levels
   * - T39
     - Twenty records filled 46.4% of the partition's core less the
       macros, and sixteen 46.1%, over the 46% limit.
     - Medium
     - Sixteen records with the warp field sized by ``WARP_SLOTS``, the
       core widened on its north and east edges, and hold repaired at
       global route only.
     - run: part-route-6
   * - T40
     - After more than 16 reads have waited, a read whose record was
       dropped and that is then answered OK ends the oldest record of its
       register, which can be a later read's. That read then finds its page
       spilled again at its first send after the fill.
     - Medium
     - The interface states the bound for reads refused while no more than
       16 (8 at the crossbar) have waited since the oldest read now
       waiting, since the partition cannot tell which read a record
       belongs to.
     - doc: interface, page-control handshakes and load/store
   * - T41
     - A refused read is sent again, marked, after a release of its page
       and a new fault of it, and renews the record of a new read of the
       same register. One record then stands for two reads, and the old
       read's answer ends it.
     - Low
     - The interface forbids sending a refused read of a released page
       again. A later read of the page is a new read.
     - doc: interface, page-control handshakes and load/store
   * - T42
     - The interface said that a result half of the entry accepted at C+2
       waits and lets CMD_SPILL go ahead, but the half-buffer's check sees
       it in the decision cycle and the command refuses.
     - Low
     - The interface says that a half accepted at C+1 or C+2 makes the
       command refuse. A refusal is safe, since the half is written to the
       resident page.
     - doc: interface, spill command and quadrant accesses

Tenth review
============

After release-11 the partition's records were raised from 16 to 24, so
that a quadrant with two refused reads for each of its 12 warp slots keeps
every record, and the load/store crossbar's records were counted in the
same 24 pages. The change was reviewed on the same terms, by reading the
proposal, the changed rules, the units and the earlier findings, and by a
small model of the 24-record store in random runs. Two reads of one
register, reads of several registers of one page, release ends with page
keys, the hold-back case, the slot order against the mask of newest
records, k changing while a spill is judged, and the owed-fill rounds
showed no fault. A read refused without a record, because a pending
release named its page, was found to end another read's record only when
it is sent again, which T41's rule forbids. The faults found are listed in
the following table, against the first version of the change, which gave
each record the partition of its page and let the crossbar take up to 24
of them. The fixes, and the record ends at the unmap through the spill
check's compare, were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T43
     - A crossbar record made in the cycle of a fill's translation update
       takes the page's old partition from the translation macro. After
       nine such pages, partition 2 counts none of the crossbar's pages
       that it holds, and with 23 held-back reads of quadrant 2 all 32
       pages are held.
     - High
     - The crossbar sends the number of its records in use to every
       partition, without a partition, since a page that a record names
       can be filled into any partition.
     - bench: partition ``shared_budget``
   * - T44
     - The crossbar counted records, not pages, and could take all 24.
       With 24 load/store reads of one page waiting, quadrant 1 kept no
       record and its reads were refused after each fill.
     - High
     - The crossbar keeps its 8 records, so a partition always keeps at
       least 16.
     - bench: top ``many_waiting`` with 24 reads
   * - T45
     - A read whose record was dropped while more reads waited than the
       records hold can end the record of a later read of its page after
       the others have been answered, so the later read finds its page
       spilled again with few reads waiting.
     - Medium
     - The interface states the bound over the time since the read's page
       last had no read waiting.
     - doc: interface, page-control handshakes
   * - T46
     - A crossbar record counts in the partition's limit three edges after
       it takes effect, so the two can hold up to three pages more than
       24 in between.
     - Low
     - Stated in the interface. Pages leave the partition's records at one
       an edge, and progress returns once they have.
     - doc: interface, page-control handshakes
   * - T47
     - Twenty-four records, each with its own match on the pending release,
       filled 46.4% of the partition's core less the macros.
     - Medium
     - Records name the page. The release ends them when it unmaps the
       entry, through the compare that the spill check uses. The core keeps
       a 0.54 um margin on every edge (45.5%).
     - run: partition layout of the change

Eleventh review
===============

The records were changed to one for each page, with a count of the reads
that wait on it. The change was reviewed on the same terms, by reading the
changed rules, the record unit and the earlier findings, by a model of the
record unit that matched the RTL at every cycle in 60 random runs, and by
108 random runs of 20,000 edges against it. Two reads of one register,
several registers of one page, refused reads without a record sent again,
the R+3 timing, refusals, answers and unmaps of one page at neighbouring
edges, a changing crossbar count and the held-back quadrant showed no
fault. The following table gives the one fault found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T48
     - With the crossbar at 8 records, a read of page A waits, 15 reads of
       page S are refused and then answered OK, and one read each of 15
       more pages is refused. S keeps its record at a count of 15, so 17
       records stand against 16 and A's is dropped with reads waiting on
       16 pages. Records of pages named by a stalled release do the same
       for as long as the release waits.
     - Medium
     - Counts are exact since the twelfth review, so S's record ends with
       its last read answered OK. A page that a stalled release names
       still counts as waiting until the release unmaps it.
     - top bench ``page_bursts``; ``signoff/pending``,
       ``record_capacity``, for the stalled release


Twelfth review
==============

The counts were made exact in 6 bits, with the result and request ports
held while a count is 32 or more, and a record ended with the last read
that it counts. The change was reviewed on the same terms, by reading the
changed rules and units and by a stand-alone stimulus of the partition in
the four-state simulator. Deadlock of the holds (an entry that must turn
RESIDENT without a request, a half waiting for its partner while results
are held, a pending release, a spill in progress, a changing crossbar
count, budget drops and reset), the bound of 52 on a count, the compare
that the RESIDENT note shares with the spill check, and the note's timing
around RESIDENT writes showed no fault. The following table gives the one
fault found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T49
     - A result half of r8 waits alone on a RESIDENT page. CMD_SPILL of
       the page and a new read of r8 are accepted at one edge. The read
       is refused on the half, and the spill, decided two edges later,
       finds no record yet and goes ahead. The new record notes the entry
       as RESIDENT, so 70 new reads of the page are refused without the
       request hold, the count wraps past 63, and the record ends with 64
       reads waiting.
     - High
     - The spill decision counts refusals on their way to the records,
       as the spill's end already did, so a record that finds its entry
       RESIDENT never sees it spilled.
     - partition bench ``spill_race``, and a bench-wide bound of 52 on
       every count
