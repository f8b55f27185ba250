.. ----------------------------------------------------------------------------
.. release-3.rst
.. Whole sign-off from a clean checkout of release 1.1
.. ----------------------------------------------------------------------------

====================================================
Whole sign-off from a clean checkout of release 1.1
====================================================

.. sectnum::

Run
===

The repository was cloned at commit ``a3bc888`` into an empty folder with an
empty build folder, and ``make signoff`` was run there. It rebuilt the
partition from synthesis to GDS and views, release 1.0's top to GDS, and the
top's ECO 1 on that database with its views, then ran the sign-off command
on the three configurations in turn, the ECO's on four cores, and last the
project's own scripts, at the top on the ECO. The whole run took 2 hours
44 minutes and ended with exit status 0. The level runs are named
part-signoff-9, top-signoff-6 and eco1-signoff-3.

::

  make signoff
  signoff run signoff/dsa_part.toml
  signoff run signoff/dsa_top.toml
  signoff run signoff/dsa_top_eco1.toml -j 4

The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN dsa_top_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, faults

The partition and release 1.0's top were rebuilt exactly. Their figures
equal release-2's, their record checks passed, and the ECO's DEF and GDS are
byte for byte those of the working build on which eco1-signoff-2 ran.

The ECO's whole run
===================

This is the first whole run of the fixed ECO. Every check passed but slack,
whose one failing item is the listed setup miss::

  PASS  frozen       24 of 24 items passed, 180 s
  OPEN  slack        35 of 36 items passed, 616 s
        fail setup/func/SS: -0.000601 ns (at least 0), q0_res_valid to u_part0/q_res_valid;
             1 of 28520 endpoints miss, by 0.000601 ns in all [open: ...]
  PASS  routing      6 of 6 items passed, 1688 s
  PASS  ir           2 of 2 items passed, 1828 s
  PASS  gatesim      24 of 24 items passed, 2645 s
  PASS  clocks       16 of 16 items passed, 2858 s
  PASS  mutants      2 of 2 items passed, 4674 s
  PASS  drc          3 of 3 items passed, 5619 s
        note: the deck ran on 347 of the die's 1734 windows; --seed draws others
        note: 313214 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s

Hold at FF is +9.4 ps in both modes, as in release 1.0, and the goals that
hold setup and hold within 2% of the period of release 1.0's figures
passed. The DRC sample holds the same 347 windows as release 1.0's top
(354,044 markers in the rules that stock blocks break, against 313,214
after the ECO).

The following table compares the two tops of this run. The reserved-track
counts are those of the rule script on each top's database, and the drop
is the sign-off command's at the M9 feed points.

==============================================  ==================  ==================
Figure                                          Release 1.0 top     After ECO 1
==============================================  ==================  ==================
Supply shapes on M7                             12,372              41,007
Supply shapes over reserved M7 tracks           12,372              0
Reserved M7 tracks covered, of 1,563            181                 0
Signal and clock segments on reserved tracks    0                   0
Static IR drop, VDD                             1.76% (12.3 mV)     1.65% (11.5 mV)
Static IR drop, VSS                             1.55% (10.9 mV)     1.49% (10.4 mV)
IR drop summed with the partition, VDD          2.31%               2.20%
IR drop summed with the partition, VSS          2.03%               1.97%
Setup slack, SS, func                           +1.1 ps             -0.6 ps
Hold slack, FF                                  +9.4 ps             +9.4 ps
Verdict                                         SIGNOFF PASS        SIGNOFF OPEN
==============================================  ==================  ==================

The count on release 1.0's top was taken after the run with the rule
script (``make check-rules-top`` on ``build/dsa_top/final/dsa_top.odb``),
which failed as it should::

  Reserved tracks: 12372 supply shapes on M7, 12372 over reserved tracks, covering 181 of the 1563 reserved tracks across the die
  [ERROR CHK-0308] Rule report: 12372 supply shapes over 181 of 1563 reserved tracks.

The project's own scripts
=========================

Every own script passed, at the top on the ECO:

* Scan shift through the netlists: 4 chains in the partition (6,268
  cycles) and 18 at the top (34,804 cycles), 45,020 scan flops on chains.
