.. ----------------------------------------------------------------------------
.. part-route-5.rst
.. Read records in the partition, five layouts
.. ----------------------------------------------------------------------------

=============================================
Read records in the partition, five layouts
=============================================

.. sectnum::

Cause
=====

A page filled or granted for a refused read was held from spills only until
the first access to it was served, so another read of the page could be
served first and the page spilled again before the refused read came back,
and fills owed to reads that were held back took every page of the
partition. The partition now records each refused read by warp slot and
register, in records kept in the order of the latest refusal, and refuses a
spill while a record names the page (interface, page-control handshakes).
The 192 per-entry replay flags of the map are gone. Each version was laid
out from synthesis with the flow of part-route-4.

Runs
====

The following table gives each layout in order, with the flow's own slack
at SS and FF after its final stage, the final cell count and the
utilization of the core less the macros (limit 46%). Slack is in ps.

====  ==========================================  ==============  ========  ===========================
Run   RTL                                          Setup / hold    Cells     Utilization
====  ==========================================  ==============  ========  ===========================
1     12 records by warp slot and register         +67.9 / +9.0    46,810    46.0% (cells 6,735.0 um2)
2     as 1, a spill's end also counts refusals     --              --        --
      on their way to the records
3     as 2, a refusal met by the pending release   +68.6 / +9.1    47,676    46.1% (cells 6,760.0 um2)
      makes no record
4     as 3, 8 records                              +57.3 / +10.5   46,025    45.2% (cells 6,624.9 um2)
5     as 4, quadrant inputs closed against         +59.8 / +9.6    45,428    45.3%
      480 ps in the flow's constraints
====  ==========================================  ==============  ========  ===========================

Run 2 was replaced by run 3 before its reports were read. Every run routed
with no violation left. The global route ended 310 tracks over the adjusted
capacity in run 4 and 858 in run 5, all on edges with free tracks. Run 5
answers a miss of the top (top-route-15): the top's port buffer and wire
take about 27 ps of the 450 ps budget of a quadrant input before the
partition pin.

Diagnosis
=========

Run 3 filled 46.1% of the core less the macros, over the specification's
46%. The records themselves cost 12 slots of 13 flops, each slot with a
12-bit and a 9-bit comparator, a release check on its page and a three-way
shift, against the 192 replay flags and their two key decoders that they
replaced. Run 1 without the two fixes of run 3 had filled 45.96%.

Fix
===

Run 4 keeps eight records. Eight cover one read sent again slowly, a
second read of its page and six other reads waiting at once (the top
bench's ``replay_other``), and hold at most 8 of the partition's 32 pages.
It fills 45.2%, and run 5 45.3%. The sign-off command's slack and
electrical checks on run 4 (part-check-15) gave::

  PASS  slack        36 of 36 items passed, 148 s
  figures: period_ns=1 setup_slack_ns=0.05715 hold_slack_ns=0.010561

against +77.6 ps and +6.9 ps for release-7's partition. The setup slack is
20 ps lower and the hold slack 3.7 ps higher.

Not checked
===========

Which path sets the partition's setup slack in run 4 was not read, and no
layout with 10 records was made.
