Model checking of the ordering and replay rules
===============================================

The engine keeps each destination's copy of a chunk reliable with a window
ring, ACK/SACK and timers, and reuses a chunk slot only once every member
has retired it. These rules were model-checked in Murphi before the slice
RTL was written, with two small models in ``model/``:

* ``mre_messages.m`` is a message model of one engine with its receivers
  and a lossy, reordering network. A message that a state does not expect
  is an error.
* ``mre_slice_pipe.m`` is a cycle model of one slice's issue and ack
  pipelines over the destination tables, with the stalls and bypasses of
  the plan and no others.

``make model`` builds both with rumur (Debian package ``rumur``, installed
by ``make model-deps``) and runs them on 4 threads. The generated C is
compiled with ``-O2 -mcx16``, and the logs are kept in ``build/model/``.
The runs are outside CI.

Message model
-------------

The model posts chunks into free slots, reads the group bitmap at the
announce, appends the slot to each member's ring, picks first sends and
retransmissions into the queue in front of the TX store read, and sends
the replica into the network. Receivers deliver in PSN order, hold one
out-of-order PSN, answer every replica with an ACK or a SACK, and send
credit-only messages at any time. The engine accepts acks, moves the head,
marks newly exposed holes, takes the credit limit, counts timeouts, fails
a destination at the retry limit, walks the acknowledged or failed entries
to count down each slot's retire counter, and completes and frees the slot.

It checks:

* ownership: a slot is freed only with no ring entry in ``[walked, tail)``
  and no queued replica referring to it, and its completion comes once per
  post and only after every member counted at the bitmap read has received
  the replica or failed;
* data: the TX store read of every replica returns the descriptor of the
  chunk that its ring entry was appended for;
* order: first sends of one destination leave in PSN order with
  consecutive PSNs, no replica lies beyond the credit that its receiver
  granted or beyond the receive window, no SACK bit names an unsent PSN,
  and the held credit limit is never later than the receiver's latest
  grant;
* deadlock and liveness: no state is stuck, and from every reachable state
  a state with every slot free and nothing queued can be reached. Timeouts
  can always fire, so this holds only if a lost message is always
  repaired.

It runs at two sizes, the second made by ``model.mk`` from the same file:

.. list-table::
   :header-rows: 1

   * - constant
     - ``mre_messages``
     - ``mre_messages_credit``
   * - slots
     - 2
     - 2
   * - destinations
     - 2
     - 1
   * - ring entries per destination
     - 2
     - 2
   * - PSN modulus
     - 16
     - 16
   * - SACK bitmap bits
     - 1
     - 1
   * - retry limit
     - 2
     - 2
   * - replicas / acks in flight
     - 1 / 1
     - 1 / 2
   * - queued replicas before the TX store read
     - 1
     - 1
   * - receiver credit
     - 2, repeated
     - 0 or 2, changed at any time

The first size has two destinations, so expansions, failures and slot
reuse meet across members. The second has two acks in flight, so stale and
reordered acks and credit updates meet, and a receiver can close its
credit and lose the update.

What the message model leaves out:

* the four slices, the 4:1 merge and the chunk partition's retire mask,
  since one slice stands for all four;
* disabled members and configuration writes;
* the timer scan itself; a timeout is an event that can fire whenever the
  destination has something outstanding;
* acks older than the head by more than one PSN, which stands for the
  packet lifetime being far shorter than a wrap of the 24-bit PSN;
* at the first size, stale acks and receivers that close their credit;
  at the second, a second destination.

Slice pipeline model
--------------------

The model clocks one slice edge by edge. Each cycle can bring an ACK or a
SACK, a timeout and an expansion append. The issue side picks (stage 0),
reads the PSN context and the window bank (stage 1) and forms the PSN or
drops the replica (stage 2). The ack side registers the decoded ack
(stage 0), reads the SACK context (stage 1), and moves the head, marks
holes, counts the retry and writes both regfiles (stage 2). The walk reads
one entry a cycle. The tables are the ring pointers, the credit limit,
retransmit-pending, the first-hole index, failed, the pick hold, the
registered eligibility with its look-ahead flags, the pending timeout, the
two context regfiles behind a write register that lands one cycle late,
and the window bank.

