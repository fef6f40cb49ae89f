Grid screen runs 2-1 to 2-12: the clock tree's power at the clock pins
=======================================================================

The grid screen (``make grade-grid-estimate`` and ``make
spares-grid-estimate``, ``scripts/grid_early.tcl``) solves the placed
layout's grid from the bumps, with an earlier release's power table, at 1.25
times the peak. On release 1.3 it read 1.45% on VDD and 1.47% on VSS, while
the routed layout's IR map gave 1.98% and 2.32%. A screen that reads a
quarter to a third low can pass a grid that then fails, so its model was
compared with sign-off's IR check and mended.

The runs were made on 2026-12-21 on the placed (``3_place``) and final
(``6_final``) databases of release 1.2 (grade run g2 as the release 1.3 run
rebuilt it, DEF 0dadf0f3c1e6) and of release 1.3 (spare run s2, DEF
dc5cb7315ba2), and on the power tables of signoff-14 (release 1.2),
signoff-18 (release 1.3, whose figures equal signoff-15's) and signoff-16
(release 1.1), each on 4 threads. The routed figures that the screen must
reach are sign-off's drop at the peak times 1.25, as the IR map gives them:
1.95% and 2.25% for release 1.2 (signoff-14, 1.56% and 1.80% at the peak)
and 1.98% and 2.32% for release 1.3 (signoff-18, 1.58% and 1.86%).

Cause
-----

Sign-off's IR check gives every instance of the final netlist its own power
from the workload, and the drop peaks at the clock tree's leaf buffers. On
both releases the worst VSS point is the leaf buffer of a macro clock pin in
port 0's macro channel (``clkbuf_leaf_65_clk`` at x = 24.0 um, y = 34.0 um in
release 1.2, ``clkbuf_leaf_81_clk`` at x = 23.7 um, y = 33.2 um in release
1.3). The tree gives each of the 16 macro clock pins a BUFx12 of its own,
and each drew 19.3 to 19.5 uW at the peak in signoff-18, against 0.47 uW for
the mean cell.

The screen spread each unit's power over the unit's cells by area. The clock
tree's cells carry top-level names, so their 2.9 mW (18% of the cells'
power) went to the top-level logic wherever it was placed, and no hot spot
formed. The routed layout does not change that: the old screen read 1.45%
and 1.45% on release 1.2's final database, and the working copy set to the
old model read 1.45% and 1.47% on release 1.3's, as on the placed ones. The
cells that exist only after the tree and repair are therefore not the cause
by themselves. The cause is where their
power is put. On release 1.3's final database with its own table, spreading
by area gave 1.52% and 1.53% where each instance's own power gave 2.11% and
2.42%.

Each candidate cause was measured as a step on the placed databases, with a
working copy of the screen that turns on one change after another. The drop
at 1.25 times the peak, VDD / VSS:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Cause
     - Release 1.2
     - Release 1.3
   * - Old screen (runs 2-1 and 2-2)
     - 1.45 / 1.45%
     - 1.45 / 1.47%
   * - Macro leakage left out (8 times 0.129 mW)
     - +0.07 / +0.07
     - +0.07 / +0.05
   * - Cells without a supply net at placement (scan enable buffers, spares)
       taking a share
     - +0.00 / +0.00 (94 cells)
     - +0.00 / +0.00 (464 cells)
   * - Clock tree's power spread over the top-level cells by area
     - +0.56 / +0.89
     - +0.55 / +0.85
   * - New screen (runs 2-3 and 2-4)
     - 2.08 / 2.41%
     - 2.07 / 2.38%

The other candidates gave nothing. The screen sets the kit's resistances,
the same as sign-off's for every metal and via, so the vias are not a cause.
Keeping the straps' pin shapes as wires, as sign-off does, left the drop on
release 1.3's placed database unchanged to 0.01 mV. The placed and final databases hold the same supply
wires (420 M1 and 420 M2 rails of VDD, 421 and 421 of VSS, 14,567 and
14,868 vias),
and the solver found each net in one piece. Macro power is put on the macro
as sign-off puts it. The earlier table's scaling (release 1.1's times 1.1
for the clock, release 1.2's as it is) gave 1.3% and 0.3% less cell power
than each release's own table. The layout tool's solver read 0.08 / 0.00
points above sign-off's on release 1.2's final database with its own power
by instance (run 2-7, 2.03 / 2.25%), and 0.13 / 0.10 above on release 1.3's
(run 2-8, 2.11 / 2.42%), so it does not read low.

Fix
---

