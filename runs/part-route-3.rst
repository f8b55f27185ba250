.. ----------------------------------------------------------------------------
.. part-route-3.rst
.. Partition with its port buffers held at the pins
.. ----------------------------------------------------------------------------

================================================
Partition with its port buffers held at the pins
================================================

.. sectnum::

Cause
=====

The top's sign-off run (top-signoff-1) failed the slew limit on 90 pins at
SS, all on partition outputs and the top's first buffer behind them::

  u_part2/scan_out[1]        0.320000    0.410575   -0.090575 (VIOLATED)
  u_part2/mem_rsp_rdata[473] 0.320000    0.365865   -0.045865 (VIOLATED)

The partition's slow view gave ``scan_out[1]`` an output transition of
342 ps at zero load and 36 fF of pin capacitance. In the routed partition
the output buffer of ``mem_rsp_rdata[279]`` stood at (89.4, 116.1) um, 160 um
from its pin at (0.0, 43.7) um: the flow inserts port buffers before global
placement, which then pulls each one towards the logic it serves. Of 2,392
port buffers, 738 were more than 20 um from their pins. The scan ports,
stitched after the port buffering, had none, and repair had put an inverter
pair in place of one output buffer (``mem_rsp_rdata[171]``).

Fix
===

After global placement every port buffer moves back next to its pin, output
buffers are sized to BUFx4 and kept from repair, and the scan ports get
buffers of their own. Timing repair no longer removes buffers in either
level's flow. The first build of this (part-signoff-4) left the scan input
buffers undriven, because the port was moved to a new net and the netlist
writes the old net, which keeps the port's name, as the port::

  fail undriven: 4 undriven nets and pins not listed under [[allow]] what = "undriven":
    scan_port_buffer_0.A, scan_port_buffer_1.A, scan_port_buffer_2.A, scan_port_buffer_3.A
  fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
    scan_in[0], scan_in[1], scan_in[2], scan_in[3]

The loads now move to the new net and the port keeps its own.

Result
======

The following table compares part-route-2 with this run. Slack is from the
flow's own timing of the final database with extracted parasitics.

=====================================  ===================  ===================
Figure                                 part-route-2         part-route-3
=====================================  ===================  ===================
Setup slack, both corners              +58.4 ps             +41.5 ps
Hold slack, both corners               +9.8 ps              +10.6 ps
Worst output transition, SS view       342 ps               114 ps
Largest output pin capacitance         48.2 fF              13.4 fF
Mean clock arrival, SS                 253.5 ps             228.2 ps
Utilization, core less macros          42.5%                43.9%
Detailed-route violations              0                    0
=====================================  ===================  ===================

The whole sign-off run on this layout is recorded in part-signoff-5.
