Derivative runs w0 and w1: the 1.1 GHz grade in a 3:1 outline
==============================================================

Runs w0 and w1 are the first layouts of release 1.5, made on 2026-12-21 with
the derivative's scripts in ``wide_1100mhz/`` as first committed in 1e9506e.
Both took release 1.4's synthesized netlist (``build/eco2/synth``), the
patched RTL synthesized with the grade's script, and the grade's constraints.
Run w0 went through placement without spares, with release 1.0's scan hook
alone, to screen the grid early. Run w1 is the whole flow with the spare hook,
on 8 threads, through the clock tree, routing, the ECO stage and the GDS in 1
minute 50 seconds. Sign-off's timing checks (wide-timing) and the whole
sign-off with ``--record`` (signoff-25) were then run on w1. Nothing was
changed between the floorplan of w1 and signoff-25.

Outline and pins
----------------

The outline and pins are derived in the specification's section 3:1
derivative, from the area that spare run s1 placed (7,927 um\ :sup:`2`) and
from the bumps. The floorplan of w1 printed::

    Floorplan: cells 5336.0 um2, macros 2247.2 um2, taps about 2816, core 213.840 x 69.120 um, die 0 0 216.000 72.000, aspect 3.000
    Floorplan: netlist 51.9% of the core; the 54% target is set for the placed area with spares
    Pins: 248 channel pins from x = 21.432 to 128.568 um at 0.432 um, 141 more to x = 169.176 um at 0.288 um
    Pins: 20 south from x = 132.568 um at 4.118 um
    Macros: port 0 pins centred at x = 34.836 um, snoop copy at x = 21.978 um, fill copy at x = 39.312 um, channel 8.97 um
    Macros: port 3 pins centred at x = 115.188 um, snoop copy at x = 102.330 um, fill copy at x = 119.664 um, channel 8.97 um
    Grid: M8 two in three VSS west of x = 75.0 um, alternating to x = 125.0 um, two in three VDD east of it

Detailed placement filled 53.6% of the core in w0 and 54.0% in w1, whose 30
spare groups (63.0 um\ :sup:`2`) came on top. The floorplan check of w1's
placed layout (``make wide-layout-check``) passed with a placed utilization
of 53.9%, the die at 3.0000 to 1 and 15,552 um\ :sup:`2`, the four bumps of
the row at y = 25 um on the die, every pair under its pins, the pins in order
and eight chains of 1,025 or 1,026 flip-flops. The chains of w0 held 1,014 to
1,019, without the 60 spare flip-flops.

Regions and units
-----------------

``make wide-density`` on w1's placed layout found every region at or below
65%: the north strip at 51.1%, the west at 31.5%, the port slices at 52.6 to
62.9%, the pair channels at 42.1 to 61.5% and the east at 45.5%, with the
densest 10 um bin at 70.3% at (20, 50) um.
``scripts/unit_extent.py units`` on the same DEF gave the register places of
each unit, which the specification lists. The placer put the stream unit in
the north-west (x = 5.7 to 80.5 um), the forward queues and merge at x = 119
to 181 um and the wrap tracker at the east edge (x = 183.8 to 209.5 um), and
all four decision registers at x = 138 to 163 um, below the fill pins. The
same script on w0's placed layout gave the same places to within 0.7 um.

The script was seen to fail on bad input: on w1's DEF cut after 20,000 lines
(``ERROR: ... ends before END COMPONENTS``, ``UNIT EXTENT FAIL``, exit 1), on
a copy without the 37 components of ``u_mbist`` (``UNIT EXTENT FAIL: no
cells of u_mbist``, exit 1), and, for the ``bumps`` command, on a power table
that does not exist (``BUMP CURRENTS FAIL``, exit 1).

The grid before routing
-----------------------

