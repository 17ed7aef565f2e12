Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review added six cases (R1 to R6)
later. Every finding below was accepted and the plan or the specification was
changed. DR-29 and DR-30 are faults of the RTL of releases 1.0 to 1.1, seen
at the top's ports with legal input, and were mended in the RTL. DR-31 is a
fault of the specification's completion bound as first stated with DR-30,
mended in the specification and the reference model. The last
column names the testbench run (``+test=NAME``) or the flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A two-entry issue skid driven only by ``iss_ready`` sustains two
       replicas in three cycles, or drops one when ``iss_ready`` is low on two
       edges in a row.
     - serious
     - Three-entry issue queue. The merge reads only while a registered free
       count, less the read in flight, is above zero.
     - ``workload``, ``backpressure``
   * - DR-2
     - Re-arming the single-port timer RAM on every replica and ack starves
       the scan, so a lost last replica is never recovered.
     - serious
     - Activity flags in flip-flops. The scan alone owns the timer RAM, one
       entry every two cycles.
     - ``loss_recovery``
   * - DR-3
     - Two full rings acknowledged back to back: expansion overwrites entries
       that the walk has not read, so one completion is lost and another
       comes early.
     - serious
     - ``walked`` pointer, and ring space counted from it.
     - ``hazards``, pipeline model
   * - DR-4
     - A retransmission held in the merge FIFO reads the TX store after its
       slot has been reused and carries the new chunk's descriptor.
     - serious
     - A slice holds the retire of a slot while a replica of it is between
       pick and TX store read. The credit returns after the read.
     - ``backpressure``, message model
   * - DR-5
     - A cumulative ack moves ``head`` between a retransmit pick and the PSN
       formation, so the offset wraps and the replica carries a future PSN.
     - serious
     - The PSN is formed only for an entry still in ``[head, sent)``, else the
       replica is dropped.
     - ``hazards``, pipeline model
   * - DR-6
     - A delayed ack behind the base reads as a large advance and walks
       unsent entries.
     - serious
     - Only an advance from 0 to ``sent - head`` is accepted.
     - ``ack_rules``
   * - DR-7
     - A failed or disabled member keeps receiving entries that are never
       sent, its ring fills and every post stops.
     - serious
     - Expansion skips failed and disabled members. A slot with no member
       retires at once and reports a skipped failed member.
     - ``loss_recovery``, ``registers``
   * - DR-8
     - Credit returned as increments leaks with every lost replica or ack,
       until a healthy receiver is failed.
     - serious
     - Absolute credit relative to the cumulative PSN.
     - ``loss_recovery``
   * - DR-9
     - An APB request pending across a packet reset is served after it,
       while the APB side has already reported an error.
     - serious
     - The packet side waits for the request to fall after reset. The APB
       side synchronizes the packet reset and ends the access with
       ``apb_pslverr``.
     - ``packet_reset``
   * - DR-10
     - With a RAM's address at one edge and its data at the next, the SACK
       retransmit took 12 cycles with no room for a spine register.
     - serious
     - Ack straight into the chunk's input register, flow-through merge
       driving the TX store address. 10 cycles, 2 spare.
     - ``sack_latency``, placed timing of the merge path
   * - DR-11
     - Per-packet SACKs retransmit one loss about nine times, and two units
       write the first-hole index.
     - serious
     - Only newly exposed holes are marked. Retries count on timeouts only.
       The ack pipeline wins on the first-hole index and takes the lower one.
     - ``hazards``, pipeline model
   * - DR-12
     - A destination with one unsent entry and spare credit is granted twice,
       and the second grant sends a stale slot.
     - serious
     - Look-ahead flag for at least two pending entries.
     - ``hazards``, pipeline model
   * - DR-13
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so SRAM power
       reaches about 149 mW and the top's IR share fails.
     - serious
     - SRAM clocks gated by their enables. Feed points spread over each bump.
       IR drop split 2.5% top and 0.5% per partition.
     - first power and IR runs at each level
   * - DR-14
     - Post writes take TX store cycles, so issue is bounded by G/(G+1).
     - minor
     - Posts fill idle cycles. The bound and the workload's group size are
       stated.
     - ``workload``
   * - DR-15
     - An announce ahead of its store write issues the old descriptor, and a
       slot freed before its completion read is overwritten while
       ``cmpl_ready`` is low.
     - serious
     - Announce after both writes. Free after the completion read.
     - ``backpressure``
   * - DR-16
     - One walker per slice reaches about 0.75 entries per cycle when one
       slice carries the port.
     - minor
     - The bound is stated. ``ack_ready`` falls while the walk backlog is
       full.
     - ``single_slice``
   * - DR-17
     - Missing ports: announce credit, a decoded ack and a timeout in one
       cycle, progress events, the retire failure flag.
     - serious
     - ``ann_credit``, ``prg_`` events, a pending timeout flag per
       destination, ``ret_failed``.
     - ``hazards``
   * - DR-18
     - The kit's SRAM models OR each write into the old word, and the
       register file model does not match its LEF.
     - minor
     - Own behavioural model for every macro.
     - gate-level simulation at each level
   * - DR-19
     - Four window banks along the far edge cannot face their pins toward
       the logic.
     - minor
     - Two banks on each side edge, group RAM and register files upright on
       the far edge.
     - floorplan check
   * - DR-20
     - A core sized at 52% of synthesized area measures 58% to 63% once
       scan, hold buffers and the tree are in.
     - minor
     - Cores sized from the growth measured from synthesis to routing, 1.19
       times the synthesized area for the slice and 1.25 for the chunk
       partition.
     - utilization check on the routed layout
   * - R1
     - A SACK that does not advance the cumulative PSN, which is the usual
       SACK, was discarded, so its hole waited for a timeout.
     - serious
     - A SACK with an advance from 0 to ``sent - head`` is processed. At 0 it
       moves no pointer and starts no walk.
     - ``sack_latency``, ``ack_rules``
   * - R2
     - A failed destination's unsent entries, and an expansion waiting on its
       full ring, were never retired, so slots leaked.
     - serious
     - On failure the ring is walked up to ``tail``. A member counted at the
       bitmap read that fails later is still appended and retired with the
       failure flag.
     - ``loss_recovery``
   * - R3
     - After a lost credit update a destination with nothing outstanding and
       no credit could never time out, so posts stopped for good.
     - serious
     - Timeouts count retries while the ring holds unsent entries without
       credit. Receivers repeat credit updates.
     - ``loss_recovery``
   * - R4
     - An old ack delivered late raised or withdrew credit.
     - serious
     - The limit ``cum_psn + credit`` is taken only if it is later than the
       limit held.
     - ``ack_rules``
   * - R5
     - The asynchronous assertion of a reset reached synchronous-reset flops
       untimed, so an APB reset during a write could store a torn value.
     - serious
     - Two flip-flops without reset after each synchronizer make assertion
       synchronous and timed.
     - ``apb_reset``
   * - R6
     - A long ``iss_ready`` stall let timers expire on replicas that had not
       left, so healthy destinations failed.
     - serious
     - A timeout is ignored while a replica of the destination waits for its
       TX store read or a retransmission of it is marked.
     - ``issue_stall``

