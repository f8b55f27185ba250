.. ----------------------------------------------------------------------------
.. top-route-17.rst
.. Top laid out again with the crossbar's record count
.. ----------------------------------------------------------------------------

====================================================
Top laid out again with the crossbar's record count
====================================================

.. sectnum::

Cause
=====

The load/store crossbar now sends the number of its records in use to every
partition (4 bits from a register in the west strip to ``pg_ls_records`` of
each partition, registered there), and the partition of part-route-7 (run
3) has 24 records, four more pins in its memory and page-control window and
a core with a 0.54 um margin on every edge, behind the same outline. The
top was synthesized and laid out once with the flow of top-route-16, on 8
threads in the development build.

Result
======

The following table compares the layout with top-route-16, which release-11
rebuilt. Flow figures come from the flow's own reports, and sign-off
figures from the sign-off command's slack check on each build (top-signoff-17
for top-route-16, top-check-18 for this layout).

=================================  ============  ============
Figure                             top-route-16  top-route-17
=================================  ============  ============
Global route overflow, tracks      6,924         4,263
Gcell edges short of tracks        1,060         210
Detailed route violations          0             0
Setup slack, flow, ps              +37.6         +39.0
Setup slack, sign-off, ps          +23.1         +30.3
Hold slack, sign-off, ps           +7.8          +7.2
Synthesized cells, top             37,587        37,682
=================================  ============  ============

The four count wires run from the west strip to all four partitions, so
those to partitions 1 and 3 cross the die. Source and sink are both
registers.

Not checked
===========

The top's whole sign-off was not run on this layout, so its DRC, LVS,
power, IR drop, mutation and record checks and the project's own scripts
(utilization, corridors, flat timing, hierarchy clock) are not known for
it. The slack of the count wires was not reported on its own.
