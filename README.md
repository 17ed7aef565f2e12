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
routed database.

**Release 1.0.1** is commit 2ec224c (git tag `release-1.0.1`). It keeps the
RTL of 8502f9d and the layouts of release 1.0 (e663d8a), which its clean
checkout rebuilt byte for byte, and adds the settled interface specification,
the testbench that checks it, directed cases for four survivors and a faster
CI. Its figures come from one clean-checkout sign-off of both revisions with
the release bars (see "Release 1.0.1" below).

![Top level layout](runs/mre_top.png)

The picture is the block's floorplan, drawn by `make readme-picture`
(`flow/block_picture.py`) from the routed DEFs of the 937.5 MHz top and its
partitions: the top's outline with the four slice instances (`u_slice0` to
`u_slice3`) and the chunk partition (`u_chunk`) in place, the 31 SRAM macros
in grey, and each level's placed logic cells in its own colour, brighter where
denser. Wires, the power grid and fill, decap and tap cells are not drawn. The
975 MHz layout differs only in cell thresholds.

## Targets and results

Figures come from `make signoff RELEASE=--release SIGNOFF_JOBS=3
SIGNOFF_CORES=5` in a clean checkout of commit 2ec224c, with an empty build
folder and the lock check in force, which built every level of the 937.5 MHz
revision to GDS, applied the ECO rounds of the 975 MHz revision, ran the whole
sign-off of all six configurations with the release bars and the project's
own checks on both revisions. Each run compared its figures with
`runs/signoff.csv` and found them within the record's bounds, so the file is
unchanged. Mutant and coverage figures are not in that record and come from
this run. Excerpts are in `runs/signoff-clean-checkout.rst`. Slack is sign-off's, at
the slow corner (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, and hold the worst of the slow and fast corners. Each cell gives
the 937.5 MHz figure, then the 975 MHz one. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target (specification) | Slice | Chunk partition | Top | Status |
|---|---|---|---|---|
| Sign-off (`signoff run`, whole) | PASS / PASS | PASS / PASS | PASS / PASS | met: SIGNOFF PASS at every level, both revisions |
| Release bars (`signoff run --release`) | PASS / PASS | PASS / PASS | PASS / PASS | met: nothing open in any configuration |
| Setup, slack >= 0 (1066.7 / 1025.6 ps) | +20.2 / +7.9 ps | +1.6 / +1.0 ps | +16.4 / +18.7 ps | met; flat over the hierarchy +11 / +11 ps |
| Hold at SS and FF, slack >= 0 | +6.9 / +6.9 ps | +9.7 / +9.7 ps | +3.6 / +3.6 ps | met; flat +5 / +5 ps |
| ECO: at most 4% of instances changed | / 0.04% | / 0.38% | / 0.03% | met (12, 44 and 4 instances) |
| ECO: RTL, floorplan, pins, grid and clock tree frozen | / PASS | / PASS | / PASS | met (sign-off's frozen check, own grid comparison) |
| Issue utilization >= 95% | | | 96.31% | met (`workload`) |
| SACK retransmit <= 12 cycles | | | 10 cycles | met (`sack_latency`) |
| SLVT <= 28% of cells | 9.2 / 9.2% | 7.1 / 7.3% | 4.3 / 4.3% | met |
| Utilization: slice 52%, chunk 54% | 52.2% | 53.9% | | met |
| Channels <= 12 um, top near 1.3:1 | | | 12.0 um, 364.6 x 278.1 um (1.31:1) | met |
| Static IR drop: top 2.5%, partitions 0.5% | 0.33 / 0.35% | 0.31 / 0.32% | 1.48 / 1.50% | met (estimates, SRAMs at 1.5 mW, partitions at their own runs' power) |
| Power, workload at TT (no limit) | 21.04 / 21.38 mW | 12.46 / 12.73 mW | 98.97 / 100.65 mW | estimates (SRAMs' typical-only views) |
| Routing layers: partitions M1-M6, top M1-M7 | M6 | M6 | M7 | met |
| Cells, about 110,000 in all | 28,958 each | 11,633 | 15,399 | 142,864 placed; see the plan |
| SRAM macros | 7 each | 3 | | 31 |
| Mutants caught >= 85% (control >= 70%) | 93 / 93% (80 / 80%) | 100 / 100% (95 / 95%) | 93 / 93% (100 / 100%) | met (1.0: slice 90 / 93%, chunk 97%, top 90%) |
| Coverage >= 90% of lines and branches | 99.7%, 99.4% | 100%, 100% | 99.7%, 99.2% | met |

## Status

Closed: both revisions are signed off at every level with the release bars
and released as 1.0.1. The RTL is frozen at commit 8502f9d. In the clean
checkout, sign-off with `--release` gave SIGNOFF PASS for all six
configurations (`mre_slice`, `mre_chunk`, `mre_top` and the same three with
`_975`) with nothing open, and the project's own checks passed on both
revisions. The pending lists are empty. The points that the interface
specification had left open are settled there, each with the reason that
the rule is what the NIC needs, and the testbench checks each rule exactly
(`doc/verification.rst`, "Settled points"). The RTL meets every settled rule,
so 1.0.1 carries no known functional defect. CI passes in 15 minutes on a
quiet machine. Open:

- The chunk partition closes 1025.6 ps with 1.0 ps to spare. Its last paths
  run from `ack_valid` and `cmpl_ready` through one wide enable stage that is
  SLVT at its largest size, into registers that the ECO may not touch.
- Hold is thin in places: +3.6 ps at the top's `ack_data` into the chunk
  partition and +5 ps flat on a scan link in the merge FIFOs, in both
  revisions. No ECO round touched a cell on a path from `ack_data`.
- Survivors remain: top 7 and 14, slice 8, 23, 90, 92, 100 and 104, and
  chunk 104, each listed in `doc/verification.rst` with its cause. Three are
  argued equivalent and not proved. For slice 92 the equivalence tool gave no
  answer in 600 and 738 s. Over the whole top it found top 14 different only
  at a register file's data pin while the write is off, which the pin-level
  check cannot carry to the ports, and gave no answer on slice 104 in 1,800 s.
- The testbench does not reach an APB reset whose withdrawn request arrives
  while a configuration write still waits for its free cycle, an answer at
  the second or third edge of an APB reset, or the edge of a normal answer
  to an access pending at a packet reset. The cases that kill top 5, top 97
  and slice 17 are placed from latencies read from the RTL, and their own
  checks fail if those change. The eleven runs took 35.5 to 41.0 s of CPU
  together in the sign-off runs of 1.0.1, about the 40 s that sign-off
  advises.
- With 64 destinations per slice, a size this release does not build, the
  first timeout after a packet reset of the last timer entry comes exactly
  512(T+1)+4 cycles after the release, and one cycle later when the release
  is taken one edge late, past the rule of the interface specification.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates.

The project's own checks (`make checks` and `make checks-975`) pass on both
revisions of that run: no unknown control output after reset, SLVT share,
scan shift through all 24 chains, flat timing of the whole hierarchy at each
revision's period, the floorplan check of each level, and for the ECO its
instance budget, the unchanged supply shapes and the equivalence of every
round's netlist with the RTL.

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
seconds. In a fresh clone of commit 49455b0 with an empty `HOME`, on a quiet
machine, `.ci/run` passed in 14 minutes 56 seconds (`runs/ci-time.rst`).
Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL |
| `make place` | every level through detailed placement |
| `make -f flow/flow.mk LEVEL-final` | one level of the 937.5 MHz revision through routing, fill, GDS and its timing views |
| `make eco` | the ECO rounds of the 975 MHz revision on the routed 937.5 MHz databases, with their GDS and views |
| `make checks`, `make checks-975` | the project's own checks on each revision |
| `make signoff` | both revisions built from the checkout, all six configurations signed off whole, and the own checks beside the tops; `RECORD=--record` writes `runs/signoff.csv`, `RELEASE=--release` applies the release bars in the same runs (not with `RECORD`), `SIGNOFF_JOBS` runs side by side |
| `make readme-picture` | the block's floorplan from the routed DEFs, copied to `runs/mre_top.png` |
| `make release` | after `make signoff`, every configuration with the release bars, and a list of what each leaves open |
| `make handoff` | the hand-off views of every level of both revisions into `build/handoff/REVISION/LEVEL/`, read back and checked |
| `make power-sources` | rewrites the top's feed-point tables from the routed top and the bump plan |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make mutant-equiv-top14`, `make mutant-equiv-top-slice104` | the equivalence of two survivors with the RTL over the whole top (outside CI, see `tools/`) |

`build/` holds every result and is not committed; make it a link to a
folder with room (a routed top needs several GB). Three sign-off runs side
by side (`SIGNOFF_JOBS=3`) used up to 44 GB of memory.

## Hand-off views

`make handoff` writes the views that chip integration takes from each
level's routed database and extraction, into `build/handoff/937p5/LEVEL/`
(packet clock 1066.7 ps), `build/handoff/975/LEVEL/` (1025.6 ps) and, for
the compact derivative, `build/handoff/compact/LEVEL/` (1025.6 ps, from
`build/LEVEL_compact`). `make handoff-compact` writes the derivative's set
alone. Its top is read back on the derivative's partition views, and the
functional SDC of its chunk partition holds the ack and completion-ready
budgets of the compact floorplan. A
revision whose database is missing stops the target. Every level's set is
read back: the abstract against each corner's Liberty, both netlists linked,
and the functional SDC timed on the netlist and SPEF. In the clean checkouts
of dad85b6, release 1.0 (e663d8a) and release 1.0.1 (2ec224c), after their
`make signoff`, `make handoff` built and read back both revisions' sets, and
the handed-off setup slack matched sign-off's at every level (slice +20.2 /
+7.9 ps, chunk +1.6 / +1.0 ps, top +16.7 / +19.0 ps against sign-off's
+16.4 / +18.7 ps). The LEF, Liberty, netlist and SDC files of 1.0.1 are byte
for byte those of 1.0, and the SPEF files differ only in their date line. The
GDS files differ in 1,520 to 2,312 bytes each, which were not compared further.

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
limits `signoff/NAME.limits.toml`), OpenROAD and OpenROAD-flow-scripts with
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
