Runs
====

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 14 12 34

   * - Run
     - Date
     - State
     - Logic cells
     - Registers
     - Note
   * - synth-1
     - 2026-12-20
     - RTL of 94dd7ba
     - 25,634 to 29,492
     - 7,422 to 8,094
     - STREAM_REGS 6 to 10, record synth_01; ten chosen
   * - synth-2
     - 2026-12-20
     - aa826ec
     - 29,874
     - 8,138
     - netlist of layout run 12 and of the signed-off run
   * - synth-g1
     - 2026-12-20
     - release 1.1's patched RTL, 1.1 GHz grade's constraints
     - 29,364
     - 8,140
     - netlist of grade run g1; sign-off's size check counts 29,373 (signoff-9)

Layout
------

Run place-1 was the first placement on the designed floorplan (record place_01); the rows below follow it.

Each row is one run of the layout flow on the synthesized netlist, and names the commit whose scripts it ran. Runs 01
to 05 ran on scripts that were first committed in 6b3f8c8, as they stood for run 05, and runs 06 to 08 on scripts
first committed in 987df97, as they stood for run 08. An earlier run of either group is given as those scripts
before the changes of the later runs. Setup and hold are the flow's worst slacks over the slow and fast corners, on
extracted wires for runs that reached the GDS and at global route for the others. A figure marked sign-off is
sign-off's own. The records in this folder, under each run's number, give sign-off's figures. Run 10 has no
record.

