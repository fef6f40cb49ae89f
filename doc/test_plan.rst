Orpine-SF test plan
===================

The top-level testbench drives ``orpine_sf`` as its coherence agent would: it
sends snoops on the four channels, presents fills, takes forwards and sends
slice packets, while an L1 model applies the forwards and fills under the
ordering rules of the Orpine-SF interface. The L1 model removes a replaced line
when its fill is presented (rule 1) and applies each forward when it is taken,
to the line of every fill presented before that cycle (rules 3 and 4). The
testbench is written from the Orpine-SF specification and the Orpine-SF
interface and is self-checking. It has twelve runs: ``workload``, ``random``
with seeds 1 and 2, ``reset``, ``bist``, ``bist_fault`` with two sets of
macro faults, ``config``, ``wrap``, ``stream``, ``directed`` and
``defeature``. Each run works on the RTL and on the final netlist, and ends
with a pass or fail line. While a valid input is low, the testbench drives
random values on the fields that it qualifies.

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
  that the slice holds ahead of the forward output stage, the credits in its
  return counter and a pulse on ``snpP_credit`` add up to 12, and no channel
  gets two pulses in one cycle.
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
     - Filter on, range 0 enabled over one region of the line addresses. A
       fill every second cycle, to random lines outside the region and random
       L1 slots. Every channel sends a snoop every cycle. In each cycle one
       channel, in turn, sends a snoop that must pass (opcode 1 to 7), and the
       other three send invalidates inside range 0. ``fwd_ready`` stays at 1.
       Measured over 2,000 cycles after a warm-up of 300 cycles.
     - Prints ``FIGURE snoops_per_cycle``, ``FIGURE forwards_per_cycle`` and
       ``FIGURE response_latency``, which must reach 4.0, 1.0 and at most 6.
       Its switching activity feeds the power and IR-drop analysis.
   * - ``random``, seeds 1 and 2
     - Random opcodes, mostly invalidates, to a small pool of lines, so that
       snoops, fills, inserts and cache rows collide. Fills at random gaps of
       two cycles or more. ``fwd_ready`` random, with long low stretches that
       fill the queues and use up every credit. Random ranges, affinity
       settings, register writes and reads, and slice packets on channels 1 to
       3. Seed 1 runs about 5,000 cycles. Seed 2 runs about 9,700 cycles and
       fills every L1 slot twice, so the stream filter turns on.
     - Prints ``FIGURE response_latency``. The queues fill and drain, and the
       agent waits for credits, without a lost or repeated snoop. At least one
       invalidate is filtered on a snoop-cache hit.
   * - ``reset``
     - Every queue filled with ``fwd_ready`` low, then a reset in mid-traffic
       with snoops and fills presented while reset is active. In cycle R a
       snoop on every channel and a fill, then channel 0 sends 14 snoops back
       to back. Then a reset during the init walk, and a reset with
       ``test_mode`` at 1. The same run in four states is the four-state
       reset run.
     - During reset every output is 0 and the snoops presented get no
       response. Snoops sampled at D0 and D1 get none either. The snoops of
       cycle R are answered in R+5 and the fill of cycle R is counted in
       STREAM.tracker_count. No credit pulse comes before the first release.
       In four states, no control output is unknown after reset.
   * - ``bist``
     - BIST started by a register write during traffic with STATUS read every
       cycle, a second BIST with a start written again while it runs, a reset
       in the middle of BIST, and a BIST started during the init walk after
       reset.
     - STATUS shows busy, then done with no fail bit. The second start is
       ignored. Range filtering goes on while BIST and the walk run. The walk
       follows BIST without
       a gap in STATUS, and both end within 2,048 cycles. A BIST started
       during the walk stops it in the cycle in which bist_busy rises, and the
       walk runs again in full. The caches are empty afterwards and fill
       again. The run prints the BIST length it measured.
   * - ``bist_fault``, two runs
     - Two BIST runs after reset, the second with STATUS read during it. In the
       first run the macro model reads bit 5 of both macros of port 2 (macros 4
       and 5) stuck at 1. In the second it reads bit 5 of the fill copy of
       port 0 (macro 1) stuck at 0, and in the snoop copy of port 3 (macro 6)
       a write that raises bit 5 of row a+1 clears bit 5 of row a. Only the
       reads of 1 in March C- see the stuck-at-0 fault, and only its upward
       elements, which read row a after row a+1 was written, see the coupling.
     - STATUS.bist_fail reads exactly 0x30 after each BIST of the first run
       and exactly 0x42 after each BIST of the second.
   * - ``config``
     - Reads of every index after reset. Writes and reads back of every index
       with all ones, all zeros and random data, STATUS clears, slice packets
       on channels 1 to 3 and opcodes 10 to 15 on channel 0. Invalidates at
       base - 1, base, base + 1, limit - 1, limit and limit + 1 of each range,
       and with bit 32 flipped, under several range enables, a base above its
       limit, and filter_en at 0. Between the enables every probed line is
       filled, so that no snoop cache decides it. Then random ranges.
     - Reset values, unmapped indices and unused bits read 0 and ignore
       writes, and CTRL bits 2 and 3 read back. A write answers 0 and a read
       one cycle later sees it. A dropped packet gets no answer, sets its
       error bit and returns its credit. An error set and cleared at one edge
       stays set. Range edges are inclusive, and nothing is filtered with
       filter_en at 0.
   * - ``wrap``
     - Four wraps, each filling all 1,024 slots in random order, some slots
       more than once, with lines from eight clusters and fills two cycles
       apart: leading-bit affinity at threshold 30, Hamming affinity at 4, and
       leading-bit affinity at 63 and at 0. Invalidates probe the stream
       filter with recent, nearby and random lines, densely around each swap.
     - STREAM.tracker_count counts distinct slots, the swap comes with the
       1,024th, and the active set and stream_on change exactly then. Every
       line the L1 model holds passes after each swap, the completing fill's
       line included. The stream registers filter some invalidates.
   * - ``stream``
     - A first wrap turns the stream filter on. Then, with leading-bit
       affinity at threshold 12 and twice with Hamming affinity at thresholds
       4 and 5, each after wraps that empty the history set, fills take every
       register of the active set, with fills at the threshold between, and
       then join the registers one or two bits at a time, with fills that two
       registers score within one of each other. Each fill is alone in its
       four cycles and is chosen from the reference model's state. Invalidates
       on every channel probe recent fills and lines just inside and just
       outside each register, including, for every register, a line that
       differs from its base in one bit of the fill's difference. After each
       swap, lines inside every register that it retired are probed. Protocol
       model case 2 follows the first two phases. A last wrap empties the
       active set for the long prefix case, with leading-bit affinity at
       threshold 24: ten bases that share bits 37 to 24 take registers 0 to
       9, and two fills then differ from register 9 in bit 19 alone and in
       bit 20 alone (18 and 17 leading zeros), while register 0 or 1 is
       closer.
     - The outcomes of the reference model, and recent fills pass. Every
       register is joined in at least 30 of the 38 bit positions over the
       run, and each register wins a close call under Hamming affinity. Case
       2 passes for fill offsets -6 to +4 and is filtered at +5 and +6. In
       the long prefix case the reference model gives each fill the register
       that the case intends, and an invalidate of a line that only the closer
       register's join covers passes on every port.
   * - ``directed``
     - The review cases, on every port. R1 and C1: an invalidate of X in cycle
       s and a fill of X at every offset d = f - s from -6 to +6, with X
       otherwise filtered by a range, then by the snoop cache. R3: a passed
       and a filtered snoop of one port released in one cycle, at gaps of -4
       to +8 cycles, then the two kinds alternating for 200 cycles. R4: one
       channel of passing snoops for 300 cycles. R7: two invalidates of X one
       cycle apart, a fill of X and another invalidate of X, and a line held
       in both ways by the victim pointer. C2: an invalidate of X held in its
       queue by ``fwd_ready`` low, a second invalidate of X on the same port,
       and one more after the first is taken. Protocol model cases 4 and 5,
       with the first forward taken at once and after ``fwd_ready`` was low.
     - The outcomes in the table below. R3: every credit returns exactly once.
       R4: 300 forwards in 300 cycles and no cycle without a credit. R7: the
       invalidate after the fill of X passes. C2: the second invalidate
       passes, and the one after the forward was taken is checked against
       the reference model and the L1 model. Case 4: the invalidate one cycle
       after the fill passes, one sampled in the cycle after its forward was
       taken and one later are filtered, and one after a new fill of X
       passes. Case 5: the invalidate sampled in the acceptance cycle passes
       and the one sampled a cycle later is filtered. From release 1.4 the
       run ends with the fill overrun cases of Release 1.4.
   * - ``defeature``
     - A first wrap turns the stream filter on. With range 0 off and on, each
       setting of stream_off and cache_off at filter_en 1, and both bits at
       filter_en 0, is probed on every port with the five kinds of line in the
       table below. Then eight CTRL writes in mid-traffic set and clear each
       bit, both bits, and one bit for the other, with invalidates on every
       channel sampled from w-3 to w+6 and a CTRL read at w+1. Review cases: a
       line in the snoop caches refilled while cache_off is 1, with cache_off
       cleared at f+1 and invalidates at f+4 to f+6, then invalidated and
       refilled again while cache_off is 1. An invalidate passed by cache_off
       in a full row whose victim pointer names the other line. A full wrap
       with stream_off at 1, with lines filled before it, during it and in
       the cycle of the swap, and one invalidated and refilled on the way,
       then stream_off cleared right after the swap. BIST and its walk with
       both bits at 1. A reset in mid-traffic with both bits at 1, a CTRL read
       and invalidates in cycle R, and the init walk with both bits at 1.
     - Each invalidate's outcome is checked against the cycles of the
       specification, apart from the reference model. After a CTRL write at
       w, the new cache_off counts from invalidates sampled at w+1 and the new
       stream_off from w+3. CTRL reads back both bits, and reads 0x0000_2000
       in cycle R. Lines the L1 holds pass after a bit is cleared. The
       insert of the invalidate passed by cache_off is dropped, so the other
       line of its row stays. Range filtering goes on during BIST, the caches
       are empty after it, and they take inserts after the walk with both
       bits at 1.

