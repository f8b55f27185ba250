.. ----------------------------------------------------------------------------
.. release-12.rst
.. Whole sign-off run of version 1.6 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
Release-12: whole sign-off run of version 1.6
=========================================================

.. sectnum::

Figures recorded before the run
===============================

Version 1.6's layouts (part-route-7, top-route-17) moved the figures that
the record check holds within 2% of ``runs/signoff.csv``: the partition's
wire length by 2.2%, for one. So the file was written first, in the
development build of commit ``dfc25ca``, by the sign-off command's
``--record`` on two partial runs, and committed as ``baddc8f`` (where the
two runs are called rec-part-1 and rec-top-1):

* part-record-20: the partition's bench, size, placement, routing, power,
  slack, constrained and exceptions checks, all passed.
* top-record-19: the top's size, placement, routing, power and slack
  checks, all passed. The top's bench, timed-endpoint and exception rows
  were kept, as its bench gave 333 again in top-bench-2 and its
  constraints did not change.

A run of the top alone counts each partition at 0 mW, and a whole run adds
each partition's power from the partition's own run. The top's power row
was therefore written by hand as the top's own 25.605 mW plus four times
the partition's 67.265 mW, 294.666 mW.

Run
===

The repository was cloned at commit ``baddc8f`` into an empty folder
beside the locked limits, with no build folder, and ``make signoff`` was
run there on a machine of 15 cores and 48 GB of memory (47 GB as the
kernel counts it) with no swap. The run began at 07:37. It did not end:
the machine was replaced while the top's DRC windows were running, some
time after 11:09, and the run's folder, log and memory samples went with
it. No exit status was seen.

Both levels were rebuilt in about 28 minutes (the partition to its views
by 07:43, the top's views by 08:05). Their final DEF files and final
netlists, and the partition's LEF and SS and FF timing views, equal byte
for byte those of the development build in which part-route-7 and
top-route-17 were made.

The partition's run (part-signoff-20) ended at about 08:50, after about
52 minutes, with this verdict line::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run (top-signoff-19, on four jobs) began at about 08:50. By
11:09 its lock, placement, size, structure, design, grid, equiv,
crossings, bench, rtl, parasitics, electrical, slack, corners, power, ir,
coverage, routing, gatesim, exceptions, clocks, constrained and sdc checks
had passed, and its DRC windows were running. Its DRC, mutant, level,
goal and record checks gave no result that was seen, the top has no
verdict, and the project's own scripts did not run. Version 1.6 therefore
has no whole sign-off run that ended.

Figures
=======

The partition's figures, read from part-signoff-20's report while the
top's run went on, were as follows.

==================================  ===========================================
Check                               part-signoff-20
==================================  ===========================================
Setup and hold, both modes          +60.5 ps at SS, +8.8 ps at FF
Power on the workload at TT         67.27 mW (SRAM budgets, an estimate)
Static IR drop                      0.465% VDD, 0.476% VSS
Clock latency, mean                 256.4 ps SS, 197.9 ps TT, 165.3 ps FF
Clock skew, port skew, clock slew   20.2 ps, 14.3 ps, 31.6 ps
Mutants caught                      27 of 30, 20 of 20 control
Placed cells, cell area             46,850, 6,811.56 um2
Utilization, core less macros       45.5%
DRC                                 0 in 58 of 288 windows
==================================  ===========================================

The three surviving mutants were in ``dsa_part_release.sv`` (line 91) and
``dsa_part_map.sv`` (lines 81 and 83).

Memory
======

The memory samples went with the machine, so no peak is recorded for this
run.

Not run
=======

The top's sign-off did not finish, and the project's own scripts did not
run. The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
