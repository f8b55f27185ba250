.. ----------------------------------------------------------------------------
.. top-route-15.rst
.. Top laid out again around the read-record partition
.. ----------------------------------------------------------------------------

====================================================
Top laid out again around the read-record partition
====================================================

.. sectnum::

Cause
=====

The partition now records its refused reads (part-route-5), and the
load/store crossbar records its refused accesses in eight records of its
own in place of its 64 per-page marks. The top was synthesized and laid out
again with the flow of top-route-14, three times.

Runs
====

The first layout, around the partition of part-route-5's run 1 (twelve
records), met setup at sign-off with +22.2 ps and hold with +7.0 ps
(top-check-15a). The second, around run 4 (eight records), missed setup at
sign-off on three quadrant inputs (top-check-15b)::

  -0.0430   q3_res_data[96] to u_part3, func SS
  -0.0013   q1_res_valid to u_part1, func SS
  -0.0013   q0_res_valid to u_part0, func SS

The flow's routed repair ended with one end 35.4 ps short after its second
round and undid its third for too little gain. Keeping every round that
gains (``-all_gains`` and the rounds for a closing miss) left the same
-35.4 ps.

Diagnosis
=========

On ``q3_res_data[96]`` the port buffer stands at (375.4, 336.4) um, 6 um
from both the port and the partition pin, but the hold buffer that the
tree step's hold repair put on the same net stood at (403.8, 238.9) um in
the east column. The port bands are exclusive regions, and the hold buffer
belonged to no group, so detailed placement moved it out of the band to the
nearest free rows. Its wires there and back loaded the port buffer (a
BUFx2) with 32.7 fF and the hold buffer with 32.9 fF, 107 ps and 93 ps at
SS, and the partition's hold window (about 110 ps at FF on its result data
pins) leaves no room for a detour of that size.

The result valid inputs missed by the top's port buffer and wire (27 ps):
the partition's flow closed its quadrant inputs against the whole 450 ps
budget of the block's ports, and its result valid pin asked for 187.5 ps of
setup at SS.

Fix
===

After the hold repair of the tree step, each hold buffer whose net reaches
a port buffer of a band joins that band, so that detailed placement keeps it
beside the port (106 buffers in the third layout). The partition's flow
closes its quadrant inputs against 480 ps, which brought its result valid
setup to 136 to 157 ps at SS (part-route-5's final layout, 45.3% utilized,
+59.8 ps and +9.6 ps in the flow).

Result
======

The following table compares the third layout with top-route-14. Flow
figures come from the flow's own reports, sign-off figures from the sign-off
command's slack and electrical checks (top-check-15), and the utilization,
corridor and SLVT figures from the project's own scripts on the final
database.

=================================  ============  ============
Figure                             top-route-14  top-route-15
=================================  ============  ============
Global route overflow, tracks      3,519         5,737
Detailed route violations          0             0
Setup slack, flow, ps              +36.9         +57.6
Hold slack, flow, ps               +5.2          +6.7
Setup slack, sign-off, ps          +23.5         +51.3
Hold slack, sign-off, ps           +7.1          +8.1
Fence utilization, west / east     43.7 / 44.6   43.2 / 45.4
Link fences, west / east           31.4 / 29.0   31.7 / 33.9
Horizontal channel, two cuts       43.1 / 44.3   42.4 / 46.7
South corridor, two cuts           27.1 / 26.7   26.2 / 26.0
SLVT share, top                    4.6%          4.9%
Synthesized cells, top             36,938        37,558
=================================  ============  ============

The global route overflow rose by 2,218 tracks, with 364 gcell edges left
short of tracks, and the detailed route still closed with no violation. Where the added overflow
lies was not read.

Not checked
===========

Flat timing, the clock window and the rule report of this layout come from
the release run (release-8), not from this record. The first two layouts'
global route and corridor figures were not kept.
