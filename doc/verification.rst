Verification
============

The top-level testbench ``mre_tb`` drives every port of ``mre_top`` and checks
every transfer against a transaction-level reference model. Both were written
from the interface specification, apart from the RTL. A run prints
``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the number of errors,
and every error is printed with the cycle at which it was seen.

Bench
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mre_tb.sv``
     - module ``mre_tb``: clocks, resets, port drivers, the APB master, the
       receivers' schedule and the eleven tests
   * - ``tb/mre_ref_model.sv``
     - package ``mre_ref_model``: the reference model, used as the scoreboard
   * - ``tb/mre_network.sv``
     - package ``mre_network``: receivers, the ack path and the random source
   * - ``tb/mre_icg_cell_model.sv``
     - behavioural model of the kit's clock-gate cell, for RTL simulation
       outside sign-off, which brings its own cell models
   * - ``tb/mre_tb.f``
     - file list for the simulator, run from the project root

``pkt_clk`` runs at ``+period_ns`` (1.0667 ns unless given) and ``apb_pclk``
at 10 ns, started 3.71 ns after time zero, so the two clocks drift against each
other. Both resets are asserted at time zero. The packet-side ports are sampled
at the rising edge of ``pkt_clk`` and driven at the same edge with nonblocking
assignments. One process owns the APB bus. It drives at the falling edge of
``apb_pclk`` and samples at the rising edge. It leaves one idle cycle between
accesses, except in a chain, where each setup phase is driven at the falling
edge right after the previous answer, back to back as APB allows.

The slice size is taken from ``DESTS_PER_SLICE`` in ``mre_pkg``, so the bench
follows the RTL from 48 to 64 destinations per slice. Global destination d
sits in slice d / 64 at local index d mod 64, and the bench places its
destinations only below the slice size, except in the case that checks the
missing ones. The i-th destination of slice s has local index
37 (i + sD/4) mod D for D destinations per slice, so the first quarter of
every slice together covers every local index. The workload and
``loss_recovery`` therefore place traffic on every local index of the slice
module.

Every destination has a receiver. It keeps ``cum_psn`` and the set of PSNs
received above it, grants a fixed credit, and acks every few packets or after a
delay, as a SACK while a hole is open. The bitmap of an ACK carries noise,
which the engine must ignore. A receiver can lose first sends and acks at a
set rate, or chosen PSNs. An ack that answers a retransmission is never lost,
so a healthy destination always makes progress after a timeout. Each ack waits
a random delay in the network before it reaches the ack port, so acks of one
destination overtake each other. Receivers can also repeat credit-only
messages, stay silent, or be driven by the test. The stimulus comes from the
bench's own xorshift generator, so it is the same in every simulator.

Reference model
---------------

The model learns the configuration from the bench's APB writes and judges each
transfer at the edge at which the port accepts it.

* Posts. At acceptance the chunk is expected at every member that is
  configured and enabled. Members of a row that is being written, and members
  that may fail, may or may not be counted. A write to a destination at or
  above the slice size configures nothing, so such a member is never expected.
* First sends. Each chunk reaches a member once, with the destination's QP and
  the next PSN of that destination, below the credit limit held. The model
  holds the limit as the specification does (Acks), capped at ``head + 16``
  when an offer is taken by the later-limit rule. The order of chunks at one
  destination is free, and so is the order between destinations. Every
  replica of a chunk carries one slot.
* Acks. An ACK or SACK with an advance from 1 to ``sent - head`` acknowledges
  the PSNs below ``cum_psn``. A SACK with an advance from 0 marks the holes
  above the highest PSN SACKed before. Malformed, stale and beyond-window
  messages, and messages for a destination that is not built, change nothing.
* Retransmissions. A retransmission must carry the PSN and chunk of the first
  send. It is taken against a marked SACK hole, or as a timeout. A timeout
  marks every outstanding PSN that is not SACKed. A first send while a
  retransmission of the same destination waits is an error, and so is a
  retransmission of a chunk that has completed without the destination's ack.
* Completions. Exactly one per post, with its cookie and group. A healthy
  member must have acknowledged the chunk first. The failure bit of a slice
  must be set when a member that never acknowledges (a failing destination)
  was in the group, and clear when every member of the slice is healthy.
  A failing destination that took a replica of the chunk has failed by the
  time the chunk completes, so any later replica of it is an error until it
  is configured again.
* Liveness. A healthy destination with PSNs outstanding must see a
  retransmission or an ack in time, and a chunk that every member has
  acknowledged must complete. Every test ends by draining the engine and
  comparing the five counters with the model's counts.
* Slots. In the slot case of ``backpressure`` the model logs every post and
  completion from an idle engine and replays them by the slot return rule of
  the interface specification (Replication, slot return). Its bound
  ``SLOT_RETURN_LEAD`` of three edges is set once in the model. Each post must
  take the lowest slot free when the previous post was accepted, counting the
  slot of every completion accepted up to three edges after that post.
  Because slots are freed in the order in which their completions are
  accepted, the pick may also have counted a few later completions, up to the
  first one that surely came after the pick. That is a completion whose
  chunk's last ack came at or after the previous post's first replica, or a
  straight completion after a straight post. A completion is straight when
  ``cmpl_valid`` was low at the edge before and it is accepted at its first
  edge, which the bench reports to the model. A post is straight when at most
  126 other chunks are open and each has a replica accepted. When no slot was
  free, the post takes the slot of the first completion after the previous
  post. The first post of the case has no known pick. The slot of a straight
  completion accepted four edges after a straight post must therefore not be
  counted by the next pick, and one accepted three edges after it must.
  Completions held back by ``cmpl_ready`` and then released must follow the
  rotating pick of the interface specification (Replication, completion
  order), in the slot-order round and in five held rounds whose finished
  slots lie far apart. The first six were picked while held. After them come the held
  slots above the sixth one's slot in ascending order, then the others in
  ascending order, among the chunks whose last ack came at least the late
  retransmission tolerance before the release.
