.. ----------------------------------------------------------------------------
.. release-6.rst
.. Whole sign-off of release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

===================================================
Whole sign-off of release 1.2 from a clean checkout
===================================================

.. sectnum::

Run
===

The repository was cloned at commit ``c0f2993`` into an empty folder, with
no build folder, and ``make signoff`` was run there. Since release-5 the
allocator's turns have changed the top's RTL, the top's flow draws its M7
supply straps between the reserved tracks, and ECO 1 has left the build
(runs/top-route-12.rst and top-route-13.rst). The tools printed the
versions given in ``tools/README.rst``. The whole run took 1 hour 59 minutes, and
its largest process used 17.8 GB. The verdict lines were::

  SIGNOFF PASS dsa_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and ``make`` ended with exit status 0. The lock check was not applicable
in that folder, which has no locked limits beside it. It passed in the
development runs of the same configurations (top-signoff-10,
part-signoff-12).

The level runs are part-signoff-13 and top-signoff-11. The final DEF and
netlists of both levels equal those of the development build of commit
``a52c7a3`` (top-route-13) byte for byte, and the GDS files differ from
that build's only in their time stamps (a comparison of every GDS record
but the library and structure dates).

Results
=======

Every one of the project's own scripts passed: scan shift through 4 and 18
chains, the four-state reset at both levels on RTL and netlists,
utilization (43.9%, fences 44.8% together), SLVT share (11.4% and 3.4%),
corridors (47.1%, 46.4%, 26.0% and 26.9%), the rule report at both levels,
flat timing and the clock through the hierarchy. The IR sum was::

  rail         dsa_top    dsa_part       sum
  VDD           1.654%      0.549%    2.202%
  VSS           1.573%      0.475%    2.048%
  IR drop check: clean (limit 3% per rail over the levels).

Flat timing gave, for the paths between the clocks::

  flat SS func  setup aclk to clk     17 endpoints, worst 483.8 ps
  flat SS func  setup  clk to aclk    36 endpoints, worst 365.1 ps
  flat FF func  hold aclk to clk     17 endpoints, worst 42.0 ps
  flat FF func  hold  clk to aclk    36 endpoints, worst 45.1 ps

so ``aclk`` may reach its pin up to 45.1 ps after ``clk`` and ``clk`` up
to 42.0 ps after ``aclk`` (integration notes, section Clocks). The
hierarchy clock script passed on its totals and printed one share over::

  skew over 45066 pins, clk and aclk: 53.3 ps (447.7 to 501.0)
    among the top's registers      39.5 ps  budget   30 ps  OVER
    top trunk to u_part1/clk      248.2 ps  budget  250 ps

That share stays listed (``signoff/pending``, ``clock_split``). The trunk
to ``u_part3``, listed before at 262.6 ps, now takes 247.4 ps.

The following table compares the release with release-5, whose top was
the ECO's.

=================================  ================  ================
Figure                             Release-5         Release-6
=================================  ================  ================
Setup slack at SS, top             -0.6 ps           +14.0 ps
Hold slack at FF, top              +9.4 ps           +6.3 ps
Flat timing, setup / hold          +16.6 / +9.2 ps   +20.4 / +6.3 ps
Top IR drop, VDD / VSS             1.65% / 1.49%     1.65% / 1.57%
Summed IR drop, VDD / VSS          2.20% / 1.97%     2.20% / 2.05%
Block power at TT                  290.6 mW          290.5 mW
Top cells placed                   60,389            60,645
Reserved M7 tracks under supply    0 of 1,563        0 of 1,563
Top DRC markers in stock rules     313,214           339,193
Top mutants caught                 28 of 30, 19      28 of 30, 19
                                   of 20             of 20
=================================  ================  ================

The partition's figures equal release-5's (setup +60.0 ps, hold +8.5 ps,
drop 0.55% and 0.48%, 31,835 DRC markers in stock rules).

Hand-off
========

``make handoff-pack HANDOFF_RUN=handoff-7 HANDOFF_COMMIT=c0f2993`` packed
both levels from the development build named above, in a clean tree of
commit ``c0f2993``, and ``make check-handoff`` read them back (exit status
0). The manifests name commit ``c0f2993`` for the database, the views and
the constraints. The read-back found:

* pins and labels of both levels match the GDS (2,735 and 8,211 pins);
* the top's abstract covers every drawn shape and leaves room only in the
  keep-out and on the reserved tracks (499,810.6 um of M7 at the deck's
  spacing, 368,785.0 um at the router's wide-wire spacing);
* the packed constraints give every level's slack exactly in 12 modes and
  corners (``dsa_part`` +41.5 ps and +8.3 ps, ``dsa_top`` +18.5 ps and
  +7.3 ps, func at SS and FF);
* flat timing of the packed files is clean, +17.3 ps and +7.3 ps with the
  project's constraints and +18.2 ps and +7.3 ps with the packed ones;
* the router check over the packed abstract passes::

    route over: 9 nets, 7 M7 wires across the abstract on reserved tracks, 0 violations
    PASS route over: the core's nets cross the abstract on reserved M7 tracks and reach the keep-out

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the top's DRC windows were not
made. ECO 1 is no longer built, so its configuration was not run.
