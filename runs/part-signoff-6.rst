.. ----------------------------------------------------------------------------
.. part-signoff-6.rst
.. Partition rebuilt from a clean build folder and signed off again
.. ----------------------------------------------------------------------------

================================================================
Partition rebuilt from a clean build folder and signed off again
================================================================

.. sectnum::

Run
===

The partition was rebuilt by ``make part-views`` from an empty build folder
on another machine of the same kind, with eight threads, from the commit of
part-route-3. Synthesis to views took 4 minutes. The final flow report gave
the same figures as part-route-3: setup +41.5 ps, hold +10.6 ps, SLVT 11.4%,
42,951 cells and a mean clock arrival of 228.2 ps in the SS view.

The whole sign-off command then ran with ``--record`` and six cores, in
29 minutes, and ended with::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Result
======

Every figure in report.json equals that of part-signoff-5 (setup +60.0 ps,
hold +8.5 ps at FF, power 66.4 mW at TT, of which 38.0 mW in the banks, IR
drop 0.55%, skew 28.3 ps, 28 of 30 and 20 of 20 mutants caught), so the
recorded figures did not move. The power and IR figures rest on the
typical-only bank views and are estimates. The top's IR analysis takes each
partition's power from this run's report.

Left unchecked
==============

As in part-signoff-5: the kit has no antenna rules, and 31,835 DRC markers
in rules that stock blocks also break were not judged.
