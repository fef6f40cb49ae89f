Orpine-SF test plan
===================

The top-level testbench drives ``orpine_sf`` as its coherence agent would: it
sends snoops on the four channels, presents fills, takes forwards and sends
slice packets, while an L1 model applies the forwards and fills under the four
ordering rules of the Orpine-SF interface. It is written from the Orpine-SF
specification and the Orpine-SF interface, is self-checking, and has the ten
runs below. Each run works on the RTL and on the final netlist, and ends with a
pass or fail line.

Checks in every run
-------------------

* Every snoop gets exactly one response, in cycle s+5, with its rid, and a
  slice packet gets none.
* ``rspP_forwarded`` matches the reference model's decision.
* No invalidate is filtered while the L1 model holds its line in the cycle of
  the response, unless the line lies in an enabled range, which software
  declares unshared.
* Every invalidate sampled in cycle s passes when a fill of its line was
  presented in a cycle from s-3 to s+4.
* Every forwarded snoop is offered exactly once, with its address, opcode and
  rid, in cycle s+6 or later, in order within its channel, and ``fwd_*``
  stays unchanged while it is not taken.
* In every cycle, for each channel, the agent's credit count, the requests
  that the slice holds, the credits in its return counter and a pulse on
  ``snpP_credit`` add up to 12, and no channel gets two pulses in one cycle.
* Every configuration answer comes in cycle s+5 with its rid and the value that
  the reference model gives.
