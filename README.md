# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, takes up to four
snoops a cycle from the fabric, and forwards to the L1's single tag port only
those that it cannot prove useless. Range registers, two sets of ten stream
registers and a snoop cache per channel provide the proofs. The block is one
flat level, `orpine_sf`, on ASAP7, with eight `fakeregfile_128x64` macros, in
two speed grades: 1.0 GHz (releases 1.0 and 1.1) and 1.1 GHz (release 1.2,
release 1.3 with spare cells for metal-only fixes, and release 1.4, the first
such fix), each signed off by the machine's `signoff` command.

![Floorplan of the release 1.4 layout at 1.1 GHz, cells coloured by unit, the 23 spare groups ringed in red, the 11 spares that ECO 2 takes in green and the 26 nets that it routed in black](doc/layout_1100mhz_eco2.png)

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [runs/release_1_0.rst](runs/release_1_0.rst), [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [runs/release_1_1.rst](runs/release_1_1.rst), [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [runs/release_1_2.rst](runs/release_1_2.rst), [doc/release_1_2.rst](doc/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the 1.1 GHz grade: release 1.2's netlist and footprint laid out again from global placement with 23 spare-cell groups | [runs/release_1_3.rst](runs/release_1_3.rst), [doc/release_1_3.rst](doc/release_1_3.rst) |
| 1.4 | 1628b20 | ECO 2 in spares and metal alone: STATUS bit 16 flags fills in consecutive cycles, and every snoop then passes until reset | [runs/release_1_4.rst](runs/release_1_4.rst), [doc/release_1_4.rst](doc/release_1_4.rst) |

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
and M2 to M6.

Release 1.4's release run started from a fresh clone of commit 1628b20 with
an empty build folder (record release_1_4). One make call rebuilt releases 1.0
to 1.3 and ECO 2, whose final DEFs came out byte for byte as released or as in
the development run (SHA-256 beginning 0f726959f3fc, 7720816b7821,
0dadf0f3c1e6, dc5cb7315ba2 and fde54c9e7634). `make eco2-signoff
SIGNOFF_ARGS=--release` (sign-off run signoff-20) gave SIGNOFF PASS with the
release bars, nothing pending, `[frozen]` held with `base_layers` and the
change's goals met, and every own check passing; `make eco2-handoff` built,
checked and listed every view. From the same checkout, release 1.3's sign-off
with `--release` (signoff-21) and those of releases 1.2, 1.1 and 1.0
(signoff-22 to signoff-24), run again because their own checks and hand-off
text views read rules that this release changed, all gave SIGNOFF PASS with
every own check passing. The commits after 1628b20 change
documents, records and pictures only. Release 1.3's release run is in its
record, release_1_3.

## Targets and results

Figures of release 1.4 come from its release run on commit 1628b20 (ECO run
e2-7, sign-off run signoff-20), those of release 1.3 from its release run on
67cbed6 (spare run s2, sign-off run signoff-18). Both have the limits of the
1.1 GHz grade. Power and drop rest on the specification's estimate of 2.2 mW a
macro at 1.1 GHz, which has no power model, and the macro is timed by its
typical-only view with a 10% derate, so those figures are estimates. The
figures of releases 1.0 to 1.2 are in their records.

| Target | Specification, releases 1.3 and 1.4 | Release 1.3: measured | Release 1.4: measured | From |
|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | setup +26.6 ps (SS), hold +10.6 ps (FF) | setup +28.5 ps (SS), hold +10.6 ps (FF) | sign-off slack |
| rst_n bound in capture and shift | 800 ps | met, +66.8 ps | met, +44.7 ps (through the AO21 that ECO 2 added to `cfg_data[16]`'s D) | sign-off slack |
| Port budgets | 400, 450 and 500 ps | met | met | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | 5 | sign-off bench and goals |
| Die area | release 1.1's outline, 15,842 um2 | the same, `[frozen]` held against release 1.2 | the same, `[frozen]` held against release 1.3 | sign-off goals and frozen |
| Cells added, removed, moved, resized | none (the change's goals) | not a change | 0, 0, 0, 0; 26 nets rerouted | sign-off frozen and goals |
| Masks that change | the fewest that route the change | not a change | V1 to V5 and M2 to M6; M1, V6 to V9, M7 to M9 and the base layers unchanged | `orpine_sf_masks.csv`, sign-off frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.98% VDD, 2.32% VSS | 1.98% VDD, 2.32% VSS | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.86% (worst rail) | 1.86% (worst rail) | sign-off ir |
| Power at the peak workload | none | 34.75 mW, macros 18.6 mW | 34.76 mW, macros 18.6 mW | sign-off power |
| SLVT share | at most 28% of cells | 2.35% (808 of 34,370) | 2.35% (808 of 34,370) | `make slvt-share` on the final netlist |
| Utilization | 54%, placed within 2 points | 55.9% placed, 57.2% final | 57.2% final, the same cells | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | at most 45.45 ps (5% of 0.909 ns) | 13.3 ps (sign-off's port_skew 11.4 ps) | 13.4 ps (sign-off's port_skew 11.5 ps) | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,373 by sign-off's size check | 29,661 by sign-off's size check (the patched RTL; it is not laid out) | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Spare groups and cells | 23 groups of 18 cells, as the specification's mix | 23 groups, 414 cells, all unused and held | 11 taken (1 flip-flop, 10 gates in g12 and g07), 357 of 368 free, the rest held | `make spares-check`, `make spares-check-change` |
| Reach from a logic cell to a group, x plus y | at most 26.0 um, 95th percentile at most 19.0 um | 24.25 um, 17.77 um | the same places | `make spares-check` |

Release 1.0's synthesized netlist has 29,865 logic cells by
`scripts/cell_count.py` and 29,874 by sign-off's size check (release run,
signoff-5). The project's script leaves out buffers and ties; sign-off's count
includes them. Release 1.2's own clock-skew figure of 13.0 ps read the flow's
extraction; the check now reads only the sign-off's, on which release 1.2
gives 13.3 ps.

## Status

Closed: releases 1.0 to 1.3 as before, and release 1.4, ECO 2 on the spare
base: the protocol model extended as the RTL works and its two
counterexamples turned into directed cases; the RTL, testbench and reference
model change as one patch, with sign-off's coverage and mutant bars held and
the defeature and overrun probes failing their broken RTL; the change made in
11 spares and metal alone on release 1.3's routed database, with `[frozen]`
holding `base_layers`, ports, pins, pin order, outline and the layers M7 to
M9 and V6 to V9, and its goals met (no cell added, removed, moved or resized;
26 nets rerouted); its sign-off with the release bars; every own check; its
hand-off views, manifest included; review rows E1 to E12. Release 1.3 still
gives SIGNOFF PASS from the same checkout, and releases 1.0 to 1.3 rebuild
their released final DEFs. The grid screen now reads at or above the routed
drop on releases 1.2 and 1.3 (record grid_screen_02). `signoff/pending` is
empty.

Own checks on the ECO's layout, all passing: the spare check with the
change's list (each taken spare connected as listed and off its tie net, the
others held, free spares counted by group and kind), the floorplan and scan
check, the scan shift through all eight chains with the used spare register on
chain 3, the four-state reset run on its netlist with a probe that finds
`fill_overrun` and the port filters' enable known after each reset, clock skew
at the port registers, the IR map at 1.25 times peak, and the SLVT share. The
spare check was seen to refuse a list that names a spare that the layout
leaves tied, a wrong net and unparsed lines (`make spares-check-change-cases`,
in CI), and the probe a netlist with the flag's D left open. Memory BIST passes
on the ECO's netlist in sign-off's gate-level runs.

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
- Setup slack is +28.5 ps in release 1.4 and the rst_n bound +44.7 ps; hold
  +10.6 ps. All pass, with less margin than release 1.1's +39.1 ps setup.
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
| `make ci` | the test command: sign-off source checks with coverage and mutants for release 1.0 and for the patched designs of 1.1 and 1.4, the defeature and overrun probes, four-state reset run, formal check, synthesis and cell count, layout through placement, floorplan check, equivalence of the placed netlist and early sign-off, for release 1.0, for the 1.1 GHz grade and for the spare base, and the spare check on the base's placed layout, its damaged copies and the change lists it must refuse |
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

`build/` should be a link to a folder outside the checkout; CI makes one under
`/var/cache`. Layout stages are redone when their scripts' content changes.
Every layout, sign-off and hand-off target builds the files it reads, alone or
with `make -j`, from a fresh clone; a hand-off's IR map reads its level's
sign-off run, so run the sign-off first.

The documents are in `doc/`: the specification, the interface, the integration
notes, the test plan, the protocol models, the design review and the release
notes. The committed hand-off text views are in `handoff/` (releases 1.0 and
1.1, which are equal), `handoff/1100mhz/` (release 1.2),
`handoff/1100mhz_spares/` (release 1.3, with the spare-cell list) and
`handoff/1100mhz_eco2/` (release 1.4, with the used and free spares and the
masks that change); `handoff/README.rst` names each view's generator. The
layout pictures (`make layout-picture`, `make grade-picture`, `make
spares-picture` and `make eco2-picture`, with `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`) are `doc/layout.png`, from the release 1.1
layout, `doc/layout_1100mhz.png`, from the release 1.2 layout,
`doc/layout_1100mhz_spares.png`, from the release 1.3 layout (spare run s2),
and `doc/layout_1100mhz_eco2.png`, from the release 1.4 layout (ECO run e2-6,
the same DEF as the release run's).
The IR maps at 1.25 times peak (`scripts/ir_map.py`) are
`doc/ir_map_release_1_0_*.png` (sign-off run signoff-5),
`doc/ir_map_release_1_1_*.png` (signoff-7), `doc/ir_map_release_1_2_*.png`
(signoff-10), `doc/ir_map_release_1_3_*.png` (signoff-18) and
`doc/ir_map_release_1_4_*.png` (signoff-20), and each names its run under the
map.
