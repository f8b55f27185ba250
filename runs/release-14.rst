.. ----------------------------------------------------------------------------
.. release-14.rst
.. Whole sign-off run of version 1.8 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
Release-14: whole sign-off run of version 1.8
=========================================================

.. sectnum::

Run
===

``make signoff TOP_SIGNOFF_JOBS=8`` was run on a clean clone of commit
``a0ae52f``, on a machine of 15 cores and 48 GB of memory (47 GB as the
kernel counts it) with no swap. The top's run took eight jobs in place of
the Makefile's four, to end within the working day; release-11 had shown
its own processes at 18.2 GB on four. The run began at 09:03:55. The
development build beside it packed and read back handoff-12 during the
layouts and then stayed idle.

Both levels were rebuilt in about 46 minutes. Their final DEF files and
final netlists, and the partition's LEF and SS and FF timing views, equal
byte for byte those of the development build in which part-route-9 (run
9d), top-route-19, part-check-23, top-check-25 and handoff-12 were made.

The clone lay in a folder with no locked limits beside it, so both levels'
lock checks were not applicable in the run. The lock check of both levels
was run on its own in the development work tree at the same commit, beside
the locked limits, and passed (2 of 2 items at each level).

The partition's run (part-signoff-22) ran from about 09:50 to 10:57 and
ended with this verdict line::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run (top-signoff-21) started at about 10:57 on eight jobs. By
12:23 it had passed 21 checks (placement, size, structure, design, grid,
equiv, crossings, bench, parasitics, electrical, slack 36 of 36, corners,
macros, coverage, power, lvs, gatesim, ir, routing and rtl), and its DRC
check had read 158 of its 347 windows, about 2.6 a minute. The record is
written while the run goes on, and this section gives what had ended.

Figures
=======

The partition's figures of part-signoff-22 are given in the following
table, with part-signoff-21 of version 1.7 for comparison.

==================================  ==================  ==================
Figure                              part-signoff-21     part-signoff-22
==================================  ==================  ==================
Setup and hold, both modes          +48.9 ps, +8.8 ps   +37.2 ps, +7.2 ps
Clock insertion, SS / TT / FF       250.4 / 191.5 /     248.0 / 189.4 /
                                    158.8 ps            156.6 ps
Port register skew, SS              18.3 ps             14.6 ps
Clock-pin slew, TT                  --                  32.1 ps
Power at TT on the workload         67.3 mW             67.8 mW
Static IR drop, VDD / VSS           0.45% / 0.44%       0.51% / 0.43%
Placed cells                        48,587              48,381
Mutants caught, all / control       --                  26 of 30, 18 of 20
Line and branch coverage            --                  100%, 100%
DRC markers in stock-block rules    31,905              32,300
==================================  ==================  ==================

Power and IR drop rest on the SRAM power budgets and are estimates. The
record check held every figure within 2% of ``runs/signoff.csv``. The
mutation check's survivors are listed in ``signoff/pending``.

Memory
======

A shell loop sampled the memory in use (``free``, without buffers and
cache, in units of 2^30 bytes, written GB) every five seconds, and the six
largest processes every minute. Up to 12:23 the most in use was 36.8 GB,
at 11:36, in the top's run, with a partition bench build of the
development work tree beside it.

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
