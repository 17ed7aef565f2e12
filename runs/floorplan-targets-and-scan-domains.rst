Utilization targets, scan domains and port buffers
==================================================

The routed layouts of commit 1fbc012 left three points open: the chunk
partition measured 52.3% against its target of 54%, the slice 51.5% against
52%, and the top's last scan chain ran from ``pkt_clk`` flops into
``apb_pclk`` flops, a link whose hold shift mode does not check because it
times the two clocks apart.

Utilization
-----------

The cores were sized from 1.2 (slice) and 1.3 (chunk partition) times the
synthesized cell area. On those layouts the cells grew by 19% and 25% from
synthesis to routing, taps included, so the growth factors are now 1.19 and
1.25. That takes one row of sites off each side of the chunk partition
(72.36 um square) and one column off the slice.

The square slice at 52% stopped at global route with one gcell over on M5,
in the pick logic where the slice's earlier overflow sat:

::

   violation type: Vertical congestion
   comment: capacity:23 usage:24 congestion:1
   bbox = (34.2000, 50.7300) - (34.7700, 51.3000)

The slice's wiring runs north and south, so the lost column had cost
vertical tracks. With ``CORE_ASPECT`` 1.01 the core is 114.48 um wide and
113.40 um high: the same area, one row lower, and the old vertical track
count. It then routed with no overflow.

Scan domains
------------

The stitching script now traces each scan flop's clock pin to its port, and
the flops of a clock named in ``SCAN_CLOCK_CHAINS`` (``apb_pclk`` at the top)
make up a chain of their own. The top's chains are now 1,122, 1,122 and
1,123 ``pkt_clk`` flops and 87 ``apb_pclk`` flops, and ``scan_in[23]`` and
``scan_out[23]`` are constrained against ``apb_pclk``. No chain link joins the
two clock trees, so shift mode times every link. The scan shift simulation
passes through all 24 chains.

Found on the way
----------------

* The timer could not read the slice's extracted SPEF (``STA-1670`` syntax
  error). A delay buffer that the tree step put ahead of a window bank's
  clock gate took a net name with the gate's brackets, written half escaped
  (``g_bank\_0\_.u_window...``). New nets there are now named with
  underscores, as the late clock gates' already were.
* Sign-off's electrical check failed the top on ``port_buffers``:
  ``apb_presetn`` met its reset synchronizer with no buffer between. Timing
  repair after the tree had removed the buffer that placement left on it.
  The post-tree hook now gives an input without a buffer a new one, and keeps
  the reset inputs' buffers out of repair. A run that kept every input's
  buffer out of repair missed by 4.2 ps on ``iss_ready`` in the flow (+8.9 ps
  before), so the other inputs' buffers stay free.
* The thread count is now part of every stage's key and is eight by default,
  since placement and routing depend on it.

Results
-------

Flow figures are from the final stage, sign-off's from ``--only timing``
runs on the same databases (slow corner for setup, worst corner for hold).

.. list-table::
   :header-rows: 1

   * - Level
     - Measure
     - commit 1fbc012
     - now
   * - slice
     - utilization, core
     - 51.5%, 114.48 x 114.48 um
     - 52.2%, 114.48 x 113.40 um
   * - slice
     - sign-off setup / hold
     - +1.9 / +10.7 ps
     - +20.2 / +6.9 ps
   * - chunk partition
     - utilization, core
     - 52.3%, 73.44 um square
     - 53.9%, 72.36 um square
   * - chunk partition
     - sign-off setup / hold
     - +8.3 / +8.4 ps
     - +1.6 / +9.7 ps
   * - top
     - outline
     - 365.5 x 280.3 um (1.30:1)
     - 364.6 x 278.1 um (1.31:1)
   * - top
     - sign-off setup / hold
     - +14.2 / +7.9 ps
     - +16.4 / +3.6 ps
   * - top
     - last chain
     - 864 flops of both clocks
     - 87 ``apb_pclk`` flops

The top's worst hold is ``ack_data[24]`` into the chunk partition's pin
(+3.4 ps in the flow), which lost about 6 ps between the tree's repair at a
margin of 10 ps and routing.
