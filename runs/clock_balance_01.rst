Balance runs b0 to b3: the range compares' clock leaves after the tree
======================================================================

Runs b0 to b3 tried the low-power 3:1 build's own step after the clock tree,
``wide_lowpower_1100mhz/balance_clock.tcl``, on release 1.5's chain before
that build's netlist exists. Each run took release 1.4's synthesized netlist,
the grade's constraints and release 1.5's settings (``wide_1100mhz/config.mk``)
from the floorplan to the GDS, on 4 threads, in its own copy of release 1.5's
work folder under ``build/balance_try``. Runs b1 and b2 set ``POST_CTS_TCL``
to ``wide_lowpower_1100mhz/post_cts.tcl``, which sources the step and then
release 1.0's hook (scan restitch by leaf and timing repair). Runs b2 and b3
also set ``SETUP_SLACK_MARGIN`` to 15 ps. All four ran on 2026-12-21 through
``make wide-route``, ``wide-gds`` and ``wide-paths WIDE_STAGE=6_final`` with
``WIDE_ROOT``, ``WIDE_CONFIG`` and ``LAYOUT_CORES=4`` on the command line.
Sign-off's slack check ran on b1, b2 and b3 (``signoff run ... --only slack``,
runs so-1 to so-3), and ``make clock-skew`` ran on each layout with the
parasitics of its own sign-off run.

Make was given ``-o`` on release 1.4's netlist, at both levels (``MAKE="make
-o ..."``), because ``tools/synth.tcl`` and the grade's constraints are newer
than that netlist in this checkout, and make would otherwise synthesize it
again into ``build/eco2``. Run b0 is release 1.5's settings unchanged. Its
tree database and routed database are byte for byte those of run w1 (record
wide_01), and so is its final DEF, so sign-off run signoff-25 and the own
checks after it serve as b0's. A second run of b1's settings with the step as
given here wrote the same final DEF as b1.

Cause
-----

On run w1's final database the worst setup path runs from port 1's S1
address register to the range unit's S2 hit register, with the capture clock
36.8 ps before the launch clock. The step's own report on b1's tree, before
any change, shows that the two leaves arrive at nearly the same time on
average. The gap comes from the derates over a tree that the two paths share
only at its root buffer, so that only 7.7 ps of it returns as common path
pessimism::

    Balance: slice 2 S1 address             38 registers, late latency at SS  264.2 to  274.6 ps, mean  266.5 ps
    Balance: u_range.range_hit_s2[2]$_DFF_P_    on clknet_leaf_101_clk        SS  226.3: 268.0 ps, FF  125.0 ps; setup in   37.8, out  693.2; hold in   47.6 ps
    Balance: clknet_leaf_101_clk: worst path from slice[2].u_port_in.s1_addr[3]$_DFF_P_, launch 264.9 ps, capture 226.3 ps, pessimism 7.7 ps, gap 30.9 ps

The four hit registers sit on one leaf (``clknet_leaf_101_clk``, 23 sinks).
Each feeds only its port filter's S3 register, with over 660 ps of slack, and
the next stage of its scan chain.

The step
--------

The step finds the 152 S1 address registers and the four hit registers by
name, reports their latencies at SS and FF, and groups the hit registers by
leaf net. For each leaf it takes the gap of the worst path into the group
(launch late less capture early less the common pessimism, at SS), bounded by
half the difference between the slack out of the group and into it. It then
inserts one buffer in front of the group's clock pins (``insert_buffer
-load_pins``), with the leaf buffer's threshold voltage, tries BUFx2 and the
four HB delay cells in its place, and keeps the cell whose shift comes nearest
the gap without a clock slew above the largest at any register. On b1::

    Balance: clknet_leaf_101_clk: BUFx2_ASAP7_75t_R    shift  33.4 ps, slew 26.1 ps
    Balance: clknet_leaf_101_clk: HB1xp67_ASAP7_75t_R  shift  46.0 ps, slew 65.4 ps, over the slew limit
    Balance: clknet_leaf_101_clk: BUFx2_ASAP7_75t_R drives 4 registers for a target of 30.9 ps
    Balance: u_range.range_hit_s2[2]$_DFF_P_    on clknet_balance_range_03500 SS  259.8: 308.7 ps, FF  141.1 ps; setup in   67.6, out  658.8; hold in   30.8 ps
    Balance: after balancing, 8201 registers, late latency at SS 260.6 to 308.7 ps, skew 48.1 ps

