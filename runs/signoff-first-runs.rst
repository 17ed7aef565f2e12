First whole sign-off runs
=========================

A whole ``signoff run`` was made on each routed level, partitions first, with
the layouts of commit 1fbc012. Both modes (``func`` and ``shift``) are timed
at SS, TT and FF with extracted parasitics and 5% OCV.

Slice, the first whole run::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": dack_sack[15]
   PASS  slack        42 of 42 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: setup_slack_ns=0.001873 hold_slack_ns=0.010737 power_mw=20.92 ir_drop_pct 0.33

Chunk partition, after the crossing, reserved-input and macro-model entries
that its first physical run called for::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL mre_chunk (not signed off): 26 passed; failed: mutants
   figures: setup_slack_ns=0.008266 hold_slack_ns=0.008429 power_mw=12.465

Top::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    4 of 6 items passed
         fail reset/pkt_rst_n: pkt_rst_n reaches u_chunk.pkt_rst_n, which is no flip-flop ...
         fail qualified/u_apb.address_q: scan_out[23] takes u_apb.data_q with no select, enable or clock gate ...
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed

   timing/func: setup SS +0.0142 ns, hold FF +0.0079 ns; ir: VDD 1.42%, VSS 1.43%

What followed:

* SACK bit 15 names PSN ``cum_psn + 16``, which a 16-entry ring can never
  have sent, so the slice never reads it; it is listed under ``[[allow]]``
  with that reason, as are the reserved bits of the ack and the post
  descriptor in the chunk partition.
* The raw packet reset into the partitions, which synchronize it
  themselves, and the scan output of the top's last chain, which ends on an
  APB register and is read only in shift mode, got crossing entries of their
  own. The crossings check of the top, run again alone on the same
  layout, then passed::

     PASS  crossings    8 of 8 items passed, 80 s

* The top's run was made while the testbench was being extended: its
  coverage and gatesim items failed on a slot-order check that was then
  removed, so its function checks must be run again on the final testbench.
* Mutants stay under the bar at every level and stand in
  ``signoff/pending``.

Not run again after these changes: the top's coverage and gatesim, and a
whole run of the slice with ``--record``.
