.. ----------------------------------------------------------------------------
.. top-route-19.rst
.. Top laid out on the partition with exact read counts
.. ----------------------------------------------------------------------------

=====================================================
Top-route-19: top on the partition with exact counts
=====================================================

.. sectnum::

Cause
=====

The partition of part-route-9 (run 9d: exact 6-bit counts, the port holds,
and the buffer put back on ``mem_req_valid`` after routing) keeps the
outline, pins and abstract of part-route-8, but its timing views changed
with its cells. The top's own RTL did not change. The top was synthesized
and laid out again with the flow of top-route-18, on 8 threads in the
development build, from the design files of commit ``a0ae52f``, and the
sign-off command's slack, electrical and record checks were then run on it
(top-check-25, ``signoff run signoff/dsa_top.toml --only
slack,electrical,record -j 4``).

Result
======

The following table compares the layout with top-route-18.

=================================  ============  ============
Figure                             top-route-18  top-route-19
=================================  ============  ============
Global route overflow, tracks      5,262         4,780
Detailed route violations          0             0
Setup slack, sign-off, ps          +23.0         +20.3
Hold slack, sign-off, ps           +5.5          +8.0
=================================  ============  ============

The slack check passed 36 of 36 items and the record check held the
figures to ``runs/signoff.csv``. The worst setup path is at SS in the
functional mode and the worst hold at FF. On the same build the
partition's checks (part-check-23) gave setup +37.2 ps and hold +7.2 ps,
the electrical check passing on its ports, and the project's utilization,
SLVT and corridor scripts passed (45.9% of the partition's core less
macros, fenced regions of the top at most 45.2%, SLVT 4.2% at the top, the
horizontal channel 44.5% and the south corridor 26.0% at most).

Not checked
===========

The top's other sign-off checks and the rest of the project's own scripts
were left to the whole run of the same commit (release-14).
