.. ----------------------------------------------------------------------------
.. sizing.rst
.. Cell counts and the choice of WARP_SLOTS
.. ----------------------------------------------------------------------------

======================================
Cell counts and the warp-slot setting
======================================

.. sectnum::

Counts
======

The specification estimates 26,000 placed cells for each partition and
15,000 for the top's units, 119,000 in all. Cells were counted at the first
synthesis of each level and again at the first placement. The following table
gives the counts, with the run that made each.

==========================================  ===========  ==========  ===============================
Count                                       WARP_SLOTS   Cells       Run
==========================================  ===========  ==========  ===============================
Partition, first synthesis                  16           37,411      trial synthesis of the partition RTL
Partition, synthesis in the flow            16           36,357      part-place-1
Partition, first placement                  16           42,716      part-place-1 (plus 4,272 taps)
Partition, synthesis in the flow            12           33,907      part-route-1
Partition, final layout                     12           42,833      part-route-1 (plus 4,432 taps)
Top units, first synthesis                  --           27,068      trial synthesis, no crossing link
Top units, with a full-width crossing link  --           53,922      trial synthesis
Top units, lean crossing link               --           32,900      trial synthesis
==========================================  ===========  ==========  ===============================

Cause of the excess
===================

The partition holds 8,335 registers at 12 warp slots. The collector's three
1,024-bit stages (capture, output and pin registers of the six-cycle
pipeline) hold 3,072 of them, and the result half-buffer of four 512-bit
halves with their masks about 2,200. The map holds 1,728 state, page and
flag bits at 12 warp slots against 2,304 at 16. Every register is a scan
flop whose only output is inverted, and the same-polarity rule of synthesis
adds an inverter behind nearly every one, about 8,300 inverters in each
partition. Hold buffers on the bank inputs add about 1,800 cells after the
clock tree.

Decision
========

The warp-slot count changes the map and nothing else, so the placed total is
smallest at 12. At 12 the four partitions alone hold about 171,000 placed
cells, so every value in the range gives a total above 119,000, and 12 is the
value nearest the estimate. The total placed count of the block, with the top,
was about 210,000 when this record was written, 77% above the estimate. In the
final layouts of part-signoff-6 and top-signoff-3 it is 229,561 (four
partitions of 42,951 and 57,757 at the top), 93% above the estimate, since
scan, hold and port buffers were added at the top after this record. No
function was cut or padded to move it.
