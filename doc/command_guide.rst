Orpine-SF command guide
=======================

You build, check, sign off and hand off every release of ``orpine_sf`` with
make from the repository's root. ``make help`` prints the main targets. The
README names the tools that the targets need, and ``tools/README.rst`` gives
their versions and which tool runs each step.

Build folder
------------

``build/`` should be a link to a folder outside the checkout. CI makes one
under ``/var/cache``. Layout stages are redone when their scripts' content
changes. Every layout, sign-off and hand-off target builds the files it reads,
alone or with ``make -j``, from a fresh clone. A hand-off's IR map reads its
level's sign-off run, so run the sign-off first.

Under ``make -j`` each layout make takes ``LAYOUT_CORES`` threads (6 unless
set) and each sign-off ``SIGNOFF_JOBS`` (8), so keep ``-j`` times
``LAYOUT_CORES`` within the machine's cores. In release 1.5's release run,
``make -j8 eco2-signoff`` from an empty build folder, with the default of 6,
rebuilt release 1.4's chain with its released DEFs in 8 minutes on 15 cores.

Every landing
-------------

``make ci`` is the test command, and ``.ci/run`` calls it after ``make
tools-check``, with the build folder under ``/var/cache``. It runs
sign-off's source checks with coverage and mutants for release 1.0 and for the
patched designs of 1.1, 1.4 and 1.6, and its lock and design checks for the
grade, the spare base, the derivative and the 3:1 low-power build. Then the
defeature and overrun probes, the four-state reset runs, the formal checks
(the insert buffer, and for release 1.6 the unit proofs, the insert buffer on
the patched units and the wrap tracker, each with its refusal case), the test
of the sign-off target's last line, synthesis and the cell count. Then, for
release 1.0, the grade, the spare base, the derivative and both low-power
builds, the layout through placement, the floorplan check and the equivalence
of the placed netlist, the early sign-off of the 3:1 low-power build, the
spare check on the placed layouts of the base, the
derivative and both low-power builds, the base's damaged copies and lists, the
change lists that it must refuse, the clock gates' test enable on both
low-power builds with its damaged copies on release 1.6's, and the power
budget's refusal case, 52 targets in all. At 0b39f47 it took 33.5 minutes
(2,009 s), with two early sign-offs on the same machine in its first 9
minutes. With the 3:1 low-power build's targets and the early sign-offs of
releases 1.5 and 1.6 it had taken 38 minutes (2,294 s) alone at 6c049a5, so
those two moved to the release run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the test command, 52 targets, as above
   * - ``make release-run-checks``
     - the early sign-offs of releases 1.0, 1.2, 1.3, 1.5 and 1.6, run in each release
       run instead of CI
   * - ``make model``
     - the protocol models, 19 runs of at most five minutes each (about 13
       minutes in all, outside CI)

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make sim``
     - the testbench runs on the RTL
   * - ``make sim-four-state``
     - the reset run in four states
   * - ``make synth cells``
     - synthesis and the cell count
   * - ``make place``
     - the layout through detailed placement
   * - ``make formal``
     - the proofs of the snoop cache's insert buffer
   * - ``make gds``
     - layout to GDS, with the ECO stage after routing
   * - ``make signoff``
     - the whole sign-off run, then the project's own checks on the same
       layout; the last line says whether the design is signed off
   * - ``make layout-checks``
     - the own checks on the routed layout alone
   * - ``make handoff``
     - GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order,
       IR map and manifest in ``build/handoff``
   * - ``make eco-fault-check``
     - the ECO stage on copies of the routed layout with planted faults

Release 1.1, ECO 1
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco1-layout``
     - ECO 1 on the release 1.0 database, then ``eco1-gds`` and
       ``eco1-final-netlist``
   * - ``make eco1-signoff``
     - the whole sign-off of release 1.1, then the own checks on the ECO
       layout; the same last line as ``make signoff``
   * - ``make eco1-handoff``
     - the hand-off views of release 1.1 in ``build/eco1/handoff``
   * - ``make eco1-sim``, ``make eco1-probes``
     - the patched testbench on the patched RTL, and its defeature run against
       deliberately broken RTL

