.. ----------------------------------------------------------------------------
.. release-5.rst
.. Whole sign-off of release 1.1 on a new machine
.. ----------------------------------------------------------------------------

==============================================
Whole sign-off of release 1.1 on a new machine
==============================================

.. sectnum::

Run
===

The repository was cloned at commit ``9e6e8a2`` into an empty folder on a
newly installed machine of the same kind, with an empty build folder, and
``make signoff`` was run there. Since release-4 the ECO's frozen check
excepts the two supply nets, its record rows are its own, and the hand-off
has a routing check over the top's abstract. The tools printed the
versions given in ``tools/README.rst``. The whole run took 3 hours 13
minutes. The verdict lines
were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  /bin/bash: line 8: 18104 Killed                  signoff run signoff/dsa_top.toml
  SIGNOFF OPEN dsa_top_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, faults
  failed: dsa_top

The level runs are part-signoff-11, top-signoff-8 and eco1-signoff-5.

The top's run killed
====================

The top's run (top-signoff-8) used every core. About six minutes in, just
after its coverage check passed, the kernel ran out of memory and killed
the command's own process (13.5 GB). Seventeen minutes later, in the ECO's run on
four cores, it killed a 13 GB Yosys process of the mutant check's
equivalence step. That check still passed on its bench figures, and said
so::

  PASS  mutants      2 of 2 items passed, 5590 s
        note: survivors were not tried for equivalence: yosys exited with -9: ...

Release-4 ran the same commands on the former machine without a kill.
The top's whole run was repeated alone on the same build with four cores
(``signoff run signoff/dsa_top.toml -j 4``, top-signoff-9), and ``make
signoff`` now gives the top's run four cores, as it gives the ECO's. Its
peak use was 37.9 GB of the machine's 47 GB, and it took 1 hour 50
minutes. The figures read from it equal release-4's top-signoff-7 (setup +1.1 ps, hold
+9.4 ps, drop 1.76% on VDD and 1.55% on VSS, the same 347 DRC windows with
354,044 markers in the rules that stock blocks break), and its mutant check
tried the survivors for equivalence. The verdict was::

  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results
=======

The figures read from the partition's and the ECO's reports (slack, power,
IR drop, cell counts, DRC markers and mutant scores) equal release-4's, and
both record checks passed against ``runs/signoff.csv``. The ECO's one open check is its listed setup
miss::

  OPEN  slack        35 of 36 items passed, 841 s
        fail setup/func/SS: -0.000601 ns (at least 0), q0_res_valid to u_part0/q_res_valid;
             1 of 28520 endpoints miss, by 0.000601 ns in all [open: ...]

The frozen check passes, with the supply nets excepted::

  PASS  frozen       27 of 27 items passed, 278 s
        note: layer/M6: frozen.except allows 2 changes
        note: layer/M8: frozen.except allows 2 changes

DRC ran on the same 347 of 1,734 windows of the ECO's top as in release-4,
with 313,214 markers in the rules that stock blocks break. The former
machine's build is gone, so the databases were not compared byte for byte
with release-4's.

Every one of the project's own scripts passed, with release-4's figures:
scan shift through 4 and 18 chains, the four-state reset at both levels on
RTL and netlists, utilization (43.9%, fences 45.1% together), SLVT share
(11.4% and 3.9%), corridors (43.8%, 45.0% and 28.6%), the rule report at
both levels, flat timing (setup +16.6 ps at SS, hold +9.2 ps at FF), the
clock through the hierarchy (462.6 to 515.3 ps, skew 52.8 ps, trunk to
``u_part3/clk`` 262.6 ps) and ``check-eco``. The IR sum was::

  rail    dsa_top_eco1    dsa_part       sum
  VDD           1.649%      0.549%    2.198%
  VSS           1.489%      0.475%    1.965%
  IR drop check: clean (limit 3% per rail over the levels).

The rule script on release 1.0's top of this build (``make check-rules-top
CHECK_TOP_DB=build/dsa_top/final/dsa_top.odb``) failed as it should, with
release-3's count::

  Reserved tracks: 12372 supply shapes on M7, 12372 over reserved tracks, covering 181 of the 1563 reserved tracks across the die
  [ERROR CHK-0308] Rule report: 12372 supply shapes over 181 of 1563 reserved tracks.

The following table gives the reserved-track count and the IR drop before
and after the ECO, from release-5's build. The top's drop before the ECO
is top-signoff-9's.

==============================================  ==============  ==============
Figure                                          Release 1.0     Release 1.1
==============================================  ==============  ==============
Reserved M7 tracks under supply straps          181 of 1,563    0 of 1,563
Top IR drop, VDD                                1.76%           1.65%
Top IR drop, VSS                                1.55%           1.49%
Summed IR drop, VDD                             2.31%           2.20%
Summed IR drop, VSS                             2.03%           1.97%
Setup slack at SS, top                          +1.1 ps         -0.6 ps
Hold slack at FF, top                           +9.4 ps         +9.4 ps
==============================================  ==============  ==============

Hand-off
========

``make handoff-pack HANDOFF_RUN=handoff-6 HANDOFF_COMMIT=9e6e8a2`` packed
both levels from this run's build, and ``make check-handoff`` read them
back (exit status 0). The manifests name commit ``9e6e8a2`` for the
database, the views and the constraints, and no packed file names a path of
this machine. Every figure equals handoff-5's:

* pins and labels of both levels match the GDS (2,735 and 8,211 pins);
* the top's abstract covers every drawn shape and leaves room only in the
  keep-out and on the reserved tracks (499,810.6 um of M7 at the deck's
  spacing, 367,606.6 um at the router's wide-wire spacing);
* the packed constraints give every level's slack exactly in 12 modes and
  corners (``dsa_part`` +41.5 ps and +8.3 ps, ``dsa_top`` +7.7 ps and
  +7.1 ps, func at SS and FF);
* flat timing of the packed files is clean, +13.1 ps and +9.5 ps with the
  project's constraints and +7.4 ps and +7.4 ps with the packed ones;
* the router check over the packed abstract passes, as in route-over-1::

    route over: 9 nets, 6 M7 wires across the abstract on reserved tracks, 0 violations
    PASS route over: the core's nets cross the abstract on reserved M7 tracks and reach the keep-out

Crossing hold directions
========================

The flat timing script was also run on release 1.0's top of this build,
whose layout release-1 first built (``make check-flat-timing`` with its own
output folder, top-flat-10), to read the two crossing directions::

  flat FF func  hold aclk to clk     17 endpoints, worst 26.2 ps
  flat FF func  hold  clk to aclk    36 endpoints, worst 43.3 ps

The top-signoff-3 record gave +43.3 ps for ``aclk`` to ``clk`` and +27.1 ps
for ``clk`` to ``aclk``, the two names transposed. Its table row was
corrected. The ECO's top gives +27.0 ps and +42.5 ps in the same order.

Not run
=======

The release runs (``--release``) of the two tops and a second draw of
mutants (``--seed``) were not made. The survivors of the ECO's mutant check
were not tried for equivalence in this run (see above).
