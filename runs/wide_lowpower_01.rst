Runs wl0 to wl5: the low-power build in the 3:1 outline
========================================================

Runs wl0 to wl5 are the layouts of release 1.7, which lays release 1.6's
clock-gated function in release 1.5's slot and fixes the weaknesses that
release 1.5 left for a respin. They were made on 2026-12-21 and 2026-12-22
with the build's scripts in ``wide_lowpower_1100mhz/`` and the make rules in
``tools/wide_lowpower.mk``, each layout from the floorplan to the GDS in its
own folder (``build/wlp_runs/wlN``; wl0 in ``build/wide_lowpower``). Every
run took the build's own synthesis of the clock-gated RTL (release 1.6's
script and activity, power weight 1 unless stated), release 1.5's floorplan,
pins, macro places and spare lattice, and release 1.6's power pricing and
power recovery. Each was judged by sign-off's slack and power checks
(``signoff run ... --only slack,power``, with ``ir`` where the grid changed)
on its routed layout, on sign-off's own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change from the run before
     - Power, mW
     - Setup at SS, ps
     - Hold at FF, ps
     - Drop at peak, VDD / VSS
   * - wl0
     - the netlist in release 1.5's layout scripts, with release 1.5's grid
     - 30.712
     - +31.0
     - +6.4
     - **1.776%** / 1.437%
   * - wl1
     - guides for the BIST unit and the port decision registers
     - 31.049
     - +44.8
     - +6.3
     - not run
   * - wl2
     - hold margin of 16 ps in place of 11
     - 31.067
     - +34.8
     - +14.2
     - not run
   * - wl3
     - the range compares' leaf balance after the tree
     - 31.044
     - +37.6
     - +8.9
     - not run
   * - wl4
     - wl2 with the build's own grid, no balance
     - 31.073
     - +30.0
     - +9.3
     - 1.719% / 1.634%
   * - wl5
     - wl4 at a synthesis power weight of 0.1
     - 31.190
     - +31.1
     - +10.9
     - not run

Run wl4 is the build's layout. Its final DEF (SHA-256 beginning
bc146327da5e) was written again, byte for byte, by ``make wide-lowpower-gds``
in the build's own folder on 6 threads, where wl4 had run on 4.

Worst paths
-----------

Sign-off's worst setup path at SS and hold path at FF of each run:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Setup
     - Hold
   * - wl0
     - ``fill_addr[35]`` to ``slice[0].u_port_filter.rsp_forwarded``
     - ``snp0_addr[0]`` to ``slice[0].u_port_in.s1_addr[0]``
   * - wl1
     - ``slice[3].u_port_in.s1_addr[4]`` to ``u_range.range_hit_s2[3]``
     - ``snp0_addr[9]`` to ``slice[0].u_port_in.s1_addr[9]``
   * - wl2
     - ``fwd_ready`` to ``u_fwd_merge.fwd_addr[15]``
     - ``u_wrap.row[68].bits[0]`` to ``u_wrap.row[70].bits[4]``, scan input
   * - wl3
     - ``u_cfg.range_words[2].limit_low_word[1]`` to ``u_range.range_hit_s2[2]``
     - ``scan_in[0]`` to ``slice[2].u_snoop_cache.history2_addr[17]``
   * - wl4
     - ``fwd_ready`` to ``u_fwd_merge.fwd_rid[4]``
     - ``snp0_addr[9]`` to ``slice[0].u_port_in.s1_addr[9]``
   * - wl5
     - ``u_stream.active_entry[9].base[5]`` to ``u_stream.score_f3[56]``
     - ``scan_in[1]`` to ``slice[1].u_fwd_queue.entry_slot[2].data[50]``

The hold path of wl0 and wl1 is a snoop input. Sign-off references the input
budget to the earliest leaf of the tree (132.8 ps at FF in wl1, a gated leaf
of a forward queue), and the S1 register's own leaf comes 20 ps later, so it
reads the input's hold about 5 ps under the flow's repair, which times it
against the mean arrival. The hold margin was raised to 16 ps in wl2, after
which the snoop inputs read +9.3 ps in wl4.

Port decision registers
-----------------------

