First placement of every level
==============================

Every level was taken through synthesis, floorplan, scan insertion, global
and detailed placement at full size at 1066.7 ps, with the timing read at the
slow corner with ideal clocks, OCV and uncertainty. No timing repair runs
before the clock tree, so these are pre-repair figures.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells placed
     - WNS at 1066.7 ps
     - WNS at 1025.6 ps
     - SLVT
   * - slice (64 destinations)
     - ff9869e
     - 32,063
     - -207.2 ps
     - -248.3 ps
     - 6.8%
   * - slice (64 destinations)
     - 799db7d
     - 31,763
     - -15.7 ps
     - -56.8 ps
     - 8.1%
   * - slice (48 destinations)
     - 6980246
     - 27,718
     - +29.4 ps
     - -9.2 ps
     - 6.2%
   * - chunk partition
     - 5c7a773
     - 10,985
     - +6.4 ps
     - -5.9 ps
     - 5.0%
   * - top
     - 758bf95
     - 8,739
     - +38.1 ps
     - +23.7 ps
     - 1.5%

The first slice layout failed on the replica PSN: synthesis built a 20-bit
ripple carry from ``fetch_position`` into ``rep_desc``, and its last gates
drove long unbuffered wires. The second was held by one destination's
``configured`` flop fanning out into every destination's ``retx_pending``.
Registered one-hot enables, a prefix incrementer for the PSN and copies of
heavily loaded flops took the slice to +29.4 ps, with no added latency.

The top's issue queue had to be kept in the band east of the chunk
partition; without that region ``iss_desc`` missed by about 170 ps.

Utilization after placement was 47.9% (slice) and 51.1% (chunk) against the
routed targets of 52% and 54%, because cells grew about a fifth from
synthesis to placement. The cores are now sized from 1.2 to 1.3 times the
synthesized cell area.