Expected outcomes of the fill offsets in ``directed`` (P passed, F filtered):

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

The column d = +4 is the C1 case, the fill at the pins while the invalidate is
in S4.

Expected outcomes of the lines in ``defeature``, with filter_en at 1 (at 0
every line passes):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Line
     - Filtered when
   * - in range 0, outside the stream registers
     - range 0 is on, or stream_off is 0
   * - outside the stream registers and the snoop caches
     - stream_off is 0
   * - in the snoop caches, inside the stream registers
     - cache_off is 0
   * - in the snoop caches, outside the stream registers
     - stream_off or cache_off is 0
   * - held by the L1
     - never

The run also fails when the reference model reads stream_off in S1 or S3
instead of S2 (option ``stream_off_stage``), or cache_off in S1 or S3 instead
of S4 (option ``cache_off_stage``), so a one-cycle error on either side of a
boundary is seen.

Release 1.0 RTL
---------------

The release 1.0 RTL has no CTRL bits 2 and 3, and two runs fail on it. In
``config`` CTRL reads back 0x0000_3ff3 after a write of all ones. In
``defeature`` the first error is in cycle 2218, where invalidates of lines
outside the stream registers are filtered although stream_off is 1. Every part
of the run fails except the refill case and the BIST case, whose outcomes are
the same on a slice without the bits:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Part
     - First failure on the release 1.0 RTL
   * - lines for each proof, each setting
     - lines outside the stream registers filtered with stream_off at 1, and
       CTRL read as 0x0000_2001 after a write of 0x0000_2005
   * - CTRL writes in mid-traffic
     - lines in the snoop caches filtered when sampled at w+1 after cache_off
       was set, and lines outside the stream registers filtered at w-3 while
       stream_off was still 1
   * - invalidate passed by cache_off
     - the line for way 0 filtered with stream_off at 1
   * - full wrap with stream_off at 1
     - fresh lines filtered during the wrap
   * - reset in mid-traffic, init walk
     - CTRL read as 0x0000_2011 after a write of 0x0000_201d, and as
       0x0000_2001 during the walk after a write of 0x0000_200d

