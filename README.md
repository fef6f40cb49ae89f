# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, and forwards to
the L1's single tag port only those of up to four snoops a cycle that its range
registers, stream registers and snoop caches cannot prove useless. The block is
one flat level, `orpine_sf`, on ASAP7, in two speed grades, 1.0 and 1.1 GHz.

![Floorplan of the release 1.4 layout at 1.1 GHz (ECO run e2-6, the same DEF as the release run's): cells coloured by unit, the 23 spare groups ringed in red, the 11 spares that ECO 2 takes in green and the 26 nets that it routed in black](doc/layout_1100mhz_eco2.png)

## Targets and results

Take release 1.4 (release 1.1's 2:1 outline) or 1.5 (3:1). Release 1.5's figures
come from its release run on commit 22d4357 (layout run w2, sign-off run
signoff-28 and the own checks after it, the CI dry run at 22d4357), release
1.4's from its release run on 1628b20 (ECO run e2-7, sign-off run signoff-20).
Both have the limits of the 1.1 GHz grade. Power and drop rest on the
specification's estimate of 2.2 mW a macro at 1.1 GHz, which has no power
model, and the macro is timed by its typical-only view with a 10% derate, so
those figures are estimates. Releases 1.0 to 1.3 are in the [release history](doc/release_history.rst).

| Target | Specification, releases 1.4 and 1.5 | Release 1.4: measured | Release 1.5: measured | Release 1.6: in progress | From |
|---|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | setup +28.5 ps (SS), hold +10.6 ps (FF) | setup +16.3 ps (SS), hold +8.1 ps (FF) | | sign-off slack |
| rst_n bound in capture and shift | 800 ps | met, +44.7 ps (through the AO21 that ECO 2 added to `cfg_data[16]`'s D) | met, +78.8 ps in both modes (to `u_cfg.cfg_data[25]`) | | sign-off slack and its timing reports |
| Port budgets | 400, 450 and 500 ps | met | met | | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | 5 | | sign-off bench and goals |
| Die | release 1.4: release 1.1's outline, 2:1; release 1.5: 3:1, long edge north; at most 15,842 um2 | 178 x 89 um, 15,842 um2, `[frozen]` held against release 1.3 | 216 x 72 um, 15,552 um2 | | sign-off goals and frozen, floorplan check |
| North pins | in the interface's order, west to east | x = 8.7 to 176.7 um, 0.432 um apart | from x = 21.4 um: the four channels 0.432 um apart, the other pins packed at 0.288 um up to x = 169.2 um | | pin order view, floorplan check |
| Bumps | VDD and VSS on the 50 um grid offset 25 um, alternating by column | two rows, four a rail | one row at y = 25 um, two a rail | | floorplan check, sign-off grid |
| Cells added, removed, moved, resized | none (release 1.4's goals) | 0, 0, 0, 0; 26 nets rerouted | not a change: a new layout | | sign-off frozen and goals |
| Masks that change | the fewest that route the change (release 1.4) | V1 to V5 and M2 to M6; M1, V6 to V9, M7 to M9 and the base layers unchanged | not a change: every mask is new | | `orpine_sf_masks.csv`, sign-off frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.98% VDD, 2.32% VSS | 2.48% VDD, 1.99% VSS | | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.86% (worst rail, VSS) | 1.99% (worst rail, VDD) | | sign-off ir |
| Power at the peak workload | none | 34.76 mW, macros 18.6 mW | 34.66 mW, macros 18.6 mW | | sign-off power |
| SLVT share | at most 28% of cells | 2.35% (808 of 34,370) | 2.65% (926 of 34,992) | | `make slvt-share` on the final netlist |
| Utilization | 54%, placed within 2 points | 57.2% final, the same cells as release 1.3 | 53.9% placed (CI dry run), 55.1% final | | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | | sign-off routing |
| Port-register skew | at most 45.45 ps (5% of 0.909 ns) | 13.4 ps (sign-off's port_skew 11.5 ps) | 12.7 ps (sign-off's port_skew 12.7 ps) | | `make clock-skew` |
| Clock latency at SS | none; the top level balances to it | 256.9 ps | 245.9 ps | | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,661 by sign-off's size check (the patched RTL; it is not laid out) | 29,661, the same netlist, laid out | | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | | sign-off mutants |
| Spare groups and cells | groups of 18 cells, as the specification's mix: 23 in release 1.4, 30 in release 1.5 | 11 taken (1 flip-flop, 10 gates in g12 and g07), 357 of 368 free, the rest held | 30 groups, 540 cells, all unused and held | | `make spares-check`, `make spares-check-change` |
| Reach from a logic cell to a group, x plus y | at most 26.0 um, 95th percentile at most 19.0 um | 24.25 um, 17.77 um (release 1.3's places) | 23.41 um, 15.79 um (23.60 and 15.77 um placed, CI dry run) | | `make spares-check` |
| CI time | 20 minutes; about 35 allowed from release 1.5 (design review, row W5) | 26 minutes, 28 targets (CI dry run at 1628b20) | 32 minutes (1,913 s), 34 targets (CI dry run at 22d4357) | | `make ci` with `env -i` and an empty `HOME`, beside the release run |

## Releases

| Release | Commit | What changed | Note, record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [note](doc/release_1_0.rst), [record](runs/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [note](doc/release_1_1.rst), [record](runs/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [note](doc/release_1_2.rst), [record](runs/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the grade: release 1.2 laid out again with 23 spare-cell groups | [note](doc/release_1_3.rst), [record](runs/release_1_3.rst) |
| 1.4 | 1628b20 | ECO 2 in spares and metal alone: STATUS bit 16 flags fills in consecutive cycles, and every snoop then passes until reset | [note](doc/release_1_4.rst), [record](runs/release_1_4.rst) |
| 1.5 | 22d4357 | the 1.1 GHz grade in a 3:1 outline: release 1.4's function laid out anew with its own pins, floorplan, grid and spares | [note](doc/release_1_5.rst), [record](runs/release_1_5.rst) |

## Status

Releases 1.0 to 1.5 are signed off, and `signoff/pending` is empty. Release
1.5's release run at 22d4357 gave SIGNOFF PASS with the release bars and every
own check (signoff-28), then rebuilt releases 1.0 to 1.4 byte for byte and
signed them off again (signoff-29 to signoff-33). Closed with release 1.5: the
3:1 outline with its pins, grid and 30 spare groups, review rows W1 to W8 (W8
for the new scripts), the rule chains, and CI in 32 minutes. Open, as
weaknesses that the passes leave (each in full in the release history):

- Metal-only change (release 1.4):
  - Sign-off's `[frozen]` can't hold M1, since it counts each new V1 via as an M1 change, and only the own mask comparison shows M1 unchanged.
  - Each touched net is routed again whole, so ten masks change (V1 to V5, M2 to M6) where the new wiring alone lies on M2 to M4.
  - After an overrun the reference model checks neither STREAM nor STATUS.stream_on until reset, some overrun cases are not tested, and one broken copy survives.
  - The port rule (every snoop sampled in f-1 or later forwarded) is exact by design, and the protocol model finds a flag one cycle later still safe.
  - The frozen check leaves fill cells out of its counts, and `base_layers` holds the fill that ECO 2 kept.
  - `make eco1-equivalence` fails, inconclusive at its one-hour budget, and ECO 2 has no own equivalence target. Sign-off's equiv and rtl checks prove both.
- Spares:
  - Release 1.3's 23 groups reach 24.25 um at worst, against about 19 um for the 40 groups first planned.
  - No metal-only change has been tried on release 1.5, so its groups are judged by count, mix, hold and reach alone.
  - CI runs the spare check's refusal cases on the base's placed layout only, and on the derivative's they ran once, in the release run.
- Release 1.5 layout and the grid:
  - Setup +16.3 ps and hold +8.1 ps are less than release 1.4's, and clock skew costs the worst setup path about 29 ps.
  - VDD binds at 2.48% at 1.25 times the peak, not VSS as planned, with 0.52 points to spare.
  - The grid screen read VDD 0.57 points low on release 1.5 and named the wrong rail, and its VSS figure moved between w0 and w1.
  - The port decision registers sit under the fill pins, so port 0's response leaves its register about 95 um east of its pins.
  - The grid screen reads only 0.06 to 0.16 points above the routed drop, and a macro clock pin's share moves it by up to 0.25 points.
- Verification and sign-off, every release:
  - The rtl check rests 60 stream score registers on 20,000 random cycles instead of a proof, and compares with `scan_en` at 0.
  - The drc deck ran on sampled windows, and the markers of the rules that stock blocks also break were not judged.
  - LVS traced metal and vias to the cells' pins and extracted no device, and the macros are black boxes.
  - The macro has a typical-only view and estimated power, so timing through it, power and drop are estimates.
  - One mutant survives (port 3's F4 fill-match term stuck at 0), which `make formal` proves never decides a drop.
  - No ATPG pattern set was made. The chains are checked by shift simulation.
  - The protocol model takes the CTRL bits as free inputs in every cycle and has no reset.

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
| `make signoff` | the whole sign-off run of release 1.0, then the project's own checks on the same layout; the last line says whether the design is signed off |
| `make eco2-signoff`, `make eco2-handoff` | the same for release 1.4, and its hand-off views in `build/eco2/handoff` |
| `make wide-signoff`, `make wide-handoff` | the same for release 1.5, and its hand-off views in `build/wide/handoff` |

`build/` should be a link to a folder outside the checkout. The [command
guide](doc/command_guide.rst) lists every target and how to run them under `make -j`.

## Where things are

- `doc/`: the specification, the interface, the integration notes, the test plan, the protocol models, the design review, the release notes, the [release history](doc/release_history.rst) and the [command guide](doc/command_guide.rst).
- `runs/`: the table of every run (`runs/runs.rst`) and a record of each run that decided something.
- `tools/`: everything that names the team's tools. [tools/README.rst](tools/README.rst) gives their versions and which tool runs each step.
- `handoff/`: the committed hand-off text views of each release. `handoff/README.rst` names each view's generator.
- `signoff/`: the sign-off configuration and limits of each release, and `signoff/pending`.
- The design's sources are in `rtl/`, `tb/`, `constraints/`, `flow/` and `eco/`, each grade's or outline's settings in `grade_1100mhz/`, `spares_1100mhz/` and `wide_1100mhz/`, the protocol models in `model/`, the formal check in `formal/`, test inputs in `tests/`, and the project's own scripts in `scripts/`.
