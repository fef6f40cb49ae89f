Run 11: supply grid sized from the bumps
========================================

Sign-off's first whole run, on the layout of run 09, failed the static drop on both rails:

.. code-block:: text

   fail drop/VDD: 6.9911 % (at most 2.4), 48.9 mV at slice[2].u_snoop_cache.u_snoop_copy.u_macro (66.766, 19.104)
   fail drop/VSS: 10.868 % (at most 2.4), 76.1 mV at slice[0].u_snoop_cache.u_snoop_copy.u_macro (13.036, 18.72)

That run counted 74.7 mW, 60 mW of it in the macros' placeholder energies. With each macro at the specification's
2 mW the slice draws about 31 mW, or 44 mA a rail, and the limit is 2.4% of 0.7 V, which is 16.8 mV.

Cause
-----

Most of the drop builds up sideways on M8. Only the bumps feed the grid, and the VSS columns stand at x = 75 um and
175 um, so the VSS current of everything west of x = 75 um flows west from one column. That is five macros (14 mA)
and about 8 mA of logic, and the far macro sits 62 um from the column. M8 was a 1.6 um strap every 10.8 um for each
net, so a net had 15% of the layer at 0.40 ohm a square, or 0.030 ohm per um of length over the 89 um height. The
current integrated along the path from the column to that macro comes to about 0.8 A um, which gives 24 mV. An early
check of the old grid (below) read 25.5 mV on VSS, and fell to 3 mV with M8 and M9 taken as ideal.

Fix
---

M8 carries only supply, its straps may be at most 2 um wide, and at that width they need 1 um of space, so at most
two thirds of the layer can be copper. West of the first VSS column two straps in three are VSS, which gives VSS
44% of the layer there (0.010 ohm per um, about 8 mV sideways). East of that column, where both rails are fed from
two sides, the straps alternate. M9 and M7 then spread the bump current along the columns and down to the macros.

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 09
     - Run 11
   * - M9
     - 3 um under each bump column, 1.6 um pairs between
     - 3.8 um every 5 um (76%), three under each pad on its net, the rest alternating
   * - M8
     - 1.6 um every 10.8 um a net
     - 2 um every 3.04 um (66%), two VSS in three west of x = 75 um, alternating east of it
   * - M7
     - 0.544 um every 10.8 um a net
     - 0.544 um every 5.4 um a net
   * - M6, M5, macro M5
     - as before
     - as before

Two limits shaped the script. The grid builder kept only those straps of a second ``add_pdn_stripe`` on a layer
that stood more than 2 um from the straps already there, so M8 and M9 are drawn as shapes after a first ``pdngen``
and joined to M7 by a second pass over the existing wires (``define_pdn_grid -existing``). The flow's DRC deck
flags M8 and M9 wider than 4 um (M8.W.5, M9.W.5, rules that stock blocks don't break), so a first try with 16 um
straps under the pads was dropped before routing, and each pad now sits over three 3.8 um straps. The bump points in
the sign-off settings are unchanged; each lies on the middle strap of its pad.

Early checks
------------

Each grid was built on the placed design and solved with ``analyze_power_grid`` at the layer resistances that
sign-off uses, fed at the same bump points, with the macros at 2 mW and the cells at their power in the last
workload (27.8 mW in all).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - Run 09
     - 14.8
     - 25.5
   * - M8 2 um alternating, M9 14 um under the pads
     - 6.2
     - 12.2
   * - M8 and M9 drawn, M8 alternating
     - 6.3
     - 9.7
   * - M8 two VSS in three west of x = 75 um
     - 6.9
     - 8.3
   * - M7 every 5.4 um
     - 6.2
     - 7.2
   * - M9 16 um under the pads (breaks M9.W.5)
     - 6.0
     - 6.4
   * - M9 3.8 um straps, this run
     - 7.3
     - 7.4

On the routed layout the same check read 8.5 mV on both rails at 30.2 mW, at the same two places that sign-off
names below.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - Sign-off power (mW)
     - 74.7 (macro placeholders)
     - 31.7
   * - Sign-off drop, VDD
     - 6.99%, 48.9 mV
     - 1.45%, 10.2 mV
   * - Sign-off drop, VSS
     - 10.87%, 76.1 mV
     - 1.50%, 10.5 mV
   * - Router violations
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Setup, hold, extracted (ps)
     -
     - +29.5, +9.0
   * - Sign-off setup, hold (ps)
     - +31.8, +9.4
     - +41.5, +11.1
   * - Cell area (um2), utilization, flow
     -
     - 8,294, 58%

.. code-block:: text

   PASS  ir           2 of 2 items passed, 596 s
   drop/VDD: 1.453 % (at most 2.4), 10.2 mV at clkbuf_leaf_140_clk (77.976, 33.75)
   drop/VSS: 1.4993 % (at most 2.4), 10.5 mV at _32043_ (24.111, 34.56)

The worst points have moved from the macros to the channels between the two macros of a pair, just below the
macros' top edge, where the cells hang on the short rails between the pin strips. An M5 pair down the middle of each
channel would be the next step, if the margin of 0.9 points is ever needed.

Sign-off's grid, routing, slack and drc checks passed on this layout too. The deck ran on 36 of the die's 162
windows. Every window holds M8 and M9 straps, and none had a marker on M8, V8 or M9. The markers of stock rules rose
from 28,834 to 59,858, most of them V7.M8.AUX.2 on the denser via arrays between M7 and M8.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1290 s
           note: 59858 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: wire_length_um=2.7808e+05 period_ns=1 setup_slack_ns=0.041515 hold_slack_ns=0.011119

Not run on this layout: lvs, antenna, electrical, the rest of timing, and the whole sign-off.
