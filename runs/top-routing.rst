Top: routing around the chunk partition
=======================================

The first global routes of the top overflowed by 203 to 476 edges, on M3,
M5 and M7, one or two tracks each, first in the channel between slice 1 and
the chunk partition and, as reserves moved the congestion, at the corner of
slice 3.

::

   run1: grt overflow 203 edges (M3 70, M5 37, M7 92), x 240-260 um, y 150-170 um
   run3: overflow 476 (M3 168, M5 120, M7 157), at the corner by slice 3

The cause was the chunk partition's pins, spread over its whole 75.6 um west
edge against a 36 um spine, plus about 130 east-bound nets (ack in, TX store
data out) that entered the channels. The chunk partition's pins were
regrouped: ack pins at the north end of its west edge, TX store data at the
south end, and the rest on the 36 um that face the spine. The channels went
to the specification's 12 um, the spine to 40 um and the east band to
26 um, the top's placement density to 0.45, every top layer got a 15%
reserve, and the top's M5 and M6 straps stop short of the partitions, where
they had shorted to the chunk partition's new M6 pins.

The one failing end left was ``iss_ready`` to the first issue queue clock
gate (-18.5 ps): its clock arrives 209 ps before the registers' mean, from
which the port's 65% budget counts, so the pin-to-enable path had about
80 ps. One buffer ahead of each of the three gates' clocks, after the tree,
closed it (+7.0 ps).

The static IR drop as first configured counted no partition power. With an
estimated 40 mW a slice and 20 mW for the chunk partition it read 4.1% to
4.4% against 2.5%, so the M8 and M9 straps went from 25 um to 12.5 um apart
and the feed points were spread over both straps under each 16 um bump.

.. list-table::
   :header-rows: 1

   * - Top
     - first routing
     - final
   * - global-route overflow
     - 203 to 476 edges
     - 0
   * - router violations
     - 10 (top straps on chunk pins)
     - 0
   * - WNS at 1066.7 / 1025.6 ps
     - -13.3 ps at global route
     - +7.7 / -6.7 ps
   * - hold slow / fast
     - 
     - +30.9 / +9.2 ps
   * - cells, area, SLVT
     - 
     - 15,191, 2,336.1 um2, 10.4%
   * - outline, channels
     - 352.9 x 275.9 um, 10 um
     - 365.5 x 280.3 um (1.30:1), 12.0 um

Not judged here: the top's drop with the partitions' own measured power,
which the whole sign-off run of the top takes from their runs.
