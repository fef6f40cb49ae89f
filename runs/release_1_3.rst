Release run 1.3: spare run s1 rebuilt, sign-off runs 14 to 18
=============================================================

Commit 7b4e4f6 was cloned into an empty folder beside the frozen limits, with
an empty build folder, and these steps ran one after the other on 8 threads:

#. ``make grade-signoff SIGNOFF_ARGS=--release`` rebuilt release 1.0's
   synthesis and layout, ECO 1 on it (release 1.1) and the 1.1 GHz grade
   (release 1.2), and signed off release 1.2 again (sign-off run signoff-14),
   then ran its own checks.
#. ``make spares-grid-estimate`` placed the spare base and ran the grid screen
   on its placed layout, at 23:46:35 UTC, when the base had not been routed:
   its results folder held ``3_place.odb`` and no later stage.
#. ``make spares-signoff SIGNOFF_ARGS=--release`` routed the base and ran the
   command with ``signoff/orpine_sf_1100mhz_spares.toml`` and the release bars
   (signoff-15), then the base's seven own checks.
#. ``make spares-handoff`` built and checked every view, then stopped at its
   last step, the manifest (see Hand-off).
#. ``make eco1-signoff`` (signoff-16) and ``make signoff`` (signoff-17), both
   with ``--release``, ran the release 1.1 and 1.0 configurations from the same
   checkout.
#. The clone was checked out at 67cbed6, which mends the manifest step and
   changes nothing else, and ``make spares-signoff SIGNOFF_ARGS=--release``
   (signoff-18) and ``make spares-handoff`` ran again on the same layout.

Steps 1 to 5 took 2 hours and 51 minutes, and step 6 took 27 minutes. Commit
67cbed6 is release 1.3.

The four final layouts equal those of the development runs, byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - SHA-256 of the final DEF, first 12 digits
     - As in
   * - Release 1.0
     - 0f726959f3fc
     - layout runs 16 to 18, release runs 1.0 to 1.2
   * - Release 1.1
     - 7720816b7821
     - ECO runs eco1-3 and eco1-4, release runs 1.1 and 1.2
   * - Release 1.2
     - 0dadf0f3c1e6
     - grade runs g1 and g2
   * - Release 1.3
     - dc5cb7315ba2
     - spare run s1

The rebuild of the base is spare run s2, and step 6 built nothing again. Because its layout equals s1's, the
record check compared the base's figures with those that signoff-13 wrote and
passed.

Sign-off of the base
--------------------

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz_spares.toml -j 8 --release   (signoff-15)
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  size         2 of 2 items passed, 116 s
    PASS  structure    6 of 6 items passed, 131 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  macros       7 of 7 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  frozen       4 of 4 items passed, 346 s
    PASS  crossings    6 of 6 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 542 s
    PASS  electrical   19 of 19 items passed, 551 s
    PASS  parasitics   3 of 3 items passed, 554 s
    PASS  slack        54 of 54 items passed, 562 s
    PASS  corners      14 of 14 items passed, 562 s
    PASS  bench        15 of 15 items passed, 581 s
    PASS  routing      5 of 5 items passed, 862 s
    PASS  power        3 of 3 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 912 s
    PASS  coverage     3 of 3 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  exceptions   3 of 3 items passed, 1296 s
    PASS  constrained  26 of 26 items passed, 1298 s
    PASS  clocks       15 of 15 items passed, 1298 s
    PASS  sdc          29 of 29 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 1387 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpine_sf_1100mhz_spares: 31 passed; not applicable: antenna, levels, faults

