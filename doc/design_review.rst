Orpine-SF design review
=======================

The plan of Orpine-SF was reviewed before design work, against the Orpine-SF
requirements alone, by working concrete cases through it. Rows R1 to R11 come
from that review. The architecture then changed, and the changed plan got the
same review, which gave rows C1 to C4. Each fix below is part of the plan. The
testbench runs named in the table are described in the Orpine-SF test plan, and
the synthesis and layout runs (synth-1, place-1) in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A filtered invalidate of X sits in S4 when the fill of X reaches the
       pins. The fill is compared with the snoop stages only once registered,
       so the response leaves as filtered one cycle after the fill. If X were
       readable at once, the L1 would keep a stale X.
     - serious
     - Agent rule 2: a new line becomes readable two cycles after its fill at
       the earliest.
     - run ``directed``, fill offsets -6 to +6
     - fixed; test passes on RTL
   * - R2
     - (a) A fill into slot (5,3) completes a wrap while the old line P of that
       slot is still readable, the history set that alone covers P is cleared,
       and an invalidate of P is filtered. (b) An invalidate of A forwarded
       after A's fill but applied before A is installed does nothing, while A
       stays in the snoop cache, so a later invalidate of A is filtered.
     - serious
     - Agent rules 1 and 3: fill only after the replaced line is unreadable,
       and a forward taken after a fill acts on that fill's line once
       installed.
     - run ``wrap``, with the L1 model's rules 1 and 3 in every run
     - fixed; test passes on RTL
   * - R3
     - A passed snoop of port 0 leaves its queue in the same cycle as a
       filtered snoop of port 0 answers. Both release a credit on one
       ``snp0_credit`` bit, one is lost, and the channel eventually stops.
     - serious
     - Return counter per port, adding up to two releases a cycle and pulsing
       once a cycle.
     - run ``directed``, with the credit check of every run
     - fixed; test passes on RTL
   * - R4
     - A passed snoop holds its credit for about 9 cycles, so with 8 credits a
       channel whose snoops all pass forwards at most 8/9 a cycle.
     - serious
     - 12 credits and 12-entry queues, the credit released when the snoop
       leaves its queue.
     - run ``directed``, and the figures of ``workload``
     - fixed; test passes on RTL
   * - R5
     - A forwarded invalidate of A waits in port 2's queue with ``fwd_ready``
       low when ``rst_n`` falls. The queue is cleared, A stays valid in the L1,
       and the fabric was told the snoop was queued.
     - serious
     - A reset of the slice discards everything it holds, the agent
       invalidates its whole L1 and resets its counters with it, and the first
       cycle after reset is named.
     - run ``reset``
     - fixed; test passes on RTL
   * - R6
     - The configuration registers and the wrap tracker sit behind clock gates
       that open only on a write or a fill, so a synchronous reset never
       reaches them and a random range enable filters shared lines.
     - serious
     - Every clock gate's enable includes the internal reset.
     - four-state run of ``reset``
     - fixed; four-state run passes on RTL
   * - R7
     - Two invalidates of X one cycle apart both miss and both insert, into
       ways 1 and 0. A removal that clears only the first matching way leaves
       X, and a later invalidate of X is filtered while X is in the L1.
     - serious
     - A removal clears every way holding the line. An insert is dropped when
       its lookup found the line or it matches an insert of the last three
       cycles on its port.
     - run ``directed``
     - fixed; test passes on RTL
   * - R8
     - The VSS column at x = 75 um feeds everything west of about 125 um,
       where the macros and most port logic sit, so its bumps carry about
       31 mA each at 55 mW and the drop in the south-west corner nears 19 mV
       against 16.8 mV allowed at peak.
     - serious
     - M9 across the whole die, two VSS straps in three on M8 west of the
       x = 75 um column, bumps as points along the straps. The uniform-map
       check before placement was replaced by a check on the placed design.
     - static drop of the routed layout on the workload activity, IR map at
       1.25 times peak
     - fixed; 1.45% VDD and 1.50% VSS against 2.4% in layout run 11
   * - R9
     - At 54% utilization the core is about 175 x 87.5 um. With 7% fewer
       cells the die is under 175 um wide, the VSS column at x = 175 um is
       lost, and the drop reaches about 3.9% at 1.25 times peak.
     - serious
     - The die is at least 178 x 89 um, and the core follows from 54%
       utilization with any difference in the core margin.
     - the project's floorplan check on run place-1 (die 178 x 89 um)
     - floorplan check passes at placement
   * - R10
     - With the stream unit in the west, the band between the north strip
       and the macros holds most of the logic.
     - minor
     - Stream unit moved to the centre, and each region kept at 65% density
       or less.
     - density map of run place-1 (highest region 61.7%, densest 10 um bin
       64.8%)
     - densities at placement within 65%
   * - R11
     - The cell table counted 6,000 repair buffers while the sizing rule
       compared the synthesized count with 48,000, which would push
       ``STREAM_REGS`` to 10 and the placed design 5% over. "2,000 a register"
       meant one register in each set.
     - minor
     - The size is counted as logic cells of the synthesized netlist without
       buffers and ties, and the table reads "a step".
     - cell count of run synth-1 (29,492 logic cells at ``STREAM_REGS`` = 10)
     - fixed; counted in synth-1, size corrected
   * - C1
     - An invalidate of X is in S4 while the fill of X is at the pins. The
       window compared only registered fills, so the invalidate could be
       filtered although its line refilled while it was in flight, which the
       Orpine-SF requirements forbid.
     - serious
     - S4 is also compared with the fill at the pins. The must-pass window is
       s-3 <= f <= s+4, and agent rule 2 stays.
     - run ``directed``, fill offset +4
     - fixed; test passes on RTL
   * - C2
     - An invalidate of X passes and is inserted into the snoop cache when
       queued. While it waits behind ``fwd_ready`` low, a second invalidate of
       X on that port hits and is answered as not forwarded, although X is
       still in the L1.
     - serious
     - Insert only when the forward is taken on ``fwd_*``, and agent rule 4:
       forwards taken before a not-forwarded response are applied before the
       agent acts on it.
     - run ``directed``
     - fixed; test passes on RTL
   * - C3
     - The slice returned its 12 initial credits as pulses after reset. An
       agent that leaves reset a few cycles later misses them and starts with
       fewer credits, or none.
     - serious
     - No initial pulses. The agent's counters reset to 12 with the slice, and
       every reset of the agent resets the slice.
     - run ``reset``
     - fixed; test passes on RTL
   * - C4
     - The stream unit needs about 3,500 um\ :sup:`2` at 65% density with its
       buffers, but the centre region between the port pins and the fill pins
       offered about 1,700 um\ :sup:`2`. The VSS bump split was taken from that
       placement.
     - serious
     - Regions sized from the synthesized cell area at 65% density, buffers
       included, with the stream unit spreading west over the macro pairs. Bump
       currents recomputed from the placed design's power.
     - density map of run place-1 (highest region 61.7%, densest 10 um bin
       64.8%)
     - densities at placement within 65%
