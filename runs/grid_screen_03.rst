Grid screen runs 3-1 to 3-42: the leaf buffers of the macro clock pins on the one-row grid
==========================================================================================

The grid screen (``scripts/grid_early.tcl``) solves a placed layout's grid
from the bumps with an earlier sign-off's power table at 1.25 times the peak.
On release 1.5's 3:1 outline, with one bump row, it read run w1 at 1.91% on
VDD and 2.32% on VSS, while sign-off's IR check on the routed layout gave
2.48% and 1.99% (signoff-25). VDD read 0.57 points low, and the screen named
VSS as the binding rail. A screen that reads low, or names the wrong rail,
can pass a grid that then fails, so its model was compared with the routed
layouts again and mended.

The runs were made on 2026-12-21 on 4 threads, on the placed (``3_place``)
databases of five layouts. Each routed figure is sign-off's drop at the peak
times 1.25, as the IR map gives it:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Layout
     - Power table
     - Routed, VDD / VSS
   * - Release 1.5, run w1
     - Release 1.4's (signoff-20), as ``make wide-grid-estimate`` uses it
     - 2.48 / 1.99% (signoff-25)
   * - Release 1.5, run w0 (no spares)
     - Release 1.4's (signoff-20)
     - never routed, w1's figures stand in
   * - Release 1.3, run s2
     - Release 1.2's (signoff-14), as ``make spares-grid-estimate`` uses it
     - 1.98 / 2.32% (signoff-18)
   * - Release 1.6, run lp2
     - Its own (release 1.6's sign-off folder)
     - 1.99 / 1.90% (same folder)
   * - Release 1.7, run wl0
     - Its own (sign-off folder ``wlp-l0``, 30.71 mW)
     - 2.22 / 1.80% (``wlp-l0-ir``)

Run w0 was placed again in a scratch folder from release 1.5's netlist and
floorplan settings, with release 1.0's global-place hook in place of
``wide_1100mhz/post_global_place.tcl``. The old screen read it at 1.87% and
1.94%, as record wide_01 gives. Its bump currents equal w1's to 0.01 mA, so
w1's routed figures stand in for it. The placed databases of w1, s2 and lp2
were read in their build folders. Those of wl0 were copied first.

Cause
-----

On the one-row grid the routed peak of each rail sits at a leaf buffer of a
macro clock pin. The tree gives each of the 16 macro clock pins a BUFx12 of
its own, which drew 19.3 to 19.6 uW at the peak in wl0's table. On w1 the
VDD peak is ``clkbuf_leaf_61_clk`` at x = 63.67 um, y = 33.75 um, and on wl0
``clkbuf_leaf_48_clk`` at x = 63.94 um. The old screen put each pin's share
on the standard cell nearest the pin, not where the tree builder puts the
buffer, and the peak is local. Each M1 and M2 rail reaches the straps above
only at the M5 straps every 5.4 um, and on w0 a move of one such buffer by
one row went with a VDD drop 0.42 points lower (below).

Each candidate was measured as a step on the placed databases, with a working
copy of the screen that turns on one change after another. The drop at 1.25
times the peak, VDD / VSS, in percent:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Step
     - w1
     - w0
     - s2
     - lp2
     - wl0
   * - Old screen (runs 3-1 to 3-5)
     - 1.91 / 2.32
     - 1.87 / 1.94
     - 2.07 / 2.38
     - 2.04 / 1.87
     - 2.06 / 2.06
   * - Tree built on a copy of the layout, each macro pin's share by
       capacitance on its own leaf buffer (3-6 to 3-10)
     - 2.37 / 1.86
     - 2.37 / 2.13
     - 1.93 / 2.17
     - 1.75 / 1.68
     - 1.96 / 1.69
   * - Leaf buffer priced from the earlier tree (3-11 to 3-15)
     - 2.67 / 2.01
     - 2.66 / 2.37
     - 2.17 / 2.50
     - 2.13 / 2.06
     - 2.21 / 1.95
   * - Cells that the table names take their own figure (3-16 to 3-20)
     - **2.65 / 2.04**
     - **2.64 / 2.23**
     - **2.15 / 2.46**
     - **2.14 / 2.05**
     - **2.27 / 1.94**
   * - Routed
     - 2.48 / 1.99
     - (2.48 / 1.99)
     - 1.98 / 2.32
     - 1.99 / 1.90
     - 2.22 / 1.80

Building the tree moved both peaks to the buffers where the routed layouts
have them. The builder, given the placed layout, the slow-corner libraries,
the platform's wire settings, the flow's tree hook and the layouts' barred
cells, put every leaf buffer of w1 where the flow's tree stage put it
(``4_1_cts``), and all but one of s2 and lp2, each of those within 0.06 um.
On wl0 it paired the two buffers of a macro with its two clock pins the
other way round, with the same places but for two.

A macro pin's share by capacitance (about 15 uW) leaves out the buffer's own
internal power. The screen now prices the buffer as the median whole power of
the earlier tree's buffers whose switching power is that of one macro pin at
the clock (19.39 uW from 19 buffers of signoff-20, 19.33 uW from 16 of wl0's
table). With that step alone wl0 read VDD 0.01 points under its routed
figure.

The rest of that shortfall lay in where the cells' power sits. On wl0's final
database the layout tool's solver read 2.30 / 1.78% with each instance's own
power, 2.21 / 1.79% with the tree's own power and the cells' power shared by
area within each unit, and 2.21 / 1.91% with the previous step's model (runs 3-36
to 3-38). Combinational cells carry top-level names, so the unit
``top`` holds 4.3 mW of wl0's 9.6 mW of cells and was spread evenly over the
die. The placed layouts keep the cell names of the table's netlist in all
five cases (31,336 cells and 12.58 mW of 13.20 mW on w1, 33,156 cells and
9.29 mW of 9.57 mW on wl0). Each such cell now takes its own figure, and the
rest of each unit goes by area to the unit's cells that the table lacks.

