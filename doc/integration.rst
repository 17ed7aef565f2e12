Integration notes
=================

Headsail-MRE goes into the NIC as one hard block per port, ``mre_top``. The
block measures 364.6 x 278.1 um in ASAP7 and holds four slice partitions
(``mre_slice``, instances ``u_slice0`` to ``u_slice3``), the chunk partition
(``mre_chunk``, instance ``u_chunk``) and 31 SRAM macros. The NIC sees only
the top's ports. The block is delivered in two revisions with the same RTL,
floorplan, pins, power grid and clock tree: 937.5 MHz (``pkt_clk`` period
1066.7 ps), which is signed off, and 975 MHz (1025.6 ps), made from it by
timing ECO on each level's routed database. Behaviour at the ports and
registers is given in the interface specification.

Figures below come from the sign-off runs of release 1.2, in one clean
checkout of commit 44f57c8 with the release bars (run records, Sign-off from
a clean checkout, "Commit 44f57c8, release 1.2"), unless a paragraph names
another run. They are called the release run below.

Instantiation
-------------

``mre_top`` has no parameters. The sizes are fixed in the package
``mre_pkg`` (``DESTS_PER_SLICE`` = 48, 128 slots, 256 groups), the top
instantiates its partitions without overrides, and each slice takes its index
from a tied ``slice_id``. An RTL simulation compiles ``rtl/mre_pkg.sv`` first,
then the other files under ``rtl/``, the SRAM models under ``models/`` and a
model of the kit's clock-gate cell (``ICGx1_ASAP7_75t_R``), which
``mre_clock_gate`` instantiates. A layout netlist needs the kit's cell models
and the same SRAM models.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Dir
     - Width
     - Clock
     - Edge, layer
   * - Packet clock and reset
     - ``pkt_clk``, ``pkt_rst_n``
     - in
     - 1, 1
     - 
     - west, M4
   * - APB clock and reset
     - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     - 
     - west, M4
   * - Post
     - ``post_valid``, ``post_ready``, ``post_desc``
     - in, out, in
     - 1, 1, 128
     - ``pkt_clk``
     - west, M6
   * - Completion
     - ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data``
     - out, in, out
     - 1, 1, 64
     - ``pkt_clk``
     - west, M6
   * - Issue
     - ``iss_valid``, ``iss_ready``, ``iss_desc``
     - out, in, out
     - 1, 1, 128
     - ``pkt_clk``
     - east, M6
   * - Ack
     - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 64
     - ``pkt_clk``
     - east, M4
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - in, in, in, in, in, out, out, out
     - 1, 1, 1, 12, 32, 32, 1, 1
     - ``apb_pclk``
     - west, M4
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - both (see Scan)
     - west, M4

Every output comes straight from a flip-flop (interface specification,
Clocks and handshakes). ``scan_en`` must be held at 0 in functional mode. In
a NIC without scan, ``scan_en`` and ``scan_in`` are tied to 0 and
``scan_out`` is left open. The RTL ties ``scan_out`` to 0, because the chains
are stitched in the layout and exist only in the layout netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - 937.5 MHz revision
     - 975 MHz revision
     - Shift mode
     - Drives
   * - ``pkt_clk``
     - 1066.7 ps
     - 1025.6 ps
     - 10 ns
     - every level
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - the top's APB bridge

The two clocks are asynchronous. An APB access crosses to the packet side by
a four-phase handshake through two-flop synchronizers, and the constraints
give each direction a bound of one packet period and no hold check. Each
clock has its own tree from its pin. The tree places the mean clock arrival
at the top's registers about 0.4 of a period after the ``pkt_clk`` pin
(Partition timing budgets, Scan and reset), level with the partitions'
registers. The release run measured a port skew at SS of 36.7 ps at the
top, 12.8 ps in the slice and 5.3 ps in the chunk partition.

Resets
------

Both resets are active low and may be asserted at any time, alone or
together, and each stays low for at least four cycles of ``apb_pclk``
(40 ns). Assertion takes effect asynchronously. Each level releases
``pkt_rst_n`` through its own synchronizer (two flops with asynchronous
reset, then two plain flops, so that every synchronous reset inside is
timed), and the top does the same for ``apb_presetn`` and, on the APB side,
for ``pkt_rst_n``. The partitions take the raw ``pkt_rst_n`` from the top.
The table follows the interface specification, Resets.

