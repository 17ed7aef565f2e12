Headsail-MRE plan
=================

Headsail-MRE is the multicast replication engine of one port of a 2x800G
scale-out NIC. It is built in ASAP7 for a 937.5 MHz packet clock and is then
moved to 975 MHz by timing ECO on the routed databases. The behaviour at the
top ports and registers is given in the interface specification. This note
fixes the levels, the partition interfaces, the pipelines, the memories, the
floorplan and the timing budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate
     - Planned cells
     - SRAM macros
   * - top
     - ``mre_top``
     - 1
     - 10,000
     - 15,000
     - none
   * - chunk partition
     - ``mre_chunk``
     - ``u_chunk``
     - 20,000
     - 11,500
     - 2 x fakeram7_128x64 (TX store, completion store), 1 x fakeram7_256x32
       (timers)
   * - slice partition
     - ``mre_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - 29,000 each
     - 1 x fakeram_256x64 (group bitmaps), 2 x fakeregfile_64x64 (PSN and
       SACK context), 4 x fakeram7_256x32 (window banks)

The slice size follows ``DESTS_PER_SLICE`` in ``mre_pkg`` (64 at first, 48 to
64 accepted). The first synthesis gave 31,731 cells per slice at 64
destinations, so the parameter is 48, the setting nearest the first
estimate. The planned cells are the placed counts of the routed levels
(taps, the clock tree and repair included): 142,500 in all against the
first estimate of 110,000. The slice is larger because its per-destination
state and retire counters are flip-flops, and the chunk partition and the
top are smaller than first thought. The specification's size limit is a
ceiling of 40,000 cells for each partition and 20,000 for the top, twice the
first estimate, because synthesis settings alone can move a count by half.

The RTL is frozen at commit e98e6e6. A later RTL change needs a reason from a
report, a review or a failing test. The top instantiates the partitions without parameter
overrides, and each slice learns its index from the static input
``slice_id``. A destination's global index is ``{slice_id, local}``.

Clocks, resets and modes
------------------------

``pkt_clk`` runs every level. ``apb_pclk`` runs only the top's APB bridge and
is asynchronous to ``pkt_clk``. Each level synchronizes ``pkt_rst_n`` itself,
and the top synchronizes ``apb_presetn`` and, on the APB side, ``pkt_rst_n``.
The synchronizer asserts asynchronously, releases after two edges, and is
followed by two flip-flops without reset, so that both edges of every
synchronous reset are timed. Every other flip-flop that holds control state
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Data registers that are read only behind a valid flag have none, and neither
has the APB response in the packet domain, which an acknowledge already
taken by the APB side may still read after a packet reset asserts. Reset
synchronizer flops are not scanned.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. Each partition has four scan chains and the top four of
its own, 24 in all, on ``scan_in[23:0]`` and ``scan_out[23:0]`` (chunk 3:0,
slices 7:4 to 19:16, top 23:20). The top's chain 23 holds its 87 ``apb_pclk``
flip-flops and the other three its ``pkt_clk`` ones, so that no chain link
joins the two clock trees. Clock gates are ICG cells behind
``mre_clock_gate``, with the test enable on ``scan_en``. Every SRAM clock runs
through one, enabled by the access, because the kit's SRAM Liberty charges
its clock energy on every edge.

Partition interfaces
--------------------

Every partition port is registered inside the partition, except ``txr_``,
whose address goes straight to the TX store's pins and whose data comes
straight from them. No ready signal crosses the die. Each queue that a
partition port fills returns a one-cycle credit pulse per entry freed, and
the sender holds a counter that starts at the queue's depth after reset.

