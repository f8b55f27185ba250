.. ----------------------------------------------------------------------------
.. part-signoff-6.rst
.. Partition rebuilt from a clean build folder and signed off again
.. ----------------------------------------------------------------------------

================================================================
Partition rebuilt from a clean build folder and signed off again
================================================================

.. sectnum::

Run
===

The partition was rebuilt by ``make part-views`` from an empty build folder
on another machine of the same kind, with eight threads, from the commit of
part-route-3. Synthesis to views took 4 minutes. The final flow report gave
the same figures as part-route-3: setup +41.5 ps, hold +10.6 ps, SLVT 11.4%,
42,951 cells and a mean clock arrival of 228.2 ps in the SS view.

The whole sign-off command then ran with ``--record`` and six cores, in
29 minutes, and ended with::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Result
======

Every figure in report.json equals that of part-signoff-5 (setup +60.0 ps,
hold +8.5 ps at FF, power 66.4 mW at TT, of which 38.0 mW in the banks, IR
drop 0.55%, skew 28.3 ps, 28 of 30 and 20 of 20 mutants caught), so the
recorded figures did not move. The power and IR figures rest on the
typical-only bank views and are estimates. The top's IR analysis takes each
partition's power from this run's report.

The two mutants that the run did not catch were examined afterwards, and
both stay open. The release mutant at ``dsa_part_release.sv`` line 91 drops
``held``, ``warp_ok`` and ``look_release`` from the release's lookup match.
The only reachable change is that a CMD_SPILL lookup of the entry that the
release handles next also serves the release, so an unmapped named page is
passed over up to 2 cycles sooner. In a simulation of both partitions side by
side, with a release of vpages 0 and 1 of warp 0 (both unmapped) and a
CMD_SPILL of vpage 1 at offsets -4 to 6 cycles, ``q_rel_ready`` rose 4 and 5
edges after acceptance in place of 6 and 7 at offsets -1 and 0, and every
event was the same. The Storage Allocator Interface (section Release) gives
only an upper bound on the pace of a release, so no bench case can fail this
mutant and no proof can pass it.

The map mutant at ``dsa_part_map.sv`` line 86 leaves CLEARING out of the
release transit. A named page is CLEARING while a faulting half of it waits
unlooked in the half-buffer, which stalls the release by itself, or while
CMD_GRANT runs, which ends before any spill decides. The target ``clearing``
of ``tests/equivalence`` states this as a lemma on the partition and assumes
it in a miter of the partition against its changed copy. With the lemma
assumed, ``scorr -c; fold; dprove`` proved the miter (UNSATISFIABLE), and the
same miter against a copy without the FILLING term, which is not
equivalent, was not proved (no verdict in 900 s). The lemma itself stayed undecided: ``scorr;
dprove`` stopped at its 60 s frame limit in frame 9, ``pdr`` at 500 s in
frame 10, and a stronger form without the release (every CLEARING entry has
a half waiting unlooked) at 600 s in frame 10. The target therefore fails.

Left unchecked
==============

As in part-signoff-5: the kit has no antenna rules, and 31,835 DRC markers
in rules that stock blocks also break were not judged.
