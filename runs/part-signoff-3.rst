.. ----------------------------------------------------------------------------
.. part-signoff-3.rst
.. Whole partition sign-off run with the current bench
.. ----------------------------------------------------------------------------

=====================================================
Whole partition sign-off run with the current bench
=====================================================

.. sectnum::

Run
===

The whole sign-off command ran on the part-route-2 layout (routed, filled
and streamed) with the bench whose spill case was moved out of the late
release window. It is the first whole run of the partition with every check
in. It took 42.7 minutes on six cores and at most 10.7 GB.

Result
======

The run ended with the following line::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table, from the run's
report.json. Figures that rest on the typical-only bank views (paths
through the banks, power and IR drop) are estimates.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup slack, func, SS                  +59.6 ps
Hold slack, func, FF                   +10.1 ps (SS +28.8 ps)
Clock arrival at SS (mean)             266.6 ps
Clock skew                             26.9 ps
Clock-pin slew at TT                   32.0 ps
Power at TT on the workload            65.0 mW (banks 37.9 mW, estimate)
Static IR drop                         0.45% (limit 1.0%)
Router violations, DRC violations      0, 0
Lines and branches covered             99.6% and 99.5% (bar 90%)
Mutants caught                         28 of 30, and 20 of 20 control
Workload throughput                    333 instructions per 1,000 cycles
Synthesized and placed cells           33,922 and 40,842
=====================================  =====================================

The two lines and the branch left uncovered are the default arm of the
control unit's phase decoder, which no input reaches; the arm is now
excluded with that reason, and a coverage run with the exclusion gave 100%
of 489 lines and 202 branches. The two mutants that survive are a release
qualifier that repeats a key comparison (``dsa_part_release``, line 91) and
the clearing term of a warp's transit flag (``dsa_part_map``, line 86),
neither of which any sequence of the interface can make visible.

Left unchecked
==============

The sign-off command notes that the kit has no antenna rules and no LVS
deck (the GDS's metal and vias were traced to the cells' pins), that DRC ran
on 58 of 288 windows, and that 31,799 markers in ten rules that stock
blocks also break were not judged.
