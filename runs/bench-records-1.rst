.. ----------------------------------------------------------------------------
.. bench-records-1.rst
.. Bench runs of 24 waiting reads and the shared budget
.. ----------------------------------------------------------------------------

=====================================================
Bench runs of 24 waiting reads and the shared budget
=====================================================

.. sectnum::

Runs
====

``many_waiting`` at both levels takes ``+reads=N``, the most refused reads of
distinct registers waiting at once (16 by default). With 24, a quadrant of
12 warp slots with a two-source instruction waiting in each, the top run
sends each read again exactly 20,000 cycles after each RETRY and fails on a
RETRY at a send accepted 1,000 cycles or more after L1's last fill beat of
the page, and the partition run sends each read again 5,000 edges later and
fails on a RETRY at a send accepted after the CMD_FILLED made for the read.
The partition bench also has ``shared_budget``, which drives
``pg_ls_records``: ten rounds in which the limit falls while 24 records are
held, each timing a spill command one edge either side of a record's drop, a
release whose named page keeps its records until the unmap, 16 reads
waiting while the input changes every 50 to 800 edges, and a spill command
that decides in the cycle of an unmap.

The runs were made in the compiled simulator with the sign-off command's
warning and optimization settings.

Before
======

On the RTL of commit ``ee9ce7a`` (16 records by register) every 24-read run
failed, and the 16-read runs passed. The top runs gave these figures.

====  ========  ============  ===========  ====================  ==================
Seed  Quadrant  Past bound    Most sends   Longest wait, cycles  Most fills of page
====  ========  ============  ===========  ====================  ==================
1     1         28            5            80,028                8
2     3         39            6            100,035               11
3     1         33            5            80,028                8
4     3         31            5            80,028                8
====  ========  ============  ===========  ====================  ==================

The first failing line of seed 1 was::

  BENCH FAIL cycle 20153: many_waiting page 120c r48 answered RETRY at send 2,
    accepted 8387 cycles after L1's last fill beat of the page, page filled
    1 times since the read was first sent, bound 1000

The partition runs refused 296 (seed 1) and 298 (seed 2) sends after a fill
made for the read, a page filled up to 12 times.

After
=====

On the mended RTL the four top runs passed with no RETRY past the bound,
every page filled at most once while its read waited, at most 3 sends of
one read and a longest wait of 40,014 cycles (seeds 2 to 4; 20,007 in seed
1). Every other run of the top bench passed (32 runs, the design's twelve
and the sign-off's extra runs), and every partition run passed (24 runs,
the two 24-read runs and ``shared_budget`` among them). Five altered copies
of the record unit (a drop one edge late, one drop too many, records ended
while the release names the page, no end at the unmap, and the newest
record of a page renewed in place of the oldest) each failed
``shared_budget`` or ``record_drop``.

Not checked
===========

The four-state simulator was not run on the mended RTL. Runs of 1,000,000
cycles were not repeated.