It checks that every replica's PSN and slot match its entry, that first
sends leave in ring order, that a granted first send has an entry, credit
and a live destination, that the ack pipeline reads the current base PSN,
that the ring pointers stay in order with at most 4 entries from
``walked``, and that every marked hole stays reachable from the first-hole
index while no pick or ack of that destination is in flight.

Sizes: 1 destination, ring depth 4 with 3-bit pointers, PSN modulus 16,
credit 3 on every ack, retry limit 2, one SACK bit, at most 2 entries
acknowledged by one ack.

What the pipeline model leaves out:

* a second destination, so the arbiter's round robin, the regfile address
  compare, window bank conflicts and the walker shared between
  destinations are not exercised; a run with two destinations had
  explored 3.7 million states after two minutes with 0.7 million still
  queued;
* acks of more than 2 entries, and expansion appends in the cycle that an
  ack enters; with both the search reached 8.7 million states in
  9 minutes, and with the first cut alone it took 6 minutes 20 seconds
  (7.0 million states);
* the retire counters, the completion and the TX store, which the message
  model covers; the window bank holds the ring pointer of the entry in
  place of its slot, so a stale read shows as a wrong pointer;
* liveness, which rumur could not prove on this state space in reasonable
  time; the message model covers progress;
* duplicate retransmissions, which the invariants allow.

Decisions
---------

Writing the models fixed these rules, which the specification takes over:

* An ack is accepted when its advance, the cumulative PSN less the head
  PSN modulo 2^24, is from 0 to ``sent - head``. An accepted advance of 0
  updates the SACKed mask, the holes and the credit and leaves the head
  where it is. Any other ack, and every credit-only message, updates the
  credit alone.
* The credit candidate is the ack's cumulative PSN plus its credit. It
  replaces the held limit only if it is later modulo 2^24, and it is kept
  relative to the head, so a head move lowers the stored value by the
  advance.
* The retry count clears when the head advances and when a later credit
  limit is taken.
* A timeout counts toward the retry limit when an entry is sent and
  unacknowledged, or when unsent entries wait without credit. It is
  ignored, and not counted, with nothing outstanding, while a replica of
  the destination waits between its pick and the TX store read, and while
  retransmit-pending is set.
* At most one timeout per destination is in the ack pipeline at a time.
  The timer scan visits each destination once per 512-cycle sweep, so
  this holds without logic.
* On failure ``head`` and ``sent`` move to ``tail``, the walk retires every
  entry up to ``tail`` with the failure flag, and later appends to the
  failed member, counted at the bitmap read before it failed, move
  ``head`` and ``sent`` along with ``tail``.
* A slice holds the retire of a slot while a replica of it is between the
  pick and the TX store read.
* The PSN context word holds the head pointer with the base PSN, both
  written at the edge that moves the head. The replica PSN is the base
  plus the entry's offset from that stored head, never from the head
  flip-flop.
* A read of a context regfile address that was written in the same cycle
  or in the cycle before takes the write data. The bypass returns the
  whole merged word, so a bit-masked write of the retransmit mask must
  merge before it enters the bypass.
* When the ack pipeline fails a destination in the cycle that the arbiter
  grants it a first send, the failure wins: ``sent`` goes to ``tail``, and
  the granted replica is dropped at PSN formation because its entry has
  left ``[head, sent)``.
* The issue side's first-hole update, taken from its mask read two cycles
  after the pick, searches from the entry after the one it picked. It
  keeps an index that the ack pipeline set after the pick when that index
  is lower. In the cycle that both write, the ack pipeline's index wins
  and the lower of the two is taken.
