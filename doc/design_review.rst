Orpine-SF design review
=======================

The plan of Orpine-SF was reviewed before design work, against the Orpine-SF
requirements alone, by working concrete cases through it. Rows R1 to R11 come
from that review. The architecture then changed, and the changed plan got the
same review, which gave rows C1 to C4. Release 1.1's change got it too, which
gave rows E1 to E7, and so did the plan of the 1.1 GHz grade, which gave rows
G1 to G3 below. The plans of the spare base and of release 1.4 gave rows S1 to
S8 and a second set of rows E1 to E12, and the plan of the 3:1 derivative
(release 1.5) gave rows W1 to W5, next to rows W6 to W8 from a review of
release 1.4, each in a section of its own. Each fix below is part of the
plan. The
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

Review of the CTRL defeature bits
---------------------------------

Rows E1 to E7 come from a review of the release 1.1 change (CTRL.stream_off
and CTRL.cache_off, made as ECO 1) made before the patch was written, working
concrete cases through the specification against the Orpine-SF requirements.
Cycle w is the cycle in which the CTRL write is sampled on channel 0, so the
write takes effect at the edge ending w+4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - The planned implementation lists the two flip-flops and the decision
       gates only. In release 1.0, CTRL bits 2 and 3 have no storage and read
       0, so there is no read term for them. (a) CTRL written with
       0x0000_200C in cycle w and read in w+1 is answered in w+6 with
       0x0000_2000. (b) The CTRL clock gate is open in every cycle of reset,
       and the S4 address that carries the write data is a datapath register
       that need not be reset. Flip-flops that load the write data alone
       therefore leave cache_off at the last S4 addr[3], or unknown, after
       reset, for instance at 1 after a write of 0x0000_200D whose S4 edge
       is D2.
     - serious
     - Add to the ECO, for each bit, a term into the CTRL read path of
       ``cfg_data[2]`` and ``cfg_data[3]``, and a data input of write data
       and not ``rst``, as the other CTRL bits have.
     - run ``config`` (every CTRL bit written and read back at w+1,
       0x0000_3FFF after all ones) and run ``defeature`` (reset in
       mid-traffic with both bits at 1, CTRL read in cycle R gives
       0x0000_2000); the ECO's data input is the CTRL write data already
       gated with ``rst``
     - fixed in ECO 1; both runs fail on the release 1.0 RTL and pass on
       the patched RTL
   * - E2
     - The stream filter is on and stream_off is 1. X is filled into slot
       (5,3) and stream_off is cleared. Y then fills slot (5,3) and two wraps
       complete, so the set holding X is cleared, and an invalidate of X is
       filtered by the stream proof. That is correct, since X left the L1,
       but the interface row on clearing a bit says that a line filled while
       the bit was 1 is never filtered by that proof until an invalidate of
       it is inserted again. A check written from that row fails on a
       correct filter.
     - minor
     - Say instead that after a bit is cleared neither proof filters a line
       that the L1 may hold, because the sets still cover every line filled
       since the swap before last and every fill removed its line from the
       caches. The insert condition belongs to the snoop cache alone.
     - the reference model, against which every run checks every response;
       run ``defeature`` keeps lines filled before, during and after a wrap
       with stream_off at 1 and checks that they pass. The case of a line
       that leaves the L1 and is filtered after the second swap was not
       written as a directed test
     - fixed in the interface
   * - E3
     - stream_off is written to 1 after reset and the first wrap then
       completes. STATUS reads 0x0000_0008, and the interface defines
       STATUS.stream_on as "the stream filter is on", yet the stream proof
       filters nothing until stream_off is cleared.
     - minor
     - Define STATUS.stream_on as the first wrap since reset having
       completed, and say that the stream proof acts only while it is 1 and
       CTRL.stream_off is 0. No logic change.
     - STATUS is compared with the reference model wherever the runs read
       it. No run reads STATUS around a swap with stream_off at 1
     - fixed in the interface
   * - E4
     - A CTRL write setting stream_off is sampled in cycle w, while channels
       1 to 3 send invalidates that only the stream proof filters. The
       write's answer leaves in w+5, yet the invalidates of w+1 and w+2 are
       answered as filtered in w+6 and w+7, because they took stream_off in
       cycles w+3 and w+4. For filter_en and cache_off the last response
       with the old value leaves in w+5, with the answer. The documents give
       s >= w+3 but not the cycle from which software can rely on the new
       value.
     - minor
     - State in the interface that responses from cycle w+8 use the new
       stream_off, three cycles after the write's answer, and every
       response after the answer uses the new filter_en and cache_off. No
       logic change, because taking stream_off in S4 would need a separate
       stream-absent register in each port.
     - run ``defeature``, CTRL writes setting and clearing each bit and
       both, with invalidates on every channel from w-3 to w+6 and a CTRL
       read at w+1
     - fixed in the interface; the run fails on the release 1.0 RTL
   * - E5
     - A CTRL write of 0x0000_2019 (filter_en, cache_off and range_en[0]) is
       sampled in cycle w. An invalidate of a line in range 0 sampled at w+1
       to w+3 uses the new cache_off and the old range_en, because it takes
       the range fields in s+1. The new paragraph in Configuration gives the
       cycles of filter_en, cache_off and stream_off only, so a reference
       model written from it would enable range 0 from w+1.
     - minor
     - Add to that paragraph that a snoop sees the new range_en when
       s >= w+4.
     - the reference model takes range_en at s+1 in every run; no directed
       case sweeps a range enable around a CTRL write
     - fixed in the specification
   * - E6
     - The release 1.0 interface says that unused CTRL bits ignore writes,
       and does not ask for them to be written as 0. A driver that writes 1
       to bits 2 and 3 now stops both proofs without notice, and run
       ``config``, which writes all ones to CTRL and expects 0x0000_3FF3,
       reads 0x0000_3FFF. Only filtering is lost, never correctness.
     - minor
     - Say in the interface that unused bits must be written as 0 because a
       later release can use them, and note in the release notes that bits 2
       and 3 are now used. The reference model takes both bits.
     - run ``config``, 0x0000_3FFF after all ones
     - fixed in the interface and the release note
   * - E7
     - The scan chains hold 1,017 or 1,018 flip-flops (layout run 17), as
       the integration notes and the flow's chain order state. With both new
       flip-flops on the chain of the CTRL flip-flops, that chain holds 1,019
       or 1,020, so a pattern that shifts it for 1,018 cycles unloads its
       last two bits wrong, and the notes are stale.
     - minor
     - Write out the chain order of the ECO netlist and update the chain
       lengths in the integration notes.
     - the project's scan shift simulation of the ECO netlist through every
       chain, and the floorplan and scan check, which traces each chain
     - fixed; chain lengths in the integration notes

