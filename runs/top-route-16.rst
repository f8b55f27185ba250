.. ----------------------------------------------------------------------------
.. top-route-16.rst
.. Top laid out again with the again inputs and per-access records
.. ----------------------------------------------------------------------------

================================================================
Top laid out again with the again inputs and per-access records
================================================================

.. sectnum::

Cause
=====

The top gained five inputs (``q0_req_again`` to ``q3_req_again`` and
``ls_req_again``), the load/store crossbar keeps one record for each
refused access, and the partition of part-route-6 (run 4) has 16 records
and a wider core behind the same outline and pins. The top was synthesized
and laid out once with the flow of top-route-15.

Result
======

The following table compares the layout with top-route-15. Flow figures
come from the flow's own reports, and sign-off figures from the sign-off
command's placement, routing and slack checks on this build
(top-record-16). The utilization, corridor and SLVT figures of this layout
come from the release run (release-9).

=================================  ============  ============
Figure                             top-route-15  top-route-16
=================================  ============  ============
Global route overflow, tracks      5,737         6,924
Detailed route violations          0             0
Setup slack, flow, ps              +57.6         +37.6
Setup slack, sign-off, ps          +51.3         +23.1
Hold slack, sign-off, ps           +8.1          +7.8
Synthesized cells, top             37,558        37,587
Wire length, um                    1,079,670     1,061,730
=================================  ============  ============

The pin scripts place the new inputs with their groups, by name: each
quadrant's at the start of its request pins on M5 (``q0_req_again`` at x =
128.568 um, beside ``q0_req_ready``), and ``ls_req_again`` among the west
load/store request pins on M4 (y = 134.28 um). The global route ended 1,187 tracks
further over its adjusted capacity, with 1,060 gcell edges short of
tracks, and the detailed route still closed with no violation.

Not checked
===========

Which path sets the top's setup slack at sign-off, 28 ps below
top-route-15's, was not read, nor where the added overflow lies. Flat
timing, the clock window and the rule report of this layout come from the
release run.
