.. ----------------------------------------------------------------------------
.. release-8.rst
.. Whole sign-off of release 1.4 from a clean checkout
.. ----------------------------------------------------------------------------

===================================================
Whole sign-off of release 1.4 from a clean checkout
===================================================

.. sectnum::

Run
===

The repository was cloned at commit ``4402398`` into an empty folder beside
the locked limits, with no build folder, and ``make signoff`` was run
there, alone on the machine, with a 16 GB swap file beside its 48 GB of
memory. Since release-7 the read and load/store records have changed the
partition's request, result, control and map units and the load/store
crossbar (part-route-5, top-route-15). The whole run took 2 hours 27
minutes. The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL dsa_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

and ``make`` ended with exit status 2 (``failed: dsa_top``). The level runs
are part-signoff-15 and top-signoff-13. Every one of the project's own
scripts passed.

The top failed only its record check, which holds the figures of
``runs/signoff.csv`` against the run's::

  fail cell_area_um2: 8783.3, recorded as 8598.7 (within 172)
  fail setup_slack_ns: 0.051272, recorded as 0.023486 (within 0.02)
  fail wire_length_um: 1.0797e+06, recorded as 1.0453e+06 (within 2.09e+04)

The recorded figures were release-7's: no record run was made on
top-route-15's layout before the release. The top's placement, routing and
slack checks were then run with ``--record`` on this run's build
(top-record-15), which wrote the new figures, so the block is not signed
off by this run.

The top's mutation check passed in the whole run, 26 of 30 and 19 of 20
caught. Its two proof preparations of about 20 GB each ran beside the
command's own process; the machine's memory in use rose to 46 GB and 3 GB
of swap were taken, and nothing was killed. The ``dsa_top:mutants:all``
row left ``signoff/pending`` before the run.

The run rebuilt both levels, and its final DEF files and netlists equal
those of the development build of the same design files byte for byte.

Results
=======

The project's own scripts gave the following figures. Scan shift passed
through 4 and 18 chains (6,241 cycles in the partition), the four-state
reset at both levels on RTL and netlists, utilization (45.3% in the
partition, fences 43.2% west and 45.4% east), SLVT share, corridors (26.2%,
26.0%, 42.4% and 46.7%) and the rule report at both levels. The flat timing
gave::

  flat SS func  setup WNS 52.8 TNS       0.0   hold WNS 20.6 TNS       0.0 ps
  flat FF func  setup WNS 252.6 TNS       0.0   hold WNS 8.1 TNS       0.0 ps
  flat FF func  hold aclk to clk     17 endpoints, worst 38.3 ps
  flat FF func  hold  clk to aclk    36 endpoints, worst 36.0 ps
  flat SS func  setup aclk to clk     17 endpoints, worst 510.3 ps
  flat SS func  setup  clk to aclk    36 endpoints, worst 479.8 ps

so ``aclk`` may reach its pin up to 36.0 ps after ``clk`` and ``clk`` up to
38.3 ps after ``aclk`` (integration notes, section Clocks). The hierarchy
clock script passed on the 100 ps skew and the 600 ps insertion, but one
share of its split is over::

  skew over 45103 pins, clk and aclk: 32.5 ps (429.3 to 461.8)
    among the top's registers      32.5 ps  budget   30 ps  OVER
    within u_part0                 23.5 ps  budget   40 ps
    top trunk to u_part0/clk      187.5 ps  budget  250 ps
    between level means             2.4 ps  budget   30 ps

That share stands in ``signoff/pending`` as ``clock_split``. The IR sum
was::

  rail         dsa_top    dsa_part       sum
  VDD           1.649%      0.540%    2.189%
  VSS           1.577%      0.498%    2.075%
  IR drop check: clean (limit 3% per rail over the levels).

The following table compares the release with release-7.

=================================  ================  ================
Figure                             Release-7         Release-8
=================================  ================  ================
Setup slack at SS, partition       +77.6 ps          +76.9 ps
Hold slack at FF, partition        +6.9 ps           +9.5 ps
Setup slack at SS, top             +23.5 ps          +51.3 ps
Hold slack at FF, top              +7.1 ps           +8.1 ps
Block power at TT                  292.6 mW          290.1 mW
Top IR drop                        1.66%             1.65%
Top DRC markers in stock rules     343,841           347,136
Top mutants caught                 25 of 30, 19      26 of 30, 19
                                   of 20             of 20
Flat timing, setup / hold          +28.6 / +7.1 ps   +52.8 / +8.1 ps
Partition IR drop                  0.48%             0.54%
Partition power at TT              66.8 mW           66.2 mW
Partition cells placed             46,134            45,428
Partition utilization              45.8%             45.3%
Clock skew through the hierarchy   26.3 ps           32.5 ps
Partition mutants caught           26 of 30, 19      26 of 30, 19
                                   of 20             of 20
=================================  ================  ================

Hand-off
========

The folders were packed (handoff-9) from the development build, whose
final DEF and netlists of both levels equal this run's byte for byte, with
``make handoff-pack HANDOFF_RUN=handoff-9 HANDOFF_COMMIT=4402398``, and
read back with ``make check-handoff`` (exit status 0). The read-back found
the pins and labels of both levels matching the GDS (2,735 and 8,211
pins), the top's abstract covering every drawn shape with room only in the
keep-out and on the reserved tracks, the packed constraints giving every
level's slack exactly in 12 modes and corners, flat timing of the packed
files clean (+52.1 ps and +8.4 ps with the project's constraints, +56.9 ps
and +4.2 ps with the packed ones), and the router check over the packed
abstract passing::

  route over: 9 nets, 7 M7 wires across the abstract on reserved tracks, 0 violations

Not run
=======

A second whole run with the renewed record was not made, so no run has
given SIGNOFF PASS at the top on this layout. The release runs
(``--release``) of the two levels, a second draw of mutants (``--seed``)
and a second draw of the DRC windows were not made. ECO 1 is no longer
built, so its configuration was not run. A dry run of ``.ci/run`` on a
clean clone of commit ``b75d202`` (this commit's design, benches and flow),
alone on the machine, passed in 34 minutes.
