.. ----------------------------------------------------------------------------
.. bench-records-3.rst
.. Bench, coverage and mutation checks of the records by page
.. ----------------------------------------------------------------------------

==============================================================
Bench, coverage and mutation checks of the records by page
==============================================================

.. sectnum::

Cause
=====

The partition's mutation check on the records by page (part-bench-3, on
the design files of commit ``3539a39``) caught 25 of 30 mutants against
its bar of 85%. Two survivors were new, both in the record unit:

* ``dsa_part_replay.sv`` line 106, a record's match stuck at 0, so a
  refusal never finds its page's record and a read sent again and answered
  OK never lowers a count;
* ``dsa_part_replay.sv`` line 113, bit 2 of a count inverted where the
  matching count is formed, so a count of 1 reads as 5 and its only read,
  answered OK, leaves the record at 4 in place of ending it.

Both leave a record standing after every read that it counts has been
answered OK, so the page's spill is refused for longer than the
specification allows (section Faults, retries and fills). The mutation
tool changes one bit of one cell of the flattened design, so each survivor
sits in one record slot. The earlier run ``record_drop`` catches both in
slots 0 and 23 and in all slots at once, so the survivors lie in slots
that it never fills.

Fix
===

Two bench cases were added to the partition bench (commit ``315a783``),
written from the specification and the Storage Allocator Interface
(section Page-control handshakes):

``record_slots``
  24 pages are written, spilled and read once each, so 24 records with a
  count of 1 stand at once, one in every slot. Each page's spill is refused
  at first. In a scrambled order, each page's read is then sent again and
  must be answered OK at that send, its spill must then be acknowledged,
  and a page whose record still stands must still be refused.
``record_count``, ``+pages=6`` and ``+pages=24``
  Pages with 4 to 8 refused reads of distinct registers, the fill held back
  until all are refused. After each read sent again but the last, that read
  must be answered OK and the spill must still be refused; after the last,
  the spill must be acknowledged.

Each case was run in the four-state simulator on altered copies of the
record unit, none committed: line 106's term stuck at 0 in all slots and
in each single slot 0 to 23, and line 113's bit inverted in all slots and
in each single slot 0 to 23. ``record_slots`` and ``record_count
+pages=24`` failed on all 50 copies, ``record_count`` with 6 pages on the
all-slot copies and slots 0 to 5. The unaltered design passed every run.

Results
=======

The runs were made with ``signoff run --only
lock,design,bench,coverage,mutants``, the partition's on the files of
commit ``5d3acb2`` and the top's on those of ``3539a39``, whose design
files and top bench are the same.

===========  =========  ==========================  ==========================  ======================
Run          Level      Bench                       Coverage, lines/branches    Mutants caught
===========  =========  ==========================  ==========================  ======================
part-bench-3 dsa_part   15 of 15 items              100% / 100%                 25 of 30 (fail), 20 of 20
part-bench-4 dsa_part   15 of 15 items              100% / 100%                 27 of 30, 20 of 20
top-bench-3  dsa_top    16 of 16 items              100% / 99.8%                27 of 30, 18 of 20
===========  =========  ==========================  ==========================  ======================

The three partition survivors in part-bench-4 are those of release-11
(``dsa_part_release.sv`` line 91, ``dsa_part_map.sv`` lines 81 and 83),
and the top's five are those that ``signoff/pending`` lists under
``mutant_survivors``. Both checks report the figure of the design's own
bench alone as well (partition 66.7% and 80.0%, top 83.3% and 70.0%),
and so does the coverage check (partition 99.7% of lines and 99.6% of
branches, top 99.9% and 99.6%); the command states that these bind only at
a release run.

Not checked
===========

Counts of 2 and 3 in every slot, and a count that has reached 15, are
not aimed at by the new cases; ``record_drop`` makes counts of 2.
