Sign-off from a clean checkout
==============================

``make signoff RECORD=--record`` builds every level from a fresh clone to
GDS (partitions first, then their views and the top), runs the whole
sign-off of each level in both modes, and then the project's own checks. It
was run from clean checkouts with eight threads for the flow and twelve for
sign-off. The flow repeats exactly: the layouts of the clean runs match those
of the working build stage for stage, to the same slack and cell counts.

Commit 29319e0
--------------

Both partitions passed. The top failed three checks:

::

   SIGNOFF PASS mre_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mre_chunk: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  crossings    7 of 8 items passed
         fail other/u_apb.data_q: u_apb.data_q, scan_out[23]: matches no crossing that an earlier entry has not taken
   FAIL  levels       2 of 3 items passed
         fail pending/*: nothing fails under the pending row mre_top:levels: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row mre_top:record: remove the row
   SIGNOFF FAIL mre_top (not signed off): 26 passed; failed: crossings, levels, record

The crossing entry had been written for the old last chain, whose
``apb_pclk`` flop drove a ``scan_out`` timed against ``pkt_clk``. With the
APB flops in a chain of their own and ``scan_out[23]`` timed against
``apb_pclk``, that crossing is gone, and sign-off fails an entry that matches
nothing. The two pending rows were cleared by this run itself: the
partitions' passing runs satisfy ``levels``, and ``--record`` writes the
top's row. The entry and the rows were removed (commits 6bde066 and 5645382).
A run of 6bde066 was stopped once the crossing entry was found.

The own checks all passed, and each refused its bad input:

::

   XCHECK PASS
   vt-share PASS mre_slice SLVT 9.2% of 28958 cells (limit 28%), RVT 22758, LVT 3536, SLVT 2664, other 0
   vt-share PASS mre_chunk SLVT 7.1% of 11633 cells (limit 28%), RVT 9873, LVT 929, SLVT 831, other 0
   vt-share PASS mre_top SLVT 4.3% of 15399 cells (limit 28%), RVT 13867, LVT 869, SLVT 663, other 0
   scan mre_top PASS 24 chains, ... 1122/1122/1123/87 flops (from mre_top final, mre_slice final, mre_chunk final)
   flat setup SS PASS WNS 0.011 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.valid[0]$_SDFF_PP0_/D
   flat hold FF PASS WNS 0.005 ns TNS 0.000 ns, 0 failing endpoints, worst u_merge.g_fifo[2].u_fifo.g_entry[5].word[16]$_DFF_P_/QN -> ...g_entry[4].word[23]$_DFF_P_/SI

Figures of the three levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Chunk partition
     - Top
   * - setup, SS
     - +20.2 ps
     - +1.6 ps
     - +16.4 ps
   * - hold, worst corner
     - +6.9 ps
     - +9.7 ps
     - +3.6 ps
   * - static IR drop, VDD
     - 0.33%
     - 0.31%
     - 1.48%
   * - power, workload at TT
     - 21.04 mW
     - 12.46 mW
     - 98.97 mW
   * - port skew at SS
     - 12.7 ps
     - 5.6 ps
     - 37.4 ps
   * - mutants, all (control)
     - 27 of 30 (15 of 20)
     - 28 of 30 (19 of 20)
     - 26 of 30 (19 of 20)
   * - longest check
     - mutants, 12 min
     - mutants, 7 min
     - DRC, 59 min

The figures are estimates where they rest on the SRAMs' typical-only timing
views. The lock check was not applicable in the clean checkout.

Commit 5645382
--------------

All three levels passed, and so did the project's own checks (``rc=0``
after 1 h 39 min, 01:05 to 02:44 on the machine's clock):

::

   SIGNOFF PASS mre_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mre_chunk: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3012 s
   PASS  levels       2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS mre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure equals that of the run of 29319e0 above, and ``runs/signoff.csv``
holds the figures that this run recorded. The own checks gave the same lines
as above. The floorplan check of every placed level joined ``make checks``
afterwards (commit 5d919ab), so it was run on this run's build with that
commit's Makefile:

::

   utilization  PASS 51.1% placed, allowed 37.0% to 52.0%, core sized for 52.0%
   utilization  PASS 52.6% placed, allowed 39.0% to 54.0%, core sized for 54.0%
   outline      PASS 364.6 x 278.1 um, 1.31:1 (target 1.30:1), widest channel between partitions 12.00 um (limit 12)
   scan         PASS 3454 scan flops, 3454 in chains (20: 1122 to scan_out[20]; 21: 1122 to scan_out[21]; 22: 1123 to scan_out[22]; 23: 87 to scan_out[23])

Keep-outs, macro orientation, pin sides and layers passed at every level, and
the check failed its bad floorplan on all six items. Utilization there is
counted at placement, before the tree and repair, against a window below the
routed target. Routed, the flow measures 52.2% (slice) and 53.9% (chunk
partition).

Not judged: the lock check, which sign-off marked not applicable in the
clean checkout ("nothing was compared"). Not run: any check of the 975 MHz
revision.

Commit dad85b6, both revisions
------------------------------

``make signoff RECORD=--record`` ran from a clone of dad85b6 beside the
project, so that the lock check ran too, with an empty build folder and eight
threads for the flow and for sign-off. It built the 937.5 MHz revision
(9 minutes, the same layouts as before), applied the ECO rounds of the
975 MHz revision, signed off all six configurations whole and ran the own
checks on both revisions, and ended with ``make signoff exit 0 after
202 min``, beside other runs on the machine.

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_slice_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_975: 30 passed; not applicable: antenna, rebuilt, faults, record

The 975 MHz runs add the frozen check against the 937.5 MHz layouts (ports,
logic, pins, pin order, outline and clock tree). The own checks:

::

   XCHECK PASS
   vt-share PASS mre_slice SLVT 9.2% of 28958 cells (limit 28%), RVT 22758, LVT 3536, SLVT 2664, other 0
   vt-share PASS mre_slice_975 SLVT 9.2% of 28958 cells (limit 28%), RVT 22749, LVT 3542, SLVT 2667, other 0
   vt-share PASS mre_chunk_975 SLVT 7.3% of 11633 cells (limit 28%), RVT 9853, LVT 932, SLVT 848, other 0
   vt-share PASS mre_top_975 SLVT 4.3% of 15399 cells (limit 28%), RVT 13863, LVT 873, SLVT 663, other 0
   scan mre_top PASS 24 chains, ... 1122/1122/1123/87 flops (from mre_top final, mre_slice final, mre_chunk final)
   flat setup SS PASS WNS 0.011 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.valid[0]$_SDFF_PP0_/D (937.5 MHz)
   flat setup SS PASS WNS 0.011 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.g_gate[0].u_clock_gate.u_icg/ENA (975 MHz)
   flat hold FF PASS WNS 0.005 ns TNS 0.000 ns, 0 failing endpoints (both revisions)
   Floorplan check: all passed (each level of each revision)
   eco-budget mre_slice PASS 12 of 28965 instances changed, fill, decap and taps aside (0.04%, limit 4%): added 0, removed 0, resized 0, threshold 12, moved 0
   eco-budget mre_chunk PASS 44 of 11636 instances changed, fill, decap and taps aside (0.38%, limit 4%): added 0, removed 0, resized 7, threshold 37, moved 0
   eco-budget mre_top PASS 4 of 15404 instances changed, fill, decap and taps aside (0.03%, limit 4%): added 0, removed 0, resized 0, threshold 4, moved 0
   grid-frozen mre_top PASS: VDD 61332 shapes, VSS 61623 shapes, the same in both layouts
   Verdict: EQUIVALENT (exit 0) for slice round 1, chunk rounds 1 and 2 and top round 1

Each refusing case failed as it should: the unreset valid (80 unknown
control outputs), the SLVT-heavy layout, the cut scan chain, the slowed
chunk netlist in flat timing, the bad floorplan (6 checks), the 5% threshold
change (4.24%) and the moved VDD strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 937.5 / 975
     - Chunk partition 937.5 / 975
     - Top 937.5 / 975
   * - setup, SS
     - +20.2 / +7.9 ps
     - +1.6 / +1.0 ps
     - +16.4 / +18.7 ps
   * - hold, worst corner
     - +6.9 / +6.9 ps
     - +9.7 / +9.7 ps
     - +3.6 / +3.6 ps
   * - static IR drop
     - 0.33 / 0.35%
     - 0.31 / 0.32%
     - 1.48 / 1.50%
   * - power, workload at TT
     - 21.04 / 21.38 mW
     - 12.46 / 12.73 mW
     - 98.97 / 100.65 mW
   * - cells changed by the ECO (sign-off's frozen figures)
     - 12 resized
     - 44 resized, 2 moved
     - 4 resized

The figures are estimates where they rest on the SRAMs' typical-only timing
views. The 937.5 MHz figures equal those of the earlier runs. Sign-off
counts a threshold swap as a resize, and the chunk's two moved cells are two
of its seven resized ones, which the legalizer placed anew.

This run used the testbench of dad85b6. The testbench of 7f8e4f8 (the slot
return bound and three new cases) came after it, and its function checks
(``--only design,bench,gatesim,coverage,mutants``) passed on all six
configurations in the working tree on the same layouts, with mutants caught
27 of 30 (16 of 20 in control logic) on the slice, 28 of 30 (16 of 20) on
the slice's 975 MHz configuration, 29 of 30 (19 of 20) on the chunk partition
and 27 of 30 (19 of 20) on the top.

``signoff run --release`` then ran in the same clean checkout on the two
975 MHz partitions, comparing with the record that the run had just written:

::

   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open in either. Not run: ``--release`` on the other four
configurations, each top taking about an hour.

Commit 6117927, runs side by side
---------------------------------

``make signoff RECORD=--record SIGNOFF_JOBS=3 SIGNOFF_CORES=4`` ran from a
clone of 6117927 beside the project, with an empty build folder. It built the
937.5 MHz revision and applied the ECO rounds of the 975 MHz revision in
25 minutes, and then ran the six sign-off runs three at a time. The four
partitions passed. Both tops failed:

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_slice_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 2 items passed, 0 s
         fail mre_chunk: no run of its own has judged this GDS; see 'signoff help levels'
         fail mre_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mre_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL mre_top_975 (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

A top's run reads its partitions' runs: the levels check needs each to have
passed on the same GDS, and the top's power counts each partition copy at its
own run's power. The side-by-side runs had started each top with its
partitions, so the levels check found no finished run, and the 975 MHz top
counted its partitions at no power (the 937.5 MHz top recorded 2.34 mW).
Commit e663d8a makes each top's run wait for its partitions' runs; it
changes nothing else. The own checks of both revisions passed in the same
run. In that checkout at e663d8a, with nothing rebuilt, both tops' runs were
then repeated and gave SIGNOFF PASS with the figures below, and
``--release`` passed on the four partitions. The tops' release runs of that
checkout were cut off by a stop of the machine, which also emptied its build
folder, so the release rests on the run below.

Commit e663d8a, release 1.0
---------------------------

``make signoff RECORD=--record SIGNOFF_JOBS=3 SIGNOFF_CORES=5`` ran from a
clone of e663d8a beside the project, with an empty build folder. It built the
937.5 MHz revision and applied the ECO rounds of the 975 MHz revision in
11 minutes (13:34 to 13:45). The sign-off runs went three at a time, each top
once its partitions' runs had ended: the partitions took 17 to 28 minutes
each, the tops two hours each (14:13 to 16:15 and 14:19 to 16:22, most of it
in the mutant runs), and the own checks of both revisions 46 minutes after
them. The whole command ended at 17:08 with no error. The record left
``runs/signoff.csv`` unchanged, and the layout pictures are byte for byte
those committed in ``runs/``.

::

   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_slice_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_chunk_975: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_top_975: 30 passed; not applicable: antenna, rebuilt, faults, record
   mre_top     PASS  levels       2 of 2 items passed, 0 s
   mre_top     figures: power_mw=98.973 setup_slack_ns=0.016374 hold_slack_ns=0.003602
   mre_top_975 figures: power_mw=100.650 setup_slack_ns=0.018679 hold_slack_ns=0.003572
   mre_slice   figures: power_mw=21.044 setup_slack_ns=0.020182 hold_slack_ns=0.006854
   mre_chunk   figures: power_mw=12.456 setup_slack_ns=0.001644 hold_slack_ns=0.009736
   mre_slice_975 figures: power_mw=21.377 setup_slack_ns=0.007852 hold_slack_ns=0.006854
   mre_chunk_975 figures: power_mw=12.730 setup_slack_ns=0.000994 hold_slack_ns=0.009738

Mutants caught: 90% (control 80%) on the slice, 93.3% (80%) on its 975 MHz
configuration, 96.7% (95%) on the chunk partition at both periods, and 90%
(95%) on the top at both periods. The survivors named by the runs are those
listed in the verification notes, "Survivors".

The own checks, from the same command:

::

   XCHECK PASS
   vt-share PASS mre_slice SLVT 9.2% of 28958 cells (limit 28%), RVT 22758, LVT 3536, SLVT 2664, other 0
   vt-share PASS mre_chunk SLVT 7.1% of 11633 cells (limit 28%), RVT 9873, LVT 929, SLVT 831, other 0
   vt-share PASS mre_top SLVT 4.3% of 15399 cells (limit 28%), RVT 13867, LVT 869, SLVT 663, other 0
   vt-share PASS mre_slice_975 SLVT 9.2% of 28958 cells (limit 28%), RVT 22749, LVT 3542, SLVT 2667, other 0
   vt-share PASS mre_chunk_975 SLVT 7.3% of 11633 cells (limit 28%), RVT 9853, LVT 932, SLVT 848, other 0
   vt-share PASS mre_top_975 SLVT 4.3% of 15399 cells (limit 28%), RVT 13863, LVT 873, SLVT 663, other 0
   scan mre_top PASS 24 chains, ... 1122/1122/1123/87 flops (from mre_top final, mre_slice final, mre_chunk final), both revisions
   flat setup SS PASS WNS 0.011 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.valid[0]$_SDFF_PP0_/D (937.5 MHz)
   flat setup SS PASS WNS 0.011 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.g_gate[0].u_clock_gate.u_icg/ENA (975 MHz)
   flat hold FF PASS WNS 0.005 ns TNS 0.000 ns, 0 failing endpoints (both revisions)
   Floorplan check: all passed (each level of each revision)
   eco-budget mre_slice PASS 12 of 28965 instances changed, fill, decap and taps aside (0.04%, limit 4%): added 0, removed 0, resized 0, threshold 12, moved 0
   eco-budget mre_chunk PASS 44 of 11636 instances changed, fill, decap and taps aside (0.38%, limit 4%): added 0, removed 0, resized 7, threshold 37, moved 0
   eco-budget mre_top PASS 4 of 15404 instances changed, fill, decap and taps aside (0.03%, limit 4%): added 0, removed 0, resized 0, threshold 4, moved 0
   grid-frozen mre_slice PASS: VDD 16121 shapes, VSS 16277 shapes, the same in both layouts
   grid-frozen mre_chunk PASS: VDD 6696 shapes, VSS 6795 shapes, the same in both layouts
   grid-frozen mre_top PASS: VDD 61332 shapes, VSS 61623 shapes, the same in both layouts
   Verdict: EQUIVALENT (exit 0) for slice round 1, chunk rounds 1 and 2 and top round 1

Each refusing case failed as it should: the unreset valid (80 unknown
control outputs), the SLVT-heavy layout (75.0%), the cut scan chain (chain 2
broken after 429 flops), the slowed chunk netlist in flat timing (WNS
-1.270 ns), the bad floorplan (6 checks), the 5% threshold change (4.24%) and
the moved VDD strap.

``signoff run --release`` then ran on all six configurations
(``make release-run-CONFIG``, five threads each, into
``build/signoff/release-CONFIG``), comparing with the record of the run
above: the partitions one after another while the tops' sign-off ran
(14:26 to 16:09), the tops after it (16:15 to 18:28 and 16:22 to 18:41).

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_top_975: 31 passed; not applicable: antenna, rebuilt, faults

Nothing was open in any configuration: no check other than PASS and N/A,
and each report marks the run as a release run with no check left unrun.
``make handoff`` then built and read back both revisions' views in the same
checkout, with the handed-off setup slack of the dad85b6 run (top +16.7 and
+19.0 ps). CI (``.ci/run``) passed in a fresh clone of e663d8a with an empty
``HOME`` in 36 minutes, beside the two tops' release runs.

Peak memory in use on the machine was 44 GB (of 47) in the run of 6117927,
with both tops, a partition's release run and the own checks running at
once.

Commit 2ec224c, release 1.0.1
-----------------------------

``make signoff RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_CORES=5`` ran from a
clone of 2ec224c beside the project, with an empty build folder, so that the
lock check ran. A first try of the same command with ``RECORD=--record`` as
well had stopped each run at once ("CI and releases compare figures with the
record; write it in a run of your own"), after its build. The second try
found the build up to date. The build of the 937.5 MHz revision and the ECO
rounds of the 975 MHz revision took 16 minutes (00:05 to 00:21), and every
DEF, and the block picture, came out byte for byte equal to those of release
1.0. The sign-off runs then went three at a time with the release bars, each
top once its partitions' runs had ended, and the own checks of both
revisions took the third job beside the tops: the partitions from 00:23 to
01:10, the own checks until 01:56, the tops from 01:02 and 01:10 to 03:20 and 03:23, most of it in their DRC windows. The whole command
ended at 03:23 with no error.

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_top_975: 31 passed; not applicable: antenna, rebuilt, faults

Every run compared its figures with ``runs/signoff.csv`` and found each
within the record's bounds, so the record of release 1.0 stands. All are
printed equal to the record, apart from the slice's wire length (2.2801e+05
against 2.2802e+05 um, in both revisions) and the 975 MHz chunk's cell area
(1722.9 against 1723 um2), which differ in the last digit printed.
Nothing was open in any configuration. Mutant and coverage figures, which the
record does not hold:

::

   mre_top       figures: power_mw=98.973 setup_slack_ns=0.016374 hold_slack_ns=0.003602 mutants=93.3% control=100.0% lines=99.7% branches=99.25% bench_cpu_s=36.2
   mre_top_975   figures: power_mw=100.645 setup_slack_ns=0.018679 hold_slack_ns=0.003572 mutants=93.3% control=100.0% lines=99.7% branches=99.25% bench_cpu_s=37.5
   mre_slice     figures: power_mw=21.044 setup_slack_ns=0.020182 hold_slack_ns=0.006854 mutants=93.3% control=80.0% lines=99.72% branches=99.36% bench_cpu_s=36.8
   mre_chunk     figures: power_mw=12.456 setup_slack_ns=0.001644 hold_slack_ns=0.009736 mutants=100.0% control=95.0% lines=100.0% branches=100.0% bench_cpu_s=36.3
   mre_slice_975 figures: power_mw=21.377 setup_slack_ns=0.007852 hold_slack_ns=0.006854 mutants=93.3% control=80.0% lines=99.72% branches=99.36% bench_cpu_s=41.0
   mre_chunk_975 figures: power_mw=12.730 setup_slack_ns=0.000994 hold_slack_ns=0.009738 mutants=100.0% control=95.0% lines=100.0% branches=100.0% bench_cpu_s=35.5

The own checks, from the same command, gave the lines of release 1.0 above,
for both revisions, and each refusing case failed as it should.

``make handoff`` then built and read back the views of both revisions in the
same checkout (02:03 to 02:16, beside the tops' runs), with the handed-off
setup slack of release 1.0 at every level. Its LEF, Liberty, netlist and SDC
files are byte for byte those of release 1.0, and its SPEF files differ only
in their date line.

Commit 4ea1de2, release 1.1
---------------------------

A clone of 4ea1de2 beside the project, with an empty build folder, ran two
commands side by side on 2026-12-22 (times UTC):

- ``make signoff-released RELEASE=--release SIGNOFF_JOBS=3
  SIGNOFF_CORES=4``, 14:18 to 16:17: the build of the 937.5 MHz revision and
  the ECO rounds of the 975 MHz revision until 14:25, then the six sign-off
  runs three at a time with the release bars, each top once its partitions'
  runs had ended (partitions 14:25 to 14:57, tops 14:52 to 16:12 and 14:57
  to 16:17), and the own checks of both revisions beside the tops.
- ``make signoff-compact RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_CORES=3``,
  14:18 to 16:24: the derivative's build from synthesis until 14:23, its
  partitions' runs (14:23 to 14:57), its top's run (14:57 to 16:24) and
  ``make checks-compact`` beside it.

Both ended with exit status 0. The six released DEFs are byte for byte
those of a build of 2ec224c (release 1.0.1) made on the same day in another
clone with the same commands. The derivative's three DEFs gave sign-off
figures equal to its record.

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_top_975: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mre_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared its figures with ``runs/signoff.csv`` and found each
within the record's bounds; the released figures are those of release
1.0.1 above. Nothing was open in any configuration. Figures of the
derivative, and the mutant and coverage figures of every level (from each
run's ``report.json``):

::

   mre_slice_compact power_mw=21.281 setup_slack_ns=0.021617 hold_slack_ns=0.010993 ir_drop_pct=0.480 port_skew_ns=0.0091
   mre_chunk_compact power_mw=12.74  setup_slack_ns=0.023601 hold_slack_ns=0.006926 ir_drop_pct=0.370 port_skew_ns=0.0044
   mre_top_compact   power_mw=100.43 setup_slack_ns=0.010036 hold_slack_ns=0.008325 ir_drop_pct=1.961 port_skew_ns=0.0369 die_aspect_ratio=1.2834
   slice, all three revisions: mutants 28 of 30 (2 equivalent), control 16 of 20, lines 99.72%, branches 99.36%
   chunk, all three revisions: mutants 30 of 30 (2 equivalent), control 19 of 20 (2 equivalent), lines 100%, branches 100%
   top, all three revisions:   mutants 28 of 30 (3 equivalent, 2 set aside), control 20 of 20 (1 equivalent), lines 99.70%, branches 99.25%

Each derivative configuration drew the same mutants with the same verdicts
as its 975 MHz twin.

Own checks of the derivative (``make checks-compact``), each refusing case
failing as it should:

::

   XCHECK PASS
   vt-share PASS mre_slice_compact SLVT 4.2% of 29221 cells (limit 28%), RVT 24865, LVT 3137, SLVT 1219, other 0
   vt-share PASS mre_chunk_compact SLVT 3.7% of 11343 cells (limit 28%), RVT 9831, LVT 1092, SLVT 420, other 0
   vt-share PASS mre_top_compact SLVT 13.7% of 17009 cells (limit 28%), RVT 13165, LVT 1521, SLVT 2323, other 0
   scan mre_top PASS 24 chains, 581/582/581/582 1119/1119/1119/1119 1119/1119/1119/1119 1119/1119/1119/1119 1119/1119/1119/1119 1122/1122/1123/87 flops (from mre_top final, mre_slice final, mre_chunk final)
   flat setup SS PASS WNS 0.020 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.valid[0]$_SDFF_PP0_/D
   flat hold FF PASS WNS 0.007 ns TNS 0.000 ns, 0 failing endpoints
   utilization  PASS 52.26% routed, allowed 51.50% to 52.50%, core sized for 52.0%     (slice)
   utilization  PASS 53.92% routed, allowed 53.50% to 54.50%, core sized for 54.0%     (chunk partition)
   outline      PASS 325.7 x 253.8 um, 1.28:1 (allowed 1.25:1 to 1.35:1), widest channel between partitions 7.99 um (limit 12), narrowest 7.99 um (minimum 6.48)
   outline      FAIL ... narrowest 4.32 um (minimum 6.48)                                  (refusing case: chunk partition moved north)
   utilization  FAIL 55.05% routed, allowed 51.50% to 52.50%                               (refusing case: slice rows taken off)

The own checks of the released revisions gave the lines of release 1.0.1
(flat setup +11 ps and hold +5 ps at both periods), and each refusing case
failed as it should.

``make handoff`` then built and read back the views of all three revisions
in the same checkout (16:44 to 16:53), with the handed-off setup slack of
release 1.0.1 at every released level and +22.0, +24.2 and +10.2 ps on the
derivative's slice, chunk partition and top. Its files were not compared
byte for byte with those of release 1.0.1.

Sampled every 30 seconds from 15:15, the memory available fell to 10.9 GB of 47 GB at its lowest (15:15).
The two commands ran from one checkout and one build folder, each in
folders of its own there (the derivative's levels, runs and checks carry the
suffix ``_compact``).

Commit f6d817c, the repaired RTL
--------------------------------

A clone of f6d817c beside the project, with an empty build folder, ran
``make signoff-released RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_CORES=4``
and ``make signoff-compact RELEASE=--release SIGNOFF_JOBS=2
SIGNOFF_CORES=3`` side by side on 2026-12-23, from 05:41 UTC. Both rebuilt
their layouts, whose nine DEFs are byte for byte those of the working
layouts from which ``runs/signoff.csv`` was recorded with ``--only`` runs
(commits fec7960 and bd6b87d), and the slices' three DEFs those of a build
of 7db628e. The six partition configurations passed with the release bars:

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tops' runs failed early, in the gate-level build of the bench:

::

   ERROR gatesim      0 of 2 items passed, 406 s
           error synth/build: make exited with 2: Vbench_mre_tb__6.cpp:7646:86: error: '__Vfork_9__sync' was not declared in this scope
   ERROR power        0 of 1 items passed, 468 s
   ERROR ir           0 of 1 items passed, 468 s

The simulator had split the long coroutine of the ``registers`` test between
the fork of its chain watch and the join, so the fork's counter was declared
in one C++ function and used in the next. The partitions' gate-level builds,
from the same bench, compiled. Both commands were stopped once the error was
read, before the tops' remaining checks and the own checks had run, and
nothing else of them is reported here. Commit e87021d moves the chain watch
into a process of its own. With sign-off's own build command and the bench
of e87021d the top's gate-level bench compiled, and ``registers`` and
``pending_access,sustained_posting`` passed on it (random start, seed 1).
The tops' whole runs with the release bars have not been run on that bench.

Two earlier clean-checkout runs were stopped before their tops had run. The
first, of 38e0e14 with the record commits pulled in before its sign-off
started, stood where sign-off found no locked files to compare, so its
lock check was not applicable. The second, of bd6b87d, showed the chunk partition's mutant 22
surviving (``mre_chunk``: 29 of 30 caught), which the held rounds of 8690a0a
kill.

Commit 44f57c8, release 1.2
---------------------------

A clone of 44f57c8 beside the project, with an empty build folder, ran
``make signoff-released RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_CORES=4``
and ``make signoff-compact RELEASE=--release SIGNOFF_JOBS=2
SIGNOFF_CORES=3`` side by side on 2026-12-23, from 09:53 UTC. Eight
configurations passed with the release bars:

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mre_slice_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_975: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_chunk_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run of ``mre_top_975`` ended at 11:10 after its frozen check with
``Killed``: the kernel stopped it for lack of memory while three tops' runs
(about 10 GB each) went side by side, and make reported ``Error 137`` for it
and exited with 2. The own checks of all three revisions passed (make
reported no other error):

::

   vt-share PASS mre_chunk SLVT 5.6% of 12041 cells (limit 28%), RVT 10016, LVT 1354, SLVT 671, other 0
   vt-share PASS mre_top_compact SLVT 14.8% of 17753 cells (limit 28%), RVT 13629, LVT 1494, SLVT 2630, other 0
   scan mre_top PASS 24 chains, 583/583/583/584 1119/1119/1119/1119 1119/1119/1119/1119 1119/1119/1119/1119 1119/1119/1119/1119 1122/1122/1123/87 flops (from mre_top final, mre_slice final, mre_chunk final)
   flat setup SS PASS WNS 0.039 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.g_gate[0].u_clock_gate.u_icg/ENA
   flat setup SS PASS WNS 0.019 ns TNS 0.000 ns, 0 failing endpoints, worst u_chunk/u_retire.last_slot[0]$_SDFFE_PP1P_/QN -> u_chunk/u_retire.queue_slot[0]$_SDFFE_PP0P_/D
   flat setup SS PASS WNS 0.015 ns TNS 0.000 ns, 0 failing endpoints, worst iss_ready -> u_issue_queue.valid[0]$_SDFF_PP0_/D
   eco-budget mre_chunk PASS 38 of 12044 instances changed, fill, decap and taps aside (0.32%, limit 4%)
   eco-budget mre_top PASS 0 of 15776 instances changed, fill, decap and taps aside (0.00%, limit 4%)
   utilization  PASS 54.35% routed, allowed 53.50% to 54.50%, core sized for 54.0%

(the three flat setup lines are the 937.5 MHz, 975 MHz and derivative
revisions). The same command for ``mre_top_975`` was then run again alone
in the checkout, from 12:45. It passed 26 checks, among them frozen,
equiv, rtl, bench, gatesim, coverage, slack, power and IR (drop 10.5 mV on
VDD), and was stopped at 13:43 in its DRC (37 of 208 windows), before DRC,
mutants, goals and record had run, because at its pace it could not end
within the session. No report.json of it exists from that run.

On 2026-12-23 from 15:15 UTC, in the same checkout and on the same
databases (``build/mre_top_975`` unchanged since 10:04), the command that
make runs for the configuration ran alone with 12 threads, ``signoff run
signoff/mre_top_975.toml -j 12 --release --out build/signoff/mre_top_975``,
and ended at 16:19. It read the runs of ``mre_slice_975`` and
``mre_chunk_975`` from the first step. Excerpt of its log:

::

   PASS  slack        42 of 42 items passed, 538 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1229 s
   PASS  lvs          7 of 7 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 3822 s
           note: the deck ran on 208 of the die's 1036 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre_top_975: 31 passed; not applicable: antenna, rebuilt, faults

Its report gives setup +19.0 ps, hold +10.3 ps, static drop 1.50%
(10.5 mV), power 100.73 mW, port skew 36.7 ps, mutants 28 of 30 and 20 of
20, coverage 99.7% of lines and 99.3% of branches, and the twelve bench runs
in 42.7 s. With it, all nine configurations of 44f57c8 have SIGNOFF PASS
with the release bars, and 44f57c8 is release 1.2.

During the run, ``make -f flow/flow.mk readme-picture`` was called in the
checkout at 12:55, after the derivative top's sign-off had exported its
layout (10:57). Without the top Makefile, the closing ECO's settings from
``eco/eco.mk`` were empty, the final step of ``mre_top_compact`` ran again
and stopped on ``DPL-0050`` (no fill cells given), leaving the pre-ECO
database as ``final``. ``make readme-picture`` from the project's root at
13:39 ran the closing ECO again (three swaps, +19.4 ps flow, as before); the
DEF it wrote has the byte size of the copy that sign-off exported at 10:57
and differs from it only in the order of the east band group's members.
Both pictures then came out byte for byte those committed from f6d817c.

``make handoff`` then ran in the checkout (13:41 to 14:30 UTC, beside the
stopped run and CI). It built and read back the views of the 937.5 MHz and
975 MHz revisions and of the derivative's slice and chunk partition, and
stopped at the derivative's top: ``final.gds is older than final.odb``,
because the restored database is newer than the GDS that the final step had
written from the first one. The derivative top's hand-off set was therefore
not built in this checkout.

A second clone of 44f57c8 beside the project, with an empty build folder,
ran ``make compact`` (15:25 to 15:37 UTC) and ``make handoff-compact``
(15:37 to 15:43). The derivative's three DEFs came out byte for byte those of
the first checkout's databases, the top's as ``make readme-picture`` had
restored it. Every level's set was read back:

::

   handoff compact mre_slice timing: mre_slice_func.sdc on mre_slice_SS.spef, worst setup slack 22.0 ps, hold 31.6 ps
   handoff compact mre_chunk timing: mre_chunk_func.sdc on mre_chunk_SS.spef, worst setup slack 3.6 ps, hold 36.9 ps
   handoff compact mre_top timing: mre_top_func.sdc on mre_top_SS.spef, worst setup slack 32.1 ps, hold 32.2 ps

The released revisions' sets of the first checkout gave setup slack of
+20.2, +7.9 and +33.2 ps (slice, chunk partition, top) at 937.5 MHz and
+7.9, +1.9 and +18.8 ps at 975 MHz.

CI: a fresh clone of 9725a15 with an empty ``HOME`` ran ``.ci/run`` beside
the hand-off run and passed all 25 steps in 864 s.
