.. ----------------------------------------------------------------------------
.. top-route-13.rst
.. Register turns after the review, the top laid out again
.. ----------------------------------------------------------------------------

=======================================================
Register turns after the review, the top laid out again
=======================================================

.. sectnum::

Cause
=====

The review of the allocator's turns (design review, sixth review) found
that starved partitions could still wait without bound while load/store
needs kept coming. Every victim proposed for the load/store need moved the
round-robin of starved partitions to the partition after the load/store
need's, so each register turn went to the same starved partition. In the
review's stream of load/store writes with all four quadrants
over-subscribing, partitions 2 and 3 got no victim for about 89,000
cycles. A register turn also ended at the first grant in the partition of
its one victim, so a turn served one partition, while each load/store turn
took about four victims.

Fix
===

The round-robin now moves only on victims proposed for a starved
partition, and a register turn lasts until every partition that is out of
pages with a register need waiting has been granted a page in it. The new
bench run ``ls_stream`` sends twelve load/store allocations one after
another while all four quadrants over-subscribe, and needs a result
accepted in every quadrant at least every 11,000 cycles. On the allocator
of top-route-12 it fails::

  BENCH FAIL cycle 13489: quadrant 2 had no result accepted for 11000 cycles (reported once)
  BENCH FAIL cycle 13639: quadrant 3 had no result accepted for 11000 cycles (reported once)

On the mended one it passes on seeds 1 to 8. The following table gives the
figures of both bench runs on seeds 1 to 8 (``ls_stream``) and 1 to 22
(``ls_starve``).

===================================  ======================  ======================
Figure                               ``ls_starve``           ``ls_stream``
===================================  ======================  ======================
Load/store answered, cycles          write 697 to 1,548,     12 allocations in
                                     read 996 to 2,814       26,697 to 32,372
Longest wait for a result, cycles    at most 5,760           at most 6,064
Runs that pass                       20 of 22                8 of 8
===================================  ======================  ======================

The two ``ls_starve`` runs that fail (seeds 17 and 22) stop on the bench's
limit of 2,000 retries of one read of a spilled page. So does every run of
``ls_stream`` with four reads in flight per quadrant in place of one
(``+reads=4``). Reads of different spilled pages of one partition compete
for its one fill started by a read, which the interface makes best effort.
That stays open (``signoff/pending``, ``read_fill_order``).

Result
======

The top was synthesized and laid out again from the mended RTL with the
flow of top-route-12. The following table compares the two layouts. The
sign-off figures come from the sign-off command's slack and electrical
checks run alone (top-check-12 and top-check-13).

=================================  ============  ============
Figure                             top-route-12  top-route-13
=================================  ============  ============
Global route overflow, tracks      3,670         3,340
Detailed route violations          0             0
Setup slack, flow, ps              +37.6         +17.7
Hold slack, flow, ps               +5.0          +6.3
Setup slack, sign-off, ps          +24.0         +14.0
Hold slack, sign-off, ps           +7.0          +6.3
Slew limit violations              0             0
Fence utilization, west / east     43.7 / 47.0   43.7 / 46.0
Link fences, west / east           30.2 / 22.6   33.3 / 29.8
Horizontal channel, two cuts       45.7 / 50.7   47.1 / 46.4
South corridor, two cuts           25.0 / 23.3   26.0 / 26.9
SLVT share, top                    5.8%          3.4%
Reserved M7 tracks under supply    0 of 1,563    0 of 1,563
=================================  ============  ============

The worst setup path is again the quadrant 0 result-valid input budget
(``q0_res_valid`` to ``u_part0/q_res_valid``, +14.0 ps at SS). The worst
hold path at FF is a memory beat register of the east column, +6.3 ps.
The rule report is clean at both levels. The top's figures in
``runs/signoff.csv`` were recorded from this layout by the sign-off
command's bench, size, placement, routing, power, drop, parasitics, slack,
exceptions, constrained and levels checks (top-record-13), with the
partition's own run of the same build.
