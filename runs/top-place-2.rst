.. ----------------------------------------------------------------------------
.. top-place-2.rst
.. Top placement on the grown die
.. ----------------------------------------------------------------------------

==============================
Top placement on the grown die
==============================

.. sectnum::

Run
===

The slimmed top RTL, with the crossing link and every die-crossing signal
registered at both ends, was synthesized with the partition as a black box
timed by its routed SS view, and placed on the 482.40 by 339.84 um die. Each
quadrant's port buffers stand in a band of their own, along the south edge
for quadrants 0 and 1 and in the 5.76 um north strip for quadrants 2 and 3,
and a clock band runs up the vertical channel. Run 2 went on through the
clock tree and global route; run 3, with the final files, stopped after
repair at placement.

Result
======

The following table gives the figures of each stage, at SS with the 5%
derates.

=========================  ==========  =====  =====  =================  ===============================
Stage                      Cells       West   East   WNS / TNS          Congestion
=========================  ==========  =====  =====  =================  ===============================
Synthesis (run 3)          34,384      --     --     --                 --
Floorplan (run 3)          --          48.0%  47.8%  --                 --
Global placement (run 3)   42,547      53.5%  50.0%  -1,963 ps          --
Slew repair (run 3)        46,821      57.4%  52.8%  -844 ps / -748 ns  worst 542% at (28.5, 180.1)
Global route (run 2)       97,504      --     --     -1,299 ps          worst 1,399% at (28.5, 257.6)
=========================  ==========  =====  =====  =================  ===============================

The placement count includes 8,170 port buffers. The south corridor carried
14% to 18% of its M4 and M6 tracks and the horizontal channel 39% to 59%,
against the 60% limit. After the clock tree of run 2, ``clk`` had 235 to 717
ps of insertion and 482 ps of skew, and hold repair stopped at its limit of
12,348 buffers.

Diagnosis
=========

* The two reset pipeline flops at the die's centre fed both the west strip
  and the east column in one cycle, about 400 um, to 1,302 endpoints. They
  account for most of the failing endpoints at placement.
* The registered hop across the horizontal channel has no rows for
  repeaters, and after route ``far_evt_vpage`` to ``land_evt_vpage`` missed
  by 972 ps (design-review finding T1).
* After the clock tree the ports lost the clock-arrival reference of their
  budgets, because the flow did not read the constraints again. The ports
  then saw a clock of no latency against up to 717 ps at the registers,
  which made the hold misses and the 12,348 buffers; those spilled out of
  the fences and caused most of the congestion after route.
* The clock legs to the west strip and east column cross about 180 um of
  channel with no rows, so the tree could not balance them.

Fixes that follow
=================

A copy of the second reset stage for each side, placed in that side's
region; repeater and clock bands along the horizontal channel; the
constraints read again after the clock tree, as for the partition. These are
open at this commit.