Area is the standard-cell area of the final database in um2, without fill, decap and tap cells, as sign-off's
placement check gives it. Utilization is the share of the core taken by cells, taps and macros, which is what both
the flow and sign-off report. The flow's own area figure counts cells, taps and macros. Runs 06, 07 and 08 have
both figures, and they differ by 2,315 um2 in each run. The eight macros take 2,247 um2 (8.36 x 33.6 um each) and
the taps the rest. Run 12 gives the same difference, since 58.47% of its 14,184 um2 core is 8,293 um2 against
5,978 um2 of cells. Where a run has only the flow's figure, the table gives that figure less 2,315 um2, followed by
the flow's figure in parentheses. Such a conversion holds to a few um2, because the number of taps follows the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 10 8 6 6 7 7 12 21

   * - Run
     - Date
     - Commit and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - 01
     - 2026-12-20
     - first scripts on a61a67d, never committed in this form; 6b3f8c8 holds them with the changes of runs 02
       to 05
     - detailed route
     - +45.7
     - 0
     - +10
     - 0
     - 463
     - 5,563 (flow 7,878), 58%
     - Violations at the fill copies' pin edges; final report stopped on 73 touching nets. Setup at global route
       is +45.7 ps in records 02 and 06 but +18 ps in record 01.
   * - 02
     - 2026-12-20
     - scripts of 6b3f8c8 before the changes of runs 03 to 05: 1.62 um pin strip, macro straps 2.1 um in
     - detailed route
     - +39.4
     - 0
     - +10.2
     - 0
     - 479
     - 5,529 (flow 7,844), 58%
     - Straps off the pin edges change nothing: cause is at the pins
   * - 03
     - 2026-12-20
     - scripts of 6b3f8c8 before the changes of runs 04 and 05: V4 and M5 blocked over the pin columns
     - GDS, extracted
     - +26.5
     - 0
     - +8.0
     - 0
     - 1
     - 5,523 (flow 7,838), 58%
     - Macro edges clean; one M1 corner spacing in the logic
   * - 04
     - 2026-12-20
     - scripts of 6b3f8c8 before the changes of run 05: macro read clocks on register leaves, M5 clock wires
     - detailed route
     - +16.1
     - 0
     - +10
     - 0
     - 1
     - 5,545 (flow 7,860), 58%
     - 1,695 and 894 hold buffers, no fewer; same M1 marker as run 03
   * - 05
     - 2026-12-20
     - scripts of 6b3f8c8: all macro clocks on register leaves, routing from M2
     - GDS, extracted
     - +20.2
     - 0
     - -1.3
     - 0
     - 0
     - 5,595 (flow 7,910), 58%
     - 2,484 and 914 hold buffers; hold missed, macro clocks go back
   * - 06
     - 2026-12-20
     - scripts of 987df97 before the changes of runs 07 and 08: macro tree as built, M5 clock wires, routing from
       M2
     - GDS, extracted
     - +36.8
     - 0
     - +9.0
     - 0
     - 0
     - 5,540, 58%
     - Zero router violations; GDS written
   * - 07
     - 2026-12-20
     - scripts of 987df97 before the change of run 08: macro grid halo 1.08 um on top
     - GDS, sign-off checks
     - +48.4
     - 0
     - +5.1
     - 0
     - 0
     - 5,515, 57%
     - No rail without vias; sign-off hold only +3.2 ps
   * - 08
     - 2026-12-20
     - scripts of 987df97: hold margin 15 ps
     - GDS, sign-off checks
     - +40.0
     - 0
     - +8.3
     - 0
     - 0
     - 5,627, 58%
     - Sign-off hold +5.5 ps for 1,400 more hold buffers; its flow was used for run 09
   * - 09
     - 2026-12-20
     - 6aefe08: flow of run 08 on the RTL with shorter stream and wrap tracker paths
     - GDS, whole sign-off
     - +31.8 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 5,972, util. not recorded
     - SIGNOFF FAIL (record signoff_01); the flow's own slacks were not recorded
   * - 10
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - No commit, record or message mentions this run; its number lies between run 09 (6aefe08) and run 11
   * - 11
     - 2026-12-20
     - scripts of aa826ec: grid from the bumps, M7 to M9
     - GDS, sign-off checks
     - +29.5
     - 0
     - +9.0
     - 0
     - 0
     - 5,979 (flow 8,294), 58%
     - Sign-off drop 1.45% on VDD and 1.50% on VSS at 31.7 mW
   * - 12
     - 2026-12-20
     - aa826ec, clean build
     - GDS, whole sign-off
     - +41.5 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,978, 58.5%
     - SIGNOFF PASS (record signoff_02); the flow's own slacks were not recorded
   * - 13
     - 2026-12-20
     - scripts of 8e12c9c with the chains stitched again by clock leaf after the tree
     - clock tree
     - +28.5
     - 0
     - +15.1
     - not routed
     - not routed
     - not measured, 56.9%
     - 807 hold buffers after the tree, against 3,210 (record 13)
   * - 14
     - 2026-12-20
     - run 13 with the kit's RVT delay cells freed for hold repair
     - clock tree
     - +22.1
     - 0
     - +15.0
     - not routed
     - not routed
     - not measured, 56.6%
     - 426 hold buffers after the tree (record 13)
   * - 15
     - 2026-12-20
     - run 14 with a hold margin of 11 ps
     - GDS, sign-off slack, electrical and clocks
     - +39.2 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 5,721, 56.7%
     - 634 hold buffers in the final netlist, against 3,765 in run 12 (record 13)
   * - 16
     - 2026-12-20
     - e170496, clean build in a fresh clone, ECO stage with nothing to repair
     - GDS, whole sign-off
     - +39.2 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 5,721, 56.7%
     - SIGNOFF PASS and seven own checks pass (record signoff_04)
   * - 17
     - 2026-12-20
     - 4b716ed, release run in a fresh clone
     - GDS, whole sign-off with the release bars
     - +39.2 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 5,721, 56.7%
     - same DEF as run 16; SIGNED OFF, hand-off views built (record release_1_0)
   * - 18
     - 2026-12-20
     - d7f4fb5, release 1.1 run in a fresh clone, the release 1.0 layout rebuilt
     - GDS, start of ECO 1
     - +39.2 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - 5,721, 56.7%
     - same DEF as runs 16 and 17 (SHA-256 beginning 0f726959f3fc); database of ECO run eco1-4

ECO 1
-----