* Completion bound. In every run the model checks the bound of the
  interface specification (Replication, completion order), counted from
  the edge at which a chunk is finished (``OVERTAKE_LIMIT``), at the
  chunk's completion or while it still waits. That edge lies inside the
  engine, so the model keeps an upper bound of it. Each slice owes walker
  work: every ack adds the entries it acknowledges plus two cycles, every
  post to a failing destination one entry plus two, and a cycle counts the
  work down by one only when ``iss_ready`` is high, no replica of the slice
  left and no failing destination of the slice is still unsettled (its
  failure not yet seen in a completion, or seen less than 64 cycles ago).
  The chunk that an ack finishes owes the work of each slice with a member
  at that ack, plus the ring of each failing destination there, plus the
  later acks of the slice, but at most one walk of every ring (64 times 18
  cycles). A retransmission that leaves after its PSN was acknowledged may
  have held the walker since the last ack of its slot in the slice, so the
  work counted down since then is owed again by every chunk of the slice
  counted meanwhile. A chunk is counted once it owes nothing and every
  earlier chunk has had a first send at each of its members (so every
  slice's expansion has passed it), and surely finished 32 cycles later
  (``FINISH_LAG``), from where its count starts. Chunks that finish by a
  failure, that have no counted member, or whose group row changes while
  they are open are left out, because no ack finishes them. The tolerance
  of 32 cycles is not derived: a probe of the chunk partition's finished
  slots, run once outside the project on every test at 1.0667 ns, found
  every finish at most 13 cycles after the model's count, and at most 131
  completions accepted after a finish. The late completion check
  (``COMPLETE_LATE``, 400 cycles, a tolerance of the bench and no rule of
  the specification) counts from the same count bound, or from the last ack
  less the cycles with ``iss_ready`` low while the model has no bound.

Timers
~~~~~~

The model keeps one re-arm time per destination, the last edge that restarted
its timer. The re-arming events are a replica of it accepted at the issue
port, an ack that advanced ``head``, an ack that raised the capped credit
limit held, and the release of the last packet reset, which re-arms every
timer. An offer that moves only the part of the limit above the cap re-arms
nothing, since the model holds the capped limit. The release is taken as the
edge before the first edge that samples ``pkt_rst_n`` high, so that the cycles
after it are counted as the specification counts them. A configuration leaves
the timer running and does not count.

With a timer length of L = 512 T cycles (T = 0 acts as 1), a timeout
retransmission is accepted from L cycles after the re-arm time on, with no
allowance, because the engine sees every re-arming event at or after the edge
at which the port took it. The retransmission must then leave within
L + 512 + 4 cycles of the re-arm time, plus the late-timeout tolerance and
the cycles in which ``iss_ready`` was low.

A failure also comes on a timeout. A completion with the failure bit of a
slice set must therefore come at least L after the last re-arming event of
one of the chunk's failing members in that slice, where L is the shortest
timer length that the bench has set since that event.

Tolerances
~~~~~~~~~~

The engine sees an ack a few cycles after the port accepts it, and a replica
can wait in the engine's queues. The model allows for this with the
tolerances below, and adds the cycles in which ``iss_ready`` or ``cmpl_ready``
was low where the wait depends on them.

.. list-table::
   :header-rows: 1

   * - Tolerance
     - Cycles
     - Use
   * - late retransmission
     - 40
     - a retransmission may leave this long after the ack that covered it
   * - late timeout
     - 40
     - added to L + 516 for the liveness check and for the first failure
       after a packet reset
   * - late completion
     - 400
     - a chunk acknowledged by every member completes within this
   * - retransmission first
     - 64
     - cycles with ``iss_ready`` high that a marked retransmission may wait
       while its destination sends first sends
   * - slot return
     - 3, no tolerance
     - the specification's bound (Replication, slot return). The pick after
       a post counts every completion accepted up to three edges later, and
       none later when both went straight through. This replaces the 16
       cycles that the bench allowed before in the other direction, because
       the slot is free two edges before its completion is accepted and the
       pick sees the slots freed up to one edge after the post.

Resets
~~~~~~

The bench holds every packet and APB reset of every run to the rules of the
interface specification (Resets), with edges counted as the specification
counts them. A transfer at the first three edges after a packet reset asserts
is discarded with the reset, printed as a note and not given to the model.
From the fourth edge on, ``post_ready``, ``ack_ready``, ``iss_valid`` and
``cmpl_valid`` must be low until the release. After the release, ``ack_ready``
must be low at the first five edges and high at the sixth or the seventh. An
edge that is also one of the first three after the assertion is left free,
which only the shortest resets of ``packet_reset`` reach.

``post_ready`` must stay low after the release until the sixth edge after edge
S+1 of the first ``CTRL.enable`` write, and a write that ends with
``apb_pslverr`` leaves it low. Once that write is answered, ``post_ready`` must
be high at every edge until a post is taken, or until ``CTRL.enable`` is
written to 0. An APB access that starts during a packet reset must be served
when ``pkt_rst_n`` rises before edge S+1, and must end with ``apb_pslverr``
after exactly six wait states when it rises at or after edge S+2 or not at
all. In between the bench accepts either answer, and in every case the effect
must match the answer.

``apb_pready`` may be high at the first three edges of an APB reset and must
be low from the fourth until the first access after the release is answered.
The APB master takes an answer at the first edge of the reset as complete, and
a write answered there must have taken effect. The first access after each
release in ``apb_reset`` starts before the APB side leaves reset. It must take
the wait states of the same access made before the reset, plus the edges from
its setup edge to the fifth edge after the release, or one edge more for a
release taken one edge late. A control output that is unknown outside reset
is an error, which only a four-state simulator can see.

A configuration write cut by an APB reset is not reported, so the model does
not know which configuration the engine holds. For a ``DST_CTRL`` write the
bench looks at the destination's first replica afterwards. When it carries the
new QP and PSN, the model takes the new configuration, and the chunks already
expanded to the destination stay counted. For a row write the changed members
may or may not be counted until a post shows which row the group holds.

Runs
----

Each run is one ``+test`` plusarg. Sign-off adds ``+period_ns`` last.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it shows
     - Covers
   * - ``+test=workload``
     - 128 destinations, eight groups of about 38 members over all slices,
       ``iss_ready`` high, acks every four packets. Issue utilization over
       20,000 cycles. Power activity run.
     - DR-1, DR-14
   * - ``+test=sack_latency``
     - one hole per SACK at eight destinations in all slices, the engine
       otherwise idle, holes at advance 0, 1 and 3. Worst latency from the
       edge that accepts the SACK to the edge that accepts its retransmission.
       Then the two SACKs of ``late_hole`` at 48 destinations, one at every
       local index, each followed by three retransmissions within 100 cycles,
       first one destination at a time and then at all 48 at once, with all
       retransmissions within 400 cycles.
     - DR-10, R1
   * - ``+test=packet_reset``
     - packet reset in mid-traffic with an APB write pending. Reads and writes
       during the reset end with ``apb_pslverr`` after exactly six wait
       states and leave no trace after the release. A post, an ack and an APB
       access wait for the first cycle after the release. Packet resets of 2
       to 14 cycles while a write is pending, so that the packet side leaves
       reset before the APB side has dropped the request. 33 writes that
       start in a reset, with ``pkt_rst_n`` rising from 0.97 cycles before to
       7.03 cycles after the setup edge S in steps of a quarter cycle, four of
       them between S+1 and S+2. Each of these writes must have the answer
       that the release gives and an effect that matches it. A last reset
       with ``iss_ready`` toggling and a write as the first access after it.
       Four destinations that were idle before that reset are then
       configured with no credit and a retry limit of 1. They must fail on
       their first timeout, no earlier than the timer length after the
       release and no later than a timer length, a sweep and 4 cycles after
       it, plus the late-timeout tolerance.
     - DR-9
   * - ``+test=apb_reset``
     - eight APB resets in mid-traffic at different points of a write to
       ``TIMEOUT``, ``RETRY_LIMIT``, ``DST_QP`` and ``GRP_LO``, and one during
       a row write. The register holds the old or the new value, the row the
       old or the new members, and the new one when the write was answered
       at the first edge of the reset. Traffic goes on. The first access
       after each release, a read of the register or of ``GRP_LO``, starts
       before the APB side leaves reset and is served with the wait states
       that the release gives. Then five resets just before the setup edge of
       a ``DST_CTRL`` write while acks keep its slice busy, and four around the
       setup edge of a ``GRP_HI`` write under posts. The destination must hold
       exactly the old or the new QP, PSN and credit, and the row exactly the
       old or the new members. The first access after each release is a read
       of the register just written or a new configuration write.
     - R5
   * - ``+test=backpressure``
     - random and bursty ``iss_ready`` and ``cmpl_ready``, ``cmpl_ready`` held
       low while posts continue, and a retransmission held in its slice's
       queue behind a stalled issue port while its chunk is acknowledged late
       and new posts reuse the slots, in every slice. Slot order: 96 posts
       from an idle engine to eight groups of two, four rounds that free the
       oldest chunks of some groups (two of them partly) and post as many
       again, one round with the completions held, and a fill of all 128
       slots. Five held rounds then finish six chunks of one block while
       ``cmpl_ready`` is low, then six more far apart (across slot 64 and the
       wrap, such as 78, 90, 101 and 127 above a block of 16 to 21, then 2
       and 9), and release them. The slot walk then frees them one at a time by rising slot, with
       each chunk's two acks 24 cycles apart and one post after each
       completion. Seven slot return trials place a post 2 to 6 edges before
       a completion. Last, four packet resets, each followed by a fill of all
       128 slots with chunks of one member, in slice 0 after the first reset,
       slice 1 after the second, and so on.
     - DR-1, DR-4, DR-15
   * - ``+test=loss_recovery``
     - ``TIMEOUT`` 1. First a full ring at all 192 built destinations,
       acknowledged one entry every 300 cycles, with ``RETRY_LIMIT`` 8. Each
       quarter of a slice then stays silent for four rounds and must time out
       while the other quarters go on. Then ``RETRY_LIMIT`` 3. A lost credit
       update at two receivers in every slice, of which one repeats it and one must fail no
       earlier than three timer lengths after its last re-arm. In every slice
       a destination that has used up its credit with nothing left to send,
       which must not fail over the same time. Tail losses idle
       and under full traffic, at a destination whose neighbours under every
       index bit carry traffic. Random loss of first sends and acks, two
       silent destinations (one with unsent entries), a disabled member, posts
       to a failed destination, and the destination configured again. Slot
       capacity is measured before and after, and a tail loss at
       ``TIMEOUT`` 17.
     - DR-2, DR-7, DR-8, R2, R3
   * - ``+test=registers``
     - reset values, every field written and read back, writes to read-only
       registers, unmapped addresses and an unaligned address in every mapped
       word, posts held while ``CTRL.enable`` is 0, group rows rewritten
       under traffic, a disabled member, destinations at local indices 48 to
       63, ``TIMEOUT`` 0 and ``RETRY_LIMIT`` 0 acting as 1, counters. Then
       three chains of accesses back to back: every kind of register and
       error access right after another at idle, configuration writes right
       after each other under traffic, and counter reads under traffic.
     - DR-7
   * - ``+test=ack_rules``
     - malformed, stale, beyond-window, duplicate and reordered acks, an old
       ack delivered late at a credit-limited receiver, a SACK with advance 0,
       two holes reported twice, a stray ack before configuration, and four
       tight-credit receivers whose acks overtake each other. In every slice,
       a SACK with two holes followed 1 to 4 cycles later by one that exposes
       a third, and all three retransmissions within 100 cycles. In every
       slice, eight ``DST_CTRL`` writes of an idle destination while acks of 12
       other destinations arrive, each an ACK with a noisy bitmap and an open
       window followed by the destination's last ack. The acks come every
       second cycle in six writes and in bursts of four in two, so the ack
       queue holds one ack or a run of them. In every slice, a destination is
       configured again while credit-only messages of its previous
       configuration arrive every second cycle across the write. In every
       slice, offers beyond ``head + 16`` at a destination with 24 posts
       waiting, with its first sends counted after each message, and then
       rising offers above the cap that must not delay its failure.
     - DR-6, DR-11, R1, R4
   * - ``+test=hazards``
     - single-entry destinations, also with a credit of 1. A cumulative ack 1
       to 14 cycles after the SACK that exposed a hole. Full 16-entry rings
       acknowledged in successive cycles while announces wait, in different
       banks, one bank and two slices. One loss reported by a SACK after every
       later packet. Acks placed from 4 cycles after to 18 cycles before a
       timeout of the same destination. Then, at ``TIMEOUT`` 1, a timeout in
       every slice while first sends of another destination of that slice
       hold all its replica credits behind a stalled issue port, and first
       sends at nine failing destinations picked around the lookup of the
       timeout that fails them.
     - DR-3, DR-5, DR-11, DR-12, DR-17
   * - ``+test=issue_stall,completion_stall``
     - Two tests in one run, with both domains reset between them. In
       ``issue_stall`` three stalls of ``iss_ready`` in mid-traffic, each
       longer than twice ``RETRY_LIMIT`` times ``TIMEOUT + 1`` sweeps and
       released at a different phase of the timer scan. No destination may
       fail, and no timeout may come earlier than one timer length after the
       last replica of its destination left. In ``completion_stall`` two
       chunks X1 and X2 of one destination of slice 0 leave, ``iss_ready``
       goes low behind six first sends of a destination of slice 1, a SACK
       makes X1's PSN a hole, so that its retransmission waits behind them,
       and an ACK acknowledges both chunks. Posts of a group without members
       then complete for 3,000 cycles before ``iss_ready`` rises. X2 is
       finished only after the retransmission has left, and over 144
       completions after its ack must be seen, or the case was not reached.
     - R6, DR-31
   * - ``+test=single_slice``
     - 24 destinations in one slice, groups of about 20. Issue rate over 8,000
       cycles, and no loss.
     - DR-16
   * - ``+test=pending_access,sustained_posting``
     - Two tests in one run, with both domains reset between them. In
       ``pending_access`` the packet reset asserts 2 to 3.75 APB cycles
       after the setup edge of a ``RETRY_LIMIT`` read (after a write of 9),
       an ``ID`` read and a write to 0x0FC, in quarter-cycle steps, with
       pulses of 12, 40 and 96 ns. Each answer must be ``apb_pslverr`` or the
       valid normal answer at one of the first three edges after the
       assertion, and ``RETRY_LIMIT`` reads 4 afterwards. In
       ``sustained_posting`` 24 destinations in eight one-member groups
       acknowledge every replica 1 to 4 cycles after it leaves, posts are
       offered at every edge for 4,000 cycles and ``cmpl_ready`` is high on
       10% of cycles, so every slot fills and the completion bound decides.
     - DR-29, DR-30

The missing destinations are checked in ``registers``. With traffic running,
two local indices at or above the slice size in every slice are configured
with their own QP, PSN and a credit of 200, and their aliases under a dropped
index bit (the local index less 16, 32 and 48) are configured as healthy
members. Two rows then carry every missing index of all slices, one with the
aliases and one with nothing else, and acks of every type for the missing
indices carry the ``sent`` PSN of an alias. Every write must complete, and a
write, row bit or ack that reached an alias would show as a wrong QP or PSN, a
replica to a non-member or an early completion.

The review cases are:

* R1, a SACK with advance 0 retransmits its hole within 12 cycles.
* R2, a failed destination's unsent entries and the expansions waiting on it
  retire with the failure flag, and no slot is lost.
* R3, a lost credit update does not hang the engine.
* R4, an old ack delivered late neither raises nor withdraws credit.
* R5, an APB reset during an APB write never writes a wrong value.
* R6, a long ``iss_ready`` stall fails no destination.

DR-13, DR-18, DR-19 and DR-20 concern power, the macro models, the floorplan
and utilization. The bench covers them only through the workload's activity
and the gate-level runs that sign-off makes of these same runs.

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the Murphi models (Model checking of the ordering and
replay rules, section "Counterexamples and tests") is driven at the ports by
the run below, and the named check fails if the corrected rule is broken. The bench cannot see the engine's
internal cycle, so where a counterexample needs two events in one internal
cycle, the run sweeps their distance at the ports over the range that
contains it.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run and case
     - Check
   * - ``psn_head_bypass``
     - ``ack_rules``, four credit-3 receivers that ack every packet, so each
       advancing ack opens credit for the next first send of the same
       destination; ``hazards``, full rings acknowledged while announces wait
     - the first-send PSN must be the destination's next PSN
   * - ``fail_in_grant_cycle``
     - ``loss_recovery``, the silent destinations under full traffic with
       ``TIMEOUT`` 1 and ``RETRY_LIMIT`` 3, first sends granted to the
       destination with credit 4 until its failure
     - failure bit of every completion, retry rounds before the failure,
       every chunk completes at drain, slot capacity before and after
   * - ``hole_after_retx_pick``
     - ``hazards``, a cumulative ack 1 to 14 cycles after the SACK that
       exposed a hole, and acks from 4 cycles after to 18 cycles before a
       timeout of the same destination
     - liveness of every outstanding PSN, and the retransmission rules
   * - ``sack_rf_back_to_back``
     - ``hazards``, the same sweep at 2 cycles, and full rings acknowledged in
       successive cycles
     - completion after the last ack, no retransmission of an acknowledged
       PSN
   * - ``first_hole_both_writers``
     - ``hazards``, acks around the third timeout of a destination with two
       entries outstanding; ``ack_rules`` and ``sack_latency``, a third hole
       exposed 2 to 4 cycles after the first retransmission
     - all three retransmissions within 100 cycles, liveness
   * - ``single_entry_grant``
     - ``hazards``, single-entry destinations with spare credit and with a
       credit of 1
     - no second first send of a chunk, no replica to a non-member
   * - ``retx_after_cum_ack``
     - ``hazards``, the cumulative ack 1 to 14 cycles after the SACK, which
       lands between the retransmission's pick and its PSN
     - PSN and chunk of a retransmission match the first send
   * - ``retx_queued_retire``
     - ``backpressure``, a retransmission held behind a stalled issue port
       while its chunk is acknowledged and completes
     - the retransmission carries its own chunk's ``tx_word``
   * - ``stale_credit_after_ack``
     - ``ack_rules``, an old ack delivered late at a credit-limited receiver
     - first sends below the later-limit bound
   * - ``fail_with_unsent``
     - ``loss_recovery``, the credit update loss (credit closed with entries
       queued and sent) and the silent destination with credit 4
     - completions of the unsent entries with the failure bit, slot capacity
   * - ``fail_during_expansion``
     - ``loss_recovery``, silent destinations failing while posts to their
       groups keep arriving, and posts to a failed destination
     - every chunk completes with the right failure bits, slot capacity

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Requirement
   * - ``issue_utilization_pct``
     - workload
     - at least 95, replicas accepted over cycles in the window
   * - ``retx_latency_cycles``
     - sack_latency
     - at most 12 (10 planned)
   * - ``single_slice_utilization_pct``
     - single_slice
     - about 75, the bench fails below 70

Cases added for the slot bound and the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below checks a rule of the interface specification, in the section
named. The cases sit inside the existing runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
     - Specification
   * - slot return trials (``slot_return``)
     - backpressure
     - From an idle engine, chunk A takes the slot that the pick holds and
       chunk B the lowest free one, below the next pick. B's two members are
       acknowledged, and a post K is placed so that B's completion is
       accepted 2 to 6 edges after K, with ``cmpl_ready`` high and nothing
       else in flight. A first trial measures the 19 cycles from the acks to
       the completion. The post after K must take B's slot when the distance
       is at most three edges, and the next free slot when it is four. The
       bench fails unless both distances were met with B's slot the lowest.
     - Replication, slot return
   * - slot walk (``slot_walk``)
     - backpressure
     - The last fill of the slot case takes all 128 slots. The chunks are
       then freed one at a time by rising slot, the second member
       acknowledging 24 cycles after the first, and one post follows each
       completion. Each chunk must complete only after both acks. With no
       other slot free, each post must take the slot just returned, so every
       slot is returned and taken once and no two open chunks share one.
     - Replication (128 slots, completion after every counted member),
       slot return
   * - timers after a packet reset (``timers_after_reset``)
     - packet_reset
     - After the last packet reset (``TIMEOUT`` 9), four slice 0 destinations
       that stayed idle through the traffic before it are configured with no
       credit and a retry limit of 1, and one chunk is posted to them. Their
       timer entries still hold idle counts from before the reset. They wait
       without credit and must fail on their first timeout. The chunk's
       completion must come no earlier than the timer length after the
       release (4,608 cycles, and it comes at 4,720), and no later than the
       timer length, one sweep, 4 cycles and the late-timeout tolerance after
       it (5,164 cycles).
     - * Resets (a packet reset clears every timer)
       * Timeouts and failure (the release re-arms every destination, no
         timeout in the first sweep, T sweeps)
   * - reconfiguration under acks (``reconfigure_under_acks``)
     - ack_rules
     - In every slice, a destination is configured with a credit of 1, and
       credit-only messages of that configuration, each raising its limit by
       one, arrive every second cycle across the next ``DST_CTRL`` write,
       which configures a first PSN 2^20 further on with a credit of 1. Every
       free cycle that the write can take is followed by a message. Three
       posts must bring exactly one first send, at the new PSN, until an ack
       of the new configuration comes.
     - * Registers (configuring sets the PSN and the credit limit)
       * Requests that meet (a configuration write waits for a free cycle)
       * Acks (a message is judged against the state that the earlier
         request left, and an older offered limit is not taken)
   * - offers above the cap (``offers_above_cap``)
     - ack_rules
     - In every slice, a destination with its limit held at ``head + 16``
       gets 24 posts, and the first sends are counted at the issue port
       80 cycles after each message (280 after the posts), with
       ``iss_ready`` high. The posts must
       bring 16. An ACK that advances ``head`` by 4 with no credit must bring
       none. A credit-only message at ``head`` offering 40 more is taken as
       ``head + 16`` and must bring 4. An ACK that advances ``head`` by 4
       more and offers ``head + 1`` lies below the limit held and must bring
       none, where the uncapped reading would bring 4. A credit-only offer
       of ``head + 16`` must bring the last 4. Each count must equal the one
       that the capped limit gives, and the model must hold that limit. Then,
       with ``TIMEOUT`` 1, ``RETRY_LIMIT`` 1 and 16 PSNs outstanding, each
       destination gets a credit-only message every 64 cycles whose offer
       rises from 40 beyond ``head``, above the uncapped limit, and it must
       fail on its first timeout. Its first completion with the failure bit
       must come within L + 516 cycles and the late-timeout tolerance of its
       last replica, and the model must hold that replica as its last
       re-arming event.
     - * Acks (the limit held is capped when it is taken, and an offer that
         moves only the part above the cap is not taken)
       * Timeouts and failure (only an ack that advances ``head`` or raises
         the limit held re-arms the timer)
   * - failure timing (model)
     - all runs
     - A completion with a slice's failure bit must come no earlier than a
       timer length after the last sure re-arming event of one of the chunk's
       failing members in that slice, or after the last packet reset (see
       Timers).
     - Timeouts and failure
   * - first send at a failing timeout (``first_send_at_failure``)
     - hazards
     - Five destinations of slice 0 and four of slice 2, each alone in its
       group, have one entry sent to a receiver that never answers, with
       ``TIMEOUT`` 1 and ``RETRY_LIMIT`` 2. The first timeout's
       retransmission gives the phase of the timer, and the second timeout,
       which fails the destination, comes two sweeps later. A post is placed
       from the post-to-replica latency measured on the first entry, so that
       its first send is picked at one of the edges from one before to three
       after the edge that loads the failing timeout's lookup. A first send
       picked up to that edge leaves, and the timeout is then ignored. One
       picked later must not leave. Each slice must show both outcomes. The
       destination is the only failing member of its chunks, so the failure
       timing check applies to their completions.
     - Timeouts and failure (a destination fails on a timeout, which comes
       no earlier than 512T cycles after its last replica, and its entries
       then retire with the failure flag)
   * - timeouts beside held replicas (``timeout_beside_held_replicas``)
     - hazards
     - In every slice a destination with one entry outstanding and a
       receiver that stays quiet times out once. Its retransmission re-arms
       the timer, so the second timeout comes two sweeps later. Around that
       edge ``iss_ready`` is held low for 90 to 146 cycles while 12 posts to
       a group of the four destinations 32 local indices away, which differ
       in the top index bit alone, take all eight replica credits of every
       slice. The second
       timeout must count, and its retransmission must leave within 60
       cycles of the release.
     - Timeouts and failure (a timeout is ignored only while a replica of
       its own destination is queued inside the engine)
   * - retire maps after a packet reset (``retire_maps_after_reset``)
     - backpressure
     - Four packet resets. After the k-th, eight destinations of slice k
       and eight groups of one member each are configured, and 128 posts
       fill every slot from the idle engine. QP, first PSN and ``GRP_LO``
       keep their reset value of 0, and the other slices have no destination
       configured, so the rows of those slices are not written. Each chunk
       must complete only after its member's ack, which comes after the fill,
       and every slot must be taken by a chunk of each slice.
     - * Resets (a packet reset clears every chunk and slot)
       * Replication (completion once every counted member has acknowledged)
   * - failed destinations (model)
     - all runs
     - No replica of a failing destination may follow a completion without
       its ack of a chunk that it took, until it is configured again.
     - Replication, Timeouts and failure

   * - accesses back to back at idle (``back_to_back_accesses``)
     - registers
     - A chain of 22 accesses, each starting at the edge after the previous
       answer. ``TIMEOUT``, ``RETRY_LIMIT``, ``CTRL`` and ``DST_SEL`` are each
       read right after their write and must return the new value, and
       ``TIMEOUT`` is also read right before it. ``ID`` is read right after a
       write to it, and ``GRP_HI`` and ``DST_CTRL`` must read 0. Unmapped and
       unaligned reads and writes come right before and after good accesses
       and right after each other. Each must end with ``apb_pslverr``, every
       good access must end without it, and ``GRP_SEL`` must still hold its
       value when read after an unaligned write. The bench fails when an
       access of a chain does not start at the edge after the previous
       answer.
     - Registers (read-only and write-only registers, errors)
   * - configuration writes back to back (``back_to_back_accesses``)
     - registers
     - Under traffic, a chain of 28 accesses configures two destinations and
       the four rows of a group. ``DST_CTRL`` follows ``DST_CTRL`` (disabled,
       then a credit of 3), ``GRP_HI`` follows ``GRP_HI`` (every upper member,
       then the row), ``GRP_HI`` follows ``DST_CTRL`` and the reverse, and
       reads of ``GRP_LO``, ``DST_QP``, ``DST_PSN`` and ``DST_CTRL`` follow
       writes. Six posts to the group must then reach exactly the two
       destinations, with their QP and PSN and within credits of 3 and 2.
     - * Registers (configuring a destination, ``GRP_HI`` stores the row)
       * Requests that meet (a configuration write waits for a free cycle)
   * - counters back to back (``back_to_back_accesses``)
     - registers
     - Under traffic, a chain of 12 accesses reads the five counters, a
       counter right after a write to it and right after an error access, and
       ``TIMEOUT`` after its write and an error access. A counter read must lie
       between the model's counts at its setup edge and at its answer, because
       the packet side reads it in between.
     - Registers (counters, writes to read-only registers)
   * - ``DST_CTRL`` writes cut by an APB reset (``cut_destination_writes``)
     - apb_reset
     - Nine rounds in mid-traffic. In five the reset asserts 0.5 to 4.5 ns
       before the setup edge, so the write still reaches the packet domain
       and its request is withdrawn one ``apb_pclk`` cycle later. In four it
       asserts 13.5 to 18 ns after the setup edge, when the packet side has
       taken the write or holds it in its wait for a free cycle. Credit-only messages
       of the old configuration, which change nothing, arrive whenever the ack
       port takes them, starting 0 to 4 cycles apart from round to round, and
       the write waits for a free cycle among them. The write changes the QP,
       moves the first PSN by 2^20 and sets a credit of 1. The first replica
       afterwards must carry the old QP and PSN or both new ones, and two
       posts must bring two first sends on the old configuration or one on
       the new. The first access after the release is a read of ``DST_CTRL``
       (0 with no error) in three rounds, and in two a ``GRP_HI`` write that
       adds or removes a member, whose row the next posts must follow.
     - * Resets (an access pending in the packet domain is completed or
         discarded, traffic goes on, the first access after the release is
         served normally)
       * Requests that meet
       * Registers (configuring sets the QP, PSN and credit limit)
   * - row writes cut by an APB reset (``cut_row_writes``)
     - apb_reset
     - Seven rounds under posts, with the reset 4 ns and 1 ns before and 2,
       7, 13.5, 14.5 and 16 ns after the setup edge of a ``GRP_HI`` write. Both words of the
       slice 1 row change, so a row that kept one old word shows as a mix. A
       post after the release must reach exactly the old or the new members.
       The first access after the release is a read of ``GRP_HI`` (0 with no
       error) in two rounds, and in the other two a ``DST_CTRL`` write that
       configures the group's slice 3 member, whose next replica must carry
       its new PSN.
     - * Resets
       * Registers (``GRP_HI`` stores ``{GRP_HI, GRP_LO}``)
       * Requests that meet (the expansion goes first)

The timers case kills top 3, the reconfiguration case slice 102 and the slot
walk chunk 4. The first send at a failing timeout kills top 5 and 97 through
the failure timing check, the timeouts beside held replicas kill slice 17, and
the retire maps after a packet reset kill chunk 29 (see Survivors). The slot
return trials and the check of failed destinations kill no drawn mutant. The
trials are there to check the slot bound. The back-to-back, cut-write and
offers-above-the-cap cases were added for the rules they check, not for a
drawn mutant.

Running
-------

Sign-off builds the bench with Verilator from ``tb/mre_ref_model.sv``,
``tb/mre_network.sv`` and ``tb/mre_tb.sv`` (top ``mre_tb``, timescale
1ns/1ps) and runs the twelve plusargs above. The clock-gate model is left out
there, since sign-off supplies the kit's cells. By hand::

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -f tb/mre_tb.f --top-module mre_tb -Mdir build/tb -o mre_tb
    build/tb/mre_tb +test=workload +period_ns=1.0667

The simulator's command line is kept in tools/. ``+seed=N`` changes the
stimulus, and ``+trace=D`` prints every replica, ack and completion of
destination D.

Results
-------

The bench runs on the RTL as it stands, with 48 destinations per slice and
eight replica credits. Every run passes in Verilator and in the four-state
simulator, at ``+period_ns`` 1.0667 and at 1.0256, with the same cycle counts
and figures in both simulators. The table gives the cycles at 1.0667 ns.

The cycles and seconds are those of the top level's bench step in a function
run of e05a964 (sign-off with ``--only lock,design,bench,mutants,coverage``),
which ran beside the same runs of both partitions on 15 cores. The twelve
runs take 539,554 cycles and 38.6 s of CPU together there, near the 40 s that
sign-off advises for all runs together.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cycles
     - Seconds
     - Figures and notes
   * - workload
     - pass
     - 57,323
     - 4.2
     - ``issue_utilization_pct`` 96.31, mean group 41.0 members (bound 97.62)
   * - sack_latency
     - pass
     - 23,715
     - 1.6
     - ``retx_latency_cycles`` 10 over 24 holes
   * - packet_reset
     - pass
     - 50,491
     - 3.4
     - accesses during the reset end with ``apb_pslverr`` after 6 wait
       states, and after the last reset the destinations without credit fail
       4,720 cycles after the release (timer length 4,608)
   * - apb_reset
     - pass
     - 28,954
     - 2.2
     - every cut write left the new value, in all 25 rounds
   * - backpressure
     - pass
     - 75,617
     - 5.4
     - 4 queued retransmissions, one per slice, carry their own chunk. All
       511 posts of the slot case take the expected slots, and the slot
       return trials decide the pick at 3 edges (twice) and 4 edges (twice).
       After each of the four packet resets the 128 posts take every slot
   * - loss_recovery
     - pass
     - 102,853
     - 7.5
     - 643 retransmissions, 213 timeouts, 136 slots before and after
   * - registers
     - pass
     - 39,666
     - 2.9
     - 59 accesses back to back, each answered after 4 or 5 wait states
   * - ack_rules
     - pass
     - 43,677
     - 3.1
     - 15 retransmissions, one per hole. Each destination configured again
       under acks of its previous configuration sends once. The destinations
       that get only offers above the cap fail 589 to 950 cycles after their
       last replica (577 to 1,030 at 1.0256 ns), against a bound of 1,068
   * - hazards
     - pass
     - 37,426
     - 2.6
     - 44 timeouts. Beside held replicas, each retransmission leaves 38 or
       39 cycles after the release. At the failing timeouts, the first
       sends picked one edge before and at the lookup's edge leave and the
       destination survives, and the later ones do not leave
   * - issue_stall, completion_stall
     - pass
     - 37,407
     - 2.7
     - no retransmission and no failure in ``issue_stall``. In
       ``completion_stall`` X1 and X2 were acknowledged at cycle 33,531 and
       completed at 36,562 and 36,564, 749 and 750 completions after that
       ack, two and four cycles after the model's count bound
   * - single_slice
     - pass
     - 17,970
     - 1.4
     - ``single_slice_utilization_pct`` 84.42
   * - pending_access, sustained_posting
     - pass
     - 24,455
     - 1.7
     - every access in the window got its valid normal answer at the second
       or third edge after the assertion. At most 131 completions were
       accepted after a chunk was surely finished and before its own (bound
       133), in this run (561 chunks, each count bound at most 13 cycles
       after its last ack) and in ``backpressure`` (304 chunks). In the
       other runs no chunk waited 32 cycles past its count bound, so the
       bound had nothing to judge there

The cycles of ``ack_rules`` include the offers above the cap, which add 1,865
cycles at 1.0667 ns and 1,959 at 1.0256 ns (44,877 cycles there).

Timeouts leave at least 21 cycles after the timer length has passed since the
re-arm, and at most 14 cycles after L + 512 from the last possible re-arm, so
the late-timeout tolerance of 40 cycles is wide enough. The four destinations
that lose their credit update fail 1,717 to 1,840 cycles after their last
re-arm, against at least 1,536 for three timeouts.

In the slot case every post took the expected slot, and the first post after
the idle start took a higher slot than the next ones, as the specification
allows. Of the 48 completions held back in the second round, the first six
left at slots 4, 13, 21, 29, 37 and 45, ahead of lower slots whose chunks
finished later, and the other 42 by rising slot. The slot walk freed and took
again every slot.

In the slot return trials B completes 19 cycles after its acks are queued.
The trials met distances of 4, 3, 6, 2, 4 and 3 edges between K and B's
completion. At 2 and 3 edges the post after K took B's slot, and at 4 and 6
edges it took the next free one.

In the release sweep, a write that starts in a packet reset is served when
``pkt_rst_n`` rises up to 1.78 ``apb_pclk`` cycles after its setup edge (7 to
9 wait states), and ends with ``apb_pslverr`` after exactly 6 wait states when
it rises from 2.03 to 7.03 cycles after it. In every case the register agrees
with the answer. A write pending across a
packet reset of 10 or 14 cycles ends with ``apb_pslverr``, and across one of 2
or 6 cycles it is answered because the write was made before the reset, which
then clears it.

Accesses back to back take as many wait states as accesses with an idle cycle
before them, 4 or 5. The specification gives no bound for a served access, so
only the bench's limit of 3,000 wait states applies. Every read returned the
value written right before it, and every counter read lay within the model's
counts.

Every ``DST_CTRL`` and row write cut by an APB reset left the new value, at
both periods, and every first access after a release was served normally.
``apb_reset`` also ran in a scratch copy with probes inside the register block,
not kept. The packet side had taken the ``DST_CTRL`` write and was still
completing it when the withdrawn request reached it in 4 of the 5 rounds at
1.0667 ns and in 2 of 5 at 1.0256 ns. It then completed the write without an
answer, and served the first access after the release once the write was done.
In the other rounds, and in all four row rounds, the write had ended first. In
every round the write had already found its free cycle, 0 to 4 cycles after it
reached the slice. A slice's ack credits leave one cycle in five without an
ack, and a row write waits for one bitmap read at most. The request stays up
for at least one ``apb_pclk`` cycle, about nine packet cycles, so no traffic
at the ports keeps a configuration write waiting until the withdrawal arrives.

The reset's assertion can still land in that wait. The rounds with the reset
13.5 to 18 ns after the setup edge were added for it, and the same probe, run
on them and not kept, showed the register block in its configuration state,
holding the write for the slice, at the assertion in three of the four
``DST_CTRL`` rounds and two of the three row rounds at both periods (three
times with the write request to the slice still raised), and in the state
before it in the other round. Every such write left the new value, and the first access
after the release was served normally.

Mutants and coverage
--------------------

Sign-off draws mutants from the RTL of each level and tests them with this
bench, the slice level in all four ``mre_slice`` instances at once and the
chunk level in ``u_chunk``. The bars are 90% of lines and of branches, 26 of
30 mutants drawn over all modules and 14 of 20 drawn in control logic.

The figures below come from the sign-off runs of release 1.2 (commit
44f57c8, in a clean checkout with the release bars), on the RTL of e98e6e6
and the bench of e05a964. The 975 MHz configurations of each level gave the
same figures as the 937.5 MHz ones. Against release 1.1 (RTL of 8502f9d),
the top and the chunk partition have more lines and branches, from the
mended response registers and the rotating completion pick.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top
     - 99.70% (1,321 of 1,325)
     - 99.26% (534 of 538)
     - 28 of 30 (3 equivalent, 2 set aside)
     - 20 of 20 (1 equivalent)
   * - slice
     - 99.72% (721 of 723)
     - 99.36% (310 of 312)
     - 28 of 30 (2 equivalent)
     - 16 of 20
   * - chunk
     - 100% (328 of 328)
     - 100% (103 of 103)
     - 30 of 30 (2 equivalent)
     - 19 of 20 (2 equivalent)

The compact derivative's configurations (``mre_slice_compact``,
``mre_chunk_compact`` and ``mre_top_compact``) run the same bench on the same
RTL, so they draw the same mutants. In the release 1.1 runs every
derivative configuration, the top included, drew the same mutants with the
same verdicts as its 975 MHz twin. In the release 1.2 runs each derivative
configuration gave the figures of the table above. The run that caught
a mutant first can differ, because the runs go side by side.

