.. ----------------------------------------------------------------------------
.. memory-1.rst
.. Memory of the top's sign-off run, before and after the map's whole-array views
.. ----------------------------------------------------------------------------

==============================================================
Memory of the top's sign-off run
==============================================================

.. sectnum::

Machine and method
==================

All runs here were made on one machine with 15 cores and 48 GB of memory
(47 GB as the kernel's meminfo counts it) and no swap. Memory figures are
in units of 2^30 bytes. A shell loop sampled the memory in use (``free``,
without buffers and cache) and the six largest processes every five
seconds beside each run; the peaks below are the largest samples, so a
shorter peak between two samples is not seen.

Before: the RTL of release-9
============================

The build was that of commit ``875a59b``, whose design files are
release-9's.

top-mutants-10
  ``signoff run signoff/dsa_top.toml --only mutants -j 4`` alone. The
  check passed, 26 of 30 and 19 of 20 caught, in 1,936 s. It began with its
  two proof preparations side by side, Yosys processes that grew to 20.6 GB
  and 18.0 GB in about 14 minutes. The memory in use peaked at 39.6 GB.

top-signoff-15
  The whole run of the top, ``signoff run signoff/dsa_top.toml -j 4``, on
  the development build, stopped by hand after about 32 minutes, when the
  cause was clear. By then 14 checks had passed and 3 were not applicable. The command's own
  process grew to 17.4 GB with the layout checks, and OpenROAD runs took up
  to 8.1 GB. This time the two proof preparations ran one after the other
  (20.7 GB, then 18.0 GB), because the second waited 15 minutes for a free
  core. The memory in use peaked at 41.5 GB, with the second preparation,
  the command's own process and two other tools. Had the two preparations
  run side by side, as they did in release-8 (46 GB of memory and 3 GB of
  swap in use), the sum would have passed the machine's 47 GB. Which of
  the two happens depends on which tool runs wait for a core at that
  moment, so a whole run without swap could not be relied on to fit.

Cause
=====

The proof preparations map the RTL as Yosys reads it to gates. The
partition's map kept its entry states and pages in two arrays that its
padded views read entry by entry, so Yosys took each array as one memory,
with a read port for every use of an entry. Mapped, the two memories gave
each partition 293,760 and 195,840 multiplexers of 3 and 5 bits, about
1.9 million gates of the 4.0 million to which the partition's RTL alone
maps. The same steps (``read_slang``, ``proc``, ``flatten``,
``pmuxtree``, ``memory_collect``, ``memory_map``, ``techmap``) on the
partition's RTL alone took 3 minutes 4 seconds and 4.8 GB.

After: the views take whole arrays
==================================

Commit ``bcaadc5`` writes the padded views as slices of the two arrays,
with the unused view entries tied off in a loop of their own. Yosys no
longer takes the arrays as memories. The partition's RTL alone now maps
to 0.5 million gates in 20 seconds and 0.85 GB.

The synthesized netlists of both levels are byte for byte those of the
earlier RTL, and so are the final DEF of both levels and the partition's
LEF and timing views, rebuilt from the new RTL in the development build.

part-bench-1
  ``signoff run signoff/dsa_part.toml --only
  lock,design,bench,coverage,mutants -j 6``: every check passed; mutants
  27 of 30 and 19 of 20 caught, in 1,025 s.

top-bench-1
  ``signoff run signoff/dsa_top.toml --only
  lock,design,bench,coverage,mutants -j 4``, as the test target runs it:
  every check passed; mutants 27 of 30 and 18 of 20 caught, in 1,887 s.
  The two proof preparations took 4.5 GB and 2.0 GB, and the memory in
  use peaked at 9.1 GB.

The mutant draw depends on the cells that Yosys makes of each expression,
so it moved with the map's arrays at both levels. signoff/pending lists the
new survivors.

Every bench run of both levels passed in the four-state simulator on the
new RTL (``make sim``: 21 partition runs and 30 top runs).

The whole run on the new RTL, release-10 (runs/release-10.rst), was
stopped before the top's run ended. Until then the memory in use peaked at
28.3 GB, in the partition's run, and at 27.6 GB in the top's, with the
top's proof preparations at 4.5 GB and 2.0 GB.
