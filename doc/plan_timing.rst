Partition timing budgets
========================

The top's port budgets are the specification's. The partitions' budgets are the project's, derived here from the top floorplan, so that every path that crosses a partition edge adds up to one period of ``pkt_clk``. A budget is the share of the period spent outside the partition, written as its input or output delay and counted from the mean clock arrival at the partition's registers. The inside share is the rest of the period, less the 30 ps setup uncertainty and the 5% derate.

Floorplan figures
-----------------

The budgets were derived on the first placed floorplan at full size. The routed floorplan differs from it as below, and the distances that the budgets use change by a few microns only.

=====================================  ===================  ===================
Item                                   First placement      Routed
=====================================  ===================  ===================
Top outline                            370.2 x 293.2 um     364.6 x 278.1 um
Slice partition                        125.3 x 125.3 um     116.6 x 115.6 um
Chunk partition                        75.6 x 75.6 um       74.5 x 74.5 um
Spine between the slice rows           36 um                40 um
Channel between partitions             10 um                12 um
East band, chunk to east edge          17.3 um              25.9 um
=====================================  ===================  ===================

The longest route between two partitions runs from the south-west corner of slice 0 (or the north-west corner of slice 2) to the chunk partition's west edge, about 280 um along the spine. On the placed top, the unrepaired ``pkt_rst_n`` net covered that distance in 212 ps through eight small repeaters, so 0.8 ps per um is taken for a buffered spine wire at the slow corner.

Registered ports
----------------

Every partition port is registered inside the partition, apart from the TX store read. A register-to-register path between two partitions therefore spends a short stretch inside each partition and the rest on the top's wire.

- Each partition keeps 30% of the period (320 ps at 1066.7 ps) for the pin buffer, the wire to the register beside the pin and its setup, or for clock-to-output and the wire out.
- The top keeps the remaining 40% (427 ps). The longest route takes about 225 ps, which leaves about 170 ps for the steering and broadcast gates of the top.

So every registered port of both partitions has an input or output delay of 70% of the period. This covers the announce, decoded ack, timeout, retire, progress, credit and configuration buses, the post and completion buses of the chunk partition, and ``slice_id``.

Replica and TX store read
-------------------------

The replica path is the one combinational path across the die: a slice's output register, the top's 4:1 merge and its flow-through FIFO, and the TX store's address pins in the chunk partition, all in one cycle.

=====================  ==========  =================  ==========================================================
Segment                Outside     Inside (1066.7)    Content
=====================  ==========  =================  ==========================================================
Slice ``rep_`` out     80%         213 ps             clock-to-output and the wire to the south edge
Top merge              55%         587 ps             route of up to 280 um (about 225 ps), pick and bypass
Chunk ``txr_`` in      75%         267 ps             address select and the TX store's setup
=====================  ==========  =================  ==========================================================

The TX store's data leaves the chunk partition unregistered. Its output delay is 65% (373 ps inside), which covers the store's clock-to-output of 218 ps (240 ps with the 10% derate of its typical-only view) and the wire to the west edge. The top then has 693 ps to bring the data around the chunk partition to the issue queue in the east band.

Ack port
--------

The specification gives the top's ack port 40% outside. The top holds no ack register, so the wire from the east pins, around the chunk partition to its west edge (about 130 um, or 105 ps), is spent from the top's 60%. The chunk partition's ``ack_`` input and ``ack_ready`` output get 80% outside, and 20% (213 ps) inside for the input register beside the pins.

The ``ack_valid`` and ``ack_data`` inputs also get a minimum input delay of 5% (53 ps at 1066.7 ps), and 0.5% of the 10 ns test clock in ``shift`` mode, so about 50 ps in both. With a minimum of 0, hold repair put two buffers (about 80 ps) between each ack pin and its input buffer, for the skid registers that capture the raw ack directly, and these delayed the decode into the ``head`` registers, which then missed setup by 1 ps. The wire round the chunk partition, with its repeaters, takes more than 50 ps at the fast corner, and the top's timing checks it against the partition's hold arcs at these pins.

