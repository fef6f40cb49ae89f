Orpine-SF release history
=========================

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to
four snoops a cycle from the fabric, and forwards to the L1's single tag port
only those that it cannot prove useless. Range registers, two sets of ten
stream registers and a snoop cache per channel provide the proofs. The block
is one flat level, ``orpine_sf``, on ASAP7, with eight ``fakeregfile_128x64``
macros, in two speed grades: 1.0 GHz (releases 1.0 and 1.1) and 1.1 GHz
(release 1.2, release 1.3 with spare cells for metal-only fixes, release 1.4,
the first such fix, release 1.5, release 1.4's function laid out anew in a
3:1 outline, release 1.6, a low-power build in release 1.4's slot, and release
1.7, the same build in release 1.5's slot), each signed off by the machine's
``signoff`` command.

Each release is one commit. Its release run rebuilt every stage from a fresh
clone with an empty build folder and gave SIGNOFF PASS with the release bars
(``--release``) and every own check passing. This
history gives each release's change, its runs and its main figures. Each
release also has a release note in ``doc/``, for the top-level owner, with its
views and what you must do, and a release run record in ``runs/`` with the
reports. The table of every run is in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 9 10 27 26 28

   * - Release
     - Commit
     - Layout of the release run
     - Sign-off run with the release bars
     - SHA-256 of the final DEF, first 12 digits
   * - 1.0
     - 4b716ed
     - layout run 17
     - signoff-5
     - 0f726959f3fc (layout runs 16 to 18)
   * - 1.1
     - d7f4fb5
     - ECO run eco1-4 on layout run 18
     - signoff-7
     - 7720816b7821 (ECO runs eco1-3 and eco1-4)
   * - 1.2
     - 288409b
     - grade run g2
     - signoff-10
     - 0dadf0f3c1e6 (grade runs g1 and g2)
   * - 1.3
     - 67cbed6
     - spare run s2
     - signoff-15 at 7b4e4f6, signoff-18 at 67cbed6
     - dc5cb7315ba2 (spare runs s1 and s2)
   * - 1.4
     - 1628b20
     - ECO run e2-7
     - signoff-20
     - fde54c9e7634 (ECO runs e2-6 and e2-7)
   * - 1.5
     - 22d4357
     - layout run w2
     - signoff-28
     - 4c33a0448ad7 (layout runs w1 and w2)
   * - 1.6
     - f1ee076
     - layout run lp3
     - signoff-36
     - eaf6d3f47cf2 (layout runs lp2 and lp3)
   * - 1.7
     - e428011
     - layout run wl6
     - signoff-40
     - bc146327da5e (layout runs wl4 and wl6)

From release 1.1 on, every release run also rebuilt the earlier releases'
final DEFs byte for byte and signed them off again from its own checkout.

Release 1.0
-----------

Release 1.0 is commit 4b716ed, the first release, at 1.0 GHz. ``make signoff
SIGNOFF_ARGS=--release`` rebuilt synthesis and layout run 17, whose final DEF
equals that of run 16, and gave SIGNOFF PASS with 30 checks passed (sign-off
run signoff-5), with the figures of signoff-4 on run 16 and the record check
passing. The seven own checks passed, and ``make handoff HANDOFF_RUN="layout
run 17"`` built and checked every view (record release_1_0).

Figures from signoff-5 and the own checks after it. Power and drop rest on the
estimate of 2 mW a macro.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0
   * - Setup slack, func and capture, SS / TT / FF
     - +39.2 / +186.4 / +256.0 ps
   * - Setup slack, shift, SS
     - +84.9 ps
   * - Hold slack, FF, every mode
     - +11.7 ps
   * - Snoops and forwards per cycle, peak workload; response latency
     - 4 and 1; 5 cycles
   * - Die
     - 178 x 89 um, 15,842 um\ :sup:`2`
   * - Static drop at peak (sign-off), VDD and VSS
     - 1.35%, 1.44% (estimate)
   * - Static drop at 1.25 times peak (``make ir-map``), VDD and VSS
     - 1.69%, 1.80% (estimate)
   * - Power at the peak workload
     - 31.45 mW (estimate)
   * - Logic cells of the synthesized netlist
     - 29,865 by ``scripts/cell_count.py``, 29,874 by sign-off's size check
   * - Utilization, placed and final
     - 55.5% and 56.7%
   * - Port-register skew
     - 8.9 ps

The project's cell count leaves out buffers and ties, and sign-off's count
includes them. The IR maps at 1.25 times peak are
``doc/ir_map_release_1_0_vdd.png`` and ``doc/ir_map_release_1_0_vss.png``,
from signoff-5.

Release 1.1
-----------

Release 1.1 is commit d7f4fb5. It adds CTRL.stream_off and CTRL.cache_off,
which switch off one proof each. It is an ECO on the routed database of release
1.0: the frozen RTL, testbench and layout scripts of 1.0 stay as they are, the
RTL change is the patch ``eco/eco1/defeature.patch``, and ``eco/eco1/eco.tcl``
adds 14 cells to the 1.0 database without moving any. 38 nets were routed
again, and 17 fill and decap cells were taken out and 13 put back.

``make eco1-signoff SIGNOFF_ARGS=--release`` rebuilt release 1.0 (layout run
18), ran ECO 1 on it (ECO run eco1-4, the same layout as eco1-3) and gave
SIGNOFF PASS with 31 checks passed and ``[frozen]`` held (signoff-7). ``make
eco1-handoff HANDOFF_RUN="ECO run eco1-4"`` built every view, and release 1.0
signed off again from the same checkout (signoff-8). The development run
eco1-3 failed sign-off run signoff-6 on a fill exception alone (records
eco1_01 and release_1_1).

Figures from signoff-7 and the own checks after it. Power and drop are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.1
   * - Setup slack, SS, every functional mode
     - +39.1 ps
   * - Hold slack, FF, every mode
     - +11.7 ps
   * - Snoops and forwards per cycle; response latency
     - 4 and 1; 5 cycles
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.69%, 1.80% (estimate)
   * - Power at the peak workload
     - 31.46 mW (estimate)
   * - Logic cells of the synthesized netlist (patched RTL)
     - 29,889
   * - Logic cells added, moved, removed
     - 14, 0, 0
   * - Utilization, final
     - 56.7%
   * - Port-register skew
     - 8.9 ps
   * - SLVT share of the final netlist
     - 1.92% (658 of 34,268)

The layout picture ``doc/layout.png`` is drawn from the release 1.1 layout.
The IR maps at 1.25 times peak are ``doc/ir_map_release_1_1_*.png``, from
signoff-7.

Release 1.2
-----------

Release 1.2 is commit 288409b, the 1.1 GHz grade. It takes release 1.1's
patched RTL and testbench unchanged, synthesizes them with its own constraints
in ``grade_1100mhz/``, and lays them out again with release 1.0's scripts on
release 1.1's die, core, pins and macro places, held as fixed figures. Func
and capture run at 0.909 ns, the port budgets keep their values in ps, the
skew bar at the port registers becomes 45.45 ps, and each macro counts 2.2 mW.

``make grade-signoff SIGNOFF_ARGS=--release`` rebuilt releases 1.0 and 1.1,
then the grade (grade run g2, the same DEF as g1), and gave SIGNOFF PASS with
31 checks passed and ``[frozen]`` held against release 1.1 (signoff-10).
``make grade-handoff`` built every view, and releases 1.1 and 1.0 signed off
again (signoff-11 and signoff-12). The development run g1 was signed off with
``--record`` in signoff-9 (records grade_01 and release_1_2).

Figures from signoff-10 and the own checks after it, unless another run is
named. Power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.2
   * - Setup slack, SS, every functional mode
     - +18.1 ps, on the compare of the fill pins with each port's S4 address
   * - Hold slack, FF, every mode
     - +11.1 ps
   * - Snoops and forwards per cycle; response latency
     - 4 and 1; 5 cycles
   * - Static drop at peak, worst rail (sign-off)
     - 1.80% (estimate)
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.95%, 2.25% (estimate)
   * - Power at the peak workload
     - 34.71 mW (estimate)
   * - Logic cells of the synthesized netlist
     - 29,364 (synth-g1), 29,373 by sign-off's size check (signoff-9)
   * - Utilization, placed and final
     - 55.5% and 56.8%
   * - Port-register skew
     - 13.0 ps on the flow's extraction, 13.3 ps on sign-off's (signoff-14)
   * - Clock latency at SS
     - 257.8 ps
   * - SLVT share of the final netlist
     - 2.1% (712 of 33,828)

Release 1.2's own clock-skew figure of 13.0 ps read the flow's extraction. The
check now reads only the sign-off's, on which release 1.2 gives 13.3 ps (in
release 1.3's release run). The layout picture ``doc/layout_1100mhz.png`` is
drawn from the release 1.2 layout, and the IR maps
``doc/ir_map_release_1_2_*.png`` from signoff-10.

Release 1.3
-----------

Release 1.3 is commit 67cbed6, the spare base of the 1.1 GHz grade. It takes
release 1.2's synthesized netlist, constraints and footprint and lays them out
again from global placement, with 23 groups of spare cells placed by the hook
in ``spares_1100mhz/``, so that the next fix can be made in metal alone on its
base layers. Each group holds 18 cells of the specification's mix.

The release run started at commit 7b4e4f6. ``make spares-signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS on spare run s2, the same DEF as
s1 (signoff-15), and the hand-off stopped at its manifest on a quoting fault
in the hand-off's make rules. Commit 67cbed6 mends it, and the base's
sign-off (signoff-18, 31 checks passed, ``[frozen]`` held against release 1.2)
and hand-off ran again in the same clone with the same results. Releases 1.2,
1.1 and 1.0 signed off again (signoff-14, signoff-16 and signoff-17). The
development run s1 was signed off with ``--record`` in signoff-13 (records
spares_01 and release_1_3).

Figures from signoff-18 and the own checks after it. Power and drop are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.3
   * - Setup slack, SS, func and capture
     - +26.6 ps
   * - rst_n bound (800 ps), capture and shift
     - +66.8 ps
   * - Hold slack, FF, every mode
     - +10.6 ps
   * - Static drop at peak, worst rail (sign-off)
     - 1.86% (estimate)
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32% (estimate)
   * - Power at the peak workload
     - 34.75 mW (estimate)
   * - Logic cells of the synthesized netlist
     - 29,373 by sign-off's size check
   * - Utilization, placed and final
     - 55.9% and 57.2%
   * - Port-register skew, own check and sign-off
     - 13.3 ps, 11.4 ps
   * - Clock latency at SS
     - 256.9 ps
   * - SLVT share
     - 2.35% (808 of 34,370)
   * - Spare groups and cells
     - 23 groups, 414 cells, all unused and held
   * - Reach from a logic cell to a group, worst and 95th percentile
     - 24.25 and 17.77 um

The layout picture ``doc/layout_1100mhz_spares.png`` is drawn from spare run
s2, and the IR maps ``doc/ir_map_release_1_3_*.png`` from signoff-18.

Release 1.4
-----------

Release 1.4 is commit 1628b20, ECO 2 on the spare base, made in spares and
metal alone. STATUS bit 16 (``fill_overrun``) flags fills in consecutive
cycles, and every snoop then passes until reset. The RTL and testbench change
is ``eco/eco2/overrun.patch``, applied after ECO 1's, and ``eco/eco2/eco.tcl``
takes 11 spares on release 1.3's routed database, finds the nets by query,
holds its result to the committed list ``eco/eco2/spares_used.csv``, and the
26 nets that gained or lost a pin are routed again with every other net held.
The masks that change are V1 to V5 and M2 to M6.

One make call rebuilt releases 1.0 to 1.3 and ECO 2 (ECO run e2-7, the same
DEF as e2-6), with every final DEF as released or as in the development run.
``make eco2-signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with 31 checks
passed, nothing pending, ``[frozen]`` held with ``base_layers`` and the
change's goals met (signoff-20), and ``make eco2-handoff`` built, checked and
listed every view. Release 1.3 (signoff-21) and releases 1.2, 1.1 and 1.0
(signoff-22 to signoff-24) signed off again from the same checkout, since
their own checks and hand-off text views read rules that this release
changed. The development run e2-6 was signed off with ``--record`` in
signoff-19 (records eco2_01 and release_1_4).

Figures from signoff-20 and the own checks after it, and the CI dry run at
1628b20. Power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.4
   * - Setup slack, SS, func and capture; hold slack, FF
     - +28.5 ps; +10.6 ps
   * - rst_n bound (800 ps), capture and shift
     - +44.7 ps, through the AO21 that ECO 2 added to ``cfg_data[16]``'s D
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 26
   * - Masks that change
     - V1 to V5 and M2 to M6
   * - Static drop at peak, VDD and VSS (sign-off)
     - 1.58%, 1.86% (estimate)
   * - Static drop at 1.25 times peak, VDD and VSS
     - 1.98%, 2.32% (estimate)
   * - Power at the peak workload
     - 34.76 mW, macros 18.6 mW (estimate)
   * - Port-register skew, own check and sign-off; clock latency at SS
     - 13.4 ps, 11.5 ps; 256.9 ps
   * - SLVT share; utilization, final
     - 2.35% (808 of 34,370); 57.2%
   * - Spares taken and free
     - 11 taken (1 flip-flop, 10 gates in g12 and g07), 357 of 368 free
   * - CI
     - 26 minutes, 28 targets

The layout picture ``doc/layout_1100mhz_eco2.png`` is drawn from ECO run
e2-6, the same DEF as the release run's, and the IR maps
``doc/ir_map_release_1_4_*.png`` from signoff-20.

Release 1.5
-----------

Release 1.5 is commit 22d4357, the 1.1 GHz grade in a 3:1 outline. It takes
release 1.4's function, the frozen RTL with both patches synthesized with the
grade's script and constraints, and lays it out anew in a die of 216 x 72 um,
3:1 with its long edge north, with its own pins, floorplan, grid and 30 spare
groups, from the scripts and settings in ``wide_1100mhz/``. It keeps the
module name, the pin order, the register map and every cycle count, but not
the footprint of releases 1.0 to 1.4. Only the bump row at y = 25 um lies on
its die, so each rail has two bumps, and the M8 straps favour the rail whose
bump is nearer.

The release run started from a fresh clone of commit 22d4357 with an empty
build folder (record release_1_5). ``make wide-signoff SIGNOFF_ARGS=--release``
(sign-off run signoff-28), run alone from that folder, built ECO 1's and ECO
2's sources, the synthesis, the layout (layout run w2, whose final DEF is byte
for byte that of development run w1), the final netlist and the hand-off text
views. It gave SIGNOFF PASS with the release bars, nothing pending and its
figures equal to those of signoff-25, with every own check passing, and ``make
wide-handoff`` built, checked and listed every view. In the same checkout one
make call then rebuilt releases 1.0 to 1.4, whose final DEFs came out byte for
byte as released, and the sign-offs of releases 1.4 to 1.0 with ``--release``
(signoff-29 to signoff-33) all gave SIGNOFF PASS with every own check
passing.

