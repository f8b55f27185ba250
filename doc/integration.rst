.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of the block
.. ----------------------------------------------------------------------------

=================
Integration Notes
=================

.. sectnum::

The block is handed to the core as one hard macro, the top ``dsa_top``
(500.40 um by 339.84 um), which holds four placed copies of the hardened
partition ``dsa_part``. The figures below come from the whole sign-off
run release-14, made from a clean checkout of commit ``a0ae52f``, whose
level runs are part-signoff-22 for the partition and top-signoff-21 for
the top, and from the project's scripts in the same run, and the
hand-off's from handoff-12 of the same layouts. Each figure names its
run. Power and IR-drop figures rest on the SRAM power
budgets, and timing through the SRAMs rests on their typical-only views,
so those figures are estimates.

Outline and pins
================

Top
---

The top's pins lie on the die edges as the following table gives them. The
quadrant pins of a copy lie straight out from its partition's pins, in the
quadrant's bit order, so the bit order of quadrants 0 and 2 runs from west to
east and that of quadrants 1 and 3 from east to west. The core's quadrants
must be mirrored the same way. Spans are along the edge, from the die's
south-west corner.

======  =====  =====  =============================================  ======================
Edge    Layer  Pins   Ports                                          Span (um)
======  =====  =====  =============================================  ======================
South   M5     3,236  Quadrants 0 and 1, 1,618 each                  x 44.23 to 214.87 and
                                                                     228.65 to 399.29
South   M5     2      ``clk``, ``aclk``                              x 219.864 and 223.656
North   M5     3,236  Quadrants 2 and 3, 1,618 each                  as on the south edge
West    M4     557    Load/store requests and response control       y 130.06 to 197.35
West    M6     512    Load/store read data                           y 134.37 to 212.00
West    M4     112    AXI4-Lite                                      y 212.09 to 222.74
West    M4     22     ``rst_n``, ``aresetn``, ``scan_en`` and the    y 222.84 to 224.86
                      scan pins of chains 0 to 3, 8 to 11, 16
                      (input) and 17
East    M4     320    L1 spill and fill links                        y 124.01 to 139.32
East    M6     200    L1 spill and fill links                        y 124.06 to 139.30
East    M4/M6  17     Scan pins of chains 4 to 7 and 12 to 15,       y 123.55 to 124.00
                      ``scan_out[16]``
Above   M9     2      ``VDD``, ``VSS`` (section 5)                   whole outline
======  =====  =====  =============================================  ======================

These add up to the 8,214 signal pins of the Storage Allocator Interface
(section Pin count). The read-back of the hand-off (handoff-12) found them,
with ``VDD`` and ``VSS`` 8,216 pins, in both the abstract and the GDS of
the top, and the spans of the table agree with that abstract.
The load/store write data straddles the middle of the horizontal channel
(y = 172.80 um), with bit k alternately below and above it, so that it meets
bit k of both west partitions' memory ports.

The following picture shows the top of release-14 with its wires, fill and
taps hidden: the four partitions, the west strip and east column with their
cells, the keep-out (the dark square at the north-east corner) with the two
staging macros below it, the translation macro against the west edge and the
pins.

.. image:: images/top.png
   :width: 640

Partition
---------

The partition's pins, for the R0 copy (partition 2), lie on its edges as the
following table gives them. Spans are from the partition's south-west
corner.

=======  =====  =====  =============================================  ======================
Edge     Layer  Pins   Ports                                          Span (um)
=======  =====  =====  =============================================  ======================
North    M5     1,618  Quadrant ports                                 x 1.03 to 171.67
West     M4     730    Memory port (698), page control (26), scan     y 1.03 to 54.89
                       (6)
West     M6     389    Memory port (369), page control (16),          y 1.06 to 54.94
                       ``rst_n``, ``scan_en``, scan (2)
East     M6     1      ``clk``, at the south-east corner              y 1.056
Above    M6     2      ``VDD``, ``VSS``, 29 straps each, 0.16 um      whole width
                       wide
=======  =====  =====  =============================================  ======================

The page-control, reset and scan pins lie inside the memory window, at
y = 25.82 um to 28.15 um (pin centres). The partition's outline is 172.80 um by 155.52 um,
and the copies of partitions 3, 0 and 1 are placed MY, MX and R180 (the
Storage Allocator Specification, section Partition placement).
The following picture shows the partition of release-1 drawn in the
same way: the eight bank macros in a row above the inner edge, the logic
between them and the quadrant pins along the north edge, and the memory pins
at the south end of the west edge.

