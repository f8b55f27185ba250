.. ----------------------------------------------------------------------------
.. part-route-6.rst
.. One record for each refused read, four partition layouts
.. ----------------------------------------------------------------------------

=========================================================
One record for each refused read, four partition layouts
=========================================================

.. sectnum::

Cause
=====

The partition kept one record for each refused register, so the first of
two waiting reads of one register to be answered OK ended the record of
both, and eight records were pushed out when more than eight registers
were refused within one interval (design review T36 and T38). The quadrant
now marks a read that it sends again (``q_req_again``), the partition keeps
one record for each refused read, and only a read sent again that is
answered OK ends one (interface, page-control handshakes). Each version was
laid out from synthesis on 8 threads.

Runs
====

The following table gives each layout in order, with the flow's own slack
at SS and FF after its final stage, the hold buffers of the two repairs
(after the tree and at global route), the final cell count and the
utilization of the core less the macros (limit 46%). Slack is in ps.

====  ============================================  ============  ============  ========  ===========
Run   Design files                                  Setup / hold  Hold buffers  Cells     Utilization
====  ============================================  ============  ============  ========  ===========
1     20 records, 5-bit warp field                  --            --            46,787    46.4%
2     16 records, warp field sized by WARP_SLOTS    +44.8 / +8.0  245 + 941     46,751    46.1%
3     as 2, core widened by 0.54 um on the north    +40.6 / +8.8  864 + 881     47,345    46.0% (46.01)
      and east edges
4     as 3, hold repaired at global route only      +52.9 / +9.4  6 + 1,744     47,370    45.9% (45.92)
====  ============================================  ============  ============  ========  ===========

A run of 2 with a hold margin of 7 ps in place of 10 (not kept) filled
46.2%, with 184 + 1,012 hold buffers. A run of 2 with hold repaired at
global route only (not kept) inserted 1 + 1,163.

Diagnosis
=========

Run 1 filled 46.4% of the core less the macros, where release-8's eight
records filled 45.3%. Synthesized alone, the record unit takes 87.5 um2
with 8 records, 162.3 um2 with 16 and 134.2 um2 with 16 and no release
check, and in the layout each record costs about 14 um2. Sixteen records
are what the top bench's ``many_waiting`` run keeps waiting at once, so run
2 kept 16 and gave the warp field the 4 bits that 12 slots need.

In run 2 the final repair put in 941 hold buffers on 182 endpoints, most
of them in front of the bank macros, whose inputs need about 50 ps of hold.
The hold margin did not set that count (run of 2 at 7 ps). The core kept a
1.08 um margin on all four sides, with no rule or script that needs it on
the north and east, where the core's origin sets neither the rows nor the
supply straps. Run 3 widened the core by 0.54 um on those two edges (175
um2), which leaves every strap, row and macro where it was. Its tree gave
more hold misses, and the hold buffers took most of the gain (46.01%).
Repairing hold once, on the routes' parasitics, gave as many hold buffers
in both floorplans, but in run 4 the final setup slack rose from +40.6 to
+52.9 ps and the cells came to 45.92%.

Fix
===

Run 4 is kept: 16 records, the warp field sized by ``WARP_SLOTS``, the
core at 171.18 um by 153.90 um, and hold repaired at global route only.

Not checked
===========

Why the widened core's tree gives more hold misses was not traced. The
utilization of run 4 lies 0.08 points under its limit.