In a second fresh clone, ``make -j8 eco2-signoff``, with the sign-off
limited to its lock and design checks, built release 1.4's whole chain from an
empty build folder in 8 minutes, with the same DEFs and its eight text views
equal to the committed ones. In a third, ``make -j8 wide-signoff``, limited
the same way, built the derivative's chain in 4 minutes with the DEF of run w1
and its six text views equal to the committed ones. The hand-off manifest of
the release run names the layout run "not named", because ``HANDOFF_RUN`` was
not set. A hand-off has since named such a layout by its final DEF's SHA-256.
A first release run from b690996 was cut off by a machine shutdown, and
nothing of it (signoff-26 and
signoff-27) is used. The two commits after 22d4357 that record the release,
de0318d and 4b28d55, change documents, records and pictures only. The
development run w1 was timed in wide-timing and signed off with ``--record``
in signoff-25 (record wide_01).

Release 1.5 closed these items:

- the 3:1 outline's section in the specification, with the outline derived
  from the placed area of release 1.3, the pins, the macro places, the grid and
  the spare lattice
- review rows W1 to W8, row W8 for the new scripts only
- its layout, which needed no change after its first full run (w1) and came
  out byte for byte again in the release run (w2)
- its sign-off with the release bars, its figures compared with the
  development run's, every own check and its hand-off views, manifest included
