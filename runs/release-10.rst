.. ----------------------------------------------------------------------------
.. release-10.rst
.. Whole sign-off run on a machine without swap, stopped before the top's end
.. ----------------------------------------------------------------------------

==================================================================
Release-10: whole sign-off run on a machine without swap
==================================================================

.. sectnum::

Run
===

The repository was cloned at commit ``68e0022`` into an empty folder
beside the locked limits, with no build folder, and ``make signoff`` was
run there on a machine of 15 cores and 48 GB of memory (47 GB as the
kernel counts it) with no swap. Since release-9 the partition map's padded
views take its entry arrays whole, which changes no netlist, and ``make
signoff`` holds only the top's run on its memory guard, at 40 GB
(runs/memory-1.rst).

The run was stopped by hand 3 hours 21 minutes after it began, before the
top's run had ended, so it gives no verdict for the top and signs nothing
off. By then:

* both levels had been rebuilt, and their final DEF files, synthesized
  netlists and the partition's LEF and timing views equal byte for byte
  those of the development build of commit ``875a59b``, whose design
  files are release-9's (its GDS files differ in time stamps only);
* the partition's run (part-signoff-17) had ended in::

    SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with the figures of release-9's part-signoff-16 (setup +59.2 ps, hold
  +9.2 ps, power 66.9 mW, IR drop 0.52%, 47,370 cells, 31,899 stock DRC
  markers), and mutants 27 of 30 and 19 of 20 caught;
* the top's run (top-signoff-16, on four jobs) had passed lock, design,
  bench, coverage, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
  slack, clocks, electrical, sdc, constrained and exceptions (25 checks),
  with frozen, antenna and rebuilt not applicable. Its mutation check had
  made 17 of its mutant bench runs and its DRC check 100 of its 347 windows, and
  levels, goals, faults and record had not ended.

The project's own scripts, which run after the top's run, were not run.

The top's checks ran more slowly than in release-9: about two hours
into its run the DRC windows were ending at about one a minute on the three or
four cores that the run used.

Memory
======

A shell loop sampled the memory in use and the six largest processes
every five seconds. The largest sample of the whole run was 28.3 GB, at
20:40, during the partition's run, when two of its bench builds (6.4 GB
and 6.2 GB) ran beside its own process and three OpenROAD runs. In the
top's run the largest sample was 27.6 GB, at 21:36, while the development
build's equivalence, reset and early sign-off checks ran beside it from
21:27 to 21:38; the top's own processes then held about 25.3 GB (the
command's own process 12.3 GB, an OpenROAD run 8.1 GB, the first proof
preparation 3.5 GB and another OpenROAD run 1.4 GB). Outside those
minutes the largest sample was 23.6 GB. The mutation check's two proof
preparations took at most 4.5 GB and 2.0 GB, and the command's own
process at most 17.1 GB.

Mutants
=======

The draw moved with the map's arrays at both levels. The partition's
check caught 27 of 30 and 19 of 20 (release-9: 26 and 18). Its survivors
are the release unit's early ready (``dsa_part_release.sv`` line 91),
CLEARING left out of the release transit (``dsa_part_map.sv`` line 81),
bit 1 of one entry's state read as 0 where it is compared with FILLING
(line 83), which differs only for state code 7, which no entry takes, and
the value that a push writes into ``entry_dropped`` (``dsa_part_result.sv``
line 323). The top's draw on the same RTL and benches caught 27 of 30 and
18 of 20 in top-bench-1 (runs/memory-1.rst), whose survivors
``signoff/pending`` lists; release-10's own top mutation check did not end.

Not run
=======

The rest of the top's run and the project's own scripts, as above. The
release runs (``--release``) of the two levels, a second draw of mutants
(``--seed``) and a second draw of the DRC windows were not made. The
hand-off was not packed again: its packed files come from the final DEF,
netlists, views and parasitics, which equal those from which handoff-10
was packed. No dry run of ``.ci/run`` on a clean clone was made; the
test target's steps were run one by one on the development build
(part-bench-1, top-bench-1, the partition's equivalence, the reset check
and the early sign-off), and passed.