The ack pins sit at the north end of the chunk partition's west edge and the TX store data pins at its south end. Both interfaces lead east of the partition, and their wires in the top come round its north and south sides. The middle 36 um of the edge, which face the 40 um spine, hold the other interfaces. With the pins spread over the whole edge, the top's global route overflowed in the channels between the chunk partition and slices 1 and 3, where the spine's traffic turned to reach the pins beyond its height.

Scan and reset
--------------

- Scan ports get 50% at the top, as the specification's default entry asks. The top spends that half on the wire across the die, so each partition gives its scan ports 80% outside. The chains are stitched so that each starts and ends beside its ports.
- ``scan_en`` is held by case analysis in sign-off (0 in ``func``, 1 in ``shift``). The flow leaves it free, with nine periods for setup, because it only changes between shift and capture at 100 MHz.
- ``pkt_rst_n`` and ``apb_presetn`` have an input delay of 50% of their clock's period and a bound of one period, counted with that delay, and no hold check. At the top the bound on ``pkt_rst_n`` ends at the partitions' pins, whose views hold no check on it. The top's tree puts its registers' mean clock arrival, from which the input delay counts, about 0.4 of a period after the clock port, level with the partitions' registers. A partition pin has no clock, so the bound there counts from the port and is 1.5 periods.

In ``shift`` mode both clocks run at 10 ns, and every port of every level has a budget of 50%. The ``txr_`` address also keeps a minimum input delay in that mode, as the next section explains.

TX store address window
-----------------------

The ``txr_`` address and valid go straight to the TX store's pins and to its clock gate. The SRAM view gives 50 ps of setup and 50 ps of hold at every corner, and the address path is about twice as slow at the slow corner as at the fast one, so the window inside the chunk partition has to hold both checks at once. The chunk partition's budget at these pins is:

==========================  ================================  ==============================
Mode                        Input delay, max                  Input delay, min
==========================  ================================  ==============================
``func``                    75% (800 ps at 1066.7 ps)         10% (107 ps at 1066.7 ps)
``shift`` (10 ns)           50%                               1% (100 ps)
==========================  ================================  ==============================

The minimum stands for the fastest path from a slice's output register through the top's merge, which has clock-to-output, at least three gates and about 100 um of wire. That path is the same in both modes, so the shift-mode minimum keeps its size in picoseconds rather than its share of the period. The top's timing checks the real path against the partition's hold arcs at these pins.

These figures come from the first routed chunk partition, which had 20% inside (213 ps) and a minimum of 0. Its window was spent as follows.

==========================================  ==============
Item                                        Time (ps)
==========================================  ==============
Inside share at 1066.7 ps                   213
Setup and hold uncertainty                  38
SRAM setup and hold                         100
5% OCV on the tree (165 ps), both checks    about 40
Left for the spread of the address path     about 35
==========================================  ==============

Hold at the fast corner needs 55 to 60 ps of the address path, which left it 20 to 30 ps short of setup at the slow corner, wherever the SRAM clock was placed. The clock gate's enable comes from ``txr_valid`` in the same window and needs 65 ps of setup. That layout missed both by 10 to 30 ps. The extra 5% (267 ps inside) comes from the top's merge, which had 38 ps to spare after placement. A register on the ``txr_`` path, in one of the two spare cycles of the SACK retransmit budget, stays the fallback if the top cannot meet its share.

With this budget the routed chunk partition meets both checks at 1066.7 ps (slow corner setup, hold at both corners, 5% OCV, extracted wires). The 1025.6 ps figures are those before the timing ECO.

======================  ===============  ===============  ===============
Period                  Setup WNS (ps)   Hold, slow (ps)  Hold, fast (ps)
======================  ===============  ===============  ===============
1066.7 ps               +8.3             +32.5            +9.4
1025.6 ps               -1.1             +32.5            +9.4
======================  ===============  ===============  ===============

These figures rest on the typical-only SRAM views and are estimates.

The 975 MHz revision
--------------------

The late change runs ``pkt_clk`` at 975 MHz (1025.6 ps) with the RTL, floorplan, pins, power grid and clock tree of the 937.5 MHz revision. Every budget above is a share of the period, so the constraints take the period as a setting (``PKT_PERIOD_PS``) and each budget scales with it. APB and shift keep their 10 ns clocks.

