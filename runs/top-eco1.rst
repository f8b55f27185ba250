.. ----------------------------------------------------------------------------
.. top-eco1.rst
.. Top ECO 1: M7 supply straps off the reserved tracks
.. ----------------------------------------------------------------------------

===================================================
Top ECO 1: M7 supply straps off the reserved tracks
===================================================

.. sectnum::

Finding
=======

The top's M7 supply straps of release 1.0 were 0.544 um wide, a VDD and VSS
pair every 10.8 um and four down each partition's middle. Reserved M7 tracks
lie 0.32 um apart, so every such strap covers one or two of them. The rule
script counted signal and clock wiring only and called the top clean. It now
counts supply straps and via metal as well. Run on release-1's databases
(commit ``29c8172``), it failed on the top and passed on the partition::

  Reserved tracks: 70443 routed nets, 0 segments on reserved M7 tracks
  Reserved tracks: 12372 supply shapes on M7, 12372 over reserved tracks, covering 181 of the 1563 reserved tracks across the die
  [ERROR CHK-0308] Rule report: 12372 supply shapes over 181 of 1563 reserved tracks.

  Reserved tracks: 45131 routed nets, 0 segments on reserved M6 tracks
  Reserved tracks: 1976 supply shapes on M6, 0 over reserved tracks, covering 0 of the 486 reserved tracks across the die
  Rule report: clean.

The new count was also seen to fail on copies of the partition database
with one supply box added over a reserved M6 track (a strap on the track, a
strap reaching 1 nm into its footprint, and a via on it), and to pass with
a strap that only touches two footprints.

ECO
===

``make top-eco1`` runs ``eco/m7_straps/m7_straps.tcl`` on release 1.0's
routed and filled top. It removes the 110 M7 straps and their 12,262 V6 and
V7 vias and draws 0.16 um straps in the gaps between reserved tracks, with
the old vias redrawn on them at two cut columns. The specification's
section Power grid derives the width and the number of gaps. Every cell and
every signal and clock wire is kept, and no other layer is touched. The
final script printed::

  110 old straps in 98 groups (4 down the partitions' middles, 27 gaps beside clock wires,
  0 gaps taken by an earlier group): 658 new straps of 0.160 um, 40349 vias; 159 straps cut
  beside a signal wire, 125 pieces without a via and 3011 vias left out, 244 of them beyond
  the shape below or above
  gaps with a strap: 149 inside an old footprint, 187 beside one, 27 beside a clock wire

Each stretch of strap left out beside a signal wire is listed with the
nets beside it in ``straps.txt`` of the ECO's build folder, for example::

  VDD strap at x 223.808 um left out over y 86.472-165.944 um, beside clknet_2_0_0_port_net78
  VSS strap at x 219.008 um left out over y 4.808-86.648 um, beside clknet_0_port_net78 net8255

All of them lie in gaps outside the old footprints. The straps inside the
old footprints met no signal wire, as the router had kept those clear.

Drop
====

The following table gives the drop of each layout, from the sign-off
command's drop analysis (runs eco1-ir-1, eco1-ir-2 and eco1-signoff-2).

==========================================  ======  ======  ======  ======
M7 straps                                   Straps  Vias    VDD     VSS
==========================================  ======  ======  ======  ======
Release 1.0, 0.544 um (top-signoff-4)       110     12,262  1.76%   1.55%
One per gap inside each old footprint       133     15,034  2.34%   2.13%
Middle groups of eight                      149     17,902  1.97%   1.87%
Widened by one reserved pitch, final        658     40,349  1.65%   1.49%
==========================================  ======  ======  ======  ======

The first layout failed at the middle of the partitions' supply pins, where
the analysis takes each partition's current in. The current ran 0.45 um and
1.15 um along the 0.16 um M6 pin to the nearest VDD strap. Taking the four
middle straps of each partition as one group of eight gaps, VDD and VSS in
turn, left the worst point at the translation macro in the west strip,
fed through V6 crossings of two cut columns in place of seven. Widening each
mesh strap's group by one gap on each side restored the cut count. The
final layout's worst point is again the middle of ``u_part2``'s pins, and
its drop is below release 1.0's.

Timing
======

The straps' coupling is part of the clock tree's delay. The old straps ran
0.10 um and 0.12 um beside the clock trunk up the vertical channel
(``clknet_0_port_net78``, ``clknet_2_0_0_port_net78``) and 0.10 um beside
the branch to ``u_part0``, and the gap grid puts no strap nearer than
0.128 um and 0.192 um to them. The quadrant input budgets into the
partitions, which release 1.0 met by 1.1 ps, then missed. Four layouts were
timed, each with the sign-off command's slack check:

==================================================  ==============  ===================
Layout                                              Setup, SS func  Run
==================================================  ==============  ===================
Release 1.0                                         +1.1 ps         top-signoff-4
Straps inside the old footprints (middle groups)    -0.8 ps         eco1-slack-0
Widened by one reserved pitch                       -1.3 ps         eco1-whole-0
Widened, straps kept beside clock wires (final)     -0.6 ps         eco1-slack-1
Widened straps also kept 0.2 um from clock wires    -1.0 ps         eco1-slack-2
Final, north partitions' middle straps restored     -0.6 ps         eco1-signoff-2
==================================================  ==============  ===================

The worst path is the same in each: ``q0_res_valid`` through its port
buffer to ``u_part0/q_res_valid``. Its budget counts from the register whose
clock arrival lies nearest the mean of the top's registers, each taken
midway between its early and late arrival. A session of the timer on
release-3's two top databases with the sign-off command's SS parasitics and
the functional constraints (eco1-mean-1) printed that mean, through the
constraints' own ``mean_clock_arrival``, and the register chosen::

  release 1.0   mean 492.08 ps   u_east/u_alloc.look_vpage[20]   492.08 ps   u_east/u_spill.fo_hi[202]   492.12 ps
  ECO 1         mean 491.53 ps   u_east/u_spill.fo_hi[202]       491.53 ps   u_east/u_alloc.look_vpage[20]   491.61 ps

The new straps moved the mean 0.55 ps earlier, but the register nearest it
changed, and the new one's late arrival, the launch edge of the budget,
lies 1.1 ps later (528.1 ps against 527.0 ps), because more of its tree is
derated. ``u_part0/clk`` is reached 0.6 ps sooner (220.5 ps against
221.1 ps), so the path lost 1.7 ps. Hold is unchanged at +9.4 ps. A
metal-only change that keeps every cell adds no margin to the path itself.
A strap layout could move the mean until a register with a smaller spread
lies nearest it, but that would choose the reference rather than add
margin, and was not tried. The miss stands in ``signoff/pending`` with these
figures. The fix, a few picoseconds more on the partitions' clock legs or
on the port buffers, belongs to the next full layout.

A sign-off routing check on that layout (eco1-record-0) then failed on
612 spacing faults between a strap's end and the end of a signal wire on
the same track, such as::

  fail rules/Metal_Spacing/M7: 612 in .../routing/violations.txt: VDD and _00068_ at 408.096 140.185 um, ...
  violation type: Metal Spacing  srcs: net:VDD net:_00068_  bbox = (408.0800, 140.1550) - (408.1120, 140.2160) on Layer M7

The cut around a signal wire kept half a minimum width beyond the wire's
end point, and the wire's end and via landings reach further, which left
0.061 um where the spacing table asks 0.072 um. Strap ends now keep one
minimum width plus 0.08 um from a wire's end point, and the routing check
passed on the new layout (eco1-routing-1, 6 of 6 items, 470 s). Three
straps and seven vias fewer were drawn.

The clean-checkout run release-2 then found the north partitions' middle
straps missing (drop 3.86% on VDD at the middle of ``u_part3``): gaps were
claimed by x alone, and the partitions above and below each other share
their middles' gaps. Gaps are now claimed by x and height.

The first whole run (eco1-whole-0) also failed the grid check: 32 V6 vias
of widened straps at the east edge lay beyond the end of the M6 straps, so
their landings were cut off. Vias are now drawn only where the landing lies
on an M6 or M8 shape of the net. It also showed that two neighbouring groups
could both take a gap; the first group now keeps it.

Sign-off of the ECO
===================

Release-2's ECO run (eco1-signoff-1, on the layout without the north middle
straps) was stopped after its drop check failed. On the fixed layout a
partial run (eco1-signoff-2) gave::

  PASS  frozen       24 of 24 items passed, 250 s
  PASS  parasitics   3 of 3 items passed, 284 s
  PASS  electrical   13 of 13 items passed, 284 s
  OPEN  slack        35 of 36 items passed, 287 s
  PASS  grid         7 of 7 items passed, 302 s
  PASS  lvs          7 of 7 items passed, 802 s
  PASS  routing      6 of 6 items passed, 825 s
  PASS  ir           2 of 2 items passed, 907 s