Against the runs of release 1.0, the first send at a failing timeout kills
top 5 (all) and top 97 (control), the timeouts beside held replicas kill
slice 17, and the retire maps after a packet reset kill chunk 29. No other
verdict changed. Earlier runs of the same draws gave the figures below. The
first runs are ``tb3-top``, ``tb-slice`` and ``tb-chunk``, the previous ones
``tbm-top``, ``tbm-slice`` and ``tbm-chunk``, and those of release 1.0 its
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Level
     - All, first runs
     - All, previous runs
     - All, release 1.0
     - All, now
     - Control, first runs
     - Control, previous runs
     - Control, release 1.0
     - Control, now
   * - top
     - 25 of 30
     - 26 of 30
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 19 of 20
     - 19 of 20
     - 20 of 20
   * - slice
     - 24 of 30
     - 27 of 30
     - 27 of 30
     - 28 of 30
     - 14 of 20
     - 15 of 20
     - 16 of 20
     - 16 of 20
   * - chunk
     - 22 of 30
     - 28 of 30
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

The 975 MHz configurations run the same bench at ``+period_ns`` 1.0256, and
their figures are in the README.

The following checks also ran.

* A scratch copy of the bench under ``build/tbw/``, not kept, with the slot
  bound moved by one edge. Only the bound of three edges passes
  ``backpressure``.

  .. list-table::
     :header-rows: 1

     * - ``SLOT_RETURN_LEAD``
       - ``backpressure``
     * - 2
       - fails with "chunk 1094 took slot 1; the pick after the post of cycle
         60545 had slot 3 as the lowest free one (allowed: 3)"
     * - 3
       - passes
     * - 4
       - fails with "chunk 1090 took slot 3; the pick after the post of cycle
         60407 had slot 0 as the lowest free one (allowed: 0)" and "no
         decisive pick with the completion 5 edges after the post"

