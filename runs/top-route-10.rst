.. ----------------------------------------------------------------------------
.. top-route-10.rst
.. Clock trunk layers, fences, corridors and the east reset copy
.. ----------------------------------------------------------------------------

=============================================================
Clock trunk layers, fences, corridors and the east reset copy
=============================================================

.. sectnum::

Cause
=====

Three of the project's own scripts failed on top-route-6:

* the rule report, with 87 clock trunk segments on M3 to M5 more than
  1 um from a pin;
* the fence utilization, 63.2% west and 57.1% east against 48%;
* the horizontal channel, 64.3% and 62.6% of its M4 and M6 tracks against
  60%, while the south corridor carried 6.0% and 4.8%.

Diagnosis
=========

The trunk segments lay on nets that drive buffers, such as the partition
clock legs' delay buffers in the vertical channel. Their route guides held
M3 to M5 pieces over several gcells. The clock layer range of
``set_routing_layers`` reaches only the nets that the router counts as
clock nets without register loads, so it did not hold these nets.

The nets across the horizontal channel were traced through their repeaters
to their ends. Of 252 at the cut through partition 0, 71 were the link's
eastward data and 68 its westward data, with 10 head bits. Both link
directions used the channel, where the plan gives each its own corridor.
The south corridor had no repeater rows, so no long wire could use it.

The fences were sized for the synthesized cells, which grew by 1.26 in the
west strip and 1.16 in the east column up to the routed top.

Changes
=======

* The trunk nets are collected from the clock ports and held to M6 and M7
  for both routers, and are routed first in detailed routing.
* The fences are sized for the grown cells. The reset pipeline joins the
  west fence, and its gates join the fence of the flop that drives them.
* The east column has its own copy of the core reset's second stage (an
  RTL change, reviewed in the design review table, T15 to T17).
* The link's westward flops have regions at the south end of the west strip
  and of the east column, and the south corridor has a repeater band.
* After detailed routing, a scripted ECO stage repairs hold, setup and slew
  on the extracted routed top.

Result
======

The following table gives the figures of each build. top-route-7 has the
trunk layer range alone, top-route-8 the fences, corridors and reset copy,
and top-route-10 the trunk order in detailed routing and the ECO stage.
The slack and electrical checks of the sign-off command ran alone on
top-route-7, 8 and 10 (top-check-7, 8 and 10).

=================================  ===========  ===========  ===========  ============
Figure                             top-route-6  top-route-7  top-route-8  top-route-10
=================================  ===========  ===========  ===========  ============
Trunk segments below M6            87           0            1            4
Fence utilization, west / east     63.2 / 57.1  --           47.0 / 45.1  48.5 / 45.2
Horizontal channel, two cuts       64.3 / 62.6  60.5 / 61.7  46.4 / 50.0  50.7 / 49.0
South corridor, two cuts           6.0 / 4.8    5.7 / 4.8    24.0 / 25.0  23.8 / 24.3
Setup slack, sign-off, ps          +33.9        +27.5        +13.7        +15.2
Hold slack, sign-off, ps           +4.9         +5.5         -1.7         +7.2
Slew limit violations              0            0            1            0
Detailed route violations          0            0            0            0
=================================  ===========  ===========  ===========  ============

top-route-8 missed hold at FF by 1.7 ps on three quadrant 3 result inputs
(``q3_res_data[203]`` into ``u_part3``) and the slew limit on one pin in
the west strip. The ECO stage of top-route-10 cleared both. Its hold
buffers took the west fence to 48.5%, over the limit by 0.5 point, so the
fence utilization stays open after its third attempt.

The four trunk segments of top-route-10 are short jogs on M4 and M5 near
leaf buffers in the west strip, 1.3 to 1.6 um from a pin. Routing the trunk
nets first did not remove them, and neither did a reroute of the one such
net of top-route-8 with the via stack held inside the pin.

Not run
=======

No whole sign-off run was made on top-route-10. The last whole run of the
top is top-signoff-3, on top-route-6.
