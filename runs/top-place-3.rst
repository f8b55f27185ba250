.. ----------------------------------------------------------------------------
.. top-place-3.rst
.. Top placement, clock tree and global route with repeater bands
.. ----------------------------------------------------------------------------

===========================================================
Top placement, clock tree and global route with repeater bands
===========================================================

.. sectnum::

Run
===

The top RTL with every valid and select flop reset was synthesized against
the partition's routed views and run through placement, clock tree and
global route. Against top-place-2 the flow adds a 2.88 um repeater band
along the horizontal channel, setup repair after placement, a clock tree
bounded to 30 ps of skew with the fences lifted before detailed placement,
the constraints read again after the tree and before global route, delay
buffers that bring ``aclk`` to the arrival of ``clk``, and no crosstalk
buffering in the route repair. The per-side reset copy was not yet in the
RTL. All figures are at SS with the 5% derates.

Result
======

The following table gives the figures of each stage.

======================  ========  ==============  ===================  =========  ===========================
Stage                   Cells     Fences (W / E)  WNS / TNS            Hold       Congestion
======================  ========  ==============  ===================  =========  ===========================
Synthesis               34,966    --              --                   --         --
Floorplan               --        47.9% / 47.8%   --                   --         --
Global placement        43,129    53.4% / 50.0%   -1,906.65 ps         --         --
Placement repair        47,531    58.3% / 53.5%   +7.71 ps / 0         --         worst 488% at (28.5, 179.0)
Clock tree and repair   55,866    lifted          -9.34 ps / -32.1 ps  +7.95 ps   --
Global route, repair    65,358    lifted          -50.68 ps / -268.5   +5.19 ps   48,565 tracks, worst 428%
======================  ========  ==============  ===================  =========  ===========================

The tree has 508 ``clk`` buffers and at most 37.4 ps of slew at the
registers. The top's registers see 419.8 to 497.1 ps after the tree (a spread
of 77.4 ps with derates) and 447.3 to 569.7 ps after global route, against a
30 ps budget. Hold repair took 1,994 buffers after the tree and 4,970 after
route, against 12,348 in top-place-2. The south corridor carries 3% of its M4
and M6 tracks and the horizontal channel 62% and 64% at its two cuts, against
60%. The hop from ``far_evt_vpage`` to ``land_evt_vpage`` across the channel
has +121.6 ps, where top-place-2 missed it by 972 ps.

Diagnosis
=========

The setup misses after route are the quadrant ``q<n>_res_valid`` ports into
the partitions. The port budget counts from the top registers' mean arrival
of 535 ps, while the partitions' clock pins arrive at about 159 ps and their
views ask 171.8 ps of setup there, so the partitions need more clock latency
at the top or a tree balanced after route. The congestion sits at the west
strip's corner next to the horizontal channel, where the memory pins of
partitions 0 and 2 and the west logic meet. Most hold buffers sit on port
inputs with a minimum delay of zero.

Left open
=========

Placement meets timing; the clock tree, the channel's track use and the west
strip's corner do not meet their budgets, and detailed routing was not run.
The per-side reset copy, a balanced partition clock latency and a wider pin
window at the west strip are the next changes.
