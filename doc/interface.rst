Interface specification
=======================

Headsail-MRE replicates each posted chunk descriptor to every destination queue
pair (QP) of the chunk's multicast group, keeps every copy reliable with ACK,
SACK and timers, and returns one completion per chunk once every destination
has acknowledged it or has failed. This note gives what is seen at the ports
and registers, with enough detail to verify the block from it.

Clocks and handshakes
---------------------

Every port except APB is synchronous to ``pkt_clk`` (937.5 MHz, later 975
MHz). APB is synchronous to ``apb_pclk`` (100 MHz), which is asynchronous to
``pkt_clk``.

A valid/ready port transfers one word at each rising edge of ``pkt_clk`` at
which both ``*_valid`` and ``*_ready`` are high. A source must hold
``*_valid`` and its data stable until the transfer. A sink may raise or drop
``*_ready`` at any time, and may wait for ``*_valid`` before raising it.
Every output of the block comes straight from a flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pkt_clk``, ``pkt_rst_n``
     - in
     - 1
     - packet clock, active-low packet reset (asynchronous assertion)
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - APB clock, active-low APB reset (asynchronous assertion)
   * - ``post_valid``, ``post_ready``, ``post_desc``
     - in, out, in
     - 1, 1, 128
     - chunk post from the host
   * - ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data``
     - out, in, out
     - 1, 1, 64
     - chunk completion to the host
   * - ``iss_valid``, ``iss_ready``, ``iss_desc``
     - out, in, out
     - 1, 1, 128
     - replica descriptors to the transmit scheduler
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 64
     - ack messages from the receive pipeline
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - APB3 slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - scan shift enable and 24 chains; ``scan_en`` is 0 in functional mode

Post descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``tx_word``
     - copied unchanged into bits 63:0 of every replica of the chunk
   * - 115:64
     - ``cookie``
     - returned unchanged in the completion
   * - 119:116
     - reserved
     - ignored
   * - 127:120
     - ``group``
     - multicast group, 0 to 255

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 51:0
     - ``cookie``
     - the post's cookie
   * - 59:52
     - ``group``
     - the post's group
   * - 63:60
     - ``failed``
     - bit s is set when at least one member in slice s (destinations
       64s to 64s+63) was failed or failed before acknowledging the chunk

Replica descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``tx_word``
     - the chunk's ``tx_word``
   * - 87:64
     - ``qp``
     - the destination's remote QP number
   * - 88
     - ``retx``
     - 1 for a retransmission
   * - 112:89
     - ``psn``
     - packet sequence number of this replica
   * - 120:113
     - ``dest``
     - global destination index, 0 to 255
   * - 127:121
     - ``slot``
     - engine slot of the chunk, for debug

Ack message
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - reserved
     - ignored
   * - 13:6
     - ``credit``
     - receive buffers granted beyond ``cum_psn``
   * - 29:14
     - ``sack``
     - bit i set: PSN ``cum_psn + 1 + i`` has been received
   * - 53:30
     - ``cum_psn``
     - the next PSN that the receiver expects; every PSN below it has arrived
   * - 61:54
     - ``dest``
     - global destination index
   * - 63:62
     - ``type``
     - 0 ACK, 1 SACK, 2 credit only, 3 malformed

Replication
-----------

A destination is configured with its remote QP, its first PSN, an initial
credit and an enable bit. A group is a bitmap of 256 destinations.

When a post is accepted, the engine takes a free slot (128 slots, so at most
128 chunks are in flight) and appends the chunk to the window ring of every
member of the group that is enabled and not failed. Each ring holds 16 entries.
Each slice expands posts one at a time, in the order they were accepted. A
member whose ring is full holds its slice's expansion until an entry of that
ring retires. Later posts wait behind it, first in that slice's queue of four
announced posts and then in the engine's two-entry post queue and the stages
before them, and ``post_ready`` falls once ten posts wait behind the held
one.
A destination's entries are sent in ring order, and each first send carries
the next PSN of that destination, so the PSNs of one destination are
consecutive and increase by one per chunk, modulo 2^24. Replicas of different
destinations may leave in any order.

