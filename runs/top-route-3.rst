.. ----------------------------------------------------------------------------
.. top-route-3.rst
.. Top with fences sized for the grown cell area, stopped
.. ----------------------------------------------------------------------------

======================================================
Top with fences sized for the grown cell area, stopped
======================================================

.. sectnum::

Cause
=====

The fences of top-route-2 were sized for the synthesized cells at 48% of
their rows, and the final database filled them to 64.8% (west) and 58.7%
(east). Scan, port and hold buffers and timing repair had grown the fenced
cells to 1.35 and 1.23 times their synthesized area.

Change
======

This run sized each fence for 1.35 times the synthesized area. It also
carried the changes that top-route-4 keeps: the partition views of
part-route-3, the top synthesized with every register kept, rows kept off
the die's south and north edges, abutting rows merged, dense M8 and M9
meshes, and no buffer removal in repair.

Result
======

The fences grew from 110.16-235.44 um to 86.67-258.93 um (west) and from
120.96-239.76 um to 92.34-239.76 um (east) and held the synthesized cells
at 35.5% and 35.6%. Global route then read as follows::

  corridor south      at x 129.60 um:  378 M4/M6 wires on  420 tracks (90%, limit 60%)
  corridor south      at x 313.92 um:  473 M4/M6 wires on  420 tracks (113%, limit 60%)
  [INFO RSZ-9943] ... 348 endpoints miss (350 before). Slack: worst -262.362 (-274.494 before), total -19273.8

The worst path ran from ``rst_n`` through 24 buffers to the reset
pipeline's first stage, which the wider west fence had pushed away from its
pin, since an exclusive fence keeps every other cell out. The east fence,
now reaching down to 92 um, sent the crossing traffic into the south
corridor. Detailed routing started with 45,645 violations and was stopped.

The fences went back to the synthesized area (top-route-4). The
utilization target of the fenced regions stays open, with this run as the
second attempt after the widened west strip of top-route-1.