- the rule chains, by which every layout, sign-off and hand-off target builds
  the files it reads (the chains of releases 1.4 and 1.5 under ``-j8``, and
  release 1.5's alone, each from an empty build folder)
- the spare check's group count from the layout's spare list
- CI with the derivative's six targets, 34 in all, in 32 minutes (1,913 s),
  within the 35 minutes that the design review (row W5) allows, so no check
  moved from CI to the release run

The own checks on the derivative's layout all passed after signoff-28: the
spare check with the derivative's list (30 groups, every spare unused and
held, reach 23.41 um at worst and 15.79 um at the 95th percentile), the
floorplan and scan check against the 3:1 outline and the bump row at y = 25
um, the scan shift through all eight chains (1,025 or 1,026 flip-flops, the 60
spare flip-flops among them), the four-state reset run on its netlist with
release 1.4's probe, which found ``fill_overrun`` and the port filters' enable
known at 393 edges after reset, clock skew at the port registers, the IR map
at 1.25 times peak, and the SLVT share. In the CI dry run the spare check
refused each of the seven damaged lists and three damaged layouts on the
base's placed layout, and ``make wide-spares-check-cases``, run once in the
release run's checkout, refused the same ten on the derivative's. Memory BIST
passes on the derivative's netlist in sign-off's gate-level runs.