Release 1.5 placed the four decision registers (``rsp_forwarded``) under the
fill pins. In wl0, without a guide, the placer drew them to x = 74 to 77 um,
between the forward queues and the fill pins, and the S4 compare with the
fill pins (``s4_pin_match``, straight from ``fill_addr`` with its 500 ps
input budget) became the worst path of the layout, +31.0 ps at sign-off and
+29.8 ps on the flow's extraction. The guide of wl1 holds the four registers
in one box under the west end of the fill pins (x = 135.4 to 151.4 um, the
north 13 um of the core), and the compare's class rose to +48.7 ps on the
flow's extraction. The script lets each register stand west of the fill pins
toward its own response pins by a set reach, and the reach is 0. The
response outputs are registered and have a 400 ps budget, so moving a
register toward its pins gains no slack, while every micron west costs the
S4 compare about 0.47 ps (45 ps for 95 um in the review's estimate), and the
build's whole margin above the +25 ps floor is 5 ps at sign-off in wl4.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port
     - Release 1.5 (w1): to its response pin
     - to ``fill_valid``
     - wl4: to its response pin
     - to ``fill_valid``
   * - 0
     - 110.7 um
     - 16.2 um
     - 100.8 um
     - 21.3 um
   * - 1
     - 89.5 um
     - 30.7 um
     - 72.3 um
     - 19.2 um
   * - 2
     - 79.2 um
     - 37.4 um
     - 45.6 um
     - 19.7 um
   * - 3
     - 40.0 um
     - 35.7 um
     - 20.4 um
     - 20.2 um

Distances are x plus y from the register's origin to the pin, on the final
DEFs. The S4 compare (class port filters on the flow's extraction) keeps
+49.4 ps in wl4 against +38.1 ps in release 1.5's w1, and the outputs class
+44.8 ps (``fwd_addr``, not a response) against +82.2 ps.

BIST unit
---------

Release 1.5's placer put the BIST unit's 37 registers at x = 89 to 130 um and
y = 14 to 30 um. The guide of wl1 finds the eight macros' pin edges by query
and holds the unit's registers in a 20 x 6.5 um box above the macro halo,
centred on the mean x of the pin edges (75.0 um), where the longest reach to
a pin edge is least. In wl4 they lie at x = 65.0 to 83.6 um and y = 37.8 to
43.7 um. On the flow's extraction of the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Class
     - Release 1.3 (s1)
     - Release 1.5 (w1)
     - wl4
   * - Macro read
     - +219.9 ps
     - +141.2 ps
     - +204.6 ps, ``rdata_out[3]`` of port 3's fill copy to ``u_mbist.bist_fail[7]``
   * - Macro write
     - +43.2 ps
     - +20.7 ps
     - +50.4 ps, ``u_fill_in.f1_addr[12]`` to port 2's snoop copy ``wen_in``

The macro write class's worst path in wl4 is a fill address into a macro's
write enable, not a BIST path.

Clock tree and the range compares
---------------------------------

The tree builder's summary of wl4 gives latencies of 260.1 to 285.3 ps and a
skew of 25.1 ps over its 8,217 sinks (release 1.5's w1: 28.7 ps). On the
flow's extraction the range compares' worst path in wl4, from
``slice[3].u_port_in.s1_addr[4]`` to ``u_range.range_hit_s2[3]``, has its
capture clock 50.4 ps before its launch, of which 16.7 ps return as common
path pessimism (``make wide-lowpower-latency``). As record clock_balance_01
found on release 1.5's chain, the gap comes from the derates over a tree that
the two paths share only near its root.

The build's step (``wide_lowpower_1100mhz/balance_clock.tcl``, tried first on
release 1.5's layout in record clock_balance_01) ran in wl3. It put a BUFx2
in front of each of the two leaves that hold the hit registers and moved
their capture clock by 28.0 and 29.7 ps::

    Balance: clknet_leaf_168_clk: worst path from u_cfg.range_words[2].limit_low_word[2]$_SDFF_PP0_, launch 296.3 ps, capture 250.6 ps, pessimism 15.0 ps, gap 30.7 ps
    Balance: clknet_leaf_168_clk: BUFx2_ASAP7_75t_R drives 2 registers for a target of 30.7 ps
    Balance: clknet_leaf_137_clk: BUFx2_ASAP7_75t_R drives 2 registers for a target of 31.1 ps
    Balance: after balancing, 8201 registers, late latency at SS 284.3 to 328.3 ps, skew 44.0 ps

Sign-off read wl3 at +37.6 ps of setup and +8.9 ps of hold, against +34.8
and +14.2 ps for wl2 without the step, and the range compares were again the
worst path. The timing repair after the tree and the power recovery after
global routing size the compare down until it ends near their own targets,
so the 30 ps went to area and power (0.02 mW) and not to setup, and hold at
FF fell by 5.3 ps. The step was left out of the build. It stays in the
repository with its trial target (``make wide-lowpower-balance-trial``), and
the build's configuration takes it only when that target asks.

Launch and capture latencies of the worst path of each class on wl4's final
layout, on the flow's extraction at SS, from ``make wide-lowpower-latency
WIDE_LOWPOWER_STAGE=6_final``; release 1.5's are b0's in record
clock_balance_01 (the same layout as w1):

.. list-table::
   :header-rows: 1
   :widths: 31 12 12 12 11 11 11

   * - Class (ps)
     - w1 slack
     - launch
     - capture
     - wl4 slack
     - launch
     - capture
   * - Snoop and fill inputs
     - +38.1
     - 267.5
     - 223.7
     - +26.4
     - 283.1
     - 230.8
   * - Outputs
     - +82.2
     - 256.3
     - none
     - +44.8
     - 278.2
     - none
   * - Stream compares
     - +72.9
     - 263.2
     - 229.1
     - +79.5
     - 272.9
     - 233.4
   * - Affinity scores
     - +39.1
     - 282.0
     - 228.8
     - +24.5
     - 282.4
     - 232.3
   * - Affinity update
     - +52.3
     - 271.8
     - 126.7
     - +40.7
     - 275.0
     - 147.8
   * - Macro read
     - +141.2
     - 285.3
     - 227.1
     - +204.6
     - 294.9
     - 234.5
   * - Macro write
     - +20.7
     - 266.7
     - 237.6
     - +50.4
     - 287.1
     - 245.1
   * - Forward ready
     - +45.7
     - 267.5
     - 212.7
     - +26.4
     - 283.1
     - 230.8
   * - Forward queues
     - +105.3
     - 266.3
     - 119.9
     - +139.3
     - 275.6
     - 237.7
   * - Configuration
     - +107.0
     - 263.4
     - 219.0
     - +100.0
     - 278.3
     - 231.1
   * - Range compares
     - +7.9
     - 261.5
     - 224.7
     - +21.1
     - 279.9
     - 229.5
   * - Port filters (S4 compare)
     - +38.1
     - 267.5
     - 223.7
     - +49.4
     - 283.1
     - 232.5

In wl4 the input class's worst path is ``fwd_ready`` into the forward merge,
which sign-off also names (+30.0 ps). The forward merge moved east with the
decision registers, which feed it, and ``fwd_ready``'s pin is at the fill
pins' east. The flow reads the whole layout 9 ps under sign-off.

Power grid
----------

Run wl0, with release 1.5's grid, failed sign-off's drop on VDD by 0.016
points (1.776% at ``clkbuf_leaf_48_clk``, x = 63.9 um, y = 33.8 um, a macro
clock pin's leaf buffer west of the VSS bump), with VSS at 1.437%. The
grid screen was first mended to read the one-row grid (record
grid_screen_03), and the build's grid script then shares each region's M8
tracks between the rails by the current moments of wl0's placed layout with
its own power table: VDD takes 0.46 of the tracks west of x = 75 um (release
1.5: one in three), 0.60 between the bump columns (one in two) and 0.56 east
of x = 125 um (two in three). The screen read wl4's placed layout, with wl0's
table, at 2.16% VDD and 2.12% VSS at 1.25 times the peak, with both peaks at
the leaf buffers that sign-off names (``make wide-lowpower-grid-estimate
WIDE_LOWPOWER_GRID_POWER=...``). Sign-off read wl4 at 1.719% and 1.634% at the
peak, 2.15% and 2.04% at 1.25 times::

    drop/VDD  1.7186 % (at most 1.76), 12 mV at clkbuf_leaf_113_clk (63.936, 33.75)
    drop/VSS  1.6343 % (at most 1.76), 11.4 mV at clkbuf_leaf_80_clk (32.508, 34.02)

Each rail keeps 0.85 and 0.96 points under 3% at 1.25 times the peak, more
than the 0.8 asked, but VDD keeps only 0.04 points under the sign-off bar of
1.76%. No split of M8 alone brought both rails under 2.0% on the screen,
which would have left the screen's whole band of 0.2 points in hand; the
screen read wl4 0.01 points above the routed VDD.

Bump currents at 1.25 times the peak, from ``scripts/unit_extent.py bumps``
on the placed layouts with each layout's own power table (record
grid_screen_03; release 1.5's figures counted the same way):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bump
     - Release 1.5 (w1)
     - wl0
   * - VDD, x = 25 um
     - 21.71 mA
     - 23.34 mA
   * - VDD, x = 125 um
     - 40.36 mA
     - 31.51 mA
   * - VSS, x = 75 um
     - 47.26 mA
     - 47.88 mA
   * - VSS, x = 175 um
     - 14.81 mA
     - 6.96 mA

Power
-----

Synthesis with release 1.6's locked script, in the build's own folder
(``build/wide_lowpower/synth``), at a power weight of 1 placed the core at
54.4% in wl4, and at 0.1 at 54.4% too (wl5), both within 2 points of 54%.
Weight 1 drew 0.12 mW less (31.073 against 31.190 mW) and the build takes it.
The netlist is proved equal to the clock-gated RTL by ``make
wide-lowpower-synth-equivalence`` (EQUIVALENT, exit 0, in 22 s) and by
sign-off's equiv and rtl checks, and the placed netlist by ``make
wide-lowpower-placed-equivalence``.

Release 1.6's router pricing and its recovery on the global routes (margin
12 ps) are in every run, and larger leaf clusters are left out. The guides
cost 0.34 mW (wl0 to wl1), since the decision registers drive the forward
queues from the fill pins' side. The budget of wl4 against release 1.5's
sign-off in the release 1.6 release run (signoff-38, 34.665 mW), from
``scripts/power_budget.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.5
     - wl4
     - Difference
   * - Clock tree (1,092 cells in wl4, 250 of them clock gates)
     - 2.882 mW
     - 2.706 mW
     - -0.176 mW
   * - Flip-flops (6,527 of 8,201 gated in wl4)
     - 6.922 mW
     - 5.231 mW
     - -1.691 mW
   * - Combinational cells
     - 6.230 mW
     - 4.504 mW
     - -1.726 mW
   * - Macros at 2.2 mW each with their leakage
     - 18.631 mW
     - 18.631 mW
     - 0
   * - Total
     - 34.665 mW
     - 31.073 mW
     - -3.592 mW

The largest savings by register group are the snoop caches' history
registers (0.335 mW each of three groups, now gated), their other registers
(0.317 mW), the fill input's stage addresses (0.181 mW) and the forward
merge's skid and insert registers (0.171 mW). The port filters' S4 addresses
drew 0.073 mW more, since they now drive the S4 compare under the fill pins.
The buffers of the ungated registers and macros drew 0.442 mW less, and those
behind the gates 0.144 mW more.

What failed and what was not checked
------------------------------------

* wl0 failed sign-off's drop on VDD by 0.016 points with release 1.5's grid.
* wl0 and wl1 kept only +6.4 and +6.3 ps of hold at FF against the +6 ps
  floor; the hold margin of 16 ps mended it.
* The leaf balance (wl3) gave no setup that the repair kept and cost 5.3 ps of
  hold, and was left out (record clock_balance_01 for release 1.5's chain).
* The range compares still lose about 34 ps to the tree on the flow's
  extraction; the build's setup rests on the S4 compare's guide and the
  placement, not on the tree.
* Setup varied from +30.0 to +44.8 ps between runs that differ in one setting,
  so a single run does not separate the effect of a setting under about 10
  ps from the placement's spread.
* VDD keeps 0.04 points under the bar at the peak, and the screen's whole band
  is not in hand.
* No metal-only change was tried on the build. Each run's electrical, clocks
  and the other sign-off checks ran only in the development sign-off of wl4
  (below).
* Runs wl0 to wl3 ran on working copies of the build's scripts before they
  were first committed in 9dbf5a9, which differ from it only in the settings
  that the first table names. The final DEF of wl0 was not kept.

Sign-off run signoff-39
-----------------------

``make wide-lowpower-signoff SIGNOFF_ARGS=--record`` on wl4, at commit
de7362b, after ``make wide-lowpower-handoff-refresh`` had committed the
build's hand-off text views, gave::

    figures: ... synth_cells=30419 die_area_um2=15552 core_area_um2=14781 cell_area_um2=5884.6 wire_length_um=2.9375e+05 power_mw=31.073 period_ns=0.909 setup_slack_ns=0.029988 hold_slack_ns=0.009261 ...
    SIGNOFF PASS orpine_sf_1100mhz_wide_lowpower: 30 passed; not applicable: antenna, levels, faults, record
    Own checks: 8 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 8 own checks pass)

The frozen check held the ports, pins, pin order and outline against release
1.5's final DEF with 0 changes, and the run wrote the build's 16 figures into
``runs/signoff.csv`` for the release run to compare. Memory BIST and its fault
runs pass on the synthesized and final netlists in sign-off's gate-level
runs. The mutation check caught 29 of 30 and 18 of 20 (one more proved
equivalent), with release 1.6's survivors.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Own check
     - Result on run wl4
   * - Spare cells, final
     - 30 groups from the build's list, every spare unused and held; reach
       23.60 um worst and 16.09 um at the 95th percentile
   * - Floorplan and scan, final
     - the die, bumps and pins as placed; utilization 54.4% placed, 55.5%
       final; eight chains of 1,025 or 1,026 flip-flops
   * - Clock gates' test enable, final
     - 250 clock gates, SE on ``scan_en``
   * - Scan shift, every chain
     - all eight chains pass at 10 ns
   * - Four-state reset, final netlist
     - passes at 0.909 ns; the 26 new gate enables known at 393 edges after
       reset
   * - Clock skew at the port registers
     - 415 port registers, 13.3 ps from the mean of 259.2 ps at SS and 8.3 ps
       at FF (bar 45.45 ps); all registers 240.4 to 271.4 ps at SS, 31.0 ps
   * - IR map at 1.25 times peak, limit 2.2%
     - 2.15% VDD at ``clkbuf_leaf_113_clk``, 2.04% VSS at
       ``clkbuf_leaf_80_clk``
   * - SLVT share
     - 3.83% (1,378 cells)

Against releases 1.5 and 1.6
----------------------------

Release 1.5's figures are from signoff-28 (its release run) and its own
checks, release 1.6's from signoff-36 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.5
     - Release 1.6
     - wl4 (signoff-39)
   * - Slot
     - 216 x 72 um
     - 178 x 89 um
     - 216 x 72 um, held against release 1.5
   * - Power at the peak workload
     - 34.66 mW
     - 30.89 mW
     - 31.07 mW
   * - Setup at SS; hold at FF
     - +16.3 ps; +8.1 ps
     - +37.2 ps; +10.5 ps
     - +30.0 ps; +9.3 ps
   * - Drop at 1.25 times the peak, VDD and VSS
     - 2.48%, 1.99%
     - 1.99%, 1.90%
     - 2.15%, 2.04%
   * - Clock latency at SS; port-register skew
     - 245.9 ps; 12.7 ps
     - 252.1 ps; 18.3 ps
     - 259.2 ps; 13.3 ps
   * - Placed utilization; SLVT share
     - 53.9%; 2.65%
     - 56.0%; 2.42%
     - 54.4%; 3.83%
   * - Synthesized cells (sign-off's size check)
     - 29,661
     - 30,121
     - 30,410
   * - Spare reach, worst and 95th percentile
     - 23.41, 15.79 um
     - 24.41, 17.82 um
     - 23.60, 16.09 um
