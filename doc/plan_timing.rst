Partition timing budgets
========================

The top's port budgets are the specification's. The partitions' budgets are ours, and we derive them here from the top floorplan, so that every path that crosses a partition edge adds up to one period of ``pkt_clk``. A budget is the share of the period spent outside the partition, written as its input or output delay and counted from the mean clock arrival at the partition's registers. The inside share is the rest of the period, less the 30 ps setup uncertainty and the 5% derate.

Floorplan figures
-----------------

The figures come from the first placed floorplan at full size.

=====================================  ==================
Item                                   Size
=====================================  ==================
Top outline                            370.2 x 293.2 um
Slice partition                        125.3 x 125.3 um
Chunk partition                        75.6 x 75.6 um
Spine between the slice rows           36 um
Channel between partitions             10 um
East band, chunk to east edge          17.3 um
=====================================  ==================

The longest route between two partitions runs from the south-west corner of slice 0 (or the north-west corner of slice 2) to the chunk partition's west edge, about 280 um along the spine. On the placed top, the unrepaired ``pkt_rst_n`` net covered that distance in 212 ps through eight small repeaters, so we take 0.8 ps per um for a buffered spine wire at the slow corner.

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

Scan and reset
--------------

- Scan ports get 50% at the top, as the specification's default entry asks. The top spends that half on the wire across the die, so each partition gives its scan ports 80% outside. The chains are stitched so that each starts and ends beside its ports.
- ``scan_en`` is held by case analysis in sign-off (0 in ``func``, 1 in ``shift``). The flow leaves it free, with nine periods for setup, because it only changes between shift and capture at 100 MHz.
- ``pkt_rst_n`` and ``apb_presetn`` have an input delay of 50% of their clock's period and a bound of one period, counted with that delay, and no hold check. At the top the bound on ``pkt_rst_n`` ends at the partitions' pins, whose views hold no check on it.

In ``shift`` mode both clocks run at 10 ns, and every port of every level has a budget of 50%.

TX store address window
-----------------------

The ``txr_`` address and valid reach the TX store's pins and its clock gate with 20% of the period inside the chunk partition (213 ps at 1066.7 ps), and with no hold bound outside it, since the minimum input delay is 0. The SRAM view gives 50 ps of setup and 50 ps of hold at every corner. On the routed chunk partition the window is therefore spent as follows.

==========================================  ==============
Item                                        Time (ps)
==========================================  ==============
Inside share at 1066.7 ps                   213
Setup and hold uncertainty                  38
SRAM setup and hold                         100
5% OCV on the tree (165 ps), both checks    about 40
Left for the spread of the address path     about 35
==========================================  ==============

The address path's delay at the slow corner is about twice that at the fast one, and hold at the fast corner needs 55 to 60 ps of it. This leaves the path about 20 to 30 ps short of meeting setup at the slow corner and hold at the fast one together, wherever the SRAM clock is placed. The clock gate's enable comes from ``txr_valid`` in the same window and needs 65 ps of setup. The routed chunk partition misses both by 10 to 30 ps. We gave the chunk partition 5% more of the period (267 ps inside, taken from the top's merge, which had 38 ps to spare after placement) and a minimum input delay of 10% (107 ps). The minimum stands for the fastest path from a slice's output register through the top's merge, which has clock-to-output, at least three gates and about 100 um of wire. The top's timing checks the real path against the partition's hold arcs at these pins. A register on the ``txr_`` path, in one of the two spare cycles of the SACK retransmit budget, stays the fallback if the top cannot meet its share.

What is estimated
-----------------

The budgets rest on placed layouts with ideal clocks and on partition views from placement. The SRAM figures rest on typical-only views and are estimates. Flat timing across the hierarchy has not been run yet, and it is what confirms that the three segments of the replica path close together.