After the first error the slice and the reference model disagree on the queue
contents, so the later errors of that run follow from the first.

The refill and BIST cases pass on the release 1.0 RTL, so two broken versions
of the patched RTL show that they can fail. ``make eco1-probes`` applies each
patch in ``tests/cases`` to a copy of the patched RTL and runs ``defeature``,
which must fail with the named error:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Broken RTL
     - Error that the run reports
   * - the hit in the queue record gated by cache_off too, so the insert of an
       invalidate that hit is no longer dropped
     - the lookup-hit case: the other line of the row is evicted and then
       passes where it must be filtered
   * - the snoop caches skip removals while cache_off is 1
     - an invalidate of a refilled line that the L1 may hold is filtered

Review rows and their runs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Run
   * - R1, C1
     - ``directed``, fill offsets
   * - R2
     - ``wrap`` and ``stream``, and the L1 model's rules 1 and 3 in every run
   * - R3, R4, R7, C2
     - ``directed``, with the credit check of every run and, for R4, the
       figures of ``workload``
   * - R5, C3
     - ``reset``
   * - R6
     - the four-state ``reset`` run
   * - R8
     - static drop of the routed layout on the ``workload`` activity
   * - R9
     - the floorplan check on the layout run place-1
   * - R10, C4
     - the density map of the layout run place-1
   * - R11
     - the cell count of the synthesis run synth-1
   * - E1
     - ``config`` (CTRL bits 2 and 3 read back) and ``defeature`` (reset in
       mid-traffic with both bits at 1)
   * - E2, E3
     - the reference model in every run; no directed case of its own
   * - E4
     - ``defeature``, CTRL writes in mid-traffic
   * - E5, E6
     - the reference model in every run, and ``config`` for E6
   * - E7
     - the scan shift simulation and the floorplan and scan check of the ECO
       netlist

Protocol model cases and their runs
-----------------------------------

The cases are those of Protocol models, section Counterexamples and testbench
cases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Run
   * - 1, invalidate behind an unsent first
     - ``directed``, the C2 case
   * - 2, fill at the pins, stream proof
     - ``stream``, fill offsets -6 to +6 around an invalidate just outside the
       stream registers, with both affinity modes
   * - 3, fill at the pins, snoop-cache proof
     - ``directed``, fill offsets -6 to +6 around a snoop-cache hit
   * - 4, forward taken while its line's fill is pending (rule 3)
     - ``directed``, protocol case 4, and ``random``, seeds 1 and 2, with the
       L1 model's rule 3 in every run
   * - 5, taken forward applied before a filtered response (rule 4)
     - ``directed``, protocol case 5 and the C2 case, and ``random``, seeds 1
       and 2
   * - 8, fills in consecutive cycles, first line lost
     - ``directed`` from release 1.4, the pair in mid-traffic, with the first
       fill's line invalidated from f+4
   * - 9, two fills into one slot
     - ``directed`` from release 1.4, the pair into the last slot of a wrap

Mutants and the formal check
----------------------------

The mutants check of the sign-off, run on this testbench with its default
draw, catches 30 of 30 mutants over all modules and 19 of 20 in control
logic. The long prefix case of ``stream`` catches the mutant with bit
``any_level1[10]`` of register 9's leading-zero tree stuck at 0, which needs a
fill whose difference from register 9 starts at bit 19 or 20. The case uses
threshold 24, so that the bases of registers 0 and 1, which share their upper
18 and 17 bits with register 9's base, each take a register of their own. One
mutant survives, and no input sequence reaches it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it survives
   * - Port 3's snoop cache, ``f4_valid`` stuck at 0 in the term
       ``f4_valid & (buffer_addr == f4_addr)`` of ``buffer_fill_match``
     - An insert waits in the buffer only in the cycle after a removal. In
       the cycle before, it was checked against the fills in F1 to F4, and
       the fill that now stands in F4 stood in F3 then, so an insert of its
       line was already dropped. The term therefore never decides a drop.
       ``make formal`` proves this for any input sequence.

