Grade run g1: release 1.1 at 0.909 ns on its own footprint
==========================================================

Run g1 is the first layout of the 1.1 GHz grade. It started from release 1.1's
patched RTL, synthesized at 0.909 ns with the grade's constraints
(``grade_1100mhz/orpine_sf.sdc``), and ran release 1.0's layout scripts with
the grade's settings. The floorplan sets release 1.1's die and core as fixed
figures, and the macro step stops if any macro lies off release 1.1's place.
Scan flip-flops, clock gates, on-chip variation and clock uncertainty were in
from the start. Nothing else was changed before the paths below were read.
The whole flow took under five minutes on six threads.

Release 1.1 at the grade's clock
--------------------------------

To see what the faster clock asks for, release 1.1's final layout (ECO run
eco1-4) was timed with the grade's constraints (``PATHS_SDC`` with
``make layout-paths``, flow extraction, slow corner). It misses by 60.4 ps,
with 154 failing ends and a TNS of -2,998 ps. The design review of the grade
found -51.8 ps on the release 1.0 paths; the patched netlist is slightly worse.

Grade run g1 by class
---------------------

The table gives the worst setup slack of each class at the slow corner, from
``make grade-paths`` at each saved stage. Placement has ideal clocks and
estimated wires, global route has the built tree and the router's estimate,
and the final layout has the flow's extraction. Paths from ``rst_n`` are left
out, since they have a bound of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class (slack in ps)
     - Release 1.1 at 0.909 ns
     - g1 placed
     - g1 global route
     - g1 final
   * - Snoop and fill inputs (S4 compare with the fill pins)
     - -47.0
     - +98.5
     - +11.3
     - +16.2
   * - Outputs
     - +19.4
     - +108.3
     - +49.3
     - +64.0
   * - Snoop addresses into the stream unit (S1 to S2)
     - +322.9
     - +361.1
     - +338.5
     - +332.4
   * - Stream matches to the ports (S3)
     - +437.3
     - +400.4
     - +369.7
     - +373.2
   * - Stream compares (S2 to S3), 80 comparators
     - -6.0
     - +122.4
     - +32.9
     - +62.8
   * - Affinity scores (F2 to F3)
     - -39.3
     - +40.2
     - +15.3
     - +23.7
   * - Affinity update (F3)
     - -60.1
     - +180.1
     - +17.2
     - +32.2
   * - Macro read
     - +148.9
     - +216.8
     - +203.7
     - +217.7
   * - Macro write
     - -38.0
     - +23.3
     - +9.8
     - +30.9
   * - Forward ready
     - -18.1
     - +107.0
     - +23.3
     - +35.7
   * - Forward merge
     - -43.4
     - +69.3
     - +15.4
     - +34.2
   * - Forward queues
     - +106.4
     - +200.6
     - +87.3
     - +94.0
   * - Configuration
     - +77.3
     - +140.4
     - +54.8
     - +78.8
   * - Range compares
     - -60.4
     - +49.6
     - +11.2
     - +21.9
   * - Whole design
     - -60.4
     - +23.3
     - +9.8
     - +16.2

The flow's own summary of the routed layout, before its ECO stage, which
found nothing to repair::

    ECO:   setup slack slow (ps)                  16.6
    ECO:   hold slack slow (ps)                   27.9
    ECO:   hold slack fast (ps)                   11.5
    ECO:   setup failing ends                        0
    ECO:   hold failing ends                         0
    ECO: nothing fails, no cell changed

Sign-off's slack, electrical and clocks checks on this layout
(``make grade-signoff-timing``) passed first: setup +18.1 ps at SS in the func
mode, on the compare of ``fill_addr[13]`` with port 3's S4 address into
``rsp_forwarded``, and hold +11.1 ps at FF.

Sign-off
--------

``make grade-signoff SIGNOFF_ARGS=--record`` (sign-off run signoff-9) gave
SIGNOFF PASS on this layout, with 30 checks passed and antenna, levels, faults
and record not applicable, ``[frozen]`` held against release 1.1's final
layout, and all six own checks passed::

    figures: bench_snoops_per_cycle=4 bench_forwards_per_cycle=1 bench_response_latency=5 synth_cells=29373
      die_area_um2=15842 core_area_um2=14184 cell_area_um2=5746.1 wire_length_um=2.8758e+05 power_mw=34.705
      period_ns=0.909 setup_slack_ns=0.018132 hold_slack_ns=0.011109 ...
    SIGNOFF PASS orpine_sf_1100mhz: 30 passed; not applicable: antenna, levels, faults, record
    Own checks: 6 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 6 own checks pass)

Power at the peak workload is 34.7 mW, against 31.5 mW for release 1.1. Of
it, 18.6 mW is the macros, 2.2 mW each as the estimate plus 1.03 mW of
Liberty leakage for the eight. The standard cells leak 17.5 uW in the release
run (signoff-10), as the release 1.2 record gives by threshold voltage. The
static drop is 1.80% at the peak, against the 2.4% bar, and the own IR map at
1.25 times the peak reads 1.95% on VDD and 2.25% on VSS, against 3%. The port
registers lie within 13.0 ps of the mean clock arrival at the slow corner,
against the 45.45 ps bar at 0.909 ns. The run wrote the grade's rows into
``runs/signoff.csv``.

