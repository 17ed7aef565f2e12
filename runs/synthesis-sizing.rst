First synthesis and slice sizing
================================

The first synthesis of each level was run at 1066.7 ps on the slow corner with
the project's synthesis script, RVT and LVT cells, registers kept under their
RTL names. It gave the cell counts below against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL commit
     - Destinations per slice
     - Cells
     - Registers
     - Planned
   * - slice
     - ff9869e
     - 64
     - 31,731
     - 4,688
     - 20,000
   * - slice
     - 799db7d
     - 64
     - 29,122
     - 5,034
     - 20,000
   * - slice (trial)
     - 799db7d
     - 48
     - 24,362
     - 4,377
     - 20,000
   * - slice
     - 6980246
     - 48
     - 25,360
     - 4,480
     - 20,000
   * - chunk partition
     - 5c7a773
     - 
     - 8,853
     - 2,330
     - 20,000
   * - top
     - 758bf95
     - 
     - 6,006
     - 2,394
     - 10,000

The slice's count is set by state that the plan puts in flip-flops: about 210
cells per destination (ring pointers, credit limit, flags and their
one-hot update enables) and the 128 retire counters with their decode. The
second slice row is the same RTL after its fan-out repair, which registered
one-hot enables and copies of heavily loaded flops.

``DESTS_PER_SLICE`` is set to 48, which of the accepted range (48 to 64) comes
nearest the planned 20,000 cells. Even at 48 the slice is about a quarter
over, and the chunk partition and the top are well under their estimates.
Nothing was padded or cut. The plan's cell figures were estimates, so the
specification now carries the measured sizes (see the plan, section Levels).

Not checked here: the counts after scan, the clock tree and repair, which the
placement records give.