.. image:: images/part.png
   :width: 400

Both pictures are made by ``make doc-image`` from the final layouts.

Keep-out and reserved tracks
============================

The keep-out for the core's process monitor and thermal diode is the square
at x = 400.32 um to 500.40 um and y = 239.76 um to 339.84 um. The top layout
has a placement blockage and routing blockages on M1 to M7 there, so it holds
no cells and no block wiring below M8. The M8 and M9 supply straps pass over
it.

Every fifth M7 track of the top is left for the core's long wires. The
reserved tracks run north and south over the whole block, partitions
included, at x = 0.288 + 0.320 m um for m = 0 to 1,562 (1,563 tracks). The
project's rule report found no block wiring on them in the top
(release-14), supply straps and vias included. The top's M7 supply straps,
0.16 um wide, lie midway between two reserved tracks, 0.064 um from the
footprint of a minimum-width wire on each.

In each partition every fifth M6 track is reserved in the same way, at
y = 0.160 + 0.320 m um for m = 0 to 485 in the partition's own frame (486
tracks). The rule report found them clear in release-14, and
the partition's supply straps lie between them.

The top's abstract leaves both free to a router that reads it. M1 to M7
are open over the keep-out. On M7 over the whole die, and on M6 over each
partition, every track but the reserved ones is obstructed by a strip of
minimum width, and every drawn shape of the two layers is obstructed as
drawn, so a supply strap appears at its real width and keeps the router's
wide-wire spacing. The following table gives the reserved length that a
minimum-width wire can use, at the rule deck's spacing and at the router's
spacing beside a wider shape, from the read-back of the hand-off (handoff-12).

=======================================  ======  ================  ================
Reserved tracks                          Tracks  Open at 0.032 um  Open at 0.072 um
=======================================  ======  ================  ================
M7, over the die outside the keep-out    1,563   499,811 um        368,785 um
M6, over each partition                  486     83,934 um         68,894 um
=======================================  ======  ================  ================

The tracks are open almost over their whole length at the deck's spacing.
At the router's spacing about a quarter of the M7 length and a sixth of the
M6 length is lost beside the straps. A router run over the packed abstract
(``make check-handoff-route``, in handoff-12) took nine test nets across the
block, seven of them by M7 wires on reserved tracks over the abstract, and
into a buffer placed in the keep-out, with no violation. The abstract's
outline stays the full rectangle, because the kit's technology defines no overlap layer for a
rectilinear footprint, so a core that places its monitor and diode in the
keep-out must allow its own placement inside the block's outline there. The
partition's abstract, which the top's flow reads, stays obstructed over its
whole outline, so that the top's router keeps off the partition's tracks.

Clocks
======

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) enter at the south edge in the
vertical channel. ``aclk`` must be ``clk`` divided by two upstream, with
rising edges aligned at the pins. The two are timed as related clocks, and
no synchronizer lies between them.

The insertion delay of each clock, from its pin to the mean arrival at the
registers, is given in the following table. It is the arrival from which the
port budgets count (section 4). The top's figures are those of
top-signoff-21 and the partition's, from its own ``clk`` pin, those of
part-signoff-22.

=====================  ==========  ==========  ==========
Clock                  SS          TT          FF
=====================  ==========  ==========  ==========
``clk``, top           441.1 ps    334.2 ps    273.5 ps
``aclk``, top          444.1 ps    340.9 ps    280.4 ps
``clk``, partition     248.0 ps    189.4 ps    156.6 ps
=====================  ==========  ==========  ==========

The project's hierarchy clock script found every register clock pin of both
clocks, 46,249 in all, between 419.4 ps and 456.1 ps after the pins
at SS (release-14), against 600 ps. The top's trunk reaches the partitions'
clock pins in 189.1 ps to 189.5 ps, against 250 ps, and the
partition trees take 251.5 ps to 251.7 ps, against 350 ps. The block's
skew over all its registers is 36.7 ps, against its budget of 100 ps. Of
that budget, the top's registers take 20.9 ps of their 30 ps share, each
partition 21.3 ps of 40 ps and the difference between the level means
15.0 ps of 30 ps. The partition's port registers lie within 14.6 ps of its
mean (part-signoff-22), and the top's within 12.3 ps (top-signoff-21),
against the 50 ps that sign-off allows.