Release 1.2, the 1.1 GHz grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make grade-gds``
     - the 1.1 GHz grade to GDS, from synthesis of the patched RTL at 0.909 ns
   * - ``make grade-paths``
     - the worst setup path of each class at a saved stage of the grade
       (``GRADE_STAGE=3_place``)
   * - ``make grade-grid-estimate``
     - the grade's static drop on its placed layout, estimated from release
       1.1's power by unit
   * - ``make grade-signoff``
     - the whole sign-off of release 1.2, then the own checks on its layout;
       the same last line as ``make signoff``
   * - ``make grade-handoff``
     - the hand-off views of release 1.2 in ``build/grade/handoff``

Release 1.3, the spare base
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make spares-gds``
     - the spare base to GDS, from the grade's netlist, with the spare groups
       placed after global placement
   * - ``make spares-check``
     - the spare check on the base's final layout (``spares-check-placed`` on
       the placed one, ``spares-check-cases`` on two damaged copies)
   * - ``make spares-grid-estimate``
     - the grid screen on the base's placed layout, from release 1.2's power by
       unit; run it before routing
   * - ``make spares-signoff``
     - the whole sign-off of release 1.3, then the own checks on its layout;
       the same last line as ``make signoff``
   * - ``make spares-handoff``
     - the hand-off views of release 1.3, with the spare-cell list, in
       ``build/spares/handoff``

Release 1.4, ECO 2 on the spare base
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco2-sim``, ``make eco2-probes``
     - the patched testbench of release 1.4 on its patched RTL, and the
       defeature and overrun runs against deliberately broken RTL
   * - ``make eco2-gds``
     - ECO 2 on release 1.3's routed database: the edit, the routing of the
       changed nets with every other net held, the splice and the finish
       (``eco2-edit``, ``eco2-route``, ``eco2-layout`` on the way)
   * - ``make spares-check-change``
     - the spare check with a change's list (``SPARES_CHANGE_DB``,
       ``SPARES_CHANGE_LIST``); ``spares-check-change-cases`` on the lists it
       must refuse
   * - ``make eco2-paths``
     - the worst setup and hold path through each changed net, before and
       after the change, in every mode
   * - ``make eco2-signoff``
     - the whole sign-off of release 1.4, then the own checks on its layout;
       the same last line as ``make signoff``
   * - ``make eco2-handoff``
     - the hand-off views of release 1.4, with the used and free spares and
       the masks that change, in ``build/eco2/handoff``

Release 1.5, the 3:1 derivative
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make wide-gds``
     - the 3:1 derivative to GDS, from release 1.4's synthesized netlist, with
       its own pins, floorplan, grid and 30 spare groups (``wide-place`` and
       ``wide-final-netlist`` on the way)
   * - ``make wide-layout-check``
     - the floorplan and scan check of the derivative's placed layout against
       its 3:1 outline and its bump row
   * - ``make wide-paths``, ``make wide-density``
     - the worst setup path of each class at a saved stage of the derivative
       (``WIDE_STAGE=3_place``), and the density of each region of its placed
       layout
   * - ``make wide-grid-estimate``
     - the grid screen on the derivative's placed layout, from release 1.4's
       power by unit; run it after release 1.4's sign-off and before routing
   * - ``make wide-spares-check``
     - the spare check on the derivative's final layout with its own spare
       list (``wide-spares-check-placed`` on the placed one,
       ``wide-spares-check-cases`` on damaged layouts and lists)
   * - ``make wide-placed-equivalence``, ``make wide-early``
     - the derivative's placed netlist, spares included, against release 1.4's
       patched RTL, and the early sign-off on its placed DEF
   * - ``make wide-signoff-timing``
     - sign-off's slack, electrical and clocks checks on the derivative's
       routed layout
   * - ``make wide-signoff``
     - the whole sign-off of release 1.5, then the own checks on its layout;
       the same last line as ``make signoff``
   * - ``make wide-handoff``
     - the hand-off views of release 1.5, with the spare-cell list, in
       ``build/wide/handoff``