A destination may have a first send issued only while its PSN is below the
credit limit held (see Acks), which a configuration sets to the first PSN plus
the initial credit, capped at 16. At most 16 entries of one destination are in
its ring, sent or not.

The completion of a chunk is posted once every member counted at expansion has
acknowledged it or has been failed. A chunk whose group has no enabled,
non-failed member completes as soon as every slice's expansion has reached
it, with ``failed`` set for every slice that skipped a failed member. With
the ports idle and ``cmpl_ready`` high, the completion of a chunk is accepted
16 cycles after the edge that accepts the ack that finishes it.
Each post takes the slot that was picked when
the previous post was accepted, the lowest one free at that time, so right
after a drain the first post can take a higher slot than the next ones.

Completion order. Completions leave in the order in which their finished
slots are picked. A pick takes the lowest finished slot above the slot picked
last, or the lowest finished slot when none lies above it, so no slot is
picked twice while another waits finished. Up to six picked completions wait
in the chunk partition and the top, and they leave ahead of any slot that
finishes later. A chunk is finished once every slice's expansion has reached
it and every slice has counted each of its entries there that was
acknowledged or failed. A slice counts at most one entry a cycle, a
destination's entries together in ring order and the destinations in turn.
It counts none in a cycle in which the issue path reads the same window bank,
nor while the last member of a slot waits for a replica of that slot to reach
its TX store read, as during a stall of ``iss_ready``. With nothing else to
count, a chunk
is picked at the twelfth edge after the edge that accepts the ack that
finishes it, at the earliest. From the edge at which a chunk is finished to
the edge that accepts its own completion, at most 133 other completions are
accepted (6 waiting and 127 other slots).

Slot return. A chunk's slot is free again before its completion is accepted.
The slot is freed at the edge that loads the completion word from the
completion store into the output register of the chunk partition. The top's
completion stage takes the word at the next edge, and the port can accept it
at the edge after that. The slot is therefore free from two edges before the
edge C that accepts the completion, or earlier when the word waited for
``cmpl_ready`` or behind other completions.

A post accepted at edge P reaches the post queue of the chunk partition at
P + 1 and takes its slot at P + 2 at the earliest, or later when earlier posts
wait. The pick for the next post is made at that edge and sees the slots freed
up to the edge before. The pick made for the post after the one accepted at
edge P therefore counts the slot of every completion accepted up to edge
P + 3. This is the slot return bound of three edges, by which a completion may
follow the post and still be counted.

A completion accepted at P + 4 or later is not counted when both the post and
the completion went straight through. The post went straight through when it
found at most 126 other chunks open, each with a replica already accepted, so
that no post waited ahead of it. The completion went straight through when it
was accepted at the first edge at which it was offered, with ``cmpl_valid``
low at the edge before. A completion whose last ack came at or after the first
replica of the post at P is not counted either, because the pick is made
before that replica and the slot is freed after that ack.

Slots are freed in the order in which their completions are accepted. When no
slot is free for a pick, the pick is made again at every edge and takes the
slot of the first completion freed after it.

Acks
----

PSN arithmetic is modulo 2^24. For an ack of destination d, the advance is
``cum_psn - head`` where ``head`` is d's oldest unacknowledged PSN, and
``sent`` is d's next unsent PSN.

* An ACK or SACK with an advance from 1 to ``sent - head`` acknowledges every
  entry below ``cum_psn``. Those chunks count the member as done.
* A SACK with an advance from 0 to ``sent - head`` also processes its bitmap.
  Each PSN below the highest SACKed one that is neither acknowledged nor
  SACKed is a hole. Only holes that this SACK newly exposes (above the highest
  PSN SACKed before) are marked for retransmission, so one loss is
  retransmitted once however many SACKs report it. A PSN once SACKed stays
  SACKed until it is acknowledged.
* Any other advance (a stale or beyond-window ack), and every credit-only
  message, changes no entry.
* Every well-formed message offers the limit ``cum_psn + credit``. It is taken
  only if it lies 1 to 2^23 - 1 after the limit held (modulo 2^24), so an old
  ack that arrives late never raises or withdraws credit.
