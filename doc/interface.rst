.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering of the block
.. ----------------------------------------------------------------------------

==============================
Storage Allocator Interface
==============================

.. sectnum::

The storage allocator holds a shader core's registers, threadgroup memory and
tile memory in one pool of 128 pages of 1 KB, spread over four partitions of
32 pages. It is seen through the ports of ``dsa_top`` and, for the hardened
partition, through the ports of ``dsa_part``.

Conventions
===========

Each port is synchronous to the clock given in its table. Inputs go straight
into a flop and outputs come straight from a flop, at both levels.

A transfer takes place at a rising edge at which valid and ready are both
high. In this document "accepted at edge E" names that edge, and E+k is the
k-th rising edge of ``clk`` after it. On ``aclk`` ports, times are given in
``clk`` edges as well, because every ``aclk`` edge is also a ``clk`` edge.
A sender must hold valid and the payload until the transfer, and valid must
never wait for ready. Ports without a ready output or input (operand data,
memory responses, load/store responses, L1 links) must be taken in the cycle
they are driven.

Every ready and credit output is low while the logic behind it is in reset and
until its reset-done flop rises. Every valid output is low after each edge at
which the logic behind it is in reset. Section 7 gives the times.

Partition ports
===============

The partition ``dsa_part`` serves one quadrant. Its ports are listed below by
group. Port widths never change with ``WARP_SLOTS``.

Clock, reset and scan
---------------------

The partition has one clock and one reset, as the following table shows.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
clk           in    1      n/a    Core clock, 1.0 GHz
rst_n         in    1      clk    Synchronous reset, active low, driven by a top
                                  reset flop
scan_en       in    1      clk    Scan shift enable, also the test enable of
                                  every clock gate
scan_in       in    4      clk    Scan chain inputs
scan_out      out   4      clk    Scan chain outputs, each buffered at its
                                  pin
============  ====  =====  =====  ================================================

Quadrant ports
--------------

The operand request names one register of one warp slot. The request port is
given in the following table.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
q_req_valid   in    1      clk    Request valid
q_req_ready   out   1      clk    Request ready
q_req_warp    in    5      clk    Warp slot
q_req_reg     in    7      clk    Source register
q_req_tag     in    5      clk    Tag, returned with the response
q_req_again   in    1      clk    Read sent again after RETRY (section 5.5)
============  ====  =====  =====  ================================================

The operand response returns both halves of the register in one cycle and
has no ready. Its signals are the following.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
q_opd_valid   out   1      clk    Response valid, one cycle per request
q_opd_tag     out   5      clk    Tag of the request
q_opd_status  out   2      clk    OK, RETRY or ERROR (section 2.5)
q_opd_lo      out   512    clk    Half 0 (lanes 0 to 15)
q_opd_hi      out   512    clk    Half 1 (lanes 16 to 31)
============  ====  =====  =====  ================================================

``q_opd_lo`` and ``q_opd_hi`` are zero in a RETRY or ERROR response and in a
response for an unmapped page. They are don't-care while ``q_opd_valid`` is
low.

A result is written one half at a time. The result port is given in the
following table.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
q_res_valid   in    1      clk    Result half valid
q_res_ready   out   1      clk    Result half ready
q_res_warp    in    5      clk    Warp slot
q_res_reg     in    7      clk    Destination register
q_res_half    in    1      clk    Half (0 lanes 0 to 15, 1 lanes 16 to 31)
q_res_mask    in    16     clk    Lane mask, bit i covers data bits [32i+31:32i]
q_res_data    in    512    clk    Half data
============  ====  =====  =====  ================================================

A release returns virtual pages of one warp slot. Its port is the following.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
q_rel_valid   in    1      clk    Release valid
q_rel_ready   out   1      clk    Release ready
q_rel_warp    in    5      clk    Warp slot
q_rel_pages   in    16     clk    Bit v set releases virtual page v
============  ====  =====  =====  ================================================

Memory port
-----------

The top units reach the partition's banks through the memory port, for
threadgroup and tile pages, spill reads and fill writes. A beat is one
512-bit half-row of a local page. The request side is given in the following
table.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
mem_req_valid   in    1      clk    Beat request valid
mem_req_ready   out   1      clk    Beat request ready
mem_req_write   in    1      clk    1 write, 0 read
mem_req_page    in    5      clk    Local page
mem_req_beat    in    4      clk    Beat 0 to 15 (row {page, beat[3:1]}, half
                                    beat[0])
mem_req_mask    in    16     clk    Lane mask of a write
mem_req_wdata   in    512    clk    Write data
mem_req_tag     in    7      clk    Tag, returned with the response
==============  ====  =====  =====  ==============================================

Each request gets one response, writes included, in request order. The
response has no ready, as the following table shows.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
mem_rsp_valid   out   1      clk    Response valid
mem_rsp_tag     out   7      clk    Tag of the request
mem_rsp_rdata   out   512    clk    Read data (zero for a write)
==============  ====  =====  =====  ==============================================

Page-control port
-----------------

Commands flow from the top to the partition and events from the partition to
the top. Each direction has its own valid and ready, as the following table
shows.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
pg_cmd_valid    in    1      clk    Command valid
pg_cmd_ready    out   1      clk    Command ready
pg_cmd_op       in    3      clk    Command code (section 2.5)
pg_cmd_warp     in    5      clk    Warp slot
pg_cmd_vpage    in    4      clk    Virtual register page
pg_cmd_page     in    5      clk    Local page
pg_evt_valid    out   1      clk    Event valid
pg_evt_ready    in    1      clk    Event ready
pg_evt_op       out   3      clk    Event code (section 2.5)
pg_evt_warp     out   5      clk    Warp slot
pg_evt_vpage    out   4      clk    Virtual register page, or error code
pg_evt_page     out   5      clk    Local page
pg_ls_records   in    4      clk    Records of the load/store crossbar, 0 to 8
==============  ====  =====  =====  ==============================================

Encodings
---------

Each map entry holds one of six states. The state codes are the following.

=====  ==========  ==========================================================
Code   State       Meaning
=====  ==========  ==========================================================
0      UNMAPPED    No page
1      CLEARING    Page granted or awaited, rows being cleared
2      RESIDENT    Page mapped and usable
3      SPILLING    Victim accepted, waiting for accesses in flight
4      SPILLED     Contents copied out or held in L1, no local page
5      FILLING     Fill started, waiting for CMD_FILLED
=====  ==========  ==========================================================