* All eleven runs in the four-state simulator, whose command line is kept in
  tools/. Every one passes with the cycle counts above.
* The equivalence checks ``make mutant-equiv-control`` and
  ``make mutant-equiv-slice92``, also kept in tools/. The unchanged copy of
  ``mre_slice_ack`` proves equivalent in 6 s (exit 0), and the mutant ends
  with no answer (exit 2) in 600 s (see Survivors).
* The equivalence checks over the whole top, ``make mutant-equiv-top-control``,
  ``make mutant-equiv-top14`` and ``make mutant-equiv-top-slice104``, kept in
  tools/, on a machine loaded to about 10 by other work. The unchanged top
  proves equivalent in 101 s of search (exit 0), top 14 ends with a
  difference at a macro pin (exit 1, 223 s), and slice 104 with no answer
  (exit 2, 1,718 s of its 1,800 s budget).

The new cases catch the following.

* Paced acks at every built destination (``loss_recovery``): an ack that no
  longer re-arms the timer of one destination (chunk 3, 14 and 23, at local
  index 24 and 29 of slice 3 and 4 of slice 2), and the first-send round robin
  of the pick (slice 25), which leaves some destinations without a timeout
  for longer than the liveness bound. Chunk 3 is the inverted compare, which
  re-arms the destination on every other destination's ack, and only the
  silent quarter shows it.