The screen now takes the earlier table's clock tree cells (``clkbuf_*`` and
``clkload*``, which the tree builder names) apart and shares their power
among the placed layout's clock pins by their capacitance, which it reads
from the kit's typical sequential libraries and the macro's Liberty. A
register or clock gate takes its share in place. A macro clock pin (25 fF,
as much as about fifty register clock pins) gets a leaf buffer of its own
beside it, so its share (15.2 uW at the peak in run 2-4) goes to the
nearest standard cell that holds no other macro pin's share. Each macro
now carries its Liberty leakage from the table as well as the 2.2 mW
estimate, as in sign-off. Cells with no supply net yet are left out, so their
unit's power stays on cells that draw it. The screen fails when no Liberty
file is given, when a cell's clock pin has no Liberty port, when the table
has no clock tree cells or not eight macro rows, and when a rail exceeds the
limit. ``GRID_SHARE=instance`` instead gives each instance its own power from
the table, for runs such as 2-7 and 2-8 on a routed layout.

Run 2-4, ``spares-grid-estimate``'s command on release 1.3's placed database
with release 1.2's table::

    Power: 13.16 mW of cells from 77902 rows of the earlier layout's table, scaled by 1.00 for the clock
    Power: 2.91 mW of its clock tree in 679 cells, shared among the clock pins
    Layout: 32227 loads, 464 cells with no supply net left out, 0 clock tree cells left out
    Clock: 8426 pins of 4780.3 fF in all, 16 of them on macros, each at most 3.02 um from the cell that takes its share
    Power: 43.38 mW in all at 1.25 times the peak, macros at 2.20 mW each and their leakage before scaling
    Drop: VDD 14.51 mV, 2.07% of 0.70 V, limit 3.0%, worst at PHY_EDGE_ROW_116_8_Right_1040 at x = 105.30 um, y = 33.75 um
    Drop: VSS 16.64 mV, 2.38% of 0.70 V, limit 3.0%, worst at _31948_ at x = 51.38 um, y = 34.02 um
    GRID ESTIMATE PASS

Both worst points now lie beside a macro clock pin at y = 33.9 um, in the
row where the routed layout's worst points lie beside other macro clock
pins.

Figures
-------

Drop at 1.25 times the peak, VDD / VSS. Runs 2-1 and 2-2 used the screen of
commit 0a4b4b0, the others the new one.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Release 1.2
     - Release 1.3
   * - Routed, sign-off's IR map (signoff-14, signoff-18)
     - 1.95 / 2.25%
     - 1.98 / 2.32%
   * - Old screen, placed (2-1, 2-2)
     - 1.45 / 1.45%
     - 1.45 / 1.47%
   * - New screen, placed (2-3, 2-4)
     - **2.08 / 2.41%**
     - **2.07 / 2.38%**
   * - New screen over the routed figure
     - +0.12 / +0.16
     - +0.09 / +0.06
   * - New screen on the final database with its own table (2-5, 2-6)
     - 2.46 / 2.25%
     - 2.00 / 2.29%
   * - Own power by instance on the final database (2-7, 2-8)
     - 2.03 / 2.25%
     - 2.11 / 2.42%

Release 1.2 was screened with release 1.1's table times 1.1
(``grade-grid-estimate``'s default) and release 1.3 with release 1.2's table
unscaled. Both placed readings are at or above the routed figures on both
rails.

Bad inputs
----------

Each failed with exit 1 and ``GRID ESTIMATE FAIL`` on release 1.3's placed
database: a limit of 2.3% (run 2-9, VSS 2.38%), the macro's Liberty alone
(run 2-10, ``ERROR: no Liberty clock pin for ICGx1_ASAP7_75t_R/CLK; add its
library to GRID_LIBERTY``), a power table that does not exist (run 2-11) and
release 1.2's table without its clock tree rows (run 2-12, ``ERROR: no clock
tree cells (clkbuf_* clkload*)``).

What was not run or judged
--------------------------

The make targets themselves were not run, because they first bring the
layout up to date and write into the release build folders. Their commands
were run with the same settings in a folder of their own, and make's
expansion of the Liberty list was checked.

The margin is small: 0.06 points on release 1.3's VSS. The screen reads at
or above on these two releases, which is all that was measured, and its
peak rests on where each macro pin's share lands. Choosing the nearest cell
by its origin instead of its centre moved release 1.3's VSS from 2.38% to
2.63% and release 1.2's VDD from 2.08% to 2.17% in trial runs. On the final
databases the new screen read 0.03 points under sign-off on release 1.3's
VSS (run 2-6), so the margin on the placed layouts comes partly from
placement and partly from the layout tool's solver, which reads up to 0.13
points above sign-off's.

The share given to a macro pin (15.2 uW) is about a fifth less than its leaf
buffer drew (19.3 to 19.5 uW), because pin capacitance leaves out the
buffer's own power. Register leaf buffers are not placed at all, and their power lies
spread over their registers. Hold and repair buffers that appear after
placement (0.32 mW on release 1.3) stay in the top-level share by area. The
screen sees none of the moves of detailed placement after the tree, nor a
change of activity or logic since the earlier release. It judges static drop
only, with the macros at their 2.2 mW estimate, so its figures are
estimates. Current density and dynamic drop are not judged, and the routed
layout's IR check decides.