Two more candidates were measured and not kept. Giving the registers' share
of the tree to the tree's other buffers, by the pin capacitance that each
drives, read 0.02 points under on w1's VSS (1.97%) and 0.04 under on wl0's
VDD (2.18%) (runs 3-21 to 3-25). Running the timing repair that follows the
tree in the flow, on the slow corner alone, moved w1's leaf buffer off the
VDD peak, which the flow's repair had left in place, and read VDD 2.14% on
w1 and 2.16% on w0 (runs 3-26 and 3-27).

Fix
---

The screen builds the clock tree on its copy of the placed layout as the
flow's tree stage builds it, with the stage's libraries, wire settings, hook
(``GRID_TREE_TCL``, the flow's ``hooks/pre_cts.tcl`` by default) and barred
cells, and reads the placed layout's SDC (``GRID_SDC``). A layout past the
tree stage keeps its own tree. Each macro clock pin's leaf buffer takes the
price of such a buffer from the earlier tree, and the rest of the tree is
shared among the register clock pins by capacitance, in place. Cells named in
the table take their own figure. The screen fails when the 15 slow-corner
libraries are not found, when the tree cannot be built, when a macro clock
pin is not driven by a tree buffer, when fewer than half as many buffers of
the earlier tree as there are macro pins switch a macro pin's power, and as
before on a missing input, Liberty pin or limit. It prints each leaf buffer's
place. A run takes about 20 s.

``scripts/unit_extent.py bumps`` shares the power by the same rule, so that
the bump currents follow the screen.

Run 3-16, ``wide-grid-estimate``'s command on w1::

    Power: 13.20 mW of cells from 78333 rows of the earlier layout's table, scaled by 1.00 for the clock
    Power: 2.93 mW of its clock tree in 798 cells, shared among the clock pins
    Clock: tree of 695 cells built and placed as the flow's tree stage builds it
    Layout: 32868 loads, 592 cells with no supply net left out, 695 clock tree cells left out
    Power: 12.58 mW on 31336 cells that the table names, 0.63 mW on the others by area
    Clock: 8441 pins of 4787.0 fF in all, period 909 ps, tree 2.62 mW shared among the registers
    Clock: macro pins of 25.0 fF, each with a buffer of 19.39 uW, the median of 19 in the earlier tree
    Power: 43.45 mW in all at 1.25 times the peak, macros at 2.20 mW each and their leakage before scaling
    Drop: VDD 18.55 mV, 2.65% of 0.70 V, limit 3.0%, worst at clkbuf_leaf_61_clk at x = 63.67 um, y = 33.75 um
    Drop: VSS 14.25 mV, 2.04% of 0.70 V, limit 3.0%, worst at clkbuf_leaf_118_clk at x = 117.23 um, y = 33.48 um
    GRID ESTIMATE PASS

Of its 16 lines on the leaf buffers, the one at the VDD peak reads::

    Clock: clkbuf_leaf_61_clk takes the share of slice\[1\].u_snoop_cache.u_fill_copy.u_macro/wclk at x = 63.67 um, y = 33.62 um

Figures
-------

The new screen over the routed figure, in points:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - VDD
     - VSS
     - Binding rail
     - Band 0 to 0.2
   * - w1
     - +0.17
     - +0.05
     - VDD, right
     - met
   * - w0, against w1's figures
     - +0.16
     - +0.24
     - VDD, right
     - VSS missed
   * - s2
     - +0.17
     - +0.14
     - VSS, right
     - met
   * - lp2
     - +0.15
     - +0.15
     - VDD, right
     - met
   * - wl0
     - +0.05
     - +0.14
     - VDD, right
     - met

Runs 3-16 to 3-20 were repeated with the same figures. The old screen met
the band on both rails of s2 alone.

Run w0 misses on VSS against w1's figures because its own tree differs from
w1's. The flow's tree stage, run on w0 in the scratch folder, put port 0's
write-clock leaf buffer at x = 36.83 um, 0.11 um from where the screen puts
it, and the screen on that tree database read VSS 2.21%, against 2.01% on w1's
(runs 3-28 and 3-29). w0's routed VSS would therefore lie about 0.2 points
above w1's. On VDD that tree read 2.22%, because the flow's timing repair
after the tree moved w0's buffer ``clkbuf_leaf_86_clk`` one row, from
y = 33.88 um to y = 34.16 um, off the VDD peak.

Bad inputs
----------

Each failed with exit 1 and ``GRID ESTIMATE FAIL`` on w1's placed database:
a limit of 2.5% (run 3-30, VDD 2.65%), an SDC that does not exist (run 3-31,
``ERROR: missing input '/nonexistent/3_place.sdc'``), typical libraries in a
folder without the slow-corner ones (run 3-32, ``ERROR: found 0 slow-corner
cell libraries for the clock tree``), the table without its clock tree rows
(run 3-33), the table's clock scaled by 1.5 (run 3-34, ``ERROR: only 7
buffers of the earlier tree switch 13.48 uW, the power of one 25.0 fF macro
clock pin``) and every cell barred from the tree (run 3-35, ``ERROR: the
clock tree could not be built``).