* Bit 4 of the timer RAM's write data (chunk 11), which makes the idle count
  jump past the limit. The slot case keeps entries outstanding with no ack for
  more than two sweeps at ``TIMEOUT`` 8, and the tail loss at ``TIMEOUT`` 17
  also shows it.
* The slot order (``backpressure``): a broken priority in the free slot pick
  (chunk 16 and 26), which shows only with one free slot in a block and the
  blocks between full, and the retire count of slot 107 in slice 0 (top 17),
  which the fill of 112 slots reaches with slice 0 members on both sides.
* The holes at all 48 destinations at once (``sack_latency``): the retransmit
  flag of local destination 2 (slice 13), and a new hole search in slice 0
  that ignores the held first-hole index (top 92), which there loses a
  retransmission instead of only changing their order. The holes one
  destination at a time already catch the first-hole write of local
  destination 0 (slice 95).
* The ack bursts across a configuration write (``ack_rules``): bit 0 of the
  type in entry 2 of the ack queue (slice 0) and the write pointer of slice 2's
  ack queue (top 107).
* The timers after the last packet reset (``packet_reset``) catch top 3,
  the reconfiguration under acks (``ack_rules``) catches slice 102, and the
  walk over all 128 slots (``backpressure``) catches chunk 4. The slot case
  still catches the retire count of slot 107 in slice 0 (top 17) with the
  fill of 128 slots.

