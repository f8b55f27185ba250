.. ----------------------------------------------------------------------------
.. release-13.rst
.. Whole sign-off run of version 1.7 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
Release-13: whole sign-off run of version 1.7
=========================================================

.. sectnum::

Figures recorded before the run
===============================

Version 1.7's layouts (part-route-8, top-route-18) moved the figures that
the record check holds within 2% of ``runs/signoff.csv``, so the file was
written first by the sign-off command's ``--record`` on partial runs in
the development build and committed:

* part-record-21: the partition's bench, size, placement, routing, power,
  slack, constrained and exceptions checks, all passed.
* top-record-22: the top's size, placement, routing, power, slack,
  constrained, exceptions and electrical checks, all passed. The block's
  power row was set by hand to the top's own 25.83 mW and four partitions
  of 67.27 mW, as the whole run counts it.

Run
===

``make signoff`` was run on a clean clone of commit ``4d207de``, on a
machine of 15 cores and 48 GB of memory (47 GB as the kernel counts it)
with no swap, with nothing else of size running beside it. The run began
at 05:11:58.

Both levels were rebuilt in about 27 minutes (the partition to its views
by 05:17, the top's GDS by 05:37 and its views by 05:39). Their final DEF
files and final netlists, and the partition's LEF and SS and FF timing
views, equal byte for byte those of the development build in which
part-route-8, top-route-18, part-record-21 and top-record-22 were made.

The clone lay in a folder with no locked limits beside it, so both
levels' lock checks were not applicable in the run. The lock check of both
levels was run on its own on a clone of the same commit placed beside
them, and passed (2 of 2 items at each level).

The partition's run (part-signoff-21) ran from 05:39 to 06:06, 27
minutes, and ended with this verdict line::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run (top-signoff-20) started at 06:06:24 on four jobs. At 08:06
its log had reached these lines::

  PASS levels
  PASS goals
  PASS record 15 of 15

The machine was then replaced, which ended the run and removed its
folder, so the top's verdict line, the top's remaining checks and the
project's own scripts were never read. The run did not end, and version
1.7 has no whole sign-off run.

Figures
=======

The partition's figures of part-signoff-21 are given in the following
table. The top's were not read.

==================================  ==========================================
Figure                              part-signoff-21
==================================  ==========================================
Setup and hold, both modes          +48.9 ps, +8.8 ps
Clock insertion, SS / TT / FF       250.4 ps / 191.5 ps / 158.8 ps
Port register skew                  18.3 ps
Power at TT on the workload         67.3 mW (estimate, SRAM budgets)
Static IR drop, VDD / VSS           0.45% / 0.44% (estimate)
Utilization, core less macros       45.7%
DRC markers in stock-block rules    31,905
==================================  ==========================================

Memory
======

A shell loop sampled the memory in use (``free``, without buffers and
cache, in units of 2^30 bytes) every five seconds, and the six largest
processes every minute. Until 08:06 the most in use was 32.0 GiB, at 05:47,
while the partition's bench builds ran. The samples were lost with the
machine, and this figure is the one read from them during the run.

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
