# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, and forwards to
the L1's single tag port only those of up to four snoops a cycle that its range
registers, stream registers and snoop caches cannot prove useless. The block is
one flat level, `orpine_sf`, on ASAP7, in two speed grades, 1.0 and 1.1 GHz.

![Floorplan of the release 1.6 layout, the low-power build at 1.1 GHz in release 1.4's slot (layout run lp2, the same DEF as the release run's): cells coloured by unit, the 23 spare groups ringed in red](doc/layout_1100mhz_lowpower.png)

## Targets and results

Take release 1.6 (the low-power build in release 1.4's slot and 2:1 outline),
1.4 (the same slot and function, 34.8 mW) or 1.5 (3:1). Release 1.6's figures
come from its release run on commit f1ee076 (layout run lp3, sign-off run
signoff-36 and the own checks after it), release 1.5's from its release run on
22d4357 (layout run w2, sign-off run signoff-28, the CI dry run at 22d4357),
release 1.4's from its release run on 1628b20 (ECO run e2-7, sign-off run
signoff-20). All have the limits of the 1.1 GHz grade, and release 1.6 adds a
power ceiling and two slack floors. Power and drop rest on the specification's
estimate of 2.2 mW a macro at 1.1 GHz, which has no power model, and the macro
is timed by its typical-only view with a 10% derate, so those figures are
estimates. Releases 1.0 to 1.3 are in the [release history](doc/release_history.rst).

