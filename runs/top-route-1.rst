.. ----------------------------------------------------------------------------
.. top-route-1.rst
.. Top with the wider west strip, through detailed route
.. ----------------------------------------------------------------------------

=====================================================
Top with the wider west strip, through detailed route
=====================================================

.. sectnum::

Cause
=====

Global route of top-place-3 left 48,565 tracks of overflow, 428% at the
west strip's corner by the horizontal channel. The guides showed 1,466 to
1,889 wires crossing the strip vertically at y = 140 to 185 um on M3, M5
and M7, against about 1,690 tracks in 28.80 um. Every load/store beat goes
to the memory ports of partitions 0 and 2, which lie mirrored about the
channel, and their read data comes back to one set of pins, so this
crossing is set by the data flow. The load/store write data pins also ran
in the opposite bit order to partition 0's memory pins, and the translation
macro sat in the crossing at the channel's height.

Fix
===

The west strip is 43.20 um and the die 500.40 x 339.84 um. The load/store
data pins alternate about the channel in bit order, write data on M4 and
read data on M6, so that bit k lies between the two memory-port pins of
bit k. The translation macro sits against the west edge south of
partition 0's memory pins. The change was reviewed (findings T10 to T14);
M6 pins now keep clear of the supply straps, and the scan outputs' port
buffers are kept in the stitch.

The same run brought in the top's scan (11,405 ``clk`` and 83 ``aclk``
flops in chains 16 and 17), repair at the slow and the fast corner with the
partition's view of each, the partition clock legs, and a repair setting
that trades more area for slack. The first try placed the swapped scan
flops outside the fences, since the swap makes each flop anew outside its
group, and global route then ran over capacity on 15% of the die (1,057%
at the east column). The flops now rejoin their fence before placement.

Result
======

The following table compares the two runs. Slack is at SS with the 5%
derates, from the flow's own timing.

=====================================  ===================  ===================
Figure                                 top-place-3          top-route-1
=====================================  ===================  ===================
Setup slack after placement repair     +7.71 ps             +48.22 ps
Fences west / east after repair        58.3% / 53.5%        56.0% / 53.7%
Setup slack after the tree             -9.34 ps             +8.74 ps
Setup slack after global route         -50.68 ps            -211.43 ps
Global-route overflow                  48,565 tracks        1,598 tracks
Worst gcell                            428%                 114%
West strip at the channel              --                   1,791 wires, 68%
                                                            of 2,640 tracks
Horizontal channel, two cuts           62% / 64%            62% / 64%
South corridor                         3% / 3%              3% / 3%
Detailed-route violations              not run              0
=====================================  ===================  ===================

Detailed routing closed with no violation in about a minute. The final
report then stopped on the supply check::

  [ERROR PSM-0069] Check connectivity failed on VSS.

The last row of the east column, y = 239.49 to 239.76 um, has its VSS rail
on the keep-out's edge, where no strap may reach it; 195 cells of that row
were unconnected. The rows now stop one row short of the keep-out.

Timing after global route misses on the quadrant result ports into the
partitions (q3_res_data[92] by 211 ps). The port buffer and a hold buffer
drive 31 fF and 33 fF of wire with slews of 137 and 277 ps, and the top's
mean clock arrival, against which the port budgets count, rose from 442 ps
after the tree to about 496 ps after route repair, while the partitions'
registers stayed near 445 ps. The flow's scan multicycle paths counted in
``clk`` periods also reached the ``aclk`` flops' scan enables, which left
83 endpoints 8.6 ns short of hold and stopped hold repair at its cap; they
now count in the capturing clock.

Left open
=========

The horizontal channel is still at 62% and 64% of its tracks, against 60%.
The quadrant input ports' setup, the drift of the top's clock arrival after
route repair, and the top register skew are not closed.