* Four-state reset, RTL and netlists, at both levels.
* Utilization: 43.9% in the partition (limit 46%), fences 44.9% west,
  45.5% east, 34.3% and 35.2% for the link fences (limit 48%).
* SLVT share: 11.4% and 3.9% (limit 28%).
* Corridors: horizontal channel 43.8% and 45.0%, south corridor 28.6% and
  28.6% (limit 60%).
* IR sum: 2.198% on VDD and 1.965% on VSS (limit 3%).
* Rule report: clean at both levels, 0 of 486 reserved M6 tracks and 0 of
  1,563 reserved M7 tracks under supply wiring, no trunk segment below its
  layers.
* Flat timing: setup +16.6 ps at SS, hold +9.2 ps at FF, clean in both
  modes.
* Clock through the hierarchy: insertion 462.6 to 515.3 ps, skew 52.8 ps.
  The trunk to ``u_part3/clk`` takes 262.6 ps against its 250 ps share,
  which the script prints without judging (listed as ``clock_split``).
* ``check-eco``: cells, pins and signal and clock wiring equal to the start
  database's, and every layer but M7, V6 and V7 equal to the start GDS.

The frozen layers after the run
===============================

In the configuration of this run the frozen check held every layer but M6
to M8 and V6 and V7, because it counts the new vias as changes of M6 and
M8. Commit ``68a49ec`` holds M6 and M8 too, so that only M7 and its cuts
are free, and lists the check's two resulting failures with a ``tool:``
reason. A run of the frozen check alone on the working build, before the
rows were listed (eco1-frozen-3), failed on those two items, and on this
run's build at commit ``68a49ec`` (eco1-frozen-5) it gave::

  OPEN  frozen       24 of 26 items passed, 100 s
        fail layer/M6: 2 changes: VDD (via6_7_544_160_2_7_78_78_m7_160 new at 51.008 13.12), VSS (...)
        fail layer/M8: 2 changes: VDD (mesh_M7_544_1000_m7_160 new at 7.808 105), VSS (...)

The project's layer comparison then compared only the top cell's own shapes,
so it did not judge the via landings either. It now merges each layer with
every via, macro and partition below the top, standard cells left out. On
the top cell's shapes and vias alone, M6 differed by 357.7 um2, all of it
landings on the partitions' M6 pins. Merged with the partitions, every
layer but M7, V6 and V7 is unchanged (``make check-eco`` on this run's build
at commit ``68a49ec``, 11 minutes). With one V6 via moved 0.4 um off its
strap in a copy of the ECO's GDS the comparison failed::

  layer  60/0      149501 polygons before,    149501 after, difference 0.012320 um2
  Layers outside the ECO differ from the start layout.

Hand-off
========

``make handoff-pack HANDOFF_RUN=handoff-4 HANDOFF_COMMIT=a3bc888`` packed
both levels from this run's build, the top from the ECO's database and
views, and ``make check-handoff`` read them back. The figures equal
handoff-3's, which was packed from the working build:

* Every pin's shapes and label of both abstracts are in the GDS (2,735 pins
  in the partition, 8,211 at the top).
* Each level timed with the packed constraints gave the same worst slack
  and the same slack at every port as with the project's, in 12 modes and
  corners (``func`` at SS and FF: partition +41.5 ps and +8.3 ps, top
  +7.7 ps and +7.1 ps).
* Flat timing of the packed netlists and SPEF was clean, with setup
  +13.1 ps and hold +9.5 ps under the project's constraints and +7.4 ps
  and +7.4 ps under the packed ones.

Release bars of the partition
=============================

``signoff run signoff/dsa_part.toml --release`` on this run's build
(part-release-3) ended in ``SIGNOFF PASS dsa_part: 29 passed``, with the same
figures.

Not run
=======

The whole run was made at commit ``a3bc888``. The commit after it changes
only the frozen layer list, the pending rows and the project's layer
comparison, and those two checks were run again on the same build as
described above, but ``make signoff`` was not run again. The release runs
(``--release``) of the two tops were not made: the ECO's configuration has
items listed, and release 1.0's top is not the top handed off. A second
draw of mutants or DRC windows (``--seed``) was not made.
