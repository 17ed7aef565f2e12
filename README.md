# Headsail-MRE

Headsail-MRE is the multicast replication engine of one port of a 2x800G
scale-out NIC. A host posts a 128-bit chunk descriptor, and the engine issues
one 128-bit replica descriptor for every destination queue pair of the chunk's
multicast group, keeps each copy reliable with ACK, SACK and retransmit
timers, and posts one 64-bit completion once every destination has
acknowledged the chunk or failed. It is built in ASAP7 for a 937.5 MHz packet
clock as a top (`mre_top`) over one chunk partition (`mre_chunk`) and four
slice partitions (`mre_slice`), with 31 SRAM macros.

![Top level layout](runs/mre_top.png)

## Targets and results

Figures come from `make signoff RECORD=--record` in a clean checkout of
commit 5645382 (layouts identical to those of commit 29319e0), which built
every level to GDS, ran the whole sign-off of each level and the project's
own checks. Its excerpts are in `runs/signoff-clean-checkout.rst` and its
figures in `runs/signoff.csv`. Slack is sign-off's, at the slow corner
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and hold the
worst of the slow and fast corners. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target (specification) | Slice | Chunk partition | Top | Status |
|---|---|---|---|---|
| Sign-off (`signoff run`, whole) | PASS | PASS | PASS | met: SIGNOFF PASS at every level |
| Setup at 937.5 MHz, slack >= 0 | +20.2 ps | +1.6 ps | +16.4 ps | met; flat over the hierarchy +11 ps |
| Hold at SS and FF, slack >= 0 | +6.9 ps | +9.7 ps | +3.6 ps | met; flat +5 ps |
| Setup at 975 MHz after the timing ECO | -1.9 ps | -10.3 ps | -6.0 ps | open: ECO not run (flow figures before it) |
| Issue utilization >= 95% | | | 96.31% | met (`workload`) |
| SACK retransmit <= 12 cycles | | | 10 cycles | met (`sack_latency`) |
| SLVT <= 28% of cells | 9.2% | 7.1% | 4.3% | met |
| Utilization: slice 52%, chunk 54% | 52.2% | 53.9% | | met |
| Channels <= 12 um, top near 1.3:1 | | | 12.0 um, 364.6 x 278.1 um (1.31:1) | met |
| Static IR drop: top 2.5%, partitions 0.5% | 0.33% | 0.31% | 1.48% | met (estimates, SRAMs at 1.5 mW, partitions at their own runs' power) |
| Routing layers: partitions M1-M6, top M1-M7 | M6 | M6 | M7 | met |
| Cells, about 110,000 in all | 28,958 each | 11,633 | 15,399 | 142,864 placed; see the plan |
| SRAM macros | 7 each | 3 | | 31 |
| Mutants caught >= 85% (control >= 70%) | 90% (75%) | 93% (95%) | 87% (95%) | met |
| Coverage >= 90% of lines and branches | 99.7%, 99.4% | 100%, 100% | 99.5%, 99.1% | met |

## Status

The RTL is frozen at commit 8502f9d. The 937.5 MHz revision is signed off:
`make signoff` from a clean checkout of commit 5645382 gave SIGNOFF PASS for
`mre_slice`, `mre_chunk` and `mre_top`, and the project's own checks passed.
The pending list holds only `limits-cells`. Open:

- The 975 MHz timing ECO has not been run. Before it, the levels miss
  1025.6 ps by 1.9 to 10.3 ps (flow figures).
- The locked limits plan 40,000 cells for each partition and 20,000 for the
  top, twice the requirements' estimates. The size check passes under either,
  and the item stays in `signoff/pending` under `limits-cells`.
- The top level meets the mutant bar over all modules with no margin
  (26 of 30). The survivors at every level and why no test reaches them are
  in `doc/verification.rst`, with the bench's known weaknesses (the slot
  check allows 16 cycles for a slot's return, which the interface
  specification does not give).
- Hold is thin in places: +3.6 ps at the top's `ack_data` into the chunk
  partition and +5 ps flat on a scan link in the merge FIFOs.

The project's own checks (`make checks`) pass on the routed levels of that
run: no unknown control output after reset, SLVT share, scan shift through
all 24 chains (the top's chain 23 holds only its 87 `apb_pclk` flops, so no
chain link joins the two clocks), and flat timing of the whole hierarchy.
The floorplan check of each placed level, added to `make checks` in commit
5d919ab, passed on that run's build. Sign-off marked its lock check not
applicable in the clean checkout; it passes in the working tree.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on every
level, takes the slice through global placement with its constraint, supply
and floorplan checks, proves that placed netlist equal to the RTL, and runs
the early sign-off of every level. In a fresh clone of commit 0fb0ff7 with an
empty `HOME` it passed in 24 minutes on an otherwise idle machine. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL |
| `make place` | every level through detailed placement |
| `make -f flow/flow.mk LEVEL-final` | one level through routing, fill, GDS and its timing views |
| `make checks` | the project's own checks (unknown outputs after reset, SLVT share, scan shift, flat timing, floorplan of each placed level) |
| `make signoff` | every level built to GDS from the checkout, each signed off whole, then the own checks; `RECORD=--record` writes `runs/signoff.csv` |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |

`build/` holds every result and is not committed; make it a link to a
folder with room (a routed top needs several GB).

## Tools

The project needs the sign-off command `signoff`, which judges every level
(`signoff/NAME.toml`, including the locked limits `signoff/NAME.limits.toml`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator, KLayout, Python 3, and rumur for the models. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
steps each runs are listed in `tools/README.rst`; everything that names them
stays in `tools/`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification of the levels, partition interfaces, pipelines and memories |
| `doc/interface.rst` | ports, formats, registers and behaviour at the top, enough to verify from |
| `doc/plan_timing.rst` | partition timing budgets derived from the top floorplan |
| `doc/design_review.rst` | review findings, fixes and covering runs |
| `doc/model.rst` | the Murphi models, their sizes, results and counterexamples |
| `doc/verification.rst` | testbench, reference model, runs and coverage |
| `runs/` | records of the runs that decided something, layout pictures and report excerpts |