Release 1.6, the low-power build
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make lowpower-sources``, ``make lowpower-sim``
     - release 1.4's sources with the clock-gate patch in
       ``build/lowpower/src``, and every bench run on them
   * - ``make lowpower-activity``, ``make lowpower-synth``
     - the peak workload's port dump, and the synthesis with a power weight
       (``LOWPOWER_WEIGHT``, 0.1) and the dump's activity
   * - ``make lowpower-gds``
     - the build to GDS in release 1.3's floorplan with the router's power
       pricing and power recovery (``lowpower-place`` and
       ``lowpower-final-netlist`` on the way). ``LOWPOWER_ROOT`` puts a trial
       in a folder of its own, and ``LOWPOWER_POWER_TEST=``,
       ``LOWPOWER_RECOVER=0`` and ``LOWPOWER_WEIGHT=0`` leave a lever out
   * - ``make lowpower-power``, ``make lowpower-budget``
     - sign-off's power alone on the routed layout, with its own ``--out``
       (``LOWPOWER_POWER_OUT``), and the budget of that run by kind, unit and
       register group against release 1.4's
   * - ``make lowpower-proofs``, ``make lowpower-proofs-bad``, ``make
       lowpower-formal``
     - the proofs of each changed unit against its released self, their
       failure on a patch with a wrong valid, and the insert-buffer proof on
       the patched units
   * - ``make lowpower-wrap-check``, ``make lowpower-wrap-check-mutant``
     - the wrap tracker's proof, and its failure on the mutant with the row
       write inverted
   * - ``make lowpower-four-state``, ``make lowpower-four-state-cases``
     - the reset run in four states with the probe on the new gates' enables,
       and the probe's refusal of an unknown enable
   * - ``make lowpower-layout-check``, ``make lowpower-gate-enable-placed``,
       ``make lowpower-gate-enable-cases``, ``make
       lowpower-spares-check-placed``
     - the floorplan check, the clock gates' test enable and its damaged
       copies, and the spare check, on the placed layout
   * - ``make lowpower-synth-equivalence``, ``make
       lowpower-placed-equivalence``, ``make lowpower-early``
     - the synthesized and placed netlists against the patched RTL, and the
       early sign-off
   * - ``make lowpower-paths``, ``make lowpower-signoff-timing``
     - the worst setup path of each class at a saved stage
       (``LOWPOWER_STAGE``), and sign-off's slack, electrical and clocks
       checks
   * - ``make lowpower-signoff``, ``make lowpower-handoff``
     - the whole sign-off of release 1.6 and the own checks on its layout, and
       its hand-off views in ``build/lowpower/handoff``

Release 1.7, the low-power build in the 3:1 outline
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make wide-lowpower-synth``, ``make wide-lowpower-synth-equivalence``
     - release 1.6's synthesis of the clock-gated RTL in the build's own
       folder, with a power weight of 1 (``WIDE_LOWPOWER_WEIGHT``), and its
       netlist against the RTL
   * - ``make wide-lowpower-gds``
     - the build to GDS in release 1.5's floorplan with its own grid and
       placement guides and release 1.6's power settings
       (``wide-lowpower-place`` and ``wide-lowpower-final-netlist`` on the
       way). ``WIDE_LOWPOWER_ROOT`` puts a trial in a folder of its own
   * - ``make wide-lowpower-balance-trial``
     - the same layout with the range compares' leaf balance after the tree,
       in ``build/wide_lowpower_balance``, and its paths by class
   * - ``make wide-lowpower-layout-check``, ``make
       wide-lowpower-gate-enable-placed``, ``make
       wide-lowpower-spares-check-placed``
     - the floorplan check against release 1.5's outline, the clock gates'
       test enable and the spare check, on the placed layout
   * - ``make wide-lowpower-placed-equivalence``, ``make wide-lowpower-early``,
       ``make wide-lowpower-ci``
     - the placed netlist against the RTL, the early sign-off, and sign-off's
       lock and design checks
   * - ``make wide-lowpower-grid-estimate``
     - the grid screen on the placed layout at 1.25 times the peak, held to
       2.2%, with the build's own sign-off table or another
       (``WIDE_LOWPOWER_GRID_POWER``)
   * - ``make wide-lowpower-paths``, ``make wide-lowpower-latency``, ``make
       wide-lowpower-signoff-timing``
     - the worst setup path of each class at a saved stage
       (``WIDE_LOWPOWER_STAGE``), its launch and capture latencies on a
       routed stage, and sign-off's slack, electrical and clocks checks
   * - ``make wide-lowpower-power``, ``make wide-lowpower-budget``
     - sign-off's power alone on the routed layout, and its budget against
       release 1.5's (``WIDE_LOWPOWER_BUDGET_BASE``)
   * - ``make wide-lowpower-signoff``, ``make wide-lowpower-handoff``
     - the whole sign-off of release 1.7 and the own checks on its layout,
       with the IR map held to 2.2%, and its hand-off views in
       ``build/wide_lowpower/handoff``

