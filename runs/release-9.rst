.. ----------------------------------------------------------------------------
.. release-9.rst
.. Whole sign-off of release 1.5 from a clean checkout
.. ----------------------------------------------------------------------------

===================================================
Whole sign-off of release 1.5 from a clean checkout
===================================================

.. sectnum::

Runs
====

The repository was cloned into an empty folder beside the locked limits,
with no build folder, and ``make signoff`` was run there, alone on the
machine, with a 16 GB swap file beside its 48 GB of memory. Since
release-8 both levels keep one record for each refused access behind the
new again inputs, the partition has 16 records and a core widened on its
north and east edges, and hold is repaired at global route only
(part-route-6, top-route-16).

The first run, from commit ``14b1599``, rebuilt both levels and gave for
the partition::

  FAIL  record       14 of 15 items passed, 0 s
          fail synth_cells: 37271, recorded as 36038 (within 721)
  SIGNOFF FAIL dsa_part (not signed off): 28 passed; failed: record

The record runs of the new layouts (part-record-16, top-record-16) had
renewed the placement, routing and slack figures, but not the size check's
synthesized cell count, which the 16 records and the again inputs had
raised by 3.4%. The run was stopped during the top's checks, both levels'
size figures were renewed (part-record-16c, top-record-16c, 37,271 and
37,580 cells), and the second run was made from commit ``64e2a51``. It
took 3 hours 12 minutes. The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``make`` ended with no failed step. The level runs are
part-signoff-16 and top-signoff-14. Every one of the project's own
scripts passed, and the final DEF files and netlists equal those of the
development build of the same design files byte for byte.

Results
=======

The project's own scripts gave the following figures. Scan shift passed
through 4 and 18 chains (6,310 and 35,386 cycles), the four-state reset at
both levels on RTL and netlists, utilization (45.9% in the partition,
fences 44.1% west and 45.5% east), SLVT share (4.7% and 4.1%), corridors
(44.0% and 44.0% in the horizontal channel, 27.6% and 27.6% in the south
corridor) and the rule report at both levels. The flat timing gave::

  flat SS func  setup WNS 34.2 TNS       0.0   hold WNS 20.6 TNS       0.0 ps
  flat FF func  setup WNS 243.2 TNS       0.0   hold WNS 7.8 TNS       0.0 ps
  flat FF func  hold aclk to clk     17 endpoints, worst 42.4 ps
  flat FF func  hold  clk to aclk    36 endpoints, worst 35.1 ps

The hierarchy clock script passed, with every share within its budget::

  skew over 45469 pins, clk and aclk: 35.9 ps (417.2 to 453.1)
    among the top's registers      24.9 ps  budget   30 ps
    within u_part0                 35.4 ps  budget   40 ps
    between level means             7.2 ps  budget   30 ps

so the ``clock_split`` row left ``signoff/pending``. The IR sum was::

  rail         dsa_top    dsa_part       sum
  VDD           1.674%      0.497%    2.171%
  VSS           1.572%      0.519%    2.091%

The following table compares the release with release-8.

=================================  ================  ================
Figure                             Release-8         Release-9
=================================  ================  ================
Setup slack at SS, partition       +76.9 ps          +59.2 ps
Hold slack at FF, partition        +9.5 ps           +9.2 ps
Setup slack at SS, top             +51.3 ps          +23.1 ps
Hold slack at FF, top              +8.1 ps           +7.8 ps
Block power at TT                  290.1 mW          293.0 mW
Top IR drop                        1.65%             1.67%
Top DRC markers in stock rules     347,136           346,120
Top mutants caught                 26 of 30, 19      26 of 30, 19
                                   of 20             of 20
Flat timing, setup / hold          +52.8 / +8.1 ps   +34.2 / +7.8 ps
Partition IR drop                  0.54%             0.52%
Partition power at TT              66.2 mW           66.9 mW
Partition cells placed             45,428            47,370
Partition utilization              45.3%             45.9%
Clock skew through the hierarchy   32.5 ps           35.9 ps
Partition mutants caught           26 of 30, 19      26 of 30, 18
                                   of 20             of 20
=================================  ================  ================

The partition's new survivor (``dsa_part_result.sv`` line 323) sets the
value that a push writes into ``entry_dropped`` to 0, which is the value
that it writes, and was judged by reading to change nothing. The top's
setup slack is 28 ps lower than release-8's, and its worst path was not
read.

Hand-off
========

The folders were packed (handoff-10) from the development build, whose
final DEF and netlists of both levels equal this run's byte for byte, with
``make handoff-pack HANDOFF_RUN=handoff-10 HANDOFF_COMMIT=14b1599`` (the
design files of ``64e2a51``), and read back with ``make check-handoff``,
which ended without error. The read-back found the pins and labels of both
levels matching the GDS (2,736 and 8,216 pins), the top's abstract covering
every drawn shape with room only in the keep-out and on the reserved
tracks, the packed constraints giving every level's slack exactly in 12
modes and corners, flat timing of the packed files clean (+31.2 ps and
+8.0 ps with the project's constraints, +32.7 ps and +5.5 ps with the
packed ones), and the router check over the packed abstract passing::

  route over: 9 nets, 7 M7 wires across the abstract on reserved tracks, 0 violations

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
ECO 1 is no longer built, so its configuration was not run. No dry run of
``.ci/run`` on a clean clone was made before the landing.