Compact derivative
------------------

The plan's compact derivative was reviewed the same way before its layout
work, against the area, pin and timing budgets and against modes, limits and
changes of state, with the released design's figures at hand. Every finding
was accepted and the plan was changed. Runs named in the last column are
recorded in ``runs/compact-derivative.rst`` and the release record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A 154 x 87 um slice holds the routed content of release 1.0 at 52.6%,
       not 52%. With 8 um channels, a die limit of 86,000 um2 then fails at
       1% to 2% of slice cell growth from the 1025.6 ps netlist.
     - serious
     - Each partition is sized by the floorplan script from its own
       1025.6 ps netlist at 52% and 54%. The top's die is at most 88,000 um2
       (about 10% of slice growth), the slice's 12,950 to 14,500 um2 and the
       chunk partition's 5,330 to 6,000 um2.
     - floorplan check of the routed partitions (utilization within half a
       point); sign-off goals on die area and aspect ratio
   * - DR-22
     - A 4.32 um channel beside the chunk partition is all halo, so it holds
       no row, repeater or hold buffer.
     - serious
     - Side channels of 8 um (13 rows after the halos). The floorplan check
       holds a minimum width of 6.48 um for every channel between
       partitions.
     - floorplan check, refused once on a 4.32 um channel
       (``check-channel-refuses``); the top's global route
   * - DR-23
     - M7 is vertical and M8 and M9 carry power, so nothing crosses the chunk
       partition east to west. About 200 nets must pass in the side channels,
       and slice pins spread along the whole long edge add about 158 a
       channel, 260 against 235 tracks.
     - serious
     - No net crosses the chunk partition. Every slice pin stands on the
       inner 30 um of the slice's long edge, which faces open spine on all
       four slices, and the plan counts the nets of each side channel.
     - the top's global route and congestion report; ``make
       channel-report``
   * - DR-24
     - The chunk partition's ``ack_`` and ``cmpl_ready`` paths closed
       1025.6 ps with 1.0 ps in release 1.0, and the budgets to be derived
       again left them out, although the top's share of the ack wire leaves
       about 280 ps unused.
     - serious
     - Both budgets are derived again from the new distances, and the
       partition takes 35% of the period there instead of 20% and 30%.
     - ``mre_chunk_compact`` setup at sign-off; flat timing of the whole
       hierarchy
   * - DR-25
     - In a chunk partition 56 to 62 um high, the 42 um timer RAM cannot
       stand over a 21.6 um store (65.8 um with the halo).
     - minor
     - The timer RAM and the completion store stand side by side on the east
       edge, and the TX store stays against the ``txr_`` pins.
     - sign-off placement and macro checks of ``mre_chunk_compact``;
       floorplan check
   * - DR-26
     - Once the derivative's limits and the testbench are locked, a clean
       checkout of the 1.0.1 tag fails the lock check.
     - minor
     - The released revisions are rebuilt from the same head as the
       derivative, where their files are unchanged in effect, and the
       release record says so.
     - clean-checkout sign-off of every configuration at release 1.1
   * - DR-27
     - The flow took the packet period from the environment when make read
       it, the checks' revision switch assumed the 975 MHz ECO, the top found
       partition views in the released slice's folder, and the released
       feed-point table lies partly outside a smaller die. Building the
       derivative could rebuild the 937.5 MHz levels at 1025.6 ps, where the
       chunk partition fails by 9.1 ps, or read the wrong views.
     - serious
     - The derivative has its own build folders, partition views, feed
       points and period, each given to every tool by the level's own make
       variables.
     - clean-checkout build of release 1.1, whose 937.5 MHz and 975 MHz DEFs
       equal release 1.0.1's byte for byte
   * - DR-28
     - A ``txr_`` minimum input delay derived again for the shorter path from
       the merge to the TX store would eat the TX store's hold margin at the
       fast corner (+9.4 ps in release 1.0).
     - minor
     - The minimum stays at 10%, and the top pads a shorter path.
     - hold at FF of ``mre_chunk_compact`` and ``mre_top_compact``; flat
       hold
   * - DR-29
     - A read pending when the packet reset asserts, whose acknowledge the
       APB side has already taken into its synchronizer, is answered OKAY
       with 0, because the packet side clears the response at the reset and
       the APB side sees the reset two edges late. A write to an unlisted
       address is answered OKAY the same way.
     - serious
     - The response registers have no reset. They are written only in the
       access step and read only behind the acknowledge.
     - ``pending_access``
   * - DR-30
     - With every slot full and a slow completion port, each completion frees
       a low slot, the next post takes it as the lowest free slot, and its
       chunk wins the next lowest-first pick, so a chunk finished in a higher
       slot waits until posting stops.
     - serious
     - Finished slots are picked in rotating order, the lowest above the one
       picked last first, and the interface specification bounds the wait.
     - ``sustained_posting``, ``backpressure``
   * - DR-31
     - The bound on the completions that overtake a chunk, counted from the
       ack that finishes it, fails when a slice still has many acknowledged
       entries to count (768 after acks of 48 destinations: over 200
       completions) or when a retransmission of the same slot waits behind a
       stalled issue port (hundreds of completions until ``iss_ready``
       rises).
     - moderate
     - The bound counts from the edge at which the chunk is finished, and the
       specification states what delays that edge. The reference model keeps
       an upper bound of that edge from what the ports show.
     - ``completion_stall``; the bound in every run
