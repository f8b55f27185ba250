.. ----------------------------------------------------------------------------
.. index.rst
.. Table of the implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

.. sectnum::

Run table
=========

Each run that decided something has a record of its own in this folder. The
following table gives the stage each run reached and its main figures. Slack
is worst setup slack at SS with the 5% derates, in ps. Utilization is that of
the partition core less its macros, or of the top's fenced regions.

===============  ==========  ================  ========  ===========  ========  =============  =====  =============  ========
Run              Level       Stage reached     WNS       TNS          Hold      Overflow       DRC    Utilization    Cells
===============  ==========  ================  ========  ===========  ========  =============  =====  =============  ========
part-place-1     dsa_part    detailed place    +39.8     0            --        --             --     54.3%          42,716
part-route-1     dsa_part    final             +53.9     0            +9.9      62 tracks      0      43.4%          42,833
part-route-2     dsa_part    final             +58.4     0            +9.8      402 tracks     0      42.5%          40,842
top-place-1      dsa_top     global place      -716      --           --        955% peak      --     59.8% west     63,002
top-place-2      dsa_top     global route      -1,299    -1,584 ns    -1,056    1,399% peak    --     57.4% west     46,821
top-place-3      dsa_top     global route      -50.7     -268.5 ps    +5.2      428% peak      --     58.3% west     47,531
part-signoff-3   dsa_part    sign-off pass     +59.6     0            +10.1     --             0      42.5%          40,842
top-route-1      dsa_top     detailed route    -211.4    -558 ps      --        1,598 tracks   0      56.0% west     --
top-route-2      dsa_top     final, sign-off   -52.4     --           met       1,082 tracks   0      64.8% west     --
part-route-3     dsa_part    final, sign-off   +41.5     0            +10.6     --             0      43.9%          42,951
part-signoff-5   dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-route-3      dsa_top     global route      -262.4    -19.3 ns     --        --             --     35.5% west     --
top-route-4      dsa_top     final, sign-off   +17.3     0            --        2,196 tracks   0      62.9% west     --
top-signoff-2    dsa_top     sign-off fail     +2.9      0            +2.1      --             0      62.9% west     --
top-route-5      dsa_top     global route      -179.7    -160.9 ns    --        2,903 tracks   --     --             --
part-signoff-6   dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-route-6      dsa_top     final, sign-off   +33.9     0            +4.9      482 tracks     0      63.2% west     --
top-signoff-3    dsa_top     sign-off pass     +33.9     0            +4.9      --             0      63.2% west     --
top-route-10     dsa_top     final, ECO        +15.2     0            +7.2      --             0      48.5% west     --
top-route-11     dsa_top     final, ECO        +1.1      0            +9.4      1,851 tracks   0      44.9% west     --
part-signoff-7   dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-4    dsa_top     sign-off pass     +1.1      0            +9.4      --             0      44.9% west     60,389
eco1-ir-1        dsa_top     ECO, drop only    --        --           --        --             --     44.9% west     60,389
eco1-ir-2        dsa_top     ECO, drop only    --        --           --        --             --     44.9% west     60,389
eco1-slack-0     dsa_top     ECO, timing       -0.8      -1.0 ps      +9.4      --             --     44.9% west     60,389
eco1-whole-0     dsa_top     ECO, sign-off     -1.3      -2.0 ps      +9.4      --             --     44.9% west     60,389
eco1-slack-1     dsa_top     ECO, timing       -0.6      -0.6 ps      +9.4      --             --     44.9% west     60,389
eco1-slack-2     dsa_top     ECO, timing       -1.0      -1.3 ps      +9.4      --             --     44.9% west     60,389
eco1-record-0    dsa_top     ECO, checks       -0.6      -0.6 ps      +9.4      --             612    44.9% west     60,389
eco1-routing-1   dsa_top     ECO, routing      --        --           --        --             0      44.9% west     60,389
part-signoff-8   dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-5    dsa_top     sign-off pass     +1.1      0            +9.4      --             0      44.9% west     60,389
eco1-signoff-1   dsa_top     sign-off, IR      -0.6      -0.6 ps      +9.4      --             --     44.9% west     60,389
eco1-signoff-2   dsa_top     ECO, checks       -0.6      -0.6 ps      +9.4      --             0      44.9% west     60,389
part-signoff-9   dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-6    dsa_top     sign-off pass     +1.1      0            +9.4      --             0      44.9% west     60,389
eco1-signoff-3   dsa_top     sign-off open     -0.6      -0.6 ps      +9.4      --             0      44.9% west     60,389
eco1-frozen-3    dsa_top     ECO, frozen       --        --           --        --             --     44.9% west     60,389
eco1-frozen-5    dsa_top     ECO, frozen       --        --           --        --             --     44.9% west     60,389
part-release-3   dsa_part    release pass      +60.0     0            +8.5      --             0      43.9%          42,951
handoff-4        both        hand-off          +7.4      0            +7.4      --             --     --             --
eco1-frozen-6    dsa_top     ECO, frozen       --        --           --        --             --     44.9% west     60,389
eco1-mean-1      dsa_top     ECO, budget       -0.6      --           --        --             --     44.9% west     60,389
part-signoff-10  dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-7    dsa_top     sign-off pass     +1.1      0            +9.4      --             0      44.9% west     60,389
eco1-signoff-4   dsa_top     sign-off open     -0.6      -0.6 ps      +9.4      --             0      44.9% west     60,389
handoff-5        both        hand-off          +7.4      0            +7.4      --             --     --             --
part-drc-seed-2  dsa_part    DRC, second draw  --        --           --        --             0      43.9%          42,951
eco1-drc-seed-2  dsa_top     DRC, second draw  --        --           --        --             0      44.9% west     60,389
eco1-frozen-7    dsa_top     ECO, frozen       --        --           --        --             --     44.9% west     60,389
eco1-record-2    dsa_top     ECO, record       -0.6      -0.6 ps      +9.4      --             --     44.9% west     60,389
route-over-1     dsa_top     abstract routed   --        --           --        0 tracks       0      --             --
part-signoff-11  dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-8    dsa_top     killed, memory    --        --           --        --             --     44.9% west     60,389
eco1-signoff-5   dsa_top     sign-off open     -0.6      -0.6 ps      +9.4      --             0      44.9% west     60,389
top-signoff-9    dsa_top     sign-off pass     +1.1      0            +9.4      --             0      44.9% west     60,389
handoff-6        both        hand-off          +7.4      0            +7.4      --             --     --             --
top-flat-10      dsa_top     flat timing       +16.6     0            +9.1      --             --     44.9% west     60,389
top-route-12     dsa_top     final             +24.0     0            +7.0      3,670 tracks   0      43.7% west     60,221
top-check-12     dsa_top     slack check       +24.0     0            +7.0      --             --     43.7% west     60,221
top-signoff-10   dsa_top     sign-off, levels  +24.0     0            +7.0      --             0      43.7% west     60,221
part-signoff-12  dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-power-10     dsa_top     power, IR only    --        --           --        --             --     43.7% west     60,221
top-route-13     dsa_top     final             +14.0     0            +6.3      3,340 tracks   0      43.7% west     60,645
top-check-13     dsa_top     slack check       +14.0     0            +6.3      --             --     43.7% west     60,645
top-record-13    dsa_top     sign-off record   +14.0     0            +6.3      --             --     43.7% west     60,645
part-signoff-13  dsa_part    sign-off pass     +60.0     0            +8.5      --             0      43.9%          42,951
top-signoff-11   dsa_top     sign-off pass     +14.0     0            +6.3      --             0      43.7% west     60,645
handoff-7        both        hand-off          +18.2     0            +7.3      --             --     --             --
part-route-4     dsa_part    final             +76.3     0            +3.8      38 tracks      0      45.8%          46,134
part-record-14   dsa_part    sign-off record   +77.6     0            +6.9      --             0      45.8%          46,134
top-route-14     dsa_top     final             +36.9     0            +5.2      3,519 tracks   0      43.7% west     59,234
top-record-14    dsa_top     sign-off record   +23.5     0            +7.1      --             --     43.7% west     59,234
handoff-8        both        hand-off          +36.1     0            +2.3      --             --     --             --
part-signoff-14  dsa_part    sign-off pass     +77.6     0            +6.9      --             0      45.8%          46,134
top-signoff-12   dsa_top     sign-off, one     +23.5     0            +7.1      --             0      43.7% west     59,234
                             check failed