The split of release 1.7
------------------------

Run wl0 places the low-power netlist in release 1.5's outline and grid, and
its VDD drop of 2.22% misses the build's limit of 2.2% at 1.25 times the
peak. The bump currents of wl0's placed layout with its own table, from
``scripts/unit_extent.py bumps`` with the rule above, against release 1.5's
on w1 with signoff-20's table by the same rule (and by area, as record
wide_01 gives them), at 1.25 times the peak:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Bump
     - wl0
     - w1
     - w1 by area (wide_01)
   * - VDD, x = 25 um
     - 23.34 mA
     - 21.71 mA
     - 24.33 mA
   * - VDD, x = 125 um
     - 31.51 mA
     - 40.36 mA
     - 37.74 mA
   * - VSS, x = 75 um
     - 47.88 mA
     - 47.26 mA
     - 48.24 mA
   * - VSS, x = 175 um
     - 6.96 mA
     - 14.81 mA
     - 13.83 mA

The moments on wl0 are 547 and 637 mA um for VDD and VSS west of
x = 75 um, 581 and 647 between the columns and 226 and 179 east of
x = 125 um. ``wide_lowpower_1100mhz/pdn.tcl`` gives VDD the moments' share
of the M8 tracks west and east (0.46 and 0.56). Between the columns the
moments' share (0.47) was raised to 0.60, because the VDD peak near
x = 64 um draws on both VDD bumps. Of the 23 M8 tracks, VDD now has 10, 13
and 12 in the three regions, where release 1.5's grid gives it 7, 11 and 16.
Each split was laid on a copy of wl0's
placed database and screened with wl0's table (runs 3-39 and 3-40 and the
trials between):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - VDD share west / middle / east
     - VDD
     - VSS
   * - 0.33 / 0.50 / 0.67 (release 1.5's grid, run wl0)
     - 2.27%
     - 1.94%
   * - 0.46 / 0.47 / 0.56 (the moments)
     - 2.13%
     - 2.07%
   * - 0.46 / 0.55 / 0.56
     - 2.11%
     - 2.05%
   * - 0.42 / 0.55 / 0.56
     - 2.13%
     - 2.02%
   * - 0.50 / 0.60 / 0.56
     - 2.00%
     - 2.16%
   * - 0.47 / 0.70 / 0.56
     - 2.00%
     - 2.12%
   * - **0.46 / 0.60 / 0.56 (the script)**
     - **2.06%**
     - **2.08%**

Both peaks stay at the leaf buffers of port 0 and port 1 in the region west
of x = 75 um, and the split trades one rail's drop there for the other's.
No split of M8 alone brought both rails to 2.0% on the screen.

The build's floorplan and placement were then run again with the script, in
a scratch folder from copies of wl0's floorplan stages (placed only). The
placement differs from wl0's, because the grid's straps changed (the peak
workload's activity file was written again in between, with the same
content). It is the placement of the build's layout wl4 (record
wide_lowpower_01), whose screen through ``make wide-lowpower-grid-estimate``
gave the same figures. The screen with wl0's table read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - The script's placement (wl4)
     - VDD
     - VSS
   * - With the script's grid, as placed (run 3-41)
     - 2.16%, at x = 63.94 um
     - 2.12%, at x = 32.51 um
   * - Release 1.5's grid laid on it instead (run 3-42)
     - 2.36%
     - 1.98%
   * - VDD share 0.48 west, 0.60 and 0.56
     - 2.13%
     - 2.16%
   * - VDD share 0.50 west, 0.60 and 0.56
     - 2.09%
     - 2.21%