.. list-table::
   :header-rows: 1

   * - 
     - Packet reset alone
     - APB reset alone
   * - State cleared
     - every chunk, slot, destination and timer, the control registers
       (``CTRL``, ``TIMEOUT``, ``RETRY_LIMIT``, the select and data
       registers) and the counters. Group rows stay in RAM but are valid
       only once written again.
     - the APB side only. Traffic goes on with the last configuration.
   * - Ports
     - ``post_ready``, ``ack_ready``, ``iss_valid`` and ``cmpl_valid`` may
       still be high at the first three ``pkt_clk`` edges after the
       assertion, and a transfer there is discarded. From the fourth edge
       they are low until the release.
     - ``apb_pready`` may still be high at the first three ``apb_pclk``
       edges after the assertion, and an access answered there has taken
       effect. From the fourth edge it is low until the first access after
       the release is answered.
   * - APB access during the reset
     - With S the edge that samples the access's setup phase, it is served
       when ``pkt_rst_n`` rises before edge S+1, and ends with
       ``apb_pslverr`` after exactly six wait states, with no effect, when
       it rises at or after S+2. Between, either may come. An access pending
       when the reset asserts ends with ``apb_pslverr``, unless the packet
       domain had already performed it.
     - An access in progress ends. One pending in the packet domain is
       completed there or discarded, and its effect is not reported. A write
       whose setup edge comes less than three ``apb_pclk`` edges after the
       assertion may still take effect, with the value written.
   * - After the release
     - ``ack_ready`` is high from the sixth edge after the release (the
       seventh when the release is taken one edge late). The first APB
       access is served normally. ``post_ready`` rises from the sixth
       ``pkt_clk`` edge after edge S+1 of a write of ``CTRL.enable`` = 1, and
       is high once that write has completed.
     - The APB side takes accesses from the fifth edge after the release
       (or the sixth). An access started earlier is held and served.

After a packet reset the destinations are unconfigured and ``TIMEOUT`` and
``RETRY_LIMIT`` are back at 64 and 4. Software configures each destination
again (``DST_SEL``, ``DST_QP``, ``DST_PSN``, then ``DST_CTRL``), writes every
group row it uses, and sets ``CTRL.enable`` last. No timeout fires in the
first 512 cycles, while the timer RAM is cleared, and the release counts as
a re-arming event of every destination, so one that gets no credit times out
within the window that the interface specification gives from it (Timeouts
and failure). After an APB reset alone nothing has to be configured
again, but software should repeat a write that the reset may have cut,
because its effect is not reported.

Port timing
-----------

The budgets at the top's ports are the specification's. Each is the share of
the period that the NIC may spend outside the block, set alike as input and
output delay. The delays count from the mean clock arrival at the top's
registers, not from the clock pin. The NIC's registers on these interfaces
should therefore be clocked level with the engine's, and any difference
between the two moves the budget by the same amount. Every minimum input and
output delay is 0, and the hold figures rest on it. The constraints add 30 ps
of setup and 8 ps of hold uncertainty and a 5% derate on cells and wires (10%
on the SRAMs, whose views are typical only). The budgets scale with the
period, except those timed against ``apb_pclk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside share
     - 1066.7 ps
     - 1025.6 ps
   * - Issue
     - ``iss_ready`` in, ``iss_valid`` and ``iss_desc`` out
     - ``pkt_clk``
     - 65%
     - 693 ps
     - 667 ps
   * - Ack
     - ``ack_valid`` and ``ack_data`` in, ``ack_ready`` out
     - ``pkt_clk``
     - 40%
     - 427 ps
     - 410 ps
   * - Post and completion
     - ``post_*`` and ``cmpl_*``
     - ``pkt_clk``
     - 45%
     - 480 ps
     - 462 ps
   * - APB
     - every ``apb_*`` port but the clock and reset
     - ``apb_pclk``
     - 50%
     - 5,000 ps
     - 5,000 ps
   * - Scan, packet chains
     - ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``pkt_clk``
     - 50%
     - 533 ps
     - 513 ps
   * - Scan, APB chain
     - ``scan_in[23]``, ``scan_out[23]``
     - ``apb_pclk``
     - 50%
     - 5,000 ps
     - 5,000 ps
   * - Packet reset
     - ``pkt_rst_n``
     - ``pkt_clk``
     - 50%, and at most one period from the pin to the synchronizers
       (1.5 periods to the partitions' pins), no hold check
     - 533 ps
     - 513 ps
   * - APB reset
     - ``apb_presetn``
     - ``apb_pclk``
     - 50%, and at most 10 ns from the pin, no hold check
     - 5,000 ps
     - 5,000 ps
   * - Every port in shift mode
     - 
     - both at 10 ns
     - 50%
     - 5,000 ps
     - 5,000 ps

Sign-off holds ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``)
and does not time it. The layout gave it nine packet periods, since it
changes only between shift and capture.