Figures from signoff-28 and the own checks after it, and the CI dry run at
22d4357. Power and drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.5
   * - Die
     - 216 x 72 um, 15,552 um\ :sup:`2`
   * - Setup slack, SS, func and capture; hold slack, FF
     - +16.3 ps; +8.1 ps
   * - rst_n bound (800 ps), capture and shift
     - +78.8 ps, to ``u_cfg.cfg_data[25]``
   * - Static drop at peak, VDD and VSS (sign-off)
     - 1.99%, 1.60% (estimate)
   * - Static drop at 1.25 times peak, VDD and VSS
     - 2.48%, 1.99% (estimate)
   * - Power at the peak workload
     - 34.66 mW, macros 18.6 mW (estimate)
   * - Port-register skew, own check and sign-off; clock latency at SS
     - 12.7 ps, 12.7 ps; 245.9 ps
   * - SLVT share; utilization, placed (CI dry run) and final
     - 2.65% (926 of 34,992); 53.9% and 55.1%
   * - Spare groups and cells
     - 30 groups, 540 cells, all unused and held
   * - Reach, worst and 95th percentile, final and placed (CI dry run)
     - 23.41 and 15.79 um; 23.60 and 15.77 um
   * - CI
     - 32 minutes (1,913 s), 34 targets

