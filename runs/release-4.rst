.. ----------------------------------------------------------------------------
.. release-4.rst
.. Whole sign-off of release 1.1 with the opened abstract
.. ----------------------------------------------------------------------------

======================================================
Whole sign-off of release 1.1 with the opened abstract
======================================================

.. sectnum::

Run
===

The repository was cloned at commit ``a2c5feb`` into an empty folder with an
empty build folder, and ``make signoff`` was run there. Since release-3 the
frozen check holds M6 and M8 too, the top's abstract is opened over the
keep-out and the reserved tracks, and the pending rows give the traced cause
of the ECO's setup miss. The whole run took 2 hours 59 minutes and ended
with exit status 0. The level runs are part-signoff-10, top-signoff-7 and
eco1-signoff-4. The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN dsa_top_eco1 (not signed off): 29 passed; open: frozen, slack; not applicable: antenna, rebuilt, faults

The two open checks of the ECO are its listed items::

  OPEN  frozen       24 of 26 items passed, 176 s
        fail layer/M6: 2 changes: VDD (via6_7_544_160_2_7_78_78_m7_160 new at 51.008 13.12), VSS (...) [open: tool: ...]
        fail layer/M8: 2 changes: VDD (mesh_M7_544_1000_m7_160 new at 7.808 105), VSS (...) [open: tool: ...]
  OPEN  slack        35 of 36 items passed, 528 s
        fail setup/func/SS: -0.000601 ns (at least 0), q0_res_valid to u_part0/q_res_valid;
             1 of 28520 endpoints miss, by 0.000601 ns in all [open: ...]

The partition's DEF, release 1.0's top DEF, the ECO's DEF and the top's
Liberty views are byte for byte release-3's, and every figure of the three
reports equals release-3's but the simulation times. The GDS files differ
only in their time stamps. DRC ran on the same 347 of 1,734 windows of the
ECO's top, with 313,214 markers in the rules that stock blocks break.

Every one of the project's own scripts passed, with release-3's figures:
scan shift through 4 and 18 chains, the four-state reset, utilization
(43.9%, fences 44.9% and 45.5%), SLVT share (11.4% and 3.9%), corridors
(43.8%, 45.0% and 28.6%), IR sum (2.198% and 1.965%), the rule report at
both levels, flat timing (setup +16.6 ps, hold +9.2 ps), the clock through
the hierarchy (462.6 to 515.3 ps, skew 52.8 ps, trunk to ``u_part3/clk``
262.6 ps) and ``check-eco``. ``doc/rules.rst`` was generated again from
this run's databases (``make doc-rules RULES_RUN=release-4``) and is clean.

The opened abstract
===================

The top's abstract used to obstruct every layer over the whole outline, so a
router that read it could neither use the reserved tracks nor route in the
keep-out. The views step now rewrites the abstract's obstructions
(``flow/handoff/open_abstract.py``): M1 to M7 are open over the keep-out,
and on M7 over the die and on M6 over each partition every track but the
reserved ones is obstructed by a strip of minimum width, merged with every
drawn shape of the layer. A strap beside a reserved track then appears at
its real width, so a router keeps its wide-wire spacing from it. In this run::

  open_abstract: keep-out open on M1 to M7; 1563 reserved M7 tracks over the die;
                 reserved M6 tracks of 4 partitions; 17618 obstruction rectangles

The new read-back check (``make check-handoff-abstract``) holds every drawn
shape of the packed GDS under an obstruction or pin of its layer, and allows
room for a minimum-width wire at minimum spacing only in the keep-out and
on one track phase of five. It passed on the hand-off of this run::

  M7 die: phase 4 of 5 open over 499810.6 um at 0.032 um spacing, 367606.6 um at 0.072 um beside wide shapes
  M6 partition at (43.20, 167.04): phase 2 of 5 open over 83934.4 um at 0.032 um spacing, 69034.6 um at 0.072 um beside wide shapes
  PASS abstract: build/handoff/dsa_top/dsa_top.lef covers every drawn shape and leaves room only in the keep-out and on one track phase

It failed on the unopened abstract (no room on M1, no reserved track open)
and on a copy of the opened one with the strip of one M7 track at
x = 200.224 um removed::

  FAIL abstract: M7: room for a wire on more than one track phase in the die (phase 3: 339.7 um, phase 4: 499810.6 um)

The following table gives the reserved track length open to a
minimum-width wire.

=======================================  ==============  ==============
Reserved tracks                          Before          After
=======================================  ==============  ==============
M7 over the die, outside the keep-out    0 um            499,811 um
Of it, at the router's wide spacing      0 um            367,607 um
M6 over each partition                   0 um            83,934 um
Of it, at the router's wide spacing      0 um            69,035 um
Keep-out, M1 to M7                       closed          open
=======================================  ==============  ==============

The abstract reads back into the router's database with its 8,211 pins and
17,618 obstructions. Its outline stays the full rectangle, because the
kit's technology defines no overlap layer.

Hand-off
========

``make handoff-pack HANDOFF_RUN=handoff-5 HANDOFF_COMMIT=a2c5feb`` packed
both levels from this run's build and ``make check-handoff`` read them back.
The database is handoff-4's (same checksum), the manifests name commit
``a2c5feb`` for the database, the views and the constraints, and the top's
manifest says what its abstract obstructs. The figures equal handoff-4's:
every pin's shapes and label in the GDS (2,735 and 8,211 pins), the packed
constraints giving every level's slack exactly in 12 modes and corners, and
flat timing of the packed files clean with +13.1 ps and +9.5 ps under the
project's constraints and +7.4 ps and +7.4 ps under the packed ones.

A second draw of DRC windows
============================

The DRC check samples windows, so after the run it was repeated alone on
this run's build with another draw (``signoff run ... --only drc --seed 2``).
Both passed::

  part-drc-seed-2   PASS  drc  3 of 3 items passed, 235 s   58 of 288 windows, 32382 markers in 10 stock rules
  eco1-drc-seed-2   PASS  drc  3 of 3 items passed, 1547 s  347 of 1734 windows, 308918 markers in 14 stock rules

The marker counts differ from the first draw's (31,835 and 313,214), so the
windows differ, but how many windows the two draws share was not
determined.

Not run
=======

The release runs (``--release``) of the two tops and a second draw of
mutants (``--seed``) were not made. The partition's release
run was not repeated, since its database equals part-release-3's. No router
was run against the opened abstract beyond reading it.