The views assume the same driver and load on every port of every level, in
the sign-off entries (``driver``, ``load_ff``) and in the constraints
(``set_driving_cell``, ``set_load``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Assumed
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R`` (output ``Y``)
   * - every output
     - a load of 10 fF

The partitions' Liberty views are written without that driver, which would
otherwise count the clock pin's driver into every arc.

One port has the least setup margin at the 937.5 MHz revision.
``iss_ready`` reaches the issue queue's three clock gates in the same cycle,
and the worst setup path of flat timing in the release run starts there
(+39 ps). Input hold is taken at the minimum delay of 0, so a source clocked
earlier than the engine's registers spends the hold slack of its inputs at
once. The top's worst hold in the release run, +10.3 ps, is a scan link
between two of its own registers.

Sign-off figures
~~~~~~~~~~~~~~~~

The 937.5 MHz revision, from the release run. Setup is at the slow
corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and
hold is the worse of the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Chunk partition
     - Top
   * - Setup slack at 1066.7 ps
     - +20.2 ps
     - +8.0 ps
     - +33.4 ps
   * - Hold slack
     - +6.9 ps
     - +9.9 ps
     - +10.3 ps
   * - Power, workload at TT
     - 21.04 mW
     - 12.48 mW
     - 99.06 mW
   * - Cells placed
     - 28,958
     - 12,041
     - 15,771

The top's power counts each partition at its own run's figure and stands for
the whole engine. Before the timing ECO, the flow read setup at
1025.6 ps as -1.9 ps (slice), -10.3 ps (chunk partition) and -6.0 ps (top),
in the run "utilization targets, APB scan chain" of the Runs table. The
975 MHz revision was signed off in the release run, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Chunk partition
     - Top
   * - Setup slack at 1025.6 ps
     - +7.9 ps
     - +2.0 ps
     - +19.0 ps
   * - Hold slack
     - +6.9 ps
     - +9.9 ps
     - +10.3 ps
   * - Power, workload at TT
     - 21.38 mW
     - 12.75 mW
     - 100.73 mW

Outline, pins and supply
------------------------

The die is 364.6 x 278.1 um (1.31:1, 101,397 um2), as the floorplan check of
the release run reported. Slices 0 and 1 stand north of a 40 um spine
and slices 2 and 3 south of it, mirrored, with the chunk partition at the
spine's east end and 12 um channels between partitions. The issue queue sits
in a 26 um band between the chunk partition and the east edge. The core stands
1.08 um inside the die, so that only the M9 straps reach the die edge.

The west pins (post, completion, APB, scan, both clocks and both resets) lie
within the height of the spine, in the middle of the west edge. The issue and
ack pins lie on the east edge within the height of the chunk partition. Pins
are on M4 and M6 only, as the port table gives, and each interface's pins are
grouped in order. The floorplan check of the release run passed pin
sides and layers at every level. Inside the block, signals route up to M7 and
power uses M7 to M9. The partitions route on M1 to M6 and take their supply
on M6.

The block has one supply pair (VDD and VSS) and no power domains. Its supply
pins are the M9 straps. M8 and M9 straps are 1.6 um wide and repeat every
12.5 um for each rail. They were brought from 25 um to 12.5 um in Top:
routing around the chunk partition, where the drop with estimated partition
power read 4.1% to 4.4%. M7 straps cross the partitions and meet their M6
supply pins.

The IR figure rests on bumps at a 50 um pitch for each rail, VSS about half a
pitch from VDD in both directions, each 16 um pad over two M9 straps of its
rail with nine feed points along each strap. The top's sign-off feeds the grid
at these points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Feed points
     - Pad centres (um from the lower left corner)
   * - VDD
     - 42 (7 across, 6 up)
     - 756
     - x = 15.5 + 50i, y = 11.1 + 50j (i = 0 to 6, j = 0 to 5)
   * - VSS
     - 35 (7 across, 5 up)
     - 630
     - x = 37.3 + 50i, y = 36.1 + 50j (i = 0 to 6, j = 0 to 4)

The NIC's bump map has not been applied. A map that feeds these straps less
densely must be run through the static IR check again.

The specification's static drop limit is 3% from the bumps to any cell.
Because a partition's drop adds to the top's, the limit is shared out as 2.5%
for the top (bumps to the partitions' M6 pins and the top's own cells) and
0.5% inside each partition (plan, Floorplan). Each partition's run takes ideal
supplies at its M6 pins. The top's run takes them at the feed points above,
with each partition at its own run's power and each SRAM at 1.5 mW on top of
its Liberty power.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - 937.5 MHz (release run)
     - 975 MHz
   * - top
     - 2.5%
     - 1.48%
     - 1.50%
   * - slice
     - 0.5%
     - 0.33%
     - 0.35%
   * - chunk partition
     - 0.5%
     - 0.33%
     - 0.34%
   * - worst sum, top and one partition
     - 3%
     - 1.81%
     - 1.85%

The compact derivative
----------------------

The derivative (plan, Compact derivative) is a second layout of the same RTL
for the 975 MHz chip, built at 1025.6 ps from synthesis on. Its ports,
function, modes, clocks, resets, port budgets and supply are those of the
block above. What changes for the chip is the outline, the pin positions and
the views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1 (975 MHz)
     - Derivative
   * - Die
     - 364.6 x 278.1 um, 101,397 um2, 1.31:1
     - 325.7 x 253.8 um, 82,670 um2, 1.28:1
   * - West pins (post, completion, APB, scan, clocks, resets)
     - 330 pins at y = 119.1 to 144.0 um, M4 (134) and M6 (196)
     - 330 pins at y = 90.9 to 163.0 um, M4 (328) and M6 (2)
   * - East pins (issue, ack)
     - 195 pins at y = 105.5 to 175.1 um, M4 (65) and M6 (130)
     - 195 pins at y = 102.0 to 148.2 um, M4 (65) and M6 (130)
   * - Supply pins
     - M9 straps every 12.5 um for each rail
     - the same straps, cut to the smaller die
   * - Views
     - ``build/handoff/975/LEVEL/``
     - ``build/handoff/compact/LEVEL/``

The pins stay on the same edges, in the same order within each interface, so a
NIC floorplan that reaches them from the west and east keeps its routing plan.
Their coordinates move, and the west pins now spread over 72 um instead of 25
um, so the derivative's LEF replaces the released one. The two layouts are not
interchangeable as cells.

The bump plan is the released one, cut to the derivative's die: pads at a
50 um pitch for each rail over two M9 straps of their rail, nine feed points
along each strap. It gives 35 VDD pads (630 feed points) and 30 VSS pads
(540). The IR limits and their split between the top and the partitions are
unchanged.

Inside, the chunk partition stands in the spine at its east end, under
slices 1 and 3, which are mirrored east to west so that all four slices'
pins meet in the middle of the die. Nothing of the block's wiring crosses the
chunk partition east to west. That is of no concern to the chip, because the
block's M7 and upper layers are its own.


Scan
----

Scan shifts 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. Each
partition stitches four chains that start and end beside its ports, and the
top passes them straight through. The top has four chains of its own. Chain
23 holds only the 87 ``apb_pclk`` flops, so that no chain link joins the two
clock trees, and its ports are timed against ``apb_pclk``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops per chain
     - Inverting
   * - 0 to 3
     - ``u_chunk``
     - ``pkt_clk``
     - 583, 583, 583, 584
     - 0, 1 and 2
   * - 4 to 7
     - ``u_slice0``
     - ``pkt_clk``
     - 1,119 each
     - all
   * - 8 to 11
     - ``u_slice1``
     - ``pkt_clk``
     - 1,119 each
     - all
   * - 12 to 15
     - ``u_slice2``
     - ``pkt_clk``
     - 1,119 each
     - all
   * - 16 to 19
     - ``u_slice3``
     - ``pkt_clk``
     - 1,119 each
     - all
   * - 20 to 22
     - top
     - ``pkt_clk``
     - 1,122, 1,122, 1,123
     - 22
   * - 23
     - top
     - ``apb_pclk``
     - 87
     - 23

The lengths and the inversion (a chain marked inverting returns the
complement of the bits shifted in) are those of the scan-shift check of
``make checks`` on the routed levels of the release run. Its full line is
``scan mre_top PASS 24 chains, 583/583/583/584 1119/1119/1119/1119 ...
1122/1122/1123/87 flops``.
The longest chain takes 1,123 shift cycles. The same lengths can be traced
again from any layout netlist by the chain tracer that the check runs
(``scripts/scan_chains.py``).

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. The check
drove both clocks from one test clock and held both resets released. The
reset synchronizers and the two plain flops behind each are not scanned,
because no ASAP7 scan flop has an asynchronous reset. Clock gates open on
``scan_en``.

Hand-off views
--------------

``make handoff`` writes every view of each level under
``build/handoff/REVISION/LEVEL/``, with ``REVISION`` 937p5 or 975 and
``LEVEL`` ``mre_top``, ``mre_slice`` or ``mre_chunk``. The NIC needs the top's
views. The partitions' views serve a hierarchical chip flow and debugging.

.. list-table::
   :header-rows: 1

   * - View
     - Serves
   * - GDS
     - the chip's GDS merge and its DRC and LVS. The top's GDS contains the
       partitions' layouts.
   * - LEF
     - the chip floorplan, placement and routing (outline, signal pins, M9
       supply pins, obstructions)
   * - Liberty, slow (0.63 V, 100 C), typical (0.70 V, 25 C) and fast
       (0.77 V, 0 C)
     - chip timing with the block as one cell. Slow for setup, fast for
       hold, typical for checks at the typical corner.
   * - Netlist with physical cells (taps, fill, decaps)
     - chip LVS and physical verification
   * - Netlist without physical cells
     - gate-level simulation, equivalence checking, scan pattern generation
       and flat timing with the SPEF
   * - SPEF
     - flat timing of the chip through the block, with the netlist
   * - SDC, ``func`` and ``shift``
     - the block's own timing in each mode at the revision's period, and the
       port budgets above

What the views leave out
------------------------

* The SRAMs are the kit's placeholder macros (``fakeram7_128x64``,
  ``fakeram7_256x32``, ``fakeram_256x64``, ``fakeregfile_64x64``). Their
  timing views are typical only and the constraints derate them by 10%.
  Every figure that rests on them is an estimate. Their power is their
  Liberty power, charged only on accesses because every SRAM clock is gated,
  plus 1.5 mW each. The GDS holds them as empty cells.
