Compact derivative: layout runs
===============================

The derivative was built at 1025.6 ps from synthesis on, in its own build
folders, with the released scripts and the settings of
``flow/LEVEL_compact/config.mk``. Each layout run took a few minutes on
eight threads, so every idea was judged at placement and global route and
then carried to the routed layout. Figures are the flow's own reports at the
slow corner (setup) and the worse of both corners (hold), on extracted wires.

Slice: first layout
-------------------

Wide and low (``CORE_ASPECT`` 1.82), every macro upright in a north row, all
pins on the east 26 um of the south edge, on M3 and M5. Placement read
-3.8 ps. The routed slice missed setup by 0.8 ps at one output and hold by up
to 14.4 ps at three scan flops:

::

   rep_desc[40] (output)                                  -0.75 (VIOLATED)   clock of u_issue.rep_desc 34 ps after the reference
   g_dest[22].g_present.u_dest.sent[3]$_SDFFE_PP0P_/SI   -14.44 (VIOLATED)   first flop of chain 2, behind scan_in[2]
   u_retire.count[107]$_SDFFE_PP0P_/SI                   -10.01 (VIOLATED)   first flop of chain 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every hold miss was the first flop of a chain, right behind its ``scan_in``
pin. Hold repair could not take the 10 to 20 ps it needed, because the same
path had only 31 to 51 ps of setup under the 80% scan budget in ``func``
mode. The replica output had 20% of the period for a clock that the wide
slice's tree put 34 ps after the registers' mean. Both budgets rested on
release 1.0's distances, so they were derived again for the compact
floorplan (partition timing budgets, Compact derivative): 70% for scan ports
in ``func`` and 75% for ``rep_``.

The run also showed that the global-route gate of the flow read its overflow
and the router's violation count from a log folder named after the level,
which for the derivative is not the module's. The files were empty, so the
gate would have passed an overflow. The rules now read the module's folder,
and the slice's global route then showed two gcells one track over, below
the PSN regfile's pin channel, on M3 and M4. M3 now keeps 12% and M4 20%.

Chunk partition: utilization
----------------------------

With the released growth factor of 1.25, the routed chunk partition measured
53.2%. The 1025.6 ps netlist grows less, by 1.22 times. At 1.22 the routed
layout measured 54.6%, and at 1.24 it measured 53.9%, within half a point of
54%.

Top: mirrored slices
--------------------

The first top floorplan stopped at macro placement:

::

   [ERROR MPL-0005] Couldn't align pin u_slice1/pkt_rst_n from the RightWayOnGridOnly layer M5 with the track-grid.

Slices 1 and 3 are mirrored east to west so that all four slices' pins meet
in the middle of the die. A trial placed ``u_slice1`` at ten x positions,
on and off the M5 pitch, and every one failed in MY, while R0 snapped onto
the tracks. The M3 and M5 tracks start at 9 and 12 nm, so no x puts both
layers' mirrored pins on track at once. The slice's pins went to M5 alone,
over 30 um, and the top places a mirrored copy through the database, at the
first x that lands its M5 pins on the top's tracks.

Top: issue queue clock gates
----------------------------

The first routed top was clean in routing (no overflow, no router violation)
and missed setup at two ends:

::

   u_issue_queue.g_gate[0].u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   -24.77 (VIOLATED)   after the tree
   iss_desc[116] (output)                                                -2.55 (VIOLATED)   after global route

The gate's clock arrives 194 ps before the registers' mean, from which the
``iss_ready`` budget of 65% counts, and its enable setup is 55 ps. The
register behind the same gate drives ``iss_desc[116]``, so a later gate clock
alone trades one miss for the other. The SLVT gate's enable setup is about
35 ps, and it clocks its registers earlier, so the three issue queue gates
became SLVT after the tree. Both ends then met (+5.9 ps at the gate, the
worst end of the top).

A first sign-off run of that top failed one item:

::

   FAIL  electrical   12 of 13 items passed, 199 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: iss_ready