``make formal`` checks one port's snoop cache together with the fill input
(``sf_buffer_fill_check``). The cache's other inputs and the rows read from
its two macros are left free, so the result holds for all four caches,
whatever the rest of the slice does. The check starts once a reset has acted
(Orpine-SF interface, section Reset), and it assumes the agent's fill rule
(Orpine-SF interface, section Fills) except where the table says otherwise.
Each task asserts that one term of the buffered insert's fill match never
holds while the buffer holds an insert that no new insert replaces. These are
the results of ``make formal`` on the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Task
     - Term asserted never to hold
     - Result
   * - ``f4``
     - F4
     - proved by induction
   * - ``f4_any_fills``
     - F4, with fills allowed in consecutive cycles
     - proved by induction
   * - ``f3``, ``f2``
     - F3, F2
     - proved by induction
   * - ``f1``
     - F1, expected to fail
     - counterexample 6 cycles after reset

The ``f1`` task must fail, and its trace holds the F1 term 6 cycles after
reset, which shows that the check reaches a buffered insert. A proof that does
not close, or a time-out, fails ``make formal``.

The 1.1 GHz grade
-----------------

The 1.1 GHz grade has no RTL or testbench change of its own. Its sign-off runs
release 1.1's patched testbench, all 12 runs, on the patched RTL and, in the
gate-level runs, on the grade's final netlist, memory BIST included, and draws
the same mutants, which give the same result as for release 1.1 (30 of 30, 19
of 20, the same survivor). The project's own checks add the four-state reset
run on the grade's netlist at its 0.909 ns period and the scan shift through
its eight chains. Because the grade changes no RTL, no testbench of a changed
unit was needed (design review row G3), and ``make model`` was not run again.

The spare base
--------------

The spare base of release 1.3 has no RTL or testbench change either. Its
sign-off runs release 1.1's patched testbench on the patched RTL and on the
base's final netlist, spare cells included, and its equiv and rtl checks
compare that netlist with the grade's synthesis and the RTL. The scan shift
check runs through all eight chains, which now hold the 46 spare flip-flops,
and the four-state reset run uses the base's final netlist at 0.909 ns.

The spare check (``scripts/check_spares.tcl``) reads the layout database,
because DEF does not carry ``dont_touch``. It finds every spare by its name
prefix and judges the items below against the figures of the specification's
section on spare cells. ``make spares-check-placed`` runs it on the placed
layout in CI and ``make spares-check`` on the final layout among the base's own
checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Judged
   * - Groups and kinds
     - 23 groups, each with the mix of the specification, and no other cell
       with the spare prefix
   * - Ties
     - each tie net driven by its group's TIELO and loaded only inside its
       group, the ties and the tie net ``dont_touch``
   * - Spare gates
     - every input on the group's tie net, the output unloaded,
       ``dont_touch`` set
   * - Spare flip-flops
     - D tied, SE on ``scan_en``, on a chain from ``scan_in`` to
       ``scan_out``, QN loading only the next stage, not ``dont_touch``, and
       the clock pin on ``clk`` when placed or a sink of the tree, through
       buffers and inverters only, after the tree
   * - Reach
     - worst and 95th-percentile x-plus-y distance from every logic cell to
       its nearest group centre, at most 26.0 and 19.0 um

``make spares-check-cases`` damages three copies of the placed database and
requires the check to refuse each with its own failure line, and the
undamaged database to pass. The cases are ``tests/cases/spare_output_loaded.tcl``,
which loads the output of ``spare_g05_nand2_0`` with a nearby logic input,
``tests/cases/spare_group_missing.tcl``, which deletes group 11, and
``tests/cases/spare_tie_net_free.tcl``, which lifts ``dont_touch`` from the
tie net of group 3. The check also fails when its database or stage is missing
or the database holds no spares. These cases run in CI.

A metal-only change gives the check its list of used spares in
``SPARE_CHANGE_LIST``, one line a spare with its instance, kind, group,
function and every signal pin with the net that it must be on. Each listed
spare must be a spare of the mix with the listed kind and group, and each of
its signal pins must be on the listed net. A listed spare with a pin still on
a tie net fails as still tied, unless the list names its own group's tie net
for that pin as a constant. Every other spare is judged as in the base, and a
group's ties and tie net stay ``dont_touch`` while any spare of the group is
unused. The check then prints the free spares by group and kind. A list line
that does not parse, an instance outside the mix and a pin that the cell lacks
each fail the check, and so does a list file that is missing. Without a list
the check prints the same lines as for release 1.3.

``make spares-check-change-cases`` runs on the base's placed layout in CI. The
check must refuse ``tests/cases/spare_listed_but_tied.csv``, which names
``spare_g12_or2`` as used although the base leaves it tied. The case script
``tests/cases/spare_change_connected.tcl`` then connects a copy of the layout
as ``tests/cases/spare_change_connected.csv`` lists, with 11 spares of groups
12 and 7 in a first mapping of ECO 2, which differs from the committed list of
spares used in the hold term of the flag and in the read-back of bit 16. The
check must refuse the copy with ``tests/cases/spare_change_wrong_net.csv``,
which puts pin B of ``spare_g07_and2`` on a wrong net, and with
``tests/cases/spare_change_malformed.csv``, which holds a short line, an
instance outside the mix and a pin that the AND4 lacks. It must pass on the
copy with the case's own list, which names the flip-flop's clock tree leaf and
chain nets, so that part runs only on the final layout, with
``SPARES_CHANGE_STAGE=final``, outside CI. The copy is connected in the
database only and is not routed, so these cases cover the check and not a
routed change. The routed change is checked on the ECO's final layout (see
Release 1.4).

Release 1.4
-----------