The layout picture ``doc/layout_1100mhz_wide.png`` is drawn from layout run
w1, the same DEF as the release run's w2, and the IR maps
``doc/ir_map_release_1_5_*.png`` from signoff-28's drop.

Release 1.6
-----------

Release 1.6 is commit f1ee076, the low-power build of the 1.1 GHz grade in
release 1.4's slot. It takes release 1.4's sources with ECO 1's and ECO 2's
patches and adds ``lowpower_1100mhz/clock_gates.patch``, which gives 26
register groups of the snoop caches, the fill input and the forward merge a
clock gate through the design's wrapper. It synthesizes them with its own
script, with the peak workload's activity and a weight of 0.1 on power, and
lays them out in release 1.3's floorplan, grid and spare lattice, with the
router pricing the workload's power and recovering power on the global
routes. It drops into release 1.4's place, held there by ``[frozen]`` against
release 1.4's final layout, and draws 30.89 mW at the peak workload against
34.76 mW.

Five lever runs (p1 to p5) and two development layouts (lp1, lp2) came
first (record lowpower_01): the gates alone saved 3.35 mW, the power weight
0.39 mW, the router's pricing 0.52 mW and the recovery 0.04 mW, while larger
clock tree leaves cost 0.23 mW and were dropped. A weight of 1 placed the core
at 56.5%, over the floorplan check's bound, so the build takes 0.1. Sign-off
of lp2 with ``--record`` was signoff-35.