.. list-table::
   :header-rows: 1

   * - Prefix
     - From, to
     - Signals
     - Rule
   * - ``post_``, ``cmpl_``
     - top, chunk
     - as at the top
     - valid/ready, both sides registered
   * - ``ack_``
     - top pins, chunk
     - as at the top
     - the chunk's input register is the first flop
   * - ``ann_``
     - chunk, top, slices
     - ``ann_valid``, ``ann_slot``, ``ann_group``; ``ann_credit`` back
     - a pulse to all four slices, sent only while all four counters are
       above zero (``ANN_CREDITS`` = 4)
   * - ``dack_``
     - chunk, top, one slice
     - ``dack_valid``, ``dack_dest``, ``dack_type``, ``dack_psn``,
       ``dack_sack``, ``dack_credit``; ``dack_free`` back
     - steered by ``dest[7:6]``, which the slice does not receive
       (``DACK_CREDITS`` = 4)
   * - ``tmo_``
     - chunk, top, one slice
     - ``tmo_valid``, ``tmo_dest``
     - no flow control, the slice keeps a pending flag per destination
   * - ``rep_``, ``rcr_``
     - slice, top
     - ``rep_valid``, ``rep_desc``; ``rcr_valid`` back
     - ``rcr_valid`` pulses once the replica's TX store read has been made
       (``REP_CREDITS`` = 8, enough for the six-cycle credit round trip)
   * - ``txr_``
     - top, chunk
     - ``txr_valid``, ``txr_slot``; ``txr_data`` back
     - the TX store samples the address at the edge that ends the cycle in
       which ``txr_valid`` is high, and ``txr_data`` is valid in the next
       cycle
   * - ``act_``
     - top, chunk
     - ``act_valid``, ``act_dest``
     - a replica accepted at the issue port, registered once in the top;
       it re-arms the destination's timer
   * - ``ret_``
     - slice, top, chunk
     - ``ret_valid``, ``ret_slot``, ``ret_failed``
     - exactly one retire per announced slot and slice; no flow control
   * - ``prg_``
     - slice, top, chunk
     - ``prg_valid``, ``prg_dest``
     - an ack that advanced a destination or raised its credit limit
   * - ``cfg_``
     - top, chunk and slices
     - ``cfg_timeout`` (chunk only), ``cfg_retry_limit`` (slices only),
       both static; ``cfg_wr_valid``,
       ``cfg_wr_sel``, ``cfg_wr_addr``, ``cfg_wr_data`` (a pulse);
       ``cfg_wr_done`` back
     - one write at a time, answered by a ``cfg_wr_done`` pulse from the
       addressed slice once the write has been made

A configuration write addresses one slice: a group row by
``cfg_wr_addr[9:8]`` (slice) and ``cfg_wr_addr[7:0]`` (group), a destination
by ``cfg_wr_addr[7:0]`` (global index). A destination write carries the QP in
``cfg_wr_data[23:0]``, the first PSN in 47:24, the initial credit in 55:48 and
the enable bit in 56.

SACK retransmit latency
-----------------------

Counted from the edge that accepts the ack to the edge that accepts the
retransmitted replica, with ``iss_ready`` high and no other traffic. A
synchronous RAM samples its address at one edge and its data is registered at
the next.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ack captured in the chunk partition's input register
   * - 1
     - decoded ack registered at the chunk partition's output
   * - 2
     - slice ack input register
   * - 3
     - SACK context samples its address
   * - 4
     - hole search registered, retransmit-pending and first-hole set
   * - 5
     - pick registered
   * - 6
     - window bank and PSN context sample their addresses
   * - 7
     - slice output register
   * - 8
     - flow-through merge, TX store samples its address
   * - 9
     - issue output register
   * - 10
     - replica accepted

Two cycles are left for spine registers that placement may call for.

Chunk partition
---------------

* Slots come from a 128-bit free map through a two-level lowest-bit pick
  (16 blocks of 8), computed one post ahead. The lowest free slot is taken.
* A post enters a two-entry queue with a registered ``post_ready``. It writes
  the completion store as soon as it has a slot, and the TX store in any
  cycle in which ``txr_valid`` is low (the replica read wins). The announce
  leaves the cycle after the TX store write, once all four announce credit
  counters are above zero, so a post is announced at least three edges after
  it is accepted.
