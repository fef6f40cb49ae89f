Release run 1.2: grade run g1 rebuilt, sign-off runs 10 to 12
=============================================================

Commit 288409b was cloned into an empty folder beside the frozen limits, with
an empty build folder. ``make grade-signoff SIGNOFF_ARGS=--release`` rebuilt
the release 1.0 synthesis and layout, ECO 1 on it (release 1.1), and then the
1.1 GHz grade from the synthesis of the patched RTL at 0.909 ns to GDS, and
ran the command with ``signoff/orpine_sf_1100mhz.toml`` and the release bars
(sign-off run signoff-10), then the project's own checks on the grade's
layout. ``make grade-handoff`` then built and checked every view of release
1.2. Last, ``make eco1-signoff`` (signoff-11) and ``make signoff``
(signoff-12), both with ``--release``, ran the release 1.1 and 1.0
configurations from the same checkout. All four steps ran one after the other
on 8 threads and took 2 hours and 5 minutes in all.

The three final layouts equal those of the development runs: release 1.0's
DEF has the SHA-256 beginning 0f726959f3fc (as layout runs 16 to 18), release
1.1's 7720816b7821 (as ECO runs eco1-3 and eco1-4), and the grade's
0dadf0f3c1e6 (as grade run g1). The record check therefore compared the grade's
figures with those that signoff-9 wrote and passed.

Grade sign-off
--------------

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz.toml -j 8 --release
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  macros       7 of 7 items passed, 235 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  crossings    6 of 6 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  routing      5 of 5 items passed, 630 s
    PASS  coverage     3 of 3 items passed, 631 s
    PASS  electrical   19 of 19 items passed, 645 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  slack        54 of 54 items passed, 656 s
    PASS  corners      14 of 14 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 751 s
    PASS  power        3 of 3 items passed, 763 s
    PASS  bench        15 of 15 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  gatesim      24 of 24 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  exceptions   3 of 3 items passed, 1367 s
    PASS  constrained  26 of 26 items passed, 1368 s
    PASS  clocks       15 of 15 items passed, 1368 s
    PASS  sdc          29 of 29 items passed, 1368 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpine_sf_1100mhz: 31 passed; not applicable: antenna, levels, faults

The own checks on the grade's layout followed, and the last lines were::

    Own checks: 6 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 6 own checks pass)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check
     - Result on the grade's layout
   * - Floorplan and scan, final
     - PASSED; utilization 56.8% reported, release 1.1's outline, macros and
       pins, eight chains traced
   * - Scan shift, every chain
     - SCAN SHIFT PASS; chains of 1,017 and 1,018 flip-flops, each output
       repeating its input after as many cycles
   * - Four-state reset, final netlist
     - BENCH PASS with release 1.1's patched testbench at 0.909 ns, no
       control output unknown after reset
   * - Clock skew at port registers
     - CLOCK SKEW PASS; worst port register 13.0 ps from the mean at the
       slow corner and 9.1 ps at the fast, against 45.45 ps
   * - IR map at 1.25 times peak
     - IR MAP PASS; VDD 13.7 mV (1.95%), VSS 15.8 mV (2.25%), against 3%
   * - SLVT share
     - 712 SLVT cells, 2.1%, against 28%

Memory BIST passed on the grade's netlist in sign-off's gate-level runs
(gatesim, 24 of 24). The build of all three layouts, the grade's sign-off and
its own checks took 48 minutes.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (ECO run eco1-4, sign-off
run signoff-7), release 1.2's those of signoff-10 and of the own checks that
followed it. Slacks are sign-off's worst in each mode and corner. Power and
drop rest on the macro estimate (2 mW a macro at 1.0 GHz, 2.2 mW at 1.1 GHz),
and every path through a macro is timed on its typical-only view with a 10%
derate, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1, 1.0 GHz
     - Release 1.2, 1.1 GHz
   * - Setup slack, func, SS / TT / FF (ps)
     - +39.1 / +186.1 / +256.3
     - +18.1 / +128.4 / +186.2
   * - Setup slack, capture, SS / TT / FF (ps)
     - +39.1 / +186.1 / +256.3
     - +18.1 / +128.4 / +186.2
   * - Setup slack, shift, SS / TT / FF (ps)
     - +84.9 / +291.8 / +404.7
     - +59.2 / +285.1 / +403.6
   * - Hold slack, every mode, SS / TT / FF (ps)
     - +23.9 / +15.7 / +11.7
     - +28.6 / +18.1 / +11.1
   * - Port-register skew, slow corner (own check), bar
     - 8.9 ps, bar 50 ps
     - 13.0 ps, bar 45.45 ps
   * - Port-register skew, sign-off's figure
     - 8.9 ps
     - 13.3 ps
   * - Mean clock arrival at the port registers, SS / TT / FF (ps)
     - 258.6 / 181.8 / 138.9
     - 257.8 / 182.2 / 139.8
   * - Clock skew at all registers, sign-off
     - 19.6 ps
     - 25.3 ps
   * - Power at the peak workload
     - 31.46 mW
     - 34.71 mW
   * - of which macros: estimate, Liberty leakage
     - 16.00 mW, 1.03 mW
     - 17.60 mW, 1.03 mW
   * - of which standard cells
     - 14.42 mW
     - 16.08 mW
   * - Standard-cell leakage, SLVT / RVT / LVT
     - 15.2 uW: 8.0 / 4.8 / 2.4 uW
     - 17.5 uW: 9.9 / 4.8 / 2.8 uW
   * - Standard-cell leakage, share of all power, of the cells' power
     - 0.05%, 0.11%
     - 0.05%, 0.11%
   * - Static drop at the peak, worst rail (sign-off ir)
     - 1.44%
     - 1.80%
   * - Static drop at 1.25 times peak (own IR map)
     - 1.69% VDD, 1.80% VSS
     - 1.95% VDD, 2.25% VSS
   * - Utilization, placed and final
     - 55.5%, 56.7%
     - 55.5%, 56.8%
   * - Standard-cell area, final
     - 5,723 um2
     - 5,746 um2
   * - Cells in the final netlist, without taps and fill
     - 34,268
     - 33,828
   * - RVT, LVT, SLVT cells
     - 31,735 (92.6%), 1,875 (5.5%), 658 (1.92%)
     - 30,581 (90.4%), 2,535 (7.5%), 712 (2.1%)
   * - Buffers, of which delay cells
     - 2,957, 697
     - 3,115, 713
   * - Hold buffers inserted by repair, after the tree and at global route
     - 316 and 318
     - 361 and 513
   * - Scan chains
     - 1,017 to 1,019 flip-flops, chain 4 1,019
     - 1,017 or 1,018 flip-flops
   * - Logic cells of the synthesized netlist, own count and sign-off's
     - 29,889 and 29,898
     - 29,364 and 29,373