Release 1.4 (ECO 2) adds the fill overrun flag, and one patch changes the RTL,
the testbench and the reference model together. ``make eco2-sim`` runs the
twelve runs of the patched testbench on the patched RTL at 0.909 ns, and
sign-off runs them on the patched RTL and on the ECO's final netlist. The
overrun cases are part of the run ``directed``, so the number of runs stays
at twelve. ``make eco2-probes`` runs the two broken copies of release 1.1 (see
Release 1.0 RTL) on the ECO's patched sources, and three broken copies of the
flag in the run ``directed``: ``tests/cases/overrun_never_set.patch`` (the
flag is never set), ``overrun_no_gate.patch`` (the flag does not reach the
port filters) and ``overrun_no_status.patch`` (STATUS bit 16 reads 0). Each
must fail with its own error line; CI runs it too. The other broken copies
listed below were run once by hand and are not kept.

The testbench still fails any fill presented less than two cycles after the
previous one, except the second fill of an overrun case, which the case marks
as it presents it. The reference model sets its own flag when fills come in
two consecutive cycles, passes every snoop while it is set, returns it as
STATUS bit 16 and clears it on reset. It has no cycle model of the lost update
or the double count, so from an overrun until the next reset it does not check
STREAM or STATUS.stream_on, and it logs one line when it stops checking them.
Every other field is still checked against it.

Fill overrun cases
~~~~~~~~~~~~~~~~~~

Cycle f is that of the first fill of the pair. Each case checks its
responses at the ports and its register reads by value, under a mask, in the
cycle of the answer. In ``make eco2-sim`` the cases checked 503 responses and
register reads, apart from the checks of every run.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Stimulus
     - Expected
   * - set-up
     - Reset, range 0 and filter_en set, and a wrap that turns the stream
       filter on. Three lines are filled, invalidated while the L1 holds them
       and forwarded, so that every port's snoop cache holds them. A STATUS
       read.
     - The lines pass while the L1 holds them and are filtered once
       inserted. Bit 16 reads 0.
   * - fills two cycles apart
     - For 40 cycles, a fill every second cycle, with invalidates of range,
       stream-proven and snoop-cache lines and of a line that the L1 holds on
       every channel, and STATUS reads between them on channel 0.
     - Bit 16 reads 0 throughout. The range, stream-proven and snoop-cache
       lines are filtered, and the held line passes.
   * - pair in mid-traffic, protocol case 8
     - Fills of two new lines X and Y in f and f+1, after fills two cycles
       apart. Invalidates of range, stream-proven and snoop-cache lines on
       every channel in every cycle from f-4 to f+6, STATUS reads sampled in
       f-2 and f-1, and invalidates of X on channel 0 from f+4 (of Y at f+5).
       Then 40 cycles of fills, STATUS reads and invalidates of X and Y.
     - Invalidates sampled in f-2 and earlier are filtered as their proofs
       give, and every snoop sampled in f-1 or later is forwarded, X from f+4
       included. Bit 16 reads 0 when sampled in f-2 and 1 from f-1 on.
   * - CTRL writes with the flag set
     - CTRL writes of filter_en 1, 0 and 1 in cycle w, each with invalidates
       on channels 1 to 3 from w-3 to w+6, a CTRL read sampled in w+1 and a
       STATUS read in w+2.
     - Every invalidate is forwarded. CTRL.filter_en reads back the value
       written, and bit 16 stays 1.
   * - reset with the flag set
     - A reset alone in mid-traffic, with snoops on every channel and a fill
       in every cycle of reset, and a pair of fills sampled at D0 and D1. In
       cycle R a STATUS read, range invalidates and a fill. Then the range and
       CTRL are written again, and after the init walk a line is inserted into
       the snoop caches.
     - The STATUS read sampled in R returns bit 16 as 0, and the range lines
       of cycle R pass, since filter_en is 0 after reset. Once CTRL is
       written, range lines are filtered again, the inserted line is filtered
       on its snoop-cache hit, and bit 16 still reads 0.
   * - fills in R and R+1
     - A reset, then in cycle R a STATUS read and range invalidates, and fills
       in R and R+1. Then the range and CTRL are written, and the init walk
       runs out.
     - The STATUS read sampled in R returns bit 16 as 1. CTRL.filter_en reads
       1 after its write, and range lines are forwarded, also after the walk.
   * - pair into the last slot, protocol case 9
     - A reset, range 0 and filter_en set, and 1,023 of the 1,024 slots
       refilled in random order with range invalidates beside the fills. Then
       a pair of fills into the remaining slot, with invalidates of lines
       refilled before the pair on channels 1 to 3 from f-4 to f+12 and for
       40 cycles after, and a range invalidate and a STATUS read sampled in
       f-2 and in f-1.
     - The reference model counts 1,023 slots and stream_on 0 before the
       pair. Every
       invalidate of a line that the L1 holds is forwarded. The range line is
       filtered in f-2 and forwarded in f-1, and bit 16 reads 0 in f-2 and 1
       from f-1 on.

Broken copies of the patched RTL show that the cases can fail. Each copy
below made ``directed`` fail with the first error given. They were made by
hand and run once with the patched testbench, and they are not kept in the
repository, so no make rule runs them again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken RTL
     - First error in ``directed``
   * - flag never set
     - invalidates sampled in f-1 answered as filtered
   * - flag not gating the port filters
     - invalidates sampled in f-1 answered as filtered
   * - STATUS bit 16 not read
     - the STATUS read sampled in f-1 returns bit 16 as 0
   * - flag cleared by a write of filter_en
     - invalidates after a CTRL write with the flag set answered as filtered
   * - the RTL without the patch, as in releases 1.1 to 1.3
     - invalidates sampled in f-1 answered as filtered
   * - flag set a cycle early
     - invalidates sampled in f-2 answered as forwarded
   * - flag set a cycle late
     - invalidates sampled in f-1 answered as filtered
   * - flag set by fills two cycles apart
     - invalidates in the case of fills two cycles apart answered as forwarded
   * - flag not cleared by reset
     - the STATUS read sampled in cycle R returns bit 16 as 1
   * - F1 valid bit not reset
     - the STATUS read sampled in cycle R returns bit 16 as 1

