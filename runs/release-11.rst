.. ----------------------------------------------------------------------------
.. release-11.rst
.. Whole sign-off run on a machine without swap, to its end
.. ----------------------------------------------------------------------------

============================================================
Release-11: whole sign-off run on a machine without swap
============================================================

.. sectnum::

Run
===

The repository was cloned at commit ``ee9ce7a`` into an empty folder
beside the locked limits, with no build folder, and ``make signoff`` was
run there on a machine of 15 cores and 48 GB of memory (47 GB as the
kernel counts it) with no swap. The design files are release-10's, and
its memory guard holds only the top's run, at 40 GB (runs/memory-1.rst).
The run began at 01:21 and ended at 05:53, after 4 hours 32 minutes, with
exit status 0.

Both levels were rebuilt in about 24 minutes. Their final DEF files and
final netlists, the partition's synthesized netlist and its LEF and SS and
FF timing views equal byte for byte those of the development build of
commit ``875a59b``, whose design files are release-9's. The top's
synthesized netlist was not compared, because the development build's copy
had since been replaced by the early check's synthesis with the partition
as a bare black box.

The verdict lines were::

  SIGNOFF PASS dsa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run (part-signoff-18) took 52 minutes and the top's
(top-signoff-17, on four jobs) 3 hours 11 minutes, of which its DRC check,
on 347 windows of the die, ended at 11,434 s and its mutation check at
10,003 s. Every one of the project's own scripts then passed: the scan
shift of 4 and 18 chains, the four-state reset check on the RTL and the
netlists of both levels, utilization, SLVT share, corridors, summed IR
drop, the rule report, flat timing at SS and FF in both modes and the
clock through the hierarchy.

Figures
=======

The figures of both levels equal release-9's (part-signoff-16 and
top-signoff-14), and the record check held them to ``runs/signoff.csv``
at both levels: setup +59.2 ps and hold +9.2 ps in the partition, setup
+23.1 ps and hold +7.8 ps at the top, cell areas of 6,790.2 um2 and
8,853.2 um2, and 293.0 mW for the block on the workload at TT, which
rests on the SRAM power budgets and is an estimate. Both mutation checks
drew as in release-10 and top-bench-1: 27 of 30 and 19 of 20 caught in the
partition and 27 of 30 and 18 of 20 at the top, with the survivors that
``signoff/pending`` lists.

Memory
======

A shell loop sampled the memory in use and the six largest processes
every five seconds, and from 03:35 a second loop summed the resident
memory of the run's own process tree. Other work ran on the machine beside
the run for most of it (layouts, bench builds and simulations of another
work tree), so the memory in use overstates the run's own. Figures are in
GiB, written GB as in the earlier records.

The largest sample of the whole run was 33.1 GB, at 03:12, in the top's
run. Its own processes then held about 18.2 GB (the command's own process
10.4 GB and two OpenROAD runs of 6.2 GB and 1.6 GB), and a bench build of
6.7 GB and two timing runs of 1.6 GB each from the other work made up most
of the rest. In the partition's run the largest sample was 32.3 GB, at
01:51, while bench builds of the other work (6.4 GB, 5.8 GB and 2.6 GB) ran
beside the command's own process (5.6 GB) and two OpenROAD runs of 1.7 GB. From
03:35 to the end the run's own processes held at most 14.7 GB together,
with the top's mutation proofs and DRC windows among them, and the
project's own scripts at the end peaked at 11.0 GB in use. No process was
killed and no swap was used.

Not run
=======

The release runs (``--release``) of the two levels, a second draw of
mutants (``--seed``) and a second draw of the DRC windows were not made.
The hand-off was not packed again: its packed files come from the final
DEF, netlists, views and parasitics, which equal those from which
handoff-10 was packed. No dry run of ``.ci/run`` on a clean clone was made.
