.. ----------------------------------------------------------------------------
.. part-route-1.rst
.. Partition routing at the grown outline
.. ----------------------------------------------------------------------------

======================================
Partition routing at the grown outline
======================================

.. sectnum::

Run
===

The partition with 12 warp slots was taken from synthesis to a filled layout
at 172.80 by 155.52 um, with both corners loaded from the clock tree on. Six
layouts were made in turn, each from the stage its change touched. All
figures are from the flow's own reports, at SS with the 5% derates.

Global-route overflow
=====================

The first layout had the bank row 12.96 um from the west edge. Global route
reported 5,813 tracks of overflow, on ``mem_rsp_rdata`` and ``mem_req_wdata``
where the memory port's 1,067 wires cross the west strip and the first bank
pair. Detailed route still finished with no violation, but the result was not
taken. The following table gives each change and its result.

====  ======================================================  ==========  =====  ========  ====
Run   Change                                                  Overflow    DRC    WNS (ps)  Hold
====  ======================================================  ==========  =====  ========  ====
1     Bank row at x = 12.96 um                                5,813       0      +58.2     +9.6
2     Row moved east to x = 21.60 um                          2,590       0      +63.3     +9.4
3     Row raised to y = 18.73 um (17.6 um strip below it)     1,996       0      +59.2     +9.4
4     Pair channels 3.58 to 4.66 um, row at x = 17.28 um      1,112       0      +69.8     +9.0
5     Capacity kept back on M4 to M6 15% (kit 25%)            299         0      +47.2     +10.1
6     Also on M3                                              62          0      +53.9     +9.9
====  ======================================================  ==========  =====  ========  ====

After run 4 the overflow no longer lay at the memory port but at the top of
the bank channels, on M3, M5 and M6, with no edge short of free tracks. The
kit keeps 25% of every layer back for the detailed router. Every run had
routed with no violation at 25%, so runs 5 and 6 keep back 15% on M3 to M6
and 25% on M2. That is a judgement on this layout and not a rule of the kit.
Run 6 is the layout taken.

Final figures
=============

The final report of run 6 gave::

  standard cells (no taps)                42833
    buffers                                6500
    flops                                  8335
  taps                                     4432
  SLVT share of cells                      4.4%
  utilization, core less macros           43.4%

The clock tree has 257 to 270 ps of insertion at SS with 12.4 ps of skew, 215
buffers, and the bank clock pins on the register tree. Hold repair added 1,788
buffers at 650 endpoints. Setup slack is +53.9 ps and hold slack +9.9 ps after
extraction, both with no failing endpoint. The netlist of global placement was
proved equal to the RTL in 20 s.

Left open
=========

Global route ends with 62 tracks of overflow, not zero. Hold slack of 9.9 ps
is close to the 8 ps hold uncertainty already in it. The clock nets above the
leaf buffers run on M5 and M6, with 16.6 um of M2 to M4 in the short stubs
that reach buffer pins.