Timing repair after the tree had taken out the buffer between ``iss_ready``
and its logic, which gave the gate its 5.9 ps. Buffer removal is now off at
the top (repair still sizes the buffers), and with the buffer back the valid
flags and the first gate fell about 20 ps short. The registers behind the
SLVT gates had 73 ps to spare at ``iss_desc``, so each gate takes a second
late buffer, about 28 ps more for its enable. The routed top then met setup
with 1.0 ps (``iss_ready`` to ``u_issue_queue.valid[1]``) and hold with
6.8 ps. A repair margin of 20 ps on top of that gave 1.5 ps for 940 more
cells and was not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup WNS
     - Hold
     - Overflow
     - Router violations
     - Routed utilization, SLVT
   * - slice, first layout
     - -0.8 ps
     - -14.4 ps
     - 2 gcells (unreported)
     - 0
     - 52.0%, 11.6%
   * - slice, budgets derived again
     - +20.7 ps
     - +7.5 ps
     - 0
     - 0
     - 52.3%, 4.1%
   * - slice, M5 pins over 30 um (final)
     - +21.3 ps
     - +10.7 ps
     - 0
     - 0
     - 52.3%, 4.2%
   * - chunk partition, growth 1.25
     - +15.1 ps
     - -2.7 ps
     - 0
     - 0
     - 53.2%, 1.4%
   * - chunk partition, growth 1.24 (final)
     - +24.2 ps
     - +7.1 ps
     - 0
     - 0
     - 53.9%, 3.7%
   * - top, RVT issue queue gates
     - -21.7 ps
     - +5.1 ps
     - 0
     - 0
     - 9.7% SLVT
   * - top, SLVT issue queue gates, no port buffer on ``iss_ready``
     - +5.9 ps
     - +5.2 ps
     - 0
     - 0
     - 9.3% SLVT
   * - top, port buffer kept, two late buffers a gate (final)
     - +1.0 ps
     - +6.8 ps
     - 0
     - 0
     - 13.7% SLVT

The final top is 325.7 x 253.8 um (1.28:1, 82,670 um2), 18.5% below
release 1.0.1's 101,397 um2. ``make channel-report`` counted the nets that
cross the middle of each side channel on the final routed top: 113 in the
north channel (M2 35, M4 50, M6 28) and 125 in the south channel (M2 45,
M4 48, M6 32), against about 436 tracks in each.

Against release 1.0.1
---------------------

