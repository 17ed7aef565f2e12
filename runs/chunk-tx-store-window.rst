Chunk partition: the TX store address window
=============================================

The routed chunk partition missed setup and hold together, at the TX store's
address, enable and write pins and at its clock gate's enable.

::

   final (extracted), 1066.7 ps:  WNS -13.0 ps, TNS -27.5 ps (6 ends)
   hold slow -24.5 ps, hold fast -29.4 ps
   all failing ends: u_tx_store addr_in / ce_in / we_in, its ICG ENA

The address comes from a slice's output register through the top's merge
and reaches the SRAM pins without a register. The partition had 20% of the
period inside (213 ps) and a minimum input delay of 0. The SRAM view asks
50 ps of setup and 50 ps of hold at every corner, the uncertainty takes
38 ps and OCV on a 165 ps tree about 40 ps, which leaves about 35 ps for the
spread of the address path between the slow and the fast corner. The path
is about twice as slow at the slow corner, so setup and hold could not both
be met wherever the SRAM clock sat. Placing the clock gate beside the SRAM
with a delay buffer ahead of it brought the SRAM clock within 1 to 7 ps of
the registers' mean, and a hold-first repair met hold but lost 60 to 80 ps
of setup, so neither was enough.

The zero minimum was wrong for this path: the fastest route from a slice's
output register through the merge has clock-to-output, at least three gates
and about 100 um of wire. The chunk partition's budget is now 75% outside
with a 10% minimum (107 ps), the top's merge gives up 5% of its share, and
the top's timing checks the real path against the partition's hold arcs.
Shift mode keeps the same minimum of about 100 ps (1% of 10 ns), after
sign-off's shift-mode hold failed by 31 to 35 ps without it.

.. list-table::
   :header-rows: 1

   * - Chunk partition, routed
     - before
     - after
   * - WNS at 1066.7 ps
     - -13.0 ps
     - +11.6 ps
   * - WNS at 1025.6 ps
     - -21.2 ps
     - +2.7 ps
   * - hold slow / fast
     - -24.5 / -29.4 ps
     - +22.2 / +5.7 ps
   * - cells, utilization, SLVT
     - 11,873, 52.6%, 7.7%
     - 11,662, 52.4%, 7.8%

Sign-off's slack, electrical and clocks checks then passed (setup +12.3 ps,
fast hold +6.5 ps, clock skew 10.2 ps, port skew 5.8 ps). Not checked yet:
the top's timing of the merge path against these arcs, and flat timing.
