Release run 1.6: layout run lp3, sign-off runs 36 to 38
=======================================================

Commit f1ee076 was cloned into an empty folder beside the frozen limits, with
an empty build folder, and these steps ran on 8 threads a sign-off and 6 a
layout. The lock's files equalled the clone's (``rsync`` dry run: no
difference).

#. ``make lowpower-signoff SIGNOFF_ARGS=--release``, alone, from the empty
   build folder: it built ECO 1's and ECO 2's sources, release 1.2's
   synthesis, release 1.3's layout and ECO 2 on it (release 1.4's final
   layout, which the ``[frozen]`` check starts from), the build's patched
   sources, the workload's port dump, its synthesis, its layout (layout run
   lp3), the final netlist and the hand-off text views, ran the command with
   ``signoff/orpine_sf_1100mhz_lowpower.toml`` and the release bars
   (signoff-36), then the eight own checks.
#. Once signoff-36's command had ended, and while its own checks ran, ``make
   gds eco1-gds grade-gds wide-gds`` with their final netlists rebuilt releases
   1.0, 1.1, 1.2 and 1.5 in the same checkout.
#. ``make lowpower-handoff`` built, checked and listed every view.
#. ``make eco2-signoff`` and ``make wide-signoff``, each with ``--release``,
   signed off releases 1.4 and 1.5 again (signoff-37 and signoff-38), the
   second started when the first's command had ended and its own checks had
   begun.
#. ``make early grade-early spares-early``, the checks that moved from CI to
   the release run, on the placed layouts of releases 1.0, 1.2 and 1.3.

A CI dry run ran beside it in another fresh clone (below).

The seven final layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - SHA-256 of the final DEF, first 12 digits
     - As in
   * - Release 1.0
     - 0f726959f3fc
     - layout runs 16 to 18, release runs 1.0 to 1.5
   * - Release 1.1
     - 7720816b7821
     - ECO runs eco1-3 and eco1-4, release runs 1.1 to 1.5
   * - Release 1.2
     - 0dadf0f3c1e6
     - grade runs g1 and g2, release runs 1.3 to 1.5
   * - Release 1.3
     - dc5cb7315ba2
     - spare runs s1 and s2, release runs 1.4 and 1.5
   * - Release 1.4
     - fde54c9e7634
     - ECO runs e2-6 and e2-7, release run 1.5
   * - Release 1.5
     - 4c33a0448ad7
     - layout runs w1 and w2
   * - Release 1.6
     - eaf6d3f47cf2
     - layout run lp2 (record lowpower_01); this run is lp3

Sign-off of the low-power build
-------------------------------

The make call began at 19:28:27 UTC and the sign-off command's verdict came
at 20:03:08. Its lines, without their times and notes:

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz_lowpower.toml -j 8 --release   (signoff-36)
    PASS  rebuilt      6 of 6 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        54 of 54 items passed
    PASS  crossings    6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       15 of 15 items passed
    PASS  sdc          29 of 29 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS orpine_sf_1100mhz_lowpower: 31 passed; not applicable: antenna, levels, faults

    spare cells, final                   PASS
    floorplan and scan, final            PASS
    clock gates' test enable, final      PASS
    scan shift, every chain              PASS
    four-state reset, final netlist      PASS
    clock skew at port registers         PASS
    IR map at 1.25 times peak            PASS
    SLVT share                           PASS
    Own checks: 8 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 8 own checks pass)

``signoff/pending`` was empty. The frozen check held the ports, the pins,
their order and the outline against release 1.4's final layout, built in the
same run. The rebuilt check found the six committed text views of
``handoff/1100mhz_lowpower/`` equal to those built from this layout. The
goals held the power at 30.894 mW (at most 33.0), setup at +37.24 ps (at
least +10) and hold at +10.53 ps (at least +6), with the bench's 4 snoops and
1 forward a cycle, the latency of 5 cycles and the die at 15,842 um\ :sup:`2`.
The record check compared the 16 figures that signoff-35 wrote on
development run lp2, and every one came out the same. Memory BIST, with its
two fault runs, passed on the synthesized and the final netlist in
sign-off's gate-level runs. The equiv and rtl checks left, as in every
release, the stream unit's score registers to 20,000 random cycles.

The own checks, from their logs: 23 spare groups, reach 24.41 um at worst and
17.82 um at the 95th percentile; eight chains holding all 8,187 scan
flip-flops; 250 clock gates, each with its test enable on ``scan_en``; every
chain shifted; the four-state reset run on the final netlist with the probe on
the 26 new gates' enables, known at 393 edges after reset; port-register skew
18.3 ps at SS (mean 252.1 ps) and 11.7 ps at FF; the IR map at 1.25 times
the peak with 1.99% on VDD and 1.90% on VSS; SLVT 2.42%.

Hand-off
--------

``make lowpower-handoff`` built every view, checked them (``HANDOFF CHECK
PASS: 18 checks``) and listed 16 views in ``manifest.txt``. The manifest
names the layout ``final DEF SHA-256 eaf6d3f47cf2`` with the whole hash, since
no run name was given. The hand-off had been built once before, on run lp1's
layout, with the same 16 views.

Releases 1.4 and 1.5
--------------------

``make eco2-signoff SIGNOFF_ARGS=--release`` (signoff-37) gave SIGNOFF PASS
with 31 passed, its frozen check held against release 1.3's layout with the
base layers, its record compared, and all seven own checks passed. ``make
wide-signoff SIGNOFF_ARGS=--release`` (signoff-38) gave SIGNOFF PASS with 30
passed (frozen not applicable, as the layout is new), its record compared, and
all seven own checks passed. Both ran because their own checks and
hand-off text views read scripts that this release changed (the relative paths
printed by the own checks and the manifest's naming). The final DEFs, hashed
again after both sign-offs, were unchanged, and the three early sign-offs of
releases 1.0, 1.2 and 1.3 (``make early grade-early spares-early``) each
ended ``SIGNOFF PARTIAL`` with their five checks passed, in 500 s together.

CI dry run
----------

A CI dry run at ef2ff27, the commit that adds the unit proofs to CI and moves
the early sign-offs of releases 1.0, 1.2 and 1.3 to the release run, ran in a
fresh clone with ``env -i`` and an empty ``HOME`` beside the release run:
``ci: 47 passed, 0 failed`` in 1,451 s (24 minutes). A first dry run at
b5559e1, with those three early sign-offs still in CI and without the unit
proofs, also passed its 47 targets but took 2,343 s (39 minutes), over the
35 minutes that CI may take, which is why the early sign-offs moved. The
commits between f1ee076 and ef2ff27 add proofs, CI targets and documents;
``git diff f1ee076 ef2ff27`` touches no script, setting, patch or constraint
that a layout reads.

Against release 1.4
-------------------

The figures of release 1.6 against release 1.4 are in record lowpower_01,
section Against release 1.4; the release run's are the same.

What went wrong or stays open
-----------------------------

Nothing failed in the release run. The weaknesses of the build are listed in
record lowpower_01 and the README.