Signoff-18 at 67cbed6 gave the same verdict and figures (``SIGNOFF PASS
orpine_sf_1100mhz_spares: 31 passed; not applicable: antenna, levels, faults``,
the same 16 figures, and all 7 own checks passing).
``signoff/pending`` was empty, and ``[frozen]`` held ports, pins, pin order
and outline against release 1.2's final layout, which step 1 had rebuilt.
Equiv and rtl compared the final netlist, spares included, with the grade's
synthesis and the patched RTL and raised nothing on the spares. The own checks
followed, and the last lines were::

    Own checks: 7 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 7 own checks pass)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check
     - Result on the base's layout
   * - Spare cells, final
     - SPARE CHECK PASS; 23 groups, 414 cells of the specified mix, every
       gate input on its group's tie net, no spare output loaded, gates and
       ties ``dont_touch`` in the layout database, the 46 flip-flops with D
       tied, on a chain and sinks of the tree; reach 24.25 um worst and 17.77
       um at the 95th percentile, against 26.0 and 19.0 um
   * - Floorplan and scan, final
     - PASSED; utilization 57.2% reported, release 1.2's outline, macros and
       pins, eight chains of 1,023 (six) and 1,024 (two) flip-flops traced
   * - Scan shift, every chain
     - SCAN SHIFT PASS; each output repeats its input after as many cycles as
       the chain is long
   * - Four-state reset, final netlist
     - BENCH PASS with release 1.1's patched testbench at 0.909 ns, no
       control output unknown after reset
   * - Clock skew at port registers
     - CLOCK SKEW PASS on signoff-15's parasitics; worst port register 13.3
       ps from the mean at the slow corner and 5.3 ps at the fast, against
       45.45 ps
   * - IR map at 1.25 times peak
     - IR MAP PASS; VDD 13.9 mV (1.98%), VSS 16.2 mV (2.32%), against 3%
   * - SLVT share
     - 808 SLVT cells of 34,370, 2.35%, against 28%

Memory BIST passed on the base's final netlist in sign-off's gate-level runs
(gatesim, 24 of 24, the BIST and BIST-fault runs among them). The base's
sign-off and own checks took 47 minutes, its routing included. The grid screen
of step 2 read 1.45% on VDD and 1.47% on VSS at 1.25 times peak, against the
routed layout's 1.98% and 2.32%.

Against release 1.2
-------------------

