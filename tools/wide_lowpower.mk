# Release 1.7: low-power build in release 1.5's 3:1 slot

WIDE_LOWPOWER_DIR     := $(LAYOUT_ROOT)/wide_lowpower_1100mhz
WIDE_LOWPOWER_ROOT    ?= $(LAYOUT_ROOT)/build/wide_lowpower

# Synthesis of the clock-gated RTL with release 1.6's script, in this build's own folder
# The weight on power is the one that the 3:1 outline's placed utilization allows.
WIDE_LOWPOWER_SYNTH   := $(WIDE_LOWPOWER_ROOT)/synth
WIDE_LOWPOWER_NETLIST := $(WIDE_LOWPOWER_SYNTH)/orpine_sf.synth.v
WIDE_LOWPOWER_WEIGHT  ?= 1

$(WIDE_LOWPOWER_SYNTH)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'vt=$(LOWPOWER_FLAVORS) power=$(WIDE_LOWPOWER_WEIGHT)' | cmp -s - $@ || \
	  echo 'vt=$(LOWPOWER_FLAVORS) power=$(WIDE_LOWPOWER_WEIGHT)' > $@

$(WIDE_LOWPOWER_NETLIST): $(LOWPOWER_RTL) $(LOWPOWER_ACTIVITY) $(call content,$(LAYOUT_ROOT)/tools/lowpower_synth.tcl) \
  $(GRADE_SDC) $(WIDE_LOWPOWER_SYNTH)/settings.txt
	mkdir -p $(WIDE_LOWPOWER_SYNTH)
	@echo "synth: clock-gated orpine_sf at 1.1 GHz with power weight $(WIDE_LOWPOWER_WEIGHT), log in $(WIDE_LOWPOWER_SYNTH)/synth.log"
	gatesyn --run-record $(WIDE_LOWPOWER_SYNTH)/synth.run.json tools/lowpower_synth.tcl out=$(WIDE_LOWPOWER_SYNTH) \
	  "vt=$(LOWPOWER_FLAVORS)" sdc=$(GRADE_SDC) "sources=$(LOWPOWER_RTL)" activity=$(LOWPOWER_ACTIVITY) \
	  power=$(WIDE_LOWPOWER_WEIGHT) gating=off > $(WIDE_LOWPOWER_SYNTH)/synth.log 2>&1 \
	  || { tail -n 40 $(WIDE_LOWPOWER_SYNTH)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]|^power' $(WIDE_LOWPOWER_SYNTH)/synth.log || true

.PHONY: wide-lowpower-synth wide-lowpower-synth-equivalence
wide-lowpower-synth: $(WIDE_LOWPOWER_NETLIST)

