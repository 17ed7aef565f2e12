Slice: global-route overflow
============================

The first routing of the slice at 48 destinations stopped at global route
with two to five global-route cells one track over capacity, all on M3.

::

   grt: overflow 2 on M3 (two gcells 22/21, x 32-41 um, y 38-51 um)
   at PLACE_DENSITY 0.55: overflow 5, WNS -21.1 ps

The overflowing edges carried long vertical nets between the register-file
and group RAM pins on the far edge and the ports on the spine edge (PSN
context data, configuration data, and the load nets of the issue and ack
units) across the dense pick logic in the middle. Vertical layers were 27%
to 36% used. A lower placement density made it worse, and padding the cells
cost 90 ps at placement, so both were dropped. The global-route layer
adjustment, which the stock flow sets only at floorplan, is now set in a
hook before global routing: 0.15 on the slice's M3 and M5, 0.25 elsewhere.
The core is sized from 1.2 times the synthesized cell area, which moved
utilization from 49% to 51.5%.

.. list-table::
   :header-rows: 1

   * - Slice
     - before
     - after
   * - global-route overflow
     - 2
     - 0
   * - router violations
     - not reached
     - 0
   * - WNS at 1066.7 / 1025.6 ps
     - -10.5 ps at global route
     - +3.6 / -9.5 ps routed
   * - hold slow / fast
     - +26.9 / +10.0 ps
     - +33.7 / +11.2 ps
   * - cells, utilization, SLVT
     - 29,093, 49.4%, 9.0%
     - 28,708, 51.5%, 9.0%

Sign-off's slack, electrical and clocks checks passed on the routed slice
(setup +1.9 ps on ``scan_in[2]`` to a retire counter's scan input in
func mode, fast hold +10.7 ps, clock skew 36.2 ps, port skew 20.9 ps against
53.3 ps). The slice misses 1025.6 ps by 9.5 ps on that scan input and on
``rep_desc`` outputs, which is left to the timing ECO.