These cases were worked through and found correct. The cycles w+1 for
filter_en and cache_off and w+3 for stream_off follow from the write edge at
w+4, S2 in s+2 and S4 in s+4, and a CTRL read at w+1 returns both new bits.
Each proof is sound alone, so any mix of old and new values across the four
channels filters only lines that one of the two settings would filter. A line
X inserted while cache_off is 0, refilled while it is 1, invalidated again and
then snooped after cache_off is cleared is filtered only after its second
invalidate was taken, so never while the L1 holds it. An invalidate that hits
while cache_off is 1 passes with lookup_hit 1 and drops its insert, as with
filter_en at 0 in release 1.0. stream_off set before the first wrap changes
nothing while stream_on is 0, and cleared after any swap it leaves the proof of
release 1.0. Both bits reset to 0 and filter_en is 0 after reset, so neither
bit matters before software writes CTRL. During BIST and the init walk the
hits are forced to 0 whatever cache_off holds, and stream_off acts as at any
other time. The S3 gate lies between two registers, and the S4 gate acts on
the registered hit, off the compare with the fill pins, with cache_off routed
to the four decisions like filter_en. The new flip-flops share the CTRL clock
gate, which opens in reset and on a CTRL write and in scan shift. With both
bits at 1 and filter_en at 1 only the ranges filter, filter_en at 0 still
passes every snoop, bits 14 to 31 still ignore writes, and the credits and
queues see no more traffic than with filter_en at 0.

Review of the 1.1 GHz grade
---------------------------

Rows G1 to G3 come from a review of the grade's plan, made before any of its
work, against the Orpine-SF requirements and the grade's targets. Each fix
below is part of the grade's plan. Run g1 is the grade's layout run, and
signoff-9 and signoff-10 its sign-off runs, in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The release 1.0 floorplan derives the core from the synthesized area
       at 54% and spreads the pins and macros over the core's width. A grade
       netlist only 3% larger gives a core of 170.1 x 85.3 um and moves
       ``snp0_valid`` from x = 8.748 um to 7.023 um, so the outline and pins
       no longer match release 1.1, and from 5.8% larger the die outgrows
       15,842 um\ :sup:`2`.
     - serious
     - The grade's floorplan sets release 1.1's die and core as fixed
       figures, the pins follow from that core, and the macro step stops
       unless each macro lies at release 1.1's place. Utilization is
       reported against 54%.
     - sign-off's ``[frozen]`` table, which starts from release 1.1's final
       layout and keeps ports, pins, pin order and outline; the floorplan
       and scan check on the grade's placed and final layouts
     - fixed; frozen held in signoff-9 and signoff-10, placed utilization
       55.5% as in release 1.1
   * - G2
     - Port budgets kept as shares of the period give 363.6, 409.1 and 454.5
       ps at 0.909 ns instead of the 400, 450 and 500 ps of the requirements.
       The agent's launch, driver and wires do not shrink with the period,
       so a slice signed off at 454.5 ps on the fill pins can miss by up to
       45 ps at the top level.
     - serious
     - The grade keeps the 1.0 GHz budgets in ns in its constraints and in
       its locked limits, and the specification derives what is left inside
       the slice.
     - sign-off's sdc, constrained and slack checks against the grade's
       limits
     - fixed; the S4 compare from the fill pins is the worst path at +18.1
       ps (run g1)
   * - G3
     - The top-level testbench is locked. A change in the affinity loop,
       whose score registers are the worst end at -51.8 ps when release
       1.0's paths are timed at 0.909 ns, could not get tests for its own
       hazards, and the rtl check leaves the score registers to random
       cycles.
     - serious
     - Any RTL change of the grade gets directed tests in a testbench of the
       changed unit, written apart from the change and run in CI, and the
       pipeline model runs again on the changed stages. The locked
       testbench runs unchanged.
     - not needed: run g1 met every path class with release 1.1's RTL, so
       the grade has no RTL change
     - no RTL change; the rule stands for any later one

