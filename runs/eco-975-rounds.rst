Timing ECO rounds of the 975 MHz revision
=========================================

The late change raises ``pkt_clk`` from 937.5 MHz to 975 MHz (1025.6 ps).
The 975 MHz revision starts from each level's routed 937.5 MHz database
(commit ce57273, layouts identical to the signed-off ones of 5645382) with
the RTL, floorplan, pins, power grid and clock tree frozen. Every port budget
is a share of the period in the constraints, so it scales with the
``PKT_PERIOD_PS`` setting that the rounds and the 975 MHz configurations
pass.

Before any round, sign-off's timing of the 937.5 MHz layouts at 1025.6 ps
(``--only slack,clocks,electrical``, the top on the partitions' 937.5 MHz
views) read:

::

   mre_slice  setup +7.9 ps   hold +6.9 ps
   mre_chunk  fail setup/func/SS: -0.009103 ns, cfg_timeout[10] to u_timer.timeout_limit[7]$_SDFF_PP0_/D;
              15 of 4827 endpoints miss, by 0.06176 ns in all          hold +9.7 ps
   mre_top    setup +2.0 ps (iss_ready to u_issue_queue.valid[0])     hold +3.6 ps (ack_data[24] into u_chunk)

How a round works
-----------------

A round is a script on the previous round's database (``eco/LEVEL_N.tcl``),
which ``make eco`` runs in order, the partitions first and the top on their
975 MHz views. It loads both corners, the constraints at 1025.6 ps and the
start's extracted wires, and reads the constraints again once the wires are
in, because the port budgets count from the registers' mean clock arrival.
It names the path groups it works on and stops if any endpoint under the
target (6 ps at the slow corner) falls outside them. Then it moves cells:

* Threshold swaps (``eco/vt_swap.tcl``). On each failing path the slowest
  stage goes one flavour faster (RVT to LVT, LVT to SLVT). ASAP7's flavours
  differ only in their implant layers, so footprint, pins and wires stay. A
  swap that leaves hold through the cell under 10 ps at either corner is
  taken back.
* Sizing and buffering (``repair_timing -sequence {size buffer}``) where
  every stage is SLVT already, with the new and resized cells legalized
  while every other cell is locked, the wires of their nets taken out, and
  an incremental global and detailed route.

Registers, the clock tree and the dont_touch reset buffers never change.
Every cell on a path from ``ack_data`` keeps its flavour and size, because
the top's hold at those chunk pins is 3.6 ps against the chunk's view. Fill
is laid again, the database and DEF written, and the wires extracted. The
after-figures below come from that extraction.

The round figures are from the rounds' own timing (slow corner, 5% OCV and
the specification's uncertainty, two corners in one session), which reads
up to a few ps more pessimistic than sign-off's one-corner sessions. Sign-off's
figures of the final layouts are given for each level.

Chunk partition, round 1: threshold swaps
-----------------------------------------

Every endpoint under the target lay on a path from an input port whose
budget is a share of the period: the configured timeout into the timer's
limit registers, ``post_valid`` into the post queue, ``ack_valid`` into the
ack head and skid registers, ``cmpl_ready`` into the completion flags and
the store's enable, ``txr_valid`` into the TX store's clock gate (the TX
store address window), and ``scan_in`` into the first flop of a chain with
``scan_out[0]`` from the last. 37 cells were swapped.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - timeout configuration
     - -10.3
     - -56.7
     - +6.4
     - 0
   * - post port inward
     - -7.1
     - -11.8
     - +8.3
     - 0
   * - ack port inward
     - -1.6
     - -5.4
     - -1.6
     - -5.4
   * - completion ready inward
     - -1.3
     - -1.3
     - -1.3
     - -1.3
   * - TX store address window
     - +2.5
     - 0
     - +2.5
     - 0
   * - scan ports
     - -6.8
     - -8.2
     - -1.5
     - -1.5
   * - level
     - -10.3
     - -83.5
     - -1.6
     - -8.2

Hold went from +33.2 to +26.3 ps at the slow corner and stayed at +10.2 ps
at the fast one. SLVT rose from 831 to 848 of 11,633 cells (7.1% to 7.3%).
The ack, completion and TX store paths did not move: their cells were SLVT
already, and the ack path's slowest gate (an AO331 into each head register)
also carries ``ack_data``.

Chunk partition, round 2: sizing and buffering
----------------------------------------------

The paths left each spend most of their time in one stage that drives a
wide enable: an AND2x6 from ``ack_valid`` into 29 head registers, an OR2x6
from ``cmpl_ready`` into 28 flags, and an OR2x6 from ``txr_valid`` into the
store's gate. The repair resized 7 cells (two stages up, the side loads of
the critical nets down) and added no buffer, legalized them with every other
cell locked, and rerouted their 8 nets; the router ended with no violation.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - ack port inward
     - -1.6
     - -5.4
     - +0.1
     - 0
   * - completion ready inward
     - -1.3
     - -1.3
     - -0.0
     - -0.0
   * - TX store address window
     - +2.5
     - 0
     - +2.5
     - 0
   * - scan ports
     - -1.5
     - -1.5
     - -1.5
     - -1.5
   * - level
     - -1.6
     - -8.2
     - -1.5
     - -1.5

