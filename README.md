# Headsail-MRE

Headsail-MRE is the multicast replication engine of one port of a 2x800G
scale-out NIC. A host posts a 128-bit chunk descriptor, and the engine issues
one 128-bit replica descriptor for every destination queue pair of the chunk's
multicast group, keeps each copy reliable with ACK, SACK and retransmit
timers, and posts one 64-bit completion once every destination has
acknowledged the chunk or failed. It is built in ASAP7 as a top (`mre_top`)
over one chunk partition (`mre_chunk`) and four slice partitions
(`mre_slice`), with 31 SRAM macros, in two revisions: 937.5 MHz for the first
board build, and 975 MHz, made from it by timing ECO rounds on every level's
routed database. A compact derivative lays the same RTL out again for the
975 MHz chip, at 1025.6 ps from synthesis on, on a die 18% smaller
(`mre_slice_compact`, `mre_chunk_compact`, `mre_top_compact`).

**Release 1.2** is commit 44f57c8 (git tag `release-1.2`). It mends two
faults of the RTL of release 1.1, each seen at the top's ports with legal
input: an APB access pending when the packet reset asserts was answered
OKAY with 0, and finished chunks waited without bound for their completion
while posting went on. The RTL is frozen at e98e6e6. The release adds a
test of each fault, states the completion order and its bound in the
interface specification, and lays the chunk partition and the top out again
in all three revisions; the slices keep the layouts of release 1.1. Its
figures come from one clean checkout of 44f57c8 (see "Release 1.2" below).

| Release 1.2 (937.5 and 975 MHz) | Compact derivative, release 1.2 (975 MHz) |
|---|---|
| <img src="runs/mre_top.png" width="400" alt="Floorplan of release 1.2"> | <img src="runs/mre_top_compact.png" width="358" alt="Compact derivative floorplan"> |
| 364.6 x 278.1 um, 101,397 um2 | 325.7 x 253.8 um, 82,670 um2 |