These were worked through and not taken as faults. Setup at 0.909 ns was 52
ps short on release 1.0's worst path, about 5.6% of the period, which
threshold choice and sizing can reach. The macro's derated read of about 240
ps leaves about 610 ps to its register. Power near 35 mW at 1.1 GHz keeps the
drop near 2.0% at 1.25 times peak. Three notes were carried into the plan:
threshold voltages are chosen by path, because the stream unit alone is about
30% of the cells; the stream registers feed 80 comparators at ten registers a
set; and the synthesis script read the release constraints by a fixed path,
so a change that lets it read the grade's must leave the release 1.0 and 1.1
netlists byte for byte as released.

Review of the spare base
------------------------

Rows S1 to S8 come from a review of the spare base's plan, made before any of
its work, against the Orpine-SF requirements and release 1.2. Each fix below
is part of the base's plan. Run s1 is the base's first layout run and s2 its
release rebuild, signoff-13 its sign-off run with ``--record`` and signoff-15
and signoff-18 its release sign-offs, in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The frozen post-clock-tree hook stitches every SDFH again by clock
       leaf and takes each SI off its net. Spare scan flip-flops meant to
       stay off the chains are stitched in with SE still tied, so with
       ``scan_en`` = 1 they load their tied D, and every chain that holds
       one fails the scan shift check.
     - serious
     - The spare flip-flops are on the chains in the base, with D tied, SE
       on ``scan_en``, SI stitched like every other flop's and the clock on
       the tree. A metal change moves only D and adds loads on QN.
     - scan shift through every chain; the spare check (D tied, on a chain,
       a sink of the tree)
     - fixed; 46 spare flip-flops on the 8 chains in run s1
   * - S2
     - The floorplan check judges placed utilization within two points of
       54%, at most 56.0%. Release 1.2 placed at 55.5%, and 40 groups of the
       first mix (about 2.1 um\ :sup:`2` each, 86 um\ :sup:`2`) give 56.1%,
       so the check and CI fail.
     - serious
     - The count and mix are sized to the 64 um\ :sup:`2` left: 23 groups
       of 2.100 um\ :sup:`2`, 48.3 um\ :sup:`2` in all. The spares count in
       the utilization.
     - the floorplan check on the placed layout, in CI
     - fixed; placed utilization 55.9% in run s1
   * - S3
     - A configuration includes the locked limits file of its own name, and
       the lock held none for the spare base, so the lock check would fail
       in CI and at release.
     - serious
     - ``signoff/orpine_sf_1100mhz_spares.limits.toml`` is in the lock,
       with the grade's limits unchanged.
     - sign-off's lock check, in CI and in every sign-off run
     - fixed
   * - S4
     - A rectangular grid of 40 groups on the 168.4 x 84.2 um core leaves
       up to about 19 um (x plus y) to a group, not the 15 um first planned.
     - minor
     - The specification gives the reach that the chosen lattice yields:
       24.2 um worst and 17.8 um at the 95th percentile over the free core,
       with bars of 26 and 19 um.
     - the spare check's reach figure
     - fixed; 24.25 and 17.77 um on run s1's final layout
   * - S5
     - The gap between macro pairs is about 1 um and lies inside the halos,
       so the rows are in the 9 um channel within each pair.
     - minor
     - One group goes in the channel within each pair.
     - the spare check's inventory; the layout picture
     - fixed; groups 19 to 22 in the four channels
   * - S6
     - The first mix had no three- or four-input gate and only RVT, while
       ECO 1's read path took an AND4, a NAND3 and an LVT AO21 to meet
       setup, and a metal change cannot swap a threshold voltage. The kit's
       scan flip-flop has only QN.
     - minor
     - The mix has an AND4 and an LVT AO21, and the specification derives a
       spare register's Q and hold path from QN.
     - the specification's section on spare cells; the next metal-only
       change
     - fixed in the mix; not yet used by a change
   * - S7
     - Release 1.2's final DEF was to stay byte for byte, but only the 1.0
       and 1.1 hashes were to be checked.
     - minor
     - The release run checks the release 1.2 hash, 0dadf0f3c1e6, too.
     - the release 1.3 run record
     - fixed
   * - S8
     - The record check needs the new configuration's rows in
       ``runs/signoff.csv``, which only a ``--record`` run writes.
     - minor
     - A ``--record`` run comes before the release run, and its rows are
       committed.
     - sign-off's record check in the release run
     - fixed; rows of signoff-13 committed before the release run