* The granted destination's next eligibility comes from the look-ahead
  flags (2 entries pending, room for 2 sends); every other destination's
  comes from its pointers.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
     - verdict
   * - ``mre_messages``
     - 5,616,395
     - 32,262,250
     - 179 s
     - no error
   * - ``mre_messages_credit``
     - 918,689
     - 6,909,128
     - 21 s
     - no error
   * - ``mre_slice_pipe``
     - 5,183,952
     - 47,114,768
     - 188 s
     - no error

The state search of ``mre_messages`` takes 73 s, and the liveness proof
that follows it the rest. The whole ``make model`` took 7 minutes.

Counterexamples and tests
-------------------------

The first three counterexamples below were found while the pipeline model
was written against the plan's rules as stated. The others were found by
running a model with the earlier form of a rule that the plan had already
corrected, to confirm that the correction is needed. Each rule was
corrected as listed, the models then passed, and each counterexample
becomes a testbench test.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - failure and correction
   * - ``psn_head_bypass``
     - ACK advancing 1 in the cycle that a first send of the same
       destination reads the PSN context
     - the base came through the bypass and the head from the flip-flop,
       so the PSN was one too high; the head is now stored with the base
   * - ``fail_in_grant_cycle``
     - two timeouts to the retry limit on one destination while entries
       are appended, the failure landing in the cycle of a first-send
       grant
     - the grant moved ``sent`` back below ``tail`` after the failure had
       moved it; the failure now wins
   * - ``hole_after_retx_pick``
     - SACK exposing a hole at the head, a cumulative ACK of 2 and a
       timeout, with a retransmission picked between them
     - the issue side's first-hole update overwrote the index the ack
       pipeline had just lowered, and the hole was never sent; the lower
       index is now kept
   * - ``sack_rf_back_to_back``
     - two ACKs for one destination two cycles apart
     - without the cycle-after bypass the second read the old base PSN
   * - ``first_hole_both_writers``
     - timeout marking two entries while a retransmission's first-hole
       update lands in the same cycle, then a cumulative ACK
     - with the issue side winning, a marked hole was lost; the ack
       pipeline wins with the lower index
   * - ``single_entry_grant``
     - one entry appended to an idle destination with full credit
     - without the look-ahead flags the destination was granted twice and
       the second grant had no entry
   * - ``retx_after_cum_ack``
     - timeout, retransmission picked, cumulative ACK moving the head past
       it before the PSN is formed
     - without the drop the offset from the head wrapped and the replica
       carried a wrong PSN
   * - ``retx_queued_retire``
     - ``iss_ready`` low with a retransmission queued, the ACK covering it,
       the slot completed
     - without the retire hold the TX store read hit a retired slot
   * - ``stale_credit_after_ack``
     - receiver opens credit then closes it, the open update delayed past
       the ACK that moves the head
     - with the credit taken from the head the limit passed the receiver's
       grant; it is now the ack's cumulative PSN plus credit, taken only if
       later
   * - ``fail_with_unsent``
     - receiver closes its credit with two entries queued and one sent,
       and timeouts reach the retry limit
     - with the walk stopping at ``sent`` the slot of the unsent entry
       never completed; the walk now goes to ``tail``
   * - ``fail_during_expansion``
     - member fails between the bitmap read and its append
     - with the append skipped the retire counter never reached 0; the
       member is appended and walked with the failure flag

Some earlier rules passed at these sizes, so the rules that replaced them
rest on the failing cases of the design review and not on a
counterexample found here. The message model passed at its second size
with the accept rule limited to an advance above 0, with any advance below
half the PSN space accepted, with timeouts counted only for sent entries,
and with ring space counted from ``head``. Its first size was stopped
after 150 s in each of these runs. The pipeline model passed without the
two-cycle pick hold, because a duplicate retransmission breaks none of its
checks, and showed no error in 4.9 million states with ring space counted
from ``head``, because its one destination has the walker to itself.
