.. ----------------------------------------------------------------------------
.. top-route-11.rst
.. Trunk detours routed again, west fence sized after the ECO
.. ----------------------------------------------------------------------------

==========================================================
Trunk detours routed again, west fence sized after the ECO
==========================================================

.. sectnum::

Cause
=====

Two of the project's own scripts still failed on top-route-10. The rule
report found four clock trunk segments on M4 and M5 more than 1 um from a
pin, and the west fence held 48.5% of its rows against 48%.

Diagnosis
=========

The routed wires around the four segments were read from the database.
Both nets reach a leaf or tree buffer in the west strip, where the
load/store wires cross on M5 and M6. On ``clknet_0_u_west__04638_`` the
trunk came in on M6 at y = 192.800 um, but the M6 landing of
``ls_rsp_rdata[165]`` held that track 0.2 um short of the buffer pin.
The router stepped the trunk to the next M6 track at y = 192.736 um
through an M5 via and a 96 nm M4 jog, 1.6 um from the pin. On
``clknet_2_2__f_u_west__04639_`` the leaf buffer lies under the M6 supply
strap, and the trunk reached it by an M5 piece 1.3 um from the pin. Both
are choices of the detailed router among signal wires, not of the guides,
which keep the trunk nets on M6 and M7.

The west fence had been sized with a growth of 1.35 from synthesized to
routed cells, measured before the ECO stage existed. With its hold
buffers the growth in top-route-10 was 1.37.

Changes
=======

* After the routed-timing ECO, the trunk nets with segments below M6 are
  routed again ahead of the signal nets whose wires pass within 2 um of
  the detour. A round that leaves a detour elsewhere is followed by one
  with twice the window, up to three rounds, and the same is done once
  before the ECO so that the ECO times the wires that stay.
* The west fence's growth factor is 1.45, about 6% over the measured
  1.37, as the first factors were over theirs.

Result
======

The following table compares the two builds. The slack and electrical
checks of the sign-off command ran alone on each (top-check-10 and
top-check-11).

=================================  ============  ============
Figure                             top-route-10  top-route-11
=================================  ============  ============
Trunk segments below M6            4             0
Fence utilization, west / east     48.5 / 45.2   44.9 / 45.5
Link fences, west / east           33.4 / 31.7   34.3 / 35.2
Horizontal channel, two cuts       50.7 / 49.0   43.8 / 45.0
South corridor, two cuts           23.8 / 24.3   28.6 / 28.6
Global route overflow, tracks      --            1,851
Setup slack, flow, ps              --            +13.7
Hold slack, flow, ps               --            +5.1
Setup slack, sign-off, ps          +15.2         +1.1
Hold slack, sign-off, ps           +7.2          +9.4
Slew limit violations              0             0
Detailed route violations          0             0
=================================  ============  ============

The corridor figures count the M4 and M6 wires against their tracks at
two cuts, x = 129.60 um and x = 313.92 um.

The flow's route log shows the repair at work::

  [INFO FLW-0961] Trunk segments below M6-M7 and over 1.0 um from a pin: 3.
  [INFO FLW-0963] Round 1, window 2.0 um: 1 trunk nets routed again first, then 287 signal nets.
  [INFO FLW-0964] Trunk segments below M6-M7 after round 1: 0.
  [INFO FLW-0961] Trunk segments below M6-M7 and over 1.0 um from a pin: 0.

The new placement had three segments on one net before the repair. On
the top-route-10 database the same repair needed two rounds, the first
leaving one segment on another buffer of the same net.

The worst setup path is now the quadrant 0 result valid input into
``u_part0``, at +1.1 ps in the functional mode at SS, where top-route-10
had +15.2 ps. The port budget of that input leaves it little room, and
it moved with the new placement. The flow read +13.7 ps for the same
build, so its extraction and the sign-off command's differ by about
13 ps on this path.

Not run
=======

No whole sign-off run was made on this build. It was rebuilt from a
clean checkout of the same commit for the whole run of both levels.