part-route-5     dsa_part    final             +59.8     0            +9.6      858 tracks     0      45.3%          45,428
part-check-15    dsa_part    slack check       +57.2     0            +10.6     --             --     45.2%          46,025
top-route-15     dsa_top     final             +57.6     0            +6.7      5,737 tracks   0      43.2% west     --
top-check-15     dsa_top     slack check       +51.3     0            +8.1      --             --     43.2% west     --
part-signoff-15  dsa_part    sign-off pass     +76.9     0            +9.5      --             0      45.3%          45,428
top-signoff-13   dsa_top     sign-off, record  +51.3     0            +8.1      --             0      43.2% west     59,773
                             check failed
top-record-15    dsa_top     sign-off record   +51.3     0            --        --             --     43.2% west     59,773
handoff-9        both        hand-off          +56.9     0            +4.2      --             --     --             --
part-route-6     dsa_part    final, 20 rec.    --        --           --        --             --     46.4%          46,787
part-route-6     dsa_part    final, 16 rec.    +44.8     0            +8.0      --             --     46.1%          46,751
part-route-6     dsa_part    final, wider      +40.6     0            +8.8      --             --     46.0%          47,345
                             core
part-route-6     dsa_part    final, hold at    +52.9     0            +9.4      --             0      45.9%          47,370
                             global route
