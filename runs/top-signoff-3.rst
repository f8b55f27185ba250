.. ----------------------------------------------------------------------------
.. top-signoff-3.rst
.. Whole top sign-off run on top-route-6
.. ----------------------------------------------------------------------------

======================================
Whole top sign-off run on top-route-6
======================================

.. sectnum::

Run
===

The whole sign-off command ran with ``--record`` and six cores on the final
database, GDS and netlist of top-route-6, with the partition of
part-signoff-6. It took 71 minutes and ended with::

  SIGNOFF PASS dsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two earlier starts on the same layout did not finish. The first, on the
build before buffer removal, was stopped when the slack check alone had
shown the -9.2 ps miss of top-route-6. The second ran out of memory while
the scan and reset simulations ran beside it, after its crossing check had
failed on 16 unlisted crossings from the scan inputs into the partitions'
scan pins, which the functional constraints no longer time. Those are now
listed under ``[[crossing]]`` with their reason, and a run of that check
alone passed before this one started.

Result
======

The following table compares the main figures of report.json with
top-signoff-2. Power and IR drop rest on the SRAM budgets and typical-only
views and are estimates.

=====================================  =========================  =========================
Figure                                 top-signoff-2              top-signoff-3
=====================================  =========================  =========================
Verdict                                SIGNOFF FAIL               SIGNOFF PASS
Setup slack, SS                        +2.9 ps (rerun)            +33.9 ps
Hold slack, FF                         +2.1 ps (rerun)            +4.9 ps
Static IR drop, VDD                    23.4%                      1.76% (12.3 mV)
Static IR drop, VSS                    4.8%                       1.55%
Power at TT on the workload            289.9 mW                   289.8 mW (275.8 in macros
                                                                  and partitions)
Clock-pin slew at TT                   38.3 ps                    39.9 ps
Clock skew at the top                  --                         21.3 ps
Lines and branches covered             100% and 99.8%             100% and 99.8%
Mutants caught, all and control        27 of 30, 17 of 20         27 of 30, 17 of 20
Router and DRC violations              0, 0                       0, 0
=====================================  =========================  =========================

Three mutants of the whole set survive, all in the partition and all
bits of constant indices (``dsa_part_control.sv`` line 360,
``dsa_part_map.sv`` lines 63 and 87), and three of the control set
(``dsa_part_result.sv`` line 327, ``dsa_csr.sv`` line 287, ``dsa_lsx.sv``
line 577). They stay listed until the benches get cases that catch them.

Since this run, the victims and dropped_halves runs catch the replay view,
dropped flag and victim acceptance mutants: a mutation check on the RTL and
benches of commit ``41cb388`` caught 28 of 30 and 19 of 20. The two of
the whole set that remain cannot be caught at the top's ports. The map
mutant at line 87 changes no port of the partition (``make -f
tests/equivalence/equivalence.mk transit``). The control mutant at line
360, in partition 2, gives the page 8 in place of 0 to EVT_FAULT, EVT_FILL
and a dropped result's EVT_ERROR, whose page the Storage Allocator
Interface (section Encodings) wants zero; a random run of the partition's
bench (seed 1) on the changed partition fails on an EVT_FAULT with page 8. It
writes that page into the map only with CLEARING or FILLING, where no unit
reads it. The target ``default_page`` proves that the partition and its
changed copy agree at every port, the event page on the events that name
a page, and ``alloc_page`` that the allocator, the top's only reader of
the event page (partition 2's through the west relay, beside its code),
gives the same outputs when the other events' pages differ. The control
set's ``dsa_csr.sv`` line 287 has no case yet.

Own scripts on this layout
==========================

The following table gives the project's own scripts on top-route-6, with
this run's parasitics for the top and part-signoff-6's for the partition.

==================================  ==========================================  ==================
Check                               Result                                      Target
==================================  ==========================================  ==================
Flat timing, SS func                setup +39.6 ps, hold +22.3 ps               no negative slack
Flat timing, FF func                hold +5.0 ps (5.0 ps across boundaries)     no negative slack
Flat timing, shift                  clean at SS and FF                          no negative slack
``clk`` to ``aclk`` hold at FF      worst +43.3 ps (``aclk`` to ``clk``         0
                                    +27.1 ps)
Clock insertion                     414.3 to 443.5 ps                           600 ps
Skew through the hierarchy          29.2 ps (top 20.7, partitions 28.3,         100 ps
                                    between level means 2.5)
IR sum over the levels              VDD 2.31%, VSS 2.03%                        3%
Scan shift                          PASS, 18 chains (11,595 and 84 top flops)   --
Four-state reset                    PASS, RTL and netlists                      --
SLVT share                          top 2.2%, partition 11.4%                   28%
Fence utilization                   west 63.2%, east 57.1%                      48%
Corridor tracks                     south 6.0% / 4.8%, horizontal 64.3% /       60%
                                    62.6%
Rule report                         partition clean; top: 87 clock trunk        clean
                                    segments below M6
==================================  ==========================================  ==================

The crossing hold row first named the two directions the other way round.
The flat timing script prints ``aclk`` to ``clk`` (17 endpoints) before
``clk`` to ``aclk`` (36 endpoints), and on release 1.0's top, whose layout
release-1 first built and release-5 rebuilt with the same figures, it gave
``aclk`` to ``clk`` +26.2 ps and ``clk`` to ``aclk`` +43.3 ps at FF. The
row above was corrected to that order. This run's own log is no longer
kept, so the figures themselves were not read again.

Both levels now end in SIGNOFF PASS. The block is still not signed off,
because three of the project's own scripts fail: the fence utilization,
the horizontal channel's tracks (which the repair's buffer removal pushed
over 60%) and the clock trunk segments below M6. Each stands in
``signoff/pending``.

Left unchecked
==============

As before, the kit has no antenna rules, and DRC markers in rules that
stock blocks also break were not judged by the command.