Each row is one run of ``eco/eco1/eco.tcl`` on the final database of release 1.0, the DEF of runs 16 to 18. Setup
and hold are the ECO's own figures on its extraction, at the slow and the fast corner; a figure marked sign-off is
sign-off's own. Cells count the logic cells that the ECO added, without fill.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 10 10 8 8 24

   * - Run
     - Commit and change
     - Stage reached
     - Setup (ps)
     - Hold (ps)
     - Cells
     - DRC
     - Note
   * - eco1-1
     - read path through three gates after the valid register's data input; never committed in this form
     - routed, stopped
     - -50.4
     - +12.0
     - 16
     - 0
     - ``cfg_data[2]`` and ``[3]`` missed setup from ``rst_n``, not repairable with release 1.0 cells held (record
       eco1_01)
   * - eco1-2
     - bbd46e7 with the read path decoded from registers first
     - GDS, whole sign-off
     - +30.6
     - +12.0
     - 14
     - 0
     - sign-off could not read the netlist: a cell and a net shared a name (record eco1_01)
   * - eco1-3
     - 0e23f0a, nets named apart from cells
     - GDS, whole sign-off
     - +39.1 (sign-off)
     - +11.7 (sign-off)
     - 14
     - 0
     - SIGNOFF FAIL on the fill exception alone, six own checks pass (record eco1_01, sign-off run signoff-6)
   * - eco1-4
     - d7f4fb5, release 1.1 run in a fresh clone
     - GDS, whole sign-off with the release bars
     - +39.1 (sign-off)
     - +11.7 (sign-off)
     - 14
     - 0
     - same DEF as eco1-3 (SHA-256 beginning 7720816b7821); SIGNED OFF with the release bars, hand-off views built (record release_1_1)

1.1 GHz grade
-------------

Each row is one run of the layout flow on the grade's netlist (synth-g1), with the grade's settings in
``grade_1100mhz/`` and release 1.0's stages. Setup and hold are the flow's worst slacks on its extraction; a figure
marked sign-off is sign-off's own. Area is the standard-cell area without fill, decap and taps, from sign-off's
placement check, and utilization counts cells, taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 10 8 6 6 7 7 12 21

   * - Run
     - Date
     - Commit and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - g1
     - 2026-12-20
     - fa5d6cd, release 1.1's footprint as fixed figures, constraints at 0.909 ns
     - GDS, whole sign-off
     - +18.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,746, 56.8%
     - every path class met with no change of its own; SIGNED OFF (record grade_01, sign-off run signoff-9)
   * - g2
     - 2026-12-20
     - 288409b, release 1.2 run in a fresh clone, releases 1.0 and 1.1 rebuilt first
     - GDS, whole sign-off with the release bars
     - +18.1 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,746, 56.8%
     - same DEF as g1 (SHA-256 beginning 0dadf0f3c1e6); SIGNED OFF with the release bars, hand-off views built
       (record release_1_2, sign-off run signoff-10)

Spare base
----------

Each row is one run of the layout flow on the grade's netlist (synth-g1), with the base's settings in
``spares_1100mhz/``, the grade's constraints and release 1.0's stages. Columns as for the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 10 8 6 6 7 7 12 21

   * - Run
     - Date
     - Commit and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - s1
     - 2026-12-20
     - 42d1d97, 23 spare groups placed after global placement
     - GDS, whole sign-off
     - +26.6 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 5,794, 57.2%
     - placed utilization 55.9%; no path class lost slack to a group; SIGNED OFF (record spares_01, sign-off run
       signoff-13)
   * - s2
     - 2026-12-20
     - 7b4e4f6, release 1.3 run in a fresh clone, releases 1.0 to 1.2 rebuilt first
     - GDS, whole sign-off with the release bars
     - +26.6 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 5,794, 57.2%
     - same DEF as s1 (SHA-256 beginning dc5cb7315ba2); grid screen before routing; SIGNED OFF with the release
       bars at 7b4e4f6 and again at 67cbed6, hand-off views built (record release_1_3, sign-off runs signoff-15
       and signoff-18)

ECO 2 on the spare base
-----------------------