``scripts/unit_extent.py bumps`` shares release 1.4's power by unit
(signoff-20, 34.76 mW) over the placed cells and gives each cell's current to
the nearest bump of each rail. On w1 it gave, at 1.25 times the peak::

    Power: 34.76 mW at the peak, 43.45 mW at 1.25 times
    Bump VDD x =  25.0 um:  24.33 mA at 1.25 times the peak, 4 macros 16.64 mA; west  2.24 mA, moment     23 mA um, farthest  20.8 um; east 22.09 mA, moment    522 mA um, farthest  50.0 um
    Bump VDD x = 125.0 um:  37.74 mA at 1.25 times the peak, 4 macros 16.64 mA; west 23.91 mA, moment    557 mA um, farthest  50.0 um; east 13.83 mA, moment    444 mA um, farthest  87.5 um
    Bump VSS x =  75.0 um:  48.24 mA at 1.25 times the peak, 8 macros 33.28 mA; west 24.33 mA, moment    718 mA um, farthest  70.8 um; east 23.91 mA, moment    639 mA um, farthest  50.0 um
    Bump VSS x = 175.0 um:  13.83 mA at 1.25 times the peak, 0 macros  0.00 mA; west 10.76 mA, moment    299 mA um, farthest  50.0 um; east  3.07 mA, moment     52 mA um, farthest  37.5 um

On w0 every bump's current was the same to 0.01 mA. The grid screen (``make
wide-grid-estimate``, release 1.4's table of signoff-20 at 1.25 times the
peak) read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - VDD
     - VSS
   * - w0, placed without spares
     - 1.87%, at x = 90.88 um, y = 34.29 um
     - 1.94%, at a tap at x = 32.02 um, y = 34.02 um
   * - w1, placed with spares
     - 1.91%, at x = 90.94 um, y = 33.75 um
     - 2.32%, at x = 37.12 um, y = 34.02 um

The two placements put the same current on each bump and the same units in
the same places, and the screen's VSS figure still moved by 0.38 points, with
its worst point beside port 0's snoop copy in both. The cause was not
isolated. The screen's record (grid_screen_02) found that where it puts a
macro clock pin's share moves its peak by up to 0.25 points, which may be the
cause here. Both screens passed, and the plan's estimates of about
2.6% on VSS and 2.7% on VDD were not reached on either rail.

Spares
------

``scripts/spare_reach.py`` over the core and macro places of w1, sampled
every 0.5 um, holds release 1.3's lattice (rows 18 um and groups 36 um apart,
first row 6 um down) to the bars. It lays 22 groups and fails both: 35.62 um at
worst, at (15.58, 2.16) um south-west of the first pair, and 21.12 um at the
95th percentile, against 26.0 and 19.0 um, with the north-east corner 33.84 um
from its nearest group. The derivative's lattice gives 30 groups, 23.62 and
16.88 um. The plan's estimates on its planned core were 23.9 and 16.8 um.

The hook placed 30 groups, 26 on the lattice and one in each pair's channel,
with no corner group::

    Spares: group 26 at (34.83, 18.96) um
    Spares: group 29 at (115.18, 18.96) um
    Spares: placed 540 cells in 30 groups

The spare check with the derivative's list passed on the placed layout
(``make wide-spares-check-placed``) and on the final one, where it printed::

    read spare list handoff/1100mhz_wide/orpine_sf_spares.csv: 30 groups, g00 to g29, each with the mix
    spares take 62.99 um2, 0.43% of the 14780.6 um2 core
    34452 logic cells measured to 30 group centres, x plus y
    ok    worst reach 23.41 um is at most 26.0 um
    ok    95th percentile reach 15.79 um is at most 19.0 um
    SPARE CHECK PASS

The first line is quoted with the list's path relative to the repository, as
the check has printed it since, in place of the build machine's absolute path
that the run printed. On the placed layout the reach was 23.60 and 15.77 um.
``make wide-spares-check-cases`` refused each of the three damaged layouts and
seven damaged lists with its own line, for example ``FAIL  group 29 is in the
layout but not in the spare list (18 cells)`` for the short list, and passed
the undamaged layout.

Paths by class
--------------