Release 1.2's figures are those of signoff-14, which gave the same figures as
signoff-10 on the same layout, and release 1.3's those of signoff-15 and the
own checks that followed. Slacks are sign-off's worst in each mode and corner.
Power and drop rest on the macro estimate of 2.2 mW a macro, and every path
through a macro is timed on its typical-only view with a 10% derate, so those
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, func and capture, SS / TT / FF (ps)
     - +18.1 / +128.4 / +186.2
     - +26.6 / +133.5 / +189.2
   * - Setup slack, shift, SS / TT / FF (ps)
     - +59.2 / +285.1 / +403.6
     - +66.8 / +281.7 / +404.8
   * - Hold slack, every mode, SS / TT / FF (ps)
     - +28.6 / +18.1 / +11.1
     - +27.5 / +17.6 / +10.6
   * - Port-register skew, slow corner (own check), bar
     - 13.3 ps, bar 45.45 ps
     - 13.3 ps, bar 45.45 ps
   * - Port-register skew, sign-off's figure
     - 13.3 ps
     - 11.4 ps
   * - Clock latency, SS (sign-off) and FF (own check's mean)
     - 257.8 and 139.8 ps
     - 256.9 and 137.1 ps
   * - Sinks of the clock net, at the tree's build
     - 8,156
     - 8,202
   * - Clock skew at all registers, sign-off
     - 25.3 ps
     - 27.2 ps
   * - Power at the peak workload
     - 34.71 mW
     - 34.75 mW
   * - of which macros: estimate, Liberty leakage
     - 17.60 mW, 1.03 mW
     - 17.60 mW, 1.03 mW
   * - of which standard cells, of it the clock tree
     - 16.07 mW, 3.01 mW
     - 16.12 mW, 3.02 mW
   * - Standard-cell leakage, SLVT / RVT / LVT
     - 17.5 uW: 9.9 / 4.8 / 2.8 uW
     - 18.4 uW: 10.5 / 4.8 / 3.2 uW
   * - Standard-cell leakage, share of all power, of the cells' power
     - 0.05%, 0.11%
     - 0.05%, 0.11%
   * - Spare cells' power, of it leakage
     - none
     - 63.8 uW, 0.18 uW
   * - Static drop at the peak, worst rail (sign-off ir)
     - 1.80%
     - 1.86%
   * - Static drop at 1.25 times peak (own IR map)
     - 1.95% VDD, 2.25% VSS
     - 1.98% VDD, 2.32% VSS
   * - Utilization, placed and final
     - 55.5%, 56.8%
     - 55.9%, 57.2%
   * - Standard-cell area, final
     - 5,746 um2
     - 5,794 um2
   * - Cells in the final netlist, without taps and fill
     - 33,828
     - 34,370, of which 414 spares
   * - RVT, LVT, SLVT cells
     - 30,581 (90.4%), 2,535 (7.5%), 712 (2.1%)
     - 30,712 (89.4%), 2,850 (8.3%), 808 (2.35%)
   * - Buffers, of which delay cells
     - 3,115, 713
     - 3,271 (23 spares), 733
   * - Hold buffers inserted by repair, after the tree and at global route
     - 361 and 513
     - 383 and 518
   * - Spare groups, cells, area
     - none
     - 23, 414 (69 LVT, 345 RVT), 48.3 um2
   * - Distance from a logic cell to its nearest group, worst and 95th
       percentile
     - none
     - 24.25 and 17.77 um
   * - Scan chains
     - 1,017 or 1,018 flip-flops
     - 1,023 or 1,024 flip-flops, 46 spares among them
   * - Logic cells of the synthesized netlist, own count and sign-off's
     - 29,364 and 29,373
     - the same netlist

The power rows come from ``scripts/power_split.py`` on each run's power table,
the spare cells' row with ``--prefix spare_g``. The cell counts are from
``scripts/cell_count.py`` on each final netlist, the sinks and hold buffers
from the flow's logs of grade run g2 and spare run s2.

Not judged
----------

- No metal-only change was made on the base, so the spares' use, a spare
  register's hold path as the specification derives it, and a ``[frozen]``
  table that keeps ``base_layers`` are untried.
- The spare gates are checked by connection only. They are outside every
  simulation's observed outputs, since their outputs are open, and the spare
  flip-flops are seen only in the scan shift.
- The dont_touch flags were read from the final layout database. No step after
  the flow was checked to keep them, and a DEF written from the layout does not
  carry them.
- The standing weaknesses of release 1.2 (the macro's typical-only view and
  estimated power, the score registers on random cycles in the rtl check, the
  DRC deck on sampled windows, LVS without devices, the one mutant proved
  unreachable, no ATPG pattern set) stand for release 1.3 too.

Hand-off and the earlier releases
---------------------------------

At 7b4e4f6, ``make spares-handoff`` built the 16 views and ended its check
with ``HANDOFF CHECK PASS: 18 checks``, but the manifest that follows stopped:
the comma in the spare list's entry split the arguments of the make function
that adds it, and the manifest script got a broken command line. Commit
67cbed6 gives the entry a variable of its own. At 67cbed6, after signoff-18,
``make spares-handoff HANDOFF_RUN="release 1.3 run, sign-off run
signoff-18"`` ended with ``HANDOFF CHECK PASS: 18 checks`` and wrote the manifest of 16 views. The
abstract and the pin order are byte for byte those of release 1.2
(``handoff/1100mhz/``), and the committed copies in ``handoff/1100mhz_spares/``
were compared again by sign-off's rebuilt check, the spare-cell list among
them. The constraints differ only in the reference pins of the port budgets,
and the GDS, netlist, SPEF, Liberty views and IR map are the base's own.

From the same checkout at 7b4e4f6, release 1.2 and the two earlier
configurations ran with ``--release`` and their own checks. The own clock-skew
check of each now read that configuration's own sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Release
     - Sign-off run
     - Result
   * - 1.2
     - signoff-14
     - ``make grade-signoff``: SIGNOFF PASS orpine_sf_1100mhz, 31 passed
       (frozen, goals and record among them), all 6 own checks pass, last line
       "orpine_sf: SIGNED OFF"; port-register skew 13.3 ps on signoff-14's
       parasitics (13.0 ps on the flow's in signoff-10); 46 minutes with the
       rebuild of the three layouts
   * - 1.1
     - signoff-16
     - ``make eco1-signoff``: SIGNOFF PASS orpine_sf_eco1, 31 passed, all 6
       own checks pass, last line "orpine_sf: SIGNED OFF"; port-register skew
       8.9 ps; 42 minutes
   * - 1.0
     - signoff-17
     - ``make signoff``: SIGNOFF PASS orpine_sf, 30 passed (record among
       them), all 7 own checks pass, last line "orpine_sf: SIGNED OFF"; 34
       minutes

Each compared its figures with the records of its own release run and passed.
