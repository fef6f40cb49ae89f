# ECO 2 on release 1.3's spare base: fill overrun flag, metal-only

ECO2_ROOT     := $(LAYOUT_ROOT)/build/eco2
ECO2_PATCH    := $(LAYOUT_ROOT)/eco/eco2/overrun.patch
ECO2_SRC      := $(ECO2_ROOT)/src
ECO2_STAGE    := $(ECO2_ROOT)/patched
ECO2_RTL      := $(addprefix $(ECO2_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO2_BENCH    := $(ECO2_SRC)/tb/sf_ref_model.sv $(ECO2_SRC)/tb/orpine_sf_tb.sv $(ECO2_SRC)/tb/models/fakeregfile_128x64.v
ECO2_SYNTH    := $(ECO2_ROOT)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/orpine_sf.synth.v
ECO2_CONFIG   := signoff/orpine_sf_1100mhz_eco2.toml

$(eval $(call content_rule,$(ECO2_PATCH)))

.PHONY: eco2-sources eco2-synth eco2-sim eco2-ci

# Patched RTL and testbench: release 1.1's sources with ECO 1's patch, then this one
# A file is copied on only when its content differs, so that synthesis is not redone for a new checkout.
ifneq ($(LAYOUT_TOP_LEVEL),)
$(ECO2_SRC)/.patched: $(call content,$(ECO2_PATCH)) $(ECO1_SRC)/.patched
	rm -rf $(ECO2_STAGE)
	mkdir -p $(ECO2_STAGE)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_STAGE)/
	patch -d $(ECO2_STAGE) -p1 --no-backup-if-mismatch --forward --quiet < $(ECO2_PATCH)
	cd $(ECO2_STAGE) && find rtl tb -type f | while read -r file; do \
	  mkdir -p $(ECO2_SRC)/$$(dirname $$file); \
	  cmp -s $$file $(ECO2_SRC)/$$file || cp $$file $(ECO2_SRC)/$$file; \
	done
	touch $@
endif

eco2-sources: $(ECO2_SRC)/.patched

$(ECO2_RTL) $(ECO2_BENCH): $(ECO2_SRC)/.patched ;

# Synthesis of the patched RTL with the grade's script, flavours and constraints; sign-off proves the ECO against it
$(ECO2_NETLIST): $(ECO2_RTL) tools/synth.tcl $(GRADE_SDC) $(GRADE_SYNTH)/settings.txt
	mkdir -p $(ECO2_SYNTH)
	@echo "synth: patched orpine_sf at 1.1 GHz, log in $(ECO2_SYNTH)/synth.log"
	gatesyn --run-record $(ECO2_SYNTH)/synth.run.json tools/synth.tcl out=$(ECO2_SYNTH) "vt=$(GRADE_FLAVORS)" \
	    sdc=$(GRADE_SDC) "sources=$(ECO2_RTL)" > $(ECO2_SYNTH)/synth.log 2>&1 \
	    || { tail -n 40 $(ECO2_SYNTH)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(ECO2_SYNTH)/synth.log || true

eco2-synth: $(ECO2_NETLIST)

# Every run of the patched bench on the patched RTL at the grade's period
eco2-sim: $(ECO2_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_SOURCES="$(ECO2_BENCH) $(ECO2_RTL)" SIM_BUILD=$(ECO2_ROOT)/sim \
	  SIM_PERIOD=0.909 SIM_RUNS="$(SIM_RUNS) test=defeature"

# The defeature run against deliberately broken RTL, on ECO 2's patched sources
eco2-probes: eco2-sources
	PROBE_SOURCES=$(ECO2_SRC) PROBE_WORK=$(ECO2_ROOT)/probes bash tests/cases/defeature_probes.sh

# Source checks of the patched design, for every landing
eco2-ci: views eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2-ci -j 8

# ECO 2 on release 1.3's routed database
# Three sessions of the layout tool and a splice: the edit on the base database, which writes its connections and
# the edited layout; the routing of the changed nets with every other wire held; and the routed database from the
# spliced DEF. The finish stage then makes the final reports, netlist and GDS as the base's were made. The chains
# are the base's, so its chain list is copied beside the layout.
ECO2_SCRIPTS  := $(LAYOUT_ROOT)/eco/eco2
ECO2_LIST     := $(ECO2_SCRIPTS)/spares_used.csv
ECO2_WORK     := $(ECO2_ROOT)/flow
ECO2_RESULTS  := $(ECO2_WORK)/results/asap7/orpine_sf/base
ECO2_LOGS     := $(ECO2_WORK)/logs/asap7/orpine_sf/base
ECO2_OUT      := $(ECO2_ROOT)/edit
ECO2_SIGNOFF  := $(LAYOUT_ROOT)/build/signoff/orpine_sf_1100mhz_eco2
ECO2_HANDOFF  := $(ECO2_ROOT)/handoff
ECO2_HANDOFF_TEXT := $(call handoff_text_files,$(ECO2_HANDOFF)) $(ECO2_HANDOFF)/orpine_sf_spares_used.csv \
  $(ECO2_HANDOFF)/orpine_sf_spares_free.csv $(ECO2_HANDOFF)/orpine_sf_masks.csv
ECO2_FINAL_NETLIST := $(call layout_final_netlist,$(ECO2_WORK))
ECO2_BASE_SPARES := $(LAYOUT_ROOT)/handoff/1100mhz_spares/orpine_sf_spares.csv
# Layers on which the changed nets are routed, and the layers that the change may alter: a net that gains or loses
# a pin is routed again whole, and the old wiring of those it touches reaches M6
ECO2_BOTTOM_LAYER ?= M2
ECO2_TOP_LAYER    ?= M4
ECO2_CHANGE_LAYERS = V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
ECO2_THREADS      ?= 4

ECO2_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SPARES_CONFIG) WORK_HOME=$(ECO2_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(GRADE_NETLIST) SDC_FILE=$(GRADE_SDC) \
  NUM_CORES=$(LAYOUT_CORES) SKIP_REPORT_METRICS=1 ECO2_OUT=$(ECO2_OUT) ECO2_LIST=$(ECO2_LIST)

$(foreach file,eco.tcl route_held.tcl splice.py finish_db.tcl spares_used.csv,\
  $(eval $(call content_rule,$(ECO2_SCRIPTS)/$(file))))
$(eval $(call content_rule,$(ECO2_BASE_SPARES)))

.PHONY: eco2-edit eco2-route eco2-layout eco2-gds eco2-final-netlist

ifneq ($(LAYOUT_TOP_LEVEL),)
$(ECO2_OUT)/eco2_edited.def: $(SPARES_RESULTS)/6_final.def $(call content,$(ECO2_SCRIPTS)/eco.tcl) \
    $(call content,$(ECO2_LIST))
	mkdir -p $(ECO2_OUT) $(ECO2_LOGS)
	rm -f $@ $(ECO2_OUT)/changed_nets.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(ECO2_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco2_edit \
	  ECO_INPUT=$(SPARES_RESULTS)/6_final.odb ECO2_CHANGE_LAYERS='$(ECO2_CHANGE_LAYERS)' > /dev/null
	@grep -E '^(ECO2|Error|\[ERROR)' $(ECO2_LOGS)/eco2_edit.log | grep -vE '^ECO2: (new net|.*/[A-Z0-9]+ .* -> )' || true
	@test -s $@ || { echo "ECO 2 wrote no edited layout, see $(ECO2_LOGS)/eco2_edit.log"; exit 1; }

$(ECO2_OUT)/changed_nets.txt: $(ECO2_OUT)/eco2_edited.def ;

$(ECO2_OUT)/route_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'layers=$(ECO2_BOTTOM_LAYER)-$(ECO2_TOP_LAYER) threads=$(ECO2_THREADS)' | cmp -s - $@ \
	  || echo 'layers=$(ECO2_BOTTOM_LAYER)-$(ECO2_TOP_LAYER) threads=$(ECO2_THREADS)' > $@

$(ECO2_OUT)/eco2_routed_held.def: $(ECO2_OUT)/eco2_edited.def $(call content,$(ECO2_SCRIPTS)/route_held.tcl) \
    $(ECO2_OUT)/route_settings.txt
	rm -f $@
	$(ECO2_ORFS) run RUN_SCRIPT=$(ECO2_SCRIPTS)/route_held.tcl RUN_LOG_NAME_STEM=eco2_route \
	  ECO2_THREADS=$(ECO2_THREADS) ECO2_BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) > /dev/null
	@grep -E '^(ECO2|Error|\[ERROR)|Number of violations|Total wire length' $(ECO2_LOGS)/eco2_route.log || true
	@test -s $@ || { echo "ECO 2 routed nothing, see $(ECO2_LOGS)/eco2_route.log"; exit 1; }

$(ECO2_OUT)/eco2_spliced.def: $(ECO2_OUT)/eco2_routed_held.def $(call content,$(ECO2_SCRIPTS)/splice.py)
	python3 $(ECO2_SCRIPTS)/splice.py $(ECO2_OUT)/eco2_edited.def $(ECO2_OUT)/eco2_routed_held.def \
	  $(ECO2_OUT)/changed_nets.txt $@

$(ECO2_RESULTS)/5_route.odb: $(ECO2_OUT)/eco2_spliced.def $(call content,$(ECO2_SCRIPTS)/finish_db.tcl) \
    $(call content,$(ECO2_BASE_SPARES))
	mkdir -p $(ECO2_RESULTS)
	rm -f $@
	cp $(SPARES_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(SPARES_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(ECO2_SCRIPTS)/finish_db.tcl RUN_LOG_NAME_STEM=eco2_db ECO_OUTPUT=5_route.odb \
	  ECO2_BASE_SPARES=$(ECO2_BASE_SPARES) > /dev/null
	@grep -E '^(ECO2|Error|\[ERROR)' $(ECO2_LOGS)/eco2_db.log || true
	@test -s $@ || { echo "ECO 2 wrote no database, see $(ECO2_LOGS)/eco2_db.log"; exit 1; }

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/5_route.odb $(call content,$(LAYOUT_FLOW)/hooks/pre_final_report.tcl)
	$(ECO2_ORFS) do-finish

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(ECO2_ORFS) do-gds

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_final.def ;

# Final netlist again, without taps and fill, after the GDS as for the base
$(ECO2_FINAL_NETLIST): $(ECO2_RESULTS)/6_final.def $(call content,$(LAYOUT_ROOT)/scripts/write_netlist.tcl) \
  | $(ECO2_RESULTS)/6_final.gds
	$(ECO2_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_6_final \
	  NETLIST_STAGE=6_final
	@grep -q '^Netlist: ' $(ECO2_LOGS)/netlist_6_final.log \
	  || { echo "final netlist: not written, see $(ECO2_LOGS)/netlist_6_final.log"; exit 1; }
	@mkdir -p $(@D)
	touch $@
endif

eco2-edit: $(ECO2_OUT)/eco2_edited.def
eco2-route: $(ECO2_OUT)/eco2_spliced.def
eco2-layout: $(ECO2_RESULTS)/6_final.def
eco2-gds: $(ECO2_RESULTS)/6_final.gds
eco2-final-netlist: $(ECO2_FINAL_NETLIST)

# Own checks on the ECO layout
# The spare check takes the change's list; the four-state reset run uses the patched bench at the grade's period,
# with a probe that requires fill_overrun and the port filters' enable known after each reset.
ECO2_CHECK_VARS = CHECK_RESULTS=$(ECO2_RESULTS) CHECK_WORK=$(ECO2_ROOT)/checks CHECK_IR=$(ECO2_SIGNOFF)/ir \
  CHECK_PARASITICS=$(ECO2_SIGNOFF)/parasitics CHECK_CONFIG=$(SPARES_CONFIG) CHECK_SDC=$(GRADE_SDC) \
  SIM_NETLIST=$(ECO2_RESULTS)/6_final.v SIM_NETLIST_BUILD=$(ECO2_ROOT)/tb/netlist SIM_BENCH="$(ECO2_BENCH)" \
  SIM_PERIOD=0.909 SPARES_CHECK_WORK=$(ECO2_ROOT)/checks SPARES_CHANGE_DB=$(ECO2_RESULTS)/6_final.odb \
  SPARES_CHANGE_LIST=$(ECO2_LIST) SIM_FOUR_STATE_PROBE=$(ECO2_SCRIPTS)/four_state_probe.sv \
  SIM_FOUR_STATE_PROBE_TOP=eco2_four_state_probe
ECO2_CHECKS = spares-check-change floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share

.PHONY: eco2-checks eco2-signoff eco2-handoff eco2-handoff-text eco2-handoff-refresh eco2-signoff-timing eco2-probes

eco2-checks: $(ECO2_BENCH) $(ECO2_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $(ECO2_CHECKS)

# Sign-off of the ECO, then the own checks on the same layout
# The frozen check starts from release 1.3's final layout, so the base is built first. The files are those that the
# configuration names and the own checks read.
eco2-signoff: $(ECO2_RTL) $(ECO2_BENCH) $(ECO2_NETLIST) $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds \
  $(ECO2_FINAL_NETLIST) $(SPARES_RESULTS)/6_final.def $(HANDOFF_MACRO_LIB) $(ECO2_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_WORK=$(ECO2_ROOT)/checks SIGNOFF_CHECKS="$(ECO2_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(ECO2_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Slack, electrical and frozen checks between layouts
eco2-signoff-timing: $(HANDOFF_MACRO_LIB) $(ECO2_NETLIST) $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds \
  $(SPARES_RESULTS)/6_final.def
	signoff run $(ECO2_CONFIG) --only slack,electrical,frozen,goals --out build/signoff/eco2-timing -j 8

# Hand-off views of release 1.4: those of the base, with the list of used spares, the free ones, and the masks
# that change against release 1.3's GDS
# The layout is made by the targets above, so the hand-off's own make takes it as it is. The text views follow the
# last flow step in the ECO's folder, and every other call of the hand-off's make follows them.
ECO2_HANDOFF_MAKE = $(MAKE) --no-print-directory -o $(ECO2_RESULTS)/6_final.def -o $(ECO2_RESULTS)/6_final.gds \
  -o $(ECO2_RESULTS)/5_route.odb LAYOUT_CONFIG=$(SPARES_CONFIG) LAYOUT_WORK=$(ECO2_WORK) \
  LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SDC) HANDOFF=$(ECO2_HANDOFF) HANDOFF_SIGNOFF=$(ECO2_SIGNOFF) \
  HANDOFF_SDC_IN=$(GRADE_SDC) HANDOFF_PERIOD=909 HANDOFF_CHANGE_LIST=$(ECO2_LIST) \
  HANDOFF_MASK_BASE=$(SPARES_RESULTS)/6_final.gds HANDOFF_COMMITTED=$(LAYOUT_ROOT)/handoff/1100mhz_eco2

ifneq ($(LAYOUT_TOP_LEVEL),)
$(ECO2_HANDOFF_TEXT) &: $(ECO2_FINAL_NETLIST) $(SPARES_RESULTS)/6_final.gds $(HANDOFF_MACRO_LIB) FORCE
	$(ECO2_HANDOFF_MAKE) handoff-text
endif

eco2-handoff: $(ECO2_HANDOFF_TEXT) $(ECO2_FINAL_NETLIST) $(SPARES_RESULTS)/6_final.gds
	$(ECO2_HANDOFF_MAKE) handoff

eco2-handoff-text: $(ECO2_HANDOFF_TEXT)

eco2-handoff-refresh: $(ECO2_HANDOFF_TEXT)
	$(ECO2_HANDOFF_MAKE) handoff-refresh

# Picture of the ECO layout with the nets that it routed and the spares that it takes
# The layout tool reads the wires, which the viewer's Tcl can't walk.
.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/6_final.def $(ECO2_OUT)/changed_nets.txt
	mkdir -p $(ECO2_ROOT)/picture
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def LAYOUT_SHAPES=$(ECO2_ROOT)/picture/layout.shapes \
	  LAYOUT_CHANGED_NETS=$(ECO2_OUT)/changed_nets.txt LAYOUT_USED_SPARES=$(ECO2_LIST) \
	  $(LAYOUT_TOOL) -exit -no_init -threads 1 $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	python3 $(LAYOUT_ROOT)/scripts/layout_picture.py $(ECO2_ROOT)/picture/layout.shapes $(ECO2_ROOT)/layout.png
