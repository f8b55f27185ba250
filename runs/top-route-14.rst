.. ----------------------------------------------------------------------------
.. top-route-14.rst
.. Top laid out again around the owed-fill partition
.. ----------------------------------------------------------------------------

=================================================
Top laid out again around the owed-fill partition
=================================================

.. sectnum::

Cause
=====

The partition's control unit and map now owe a fill to every entry that a
read found SPILLED (part-route-4), and the load/store crossbar owes an
allocation or a fill to every virtual page that an access could not start
while another was outstanding. Its 64 owed flags are kept as two flop sets,
the round under way and the next, and the next vpage is chosen by a tree of
2:1 multiplexers (``lowest_set`` in the package). The top was synthesized
and laid out again with the flow of top-route-13, around the partition of
part-route-4's run 13 with its trunk step.

Result
======

The following table compares the layout with top-route-13. Flow figures
come from the flow's own reports, sign-off figures from the sign-off
command's slack and electrical checks (top-check-14) and its record run
(top-record-14), and the utilization, corridor and SLVT figures from the
project's own scripts on the final database.

=================================  ============  ============
Figure                             top-route-13  top-route-14
=================================  ============  ============
Global route overflow, tracks      3,340         3,519
Detailed route violations          0             0
Setup slack, flow, ps              +17.7         +36.9
Hold slack, flow, ps               +6.3          +5.2
Setup slack, sign-off, ps          +14.0         +23.5
Hold slack, sign-off, ps           +6.3          +7.1
Slew limit violations              0             0
Fence utilization, west / east     43.7 / 46.0   43.7 / 44.6
Link fences, west / east           33.3 / 29.8   31.4 / 29.0
Horizontal channel, two cuts       47.1 / 46.4   43.1 / 44.3
South corridor, two cuts           26.0 / 26.9   27.1 / 26.7
SLVT share, top                    3.4%          4.6%
Synthesized cells, top             35,671        36,938
=================================  ============  ============

The trunk step found one trunk of the west strip stepped onto M5 after the
routed ECO and cleared it in three rounds (1, then 6, then 0 segments). The
rule report is clean at both levels.

The record run gave the top's power as 25.4 mW, which covers the top's own
cells alone: the partition's whole run in the same build had failed its
mutation check (22 of 30 caught before the bench runs owed_sweep and
dropped_slot were added), so the sign-off command counted no partition
power. ``runs/signoff.csv`` keeps release-6's 290.5 mW for the block, and
the release's whole run judges it.

Not checked
===========

The sign-off command's clocks check was stopped after its other checks in
top-check-14 had passed, and ran only in the release. The flat timing, the
hierarchy clock and the summed IR drop ran only in the release.
