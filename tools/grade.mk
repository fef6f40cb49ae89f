# 1.1 GHz grade: release 1.1's function and footprint, laid out again from synthesis

GRADE_DIR      := $(LAYOUT_ROOT)/grade_1100mhz
GRADE_ROOT     := $(LAYOUT_ROOT)/build/grade
GRADE_SDC      := $(GRADE_DIR)/orpine_sf.sdc
GRADE_CONFIG   := $(GRADE_DIR)/config.mk
GRADE_SYNTH    := $(GRADE_ROOT)/synth
GRADE_NETLIST  := $(GRADE_SYNTH)/orpine_sf.synth.v
GRADE_WORK     := $(GRADE_ROOT)/flow
GRADE_RESULTS  := $(GRADE_WORK)/results/asap7/orpine_sf/base
GRADE_LOGS     := $(GRADE_WORK)/logs/asap7/orpine_sf/base
GRADE_SIGNOFF_CONFIG := signoff/orpine_sf_1100mhz.toml
GRADE_SIGNOFF  := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz
GRADE_HANDOFF  := $(GRADE_ROOT)/handoff
GRADE_HANDOFF_TEXT := $(call handoff_text_files,$(GRADE_HANDOFF))
GRADE_FINAL_NETLIST := $(call layout_final_netlist,$(GRADE_WORK))
GRADE_FLAVORS  ?= LVT RVT

# Grade scripts by the first layout stage that reads them
GRADE_EXTRA = LAYOUT_EXTRA_FLOORPLAN="$(GRADE_DIR)/floorplan.tcl" LAYOUT_EXTRA_MACROS="$(GRADE_DIR)/macros.tcl" \
  LAYOUT_EXTRA_PLACE="$(wildcard $(GRADE_DIR)/place*.tcl)" LAYOUT_EXTRA_CTS="$(wildcard $(GRADE_DIR)/cts*.tcl)" \
  LAYOUT_EXTRA_ROUTE="$(wildcard $(GRADE_DIR)/route*.tcl)"

# The release layout's make, pointed at the grade's settings, constraints, netlist and build folder
GRADE_MAKE = $(MAKE) --no-print-directory LAYOUT_CONFIG=$(GRADE_CONFIG) LAYOUT_WORK=$(GRADE_WORK) \
  LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SDC) $(GRADE_EXTRA)

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-gds grade-final-netlist \
  grade-timing grade-picture grade-layout-check grade-checks grade-signoff grade-signoff-timing grade-handoff \
  grade-handoff-text grade-handoff-refresh grade-ci grade-paths grade-placed-equivalence grade-early \
  grade-grid-estimate

# Synthesis of release 1.1's patched RTL at the grade's clock
ifneq ($(LAYOUT_TOP_LEVEL),)
$(GRADE_SYNTH)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'vt=$(GRADE_FLAVORS)' | cmp -s - $@ || echo 'vt=$(GRADE_FLAVORS)' > $@

$(GRADE_NETLIST): $(ECO1_RTL) tools/synth.tcl $(GRADE_SDC) $(GRADE_SYNTH)/settings.txt
	mkdir -p $(GRADE_SYNTH)
	@echo "synth: orpine_sf at 1.1 GHz, log in $(GRADE_SYNTH)/synth.log"
	gatesyn --run-record $(GRADE_SYNTH)/synth.run.json tools/synth.tcl out=$(GRADE_SYNTH) "vt=$(GRADE_FLAVORS)" \
	    sdc=$(GRADE_SDC) "sources=$(ECO1_RTL)" > $(GRADE_SYNTH)/synth.log 2>&1 \
	    || { tail -n 40 $(GRADE_SYNTH)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(GRADE_SYNTH)/synth.log || true
endif

grade-synth: $(GRADE_NETLIST)
	python3 scripts/cell_count.py $(GRADE_NETLIST) > $(GRADE_SYNTH)/cells.txt
	@cat $(GRADE_SYNTH)/cells.txt

# Layout stages, each file made by the grade's make in stage order
ifneq ($(LAYOUT_TOP_LEVEL),)
$(eval $(call layout_stages,$(GRADE_RESULTS),GRADE_MAKE,$(GRADE_NETLIST),$(GRADE_FINAL_NETLIST)))
endif

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.def
grade-place: $(GRADE_RESULTS)/3_place.def
grade-cts: $(GRADE_RESULTS)/4_cts.def
grade-grt: $(GRADE_RESULTS)/5_1_grt.odb
grade-route: $(GRADE_RESULTS)/5_route.def
grade-gds: $(GRADE_RESULTS)/6_final.gds
grade-final-netlist: $(GRADE_FINAL_NETLIST)

# Timing of a saved stage, such as GRADE_STAGE=3_place
# A stage outside the chain of stage files must have been saved already.
GRADE_STAGE ?= 3_place
grade-timing: $(GRADE_RESULTS)/$(GRADE_STAGE).odb
	$(GRADE_MAKE) layout-timing TIMING_STAGE=$(GRADE_STAGE)

grade-picture: $(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) layout-picture LAYOUT_PICTURE=$(GRADE_ROOT)/layout.png

grade-layout-check: $(GRADE_RESULTS)/3_place.def
	$(GRADE_MAKE) layout-check

# Worst setup path of each class at a saved stage
grade-paths: $(GRADE_RESULTS)/$(GRADE_STAGE).odb
	$(GRADE_MAKE) layout-paths TIMING_STAGE=$(GRADE_STAGE)
	@grep -hE '^(PATHS|FAILING|worst|tns)' $(GRADE_LOGS)/paths_$(GRADE_STAGE).log

# Placed netlist against the patched RTL
grade-placed-equivalence: $(GRADE_NETLIST) $(ECO1_RTL) $(GRADE_RESULTS)/3_place.v
	$(GRADE_MAKE) placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_RESULTS)/3_place.v SYNTH_SOURCES="$(ECO1_RTL)" \
	  EQ_STAGES=$(GRADE_SYNTH)/stages EQ_DIR=$(realpath build)/eqcheck_grade

