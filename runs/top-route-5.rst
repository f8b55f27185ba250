.. ----------------------------------------------------------------------------
.. top-route-5.rst
.. Grid obstructions pulled back from the band rows
.. ----------------------------------------------------------------------------

================================================
Grid obstructions pulled back from the band rows
================================================

.. sectnum::

Cause
=====

In top-signoff-2 the VDD drop reached 164 mV along the top row of the south
port bands (y = 2.97 um). That row's upper rail lies on the edge of the
temporary M5 and M6 obstruction over the south corridor, so no M5 strap
reached it, and it was fed only from the west strip 170 um away.

Change
======

The power grid script stopped each temporary obstruction one row short of
any row that it met. The rails check found 91 via stacks on the rail at
y = 2.97 um, where top-route-4 had 27, all of them in the strips.

Result
======

The change moved the obstruction edges before global placement, and the
placement that followed was a different one. Timing at global route fell
far below that of top-route-4, which had been rebuilt first on this machine
from the same commit and matched its earlier figures exactly.

==========================================  =================  =================
Figure                                      top-route-4        top-route-5
==========================================  =================  =================
Setup slack after global route              -25.97 ps          -179.67 ps
Endpoints missing setup after global route  31                 1,388
Global-route overflow                       2,196 tracks       2,903 tracks
Horizontal channel, east cut                60.0%              61%
==========================================  =================  =================

The worst path ran from ``u_reset/stage2`` in the west strip to the spill
engine in the east column. Timing repair had led it through buffers at the
north-west corner of the die (42.2, 337.5 um) and then across 220 um of
unbuffered wire to the channel crossing, 338 ps in one stage.

Decision
========

The obstruction change was reverted. A grid change ahead of global
placement is no longer used to fix a local fault: the band rails get their
strap vias after placement instead (top-route-6), on the same placement as
top-route-4. Why a small change to the grid sends the reset's repair
through the north-west corner was not found; the reset paths from the west
strip to the east column remain the top's critical paths at global route.
