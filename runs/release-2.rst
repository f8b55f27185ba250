.. ----------------------------------------------------------------------------
.. release-2.rst
.. Whole sign-off from a clean checkout, release 1.1
.. ----------------------------------------------------------------------------

=================================================
Whole sign-off from a clean checkout, release 1.1
=================================================

.. sectnum::

Run
===

The repository was cloned at commit ``5948828`` into an empty folder with an
empty build folder, and ``make signoff`` was run there. It rebuilt the
partition from synthesis to GDS and views, then release 1.0's top to GDS,
then the top's ECO 1 on that database and its views, in 19 minutes, and ran
the sign-off command on the three configurations in turn, the ECO's on four
cores. The level runs are named part-signoff-8, top-signoff-5 and
eco1-signoff-1.

::

  make signoff
  signoff run signoff/dsa_part.toml
  signoff run signoff/dsa_top.toml
  signoff run signoff/dsa_top_eco1.toml -j 4

The verdict lines of the two levels were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were rebuilt exactly: every figure equals release-1's, and their
record checks passed.

The ECO's run failed its drop check 34 minutes in::

  FAIL  ir           0 of 2 items passed, 2065 s
        fail drop/VDD: 3.8563 % (at most 2), 27 mV at u_part3 (313.92, 256.32)
        fail drop/VSS: 3.3264 % (at most 2), 23.3 mV at u_part2 (129.6, 256)

The north partitions had lost their eight middle straps. The ECO script
claimed each gap between reserved tracks by its x alone, and the partitions
above and below each other share their middles' gaps, so the south
partitions' groups took them (the script's count of "16 gaps taken by an
earlier group" was these). The run was stopped there, before its DRC,
mutation, gate simulation, clock, constraint and record checks and before
the project's own scripts. Until then it had passed lock, placement, size,
structure, grid, design, equivalence, crossings, frozen, parasitics,
electrical, corners, LVS, bench, coverage, power, macros, RTL and routing,
with slack open on the listed setup miss (-0.6 ps).

Fix and the runs after it
=========================

Commit ``f60ae0d`` claims a gap by x and height. The ECO then draws 658
straps and 40,349 vias, with no gap taken by another group. It was rebuilt
in the working build, which holds the same partition and 1.0 top as this
run (their DEF files are byte for byte equal), and checked there:

* A partial run of the ECO's configuration (eco1-signoff-2) passed frozen,
  parasitics, electrical, grid, LVS, routing and IR, with slack open on
  the listed miss (-0.6 ps, hold +9.4 ps). The drop is 1.65% (11.5 mV) on
  VDD at the middle of ``u_part2``'s pins and 1.49% on VSS at the
  translation macro, against 1.76% and 1.55% in release 1.0.
* The project's own scripts passed on the partition and the fixed ECO:
  scan shift (18 chains, 34,804 cycles), four-state reset at both levels,
  utilization (43.9% partition, 44.9% and 45.5% fences), SLVT share (11.4%
  and 3.9%), corridors (43.8% and 45.0%, 28.6% and 28.6%), IR sum (2.20%
  on VDD, 1.97% on VSS), rule report (clean at both levels, 0 of 486 and 0
  of 1,563 reserved tracks under supply wiring), flat timing (setup
  +16.6 ps at SS, hold +9.2 ps at FF), clock through the hierarchy (462.6
  to 515.3 ps, skew 52.8 ps) and the ECO's comparison with its start
  (``check-eco``).
* The IR sum script failed at first with ``dsa_top: .../dsa_top_eco1/
  report.json is the report of 'dsa_top_eco1'``: it holds each report to
  the level name given, and ``make signoff`` now names the ECO's
  configuration.

A whole sign-off run of the fixed ECO and one ``make signoff`` from a clean
checkout of the closing commit were not made; they are the next work.
Hand-off
========

``make handoff-pack HANDOFF_RUN=handoff-3`` packed both levels from the
working build after the fix, the top from the fixed ECO's database and
views, with a manifest each naming commit ``f60ae0d``. No packed file holds
a path of this machine. ``make check-handoff`` read them back:

* Every pin's shapes and label of both abstracts are in the GDS (2,735 pins
  in the partition, 8,211 at the top).
* Each level timed on its own with the packed constraints gave the same
  worst and total slack and the same slack at every port as with the
  project's, in both modes at SS, TT and FF (2,733 partition ports and
  8,209 top ports). At SS and FF in the functional mode the partition gave
  +41.5 ps and +8.3 ps, the top +7.7 ps and +7.1 ps.
* Flat timing of the packed netlists and SPEF was clean in both modes, with
  setup +13.1 ps and hold +9.5 ps under the project's constraints and
  +7.4 ps and +7.4 ps under the packed ones.

Not run
=======

The fixed ECO's DRC, mutation, gate simulation, clock, constraint and
record checks, a whole run of its configuration, and the release runs of
the top and the ECO were not made. The partition's release run was not
made again; its layout is release-1's, on which it passed. A second draw
of mutants or DRC windows (``--seed``) was not made.
