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
``apb_pclk`` and samples at the rising edge.

Every destination has a receiver. It keeps ``cum_psn`` and the set of PSNs
received above it, grants a fixed credit, and acks every few packets or after a
delay, as a SACK while a hole is open. It can lose first sends and acks at a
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
  that may fail, may or may not be counted.
* First sends. Each chunk reaches a member once, with the destination's QP and
  the next PSN of that destination, below ``min(limit, head + 16)``, where the
  limit follows the later-limit rule over every well-formed ack accepted so
  far. The order of chunks at one destination is free, and so is the order
  between destinations. Every replica of a chunk carries one slot.
* Acks. An ACK or SACK with an advance from 1 to ``sent - head`` acknowledges
  the PSNs below ``cum_psn``. A SACK with an advance from 0 marks the holes
  above the highest PSN SACKed before. Malformed, stale and beyond-window
  messages change no entry.
* Retransmissions. A retransmission must carry the PSN and chunk of the first
  send. It is taken against a marked SACK hole, or as a timeout, which is
  accepted once the destination has had no replica and no advancing ack for
  ``TIMEOUT`` sweeps. A timeout marks every outstanding PSN that is not
  SACKed. A first send while a retransmission of the same destination waits
  is an error.
* Completions. Exactly one per post, with its cookie and group. A healthy
  member must have acknowledged the chunk first. The failure bit of a slice
  must be set when a member that never acknowledges (a failing destination)
  was in the group, and clear when every member of the slice is healthy.
* Liveness. A healthy destination with PSNs outstanding must see a
  retransmission or an ack within ``TIMEOUT + 1`` sweeps, and a chunk that
  every member has acknowledged must complete. Every test ends by draining the
  engine and comparing the five counters with the model's counts.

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
   * - early timeout
     - 32
     - a timeout retransmission is accepted from ``TIMEOUT`` sweeps less this
   * - late timeout
     - 160
     - added to ``TIMEOUT + 1`` sweeps for the liveness check
   * - late completion
     - 400
     - a chunk acknowledged by every member completes within this
   * - retransmission first
     - 64
     - cycles with ``iss_ready`` high that a marked retransmission may wait
       while its destination sends first sends

A packet reset reaches the port flops through the reset synchronizer and two
more flops, so a transfer at the first three edges after its assertion is
dropped with the reset and printed as a note. From the fourth edge on,
``post_ready``, ``ack_ready``, ``iss_valid`` and ``cmpl_valid`` must be low.
``apb_pready`` is held to the same rule during an APB reset. A control output
that is unknown outside reset is an error, which only a four-state simulator
can see.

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
     - DR-10, R1
   * - ``+test=packet_reset``
     - packet reset in mid-traffic with an APB write pending, an APB access
       during the reset, then a post, an ack and an APB access waiting for the
       first cycle after the release. A second reset with ``iss_ready``
       toggling and a write as the first access after it.
     - DR-9
   * - ``+test=apb_reset``
     - eight APB resets in mid-traffic at different points of a write to
       ``TIMEOUT``, ``RETRY_LIMIT``, ``DST_QP`` and ``GRP_LO``, and one during
       a row write. The register holds the old or the new value, the row the
       old or the new members, traffic goes on, and the first access after the
       release is served.
     - R5
   * - ``+test=backpressure``
     - random and bursty ``iss_ready`` and ``cmpl_ready``, ``cmpl_ready`` held
       low while posts continue, and a retransmission held in its slice's
       queue behind a stalled issue port while its chunk is acknowledged late
       and new posts reuse the slots.
     - DR-1, DR-4, DR-15
   * - ``+test=loss_recovery``
     - ``TIMEOUT`` 1 and ``RETRY_LIMIT`` 3. A lost credit update at two
       receivers, of which one repeats it. Tail losses idle and under full
       traffic. Random loss of first sends and acks, two silent destinations
       (one with unsent entries), a disabled member, posts to a failed
       destination, and the destination configured again. Slot capacity is
       measured before and after.
     - DR-2, DR-7, DR-8, R2, R3
   * - ``+test=registers``
     - reset values, every field written and read back, unmapped addresses,
       posts held while ``CTRL.enable`` is 0, group rows rewritten under
       traffic, a disabled member, ``RETRY_LIMIT`` 0 acting as 1, counters.
     - DR-7
   * - ``+test=ack_rules``
     - malformed, stale, beyond-window, duplicate and reordered acks, an old
       ack delivered late at a credit-limited receiver, a SACK with advance 0,
       two holes reported twice, a stray ack before configuration, and four
       tight-credit receivers whose acks overtake each other.
     - DR-6, DR-11, R1, R4
   * - ``+test=hazards``
     - single-entry destinations, also with a credit of 1. A cumulative ack 1
       to 14 cycles after the SACK that exposed a hole. Full 16-entry rings
       acknowledged in successive cycles while announces wait, in different
       banks, one bank and two slices. One loss reported by a SACK after every
       later packet. Acks placed from 4 cycles after to 18 cycles before a
       timeout of the same destination.
     - DR-3, DR-5, DR-11, DR-12, DR-17
   * - ``+test=issue_stall``
     - three stalls of ``iss_ready`` in mid-traffic, each longer than twice
       ``RETRY_LIMIT`` times ``TIMEOUT + 1`` sweeps and released at a
       different phase of the timer scan. No destination may fail.
     - R6
   * - ``+test=single_slice``
     - 24 destinations in one slice, groups of about 20. Issue rate over 8,000
       cycles, and no loss.
     - DR-16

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