Survivors
~~~~~~~~~

The draw comes from each expression's own text. With the RTL of e98e6e6
two of the chunk partition's mutants are new: 22, in the rotating pick, and
29, in the pick's bit grant (both below). Mutant 22 survived the bench of
af39a67 and is killed by the held rounds of ``backpressure``. The other
mutants that this section names have the same places and changes as
before. The rest of each draw was not compared with that of release 1.1
one by one. The cases
in "Cases added for the slot bound and the survivors" kill top 3, slice 102
and chunk 4 in sign-off. They also kill top 5, top 97, slice 17 and chunk 29
on mutated copies of the RTL, built with Verilator outside sign-off,
one build per mutant, and ran with all eleven runs at 1.0667 ns and the
failing run again at 1.0256 ns. In each copy exactly one run fails, and
the other ten pass. The sign-off runs of release 1.0.1 confirm these four
kills (see Mutants and coverage). Every other survivor was checked again.
None is proved equivalent, and each is listed below with its cause. The
causes given before for chunk 4, chunk 104 and top 97 were wrong and are
corrected below.

Top level:

* 3, the timer scan index is not reset. Killed in ``packet_reset`` by the
  timers after the last packet reset. The first sweep then starts where the
  reset found the index and leaves the entries below it with their idle
  counts from before the reset, so those timers do not run from the release.
  With the bound from the release, a stale count makes a destination fail
  early. On a mutated copy of the RTL the run fails with "timers after the
  packet reset: a destination with no activity since the release failed on a
  timeout 3948 cycles after it, before the timer length of 4608", and the
  failure timing check also fires.