Review of the ECO 2 plan
------------------------

Rows E1 to E12 come from a review of the plan of release 1.4 (ECO 2, the fill
overrun flag in spares and metal alone on release 1.3), made before its model
runs, RTL patch and layout work, against the Orpine-SF requirements and
release 1.3. They are numbered within this section, apart from release 1.1's
rows. Cycle f is that of the first of two fills in consecutive cycles. Each fix
below is part of the ECO's plan. Sign-off run signoff-19 is the ECO's sign-off
with ``--record``, and signoff-20 and signoff-21 the release run's sign-offs of
the ECO and of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - The plan had no model step, although the change is a pipeline rule.
       The pipeline model allowed a fill only while F1 was empty, updated the
       stream registers with each fill's own line, and read and wrote the
       tracker in one step. It could show neither the lost line nor the double
       count, nor whether the flag comes in time.
     - serious
     - The pipeline model was extended to work as the RTL does, with one fill
       address register, the tracker read in F2 and written in F3, fills in
       consecutive cycles and the flag, and was run before the RTL patch. Its
       two counterexamples became directed cases.
     - ``make model`` (``pipeline_overrun_flag_stream``,
       ``pipeline_consecutive_fills_snoop_cache``,
       ``pipeline_overrun_flag_one_cycle_late``,
       ``pipeline_overrun_lost_line``, ``pipeline_overrun_double_count``);
       run ``directed``
     - fixed; the runs without the flag fail as expected and the others pass
   * - E2
     - Routing the changed nets on the routed database moves neighbouring
       wires and trunks. ECO 1 routed 34 nets and its sign-off counted 38 as
       rerouted, so layers that the change means to leave could change and
       the ``[frozen]`` layers fail. A change made through DEF instead loses
       ``dont_touch``, which DEF does not carry.
     - serious
     - The changed nets are routed in a session from the DEF in which every
       other net is held as special wiring, and their wiring is spliced back.
       ``dont_touch`` is set again from release 1.3's spare list, and the
       ``[frozen]`` layer list names every layer that the change leaves
       alone.
     - sign-off's frozen check (``base_layers`` and layers), with
       nets_rerouted equal to the changed nets; the spare check with the
       change's list
     - fixed; checked in signoff-19 and signoff-20
   * - E3
     - The locked testbench fails any fills closer than two cycles, the
       design file already holds 12 runs, and after an overrun the reference
       model's stream registers and tracker no longer match the slice's.
     - minor
     - The spacing check stays, except for the marked second fill of an
       overrun case. The overrun cases go into the existing run
       ``directed``. The reference model skips STREAM and STATUS.stream_on
       after an overrun until reset, and says so in one log line.
     - sign-off's bench check; ``make eco2-sim``
     - fixed; every run passes on the patched RTL
   * - E4
     - The plan stated the outcome as the first cycle in which corrupted
       state decides a snoop. That cycle is internal, and no check at the
       ports can be written from it.
     - minor
     - The interface gives the outcome at the ports: every snoop sampled in
       cycle f-1 or later is forwarded until the next reset. The internal
       derivation stays in the specification and the model.
     - run ``directed``, snoops sampled in f-2 and f-1 on every kind of line
     - fixed in the interface
   * - E5
     - The plan offered two set timings for the flag, so the read latency of
       STATUS bit 16 and the first forwarded snoop were both open.
     - minor
     - The flag is set when F1 and F2 both hold a fill, at the edge ending
       f+2, and reads 1 from cycle f+3.
     - the interface; run ``directed``, STATUS reads sampled in f-2 and f-1,
       and copies with the flag a cycle early and a cycle late, which fail
     - fixed
   * - E6
     - The plan gave lost snoop-cache removals as a reason for the flag. Both
       removals land, each in its own write-port cycle (edges ending f+4 and
       f+5).
     - minor
     - The reason was corrected. The snoop-cache cases use lines that entered
       the caches through invalidates forwarded and applied to the L1.
     - run ``directed``; ``pipeline_consecutive_fills_snoop_cache``
     - fixed in the specification
   * - E7
     - A gate at each port's decision lands on the S4 compare with the fill
       pins (+27.6 ps in layout run s1). A gate ahead of the read multiplexer
       would make CTRL.filter_en read 0 while the flag is set.
     - minor
     - Only the port filters' branch of the filter_en register's QN is gated,
       before its buffer tree.
     - sign-off's slack check; the paths through the change
       (``make eco2-paths``) in the ECO's record
     - fixed; checked in signoff-19
   * - E8
     - ``rst_n`` reaches the flag's reset and the read-back under the 800 ps
       bound of the capture mode. ECO 1's first run, eco1-1, missed that
       bound by 50 ps.
     - minor
     - The reset enters only at the last gate of each function, and the
       ``rst_n`` paths through the change are listed.
     - sign-off's slack check in capture mode; a first mapping with an AOI22
       and a NOR2 after the old D missed by 8 ps, and the AO21 mapping meets
       the bound
     - fixed; checked in signoff-19
   * - E9
     - STATUS bits 31:16 were constant 0, so bit 16's read path held no
       STATUS term to tap. The index registers that the plan named lie far
       west, and synthesis had merged the F2 valid registers of the units into
       one.
     - minor
     - The decode is built in group g12 from port 0's S4 index bits, which
       lie beside it, merged nets are found by the function of their fan-in,
       and the read-back takes about five gates and the LVT AO21 in two
       groups.
     - the ECO's record; sign-off's equiv and rtl checks
     - fixed; checked in signoff-19
   * - E10
     - A column of used spares in the shared spare list would change release
       1.3's committed hand-off view.
     - minor
     - Release 1.3's list keeps its format, and the used spares and the free
       ones are hand-off views of their own.
     - release 1.3's sign-off in the release run (signoff-21)
     - fixed; checked in the release run
   * - E11
     - The lock holds none of the make rules that the base's build reads, so
       a change to them could alter the base under the ECO unseen.
     - minor
     - No lock change. The release run checks the final DEF hashes of the
       earlier releases, which such a change would alter.
     - the release run's hashes
     - stated; checked in the release run
   * - E12
     - Sign-off's ``[[rebuilt]]`` check needs the ECO's hand-off text views
       committed before the release run.
     - minor
     - The views are committed together with the ``--record`` rows of
       signoff-19.
     - sign-off's rebuilt check in signoff-20
     - fixed; checked in the release run

