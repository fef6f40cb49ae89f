Run 09: the flow of run 08 on the shorter stream paths
======================================================

Run 09 took the flow of run 08, unchanged, to the netlist of commit 6aefe08. That commit shortened two paths of the
RTL. The stream unit's active set sits in fixed entries and a swap moves it into the history entries, so the fill
path has no set select. The wrap tracker holds the fill's set and way one-hot, so no address bit fans out to all
1,024 slots. Behaviour at the ports did not change. The netlist had ten stream registers a set and 30,046 logic
cells. The paths that led to the change were not kept in a run record.

This is the layout that the first whole sign-off run judged (record signoff_01). Its figures are sign-off's, because
the flow's own figures of this run were not recorded:

.. code-block:: text

   synth_cells=30055 die_area_um2=15842 core_area_um2=14293 cell_area_um2=5971.6
   power_mw=74.701 period_ns=1 setup_slack_ns=0.031841 hold_slack_ns=0.009419

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Scripts, RTL
     - scripts of 987df97, RTL before 6aefe08
     - 6aefe08, whose scripts are those of 987df97
   * - Logic cells
     - not recorded
     - 30,046
   * - Router violations
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Setup, hold, extracted (ps)
     - +40.0, +8.3
     - not recorded
   * - Sign-off setup, hold (ps)
     - +51.8, +5.5
     - +31.8, +9.4
   * - Cell area (um2), sign-off
     - 5,627
     - 5,972
   * - Core (um2), sign-off
     - not recorded
     - 14,293
   * - Sign-off power (mW)
     - not run
     - 74.7, macro placeholders included

What followed
-------------

Slack, routing, drc and lvs passed on this layout, and sign-off failed crossings, gatesim, ir and record. The fixes
were a reset select of one AO22 kit cell (70d4b6b), the macros counted at the specification's 2 mW (43a5f6c), the
supply grid sized from the bumps (run 11, aa826ec) and a whole run with the record written (run 12, signoff-2).

Not recorded: the flow's extracted slacks, hold buffers, area and utilization, and a synthesis row for this netlist.
The project's own checks on a routed layout (scan shift, clock skew, IR map) were committed later, in 8d79cf9, and
no record shows them run on this layout.