* 5 and 97 (slice 0 and slice 2), the issue stage no longer drops a picked
  replica of a destination that has failed. 97 holds the whole value of the
  flag at 0 in slice 2, which is the change of 5 in slice 0. The earlier note
  that 97 loses only the forwarding of a failure written at the same edge was
  wrong. Killed in ``hazards`` by the first send at a failing timeout. The
  lookup of a destination's last counted timeout sees no replica of it in
  flight, but a first send picked at either of the next two edges is loaded
  before the failure reaches the pick, and the RTL drops it at its fetch. The
  mutants send it at both edges, and the completions of the destination's
  chunks follow that replica by less than a timer length: "chunk 362
  completed with the failure bit of slice 0 at cycle 36419, but none of its
  failing members can have timed out before cycle 36924" (top 5) and "chunk
  367 completed with the failure bit of slice 2 at cycle 36701, but none of
  its failing members can have timed out before cycle 37207" (top 97). Each
  mutant gives four such errors, for the two chunks of each of the two
  destinations. The check of failed destinations stays silent, because the
  replica leaves before the completion that shows the failure.
* 7, the walker of slice 1 takes destinations in another round-robin order.
  Not equivalent, because acknowledged entries retire a few cycles earlier or
  later. Completions may leave in any order and the specification bounds no
  retire time, so no port rule tells the two apart.
* 14, the first stage of slice 3's reset synchronizer is not reset, so slice 3
  leaves reset one edge before the other partitions. Not equivalent at the
  slice, whose outputs change one edge earlier after a release. In the top
  the chunk partition and the top's own synchronizer release every interface
  into slice 3 several edges later, so the argument is that no port sequence reaches
  the difference. The equivalence check of the whole top against the mutated
  copy (``make mutant-equiv-top14``, kept in tools/, both resets held for 10
  cycles) found a difference (exit 1) after 223 s. Five ``pkt_clk`` edges
  after the release, the write-data pin of slice 3's SACK context register
  file differs while its write enable is low, so nothing is written. The
  check compares macros at their pins and cannot carry the question to the
  ports, so the mutant stays a survivor, argued and not proved. The unchanged
  top proves equivalent to itself through the same job
  (``make mutant-equiv-top-control``) in 101 s.

Slice level (every instance carries the mutant):

* 8, the PSN context is read in every cycle. Only the read enable pin of the
  PSN context macro changes, since its data is used only in the cycle after a
  pick. An equivalence check compares macros at their pins, so no proof is
  possible, and no port shows the difference.
* 17, the arrival filter of a timeout compares a wrong bit of in-flight entry
  5 (the fourth tracked replica). A timeout of local destination d is then
  dropped as it arrives while a replica of d + 32 or d - 32 is held in that
  entry, and the destination's next timeout comes one timer length later. A
  timeout of the destination in that entry itself is still dropped at its
  lookup. Killed in ``hazards`` by the timeouts beside held replicas, where
  every tracked entry of the slice holds the other destination when the
  timeout arrives. All four destinations retransmit 445 to 578 cycles after
  the release instead of 38 or 39. The liveness check reports "destination 38
  has PSN 000404 outstanding with no retransmission or ack for 1077 cycles",
  and the case's own check "destination 38: no retransmission within 60
  cycles of the stall from cycle 31778 to 31868, in which its timeout was
  due".
* 23, the PSN context is written after every ack. The extra writes carry empty
  bit masks, so only the macro's write pins change. As for 8, no proof at the
  pins is possible and no port shows it.
* 90, the first-send round robin of the pick runs in another order. Not
  equivalent, but the ports carry no order rule between destinations, and the
  rate stays.
* 92, the credit field of the ack queue's entry under the write pointer is
  written in every cycle. It is argued equivalent. A configuration is
  taken only with the queue empty and no ack arriving, and only the cycle
  after it blocks admission. The queue therefore never holds more than one
  ack, and the entry under the write pointer is never in use. The equivalence
  check of ``mre_slice_ack`` against the mutated copy
  (``make mutant-equiv-slice92``, kept in tools/) ended with no answer
  (exit 2) after 600 and 738 s of search, with and without coupled power-up
  values. It found no relation between the registers, because the two designs
  differ in the unused entry, which no pairing of registers covers. The
  mutant therefore stays a survivor, argued and not proved.
* 100, the issue stage ignores the held first-hole index and searches from
  ``head``. Not equivalent. It changes the order of one destination's
  retransmissions, on which the specification sets no rule, and in every run
  the marked holes still left in time.
* 102, an ack is admitted in the cycle after a configuration write. Killed in
  ``ack_rules`` by the reconfiguration under acks. In the mutant, a
  credit-only message of the previous configuration is judged against the
  state before the write and writes its raised limit over the configured one,
  so the destination sends beyond the configured credit.
* 104, the configuration select register is loaded in every cycle. Not
  equivalent at the slice's own ports, where ``cfg_wr_sel`` is free. In the
  top the register block holds ``cfg_wr_sel`` from the request to
  ``cfg_wr_done``, so it is argued equivalent there. The equivalence
  check of the whole top against the mutated copy
  (``make mutant-equiv-top-slice104``, kept in tools/) ended with no answer
  (exit 2) when its 1800 s budget ran out. The two ``config_select``
  registers agree only while ``config_valid`` is set, and the check found no
  relation between the registers. The mutant stays a survivor, argued and not
  proved.

