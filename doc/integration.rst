.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of the block
.. ----------------------------------------------------------------------------

=================
Integration Notes
=================

.. sectnum::

The block is delivered as the top ``dsa_top`` with four placed copies of the
hardened partition ``dsa_part``. The notes below cover what the core around
it must provide and what it must expect.

Hand-off views
==============

The following table lists the views that the build writes, and their state at
this release.

=========================  =============================================  ==================
View                       Made by                                        State
=========================  =============================================  ==================
Partition GDS              ``make part-final``                            built, routed
Partition abstract (LEF)   ``make part-views``                            built
Partition Liberty          ``make part-views``, one corner per run        built, SS, TT, FF
Partition netlist, SPEF    ``make part-final``                            built
Top GDS, netlist           ``make top-final``                             built, routed
Top LEF, Liberty, SPEF     ``make top-views``, one corner per run         built, SS, TT, FF
Constraints (SDC)          ``constraints/``, by level and mode            written
=========================  =============================================  ==================

The partition's Liberty views rest on the bank macros' typical-only views,
so their arcs through the banks are estimates. Every partition port is
buffered next to its pin (outputs by a 4x buffer that repair leaves in
place), so the views hold for any wire that the parent adds at the pin.
The top's views are written from its functional constraints. The top is
not signed off, and its views carry the open items listed in the README.

Floorplan at the boundary
=========================

The die is 500.40 by 339.84 um. The keep-out for the core's process monitor
and thermal diode is the 100.08 um square at the north-east corner. The block
has no cells and no routing below M8 there, and M8 and M9 pass over it.

The quadrant ports of quadrants 0 and 1 lie on the south edge and those of
quadrants 2 and 3 on the north edge, above or below their partition. The
partition is hardened once and its copies for quadrants 1 and 3 are mirrored
east to west. Each quadrant's pins are in that quadrant's bit order, so the
bit order of quadrants 0 and 2 runs from west to east and that of quadrants 1
and 3 from east to west. The core's quadrants must be mirrored the same way.

The load/store port, the AXI4-Lite port, the resets and the scan ports lie on
the west edge. The L1 links lie on the east edge below the keep-out. Both
clocks enter at the south edge in the vertical channel between the
partitions.

Power
=====

The block's supply is fed from above at M9, on a 50 um pitch for each rail.
The static IR drop figures assume feed points at (22.5 + 50i, 2.5 + 50j) um
for VSS and (47.5 + 50i, 27.5 + 50j) um for VDD, each on a crossing of its
rail's M8 and M9 straps, and are estimates because they rest on the SRAM
power budgets. The parent's bumps or supply straps must reach the block's
M9 straps at those points or more densely. The drop limit of 3% per rail is
divided into 2.0% for the top's mesh and 1.0% for each partition.

Clocks and resets
=================

``aclk`` must be ``clk`` divided by two upstream, with rising edges aligned.
The two are timed as related clocks, and no synchronizer lies between them.
Both resets are synchronous and active low. ``rst_n`` must be held for at
least 16 ``clk`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles. The
edges at which each port stops and starts accepting transfers are given in
the interface datasheet, section Resets at the ports.

L1 links
========

L1 must return all its initial spill credits before the block sends its
first spill header, and a returned data credit must mean that the beat is
stored and visible to later fill requests. The block gives 96 fill-beat
credits after reset. Fill data must return in the order of the fill
requests.

Scan
====

Each partition has four chains and the top two, one of ``clk`` flops and one
of ``aclk`` flops, on ``scan_in[17:0]`` and ``scan_out[17:0]``. The top's
chains are unequal in length, since the ``aclk`` domain holds only the AXI
slave's flops. ``scan_en`` must be held at 0 in functional mode.
