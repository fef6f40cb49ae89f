# Orpine-SF

Orpine-SF is the snoop filter slice of one core in a 64-core HPC processor. It
sits between the core's coherence agent and its L1 data cache, and forwards to
the L1's single tag port only those of up to four snoops a cycle that its range
registers, stream registers and snoop caches cannot prove useless. The block is
one flat level, `orpine_sf`, on ASAP7, in two speed grades, 1.0 and 1.1 GHz.

![Floorplan of the release 1.7 layout, the low-power build in release 1.5's 3:1 slot (layout run wl4, the same DEF as the release run's wl6): cells coloured by unit, the 30 spare groups ringed in red](doc/layout_1100mhz_wide_lowpower.png)

## Targets and results

Take release 1.6 for the 2:1 outline (178 x 89 um) and release 1.7 for the 3:1
outline (216 x 72 um). Both are the low-power build of the 1.1 GHz grade with
release 1.4's function. Release 1.6's figures come from its release run on
f1ee076 (layout run lp3, sign-off run signoff-36), release 1.7's from its
release run on e428011 (layout run wl6, sign-off run signoff-40, the same
figures as signoff-39 on wl4), each with the own checks after it. Power and
drop rest on the specification's estimate of 2.2 mW a macro, and the macro is
timed by its typical-only view, so those figures are estimates. Earlier
releases and their figures are in the [release history](doc/release_history.rst).

| Target | Specification | Release 1.6 (2:1) | Release 1.7 (3:1) | From |
|---|---|---|---|---|
| Clock, all modes and corners | 1.1 GHz (0.909 ns), shift 100 MHz | met | met | sign-off slack |
| Slack floors on sign-off's parasitics | setup at least +10 ps (1.6) or +25 ps (1.7) at SS, hold at least +6 ps at FF | +37.2 ps, +10.5 ps | +30.0 ps, +9.3 ps | sign-off goals |
| Port budgets | 400, 450 and 500 ps | met | met | sign-off sdc and slack |
| Snoops and forwards a cycle, peak workload; response latency | 4.0 and 1.0; at most 6 cycles | 4.0, 1.0; 5 | 4.0, 1.0; 5 | sign-off bench and goals |
| Slot | release 1.4's (1.6) or release 1.5's (1.7) ports, pins, pin order and outline; at most 15,842 um2 | 15,842 um2, held | 15,552 um2, held | sign-off frozen and goals |
| Power at the peak workload | at most 33.0 mW | 30.89 mW | 31.07 mW | sign-off power and goals |
| Static drop at peak (sign-off bar) | at most 2.4% (1.6) or 1.76% (1.7) a rail | 1.60% | 1.72% (VDD) | sign-off ir |
| Static drop at 1.25 times peak | at most 3% a rail; 2.2% for release 1.7 | 1.99% VDD, 1.90% VSS | 2.15% VDD, 2.04% VSS | `make ir-map` on the release layout |
| Port-register skew; clock latency at SS | at most 45.45 ps; the top level balances to it | 18.3 ps; 252.1 ps | 13.3 ps; 259.2 ps | `make clock-skew` |
| Clock gates' test enable | every gate's on `scan_en` | 250 of 250 | 250 of 250 | own check, placed and final |
| SLVT share | at most 28% of cells | 2.42% | 3.83% | `make slvt-share` |
| Utilization | 54%, placed within 2 points | 56.0% placed | 54.4% placed | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| Synthesized logic cells | at most 96,000 | 30,121 | 30,410 | sign-off size |
| Coverage; mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; 29 of 30, 18 of 20 | 100%, 100%; 29 of 30, 18 of 20 | sign-off coverage and mutants |
| Spare reach, worst and 95th percentile | at most 26.0 and 19.0 um | 24.41, 17.82 um | 23.60, 16.09 um | `make spares-check` |
| CI time | 20 minutes; about 35 allowed | 24 minutes, 47 targets (ef2ff27) | 33.5 minutes, 52 targets (0b39f47); the early sign-offs of releases 1.5 and 1.6 moved to the release run | `make ci` with `env -i` and an empty `HOME` |

## Releases

