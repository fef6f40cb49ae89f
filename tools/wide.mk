# 1.1 GHz grade in a 3:1 outline: release 1.4's function laid out anew

WIDE_DIR      := $(LAYOUT_ROOT)/wide_1100mhz
WIDE_ROOT     := $(LAYOUT_ROOT)/build/wide
WIDE_CONFIG   := $(WIDE_DIR)/config.mk
WIDE_WORK     := $(WIDE_ROOT)/flow
WIDE_RESULTS  := $(WIDE_WORK)/results/asap7/orpine_sf/base
WIDE_LOGS     := $(WIDE_WORK)/logs/asap7/orpine_sf/base
WIDE_SIGNOFF_CONFIG := signoff/orpine_sf_1100mhz_wide.toml
WIDE_SIGNOFF  := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_wide
WIDE_HANDOFF  := $(WIDE_ROOT)/handoff
WIDE_SPARE_LIST := $(LAYOUT_ROOT)/handoff/1100mhz_wide/orpine_sf_spares.csv
WIDE_HANDOFF_TEXT := $(call handoff_text_files,$(WIDE_HANDOFF)) $(WIDE_HANDOFF)/orpine_sf_spares.csv
WIDE_FINAL_NETLIST := $(call layout_final_netlist,$(WIDE_WORK))

# Scripts by the first layout stage that reads them
# The grid script is read at the floorplan's last step, and release 1.3's spare procedures with the lattice.
WIDE_EXTRA = LAYOUT_EXTRA_FLOORPLAN="$(WIDE_DIR)/floorplan.tcl $(WIDE_DIR)/pins.tcl $(WIDE_DIR)/pdn.tcl" \
  LAYOUT_EXTRA_MACROS="$(WIDE_DIR)/macros.tcl" \
  LAYOUT_EXTRA_PLACE="$(wildcard $(WIDE_DIR)/post_global_place.tcl $(WIDE_DIR)/spares.tcl) $(SPARES_DIR)/spares.tcl" \
  LAYOUT_EXTRA_CTS="$(wildcard $(WIDE_DIR)/cts*.tcl)" LAYOUT_EXTRA_ROUTE="$(wildcard $(WIDE_DIR)/route*.tcl)"

# The release layout's make, pointed at the derivative's settings, release 1.4's netlist, the grade's constraints
# and its own folder
WIDE_MAKE = $(MAKE) --no-print-directory LAYOUT_CONFIG=$(WIDE_CONFIG) LAYOUT_WORK=$(WIDE_WORK) \
  LAYOUT_NETLIST=$(ECO2_NETLIST) LAYOUT_SDC=$(GRADE_SDC) $(WIDE_EXTRA)

.PHONY: wide-floorplan wide-place wide-cts wide-grt wide-route wide-gds wide-final-netlist wide-timing wide-paths \
  wide-picture wide-layout-check wide-placed-equivalence wide-early wide-checks wide-signoff wide-signoff-timing \
  wide-handoff wide-handoff-text wide-handoff-refresh wide-ci wide-grid-estimate

# Layout stages, each file made by the derivative's make in stage order
ifneq ($(LAYOUT_TOP_LEVEL),)
$(eval $(call layout_stages,$(WIDE_RESULTS),WIDE_MAKE,$(ECO2_NETLIST),$(WIDE_FINAL_NETLIST)))
endif

wide-floorplan: $(WIDE_RESULTS)/2_floorplan.def
wide-place: $(WIDE_RESULTS)/3_place.def
wide-cts: $(WIDE_RESULTS)/4_cts.def
wide-grt: $(WIDE_RESULTS)/5_1_grt.odb
wide-route: $(WIDE_RESULTS)/5_route.def
wide-gds: $(WIDE_RESULTS)/6_final.gds
wide-final-netlist: $(WIDE_FINAL_NETLIST)

# Timing and worst path of each class at a saved stage, such as WIDE_STAGE=3_place
# A stage outside the chain of stage files must have been saved already.
WIDE_STAGE ?= 3_place
wide-timing: $(WIDE_RESULTS)/$(WIDE_STAGE).odb
	$(WIDE_MAKE) layout-timing TIMING_STAGE=$(WIDE_STAGE)

