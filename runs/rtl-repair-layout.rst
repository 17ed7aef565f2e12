RTL repair: layout runs
=======================

Commit e98e6e6 changes the RTL of the top (the APB response registers lose
their reset) and of the chunk partition (finished slots are picked in
rotating order). Every level that holds changed logic was laid out again
from synthesis, in all three revisions: the chunk partition and the top at
937.5 MHz, the 975 MHz ECO rounds on those databases, and the derivative's
chunk partition and top at 1025.6 ps. The slices' RTL did not change, and
their DEFs, built again from the same inputs, are byte for byte those of
the first build of this series. Figures are the flow's own reports at the
slow corner (setup) and the worse of both corners (hold), on extracted
wires, unless a line says sign-off.

Chunk partition: outline
------------------------

The rotating pick adds a register of the last pick, a mask of the slots above
it and a second choice ahead of the pick, 474 cells in all. Synthesis grew
from 9,873 to 10,347 cells and the synthesized cell area by 3.2%:

::

   released RTL   cells 9873   area 2430.804   worst slack -22.9120
   repaired RTL   cells 10347  area 2480.084   worst slack -6.5322

Sized again at 54%, the released partition's core grew from 72.36 to
73.44 um a side and its die to 5,715 um2, past the locked die area of 5,495
to 5,610 um2 and past the 12 um channels of the released top, which are at
their limit. ``CORE_SIZE`` now holds the released outline, and the routed
partition fills 54.8% of it against the 54% that the outline was sized for.
The README lists that as open.

The derivative's partition is sized from its own netlist. At its former
``CORE_ASPECT`` of 1.80 the core grew 1.08 um in height, the top's spine with
it, and the derivative's top missed by 29.8 ps on the iss_ready paths. At
1.85 the core keeps its 54.0 um height and grows 2.16 um in width into the
open spine, so the top's outline stays at 325.7 x 253.8 um with its 7.99 um
channels. It fills 54.35% routed.

Released top: spine congestion
------------------------------

The first routed attempt stopped at global route with two tracks over on M4
in three gcells of the spine:

::

   violation type: Horizontal congestion
     comment: capacity:14 usage:16 congestion:2
     bbox = (222.3000, 125.9700) - (222.8700, 126.5400) on Layer -

The gcells lie at the south slices' pins, in a 35 by 20 um window that held
937 cells, 507 of them merge logic, beside the spine's M5 strap at
x = 223.0 um, whose via stacks take M4 tracks. At a placement density of
0.40 one gcell stayed one track over. The top's cells fill about 5% of its
free area, so M4 keeps 10% of its tracks for pin access instead of 15%.
Global routing then had no overflow, and the router no violation.

Derivative's top: the iss_ready paths
-------------------------------------

The derivative's top closed 1025.6 ps in release 1.1 with 1.0 ps (flow) and
10.0 ps (sign-off) on the paths from iss_ready into the issue queue's valid
flags, clock gates and the counters' event flops. With the repaired RTL the
worst end moved from run to run:

::

   chunk partition 1.85, event flops by the counters   u_regs.event_q[2]$_SDFF_PP0_/D          -5.45 (VIOLATED)
   event flops in the east band                        u_issue_queue.valid[0]$_SDFF_PP0_/D    -18.29 (VIOLATED)

The event flops had sat beside the counters, three buffers of wire from the
pin, so they now stand in the east band with the issue queue. The path into
``valid[0]`` then ran through two hold buffers and two AO332 gates, one of
them RVT, and was +0.8 ps at global route before detailed routing took
19 ps from it. A setup margin of 20 ps in repair after the tree and after
global route gave -27.4 ps and was dropped. The remaining miss is closed by
a scripted ECO on the routed database, as the 975 MHz rounds are: the final
step of the derivative's top runs ``eco/mre_top_compact_1.tcl``, threshold
swaps along the failing paths with a 10 ps hold floor. It swapped three
cells:

::

   _09650_ threshold AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL
   _12666_ threshold AO332x2_ASAP7_75t_R AO332x2_ASAP7_75t_L
   hold3456 threshold BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
   after   level    19.4   0.0   0  hold slow 33.0 fast 8.7  SLVT 2630 of 17753 cells (14.8%)

975 MHz rounds
--------------

The chunk partition's first round found the rotating pick's registers under
its 6 ps target outside its named groups and stopped, as it must. The pick
(``read_slot``, ``queue_slot`` and ``last_slot``) is now a group of both
rounds, and the routed partition meets 1025.6 ps with +1.4 ps (flow). The
top met 1025.6 ps before its round (+12.1 ps), and the round changed
nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - This layout (flow's report)
   * - chunk partition, 1066.7 ps
     - +1.6 ps (sign-off), 53.9% routed
     - +7.8 ps, +8.0 ps sign-off, 54.8% routed
   * - chunk partition, 975 MHz rounds
     - +1.0 ps (sign-off)
     - +1.4 ps
   * - top, 1066.7 / 1025.6 ps
     - +16.4 / +18.7 ps (sign-off)
     - +26.4 / +12.1 ps
   * - derivative chunk partition
     - +23.6 ps (sign-off), 53.92% routed
     - +1.9 ps, 54.35% routed
   * - derivative top
     - +10.0 ps (sign-off)
     - +19.4 ps after the closing ECO, hold 8.7 ps

Sign-off figures of every level are in the README and
``runs/signoff-clean-checkout.rst``. Not checked here: the layouts were
built with four and six threads, and the release run builds them again with
the flow's eight.