Operand and load/store responses carry one of the following status codes.

=====  ======  ==============================================================
Code   Status  Meaning
=====  ======  ==============================================================
0      OK      Data valid
1      RETRY   Page not resident, send the request again later
2      ERROR   Warp slot at or above ``WARP_SLOTS`` (operand), or
               translation owner mismatch (load/store)
=====  ======  ==============================================================

The page-control commands are listed in the following table. Fields not named
are ignored. Other codes are accepted and ignored.

=====  ==========  ================  ==============================================
Code   Command     Fields            Action
=====  ==========  ================  ==============================================
1      CMD_GRANT   warp, vpage,      Writes the page and CLEARING into the entry
                   page              without checking its state, clears the 8
                                     rows, then writes RESIDENT.
2      CMD_SPILL   warp, vpage,      Victim proposal, answered by exactly one
                   page              EVT_SPILL_ACK or EVT_SPILL_REFUSE
3      CMD_FILLED  warp, vpage,      Writes the page and RESIDENT into the
                   page              entry without checking its state.

4      CMD_CLEAR   page              Clears the 8 rows of a threadgroup or tile
                                     page, answered by EVT_CLEARED
=====  ==========  ================  ==============================================

A CMD_GRANT or CMD_FILLED for a warp slot at or above ``WARP_SLOTS`` leaves
the map unchanged. CMD_GRANT still clears the page.

The page-control events are listed in the following table. Fields not named
are zero.

=====  ================  ================  ==========================================
Code   Event             Fields            Cause
=====  ================  ================  ==========================================
0      EVT_ERROR         warp, vpage       Warp slot out of range. vpage is 1 for a
                                           dropped result, 2 for a dropped release.
1      EVT_FAULT         warp, vpage       Result to an UNMAPPED entry. The entry
                                           turns CLEARING.
2      EVT_FILL          warp, vpage       First access to a SPILLED entry. The
                                           entry turns FILLING.
3      EVT_SPILL_ACK     warp, vpage,      Entry now SPILLED, page contents still in
                         page              the banks
4      EVT_SPILL_REFUSE  warp, vpage,      Proposal refused
                         page
5      EVT_FREE          warp, vpage,      Resident page released, entry UNMAPPED
                         page
6      EVT_DROP          warp, vpage       Spilled entry released, the L1 copy is
                                           dropped
7      EVT_CLEARED       page              CMD_CLEAR finished
=====  ================  ================  ==========================================

Top ports
=========

Clocks, resets and scan
-----------------------

The top has two clocks and two resets, as the following table shows.

============  ====  =====  =====  ================================================
Name          Dir   Width  Clock  Description
============  ====  =====  =====  ================================================
clk           in    1      n/a    Core clock, 1.0 GHz
aclk          in    1      n/a    AXI clock, 500 MHz, ``clk`` divided by 2
                                  upstream with rising edges aligned
rst_n         in    1      clk    Core reset, synchronous, active low
aresetn       in    1      aclk   AXI reset, synchronous, active low
scan_en       in    1      clk    Scan shift enable
scan_in       in    18     clk    Chains 4n to 4n+3 feed partition n, chain 16
                                  the top ``clk`` flops, chain 17 the top
                                  ``aclk`` flops
scan_out      out   18     clk    Scan chain outputs, numbered as scan_in
============  ====  =====  =====  ================================================

The scan ports are timed for shifting only. ``scan_out`` follows its
chain's last flop in every mode, but it is defined only while ``scan_en``
is 1 and must be sampled only then, and ``scan_in`` is ignored while
``scan_en`` is 0.

Quadrant ports of the top
-------------------------

For each quadrant n (0 to 3) the top carries every quadrant port of the
partition with the prefix ``q_`` replaced by ``q<n>_`` (for example
``q2_res_data``). These ports connect straight to ``u_part<n>``, so their
timing and behaviour are those of section 2.2.

Load/store port
---------------

The load/store port reaches threadgroup and tile pages. Bit 5 of the virtual
page selects the kind, 0 for a threadgroup page and 1 for a tile page. The request side is given
in the following table.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
ls_req_valid    in    1      clk    Request valid
ls_req_ready    out   1      clk    Request ready
ls_req_op       in    1      clk    0 read, 1 write
ls_req_vpage    in    6      clk    Threadgroup or tile virtual page
ls_req_beat     in    4      clk    Beat 0 to 15 of the page
ls_req_mask     in    16     clk    Lane mask of a write
ls_req_wdata    in    512    clk    Write data
ls_req_tag      in    6      clk    Tag, returned with the response
ls_req_again    in    1      clk    Access sent again after RETRY
==============  ====  =====  =====  ==============================================

Each request gets one response, which has no ready. Its signals are the
following.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
ls_rsp_valid    out   1      clk    Response valid
ls_rsp_tag      out   6      clk    Tag of the request
ls_rsp_status   out   2      clk    OK, RETRY or ERROR
ls_rsp_rdata    out   512    clk    Read data, zero for RETRY and ERROR,
                                    don't-care on a write response
==============  ====  =====  =====  ==============================================

L1 spill link
-------------

The spill link carries spill messages and fill requests out of the block. It
has no ready and two credit inputs, one for data beats and one for fill
requests. Its 261 pins are the following.

====================  ====  =====  =====  ========================================
Name                  Dir   Width  Clock  Description
====================  ====  =====  =====  ========================================
l1_spill_valid        out   1      clk    Beat valid
l1_spill_last         out   1      clk    Last beat of a message
l1_spill_type         out   1      clk    0 spill beat, 1 fill request
l1_spill_data         out   256    clk    Beat data
l1_spill_credit       in    1      clk    One spill-beat credit per cycle high
l1_spill_req_credit   in    1      clk    One fill-request credit per cycle high
====================  ====  =====  =====  ========================================

L1 fill link
------------

The fill link returns page data in fill-request order. Its 259 pins are the
following.

====================  ====  =====  =====  ========================================
Name                  Dir   Width  Clock  Description
====================  ====  =====  =====  ========================================
l1_fill_valid         in    1      clk    Beat valid
l1_fill_last          in    1      clk    Last beat of a page (the 32nd)
l1_fill_data          in    256    clk    Beat data
l1_fill_credit        out   1      clk    One beat credit per cycle high
====================  ====  =====  =====  ========================================

AXI4-Lite port
--------------