wide-paths: $(WIDE_RESULTS)/$(WIDE_STAGE).odb
	$(WIDE_MAKE) layout-paths TIMING_STAGE=$(WIDE_STAGE)
	@grep -hE '^(PATHS|FAILING|worst|tns)' $(WIDE_LOGS)/paths_$(WIDE_STAGE).log

wide-picture: $(WIDE_RESULTS)/6_final.def
	$(WIDE_MAKE) layout-picture LAYOUT_PICTURE=$(WIDE_ROOT)/layout.png

# Region densities of the placed layout
.PHONY: wide-density
wide-density: $(WIDE_RESULTS)/3_place.def
	$(WIDE_MAKE) layout-density

# Floorplan and scan check of the placed layout, against the derivative's outline
WIDE_OUTLINE = FLOORPLAN_DIE_ASPECT=3.0 FLOORPLAN_CORE_ASPECT=0.3232 FLOORPLAN_MAX_DIE_AREA=15842 \
  FLOORPLAN_BUMP_ROWS=25 FLOORPLAN_MIN_DIE="178 59.4"
wide-layout-check: $(WIDE_RESULTS)/3_place.def
	$(WIDE_MAKE) layout-check $(WIDE_OUTLINE)

# Placed netlist, spares included, against the patched RTL
wide-placed-equivalence: $(ECO2_NETLIST) $(ECO2_RTL) $(WIDE_RESULTS)/3_place.v
	$(WIDE_MAKE) placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(WIDE_RESULTS)/3_place.v SYNTH_SOURCES="$(ECO2_RTL)" \
	  EQ_STAGES=$(ECO2_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_wide

# Constraints and taps on the placed design
wide-early: $(HANDOFF_MACRO_LIB) $(WIDE_RESULTS)/3_place.def
	signoff run $(WIDE_SIGNOFF_CONFIG) --early $(WIDE_RESULTS)/3_place.def --out build/signoff/wide-early -j 8

# Slack and electrical checks between layouts
wide-signoff-timing: $(HANDOFF_MACRO_LIB) $(ECO2_NETLIST) $(WIDE_RESULTS)/6_final.def $(WIDE_RESULTS)/6_final.gds
	signoff run $(WIDE_SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/wide-timing -j 8

# Source checks of the derivative, for every landing
wide-ci: $(HANDOFF_MACRO_LIB) $(ECO2_RTL) $(ECO2_BENCH)
	signoff run $(WIDE_SIGNOFF_CONFIG) --only lock,design --out build/signoff/wide-ci -j 8

# Spare check of the derivative's placed and final layouts and its refusal cases, with its own spare list
WIDE_SPARES_VARS = SPARES_CHECK_RESULTS=$(WIDE_RESULTS) SPARES_CHECK_WORK=$(WIDE_ROOT)/checks \
  SPARES_SPARE_LIST=$(WIDE_SPARE_LIST) SPARES_CHECK_PLACE=wide-place SPARES_CHECK_GDS=wide-gds
.PHONY: wide-spares-check-placed wide-spares-check wide-spares-check-cases
wide-spares-check-placed: $(WIDE_RESULTS)/3_place.def
	$(MAKE) --no-print-directory $(WIDE_SPARES_VARS) spares-check-placed

wide-spares-check: $(WIDE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(WIDE_SPARES_VARS) spares-check

wide-spares-check-cases: $(WIDE_RESULTS)/3_place.def
	$(MAKE) --no-print-directory $(WIDE_SPARES_VARS) spares-check-cases

# Own checks on the derivative's layout
# The four-state reset run uses release 1.4's patched bench at the grade's period, with its probe on fill_overrun.
WIDE_CHECK_VARS = CHECK_RESULTS=$(WIDE_RESULTS) CHECK_WORK=$(WIDE_ROOT)/checks CHECK_IR=$(WIDE_SIGNOFF)/ir \
  CHECK_PARASITICS=$(WIDE_SIGNOFF)/parasitics CHECK_CONFIG=$(WIDE_CONFIG) CHECK_SDC=$(GRADE_SDC) \
  SIM_NETLIST=$(WIDE_RESULTS)/6_final.v SIM_NETLIST_BUILD=$(WIDE_ROOT)/tb/netlist SIM_BENCH="$(ECO2_BENCH)" \
  SIM_PERIOD=0.909 SIM_FOUR_STATE_PROBE=$(ECO2_SCRIPTS)/four_state_probe.sv \
  SIM_FOUR_STATE_PROBE_TOP=eco2_four_state_probe $(WIDE_OUTLINE) $(WIDE_SPARES_VARS)
WIDE_CHECKS = spares-check floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share

wide-checks: $(ECO2_BENCH) $(WIDE_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(WIDE_CHECK_VARS) $(WIDE_CHECKS)

# Sign-off of the derivative, then the own checks on the same layout
# The files are those that the configuration names and the own checks read; nothing is frozen.
wide-signoff: $(ECO2_RTL) $(ECO2_BENCH) $(ECO2_NETLIST) $(WIDE_RESULTS)/6_final.def $(WIDE_RESULTS)/6_final.gds \
  $(WIDE_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) $(WIDE_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(WIDE_SIGNOFF_CONFIG) SIGNOFF_WORK=$(WIDE_ROOT)/checks SIGNOFF_CHECKS="$(WIDE_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(WIDE_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of the derivative, with the spare-cell list
# The text views follow the last flow step in the derivative's folder, and every other call of the hand-off's make
# follows them, so that two of these makes never share a folder.
WIDE_HANDOFF_MAKE = $(WIDE_MAKE) HANDOFF=$(WIDE_HANDOFF) HANDOFF_SIGNOFF=$(WIDE_SIGNOFF) \
  HANDOFF_SDC_IN=$(GRADE_SDC) HANDOFF_PERIOD=909 HANDOFF_WITH_SPARES=1 \
  HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz_wide

ifneq ($(LAYOUT_TOP_LEVEL),)
$(WIDE_HANDOFF_TEXT) &: $(WIDE_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(WIDE_HANDOFF_MAKE) handoff-text
endif

wide-handoff: $(WIDE_HANDOFF_TEXT) $(WIDE_FINAL_NETLIST)
	$(WIDE_HANDOFF_MAKE) handoff

wide-handoff-text: $(WIDE_HANDOFF_TEXT)

wide-handoff-refresh: $(WIDE_HANDOFF_TEXT)
	$(WIDE_HANDOFF_MAKE) handoff-refresh

# Static drop before routing, from the placed layout and release 1.4's power by unit and its clock tree's by clock pin
# The screen runs on the placed database, before the layout is routed. Release 1.4's table is at the grade's clock.
WIDE_GRID_POWER ?= $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_eco2/power/instances.tsv
wide-grid-estimate: $(WIDE_RESULTS)/3_place.odb
	$(WIDE_MAKE) $(WIDE_RESULTS)/3_place.odb
	@test -s $(WIDE_GRID_POWER) || { echo "grid: no power table $(WIDE_GRID_POWER); run release 1.4's sign-off first"; exit 1; }
	@if [ -e $(WIDE_RESULTS)/5_1_grt.odb ]; then echo "grid: note, the layout is already routed"; \
	  ls -l --time-style=+%F.%T $(WIDE_RESULTS)/3_place.odb $(WIDE_RESULTS)/5_1_grt.odb; fi
	mkdir -p $(WIDE_ROOT)/grid
	cd $(WIDE_ROOT)/grid && GRID_ODB=$(WIDE_RESULTS)/3_place.odb GRID_POWER=$(WIDE_GRID_POWER) GRID_CLOCK_SCALE=1.0 GRID_OUT=. \
	  GRID_CONFIG=$(LAYOUT_ROOT)/$(WIDE_SIGNOFF_CONFIG) GRID_LIBERTY="$(GRID_LIBERTY)" \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 $(LAYOUT_ROOT)/scripts/grid_early.tcl > grid.log 2>&1; \
	  status=$$?; $(GRID_REPORT); [ $$status -eq 0 ] && grep -q '^GRID ESTIMATE PASS' grid.log
	@date -u +'grid: screened at %F %T UTC' | tee $(WIDE_ROOT)/grid/screened.txt