These cases were worked through and found correct. A third fill in f+2 sets
nothing new, because the first pair has already set the flag. A pair sampled
at D0 and D1 would set the flag at D2, where the reset wins. Every path into
the flag's D passes at least one gate, as a spare register needs for hold. The
flag's QN stays on its scan chain and gains three loads, which only slow the
shift path, whose setup has the 10 ns shift period. The
snoop caches' insert drop rule sees both fills of the pair in F1 to F4, so no
insert of either line survives.

Review of the 3:1 derivative plan
---------------------------------

Rows W1 to W5 come from a review of the plan of release 1.5, the 1.1 GHz grade
in a 3:1 outline, made before its layout work, against the Orpine-SF
requirements, the grade's limits and release 1.4. Rows W6 to W8 come from a
review of release 1.4 as released, and release 1.5 fixes them.
Each fix below is part of the derivative's plan. Run w0 is a placement of the
derivative without spares and run w1 its first full layout, wide-timing the
timing sign-off on w1, and signoff-25 its sign-off with ``--record``, in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - The plan gave a die of about 223 x 74 um and raised the die-area
       ceiling to 16,700 um\ :sup:`2`. Spare run s1 placed 7,927
       um\ :sup:`2`, so 54% needs about 14,700 um\ :sup:`2` of core and a 3:1
       die of about 215 x 72 um (15,400 to 15,850 um\ :sup:`2`). At 223 x 74
       um placement fills about 50%, below the floorplan check's 52%, and the
       raised ceiling loosens a locked figure.
     - serious
     - The outline is derived from the measured area, 216 x 72 um, and the
       goal ``die_area_um2`` stays at most 15,842 um\ :sup:`2`.
     - the floorplan check on the placed layout, in CI; sign-off's goals
     - fixed; 53.9% placed in run w1 and in the release run's CI dry run,
       and 15,552 um\ :sup:`2` met the goal in signoff-25 and in the release
       run's signoff-28
   * - W2
     - Release 1.3's spare hook lays a fixed lattice, rows 18 um and groups 36
       um apart. On a core of 213 x 69 um its 22 groups reach 32.5 um at
       worst and 20.0 um at the 95th percentile (estimate, a sampling that
       gives 24.24 and 17.76 um on the base, as measured there), against bars
       of 26.0 and 19.0 um. The spare check takes 23 groups as fixed.
     - serious
     - A lattice of the derivative's own, about 31 groups in 0.45 points of
       the core (30 groups and 0.43 points as built). The spare check reads
       the group count from the layout's hand-off spare list.
     - the spare check on the placed and final layouts; its refusal cases
       (``make wide-spares-check-cases``)
     - fixed; 23.60 and 15.77 um placed, 23.41 and 15.79 um final in run w1;
       every case refused. The same figures in the release run, placed in its
       CI dry run and final after signoff-28, and
       ``make wide-spares-check-cases`` refused all ten cases on the
       release run's placed layout
   * - W3
     - With the pairs placed from the west edge, the one VSS bump at (75, 25)
       um feeds all eight macros and about half the logic, about 47 mA at
       1.25 times the peak and about 3.3% of drop (estimate). The plan named
       VDD east of x = 125 um as the weak rail, at about 2.4 to 2.6%.
     - serious
     - VSS is named the binding rail. The pin start, the macro places and
       the grid are designed together, with the pairs straddling x = 75 um
       (about 2.6% on VSS and 2.7% on VDD, estimate), and the other north
       pins are then packed for the S4 compare.
     - the grid screen on the placed layout; sign-off's ir check; the IR map
       at 1.25 times the peak
     - fixed for VSS: 1.99% at 1.25 times the peak in signoff-25 and in the
       release run's signoff-28. VDD became the binding rail at 2.48% in
       both, because the bias leaves it one M8 strap in three west of x = 75
       um; it passes, and the grid screen had read it at 1.91%
   * - W4
     - The plan said that the lock gains ``eco/eco2/``, but it held only
       ``eco/eco1/``.
     - minor
     - ``eco/eco2/`` as of 1628b20 is added to the lock.
     - sign-off's lock check
     - fixed; lock passed in runs w1 (early, wide-ci) and signoff-25, and in
       the release run in signoff-28 to signoff-33 and the CI dry run
   * - W5
     - CI took 26 minutes at 1628b20, past its aim of 20, and the plan adds a
       fourth layout through placement without a time.
     - minor
     - CI is allowed about 35 minutes, and what moves to the release run
       is named in the README.
     - the run time of CI
     - fixed; the release run's CI dry run at 22d4357 took 32 minutes
       (1,913 s) for 34 targets, with the release run on the same machine,
       so nothing moved to the release run
   * - W6
     - Layout, sign-off and hand-off targets had no rule chain to the files
       they read. ``make eco2-signoff`` from a fresh clone stopped with ``No
       rule to make target`` on release 1.3's final DEF.
     - serious
     - Every layout, sign-off and hand-off target builds the files it reads.
     - ``make -n -j8`` from an empty build folder; a ``-j4`` build from an
       empty build folder
     - fixed; a ``-j4`` build in development, at c108322, rebuilt the final
       DEFs of releases 1.0 to 1.4 byte for byte. In the release run ``make
       -j8 eco2-signoff`` and ``make -j8 wide-signoff``, each in a fresh
       clone, built their chains from an empty build folder with the released
       DEFs and text views, ``make wide-signoff`` alone built all that
       signoff-28 reads, and one make call rebuilt releases 1.0 to 1.4 byte
       for byte
   * - W7
     - The ECO stage's run on planted faults was named ``make eco-demo``.
     - minor
     - The target is renamed ``make eco-fault-check`` in the make files and
       the documents.
     - ``make help`` and the README's command table
     - fixed
   * - W8
     - Not every script header kept to a title of a few words with a short
       label above each step.
     - minor
     - Each script begins with a title of a few words, and each step has a
       short label above it.
     - reading the scripts
     - fixed for the new scripts: those of the 3:1 derivative in
       ``wide_1100mhz/`` begin with a title of a few words and label each
       step. The released ECO 2 scripts in ``eco/eco2/`` stay as they were
       released, so ``eco.tcl`` still opens with an eight-line summary, and
       ``route_held.tcl``, ``finish_db.tcl`` and ``splice.py`` with shorter
       ones


