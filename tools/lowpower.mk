# Release 1.6: low-power build of the 1.1 GHz grade in release 1.4's slot

LOWPOWER_DIR    := $(LAYOUT_ROOT)/lowpower_1100mhz
LOWPOWER_ROOT   ?= $(LAYOUT_ROOT)/build/lowpower
LOWPOWER_PATCH  := $(LOWPOWER_DIR)/clock_gates.patch
LOWPOWER_SRC    := $(LOWPOWER_ROOT)/src
LOWPOWER_STAGE  := $(LOWPOWER_ROOT)/patched
LOWPOWER_RTL    := $(addprefix $(LOWPOWER_SRC)/,$(sort $(wildcard rtl/*.v)))
LOWPOWER_BENCH  := $(LOWPOWER_SRC)/tb/sf_ref_model.sv $(LOWPOWER_SRC)/tb/orpine_sf_tb.sv \
  $(LOWPOWER_SRC)/tb/models/fakeregfile_128x64.v

$(eval $(call content_rule,$(LOWPOWER_PATCH)))

.PHONY: lowpower-sources lowpower-sim

# Patched RTL and testbench: release 1.4's sources, ECO 1's and ECO 2's patches applied, then this build's clock gates
# The build's own copy, so that release 1.4's sources and every layout built from them stay as released. A file is
# copied on only when its content differs, so that a new checkout does not redo synthesis.
ifneq ($(LAYOUT_TOP_LEVEL),)
$(LOWPOWER_SRC)/.patched: $(call content,$(LOWPOWER_PATCH)) $(ECO2_SRC)/.patched
	rm -rf $(LOWPOWER_STAGE)
	mkdir -p $(LOWPOWER_STAGE)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(LOWPOWER_STAGE)/
	patch -d $(LOWPOWER_STAGE) -p1 --no-backup-if-mismatch --forward --quiet < $(LOWPOWER_PATCH)
	cd $(LOWPOWER_STAGE) && find rtl tb -type f | while read -r file; do \
	  mkdir -p $(LOWPOWER_SRC)/$$(dirname $$file); \
	  cmp -s $$file $(LOWPOWER_SRC)/$$file || cp $$file $(LOWPOWER_SRC)/$$file; \
	done
	touch $@
endif

lowpower-sources: $(LOWPOWER_SRC)/.patched

$(LOWPOWER_RTL) $(LOWPOWER_BENCH): $(LOWPOWER_SRC)/.patched ;

# Every run of release 1.4's bench on the patched RTL at the grade's period
lowpower-sim: $(LOWPOWER_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_SOURCES="$(LOWPOWER_BENCH) $(LOWPOWER_RTL)" SIM_BUILD=$(LOWPOWER_ROOT)/sim \
	  SIM_PERIOD=0.909 SIM_RUNS="$(SIM_RUNS) test=defeature"

# Peak workload at the ports
# The patched bench's workload run at the grade's period, dumped for synthesis and for the layout's power pricing.
LOWPOWER_ACTIVITY := $(LOWPOWER_ROOT)/activity/ports.vcd
LOWPOWER_DUMP_SIM := $(LOWPOWER_ROOT)/activity/sim
$(eval $(call content_rule,$(LOWPOWER_DIR)/port_dump.sv))

$(LOWPOWER_ACTIVITY): $(LOWPOWER_SRC)/.patched $(call content,$(LOWPOWER_DIR)/port_dump.sv)
	mkdir -p $(LOWPOWER_DUMP_SIM)
	poppy verilate $(SIM_OPTIONS) --trace -Mdir $(LOWPOWER_DUMP_SIM) -o orpine_sf_tb $(LOWPOWER_BENCH) $(LOWPOWER_RTL) \
	  $(LOWPOWER_DIR)/port_dump.sv $(addprefix -v ,$(SIM_CELLS)) > $(LOWPOWER_DUMP_SIM)/build.log 2>&1 \
	  || { tail -40 $(LOWPOWER_DUMP_SIM)/build.log; exit 1; }
	cd $(LOWPOWER_DUMP_SIM) && ./orpine_sf_tb +test=workload +period_ns=0.909 +port_dump=$(LOWPOWER_ACTIVITY).tmp \
	  > workload.log 2>&1; status=$$?; tail -3 workload.log; [ $$status -eq 0 ] && grep -q '^BENCH PASS' workload.log
	mv $(LOWPOWER_ACTIVITY).tmp $@

# Synthesis of the patched RTL with a weight on power and the workload's activity
# A weight of 1 filled the placed core to 56.5%, over the floorplan check's 56%, and 0.1 keeps it at 56.0%.
LOWPOWER_SYNTH   := $(LOWPOWER_ROOT)/synth
LOWPOWER_NETLIST := $(LOWPOWER_SYNTH)/orpine_sf.synth.v
LOWPOWER_FLAVORS ?= LVT RVT
LOWPOWER_WEIGHT  ?= 0.1
$(eval $(call content_rule,$(LAYOUT_ROOT)/tools/lowpower_synth.tcl))

# Rebuild when the weight or the flavours change, not only the files
$(LOWPOWER_SYNTH)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'vt=$(LOWPOWER_FLAVORS) power=$(LOWPOWER_WEIGHT)' | cmp -s - $@ || echo 'vt=$(LOWPOWER_FLAVORS) power=$(LOWPOWER_WEIGHT)' > $@

$(LOWPOWER_NETLIST): $(LOWPOWER_RTL) $(LOWPOWER_ACTIVITY) $(call content,$(LAYOUT_ROOT)/tools/lowpower_synth.tcl) \
  $(GRADE_SDC) $(LOWPOWER_SYNTH)/settings.txt
	mkdir -p $(LOWPOWER_SYNTH)
	@echo "synth: clock-gated orpine_sf at 1.1 GHz with power weight $(LOWPOWER_WEIGHT), log in $(LOWPOWER_SYNTH)/synth.log"
	gatesyn --run-record $(LOWPOWER_SYNTH)/synth.run.json tools/lowpower_synth.tcl out=$(LOWPOWER_SYNTH) \
	  "vt=$(LOWPOWER_FLAVORS)" sdc=$(GRADE_SDC) "sources=$(LOWPOWER_RTL)" activity=$(LOWPOWER_ACTIVITY) \
	  power=$(LOWPOWER_WEIGHT) gating=off > $(LOWPOWER_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(LOWPOWER_SYNTH)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]|^power' $(LOWPOWER_SYNTH)/synth.log || true

.PHONY: lowpower-synth lowpower-activity
lowpower-synth: $(LOWPOWER_NETLIST)
lowpower-activity: $(LOWPOWER_ACTIVITY)

# Layout
LOWPOWER_CONFIG   := $(LOWPOWER_DIR)/config.mk
LOWPOWER_WORK     := $(LOWPOWER_ROOT)/flow
LOWPOWER_RESULTS  := $(LOWPOWER_WORK)/results/asap7/orpine_sf/base
LOWPOWER_LOGS     := $(LOWPOWER_WORK)/logs/asap7/orpine_sf/base
LOWPOWER_SIGNOFF_CONFIG := signoff/orpine_sf_1100mhz_lowpower.toml
LOWPOWER_SIGNOFF  := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_lowpower
LOWPOWER_HANDOFF  := $(LOWPOWER_ROOT)/handoff
LOWPOWER_SPARE_LIST := $(LAYOUT_ROOT)/handoff/1100mhz_lowpower/orpine_sf_spares.csv
LOWPOWER_HANDOFF_TEXT := $(call handoff_text_files,$(LOWPOWER_HANDOFF)) $(LOWPOWER_HANDOFF)/orpine_sf_spares.csv
LOWPOWER_FINAL_NETLIST := $(call layout_final_netlist,$(LOWPOWER_WORK))

# Scripts by the first layout stage that reads them
# The floorplan, macro places, grid and spare lattice are release 1.3's; the build adds its power pricing, clock
# tree settings and power recovery.
LOWPOWER_EXTRA = LAYOUT_EXTRA_FLOORPLAN="$(GRADE_DIR)/floorplan.tcl" LAYOUT_EXTRA_MACROS="$(GRADE_DIR)/macros.tcl" \
  LAYOUT_EXTRA_PLACE="$(LOWPOWER_DIR)/power_test.tcl $(LAYOUT_ROOT)/tools/lowpower_power_test.tcl \
  $(SPARES_DIR)/post_global_place.tcl $(SPARES_DIR)/spares.tcl $(LOWPOWER_ACTIVITY)" \
  LAYOUT_EXTRA_CTS="$(LOWPOWER_DIR)/pre_cts.tcl" LAYOUT_EXTRA_ROUTE="$(LOWPOWER_DIR)/recover_power.tcl"

# The release layout's make, pointed at the build's settings, netlist, the grade's constraints and its own folder
LOWPOWER_MAKE = $(MAKE) --no-print-directory LAYOUT_CONFIG=$(LOWPOWER_CONFIG) LAYOUT_WORK=$(LOWPOWER_WORK) \
  LAYOUT_NETLIST=$(LOWPOWER_NETLIST) LAYOUT_SDC=$(GRADE_SDC) $(LOWPOWER_EXTRA) \
  LOWPOWER_ACTIVITY=$(LOWPOWER_ACTIVITY) LOWPOWER_POWER_TEST_TCL=$(LOWPOWER_POWER_TEST)

# The router's power pricing, which a run without it leaves empty
LOWPOWER_POWER_TEST ?= $(LAYOUT_ROOT)/tools/lowpower_power_test.tcl

export LOWPOWER_ACTIVITY
export LOWPOWER_POWER_TEST_TCL

.PHONY: lowpower-floorplan lowpower-place lowpower-cts lowpower-grt lowpower-route lowpower-gds \
  lowpower-final-netlist lowpower-timing lowpower-paths lowpower-picture

ifneq ($(LAYOUT_TOP_LEVEL),)
$(eval $(call layout_stages,$(LOWPOWER_RESULTS),LOWPOWER_MAKE,$(LOWPOWER_NETLIST),$(LOWPOWER_FINAL_NETLIST)))
endif

lowpower-floorplan: $(LOWPOWER_RESULTS)/2_floorplan.def
lowpower-place: $(LOWPOWER_RESULTS)/3_place.def
lowpower-cts: $(LOWPOWER_RESULTS)/4_cts.def
lowpower-grt: $(LOWPOWER_RESULTS)/5_1_grt.odb
lowpower-route: $(LOWPOWER_RESULTS)/5_route.def
lowpower-gds: $(LOWPOWER_RESULTS)/6_final.gds
lowpower-final-netlist: $(LOWPOWER_FINAL_NETLIST)

# Timing and worst path of each class at a saved stage, such as LOWPOWER_STAGE=3_place
LOWPOWER_STAGE ?= 3_place
lowpower-timing: $(LOWPOWER_RESULTS)/$(LOWPOWER_STAGE).odb
	$(LOWPOWER_MAKE) layout-timing TIMING_STAGE=$(LOWPOWER_STAGE)

lowpower-paths: $(LOWPOWER_RESULTS)/$(LOWPOWER_STAGE).odb
	$(LOWPOWER_MAKE) layout-paths TIMING_STAGE=$(LOWPOWER_STAGE)
	@grep -hE '^(PATHS|FAILING|worst|tns)' $(LOWPOWER_LOGS)/paths_$(LOWPOWER_STAGE).log

lowpower-picture: $(LOWPOWER_RESULTS)/6_final.def
	$(LOWPOWER_MAKE) layout-picture LAYOUT_PICTURE=$(LOWPOWER_ROOT)/layout.png

# Floorplan and scan check of the placed layout, against the grade's outline
.PHONY: lowpower-layout-check lowpower-placed-equivalence lowpower-early lowpower-ci lowpower-checks lowpower-signoff \
  lowpower-signoff-timing lowpower-power lowpower-handoff lowpower-handoff-text lowpower-handoff-refresh \
  lowpower-gate-enable-placed lowpower-gate-enable lowpower-budget
lowpower-layout-check: $(LOWPOWER_RESULTS)/3_place.def
	$(LOWPOWER_MAKE) layout-check

# Placed netlist, spares included, against the clock-gated RTL, with the build's own synthesis hints
lowpower-placed-equivalence: $(LOWPOWER_NETLIST) $(LOWPOWER_RTL) $(LOWPOWER_RESULTS)/3_place.v
	$(LOWPOWER_MAKE) placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(LOWPOWER_RESULTS)/3_place.v SYNTH_SOURCES="$(LOWPOWER_RTL)" \
	  EQ_STAGES=$(LOWPOWER_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_lowpower

# Synthesized netlist against the clock-gated RTL
.PHONY: lowpower-synth-equivalence
lowpower-synth-equivalence: $(LOWPOWER_NETLIST) $(LOWPOWER_RTL)
	$(MAKE) --no-print-directory equivalence NETLIST=$(LOWPOWER_NETLIST) SYNTH_SOURCES="$(LOWPOWER_RTL)" \
	  EQ_STAGES=$(LOWPOWER_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_lowpower_synth

# Constraints and taps on the placed design
lowpower-early: $(HANDOFF_MACRO_LIB) $(LOWPOWER_RESULTS)/3_place.def
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --early $(LOWPOWER_RESULTS)/3_place.def --out build/signoff/lowpower-early -j 8

# Source checks of the clock-gated design: lock, design, bench, coverage and mutants
lowpower-ci: $(HANDOFF_MACRO_LIB) $(LOWPOWER_RTL) $(LOWPOWER_BENCH)
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lowpower-ci -j 8

# Slack and electrical checks between layouts
lowpower-signoff-timing: $(HANDOFF_MACRO_LIB) $(LOWPOWER_NETLIST) $(LOWPOWER_RESULTS)/6_final.def \
  $(LOWPOWER_RESULTS)/6_final.gds
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/lowpower-timing -j 8

# Power of the peak workload on a routed layout, then the budget against release 1.4's
LOWPOWER_POWER_OUT ?= build/signoff/lowpower-power
LOWPOWER_BUDGET_BASE ?= build/signoff/orpine_sf_1100mhz_eco2
lowpower-power: $(HANDOFF_MACRO_LIB) $(LOWPOWER_NETLIST) $(LOWPOWER_RTL) $(LOWPOWER_BENCH) \
  $(LOWPOWER_RESULTS)/6_final.def $(LOWPOWER_RESULTS)/6_final.gds
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only power --out $(LOWPOWER_POWER_OUT) -j 8

# Test enables of the clock gates on the placed and final layouts, and the damaged copies of the placed one
.PHONY: lowpower-gate-enable-cases lowpower-budget-cases
lowpower-gate-enable-placed: $(LOWPOWER_RESULTS)/3_place.def
	$(MAKE) --no-print-directory gate-enable-check GATE_CHECK_DEF=$(LOWPOWER_RESULTS)/3_place.def \
	  GATE_CHECK_WORK=$(LOWPOWER_ROOT)/checks/gate_enable_placed

lowpower-gate-enable-cases: $(LOWPOWER_RESULTS)/3_place.def
	$(MAKE) --no-print-directory gate-enable-check-cases GATE_CHECK_DEF=$(LOWPOWER_RESULTS)/3_place.def \
	  GATE_CHECK_WORK=$(LOWPOWER_ROOT)/checks/gate_enable_cases

# The power budget's refusal of a truncated instance table
lowpower-budget-cases:
	bash tests/cases/power_budget_truncated.sh

.PHONY: gate-enable-final
gate-enable-final:
	$(MAKE) --no-print-directory gate-enable-check GATE_CHECK_DEF=$(CHECK_RESULTS)/6_final.def \
	  GATE_CHECK_WORK=$(CHECK_WORK)/gate_enable_final

# Spare check of the build's placed and final layouts, with its own spare list
LOWPOWER_SPARES_VARS = SPARES_CHECK_RESULTS=$(LOWPOWER_RESULTS) SPARES_CHECK_WORK=$(LOWPOWER_ROOT)/checks \
  SPARES_SPARE_LIST=$(LOWPOWER_SPARE_LIST) SPARES_CHECK_PLACE=lowpower-place SPARES_CHECK_GDS=lowpower-gds
.PHONY: lowpower-spares-check-placed lowpower-spares-check
lowpower-spares-check-placed: $(LOWPOWER_RESULTS)/3_place.def
	$(MAKE) --no-print-directory $(LOWPOWER_SPARES_VARS) spares-check-placed

lowpower-spares-check: $(LOWPOWER_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(LOWPOWER_SPARES_VARS) spares-check

# Own checks on the build's layout
# The four-state reset run uses release 1.4's patched bench at the grade's period, with the probe on the new gates'
# enables under their netlist names.
LOWPOWER_CHECK_VARS = CHECK_RESULTS=$(LOWPOWER_RESULTS) CHECK_WORK=$(LOWPOWER_ROOT)/checks \
  CHECK_IR=$(LOWPOWER_SIGNOFF)/ir CHECK_PARASITICS=$(LOWPOWER_SIGNOFF)/parasitics CHECK_CONFIG=$(LOWPOWER_CONFIG) \
  CHECK_SDC=$(GRADE_SDC) SIM_NETLIST=$(LOWPOWER_RESULTS)/6_final.v SIM_NETLIST_BUILD=$(LOWPOWER_ROOT)/tb/netlist \
  SIM_BENCH="$(LOWPOWER_BENCH)" SIM_PERIOD=0.909 SIM_FOUR_STATE_PROBE="-D PROBE_NETLIST $(LOWPOWER_DIR)/four_state_probe.sv" \
  SIM_FOUR_STATE_PROBE_TOP=lowpower_four_state_probe $(LOWPOWER_SPARES_VARS)
LOWPOWER_CHECKS = spares-check floorplan-final gate-enable-final scan-shift sim-four-state-netlist clock-skew ir-map \
  slvt-share

lowpower-checks: $(LOWPOWER_BENCH) $(LOWPOWER_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(LOWPOWER_CHECK_VARS) $(LOWPOWER_CHECKS)

# Sign-off of the build, then the own checks on the same layout
# The frozen check starts from release 1.4's final layout, so its chain is built first.
lowpower-signoff: $(LOWPOWER_RTL) $(LOWPOWER_BENCH) $(LOWPOWER_NETLIST) $(LOWPOWER_RESULTS)/6_final.def \
  $(LOWPOWER_RESULTS)/6_final.gds $(LOWPOWER_FINAL_NETLIST) $(ECO2_RESULTS)/6_final.def $(HANDOFF_MACRO_LIB) \
  $(LOWPOWER_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(LOWPOWER_SIGNOFF_CONFIG) SIGNOFF_WORK=$(LOWPOWER_ROOT)/checks SIGNOFF_CHECKS="$(LOWPOWER_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(LOWPOWER_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of the build, with the spare-cell list
# The text views follow the last flow step in the build's folder, and every other call of the hand-off's make
# follows them, so that two of these makes never share a folder.
LOWPOWER_HANDOFF_MAKE = $(LOWPOWER_MAKE) HANDOFF=$(LOWPOWER_HANDOFF) HANDOFF_SIGNOFF=$(LOWPOWER_SIGNOFF) \
  HANDOFF_SDC_IN=$(GRADE_SDC) HANDOFF_PERIOD=909 HANDOFF_WITH_SPARES=1 \
  HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz_lowpower

ifneq ($(LAYOUT_TOP_LEVEL),)
$(LOWPOWER_HANDOFF_TEXT) &: $(LOWPOWER_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(LOWPOWER_HANDOFF_MAKE) handoff-text
endif

lowpower-handoff: $(LOWPOWER_HANDOFF_TEXT) $(LOWPOWER_FINAL_NETLIST)
	$(LOWPOWER_HANDOFF_MAKE) handoff

lowpower-handoff-text: $(LOWPOWER_HANDOFF_TEXT)

lowpower-handoff-refresh: $(LOWPOWER_HANDOFF_TEXT)
	$(LOWPOWER_HANDOFF_MAKE) handoff-refresh

# Reset run in four states on the clock-gated RTL, with the probe on the new gates' enables
# The case run applies a patch whose gate enable is left unknown after reset, and passes only when the probe fails.
LOWPOWER_PROBE := $(LOWPOWER_DIR)/four_state_probe.sv
LOWPOWER_FOUR_STATE := $(LOWPOWER_ROOT)/four_state
LOWPOWER_PROBE_CASE := $(LAYOUT_ROOT)/tests/cases/lowpower_enable_unknown.patch
lowpower_four_state = cd $(LAYOUT_ROOT) && poppy sim $(LOWPOWER_BENCH) $(1) $(LOWPOWER_PROBE) $(addprefix -v ,$(SIM_CELLS)) \
  --top lowpower_four_state_probe +test=reset +period_ns=0.909 > $(2) 2>&1; \
  status=$$?; tail -2 $(2); \
  [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^probe: ' $(2) | tail -1)" = "BENCH PASS" ] \
  && grep -qE '^probe: 26 gate enables checked at [1-9][0-9]* edges after reset with 0 unknown$$' $(2)

.PHONY: lowpower-four-state lowpower-four-state-cases
lowpower-four-state: $(LOWPOWER_SRC)/.patched
	mkdir -p $(LOWPOWER_FOUR_STATE)
	$(call lowpower_four_state,$(LOWPOWER_RTL),$(LOWPOWER_FOUR_STATE)/rtl.log)

lowpower-four-state-cases: $(LOWPOWER_SRC)/.patched
	rm -rf $(LOWPOWER_FOUR_STATE)/case && mkdir -p $(LOWPOWER_FOUR_STATE)/case
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_FOUR_STATE)/case/
	patch -d $(LOWPOWER_FOUR_STATE)/case -p1 --no-backup-if-mismatch --quiet < $(LOWPOWER_PROBE_CASE)
	@if ( $(call lowpower_four_state,$(addprefix $(LOWPOWER_FOUR_STATE)/case/,$(patsubst $(LOWPOWER_SRC)/%,%,$(LOWPOWER_RTL))),$(LOWPOWER_FOUR_STATE)/case.log) ); then \
	  echo "four-state case: the probe passed an enable left unknown"; exit 1; fi
	@grep -qE '^probe: 26 gate enables checked at [1-9][0-9]* edges after reset with [1-9][0-9]* unknown$$' \
	  $(LOWPOWER_FOUR_STATE)/case.log || { echo "four-state case: the run failed for another reason"; exit 1; }
	@echo "four-state case: the probe refused an enable left unknown after reset"

# Power budget of a sign-off run against release 1.4's
lowpower-budget:
	python3 scripts/power_budget.py $(LOWPOWER_POWER_OUT) --against $(LOWPOWER_BUDGET_BASE) \
	  --out $(LOWPOWER_ROOT)/budget/$(notdir $(LOWPOWER_POWER_OUT)).rst --tsv $(LOWPOWER_ROOT)/budget/$(notdir $(LOWPOWER_POWER_OUT)).tsv