The path gained 29.8 ps before repair and its D pins kept 30.8 ps of hold at
FF. The step stops the flow when it finds other than 152 and 4 registers
(seen with one hit register deleted, ``FLW-0951``) or no rising arrival of
``clk`` (seen with the clock renamed, ``FLW-0950``).

Results
-------

Setup and hold of the flow are on its own extraction of the final database.
The latencies are those of the worst range compare path at SS, launch late
and capture early. The tree's skew is the tree builder's summary, followed by
the step's own spread of late latency at SS before and after it.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - b0 (release 1.5)
     - b1, balanced
     - b3, margin 15 ps
     - b2, balanced, margin 15 ps
   * - Tree's skew over all sinks
     - 28.7 ps
     - 28.7 ps; 30.2 to 48.1 ps
     - 22.9 ps
     - 22.9 ps; 24.0 to 42.1 ps
   * - Range compares, flow: slack, launch, capture
     - +7.9, 261.5, 224.7 ps
     - +1.9, 261.0, 259.5 ps
     - +65.2, 262.7, 221.6 ps
     - +34.5, 262.7, 254.8 ps
   * - Worst setup, flow
     - +7.9 ps, range compares
     - +1.9 ps, range compares
     - +43.6 ps, fill input
     - +34.5 ps, range compares
   * - Setup at SS, sign-off
     - +16.3 ps (signoff-25)
     - +11.5 ps (so-1), range compares
     - +52.3 ps (so-3), fill input
     - +39.7 ps (so-2), affinity scores
   * - Hold at FF, flow and sign-off
     - +8.3, +8.1 ps
     - +8.1, +8.3 ps
     - +8.3, +7.8 ps
     - +6.4, +4.3 ps
   * - Port registers at SS (own check): worst from the mean, mean
     - 12.7, 245.9 ps
     - 11.9, 245.9 ps
     - 9.3, 249.4 ps
     - 10.8, 247.9 ps
   * - All registers at SS (own check): skew
     - 36.1 ps
     - 51.7 ps
     - 32.0 ps
     - 42.5 ps
   * - Cells and cell area without fill
     - 37,535, 8,148.5 um\ :sup:`2`
     - 37,442, 8,137.9 um\ :sup:`2`
     - 37,113, 8,132.7 um\ :sup:`2`
     - 37,082, 8,135.5 um\ :sup:`2`
   * - Flow's power report at SS
     - 86.5 mW
     - 86.0 mW
     - 87.5 mW
     - 86.9 mW
   * - Hold buffers after the tree and at global route
     - 392, 590
     - 400, 612
     - 403, 428
     - 401, 418

The clock shift held through routing on both balanced runs, but the range
compares came out worse. In b1 sign-off's worst path is the same compare
(``slice[2].u_port_in.s1_addr[2]`` to ``u_range.range_hit_s2[2]``), with the
launch at 259.9 ps and the capture at 256.3 ps, and its data arrive 41 ps
later than on b0 (852.4 against 811.5 ps from the launch clock, on the flow's
extraction). The timing repair after the tree sizes all cells for slack and
area together, and it ends near its own target on the placement estimate
whatever the skew. Its last row names a hit register in both runs, at +16.9
ps in b0 and +16.3 ps in b1. The balanced path thus gave its 30 ps to smaller
and slower cells (93 fewer cells, 10.6 um\ :sup:`2` and 0.5 mW on the flow's
report), and routing then took more from it than from b0's. The pair with a
margin of 15 ps shows the same, with the range compares 30.7 ps lower in b2
than in b3 and the flow's power 0.6 mW lower. A margin alone (b3) kept +52.3
ps of setup and +7.8 ps of hold at sign-off.

