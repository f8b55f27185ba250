.. ----------------------------------------------------------------------------
.. part-signoff-5.rst
.. Whole partition sign-off run on part-route-3
.. ----------------------------------------------------------------------------

=============================================
Whole partition sign-off run on part-route-3
=============================================

.. sectnum::

Run
===

The whole sign-off command ran on the part-route-3 layout with
``--record``, which renewed the partition's rows of ``runs/signoff.csv``.
The run before it on the first build of part-route-3 (part-signoff-4)
failed only on the scan input buffers described in that record, and on the
recorded figures, which had moved. The run ended with::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Result
======

The following table gives the main figures from the run's report.json and
compares them with part-signoff-3. Figures that rest on the typical-only
bank views (paths through the banks, power and IR drop) are estimates.

=====================================  =====================  =====================
Figure                                 part-signoff-3         part-signoff-5
=====================================  =====================  =====================
Setup slack, func, SS                  +59.6 ps               +60.0 ps
Hold slack, func, FF                   +10.1 ps               +8.5 ps
Mean clock arrival, SS                 266.6 ps               253.9 ps
Clock skew                             26.9 ps                28.3 ps
Port register skew, SS                 --                     18.9 ps (limit 50)
Clock-pin slew at TT                   32.0 ps                30.9 ps
Power at TT on the workload            65.0 mW                66.4 mW (banks 38.0)
Static IR drop, VDD / VSS              0.45%                  0.55% / 0.48%
Router and DRC violations              0, 0                   0, 0
Lines and branches covered             100% and 100%          100% and 100%
Mutants caught                         28 of 30, 20 of 20     28 of 30, 20 of 20
Workload throughput                    333                    333
=====================================  =====================  =====================

The two surviving mutants are the same as in part-signoff-3 and are
described there.

Left unchecked
==============

As before, the kit has no antenna rules and no LVS deck (the GDS's metal
and vias were traced to the cells' pins), and 31,835 DRC markers in rules
that stock blocks also break were not judged.