Both rails read under the build's 2.2% at 1.25 times the peak, but above
the 2.0% that would leave the screen's whole band of 0.2 points in hand. On
the five layouts above the screen never read under the routed drop, so the
routed figures should not exceed these.

What was not run or judged
--------------------------

The make targets were not run, because they first bring the layout up to date
and write into the release build folders. Their commands were run with the
same settings in a folder of their own. ``make grade-grid-estimate`` on
release 1.2, with release 1.1's table, now reads 2.35 / 2.71% against the
routed 1.95 / 2.25%, 0.40 and 0.46 points above, where the old screen read
2.08 / 2.41%. The flow's timing repair after the tree moved 4 of its 16 leaf
buffers by up to about 1 um, and the screen on the flow's tree database read
2.12 / 2.32%. The screen does not follow that repair, which moves cells off
the rails that sag most, so it can read high by that much. It reads low
nowhere among the five layouts above, but the margin on wl0's VDD is 0.05
points.

The screen sees none of the cells that hold, repair or route add after the
tree (a few hundred buffers), nor a change of activity since the table's run. A
table from another netlist names few cells, and then the screen falls back
on the area share within each unit. It judges static drop only, with the
macros at their 2.2 mW estimate, so its figures are estimates. The split's
figures rest on a placement that was not routed, and the routed layout's IR
check decides. Sign-off's IR check on the routed wl4 read 1.719% and 1.634%
at the peak, 2.15% and 2.04% at 1.25 times, 0.01 and 0.08 points under the
screen, at the same two leaf buffers (record wide_lowpower_01).