Paths by class
--------------

The table gives the worst setup path of each class on the flow's extraction
of b0 and b1 (``make wide-paths``), with the launch clock late and the capture
clock early at SS. For an input the launch is the reference register of its budget.
Forward merge, port filters and snoop cache control have the same worst paths
as forward ready, the inputs and macro write.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Class (ps)
     - b0 slack
     - launch
     - capture
     - b1 slack
     - launch
     - capture
   * - Snoop and fill inputs
     - +38.1
     - 267.5
     - 223.7
     - +26.2
     - 268.1
     - 223.2
   * - Outputs
     - +82.2
     - 256.3
     - none
     - +82.7
     - 258.2
     - none
   * - Snoop addresses into the stream unit
     - +356.9
     - 270.2
     - 222.8
     - +401.6
     - 264.9
     - 223.4
   * - Stream matches to the ports
     - +256.5
     - 262.9
     - none
     - +255.7
     - 263.9
     - none
   * - Stream compares
     - +72.9
     - 263.2
     - 229.1
     - +78.3
     - 264.1
     - 230.8
   * - Affinity scores
     - +39.1
     - 282.0
     - 228.8
     - +34.2
     - 268.1
     - 229.6
   * - Affinity update
     - +52.3
     - 271.8
     - 126.7
     - +39.2
     - 271.9
     - 134.7
   * - Macro read
     - +141.2
     - 285.3
     - 227.1
     - +134.2
     - 285.6
     - 227.4
   * - Macro write
     - +20.7
     - 266.7
     - 237.6
     - +21.5
     - 266.6
     - 237.1
   * - Forward ready
     - +45.7
     - 267.5
     - 212.7
     - +26.7
     - 268.1
     - 217.9
   * - Forward queues
     - +105.3
     - 266.3
     - 119.9
     - +122.0
     - 265.8
     - 118.6
   * - Configuration
     - +107.0
     - 263.4
     - 219.0
     - +110.6
     - 264.3
     - 219.4
   * - Range compares
     - +7.9
     - 261.5
     - 224.7
     - +1.9
     - 261.0
     - 259.5

What failed and what was not checked
------------------------------------

* Balancing did not raise the setup slack at sign-off. It lowered it from
  +16.3 to +11.5 ps without a margin and from +52.3 to +39.7 ps with one,
  because the repair after the tree spends the gain on area and power. The
  +25 ps that the low-power 3:1 build aims for was reached only with a repair
  margin, and b3, without the step, was the better of the two runs that
  reached it.
* Hold at FF on b2 fell to +4.3 ps at sign-off (+6.4 ps on the flow's
  extraction), on a scan input path in capture mode (``scan_in[4]`` to
  ``slice[3].u_port_filter.s2_addr[18]``), against +7.8 ps on b3 for the same
  path. The two runs share one placement, and that path does not pass the
  balanced leaf. The cause was not isolated.
* The HB delay cells exceed the tree's largest register clock slew by 20 ps or
  more with four loads, so only BUFx2 was ever used. The step has no second
  stage, and in b2 it gave 32.6 ps against a gap of 41.3 ps.
* The skew over all sinks rises to about 48 ps because the four registers
  move late on purpose. Sign-off's clocks check (clock slew at the registers
  and the port registers' arrivals) was not run on these layouts.
* The low-power build's power recovery after global routing
  (``RECOVER_POWER_SETUP_MARGIN``) was not part of these runs. It gives away
  slack above its margin in the same way, so the step there is expected to
  save power rather than setup, which no run has measured.
* A change to any tree script of a build reruns its tree stage from the
  placed database, but the placement's chain file (``scan_chains.txt``) has
  been rewritten by the previous tree stage. Restitching from that file on
  b0's placed database left all eight ``scan_in`` ports without a load. These
  runs avoided it by starting each from the floorplan.
* Electrical, clocks and the other sign-off checks, the own checks other than
  the clock skew, and the four-state and scan shift simulations were not run
  on b1 to b3.
