Completion bound: from the ack to the finish
============================================

The completion order paragraph of the interface specification (Replication)
first bounded the completions that overtake a chunk from the edge that
accepts the ack that finishes it: at most 144 (6 waiting, 11 picked before
it is finished, and 127 other slots). The reference model checked that
figure in every run (``OVERTAKE_LIMIT``). The figure is false on legal
input. A slice retires a slot only once its walker has counted every
acknowledged entry of that slot in the slice, and the walker counts at most
one entry a cycle among everything else it has to count, gives way to the
issue path's read of the same window bank, and holds the last member of a
slot while a replica of that slot has not reached its TX store read. Two
inputs show it:

- 768 entries of 48 destinations of slice 0, acknowledged one destination a
  cycle, with posts of one-member groups in the other slices going on: the
  last chunk of the group completes about 725 cycles after the last ack,
  with over 200 completions between.
- a retransmission of a chunk's PSN waiting behind six first sends at a
  stalled issue port when the ACK of that chunk and the next arrives: the
  next chunk is finished only once ``iss_ready`` rises.

The design stays as it is. The specification now counts the bound from the
edge at which a chunk is finished (at most 133: 6 waiting and 127 other
slots) and says what delays that edge, and the reference model keeps an
upper bound of that edge from what the ports show (``doc/verification.rst``,
"Completion bound"). The second input is the new test ``completion_stall``,
run with ``issue_stall`` in one run of every configuration.

The test against both models
----------------------------

The same bench (commit e05a964), once with the reference model of 8cff464
and once with its own, in Verilator on the RTL:

::

   model of 8cff464, +period_ns=1.0667
     cycle 3776: chunk 0 was acknowledged by every member 413 cycles ago and has not completed
     cycle 4000: chunk 1 (slot 1) has waited through 151 other completions since its last ack at cycle 3363, at most 144 allowed
     X2 acknowledged at cycle 3363, completed at cycle 6396                       BENCH FAIL
   model of 8cff464, +period_ns=1.0256
     cycle 4128: chunk 1 (slot 1) has waited through 151 other completions since its last ack at cycle 3491, at most 144 allowed
     X2 acknowledged at cycle 3491, completed at cycle 6524                       BENCH FAIL
   model of e05a964, +period_ns=1.0667
     X1 acknowledged at cycle 3363, counted by cycle 6392, completed at cycle 6394, 749 completions after its ack
     X2 acknowledged at cycle 3363, counted by cycle 6392, completed at cycle 6396, 750 completions after its ack
                                                                                  BENCH PASS

The late completion tolerance of the model (400 cycles from the last ack)
failed on the same input, so it now counts from the same count bound, or
from the last ack less the cycles with ``iss_ready`` low while the model has
no bound.

Probe of the finishing edge
---------------------------

The model's count bound was compared with the engine's own finishing edge by
a probe kept outside the project: a copy of the bench that watches the chunk
partition's finished slots (``u_chunk.u_retire.finished``) in the RTL, maps
each rise to the open chunk of that slot, and at each completion compares
the rise with the model's count bound and counts the completions accepted
after the rise. One run of each test at 1.0667 ns in Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Chunks
     - Finish after count bound, at most (cycles)
     - Completions after the finish, at most
     - Finish after last ack (cycles)
   * - workload
     - 554
     - 9
     - 3
     - 11 to 24
   * - sack_latency
     - 140
     - 9
     - 4
     - 11 to 105
   * - packet_reset
     - 511
     - 9
     - 2
     - 11 to 19
   * - apb_reset
     - 1,342
     - 9
     - 3
     - 11 to 21
   * - backpressure
     - 1,559
     - 9
     - 131
     - 11 to 349
   * - loss_recovery
     - 154
     - 9
     - 4
     - 11 to 24
   * - registers
     - 1,603
     - 10
     - 4
     - 10 to 20
   * - ack_rules
     - 449
     - 13
     - 15
     - 11 to 45
   * - hazards
     - 360
     - 10
     - 8
     - 11 to 70
   * - issue_stall
     - 601
     - 9
     - 3
     - 11 to 18
   * - single_slice
     - 424
     - (no count bound)
     - 2
     - 62 to 323
   * - pending_access, sustained_posting
     - 566
     - 11
     - 131
     - 10 to 13
   * - completion_stall
     - 8
     - 3
     - 4
     - 11 to 3,028

No chunk finished later than 13 cycles after the model's count bound, so
the tolerance of 32 cycles (``FINISH_LAG``) after it holds on every run
here; it is a tolerance, not a derived bound. No chunk had more than 131
completions accepted after its finish, within the 133 of the rule. In
``single_slice`` one slice issues on most cycles, so the model, which counts
no walker work in a cycle in which a replica of the slice leaves, reaches no
count bound before any chunk completes there; those chunks are judged by the
late completion tolerance from their last ack and by the drain, not by the
completion bound. The finish after the last ack is 10 to 11 cycles where
nothing else is counted, as the probe samples it.

With the new model the twelve sign-off runs of the bench took 38.6 s of CPU
in the top level's function run of e05a964, beside both partitions' runs.