| Release | Commit | What changed | Note, record |
|---|---|---|---|
| 1.0 | 4b716ed | first release, 1.0 GHz | [note](doc/release_1_0.rst), [record](runs/release_1_0.rst) |
| 1.1 | d7f4fb5 | ECO 1: CTRL.stream_off and CTRL.cache_off switch off one proof each | [note](doc/release_1_1.rst), [record](runs/release_1_1.rst) |
| 1.2 | 288409b | 1.1 GHz grade: release 1.1's function and footprint, laid out again at 0.909 ns | [note](doc/release_1_2.rst), [record](runs/release_1_2.rst) |
| 1.3 | 67cbed6 | spare base of the grade: release 1.2 laid out again with 23 spare-cell groups | [note](doc/release_1_3.rst), [record](runs/release_1_3.rst) |
| 1.4 | 1628b20 | ECO 2 in spares and metal alone: STATUS bit 16 flags fills in consecutive cycles | [note](doc/release_1_4.rst), [record](runs/release_1_4.rst) |
| 1.5 | 22d4357 | the grade in a 3:1 outline with its own pins, floorplan, grid and spares | [note](doc/release_1_5.rst), [record](runs/release_1_5.rst) |
| 1.6 | f1ee076 | low-power build in release 1.4's slot: 26 clock gates, synthesis and layout priced by the peak workload | [note](doc/release_1_6.rst), [record](runs/release_1_6.rst) |
| 1.7 | e428011 | release 1.6 in release 1.5's slot, with its own grid, placement guides and hold margin | [note](doc/release_1_7.rst), [record](runs/release_1_7.rst) |

## Status

Releases 1.0 to 1.7 are signed off, and `signoff/pending` is empty. Release
1.7's release run at e428011 gave SIGNOFF PASS with the release bars and every
own check (signoff-40) and rebuilt releases 1.0 to 1.6 byte for byte. It
changed no own check or compared hand-off view of an earlier release, so none
signed off again. Closed with release 1.7: release 1.5's respin items (review
row P12), review rows D1 to D10, the README cut, and relative paths in every
hand-off manifest. Open, as weaknesses that the passes leave (each in full in
the release history):

- 3:1 low-power build (release 1.7):
  - VDD keeps 0.04 points under the 1.76% bar at the peak, and the grid screen read it only 0.01 points high.
  - The range compares still lose about 34 ps to the tree; the leaf balance was tried and left out, because the repair spent its gain.
  - Setup spread from +30.0 to +44.8 ps between runs that differ in one setting.
- Low-power builds (releases 1.6 and 1.7):
  - Power is the peak workload's with 2.2 mW a macro; release 1.6's placed core is at the floorplan bound (56.0%).
  - The unit proofs store one macro row that the solver picks, hold `scan_en` at 0 and need the solver's bit-blasting mode.
  - A mutant (the wrap tracker's row write inverted) survives the locked testbench and is killed by the wrap tracker's proof.
- Metal-only change (release 1.4): `[frozen]` can't hold M1, ten masks change, some overrun cases are not tested, and `make eco1-equivalence` is inconclusive.
- Spares: no metal-only change has been tried on releases 1.5 to 1.7, and the refusal cases run on the base's placed layout.
- Every release: the rtl check rests 60 score registers on random cycles, the drc deck ran on sampled windows, LVS traced metal to pins, the macro's timing and power are estimates, one F4 fill-match mutant survives (proved harmless by `make formal`), and no ATPG pattern set was made.

## Using the repository

You need the `signoff` command (the project's sign-off), Verilator, Yosys,
SymbiYosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with
its Python module, `patch`, rumur for `make model` (Debian package `rumur`), and
the team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: source checks, probes, formal checks, and every build through placement with its floorplan, spare and equivalence checks (list in the command guide) |
| `make sim`, `make model` | the testbench runs on the RTL; the protocol models (outside CI) |
| `make signoff` | the whole sign-off of release 1.0 and the own checks; the last line says whether the design is signed off |
| `make lowpower-signoff`, `make lowpower-handoff` | the same for release 1.6, and its hand-off views in `build/lowpower/handoff` |
| `make wide-lowpower-signoff`, `make wide-lowpower-handoff` | the same for release 1.7, and its hand-off views in `build/wide_lowpower/handoff` |
| `make release-run-checks` | the early sign-offs of releases 1.0, 1.2, 1.3, 1.5 and 1.6, run in each release run instead of CI |

`build/` should be a link to a folder outside the checkout. The [command
guide](doc/command_guide.rst) lists every target of every release.

## Where things are

- `doc/`: the specification, interface, integration notes, test plan, protocol models, design review, release notes, [release history](doc/release_history.rst) and [command guide](doc/command_guide.rst).
- `runs/`: the table of every run (`runs/runs.rst`) and a record of each run that decided something.
- `tools/`: everything that names the team's tools, with [tools/README.rst](tools/README.rst).
- `handoff/`: the committed hand-off text views of each release; `signoff/`: the sign-off configuration and limits of each release, and `signoff/pending`.
- The design's sources are in `rtl/`, `tb/`, `constraints/`, `flow/` and `eco/`, each build's settings in `grade_1100mhz/`, `spares_1100mhz/`, `wide_1100mhz/`, `lowpower_1100mhz/` and `wide_lowpower_1100mhz/`, the protocol models in `model/`, the formal checks in `formal/`, test inputs in `tests/`, and the project's own scripts in `scripts/`.