The block's own timing includes 30 ps of setup and 8 ps of hold uncertainty
on every path, port paths included. The skew between the core's registers and
the block's mean arrival is left to the core, inside its share of each port
budget, and the core's tree must deliver ``clk`` and ``aclk`` to the pins
early by the insertion delay of the table.

Any skew between the two clock pins adds to the transfers between the
clocks, and takes from the hold slack of the paths in one direction and the
setup slack of those in the other. The following table gives their worst
slacks with the pins aligned, from the project's flat timing of release-14.

==========================  =====================  =====================
Paths                       Hold at FF             Setup at SS
==========================  =====================  =====================
``clk`` to ``aclk``         +29.5 ps               +519.2 ps
``aclk`` to ``clk``         +49.2 ps               +443.9 ps
==========================  =====================  =====================

An ``aclk`` that reaches its pin late takes from the hold slack of the
``clk`` to ``aclk`` paths and the setup slack of the ``aclk`` to ``clk``
paths, and a late ``clk`` the other two. ``aclk`` must therefore not reach
its pin more than 29.5 ps after ``clk``, nor ``clk`` more than
49.2 ps after ``aclk``.

Port budgets
============

A port budget is the core's part of the cycle, counted from the mean clock
arrival at the block's registers. The input delay is the time the core takes
before the pin, and the output delay the time it needs after the pin, its
setup included. Every minimum delay is 0. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. The top's budgets are
given in the following table, in both modes.

=====================  ========================================  =====  ========  ========
Interface              Ports                                     Clock  Input     Output
=====================  ========================================  =====  ========  ========
Quadrants              ``q<n>_*``                                clk    450 ps    400 ps
Load/store             ``ls_*``                                  clk    450 ps    400 ps
L1 links               ``l1_*``                                  clk    550 ps    550 ps
AXI4-Lite              ``axi_*``                                 aclk   1,000 ps  1,000 ps
Core reset and scan    ``rst_n``, ``scan_en``,                   clk    450 ps    400 ps
                       ``scan_in[16:0]``, ``scan_out[16:0]``
AXI reset and scan     ``aresetn``, ``scan_in[17]``,             aclk   1,000 ps  1,000 ps
                       ``scan_out[17]``
=====================  ========================================  =====  ========  ========

The two modes are given in the following table.

=====  ============================  =======  ================================================
Mode   Clocks                        scan_en  Checks
=====  ============================  =======  ================================================
func   ``clk`` 1.0 ns, ``aclk``      0        No setup from ``scan_in`` or to ``scan_out``,
       2.0 ns                                 hold on every port
shift  Both 10 ns                    1        Every port, with the budgets above
=====  ============================  =======  ================================================

The partition, handed off as a macro of its own, has the budgets of the
following table in both modes. Its memory, page-control, reset and scan
ports meet registers of the top, so the cycle is split evenly between the
levels.

===================================================  =====  ========  ========
Ports                                                Clock  Input     Output
===================================================  =====  ========  ========
``q_*``                                              clk    450 ps    400 ps
``mem_*``, ``pg_*``, ``rst_n``, ``scan_en``,         clk    500 ps    500 ps
``scan_in``, ``scan_out``
===================================================  =====  ========  ========

With these budgets both levels met timing at SS and FF in both modes. The
following table gives the worst slacks. Paths through the SRAMs take their
typical-only views with a 10% derate, so the slacks are estimates.

==================================  ==============  ==============  ==================
Level                               Setup, SS       Hold, FF        Run
==================================  ==============  ==============  ==================
``dsa_part``                        +37.2 ps        +7.2 ps         part-signoff-22
``dsa_top``                         +20.3 ps        +8.0 ps         top-signoff-21
Flat, func mode                     +36.7 ps        +7.1 ps         release-14
==================================  ==============  ==============  ==================

Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9. Each rail has 50 straps 4 um
wide over the whole height, ``VSS`` at x = 2.5 + 10k um and ``VDD`` at
x = 7.5 + 10k um (k = 0 to 49), on an M8 mesh. The core connects at M9. The
IR figures assume feed points on a 50 um pitch, 70 for each rail, at
(22.5 + 50i, 2.5 + 50j) um for ``VSS`` and (47.5 + 50i, 27.5 + 50j) um for
``VDD`` (i = 0 to 9, j = 0 to 6), each on a crossing of its rail's M8 and M9
straps. The core's bumps or straps must reach the block at these points or
more densely. The GDS also carries small pin shapes of both rails on M1, M2,
M6 and M8 (18 nm to 40 nm wide) where the rails and straps end at the west
edge. They are left out of the abstract and need no connection.