The power rows are from the per-instance table of each run's power check
(``power/instances.tsv``), split by ``scripts/power_split.py``, whose total equals the power
check's own (34.705 and 31.455 mW). The leakage of 1.05 mW given
in this record before was the macros' Liberty leakage, 1.03 mW for the eight,
with the standard cells' 17 uW or less, so the shares of 3.0% to 3.3% of all
power and 6.5% to 7.3% of the cells' power that it gave were the macros'. The
release 1.1 column reads the table of signoff-11, which timed and measured
release 1.1's unchanged layout from the release 1.2 checkout and gave the same
31.46 mW.

The clock arrival row is sign-off's mean clock arrival over the port
registers (416 in release 1.2, 413 in release 1.1), which its clocks check
gives with each corner's port-skew item (``port_skew/func/TT/clk`` and so on)
and as the figures ``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and
``_FF_ns``, which are not among the recorded figures. Signoff-10's report is
not kept, because every run empties its folder, so release 1.2's figures were
read again from the report of signoff-14, which signed off the same layout
(DEF 0dadf0f3c1e6) from the release 1.3 checkout: 0.25784, 0.18217 and
0.13980 ns, the same in every mode. The TT figure, 182.2 ps, therefore
stands. The release 1.1 column is the same figure of the release 1.1
configuration, which signoff-16 gives again on the unchanged layout.

The cell counts by threshold voltage, buffers and delay cells are from
``scripts/cell_count.py`` on each final netlist; its delay-cell count was
added after commit 288409b and was run on the same netlists. The hold buffers
inserted by repair are from the flow's logs of layout runs 18 (release 1.0,
which release 1.1 keeps) and g1.

Hand-off and the earlier releases
---------------------------------

``make grade-handoff HANDOFF_RUN="release 1.2 run, sign-off run
signoff-10"`` built the 15 views in 37 seconds and ended with ``HANDOFF CHECK
PASS: 18 checks``. The abstract and the pin order are byte for byte those of
release 1.1 (``handoff/``), and the committed copies in ``handoff/1100mhz/``
were compared again by sign-off's rebuilt check. The constraints differ in
the period of func and capture and in the reference pins, and the GDS,
netlist, SPEF, Liberty views and IR map are the grade's own.

From the same checkout, the two earlier configurations ran with
``--release`` and their own checks, one after the other:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Release
     - Sign-off run
     - Result
   * - 1.1
     - signoff-11
     - ``make eco1-signoff``: SIGNOFF PASS orpine_sf_eco1, 31 passed (frozen,
       goals and record among them), all 6 own checks pass, last line
       "orpine_sf: SIGNED OFF"; 40 minutes
   * - 1.0
     - signoff-12
     - ``make signoff``: SIGNOFF PASS orpine_sf, 30 passed (record among
       them), all 7 own checks pass, last line "orpine_sf: SIGNED OFF"; 36
       minutes

Neither built a layout again, since the grade's sign-off had built theirs
first, and both compared their figures with the records of their own release
runs and passed.

What was not judged
-------------------

The figures through the macros, the power and the drop are estimates, as
above. The rtl check rests 60 stream score registers on 20,000 random cycles
and compares with ``scan_en`` at 0. The drc deck ran on 36 of the die's 162
windows, and the markers of the 12 rules that stock blocks break too were not
judged. LVS traced metal and vias to the cells' pins without extracting
devices, and the macros are black boxes. No ATPG pattern set was made. The
early drop estimate of the grade (record grade_01) is a screen, not a bound.
The clock skew check read the flow's extraction of the grade's layout, not
sign-off's.