The control registers are reached through an AXI4-Lite slave on ``aclk``.
Its 112 pins are the following.

==============  ====  =====  =====  ==============================================
Name            Dir   Width  Clock  Description
==============  ====  =====  =====  ==============================================
axi_awvalid     in    1      aclk   Write address valid
axi_awready     out   1      aclk   Write address ready
axi_awaddr      in    12     aclk   Write byte address, bits [1:0] ignored
axi_awprot      in    3      aclk   Ignored
axi_wvalid      in    1      aclk   Write data valid
axi_wready      out   1      aclk   Write data ready
axi_wdata       in    32     aclk   Write data
axi_wstrb       in    4      aclk   Byte strobes, an unstrobed byte is
                                    written as zero
axi_bvalid      out   1      aclk   Write response valid
axi_bready      in    1      aclk   Write response ready
axi_bresp       out   2      aclk   OKAY 0, SLVERR 2, DECERR 3
axi_arvalid     in    1      aclk   Read address valid
axi_arready     out   1      aclk   Read address ready
axi_araddr      in    12     aclk   Read byte address, bits [1:0] ignored
axi_arprot      in    3      aclk   Ignored
axi_rvalid      out   1      aclk   Read data valid
axi_rready      in    1      aclk   Read data ready
axi_rdata       out   32     aclk   Read data
axi_rresp       out   2      aclk   OKAY 0, DECERR 3
==============  ====  =====  =====  ==============================================

Pin count
---------

The port groups add up as in the following table.

==============================  ======  ===========
Group                           Pins    Copies
==============================  ======  ===========
Quadrant request                20      4
Quadrant operand data           1,032   4
Quadrant result                 543     4
Quadrant release                23      4
Load/store                      1,069   1
L1 spill link                   261     1
L1 fill link                    259     1
AXI4-Lite                       112     1
Clocks                          2       1
Resets and scan                 39      1
Total of ``dsa_top``            8,214
Partition memory port           1,067   per partition
Partition page-control port     38      per partition
Partition clock, reset, scan    11      per partition
Total of ``dsa_part``           2,734
==============================  ======  ===========

Pages and page key
==================

A physical page number has 7 bits, the partition in bits [6:5] and the local
page in bits [4:0]. Register r of a warp slot lies in virtual page r[6:3], at
bank row {local page, r[2:0]}. Half h lies in banks 4h to 4h+3, and 128-bit
chunk c of the half (lanes 4c to 4c+3 of the half) in bank 4h+c. Beat b of a
page, on the memory port and the load/store port, is half b[0] of row
{page, b[3:1]}. Lane mask bit i covers bits [32i+31:32i] of a 512-bit half.

On the L1 links a page is 32 beats of 256 bits. Link beat j carries bits
[255:0] of page beat j[4:1] when j[0] is 0, and bits [511:256] when j[0] is 1.

A page is named towards L1 by a 16-bit key, laid out as in the following
table.

=======  ========  =========================================================
Bits     Field     Value
=======  ========  =========================================================
[15:14]  kind      0 register, 1 threadgroup (vpage 0 to 31), 2 tile (vpage
                   32 to 63)