Each row is one run of ECO 2 on release 1.3's routed database (spare run s2): the edit, the routing of the changed
nets on M2 to M4 with every other net held, the splice and the finish stage. Slack and the checks named are from
``signoff run --only slack,electrical,frozen,goals`` unless a whole sign-off run is named. No run added, removed,
moved or resized a cell; area and utilization are release 1.3's, 5,794 um2 and 57.2%.

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 12 8 8 8 8 18

   * - Run
     - Date
     - Change
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Nets routed
     - DRC
     - Note
   * - e2-1
     - 2026-12-21
     - first mapping, OA21 hold term
     - detailed route
     - not run
     - not run
     - 26
     - 3
     - end-of-line faults between two OA21 pins, on M2 to M4 and M2 to M6 (record eco2_01)
   * - e2-2
     - 2026-12-21
     - NAND2 and AND2 hold term
     - GDS
     - -8.0
     - +10.6
     - 27
     - 0
     - rst_n bound missed through the AOI22 and NOR2; frozen M1 counts V1 vias (record eco2_01)
   * - e2-3
     - 2026-12-21
     - LVT AO21 last gate, TIEHI on an AND4 input
     - GDS
     - +28.0
     - +10.6
     - 27
     - 0
     - goal cells_added 1, the TIEHI (record eco2_01)
   * - e2-4
     - 2026-12-21
     - no tie; index bits 34 and 35 by their QNs
     - GDS
     - not read
     - not read
     - not recorded
     - 0
     - frozen failed on M7 and V6 (record eco2_01)
   * - e2-5
     - 2026-12-21
     - the AND of bits 34 and 35, old-wiring guard
     - GDS
     - +28.5
     - +10.6
     - 26
     - 0
     - frozen and goals passed; abstract's supply ports reordered (record eco2_01)
   * - e2-6
     - 2026-12-21
     - supply ports after the signal ports
     - GDS, whole sign-off
     - +28.5 (sign-off)
     - +10.6 (sign-off)
     - 26
     - 0
     - DEF SHA-256 beginning fde54c9e7634; SIGNOFF PASS, 30 passed; scan shift passed once its chain list was
       copied (record eco2_01, sign-off run signoff-19)
   * - e2-7
     - 2026-12-21
     - 1628b20, release 1.4 run in a fresh clone, releases 1.0 to 1.3 rebuilt first
     - GDS, whole sign-off with the release bars
     - +28.5 (sign-off)
     - +10.6 (sign-off)
     - 26
     - 0
     - same DEF as e2-6; SIGNED OFF with the release bars, hand-off views built (record release_1_4, sign-off
       run signoff-20)

3:1 derivative
--------------

Each row is one run of the layout flow on release 1.4's synthesized netlist (the patched RTL at 0.909 ns), with the
derivative's settings in ``wide_1100mhz/``, the grade's constraints and release 1.0's stages. Columns as for the
grade; the overflow is global routing's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 10 8 6 6 7 7 12 21

   * - Run
     - Date
     - Commit and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - w0
     - 2026-12-21
     - scripts first committed in 1e9506e, placed with release 1.0's scan hook and no spares
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not measured, 53.6% (detailed placement)
     - grid screen 1.87% VDD, 1.94% VSS at 1.25 times the peak (record wide_01)
   * - w1
     - 2026-12-21
     - scripts first committed in 1e9506e, 216 x 72 um die, 30 spare groups placed after global placement
     - GDS, whole sign-off
     - +16.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 4 edges over adjusted capacity, with free tracks
     - 0
     - 5,827, 55.1%
     - placed utilization 53.9%; affinity class -1.9 ps placed, +39.1 ps final; grid screen 1.91% VDD,
       2.32% VSS; SIGNOFF PASS, worst drop on VDD (record wide_01, sign-off runs wide-timing and signoff-25)
   * - w2
     - 2026-12-21
     - 22d4357, release 1.5 run in a fresh clone with an empty build folder, built by ``make wide-signoff``
     - GDS, whole sign-off with the release bars
     - +16.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 4 edges over adjusted capacity, with free tracks
     - 0
     - 5,827, 55.1%
     - same DEF as w1 (SHA-256 beginning 4c33a0448ad7); SIGNED OFF with the release bars, hand-off views built
       (record release_1_5, sign-off run signoff-28)

