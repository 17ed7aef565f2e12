Runs
====

One row per run that decided something. Timing is at the slow corner with
5% OCV and the specification's uncertainty, hold at the fast corner, both
from the flow's own report unless the row says sign-off. Area is standard
cell area (taps, fill and macros left out). Rows of the compact
derivative give the figure at 1025.6 ps only, its only period.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS 1066.7 / 1025.6 ps
     - TNS 1066.7 ps
     - Hold
     - Overflow
     - Router DRC
     - Area um2
   * - first placement, 64 destinations
     - ff9869e
     - slice
     - placement
     - -207.2 / -248.3
     - -1,032
     - +12.8
     - 
     - 
     - 
   * - fan-out repair
     - 799db7d
     - slice
     - placement
     - -15.7 / -56.8
     - -984
     - +12.4
     - 
     - 
     - 
   * - 48 destinations
     - 6980246
     - slice
     - placement
     - +29.4 / -9.2
     - 0
     - +11.2
     - 
     - 
     - 
   * - first placement
     - 5c7a773
     - chunk
     - placement
     - +6.4 / -5.9
     - 0
     - +4.3
     - 
     - 
     - 
   * - first placement
     - 758bf95
     - top
     - placement
     - +38.1 / +23.7
     - 0
     - +41.0
     - 
     - 
     - 
   * - TX store window
     - 8502f9d
     - chunk
     - final
     - -13.0 / -21.2
     - -27.5
     - -29.4
     - 0
     - 0
     - 1,734.6
   * - TX store budget 75%/10%
     - 6fa8e9e
     - chunk
     - final
     - +11.6 / +2.7
     - 0
     - +5.7
     - 0
     - 0
     - 1,727.0
   * - first routing, 48 destinations
     - 6980246
     - slice
     - global route
     - -10.5 / -40.5
     - 
     - +10.0
     - 2
     - 
     - 4,144
   * - layer reserves before global route
     - 1fbc012
     - slice
     - final
     - +3.6 / -9.5
     - 0
     - +11.2
     - 0
     - 0
     - 4,106.9
   * - chunk pins regrouped
     - 1fbc012
     - chunk
     - final
     - +8.3 / -1.1
     - 0
     - +9.4
     - 0
     - 0
     - 1,717.6
   * - first routing
     - 1fbc012
     - top
     - global route
     - -13.3
     - 
     - 
     - 203 to 476
     - 
     - 
   * - 12 um channels, straps off partitions
     - 1fbc012
     - top
     - final
     - +7.7 / -6.7
     - 0
     - +9.2
     - 0
     - 0
     - 2,336.1
   * - sign-off, whole run
     - 1fbc012
     - slice
     - sign-off
     - +1.9 (sign-off)
     - 0
     - +10.7
     - 0
     - 0
     - 4,106.9
   * - sign-off, whole run
     - 1fbc012
     - chunk
     - sign-off
     - +8.3 (sign-off)
     - 0
     - +8.4
     - 0
     - 0
     - 1,717.6
   * - square slice core at 52%
     - 29319e0, square slice
     - slice
     - global route (stopped)
     - -10.4 / -18.6
     - -39.9
     - +11.4
     - 1
     - 
     - 
   * - utilization targets, APB scan chain
     - 29319e0
     - slice
     - final
     - +6.3 / -1.9
     - 0
     - +6.3
     - 0
     - 0
     - 4,145.0
   * - utilization targets, APB scan chain
     - 29319e0
     - chunk
     - final
     - +1.5 / -10.3
     - 0
     - +10.2
     - 0
     - 0
     - 1,723.1
   * - utilization targets, APB scan chain
     - 29319e0
     - top
     - final
     - +8.3 / -6.0
     - 0
     - +3.4
     - 0
     - 0
     - 2,368.8
   * - make signoff, clean checkout
     - 29319e0
     - slice
     - sign-off, PASS
     - +20.2 (sign-off)
     - 0
     - +6.9
     - 0
     - 0
     - 4,145.0
   * - make signoff, clean checkout
     - 29319e0
     - chunk
     - sign-off, PASS
     - +1.6 (sign-off)
     - 0
     - +9.7
     - 0
     - 0
     - 1,723.1
   * - make signoff, clean checkout
     - 29319e0
     - top
     - sign-off, FAIL (crossings, stale pending rows)
     - +16.4 (sign-off)
     - 0
     - +3.6
     - 0
     - 0
     - 2,368.8
   * - make signoff, clean checkout
     - 5645382
     - slice, chunk, top
     - sign-off, PASS at every level
     - +20.2 / +1.6 / +16.4 (sign-off)
     - 0
     - +6.9 / +9.7 / +3.6
     - 0
     - 0
     - 4,145.0 / 1,723.1 / 2,368.8
   * - sign-off at 1025.6 ps of the 937.5 MHz layouts, before any round
     - ce57273
     - slice, chunk, top
     - sign-off, slack only
     - +7.9 / -9.1 / +2.0 at 1025.6 (sign-off)
     - 0 / -61.8 / 0 at 1025.6
     - +6.9 / +9.7 / +3.6
     - 
     - 
     - 
   * - ECO round 1, threshold swaps (37 cells)
     - f040f2c
     - chunk
     - ECO round, extracted
     - -1.6 at 1025.6
     - -8.2 at 1025.6
     - +10.2
     - 
     - 
     - 1,723.1
   * - ECO round 2, first try without the flow's barred cells, discarded
     - 
     - chunk
     - ECO round in a scratch folder
     - -0.4 at 1025.6, constraints read before the wires
     - -0.8 at 1025.6
     - +10.2
     - 0
     - 0
     - 
   * - ECO round 2, sizing (7 cells), incremental route
     - f040f2c
     - chunk
     - ECO round, routed, extracted
     - -1.5 at 1025.6
     - -1.5 at 1025.6
     - +10.2
     - 0
     - 0
     - 1,722.9
   * - ECO round 1, threshold swaps (12 cells)
     - f040f2c
     - slice
     - ECO round, extracted
     - -1.9 at 1025.6
     - -1.9 at 1025.6
     - +6.3
     - 
     - 
     - 4,145.0
   * - ECO round 1 on the partitions' 975 MHz views, threshold swaps (4 cells)
     - f040f2c
     - top
     - ECO round, extracted
     - +13.1 at 1025.6
     - 0 at 1025.6
     - +3.4
     - 
     - 
     - 2,368.8
   * - sign-off of chunk round 1 alone, intermediate layout
     - f040f2c
     - chunk
     - sign-off, slack and logic only, FAIL
     - -0.2 at 1025.6 (sign-off)
     - -0.4 at 1025.6
     - +9.7
     - 
     - 
     - 
   * - first sign-off of the 975 MHz top, working tree
     - f040f2c
     - top
     - sign-off without DRC, FAIL: LVS (stream without LVT and SLVT views)
     - +18.7 at 1025.6 (sign-off)
     - 0
     - +3.6
     - 
     - 
     - 2,368.8
   * - make signoff of both revisions from a clean checkout
     - dad85b6
     - slice, chunk, top, each at 937.5 and 975 MHz
     - sign-off, PASS at every level of both revisions
     - +20.2 / +1.6 / +16.4; at 1025.6: +7.9 / +1.0 / +18.7 (sign-off)
     - 0
     - +6.9 / +9.7 / +3.6 in both
     - 0
     - 0
     - 4,145.0 / 1,723.1 / 2,368.8; 975: 4,145.0 / 1,722.9 / 2,368.8
   * - make signoff of both revisions from a clean checkout, runs side by side
     - 6117927
     - slice, chunk, top, each at 937.5 and 975 MHz
     - sign-off, PASS at both partitions of both revisions; FAIL at both tops (levels, and power and IR at 975 MHz: the tops' runs started before their partitions' runs had ended)
     - +20.2 / +1.6 / +16.4; at 1025.6: +7.9 / +1.0 / +18.7 (sign-off)
     - 0
     - +6.9 / +9.7 / +3.6 in both
     - 0
     - 0
     - 4,145.0 / 1,723.1 / 2,368.8; 975: 4,145.0 / 1,722.9 / 2,368.8
   * - release 1.0: make signoff of both revisions from a clean checkout, then the release bars on all six
     - e663d8a
     - slice, chunk, top, each at 937.5 and 975 MHz
     - sign-off PASS at every level of both revisions, own checks PASS; release bars PASS at every level, nothing open
     - +20.2 / +1.6 / +16.4; at 1025.6: +7.9 / +1.0 / +18.7 (sign-off)
     - 0
     - +6.9 / +9.7 / +3.6 in both
     - 0
     - 0
     - 4,145.0 / 1,723.1 / 2,368.8; 975: 4,145.0 / 1,722.9 / 2,368.8
   * - derivative slice, first layout
     - after 3a30841
     - slice (compact)
     - routed
     - -0.8
     - -0.8
     - -13.5 (scan_in to first flops)
     - 2 gcells, unreported
     - 0
     - 4,166.7
   * - derivative chunk partition, first layout
     - after 3a30841
     - chunk (compact)
     - routed
     - +15.1
     - 0
     - -2.7
     - 0
     - 0
     - 1,690.3 (53.2% routed)
   * - derivative slice, budgets derived again
     - after 3a30841
     - slice (compact)
     - routed
     - +20.7
     - 0
     - +7.5
     - 0
     - 0
     - 4,153.4
   * - derivative chunk partition, growth 1.22
     - after 3a30841
     - chunk (compact)
     - routed
     - +9.7
     - 0
     - +5.1
     - 0
     - 0
     - 1,700.8 (54.6% routed)
   * - derivative top, mirrored slices by place_macro
     - after 3a30841
     - top (compact)
     - floorplan, MPL-0005
     - 
     - 
     - 
     - 
     - 
     - 
   * - derivative slice, M5 pins over 30 um
     - dd3be3f
     - slice (compact)
     - routed
     - +21.3
     - 0
     - +10.7
     - 0
     - 0
     - 4,153.0
   * - derivative chunk partition, growth 1.24
     - dd3be3f
     - chunk (compact)
     - routed
     - +24.2
     - 0
     - +7.1
     - 0
     - 0
     - 1,696.1 (53.9% routed)
   * - derivative top, RVT issue queue gates
     - after dd3be3f
     - top (compact)
     - routed
     - -21.7
     - -22.1
     - +5.1
     - 0
     - 0
     - 2,419.7
   * - derivative top, SLVT gates, no port buffer on iss_ready
     - dd3be3f
     - top (compact)
     - routed; sign-off FAIL electrical (port buffer)
     - +5.9
     - 0
     - +5.2
     - 0
     - 0
     - 2,425.6
   * - derivative top, port buffer kept, two late buffers a gate
     - 3084b8a
     - top (compact)
     - routed
     - +1.0
     - 0
     - +6.8
     - 0
     - 0
     - 2,498.5
   * - derivative sign-off of every check but mutants, coverage and the top's DRC, with --record
     - 3084b8a
     - slice, chunk, top (compact)
     - sign-off PARTIAL, nothing failed
     - +21.6 / +23.6 / +10.0 (sign-off)
     - 0
     - +11.0 / +6.9 / +8.3
     - 0
     - 0
     - 4,153.0 / 1,696.1 / 2,498.5
   * - chunk partition sized again at 54%, repaired RTL
     - e98e6e6
     - chunk
     - routed
     - +3.7 / -4.5
     - 0
     - +10.5
     - 0
     - 0
     - 1,762.0 (core 73.44 um, die 5,715 um2)
   * - chunk partition, released outline held
     - 94fa953
     - chunk
     - final
     - +7.8 / -1.4
     - 0
     - +10.1
     - 0
     - 0
     - 1,765.8 (54.8% routed)
   * - chunk partition, 975 MHz rounds with the pick group
     - 94fa953
     - chunk (975)
     - final
     - / +1.4
     - 0
     - +10.1
     - 0
     - 0
     - 
   * - top, repaired RTL, density 0.45
     - e98e6e6
     - top
     - global route, stopped
     - +4.0 / -13.1
     - 0
     - +6.4
     - 2 (3 gcells)
     - 
     - 
   * - top, density 0.40
     - e98e6e6
     - top
     - global route, stopped
     - +17.4 / -0.9
     - 0
     - +11.2
     - 1 (1 gcell)
     - 
     - 
   * - top, density 0.40, M4 reserve 10%
     - 94fa953
     - top
     - final
     - +26.4 / +12.1
     - 0
     - +11.0
     - 0
     - 0
     - 2,392.7
   * - derivative chunk partition, CORE_ASPECT 1.80
     - e98e6e6
     - chunk (compact)
     - final
     - / +12.4
     - 0
     - +7.9
     - 0
     - 0
     - 1,755.5 (54.0% routed)
   * - derivative top on it
     - e98e6e6
     - top (compact)
     - final
     - / -29.8
     - -115.1
     - +5.7
     - 0
     - 
     - 2,583.5
   * - derivative chunk partition, CORE_ASPECT 1.85
     - 94fa953
     - chunk (compact)
     - final
     - / +1.9
     - 0
     - +12.4
     - 0
     - 0
     - 1,781.7 (54.35% routed)
   * - derivative top on it
     - e98e6e6
     - top (compact)
     - final
     - / -5.5
     - -6.3
     - +5.4
     - 0
     - 
     - 
   * - derivative top, event flops in the east band
     - e98e6e6
     - top (compact)
     - final
     - / -18.3
     - -18.3
     - +8.7
     - 0
     - 
     - 
   * - derivative top, setup margin 20 ps
     - e98e6e6
     - top (compact)
     - final
     - / -27.4
     - -43.0
     - +8.0
     - 0
     - 
     - 
   * - derivative top, closing ECO of three threshold swaps
     - 94fa953
     - top (compact)
     - final
     - / +19.4
     - 0
     - +8.7
     - 0
     - 0
     - 2,543.2

Records: the first synthesis and slice sizing, the first placement of every
level, the first testbench runs, the chunk partition's TX store window, the
slice's global-route overflow, the top's routing, the sign-off runs, the
utilization targets with the top's APB scan chain, and the make signoff runs
from a clean checkout, the timing ECO rounds of the 975 MHz revision,
release 1.0, the time of CI, release 1.0.1, the compact derivative's layout runs, and the layout runs of
the RTL repair.