Hold +26.4 ps slow and +10.2 ps fast, SLVT 848 cells (7.3%). The repair
stopped short of the 6 ps target: with the registers and the ``ack_data``
cone frozen and every stage SLVT, no further size or buffer gained. The
first try of this round, in a scratch folder, left out the flow's list of
barred cells and picked xp33, xp5 and HB1xp67 cells that the flow never
uses. It was discarded, and the round takes the flow's list.

Sign-off of round 1 alone, as an intermediate layout (``--only
slack,frozen,equiv,rtl,structure,electrical``), passed all but slack:

::

   fail setup/func/SS: -0.000187 ns (at least 0), ack_valid to u_ack.head[41]$_SDFFE_PP0P_/D; 4 of 4827 endpoints miss, by 0.000437 ns in all

Sign-off of the final chunk layout, in the clean-checkout run of dad85b6:
setup +1.0 ps at the slow corner (``cmpl_ready`` into
``u_complete.flight_failed[3]``, with four ``ack_valid`` paths within
0.5 ps), hold +9.7 ps, IR drop 0.32%, SIGNOFF PASS.

Slice, round 1: threshold swaps
-------------------------------

The thinnest paths were the replica's output register to ``rep_desc``,
which keeps a fifth of the period for the merge in the top, the ack lookup
into the destinations' retransmission requests (the pick loop's credit and
retransmission update), and the configuration write from ``cfg_wr_valid``.
12 cells were swapped, 7 of them output buffers of ``rep_desc``.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - merge (replica out)
     - -1.9
     - -3.6
     - -1.9
     - -1.9
   * - retransmission request
     - +1.3
     - 0
     - +24.5
     - 0
   * - configuration write
     - +6.2
     - 0
     - +6.2
     - 0
   * - level
     - -1.9
     - -3.6
     - -1.9
     - -1.9

Hold +16.4 ps slow and +6.3 ps fast, unchanged. SLVT 2,664 to 2,667 of
28,958 cells (9.2%). ``rep_desc[33]`` did not move: its register is LVT and
its three inverters SLVT, and its register's clock arrives 44 ps after the
mean arrival that the budget counts from, which the frozen tree keeps.
Sign-off, whose budget reference is another register, read +7.9 ps on the
slice before the round and put no ``rep_desc`` path among its worst.

Sign-off of the final slice layout, in the clean-checkout run of dad85b6:
setup +7.9 ps (``cfg_wr_valid`` into ``config_select[1]``, as before the
round), hold +6.9 ps, IR drop 0.35%, SIGNOFF PASS.

Top, round 1: threshold swaps
-----------------------------

On the partitions' 975 MHz views the top missed only from ``iss_ready``
inward, into the issue queue's valid flags, its clock gates' enables and
the event register. The issue port's outputs were watched with it. Four
cells on the east edge were swapped to LVT (two gates and two hold
buffers).

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - ready pin inward
     - -6.0
     - -6.0
     - +13.1
     - 0
   * - issue port
     - +40.5
     - 0
     - +40.5
     - 0
   * - level
     - -6.0
     - -6.0
     - +13.1
     - 0

Hold +17.5 ps slow and +3.4 ps fast, unchanged (the ``ack_data`` pins).
SLVT 663 of 15,399 cells (4.3%).

Sign-off of the final top layout on the partitions' 975 MHz views, in the
clean-checkout run of dad85b6: setup +18.7 ps, hold +3.6 ps (``ack_data``),
IR drop 1.50%, SIGNOFF PASS. The first sign-off of this layout in the
working tree failed LVS on 6,892 fill and decap cells a row off in the GDS,
because the stream had been merged without the platform's LVT and SLVT cell
views. The merge was mended (commit dad85b6) before the clean-checkout run.

Budget, grid and equivalence
----------------------------

::

   eco-budget mre_slice PASS 12 of 28965 instances changed, fill, decap and taps aside (0.04%, limit 4%): added 0, removed 0, resized 0, threshold 12, moved 0
   eco-budget mre_chunk PASS 44 of 11636 instances changed, fill, decap and taps aside (0.38%, limit 4%): added 0, removed 0, resized 7, threshold 37, moved 0
   eco-budget mre_top PASS 4 of 15404 instances changed, fill, decap and taps aside (0.03%, limit 4%): added 0, removed 0, resized 0, threshold 4, moved 0
   grid-frozen mre_slice PASS: VDD 16121 shapes, VSS 16277 shapes, the same in both layouts
   grid-frozen mre_chunk PASS: VDD 6696 shapes, VSS 6795 shapes, the same in both layouts
   grid-frozen mre_top PASS: VDD 61332 shapes, VSS 61623 shapes, the same in both layouts

Each round's netlist was proved equal to the RTL by the equivalence tool
(``make LEVEL-eco-equiv-roundN``, scan_en held at 0): slice round 1, chunk
rounds 1 and 2 and top round 1 all ended EQUIVALENT. The top's proof first
failed to parse, because the scan-output cut ahead of it assumed that
``scan_out`` never stands last in a module header, and then because it also
renamed the partitions' own ``scan_out`` pins. Both were fixed in
``scripts/drop_scan_outputs.py``. Sign-off's frozen, equiv and rtl checks of
each 975 MHz configuration passed as well.

Not done: no round moved a cell, and none added a hold buffer, because no
hold miss appeared. The thin margins stay: the chunk's ack and completion
paths are all SLVT with frozen registers, and the top's hold at the
``ack_data`` pins is still 3.6 ps, which no round touched.
