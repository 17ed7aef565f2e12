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

Figures come from the routed databases of commit 1fbc012 (layout, flow and
constraints) and the whole sign-off runs of each level on them, excerpted in
`runs/signoff-first-runs.rst` (the partitions' figures are also in
`runs/signoff.csv`), the mutant figures from the CI run of commit 4ec2f80,
and the top's coverage from the testbench of commit bdaeabb. Slack is sign-off's, at the slow corner (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, and hold the worst of the
slow and fast corners. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target (specification) | Slice | Chunk partition | Top | Status |
|---|---|---|---|---|
| Setup at 937.5 MHz, slack >= 0 | +1.9 ps | +8.3 ps | +14.2 ps | met; flat over the hierarchy +31 ps |
| Hold at SS and FF, slack >= 0 | +10.7 ps | +8.4 ps | +7.9 ps | met; flat +9 ps |
| Setup at 975 MHz after the timing ECO | -9.5 ps | -1.1 ps | -6.7 ps | open: ECO not run (flow figures before it) |
| Issue utilization >= 95% | | | 96.31% | met (`workload`) |
| SACK retransmit <= 12 cycles | | | 10 cycles | met (`sack_latency`) |
| SLVT <= 28% of cells | 9.0% | 6.7% | 10.4% | met |
| Utilization: slice 52%, chunk 54% | 51.5% | 52.3% | | near; chunk 1.7 points under |
| Channels <= 12 um, top near 1.3:1 | | | 12.0 um, 365.5 x 280.3 um (1.30:1) | met |
| Static IR drop: top 2.5%, partitions 0.5% | 0.33% | 0.32% | 1.43% | met (estimates, SRAMs at 1.5 mW, partitions at their own runs' power) |
| Routing layers: partitions M1-M6, top M1-M7 | M6 | M6 | M7 | met |
| Cells, about 110,000 in all | 28,708 each | 11,565 | 15,191 | 141,588 placed; see the plan |
| SRAM macros | 7 each | 3 | | 31 |
| Mutants caught >= 85% (control >= 70%) | 80% (75%) | 77% (95%) | 83% (85%) | open: survivors need tests |
| Coverage >= 90% of lines and branches | 99.7%, 99.4% | 100%, 100% | 99.5%, 99.1% | met |


## Status

The RTL is frozen at commit 8502f9d. The design is not signed off. Every
level is routed to GDS at 937.5 MHz and passes sign-off's timing, clock, electrical, layout, grid, IR, DRC, LVS,
equivalence and crossing checks, but no level has a SIGNOFF PASS: the open
items are in `signoff/pending`.

- Mutants: the testbench catches 80% (slice), 77% (chunk partition) and
  83% (top) of the drawn mutants, under the bar of 85%, in the CI run of
  commit 4ec2f80. The
  survivors and the tests that would catch them are listed in
  `doc/verification.rst`.
- The top's `levels` check needs a passing run of each partition, which waits
  on the mutants.
- The 975 MHz timing ECO has not been run. Before it, the levels miss
  1025.6 ps by 1.1 to 9.5 ps at a handful of endpoints.
- The top's scan chains mix `pkt_clk` and `apb_pclk` flip-flops, and shift
  mode times the two clocks as unrelated, so the hold of a chain link between
  them is not checked.

The project's own checks (`make checks`) all pass on the routed levels: no
unknown control output after reset, SLVT share, scan shift through all 24
chains, and flat timing of the whole hierarchy.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on every
level, takes the slice through global placement with its constraint, supply
and floorplan checks, proves that placed netlist equal to the RTL, and runs
the early sign-off of every level. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL |
| `make place` | every level through detailed placement |
| `make -f flow/flow.mk LEVEL-final` | one level through routing, fill, GDS and its timing views |
| `make checks` | the project's own checks (unknown outputs after reset, SLVT share) |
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
