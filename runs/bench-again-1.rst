.. ----------------------------------------------------------------------------
.. bench-again-1.rst
.. Bench runs of shared and many waiting reads, before and after
.. ----------------------------------------------------------------------------

================================================================
Bench runs of shared and many waiting reads, before and after
================================================================

.. sectnum::

Runs
====

Five top runs and two partition runs were added for the cases of design
review T36 to T38: ``shared_read`` (two reads of one register waiting at
once, the first sent again 15,000 cycles after each RETRY at the top and
3,000 or 6,000 edges in the partition), ``ls_shared_read`` (the same with two
load/store reads of one beat, 75,000 cycles apart) and ``many_waiting`` (up
to 16 reads of distinct registers waiting at once, each sent again 20,000
cycles after its RETRY at the top, 5,000 edges in the partition). Each
states its bound: a RETRY at a send accepted 1,000 cycles or more after
L1's last fill beat of the page fails a top run, and a RETRY at a send
accepted after the CMD_FILLED made for the read fails a partition run.

They were run in the four-state simulator on the RTL of commit ``6860083``
(release-8's records, one for each register), with the again inputs added
to its port lists and left unused, and then on the RTL of commit ``f9f36bc``
and later (one record for each refused read, 20 and then 16 records).

Before
======

Every new run failed on the earlier RTL. The first failing lines were::

  BENCH FAIL cycle 17010: shared_read page 130c r50 answered RETRY at send 2,
    accepted 14637 cycles after L1's last fill beat of the page, bound 1000
  BENCH FAIL cycle 78360: ls_shared_read page 400e beat 0 answered RETRY at
    send 2, accepted 73407 cycles after L1's last fill beat of the page
  BENCH FAIL cycle 21056: many_waiting page 1082 r15 answered RETRY at send 2,
    accepted 8329 cycles after L1's last fill beat of the page

``many_waiting`` counted 35 (seed 1) and 69 (seed 2) RETRY past the bound,
and ``shared_read`` seed 2 was still RETRY at its fourth send after 60,029
cycles, its page filled 4 times. In the partition bench the reference model
already refused the earlier RTL's spill decisions (``EVT_SPILL_ACK warp 4
vpage 2 ... expected EVT_SPILL_REFUSE (a record names it)``), and with a
copy of the model that follows the earlier rule the runs' own bounds failed
(``shared_read``: a read accepted at edge 3374, after its page's CMD_FILLED
at 507, answered RETRY; ``many_waiting``: 389 sends refused after a fill
made for the read, a page filled up to 11 times).

After
=====

On the 16-record RTL every run of both benches passes in the four-state
simulator (30 top runs, 21 partition runs), and the sign-off command's
bench check and the extra runs pass in the compiled simulator. The new top
runs gave the following figures.

=====================  ==================================================
Run                    Result
=====================  ==================================================
shared_read seed 1, 2  3 episodes each, the first read OK at its second
                       send, its page filled once, 0 RETRY past the bound
ls_shared_read         2 episodes, OK at the second send, filled once
many_waiting seed 1    806 new reads, 160 refused, at most 16 waiting, at
                       most 2 sends of one read, 0 RETRY past the bound
many_waiting seed 2    751 new reads, 160 refused, at most 16 waiting, at
                       most 3 sends of one read, 0 RETRY past the bound, 1
                       RETRY behind a half of the same register
=====================  ==================================================

Not checked
===========

``many_waiting`` holds a read refused on a clearing page only to the end of
the run. It counts a RETRY behind a half of the same register accepted by
the edge after the read, which the interface allows, without failing. The
partition's ``many_waiting`` keeps results off the registers that it reads,
and with its 5,000-edge interval a read was sent at most twice. No run
makes more than 16 reads wait at once, and no run aims at a read that lost
its record and then ends a later read's (design review T40).