| Target | Specification | Release 1.4: measured | Release 1.5: measured | Release 1.6: measured | From |
|---|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | setup +28.5 ps (SS), hold +10.6 ps (FF) | setup +16.3 ps (SS), hold +8.1 ps (FF) | setup +37.2 ps (SS), hold +10.5 ps (FF) | sign-off slack |
| rst_n bound in capture and shift | 800 ps | met, +44.7 ps (through the AO21 that ECO 2 added to `cfg_data[16]`'s D) | met, +78.8 ps in both modes (to `u_cfg.cfg_data[25]`) | met | sign-off slack and its timing reports |
| Port budgets | 400, 450 and 500 ps | met | met | met | sign-off sdc and slack |
| Snoops accepted per cycle, peak workload | 4.0 | 4.0 | 4.0 | 4.0 | sign-off bench and goals |
| Forwards per cycle, peak workload | 1.0 | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Response latency | at most 6 cycles | 5 | 5 | 5 | sign-off bench and goals |
| Die | release 1.4: release 1.1's outline, 2:1; release 1.5: 3:1, long edge north; at most 15,842 um2 | 178 x 89 um, 15,842 um2, `[frozen]` held against release 1.3 | 216 x 72 um, 15,552 um2 | 178 x 89 um, 15,842 um2, `[frozen]` held against release 1.4 | sign-off goals and frozen, floorplan check |
| North pins | in the interface's order, west to east | x = 8.7 to 176.7 um, 0.432 um apart | from x = 21.4 um: the four channels 0.432 um apart, the other pins packed at 0.288 um up to x = 169.2 um | as release 1.4, held by `[frozen]` | pin order view, floorplan check |
| Bumps | VDD and VSS on the 50 um grid offset 25 um, alternating by column | two rows, four a rail | one row at y = 25 um, two a rail | as release 1.4 | floorplan check, sign-off grid |
| Cells added, removed, moved, resized | none (release 1.4's goals) | 0, 0, 0, 0; 26 nets rerouted | not a change: a new layout | not a change: a new layout | sign-off frozen and goals |
| Masks that change | the fewest that route the change (release 1.4) | V1 to V5 and M2 to M6; M1, V6 to V9, M7 to M9 and the base layers unchanged | not a change: every mask is new | not a change: every mask is new | `orpine_sf_masks.csv`, sign-off frozen |
| Static drop at 1.25 times peak | at most 3% a rail | 1.98% VDD, 2.32% VSS | 2.48% VDD, 1.99% VSS | 1.99% VDD, 1.90% VSS | `make ir-map` on the release layout |
| Static drop at peak (sign-off bar) | at most 2.4% | 1.86% (worst rail, VSS) | 1.99% (worst rail, VDD) | 1.60% (worst rail) | sign-off ir |
| Power at the peak workload | release 1.6: at most 33.0 mW; none before | 34.76 mW, macros 18.6 mW | 34.66 mW, macros 18.6 mW | 30.89 mW, macros 18.6 mW, 11.1% under release 1.4 | sign-off power and goals |
| Slack floors | release 1.6: setup at least +10 ps at SS, hold at least +6 ps at FF | | | +37.2 ps, +10.5 ps | sign-off goals |
| Clock gates' test enable | every gate's on `scan_en` | | | 250 of 250 on the placed and final layouts | `make lowpower-gate-enable-placed`, own check |
| SLVT share | at most 28% of cells | 2.35% (808 of 34,370) | 2.65% (926 of 34,992) | 2.42% | `make slvt-share` on the final netlist |
| Utilization | 54%, placed within 2 points | 57.2% final, the same cells as release 1.3 | 53.9% placed (CI dry run), 55.1% final | 56.0% placed, 57.2% final | floorplan check, sign-off placement |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | sign-off routing |
| Port-register skew | at most 45.45 ps (5% of 0.909 ns) | 13.4 ps (sign-off's port_skew 11.5 ps) | 12.7 ps (sign-off's port_skew 12.7 ps) | 18.3 ps (sign-off's port_skew 10.5 ps) | `make clock-skew` |
| Clock latency at SS | none; the top level balances to it | 256.9 ps | 245.9 ps | 252.1 ps | `make clock-skew` |
| Logic cells of the synthesized netlist | at most 96,000 (1.5 times the 64,000 setting) | 29,661 by sign-off's size check (the patched RTL; it is not laid out) | 29,661, the same netlist, laid out | 30,121, the build's own synthesis of the clock-gated RTL | synthesis of the patched RTL |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 18 of 20 (one more proved equivalent) | sign-off mutants |
| Spare groups and cells | groups of 18 cells, as the specification's mix: 23 in release 1.4, 30 in release 1.5 | 11 taken (1 flip-flop, 10 gates in g12 and g07), 357 of 368 free, the rest held | 30 groups, 540 cells, all unused and held | 23 groups of release 1.3's lattice, all unused and held | `make spares-check`, `make spares-check-change` |
| Reach from a logic cell to a group, x plus y | at most 26.0 um, 95th percentile at most 19.0 um | 24.25 um, 17.77 um (release 1.3's places) | 23.41 um, 15.79 um (23.60 and 15.77 um placed, CI dry run) | 24.41 um, 17.82 um | `make spares-check` |
| CI time | 20 minutes; about 35 allowed from release 1.5 (design review, row W5) | 26 minutes, 28 targets (CI dry run at 1628b20) | 32 minutes (1,913 s), 34 targets (CI dry run at 22d4357) | 24 minutes (1,451 s), 47 targets (CI dry run at ef2ff27); the early sign-offs of releases 1.0, 1.2 and 1.3 moved to the release run | `make ci` with `env -i` and an empty `HOME`, beside the release run |

## Releases

| Release | Commit | What changed | Note, record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [note](doc/release_1_0.rst), [record](runs/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [note](doc/release_1_1.rst), [record](runs/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [note](doc/release_1_2.rst), [record](runs/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the grade: release 1.2 laid out again with 23 spare-cell groups | [note](doc/release_1_3.rst), [record](runs/release_1_3.rst) |
| 1.4 | 1628b20 | ECO 2 in spares and metal alone: STATUS bit 16 flags fills in consecutive cycles, and every snoop then passes until reset | [note](doc/release_1_4.rst), [record](runs/release_1_4.rst) |
| 1.5 | 22d4357 | the 1.1 GHz grade in a 3:1 outline: release 1.4's function laid out anew with its own pins, floorplan, grid and spares | [note](doc/release_1_5.rst), [record](runs/release_1_5.rst) |
| 1.6 | f1ee076 | low-power build in release 1.4's slot: 26 clock gates in an RTL patch, synthesis and layout priced by the peak workload, 30.89 mW against 34.76 | [note](doc/release_1_6.rst), [record](runs/release_1_6.rst) |

## Status

Releases 1.0 to 1.6 are signed off, and `signoff/pending` is empty. Release
1.6's release run at f1ee076 gave SIGNOFF PASS with the release bars and every
own check (signoff-36), rebuilt releases 1.0 to 1.5 byte for byte, and signed
releases 1.4 and 1.5 off again (signoff-37 and signoff-38). The commits after
f1ee076 add the unit proofs, the wrap tracker's proof, CI changes and
documents, and change no input of any layout. Closed with release 1.6: the
power ceiling of 33.0 mW with both slack floors, review rows P1 to P11, the
README cut, hand-off manifests that name their layout, and relative paths in
the own checks' output. CI runs 47 targets in 24 minutes (CI dry run at ef2ff27); the early
sign-offs of releases 1.0, 1.2 and 1.3 moved from CI to the release run (`make
release-run-checks`). Open, as weaknesses that the passes leave (each in full
in the release history):

- Low-power build (release 1.6):
  - Power is the peak workload's with 2.2 mW a macro, and the placed core is at the floorplan check's bound (56.0%), so the synthesis weight is 0.1 where 1 saved 0.39 mW more.
  - The unit proofs store one macro row that the solver picks, hold `scan_en` at 0, assume reset in the first cycle and need the solver's bit-blasting mode.
  - A mutant on the patched RTL (the wrap tracker's row write inverted) survives the locked testbench and is killed by the wrap tracker's proof; the four-state probe watches the gates' enables, since the gate's model loads on an unknown clock.
- Metal-only change (release 1.4):
  - Sign-off's `[frozen]` can't hold M1 (only the own mask comparison shows it unchanged), and each touched net is routed again whole, so ten masks change where the new wiring lies on M2 to M4.
  - After an overrun the reference model checks neither STREAM nor STATUS.stream_on until reset, some overrun cases are not tested, and one broken copy survives.
  - The port rule is exact by design (a flag one cycle later is still safe in the protocol model), and the frozen check leaves fill cells out of its counts.
  - `make eco1-equivalence` fails, inconclusive at its one-hour budget, and ECO 2 has no own equivalence target. Sign-off's equiv and rtl checks prove both.
- Spares:
  - Release 1.3's 23 groups reach 24.25 um at worst, against about 19 um for the 40 groups first planned.
  - No metal-only change has been tried on release 1.5, so its groups are judged by count, mix, hold and reach alone.
  - CI runs the spare check's refusal cases on the base's placed layout only, and on the derivative's they ran once, in the release run.
- Release 1.5 layout and the grid, left for a respin of release 1.5:
  - Setup +16.3 ps and hold +8.1 ps are less than release 1.4's, and clock skew costs the worst setup path about 29 ps.
  - VDD binds at 2.48% at 1.25 times the peak, not VSS as planned, with 0.52 points to spare.
  - The port decision registers sit under the fill pins, about 95 um east of port 0's response pins.
  - The grid screen read VDD 0.57 points low on release 1.5 and named the wrong rail; elsewhere it reads only 0.06 to 0.16 points above the routed drop.
- Verification and sign-off, every release:
  - The rtl check rests 60 stream score registers on 20,000 random cycles instead of a proof, and compares with `scan_en` at 0.
  - The drc deck ran on sampled windows, and LVS traced metal and vias to the cells' pins with the macros as black boxes.
  - The macro has a typical-only view and estimated power, so timing through it, power and drop are estimates.
  - One mutant survives (port 3's F4 fill-match term stuck at 0), which `make formal` (`make lowpower-formal` on release 1.6) proves never decides a drop.
  - No ATPG pattern set was made (the chains are checked by shift simulation), and the protocol model has free CTRL bits and no reset.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with
its Python module, `patch`, rumur for `make model` (Debian package `rumur`), and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, 47 targets: sign-off source checks with coverage and mutants for release 1.0 and for the patched designs of 1.1, 1.4 and 1.6, the defeature and overrun probes, four-state reset runs, formal checks (the insert buffer, release 1.6's unit proofs and wrap tracker proof, each with its refusal case), synthesis and cell count, layout through placement with the floorplan check and the equivalence of the placed netlist for release 1.0, the 1.1 GHz grade, the spare base, the 3:1 derivative and the low-power build, early sign-off for the last two, the spare check on the placed layouts of the base, the derivative and the low-power build, the clock gates' test enable with its damaged copies, the power budget's refusal case, the base's damaged copies and lists, and the change lists it must refuse |
| `make sim` | the testbench runs on the RTL |
| `make model` | the protocol models, 19 runs of at most five minutes each (about 13 minutes in all, outside CI) |
| `make signoff` | the whole sign-off run of release 1.0, then the project's own checks on the same layout; the last line says whether the design is signed off |
| `make eco2-signoff`, `make eco2-handoff` | the same for release 1.4, and its hand-off views in `build/eco2/handoff` |
| `make wide-signoff`, `make wide-handoff` | the same for release 1.5, and its hand-off views in `build/wide/handoff` |
| `make lowpower-signoff`, `make lowpower-handoff` | the same for release 1.6, and its hand-off views in `build/lowpower/handoff`; `make lowpower-power lowpower-budget` gives a layout's power and its budget against release 1.4's |
| `make release-run-checks` | the early sign-offs of releases 1.0, 1.2 and 1.3, which run in each release run instead of CI |

`build/` should be a link to a folder outside the checkout. The [command
guide](doc/command_guide.rst) lists every target and how to run them under `make -j`.

## Where things are

- `doc/`: the specification, the interface, the integration notes, the test plan, the protocol models, the design review, the release notes, the [release history](doc/release_history.rst) and the [command guide](doc/command_guide.rst).
- `runs/`: the table of every run (`runs/runs.rst`) and a record of each run that decided something.
- `tools/`: everything that names the team's tools. [tools/README.rst](tools/README.rst) gives their versions and which tool runs each step.
- `handoff/`: the committed hand-off text views of each release. `handoff/README.rst` names each view's generator.
- `signoff/`: the sign-off configuration and limits of each release, and `signoff/pending`.
- The design's sources are in `rtl/`, `tb/`, `constraints/`, `flow/` and `eco/`, each grade's or outline's settings in `grade_1100mhz/`, `spares_1100mhz/` and `wide_1100mhz/`, the protocol models in `model/`, the formal check in `formal/`, test inputs in `tests/`, and the project's own scripts in `scripts/`.
