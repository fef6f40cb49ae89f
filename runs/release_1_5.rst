Release run 1.5: layout run w2, sign-off runs 28 to 33
======================================================

Commit 22d4357 was cloned into an empty folder beside the frozen limits, with
an empty build folder (clone A), and these steps ran on 8 threads a sign-off
and 6 a layout. The lock's files equalled the clone's (``rsync`` dry run: no
difference).

#. ``make wide-signoff SIGNOFF_ARGS=--release``, alone, from the empty build
   folder: it built ECO 1's and ECO 2's sources, release 1.4's synthesis, the
   derivative's layout (layout run w2), its final netlist and its hand-off
   text views, ran the command with ``signoff/orpine_sf_1100mhz_wide.toml``
   and the release bars (signoff-28), then the seven own checks.
#. Once signoff-28's command had ended, and while its own checks ran, ``make
   eco1-gds grade-gds spares-gds eco2-gds eco2-final-netlist
   spares-final-netlist`` rebuilt releases 1.0 to 1.4 in the same checkout, in
   10 minutes.
#. ``make wide-handoff`` built, checked and listed every view.
#. ``make eco2-signoff``, ``make spares-signoff``, ``make grade-signoff``,
   ``make eco1-signoff`` and ``make signoff``, each with ``--release``, signed
   off releases 1.4 to 1.0 again (signoff-29 to signoff-33), each command
   started when the one before had ended and its own checks had begun. They
   ran because the own checks and the hand-off text views of every release
   read rules and scripts that this release changed: the rule chains, the
   spare check (releases 1.3 and 1.4), the floorplan check's outline
   parameters and the IR map's bump rows.

A second fresh clone of the same commit (clone B), with its own empty build
folder, ran ``make -j8 eco2-signoff SIGNOFF_ARGS="--only lock,design"
ECO2_CHECKS=slvt-share`` beside step 1, to show release 1.4's rule chain under
``-j``: in 8 minutes it built release 1.2's synthesis, release 1.3's layout,
ECO 2 on it and the final netlist, with the final DEFs of releases 1.3 and 1.4
as released (dc5cb7315ba2, fde54c9e7634) and the eight text views of
``handoff/1100mhz_eco2/`` equal to the committed ones byte for byte. Its
sign-off was limited to the lock and design checks, which passed, so the make
call ended with ``SIGNOFF PARTIAL`` and exit status 2, as such a call must;
its one own check, the SLVT share, passed.

A third fresh clone of the same commit (clone C), with its own empty build
folder, ran ``make -j8 wide-signoff SIGNOFF_ARGS="--only lock,design"
WIDE_CHECKS=slvt-share`` while release 1.4's sign-off ran in clone A, to show
the derivative's rule chain under ``-j``: in 4 minutes it built ECO 1's and
ECO 2's sources, release 1.4's synthesis, the derivative's layout with the
final DEF of run w1 (4c33a0448ad7), its final netlist and its six text views,
each equal to its committed copy in ``handoff/1100mhz_wide/``. The lock and
design checks and the SLVT share passed; the call ended with ``SIGNOFF
PARTIAL`` and exit status 2, as a limited sign-off must.

A first release run, from commit b690996, was cut off when its machine shut
down while release 1.4's sign-off ran; its build folders and logs went with
the machine, and none of its figures is used. Its sign-off runs were numbered
signoff-26 and signoff-27.

The six final layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layout
     - SHA-256 of the final DEF, first 12 digits
     - As in
   * - Release 1.0
     - 0f726959f3fc
     - layout runs 16 to 18, release runs 1.0 to 1.4
   * - Release 1.1
     - 7720816b7821
     - ECO runs eco1-3 and eco1-4, release runs 1.1 to 1.4
   * - Release 1.2
     - 0dadf0f3c1e6
     - grade runs g1 and g2, release runs 1.3 and 1.4
   * - Release 1.3
     - dc5cb7315ba2
     - spare runs s1 and s2, release run 1.4; clone B
   * - Release 1.4
     - fde54c9e7634
     - ECO runs e2-6 and e2-7; clone B
   * - Release 1.5
     - 4c33a0448ad7
     - layout run w1 (record wide_01); this run is w2

Sign-off of the derivative
--------------------------

The make call began at 13:00:29 UTC; the layout's database was written at
13:03:07 and the sign-off command ran from about 13:04:40 to 13:24:50. Its
lines, without their times and notes:

::

    Sign-off: signoff run signoff/orpine_sf_1100mhz_wide.toml -j 8 --release   (signoff-28)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        54 of 54 items passed
    PASS  crossings    6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          29 of 29 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS orpine_sf_1100mhz_wide: 30 passed; not applicable: frozen, antenna, levels, faults

    spare cells, final                   PASS
    floorplan and scan, final            PASS
    scan shift, every chain              PASS
    four-state reset, final netlist      PASS
    clock skew at port registers         PASS
    IR map at 1.25 times peak            PASS
    SLVT share                           PASS
    Own checks: 7 passed, 0 failed
    orpine_sf: SIGNED OFF (SIGNOFF PASS and all 7 own checks pass)

``signoff/pending`` was empty. The configuration freezes nothing, since the
layout is new. The lock check found none of the 57 locked files missing or
changed. The rebuilt check found the six committed text views of
``handoff/1100mhz_wide/`` (abstract, three constraint files, pin order and
spare list) equal to those built from this layout. The goals held the bench's
4 snoops and 1 forward a cycle, the latency of 5 cycles (at most 6) and the
die at 15,552 um\ :sup:`2` (at most 15,842). The record check compared the 16
figures that signoff-25 wrote, on development run w1, and every one came out
the same: setup +16.326 ps, hold +8.143 ps, 34.665 mW, 29,661 synthesized
cells, 5,827.4 um\ :sup:`2` of cells, 294,420 um of wire, 53,575 timed
endpoints. The ir check read 1.99% on VDD at ``clkbuf_leaf_61_clk`` (63.7,
33.8 um) and 1.60% on VSS at ``clkbuf_leaf_109_clk`` (112.9, 34.0 um), at
most 2.4% at the peak. The equiv and rtl checks left, as in every release, 60
of 25,764 compare points, the stream unit's score registers, to 20,000 random
cycles. Memory BIST, with its two fault runs, passed on the synthesized and
the final netlist in sign-off's gate-level runs, from each of the four start
states.

The own checks, from their logs:

- Spare cells: 30 groups of 18 cells, 62.99 um\ :sup:`2`, 0.43% of the
  14,780.6 um\ :sup:`2` core; 34,452 logic cells measured, reach 23.41 um at
  worst (at most 26.0) and 15.79 um at the 95th percentile (at most 19.0);
  ``SPARE CHECK PASS``.
- Floorplan and scan: eight chains of 1,025 or 1,026 flip-flops, 8,201 of
  8,201 scan flip-flops on them, none ending on the reset synchroniser's
  first stage.
- Scan shift: every chain shifts with the length and delay of its flip-flops.
- Four-state reset: ``BENCH PASS`` on the final netlist; the probe found
  ``fill_overrun`` and the port filters' enable known at 393 edges after
  reset.
- Clock skew: at the slow corner the port registers' clock arrives between
  233.2 and 258.4 ps, the worst 12.7 ps from the mean of 245.9 ps (limit 45.5
  ps); at the fast corner 9.0 ps from 132.0 ps.
- IR map at 1.25 times peak: VDD 17.4 mV, 2.48%, at ``clkbuf_leaf_61_clk``;
  VSS 14.0 mV, 1.99%, at ``clkbuf_leaf_109_clk``; the limit is 21.0 mV.
  The maps are ``doc/ir_map_release_1_5_vdd.png`` and
  ``doc/ir_map_release_1_5_vss.png``, drawn again from signoff-28's drop with
  the run named under each map.
- SLVT share: 926 of 34,992 cells, 2.65%.

After the own checks, ``make wide-spares-check-cases`` ran once in the same
checkout (13:45 to 13:51 UTC): the undamaged placed layout of run w2 with its
list passed (23.60 and 15.77 um), and the check refused all ten cases, the
three damaged layouts (a spare's output loaded, group 11 removed, a tie net
left free) and the seven damaged lists (short, extra, gap, malformed, unset,
empty and absent), each with its own failure line.

Hand-off
--------

``make wide-handoff`` built every view, checked them (``HANDOFF CHECK PASS: 18
checks``) and listed 16 views in ``manifest.txt``, with the commit (clean),
the layout's database and signoff-28's report. The manifest names the layout
run as "not named", because ``HANDOFF_RUN`` was not set. The text views had
been built and compared by signoff-28's rebuilt check before it. The hand-off
had been built once before, on development run w1, with the same 16 views.

