.. ----------------------------------------------------------------------------
.. top-route-6.rst
.. Top supply grid reinforced after placement
.. ----------------------------------------------------------------------------

==========================================
Top supply grid reinforced after placement
==========================================

.. sectnum::

Cause
=====

top-signoff-2 failed its static IR drop check on both rails with the plan's
feed points (limit 2.0% a rail at the top):

* VDD 23.4%, 164 mV along the top row of the south port bands, whose rail
  lies on the edge of the corridor's temporary grid obstruction
  (top-route-5);
* VSS 4.8%, 33.5 mV at the partitions' supply pins.

A run of the IR check alone on this machine (top-ir-1) gave only 2.4% on
VDD, because the partition's own sign-off report, from which the top takes
each partition's power, was not yet there, so the partitions counted
0 mW. With the partitions' 66.4 mW each put back, the same script gave
44.2 mV on VDD and 33.5 mV on VSS.

Diagnosis
=========

The drop check's own script was rerun outside the command, on layouts
whose grid had been rebuilt, with the instance powers of top-ir-1 and
66.4 mW for each partition. Its current file showed where the drop arises:

* The analysis takes each partition's current into the middle of each of
  its M6 supply pins (x = 129.6 um and 313.92 um). The nearest M7 straps
  of each rail lie 2.7 um away, so about 3 mA flowed along 2.7 um of a
  0.16 um pin, some 15 mV.
* A feed point between two M8 straps of its rail sent up to 13 mA along
  6 um of a 2 um M9 strap before reaching an M8 crossing, some 15 mV.
* The remaining drop lay in the M8 straps (2 um, M8's widest, every 10 um
  for each rail), which carry the current across to the feed columns.

The following table gives the figures of the trial grids, each with the
same placement and powers.

===========================================================  ===========  ===========
Grid                                                         VDD          VSS
===========================================================  ===========  ===========
top-route-4's grid (matches sign-off)                        44.2 mV      33.5 mV
M9 straps 4 um wide                                          36.7 mV      30.1 mV
Feed points on crossings of their rail's M8 and M9 straps    34.5 mV      30.9 mV
Both                                                         31.1 mV      28.0 mV
Both, and one M7 strap of each rail down each partition      18.0 mV      16.7 mV
As above, M8 every 6.25 um for each rail                     13.9 mV      12.8 mV
Middle straps, feed columns moved, M8 gap straps (1 um)      13.4 mV      11.8 mV
As above, two middle straps of each rail                     12.6 mV      11.2 mV
===========================================================  ===========  ===========

A change to the M8 straps ahead of placement moved the global placement,
as the band fix of top-route-5 had done (setup after global route -67 ps),
while the M9 width did not: the placement logs of the two builds were
identical.

Changes
=======

* M9 straps are 4 um wide, every 10 um for each rail.
* The feed points lie on crossings of their rail's M8 and M9 straps, VSS at
  (22.5 + 50i, 2.5 + 50j) um and VDD at (47.5 + 50i, 27.5 + 50j) um, which
  puts every partition's middle within 18 um of a feed column of each rail.
  Both rails have 70 points, 50 um apart.
* After placement and before global route, three scripts add to the grid
  without moving any cell: ``rails.tcl`` carries 64 M5 straps on to the
  south bands' top rail with their via stacks; ``macro_straps.tcl`` adds two
  M7 straps of each rail down the middle of each partition and two M5
  straps of each rail across the middle of each SRAM, joined to every pin
  and to the layer above; ``mesh.tcl`` adds a 1 um M8 strap in each 3 um
  gap of the M8 mesh, with 6,507 vias to M7 and M9.

Result
======

The build ran from synthesis on the commit that adds these scripts. Its
placement equals that of top-route-4. The IR, slack and electrical checks
then ran alone (top-check-6):

==========================================  =================  =================
Figure                                      top-route-4        grid only
==========================================  =================  =================
Static IR drop, VDD                         23.4%              1.76% (12.3 mV)
Static IR drop, VSS                         4.8%               1.55%
IR drop summed over the levels, VDD / VSS   23.9% / 5.3%       2.31% / 2.03%
Setup slack after global route              -25.97 ps          -39.84 ps
Setup slack, sign-off, SS func              +2.9 ps            -9.2 ps
Hold slack, sign-off                        +2.1 ps            +3.0 ps
Global-route overflow                       2,196 tracks       2,268 tracks
==========================================  =================  =================

The drop met its limit, but five endpoints in the east column now missed
setup by up to 9.2 ps (flat timing gave the same -9.1 ps), all on the reset
from ``u_reset/stage2`` in the west strip::

  fail setup/func/SS: -0.009152 ns (at least 0), u_reset/stage2$_DFF_P_/QN to
    u_east/u_alloc.free_count[11]$_SDFFE_PP1P_/D; 5 of 28518 endpoints miss

Their path was a chain of single-fanout repair buffers that climbed from
(39.4, 283.0) um to the die's north-west corner (41.1, 336.7 um) and then
crossed 220 um of unbuffered wire to the channel crossing, 121 ps in one
stage. top-route-4 had the same chain and met setup by 2.9 ps; the middle
straps take about 37 M7 tracks over each partition, and the global route
and its repair came out differently. A build with one middle strap of each
rail gave -13.6 ps, so the grid was not the lever.

Buffer removal
==============

Every repair in the top's flow ran with buffer removal off, since the
first routed top lost a port buffer to it. The repairs could therefore add
buffers to the detour but not take it out. The repairs after the tree and
at global route now may remove buffers, and every port buffer is marked to
stay before detailed placement (placement's own repair is unchanged, so the
placement is still that of top-route-4). The repair at global route then
removed 755 buffers and inserted 1,062:

==========================================  =================  =================
Figure                                      grid only          top-route-6
==========================================  =================  =================
Setup slack after global route              -39.84 ps          +9.12 ps
Global-route overflow                       2,268 tracks       482 tracks
Setup slack, flow's final report            +4.6 ps            +42.9 ps
Setup slack, sign-off, SS func              -9.2 ps            +33.9 ps
Hold slack, sign-off                        +3.0 ps            +4.9 ps
Detailed-route violations                   0                  0
==========================================  =================  =================

The sign-off figures of this build are those of the whole run
top-signoff-3.

Left open
=========

* The figures of the drop analysis rest on the SRAM power budgets and are
  estimates. How the analysis takes a block's current into one point on
  each pin was read from its current file, not from its documentation.
* The clock trunk segments below M6 and the fence utilization are as
  listed in ``signoff/pending``; this run did not address them.