* The Liberty views are extracted timing models. They carry setup and hold at
  the input pins, clock-to-output at the output pins and the clock tree's
  insertion delay, and no arc inside the level beyond its ports. Paths inside
  a level are signed off only in that level's own run. The views carry no
  power tables, and the recorded power figures stand for the block.
* Flat timing of the whole hierarchy reads hold inside a partition a few ps
  worse than the partition's own run reads the same paths, and every level
  therefore repairs hold to 10 ps. The worst flat hold of the release run
  was +11 ps, on a scan link from the top's completion stage into its post
  stage. In the same flat check the worst hold inside the chunk partition
  was +13 ps and inside each slice +12 ps, at the fast corner.
  Timing the chip on the Liberty views alone cannot show this.
* The constraints find the reference register for the budgets with a
  procedure of the sign-off command (``at_mean_arrival``). A flow without
  that command needs the reference pin written out in the SDC it reads.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Check
     - 937.5 MHz
     - Run
     - 975 MHz
   * - Whole sign-off of each level, ``func`` and ``shift``, SS, TT and FF,
       extracted wires
     - PASS at every level
     - release run (44f57c8)
     - PASS at every level, with the frozen check
   * - Release bars (``signoff run --release``), nothing open
     - PASS at every level
     - release run
     - PASS at every level
   * - Flat timing of the hierarchy, SS setup and FF hold
     - PASS, +39 ps and +11 ps
     - own checks of the release run
     - PASS, +19 ps and +11 ps at 1025.6 ps
   * - Scan shift through all 24 chains of the layout netlists
     - PASS
     - own checks of the release run
     - PASS
   * - No unknown control output after reset, four-state simulation
     - PASS
     - own checks of the release run
     - the same RTL, checked once
   * - SLVT share (limit 28%)
     - 9.2%, 5.6%, 4.3%
     - own checks of the release run
     - 9.2%, 5.8%, 4.3%
   * - Floorplan of each placed level (utilization, outline, keep-outs, pin
       sides and layers, scan)
     - PASS
     - own checks of the release run
     - PASS on the routed layouts, the placed utilization aside
   * - Testbench, twelve runs on the RTL and at gate level in sign-off
     - PASS
     - release run (testbench of e05a964)
     - PASS

Not run, or not judged:

* Antenna rules, which the kit does not have, and the fault check, which
  sign-off marked not applicable. No scan patterns were generated.
* Power-aware checks. The block has one supply and no power domains or
  isolation to check.
* A real bump map. The IR figures rest on the assumed bumps above.
* Dynamic IR drop. Every IR figure is static.
* Crosstalk. Timing has no signal-integrity analysis.
* Device-level LVS. The kit has no LVS deck, and sign-off traces the metal
  and vias to the cells' pins without extracting devices.
* Real SRAM views. Every figure that rests on the placeholder macros is an
  estimate.