with a drop of 1.6491% (11.5 mV) on VDD at the middle of ``u_part2``'s pins
and 1.4893% (10.4 mV) on VSS at the translation macro. The first whole run
of the fixed ECO is eco1-signoff-3, in the clean-checkout run release-3
(runs/release-3.rst). It ended in SIGNOFF OPEN with 30 checks passed, DRC,
mutation, gate simulation, clock, constraint, goal and record checks
included, and slack open on the listed miss alone. The record rows of
``dsa_top_eco1`` in ``runs/signoff.csv`` were copies of release 1.0's top's
until commit ``d053ed4``. A run of the checks that give those figures with
``--record`` on the working build (eco1-record-2) then wrote them from the
ECO's layout. All 13 equal 1.0's but the setup slack (-0.000601 ns against
+0.001055 ns) and the last digit of the power (290.574 mW)::

  figures: bench_instr_per_kcycle=333 synth_cells=35731 die_area_um2=1.7006e+05 core_area_um2=1.6968e+05
           cell_area_um2=8633.6 wire_length_um=1.048e+06 power_mw=290.57 period_ns=1
           setup_slack_ns=-0.000601 hold_slack_ns=0.009417 timed_endpoints=67002 ...
  SIGNOFF PARTIAL dsa_top_eco1 (not signed off): 7 passed; open: slack; not applicable: record; ...

The configuration ``signoff/dsa_top_eco1.toml`` freezes the ports, netlist,
logic, placement, base layers, pins, pin order, outline and clock tree of
1.0's routed top, and every layer but M7, V6 and V7. The frozen check
counts a via as a shape on both of its metals, so each new V6 and V7 via
shows as a change of the supply nets on M6 and M8. Before commit
``5f6b201`` the items layer/M6 and layer/M8 failed and stood in
``signoff/pending`` with a ``tool:`` reason (eco1-frozen-3, eco1-frozen-5,
and with the same command version on release-3's build eco1-frozen-6)::

  OPEN  frozen       24 of 26 items passed, 109 s
        fail layer/M6: 2 changes: VDD (via6_7_544_160_2_7_78_78_m7_160 new at 51.008 13.12), VSS (...)
        fail layer/M8: 2 changes: VDD (mesh_M7_544_1000_m7_160 new at 7.808 105), VSS (...)

The command takes intended changes by name under the table's ``except``
key, as it takes a removed cell in a placement ECO, and an exception that
matches no change fails. The supply nets ``VDD`` and ``VSS`` are now listed
there, and the rows are removed. A pattern on the printed via name was
tried first and failed as matching no change, since the key takes net
names. Run alone on the working build (eco1-frozen-7, 130 s), the check
passes and names M6 and M8 as the only layers where the exception allowed a
change::

  PASS  frozen       27 of 27 items passed, 130 s
        pass listed: 0 frozen.except names that match no change
        note: layer/M6: frozen.except allows 2 changes
        note: layer/M8: frozen.except allows 2 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Until commit ``68a49ec`` M6 and M8 were left out of the list instead, as in
eco1-signoff-3. Two project checks hold the drawn M6 and M8 and the supply
wiring on every other layer (``make check-eco``)::

  COMPONENTS   228785 items,    228785 lines before,  228785 items,    228785 lines after: same
  PINS           8211 items,     35561 lines before,    8211 items,     35561 lines after: same
  NETS          70485 items,   1526755 lines before,   70485 items,   1526755 lines after: same
  Cells, pins and signal and clock wiring are those of the start database.
  cells and vias   1032148 before,   1032148 after: same
  vias with a cut on a changed layer: 12262 before, 40349 after
  47 layers outside the ECO and every cell and other via are the start layout's.

The first compares the cells, pins and every regular net's wiring in the
two DEF files. It failed on a copy of the ECO's DEF with one M7 wire point
moved (net ``_00332_``) and on a DEF cut short. The second compares, in the
two GDS files, every layer but M7, V6 and V7 as drawn, merged with every
via, macro and partition below the top cell, and every instance but the
supply vias through V6 and V7. It failed on a copy of the ECO's GDS with
one 0.2 um by 0.16 um box added on M6, and, once it judged the via
landings, on a copy with one V6 via moved 0.4 um off its strap
(difference 0.0123 um2 on M6). Before that change it compared the top
cell's own shapes alone and did not see the landings.

The rule report on the ECO's database is clean::

  Reserved tracks: 70443 routed nets, 0 segments on reserved M7 tracks
  Reserved tracks: 41007 supply shapes on M7, 0 over reserved tracks, covering 0 of the 1563 reserved tracks across the die
  Rule report: clean.

Not checked
===========

The reserved tracks beside a strap keep 0.064 um to it, which meets the
rule deck's spacing but not the router's wide-wire spacing of 0.072 um, as
in the partition. The ECO's straps were timed with the partitions flat
only by the release runs' own scripts.
