Time of CI
==========

``make ci`` had grown to 24 minutes alone and 36 minutes beside two other
heavy runs, against a target of 20 minutes on a quiet machine. It ran the
three levels' function checks side by side with four threads each, waited
for the longest of them, the top's mutants, and then ran the flow part one
step after another, although that part does not depend on the function
checks. The early runs and the 975 MHz reads had no ``-j`` and each took
every core.

The working tree of this change runs every step in one make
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
clone, from its log and the ``seconds`` of its
``report.json`` files, with other step times from the dates of the files it
wrote. That run had two sign-off runs of five threads each beside it, on the
15-core machine. After: one ``time make ci CI_CORES_mre_chunk=4`` of the
working tree of this change from an empty build folder with an empty
``HOME``. The chunk's function checks had 4 threads, not the default 5, so
that the run held 14 threads at most. ``uptime`` gave a load of 2.45 at the
start (23:18) and 7.75 at the end (23:35). Other work ran beside it: from
30-second samples of ``/proc``, other sessions' bench builds and simulations
took 3.6 cores on average (0.8 to 6.0), and the machine was fully busy for
about 10 minutes in the middle. A quiet run should therefore be a little
faster. All 16 steps passed, in 16 minutes 43 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Before: threads, seconds
     - After: threads, seconds
     - After: from, to (s)
   * - ``mre_top`` function (lock, design, bench, mutants; now also coverage)
     - 4, 1686 (bench 225, mutants 1686)
     - 6, 936 (bench 135, coverage 152, mutants 932)
     - 0, 936
   * - ``mre_slice`` function
     - 4, 1184 (bench 212, mutants 1184)
     - 4, 756 (bench 288, coverage 293, mutants 753)
     - 122, 878
   * - ``mre_chunk`` function
     - 4, 937 (bench 385, mutants 937)
     - 4, 573 (bench 292, coverage 311, mutants 570)
     - 430, 1003
   * - ``mre_slice`` synthesis
     - 4, 61
     - 4, 62
     - 0, 62
   * - ``mre_chunk`` synthesis
     - 4, 15
     - 4, 22
     - 0, 22
   * - ``mre_top`` synthesis (no partition views)
     - 4, 10
     - 4, 10
     - 22, 32
   * - ``mre_slice`` floorplan and global placement
     - 8, 38
     - 8, 36
     - 86, 122
   * - ``mre_slice-gpl-check``
     - 1, 34
     - 1, 41
     - 122, 163
   * - ``mre_slice-equiv``
     - 4, 19
     - 4, 59
     - 163, 222
   * - ``check-floorplan-refuses``
     - 1, 1
     - 1, 0
     - 163, 163
   * - 975 MHz lock and design (slice, chunk, top)
     - 15 each, 19 + 9 + 11 one after another
     - 1 each, 21, 25, 24 side by side
     - 122, 147
   * - ``mre_slice`` early
     - 15, 134
     - 4, 208
     - 222, 430
   * - ``mre_chunk`` early
     - 15, 40
     - 4, 54
     - 32, 86
   * - ``mre_top`` early
     - 15, 56
     - 4, 66
     - 878, 944
   * - whole ``make ci``
     - 2145 (35:45): function checks 1690, then the flow 455
     - 1003 (16:43)
     -

The function checks decide the time, and mostly their mutants. Alone on a
quiet machine (load 0.15), the top's function checks with coverage took
747 s at ``-j 8`` and 73 minutes of processor time (bench 108 s, coverage
129 s, mutants 744 s). The slice's took 774 s and the chunk's 580 s at
``-j 4``, side by side with other work, using 42 and 31 minutes of processor
time. In the run above the chunk's function checks end last, 67 s after the
top's. With the default 5 threads they should end with the top's. Each
early run now has 4 threads, not every core, so the slice's took 208 s
instead of 134 s. The slice's equivalence took 59 s instead of 19 s because
in this clone ``build/`` is a link, and the equivalence tool refuses
synthesis hints whose path holds one. It then used 114 s of processor time
instead of 40 s. The hints path is now resolved before the job is written
(tools/), so a linked build folder no longer slows it.
