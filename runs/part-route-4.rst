.. ----------------------------------------------------------------------------
.. part-route-4.rst
.. Owed fills in the partition, thirteen layouts to a routed one
.. ----------------------------------------------------------------------------

=============================================================
Owed fills in the partition, thirteen layouts to a routed one
=============================================================

.. sectnum::

Cause
=====

A read of a spilled register page could be passed over without bound: a
refused read left no record, so the next fill started by a read went to
whichever read was looked up first once the fill slot and the event
register were free. The partition's control unit now owes a fill to every
entry that a read found SPILLED, and serves the owed entries in rounds in
key order (interface, page-control handshakes). Each version of that logic
was laid out from synthesis with the partition flow of release-6, whose
final layout filled 43.9% of the core less its macros against the
specification's 46%.

Runs
====

The following table gives each layout in order, with the flow's own slack
at SS and FF and its cell count and utilization (placement, then final).
Slack is in ps. "GRT" is the global router's overflow on its adjusted
capacity at the end of its iterations.

====  ======================================  ===========  ==============  ===============  ===================
Run   RTL of the choice                       GRT          Setup / hold    Cells            Utilization
====  ======================================  ===========  ==============  ===============  ===================
1     one owed flop an entry, round-robin     passed       +52.6 / +8.7    43,879 / 45,816  44.2% placed
      from the last key, chain search
2     rounds in two flop sets, chain search   passed       +37.7 / +8.2    --               --
3     as 2, pages named by the release left   175, all     -124.5 / +5.8   46,544 / --      45.5% placed
      out                                     free
4     as 3, two 256-leaf search trees         failed,      --              --               --
                                              7,278
5     one tree over the round or the next     failed,      --              43,725           44.7% placed
                                              5,329
6     as 5, 10% held back on M3 to M6         failed,      --              43,725           44.7% placed
      in place of 15%                         1,977
7     as 5, soft blockages over the pair      failed,      --              45,726           45.5% placed
      channels                                13,974
8     two registered steps: lowest vpage of   failed,      --              44,328           45.0% placed
      each warp, then lowest warp             3,976
9     as 8, a region for the memory           1,451, all   +59.6 / +8.6    43,393 / 46,932  44.9% / 47.1%
      read-data registers                     free
10    phase flag an entry, round phase in     failed       --              45,388           45.6% placed
      one flop, with and without region
11    owed and phase flags in the page field  failed       --              46,165           45.1% placed
      of SPILLED map entries
12    as 11, with the region                  309, all     +48.2 / +10.6   47,048 / 50,142  45.6% / 47.8%
                                              free
13    as 11, choice looks at one entry a      38, all      +76.2 / +3.9    44,591 / 46,134  44.7% / 45.8%
      cycle                                   free
====  ======================================  ===========  ==============  ===============  ===================

Run 9 and run 12 hold the region changes of the floorplan that were not
kept. A run of the flow with the global router's congestion allowed, on
the RTL of run 11 without the region, was stopped in detailed routing with
thousands of violations left after its first iterations.

Diagnosis
=========

Run 3 missed setup on the search for the lowest owed key, which synthesis
had built as a chain of about 40 AO331 and OA331 cells behind the update
compare (``u_control.candidate_key[0]``, 1,327 ps against 1,203 ps).

Runs 4 to 11 failed global routing at the top of the first bank pair, at
(20 to 45, 87 to 95) um, where the memory port's read data comes down the
west strip to its pins. Of the 300 nets most over capacity there, 202 lead
to ``mem_rsp_rdata``. The 512 read-data registers of the collector sat at
(54.3, 85.9) um on average in run 3, which routed, and at (62.8, 138.4) um
in run 8, which did not, so that their wires came down over the first bank
pair. Which netlist moved them was not traced. The region over the west end
of the row (run 9) did not hold them either: the placer left every one of
them outside it, so its routed result was not its doing.

Synthesis put the cost of the owed logic at 255.7 um2 for run 1, 368.6 um2
for runs 11 and 12, and 216.5 um2 for run 13, over release 1.2's partition
(15,971.9 um2 with the macros). Runs 9 and 12, the two that routed with
every entry searched at once, ended over the 46% limit.

Fix
===

Run 13 keeps the debt in the page field of each SPILLED map entry, which
has no local page, and reads one entry a cycle through one 192:1
multiplexer. It stays on an entry of the round until the entry's fill
starts or its debt ends, and flips the round's phase after a pass that
finds no entry of it. The rounds keep their members, so the bound in fills
is unchanged, and finding the next fill can take two passes of 192 cycles.
Its layout routed with 38 tracks over on the adjusted capacity, all on
edges with free tracks, and filled 45.8% of the core less the macros.

The sign-off command's slack and electrical checks on run 13
(part-check-13) gave::

  PASS  slack        36 of 36 items passed, 175 s
  figures: period_ns=1 setup_slack_ns=0.076869 hold_slack_ns=0.007242

against +60.0 ps and +8.5 ps for release 1.2's partition.

Not checked
===========

Which change of the netlist moved the read-data registers in runs 4 to 11
was not found, and run 13 routed with the same floorplan and flow as
release 1.2, so the margin of that channel is no larger than before. The
hold slack of the partition is 1.3 ps lower than release 1.2's.