part-record-16   dsa_part    sign-off record   +59.2     0            +9.2      --             --     45.9%          47,370
top-route-16     dsa_top     final             +37.6     0            --        6,924 tracks   0      --             --
top-record-16    dsa_top     sign-off record   +23.1     0            +7.8      --             --     --             --
part-signoff-16  dsa_part    sign-off pass     +59.2     0            +9.2      --             0      45.9%          47,370
top-signoff-14   dsa_top     sign-off pass     +23.1     0            +7.8      --             0      44.1% west     59,922
handoff-10       both        hand-off          +32.7     0            +5.5      --             --     --             --
top-mutants-10   dsa_top     mutants alone,    --        --           --        --             --     --             --
                             39.6 GB
top-signoff-15   dsa_top     stopped, 41.5 GB  --        --           --        --             --     --             --
part-bench-1     dsa_part    bench checks      --        --           --        --             --     --             --
top-bench-1      dsa_top     bench checks,     --        --           --        --             --     --             --
                             9.1 GB
part-signoff-17  dsa_part    sign-off pass     +59.2     0            +9.2      --             0      45.9%          47,370
top-signoff-16   dsa_top     stopped, 25       --        --           --        --             --     --             --
                             checks passed
part-signoff-18  dsa_part    sign-off pass     +59.2     0            +9.2      --             0      45.9%          47,370
top-signoff-17   dsa_top     sign-off pass     +23.1     0            +7.8      --             0      44.1% west     59,922
part-route-7     dsa_part    place, 24 rec.    --        --           --        --             --     44.9%          46,493
part-route-7     dsa_part    final, own        +38.5     0            +8.7      --             --     46.4%          --
                             unmap compare
part-route-7     dsa_part    final, shared     +57.4     0            +9.2      --             0      45.5%          46,850
                             compare
