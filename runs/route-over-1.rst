.. ----------------------------------------------------------------------------
.. route-over-1.rst
.. Core nets routed over the top's opened abstract
.. ----------------------------------------------------------------------------

===============================================
Core nets routed over the top's opened abstract
===============================================

.. sectnum::

Run
===

Release-4's hand-off (handoff-5) opened the top's abstract over the keep-out
and the reserved tracks, but no router had been run against it. The new
read-back step ``make check-handoff-route`` (``flow/handoff/route_over.tcl``
and ``checks/layout/route_over.py``) places the packed abstract in a die with
a margin of 20.16 um east and west and 25.92 um north and south, on the
top's own track grid, and routes nine nets of the core on M2 to M7:

* four straight nets whose ports lie on reserved M7 tracks 100, 693, 1000 and
  1250 at the south and north edges of the die;
* three nets whose ports lie off the reserved phase, one of them 240 um
  further east at the south than at the north;
* the input and output of a buffer placed in the keep-out, from the east
  edge and to the north edge.

It was run on handoff-5 at commit ``7714f40`` (route-over-1). Global
routing took 0.6 s and detailed routing ended with no violation::

  route over: 9 nets, 6 M7 wires across the abstract on reserved tracks, 0 violations
  PASS route over: the core's nets cross the abstract on reserved M7 tracks and reach the keep-out

Each net crossed the abstract on M7 on the reserved tracks in the following
table, and the two keep-out nets stayed on M2 to M5 inside the keep-out.

===============  ====================  =====================================
Net              Ports on track        Reserved M7 track used (x in um)
===============  ====================  =====================================
straight_100     100                   100 (32.288)
straight_693     693                   672 (215.328)
straight_1000    1000                  1000 (320.288)
straight_1250    1250                  1250 (400.288)
jog_a            off the phase         376 (120.608)
jog_b            off the phase         711 and 714, joined on M6 over a
                                       partition's reserved track
jog_c            off the phase         591 (189.408)
===============  ====================  =====================================

Track 693 (x = 222.048 um) lies between two supply straps, 0.064 um from
each, and the router keeps 0.072 um beside a wire wider than 0.033 um, so
it took track 672 instead. This is the loss at the router's spacing that
the integration notes give for about a quarter of the reserved M7 length.

Checks of the check
===================

The step failed on release 1.0's unopened abstract, where the global router
found no track across the block::

  [WARNING GRT-1285] 2 nets must cross the edge of the area ... but at these settings the router counts 0 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The script failed on a copy of the routed DEF with the M7 wire of jog_a
moved one track east, on a violation report with one marker, and on a
missing report::

  jog_a M7 (120.672 -0.160) (120.672 365.408) is off the reserved M7 tracks
  the router left 1 violations
  FAIL route over: cannot read .../none.rpt (No such file or directory)

Not checked
===========

The nets are few and short of the core's density, so the run shows that
the router can use the reserved tracks and the keep-out, not how many of
them a full core would fill. The router was OpenROAD's, whose spacing table
is the kit's. A rule deck was not run on the routed nets.
