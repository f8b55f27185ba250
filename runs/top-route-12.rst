.. ----------------------------------------------------------------------------
.. top-route-12.rst
.. The top laid out again after the allocator's turns
.. ----------------------------------------------------------------------------

==================================================
The top laid out again after the allocator's turns
==================================================

.. sectnum::

Cause
=====

A load/store write to an unmapped threadgroup page was answered RETRY for
as long as the four quadrants over-subscribed their partitions. The victim
scan went to any partition with a register need waiting before the
load/store need's partition, a freed page went to a queued register need
first, and the load/store allocation needs four free pages in its
partition, which the queued faults never let accumulate. A fill of a
spilled threadgroup page waited in the same way. The scan also took the
lowest-numbered starved partition every time, so that with partition 0
always out of pages, quadrants 1 to 3 had no result accepted.

The new bench run ``ls_starve`` shows both on the allocator of release
1.1::

  BENCH FAIL cycle 7424: load/store write of vpage 5 answered RETRY for 6001 cycles, 1000 attempts, bound 6000
  BENCH FAIL cycle 9167: quadrant 3 had no result accepted for 8000 cycles (reported once)
  BENCH FAIL cycle 9258: quadrant 2 had no result accepted for 8000 cycles (reported once)
  BENCH FAIL cycle 13425: load/store read of vpage 9 answered RETRY for 6001 cycles, 1001 attempts, bound 6000

Fix
===

The allocator now lets a waiting load/store need and the register needs
take turns (specification, section Page allocator). Starved partitions
take victims round-robin. With the mend the run passes on seeds 1 to 6:
the write is answered in 700 to 1,384 cycles, the read in 1,015 to 2,096
cycles, and no quadrant waits longer than 5,707 cycles for a result. Every
other run of both benches passes in the four-state simulator.

The change is in the top's RTL, so the top was synthesized and laid out
again from the same partition build. The layout also takes the M7 supply
straps of ECO 1 into the flow: ``flow/top/straps.tcl`` replaces the grid
generator's M7 straps by 0.16 um straps between the reserved tracks after
the grid additions and before global route, as the ECO had done on the
routed top. The router then routes every signal around them, where the ECO
had to cut its straps beside signal wires that were already there. The
script printed::

  [INFO FLW-0995] M7 straps between reserved tracks: 110 old straps in 98 groups (4 down the
  partitions' middles, 0 gaps taken by an earlier group), 336 new straps of 0.160 um, 40276 vias,
  238 left out beyond the shape below or above, 1 gaps left empty without a via

The first build of this run drew that one gap too. Its strap, beside the
die's east edge, had no via that landed on a shape, and the final report's
connectivity check stopped the flow::

  [WARNING PSM-0038] Unconnected shape on net VSS at (499.888um, 0.369um) - (500.048um, 238.257um), layer: M7.
  [ERROR PSM-0069] Check connectivity failed on VSS.

A gap whose vias all miss is now left empty, as the ECO left such pieces
out.

Result
======

The following table compares the layout with release 1.1's top after the
ECO. The sign-off figures come from the sign-off command's slack and
electrical checks run alone on the new layout (top-check-12); those of
release 1.1 are from eco1-signoff-5.

=================================  ==================  ============
Figure                             Release 1.1, ECO    top-route-12
=================================  ==================  ============
Global route overflow, tracks      1,851 (before ECO)  3,670
Detailed route violations          0                   0
Setup slack, flow, ps              +13.7 (before ECO)  +37.6
Hold slack, flow, ps               +5.1 (before ECO)   +5.0
Setup slack, sign-off, ps          -0.6                +24.0
Hold slack, sign-off, ps           +9.4                +7.0
Slew limit violations              0                   0
Fence utilization, west / east     44.9 / 45.5         43.7 / 47.0
Link fences, west / east           34.3 / 35.2         30.2 / 22.6
Horizontal channel, two cuts       43.8 / 45.0         45.7 / 50.7
South corridor, two cuts           28.6 / 28.6         25.0 / 23.3
SLVT share, top                    3.9%                5.8%
Reserved M7 tracks under supply    0 of 1,563          0 of 1,563
=================================  ==================  ============

The global route overflow nearly doubled. Most of it lies on M3 and M5 in
the west strip, as before, where the tightest area is at the load/store
pins (114% of what detailed routing can fill), and 698 tracks lie on M7,
where the straps now take gaps beside each old footprint as well as inside
it. The detailed router cleared every violation in its usual number of
passes. The worst setup path is again a quadrant result-valid input
budget, now of quadrant 1 (``q1_res_valid`` to ``u_part1/q_res_valid``,
+24.0 ps). The worst hold path is a scan path in the east column
(``u_east/u_alloc.error_valid`` to a scan input, +7.0 ps at FF), held by
the flow's 5 ps margin after routing.

The rule report is clean at both levels::

  Reserved tracks: 70275 routed nets, 0 segments on reserved M7 tracks
  Reserved tracks: 40612 supply shapes on M7, 0 over reserved tracks, covering 0 of the 1563 reserved tracks across the die
  Rule report: clean.

What followed
=============

The sign-off command's whole run on this layout (top-signoff-10) passed
every check but levels, which failed because the partition had no run of
its own in that build yet, so its power counted no partition (25.4 mW).
After the partition's own run (part-signoff-12), a run of the power, drop
and levels checks alone (top-power-10) counted each partition's 66.4 mW. The design review of the turns then found a
fault in them (design review, sixth review), and the top was laid out
again (runs/top-route-13.rst).
