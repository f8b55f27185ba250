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
development work tree beside it packed and read back handoff-12 during
the layouts, and ran the partition's bench, coverage and mutation checks
(part-bench-7) beside the top's run.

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

The top's run (top-signoff-21) ran from about 10:57 to 13:06 on eight
jobs, and ended with this verdict line::

  SIGNOFF FAIL dsa_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Its record check failed on one figure::

  fail wire_length_um: 1.0542e+06, recorded as 1.0839e+06 (within 2.17e+04)

The recorded wire length was top-record-22's, of version 1.7's top
(top-route-18). Top-route-19 routed the same netlist of the top's own
units 2.7% shorter, and top-check-25, run with ``--only
slack,electrical,record`` before the release, compared only the slack
check's figures, so the change was not seen. Every other figure of the
record check lay within its 2%. After the run, the top's routing figures
were renewed in ``runs/signoff.csv`` with ``signoff run
signoff/dsa_top.toml --only routing,record --record`` on the development
build (top-record-26), whose layouts equal this run's.

Every one of the project's own scripts then passed, and the run ended at
13:09:35, after 4 hours 6 minutes, with ``failed: dsa_top``: the scan shift
of 4 and 18 chains, the four-state reset check on the RTL and the netlists
of both levels, utilization, SLVT share, corridors, summed IR drop, the
rule report, flat timing at SS and FF in both modes and the clock through
the hierarchy.

Figures
=======

The figures of both levels are given in the following table, with
release-13's partition run and release-9's top run for comparison.

==================================  ==================  ==================
Figure                              Before              release-14
==================================  ==================  ==================
Partition setup and hold            +48.9, +8.8 ps      +37.2, +7.2 ps
                                    (part-signoff-21)   (part-signoff-22)
Partition clock insertion, SS       250.4 ps            248.0 ps
Partition port register skew, SS    18.3 ps             14.6 ps
Partition power at TT, workload     67.3 mW             67.8 mW
Partition IR drop, VDD / VSS        0.45% / 0.44%       0.51% / 0.43%
Partition placed cells              48,587              48,381
Partition mutants, all / control    --                  26 of 30, 18 of 20
Partition DRC stock markers         31,905              32,300
Top setup and hold                  +23.1, +7.8 ps      +20.3, +8.0 ps
                                    (top-signoff-14)    (top-signoff-21)
Top ``clk`` insertion, SS           --                  441.1 ps
Top port register skew, SS          14.7 ps             12.3 ps
Block power at TT, workload         293.0 mW            296.7 mW
Top IR drop, VDD / VSS              1.67% / 1.57%       1.69% / 1.58%
Top placed cells                    59,922              59,477
Top coverage, lines / branches      100% / 99.8%        100% / 99.8%
Top mutants, all / control          27 of 30, 18 of 20  26 of 30, 18 of 20
Top DRC stock markers               346,120             351,169
Flat setup at SS, hold at FF        +34.2, +7.8 ps      +36.7, +7.1 ps
Summed IR drop, VDD / VSS           2.17% / 2.09%       2.20% / 2.01%
Clock skew through the hierarchy    35.9 ps             36.7 ps
==================================  ==================  ==================

Power and IR drop rest on the SRAM power budgets and are estimates. The
mutation checks' survivors are listed in ``signoff/pending``.

Memory
======

A shell loop sampled the memory in use (``free``, without buffers and
cache, in units of 2^30 bytes, written GB) every five seconds, and the six
largest processes every minute. The most in use was 36.8 GB, at 11:36, in
the top's run on eight jobs, while the development work tree's partition
bench, coverage and mutation runs went on beside it from 10:52. Before
those started, the most was 33.7 GB, at 10:17, in the partition's run on
every core. No process was killed and no swap was used.

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
