.. ----------------------------------------------------------------------------
.. part-route-9.rst
.. Partition layout of the exact read counts
.. ----------------------------------------------------------------------------

=============================================
Part-route-9: exact read counts and holds
=============================================

.. sectnum::

Change
======

A page's count of refused reads stopped at 15 in version 1.7, and a record
at 15 kept its page until the release. On the top bench run
``page_bursts`` (bursts of 18 reads of one spilled page among single reads
sent again 20,000 cycles after each RETRY), such records pushed out the
records of pages whose reads still waited, and those reads were refused
again and again::

  page_bursts page 1180 r7 single read answered RETRY at send 2, accepted 18580 cycles after L1's last fill beat of the page
  page_bursts: 92 RETRY past the bound, ... 224 reads saw their page filled more than once

Commit ``363c262`` made the counts exact in 6 bits, with ``q_res_ready``
held low while a count is 32 or more and ``q_req_ready`` held low while
that page is not resident or a half hit by a read waits, which keeps a
count at or below 52. A review of the change then showed that a spill
decided one or two cycles after a read of its page was refused on a
waiting half saw no record yet, while the record noted the entry as
RESIDENT, so the request hold never engaged and the count wrapped.
Commit ``fdee6e1`` makes the spill decision count refusals on their way
to the records.

Layouts
=======

The partition was laid out in the development build on 8 threads. The
following table gives the final figures from the flow's own report at SS
and FF, against part-route-8.

=====  ====================================  ============  =========  ===========  ======
Run    Design files and flow                 Setup / hold  Cell area  Utilization  Cells
=====  ====================================  ============  =========  ===========  ======
8      version 1.7 (``af42c26``)             +48.8 / +9.5  6,923 um2  45.7%        48,587
9a     ``363c262``                           +42.5 / +9.4  6,959 um2  46.0%        48,265
9b     ``fdee6e1``                           +52.7 / +7.9  6,948 um2  45.9%        48,379
9c     as 9b, port buffers put back before   +57.1 / +9.4  7,031 um2  46.4%        49,618
       legalization
9d     as 9b, port buffers put back on the   +30.4 / +7.9  6,948 um2  45.9%        48,381
       routed database
=====  ====================================  ============  =========  ===========  ======

Run 9a's figure is 45.97% before rounding, and run 9b's 45.90%, against the
limit of 46%. The counts' 72 added flops and the holds' logic take about
25 um2.

The sign-off command's electrical check failed on run 9b::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: mem_req_valid

Timing-driven global placement had left an inverter at ``mem_req_valid`` in
place of its buffer, which the placement hook that holds port buffers at
their pins does not touch, and setup repair then joined an AND2 onto the
port's net. Run 9c put a buffer back at every such port after setup repair,
ahead of legalization. The one buffer changed every later step, and the
layout came out 1,239 cells larger, over the limit. Run 9d keeps run 9b's
flow to the routed database and then adds a buffer next to the pin of each
port whose net meets more than one load, or one that is neither a buffer
nor an inverter (``mem_req_valid`` and ``mem_req_wdata[470]``), legalizes
them, and routes only their four nets again. Its placement and routing
otherwise equal run 9b's, and detailed routing ended with no violation.
The flow's message counts the two new buffers among the cells that
legalization moved. The buffer on ``mem_req_valid`` lies on the
partition's worst input path, which took setup from +52.7 ps to +30.4 ps.