Against release 1.4
-------------------

Release 1.4's figures are from its release run (signoff-20), release 1.5's
from signoff-28 and the own checks after it; they equal signoff-25's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Die
     - 178 x 89 um, 15,842 um\ :sup:`2`
     - 216 x 72 um, 15,552 um\ :sup:`2`
   * - Setup slack, SS, func and capture
     - +28.5 ps
     - +16.3 ps, from port 1's S1 address register to the range compare
   * - Setup slack, SS, shift (the rst_n bound of 800 ps)
     - +44.7 ps
     - +78.8 ps, to ``u_cfg.cfg_data[25]``
   * - Setup slack, TT and FF, func
     - +133.8 ps, +188.7 ps
     - +143.1 ps, +200.4 ps
   * - Hold slack, FF, SS and TT, every mode
     - +10.6, +27.5, +17.6 ps
     - +8.1, +21.9, +15.0 ps, from spare flip-flop ``spare_g25_sdfh_0`` into
       the next scan input
   * - Power at the peak workload
     - 34.76 mW
     - 34.66 mW, macros 18.63 mW
   * - Static drop at peak, VDD and VSS
     - 1.58%, 1.86%
     - 1.99%, 1.60%
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32%
     - 2.48%, 1.99%
   * - Clock latency at SS, port-register skew
     - 256.9 ps, 13.4 ps
     - 245.9 ps, 12.7 ps
   * - Utilization, final
     - 57.2%
     - 55.1%
   * - Spare groups, reach worst and 95th percentile
     - 23, 24.25 and 17.77 um
     - 30, 23.41 and 15.79 um

Releases 1.4 to 1.0 from the same checkout
------------------------------------------

Each sign-off command began when the one before had ended and its own
checks had begun, so the own checks of one release ran beside the next
release's command.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Target, with ``--release``
     - Result
   * - signoff-29
     - ``make eco2-signoff`` (release 1.4), 13:44 to 14:06
     - SIGNOFF PASS orpine_sf_1100mhz_eco2, 31 passed; rebuilt (8 views),
       frozen (13 items, with base_layers), goals (26 nets rerouted) and
       record passed, the figures as signoff-20 (setup +28.5 ps, hold +10.6
       ps, 34.76 mW); seven own checks pass, the spare check with the
       change's list among them
   * - signoff-30
     - ``make spares-signoff`` (release 1.3), 14:06 to 14:27
     - SIGNOFF PASS orpine_sf_1100mhz_spares, 31 passed; rebuilt, frozen and
       record passed (setup +26.6 ps, hold +10.6 ps, 34.75 mW); seven own
       checks pass, the spare check with release 1.3's list among them
   * - signoff-31
     - ``make grade-signoff`` (release 1.2), 14:27 to 14:46
     - SIGNOFF PASS orpine_sf_1100mhz, 31 passed; rebuilt, frozen and record
       passed; six own checks pass
   * - signoff-32
     - ``make eco1-signoff`` (release 1.1), 14:46 to 15:06
     - SIGNOFF PASS orpine_sf_eco1, 31 passed; rebuilt, frozen and record
       passed; six own checks pass
   * - signoff-33
     - ``make signoff`` (release 1.0), 15:06 to 15:28
     - SIGNOFF PASS orpine_sf, 30 passed (frozen not applicable); rebuilt
       and record passed; seven own checks pass

The last own checks ended at 15:45 UTC. The six final DEFs were then hashed
again and had not changed. The whole release run took 2 hours and 45 minutes,
from 13:00 to 15:45 UTC: release 1.5's build, sign-off and own checks 44
minutes, its hand-off under one, the older layouts 10 minutes beside its own
checks, and the five older sign-offs 2 hours, their own checks included.

CI
--

A CI dry run at 22d4357, in a third clone, with ``env -i``, an empty
``HOME`` and the build folder that ``.ci/run`` makes, gave ``ci: 34 passed, 0
failed`` in 1,913 s (32 minutes), from 13:13 to 13:45 UTC, while steps 1 and
2 of the release run shared the machine's 15 cores. That is within the
35 minutes that the design review allows (row W5), so no target moved from CI
to the release run. Among its targets, ``wide-place``, ``wide-layout-check``,
``wide-spares-check-placed``, ``wide-placed-equivalence`` and ``wide-early``
ran on the derivative's placed layout.