# Synthesized netlist against the clock-gated RTL
wide-lowpower-synth-equivalence: $(WIDE_LOWPOWER_NETLIST) $(LOWPOWER_RTL)
	$(MAKE) --no-print-directory equivalence NETLIST=$(WIDE_LOWPOWER_NETLIST) SYNTH_SOURCES="$(LOWPOWER_RTL)" \
	  EQ_STAGES=$(WIDE_LOWPOWER_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_wide_lowpower_synth

# Layout
WIDE_LOWPOWER_CONFIG  ?= $(WIDE_LOWPOWER_DIR)/config.mk
WIDE_LOWPOWER_WORK    := $(WIDE_LOWPOWER_ROOT)/flow
WIDE_LOWPOWER_RESULTS := $(WIDE_LOWPOWER_WORK)/results/asap7/orpine_sf/base
WIDE_LOWPOWER_LOGS    := $(WIDE_LOWPOWER_WORK)/logs/asap7/orpine_sf/base
WIDE_LOWPOWER_SIGNOFF_CONFIG := signoff/orpine_sf_1100mhz_wide_lowpower.toml
WIDE_LOWPOWER_SIGNOFF := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_wide_lowpower
WIDE_LOWPOWER_HANDOFF := $(WIDE_LOWPOWER_ROOT)/handoff
WIDE_LOWPOWER_SPARE_LIST := $(LAYOUT_ROOT)/handoff/1100mhz_wide_lowpower/orpine_sf_spares.csv
WIDE_LOWPOWER_HANDOFF_TEXT := $(call handoff_text_files,$(WIDE_LOWPOWER_HANDOFF)) $(WIDE_LOWPOWER_HANDOFF)/orpine_sf_spares.csv
WIDE_LOWPOWER_FINAL_NETLIST := $(call layout_final_netlist,$(WIDE_LOWPOWER_WORK))

# Scripts by the first layout stage that reads them
# Release 1.5's floorplan, pins, macro places and spare lattice; release 1.6's power pricing, tree settings and
# power recovery; this build's own grid, placement guides and clock balance where they exist.
WIDE_LOWPOWER_EXTRA = LAYOUT_EXTRA_FLOORPLAN="$(WIDE_DIR)/floorplan.tcl $(WIDE_DIR)/pins.tcl $(WIDE_DIR)/pdn.tcl \
  $(wildcard $(WIDE_LOWPOWER_DIR)/pdn.tcl)" \
  LAYOUT_EXTRA_MACROS="$(WIDE_DIR)/macros.tcl" \
  LAYOUT_EXTRA_PLACE="$(LOWPOWER_DIR)/power_test.tcl $(LAYOUT_ROOT)/tools/lowpower_power_test.tcl \
  $(wildcard $(WIDE_LOWPOWER_DIR)/place*.tcl) $(WIDE_DIR)/post_global_place.tcl $(WIDE_DIR)/spares.tcl \
  $(SPARES_DIR)/spares.tcl $(LOWPOWER_ACTIVITY)" \
  LAYOUT_EXTRA_CTS="$(LOWPOWER_DIR)/pre_cts.tcl $(wildcard $(WIDE_LOWPOWER_DIR)/*cts*.tcl $(WIDE_LOWPOWER_DIR)/balance*.tcl)" \
  LAYOUT_EXTRA_ROUTE="$(LOWPOWER_DIR)/recover_power.tcl"

# The release layout's make, pointed at the build's settings, netlist, the grade's constraints and its own folder
WIDE_LOWPOWER_MAKE = $(MAKE) --no-print-directory LAYOUT_CONFIG=$(WIDE_LOWPOWER_CONFIG) LAYOUT_WORK=$(WIDE_LOWPOWER_WORK) \
  LAYOUT_NETLIST=$(WIDE_LOWPOWER_NETLIST) LAYOUT_SDC=$(GRADE_SDC) $(WIDE_LOWPOWER_EXTRA) \
  LOWPOWER_ACTIVITY=$(LOWPOWER_ACTIVITY) LOWPOWER_POWER_TEST_TCL=$(LAYOUT_ROOT)/tools/lowpower_power_test.tcl

.PHONY: wide-lowpower-floorplan wide-lowpower-place wide-lowpower-cts wide-lowpower-grt wide-lowpower-route \
  wide-lowpower-gds wide-lowpower-final-netlist wide-lowpower-timing wide-lowpower-paths wide-lowpower-picture

ifneq ($(LAYOUT_TOP_LEVEL),)
$(eval $(call layout_stages,$(WIDE_LOWPOWER_RESULTS),WIDE_LOWPOWER_MAKE,$(WIDE_LOWPOWER_NETLIST),$(WIDE_LOWPOWER_FINAL_NETLIST)))
endif

wide-lowpower-floorplan: $(WIDE_LOWPOWER_RESULTS)/2_floorplan.def
wide-lowpower-place: $(WIDE_LOWPOWER_RESULTS)/3_place.def
wide-lowpower-cts: $(WIDE_LOWPOWER_RESULTS)/4_cts.def
wide-lowpower-grt: $(WIDE_LOWPOWER_RESULTS)/5_1_grt.odb
wide-lowpower-route: $(WIDE_LOWPOWER_RESULTS)/5_route.def
wide-lowpower-gds: $(WIDE_LOWPOWER_RESULTS)/6_final.gds
wide-lowpower-final-netlist: $(WIDE_LOWPOWER_FINAL_NETLIST)

# Timing and worst path of each class at a saved stage, such as WIDE_LOWPOWER_STAGE=3_place
WIDE_LOWPOWER_STAGE ?= 3_place
wide-lowpower-timing: $(WIDE_LOWPOWER_RESULTS)/$(WIDE_LOWPOWER_STAGE).odb
	$(WIDE_LOWPOWER_MAKE) layout-timing TIMING_STAGE=$(WIDE_LOWPOWER_STAGE)

wide-lowpower-paths: $(WIDE_LOWPOWER_RESULTS)/$(WIDE_LOWPOWER_STAGE).odb
	$(WIDE_LOWPOWER_MAKE) layout-paths TIMING_STAGE=$(WIDE_LOWPOWER_STAGE)
	@grep -hE '^(PATHS|FAILING|worst|tns)' $(WIDE_LOWPOWER_LOGS)/paths_$(WIDE_LOWPOWER_STAGE).log

wide-lowpower-picture: $(WIDE_LOWPOWER_RESULTS)/6_final.def
	$(WIDE_LOWPOWER_MAKE) layout-picture LAYOUT_PICTURE=$(WIDE_LOWPOWER_ROOT)/layout.png

.PHONY: wide-lowpower-density
wide-lowpower-density: $(WIDE_LOWPOWER_RESULTS)/3_place.def
	$(WIDE_LOWPOWER_MAKE) layout-density

# Floorplan and scan check of the placed layout, against release 1.5's outline
.PHONY: wide-lowpower-layout-check wide-lowpower-placed-equivalence wide-lowpower-early wide-lowpower-ci \
  wide-lowpower-checks wide-lowpower-signoff wide-lowpower-signoff-timing wide-lowpower-power wide-lowpower-handoff \
  wide-lowpower-handoff-text wide-lowpower-handoff-refresh wide-lowpower-gate-enable-placed wide-lowpower-budget
wide-lowpower-layout-check: $(WIDE_LOWPOWER_RESULTS)/3_place.def
	$(WIDE_LOWPOWER_MAKE) layout-check $(WIDE_OUTLINE)

# Placed netlist, spares included, against the clock-gated RTL, with the build's own synthesis hints
wide-lowpower-placed-equivalence: $(WIDE_LOWPOWER_NETLIST) $(LOWPOWER_RTL) $(WIDE_LOWPOWER_RESULTS)/3_place.v
	$(WIDE_LOWPOWER_MAKE) placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(WIDE_LOWPOWER_RESULTS)/3_place.v SYNTH_SOURCES="$(LOWPOWER_RTL)" \
	  EQ_STAGES=$(WIDE_LOWPOWER_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_wide_lowpower

# Constraints and taps on the placed design
wide-lowpower-early: $(HANDOFF_MACRO_LIB) $(WIDE_LOWPOWER_RESULTS)/3_place.def
	signoff run $(WIDE_LOWPOWER_SIGNOFF_CONFIG) --early $(WIDE_LOWPOWER_RESULTS)/3_place.def \
	  --out build/signoff/wide-lowpower-early -j 8

# Source checks of the build: lock and design
# The RTL, bench, coverage and mutants are release 1.6's, which lowpower-ci checks.
wide-lowpower-ci: $(HANDOFF_MACRO_LIB) $(LOWPOWER_RTL) $(LOWPOWER_BENCH)
	signoff run $(WIDE_LOWPOWER_SIGNOFF_CONFIG) --only lock,design --out build/signoff/wide-lowpower-ci -j 8

# Slack and electrical checks between layouts
WIDE_LOWPOWER_TIMING_OUT ?= build/signoff/wide-lowpower-timing
wide-lowpower-signoff-timing: $(HANDOFF_MACRO_LIB) $(WIDE_LOWPOWER_NETLIST) $(WIDE_LOWPOWER_RESULTS)/6_final.def \
  $(WIDE_LOWPOWER_RESULTS)/6_final.gds
	signoff run $(WIDE_LOWPOWER_SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(WIDE_LOWPOWER_TIMING_OUT) -j 8

# Power of the peak workload on a routed layout, then the budget against release 1.5's
WIDE_LOWPOWER_POWER_OUT ?= build/signoff/wide-lowpower-power
WIDE_LOWPOWER_BUDGET_BASE ?= build/signoff/orpine_sf_1100mhz_wide
wide-lowpower-power: $(HANDOFF_MACRO_LIB) $(WIDE_LOWPOWER_NETLIST) $(LOWPOWER_RTL) $(LOWPOWER_BENCH) \
  $(WIDE_LOWPOWER_RESULTS)/6_final.def $(WIDE_LOWPOWER_RESULTS)/6_final.gds
	signoff run $(WIDE_LOWPOWER_SIGNOFF_CONFIG) --only power --out $(WIDE_LOWPOWER_POWER_OUT) -j 8

wide-lowpower-budget:
	python3 scripts/power_budget.py $(WIDE_LOWPOWER_POWER_OUT) --against $(WIDE_LOWPOWER_BUDGET_BASE) \
	  --out $(WIDE_LOWPOWER_ROOT)/budget/$(notdir $(WIDE_LOWPOWER_POWER_OUT)).rst \
	  --tsv $(WIDE_LOWPOWER_ROOT)/budget/$(notdir $(WIDE_LOWPOWER_POWER_OUT)).tsv

# Test enables of the clock gates on the placed layout
wide-lowpower-gate-enable-placed: $(WIDE_LOWPOWER_RESULTS)/3_place.def
	$(MAKE) --no-print-directory gate-enable-check GATE_CHECK_DEF=$(WIDE_LOWPOWER_RESULTS)/3_place.def \
	  GATE_CHECK_WORK=$(WIDE_LOWPOWER_ROOT)/checks/gate_enable_placed

# Spare check of the build's placed and final layouts, with its own spare list
WIDE_LOWPOWER_SPARES_VARS = SPARES_CHECK_RESULTS=$(WIDE_LOWPOWER_RESULTS) SPARES_CHECK_WORK=$(WIDE_LOWPOWER_ROOT)/checks \
  SPARES_SPARE_LIST=$(WIDE_LOWPOWER_SPARE_LIST) SPARES_CHECK_PLACE=wide-lowpower-place SPARES_CHECK_GDS=wide-lowpower-gds
.PHONY: wide-lowpower-spares-check-placed wide-lowpower-spares-check
wide-lowpower-spares-check-placed: $(WIDE_LOWPOWER_RESULTS)/3_place.def
	$(MAKE) --no-print-directory $(WIDE_LOWPOWER_SPARES_VARS) spares-check-placed

wide-lowpower-spares-check: $(WIDE_LOWPOWER_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(WIDE_LOWPOWER_SPARES_VARS) spares-check

# Own checks on the build's layout
# The IR map is held to 2.2% at 1.25 times the peak for this build alone. The four-state reset run uses release 1.4's
# patched bench at the grade's period, with release 1.6's probe on the gates' enables under their netlist names.
WIDE_LOWPOWER_CHECK_VARS = CHECK_RESULTS=$(WIDE_LOWPOWER_RESULTS) CHECK_WORK=$(WIDE_LOWPOWER_ROOT)/checks \
  CHECK_IR=$(WIDE_LOWPOWER_SIGNOFF)/ir CHECK_IR_LIMIT=2.2 CHECK_PARASITICS=$(WIDE_LOWPOWER_SIGNOFF)/parasitics \
  CHECK_CONFIG=$(WIDE_LOWPOWER_CONFIG) CHECK_SDC=$(GRADE_SDC) SIM_NETLIST=$(WIDE_LOWPOWER_RESULTS)/6_final.v \
  SIM_NETLIST_BUILD=$(WIDE_LOWPOWER_ROOT)/tb/netlist SIM_BENCH="$(LOWPOWER_BENCH)" SIM_PERIOD=0.909 \
  SIM_FOUR_STATE_PROBE="-D PROBE_NETLIST $(LOWPOWER_DIR)/four_state_probe.sv" \
  SIM_FOUR_STATE_PROBE_TOP=lowpower_four_state_probe $(WIDE_OUTLINE) $(WIDE_LOWPOWER_SPARES_VARS)
WIDE_LOWPOWER_CHECKS = spares-check floorplan-final gate-enable-final scan-shift sim-four-state-netlist clock-skew \
  ir-map slvt-share

wide-lowpower-checks: $(LOWPOWER_BENCH) $(WIDE_LOWPOWER_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(WIDE_LOWPOWER_CHECK_VARS) $(WIDE_LOWPOWER_CHECKS)

# Sign-off of the build, then the own checks on the same layout
# The frozen check starts from release 1.5's final layout, so its chain is built first.
wide-lowpower-signoff: $(LOWPOWER_RTL) $(LOWPOWER_BENCH) $(WIDE_LOWPOWER_NETLIST) $(WIDE_LOWPOWER_RESULTS)/6_final.def \
  $(WIDE_LOWPOWER_RESULTS)/6_final.gds $(WIDE_LOWPOWER_FINAL_NETLIST) $(WIDE_RESULTS)/6_final.def $(HANDOFF_MACRO_LIB) \
  $(WIDE_LOWPOWER_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(WIDE_LOWPOWER_SIGNOFF_CONFIG) SIGNOFF_WORK=$(WIDE_LOWPOWER_ROOT)/checks \
	  SIGNOFF_CHECKS="$(WIDE_LOWPOWER_CHECKS)" SIGNOFF_CHECK_VARS='$(WIDE_LOWPOWER_CHECK_VARS)' \
	  bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of the build, with the spare-cell list
# The text views follow the last flow step in the build's folder, and every other call of the hand-off's make
# follows them, so that two of these makes never share a folder.
WIDE_LOWPOWER_HANDOFF_MAKE = $(WIDE_LOWPOWER_MAKE) HANDOFF=$(WIDE_LOWPOWER_HANDOFF) \
  HANDOFF_SIGNOFF=$(WIDE_LOWPOWER_SIGNOFF) HANDOFF_SDC_IN=$(GRADE_SDC) HANDOFF_PERIOD=909 HANDOFF_WITH_SPARES=1 \
  HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz_wide_lowpower HANDOFF_IR_LIMIT=2.2

ifneq ($(LAYOUT_TOP_LEVEL),)
$(WIDE_LOWPOWER_HANDOFF_TEXT) &: $(WIDE_LOWPOWER_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(WIDE_LOWPOWER_HANDOFF_MAKE) handoff-text
endif

wide-lowpower-handoff: $(WIDE_LOWPOWER_HANDOFF_TEXT) $(WIDE_LOWPOWER_FINAL_NETLIST)
	$(WIDE_LOWPOWER_HANDOFF_MAKE) handoff

wide-lowpower-handoff-text: $(WIDE_LOWPOWER_HANDOFF_TEXT)

wide-lowpower-handoff-refresh: $(WIDE_LOWPOWER_HANDOFF_TEXT)
	$(WIDE_LOWPOWER_HANDOFF_MAKE) handoff-refresh

# Layout with the range compares' leaf balance after the tree, in its own folder
# The balance is left out of the build; this trial layout rebuilds the run that judged it.
.PHONY: wide-lowpower-balance-trial
wide-lowpower-balance-trial:
	WIDE_LOWPOWER_BALANCE=1 $(MAKE) --no-print-directory wide-lowpower-gds wide-lowpower-paths WIDE_LOWPOWER_STAGE=6_final \
	  WIDE_LOWPOWER_ROOT=$(LAYOUT_ROOT)/build/wide_lowpower_balance

# Static drop before routing, from the placed layout and a power table of this netlist
# The table defaults to the build's own sign-off; WIDE_LOWPOWER_GRID_POWER names another, such as a first layout's.
WIDE_LOWPOWER_GRID_POWER ?= $(WIDE_LOWPOWER_SIGNOFF)/power/instances.tsv
.PHONY: wide-lowpower-grid-estimate
wide-lowpower-grid-estimate: $(WIDE_LOWPOWER_RESULTS)/3_place.odb
	@test -s $(WIDE_LOWPOWER_GRID_POWER) || { echo "grid: no power table $(WIDE_LOWPOWER_GRID_POWER)"; exit 1; }
	mkdir -p $(WIDE_LOWPOWER_ROOT)/grid
	cd $(WIDE_LOWPOWER_ROOT)/grid && GRID_ODB=$(WIDE_LOWPOWER_RESULTS)/3_place.odb GRID_POWER=$(WIDE_LOWPOWER_GRID_POWER) \
	  GRID_CLOCK_SCALE=1.0 GRID_OUT=. GRID_CONFIG=$(LAYOUT_ROOT)/$(WIDE_LOWPOWER_SIGNOFF_CONFIG) \
	  GRID_LIBERTY="$(GRID_LIBERTY)" GRID_LIMIT_PCT=2.2 \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 $(LAYOUT_ROOT)/scripts/grid_early.tcl > grid.log 2>&1; \
	  status=$$?; $(GRID_REPORT); [ $$status -eq 0 ] && grep -q '^GRID ESTIMATE PASS' grid.log

# Launch and capture latency of each class's worst path, on the flow's extraction of a routed stage
.PHONY: wide-lowpower-latency
wide-lowpower-latency: $(WIDE_LOWPOWER_RESULTS)/$(WIDE_LOWPOWER_STAGE).odb
	$(WIDE_LOWPOWER_MAKE) layout-latency TIMING_STAGE=$(WIDE_LOWPOWER_STAGE)
