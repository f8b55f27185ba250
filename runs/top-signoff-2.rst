.. ----------------------------------------------------------------------------
.. top-signoff-2.rst
.. Whole top sign-off run on top-route-4
.. ----------------------------------------------------------------------------

======================================
Whole top sign-off run on top-route-4
======================================

.. sectnum::

Run
===

The whole sign-off command ran with ``--record`` on the final database,
GDS and netlist of top-route-4, with the partition of part-route-3 and the
pending rows of top-signoff-1 still listed. It took 133 minutes on six cores and ended with::

  SIGNOFF FAIL dsa_top (not signed off): 23 passed; failed: rtl, structure, electrical, levels; open: ir, slack

rtl, structure, electrical and levels failed only because their pending rows named faults that this build had fixed.

Result
======

The following table compares the items that failed in top-signoff-1 with
this run.

===========================  =========================================  =========================================
Check                        top-signoff-1                              top-signoff-2
===========================  =========================================  =========================================
structure                    37 unread inputs not listed                passes (the row in pending was stale)
electrical                   90 pins over the slew limit at SS;         passes (the row in pending was stale)
                             ``axi_arvalid`` without a port buffer
slack                        -52.4 ps to ``scan_out[1]``,               -75.9 ps from ``scan_in[14]`` to
                             -0.4 ps from ``scan_in[14]``               ``u_part3``, 4 endpoints, all from scan
                                                                        inputs in functional mode
rtl                          914 registers not paired                   passes (the row in pending was stale)
ir                           VDD 15.6%, VSS 42.6%                       VDD 23.4% (164 mV at the south band's
                                                                        top row), VSS 4.8% (33.5 mV at the
                                                                        partitions' supply pins)
===========================  =========================================  =========================================

DRC (0 violations), LVS, routing, gatesim, clocks (clock-pin slew 38.3 ps at TT), coverage (100% of lines, 99.8% of branches), mutants (27 of 30, 17 of 20) and power (289.9 mW at TT on the workload, of which 275.8 mW in the partitions and macros, an estimate) passed.

The slack misses were all on paths from a scan input into a partition's
scan input at 1 GHz in functional mode, a path that a flop ignores while
``scan_en`` is 0::

  fail setup/func/SS: -0.075949 ns (at least 0), scan_in[14] to u_part3/scan_in[2];
    4 of 28536 endpoints miss, by 0.1066 ns in all

The functional constraints now check no setup from the scan inputs and
to the scan outputs, whose hold checks stay, and the scan tracer refuses a
netlist in which a scan input drives any other pin (see the constraints'
comment). The timing checks were run again on the same layout with those constraints (``--only slack,exceptions,sdc,constrained,electrical``, run top-slack-3): setup +2.9 ps and hold +2.1 ps, 36 endpoints excepted, and each check failed only on its stale pending row.

The IR drop is read in section 2 of top-route-4: the VSS fix worked, and
the band's top row is the next fault.

Own scripts on this layout
==========================

The following table gives the project's own scripts on the routed top,
with this run's parasitics for both levels and the corrected functional
constraints. Before the correction, flat timing missed setup by 27.1 ps
from partition 3 to ``scan_out[15]`` at SS.

==================================  =======================================  ==================
Check                               Result                                   Target
==================================  =======================================  ==================
Flat timing, SS func                setup +3.1 ps, hold +11.3 ps             no negative slack
Flat timing, FF func                hold +2.1 ps (5.0 ps across boundaries)  no negative slack
Flat timing, shift                  clean at SS and FF                       no negative slack
``aclk`` to ``clk`` hold at FF      worst +43.2 ps (``clk`` to ``aclk``      0
                                    +29.8 ps)
Clock insertion                     409.1 to 441.0 ps                        600 ps
Skew through the hierarchy          31.9 ps (top 21.4, partitions 28.3,      100 ps
                                    between level means 1.9)
Scan shift                          PASS, 18 chains (11,595 and 84 top       --
                                    flops)
Four-state reset                    PASS, RTL and netlists                   --
Fence utilization                   west 62.9%, east 58.8%                   48%
SLVT share                          top 6.5%, partition 11.4%                28%
Corridor tracks                     south 2.9% / 3.1%, horizontal 59.5% /    60%
                                    60.0%
Rule report                         partition clean; top: 89 clock trunk     clean
                                    segments below M6
IR sum                              VDD 23.9%, VSS 5.3% over the levels                                3%
==================================  =======================================  ==================
