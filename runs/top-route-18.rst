.. ----------------------------------------------------------------------------
.. top-route-18.rst
.. Top laid out on the partition with records by page
.. ----------------------------------------------------------------------------

=====================================================
Top laid out on the partition with records by page
=====================================================

.. sectnum::

Cause
=====

The partition of part-route-8 (records by page with a count, a 0.27 um
core margin on every edge) keeps the outline, pins and abstract of
part-route-7, but its timing views changed with its cells. The top's own
RTL did not change. The top was synthesized and laid out once more with
the flow of top-route-17, on 8 threads in the development build, from the
design files of commit ``af42c26``, and the sign-off command's record
checks were then run on it.

Result
======

The following table compares the layout with top-route-17. Flow figures
come from the flow's own reports, and sign-off figures from the sign-off
command (top-check-18 for top-route-17, top-record-22 for this layout,
``signoff run signoff/dsa_top.toml --only
size,placement,routing,power,slack,constrained,exceptions,electrical
--record -j 4``).

=================================  ============  ============
Figure                             top-route-17  top-route-18
=================================  ============  ============
Global route overflow, tracks      4,263         5,262
Detailed route violations          0             0
Setup slack, sign-off, ps          +30.3         +23.0
Hold slack, sign-off, ps           +7.2          +5.5
Synthesized cells, top             37,682        37,621
Cell area, top, um2                --            8,865.6
Wire length, um                    --            1,083,900
Timed endpoints                    --            67,834
=================================  ============  ============

All eight checks of top-record-22 passed (size, placement, electrical,
slack 36 of 36, power, routing, constrained 19 of 19, exceptions), and the
run wrote the top's rows of ``runs/signoff.csv``. Its power check gave
25.83 mW, the top's own cells alone, because no whole partition run had
passed in that build. The block's figure in ``runs/signoff.csv`` is set by
hand to 294.90 mW, that figure and four partitions of 67.27 mW each
(part-record-21), as the whole run counts it.

The global route's tightest gcell held 122% of what detailed routing can
fill, at (39.9, 193.8) um in the west strip, and 1.6% of the die was above
100%. Detailed routing ended with no violation.

Not checked
===========

The top's DRC, LVS, IR drop, mutation (see bench-records-3), level and
goal checks, and the project's own scripts, were not run on this build.
