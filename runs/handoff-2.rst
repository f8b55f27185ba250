.. ----------------------------------------------------------------------------
.. handoff-2.rst
.. Release-1 packed again with self-contained constraints
.. ----------------------------------------------------------------------------

======================================================
Release-1 packed again with self-contained constraints
======================================================

.. sectnum::

Run
===

The build of release-1 (commit ``29c8172``) was packed again into a
separate build folder, with the packing step and read-back of commit
``ee2872c``. The top's views were first written again from the release
database by the views script of commit ``05606ea``, which leaves the
supply pin slivers below M9 out of the abstract::

  make top-views BUILD=build TOP_VIEWS_DB=/var/cache/dsa-release-build/dsa_top/final/dsa_top.odb \
    PART_VIEWS_DIR=/var/cache/dsa-release-build/dsa_part/views
  make handoff-pack HANDOFF_RUN=release-1 HANDOFF_COMMIT=29c8172 \
    HANDOFF_SOURCE=/var/cache/dsa-release-build HANDOFF_DIR=build/handoff \
    HANDOFF_TOP_VIEWS=build/dsa_top/views HANDOFF_TOP_VIEWS_COMMIT=05606ea BUILD=build
  make check-handoff HANDOFF_DIR=build/handoff BUILD=build TIMING_THREADS=4

The constraints have not changed since ``29c8172``.

Views and packing
=================

The top's views took 87 seconds. Their Liberty and SPEF files are the same,
byte for byte, as those of release-1, and the abstract differs only in its
supply pins::

  VDD: 50 pin shapes on M9 kept, 1319 below M9 left out
  VSS: 50 pin shapes on M9 kept, 1300 below M9 left out

The packing took 82 seconds, twelve sessions of the layout tool that resolve
the reference registers included, and wrote 15 files for each level
(441.6 MB and 702.7 MB). The registers differ between corners, as the
functional mode's lines show::

  dsa_top func SS: clk 480.9 ps u_west/g_mem[0].u_arb.mem_req_wdata[229]$_DFF_P_/CLK;aclk 481.7 ps u_west/u_csr.act_sel_cmd$_DFFE_PP_/CLK
  dsa_top func TT: clk 358.9 ps u_west/g_mem[1].u_arb.mem_req_wdata[196]$_DFF_P_/CLK;aclk 367.9 ps u_west/u_csr.axi_rdata[12]$_DFFE_PP_/CLK
  dsa_top func FF: clk 290.0 ps u_east/u_alloc.own_kind[118][1]$_DFFE_PP_/CLK;aclk 301.2 ps u_west/u_csr.axi_rdata[12]$_DFFE_PP_/CLK

The Integration Notes (section Hand-off) list them all.
The packed folders hold no path of this machine, and no packed constraint
file sources another file or uses the mean-arrival procedures.

Read-back
=========

Pins
----

Both abstracts match the GDS: 2,735 pins with 2,791 rectangles on M4 to M6
in the partition, and 8,211 pins with 8,309 rectangles on M4, M5, M6 and M9
at the top (10,928 rectangles in handoff-1, with M1, M2 and M8).

Constraints
-----------

Each level timed alone gave the same slack under the project's constraints
and the packed ones, to 0.001 ps, in every mode and corner and at every
port (2,733 ports in the partition, 8,209 at the top). The following table
gives the worst slacks of the functional mode and of shift mode at SS.

========  =====  ======  ==============  ==============
Level     Mode   Corner  Setup           Hold
========  =====  ======  ==============  ==============
dsa_part  func   SS      +41.485 ps      +27.805 ps
dsa_part  func   TT      +155.672 ps     +17.529 ps
dsa_part  func   FF      +209.630 ps     +8.289 ps
dsa_part  shift  SS      +9,041.484 ps   +27.805 ps
dsa_top   func   SS      +8.237 ps       +22.263 ps
dsa_top   func   TT      +160.594 ps     +15.234 ps
dsa_top   func   FF      +240.729 ps     +7.049 ps
dsa_top   shift  SS      +7,741.216 ps   +22.263 ps
========  =====  ======  ==============  ==============

Flat timing
-----------

Flat timing of the packed netlists and SPEF was clean in both modes at SS
and FF with either set of constraints. The following table gives its worst
slacks in the functional mode.

===========================  ==========  ==========  ==========  ==========
Constraints                  Setup, SS   Hold, SS    Setup, FF   Hold, FF
===========================  ==========  ==========  ==========  ==========
Project's                    +13.7 ps    +22.3 ps    +237.4 ps   +9.1 ps
Packed                       +8.0 ps     +22.3 ps    +240.5 ps   +7.4 ps
===========================  ==========  ==========  ==========  ==========

The differences lie on port paths, and each equals the difference between
the two reference registers. In a flat session the procedures take the mean
over every register, the partitions' included, and at SS chose
``u_east/u_alloc.own_warp[14][0]``, 477.9 ps at its midpoint against 480.9 ps
for the packed register. Their late arrivals differ by 5.8 ps (512.231 ps
and 517.990 ps), which is the setup difference. At FF the two registers'
early arrivals differ by 1.7 ps (272.129 ps and 270.386 ps), the hold
difference. Both crossings between ``clk`` and ``aclk`` and the hold inside
each partition are the same under both.

Failures on bad inputs
======================

Each new step was run once on a bad input, and each failed:

* Constraint read-back, on a copy of the packed folders with the partition's
  quadrant output budget at 390 ps in ``dsa_part_func_SS.sdc``: 1,035 port
  slacks of the partition differ (``q_opd_hi[0] setup slack 349.103 /
  359.103``), exit 2. With a packed file missing as well, that session ends
  with FLW-0965 and its row reads ``not read``.
* Packing, with one reference listing missing: ``cannot read``, exit 1. With
  a listing older than the partition's database: ``is older than``. With the
  top's listings resolved on another folder's SPEF: ``was resolved on``.
* Packing, with another path given for the procedures: ``left unresolved:
  source``, exit 1.
* Packing, from a copy of the constraints with a comment naming a build
  path: ``name a path of this machine``, exit 1, nothing packed.

Left unchecked
==============

* The top's GDS keeps the supply pin slivers as pin shapes, since the grid
  makes them in the layout. The pin check compares the abstract against the
  GDS only, not the reverse.
* The registers were resolved by the layout tool on the packed SPEF. With
  the sign-off command's parasitics the same procedures choose other
  registers, and the packed top ``clk`` register lies 3.0 ps after the mean
  at SS and 1.7 ps before it at FF. The sign-off command's timer was not
  tried on the packed files, because the packed SPEF does not annotate its
  database (33,875 drivers stay unannotated).
* The flat timing runs at SS and FF only. TT was timed level by level.