==========================  ========  ===========  ===========
Port                        Share     1066.7 ps    1025.6 ps
==========================  ========  ===========  ===========
Issue (``iss_``)            65%       693 ps       667 ps
Ack (``ack_``)              40%       427 ps       410 ps
Post and completion         45%       480 ps       462 ps
==========================  ========  ===========  ===========

The inside shares of the partitions shrink by the same 4%. The timing ECO rounds that close them, and their figures, are in the run records.

Compact derivative
------------------

The derivative's floorplan (the plan's compact derivative) brings the
partitions together in the middle of the die, so every distance that the
budgets above rest on is shorter, apart from the completion-ready wire from
the west edge and the scan wires. Every budget is derived again at 1025.6 ps
from the placed derivative: slices 0 and 2 at x = 5.5 to 159.9 um, slices 1
and 3 mirrored at x = 167.9 to 322.3 um, the chunk partition at x = 200.4 to
298.7 um and y = 98.9 to 155.0 um, and the slices' pins on the 30 um of their
south (or north) edge next to the die's middle. A buffered wire still takes
0.8 ps per um at the slow corner.

================================  ======  ======  ===========  =================================================
Interface                         Route   Wire    Release 1.0  Derivative
================================  ======  ======  ===========  =================================================
Registered partition ports        110 um  90 ps   70%          70%: the top keeps 40% (410 ps) for 90 ps of wire
Slice ``rep_`` out                70 um   56 ps   80%          75%: the slice keeps 25%, the merge still has 50%
Chunk ``txr_`` address in         40 um   32 ps   75%, 10%     75%, 10%: unchanged, the top pads the short path
Chunk ``txr_data`` out            130 um  105 ps  65%          65%: round the south side to the east band
Chunk ``ack_`` in, ``ack_ready``  135 um  108 ps  80%, 5%      65%, 5%: the top's 40% and the wire take 51%
Chunk ``cmpl_ready``              200 um  160 ps  70%          65%: the top's 45% and the wire take 61%
Scan ports in ``func``            210 um  170 ps  80%          70%: the top's 50% and the wire take 67%
All ports in ``shift``            any     any     50%          50%
================================  ======  ======  ===========  =================================================

The route is the longest of its kind on the placed top. The share is the
input or output delay, counted from the mean clock arrival as above.

- The ack port loses about 280 ps that the released floorplan left unused in
  the top. The chunk partition takes 35% (359 ps) instead of 20% for the
  input register and the wide enable stage behind it, which closed with
  1.0 ps to spare in release 1.0. ``cmpl_ready`` gets the same 35% instead of
  30%.
- The slice's ``rep_`` outputs take 5% more. In the first routed derivative
  slice the output registers stood on a branch of the tree 34 ps later than
  the mean, and ``rep_desc[40]`` missed its 20% by 0.8 ps. The merge's route
  is about 70 um instead of 280 um, so the top's 50% is ample.
- Scan ports in ``func`` keep 30% inside instead of 20%. In the first routed
  derivative slice the first flop of three chains missed hold by 3 to 14 ps
  behind ``scan_in``, because hold repair could not take the setup slack that
  a 20% budget left on those paths (31 to 51 ps). ``shift`` mode, where hold
  matters for those paths, keeps its 50%.
- The ``txr_`` minimum stays at 10% (103 ps), although the merge's path to the
  TX store is now shorter than it stands for, because a smaller minimum would
  spend the TX store's hold margin at the fast corner. The top's hold repair
  pads its short path to the partition's hold arcs instead.

The constraints take these shares as settings (``REPLICA_SHARE``,
``ACK_SHARE``, ``COMPLETION_READY_SHARE`` and ``TEST_SHARE``, in ``func``
mode only), which the derivative's flow and sign-off configurations set and
the released ones leave at the figures above.

What is estimated
-----------------

The budgets were derived on placed layouts with ideal clocks and on partition views from placement. The SRAM figures rest on typical-only views and are estimates. Flat timing across the hierarchy, which confirms that the three segments of the replica path close together, is one of the project's own checks on both revisions.