One copy passes. In it the flag's set term wins over the reset at D2, so a pair
of fills sampled at D0 and D1 sets the flag at D2. The internal reset lasts at
least four edges, so the flag is cleared at D3, and the slice drives every
output low until reset ends. No check at the ports can see the difference.

Not covered by a directed case: three or more fills in consecutive cycles; an
overrun during BIST, or during the init walk other than by fills in R and R+1;
a reset in test mode with the flag set; case 8 with the first fill completing
the first wrap, as in the model's trace; and case 9 with the tracker count
below 1,023, where the double count shows only one wrap later.

Model runs
~~~~~~~~~~

``make model`` runs the pipeline model of Protocol models with fills in
consecutive cycles. These runs belong to the change, and their state counts
and times are in Protocol models, section Results:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Expected
   * - ``pipeline_overrun_flag_stream``
     - pass, with the pair allowed into one way
   * - ``pipeline_consecutive_fills_snoop_cache``
     - pass without the flag, since both removals land
   * - ``pipeline_overrun_flag_one_cycle_late``
     - pass
   * - ``pipeline_overrun_lost_line``
     - fails as expected, case 8
   * - ``pipeline_overrun_double_count``
     - fails as expected, case 9

Layout checks of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-checks`` runs the project's own checks on the ECO's final layout.
The spare check takes the committed list of spares used in
``SPARE_CHANGE_LIST`` and judges it as described under The spare base. On the
ECO it counts 11 spares used and 357 of 368 free, 8 in g12 and 13 in g07
(sign-off run signoff-19). The four-state reset run uses the patched
testbench on the ECO's final netlist, with a probe
(``eco/eco2/four_state_probe.sv``) that requires ``fill_overrun`` and the port
filters' enable to be known at every edge after each reset. The probe was
seen to fail on a copy of the netlist with the flag's D left open.

``make eco2-paths`` reports, for every net that the change touched, the worst
setup path through it at the slow corner and the worst hold path at the fast
corner, in the func, capture and shift modes, on release 1.3's final layout
and on the ECO's. Each session reads one layout's DEF and the router's SPEF at
one corner. A net that the change made reads ``absent`` before it, and a net
with no constrained path, such as a tie net, reads ``unconstrained``. The
table goes to ``build/eco2/paths/paths.csv`` and ``paths.txt``, with each
worst path's full report beside it, and its figures are quoted in the ECO's
run record. ``make eco2-paths-cases`` requires the script to refuse a missing
SPEF and the SPEF of the other layout, and ``make eco2-paths-signoff`` compares
the worst capture-mode setup path to ``cfg_data[16]`` with sign-off's report.

The mask comparison is the hand-off view ``orpine_sf_masks.csv``, which ``make
eco2-handoff-text`` builds with ``scripts/mask_diff.py``. It XORs every GDS
layer and datatype of the ECO's GDS against release 1.3's and lists each
drawn layer as changed or the same. V1 to V5 and M2 to M6 must change, and M1
and every layer below it, M7 and above must stay the same. The view is
committed, and sign-off's rebuilt check fails when the built view differs.

Rows of the ECO 2 review and their runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are rows E1 to E12 of the Orpine-SF design review, section Review of the
ECO 2 plan.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Run
   * - E1
     - ``make model``, the runs above, and ``directed``, protocol cases 8
       and 9
   * - E2
     - sign-off's frozen check and nets_rerouted, and the spare check with the
       change's list
   * - E3
     - sign-off's bench check and ``make eco2-sim``
   * - E4, E5
     - ``directed``, snoops and STATUS reads sampled in f-2 and f-1, and the
       copies with the flag a cycle early and late
   * - E6
     - ``directed``, snoop-cache lines, and
       ``pipeline_consecutive_fills_snoop_cache``
   * - E7, E8
     - sign-off's slack check in every mode, and ``make eco2-paths``
   * - E9
     - sign-off's equiv and rtl checks
   * - E10
     - release 1.3's sign-off in the release run (signoff-21)
   * - E11
     - the release run's DEF hashes
   * - E12
     - sign-off's rebuilt check in the release run (signoff-20)

Release 1.5
-----------

