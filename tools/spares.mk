# 1.1 GHz grade with spare-cell groups: the grade's netlist and footprint laid out again from global placement

SPARES_DIR     := $(LAYOUT_ROOT)/spares_1100mhz
SPARES_ROOT    := $(LAYOUT_ROOT)/build/spares
SPARES_CONFIG  := $(SPARES_DIR)/config.mk
SPARES_WORK    := $(SPARES_ROOT)/flow
SPARES_RESULTS := $(SPARES_WORK)/results/asap7/orpine_sf/base
SPARES_LOGS    := $(SPARES_WORK)/logs/asap7/orpine_sf/base
SPARES_SIGNOFF_CONFIG := signoff/orpine_sf_1100mhz_spares.toml
SPARES_SIGNOFF := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_spares
SPARES_HANDOFF := $(SPARES_ROOT)/handoff
SPARES_HANDOFF_TEXT := $(call handoff_text_files,$(SPARES_HANDOFF)) $(SPARES_HANDOFF)/orpine_sf_spares.csv
SPARES_FINAL_NETLIST := $(call layout_final_netlist,$(SPARES_WORK))

# Scripts by the first layout stage that reads them
SPARES_EXTRA = LAYOUT_EXTRA_FLOORPLAN="$(GRADE_DIR)/floorplan.tcl" LAYOUT_EXTRA_MACROS="$(GRADE_DIR)/macros.tcl" \
  LAYOUT_EXTRA_PLACE="$(SPARES_DIR)/post_global_place.tcl $(SPARES_DIR)/spares.tcl" \
  LAYOUT_EXTRA_CTS="$(wildcard $(SPARES_DIR)/cts*.tcl)" LAYOUT_EXTRA_ROUTE="$(wildcard $(SPARES_DIR)/route*.tcl)"

# The release layout's make, pointed at the base's settings, the grade's netlist and constraints, and its own folder
SPARES_MAKE = $(MAKE) --no-print-directory LAYOUT_CONFIG=$(SPARES_CONFIG) LAYOUT_WORK=$(SPARES_WORK) \
  LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SDC) $(SPARES_EXTRA)

.PHONY: spares-floorplan spares-place spares-cts spares-grt spares-route spares-gds spares-final-netlist \
  spares-timing spares-paths spares-picture spares-layout-check spares-placed-equivalence spares-early \
  spares-checks spares-signoff spares-signoff-timing spares-handoff spares-handoff-text spares-handoff-refresh \
  spares-ci spares-grid-estimate spares-displacement

# Layout stages, each file made by the base's make in stage order
ifneq ($(LAYOUT_TOP_LEVEL),)
$(eval $(call layout_stages,$(SPARES_RESULTS),SPARES_MAKE,$(GRADE_NETLIST),$(SPARES_FINAL_NETLIST)))
endif

spares-floorplan: $(SPARES_RESULTS)/2_floorplan.def
spares-place: $(SPARES_RESULTS)/3_place.def
spares-cts: $(SPARES_RESULTS)/4_cts.def
spares-grt: $(SPARES_RESULTS)/5_1_grt.odb
spares-route: $(SPARES_RESULTS)/5_route.def
spares-gds: $(SPARES_RESULTS)/6_final.gds
spares-final-netlist: $(SPARES_FINAL_NETLIST)

# Timing and worst path of each class at a saved stage, such as SPARES_STAGE=3_place
# A stage outside the chain of stage files must have been saved already.
SPARES_STAGE ?= 3_place
spares-timing: $(SPARES_RESULTS)/$(SPARES_STAGE).odb
	$(SPARES_MAKE) layout-timing TIMING_STAGE=$(SPARES_STAGE)

spares-paths: $(SPARES_RESULTS)/$(SPARES_STAGE).odb
	$(SPARES_MAKE) layout-paths TIMING_STAGE=$(SPARES_STAGE)
	@grep -hE '^(PATHS|FAILING|worst|tns)' $(SPARES_LOGS)/paths_$(SPARES_STAGE).log

# Cell places against the grade's placement, near the groups and away from them, and how far the worst path of each
# class ends from a group, from the path classes of SPARES_PATHS_LOG when it is given
SPARES_PATHS_LOG ?=
spares-displacement: $(SPARES_RESULTS)/3_place.def $(GRADE_RESULTS)/3_place.def
	python3 scripts/spare_displacement.py $(GRADE_RESULTS)/3_place.def $(SPARES_RESULTS)/3_place.def \
	  $(if $(SPARES_PATHS_LOG),--paths $(SPARES_PATHS_LOG))

spares-picture: $(SPARES_RESULTS)/6_final.def
	$(SPARES_MAKE) layout-picture LAYOUT_PICTURE=$(SPARES_ROOT)/layout.png

spares-layout-check: $(SPARES_RESULTS)/3_place.def
	$(SPARES_MAKE) layout-check

