.. ----------------------------------------------------------------------------
.. release-7.rst
.. Whole sign-off of release 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

===================================================
Whole sign-off of release 1.3 from a clean checkout
===================================================

.. sectnum::

Run
===

The repository was cloned at commit ``e07537d`` into an empty folder beside
the locked limits, with no build folder, and ``make signoff`` was run
there. Since release-6 the owed fills have changed the partition's control
unit and map and the load/store crossbar (part-route-4, top-route-14).

The run rebuilt both levels, and its final DEF files and netlists equal
those of the development build byte for byte. It ended with exit status 2:

* ``SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (part-signoff-14), the lock check included;
* the top's sign-off run was killed by the machine's out-of-memory killer
  51 minutes in, after 23 checks had passed, when a dry run of the
  continuous-integration script was started beside it;
* every one of the project's own scripts passed but ``check-ir-sum``,
  which found no IR report of the top.

The top's sign-off run was then started again alone in the same folder and
build, and ``check-ir-sum`` after it. These two runs stand for the two
steps that the killed run left out. The top's second run ended::

  SIGNOFF FAIL dsa_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Its mutation check caught 25 of 30 against 26::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  note: survivors were not tried for differences that no output uses: yosys exited with -9

The check proves its survivors in two processes that took about 20 GB
each, beside the run's own process of 11 GB, and the machine's
out-of-memory killer ended one of them. Run alone on four jobs on the same
RTL and benches (top-mutants-9), the same check proved one survivor
equivalent, set one aside, and passed with 27 of 30 and 19 of 20. The miss
stands in ``signoff/pending`` with a ``tool:`` reason. ``check-ir-sum``
passed after it. The block is therefore not signed off.

Results
=======

The project's own scripts gave the following figures. Scan shift passed
through 4 and 18 chains (6,298 and 35,245 cycles), the four-state reset at
both levels on RTL and netlists, utilization (45.8% in the partition,
fences 43.7% west and 44.6% east), SLVT share (6.6% and 4.6%), corridors
(43.1%, 44.3%, 27.1% and 26.7%) and the rule report at both levels. The
flat timing gave::

  flat SS func  setup WNS 28.6 TNS       0.0   hold WNS 21.9 TNS       0.0 ps
  flat FF func  setup WNS 235.2 TNS       0.0   hold WNS 7.1 TNS       0.0 ps
  flat FF func  hold aclk to clk     17 endpoints, worst 43.6 ps
  flat FF func  hold  clk to aclk    36 endpoints, worst 28.9 ps
  flat SS func  setup aclk to clk     17 endpoints, worst 502.9 ps
  flat SS func  setup  clk to aclk    36 endpoints, worst 529.9 ps

so ``aclk`` may reach its pin up to 28.9 ps after ``clk`` and ``clk`` up
to 43.6 ps after ``aclk`` (integration notes, section Clocks). The
hierarchy clock script passed, and every share of its split is now met::

  skew over 45358 pins, clk and aclk: 26.3 ps (426.9 to 453.2)
    among the top's registers      20.5 ps  budget   30 ps
    top trunk to u_part0/clk      186.2 ps  budget  250 ps
    between level means             3.0 ps  budget   30 ps

The IR sum was::

  rail         dsa_top    dsa_part       sum
  VDD           1.664%      0.483%    2.147%
  VSS           1.572%      0.481%    2.054%
  IR drop check: clean (limit 3% per rail over the levels).

The following table compares the release with release-6.

=================================  ================  ================
Figure                             Release-6         Release-7
=================================  ================  ================
Setup slack at SS, partition       +60.0 ps          +77.6 ps
Hold slack at FF, partition        +8.5 ps           +6.9 ps
Setup slack at SS, top             +14.0 ps          +23.5 ps
Hold slack at FF, top              +6.3 ps           +7.1 ps
Block power at TT                  290.5 mW          292.6 mW
Top IR drop, VDD / VSS             1.65% / 1.57%     1.66% / 1.57%
Top DRC markers in stock rules     339,193           343,841
Top mutants caught                 28 of 30, 19      25 of 30, 19
                                   of 20             of 20 (run alone:
                                                     27 and 19)
Flat timing, setup / hold          +20.4 / +6.3 ps   +28.6 / +7.1 ps
Partition IR drop, VDD / VSS       0.55% / 0.48%     0.48% / 0.48%
Partition power at TT              66.4 mW           66.8 mW
Partition cells placed             42,951            46,134
Partition utilization              43.9%             45.8%
Clock skew through the hierarchy   53.3 ps           26.3 ps
Partition mutants caught           28 of 30, 20      26 of 30, 19
                                   of 20             of 20
=================================  ================  ================

Hand-off
========

The folders were packed (handoff-8) from the development build, whose
final DEF and netlists of both levels equal this run's byte for byte, with
``make handoff-pack HANDOFF_RUN=handoff-8``, and read back with ``make
check-handoff`` (exit status 0). The manifests name the working tree's
commit at packing time, ``ad45426-modified``, whose design files equal
``e07537d``'s. The read-back found the pins and labels of both levels
matching the GDS (2,735 and 8,211 pins), the top's abstract covering every
drawn shape with room only in the keep-out and on the reserved tracks,
the packed constraints giving every level's slack exactly in 12 modes and
corners, flat timing of the packed files clean (+29.1 ps and +7.5 ps with
the project's constraints, +36.1 ps and +2.3 ps with the packed ones), and
the router check over the packed abstract passing::

  route over: 9 nets, 7 M7 wires across the abstract on reserved tracks, 0 violations

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
ECO 1 is no longer built, so its configuration was not run. A whole run of
the top with fewer jobs, so that the survivor proofs fit in memory, was not
made. The dry run of the continuous-integration script that was started
beside the release was stopped. A later dry run of ``.ci/run`` on a clean
clone of commit ``ef749de``, alone on the machine, passed in 34 minutes,
its top mutation check with it.
