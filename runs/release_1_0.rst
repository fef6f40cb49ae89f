Release run 1.0: layout run 17 and sign-off run 5
=================================================

Commit 4b716ed was cloned into an empty folder beside the frozen limits,
with an empty build folder. ``make signoff SIGNOFF_ARGS=--release`` rebuilt
synthesis and layout run 17, ran the command with the release bars and then
the project's own checks on the same layout. ``make handoff
HANDOFF_RUN="layout run 17"`` then built and checked every view. Sign-off and the
own checks took 37 minutes on 8 threads, and the views half a minute.

The ECO stage found nothing to repair and passed the routed layout through
unchanged. Layout run 17 gave the same final DEF as layout run 16 (SHA-256 beginning
0f726959f3fc), so the figures match sign-off run 4, and the record check
compared the figures with ``runs/signoff.csv`` and passed (18 items).

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  crossings    6 of 6 items passed, 238 s
    PASS  macros       7 of 7 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   19 of 19 items passed, 412 s
    PASS  slack        54 of 54 items passed, 417 s
    PASS  corners      14 of 14 items passed, 417 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  routing      5 of 5 items passed, 801 s
    PASS  equiv        6 of 6 items passed, 898 s
    PASS  bench        14 of 14 items passed, 906 s
    PASS  gatesim      22 of 22 items passed, 931 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  power        3 of 3 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1029 s
    PASS  exceptions   3 of 3 items passed, 1044 s
    PASS  constrained  26 of 26 items passed, 1045 s
    PASS  clocks       15 of 15 items passed, 1045 s
    PASS  sdc          29 of 29 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1055 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpine_sf: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars passed with nothing pending. Memory BIST, with the test of
planted macro faults, passed on the final netlist in the gate-level runs, from
three random start states and from all ones::

    final/test=bist: passes from seed1, seed2, seed3, ones
    final/test=bist_fault,sram_fault=slice_2_.u_snoop_cache,fault_macr: passes from seed1, seed2, seed3, ones
    final/test=bist_fault,sram_stuck0=slice_0_.u_snoop_cache.u_fill_co: passes from seed1, seed2, seed3, ones

Own checks
----------

::

    floorplan and scan, placed           PASS build/checks/layout-check.log
    floorplan and scan, final            PASS build/checks/floorplan-final.log
    scan shift, every chain              PASS build/checks/scan-shift.log
    four-state reset, final netlist      PASS build/checks/sim-four-state-netlist.log
    clock skew at port registers         PASS build/checks/clock-skew.log
    IR map at 1.25 times peak            PASS build/checks/ir-map.log
    SLVT share                           PASS build/checks/slvt-share.log
    Own checks: 7 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 7 own checks pass)

Hand-off
--------

::

    HANDOFF CHECK PASS: 18 checks
    manifest: layout: orpine_sf.gds, 55163376 bytes
    manifest: abstract: orpine_sf.lef, 63721 bytes
    manifest: netlist: orpine_sf.v, 4678999 bytes
    manifest: parasitics: orpine_sf.spef, 46878912 bytes
    manifest: constraints, func: orpine_sf_func.sdc, 208422 bytes
    manifest: constraints, shift: orpine_sf_shift.sdc, 208440 bytes
    manifest: constraints, capture: orpine_sf_capture.sdc, 208425 bytes
    manifest: timing, slow: orpine_sf_slow.lib, 1096443 bytes
    manifest: timing, typical: orpine_sf_typical.lib, 1097129 bytes
    manifest: timing, fast: orpine_sf_fast.lib, 1082717 bytes
    manifest: pin order: orpine_sf_pins.csv, 19099 bytes
    manifest: IR map: drop.txt, 1397 bytes
    manifest: IR map: regions.csv, 5643 bytes
    manifest: IR map: VDD.png, 43777 bytes
    manifest: IR map: VSS.png, 43764 bytes

What was not run or not judged
------------------------------

The drc deck ran on 36 of the die's 162 windows and did not judge the markers
of the 13 rules that stock blocks also break. LVS traced metal and vias to the
cells' pins without device extraction. The rtl check rests 60 stream score
registers on random cycles. Timing through the macros uses their typical-only
view, and power and drop count 2 mW a macro, so those figures are estimates.
No ATPG pattern set was made.