Release 1.5, the 3:1 derivative, has release 1.4's RTL, testbench and
reference model without a change, so no new stimulus or model run was needed.
Its sign-off runs release 1.4's patched testbench, all twelve runs, on the
patched RTL and, in the gate-level runs, on the derivative's final netlist,
memory BIST included, and draws coverage and mutants from the same sources.
Its equiv and rtl checks compare that netlist, in which ``fill_overrun`` is
synthesized logic, with release 1.4's synthesis and the patched RTL. What is
new is the layout, so the checks below judge the outline, the pins, the grid
and the spares of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Judged
     - Where
   * - ``make wide-ci``
     - sign-off's lock and design checks on the derivative's configuration
     - CI
   * - ``make wide-place``
     - the derivative's flow through placement, with the spare groups and the
       scan stitch after global placement
     - CI
   * - ``make wide-layout-check``
     - the floorplan check against the derivative's outline: a die of 3:1
       within 1% with its long edge north, at least 178 x 59.4 um and at most
       15,842 um\ :sup:`2`, the bumps of the row at y = 25 um on the die,
       placed utilization within two points of 54%, each pair under its
       channel's pins, the pins' edges and order, and the eight chains
     - CI
   * - ``make wide-spares-check-placed``
     - the spare check on the placed layout with the derivative's spare list,
       30 groups, reach bars of 26.0 and 19.0 um
     - CI
   * - ``make wide-placed-equivalence``
     - the placed netlist, spares included, against the patched RTL
     - CI
   * - ``make wide-early``
     - sign-off's early run on the placed DEF: the lock, the taps, the
       exceptions, every endpoint constrained, and the constraints
     - CI
   * - ``make wide-grid-estimate``
     - the grid screen on the placed layout with release 1.4's power table, at
       most 3% a rail at 1.25 times the peak
     - before routing, outside CI
   * - ``make wide-signoff-timing``
     - sign-off's slack, electrical and clocks checks on the routed layout
     - between layouts, outside CI
   * - ``make wide-spares-check-cases``
     - the spare check's refusals, below
     - outside CI; the same cases run in CI on the base's layout
       (``spares-check-cases``)
   * - ``make wide-signoff``
     - the whole sign-off, then the own checks on the same layout: the spare
       check on the final layout, the floorplan and scan check of the final
       layout, the scan shift through every chain, the four-state reset run on
       the final netlist with release 1.4's probe on ``fill_overrun``, clock
       skew at the port registers, the IR map at 1.25 times the peak, and the
       SLVT share
     - outside CI

On layout run w1 each CI check above was run and passed, the placed spare
check through an earlier form of its make rule (record wide_01), the placed
netlist was proved equivalent to the patched RTL, the grid screen read 1.91%
on VDD and 2.32% on VSS, and the timing sign-off passed with +16.3 ps of setup
and +8.1 ps of hold. ``make wide-signoff SIGNOFF_ARGS=--record`` (sign-off run
signoff-25) gave SIGNOFF PASS with 29 checks passed, the bench and its
gate-level runs, memory BIST included, coverage of 100% of lines and branches
and 30 of 30 and 19 of 20 mutants, with the survivor of every release. All
seven own checks passed. In the release run the CI dry run at 22d4357 ran the
six CI targets above as committed, ``wide-spares-check-placed`` among them,
and passed, and ``make wide-signoff SIGNOFF_ARGS=--release`` (sign-off run
signoff-28) gave SIGNOFF PASS with 30 checks passed, the same figures as
signoff-25 and all seven own checks passing.

Spare list cases
~~~~~~~~~~~~~~~~

The spare check takes the number of groups from the layout's hand-off spare
list (``SPARE_LIST``). A list must hold contiguous groups from g00, each with
the whole mix, and every group of the layout. ``make
wide-spares-check-cases`` runs the three damaged layouts of the spare base on
the derivative's placed layout, and then the seven damaged lists below against
the undamaged layout. Each must be refused with its own failure line, and the
undamaged layout with its own list must pass. On run w1 every case was
refused and the undamaged layout passed, through an earlier form of the make
rule (record wide_01). As committed, the target ran once in the release run's
checkout at 22d4357 on layout run w2: the undamaged layout passed (23.60 and
15.77 um) and all ten cases were refused (record release_1_5).

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Case
     - List
     - Refused with
   * - ``tests/cases/spare_list_short.tcl``
     - without the layout's last group
     - group 29 is in the layout but not in the spare list
   * - ``tests/cases/spare_list_extra.tcl``
     - with a copy of the last group under the next group's names
     - group 30 is missing
   * - ``tests/cases/spare_list_gap.tcl``
     - groups g00 to g05 and g07 only
     - spare list has no group g06 below g07
   * - ``tests/cases/spare_list_malformed.tcl``
     - a wrong header and one fault in each of groups g01 to g10: a short
       line, a wrong cell, group, place, orientation and tie net entry, an
       instance outside the mix, a repeated line, an unclosed quote and a
       missing kind
     - a line for each fault, then the check stops because the group count
       is not known
   * - unset
     - ``SPARE_LIST`` empty
     - the check stopped: SPARE_LIST is not set
   * - empty
     - a file of no bytes
     - the list has no header line and names no spare
   * - absent
     - a path with no file
     - the check stopped: no readable spare list

What is not tested
~~~~~~~~~~~~~~~~~~

* No metal-only change has been made on the derivative, so its spare groups
  are judged by count, mix, hold and reach alone.
* The spare check's refusal cases of a change list
  (``spares-check-change-cases``) run on release 1.3's layout, not on the
  derivative's.
* The grid screen is a screen, not a bound. Between runs w0 and w1 it moved
  by 0.38 points on VSS for the same current per bump, and on run w1 it read
  VDD 0.57 points under sign-off's IR map (1.91% against 2.48%). The routed
  layout's sign-off decides.
* Dynamic drop and current density are not judged.
* ``make wide-spares-check-cases`` is not in CI; it ran once as committed,
  in the release run's checkout, and refused all ten cases on the
  derivative's placed layout. CI runs the same cases on the base's layout.
* As in every release, no ATPG pattern set was made, and the macros have a
  typical-only view and an estimated power.

Release 1.6
-----------