* No output is unknown after reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Checks beyond those above
   * - ``workload``
     - Filter on, range 0 enabled over the upper half of the line addresses.
       A fill every second cycle, to random lines of the lower half and to the
       L1 slots in turn,
       so that the tracker wraps every 2,048 cycles. Every channel sends a
       snoop every cycle. In each cycle one channel, in turn, sends a snoop
       that must pass (opcode 1 to 7, or an invalidate of a line the L1 model
       holds), and the other three send random invalidates inside range 0.
       ``fwd_ready`` stays at 1. Measured over 10,000 cycles after a warm-up
       of 2,200 cycles.
     - Prints ``FIGURE snoops_per_cycle``, ``FIGURE forwards_per_cycle`` and
       ``FIGURE response_latency``, which must reach 4.0, 1.0 and at most 6.
       Its switching activity feeds the power and IR-drop analysis.
   * - ``random``
     - Random opcodes, mostly invalidates, to a small pool of lines, so that
       snoops, fills, inserts and cache rows collide. Fills at random gaps of
       two cycles or more. ``fwd_ready`` random, with long low stretches that
       fill the queues and use up every credit. Random affinity settings,
       register reads and slice packets on channels 1 to 3. Several seeds of
       at least 20,000 cycles.
     - Prints ``FIGURE response_latency``. The queues fill and drain, and the
       agent waits for credits, without a lost or repeated snoop.
   * - ``reset``
     - Reset at random points of random traffic, once with every queue full and
       ``fwd_ready`` low, and once with ``test_mode`` at 1. Snoops and fills
       are presented while reset is active. In cycle R a snoop on every
       channel and a fill, then each channel sends 12 snoops back to back.
     - During reset every output is 0 and the snoops presented get no
       response. Snoops sampled at D0 and D1 get none either. The snoops of
       cycle R are answered in R+5 and the fill of cycle R is counted in
       STREAM.tracker_count. No credit pulse comes before the first release,
       and none at all while the agent sends nothing.
   * - ``bist``
     - BIST started by a register write during random traffic, a second start
       while it runs, and a start during the init walk after reset.
     - STATUS shows busy, then done with no fail bit. The second start is
       ignored. Invalidates that the snoop cache would hit pass while BIST and
       the walk run, and range and stream filtering go on. The walk follows
       BIST without a gap in STATUS, and both end within 2,048 cycles. The
       caches are empty afterwards and fill again.
   * - ``bist_fault``
     - As ``bist``, with bit 5 of one macro (port 2's fill copy, macro 5) read
       stuck at 1 by the macro model.
     - STATUS.bist_fail reads exactly 0x20 after each BIST, and no invalidate
       is filtered unsafely.
   * - ``config``
     - Reads of every index after reset. Writes and reads back of every field
       with walking ones and zeros, packets on channel 0 every cycle, STATUS
       clears, slice packets on channels 1 to 3 and opcodes 10 to 15 on
       channel 0. Invalidates at base - 1, base, limit and limit + 1 of each
       range, with carries across bit 32, each range enabled alone, a base
       above its limit, and filter_en at 0.
     - Reset values, unmapped indices and unused bits read 0 and ignore
       writes. A write answers 0 and a read one cycle later sees it. A dropped
       packet gets no answer, sets its error bit and returns its credit. An
       error set and cleared at one edge stays set. Range edges are inclusive,
       and nothing is filtered with filter_en at 0.
   * - ``wrap``
     - Fills to all 1,024 slots in order, then in random order with repeats,
       under both affinity rules and thresholds 0, 32, 38 and 63, with
       sequential and strided streams and fills two cycles apart. The R2
       cases: a fill into slot (5,3) completes a wrap after the slot's old
       line P has left the L1 model, and an invalidate of a line A taken just
       after A's fill.
     - STREAM.tracker_count counts distinct slots, the swap comes with the
       1,024th, and the active set and stream_on change exactly then. Every
       line the L1 model holds passes after each swap, the completing fill's
       line included. A later invalidate of P or A is filtered only once the
       L1 model no longer holds it.
   * - ``fill_window``
     - On every port, an invalidate of X sampled in cycle s and a fill of X at
       every offset d = f - s from -6 to +6, with X otherwise filtered by a
       range, by the snoop cache or by the stream registers. Also a fill with
       ``fill_valid`` at 0, and fills of lines that differ from X in bit 0 or
       bit 37.
     - The outcomes in the table below. Only a valid fill of exactly the same
       line forces a pass.
   * - ``credits``
     - One channel alone sends passing snoops every cycle for 1,000 cycles,
       on each channel in turn. Then ``fwd_ready`` is held low until a queue
       holds several passed snoops and raised while that channel sends
       filtered snoops every cycle, so that two releases fall in one cycle.
     - One forward is taken every cycle and the agent never waits for a
       credit. With two releases a cycle, every credit still returns exactly
       once and all 12 are back when traffic stops.
   * - ``snoop_cache``
     - The R7 case: two invalidates of X one cycle apart on one port, taken
       1 to 6 cycles apart, then a fill of X in cycle f and another invalidate
       of X sampled at f+4 or later. The
       C2 case: an invalidate of X held in its queue by ``fwd_ready`` low, a
       second invalidate of X on the same port, then the first is taken in
       cycle a and invalidates of X follow in every cycle. Inserts against
       removals in one cycle, against fills of their line, against a newer
       insert and during the init walk, and three lines in one row.
     - The invalidate after the fill of X passes. The second invalidate of
       the C2 case passes, one sampled in cycle a passes and one sampled in
       a+1 or later is filtered. An insert that meets a removal is written a
       cycle later, and one that meets a fill of its line, a newer insert or
       the walk is dropped. The way choice follows the victim pointer.

Expected outcomes of ``fill_window`` (P passed, F filtered):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Otherwise filtered by
     - d = -6 to -4
     - d = -3 to +4
     - d = +5, +6
   * - range
     - F
     - P
     - F
   * - snoop cache
     - P (line removed)
     - P
     - F
   * - stream registers
     - P (register covers X)
     - P
     - F

The column d = +4 is the C1 case, the fill at the pins while the invalidate is
in S4.

Review rows and their runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Run
   * - R1, C1
     - ``fill_window``
   * - R2
     - ``wrap``, and the L1 model's rules in every run
   * - R3, R4
     - ``credits``, with the credit check of every run and the figures of
       ``workload``
   * - R5, C3
     - ``reset``
   * - R7, C2
     - ``snoop_cache``

R6 is covered by the four-state simulation after reset and by the gate-level
runs. R8 to R11 and C4 are covered by the floorplan, power grid and synthesis
runs, not by the testbench.
