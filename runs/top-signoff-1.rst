.. ----------------------------------------------------------------------------
.. top-signoff-1.rst
.. Routed top and its first whole sign-off run
.. ----------------------------------------------------------------------------

=============================================
Routed top and its first whole sign-off run
=============================================

.. sectnum::

Layout (top-route-2)
====================

The run top-route-1 was repeated with the east column's rows stopping one
row short of the keep-out and the flow's scan multicycle paths counted in
the capturing clock. The following table gives its stage figures, from the
flow at SS with the 5% derates.

=====================================  ===================
Figure                                 top-route-2
=====================================  ===================
Setup slack after the tree             +3.75 ps
Setup slack after global route         -8.33 ps (TNS -29.2)
Global-route overflow                  1,082 tracks, worst 111%
West strip at the channel              1,805 wires, 68% of 2,640 tracks
Horizontal channel, two cuts           61.4% / 63.3%
Detailed-route violations              0
=====================================  ===================

The flow's hold repair still left 83 ``aclk`` scan-enable endpoints, whose
hold multicycle counts in launch-clock periods; sign-off holds ``scan_en``
constant, so they are absent there, and the constraint is the next fix.

Sign-off
========

The whole sign-off command ran on the final database, GDS and netlist with
every pending row of the earlier top still listed. It took about 105
minutes on six cores, most of it in the register check and the mutants.
The checks that failed on their own figures are given in the following
table; every other check (function, coverage, mutants, equivalence,
crossings, placement, grid, macros, routing, power, LVS, gate-level
simulation, parasitics, corners, constraints) passed, and failed only on
pending rows that no longer had a failure.

=============  ===========================================================
Check          Failing item
=============  ===========================================================
slack          setup -52.4 ps, u_part0/scan_out[1] to port scan_out[1];
               -0.4 ps, scan_in[14] to u_part3; hold met at SS and FF
electrical     slew 0.411 ns at SS (limit 0.32) on the partition scan
               outputs' wires; axi_arvalid has no port buffer
structure      37 unread AXI4-Lite inputs not listed with a reason
ir             VDD 15.6%, VSS 42.6% with the plan's M9 feed points
rtl            914 registers not matched by correspondence
=============  ===========================================================

The DRC and clock checks passed as well (top DRC 0 violations on the judged rules).

Own scripts
===========

The following table gives the project's own scripts on the routed top,
with the partition's sign-off parasitics for all four copies.

=====================================  ===========================================
Script                                 Result
=====================================  ===========================================
Flat timing, SS func                   setup -85.2 ps (scan_out[1]), hold +18.2 ps
Flat timing, FF func and shift         setup met, hold +3.6 ps
aclk to clk hold at FF                 17 endpoints, worst +34.8 ps
Clock insertion, clk and aclk          433.5 to 460.0 ps (limit 600)
Skew through the hierarchy             27.9 ps (limit 100); top 21.5, partitions
                                       27.1, between level means 4.8
Scan shift                             18 chains pass, 34,231 cycles
Four-state reset                       passes on RTL and netlists
Fence utilization                      64.8% west, 58.7% east (limit 48%)
SLVT share                             2.1%
Rule report                            reserved tracks and padding clean; 112 clock
                                       trunk segments below M6 at the top
=====================================  ===========================================

Diagnosis
=========

The scan outputs of the partitions drive the top's wire to the die edge
from the last flop of each chain, with no buffer inside the partition, so
the wire across the top has a slew over the limit and misses the 400 ps
output budget in func mode. The IR drop shows that the M9 feed points
reach the strip and band rows through too thin a path. The clock trunk
segments below M6 come from the flow's global route, which takes its own
minimum clock layer in place of the rules script's. These are the next
changes.