Hand-off manifest
-----------------

Every hand-off target ends with ``manifest.txt``, which lists each view with
its generator, size and SHA-256, the commit, the routed database and the
sign-off run that the IR map shows. Name the layout run on the command line,
for example ``make wide-handoff HANDOFF_RUN="layout run w2"``. Without a name
the manifest names the layout by the SHA-256 of its final DEF, labelled
``final DEF SHA-256``, with the first 12 digits, as the run records quote
them, and the whole hash.

The committed hand-off text views are in ``handoff/`` (releases 1.0 and 1.1,
which are equal), ``handoff/1100mhz/`` (release 1.2),
``handoff/1100mhz_spares/`` (release 1.3, with the spare-cell list),
``handoff/1100mhz_eco2/`` (release 1.4, with the used and free spares and the
masks that change), ``handoff/1100mhz_wide/`` (release 1.5, with the
spare-cell list), ``handoff/1100mhz_lowpower/`` (release 1.6, with the
spare-cell list) and ``handoff/1100mhz_wide_lowpower/`` (release 1.7, with
the spare-cell list). The manifest names the routed database and the sign-off
folder by their paths in the repository. ``handoff/README.rst`` names each view's generator.

Pictures and IR maps
--------------------

The layout pictures are drawn by ``make layout-picture``, ``make
grade-picture``, ``make spares-picture``, ``make eco2-picture``, ``make
wide-picture``, ``make lowpower-picture`` and ``make wide-lowpower-picture``, with ``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py``. The IR maps at 1.25 times peak are drawn by
``scripts/ir_map.py``, and each names its run under the map.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File in ``doc/``
     - Drawn from
   * - ``layout.png``
     - the release 1.1 layout
   * - ``layout_1100mhz.png``
     - the release 1.2 layout
   * - ``layout_1100mhz_spares.png``
     - the release 1.3 layout (spare run s2)
   * - ``layout_1100mhz_eco2.png``
     - the release 1.4 layout (ECO run e2-6, the same DEF as the release
       run's)
   * - ``layout_1100mhz_wide.png``
     - the release 1.5 layout (layout run w1, the same DEF as the release
       run's w2)
   * - ``layout_1100mhz_lowpower.png``
     - the release 1.6 layout (layout run lp2, the same DEF as the release
       run's lp3)
   * - ``layout_1100mhz_wide_lowpower.png``
     - the release 1.7 layout (layout run wl4)
   * - ``ir_map_release_1_0_*.png``
     - sign-off run signoff-5
   * - ``ir_map_release_1_1_*.png``
     - signoff-7
   * - ``ir_map_release_1_2_*.png``
     - signoff-10
   * - ``ir_map_release_1_3_*.png``
     - signoff-18
   * - ``ir_map_release_1_4_*.png``
     - signoff-20
   * - ``ir_map_release_1_5_*.png``
     - signoff-28's drop, the release run's
   * - ``ir_map_release_1_6_*.png``
     - signoff-36's drop, the release run's
