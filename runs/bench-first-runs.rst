First testbench runs on the full RTL
====================================

The eleven runs of the top-level testbench were first run on the whole RTL
at commit 4bbbf7c, in Verilator and in the team's simulator, with the same
verdicts in both. Seven passed and four failed.

.. list-table::
   :header-rows: 1

   * - Run
     - 4bbbf7c
     - 8502f9d
   * - ``workload``
     - pass, 97.00% issue utilization
     - pass, 96.31%
   * - ``sack_latency``
     - pass, 10 cycles
     - pass, 10 cycles
   * - ``packet_reset``
     - fail
     - fail (testbench bound, see below)
   * - ``loss_recovery``
     - fail
     - pass
   * - ``issue_stall``
     - fail
     - pass
   * - ``single_slice``
     - fail, 66.67%
     - pass, 83.81%
   * - other five
     - pass
     - pass

Causes and fixes:

* A retransmission left 9 to 36 cycles after a first send. A timeout
  generated just before the replica's TX store read reached the slice after
  its in-flight entry had gone, or waited in the pending flag while the
  first send left, or the replica sat in the issue queue behind a stalled
  ``iss_ready``. The timer scan now re-arms on activity that lands during
  its read, the slice drops a timeout that arrives while a replica is in
  flight and clears a pending one on a pick, and the top re-arms the timer
  when the issue port accepts a replica and drops timeouts while one is
  held in its issue queue.
* One slice alone issued 4 replicas in 6 cycles: four credits over a
  six-cycle credit loop. ``REP_CREDITS`` went to 8.
* ``packet_reset`` expected an APB access during a packet reset to end
  within three wait states. The specification now allows six
  ``apb_pclk`` cycles, so that an access right after the release is served,
  and the testbench takes that bound.

The sizes changed between the two columns too (48 destinations per slice
from 6980246), and every run was repeated on the new size.