The power and static IR drop are given in the following table, at TT on the
bench workload. The macro power rests on the budgets of the Storage Allocator
Specification (section Budgets), so every figure is an estimate.

=====================================  ==============================  ===============
Figure                                 Value                           Run
=====================================  ==============================  ===============
Power, block                           296.7 mW                        top-signoff-21
Power, one partition                   67.8 mW                         part-signoff-22
IR drop, top mesh, VDD / VSS           1.69% (11.8 mV) / 1.58%         top-signoff-21
IR drop, partition, VDD / VSS          0.51% / 0.43%                   part-signoff-22
IR drop summed, VDD / VSS              2.20% / 2.01%, limit 3%         release-14
=====================================  ==============================  ===============

At 0.7 V the block draws about 424 mA on each rail. The 3% limit is divided
between the levels, 2.0% for the top's mesh and 1.0% for each partition, and
counts from the feed points, which the analysis holds at the supply. The drop
in the core's own grid and package up to those points lies outside it and is
left to the core. The summed figures leave 0.80% on ``VDD`` and 0.99% on
``VSS`` of the block's 3% unused.

Resets
======

Both resets are synchronous and active low, and both pins lie on the west
edge on M4. They are timed as ports of their clocks (section 4). The minimum
lengths are given in the following table and derived in the Storage Allocator
Specification (section Resets).

=========  ======  =====================  =======================
Reset      Clock   Minimum length         Pin
=========  ======  =====================  =======================
rst_n      clk     16 ``clk`` cycles      West, y = 222.936 um
aresetn    aclk    8 ``aclk`` cycles      West, y = 222.840 um
=========  ======  =====================  =======================

The edges at which each port stops and starts accepting transfers are given
in the Storage Allocator Interface (section Resets at the ports). The
four-state reset check found no unknown control output after reset in the RTL
or the netlists of both levels (release-14).

Refused accesses
================

A quadrant must send every read answered RETRY again until it is answered
OK, and the load/store unit every access answered RETRY, in any order and
at any interval, or else release the page (Storage Allocator Interface,
sections Page-control handshakes and Load/store). Every send of a read
after its first carries ``q<n>_req_again``, and every send of a load/store
access after its first ``ls_req_again``, and no other send does. A refused
access of a released page is not sent again. The block
owes a fill or an allocation to each refused entry and serves them in
rounds, so that with N accesses of a partition or of the load/store port
waiting, each one's fill or allocation starts after at most 2N - 2 others
and the one outstanding. A partition also records each page with refused
reads waiting and counts the reads exactly (up to 24 pages), and the load/store
crossbar records each refused access by virtual page, beat and operation
(8 records). A page with a record is not spilled. A partition keeps 24
records less the crossbar's records in use, since a page that a crossbar
record names can be filled into any partition. A refused access is
therefore answered OK the first time that it is sent after its page is
resident again, whatever other accesses to the page or register do, while
the reads of a quadrant have waited on no more than 24 pages less the
crossbar's records (at least 16), however many reads wait on each, and no
more than 8 load/store accesses have waited, at once since its page last
had none waiting. Beyond that, the record refused longest ago is dropped,
and a read of its page refused again starts a new count that another read
of the page can end first. A record ends with the last read that it counts
answered OK. A page with a read that is never sent again keeps its record
until the page is released or later refusals push the record out.

A quadrant can hold back its refused reads of one page while it sends new
ones. Once a page has 32 refused reads waiting, the partition holds
``q<n>_res_ready`` low, and ``q<n>_req_ready`` low until the page is
resident and no result half that a read has hit waits, so the quadrant's
read and result streams must not depend on each other: a quadrant must
still send its refused reads again while its results wait for
``q<n>_res_ready``. The holds end as the quadrant sends those reads again.

L1 links
========

L1 must return all its initial spill credits before the block sends its
first spill header, and a returned data credit must mean that the beat is
stored and visible to later fill requests. L1 gives the initial credits at
edge E+2 or later, where E is the first edge at which ``rst_n`` is sampled
high (Storage Allocator Interface, section Resets at the ports). A pulse
sampled earlier is lost. The block gives 96 fill-beat
credits after reset. Fill data must return in the order of the fill
requests.

Scan
====

The top has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chains 4n
to 4n+3 pass through partition n, chain 16 holds the top's ``clk`` flops and
chain 17 its ``aclk`` flops. The chains are given in the following table,
as the project's scan shift check found them in the netlists of
release-14. No chain inverts.

