.. ----------------------------------------------------------------------------
.. part-route-8.rst
.. Partition layout of the records by page
.. ----------------------------------------------------------------------------

=========================================
Part-route-8: records by page with counts
=========================================

.. sectnum::

Change
======

The partition's records of refused reads were changed from one for each
refused read to one for each page, with a 4-bit count of the reads that
wait on it (commit ``693a6df``). On version 1.6 the bench runs
``many_waiting +reads=32 +pages=24`` and ``+reads=40 +pages=20`` failed at
both levels (top seed 1: "page 1200 r5 answered RETRY at send 2, accepted
8901 cycles after L1's last fill beat of the page, page filled 2 times"),
and they pass with the change, with every other run of both benches.

Layouts
=======

The partition was laid out in the development build, 4 to 8 threads. The
following table gives the final figures against version 1.6 laid out the
same way. Slack is from the flow's own report at SS and FF.

====  ==================================  ============  =========  ===========
Run   Design files                        Setup / hold  Cell area  Utilization
====  ==================================  ============  =========  ===========
--    version 1.6 (``baddc8f``)           +57.4 / +9.2  6,812 um2  45.5%
1     records by page, core margin 0.54   +55.1 / +6.4  6,917 um2  46.2%
2     as 1, core margin 0.27 um           +48.8 / +9.5  6,923 um2  45.7%
====  ==================================  ============  =========  ===========

Synthesized alone, the record unit grew from 214.3 to 281.2 um2, 96 of the
difference being count flops. The whole partition's synthesis moved from
16,281.0 to 16,400.6 um2. Run 1 missed the limit of 46%. Run 2 keeps one
row and five sites of margin on every edge, with the strap offsets raised
by 0.27 um so that the M5 and M6 straps and the pins stay where they were,
and adds 176 um2 of core. Detailed routing ended with no violation.

Checks
======

On run 2 the sign-off command's bench, size, placement, routing, power,
slack, constrained and exception checks passed (part-record-21, setup
+48.9 ps, hold +8.8 ps, 67.27 mW), and wrote the partition's rows of
``runs/signoff.csv``. Its mutant check (part-bench-3) failed: 25 of 30
caught against 85%, the survivors being two in the record unit
(``dsa_part_replay.sv`` lines 106 and 113) and the three of version 1.6.
The top was laid out from run 2's views (``make top-final top-views``)
but not checked, and no whole sign-off run was made.