Low-power build
---------------

Each row is one run of the layout flow on the build's own synthesis of the clock-gated RTL, with the build's settings
in ``lowpower_1100mhz/``, the grade's constraints, release 1.3's floorplan and spare lattice, and release 1.0's stages.
Columns as for the grade; WNS and hold are the flow's at global routing unless marked, and power is sign-off's at the
peak workload (record lowpower_01).

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 10 8 6 6 7 7 12 21

   * - Run
     - Date
     - Commit and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), util.
     - Note
   * - p1
     - 2026-12-21
     - scripts of 57fa147, clock-gate patch, power weight 0, no power pricing, no recovery
     - GDS, power
     - +11.1
     - 0
     - +11.2
     - not recorded
     - not recorded
     - not measured, 56.0% placed
     - 31.41 mW (power-p1)
   * - p2
     - 2026-12-21
     - as p1, power weight 1
     - GDS, power
     - +10.5
     - 0
     - +11.1
     - not recorded
     - not recorded
     - not measured, 56.5% placed
     - 31.02 mW (power-p2)
   * - p3
     - 2026-12-21
     - as p2, power pricing in placement, repair, clock tree and global routing; recovery at 25 ps taken back
     - GDS, power
     - +20.2
     - 0
     - +11.2
     - not recorded
     - not recorded
     - not measured, 56.6% placed
     - 30.50 mW (power-p3)
   * - p4
     - 2026-12-21
     - as p3, recovery at a 12 ps margin
     - GDS, power, slack
     - +20.0
     - 0
     - +10.7 (sign-off)
     - not recorded
     - not recorded
     - not measured, 56.6% placed
     - 30.46 mW (power-p4); sign-off slack +35.7 ps SS, +10.7 ps FF (timing-p4)
   * - p5
     - 2026-12-21
     - as p4, leaf clusters of 32 sinks within 60 um
     - GDS, power
     - +13.6
     - 0
     - +11.0
     - not recorded
     - not recorded
     - not measured, 56.6% placed
     - 30.69 mW, 827 clock buffers (power-p5); dropped
   * - lp1
     - 2026-12-21
     - e32ef4d, p4's settings (power weight 1) in the build's own folder
     - GDS, whole sign-off
     - +35.7 (sign-off)
     - 0
     - +10.7 (sign-off)
     - not recorded
     - passed (sign-off drc)
     - 5,837, 57.5%
     - same DEF as p4 (32f0130f95bd); signoff-34 PASS with 30.46 mW, own floorplan check failed at 56.5% placed
   * - lp2
     - 2026-12-21
     - 3ebf3b9, as lp1 with a power weight of 0.1
     - GDS, whole sign-off
     - +37.2 (sign-off)
     - 0
     - +10.5 (sign-off)
     - not recorded
     - passed (sign-off drc)
     - 5,802, 57.2%
     - DEF eaf6d3f47cf2; 56.0% placed; SIGNED OFF, 30.89 mW (signoff-35 with --record)
   * - lp3
     - 2026-12-21
     - f1ee076, release 1.6 run in a fresh clone with an empty build folder, built by ``make lowpower-signoff``
     - GDS, whole sign-off with the release bars
     - +37.2 (sign-off)
     - 0
     - +10.5 (sign-off)
     - not recorded
     - passed (sign-off drc)
     - 5,802, 57.2%
     - same DEF as lp2 (eaf6d3f47cf2); SIGNED OFF with the release bars, hand-off views built (record release_1_6,
       sign-off run signoff-36)
   * - wl0
     - 2026-12-21
     - working copy before 9dbf5a9: the low-power netlist (weight 1) in release 1.5's scripts and grid
     - GDS, slack, power and ir
     - +31.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - 30.71 mW; VDD drop 1.776% at the peak, over 1.76 (wlp-l0, wlp-l0-ir; record wide_lowpower_01)
   * - wl1
     - 2026-12-21
     - as wl0 with the BIST and decision register guides
     - GDS, slack and power
     - +44.8 (sign-off)
     - 0
     - +6.3 (sign-off)
     - not recorded
     - 0
     - not recorded
     - DEF ba47fa59f01a; 31.05 mW (wlp-wl1)
   * - wl2
     - 2026-12-22
     - as wl1 with a hold margin of 16 ps
     - GDS, slack and power
     - +34.8 (sign-off)
     - 0
     - +14.2 (sign-off)
     - not recorded
     - 0
     - not recorded
     - DEF d4f73660e5c8; 31.07 mW (wlp-wl2)
   * - wl3
     - 2026-12-22
     - as wl2 with the range compares' leaf balance
     - GDS, slack and power
     - +37.6 (sign-off)
     - 0
     - +8.9 (sign-off)
     - not recorded
     - 0
     - not recorded
     - DEF 8dd605963fb2; 31.04 mW; balance left out (wlp-wl3)
   * - wl4
     - 2026-12-22
     - 9dbf5a9: as wl2 with the build's own grid
     - GDS, whole sign-off
     - +30.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 1 edge over adjusted capacity
     - 0
     - 5,885, 55.5%
     - DEF bc146327da5e; 54.4% placed; 31.07 mW, drop 1.72% VDD and 1.63% VSS at the peak (wlp-wl4, signoff-39)
   * - wl5
     - 2026-12-22
     - as wl4 with a synthesis power weight of 0.1
     - GDS, slack and power
     - +31.1 (sign-off)
     - 0
     - +10.9 (sign-off)
     - not recorded
     - 0
     - not recorded
     - DEF 2f8d3ab837ef; 54.4% placed; 31.19 mW, 0.12 mW over wl4 (wlp-wl5)
   * - wl6
     - 2026-12-22
     - e428011, release 1.7 run in a fresh clone with an empty build folder, built by ``make wide-lowpower-signoff``
     - GDS, whole sign-off with the release bars
     - +30.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 1 edge over adjusted capacity
     - 0
     - 5,885, 55.5%
     - same DEF as wl4 (bc146327da5e); SIGNED OFF with the release bars, hand-off views built (record release_1_7,
       sign-off run signoff-40)

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Run
     - Layout
     - Verdict
     - Note
   * - signoff-1
     - run 09, 6aefe08
     - FAIL
     - crossings, gatesim, ir and record failed (record signoff_01)
   * - signoff-2
     - run 12, aa826ec
     - PASS
     - 28 checks passed, five not applicable (record signoff_02); latency goal named the derived bench_max figure
   * - signoff-3
     - run 12 rebuilt, 8e12c9c
     - PASS
     - at the frozen limits; 29 passed, five not applicable, figures as signoff-2 (record signoff_03)
   * - signoff-4
     - run 16, e170496
     - PASS
     - clean clone, ``--record``; 29 passed, own checks pass (record signoff_04)
   * - signoff-5
     - run 17, 4b716ed
     - PASS
     - release 1.0, ``--release``; 30 passed, record compared, own checks pass (record release_1_0)
   * - signoff-6
     - ECO run eco1-3, 0e23f0a
     - FAIL
     - ``signoff/orpine_sf_eco1.toml``, ``--record``; 29 passed, frozen failed on a fill exception that matched no
       change, six own checks pass (record eco1_01)
   * - signoff-7
     - ECO run eco1-4, d7f4fb5
     - PASS
     - release 1.1, ``--release``; 31 passed, record compared, frozen held, own checks pass (record release_1_1)
   * - signoff-8
     - run 18, d7f4fb5
     - PASS
     - release 1.0 configuration from the release 1.1 checkout, ``--release``; 30 passed, record compared, seven
       own checks pass (record release_1_1)
   * - signoff-9
     - grade run g1, 4eddcd5
     - PASS
     - ``signoff/orpine_sf_1100mhz.toml``, ``--record``; 30 passed, frozen held against release 1.1, six own checks
       pass (record grade_01)
   * - signoff-10
     - grade run g2, 288409b
     - PASS
     - release 1.2, ``--release``; 31 passed, record compared, frozen held, six own checks pass (record
       release_1_2)
   * - signoff-11
     - ECO run eco1-4 rebuilt, 288409b
     - PASS
     - release 1.1 configuration from the release 1.2 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_2)
   * - signoff-12
     - run 18 rebuilt, 288409b
     - PASS
     - release 1.0 configuration from the release 1.2 checkout, ``--release``; 30 passed, record compared, seven
       own checks pass (record release_1_2)
   * - signoff-13
     - spare run s1, 42d1d97
     - PASS
     - ``signoff/orpine_sf_1100mhz_spares.toml``, ``--record``; 30 passed, frozen held against release 1.2, seven
       own checks pass (record spares_01)
   * - signoff-14
     - grade run g2 rebuilt, 7b4e4f6
     - PASS
     - release 1.2 configuration from the release 1.3 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_3)
   * - signoff-15
     - spare run s2, 7b4e4f6
     - PASS
     - release 1.3, ``--release``; 31 passed, record compared, frozen held, seven own checks pass (record
       release_1_3)
   * - signoff-16
     - ECO run eco1-4 rebuilt, 7b4e4f6
     - PASS
     - release 1.1 configuration from the release 1.3 checkout, ``--release``; 31 passed, six own checks pass
       (record release_1_3)
   * - signoff-17
     - run 18 rebuilt, 7b4e4f6
     - PASS
     - release 1.0 configuration from the release 1.3 checkout, ``--release``; 30 passed, seven own checks pass
       (record release_1_3)
   * - signoff-18
     - spare run s2, 67cbed6
     - PASS
     - release 1.3 at the release commit, ``--release``, in the same clone; 31 passed, record compared, frozen held, seven own checks
       pass, figures as signoff-15 (record release_1_3)
   * - signoff-19
     - ECO run e2-6, 38343d2
     - PASS
     - ``signoff/orpine_sf_1100mhz_eco2.toml``, ``--record``; 30 passed, frozen held against release 1.3 with
       base_layers, goals met, 26 nets rerouted; six own checks pass, the scan shift after its chain list was
       copied (record eco2_01)
   * - signoff-20
     - ECO run e2-7, 1628b20
     - PASS
     - release 1.4, ``--release``; 31 passed, record compared, frozen held with base_layers, goals met, seven own
       checks pass (record release_1_4)
   * - signoff-21
     - spare run s2 rebuilt, 1628b20
     - PASS
     - release 1.3 configuration from the release 1.4 checkout, ``--release``; 31 passed, record compared, seven
       own checks pass (record release_1_4)
   * - signoff-22
     - grade run g2 rebuilt, 1628b20
     - PASS
     - release 1.2 configuration from the release 1.4 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_4)
   * - signoff-23
     - ECO run eco1-4 rebuilt, 1628b20
     - PASS
     - release 1.1 configuration from the release 1.4 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_4)
   * - signoff-24
     - run 18 rebuilt, 1628b20
     - PASS
     - release 1.0 configuration from the release 1.4 checkout, ``--release``; 30 passed, record compared, seven
       own checks pass (record release_1_4)
   * - wide-timing
     - run w1, scripts of 1e9506e
     - PARTIAL
     - ``signoff/orpine_sf_1100mhz_wide.toml``, ``--only slack,electrical,clocks``; 3 passed, setup +16.3 ps, hold
       +8.1 ps (record wide_01)
   * - signoff-25
     - run w1, scripts of 1e9506e
     - PASS
     - ``signoff/orpine_sf_1100mhz_wide.toml``, ``--record``; 29 passed, frozen not applicable, goals met, drop
       1.99% VDD and 1.60% VSS at the peak; seven own checks pass (record wide_01)
   * - signoff-26
     - run w2's forerunner, b690996
     - not kept
     - release 1.5 run cut off by a machine shutdown; its logs were lost and nothing of it is used (record
       release_1_5)
   * - signoff-27
     - ECO run e2-7 rebuilt, b690996
     - cut off
     - release 1.4 configuration in the same cut-off run; no verdict (record release_1_5)
   * - signoff-28
     - run w2, 22d4357
     - PASS
     - ``signoff/orpine_sf_1100mhz_wide.toml``, ``--release``, from an empty build folder; 30 passed, record
       compared, frozen not applicable, goals met, figures as signoff-25; seven own checks pass (record
       release_1_5)
   * - signoff-29
     - ECO run e2-7 rebuilt, 22d4357
     - PASS
     - release 1.4 configuration from the release 1.5 checkout, ``--release``; 31 passed, record compared, frozen
       held with base_layers, goals met, seven own checks pass (record release_1_5)
   * - signoff-30
     - spare run s2 rebuilt, 22d4357
     - PASS
     - release 1.3 configuration from the release 1.5 checkout, ``--release``; 31 passed, record compared, seven
       own checks pass (record release_1_5)
   * - signoff-31
     - grade run g2 rebuilt, 22d4357
     - PASS
     - release 1.2 configuration from the release 1.5 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_5)
   * - signoff-32
     - ECO run eco1-4 rebuilt, 22d4357
     - PASS
     - release 1.1 configuration from the release 1.5 checkout, ``--release``; 31 passed, record compared, six own
       checks pass (record release_1_5)
   * - signoff-33
     - run 18 rebuilt, 22d4357
     - PASS
     - release 1.0 configuration from the release 1.5 checkout, ``--release``; 30 passed, record compared, seven
       own checks pass (record release_1_5)
   * - power-p1 to power-p5
     - runs p1 to p5
     - PASS (power only)
     - ``--only power`` on each layout with its own ``--out``: 31.409, 31.022, 30.501, 30.458 and 30.686 mW (record
       lowpower_01)
   * - timing-p4
     - run p4
     - PASS (slack, electrical, clocks)
     - setup +35.7 ps SS, hold +10.7 ps FF, clock slew 32.8 ps (record lowpower_01)
   * - signoff-34
     - run lp1, b6c3ed6's record
     - PASS
     - ``signoff/orpine_sf_1100mhz_lowpower.toml``, ``--record``; 30 passed, 30.46 mW, setup +35.7 ps SS, hold
       +10.7 ps FF, eight own checks pass; superseded, since the floorplan check read 56.5% placed (record
       lowpower_01)
   * - signoff-35
     - run lp2, f1ee076's record
     - PASS
     - ``--record``; 30 passed, 30.89 mW, setup +37.2 ps SS, hold +10.5 ps FF, drop 1.60% at the peak, eight own
       checks pass (record lowpower_01)
   * - signoff-36
     - run lp3, f1ee076
     - PASS
     - ``--release``, from an empty build folder; 31 passed, record compared, frozen held against release 1.4,
       goals met, figures as signoff-35; eight own checks pass (record release_1_6)
   * - signoff-37
     - ECO run e2-7 rebuilt, f1ee076
     - PASS
     - release 1.4 configuration from the release 1.6 checkout, ``--release``; 31 passed, record compared, seven
       own checks pass (record release_1_6)
   * - signoff-38
     - run w2 rebuilt, f1ee076
     - PASS
     - release 1.5 configuration from the release 1.6 checkout, ``--release``; 30 passed, record compared, seven
       own checks pass (record release_1_6)
   * - signoff-39
     - run wl4, de7362b
     - PASS
     - ``signoff/orpine_sf_1100mhz_wide_lowpower.toml``, ``--record``; 30 passed, frozen held against release 1.5,
       31.07 mW, setup +30.0 ps SS, hold +9.3 ps FF, drop 1.72% at the peak, eight own checks pass, IR map 2.15%
       VDD and 2.04% VSS against 2.2% (record wide_lowpower_01)
   * - signoff-40
     - run wl6, e428011
     - PASS
     - ``--release``, from an empty build folder; 31 passed, record compared, frozen held against release 1.5,
       goals met, figures as signoff-39; eight own checks pass (record release_1_7)