* The limit held is capped when it is taken. It becomes
  ``min(offer, head + 16)``, with ``head`` as this message leaves it, and a
  later offer is compared with that capped value. An offer that lies after
  the limit held but moves only the part above the cap is not taken and
  changes nothing. The limit is held as a pointer into the 16-entry ring, so
  it cannot lie further ahead. The cap also means that a receiver that only
  repeats credit updates without acknowledging re-arms the timer at most
  until the limit reaches ``head + 16``, so a lost packet still times out and
  is retransmitted.
* A message of type 3, or one for a destination that is not configured in
  hardware (local index at or above the slice's size), is dropped.

A retransmission carries the same PSN and QP as the first send with ``retx``
set. Retransmissions of a destination go before its first sends, and need no
credit. The bench measures the time from the edge that accepts a SACK to the
edge that accepts its retransmitted replica, with ``iss_ready`` high and no
other traffic: 10 cycles, and at most 12.

Timeouts and failure
--------------------

Each destination has a retransmit timer. The register ``TIMEOUT`` gives its
length in sweeps of 512 cycles (0 acts as 1). A destination times out between
512T and 512(T+1)+4 cycles after its last re-arming event, or later when the
timeout has to wait (see below), and, with ``iss_ready`` high and no other
traffic, its retransmission is accepted at most 12 cycles later. It times out
again every T sweeps while it stays idle.
The re-arming events are a replica of the
destination accepted at the issue port, an ack that advances ``head`` or
raises the credit limit held (see Acks), and the release of ``pkt_rst_n``,
which re-arms every destination. Cycles after the release are counted in
edges of ``pkt_clk`` from the first edge after it (see Resets). No timeout
fires in the first 512 cycles after the release, while the timer RAM is
cleared. A destination with no other re-arming event since the release, such
as one configured with no initial credit, therefore times out between 512T
and 512(T+1)+4 cycles after the release. Software sees only the release at
the pin, so this gives every destination at least one full timer length from
an event that software controls, and the same window as every other
re-arming event.

A timeout waits while its slice has an ack to take, and in the cycle after a
configuration write of the slice. Waiting timeouts are taken lowest local
index first. A destination at local index i whose slice gets acks in most
cycles can therefore time out up to 5(i+1) cycles after its window, which is
240 cycles at index 47. This holds for every stream of acks. Each slice has
four credits for decoded acks, and a credit carries one ack at a time. The
slice takes the next ack on a credit five cycles after the previous one at the
earliest, so it takes at most four acks in any five successive cycles and a
waiting timeout in the fifth. A configuration write is taken only while no
timeout waits. The timer visits the 48 destinations of a slice in ascending
local index, one every two cycles, once per sweep. At most i timeouts thus
wait ahead of a destination's own, and none joins them during the wait,
because the timer comes back to the slice at least 418 cycles after the
destination's visit. A waiting timeout is judged against the state that it
finds when it is taken. Every ack taken during the wait has then taken effect,
including one that re-armed the timer, and a timeout that still finds entries
outstanding counts.

A timeout is ignored when the destination has nothing
outstanding and no unsent entry waiting without credit, and also while any
replica of it is still queued inside the engine (from its pick to a few cycles
after the issue port accepts it) or a retransmission of it is already
marked. Otherwise a timeout marks every outstanding entry that is not
SACKed for retransmission (when any is outstanding) and counts one retry.
The retry count is cleared when an ack advances ``head`` or raises the credit
limit held.

A timeout that brings the retry count to ``RETRY_LIMIT`` or above fails the
destination and marks nothing. All
entries in its ring, sent or not, are retired with the failure flag. Posts
that were already expanding and had counted the destination still append and
retire it with the failure flag. Later posts skip it, and their completions
report the failure. A destination leaves the failed state only when it is
configured again. Receivers must repeat credit updates, because a lost
credit-only message is recovered only by the next one or by a timeout.

A replica waiting behind a stalled issue port is not counted as sent for
timeouts, so a long stall of ``iss_ready`` fails no destination.

Throughput
----------

The TX store is single-ported and every post writes it once, so the issue rate
is bounded by G/(G+1) replicas per cycle for a mean of G replicas per post. The
workload uses groups of at least 32 members on average, spread over all slices,
and the engine then issues at least 95% of cycles while ``iss_ready`` is high.
One slice alone sustains about 0.75 replicas per cycle, because its walker
shares the window banks with issue reads. ``ack_ready`` falls while the ack
backlog of the slice that the next ack addresses is full, and acks for the
other slices then wait behind it. A destination whose ring is full stops its slice's
expansion, and so new posts, until it drains or fails.

Registers
---------

Registers are 32 bits wide at word addresses. Bits outside the listed fields
read as 0 and are ignored when written. A read of a write-only register
returns 0, and a write to a read-only register is ignored without an error.
An access to an address not listed, or not aligned to a word, ends with
``apb_pslverr`` and has no effect. Every access takes wait states while it
crosses to the packet domain. Counters count transfers at the ports and show
them two cycles later. No post is accepted after the edge at which a write
of ``CTRL.enable`` = 0 completes, and up to two posts already inside the top
still complete.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D524501
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``enable``: posts are accepted only while it is 1 (reset 0)
   * - 0x008
     - ``TIMEOUT``
     - RW
     - bits 15:0, timer length in sweeps of 512 cycles (reset 64)
   * - 0x00C
     - ``RETRY_LIMIT``
     - RW
     - bits 3:0, counted timeouts at which a destination fails (reset 4); 0
       acts as 1
   * - 0x010
     - ``GRP_SEL``
     - RW
     - bits 7:0 group, bits 9:8 slice
   * - 0x014
     - ``GRP_LO``
     - RW
     - members 31:0 of that slice's row
   * - 0x018
     - ``GRP_HI``
     - WO
     - members 63:32; the write stores ``{GRP_HI, GRP_LO}`` as the row
   * - 0x020
     - ``DST_SEL``
     - RW
     - bits 7:0 global destination
   * - 0x024
     - ``DST_QP``
     - RW
     - bits 23:0 remote QP
   * - 0x028
     - ``DST_PSN``
     - RW
     - bits 23:0 first PSN
   * - 0x02C
     - ``DST_CTRL``
     - WO
     - bit 0 enable, bits 15:8 initial credit; the write configures the
       destination from ``DST_QP``, ``DST_PSN`` and these fields
   * - 0x040
     - ``POSTS``
     - RO
     - posts accepted, modulo 2^32
   * - 0x044
     - ``REPLICAS``
     - RO
     - replicas accepted at the issue port
   * - 0x048
     - ``RETRANSMITS``
     - RO
     - of those, retransmissions
   * - 0x04C
     - ``COMPLETIONS``
     - RO
     - completions accepted
   * - 0x050
     - ``FAILED_CMPL``
     - RO
     - completions with any ``failed`` bit set

Configuring a destination sets its QP, first PSN, credit limit (first PSN
plus the initial credit, capped at 16) and enable bit, and clears its failed
state and retry count. It must be done while the destination's ring is empty,
which holds after reset and once every chunk that included it has completed.
A disabled destination is skipped by later posts. A ``DST_CTRL`` write for a
destination without hardware (local index at or above the slice's size)
changes nothing.

A group row write and an expansion can meet on the group RAM. The expansion
goes first and the write waits for a free cycle. Every post accepted after the
APB write has ended uses the new row. A post accepted before it may use either.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two acks for one destination in successive cycles
     - Taken in arrival order. The second is judged against the state that
       the first left.
   * - An ack and a pick of the same destination in one cycle
     - Both take effect. A retransmission whose entry the ack has just
       acknowledged is dropped, and an ack that exposes a hole marks it for
       a later pick.
   * - An ack and a timeout in one slice
     - The ack goes first. The timeout waits for a cycle without an ack to
       take (see Timeouts and failure) and is then judged against the state
       that it finds.
   * - A post's TX store write and a replica's TX store read
     - The read goes first. The post waits for an idle cycle.
   * - A timeout and a first-send pick of the same destination in one cycle
     - The timeout is ignored, or its retransmission follows the first send.
   * - An ack for a destination whose ``DST_CTRL`` write is under way
     - The ack is judged against the old or the new configuration.
   * - A configuration write and an announce or traffic
     - Traffic goes first. The write waits for a free cycle.
   * - Completion store write and completion read
     - The write goes first.

Resets
------

``pkt_rst_n`` and ``apb_presetn`` may be asserted at any time, alone or
together, and each stays low for at least four cycles of ``apb_pclk``
(40 ns). They are released synchronously inside the block. Every domain takes
a reset through a synchronizer of four flops, of which the assertion clears the
first two at once. Edges are counted from the first rising edge of the
domain's clock after the pin changes, and a signal is high at an edge when that
edge samples it high. The first flop may take a release one edge late when the
release comes just before an edge, and the rules below allow for that.

A packet-domain reset clears every chunk, slot, destination and timer, the
control registers (``CTRL``, ``TIMEOUT``, ``RETRY_LIMIT``, the select and data
registers) and the counters. Destinations are then unconfigured, and group
rows in RAM are kept but are valid only once software writes them again.

``post_ready``, ``ack_ready``, ``iss_valid`` and ``cmpl_valid`` may still be
high at the first three edges of ``pkt_clk`` after ``pkt_rst_n`` asserts, so
a transfer can take place at each of them. The reset discards every such
transfer. A post taken there gets no completion, an ack changes nothing, and a
replica or completion taken there belongs to state that the reset clears.
From the fourth edge on, the four outputs are low until the release. The host
and the network logic thus have a fixed window after which no handshake can
happen.

After the release, ``ack_ready`` is low at the first five edges and high at
the sixth, or at the seventh when the release is taken one edge late. An edge
that is also one of the first three after the assertion follows the rule
above. ``CTRL.enable`` is 0 after the reset, so ``post_ready`` stays low until
a write of ``CTRL.enable`` = 1 takes effect. Let S be the edge of
``apb_pclk`` that samples that write's setup phase. ``post_ready`` is low at
the first five edges of ``pkt_clk`` after edge S+1, and can be high from the
sixth. With the engine empty, as after a reset, it is high at every edge of
``pkt_clk`` from the edge at which the write completes (``apb_pready`` and
``apb_penable`` high) until a post arrives. The host may therefore post as
soon as its enable write has completed, and never before it has started.

The APB side sees ``pkt_rst_n`` through a synchronizer of its own. Let S be
the edge of ``apb_pclk`` that samples the setup phase (``apb_psel`` high,
``apb_penable`` low) of an access that starts while ``pkt_rst_n`` is low, at
the third or a later edge after the assertion.

* If ``pkt_rst_n`` rises before edge S+1, the access is served normally.
* If it rises at or after edge S+2, or is still low, the access ends with
  ``apb_pslverr`` after exactly six wait states (``apb_pready`` high at edge
  S+7) and has no effect.
* A release between edges S+1 and S+2 falls within the synchronizer's first
  stage, and either outcome may come.

The host thus gets a bounded answer, and a fixed outcome on both sides of a
one-cycle band, which is the least that an asynchronous release allows.

An access that is pending when the packet reset asserts, or whose setup edge
is one of the first two edges after the assertion, ends with ``apb_pslverr``,
with ``apb_pready`` high by the ninth edge of ``apb_pclk`` after the
assertion, and has no effect that outlasts the reset. The exception is an
access that the
packet domain performed before the assertion. Its normal answer may still
come, with ``apb_pready`` high at one of the first three edges of
``apb_pclk`` after the assertion, and it is valid. The reset then clears what
the access wrote to a register. The first access after the release is served
normally.

An APB-domain reset leaves traffic running on the last configuration.
``apb_pready`` may still be high at the first three edges of ``apb_pclk``
after ``apb_presetn`` asserts. An access that completes at one of them
(``apb_pready`` and ``apb_penable`` high there) has taken its effect, and its
answer is valid. The reset ends any other access in progress on the APB side.
From the fourth edge on, ``apb_pready`` is low until the first access after
the release is answered. An access pending in the packet domain when the APB
reset asserts is completed there or discarded, and its effect is not
reported. A write whose setup edge comes less than three edges after
``apb_presetn`` asserts may still take effect. It then stores the value
written, never a partly reset one.

The APB side leaves reset at the fourth edge after ``apb_presetn`` rises, or
at the fifth when the release is taken one edge late, and takes an access
from the next edge. An access that starts earlier is held, because
``apb_psel`` alone starts it, and is served as if its setup edge were the edge
at which it is taken. The master thus sees a fixed window, and no access is
lost after the release.
