Spare run s1: the grade laid out again with spare groups
========================================================

Run s1 is the first layout of the spare base. It took the grade's synthesized
netlist and constraints (synth-g1, ``grade_1100mhz/orpine_sf.sdc``) and ran
the grade's stages with the base's settings in ``spares_1100mhz/``. Global
placement is the grade's, and the base's post-global-placement hook then
placed the 23 spare groups of the specification's lattice and ran release
1.0's scan hook, which stitched the 46 spare flip-flops into the chains by
location. Detailed placement, the clock tree, the restitch by clock leaf,
repair and routing followed as in the grade. Nothing was changed between the
first placement and the sign-off run, and the whole flow took about two and a
half minutes on six threads.

The first try stopped at once. The hook set ``dont_touch`` on each group's tie
net before connecting the inputs, and the database refuses to connect a pin to
a ``dont_touch`` net (ODB-0373). The hook now connects every input first and
holds the net after.

Placement and the spares
------------------------

The spare check (``make spares-check-placed``) passed on the placed layout:
23 groups of 18 cells, every gate input on its group's tie net, no spare
output loaded, the gates and ties ``dont_touch``, the 46 flip-flops with D
tied, SE on ``scan_en``, the clock on ``clk`` and each on a chain. The floorplan
check read a placed utilization of 55.89%, against 55.55% for the grade, and
the chains held 1,017 to 1,025 flip-flops after the first stitch.

``make spares-displacement`` compares the places of the cells that both the
grade's and the base's placed layouts hold. The cells near a group moved no
more than the others, because the groups were placed on the spread global
placement and legalization took them in with their neighbours.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Cells, against the grade's placement
     - Count
     - Mean
     - 95th percentile
     - Worst
   * - Within 5 um (x plus y) of a group centre
     - 2,539
     - 0.37 um
     - 0.97 um
     - 2.21 um
   * - Farther away
     - 26,757
     - 0.34 um
     - 0.92 um
     - 2.59 um

The scan hook numbers its enable buffers and chain end cells afresh, so those
are left out.

Paths by class
--------------

The table gives the worst setup path of each class at the slow corner on the
final layouts, from ``make grade-paths`` and ``make spares-paths`` with
``6_final``, on the flow's extraction. The last column is how far the ends of
the base's worst path lie from the nearest group centre, from ``make
spares-displacement`` with the path log.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Class (slack in ps)
     - Release 1.2
     - Run s1
     - Start and end from a group, s1
   * - Snoop and fill inputs (S4 compare with the fill pins)
     - +16.2
     - +27.6
     - port, 13.1 um
   * - Outputs
     - +64.0
     - +50.5
     - 14.3 um, port
   * - Snoop addresses into the stream unit (S1 to S2)
     - +332.4
     - +293.5
     - 5.0 and 14.5 um
   * - Stream matches to the ports (S3)
     - +373.2
     - +364.2
     - 8.7 and 17.6 um
   * - Stream compares (S2 to S3)
     - +62.8
     - +67.3
     - 10.2 and 8.0 um
   * - Affinity scores (F2 to F3)
     - +23.7
     - +35.3
     - 17.8 and 12.2 um
   * - Affinity update (F3)
     - +32.2
     - +56.1
     - 12.1 and 9.5 um
   * - Macro read
     - +217.7
     - +219.9
     - 29.7 and 5.6 um
   * - Macro write, snoop cache control
     - +30.9
     - +43.2
     - 17.4 and 21.8 um
   * - Forward ready
     - +35.7
     - +37.2
     - port, 9.3 um
   * - Forward merge
     - +34.2
     - +29.3
     - 13.1 and 9.7 um
   * - Forward queues
     - +94.0
     - +94.3
     - 13.1 and 17.1 um
   * - Configuration
     - +78.8
     - +122.5
     - 17.5 and 7.0 um
   * - Range compares
     - +21.9
     - +26.4
     - 13.5 and 16.8 um
   * - All
     - +16.2
     - +26.4
     -

Classes gained and lost up to 44 ps each way, with no pattern that follows
the groups. The worst path of every class with less than 100 ps ends 8 um or
more from a group, and the cells near the groups moved as little as the
others, so no slack loss could be traced to a group and no group was moved.
The gains and losses are the spread of a new placement, clock tree and repair:
the base's detailed placement, tree and chains differ from the grade's from
the first spare on. The outputs class lost 13.5 ps and the forward merge 4.9
ps and stay above +29 ps.

Grid screen
-----------

The grid screen (``make spares-grid-estimate``, with release 1.2's power table
from signoff-10 taken at the grade's clock, unscaled) read 1.45% on VDD and
1.47% on VSS at 1.25 times peak on the placed layout. In this run it was made
after the base had been routed, so it decided nothing here. The release run
makes it before routing.

Sign-off run signoff-13
-----------------------

``make spares-signoff SIGNOFF_ARGS=--record`` on this layout gave:

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS orpine_sf_1100mhz_spares: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` held ports, pins, pin order and outline against release 1.2's
final layout. Equiv and rtl raised nothing on the spares. Their next-state
item counts 8,176 registers (8,140 in release 1.2's run), their clock and
reset items 8,140, and neither report names a spare. Setup is +26.6 ps at SS
and hold +10.6 ps at FF, against +18.1 and +11.1 ps for release 1.2. The
record check wrote the base's 16 figures into ``runs/signoff.csv``, which were
committed before the release run.

The own checks that followed on the same layout all passed (``Own checks: 7
passed, 0 failed``, then ``orpine_sf: SIGNED OFF``). The whole run took 39
minutes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Own check
     - Result on run s1
   * - Spare cells, final
     - 23 groups and 414 cells as specified, every spare unused and held,
       every spare flip-flop on a chain and a sink of the tree; reach 24.25
       um worst and 17.77 um at the 95th percentile
   * - Floorplan and scan, final
     - chains of 1,023 or 1,024 flip-flops; utilization 57.2% final
   * - Scan shift, every chain
     - all eight chains pass
   * - Four-state reset, final netlist
     - passes at 0.909 ns
   * - Clock skew at the port registers
     - 13.3 ps from the mean at the slow corner (bar 45.45 ps), on
       signoff-13's own parasitics
   * - IR map at 1.25 times peak
     - 1.98% VDD, 2.32% VSS (bar 3%)
   * - SLVT share
     - 2.35% (808 of 34,370 cells)

The clock net has 8,202 sinks against 8,156 in the grade, the 46 spare
flip-flops. Power rose from 34.71 to 34.75 mW. The spare flip-flops draw 63.7
uW, from the clock at their pins, and the tree's own power rose from 3.01 to
3.02 mW, so the spare sinks cost about 0.08 mW (0.2%) in all
(``scripts/power_split.py`` with ``--prefix spare_g`` on signoff-13's table).
The spare gates draw no dynamic power and leak 0.18 uW together.