The table gives the worst setup slack of each class at the slow corner, from
``make wide-paths`` with ``3_place`` (ideal clocks, estimated wires) and
``6_final`` (the flow's extraction), against the final layouts of the grade
(grade run g1) and of spare run s1 from record spares_01.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class (slack in ps)
     - Release 1.2
     - Run s1
     - w1 placed
     - w1 final
   * - Snoop and fill inputs (S4 compare with the fill pins)
     - +16.2
     - +27.6
     - +50.2
     - +38.1
   * - Outputs
     - +64.0
     - +50.5
     - +135.9
     - +82.2
   * - Snoop addresses into the stream unit (S1 to S2)
     - +332.4
     - +293.5
     - +393.5
     - +356.9
   * - Stream matches to the ports (S3)
     - +373.2
     - +364.2
     - +415.9
     - +256.5, to ``scan_out[1]``
   * - Stream compares (S2 to S3)
     - +62.8
     - +67.3
     - +117.0
     - +72.9
   * - Affinity scores (F2 to F3)
     - +23.7
     - +35.3
     - **-1.9**
     - +39.1
   * - Affinity update (F3)
     - +32.2
     - +56.1
     - +155.0
     - +52.3
   * - Macro read
     - +217.7
     - +219.9
     - +219.4
     - +141.2
   * - Macro write, snoop cache control
     - +30.9
     - +43.2
     - +63.4
     - +20.7
   * - Forward ready
     - +35.7
     - +37.2
     - +132.2
     - +45.7
   * - Forward merge
     - +34.2
     - +29.3
     - +109.7
     - +45.7
   * - Forward queues
     - +94.0
     - +94.3
     - +190.8
     - +105.3
   * - Configuration
     - +78.8
     - +122.5
     - +157.6
     - +107.0
   * - Range compares
     - +21.9
     - +26.4
     - +67.0
     - **+7.9**
   * - All
     - +16.2
     - +26.4
     - -1.9
     - +7.9

The placed layout failed the affinity score class on two ends::

    PATHS affinity scores (F2 to F3)                            -1.9     32  u_stream.fill_addr_f2[25]$_DFF_P_/QN -> u_stream.score_f3[22]$_DFF_P_/D
    FAILING u_stream.score_f3                             2
    worst slack max -1.87
    tns max -3.01

Placement has ideal clocks and does not repair timing, so this decided
nothing by itself. The stream unit lies in the north-west and the fill
address comes from ``u_stream.fill_addr_f2`` at (93.7, 55.4) um to score
registers such as ``score_f3[22]`` at (19.7, 46.2) um, some 80 um west. The
repair after the clock tree (105 ends with setup violations, 7,456 cells
resized, 5,060 of them by threshold voltage, 160 buffers added and 320
removed) brought the class to +39.1 ps on the final layout, and no change was
made for it.

The range compares went the other way, from +67.0 ps placed to +7.9 ps final,
and are the tightest class. Its worst path, from port 1's S1 address
register to a range hit register 14 um away, is some 20 gate levels of
compare, with at most 1.4 ps of wire delay on any step. A timing report of
that path on the final database, with its constraints and the flow's SPEF at
the slow corner, shows the launch clock at 261.5 ps and the capture clock at
224.7 ps, of which 7.6 ps returns as common path pessimism::

    40.3    0.8  261.5 ^ slice[1].u_port_in.s1_addr[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                1073.0   data arrival time
    37.3    0.5 1133.7 ^ u_range.range_hit_s2[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                 7.6 1111.3   clock reconvergence pessimism
                     7.9   slack (MET)

The tree thus costs that path about 29 ps. The tree builder's own summary of
w1 gives a skew of 28.7 ps over all 8,217 sinks. Sign-off's worst setup path
is the same compare, from ``s1_addr[1]``, with +16.3 ps on its own parasitics.
The class passes, so the skew was left as built. The macro read and write
classes lost 78.7 and 22.5 ps against s1 on paths to and from the BIST unit,
which the placer put at x = 90 to 121 um, and keep +141.2 and +20.7 ps. The
stream matches class's final figure is a scan path, because chain 1 ends on
``u_stream.snoop_match_s3[45]``.

Routing and the ECO stage
-------------------------

Repair at global route fixed the one remaining setup end and added 590 hold
buffers, after 392 after the tree. Global routing left 4 gcell edges over the
adjusted capacity, each with free tracks, and detailed routing ended with 0
violations after seven iterations (4,039, 979, 368, 51, 20, 0, 0). The ECO
stage found nothing to repair::

    ECO:   setup slack slow (ps)                   7.9
    ECO:   hold slack slow (ps)                   21.7
    ECO:   setup slack fast (ps)                 200.3
    ECO:   hold slack fast (ps)                    8.3
    ECO: nothing fails, no cell changed

The stages took 110 seconds in all, the clock tree 27, global routing and
repair 25 and detailed routing 18 of them.

The flow's own final report solves the grid at the slow corner with the
flow's own power figure, 86.5 mW, not the peak workload's. It read
3.20% on VDD and 3.48% on VSS. On release 1.3's final layout the same report
reads 2.87% and 2.76% at 84.7 mW. The report is not a sign-off figure, but
it rose by a quarter on VSS and a tenth on VDD for about the same power.

Timing sign-off (wide-timing)
-----------------------------

``make wide-signoff-timing`` ran sign-off's slack, electrical and clocks
checks on w1's routed layout with sign-off's parasitics::

    PASS  electrical   19 of 19 items passed, 356 s
    PASS  slack        54 of 54 items passed, 357 s
    PASS  clocks       15 of 15 items passed, 700 s
    figures: period_ns=0.909 setup_slack_ns=0.016326 hold_slack_ns=0.008143

Setup is +16.3 ps at SS and hold +8.1 ps at FF, against +28.5 and +10.6 ps
for release 1.4. The worst setup path is the range compare above, and the
worst hold path a shift path from the spare flip-flop ``spare_g25_sdfh_0``
into the wrap tracker (signoff-25's slack check, which gave the same figures).
The ``rst_n`` bound keeps +78.8 ps in the shift mode.

Sign-off run signoff-25
-----------------------

``make wide-signoff SIGNOFF_ARGS=--record`` on w1 gave::

    figures: bench_snoops_per_cycle=4 bench_forwards_per_cycle=1 bench_response_latency=5 synth_cells=29661 die_area_um2=15552 core_area_um2=14781 cell_area_um2=5827.4 wire_length_um=2.9442e+05 power_mw=34.665 period_ns=0.909 setup_slack_ns=0.016326 hold_slack_ns=0.008143 ...
    SIGNOFF PASS orpine_sf_1100mhz_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Nothing is frozen, because the layout is new, so frozen and the record
comparison did not apply, and the run wrote the derivative's 16 figures into
``runs/signoff.csv``. Its ir check read::

    drop/VDD  1.9877 % (at most 2.4), 13.9 mV at clkbuf_leaf_61_clk (63.666, 33.75)
    drop/VSS  1.5959 % (at most 2.4), 11.2 mV at clkbuf_leaf_109_clk (112.86, 34.02)

VDD, not VSS, is the binding rail. The plan and the design review (row W3)
named VSS by the current of its bump at x = 75 um, and the grid's bias gave
VSS two M8 straps in three west of that bump. That leaves VDD one strap in
three between its bump at x = 25 um and x = 75 um, where it feeds four macros
and the stream unit, and sign-off's worst VDD point lies there, at a macro
clock pin's leaf buffer in port 1's channel. The specification's section 3:1
derivative, Power grid, ranks each side's moment by its share of M8, which
puts that side first and the east side of the VSS bump second, as sign-off
found. The grid screen read the rails the other way and 0.57 points under
sign-off on VDD. VDD keeps 0.52 points under 3% at 1.25 times the peak, so
the grid was not changed.

The seven own checks that followed on the same layout all passed (``Own
checks: 7 passed, 0 failed``, then ``orpine_sf: SIGNED OFF``). The whole run
took 36 minutes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Own check
     - Result on run w1
   * - Spare cells, final
     - 30 groups of 18 cells from the derivative's list, every spare unused
       and held; reach 23.41 um worst and 15.79 um at the 95th percentile
   * - Floorplan and scan, final
     - the die, its area and the bumps of the row at y = 25 um as placed;
       utilization 55.1% final; seven chains of 1,025 and one of 1,026
       flip-flops holding all 8,201
   * - Scan shift, every chain
     - all eight chains pass at 10 ns
   * - Four-state reset, final netlist
     - passes at 0.909 ns; ``fill_overrun`` and the port filters' enable
       known at all 393 edges after reset
   * - Clock skew at the port registers
     - 415 port registers, 12.7 ps from the mean of 245.9 ps at the slow
       corner and 9.0 ps at the fast corner (bar 45.45 ps)
   * - IR map at 1.25 times peak
     - 2.48% VDD at ``clkbuf_leaf_61_clk``, 1.99% VSS at
       ``clkbuf_leaf_109_clk`` (bar 3%)
   * - SLVT share
     - 2.65% (926 of 34,992 cells)

Against release 1.4
-------------------

Release 1.4's figures are from its release run (sign-off run signoff-20) and
the own checks after it, release 1.5's from signoff-25 and the own checks
after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5, run w1
   * - Die
     - 178 x 89 um, 15,842 um\ :sup:`2`
     - 216 x 72 um, 15,552 um\ :sup:`2`
   * - Utilization, placed and final
     - 55.9% (run s1) and 57.2%
     - 53.9% and 55.1%
   * - Setup slack, SS, func and capture
     - +28.5 ps
     - +16.3 ps
   * - Setup slack, SS, shift
     - +44.7 ps
     - +78.8 ps
   * - Setup slack, TT and FF, func
     - +133.8 ps, +188.7 ps
     - +143.1 ps, +200.4 ps
   * - Hold slack, FF, SS and TT
     - +10.6, +27.5, +17.6 ps
     - +8.1, +21.9, +15.0 ps
   * - Power at the peak workload, macros
     - 34.76 mW, 18.6 mW
     - 34.66 mW, 18.6 mW
   * - Static drop at peak, VDD and VSS
     - 1.58%, 1.86%
     - 1.99%, 1.60%
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32%
     - 2.48%, 1.99%
   * - Clock latency at SS, port-register skew (own check)
     - 256.9 ps, 13.4 ps
     - 245.9 ps, 12.7 ps
   * - Port-register skew, sign-off
     - 11.5 ps
     - 12.7 ps
   * - Response latency, snoops and forwards a cycle
     - 5 cycles, 4.0, 1.0
     - 5 cycles, 4.0, 1.0
   * - Coverage, lines and branches; mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - 100%, 100%; 30 of 30, 19 of 20, the same survivor
   * - Synthesized cells (sign-off's size check), registers
     - 29,661, 8,141
     - 29,661, 8,141
   * - Cell area without fill, taps and macros; wire length
     - 5,794 um\ :sup:`2`; 289,830 um
     - 5,827 um\ :sup:`2`; 294,418 um
   * - SLVT share
     - 2.35% (808 of 34,370)
     - 2.65% (926 of 34,992)
   * - Spare groups, cells; reach worst and 95th percentile
     - 23, 414 (11 taken by ECO 2); 24.25 and 17.77 um
     - 30, 540, all free; 23.41 and 15.79 um
   * - Scan chains
     - 1,023 or 1,024 flip-flops
     - 1,025 or 1,026 flip-flops

What failed and what was not checked
------------------------------------

* Release 1.3's spare lattice, estimated on this core, fails both reach bars
  (35.62 and 21.12 um), so the derivative has a lattice of its own.
* The affinity score class failed by 1.9 ps on w1's placed layout, before the
  tree and repair, and closed at +39.1 ps.
* The range compares keep +7.9 ps on the flow's extraction and +16.3 ps in
  sign-off, and the tree's skew between port 1's S1 register and the range
  hit register costs that path about 29 ps. No attempt was made to balance
  those leaves.
* The plan named the wrong binding rail. Sign-off's worst drop is on VDD, and
  the grid screen read VDD 0.57 points low on this layout, against the
  screen's record, which found it at or above the routed drop on releases 1.2
  and 1.3.
* The placed spare check and its cases in w1's logs ran through an earlier
  form of the spare check's make rule (``SPARES_RESULTS`` set on the command
  line), which also started release 1.2's synthesis and release 1.3's layout
  make on the derivative's files (``Nothing to be done``). The committed
  targets ``wide-spares-check-placed`` and ``wide-spares-check-cases`` were
  not run in these runs; the final spare check in signoff-25 ran through the
  committed rule.
* The time of CI with the derivative's targets was not measured (design
  review, row W5). No metal-only change was tried on the derivative.
* The drc deck ran on 36 of the die's 176 windows, and 57,421 markers in the 13
  rules that stock blocks break too were not judged. LVS traced metal and vias
  to the cells' pins without device extraction.
