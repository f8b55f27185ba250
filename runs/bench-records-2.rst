.. ----------------------------------------------------------------------------
.. bench-records-2.rst
.. Every bench run of version 1.6 in the four-state simulator
.. ----------------------------------------------------------------------------

===========================================================
Every bench run of version 1.6 in the four-state simulator
===========================================================

.. sectnum::

Run
===

``make sim`` was run in the development build on the design files and
benches of commit ``baddc8f``: every run of the design's bench and of the
sign-off's extra bench runs, at both levels, one after another, with the
simulator's own seed 1. It took about 3 minutes.

Result
======

All 55 runs passed: 23 partition runs and 32 top runs, among them
``many_waiting +reads=24`` at both levels and the partition's
``shared_budget``. The top's runs printed these figures, which the README's
target table gives.

==================================  ==============================================
Run                                 Printed figures
==================================  ==============================================
``ls_starve``                       write answered OK after 1,384 cycles and read
                                    after 2,035 (bench bound 6,000); longest read
                                    wait 6,402 cycles (bound 64,100)
``ls_stream``                       12 allocations in 29,493 cycles; longest wait
                                    for a result 5,823 cycles (bound 11,000);
                                    longest read wait 12,859 (bound 88,100)
``slow_read``                       longest of six rounds 4,516 cycles (bound
                                    14,100)
``ls_owed``                         longest of six rounds 12,770 cycles (bound
                                    48,100)
``replay_other``, seeds 1 and 2     each of 6 recorded reads OK at send 2, page
                                    filled once; other reads OK within 169 cycles
                                    of the last fill beat
``ls_replay_other``                 both recorded reads OK at send 2, page filled
                                    once; others within 155 cycles
``shared_read``, seeds 1 and 2      each of 3 recorded reads OK at send 2, page
                                    filled once; second reads within 169 cycles
``ls_shared_read``                  both recorded reads OK at send 2, page filled
                                    once; others within 152 cycles
``many_waiting``, seeds 1 and 2     up to 16 waiting: 0 RETRY past the bound,
                                    every page filled at most once while its read
                                    waited, at most 3 sends of one read, longest
                                    wait 40,014 cycles
``many_waiting +reads=24``, seeds   up to 24 waiting, 239 and 240 reads refused:
1 and 2                             0 RETRY past the bound, every page filled at
                                    most once while its read waited, at most 3
                                    sends of one read, longest wait 40,014 cycles
``held_reads``, seeds 1 to 3        the read sent again OK after 13,583, 22,319
                                    and 13,671 cycles, its fill the 40th request
                                    at L1 (bound 80 requests, 72,868 cycles)
``workload``, ``exact_load``        333 instructions per 1,000 cycles, no stall
==================================  ==============================================

The ``many_waiting`` runs also count a RETRY that follows a result half of
the same register accepted a few cycles before, which the interface allows
(1 in seed 2 with 16 reads, 2 in seed 2 with 24); none was past the bound.

Not run
=======

Seeds beyond the sign-off's were not run for these benches on this RTL, so
the earlier ranges over seeds 1 to 8 (``ls_starve``) and 1 to 4 (the
others) are not repeated here.