===================================  ==========  ======  =========  =========
Chains                               Flops each  Clock   Inverting  Pins
===================================  ==========  ======  =========  =========
0 to 3, 8 to 11                      2,146       clk     no         West
4 to 7, 12 to 15                     2,146       clk     no         East
16                                   11,794      clk     no         In west,
                                                                    out east
17                                   84          aclk    no         West
===================================  ==========  ======  =========  =========

The chains shift with both clocks at 100 MHz and ``scan_en`` at 1, and the
check passed all 18 in 35,386 cycles. ``scan_en`` is also the test enable of
the top's 22 clock gates. It must be held at 0 in functional mode. Its paths
were built for 10 ns and are held constant at sign-off, so ``scan_en`` must
settle for a 10 ns period before the next clock edge. ``scan_out`` is defined
only while ``scan_en`` is 1, and ``scan_in`` is ignored while it is 0.

Hand-off
========

The hand-off is built by ``make handoff``, which writes one folder for each
level with the views of the following table and a manifest of them.

=====================  ============================================  ===========================
View                   Contents                                      Built now by
=====================  ============================================  ===========================
GDS                    Final layout, filled                          ``make part-final``,
                                                                     ``make top-final``
LEF                    Abstract with pins and obstructions           ``make part-views``,
                                                                     ``make top-views``
Liberty                SS, TT and FF, one corner a run               ``make part-views``,
                                                                     ``make top-views``
Netlist                Routed netlist                                ``make part-final``,
                                                                     ``make top-final``
SPEF                   One for each corner                           ``make part-views``,
                                                                     ``make top-views``
SDC                    One for each mode and corner                  ``make handoff-pack``
=====================  ============================================  ===========================

The Liberty views are written from the functional constraints without the
driving cells, each in a run with one corner loaded. The partition's views
rest on the bank macros' typical-only views, so their arcs through the banks
are estimates, and the top's views carry the same estimates through the
partitions and its own SRAMs. Every partition port is buffered next to its
pin (outputs by a 4x buffer that repair leaves in place), so the views hold
for any wire that the parent adds at the pin.

The packed SPEF files come from the layout flow's extraction in the views
step, with the kit's rules file ``rcx_patterns.rules`` and its one extraction
corner, written once for each of SS, TT and FF, so the three files of a level
differ only in rounding. They are not the sign-off command's extraction,
which reads the same rules and adds the kit's via resistances, and on which
every sign-off figure of these notes rests. On release-6's layout the
clocks reached the top's registers 5.0 ps earlier at SS on the mean of
``clk`` with the packed SPEF, which was not measured again on this layout.
Each manifest states the source of its SPEF.

Each packed constraint file holds the project's constraints of one mode, the
top's common file included, and reads no other file. In place of the
mean-arrival procedures it names the register from which each clock's port
budgets count (section 4), the one nearest the clock's mean arrival on the
final layout with the packed SPEF of its corner. The registers are given in
the following table.

========  =====  ======  ========  ===================================================
Level     Clock  Corner  Mean      Reference register, at its CLK pin
========  =====  ======  ========  ===================================================
dsa_part  clk    SS      247.9 ps  ``u_collector.output_data[330]$_DFF_P_``
dsa_part  clk    TT      188.7 ps  ``u_collector.collect_data[936]$_DFF_P_``
dsa_part  clk    FF      155.6 ps  ``u_collector.collect_data[642]$_DFF_P_``
dsa_top   clk    SS      430.9 ps  ``u_west/g_mem[0].u_arb.mem_req_wdata[469]$_DFF_P_``
dsa_top   clk    TT      324.7 ps  ``u_east/u_spill.l1_spill_data[113]$_SDFF_PP0_``
dsa_top   clk    FF      264.4 ps  ``u_east/u_alloc.own_valid[81]$_SDFFE_PP0P_``
dsa_top   aclk   SS      434.1 ps  ``u_west/u_csr.act_data[5]$_DFFE_PP_``
dsa_top   aclk   TT      330.7 ps  ``u_west/u_csr.axi_rdata[11]$_DFFE_PP_``
dsa_top   aclk   FF      270.5 ps  ``u_west/u_csr.aw_addr[0]$_DFFE_PP_``
========  =====  ======  ========  ===================================================