Release 1.6, the low-power build, changes the RTL after freeze: a patch gives
26 groups of registers a clock gate, so that each loads only under the valid
that its readers look at. No port behaviour changes, so release 1.4's patched
testbench, reference model and protocol model stay as they are, and every
bench run, coverage and mutant draw of sign-off runs on the patched RTL. The
checks below judge what the patch could break: a register loaded under the
wrong valid, a gate without its test enable, an enable unknown after reset,
and the power and slack that the build must reach.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Judged
     - Where
   * - ``make lowpower-ci``
     - sign-off's lock, design, bench, coverage and mutant checks on the
       patched RTL with release 1.4's patched bench
     - CI
   * - ``make lowpower-proofs``
     - each changed unit (fill input, snoop cache, forward merge) against its
       released self in one miter, with a macro model that stores writes and
       ``multiclock on`` with a latch model of the clock gate: macro enables
       equal in every cycle, address, data and mask equal under them, each
       other output equal under its reader's valid
     - CI
   * - ``make lowpower-proofs-bad``
     - the same proof on a patch that loads one register group under the
       wrong valid, which must fail
     - CI
   * - ``make lowpower-formal``
     - the insert-buffer proof of ``make formal`` on the patched snoop cache
       and fill input
     - CI
   * - ``make lowpower-wrap-check``, ``make lowpower-wrap-check-mutant``
     - the wrap tracker marks a slot only with a write and counts only new
       slots, by k-induction; the proof fails on the mutant with the row write
       inverted, which the bench no longer catches
     - CI
   * - ``make lowpower-four-state``, ``make lowpower-four-state-cases``
     - the reset run in four states on the patched RTL, with a probe that
       every new gate's enable is known at every edge after reset; the probe
       must refuse a patch whose enable is unknown
     - CI; on the final netlist as an own check of sign-off
   * - ``make lowpower-synth-equivalence``, ``make
       lowpower-placed-equivalence``
     - the synthesized and the placed netlist, spares included, against the
       patched RTL, with ``scan_en`` held at 0
     - the placed one in CI, the synthesized one in development
   * - ``make lowpower-layout-check``
     - the floorplan check: release 1.4's die and pins, placed utilization
       within two points of 54%, the eight chains
     - CI
   * - ``make lowpower-gate-enable-placed``, ``make lowpower-gate-enable-cases``
     - every clock gate's test enable on ``scan_en`` through buffers alone;
       refused on a copy with one gate's test enable tied low and on one
       with it inverted
     - CI; on the final layout as an own check of sign-off
   * - ``make lowpower-spares-check-placed``, ``make lowpower-early``
     - the spare check on the placed layout, and sign-off's early run
     - CI
   * - ``make lowpower-budget-cases``
     - the power budget refuses a truncated instance table
     - CI
   * - ``make lowpower-signoff``
     - the whole sign-off with the build's limits: power at most 33.0 mW,
       setup at least +10 ps at SS and hold at least +6 ps at FF, the
       ``[frozen]`` ports, pins, pin order and outline of release 1.4, memory
       BIST on the final netlist among the gate-level runs; then the own
       checks, the scan shift through every chain among them
     - development layout and release run

What is not tested in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The equivalence checks hold ``scan_en`` at 0, so a gate that blocked the
  shift would pass them. The test-enable check and the scan shift cover it.
* Power is judged on the testbench's peak workload alone, which makes no
  insert, so the 17 clock gates of the insert path (the snoop caches' history
  and buffer registers and the forward merge's insert register) stay shut.
  Each forwarded invalidate opens them, so traffic that forwards invalidates
  can save less than the peak workload does. No run measures such traffic.
* The four-state model of the kit's clock gate lets a register load on an
  unknown gated clock, so the probe watches the enables themselves.
* The locked testbench no longer catches the mutant with the wrap tracker's
  row write inverted. The wrap tracker's proof does.

Release 1.7
-----------

Release 1.7 lays release 1.6's RTL out again in release 1.5's slot. The RTL,
testbench and reference model are release 1.6's, so its unit proofs, wrap
tracker proof, four-state cases and source checks stand for this build as
they are and run in CI under their ``lowpower-*`` names. The checks below
judge the new netlist and layout.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Judged
     - Where
   * - ``make wide-lowpower-ci``
     - sign-off's lock and design checks with the build's configuration
     - CI
   * - ``make wide-lowpower-synth-equivalence``, ``make
       wide-lowpower-placed-equivalence``
     - the build's own synthesized netlist and its placed netlist, spares
       included, against the patched RTL, with ``scan_en`` held at 0
     - the placed one in CI, the synthesized one in development
   * - ``make wide-lowpower-layout-check``
     - the floorplan check against release 1.5's outline and bump row, placed
       utilization within two points of 54%, the eight chains
     - CI
   * - ``make wide-lowpower-gate-enable-placed``, ``make
       wide-lowpower-spares-check-placed``, ``make wide-lowpower-early``
     - every clock gate's test enable on ``scan_en``, the spare check with
       the build's list, and sign-off's early run, on the placed layout
     - CI
   * - ``make wide-lowpower-grid-estimate``
     - the grid screen at 1.25 times the peak against 2.2%; the screen reads
       at or above the routed drop on every layout of record grid_screen_03
     - development
   * - ``make wide-lowpower-signoff``
     - the whole sign-off with the build's limits: power at most 33.0 mW,
       setup at least +25 ps at SS, hold at least +6 ps at FF, the drop at
       most 1.76% a rail at the peak, the ``[frozen]`` ports, pins, pin order
       and outline of release 1.5; then the eight own checks, with the IR map
       held to 2.2% at 1.25 times the peak for this build alone
     - development layout and release run

What is not tested in release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The spare check's refusal cases run on release 1.3's and release 1.5's
  placed layouts, not on this build's.
* The grid screen reads the build's placed layout only 0.01 points above the
  routed VDD drop, inside its band, but with less room than on the other
  layouts of its record.
