.. ----------------------------------------------------------------------------
.. release-1.rst
.. Whole sign-off of both levels from a clean checkout, release 1.0
.. ----------------------------------------------------------------------------

================================================================
Whole sign-off of both levels from a clean checkout, release 1.0
================================================================

.. sectnum::

Run
===

The repository was cloned at commit ``29c8172`` into an empty folder with an
empty build folder, and ``make signoff`` was run there with eight threads.
It rebuilt the partition from synthesis to GDS and views, then the top to
GDS and views (the layout of top-route-11, with the trunk repair after the
routed-timing ECO), ran the sign-off command on each level in turn and then
every one of the project's own scripts. It took 78 minutes and ended with
exit status 0. The level runs are named part-signoff-7 and top-signoff-4.

::

  make signoff
  signoff run signoff/dsa_part.toml
  signoff run signoff/dsa_top.toml
  make check-scan check-reset check-utilization check-slvt check-corridors \
       check-ir-sum check-rules check-flat-timing check-hierarchy-clock

The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's recorded figures had been renewed from top-route-11 before the
run (size, placement, routing, power, slack, constrained and exceptions
checks, each a pass), since the new layout moved its setup slack and wire
length by more than the record allows. Both record checks then passed.

Sign-off figures
================

The following table gives the main figures of both levels from the sign-off
command's reports. Power and IR drop rest on the SRAM power budgets, and
timing through the SRAMs on their typical-only views, so those figures are
estimates.

=====================================  ======================  ======================
Figure                                 part-signoff-7          top-signoff-4
=====================================  ======================  ======================
Setup slack, SS, func                  +60.0 ps                +1.1 ps
Hold slack, FF                         +8.5 ps                 +9.4 ps
Setup slack, SS, shift                 +9,060 ps               +7,810 ps
Static IR drop, VDD                    0.55% (3.8 mV)          1.76% (12.3 mV)
Power at TT on the workload            66.4 mW                 290.6 mW (275.8 in
                                                               macros and partitions)
Clock-pin slew at TT                   30.9 ps                 37.0 ps
Clock skew at the level                28.3 ps                 24.0 ps
Port register skew                     18.9 ps                 13.4 ps
Placed cells                           42,951                  60,389
Wire length                            689,174 um              1,047,997 um
Lines and branches covered             100% and 100%           100% and 99.8%
Mutants caught, all and control        28 of 30, 20 of 20      28 of 30, 19 of 20
Router and DRC violations              0, 0                    0, 0
=====================================  ======================  ======================

The top's worst setup path is the quadrant 0 result valid input into
``u_part0``, a port budget path (top-route-11). The top's mutation counts
include the extra bench runs ``victims`` and ``dropped_halves``; the
design's bench alone catches 90% and 85%, above the bars. The top's mutation
check could not try its survivors for equivalence, because its own proof
step was ended with signal 9. The survivors are those named in
``signoff/pending``: two proved by the project to change no port of the
top and one without a case. The partition's two survivors
(``dsa_part_release.sv`` line 91 and ``dsa_part_map.sv`` line 86) are
listed in the same row.

The DRC check runs its deck on a sample of windows (58 of 288 in the
partition, 347 of 1,734 at the top) and does not judge the markers of rules
that stock blocks also break (31,835 and 354,044).

Own scripts
===========

Every own script passed. The following table gives their figures.

=====================================  ================================================
Script                                 Result in release-1
=====================================  ================================================
Scan shift, partition netlist          4 chains, 2,083 and 2,084 flops, pass
Scan shift, top netlist                18 chains, 34,804 cycles, pass
Four-state reset, RTL and netlists     pass at both levels
Utilization, partition                 43.9% of the core less macros (limit 46%)
Utilization, top fences                44.9% west, 45.5% east, 34.3% and 35.2%
                                       link fences (limit 48%)
SLVT share                             11.4% partition, 3.9% top (limit 28%)
Corridor tracks                        43.8% and 45.0% horizontal channel, 28.6%
                                       and 28.6% south corridor (limit 60%)
IR drop summed over the levels         2.31% VDD, 2.03% VSS (limit 3%)
Rule report                            clean at both levels, 0 trunk segments
                                       below the clock layers
Flat timing                            setup +16.6 ps at SS, hold +9.1 ps at FF,
                                       both modes
Clock through the hierarchy            463.2 to 516.0 ps (limit 600 ps), skew
                                       52.8 ps (limit 100 ps)
=====================================  ================================================

The hierarchy clock check prints the split of its budgets. The top trunk
reaches ``u_part3/clk`` in 263.2 ps against its 250 ps share, while the
other three take 238.8 to 239.2 ps. The totals are met, and the script
judges only them, so this stands in ``signoff/pending`` as ``clock_split``.
The clock arrives about 50 ps later than in top-signoff-3 (414.3 to
443.5 ps). Its cause was not traced here.

Release bars
============

``signoff run signoff/dsa_part.toml --release`` ran on the same commit, on
the partition layout that release-1 rebuilt unchanged (its figures equal
the record), and ended with::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top has items listed in ``signoff/pending`` (the surviving mutants, the
supply straps over reserved M7 tracks and the clock split), so its release
run was not made.

Hand-off
========

``make handoff-pack HANDOFF_RUN=release-1`` packed both levels from this
run's build (11 files for the partition and 12 for the top, with a manifest
each naming commit ``29c8172``), and ``make check-handoff`` read them back.
Every pin's shapes and label of both abstracts are in the GDS (2,735 pins in
the partition, 8,211 at the top). Flat timing of the packed netlists with
the packed SPEF gave setup +13.7 ps at SS and hold +9.1 ps at FF in the
functional mode, against +1.1 ps and +9.4 ps for the top timed with the
partition's Liberty by the sign-off command, and +16.6 ps and +9.1 ps from
the flat timing script with the sign-off command's parasitics.

Not run
=======

The top's release run, and a second draw of mutants or DRC windows
(``--seed``), were not made. The pictures in the README and the
integration notes, and the rule report document, were made from this
run's build.