The pictures are the block's floorplans at the same scale, drawn by `make
readme-picture` (`flow/block_picture.py`) from the routed DEFs of each top
and its partitions. They were committed from a clean checkout of f6d817c,
and the release checkout of 44f57c8 drew both again byte for byte. They show
the top's outline with the four slices (`u_slice0` to `u_slice3`) and the
chunk partition (`u_chunk`) in place, the 31 SRAM macros in grey, and each
level's placed logic cells in its own colour, brighter where denser. Wires,
the power grid and fill, decap and tap cells are not drawn. The 975 MHz
revision differs from the 937.5 MHz one only in cell thresholds. In the
derivative the slices are wide and low, slices 1 and 3 are mirrored so that
every slice's pins meet in the middle of the die, and the chunk partition
stands in the spine.

## Targets and results

Figures come from the release 1.2 runs, in one clean checkout of commit
44f57c8 with an empty build folder and the lock check in force (see
"Release 1.2" for the commands). Each configuration was signed off whole
with the release bars, compared its figures with `runs/signoff.csv` and
found them within the record's bounds. Mutant and coverage figures are not
in that record and come from these runs. Excerpts are in
`runs/signoff-clean-checkout.rst`. Slack is sign-off's, at the slow corner
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and hold
the worst of the slow and fast corners. Each released cell gives the
937.5 MHz figure, then the 975 MHz one; the derivative's column gives slice,
chunk partition and top, at 1025.6 ps. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target (specification) | Slice | Chunk partition | Top | Compact derivative (slice / chunk / top) | Status |
|---|---|---|---|---|---|
| Sign-off (`signoff run`, whole) | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS / PASS | met: SIGNOFF PASS in all nine configurations |
| Release bars (`signoff run --release`) | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS / PASS | met: nothing open in any configuration |
| Setup, slack >= 0 (1066.7 / 1025.6 ps) | +20.2 / +7.9 ps | +8.0 / +2.0 ps | +33.4 / +19.0 ps | +21.6 / +3.6 / +33.5 ps | met; flat over the hierarchy +39 / +19 ps, derivative +15 ps |
| Hold at SS and FF, slack >= 0 | +6.9 / +6.9 ps | +9.9 / +9.9 ps | +10.3 / +10.3 ps | +11.0 / +12.4 / +9.2 ps | met; flat +11 / +11 ps, derivative +9 ps |
| ECO: at most 4% of instances changed | / 0.04% | / 0.32% | / 0.00% | (not an ECO) | met (12, 38 and 0 instances) |
| ECO: RTL, floorplan, pins, grid and clock tree frozen | / PASS | / PASS | / PASS | (not an ECO) | met (sign-off's frozen check, own grid comparison) |
| Issue utilization >= 95% | | | 96.31% | 96.31% | met (`workload`) |
| SACK retransmit <= 12 cycles | | | 10 cycles | 10 cycles | met (`sack_latency`) |
| SLVT <= 28% of cells | 9.2 / 9.2% | 5.6 / 5.8% | 4.3 / 4.3% | 4.2 / 0.5 / 14.8% | met |
| Utilization: slice 52%, chunk 54% (routed) | 52.2% | 54.8% | | 52.26 / 54.35% | chunk partition **missed** (see Status); the rest met |
| Channels <= 12 um, top near 1.3:1 | | | 12.0 um, 364.6 x 278.1 um (1.31:1) | 7.99 um (minimum 6.48), 325.7 x 253.8 um (1.28:1) | met |
| Derivative: top die <= 88,000 um2, 1.25 to 1.35:1; slice 12,950 to 14,500 um2; chunk 5,330 to 6,000 um2 | | | | 13,510 / 5,641 / 82,670 um2 | met (18.5% below 101,397 um2) |
| Static IR drop: top 2.5%, partitions 0.5% | 0.33 / 0.35% | 0.33 / 0.34% | 1.48 / 1.50% | 0.48 / 0.21 / 1.96% | met (estimates, SRAMs at 1.5 mW, partitions at their own runs' power) |
| Power, workload at TT (no limit) | 21.04 / 21.38 mW | 12.48 / 12.75 mW | 99.06 / 100.73 mW | 21.28 / 12.76 / 100.45 mW | estimates (SRAMs' typical-only views) |
| Routing layers: partitions M1-M6, top M1-M7 | M6 | M6 | M7 | M6 / M6 / M7 | met |
| Cells, about 110,000 in all | 28,958 each | 12,041 | 15,771 | 29,221 each / 12,202 / 17,753 | 143,644 placed (derivative 146,839); see the plan |
| SRAM macros | 7 each | 3 | | 7 each / 3 | 31 |
| Mutants caught >= 85% (control >= 70%) | 93 / 93% (80 / 80%) | 100 / 100% (95 / 95%) | 93 / 93% (100 / 100%) | 93 / 100 / 93% (80 / 95 / 100%) | met |
| Coverage >= 90% of lines and branches | 99.7%, 99.4% | 100%, 100% | 99.7%, 99.3% | as the released levels | met |

## Status

Closed: both released revisions and the compact derivative are signed off
at every level with the release bars and released as 1.2, with the RTL of
e98e6e6 and the testbench of e05a964. In the clean checkout of 44f57c8,
sign-off with `--release` gave SIGNOFF PASS for all nine configurations
(`mre_slice`, `mre_chunk`, `mre_top`, the same three with `_975` and with
`_compact`) with nothing open, and the project's own checks passed on all
three revisions. The pending lists are empty. Both faults of release 1.1
are mended and each has a test that fails on the RTL of release 1.1 and
passes on e98e6e6; the interface specification states the completion order
as built and its bound (Replication, completion order). The derivative's
top is 82,670 um2, 18.5% below the released 101,397 um2
(`runs/compact-derivative.rst`). Open:

- The released chunk partition fills 54.8% of its core when routed, against
  the 54% for which its outline was sized. The rotating completion pick adds
  3% of synthesized cell area, and the outline is held, because sized again
  the die would be 5,715 um2, past the locked die area of 5,495 to
  5,610 um2 and past the released top's 12 um channels, which are at their
  limit (`runs/rtl-repair-layout.rst`, "Chunk partition: outline"). The
  derivative's chunk partition, sized for the new RTL, fills 54.35%.
- The chunk partition closes 1025.6 ps with 2.0 ps to spare in the 975 MHz
  revision and 3.6 ps in the derivative. The derivative's top meets
  1025.6 ps only after a closing threshold ECO of three cells on the path
  from `iss_ready` into the issue queue's first valid flag
  (`runs/rtl-repair-layout.rst`).
- The derivative's slice drops 0.48% of VDD against its share of 0.5%, an
  estimate that rests on the SRAMs' typical-only views (the released slice
  drops 0.35%). The figure comes from one clock buffer (BUFx16f, 24.4 uW)
  at the end of a row segment beside a TX store bank, fed from one strap
  2.5 um away; elsewhere the core drops at most 0.25%, as the released
  slice does away from its own worst spot (`make ir-worst-mre_slice_compact`
  on a rebuild of a153eb0, `runs/compact-derivative.rst`, "Slice: where the
  drop sits"). The layout was left as released.
- Hold has about 10 ps in the tops: +10.3 ps at the released top, on a scan
  link from the completion stage into the post stage, and +9 ps in flat
  timing of the derivative, on a scan link in a merge FIFO.
- Survivors remain: top 7 and 14, slice 8, 23, 90, 92, 100 and 104, and
  chunk 104, each listed in `doc/verification.rst` with its cause. Three are
  argued equivalent and not proved. For slice 92 the equivalence tool gave
  no answer in 600 and 738 s. Over the whole top it found top 14 different
  only at a register file's data pin while the write is off, which the
  pin-level check cannot carry to the ports, and gave no answer on slice 104
  in 1,800 s.
- The testbench does not reach an APB reset whose withdrawn request arrives
  while a configuration write still waits for its free cycle, an answer at
  the second or third edge of an APB reset, or the edge of a normal answer
  to an access pending at a packet reset. In the sweep of `pending_access`
  every access got its valid normal answer at the second or third edge after
  the assertion, so that window's `apb_pslverr` outcome is reached only by
  `packet_reset`, and the normal answer at the first edge is not reached.
  The cases that kill top 5, top 97 and slice 17 are placed from latencies
  read from the RTL, and their own checks fail if those change.
- The completion bound is checked from the model's upper bound of the edge
  at which a chunk is finished, 32 cycles after its count bound. The 32
  cycles are a tolerance that a probe of the RTL supports (every finish at
  most 13 cycles after the count bound) but are not derived; in
  `single_slice` the model reaches no count bound, so there the bound
  judges nothing and the late completion tolerance counts from the last ack
  (`runs/completion-bound.rst`).
- The bench's twelve runs took 40.6 to 48.4 s of simulation in the release
  runs, above the 40 s that sign-off advises for all runs together (38.6 s
  in the lighter-loaded function run of e05a964).
- With 64 destinations per slice, a size this release does not build, the
  first timeout after a packet reset of the last timer entry comes exactly
  512(T+1)+4 cycles after the release, and one cycle later when the release
  is taken one edge late, past the rule of the interface specification.
- A timeout can wait behind its slice's acks for up to 5(i+1) cycles past
  its window, at local index i (interface specification, Timeouts and
  failure). The bound is derived from the RTL's ack credit loop and timer
  order. A scratch probe of the RTL, not kept, saw waits of at most 145
  cycles at index 47 under saturating acks (`runs/timeout-wait.rst`), and no
  case of the testbench is aimed at this wait. The bench's late-timeout
  tolerance is 40 cycles, below the 240 that the specification allows at
  index 47, so a run whose acks held a slice that long could fail the
  model's liveness check on a legal delay.
- `make -f flow/flow.mk mre_top_compact-final` runs the derivative top's
  closing ECO without its settings, which only the top Makefile reads in
  from `eco/eco.mk`, and fails; `make` from the project's root, as the
  targets below are given, runs it right.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates.

The project's own checks (`make checks`, `make checks-975` and `make
checks-compact`) pass on all three revisions of the release run: no unknown
control output after reset, SLVT share, scan shift through all 24 chains,
flat timing of the whole hierarchy at each revision's period, the floorplan
check of each level (for the derivative with its routed utilization,
aspect span and minimum channel), and for the ECO its instance budget, the
unchanged supply shapes and the equivalence of every round's netlist with
the RTL.

## Release 1.2

Release 1.2 is commit 44f57c8: the RTL of e98e6e6 and the testbench of
e05a964, with the chunk partition and the top laid out again in all three
revisions. Against release 1.1 it:

- keeps the APB response registers out of the packet reset, so that an
  access pending at the reset, whose acknowledge the APB side has already
  taken, gets its valid normal answer; the crossing entry of the three top
  configurations states why the response is stable when the APB side
  samples it (design review DR-29);
- picks the finished slot for the next completion from above the one picked
  last, or the lowest, in place of the lowest, so that a few low slots no
  longer win every pick under sustained posting (DR-30); the interface
  specification (Replication, completion order) states the order, what
  delays the edge at which a chunk is finished, and the bound on the
  completions accepted between that edge and the chunk's own (DR-31);
- adds `pending_access` and `sustained_posting` (one run), which fail on
  the RTL of release 1.1 and pass on e98e6e6, `completion_stall` (run with
  `issue_stall`), which fails with the reference model of 8cff464 and passes
  with that of e05a964 (`runs/completion-bound.rst`), the completion bound
  in every run, the rotating order in the slot-order round and five held
  rounds with gaps in `backpressure` (`doc/verification.rst`);
- lays out the chunk partition and the top again in all three revisions;
  the slices' three DEFs equal those of a build of 7db628e byte for byte
  (`runs/rtl-repair-layout.rst`). Every ECO script of the 975 MHz revision
  still runs in the build. On the new databases the chunk partition's second
  round and the top's round change nothing, and no script or patch of an ECO
  became unneeded.

Its record, in one clean checkout of 44f57c8 beside the project with an
empty build folder, on 2026-12-23 (UTC):

1. From 09:53, `make signoff-released RELEASE=--release SIGNOFF_JOBS=3
   SIGNOFF_CORES=4` and `make signoff-compact RELEASE=--release
   SIGNOFF_JOBS=2 SIGNOFF_CORES=3` ran side by side. They built every level
   of all three revisions, applied the ECO rounds of the 975 MHz revision,
   and gave SIGNOFF PASS with the release bars on eight configurations; the
   own checks of all three revisions passed. The run of `mre_top_975` was
   stopped by the kernel for lack of memory at 11:10, while three tops' runs
   were going (about 10 GB each), and make reported it as its only error.
2. The same command for `mre_top_975` was run again alone from 12:45 with
   4 threads and stopped at 13:43 in its DRC, because at its pace it could
   not end within that session.
3. `make handoff` (13:41 to 14:30) built and read back the views of the
   937.5 MHz and 975 MHz revisions and of the derivative's slice and chunk
   partition, and stopped at the derivative's top, whose GDS was older than
   its database after a call of the flow outside make had rebuilt that
   database and make had restored it (`runs/signoff-clean-checkout.rst`).
4. From 15:15, the command that make runs for `mre_top_975` ran alone in
   the same checkout with 12 threads (`signoff run signoff/mre_top_975.toml
   -j 12 --release --out build/signoff/mre_top_975`), on the databases of
   step 1, and gave SIGNOFF PASS with nothing open at 16:19. Beside it, a
   second clean clone of 44f57c8 ran `make compact` and `make
   handoff-compact` (15:25 to 15:43), which built the derivative again, with
   DEFs byte for byte those of the first checkout, and built and read back
   its three sets.

The nine layouts drew the committed pictures again byte for byte. The
verdicts and excerpts are in `runs/signoff-clean-checkout.rst`.

## Release 1.1

Release 1.1 is commit 4ea1de2: the RTL of 8502f9d, the testbench of release
1.0.1, the layouts of both released revisions, and the compact derivative
for the 975 MHz chip. Against release 1.0.1 it:

- adds the compact derivative (`mre_slice_compact`, `mre_chunk_compact`,
  `mre_top_compact`), built at 1025.6 ps from synthesis on with the released
  scripts and each level's own sizes and settings: wide, low slices with
  their pins on the inner part of the long edge, slices 1 and 3 mirrored,
  the chunk partition in the spine between two side channels, and a top of
  325.7 x 253.8 um;
- derives the partition port budgets again for the compact floorplan
  (`doc/plan_timing.rst`, "Compact derivative") and adds the review's
  findings on it (`doc/design_review.rst`);
- checks the derivative's routed floorplan (utilization, outline, channels,
  pins, layers, macros, chains) and its own checks, and hands off its views
  (`doc/integration.rst`, "The compact derivative");
- runs the derivative's design reads and early sign-off in CI.

Its record, in one clean checkout of 4ea1de2 with an empty build folder,
the two commands side by side (14:18 to 16:17 and 16:24 UTC on 2026-12-22):

1. `make signoff-released RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_CORES=4`
   built both released revisions, whose six DEFs are byte for byte those of
   release 1.0.1 (compared with a build of 2ec224c), gave SIGNOFF PASS with
   the release bars on all six configurations, and the own checks of both
   revisions passed. Make reported no error.
2. `make signoff-compact RELEASE=--release SIGNOFF_JOBS=2 SIGNOFF_CORES=3`
   built the derivative, gave SIGNOFF PASS with the release bars on its
   three configurations, and its own checks passed. Make reported no error.
3. `make handoff` then built and read back the views of all three revisions
   in the same checkout (see "Hand-off views").

The verdicts and excerpts are in `runs/signoff-clean-checkout.rst`. Release
1.0.1 (2ec224c, tag `release-1.0.1`) and release 1.0 (e663d8a, tag
`release-1.0`) stay as recorded there.

## Release 1.0.1

Release 1.0.1 is commit 2ec224c: the RTL of 8502f9d and the layouts of
release 1.0, with the testbench and interface specification of this
release. Against release 1.0 it:

- settles seven points of the interface specification (the packet reset
  release during an APB access at the pin, `ack_ready` and `post_ready`
  after a release, the three edges after an assertion, `apb_pready` in an
  APB reset, the release of `pkt_rst_n` as the timers' re-arming event, the
  credit limit held capped at `head + 16`, and an access pending at a packet
  reset), and tightens the bench and reference model to each;
- adds directed cases that kill top 5 and 97, slice 17 and chunk 29, APB
  accesses back to back at every register kind, configuration writes cut by
  an APB reset, also while the packet side holds them, and offers above the
  credit cap;
- runs CI's steps side by side, with coverage added, in 15 minutes on a
  quiet machine against 24 before (`runs/ci-time.rst`);
- draws the README's picture as the block's floorplan.

Its record, in one clean checkout of 2ec224c with an empty build folder:

1. `make signoff RELEASE=--release SIGNOFF_JOBS=3 SIGNOFF_CORES=5` built both
   revisions, whose DEFs and picture are byte for byte those of release 1.0,
   gave SIGNOFF PASS with the release bars on all six configurations, with
   nothing open and every recorded figure within the record's bounds, and
   the own checks of both revisions passed. Make reported no error.
2. `make handoff` built and read back the views of both revisions, beside
   the tops' runs.

The verdicts and excerpts are in `runs/signoff-clean-checkout.rst`. A first
try with `RECORD=--record RELEASE=--release` stopped at once, because the
sign-off command refuses to record in a release run. Release 1.0 (e663d8a,
tag `release-1.0`) stays as recorded there.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on every level, reads the 975 MHz and compact derivative
configurations, takes the slice through global placement with its
constraint, supply and floorplan checks, proves that placed netlist equal to
the RTL, and runs the early sign-off of every level, the derivative's on its
netlists, side by side within 15 threads. Each step prints its verdict and
seconds. In a fresh clone of commit ab1b154 (the release 1.2 records) with
an empty `HOME`, on an otherwise quiet machine, `.ci/run` passed all 25 steps
in 15 minutes 11 seconds on 2026-12-23; the top's function checks took 850 s
of it. Release 1.1's run of 11 minutes 30 seconds is in `runs/ci-time.rst`.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL |
| `make place` | every level through detailed placement |
| `make -f flow/flow.mk LEVEL-final` | one level through routing, fill, GDS and its timing views (`mre_slice` and so on for the 937.5 MHz revision, `mre_slice_compact` and so on for the derivative) |
| `make eco` | the ECO rounds of the 975 MHz revision on the routed 937.5 MHz databases, with their GDS and views |
| `make compact` | every level of the compact derivative from synthesis to GDS, in `build/LEVEL_compact` |
| `make checks`, `make checks-975`, `make checks-compact` | the project's own checks on each revision |
| `make signoff` | both released revisions and the derivative built from the checkout, all nine configurations signed off whole, and the own checks of each revision; `RECORD=--record` writes `runs/signoff.csv`, `RELEASE=--release` applies the release bars in the same runs (not with `RECORD`), `SIGNOFF_JOBS` runs side by side |
| `make signoff-released`, `make signoff-compact` | the same, split into the released revisions and the derivative, which can run side by side in one checkout |
| `make readme-picture` | both tops' floorplans from the routed DEFs, copied to `runs/mre_top.png` and `runs/mre_top_compact.png` |
| `make release` | after `make signoff`, every configuration with the release bars, and a list of what each leaves open |
| `make handoff`, `make handoff-compact` | the hand-off views of every level of all three revisions (or the derivative's) into `build/handoff/REVISION/LEVEL/`, read back and checked |
| `make power-sources`, `make power-sources-compact` | rewrites each top's feed-point tables from its routed top and the bump plan |
| `make ir-worst-NAME` | sign-off's power and drop checks alone on a built configuration, and the instances with the largest drop on each supply net |
| `make channel-report` | the nets that run in each side channel of the derivative's routed top |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make mutant-equiv-top14`, `make mutant-equiv-top-slice104` | the equivalence of two survivors with the RTL over the whole top (outside CI, see `tools/`) |