Why every class closed
----------------------

Synthesis at 0.909 ns mapped the critical cones for the shorter period. Its
estimate met 0.909 ns with 24 ps to spare, against 2 ps at 1.0 ns for release
1.1, with 29,381 cells instead of 29,906, and its latest path moved from the
range compare to the affinity score. The repair after the clock tree then
resized 6,999 cells, 5,118 of them by a threshold-voltage swap on the path,
and added 174 buffers. Repair at global route resized 4,045 more (3,059 by
swap) and added 72 buffers and 513 hold buffers. The final netlist has 712
SLVT cells, 2.1% of all cells, against 1.92% in release 1.1, so the swap by
path stayed far below the 28% bar. No class needed a fix of its own, and no
floorplan, placement or RTL change was made.

The paths with least room are the ones that the review of the grade named.
The S4 compare of the fill pins with each port's S4 address leaves 16.2 ps:
the fill pins sit at x = 138 to 159 um and port 0's decision register near
x = 15 um, and the fill budget of 500 ps leaves 379 ps inside the slice. The
affinity loop leaves 23.7 ps and the range compare 21.9 ps. All three run
inside a unit or from a pin to a fixed place, so none depends on where the
stream unit stands.

Place of the stream unit
------------------------

The stream unit lies in the east half, above the wrap tracker, as in release
1.0 (picture below). Its registers lie at x = 109 to 164 um and y = 26 to 83
um (2nd to 98th percentile of their places). Its traffic with the rest of the
slice is two buses of one register stage each: 152 snoop address bits from
the four port pipelines (S1 to S2) and 80 match bits back to the decisions
(S3 to S4). Both leave over 330 ps, so moving the unit west towards the
centre would gain nothing on them. Its tight paths, the affinity loop and the
80 compares, lie inside the unit, where compactness counts and not place. The
fill address enters it from the fill pins at x = 138 to 159 um, just north of
it. The centre of the die, by contrast, is taken by the port pipelines and the
forward queues under the channel pins, and the east half is the only full
height of core without macros. The grade therefore keeps the unit where the
placer put it, in the east half, and the specification's region table now
says what each layout has.

.. image:: grade_01_layout.png
   :alt: Floorplan of grade run g1, cells coloured by unit

Macro paths
-----------

The macros are timed by their typical-only view with a 10% derate, so these
figures are estimates. The derated read takes about 240 ps, and the worst
path from a read port (a snoop copy's read data into the BIST fail flag)
leaves 217.7 ps of the 0.909 ns period on the final layout. The worst write
path, the fill address from F3 through the write arbiter to the snoop copy's
write enable, leaves 30.9 ps. In release 1.1's layout timed at 0.909 ns the
same write path misses by 38.0 ps.

Static drop before routing
--------------------------

``make grade-grid-estimate`` solved the grid of the placed layout (3_place),
fed at the bumps alone, with each unit's power taken from release 1.1's sign-off power
table (sign-off run signoff-7), its dynamic part scaled by 1.1 for the clock
and shared among the unit's cells of the grade by area, each macro at 2.2 mW,
and everything at 1.25 times the peak::

    Power: 15.87 mW of cells from 79653 rows of the earlier layout's table, scaled by 1.10 for the clock
    Power: 41.83 mW in all at 1.25 times the peak, macros at 2.20 mW each before scaling
    Drop: VDD 10.14 mV, 1.45% of 0.70 V, limit 3.0%
    Drop: VSS 10.16 mV, 1.45% of 0.70 V, limit 3.0%
    GRID ESTIMATE PASS

The estimate was written while run g1 went on through routing, which took
under five minutes, so it was run on g1's placed database after the routed one
existed, and it decided nothing for this run. The grid is release 1.1's, so
the drop rises only with the power. The check
failed as it should at 2.6 times the peak (3.01% and 3.02%) and on a power
table with the wrong header. It read well below sign-off on the routed
layout, where the own IR map at 1.25 times the peak gave 1.95% on VDD and
2.25% on VSS (signoff-9), because it spreads each unit's power evenly over
its cells by area and so misses local clusters, such as the clock leaf buffer
in port 0's macro channel where the worst VSS point lies
(``clkbuf_leaf_65_clk`` at x = 24 um, y = 34 um). It is therefore a screen against a
grid that is far too weak, not a bound, and the routed layout's sign-off
decides.

Utilization
-----------

The core is release 1.1's. The placed design fills 55.5% of it, as release
1.1's placement did, within two points of the 54% target in the floorplan
check. The final layout fills 56.8% (sign-off placement, signoff-9), against
56.7% for release 1.1, so utilization rose by 0.1 point, from the buffers that
repair added at the faster clock.

What was not judged
-------------------

A second, different attempt was not made, since the first met every class.
The grid estimate rests on release 1.1's power by unit. The path classes use
the flow's extraction, not sign-off's.
