# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7, with eight `fakeregfile_128x64` macros, in
two speed grades: 1.0 GHz (releases 1.0 and 1.1) and 1.1 GHz (release 1.2,
release 1.3 with spare cells for metal-only fixes, release 1.4, the first such
fix, and release 1.5, release 1.4's function laid out anew in a 3:1 outline),
each signed off by the machine's `signoff` command.

![Floorplan of the release 1.5 layout, cells coloured by unit, 30 spare groups ringed](doc/layout_1100mhz_wide.png)

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [runs/release_1_0.rst](runs/release_1_0.rst), [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [runs/release_1_1.rst](runs/release_1_1.rst), [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [runs/release_1_2.rst](runs/release_1_2.rst), [doc/release_1_2.rst](doc/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the 1.1 GHz grade: release 1.2's netlist and footprint laid out again from global placement with 23 spare-cell groups | [runs/release_1_3.rst](runs/release_1_3.rst), [doc/release_1_3.rst](doc/release_1_3.rst) |
| 1.4 | 1628b20 | ECO 2 in spares and metal alone: STATUS bit 16 flags fills in consecutive cycles, and every snoop then passes until reset | [runs/release_1_4.rst](runs/release_1_4.rst), [doc/release_1_4.rst](doc/release_1_4.rst) |
| 1.5 | 22d4357 | the 1.1 GHz grade in a 3:1 outline: release 1.4's function laid out anew with its own pins, floorplan, grid and spares | [runs/release_1_5.rst](runs/release_1_5.rst), [doc/release_1_5.rst](doc/release_1_5.rst) |

Release 1.1 is an ECO on the routed database of release 1.0: the frozen RTL,
testbench and layout scripts of 1.0 stay as they are, the RTL change is the
patch `eco/eco1/defeature.patch`, and `eco/eco1/eco.tcl` adds 14 cells to the
1.0 database without moving any. Release 1.2, the 1.1 GHz grade, takes release
1.1's patched RTL and testbench unchanged, synthesizes them with its own
constraints in `grade_1100mhz/`, and lays them out again with release 1.0's
scripts on release 1.1's die, core, pins and macro places, held as fixed
figures. Release 1.3 takes release 1.2's synthesized netlist, constraints and
footprint and lays them out again from global placement, with 23 groups of
spare cells placed by the hook in `spares_1100mhz/`, so that the next fix can
be made in metal alone on its base layers. Release 1.4 is that fix: the RTL
and testbench change is `eco/eco2/overrun.patch`, applied after ECO 1's, and
`eco/eco2/eco.tcl` takes 11 spares on release 1.3's routed database, finds the
nets by query, holds its result to the committed list
`eco/eco2/spares_used.csv`, and the 26 nets that gained or lost a pin are
routed again with every other net held. The masks that change are V1 to V5
and M2 to M6. Release 1.5 takes release 1.4's function, the frozen RTL with
both patches synthesized with the grade's script and constraints, and lays it
out anew in a die of 216 x 72 um, 3:1 with its long edge north, with its own
pins, floorplan, grid and 30 spare groups, from the scripts and settings in
`wide_1100mhz/`. It keeps the module name, the pin order, the register map
and every cycle count, but not the footprint of releases 1.0 to 1.4. Only the
bump row at y = 25 um lies on its die, so each rail has two bumps, and the M8
straps favour the rail whose bump is nearer.

Release 1.5's release run started from a fresh clone of commit 22d4357 with
an empty build folder (record release_1_5). `make wide-signoff
SIGNOFF_ARGS=--release` (sign-off run signoff-28), run alone from that
folder, built ECO 1's and ECO 2's sources, the synthesis, the layout (layout
run w2, whose final DEF is byte for byte that of development run w1, SHA-256
beginning 4c33a0448ad7), the final netlist and the hand-off text views, and
gave SIGNOFF PASS with the release bars, nothing pending and its figures
equal to those of signoff-25, with every own check passing; `make
wide-handoff` built, checked and listed every view. In the same checkout one
make call then rebuilt releases 1.0 to 1.4, whose final DEFs came out byte
for byte as released (SHA-256 beginning 0f726959f3fc, 7720816b7821,
0dadf0f3c1e6, dc5cb7315ba2 and fde54c9e7634), and the sign-offs of releases
1.4 to 1.0 with `--release` (signoff-29 to signoff-33) all gave SIGNOFF
PASS with every own check passing. In a
second fresh clone, `make -j8 eco2-signoff`, with the sign-off limited to its
lock and design checks, built release 1.4's whole chain from an empty build
folder in 8 minutes, with the same DEFs and its eight text views equal to the
committed ones, and in a third, `make -j8 wide-signoff`, limited the same way,
built the derivative's chain in 4 minutes with the DEF of run w1 and its six
text views equal to the committed ones. The commits after 22d4357 change documents, records and
pictures only. Release 1.4's release run is in its record, release_1_4.

## Targets and results

Figures of release 1.5 come from its release run on commit 22d4357 (layout
run w2, sign-off run signoff-28 and the own checks after it, and the CI dry
run at 22d4357), those of release 1.4 from its release run on 1628b20 (ECO run
e2-7, sign-off run signoff-20). Both have the limits of the 1.1 GHz grade,
and release 1.5 has its own outline. Power and drop rest on the
specification's estimate of 2.2 mW a macro at 1.1 GHz, which has no power
model, and the macro is timed by its typical-only view with a 10% derate, so
those figures are estimates. The figures of releases 1.0 to 1.3 are in their
records.

| Target | Specification, releases 1.4 and 1.5 | Release 1.4: measured | Release 1.5: measured | From |
|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | setup +28.5 ps (SS), hold +10.6 ps (FF) | setup +16.3 ps (SS), hold +8.1 ps (FF) | sign-off slack |
| rst_n bound in capture and shift | 800 ps | met, +44.7 ps (through the AO21 that ECO 2 added to `cfg_data[16]`'s D) | met, +78.8 ps in both modes (to `u_cfg.cfg_data[25]`) | sign-off slack and its timing reports |
| Port budgets | 400, 450 and 500 ps | met | met | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | 5 | sign-off bench and goals |
| Die | release 1.4: release 1.1's outline, 2:1; release 1.5: 3:1, long edge north; at most 15,842 um2 | 178 x 89 um, 15,842 um2, `[frozen]` held against release 1.3 | 216 x 72 um, 15,552 um2 | sign-off goals and frozen, floorplan check |
| North pins | in the interface's order, west to east | x = 8.7 to 176.7 um, 0.432 um apart | from x = 21.4 um: the four channels 0.432 um apart, the other pins packed at 0.288 um up to x = 169.2 um | pin order view, floorplan check |
| Bumps | VDD and VSS on the 50 um grid offset 25 um, alternating by column | two rows, four a rail | one row at y = 25 um, two a rail | floorplan check, sign-off grid |
| Cells added, removed, moved, resized | none (release 1.4's goals) | 0, 0, 0, 0; 26 nets rerouted | not a change: a new layout | sign-off frozen and goals |
| Masks that change | the fewest that route the change (release 1.4) | V1 to V5 and M2 to M6; M1, V6 to V9, M7 to M9 and the base layers unchanged | not a change: every mask is new | `orpine_sf_masks.csv`, sign-off frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.98% VDD, 2.32% VSS | 2.48% VDD, 1.99% VSS | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.86% (worst rail, VSS) | 1.99% (worst rail, VDD) | sign-off ir |
| Power at the peak workload | none | 34.76 mW, macros 18.6 mW | 34.66 mW, macros 18.6 mW | sign-off power |
| SLVT share | at most 28% of cells | 2.35% (808 of 34,370) | 2.65% (926 of 34,992) | `make slvt-share` on the final netlist |
| Utilization | 54%, placed within 2 points | 57.2% final, the same cells as release 1.3 | 53.9% placed (CI dry run), 55.1% final | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | at most 45.45 ps (5% of 0.909 ns) | 13.4 ps (sign-off's port_skew 11.5 ps) | 12.7 ps (sign-off's port_skew 12.7 ps) | `make clock-skew` |
| Clock latency at SS | none; the top level balances to it | 256.9 ps | 245.9 ps | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,661 by sign-off's size check (the patched RTL; it is not laid out) | 29,661, the same netlist, laid out | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Spare groups and cells | groups of 18 cells, as the specification's mix: 23 in release 1.4, 30 in release 1.5 | 11 taken (1 flip-flop, 10 gates in g12 and g07), 357 of 368 free, the rest held | 30 groups, 540 cells, all unused and held | `make spares-check`, `make spares-check-change` |
| Reach from a logic cell to a group, x plus y | at most 26.0 um, 95th percentile at most 19.0 um | 24.25 um, 17.77 um (release 1.3's places) | 23.41 um, 15.79 um (23.60 and 15.77 um placed, CI dry run) | `make spares-check` |
| CI time | 20 minutes; about 35 allowed from release 1.5 (design review, row W5) | 26 minutes, 28 targets (CI dry run at 1628b20) | 32 minutes (1,913 s), 34 targets (CI dry run at 22d4357) | `make ci` with `env -i` and an empty `HOME`, beside the release run |

Release 1.0's synthesized netlist has 29,865 logic cells by
`scripts/cell_count.py` and 29,874 by sign-off's size check (release run,
signoff-5). The project's script leaves out buffers and ties; sign-off's count
includes them. Release 1.2's own clock-skew figure of 13.0 ps read the flow's
extraction; the check now reads only the sign-off's, on which release 1.2
gives 13.3 ps.

## Status

Closed: releases 1.0 to 1.4 as before, and release 1.5, the 1.1 GHz grade in
a 3:1 outline: its section in the specification, with the outline derived
from the placed area of release 1.3, the pins, the macro places, the grid and
the spare lattice; review rows W1 to W8; its layout, which needed no change
after its first full run (w1) and came out byte for byte again in the release
run (w2); its sign-off with the release bars and its figures compared with
the development run's; every own check; its hand-off views, manifest
included. With it came the rule chains, by which every layout, sign-off and
hand-off target builds the files it reads (the chains of releases 1.4 and
1.5 under `-j8`, and release 1.5's alone, each from an empty build folder), the spare check's
group count from the layout's spare list, and CI with the derivative's six
targets, 34 in all, in 32 minutes. Releases 1.0 to 1.4 rebuild their released
final DEFs from the same checkout, and their sign-offs, run again with
`--release`, all pass with every own check (signoff-29 to signoff-33). `signoff/pending` is empty.

Own checks on the derivative's layout, all passing after signoff-28: the spare
check with the derivative's list (30 groups, every spare unused and held,
reach 23.41 um at worst and 15.79 um at the 95th percentile), the floorplan
and scan check against the 3:1 outline and the bump row at y = 25 um, the
scan shift through all eight chains (1,025 or 1,026 flip-flops, the 60 spare
flip-flops among them), the four-state reset run on its netlist with release
1.4's probe, which found `fill_overrun` and the port filters' enable known at
393 edges after reset, clock skew at the port registers, the IR map at 1.25
times peak, and the SLVT share. In the CI dry run the spare check refused
each of the seven damaged lists and three damaged layouts on the base's
placed layout, and `make wide-spares-check-cases`, run once in the release
run's checkout, refused the same ten on the derivative's. Memory BIST passes on the derivative's netlist in sign-off's
gate-level runs.

CI (`make ci`) runs 34 targets: sign-off's source checks with coverage and
mutants for release 1.0 and for the patched designs of 1.1 and 1.4, and its
lock and design checks for the grade, the spare base and the derivative; the
defeature and overrun probes, the four-state reset run, the formal check,
the test of the sign-off target's last line, synthesis and the cell count;
and, for release 1.0, the grade, the spare base
and the derivative, the layout through placement, the floorplan check, the
equivalence of the placed netlist and the early sign-off, with the spare check
on the placed layouts of the base and of the derivative, the base's damaged
copies and lists, and the change lists that it must refuse. At 22d4357 it took
32 minutes (1,913 s) with the release run on the same machine, within the 35
minutes that the design review (row W5) allows, so no check moved from CI to
the release run.

Open, as weaknesses that the passes leave:

- Sign-off's `[frozen]` comparison can't hold M1, because it counts each new
  V1 via, which lands inside a cell's M1 pin, as a change on both of its
  metals. The own mask comparison (`orpine_sf_masks.csv`, GDS XOR by layer)
  shows M1 unchanged; no sign-off check holds it.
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
  design: the protocol model finds a flag one cycle later still safe, and the
  double count needs an agent that fills one slot twice in a row.
- The groups are 23, sized to the 0.45 points of utilization left under the
  floorplan bar, and reach 24.25 um at worst, against about 19 um for the 40
  groups first planned.
- Release 1.5 has +16.3 ps of setup at SS and +8.1 ps of hold at FF, less
  than release 1.4's +28.5 and +10.6 ps. Its worst setup path is the range
  compare from port 1's S1 address register, on which the clock tree's skew
  costs about 29 ps; those leaves were not balanced. Release 1.4's rst_n bound
  keeps +44.7 ps, and all pass with less margin than release 1.1's +39.1 ps
  setup.
- In release 1.5 VDD binds, at 2.48% at 1.25 times the peak, and not VSS as
  the plan expected, because the M8 bias leaves VDD one strap in three west
  of x = 75 um, where its bump at x = 25 um feeds four macros and the stream
  unit. It passes with 0.52 points to spare. An alternating M8 segment west
  of x = 75 um was not tried.
- On release 1.5 the grid screen read VDD 0.57 points low (1.91% against the
  IR map's 2.48%) and named the wrong rail, and between the placements w0 and
  w1 its VSS figure moved by 0.38 points for the same current a bump, for a
  cause not isolated (record wide_01).
- Release 1.5's port decision registers sit under the fill pins, at x = 138
  to 163 um, not under their channels, so port 0's response leaves its
  decision register about 95 um east of its pins. The S4 compare and the
  outputs pass with +38.1 and +82.2 ps on the flow's extraction of run w1.
- CI runs the spare check's refusal cases on the base's placed layout only.
  On the derivative's, `make wide-spares-check-cases` ran once, in the release
  run's checkout, and refused all ten damaged copies and lists.
- No metal-only change has been tried on release 1.5, so its spare groups are
  judged by count, mix, hold and reach alone.
- The grid screen reads only 0.06 to 0.16 points above the routed drop, and
  where a macro clock pin's share lands moves it by up to 0.25 points (record
  grid_screen_02).
- The rtl check rests 60 stream score registers on 20,000 random cycles
  instead of a proof, and compares with `scan_en` at 0.
- The drc deck ran on sampled windows of the die, and the markers of the rules
  that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins and extracted no device. The
  macros are black boxes.
- The macro has a typical-only view, and its power is the specification's
  estimate, so timing through it, power and drop are estimates.
- One mutant survives in every release: in port 3's snoop cache, the F4 term
  of a buffered insert's fill match stuck at 0. `make formal` proves that this
  term never decides a drop under any input sequence (test plan, section
  Mutants and the formal check).
- No ATPG pattern set was made; the chains are checked by shift simulation.
- The frozen check leaves fill cells out of its cell counts; ECO 2 kept every
  fill cell, which `base_layers` holds.
- `make eco1-equivalence`, the project's own proof of ECO 1's netlist against
  the patched RTL, fails: the equivalence checker ended inconclusive at its
  one-hour budget (record release_1_1). ECO 2 has no own equivalence target;
  sign-off's equiv and rtl checks prove both ECO netlists.
- The protocol model takes the CTRL bits as free inputs in every cycle, so it
  does not check the cycle in which a written bit takes effect; the testbench
  does. It has no reset, so it never shows the overrun flag clearing.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with
its Python module, `patch`, rumur for `make model` (Debian package `rumur`), and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, 34 targets: sign-off source checks with coverage and mutants for release 1.0 and for the patched designs of 1.1 and 1.4, the defeature and overrun probes, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off, for release 1.0, for the 1.1 GHz grade, for the spare base and for the 3:1 derivative, and the spare check on the placed layouts of the base and the derivative, the base's damaged copies and lists, and the change lists it must refuse |
| `make sim` | the testbench runs on the RTL |
| `make model` | the protocol models, 19 runs of at most five minutes each (about 13 minutes in all, outside CI) |
| `make gds` | layout to GDS, with the ECO stage after routing |
| `make signoff` | the whole sign-off run, then the project's own checks on the same layout; the last line says whether the design is signed off |
| `make layout-checks` | the own checks on the routed layout alone |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order, IR map and manifest in `build/handoff` |
| `make eco-fault-check` | the ECO stage on copies of the routed layout with planted faults |
| `make eco1-layout` | ECO 1 on the release 1.0 database, then `eco1-gds` and `eco1-final-netlist` |
| `make eco1-signoff` | the whole sign-off of release 1.1, then the own checks on the ECO layout; the same last line as `make signoff` |
| `make eco1-handoff` | the hand-off views of release 1.1 in `build/eco1/handoff` |
| `make eco1-sim`, `make eco1-probes` | the patched testbench on the patched RTL, and its defeature run against deliberately broken RTL |
| `make grade-gds` | the 1.1 GHz grade to GDS, from synthesis of the patched RTL at 0.909 ns |
| `make grade-paths` | the worst setup path of each class at a saved stage of the grade (`GRADE_STAGE=3_place`) |
| `make grade-grid-estimate` | the grade's static drop on its placed layout, estimated from release 1.1's power by unit |
| `make grade-signoff` | the whole sign-off of release 1.2, then the own checks on its layout; the same last line as `make signoff` |
| `make grade-handoff` | the hand-off views of release 1.2 in `build/grade/handoff` |
| `make spares-gds` | the spare base to GDS, from the grade's netlist, with the spare groups placed after global placement |
| `make spares-check` | the spare check on the base's final layout (`spares-check-placed` on the placed one, `spares-check-cases` on two damaged copies) |
| `make spares-grid-estimate` | the grid screen on the base's placed layout, from release 1.2's power by unit; run it before routing |
| `make spares-signoff` | the whole sign-off of release 1.3, then the own checks on its layout; the same last line as `make signoff` |
| `make spares-handoff` | the hand-off views of release 1.3, with the spare-cell list, in `build/spares/handoff` |
| `make eco2-sim`, `make eco2-probes` | the patched testbench of release 1.4 on its patched RTL, and the defeature and overrun runs against deliberately broken RTL |
| `make eco2-gds` | ECO 2 on release 1.3's routed database: the edit, the routing of the changed nets with every other net held, the splice and the finish (`eco2-edit`, `eco2-route`, `eco2-layout` on the way) |
| `make spares-check-change` | the spare check with a change's list (`SPARES_CHANGE_DB`, `SPARES_CHANGE_LIST`); `spares-check-change-cases` on the lists it must refuse |
| `make eco2-paths` | the worst setup and hold path through each changed net, before and after the change, in every mode |
| `make eco2-signoff` | the whole sign-off of release 1.4, then the own checks on its layout; the same last line as `make signoff` |
| `make eco2-handoff` | the hand-off views of release 1.4, with the used and free spares and the masks that change, in `build/eco2/handoff` |
| `make wide-gds` | the 3:1 derivative to GDS, from release 1.4's synthesized netlist, with its own pins, floorplan, grid and 30 spare groups (`wide-place` and `wide-final-netlist` on the way) |
| `make wide-layout-check` | the floorplan and scan check of the derivative's placed layout against its 3:1 outline and its bump row |
| `make wide-paths`, `make wide-density` | the worst setup path of each class at a saved stage of the derivative (`WIDE_STAGE=3_place`), and the density of each region of its placed layout |
| `make wide-grid-estimate` | the grid screen on the derivative's placed layout, from release 1.4's power by unit; run it after release 1.4's sign-off and before routing |
| `make wide-spares-check` | the spare check on the derivative's final layout with its own spare list (`wide-spares-check-placed` on the placed one, `wide-spares-check-cases` on damaged layouts and lists) |
| `make wide-placed-equivalence`, `make wide-early` | the derivative's placed netlist, spares included, against release 1.4's patched RTL, and the early sign-off on its placed DEF |
| `make wide-signoff-timing` | sign-off's slack, electrical and clocks checks on the derivative's routed layout |
| `make wide-signoff` | the whole sign-off of release 1.5, then the own checks on its layout; the same last line as `make signoff` |
| `make wide-handoff` | the hand-off views of release 1.5, with the spare-cell list, in `build/wide/handoff` |

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.
Every layout, sign-off and hand-off target builds the files it reads, alone or
with `make -j`, from a fresh clone; a hand-off's IR map reads its level's
sign-off run, so run the sign-off first. Under `make -j` each layout make
takes `LAYOUT_CORES` threads (6 unless set) and each sign-off `SIGNOFF_JOBS`
(8), so keep `-j` times `LAYOUT_CORES` within the machine's cores. In release
1.5's release run, `make -j8 eco2-signoff` from an empty build folder, with
the default of 6, rebuilt release 1.4's chain with its released DEFs in 8
minutes on 15 cores.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
notes. The committed hand-off text views are in `handoff/` (releases 1.0 and
1.1, which are equal), `handoff/1100mhz/` (release 1.2),
`handoff/1100mhz_spares/` (release 1.3, with the spare-cell list) and
`handoff/1100mhz_eco2/` (release 1.4, with the used and free spares and the
masks that change) and `handoff/1100mhz_wide/` (release 1.5, with the
spare-cell list); `handoff/README.rst` names each view's generator. The
layout pictures (`make layout-picture`, `make grade-picture`, `make
spares-picture`, `make eco2-picture` and `make wide-picture`, with
`scripts/layout_picture.tcl` and `scripts/layout_picture.py`) are
`doc/layout.png`, from the release 1.1 layout, `doc/layout_1100mhz.png`, from
the release 1.2 layout, `doc/layout_1100mhz_spares.png`, from the release 1.3
layout (spare run s2), `doc/layout_1100mhz_eco2.png`, from the release 1.4
layout (ECO run e2-6, the same DEF as the release run's), and
`doc/layout_1100mhz_wide.png`, from the release 1.5 layout (layout run w1,
the same DEF as the release run's w2).
The IR maps at 1.25 times peak (`scripts/ir_map.py`) are
`doc/ir_map_release_1_0_*.png` (sign-off run signoff-5),
`doc/ir_map_release_1_1_*.png` (signoff-7), `doc/ir_map_release_1_2_*.png`
(signoff-10), `doc/ir_map_release_1_3_*.png` (signoff-18) and
`doc/ir_map_release_1_4_*.png` (signoff-20), and each names its run under the
map; release 1.5's, `doc/ir_map_release_1_5_*.png`, were drawn from
signoff-28's drop, the release run's.
