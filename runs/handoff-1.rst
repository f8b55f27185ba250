.. ----------------------------------------------------------------------------
.. handoff-1.rst
.. First hand-off packing and its read-back
.. ----------------------------------------------------------------------------

========================================
First hand-off packing and its read-back
========================================

.. sectnum::

Run
===

The packing step ran alone on the main build folder, with its output in a
scratch folder, and the two read-back checks ran on the packed folders::

  make handoff-pack HANDOFF_RUN=handoff-1 HANDOFF_COMMIT=9f24a0e \
    HANDOFF_SOURCE=/var/cache/dsa-build HANDOFF_DIR=/var/cache/handoff-build/handoff \
    BUILD=/var/cache/handoff-build
  make check-handoff-pins HANDOFF_DIR=/var/cache/handoff-build/handoff BUILD=/var/cache/handoff-build
  make check-handoff-timing HANDOFF_DIR=/var/cache/handoff-build/handoff BUILD=/var/cache/handoff-build

The build folder held the partition of part-signoff-6 and the top built
from commit ``9f24a0e`` (resized fences, the east column's own reset
stage), with its views. Every stage key of both levels matches the files
of that commit, so the commit was given on the command line. The top was
rebuilt twice while this run was prepared, once for the clock trunk fix of
commit ``c753a53`` (top-route-7) and once for ``9f24a0e``.

The rule report document was generated once, from the final databases of
top-route-7 before the second rebuild, and ended clean at both levels::

  make doc-rules RULES_RUN=top-route-7 RULES_COMMIT=c753a53 \
    RULES_DIR=/var/cache/handoff-build/rules \
    CHECK_PART_DB=/var/cache/dsa-build/dsa_part/final/dsa_part.odb \
    CHECK_TOP_DB=/var/cache/dsa-build/dsa_top/final/dsa_top.odb

Packing
=======

The packing took 3 seconds and wrote::

  dsa_part: 11 files, 441.6 MB, in /var/cache/handoff-build/handoff/dsa_part
  dsa_top: 12 files, 693.7 MB, in /var/cache/handoff-build/handoff/dsa_top

Each manifest opens with the level, run, commit and build folder. The
top's adds that its floorplan key holds the checksums of the packed
partition's SS and FF Liberty and abstract::

  level    dsa_top
  run      handoff-1
  commit   9f24a0e
  note     placed and routed on the partition's dsa_part_SS.lib dsa_part_FF.lib dsa_part.lef of this hand-off

After packing, every checksum of both manifests was checked against the
copies, and those of the top's GDS, netlist, abstract and SS Liberty
against the build folder's files.

Read-back
=========

Timing
------

The following table compares the top's sign-off slack, which times each
partition by its packed Liberty view, with flat timing of the packed
netlists and SPEF. Both rows of the current top are on the same layout and
partition views (checked by the checksums in the sign-off report). The
sign-off report of the whole run (top-signoff-3) and the flat timing
recorded with it are of top-route-6, two layouts earlier, and are given
for reference.

===================================  =================  =================  =================  =================
Layout and figure                    Setup, SS func     Hold, SS func      Setup, FF func     Hold, FF func
===================================  =================  =================  =================  =================
``9f24a0e``, sign-off slack check    +13.7 ps           +10.5 ps           +236.1 ps          -1.7 ps
``9f24a0e``, flat, packed views      +17.3 ps           +11.3 ps           +239.0 ps          -1.3 ps
top-route-6, top-signoff-3           +33.9 ps           +22.3 ps           +242.5 ps          +4.9 ps
top-route-6, flat (own scripts)      +39.6 ps           +22.3 ps           --                 +5.0 ps
===================================  =================  =================  =================  =================

Both figures of the current top miss hold at FF on the same path, from
input port ``q3_res_data[203]`` through its port buffer into
``u_part3/u_result.entry_data[0][203]``::

  u_part3/u_result.entry_data[0][203]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  320.71  319.44   -1.27 (VIOLATED)

The sign-off check gives 3 failing endpoints (2.0 ps in all). Flat timing
is 3.6 ps more optimistic on setup and 0.5 ps on hold than the Liberty
view, as on top-route-6 (5.7 ps and 0.1 ps). Shift mode is clean at SS in
both, and misses the same hold path at FF. The flat target therefore
failed, on this top and not on the views.

Pins
----

The pin check found every pin rectangle of each abstract as a pin shape of
the same layer and place in the packed GDS, with a label of its name:

==========  ======  ==========  ====================  ======
Level       Pins    Rectangles  Layers                Faults
==========  ======  ==========  ====================  ======
dsa_part    2,735   2,791       M4 M5 M6              0
dsa_top     8,211   10,928      M1 M2 M4 M5 M6 M8 M9  0
==========  ======  ==========  ====================  ======

Failures on bad inputs
======================

Each new script was run once on a bad input, and each failed:

* Packing, on a copy of the top taken between two rebuilds (top-route-7's
  final layout with top-route-6's views): ``dsa_top: dsa_top.lef, ...
  older than the final layout``, exit 1, nothing packed.
* Packing, with the partition's TT SPEF missing: ``missing or empty``,
  exit 1.
* Packing, with the TT Liberty in place of the SS one: ``built on another
  dsa_part_SS.lib than the partition's in this build``, exit 1.
* Pin check, with ``q_opd_lo[10]`` moved 0.216 um east in a copy of the
  partition's abstract: ``no M5 pin shape at (2.292, 155.436)-(2.316,
  155.52) um`` and no label on it, exit 1. A missing abstract also fails.
* Rule document, with the rule 1 line taken out of the top's summary:
  ``has no section for rule 1 (clock)``, exit 2, not written. With a
  missing partition database the rule script stops (CHK-0302), leaves no
  summary, and the document is not written.
* Rule document, with the top checked against M7 alone and phase 3 of 5:
  the document was written with 472 and 4,407 violations listed, and the
  target failed.

The rule script on the current top (``9f24a0e``) finds one clock trunk
segment below M6, ``clknet_0_u_west__04638_`` on M5 at (25.656, 192.288)
um, 1.888 um from a pin. The document still shows top-route-7.

Left unchecked
==============

* The constraints source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``), which are not packed. The packed SDC files do
  not stand alone.
* The three SPEF files of a level come from the one extraction model of
  the kit's rules, written once for each view's run. They differ only in
  rounding. The partition's packed SPEF is the views' extraction, not the
  sign-off command's (110.8 MB against 106.6 MB).
* The partition's TT Liberty, which the top's TT view reads, is not in the
  top's key, so only its file time ties it to the top's views. Stale views
  are found by file times, which a copy that does not keep them defeats.
* The pin check compares pins only: not the macro size, the obstructions,
  or labels in the GDS that the abstract lacks. The partition cell inside
  the top's GDS was not compared with the packed partition GDS, and the
  Liberty pins were not compared with the netlists.