# Constraints and taps on the placed design
grade-early: $(HANDOFF_MACRO_LIB) $(GRADE_RESULTS)/3_place.def
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out build/signoff/grade-early -j 8

# Own checks on the grade's layout
# The four-state reset run uses release 1.1's patched testbench, which the grade shares, at the grade's period.
GRADE_CHECK_VARS = CHECK_RESULTS=$(GRADE_RESULTS) CHECK_WORK=$(GRADE_ROOT)/checks CHECK_IR=$(GRADE_SIGNOFF)/ir CHECK_PARASITICS=$(GRADE_SIGNOFF)/parasitics \
  CHECK_CONFIG=$(GRADE_CONFIG) CHECK_SDC=$(GRADE_SDC) SIM_NETLIST=$(GRADE_RESULTS)/6_final.v \
  SIM_NETLIST_BUILD=$(GRADE_ROOT)/tb/netlist SIM_BENCH="$(ECO1_BENCH)" SIM_PERIOD=0.909
GRADE_CHECKS = floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share

grade-checks: $(ECO1_BENCH) $(GRADE_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(GRADE_CHECK_VARS) $(GRADE_CHECKS)

# Sign-off of the grade, then the own checks on the same layout
# The frozen check starts from release 1.1's final layout, so the release layouts are built first. The files are
# those that the configuration names and the own checks read.
grade-signoff: $(ECO1_RTL) $(ECO1_BENCH) $(GRADE_NETLIST) $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.gds \
  $(GRADE_FINAL_NETLIST) $(ECO1_RESULTS)/6_final.def $(HANDOFF_MACRO_LIB) $(GRADE_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_WORK=$(GRADE_ROOT)/checks SIGNOFF_CHECKS="$(GRADE_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(GRADE_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Slack and electrical checks between layouts
grade-signoff-timing: $(HANDOFF_MACRO_LIB) $(GRADE_NETLIST) $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.gds
	signoff run $(GRADE_SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/grade-timing -j 8

# Hand-off views of the grade
# The text views follow the last flow step in the grade's folder, and every other call of the hand-off's make follows
# them, so that two of these makes never share a folder.
GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF=$(GRADE_HANDOFF) HANDOFF_SIGNOFF=$(GRADE_SIGNOFF) HANDOFF_SDC_IN=$(GRADE_SDC) \
  HANDOFF_PERIOD=909 HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz

ifneq ($(LAYOUT_TOP_LEVEL),)
$(GRADE_HANDOFF_TEXT) &: $(GRADE_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(GRADE_HANDOFF_MAKE) handoff-text
endif

grade-handoff: $(GRADE_HANDOFF_TEXT) $(GRADE_FINAL_NETLIST)
	$(GRADE_HANDOFF_MAKE) handoff

grade-handoff-text: $(GRADE_HANDOFF_TEXT)

grade-handoff-refresh: $(GRADE_HANDOFF_TEXT)
	$(GRADE_HANDOFF_MAKE) handoff-refresh

# Source checks of the grade and its layout through placement, for every landing
grade-ci: views eco1-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design --out build/signoff/grade-ci -j 8

# Static drop before routing, from the placed layout and an earlier layout's power by unit
# GRID_POWER names the instance power table of a sign-off run, release 1.1's by default. Its clock tree's power is
# put on the clock pins by their capacitance, which the typical sequential libraries and the macro's Liberty give.
GRID_POWER ?= $(LAYOUT_ROOT)/build/signoff/orpine_sf_eco1/power/instances.tsv
GRID_STAGE ?= 3_place
GRID_LIBERTY ?= $(foreach flavor,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
GRID_REPORT = grep -E '^(Bumps|Power|Layout|Clock|Drop|ERROR|GRID)' grid.log
grade-grid-estimate: $(GRADE_RESULTS)/$(GRID_STAGE).odb
	$(GRADE_MAKE) $(GRADE_RESULTS)/$(GRID_STAGE).odb
	@test -s $(GRID_POWER) || { echo "grid: no power table $(GRID_POWER); run release 1.1's sign-off first"; exit 1; }
	mkdir -p $(GRADE_ROOT)/grid
	cd $(GRADE_ROOT)/grid && GRID_ODB=$(GRADE_RESULTS)/$(GRID_STAGE).odb GRID_POWER=$(GRID_POWER) GRID_OUT=. \
	  GRID_CONFIG=$(LAYOUT_ROOT)/$(GRADE_SIGNOFF_CONFIG) GRID_LIBERTY="$(GRID_LIBERTY)" \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 $(LAYOUT_ROOT)/scripts/grid_early.tcl > grid.log 2>&1; \
	  status=$$?; $(GRID_REPORT); [ $$status -eq 0 ] && grep -q '^GRID ESTIMATE PASS' grid.log
