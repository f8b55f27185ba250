.. ----------------------------------------------------------------------------
.. part-route-7.rst
.. Twenty-four records by page, partition layouts
.. ----------------------------------------------------------------------------

================================================
Twenty-four records by page, partition layouts
================================================

.. sectnum::

Cause
=====

With more than 16 refused reads waiting, the partition dropped the record
refused longest ago, its page was spilled and filled again before the read
came back, and the read was refused again without bound (bench
``many_waiting`` with 24 reads, runs/bench-records-1.rst). The partition
now keeps up to 24 records, one for each refused read, named by page, and
keeps 24 less the load/store crossbar's records in use (new input
``pg_ls_records``), so that the two never hold more than 24 of its 32 pages
(interface, page-control handshakes). Each version was laid out from
synthesis on 4 threads in the development build.

Runs
====

The following table gives each layout in order, with the flow's own slack
at SS and FF after its final stage, the cell area and the utilization of
the core less the macros (limit 46%). Slack is in ps.

====  ==============================================  ============  =========  ===========
Run   Design files                                    Setup / hold  Cell area  Utilization
====  ==============================================  ============  =========  ===========
--    release-11 (16 records by register)             +52.9 / +9.4  6,790 um2  45.9%
1     24 records by page, each with its own match on  placed only   6,631 um2  44.9% placed
      the pending release, core as release-11                       placed     (44.2% for
                                                                               release-11)
2     as 1, records ended at the release's unmap by   +38.5 / +8.7  6,948 um2  46.4%
      a compare of their own, core margin 0.54 um
      on every edge
3     as 2, the unmap served by the spill check's     +57.4 / +9.2  6,812 um2  45.5%
      compare
====  ==============================================  ============  =========  ===========

Diagnosis
=========

Synthesized alone, the record unit took 200.6 um2 with release-11's 16
records, 260.6 um2 with run 1's 24, 237.9 um2 with a plain compare for the
unmap in place of the match on the release's 16-bit page mask, and 230.2
um2 for run 3. In the partition's synthesis run 1 added 73 um2 and run 3
19 um2 over release-11 (16,334.5 and 16,281.0 against 16,261.6 um2, macros
included), and the layout roughly doubles such a difference through repair.

The core kept a 1.08 um margin on its south and west edges, where its
origin sets the rows and the supply straps. Moving the origin to 0.54 um
with the M5 and M6 strap offsets raised by 0.54 um leaves every strap at the
same die position (first M5 strap at x = 1.380 um, first M6 strap at
y = 1.280 um, before and after), keeps the rows on the same 0.27 um grid,
and adds 175.8 um2 to the core (26,520.4 um2). The macros are placed by
absolute position and did not move.

The unmap is the map write of the release's EVT_FREE or EVT_DROP. It is
taken from the map update register, so it follows the edge that loaded the
release's event, and the event register is then busy. A spill command that
would decide in that cycle is held one cycle, which the interface allows
while the event register is busy (Storage Allocator Interface, section
Spill command and quadrant accesses).

Fix
===

Run 3 is kept. The sign-off command's slack and electrical checks on it
(part-check-19) passed: setup +60.5 ps at SS, hold +8.8 ps at FF, in both
modes.

Not checked
===========

These layouts ran on 4 threads, where ``make signoff`` runs the partition on
8. A rebuild of run 3 on 8 threads, from the committed design files, gave
the same synthesized netlist, placed DEF and final DEF byte for byte. The
partition's whole sign-off was not run on this layout.