Review of the low-power build plan
----------------------------------

Rows P1 to P7 come from a review of the plan of release 1.6, the low-power
build of the 1.1 GHz grade in release 1.4's slot, made before its work began,
against the requirements, the locked limits, the landed RTL, the formal
check, scan and synthesis scripts, the run records and sign-off's instance
power table of release 1.4's netlist. Rows P8 to P12 come from a review of
release 1.5 as released. Runs p1 to p5 and lp1 and lp2 are the build's
layouts, and signoff-35 the sign-off of lp2 with ``--record``, in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - The planned unit proof, each changed unit equal to its released self at
       its outputs, fails on correct RTL and passes a wrong patch. The fill
       input's outputs are its stage addresses, which now hold where they
       followed. The snoop caches' history and buffer registers reach only
       the macros' write port, and a macro model that drops writes hides a
       stale tag. Without ``multiclock on`` a gated register is modelled as
       loading every cycle.
     - serious
     - One miter per unit, with shared inputs and a macro model that stores
       writes; macro enables equal in every cycle, address, data and mask
       under the enables, other outputs under their reader's valid;
       ``multiclock on`` with a latch model of the clock gate; seen to fail
       once on a patch with one wrong valid; an undecided proof is a listed
       miss.
     - ``make lowpower-proofs lowpower-proofs-bad``; the testbench, coverage
       and mutants on the patched RTL (``make lowpower-ci``)
     - fixed; the three unit proofs close by k-induction with every cover
       reached, and the snoop cache's proof fails on a patch that loads
       ``history2_addr`` under ``insert_valid``. The macro model stores the
       row at one address that the solver picks, the proofs hold ``scan_en``
       at 0 and assume reset in the first cycle, and the snoop cache's proof
       takes the solver's bit-blasting mode, without which it did not end
   * - P2
     - Clock gates that synthesis infers get no test enable, since the scan
       script ties only the flip-flops that it swaps. A gate on ``f2_addr``
       would stop 38 flip-flops in every shift cycle in which ``f1_valid``
       is 0, and the equivalence checks hold ``scan_en`` at 0.
     - serious
     - Gates only in the RTL patch, through the design's wrapper with its
       test enable on ``scan_en``; inferred gates off in the build's
       synthesis script; a check that every clock gate's test enable is on
       ``scan_en``, on the placed layout in CI and on the final layout in
       sign-off, seen to fail once on a tied-low and an inverted copy; scan
       shift through every chain.
     - ``make lowpower-gate-enable-placed lowpower-gate-enable-cases``, the
       own checks ``gate-enable-final`` and ``scan-shift``
     - fixed; 250 clock gates with their test enable on ``scan_en`` on run
       lp2's placed and final layouts, and all eight chains shifted
       (signoff-35's own checks)
   * - P3
     - A missed 33.0 mW can't stand open at a release, since ``--release``
       accepts nothing open, and the named levers were estimated at 1.4 to
       1.75 mW against the 1.76 mW asked.
     - serious
     - The forward merge's insert and skid registers added as levers, the
       rest asked of synthesis, the clock tree and sizing, and no release if
       the goal is still missed after three attempts.
     - sign-off's power and goals; the budget of each run
     - fixed; the gates alone (run p1) saved 3.35 mW, and lp2 draws
       30.89 mW (signoff-35)
   * - P4
     - A hold floor of +5 ps is under the 4 to 6 ps that a top level reads
       worse than the block alone.
     - serious
     - The floor is +6 ps in the locked limits.
     - sign-off's goals
     - fixed; +10.5 ps at FF on lp2 (signoff-35)
   * - P5
     - The plan's budget mislabelled its kinds and credited enables that
       would stay multiplexers.
     - minor
     - The budget is grouped as the report groups it, with each flip-flop
       group marked gated or not from the netlist's clock network.
     - ``scripts/power_budget.py`` on release 1.4 and on every run, and its
       refusal of a truncated table (``make lowpower-budget-cases``)
     - fixed; the sums equal the report's to 0.0001 mW on every run
   * - P6
     - Flags do not apply to a synthesis script, and the grade's script is
       locked.
     - minor
     - The build's own synthesis script reads the activity, sets the power
       weight and turns inferred gates off.
     - the build's synthesis log
     - fixed
   * - P7
     - The ECO 2 and derivative targets synthesize from release 1.4's
       patched sources, so patching that copy would move release 1.5's DEF.
     - minor
     - The build patches a copy of its own in ``build/lowpower/src``.
     - release 1.5's DEF rebuilt byte for byte in the release run
     - fixed; the release run rebuilt release 1.5's final DEF byte for byte
       (4c33a0448ad7), and releases 1.0 to 1.4 likewise
   * - P8
     - The README had 322 lines and grew with every release.
     - minor
     - The README keeps the design, one picture, the targets of the releases
       a user would take today and what is open; the release narratives and
       older figures moved to the release history, the full command table to
       the command guide.
     - reading the README
     - fixed
   * - P9
     - Row W8 said "fixed" while ``eco/eco2/eco.tcl`` still opens with eight
       lines of summary.
     - minor
     - The row says that the new scripts keep the rule and that the released
       ECO 2 scripts stay as released.
     - reading row W8
     - fixed
   * - P10
     - Release 1.5's hand-off manifest names its layout run "not named",
       because ``wide-handoff`` sets no run name.
     - minor
     - Every hand-off names its layout by the run's name where one is given,
       else by the final DEF's SHA-256.
     - the manifest of ``make lowpower-handoff``
     - fixed; the manifest names run lp2's layout by its DEF, ``final DEF
       SHA-256 eaf6d3f47cf2``
   * - P11
     - The spare check printed its list's absolute path, and record wide_01
       quoted a path of the build machine.
     - minor
     - The own checks print paths relative to the repository, and the
       record's quoted line is corrected.
     - the spare check's output
     - fixed
   * - P12
     - Release 1.5's worst setup path loses about 29 ps to unbalanced leaves,
       its port decision registers sit about 95 um from port 0's response
       pins, and VDD binds at 2.48% with one M8 strap in three west of x = 75
       um.
     - minor
     - None in release 1.6. Release 1.7, the low-power build in release
       1.5's slot, balances what it can and writes the rest: the decision
       registers stay under the fill pins by a guide, with the reason in the
       specification, the M8 straps are shared by current moments, and the
       range compares' leaf balance was tried and left out (rows D1 to D5).
     - release 1.7's release run (signoff-40) and record wide_lowpower_01
     - closed by release 1.7: setup +30.0 ps at SS, VDD 2.15% at 1.25 times
       the peak

Review of the 3:1 low-power plan
--------------------------------

Rows D1 to D10 come from a review of the plan of release 1.7, the low-power
build in release 1.5's 3:1 slot with release 1.5's weaknesses fixed, made
before its work began, against the requirements, the locked limits, the
landed RTL, constraints, layout scripts, make rules and the run records of
releases 1.5 and 1.6. Runs wl0 to wl5 are the build's layouts (record
wide_lowpower_01), b0 to b3 the leaf balance's trials on release 1.5's chain
(record clock_balance_01), and runs 3-1 to 3-42 the grid screen's (record
grid_screen_03).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 22 18 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - The plan judged the decision registers by the S4 compare from the fill
       stages and by the response outputs. The binding path is
       ``s4_pin_match``, straight from ``fill_addr``; moving port 0's register
       95 um west to its response pins adds about 45 ps and ends the class
       near -2 ps, under the +25 ps floor.
     - serious
     - The registers stay under the fill pins by a guide, with a reach of 0
       toward the response pins, and the specification gives the reason and
       each register's distance to its pins.
     - sign-off's slack; the record's distances and class table
     - fixed; the S4 compare keeps +49.4 ps on the flow's extraction of wl4
       (release 1.5: +38.1 ps)
   * - D2
     - The floor needs at least 9 ps of the 29 ps that clock skew takes from
       the range compare, and sink clustering or a latency target can't give
       it.
     - serious
     - A step of the build's own after the tree balances the range compares'
       leaves, tried first on release 1.5's layout and held to hold at FF.
     - the launch and capture latencies by class in the record; sign-off's
       setup and hold
     - tried and left out; the step moved the capture clock by about 30 ps on
       both chains, but the repair after the tree spent the gain (b1 +11.5 ps
       against +16.3 ps, wl3 +37.6 ps against +34.8 ps) and hold fell. The
       floor is met without it
   * - D3
     - The IR map's limit defaults to 3.0% in the own check and the hand-off,
       and judging release 1.7 at 2.2% through it would fail releases 1.2 to
       1.5 again.
     - serious
     - The limit is 2.2 for this build alone (``CHECK_IR_LIMIT`` and
       ``HANDOFF_IR_LIMIT``), the default stays, and the release record names
       the scripts whose change forces a re-sign-off.
     - the build's IR map; the release record
     - fixed
   * - D4
     - After a missed goal the plan still put release 1.7 in the README's
       table and closed row P12, and its fallback covered goals but not the
       drop.
     - serious
     - The table carries the signed-off release for each outline, P12 closes
       only with a passing release, and the fallback covers every locked bar.
     - the README and the release record
     - fixed
   * - D5
     - A two-sided screen band passes a screen that reads under the routed
       drop, and one 3:1 layout can't show the band.
     - serious
     - The band is one-sided, checked on w0, w1, release 1.3's placement and
       release 1.6's lp2, and the split is screened against 2.2% less the
       band.
     - record grid_screen_03
     - fixed for the screen, which reads 0.05 to 0.17 points above the routed
       drop on all five layouts (w0 0.24 on VSS, against w1's figures); the
       split reads 2.16% and 2.12%, not under 2.0%, and routed 2.15% and
       2.04%
   * - D6
     - The BIST paths' losses were quoted against release 1.5's first run, not
       release 1.3's layout.
     - minor
     - Reworded.
     - the record's class table
     - fixed
   * - D7
     - The power weight's saving was quoted as 0.39 mW against none, not 0.44
       mW against the build's 0.1.
     - minor
     - Reworded.
     - the build's power by weight (wl4 and wl5)
     - fixed; 0.12 mW in the 3:1 outline
   * - D8
     - The integration notes would hide the clock latency that the top level
       balances to.
     - minor
     - The notes give the new latency against release 1.5's 245.9 ps.
     - the clock skew check's latency
     - fixed
   * - D9
     - Exported settings or a new file in ``wide_1100mhz/`` would move release
       1.5's or 1.6's final DEF.
     - minor
     - The settings are in the build's own configuration alone, and nothing
       is added to ``wide_1100mhz/``.
     - the DEF hashes of releases 1.0 to 1.6 in the release run
     - fixed
   * - D10
     - No development sign-off with ``--record`` was planned, so the release
       run's record check would have nothing to compare.
     - minor
     - wl4 is signed off with ``--record`` (signoff-39) before the release run.
     - the record check of the release run
     - fixed