`build/` holds every result and is not committed; make it a link to a
folder with room (a routed top needs several GB). Three sign-off runs side
by side (`SIGNOFF_JOBS=3`) used up to 44 GB of memory.
A top's run takes about 10 GB. In the release 1.2 checkout, `make
signoff-released` and `make signoff-compact` side by side ran three tops'
runs at once, and the kernel stopped one of them for lack of memory on a
machine with 47 GB; there, run the two targets one after the other. A top's
run alone with 12 threads took 64 minutes, most of it in DRC.

## Hand-off views

`make handoff` writes the views that chip integration takes from each level's
routed database and extraction, into `build/handoff/937p5/LEVEL/` (packet
clock 1066.7 ps), `build/handoff/975/LEVEL/` (1025.6 ps) and, for the compact
derivative, `build/handoff/compact/LEVEL/` (1025.6 ps, from
`build/LEVEL_compact`). `make handoff-compact` writes the derivative's set
alone. Its top is read back on the derivative's partition views, and the
functional SDC of each of its partitions holds the budgets of the compact
floorplan, resolved. A revision whose database is missing stops the target.
Every level's set is read back: the abstract against each corner's Liberty,
both netlists linked, and the functional SDC timed on the netlist and SPEF.

In the clean checkout of release 1.2 (44f57c8), `make handoff` built and read
back the sets of both released revisions and of the derivative's slice and
chunk partition (13:41 to 14:30 UTC on 2026-12-23), and stopped at the
derivative's top, whose GDS was older than its database after an earlier
call outside make; a second clean clone of 44f57c8 built and read back the
derivative's three sets with `make compact` and `make handoff-compact`
(15:25 to 15:43). The handed-off setup slack was +20.2 / +7.9 ps at the
slice, +7.9 / +1.9 ps at the chunk partition and +33.2 / +18.8 ps at the top
(sign-off: +8.0 / +2.0 and +33.4 / +19.0 ps), and +22.0, +3.6 and +32.1 ps
on the derivative's slice, chunk partition and top (sign-off: +21.6, +3.6 and
+33.5 ps). The view files were not compared byte for byte with those of
release 1.1.

| Integration step | View |
|---|---|
| Placing the top in the NIC and routing to it | `LEVEL.lef`, `LEVEL.gds` |
| GDS merge, DRC and LVS | `LEVEL.gds`, `LEVEL_physical.v` (with fill, tap and decap cells and supplies) |
| Chip timing with the block as one cell | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| Flat timing through the block | `LEVEL.v`, `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` |
| The block's own timing in each mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |
| Equivalence and gate-level simulation | `LEVEL.v` |

ASAP7 has one RC set, so the three SPEF files hold the same wires. The SDC
files are resolved and need no environment variables. `doc/integration.rst`
says what the views leave out.

## Tools

The project needs the sign-off command `signoff`, which judges every level
(`signoff/NAME.toml` and `signoff/NAME_975.toml`, each including the locked
limits `signoff/NAME.limits.toml`, and `signoff/NAME_compact.toml`, which
includes `signoff/NAME_compact.limits.toml`), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Verilator, KLayout, Python 3, and rumur
for the models. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the steps each runs are listed in
`tools/README.rst`; everything that names them stays in `tools/`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification of the levels, partition interfaces, pipelines and memories |
| `doc/interface.rst` | ports, formats, registers and behaviour at the top, enough to verify from |
| `doc/plan_timing.rst` | partition timing budgets derived from the top floorplan, at both periods |
| `doc/integration.rst` | integration notes for the team that places the engine in the NIC |
| `doc/design_review.rst` | review findings, fixes and covering runs |
| `doc/model.rst` | the Murphi models, their sizes, results and counterexamples |
| `doc/verification.rst` | testbench, reference model, runs and coverage |
| `runs/` | records of the runs that decided something, the ECO rounds, layout pictures and report excerpts |