part-check-19    dsa_part    slack check       +60.5     0            +8.8      --             --     45.5%          46,850
top-route-17     dsa_top     final             +39.0     0            --        4,263 tracks   0      45.0% west     --
top-check-18     dsa_top     slack check       +30.3     0            +7.2      --             --     45.0% west     --
part-bench-2     dsa_part    bench checks      --        --           --        --             --     --             --
top-bench-2      dsa_top     bench checks      --        --           --        --             --     --             --
part-signoff-20  dsa_part    sign-off pass     +60.5     0            +8.8      --             0      45.5%          46,850
top-signoff-19   dsa_top     cut off in DRC    --        --           --        --             --     --             --
part-route-8     dsa_part    final, margin     +55.1     0            +6.4      --             0      46.2%          48,520
                             0.54
part-route-8     dsa_part    final, margin     +48.8     0            +9.5      --             0      45.7%          48,587
                             0.27
part-record-21   dsa_part    record checks     +48.9     0            +8.8      --             --     45.7%          48,587
part-bench-3     dsa_part    mutants fail      --        --           --        --             --     --             --
part-bench-4     dsa_part    bench checks      --        --           --        --             --     --             --
top-bench-3      dsa_top     bench checks      --        --           --        --             --     --             --
top-route-18     dsa_top     final             +17.8     0            +9.6      5,262 tracks   0      --             --
top-record-22    dsa_top     record checks     +23.0     0            +5.5      --             --     --             --
handoff-11       both        hand-off          +28.6     0            +5.2      --             --     --             --
part-signoff-21  dsa_part    sign-off pass     +48.9     0            +8.8      --             0      45.7%          48,587
top-signoff-20   dsa_top     cut off           --        --           --        --             --     --             --
part-route-9     dsa_part    final, 363c262    +42.5     0            +9.4      --             0      46.0%          48,265
part-route-9     dsa_part    final, fdee6e1    +52.7     0            +7.9      --             0      45.9%          48,379
part-route-9     dsa_part    final, buffers    +57.1     0            +9.4      --             0      46.4%          49,618
                             at placement
part-route-9     dsa_part    final, buffers    +30.4     0            +7.9      --             0      45.9%          48,381
                             after routing
part-check-23    dsa_part    slack check       +37.2     0            +7.2      --             --     45.9%          48,381
top-route-19     dsa_top     final             --        --           --        4,780 tracks   0      45.2% west     --
top-check-25     dsa_top     slack check       +20.3     0            +8.0      --             --     45.2% west     --
handoff-12       both        hand-off          +30.6     0            +7.9      --             --     --             --
part-signoff-22  dsa_part    sign-off pass     +37.2     0            +7.2      --             0      45.9%          48,381
top-signoff-21   dsa_top     record fails      +20.3     0            +8.0      --             0      45.2% west     59,477
part-bench-7     dsa_part    bench checks      --        --           --        --             --     --             --
top-record-26    dsa_top     record renewed    --        --           --        --             0      --             --
===============  ==========  ================  ========  ===========  ========  =============  =====  =============  ========

Records
=======

.. toctree::
   :maxdepth: 1

   sizing
   part-place-1
   part-route-1
   part-route-2
   top-place-1
   top-place-2
   top-place-3
   part-signoff-3
   top-route-1
   top-signoff-1
   part-route-3
   part-signoff-5
   top-route-3
   top-route-4
   top-signoff-2
   top-route-5
   part-signoff-6
   top-route-6
   top-signoff-3
   top-route-10
   top-route-11
   release-1
   handoff-1
   handoff-2
   top-eco1
   release-2
   release-3
   release-4
   route-over-1
   release-5
   top-route-12
   top-route-13
   release-6
   part-route-4
   top-route-14
   release-7
   part-route-5
   top-route-15
   release-8
   part-route-6
   bench-again-1
   top-route-16
   release-9
   memory-1
   release-10
   release-11
   bench-records-1
   part-route-7
   top-route-17
   bench-records-2
   release-12
   part-route-8
   top-route-18
   bench-records-3
   release-13
   part-route-9
   top-route-19
   release-14
