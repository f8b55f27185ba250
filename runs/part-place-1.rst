.. ----------------------------------------------------------------------------
.. part-place-1.rst
.. First placement of the partition
.. ----------------------------------------------------------------------------

================================
First placement of the partition
================================

.. sectnum::

Run
===

The partition RTL with 16 warp slots was synthesized at SS (RVT and LVT),
floorplanned at the first estimate of 164.16 by 146.88 um with the eight bank
macros in facing pairs along the inner edge, swapped to scan flops, placed,
stitched into four chains and placed again. Timing is at SS with ideal clocks,
the 5% derates and 10% on the banks.

Result
======

The placement report gave these lines::

  standard cells (no taps)                42716
    buffers                                4162
    inverters                             12254
    flops                                  8901
  taps                                     4272
  utilization, core less macros           54.3%
  SLVT share of cells                      2.9%

Before the setup repair that follows global placement the worst setup slack
was -62.9 ps, all of it on the path from ``mem_req_valid`` to the 512-bit
load enable of the memory port's data register. The repair step buffers that
fan-out, after which the worst slack was +39.8 ps with no failing endpoint.

Diagnosis and decision
======================

Timing was met, but utilization was 54.3% against the 46% budget before the
clock tree and hold buffers. Scan added 649 um2 (5.3 points), and the
same-polarity inverters behind scan flops with only an inverted output added
most of the 12,254 inverters. Lowering the warp slots to 12 saves about 600
flops, about 3 points, which is not enough. The partition was therefore grown
to 172.80 by 155.52 um, the next size of whole multiples of 8.64 um that holds
46% with the hold buffers and clock tree in. The die grew with it.

Figures before and after
========================

The following table compares this run with the first run at the new size
(part-route-1, placement stage).

===========================  ================  ================
Figure                       part-place-1      part-route-1
===========================  ================  ================
Outline (um)                 164.16 x 146.88   172.80 x 155.52
Warp slots                   16                12
Standard cells               42,716            40,248
Utilization (core less       54.3%             41.6%
macros)
Worst setup slack (ps)       +39.8             +24.1 (after clock tree)
===========================  ================  ================