The release run started from a fresh clone of commit f1ee076 with an empty
build folder (record release_1_6). ``make lowpower-signoff
SIGNOFF_ARGS=--release``, run alone, built everything that it reads, release
1.4's chain included, and gave SIGNOFF PASS with 31 passed and its figures
equal to signoff-35's (signoff-36, layout run lp3, the DEF of lp2), and all
eight own checks passed. ``make lowpower-handoff`` built, checked and listed
16 views, and its manifest names the layout by its final DEF. From the same
checkout, releases 1.0 to 1.5 rebuilt their final DEFs byte for byte, and the
sign-offs of releases 1.4 and 1.5 with ``--release`` passed again
(signoff-37 and signoff-38). The commits after f1ee076 add the unit proofs,
the wrap tracker's proof, CI changes and documents, and change no input of
any layout.

Release 1.6 closed these items:

- the power ceiling of 33.0 mW and the slack floors of +10 ps at SS and +6 ps
  at FF, with the budget before and after and each lever's saving
- the clock gates' test enable on ``scan_en``, checked on the placed layout
  in CI and on the final one in sign-off
- the unit proofs of the patched units and the wrap tracker's proof, each with
  its refusal case, in CI
- review rows P1 to P11 (P12 lists what is left for a respin of release 1.5)
- a short README, with this history and the command guide beside it
- hand-off manifests that name their layout by the final DEF's SHA-256 where
  no run is named, and own checks that print paths relative to the repository

Figures from signoff-36 and the own checks after it. Power and drop are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.6
   * - Power at the peak workload
     - 30.89 mW: clock tree 2.69, flip-flops 5.19, combinational 4.38,
       macros 18.63
   * - Setup slack, SS; hold slack, FF
     - +37.2 ps; +10.5 ps
   * - Drop at the peak; at 1.25 times the peak
     - 1.60% (worst rail); 1.99% VDD, 1.90% VSS
   * - Port-register skew; clock latency at SS
     - 18.3 ps; 252.1 ps
   * - Synthesized cells; placed utilization, final
     - 30,121; 56.0%, 57.2%
   * - SLVT share
     - 2.42%
   * - Spare reach, worst and 95th percentile
     - 24.41 um, 17.82 um
   * - Coverage; mutants
     - 100% lines and branches; 29 of 30, 18 of 20 (one more proved equivalent)

The layout picture ``doc/layout_1100mhz_lowpower.png`` is drawn from layout
run lp2, the same DEF as the release run's lp3, and the IR maps
``doc/ir_map_release_1_6_*.png`` from signoff-36's drop.

Release 1.7
-----------

Release 1.7 is commit e428011, release 1.6's low-power build laid out in
release 1.5's 3:1 slot, with release 1.5's respin items fixed. It takes
release 1.6's patched RTL and synthesis script, runs the synthesis in its own
folder at a power weight of 1, and lays the netlist out in release 1.5's
floorplan, pins, macro places and spare lattice with release 1.6's power
pricing and recovery, two placement guides (the BIST unit above the middle of
the macros, the decision registers under the fill pins), 16 ps of hold margin
and its own M8 split. It drops into release 1.5's place, held there by
``[frozen]`` against release 1.5's final layout.