# Placed netlist, spares included, against the patched RTL
spares-placed-equivalence: $(GRADE_NETLIST) $(ECO1_RTL) $(SPARES_RESULTS)/3_place.v
	$(SPARES_MAKE) placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(SPARES_RESULTS)/3_place.v SYNTH_SOURCES="$(ECO1_RTL)" \
	  EQ_STAGES=$(GRADE_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_spares

# Constraints and taps on the placed design
spares-early: $(HANDOFF_MACRO_LIB) $(SPARES_RESULTS)/3_place.def
	signoff run $(SPARES_SIGNOFF_CONFIG) --early $(SPARES_RESULTS)/3_place.def --out build/signoff/spares-early -j 8

# Slack and electrical checks between layouts
spares-signoff-timing: $(HANDOFF_MACRO_LIB) $(GRADE_NETLIST) $(SPARES_RESULTS)/6_final.def $(SPARES_RESULTS)/6_final.gds
	signoff run $(SPARES_SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/spares-timing -j 8

# Source checks of the base, for every landing
spares-ci: views eco1-sources
	signoff run $(SPARES_SIGNOFF_CONFIG) --only lock,design --out build/signoff/spares-ci -j 8

# Own checks on the base's layout
# The four-state reset run uses release 1.1's patched testbench, which the grade shares, at the grade's period.
SPARES_CHECK_VARS = CHECK_RESULTS=$(SPARES_RESULTS) CHECK_WORK=$(SPARES_ROOT)/checks CHECK_IR=$(SPARES_SIGNOFF)/ir \
  CHECK_PARASITICS=$(SPARES_SIGNOFF)/parasitics CHECK_CONFIG=$(SPARES_CONFIG) CHECK_SDC=$(GRADE_SDC) \
  SIM_NETLIST=$(SPARES_RESULTS)/6_final.v SIM_NETLIST_BUILD=$(SPARES_ROOT)/tb/netlist SIM_BENCH="$(ECO1_BENCH)" \
  SIM_PERIOD=0.909
SPARES_CHECKS = spares-check floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share

spares-checks: $(ECO1_BENCH) $(SPARES_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(SPARES_CHECK_VARS) $(SPARES_CHECKS)

# Sign-off of the base, then the own checks on the same layout
# The frozen check starts from release 1.2's final layout, so the release layouts are built first. The files are
# those that the configuration names and the own checks read.
spares-signoff: $(ECO1_RTL) $(ECO1_BENCH) $(GRADE_NETLIST) $(SPARES_RESULTS)/6_final.def $(SPARES_RESULTS)/6_final.gds \
  $(SPARES_FINAL_NETLIST) $(ECO1_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.gds \
  $(HANDOFF_MACRO_LIB) $(SPARES_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG) SIGNOFF_WORK=$(SPARES_ROOT)/checks SIGNOFF_CHECKS="$(SPARES_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(SPARES_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of the base, with the spare-cell list
# The text views follow the last flow step in the base's folder, and every other call of the hand-off's make follows
# them, so that two of these makes never share a folder.
SPARES_HANDOFF_MAKE = $(SPARES_MAKE) HANDOFF=$(SPARES_HANDOFF) HANDOFF_SIGNOFF=$(SPARES_SIGNOFF) \
  HANDOFF_SDC_IN=$(GRADE_SDC) HANDOFF_PERIOD=909 HANDOFF_WITH_SPARES=1 \
  HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz_spares

ifneq ($(LAYOUT_TOP_LEVEL),)
$(SPARES_HANDOFF_TEXT) &: $(SPARES_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(SPARES_HANDOFF_MAKE) handoff-text
endif

spares-handoff: $(SPARES_HANDOFF_TEXT) $(SPARES_FINAL_NETLIST)
	$(SPARES_HANDOFF_MAKE) handoff

spares-handoff-text: $(SPARES_HANDOFF_TEXT)

spares-handoff-refresh: $(SPARES_HANDOFF_TEXT)
	$(SPARES_HANDOFF_MAKE) handoff-refresh

# Static drop before routing, from the placed layout and release 1.2's power by unit and its clock tree's by clock pin
# The screen runs on the placed database and must come before the base is routed, so it builds no later stage.
# Release 1.2's table is already at the grade's clock, so it is not scaled.
SPARES_GRID_POWER ?= $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz/power/instances.tsv
spares-grid-estimate: $(SPARES_RESULTS)/3_place.odb
	$(SPARES_MAKE) $(SPARES_RESULTS)/3_place.odb
	@test -s $(SPARES_GRID_POWER) || { echo "grid: no power table $(SPARES_GRID_POWER); run release 1.2's sign-off first"; exit 1; }
	@if [ -e $(SPARES_RESULTS)/5_1_grt.odb ]; then echo "grid: note, the base is already routed"; \
	  ls -l --time-style=+%F.%T $(SPARES_RESULTS)/3_place.odb $(SPARES_RESULTS)/5_1_grt.odb; fi
	mkdir -p $(SPARES_ROOT)/grid
	cd $(SPARES_ROOT)/grid && GRID_ODB=$(SPARES_RESULTS)/3_place.odb GRID_POWER=$(SPARES_GRID_POWER) GRID_CLOCK_SCALE=1.0 GRID_OUT=. \
	  GRID_CONFIG=$(LAYOUT_ROOT)/$(SPARES_SIGNOFF_CONFIG) GRID_LIBERTY="$(GRID_LIBERTY)" \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 $(LAYOUT_ROOT)/scripts/grid_early.tcl > grid.log 2>&1; \
	  status=$$?; $(GRID_REPORT); [ $$status -eq 0 ] && grep -q '^GRID ESTIMATE PASS' grid.log
	@date -u +'grid: screened at %F %T UTC' | tee $(SPARES_ROOT)/grid/screened.txt