[13:12]  quadrant  Quadrant of a register page, zero otherwise
[11:7]   warp      Warp slot of a register page, zero otherwise
[6:1]    vpage     Register pages: {2'b00, vpage[3:0]}. Threadgroup and tile
                   pages: vpage[5:0].
[0]      pad       Zero
=======  ========  =========================================================

Transfers and timing
====================

Operand read
------------

A request accepted at edge E drives ``q_opd_valid`` from edge E+5 for one
cycle, whatever its status, so the quadrant samples the response at E+6. The
stages are pin register, map lookup, bank arbitration, macro read and
collector, output stage and pin register. Every request takes the bank cycle
that ends at edge E+2, so the latency never changes and responses leave in
request order.

The response depends on the state of the entry as shown in the following
table.

===================  ======  ===================================================
Entry state          Status  Effect
===================  ======  ===================================================
RESIDENT             OK      Register data
UNMAPPED             OK      Zero data, nothing allocated
CLEARING             RETRY
SPILLING             RETRY
SPILLED              RETRY   Entry owed a fill. EVT_FILL (once) in its turn,
                             entry turns FILLING (section 5.5)
FILLING              RETRY
Warp out of range    ERROR   Zero data, no event
===================  ======  ===================================================

Every read answered RETRY is recorded, and while its record stands the page
is kept resident once it has been made resident again (section 5.5).
While a page has 32 or more refused reads waiting, ``q_req_ready`` is also
low until that page is resident and no half that a read has hit waits in the
half-buffer (section 5.5).

A two-source instruction is two requests and one result with both halves.
With all pages resident and no bank conflict, a quadrant that sends that
pattern every three cycles sees no stall, which gives 333 instructions per
1,000 cycles. The bank arbiter may take one request cycle in four for each
background source that waits, so up to three in four (section 8.9).

Result write
------------

A result half is accepted into the half-buffer, which holds 4 halves in
arrival order. ``q_res_ready`` is low while the buffer would be full after
the current edge, and while a page has 32 or more refused reads waiting
(section 5.5). The halves are looked up in order, one per cycle, starting
in the cycle after acceptance. A half whose page is not resident stays in the
buffer and holds back every half behind it from lookup until its page is
resident, so the buffer fills and ``q_res_ready`` falls. Results for a valid
warp slot are never dropped.

The lookup of a half depends on the state of the entry as shown in the
following table.

===================  =======================================================
Entry state          Effect
===================  =======================================================
RESIDENT             Half counted in flight until written
UNMAPPED             EVT_FAULT, entry turns CLEARING, half waits
CLEARING             Half waits until RESIDENT
SPILLING             Half waits until the page is resident again
SPILLED              EVT_FILL (once), entry turns FILLING, half waits
FILLING              Half waits until RESIDENT
Warp out of range    Half dropped, EVT_ERROR with vpage 1
===================  =======================================================

Both halves of one register are written in one bank cycle once both are
looked up and the second directly follows the first in the buffer. A half is
written alone when the next buffered half belongs to a different register or
is the same half again, when its page is being spilled, when the pending
release still names its page, or when a read has hit it (section 8.1). A
half with no buffered half behind it and none of these causes waits for its
partner. A write whose mask is not all ones takes two bank cycles (read, then
merge and write). Lanes whose mask bit is zero keep their value.

Release
-------

The partition holds one release at a time. ``q_rel_ready`` is low from the
edge that accepts a release until the release has handled its last named
page. The named pages are handled one at a time, lowest first, at most one
every 2 cycles. A page waits while it is CLEARING, SPILLING or FILLING or has
a half in the half-buffer, looked up or not, and such a half is written out
alone first. Pages already handled are freed while a later one waits. The
outcomes are given in the following table.

===================  =======================================================
Entry state          Effect
===================  =======================================================
RESIDENT             Entry UNMAPPED, EVT_FREE with the page
SPILLED              Entry UNMAPPED, EVT_DROP with page 0
UNMAPPED             Nothing
Warp out of range    Release accepted and dropped, EVT_ERROR with vpage 2
===================  =======================================================

Memory beats
------------

The memory port holds one request at a time. A read or a write with a full
mask takes one bank cycle, and a write with a partial mask takes two (read,
then merge and write). Let G be the edge that ends the request's last bank
cycle. ``mem_req_ready`` is low from the edge that accepts a request, and
high again from edge G, so at most one beat is accepted every 2 cycles.
``mem_rsp_valid`` is high from edge G+3 for one cycle, with zero data for a
write. Each bank cycle waits at
most 16 cycles at the arbiter (section 8.9). A read of a beat returns every
write to that beat accepted before it on the memory port. The top sends memory beats only to pages that
the quadrant cannot reach at that time (threadgroup and tile pages, a SPILLED
entry's old page before it is freed, a FILLING entry's new page).

Page-control handshakes
-----------------------

Each command and event is one transfer. The handshakes run as follows.

* Fault. A result meets an UNMAPPED entry. The partition sends EVT_FAULT, and
  the top answers with CMD_GRANT naming a free local page. The partition
  clears the 8 rows (8 bank cycles), the entry turns RESIDENT and the held
  half proceeds.
* Fill. An access meets a SPILLED entry. The partition sends EVT_FILL. The
  top allocates a page, writes the 16 beats over the memory port, and sends
  CMD_FILLED. The entry turns RESIDENT. Let D be the edge
  that accepts CMD_FILLED. A read accepted at edge D or later finds the entry
  RESIDENT, and one accepted at D-1 or earlier finds it FILLING.
* Spill. The top sends CMD_SPILL with the victim. If the entry is RESIDENT,
  maps that page and is not refused by the release and record rules below, the partition
  marks it SPILLING at the third edge after the command is accepted, or later
  while the event register is busy (section 8.5), writes
  out a buffered half of it at once, waits until its in-flight count is zero, makes
  it SPILLED and sends EVT_SPILL_ACK. Otherwise it sends EVT_SPILL_REFUSE. The
  top then reads the 16 beats over the memory port and frees the page after
  the last read response.
* Clear. The top sends CMD_CLEAR for a threadgroup or tile page. The partition
  clears the 8 rows and sends EVT_CLEARED.
* Release. A release that acts sends EVT_FREE or EVT_DROP for each named page
  that held a page or a spilled copy.

The partition holds one command at a time, and ``pg_cmd_ready`` is low from
the edge that accepts a command until the command has finished. CMD_SPILL is
refused when the warp slot is out of range, the entry is not RESIDENT, or it
maps another page. It is also refused when a read record names the entry,
when a read of it accepted at edge M-2 or earlier has been refused and its
change to the records has not yet taken effect (M being the edge at which
the entry would turn SPILLING), or when a half of it waits in the
half-buffer without having been looked up as resident, unless the pending release names the page (a released page is
never read again), and when the pending release names the page and can go
ahead now. A release can go
ahead when none of its named pages is CLEARING, SPILLING or FILLING and no
half of any named page waits in the half-buffer without having been looked
up. A named page that is spilled while its release cannot go ahead is then
handled by the release as SPILLED (EVT_DROP). The release state is taken one
cycle late, which only moves a decision by a cycle and is safe either way.

The partition has one event register and sends at most one event every 2
cycles. When several changes want it in one cycle, the order is a command's
map write without an event, then a fill started by a read, then a command's
event, then the release, then a result lookup. A result lookup that waits
for the event register asks for it only every second cycle. While an event
waits for ``pg_evt_ready``, the changes that need the event register wait
too.

A read that finds its entry SPILLED is answered RETRY, and the entry is owed
a fill. It stays owed until the map entry is next written, by its own fill,
by a fill started by a result or by a release. At most one fill started by a
read is outstanding in a partition, from its EVT_FILL until the CMD_FILLED
for that entry. The owed entries are served in rounds. A round takes every
entry owed when the previous round ends and serves them in the order of
their key {warp, vpage}. An entry owed during a round waits for the next
round, and an entry named in the pending release is left to the release.
The partition finds the next entry of a round by looking at one map entry
a cycle, in key order from where it stopped, and a round ends after a pass
over all ``WARP_SLOTS`` x 16 entries that finds none of it. Finding the
next fill can therefore take up to two such passes. The chosen fill takes
the event register in the first cycle in which the register is free, no
fill started by a read is outstanding and no command writes the map, which
is at most one cycle after the first two hold. Let A be the edge that
accepts a read that finds its entry SPILLED. While no entry is owed, the
read starts its own fill at once, and ``pg_evt_valid`` rises with its
EVT_FILL at edge A+2 if the register and the fill slot are free.

A read answered RETRY on a SPILLED entry therefore has its EVT_FILL sent
after at most the fills of the entries owed when it was refused and of the
other entries of its own round, however often and in whatever order the
read and its neighbours are sent again. An entry stays owed only while a
read of it waits, so a quadrant with reads waiting on at most N entries has
at most N entries owed, and each read's fill is sent after at most 2N - 2
other fills started by reads and the one outstanding.

The partition keeps a record for each page with refused reads waiting,
holding the warp slot, the virtual page and a count of the reads. A page
has at most one record. ``q_req_again`` tells a read that the quadrant sends
again after a RETRY from a new read. The partition holds up to 24 records,
kept in the order of their latest refusal, and a refusal moves the record
of its page to the front. A refused new read adds 1 to the count of its
page, and a refused read sent again leaves the count as it is. Either one
makes a record with a count of 1 when its page has none. A read sent again
that is answered OK takes 1 off the count of its page and ends the record
when the count reaches 0, and a new read answered OK changes no record. The
count is exact, so the record of a page ends at the edge at which the last
read that it counts takes effect answered OK. The record also ends at the
edge at which the release writes its entry UNMAPPED. Let R be the edge that accepts a read.
Its change to the records takes effect at edge R+3. A refused read changes
no record when the pending release names its page in the cycle that ends
at R+2 or in the one that ends at R+3.

The partition shares its pages for waiting accesses with the load/store
crossbar, whose records in use ``pg_ls_records`` gives (section 5.6).
With K the value sampled at an edge, the partition drops the record refused
longest ago at the next edge if it then holds more than 24 - K records, one
record an edge for as long as it holds more. A refusal that needs a new
record at such an edge takes the slot of the dropped record, and a record
renewed at the edge of its drop is kept, the next one going at the next
edge. With no drop due, a refusal that needs a new record while all 24 are
in use drops the record refused longest ago.

A count has 6 bits and is kept exact by holding the quadrant back while it
is high. While a record's count is 32 or more, ``q_res_ready`` is low, and
``q_req_ready`` is low while the entry of such a page has not turned
RESIDENT since its record was made, or while a half that a read has hit
waits in the half-buffer. The holds act one edge late: a condition that
holds after edge E sets the ready low from edge E+1 and releases it from the
first edge after it ends. The records see the entry's RESIDENT write one
edge after the map takes it, so after a CMD_FILLED accepted at edge D the
hold of ``q_req_ready`` ends from edge D+3. A read accepted at edge H that
hits a waiting half marks it at edge H+2, and the half is written out alone
at its turn in the buffer. Reads accepted before the hold, and reads that
hit one of the at most four halves then in the buffer, raise the count to at
most 52, and once the entry is RESIDENT every other read of the page is
answered OK. Nothing that ends a hold needs a request or a result: the entry
turns RESIDENT through its owed fill or its clearing, a hit half is written
alone, and the count falls as the quadrant sends its refused reads again. A
record dropped by the budget or ended by the release ends its hold.

CMD_SPILL is refused while a record names the entry or a refusal of it is
on its way to the records, so an entry made RESIDENT for a recorded page,
or found RESIDENT by the refusal that made its record, stays RESIDENT until every read counted in the
record has been sent again and answered OK, whatever other reads and
results of the page do. An entry that turns SPILLED while a record names
it, or while a read of it is being refused and the pending release does
not name it, is owed a fill, so a recorded read refused during SPILLING
needs no further send to start the fill. A counted read is therefore
answered OK the first time that it is sent after its entry turns RESIDENT
(at edge D of the CMD_FILLED, or at the end of a CMD_GRANT's clearing),
unless a half of the same register then waits in the half-buffer (section
8.1), and its EVT_FILL is sent within the bound of the owed fills above.

Every refused read is counted, and its page keeps its record until the
read is answered OK, as long as no more than 24 - K pages have had refused
reads waiting at one time since its page last had none waiting. K is the
most records that the crossbar has held in that time. A page counts as
waiting while a read of it waits, and also, until the release has written
the entry UNMAPPED, while the release names it. This holds however many
reads wait on each page, of one register or of many, in whatever order, at
whatever interval and under whatever tags the quadrant sends them. K is at
most 8, so 16 pages counted as waiting are always within the bound, and 24
while no load/store access waits. Once the last counted read of a page is
answered OK, its record ends and the page no longer counts. A page that a
stalled release names counts until the release unmaps the entry, which
needs no further request.
Once more pages have had reads waiting, a record can be dropped. A read of
that page refused again then makes a record that counts only itself, and
another read of the page answered OK first can end that record while the
first read still waits. Beyond the pages that a partition can keep, no
design bounds every order (specification, section Faults, retries and
fills). The partition's records and the crossbar's together hold at most 24
of its 32 pages, which leaves 8 for victims and for pages on their way in or
out. A crossbar record counts in the partition's limit from the third edge
after it takes effect, so in the cycles between the two may hold up to
three pages more.

A quadrant must send every read answered RETRY again until it is answered
OK, or release the page, and must set ``q_req_again`` on every send of a
read after its first and on no other send. A refused read of a page that the
quadrant has released is not sent again, and a later read of that page is a
new read. It may choose the order, the interval and the tag, and it must
be able to send a refused read again while ``q_res_ready`` is low, since a
count of 32 or more holds the results until its reads come back. A read
that is never sent again keeps the record of its page, and so the page,
until the release unmaps the page, or until newer refusals or the
crossbar's records push the record out.

Fills started by results are not limited by the one outstanding fill
started by a read, but the result buffer is looked up in order and stops at
the first half whose page is not resident, so at most one FAULT or FILL
from results is outstanding. A partition therefore has at most two FAULT or
FILL events outstanding at a time. EVT_FILL is sent exactly once per fill.

The top takes each event into a register of its own and decides on it in a
later cycle, one action per cycle for the whole top. A FAULT or FILL then
waits in a queue of four per partition, in arrival order, until a page can
be given. A fill is answered only after its data is written, so CMD_GRANT
and CMD_FILLED can reach a partition in another order than its events.

The page-control pins of partitions 0 and 2 are driven and sampled by a relay
in the west strip, registered at both ends of the path across the die. The
relay holds one event of each of these partitions, and ``pg_evt_ready``
returns only after the allocator has taken the previous event, about 6 to 7
cycles per event. Their commands arrive 2 cycles later than those of
partitions 1 and 3, and a partition's next command follows at the earliest 6
cycles after the previous one was issued. Faults, fills, spills and frees of
quadrants 0 and 2 therefore take a few cycles longer, and so
``q_res_ready`` and ``q_rel_ready`` of those quadrants stay low longer. The
control registers see free counts, counters and error-log entries one cycle
after they change in the allocator.

Load/store
----------

The load/store crossbar translates the virtual page through its translation
macro and sends the beat to the owning partition's memory port. Each request
gets one response. The latency is not fixed, and responses return in request
order. Up to 15 accesses may be outstanding to one partition. An access to
another partition, or one answered at once without a memory beat, waits until
those have drained. Accesses to partitions 1 and 3 cross the crossing link
to the east column. A write to them is sent straight from the request
register, so ``ls_req_ready`` stays low until its last link flit has left.
Requests for allocation and fills pass between the crossbar and the allocator
over registered paths across the die, so an access that needs a page is
answered RETRY for a few cycles longer than the table below implies.
The latency and throughput measured in simulation of the RTL, with no other
traffic, are given in the following table. The throughput figures count from
the edge that accepts the first access to the edge that accepts the eighth,
both included.

==============================  ==================  ==================
Figure                          Partitions 0 and 2  Partitions 1 and 3
==============================  ==================  ==================
Read or write, acceptance to    10 cycles           19 cycles
response
8 reads accepted in             29 cycles           50 cycles
8 writes accepted in            29 cycles           57 cycles
==============================  ==================  ==================

The outcomes depend on the state of the virtual page, as the following table
shows.

===============  ======  ======================================================
State            Status  Effect
===============  ======  ======================================================
RESIDENT         OK      Read data or write done
UNMAPPED, read   OK      Zero data, nothing allocated
UNMAPPED, write  RETRY   A page is allocated and cleared, the write has no
                         effect
CLEARING         RETRY
SPILLING         RETRY
SPILLED          RETRY   A fill starts
FILLING          RETRY
Owner mismatch   ERROR   The owner field in the translation macro does not
                         match the virtual page. Nothing changes.
===============  ======  ======================================================

The crossbar has one allocation or fill outstanding at a time, from the
access that starts it until the translation update that makes the page
resident. An access that would start another while one is outstanding, or
while an owed one starts, is answered RETRY, and its entry is owed an
allocation (a write to an UNMAPPED entry) or a fill (an access to a SPILLED
entry). The entry stays owed until it is started or released. Owed entries
start in rounds as in a partition, each round in the order of the virtual
page, one as soon as none is outstanding and no TG_RELEASE is pending. With
at most N such accesses waiting, each one's allocation or fill is started
after at most 2N - 2 others and the one outstanding.

The crossbar records each access answered RETRY with its virtual page, beat
and operation, one record for each refused access, and ``ls_req_again``
tells an access that the load/store unit sends again after a RETRY from a
new one. It holds 8 records, kept in the order of their latest refusal. A
refused new access makes a record, a refused access sent again renews the
oldest record with the same three fields or makes one when there is none,
and a new refusal with all 8 in use drops the record refused longest ago.
The number of records in use goes to every partition on ``pg_ls_records``,
because a page that a record names can be filled into any partition, and a
record that takes effect at edge X changes it at edge X+1.
A record ends when an access sent again with the same three fields is sent
to its partition or answered OK at once, the oldest such record first, and
while a TG_RELEASE of its page is pending. An access refused while such a
release is pending, or in the cycle before one, makes no record. A refusal
counts against a victim proposal judged in the next cycle or later, and a
spill that ends in the cycle of the refusal or later owes the page its
fill. A page with a record is refused as a victim, so a page made RESIDENT
for a recorded access stays RESIDENT until that access has been sent again,
whatever other accesses to the page do. An access refused while its page is
SPILLING makes the page owed a fill when it turns SPILLED. A recorded
access is therefore answered OK the first time that it is sent after its
page turns RESIDENT. This holds for each refused access, in whatever order,
at whatever interval and under whatever tags the load/store unit sends
them, as long as no more than 8 refused accesses have waited at one time
since the last time that no access with its virtual page, beat and
operation was waiting. As for operand reads, the
load/store unit must send such an access again until it is answered OK, or
release the page, and must set ``ls_req_again`` on every send of an access
after its first and on no other send. A refused access of a page named in a
TG_RELEASE is not sent again, and a later access of that page is a new
one. A page
named in a pending TG_RELEASE is refused because of the release. The
crossbar registers each victim proposal and each translation update from
the allocator before it acts on them, so an access right after a clear may
be answered RETRY once more.

L1 links
--------

A spill message is one header beat (``l1_spill_data[15:0]`` the page key, the
rest zero) and 32 data beats, all of type 0, with ``l1_spill_last`` on the
33rd. A fill request is one beat of type 1 with the page key in
``l1_spill_data[15:0]`` and ``l1_spill_last`` high. Each type 0 beat uses one
spill-beat credit and each fill request one fill-request credit, so a fill
request never waits behind spill data for a credit. The engine copies one
spill at a time, and the messages leave in the order in which the allocator
took their acknowledgements (EVT_SPILL_ACK or the crossbar's).

L1 returns spill-beat credits in beat order. A returned credit means that the
beat is stored at L1 and visible to every later fill request. The header beat
takes a credit like a data beat, so a message takes 33. After the core reset
both credit counts are zero, and L1 gives its buffer depth as credit pulses.
L1 gives them at edge E+2 or later (section 7), and a pulse sampled earlier
is lost. Every one of these initial pulses must come before the cycle in which
``l1_spill_valid`` first carries a spill header, because the block counts a
pulse as the return of an earlier beat whenever a sent message is still short
of credits. At most four sent messages can be short of credits at a time.

Fill data arrives in fill-request order, 32 beats per page, with
``l1_fill_last`` on the 32nd. L1 sends a fill beat only while it holds a fill
credit. After the core reset the block pulses 96 fill credits, one per cycle,
for its three fill buffers, and it pulses 32 more each time a fill buffer is
freed. A fill request is sent only when its destination page is allocated
and a fill buffer is reserved for it. It is also held while a spill of the
same key is still in the spill engine or among the last four messages whose
beats are not all credited.

AXI4-Lite
---------

The address and data channels of a write are taken separately, and each
holds one transfer. Let W be the edge at which the later of the two
handshakes completes. The write executes at edge X, the later of W+2 and the
``aclk`` edge after the B handshake of the previous write. ``axi_awready``
and ``axi_wready`` fall at their handshake edge and rise again at X.
``axi_bvalid`` rises at X for a write that acts in the ``aclk`` domain (CTRL,
a read-only register or an unlisted offset) and at X+2 for CMD and
TG_RELEASE, which act in ``clk``.

The read address channel holds one transfer. Let A be the edge of its
handshake. The read executes at edge Y, the later of A+2 and the ``aclk``
edge after the R handshake of the previous read, and ``axi_rvalid`` rises at
Y. ``axi_arready`` falls at A and rises again at Y. Reads and writes are
independent.

An access to an offset not in the register map is answered DECERR, a read
returns zero and a write does nothing. A read of CMD or TG_RELEASE returns
zero with OKAY, and a write to a read-only register does nothing and is
answered OKAY. ``axi_awprot``, ``axi_arprot`` and address bits [1:0] are
ignored.

Control registers
=================

The registers are 32 bits wide. Bits not named read zero. The register map is
given in the following table.

============  ================  ======  ============  ===============================
Offset        Name              Access  Reset         Contents
============  ================  ======  ============  ===============================
0x000         ID                RO      0x0D5A0100    Block identity
0x004         CTRL              RW      0x00000001    [0] counters enabled
0x008         CMD               WO      n/a           [0] clear counters, [1] clear
                                                      error log
0x00C         TG_RELEASE        WO      n/a           [5:0] virtual page, [8] go
0x010         STATUS            RO      n/a           [0] core out of reset, [7:4]
                                                      reset done of partitions 0 to 3
0x020 + 4p    FREE_PAGES_p      RO      0x00000020    [5:0] free pages of partition p
0x040         CNT_FAULT         RO      0x00000000    EVT_FAULT taken by the allocator
0x044         CNT_FILL          RO      0x00000000    Fills started
0x048         CNT_SPILL         RO      0x00000000    Spills acknowledged
0x04C         CNT_LS            RO      0x00000000    Load/store requests accepted
0x050         CNT_LS_RETRY      RO      0x00000000    Load/store RETRY responses
0x060         ERR_LOG           RO      0x00000000    Error log (below)
0x064         ERR_INFO          RO      0x00000000    [4:0] warp slot of the first
                                                      error
============  ================  ======  ============  ===============================

CTRL lives in the ``aclk`` domain and is reset by ``aresetn``. STATUS bit 0 is
the top's core reset-done flop, and bit 4+p the top's copy of partition p's
reset-done. The other read-only registers live in the ``clk`` domain and are
reset by ``rst_n``, and a read sees them over the synchronous path.

The counters are 32 bits, wrap, and count only while CTRL[0] is 1. For an
event at ``clk`` edge T, given in the following table, the counter changes at
edge T+2.

============  ================================================================
Counter       Event edge T
============  ================================================================
CNT_FAULT     The allocator takes EVT_FAULT
CNT_FILL      The allocator takes a fill need (from EVT_FILL or from the
              load/store crossbar)
CNT_SPILL     The allocator takes EVT_SPILL_ACK or the crossbar's spill
              acknowledgement
CNT_LS        A load/store request is accepted
CNT_LS_RETRY  A RETRY response is loaded into the load/store response register
============  ================================================================

The error log keeps the first error after a clear and counts all of them. Its
fields are the following.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
[31]     valid       An error was logged
[23:16]  count       Errors since the clear, saturating at 255
[7:6]    source      Partition of the first error, 0 for a load/store error
[1:0]    code        1 result dropped, 2 release dropped, 3 load/store ERROR
                     response
=======  ==========  ==========================================================

ERR_INFO is 0 for a load/store error. When a partition error and a
load/store error arrive in one cycle, both are counted and the partition
error is logged.

A TG_RELEASE write with bit 8 set releases the named threadgroup or tile
page. A write with bit 8 clear does nothing. A TG_RELEASE with bit 8 set
while the previous release has not finished is answered SLVERR and does
nothing.

Resets at the ports
===================

Each reset is sampled at rising edges. Let E be the first edge at which
``rst_n`` is sampled high after a reset.

* Partition. With E taken at the partition's own ``rst_n`` input, the
  reset-done flop is high from edge E+2 and the ready outputs from E+3, so
  the first transfer can be accepted at E+4.
* Top. With E taken at the top's ``rst_n`` pin, each partition's reset-done
  and STATUS[7:4] rise at E+5, and the top's core reset-done and STATUS[0] at
  E+6. The quadrant ready outputs rise at E+6, and ``ls_req_ready`` and the
  first ``l1_fill_credit`` pulse at E+7.
* AXI4-Lite. Let G be the first ``aclk`` edge at which ``aresetn`` is sampled
  high. The ready outputs rise at the first ``aclk`` edge that is later than
  both G+2 and E+6, and not before the core reset-done is high.

When ``rst_n`` is first sampled low at edge S, ``ls_req_ready``,
``l1_fill_credit`` and the top's ``pg_evt_ready`` are low from S+1, the top's
core reset-done and its copies of the partitions' reset-done (STATUS[0] and
STATUS[7:4]) fall at S+1, and the ``clk`` logic of the top is in reset at
every edge from S+2 until it is released. The AXI ready outputs are low from
the first ``aclk`` edge after S. The quadrant ready outputs are low from
S+3, and each partition's logic and reset-done are reset at every edge from
S+5. Taken at the partition's own ``rst_n`` input, with P the first edge at
which it is sampled low, the partition's ready outputs are low from P (they
are gated by the partition's first reset stage) and its logic is in reset
from P+2, so no transfer is accepted at P+1 or later.

When ``aresetn`` is first sampled low at an ``aclk`` edge, the AXI valid and
ready outputs are low, and CTRL is 1, from the second ``aclk`` edge after
it, and counting follows CTRL as after a CTRL write executed there. As AXI
requires, the master keeps its valid outputs low while ``aresetn`` is low.

The minimum reset lengths and
what a reset of one domain alone does are given in the specification
(section Resets).

Order where requests meet
=========================

The following table gives the outcome wherever requests can meet on one
register, page, bank or table entry. The subsections give the details.

==================================  ==============================================
Requests                            Outcome
==================================  ==============================================
Operand read and result to one      A read sees every result half accepted up to
register                            the edge after its own, or gets RETRY
Two results to one register half    Acceptance order
Result half and spill between the   Buffered half written at once, partner held
halves                              until the page is resident again
Release and clear, spill, fill or   Release waits
write in flight
Spill command and accesses in the   Accepted up to the edge after the command,
same cycles                         later while the event register is busy:
                                    before the spill. Later: RETRY or wait.
Operand read and CMD_FILLED         Read accepted at the edge that accepts
                                    CMD_FILLED or later: RESIDENT. Earlier:
                                    FILLING
Load/store access and spill         RETRY from the edge the page is marked
                                    spilling
Load/store access and TG_RELEASE    Looked up before the release starts:
                                    completes first. Later: unmapped
Allocation and free of a page       A freed page can be granted from the third
                                    edge after the free
Fill request and an earlier spill   Fill request held until every spill beat of
of the same page                    that key has its credit back
Memory beats, clears and quadrant   Round-robin among background cycles, at most
traffic on one bank                 16 cycles wait
AXI read and counter                Value after edge Y-1
AXI clear and counter event         Zero after X+2, a change due at X+2 is lost
AXI write and core reset            SLVERR when ``rst_n`` is sampled low at X or
                                    the core reset-done is low
==================================  ==============================================

Operand read and result write
-----------------------------

Let a read of register r be accepted at edge R. Its map lookup takes the cycle
that ends at edge R+1. A result half of r accepted at edge R+1 or earlier
either has been written to the banks by then, and the read returns its data in
every lane its mask covers, or still waits in the half-buffer. In the second
case the read is answered RETRY and the waiting half is written out alone
without waiting for its partner, so the replay finds it in the banks. A half
accepted at edge R+2 or later is written after the read's bank cycle, and the
read returns the older data. The result is therefore decided exactly by the
acceptance edges and never depends on arbitration.

Two results to one register
---------------------------

Halves of one register half are written in acceptance order. A lane takes the
data of the last accepted half whose mask covers it.

Result half and spill
---------------------

When CMD_SPILL is accepted between the two halves of a result, the first
half, already looked up as resident, is written out at once, alone, and
counted in flight until it is in the banks. The spilled page holds it. The
second half, looked up after the mark, waits in the half-buffer, starts a
fill once the entry is SPILLED, and is written alone once the entry is
resident again. The register then holds both halves.

Release and page transitions
----------------------------

A release handles a named page only when it is not CLEARING, SPILLING or
FILLING and no half of it is in the half-buffer. A CMD_SPILL for a page that
the pending release still names is refused while that release can go ahead,
and accepted otherwise (section on page-control handshakes). Requests and results to a named
page accepted after the release and before it handles that page are order
free with respect to it. The quadrant must stop them for the release to
complete.

Spill command and quadrant accesses
-----------------------------------

Let CMD_SPILL be accepted at edge C. The command looks up the entry in the
cycle that ends at C+2, decides in the next cycle and marks the entry
SPILLING at C+3. A decision to refuse needs the event register. While the
register is busy, the command looks the entry up again in every cycle and can
still accept it. It then marks the entry SPILLING one edge after the first
cycle in which the entry is eligible, or refuses once the register is free,
so the mark can come later than C+3. The cycle that ends at an edge at
which the release writes an entry UNMAPPED is never eligible, since the
record check then serves the release's record ends, and the event register
is busy in that cycle with the release's event. The edges C+1 and C+2 in the rules
below, and the edge C-1 of the record rule, then move by as many cycles as
the mark. Requests to that entry accepted at C+1 or earlier act before
the spill, and a read among them returns data. Result halves of the entry
accepted at C or earlier act before the spill when no earlier half holds
back their lookup, so their data is in the spilled page. A half of the
entry accepted at C+1 or C+2, or one held back, is still waiting at the
decision and makes the command refuse. Later requests get RETRY and later halves
wait. A release naming the entry accepted at C or earlier that has
not yet handled it makes the command refuse if that release can go ahead. A
release accepted at C+1 or C+2 is seen one cycle late, so the command may
refuse whether or not that release can go ahead. A record made or ended by a
read accepted at C-1 or earlier counts for the command, and a later one
does not. A half counts as waiting when it was accepted at C+2 or earlier
and its lookup had not found the entry RESIDENT by edge C+2 (a half is
found resident at the second edge after its acceptance at the earliest).
The release and record refusals follow the
page-control rules, so a release that cannot go ahead does not refuse, and
a page named by the release is not refused for its records.

Load/store access and spill or release
--------------------------------------

The load/store crossbar registers a victim proposal and judges it in the
next cycle against the entry as it is then. An accepted victim is marked
SPILLING at the edge that ends that cycle, and every access decided after
that edge is answered RETRY. Accesses sent to the partition up to that edge
complete before the crossbar acknowledges, because it waits until nothing
is outstanding to the victim's partition. Each write answered OK is
therefore in the spilled data, and an access answered RETRY has no effect.

A TG_RELEASE executed at edge X is posted to the crossbar at edge X+2. The
crossbar starts it at its next free lookup once the page is resident,
unmapped or spilled, ahead of a waiting access. An access whose lookup started
before that completes first, and later accesses see an unmapped page. A
resident page is freed once the accesses outstanding to its partition have
drained. While the page is clearing, spilling or filling, the release waits
and accesses to it proceed as usual.

Allocation and free
-------------------

Let the allocator take a free at edge F (an EVT_FREE, the last read of a
spill copy, or a threadgroup release). The page enters the free mask and
FREE_PAGES_p at edge F+1, and an allocation taken at edge F+3 or later can
grant it. An allocation taken earlier picks from the mask as it stood
before. An allocation taken at edge A removes its page from the mask and
FREE_PAGES_p at A+1, and the partition gets no other allocation at A+1 or
A+2, so a page is never granted twice.

Fill and earlier spill of one page
----------------------------------

A fill request for a key is held until every beat of an earlier spill of that
key has had its credit returned. Because a returned credit means the beat is
visible to later fill requests, L1 then returns the spilled data and never an
older copy.

Bank arbitration
----------------

Operand reads, result writes, merge reads, memory beats and clear rows meet
at the bank arbiter. An operand read always takes its bank cycle. The
background sources (result writes with merge reads, memory beats, clear rows)
share the other cycles round-robin. A background source that has waited 4
cycles holds ``q_req_ready`` low for one cycle, and again after every further
4 cycles of waiting, so every background bank cycle is served within 16
cycles. Memory beats never reach a row that the quadrant can reach.

AXI accesses and counters
-------------------------

A read executed at edge Y (section 5.8) returns the register value after the
``clk`` edge Y-1. A CMD write executed at X acts exactly once, in the ``clk``
cycle that starts at X. Counters and the error log named by it read zero
after edge X+2, and a counter change or error entry due at X+2 is lost. A
read executed at X+4 or later sees the clear. A CTRL write executed at X
changes CTRL at X, and counting follows the new value for every counter
change from edge X+2.

AXI accesses and core reset
---------------------------

CMD and TG_RELEASE act in the ``clk`` domain. Such a write executed at X is
answered SLVERR and has no effect exactly when ``rst_n`` was sampled low at
edge X or the top's core reset-done (STATUS[0]) is low after X. Otherwise it
is answered OKAY and acts once. The flop that holds this verdict is not
cleared by the core reset. A CTRL write acts in the ``aclk`` domain and
is answered OKAY whatever the core does. A read of a ``clk`` register accepted
before the core reset completes normally and may return the cleared value.
