.. ----------------------------------------------------------------------------
.. top-route-4.rst
.. Top with every row fed, dense M8 and M9, and kept registers
.. ----------------------------------------------------------------------------

============================================================
Top with every row fed, dense M8 and M9, and kept registers
============================================================

.. sectnum::

Cause
=====

The whole sign-off run on top-route-2 (top-signoff-1) failed on five
counts that the layout or synthesis had caused:

* slew on 90 partition-output pins at SS, from the partition's port
  buffers far from their pins (fixed in part-route-3);
* ``axi_arvalid`` without a port buffer, which timing repair had removed;
* 37 unread AXI4-Lite inputs not listed with their reasons;
* 914 registers not paired with the RTL, which synthesis had joined or
  dropped as equal or constant from reset;
* static IR drop of 15.6% (VDD) and 42.6% (VSS).

The drop files showed two kinds of row that the grid did not reach. The
VSS rail of the first row lay on the die's south edge, where no strap via
can land, and was fed only from the ends of the south band, so the drop
rose along it to 298 mV at x = 229 um. In the west strip, the five rows of
the repeater band had no M1 to M2 vias, because each was one row piece in
the strip and another in the channel, and the grid generator placed the
vias of the channel piece only; their M1 rails carried 30 uA each to the
strip's west edge (VDD 108 mV at x = 0.05 um, y = 171.99 um). The M8 and M9
straps (1.6 um, one for each rail every 25 um and 50 um) then collected the
current of each 50 um by 50 um area into one feed point.

Changes
=======

* Rows stay one row off the die's south and north edges; the south port
  band is one row taller to keep its ten rows; abutting row pieces are
  merged into one row.
* M8 and M9 are meshes of 2 um straps, the layers' widest, every 10 um for
  each rail, centred on the feed points.
* Timing repair removes no buffer in either level's flow.
* The flow's hold multicycle from ``scan_en`` into ``aclk`` flops counts
  in ``aclk`` periods (``-end``).
* The top is synthesized by a script with the keep policy and kept
  registers (191 more registers, 2% more cells).
* The unread AXI4-Lite inputs are listed under ``[[allow]]``.

The layout tool's own drop analysis (``analyze_power_grid`` with the
plan's feed points, the sign-off run's instance powers and the kit's
resistances) was used to judge the grid. It is not the sign-off command's
analysis, and its figures differ from it: on top-route-2 it gave 372 mV
on VSS and 18.6 mV at the partitions' pins, where sign-off gave 298 mV and
73 mV.

Result
======

The following table compares top-route-2 with this run. Slack is at SS
with the 5% derates, from the flow's own timing.

=====================================  ===================  ===================
Figure                                 top-route-2          top-route-4
=====================================  ===================  ===================
Setup slack after global route         -8.33 ps             -25.97 ps
Setup slack, final database            --                   +17.29 ps
Global-route overflow                  1,082 tracks         2,196 tracks
Worst gcell                            111%                 119%
Horizontal channel, two cuts           61.4% / 63.3%        59.5% / 60.0%
West strip at the channel              1,805 wires, 68%     1,811 wires, 69%
Detailed-route violations              0                    0
Fence utilization, west / east         64.8% / 58.7%        62.9% / 58.8%
Clock trunk segments below M6          112                  89
Drop, layout tool, VSS                 372 mV               12.9 mV
Drop, layout tool, VDD                 --                   208 mV
=====================================  ===================  ===================

The VSS drop fell as intended, but VDD now drops 208 mV along the top row
of the south band (y = 2.97 um). The band grew by one row, so its top rail
now lies on the edge of the corridor above, whose obstruction keeps the M5
straps off that rail: the same fault as the die's edge, moved up by the
band's height. The fix (temporary grid obstructions that stop short of
the row edge, or band rows that stop a row short of it) needs another top
build and is listed in ``signoff/pending``.

The partition's rule report is clean in this build. At the top, 89 clock
trunk segments still run on M3 to M5 more than 1 um from a pin, most of
them near the west strip's clock buffers. The global route of top-route-2
was given M6 and M7 for trunk nets, and the guides read for four of its
trunk nets held M1 to M5 boxes beside their M6 and M7 routes; why the
longer low segments (up to 12.6 um on M5) arise was not found.
