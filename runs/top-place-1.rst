.. ----------------------------------------------------------------------------
.. top-place-1.rst
.. First placement of the top
.. ----------------------------------------------------------------------------

==========================
First placement of the top
==========================

.. sectnum::

Run
===

The top RTL of that time, with a full-width path from the load/store
crossbar to every partition's memory port, was synthesized with the
partition as a black box and placed on the first die estimate of 450.0 by
316.8 um, with partitions of 164.16 by 146.88 um, a 20.16 um west strip and a
90 um east column. Timing is at SS with ideal clocks. The partition had no
timing view yet, so paths into it were not timed.

Result
======

The following table gives the figures after global placement and after the
flow's slew and capacitance repair.

=============================  ==============  ===============
Figure                         Global place    After repair
=============================  ==============  ===============
Top cells                      59,958          63,002
West fence utilization         56.7%           59.8%
East fence utilization         48.4%           49.7%
Whole free area                40.5%           42.2%
Worst setup slack (ps)         -1,851          -716
=============================  ==============  ===============

Global route found 11% of the die over capacity, with 955% at (20.5, 199.5)
um, where partition 2's memory pins enter the west strip. The horizontal
channel carried 211 wires on its 420 M4 and M6 tracks and the south corridor
51.

Diagnosis
=========

Four causes were read from the paths, the congestion map and the picture.

* The worst paths ran between the allocator in the east column and the
  load/store crossbar and control registers in the west strip, up to 400 um,
  with logic at both ends.
* The memory ports of partitions 1 and 3 were fed at full width from the west
  strip, 1,067 wires each, which the corridors cannot carry.
* The west strip held 3,082 um2 of cells on 5,579 um2 of rows, and partition
  2's memory pins had no room to enter it.
* The top's quadrant ports met partition pins with no buffer between, which
  the sign-off electrical check does not allow, and the north partitions met
  the die edge, leaving no room for one.

Fixes that followed
===================

The crossing link of the plan was built: 128 bits each way, one direction
per corridor, about 140 wires in each. Every signal that crosses the die now
leaves a flop and lands in a flop. The allocator's pending fills went from a
bitmap to a bounded queue, and the top fell from 53,922 to about 33,400
synthesized cells. The die was redrawn at 482.40 by 339.84 um with the grown
partitions, a 28.80 um west strip and a 5.76 um north strip and a south band
for the quadrant port buffers.
