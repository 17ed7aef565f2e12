Time of CI
==========

``make ci`` had grown to 24 minutes alone and 36 minutes beside two other
heavy runs, against a target of 20 minutes on a quiet machine. It ran the
three levels' function checks side by side with four threads each, waited
for the longest of them, the top's mutants, and then ran the flow part one
step after another, although that part does not depend on the function
checks. The early runs and the 975 MHz reads had no ``-j`` and each took
every core.

Commit 49455b0 runs every step in one make
(``make -k -j 6 --output-sync=target``), the longest first and within
15 threads. The top's function checks hold 6 threads throughout. Beside them
the flow first holds 8 for the three netlists, the chunk's early run and the
slice's global placement, whose stock flow takes ``NUM_CORES=8``. Two lanes
of 4 follow: the slice's function checks, then the top's early run; and the
placement's checks and equivalence with the 975 MHz reads (one thread each),
the slice's early run, then the chunk's function checks (5 threads). Each
netlist is built once, and the slice's steps run one after another, since
two makes that judge the same content keys at once race on their ``.new``
files (a trial that ran the slice's early run beside its placement check
failed on ``synth.key.new``). Coverage joins ``CI_FUNCTION_CHECKS``. Every
step ends on a line ``ci step NAME: PASS, N s (+FROM to +TO s)``, make
fails once all the others have run if one fails, and a summary lists every
step's verdict and time.

Before: ``time make ci`` of e663d8a (the Makefile of 25d9470) in a fresh
clone, from its log and the ``seconds`` of its ``report.json`` files, with
other step times from the dates of the files it wrote. That run had two
sign-off runs of five threads each beside it, on the 15-core machine. After:
``.ci/run`` of commit 49455b0 in a fresh clone, with an empty ``HOME`` and an
empty build folder, on a quiet machine (load 1.5 at the start, nothing else
running). That commit also holds the larger bench of release 1.0.1 (505,934
cycles against 463,563). All 16 steps passed. ``make ci`` took 892 s and the
whole ``.ci/run``, with its package step, 14 minutes 56 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Before: threads, seconds
     - After: threads, seconds
     - After: from, to (s)
   * - ``mre_top`` function (lock, design, bench, mutants; now also coverage)
     - 4, 1686 (bench 225, mutants 1686)
     - 6, 820 (bench 153, coverage 174, mutants 817)
     - 0, 820
   * - ``mre_slice`` function
     - 4, 1184 (bench 212, mutants 1184)
     - 4, 716 (bench 251, coverage 317, mutants 713)
     - 112, 828
   * - ``mre_chunk`` function
     - 4, 937 (bench 385, mutants 937)
     - 5, 416 (bench 218, coverage 219, mutants 413)
     - 378, 794
   * - ``mre_slice`` synthesis
     - 4, 61
     - 4, 58
     - 0, 58
   * - ``mre_chunk`` synthesis
     - 4, 15
     - 4, 14
     - 0, 14
   * - ``mre_top`` synthesis (no partition views)
     - 4, 10
     - 4, 8
     - 14, 22
   * - ``mre_slice`` floorplan and global placement
     - 8, 38
     - 8, 39
     - 73, 112
   * - ``mre_slice-gpl-check``
     - 1, 34
     - 1, 46
     - 112, 158
   * - ``mre_slice-equiv``
     - 4, 19
     - 4, 17
     - 159, 176
   * - ``check-floorplan-refuses``
     - 1, 1
     - 1, 1
     - 158, 159
   * - 975 MHz lock and design (slice, chunk, top)
     - 15 each, 19 + 9 + 11 one after another
     - 1 each, 25, 22, 26 side by side
     - 112, 138
   * - ``mre_slice`` early
     - 15, 134
     - 4, 202
     - 176, 378
   * - ``mre_chunk`` early
     - 15, 40
     - 4, 51
     - 22, 73
   * - ``mre_top`` early
     - 15, 56
     - 4, 64
     - 828, 892
   * - whole ``make ci``
     - 2145 (35:45): function checks 1690, then the flow 455
     - 892 (14:52); 14:56 with the package step
     -

The function checks decide the time, and mostly their mutants: the top's
end at 820 s and the slice's at 828 s, and the top's early run follows in
64 s. Each early run has 4 threads, not every core, so the slice's took
202 s instead of 134 s, beside the function checks.

An earlier run of the same Makefile with the bench of 25d9470, on a machine
that other work loaded with about four cores on average (load 2.5 at the
start and 7.8 at the end), with the chunk's function checks at 4 threads,
took 16 minutes 43 seconds (1,003 s of ``make ci``). In that clone
``build/`` was a link, and the equivalence tool refuses synthesis hints
whose path holds one, so the slice's proof took 59 s. The hints path is now
resolved before the job is written (tools/), and the quiet run above took
17 s.

With the compact derivative
---------------------------

Commit 4ea1de2 adds a lane on one thread for the derivative: its three
configurations' lock and design reads, its three netlists one after
another, and the chunk partition's early run; the slice's and the top's
early runs take the lanes that end first. ``.ci/run`` of 4ea1de2 ran in a
fresh clone with an empty ``HOME`` and an empty build folder on a quiet
machine (2026-12-22, 17:07 UTC, after the release runs and hand-off of
release 1.1 had ended, nothing else running). All 25 steps passed. ``make
ci`` took 687 s and the whole ``.ci/run``, with its package step, 11
minutes 30 seconds. From its summary:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Seconds
     - From, to (s)
   * - ``mre_top`` function
     - 6
     - 644
     - 0, 644
   * - ``mre_slice`` function
     - 4
     - 425
     - 52, 477
   * - ``mre_chunk`` function
     - 5
     - 260
     - 188, 448
   * - ``mre_slice``, ``mre_chunk``, ``mre_top`` synthesis
     - 4
     - 27, 8, 4
     - 0, 27; 0, 8; 8, 12
   * - ``mre_slice`` floorplan and global placement, its check, equivalence
     - 8, 1, 4
     - 17, 25, 11
     - 35, 88
   * - 975 MHz lock and design (slice, chunk, top)
     - 1 each
     - 13, 12, 12
     - 52, 65
   * - ``mre_slice``, ``mre_chunk``, ``mre_top`` early
     - 4 each
     - 100, 23, 40
     - 88, 188; 12, 35; 477, 517
   * - derivative lock and design (slice, chunk, top)
     - 1 each
     - 6, 5, 6
     - 0, 17
   * - derivative synthesis (slice, chunk, top)
     - 1 each
     - 28, 6, 5
     - 17, 56
   * - derivative early (slice, chunk, top)
     - 4, 1, 4
     - 45, 64, 43
     - 448, 493; 56, 120; 644, 687
   * - whole ``make ci``
     -
     - 687 (11:27); 11:30 with the package step
     -

The top's function checks still decide the time; the derivative's top
early run follows them in 43 s. Every step here was shorter than in the run
of 49455b0 on the same bench; the cause was not examined, so the two runs'
times are not compared as a gain.

Commit ab1b154, release 1.2 records
-----------------------------------

``.ci/run`` of commit ab1b154 in a fresh clone, with an empty ``HOME`` and an
empty build folder, on 2026-12-23 from 16:24 UTC, with no other run on the
machine: all 25 steps passed in 911 s (15:11), of which the top's function
checks took 850 s, the slice's 661 s and the chunk partition's 459 s. The
bench has twelve runs since e05a964 against eleven at 4ea1de2. The cause of
the longer time against the run of 4ea1de2 was not examined.