The folders were packed (handoff-12) from the development build of the
design files of commit ``a0ae52f``, and read back with ``make
check-handoff``. The pins and labels of both levels match the GDS, 2,740
pins in the partition and 8,216 at the top. Each level was timed on its own, as sign-off times
it, in both modes at SS, TT and FF, once with the project's constraints and
once with the packed files, and every worst slack and every port's slack
agreed. Flat timing of the packed netlists and parasitics was clean in both
modes at SS and FF with either set of constraints. The following table
gives the functional mode's worst slacks.

==================================  ==============  ==============  ==================
Timing of the packed folders        Setup, SS       Hold, FF        Run
==================================  ==============  ==============  ==================
``dsa_part`` alone                  +35.3 ps        +7.9 ps         handoff-12
``dsa_top``, partitions as views    +30.7 ps        +9.4 ps         handoff-12
Flat, project constraints           +35.9 ps        +7.9 ps         handoff-12
Flat, packed constraints            +30.6 ps        +7.9 ps         handoff-12
==================================  ==============  ==============  ==================

The two flat rows differ on port paths alone. In a flat session the
project's constraints take the top's reference register from the mean over
all registers, the partitions' included, whereas the packed files, like
sign-off, take it from the mean over the top's own registers. The sign-off
command, which times the top with the partition's Liberty views and its own
extraction, gave +20.3 ps and +8.0 ps (top-signoff-21).

Known limits
============

The delivered design (version 1.8) is not signed off. Release-14 ended in
SIGNOFF PASS for the partition and in SIGNOFF FAIL for the top on its
record check alone, where the wire length recorded for version 1.7 lay
2.7% above the new layout's against 2%; the top's 28 other checks and
every one of the project's own scripts passed. The rule report is clean
at both levels, supply wiring included, with no segment of a clock trunk
below M5 in the partition or M6 at the top. In release-14 the partition's
cells fill 45.9%
of its core less the macros, against 46%, and the top's fenced logic
45.2% (west) and 43.5% (east) of its rows, against 48%. The horizontal
channel is at most 44.5% full at the corridor script's cuts and the south
corridor 26.0%, against 60%.

The following points stay open inside the block.

* Five mutants survive the top's benches. One, in the partition's map,
  is caught by the partition's own bench. One more, in the partition's
  control unit, is of a kind proved on release-7's RTL to change no port
  of the top. One, in the load/store records' choice of a free slot, needs
  eight refused accesses recorded at once, which no top run makes. One, in
  the control registers' byte carry, has no bench case yet. The fifth, in
  the partition's map, lets a refused read sent again faster than the
  owed-fill search move its page's debt to the next round each time, and
  no bench run at either level sends reads of one owed page again that
  fast. The partition's own benches leave four, listed in
  ``signoff/pending``.
* A quadrant whose refused reads wait on more than 24 pages at once less
  the crossbar's records, or a load/store unit with more than 8 refused
  accesses waiting, can see the page refused longest ago lose its record
  and be spilled again before its reads are sent again. The crossbar's
  records count accesses rather than pages, so 9 load/store accesses
  waiting on fewer pages are not bounded either (section Refused accesses).

The core's tree must deliver the clocks early by the insertion delays of
section 3. The following limits bear on the integration:

* Timing through the SRAMs and every power and IR-drop figure are estimates,
  because the SRAMs have typical-only timing views and budgeted power.
* The partition's abstract obstructs every layer over its whole outline.
  The top's abstract opens the keep-out and the reserved tracks (section 2),
  but its outline is the full rectangle.
* A minimum-width wire on a reserved track beside one of the top's M7
  supply straps (or the partition's M6 straps) lies 0.064 um from it. That
  meets the rule deck's spacing of 0.032 um, but the router's spacing table
  asks 0.072 um beside a wire wider than 0.033 um, so a router that keeps
  that table will not use such a track next to a strap. That leaves 26% of
  the reserved M7 length and 18% of the partitions' reserved M6 length
  closed to it (section 2).
* The packed constraints count each budget from a fixed register, chosen
  with the packed SPEF. How far that register lies from the mean arrival
  under the sign-off command's extraction was measured on release 1.0's top
  (3.0 ps after it for the top's ``clk`` at SS and 1.7 ps before it at FF,
  handoff-2) and not again on this layout.
* The kit has no antenna rules and no LVS deck, and DRC markers in rules that
  stock blocks also break were not judged (32,300 in the partition,
  part-signoff-22, and 351,169 at the top, top-signoff-21). The deck ran on 58 of the
  partition's 288 windows and 347 of the top's 1,734. A second draw of the
  partition's windows (part-drc-seed-2) also passed, with 32,382 markers in
  those rules. No second draw was made on this top.