Six development layouts came first (record wide_lowpower_01). wl0, with
release 1.5's grid, failed the drop bar on VDD by 0.016 points and kept only
+6.4 ps of hold. The guides raised the S4 compare and moved setup from +31.0
to +44.8 ps (wl1), the hold margin brought hold to +14.2 ps (wl2), the range
compares' leaf balance gave nothing that the repair kept and was left out
(wl3, record clock_balance_01 on release 1.5's chain), and the new grid, after
the grid screen was mended for the one-row grid (record grid_screen_03),
passed the drop bar (wl4). A power weight of 0.1 drew 0.12 mW more (wl5).
Sign-off of wl4 with ``--record`` was signoff-39.

The release run started from a fresh clone of commit e428011 with an empty
build folder (record release_1_7). ``make wide-lowpower-signoff
SIGNOFF_ARGS=--release``, run alone, built everything that it reads, release
1.5's chain included, and gave SIGNOFF PASS with its figures equal to
signoff-39's (signoff-40, layout run wl6, the DEF of wl4), and all eight own
checks passed. ``make wide-lowpower-handoff`` built, checked and listed 16
views. From the same checkout, releases 1.0 to 1.6 rebuilt their final DEFs
byte for byte, and the early sign-offs of releases 1.0, 1.2, 1.3, 1.5 and 1.6
passed. The release changed no own check and no compared hand-off view of an
earlier release, so none was signed off again.

Release 1.7 closed these items:

- release 1.5's respin items (review row P12): setup +30.0 ps at SS against
  +16.3, VDD 2.15% at 1.25 times the peak against 2.48%, the BIST unit placed
  from the data flow, and the decision registers' places written with their
  reason
- the grid screen on the one-row grid, at or above the routed drop and naming
  the binding rail
- review rows D1 to D10
- the README at 106 lines, with one targets table for the release to take in
  each outline
- hand-off manifests that name their layout database and sign-off folder by
  their paths in the repository
- CI with the build's seven targets, 52 in all, in 33.5 minutes (0b39f47),
  after the early sign-offs of releases 1.5 and 1.6 moved to the release run

Figures from signoff-40 and the own checks after it. Power and drop are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.7
   * - Power at the peak workload
     - 31.07 mW: clock tree 2.71, flip-flops 5.23, combinational 4.50,
       macros 18.63
   * - Setup slack, SS; hold slack, FF
     - +30.0 ps; +9.3 ps
   * - Drop at the peak; at 1.25 times the peak
     - 1.72% (VDD); 2.15% VDD, 2.04% VSS
   * - Port-register skew; clock latency at SS
     - 13.3 ps; 259.2 ps
   * - Synthesized cells; placed utilization, final
     - 30,410; 54.4%, 55.5%
   * - SLVT share
     - 3.83%
   * - Spare reach, worst and 95th percentile
     - 23.60 um, 16.09 um
   * - Coverage; mutants
     - 100% lines and branches; 29 of 30, 18 of 20 (one more proved equivalent)

The layout picture ``doc/layout_1100mhz_wide_lowpower.png`` is drawn from
layout run wl4, the same DEF as the release run's wl6, and the IR maps
``doc/ir_map_release_1_7_*.png`` from signoff-40's drop.

What the releases leave open
----------------------------

These weaknesses stand after the passes of every release. The README lists
each in one line.

Low-power build (release 1.6, and release 1.7 where it applies):

- Power is sign-off's on the testbench's peak workload, with the
  specification's 2.2 mW a macro. That workload makes no insert, so the 17
  clock gates of the insert path (the snoop caches' history and buffer
  registers and the forward merge's insert register) stay shut. Each forwarded
  invalidate opens them, so traffic that forwards invalidates can save less
  than the peak workload does. No run measures such traffic.
- The placed core fills 56.0%, at the floorplan check's bound of 54% plus 2
  points, so the synthesis takes a power weight of 0.1, where a weight of 1
  saved 0.39 mW more and placed 56.5%.
- The unit proofs model each macro by the one row at an address that the
  solver picks, hold ``scan_en`` at 0, assume reset in the first cycle and
  need the solver's bit-blasting mode, without which the snoop cache's proof
  did not end. A patch that loads ``buffer_addr`` under ``insert_valid``
  passes them, since no reader can tell it from the released unit.
- Sign-off's mutation check on the patched RTL draws a mutant that survives
  the locked testbench: the wrap tracker's row write inverted, which re-marks
  the held slot of the last fill. The wrap tracker's proof
  (``make lowpower-wrap-check``) kills it; the testbench does not.
- The four-state model of the kit's clock gate loads a register on an unknown
  gated clock, so the probe watches the gates' enables rather than the gated
  registers.
- The snoop pipeline keeps its clock, since it loads every cycle at the peak.
  Larger clock tree leaves cost 0.23 mW, so the tree is the default one.

Metal-only change (release 1.4):

- Sign-off's ``[frozen]`` comparison can't hold M1, because it counts each new
  V1 via, which lands inside a cell's M1 pin, as a change on both of its
  metals. The own mask comparison (``orpine_sf_masks.csv``, GDS XOR by layer)
  shows M1 unchanged, and no sign-off check holds it.
- The change routes every net that gained or lost a pin again whole, so the
  old wiring of those nets decides the masks: V1 to V5 and M2 to M6, ten
  masks, where the new wiring alone lies on M2 to M4. Keeping the old wiring
  and adding branches would need a partial router run that was not tried.
- After an overrun the reference model checks neither STREAM nor
  STATUS.stream_on until the next reset, and the claim that both snoop-cache
  removals land rests on the protocol model alone. Three or more fills in
  consecutive cycles, an overrun during BIST, the init walk or a test-mode
  reset are not tested. One broken copy survives: the flag's set winning over
  the reset at its first edge, which the ports can't show because the internal
  reset lasts at least four edges.
- The port rule (every snoop sampled in f-1 or later forwarded) is exact by
  design. The protocol model finds a flag one cycle later still safe, and the
  double count needs an agent that fills one slot twice in a row.
- The frozen check leaves fill cells out of its cell counts. ECO 2 kept every
  fill cell, which ``base_layers`` holds.
- ``make eco1-equivalence``, the project's own proof of ECO 1's netlist against
  the patched RTL, fails: the equivalence checker ended inconclusive at its
  one-hour budget (record release_1_1). ECO 2 has no own equivalence target.
  Sign-off's equiv and rtl checks prove both ECO netlists.

Spares:

- The groups of release 1.3 are 23, sized to the 0.45 points of utilization
  left under the floorplan bar, and reach 24.25 um at worst, against about 19
  um for the 40 groups first planned.
- No metal-only change has been tried on releases 1.5 to 1.7, so their spare
  groups are judged by count, mix, hold and reach alone.
- CI runs the spare check's refusal cases on the base's placed layout only. On
  the derivative's, ``make wide-spares-check-cases`` ran once, in the release
  run's checkout, and refused all ten damaged copies and lists.

Low-power build in the 3:1 outline (release 1.7):

- VDD keeps 0.04 points under the drop bar of 1.76% at the peak (1.72%), and
  the grid screen read the placed layout only 0.01 points above the routed
  VDD drop. No split of M8 alone brought both rails under 2.0% on the screen.
- The range compares still lose about 34 ps to the clock tree on the flow's
  extraction. The leaf balance moved their capture clock by about 30 ps, but
  the repair after the tree spent the gain, so the step is left out and the
  floor is met by the placement guides and the hold margin.
- Sign-off's setup spread from +30.0 to +44.8 ps between runs that differ in
  one setting, so a single run does not separate a setting's effect under
  about 10 ps.
- A change of a tree script reruns a build's tree stage from its placed
  database, whose chain file the last tree stage has rewritten; a restitch
  from it left the scan inputs unloaded (record clock_balance_01). Release
  runs start from the floorplan, so they are not affected.

Release 1.5's items left for a respin (setup +16.3 ps with the range compare
losing 29 ps to skew, VDD binding at 2.48% with one M8 strap in three west of
x = 75 um, the decision registers 95 um from port 0's response pins, and a
grid screen that read VDD 0.57 points low) are fixed or answered in release
1.7. Release 1.5 itself stands as released.

Verification and sign-off, every release:

- The rtl check rests 60 stream score registers on 20,000 random cycles
  instead of a proof, and compares with ``scan_en`` at 0.
- The drc deck ran on sampled windows of the die, and the markers of the rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins and extracted no device. The
  macros are black boxes.
- The macro has a typical-only view, and its power is the specification's
  estimate, so timing through it, power and drop are estimates.
- One mutant survives in every release: in port 3's snoop cache, the F4 term
  of a buffered insert's fill match stuck at 0. ``make formal`` proves that
  this term never decides a drop under any input sequence (test plan, section
  Mutants and the formal check).
- No ATPG pattern set was made. The chains are checked by shift simulation.
- The protocol model takes the CTRL bits as free inputs in every cycle, so it
  does not check the cycle in which a written bit takes effect. The testbench
  does. The model has no reset, so it never shows the overrun flag clearing.