Sign-off figures of the derivative, from its runs with ``--record`` on the
layouts of 3084b8a (every check but mutants, coverage and the top's DRC),
against release 1.0.1's 975 MHz revision from its release record. The
clean-checkout runs of release 1.1 rebuilt the same DEFs and are in
``runs/signoff-clean-checkout.rst``. Power is the workload's at TT, and power
and IR drop rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 1.0.1 at 975 MHz
     - Top, derivative
     - Slice, 1.0.1
     - Slice, derivative
     - Chunk, 1.0.1
     - Chunk, derivative
   * - Die area
     - 101,397 um2
     - 82,670 um2 (-18.5%)
     - 13,479 um2
     - 13,510 um2
     - 5,553 um2
     - 5,519 um2
   * - Core area
     - 100,014 um2
     - 81,423 um2
     - 12,982 um2
     - 12,993 um2
     - 5,236 um2
     - 5,190 um2
   * - Die shape
     - 364.6 x 278.1 um
     - 325.7 x 253.8 um
     - 116.6 x 115.6 um
     - 154.4 x 87.5 um
     - 74.5 x 74.5 um
     - 98.3 x 56.2 um
   * - Wire length
     - 242,080 um
     - 213,772 um
     - 228,015 um
     - 258,845 um
     - 70,883 um
     - 73,269 um
   * - Power
     - 100.65 mW
     - 100.43 mW
     - 21.38 mW
     - 21.28 mW
     - 12.73 mW
     - 12.74 mW
   * - Setup slack at 1025.6 ps
     - +18.7 ps
     - +10.0 ps
     - +7.9 ps
     - +21.6 ps
     - +1.0 ps
     - +23.6 ps
   * - Hold slack
     - +3.6 ps
     - +8.3 ps
     - +6.9 ps
     - +11.0 ps
     - +9.7 ps
     - +6.9 ps
   * - Static IR drop
     - 1.50%
     - 1.96%
     - 0.35%
     - 0.48%
     - 0.32%
     - 0.37%
   * - SLVT share
     - 4.3%
     - 13.7%
     - 9.2%
     - 4.2%
     - 7.3%
     - 3.7%
   * - Placed cells
     - 15,399
     - 17,009
     - 28,958
     - 29,221
     - 11,633
     - 11,343

The die shrinks by the column that release 1.0.1 left empty. The slice's
wire grows by 14%, because its macros spread along a 154 um edge and its pins
sit at one end, and the top's falls by 12%, because the slices' buses meet in
the middle of the die. The top's IR drop rises from 1.50% to 1.96% with fewer
bumps on a smaller die (35 VDD pads against 42) for the same power. The top
spends SLVT on the issue queue's paths from ``iss_ready``, which 1.0.1 closed
by ECO from a layout built at 1066.7 ps. The derivative's slice and chunk
partition, built for 1025.6 ps, need less SLVT than 1.0.1's and have more
setup slack.

Not done here: the flow's figures in the first table can differ from
sign-off's by a few ps.

Slice: where the drop sits
--------------------------

The derivative's slice drops 0.48% of VDD, against 0.35% in release 1.0.1's
slice and a share of 0.5%. To find where, ``make ir-worst-mre_slice_compact``
and ``make ir-worst-mre_slice`` ran sign-off's power and drop checks alone on
layouts rebuilt from commit a153eb0 (whose flow, constraints and RTL are
those of release 1.1; power 21.28 and 21.04 mW and drop 0.48% and 0.33%,
equal to the release runs' figures), and ``scripts/ir_worst.py`` listed the
instances with the largest drop on each net from the runs' voltage tables.
The listing judges nothing; it stops on a missing table or a line that it
cannot read, and was seen to stop on a voltage table with a line cut to four
fields and on a run folder without the VSS table.

.. list-table::
   :header-rows: 1

   * - Slice
     - Worst VDD drop
     - Where
     - Worst VDD drop more than 5 um away
   * - release 1.0.1 (``mre_slice``)
     - 2.32 mV
     - row ends at x = 45.2 to 47.0 um, y = 98.6 to 109.4 um, east of the
       PSN context register file's halo: small cells and scan flops
       (0.14 to 1.34 uW each)
     - 1.76 mV
   * - derivative (``mre_slice_compact``)
     - 3.36 mV
     - one clock buffer, ``clkbuf_4_9__f_pkt_clk`` (BUFx16f, 24.4 uW), at
       (128.7, 68.9) um, at the west end of a row segment between the east
       TX store bank's halo and the selective-ack context register file
     - 1.73 mV

VSS reads the same places (3.20 mV in the derivative, 2.34 mV in 1.0.1).
The derivative's figure comes from that one buffer. The core grid's M5
straps stand 5.4 um apart, and the strap that would fall 2.9 um west of the
buffer lies over the bank, so the row segment is fed only from the strap
2.5 um east of it (x = 131.2 um). The buffer draws about 35 uA through those
2.5 um of M1 and M2 rail. Away from it the derivative's slice drops at most
1.73 mV (0.25%), no more than 1.0.1's slice (1.76 mV away from its own worst
spot), so the wider core does not make the drop worse. The drop figure is
an estimate either way, because the SRAMs' views are typical only.

Not done: the layout was not changed, because release 1.1 is signed off as
it stands. Keeping clock buffers off the first strap pitch beside a macro's
halo, or a strap at the halo's edge, would address this spot in a later
layout. The chunk partition and the top were not put through the same
listing.
