Timeout wait behind a slice's acks
==================================

The interface specification (Timeouts and failure) gave the timeout window
as 512T to 512(T+1)+4 cycles after the last re-arming event, with no
condition. The window is missed while a slice gets acks in most cycles. The
timer scan raises a timeout in time, but the slice's ack stage keeps it as a
flag and takes a flag only in a cycle without an ack to take, lowest local
index first. With ``TIMEOUT`` 1 every present destination of the slice
flags in each sweep, configured or not, so a destination at a high local
index waits behind the lower ones while the slice drains about one flag in
five cycles. A waiting timeout is judged against the state that it finds
when it is taken, so a SACK or an ack taken during the wait counts first.

No data is lost and the requirements set no timeout window, so the RTL stays
as it is and the specification now states the wait and its bound. The bound
comes from the RTL. Each slice holds four decoded-ack credits, and the next
ack on a credit is taken five cycles after the previous one at the earliest
(the slice's free pulse, the chunk partition's return register, its count,
its decoded-ack register and the slice's input register), so at most four
acks are taken in any five successive cycles. A configuration write is taken
only while no timeout waits. The timer visits the 48 destinations of a slice
in ascending local index, once per 512-cycle sweep, so at most i timeouts
wait ahead of the one at local index i and none joins them before the timer
comes back to the slice, 418 or more cycles later. The wait is therefore at
most 5(i+1) cycles, 240 at index 47. The row "An ack and a timeout for one
destination in one cycle" of Requests that meet now covers any ack and
timeout in one slice.

Probe of the RTL
----------------

A scratch bench, not kept, drove the RTL of 438df7f (unchanged since
e98e6e6) in the simulator with ``TIMEOUT`` 1 and credit-only messages
(``cum_psn`` 0x100, credit 16) to unconfigured destinations, and watched
slice 0's ack stage for 16 sweeps after the first. For every timeout taken
it recorded the cycles from the flag's arrival to its take, and it counted
the five-cycle windows in which five acks were taken. Saturated means a new
message to slice 0 at every edge at which the port accepted one:

::

   mode 0 load 100 seed 1: 768 timeouts taken, longest wait 145 cycles at local index 47 (bound 240)
     index 40: 16 taken, longest wait 124, bound 205
     index 47: 16 taken, longest wait 145, bound 240
   acks accepted at the port 6554, taken by slice 0 6551
   waits past 5(i+1): 0, five-cycle windows with five acks taken: 0

.. list-table::
   :header-rows: 1

   * - Ack stream (8,192 cycles)
     - Longest wait
     - At local index
     - Waits past 5(i+1)
   * - saturated, all to slice 0 (4 accepted in 5 cycles)
     - 145
     - 47
     - 0
   * - saturated, all to slice 1
     - 0 (slice 0)
     -
     - 0
   * - random, 60% of cycles, 85% to slice 0, seeds 1 to 3
     - 10 to 14
     - 22 to 36
     - 0
   * - random, 80%, seeds 1 to 3
     - 17 to 20
     - 41 to 46
     - 0
   * - random, 90%, seeds 1 to 3
     - 29 to 32
     - 41 to 46
     - 0
   * - random, 95%, seeds 1 to 3
     - 37 to 46
     - 42 to 47
     - 0
   * - random, every cycle offered, seeds 1 to 3
     - 46 to 52
     - 44 to 47
     - 0

The longest wait grows by 3 cycles per local index, because the lower flags
arrive one every two cycles and some drain before the later ones arrive. The
bound 5(i+1) leaves that out and is not reached. The probe's own check,
given 3(i+1) in place of 5(i+1), reported 144 waits past it on the saturated
stream, so it fails on a bound that is too tight.

.. list-table::
   :header-rows: 1

   * - Interface specification
     - Before
     - After
   * - Timeout window
     - 512T to 512(T+1)+4 cycles after the last re-arming event
     - the same while the timeout does not wait, and up to 5(i+1) cycles
       later while its slice has acks to take
   * - Requests that meet
     - an ack and a timeout for one destination in one cycle
     - an ack and a timeout in one slice, the ack first

Not checked: the probe ran the RTL only, at ``TIMEOUT`` 1, with no posts,
configuration writes or retransmissions. No case of the testbench is aimed
at the wait. The bench's late-timeout tolerance of 40 cycles lies below the
bound, so a bench run whose acks kept a slice busy that long could fail the
model's liveness check on a legal delay.