Running
-------

Sign-off builds the bench with Verilator from ``tb/mre_ref_model.sv``,
``tb/mre_network.sv`` and ``tb/mre_tb.sv`` (top ``mre_tb``, timescale
1ns/1ps) and runs the eleven plusargs above. The clock-gate model is left out
there, since sign-off supplies the kit's cells. By hand::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module mre_tb \
        -f tb/mre_tb.f --Mdir build/tb -o bench
    build/tb/bench +test=workload +period_ns=1.0667

The simulator's command line is kept in tools/. ``+seed=N`` changes the
stimulus, and ``+trace=D`` prints every replica, ack and completion of
destination D. The eleven runs take about 26 s together in Verilator on the
first complete RTL.

Results on the first complete RTL
---------------------------------

Both simulators give the same verdicts and figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figure
   * - workload
     - pass
     - ``issue_utilization_pct`` 97.00
   * - sack_latency
     - pass
     - ``retx_latency_cycles`` 10
   * - packet_reset
     - fail
     -
   * - apb_reset
     - pass
     -
   * - backpressure
     - pass
     -
   * - loss_recovery
     - fail
     -
   * - registers
     - pass
     -
   * - ack_rules
     - pass
     -
   * - hazards
     - pass
     -
   * - issue_stall
     - fail
     -
   * - single_slice
     - fail
     - ``single_slice_utilization_pct`` 66.67

The failures come from three faults.

* A timeout fires 9 to 20 cycles after a first send to a destination whose
  timer ran out while it had nothing outstanding, or while its replica waited
  behind the stalled issue port. The retransmission is spurious and counts a
  retry. Every one of the three stalls in issue_stall shows it at two
  destinations, and loss_recovery at one destination that had been idle for
  2,448 cycles. No destination failed, so review case R6 itself holds.
* An APB access during a packet reset ends with ``apb_pslverr`` after 6 wait
  states, more than the 4 to 5 of an access that is served, where the
  interface specification (Resets) asks for it to end at once. The write
  pending across the reset and the first access after the release behave as
  specified.
* One slice issues four replicas in every six cycles (0.667 a cycle), with
  groups of 20 or 24 and acks every 4 or 16 packets alike, against the stated
  0.75.