Chunk level:

* 4, the stuck return pulse is that of slot 98 alone, so slot 98 is returned
  whenever the last completion read was slot 98. The earlier cause, a slot
  freed again while already free, was wrong. Killed in ``backpressure`` by
  the walk over all 128 slots. The post after the one that takes slot 98
  takes slot 98 again although no slot was free ("chunk 1055 took slot 98;
  the pick after the post of cycle 58818 had slot 99 as the lowest free
  one"), and one of the two chunks in slot 98 never completes after its acks.
* 22, the comparator of slot 78 in the rotating pick reads the last pick
  with bit 6 stuck at 1, so while the last pick lies in slots 14 to 63 a
  finished slot 78 is not seen above it and is passed over. Killed in
  ``backpressure`` by the held rounds: in round 0 the completions after the
  held block of slots 16 to 21 leave as 90 101 127 2 9 78, and the bench
  reports "completion 1 after the held ones is slot 90, slot 78 expected in
  the pick order from slot 21".
* 29, bit 55 of the pick's bit grant stuck at 0, so a finished slot 55 is never
  granted. Caught first in the run of
  ``pending_access`` and ``sustained_posting``. Until release 1.1 the number
  29 was bit 126 of the reset value of slice 2's retire map, which the retire
  maps after a packet reset in ``backpressure`` killed.
* 104, the chunk's ack input drops ``ack_ready`` as soon as its head waits for
  a slice credit, one ack earlier than the RTL, which still takes one ack into
  its skid entry. The earlier cause, an ack lost under a full backlog, was
  wrong, because no ack is lost. Not equivalent, since ``ack_ready`` is an
  output, but a sink may drop ready at any time and the specification does not
  give the depth of the ack backlog, so no port rule tells them apart.

Not covered
-----------

* Lines and branches that no input reaches: the saturation of the retry count
  at 15 (a destination fails when the count reaches ``RETRY_LIMIT``, at most
  15) in ``mre_slice_ack``, the ``inflight[4]`` arm in ``mre_slice_issue``
  (a 4-bit offset is always inside a window of 16), the ``default`` arm
  of the register state machine in ``mre_top_regs``, and the wait in
  ``mre_top_apb`` for the previous acknowledge to fall before a new request
  rises. Even back to back, a new access reaches that check three
  ``apb_pclk`` edges after the previous request fell, and by then the packet
  side, a few ``pkt_clk`` cycles later, has dropped its acknowledge and the
  synchronizer has passed the fall.
* An APB reset whose withdrawn request reaches the packet side while a
  configuration write still waits there for a free cycle. The bench reaches a
  ``DST_CTRL`` write only while the packet side completes it, and a row write
  not at all (see Results).
* The order of completions that finish within 40 cycles of each other. The
  completion order check leaves them free, because the engine may have
  chosen one of them before the other finished.
* An answer at the second or third edge of an APB reset. The bench's master
  drops its access at the first edge of the reset unless it is answered
  there.
* The edge at which an APB access pending at a packet reset assertion gets a
  normal answer. The bench checks only that its answer matches its effect.
* Power, the macro models, the floorplan and utilization (DR-13, DR-18, DR-19
  and DR-20), beyond the workload's activity and the gate-level runs.
* Scan shift, which the bench holds off (``scan_en`` is 0).

Settled points
--------------

Seven points that the interface specification left open or stated wrongly
are settled. Each rule below is given once in the specification, in the
section named, with the reason that it is what the NIC needs. The RTL meets
every one of them, and the bench checks each as written, with the one-edge
band where a release is taken by a synchronizer.

.. list-table::
   :header-rows: 1

   * - Point
     - Rule (specification section)
     - Reason
     - Check
   * - packet reset release during an APB access
     - served when ``pkt_rst_n`` rises before edge S+1, ``apb_pslverr`` after
       exactly six wait states and no effect when it rises at or after S+2,
       either between (Resets)
     - a bounded answer and a fixed outcome on both sides of a one-cycle band
     - ``packet_reset``, the 33 writes of the release sweep and the accesses
       made during the reset
   * - ``post_ready`` and ``ack_ready`` after a packet reset release
     - ``ack_ready`` low at the first five edges, high at the sixth or
       seventh. ``post_ready`` low until the sixth edge after edge S+1 of the
       ``CTRL.enable`` write, and high from the write's answer until a post
       arrives (Resets)
     - the host may post once its enable write has completed, never before
       it has started
     - every packet reset in every run, and the posts that wait for the
       write in ``registers``
   * - transfers after a packet reset assertion
     - the four handshake outputs may be high at the first three edges, and
       transfers there are discarded, low from the fourth edge to the release
       (Resets)
     - a fixed window after which no handshake can happen
     - every packet reset in every run
   * - ``apb_pready`` during an APB reset
     - may be high at the first three edges, and an access answered there
       has taken effect, low from the fourth until the first access after the
       release is answered. The APB side takes accesses from the fifth edge
       after the release, or the sixth, and holds one that starts earlier
       (Resets)
     - a fixed window for the master, and no access lost after the release
     - every APB reset of every run, and the held first access after each
       release in ``apb_reset``
   * - first timeout with no re-arming event since a packet reset
     - the release re-arms every destination, which then times out within
       the window of any other re-arming event (Timeouts and failure)
     - software sees only the release, and gets the same window as after any
       other re-arming event
     - the model's failure timing in all runs, and ``timers_after_reset`` in
       ``packet_reset``
   * - the cap at ``head + 16``
     - the limit held is ``min(offer, head + 16)``, later offers are compared
       with it, and only an ack that advances ``head`` or raises it re-arms
       the timer (Acks)
     - the limit fits the ring, and repeated credit updates cannot keep a
       lost packet from timing out
     - the model's first-send bound and timer times in all runs, and
       ``offers_above_cap`` in ``ack_rules``
   * - an APB access pending when the packet reset asserts
     - ends with ``apb_pslverr`` and has no effect that outlasts the reset,
       unless the packet domain performed it before the assertion, whose
       normal answer may still come at one of the first three edges (Resets)
     - the answer never claims an effect that the reset has not cleared, and
       an access already performed is not reported as lost
     - ``packet_reset``, the writes pending across packet resets of 2 to 14
       cycles, whose answer must match their effect. The edge of a normal
       answer is not checked

The timer RAM's first sweep after a release clears entry d at edge 2d + 6, so
its first timeout fires at edge 512T + 2d + 6 after the release. The last
built entry at 48 destinations per slice (global index 239) times out at
512(T+1) - 28. At 64 destinations per slice, entry 255 reaches 512(T+1)+4
exactly, and one cycle later when the release is taken one edge late.

The offers above the cap in ``ack_rules`` tell the settled reading from one
that holds the offer uncapped and applies the cap only to the sends. After
the credit-only offer 40 beyond ``head``, the settled limit held is
``head + 16`` and the uncapped one ``head + 40``. The ACK that then advances
``head`` by 4 offers less than either, so the settled rule allows no first
send after it, and the uncapped reading allows four more at each of the four
destinations. The bench counts the first sends at the issue port and compares
them with the count that the capped limit gives, so an engine that sends fewer
than the model allows fails as well. The rising offers that follow lie above
the uncapped limit, so under that reading each would re-arm the timer and the
destinations would not fail in time.

Both halves were checked on scratch copies of the bench, which were not kept.
With the expected count taken from the uncapped reading, ``ack_rules`` fails
at 1.0667 ns with "offers above the cap, ACK of 4 with an offer below the
limit held: destination 6 made 20 first sends, the capped limit 100134 allows
24", once for each of the four destinations. With the model holding the
uncapped limit, it fails with "the model holds limit 100134 for destination
6, the rule gives 10011c", and the model's failure timing check then reports
"chunk 254 completed with the failure bit of slice 3 at cycle 37887, but none
of its failing members can have timed out before cycle 38374". The other runs
were not repeated with either copy. The case does not check that a taken
offer clears the retry count, because with a retry limit of 1 the first
counted timeout fails the destination.