* The TX store holds ``post_desc[63:0]``. The completion store holds
  ``{4'b0, group, cookie}``, and the four failure flags are merged in at the
  completion read.
* The ack input register sits behind the east-edge pins, with a skid entry
  and a registered ``ack_ready``. The decoded fields reach the ``dack_``
  flops one edge later. Type 3 and acks for absent destinations are dropped
  there.
* The timer RAM holds one word per destination: bits 15:0 count the sweeps
  without activity and bits 31:16 are zero. The scan reads an entry in one
  cycle and writes it back in the next. An entry whose activity flag was
  set, or whose destination shows activity during the read, is re-armed to
  0. An entry that reaches ``TIMEOUT`` sweeps sends ``tmo_`` and is
  re-armed. The first sweep after reset clears the RAM.
* Each slot has a 4-bit retire mask and four failure flags in flip-flops.
  A slot retired by all four slices is finished. Finished slots are picked in
  rotating order: the lowest finished slot above the one picked last (a 7-bit
  register), or the lowest when there is none, through the same two-level
  pick. A two-entry queue holds the picks ahead of the completion store read.
  A picked slot is read from the completion store into an output register
  with one skid entry, and returns to the free map at the edge after that
  read.

Slice partition
---------------

* A ring position is the PSN modulo 16, set when the destination is
  configured, so the low bits of an ack's advance come from the head
  pointer and a replica's PSN from the stored base.
* Per destination, in flip-flops: ``walked``, ``head``, ``sent``, ``tail``
  and the credit limit as 5-bit pointers, the first-hole index, and the
  flags retransmit-pending, hole valid, failed, enabled, configured,
  first-send eligible and retransmit request, with registered one-hot update
  enables.
* A first send is eligible when ``sent != tail`` and ``sent != limit``,
  which are equality tests. Each destination prepares both next-cycle
  outcomes from early state, and the late grant only selects one. The
  arbiter is a two-level round robin (four groups) for first sends and a
  fixed priority for retransmissions, gated by a registered replica credit
  flag.
* The ack pipeline has no stall: input register at edge 2 (or a four-entry
  queue behind it), SACK context read at 3, result at 4 (retransmit-pending
  set), head, limit and SACK context written at 5, the PSN context's masked
  write at 6. Acks go before timeouts, and timeouts before configuration
  writes. The SACK context read takes the write due at the next edge and
  the last write, and the PSN context read merges both through their bit
  masks.
* Expansion reads the group bitmap once per announce and appends one member
  per window bank per cycle. A member with a full ring waits until its ring
  has space.
* The walker reads one window entry per cycle, round robin among the
  destinations with ``walked`` behind ``head`` (behind ``tail`` once
  failed), and counts down the slot's 7-bit member counter. A slot whose
  last count falls while a sent replica of it waits for its TX store read
  is held.
* A timeout that arrives while a replica of its destination is between pick
  and TX store read is dropped, and a pick of a destination clears its
  pending timeout. The top drops a timeout while a replica of the
  destination sits in its issue queue or left it in the last three cycles.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
   * - group RAM (256 x 64)
     - bit d of row g: local destination d is a member of group g; bits 48
       to 63 are ignored
   * - SACK context (64 x 64)
     - 23:0 base PSN, 39:24 SACKed mask by ring position, 44:40 distance from
       head to one past the highest SACKed PSN, 48:45 retry count
   * - PSN context (64 x 64)
     - 23:0 base PSN, 39:24 retransmit marks by ring position, 63:40 QP
   * - window bank (256 x 32, four)
     - bank ``dest[1:0]``, address ``{dest[5:2], position}``, bits 6:0 slot

Top
---

* The post and completion stages are two-entry skid buffers with registered
  ready and data.
* The merge keeps an eight-entry FIFO per slice, written by every replica
  even when it flows through. A non-empty FIFO or an arriving ``rep_valid``
  requests, and a registered round-robin order grants in about seven gate
  levels straight onto ``txr_valid`` and ``txr_slot``. The slice half of the
  replica is read back from the popped entry in the next cycle and joined
  with ``txr_data`` in the issue queue.
* The issue queue has three entries. A read may start while
  ``!valid[2] & !(valid[1] & read_in_flight)``, which sustains one replica
  per cycle and loses none when ``iss_ready`` falls.
* Each replica accepted at the issue port is registered once and sent to the
  chunk partition's timers (``act_``).
* APB accesses cross by a four-phase handshake. Address and data are
  captured one APB cycle before the request rises, and read data and error
  are held while the acknowledge is high. The packet side leaves reset
  waiting for the request to fall.

Throughput and latency
----------------------

* Post writes take TX store cycles, so issue is bounded by G/(G+1) for G
  replicas per post: 97% for the workload's 32 members.
* One slice alone is bounded by its walker sharing the window banks with
  issue reads, about 0.75 replicas per cycle, and with eight replica credits
  it is not held by the credit round trip of six cycles.
* The SACK retransmit takes 10 edges, as in the table above, with no spine
  register added.

Floorplan
---------

Each partition's core is sized from its synthesized cell area, grown for
scan, hold buffers, the clock tree and repair, plus its macros, divided by
the routed utilization target (52% slice, 54% chunk partition). The growth
factors, 1.19 for the slice and 1.25 for the chunk partition, are the growth
measured from synthesis to the routed layout, taps included. The slice's core
is one row lower than it is wide, because its wiring runs north and south.
Routed, the slice measures 52.2% and the chunk partition 53.9%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Macros
     - Placement
   * - slice
     - 116.64 x 115.56 um
     - window banks two on each side edge, group RAM and both register
       files upright along the far edge, pins toward the logic
     - pins on the edge that faces the spine; slices 2 and 3 are mirrored
   * - chunk partition
     - 74.52 um square
     - TX store beside the ``txr_`` pins, timer RAM and completion store on
       the far edges
     - ack pins at the north end of the west edge, TX store data at the
       south end, the rest on the 36 um that face the spine
   * - top
     - 364.6 x 278.1 um (1.31:1)
     - slices 0 and 1 north of a 40 um spine, 2 and 3 south, the chunk
       partition at its east end, channels of 12 um
     - post, completion, APB and test pins on the west edge, issue and ack on
       the east edge; the issue queue in a 26 um band east of the chunk
       partition

Partitions route on M1 to M6 with supply pins on M6. The top routes signals
up to M7 and carries power on M7 to M9, fed at a 50 um bump pitch on M9 with
the VSS bumps offset by half a pitch. Static IR drop is shared out as 2.5%
for the top and 0.5% for each partition, because their drops add. Each SRAM
is taken at 1.5 mW on top of its Liberty power, which gates its clock with
the access, so the kit's per-edge placeholder energy is charged only on
accesses.

Compact derivative
------------------

The derivative is the same RTL laid out again for the 975 MHz chip, at
1025.6 ps from synthesis on. The floorplan of release 1.0.1 leaves 39% of the
top's die without cells, mostly a column of about 22,900 um2 north and south
of the chunk partition, because square partitions and a 1.3:1 outline do not
fit together. The derivative keeps the port sides, the routing layers, the IR
shares, the utilizations and the channel rule, and reshapes the partitions
and the outline. Its levels are ``mre_slice_compact``, ``mre_chunk_compact``
and ``mre_top_compact``, with build folders, partition views, feed points and
period of their own, so that building it never touches a released database.
The released revisions keep their files and builds.

The slices stay two by two, wide and low, with their pins on the long edge
that faces the spine. The chunk partition stands in the spine at its east
end, under slices 1 and 3, with a side channel above and below it and the
issue queue's band east of it. The spine is the chunk partition's height and
the two side channels. The top's own logic fills the spine west of the chunk
partition.

Partition shapes
~~~~~~~~~~~~~~~~

Each core is sized by the floorplan script from its own 1025.6 ps netlist:
the synthesized cell area, grown by the factor measured from synthesis to the
routed layout, plus the macros, over the routed utilization target. The
aspect ratio is set so that the top comes out near 1.3:1, and the core's
height is a whole number of 1.08 um steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Chunk partition
   * - Synthesized cells at 1025.6 ps
     - 3,512.8 um2
     - 1,429.9 um2
   * - Growth to the routed layout
     - 1.19
     - 1.24
   * - Macros
     - 2,574.9 um2
     - 1,073.4 um2
   * - Target, core aspect (width to height)
     - 52%, 1.82
     - 54%, 1.85
   * - Core
     - 152.28 x 85.32 um
     - 98.28 x 54.00 um
   * - Die (core and 1.08 um margins)
     - 154.44 x 87.48 um (13,510 um2)
     - 100.44 x 56.16 um (5,641 um2)
   * - Routed utilization
     - 52.3%
     - 54.35%

The chunk partition's growth factor is 1.24 instead of 1.25, because its
1025.6 ps netlist grows less. Its aspect of 1.85 keeps the core at the
54.00 um that its macros need, and the rotating completion pick's cells take
width only.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The top's core is a 4.32 um west band, two slices, an 8 um channel between
them and a 2.16 um east edge across, and two 2.16 um edges, two slices and the
spine up. The spine is the chunk partition's 56.16 um and two 8 um side
channels, 72.16 um. The chunk partition's east edge stands 25.92 um inside the
core's, for the issue queue's band, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Derivative
   * - Top die
     - 364.6 x 278.1 um, 101,397 um2, 1.31:1
     - 325.7 x 253.8 um, 82,670 um2, 1.28:1
   * - Spine
     - 40 um, chunk partition east of the slices
     - 72.16 um, chunk partition in it
   * - Channel between the slices of a row
     - 12 um
     - 8 um
   * - Side channels beside the chunk partition
     - none
     - 8 um above and below it

Nothing crosses the chunk partition east to west, because M7 is vertical and
M8 and M9 carry power. The nets between the east band and the rest of the
top therefore pass the chunk partition in its side channels, on M2, M4 and
M6, with their repeaters in the channels' rows: the ack input (66 nets) in the
north channel, toward the ack pins at the north end of the chunk partition's
west edge, and the TX store data (64 nets) in the south channel, from the
pins at the south end. The merge's replica half (64 nets) and the issue
activity (9 nets) take either. An 8 um channel has about 436 tracks on
those layers after the 15% reserve. On the routed top 77 nets cross the
middle of the north channel and 157 that of the south channel, with the
scan, reset and repeater nets that also pass there.

The rows bind before the tracks. The two 2.16 um halos leave no row in a
4.32 um channel. About 200 repeaters of some 0.3 um each, two to a net over
the channel's 100 um, fill two rows at 30%, and hold buffers and the tree's
buffers need room beside them. The minimum width is therefore the halos and
eight rows, 6.48 um, and the floorplan check holds every channel between
partitions to it. The derivative uses 8 um, 13 rows after the halos.

Pins and macros
~~~~~~~~~~~~~~~

- Slice: every pin on the east 30 um of the south edge, on M5 alone. The top
  mirrors slices 1 and 3 east to west (``MY`` and ``R180``), so that this
  stretch is the inner corner of all four slices and faces open spine, west
  of the chunk partition. The four ``rep_`` buses then arrive beside the
  merge in the middle of the die.
- Slice macros: a 42 um window bank cannot stand two to a short edge of an
  87 um slice, so all seven stand upright along the north edge, from west to
  east bank 0 and bank 1, the PSN regfile and the group RAM, bank 2 and
  bank 3, each pair facing a shared pin channel, and the SACK regfile on the
  east edge facing bank 3's back. The four pin channels are 19.2 um wide.
- Chunk partition: every pin on the west edge, as in release 1.0: the ack
  pins at the north end, toward the north channel, the TX store data at the
  south end, toward the south channel, and the rest in the middle 30 um,
  which face the spine. The TX store stands 12 um in from the west edge
  against the ``txr_`` pins. The 42 um timer RAM cannot stand over a 21.6 um
  store in a 54 um core, so it stands on the east edge with the completion
  store west of it, across a 10 um channel for its pins.
- Top: post, completion, APB and test pins on the west edge within the
  spine's height, issue and ack pins on the east edge beside the chunk
  partition.

The partitions' port budgets at 1025.6 ps are derived again from these
distances in the partition timing budgets.
