# Layout flow with laypnr in OpenROAD-flow-scripts

LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_CONFIG   = $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_WORK    ?= $(LAYOUT_ROOT)/build/flow
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/orpine_sf.synth.v
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/orpine_sf.sdc
LAYOUT_CORES   ?= 6
LAYOUT_TOOL     = /usr/local/bin/laypnr
LAYOUT_VIEWER  ?= openroad
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/orpine_sf/base
LAYOUT_LOGS     = $(LAYOUT_WORK)/logs/asap7/orpine_sf/base
LAYOUT_FLOW     = $(LAYOUT_ROOT)/flow

# Tell the top-level make from another layout's make
# Only the top-level make holds the rules of the other layouts and of the patched sources and netlist that they take.
# Another layout's make is called with its own LAYOUT_WORK, and takes those files as the top-level make left them.
LAYOUT_TOP_LEVEL := $(filter file,$(origin LAYOUT_WORK))

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_CORES) SKIP_REPORT_METRICS=1

# Write a database out as DEF for the open tools and sign-off
define layout_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_CORES) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(LAYOUT_LOGS)/$(notdir $(2)).log 2>&1
endef

.PHONY: floorplan place placed-def placed-netlist cts grt route eco-fault-check gds final-netlist layout-check \
  layout-picture layout-density layout-timing layout-paths layout-clean

# Content stamps of the scripts and settings
# A stage depends on the stamps of its scripts, and a stamp is written again only when its file's content changes, so
# that a new checkout or a copied tree redoes no stage. The netlist and constraints are copied only when they differ.
LAYOUT_STAMPS = $(LAYOUT_WORK)/stamps
content = $(LAYOUT_STAMPS)/$(subst /,__,$(patsubst $(LAYOUT_ROOT)/%,%,$(1))).md5
define content_rule
$(call content,$(1)): FORCE
	@mkdir -p $$(@D)
	@md5sum < $(1) | cmp -s - $$@ || md5sum < $(1) > $$@
endef
# Scripts of another layout that reuses these stages, by the first stage that reads them
LAYOUT_EXTRA_FLOORPLAN ?=
LAYOUT_EXTRA_MACROS    ?=
LAYOUT_EXTRA_PLACE     ?=
LAYOUT_EXTRA_CTS       ?=
LAYOUT_EXTRA_ROUTE     ?=
LAYOUT_EXTRA = $(LAYOUT_EXTRA_FLOORPLAN) $(LAYOUT_EXTRA_MACROS) $(LAYOUT_EXTRA_PLACE) $(LAYOUT_EXTRA_CTS) $(LAYOUT_EXTRA_ROUTE)
LAYOUT_CONTENT = $(LAYOUT_EXTRA) $(LAYOUT_CONFIG) $(LAYOUT_FLOW)/eco.tcl $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/hooks/post_cts.tcl $(LAYOUT_FLOW)/hooks/post_floorplan.tcl $(LAYOUT_FLOW)/hooks/post_global_place.tcl $(LAYOUT_FLOW)/hooks/pre_cts.tcl $(LAYOUT_FLOW)/hooks/pre_final_report.tcl $(LAYOUT_FLOW)/macros.tcl $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/scan.tcl $(LAYOUT_ROOT)/scripts/write_netlist.tcl $(LAYOUT_SDC)
$(foreach file,$(LAYOUT_CONTENT),$(eval $(call content_rule,$(file))))

.PHONY: FORCE

# Netlist and constraints
# Synthesis runs first when the layout takes the project's own netlist, which make names by a relative path.
ifneq ($(SYNTH_NETLIST),)
ifeq ($(abspath $(SYNTH_NETLIST)),$(LAYOUT_NETLIST))
$(LAYOUT_NETLIST): $(SYNTH_NETLIST) ;
endif
endif

# Each stage runs again when its input database or its own scripts change, and the stages after it follow.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cmp -s $< $@ || cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cmp -s $< $@ || cp $< $@

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, pins, macros, taps and grid
$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(call content,$(LAYOUT_CONFIG)) $(call content,$(LAYOUT_FLOW)/floorplan.tcl) $(call content,$(LAYOUT_FLOW)/pins.tcl) $(call content,$(LAYOUT_FLOW)/scan.tcl) $(call content,$(LAYOUT_FLOW)/hooks/post_floorplan.tcl) \
  $(foreach file,$(LAYOUT_EXTRA_FLOORPLAN),$(call content,$(file)))
	$(ORFS) do-2_1_floorplan

$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_RESULTS)/2_1_floorplan.odb $(call content,$(LAYOUT_FLOW)/macros.tcl) \
  $(foreach file,$(LAYOUT_EXTRA_MACROS),$(call content,$(file)))
	$(ORFS) do-2_2_floorplan_macro

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(call content,$(LAYOUT_FLOW)/pdn.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(LAYOUT_RESULTS)/2_floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(call layout_def,$<,$@)

floorplan: $(LAYOUT_RESULTS)/2_floorplan.def

# Placement
$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io

$(LAYOUT_RESULTS)/3_2_place_iop.odb: $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/3_2_place_iop.odb $(call content,$(LAYOUT_FLOW)/scan.tcl) $(call content,$(LAYOUT_FLOW)/hooks/post_global_place.tcl) \
  $(foreach file,$(LAYOUT_EXTRA_PLACE),$(call content,$(file)))
	$(ORFS) do-3_3_place_gp

$(LAYOUT_RESULTS)/3_4_place_resized.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	$(call layout_def,$<,$@)

# Write the placed netlist for the equivalence check
$(LAYOUT_RESULTS)/3_place.v: $(LAYOUT_RESULTS)/3_place.odb $(call content,$(LAYOUT_ROOT)/scripts/write_netlist.tcl)
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_3_place NETLIST_STAGE=3_place

place: $(LAYOUT_RESULTS)/3_place.odb
placed-def: $(LAYOUT_RESULTS)/3_place.def
placed-netlist: $(LAYOUT_RESULTS)/3_place.v

# Clock tree
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(call content,$(LAYOUT_FLOW)/hooks/pre_cts.tcl) $(call content,$(LAYOUT_FLOW)/hooks/post_cts.tcl) \
  $(foreach file,$(LAYOUT_EXTRA_CTS),$(call content,$(file)))
	$(ORFS) do-4_1_cts do-4_cts

$(LAYOUT_RESULTS)/4_cts.def: $(LAYOUT_RESULTS)/4_cts.odb
	$(call layout_def,$<,$@)

cts: $(LAYOUT_RESULTS)/4_cts.def

# Routing
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(foreach file,$(LAYOUT_EXTRA_ROUTE),$(call content,$(file)))
	$(ORFS) do-5_1_grt

$(LAYOUT_RESULTS)/5_3_fillcell.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO on the routed layout
# The finish stage reads 5_route.odb and 5_route.sdc, so the ECO's output is copied to that name, and the final
# reports, netlist and GDS are made from it. The constraints are unchanged by the ECO.
# The flow's run target pipes its log through tee and so never fails: the output is removed first and must be
# written again.
$(LAYOUT_RESULTS)/5_4_eco.odb: $(LAYOUT_RESULTS)/5_3_fillcell.odb $(call content,$(LAYOUT_FLOW)/eco.tcl) $(call content,$(LAYOUT_SDC))
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco POST_CTS_SDC_FILE=$(LAYOUT_SDC) \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb
	@test -s $@ || { echo "ECO stage wrote no database, see $(LAYOUT_LOGS)/5_4_eco.log"; exit 1; }

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_4_eco.odb
	cp $< $@
	$(ORFS) do-5_route.sdc

$(LAYOUT_RESULTS)/5_route.def: $(LAYOUT_RESULTS)/5_route.odb
	$(call layout_def,$<,$@)

grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.def

# ECO on copies of the routed layout, outside CI
# The unchanged copy must come through byte for byte, the planted faults must be repaired, and the repaired copy
# must then need nothing more.
ECO_FAULT_SOURCE ?= $(LAYOUT_RESULTS)/5_route.odb
ECO_FAULT_WORK    = $(LAYOUT_ROOT)/build/eco_fault_check
ECO_FAULT_RESULTS = $(ECO_FAULT_WORK)/results/asap7/orpine_sf/base
ECO_FAULT         = $(ORFS) WORK_HOME=$(ECO_FAULT_WORK) POST_CTS_SDC_FILE=$(LAYOUT_SDC) run

eco-fault-check: $(ECO_FAULT_SOURCE)
	mkdir -p $(ECO_FAULT_RESULTS)
	cp $(ECO_FAULT_SOURCE) $(ECO_FAULT_RESULTS)/routed.odb
	@echo "eco-fault-check: ECO on the unchanged copy"
	$(ECO_FAULT) RUN_SCRIPT=$(LAYOUT_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_routed ECO_INPUT=routed.odb ECO_OUTPUT=routed_eco.odb
	cmp $(ECO_FAULT_RESULTS)/routed.odb $(ECO_FAULT_RESULTS)/routed_eco.odb
	@echo "eco-fault-check: planting a setup and a hold fault"
	$(ECO_FAULT) RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/eco_plant.tcl RUN_LOG_NAME_STEM=eco_plant ECO_INPUT=routed.odb \
	  ECO_OUTPUT=planted.odb
	@echo "eco-fault-check: ECO on the planted copy"
	$(ECO_FAULT) RUN_SCRIPT=$(LAYOUT_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_planted ECO_INPUT=planted.odb ECO_OUTPUT=repaired.odb
	! cmp -s $(ECO_FAULT_RESULTS)/planted.odb $(ECO_FAULT_RESULTS)/repaired.odb
	@echo "eco-fault-check: ECO on the repaired copy"
	$(ECO_FAULT) RUN_SCRIPT=$(LAYOUT_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco_repaired ECO_INPUT=repaired.odb \
	  ECO_OUTPUT=repaired_eco.odb
	cmp $(ECO_FAULT_RESULTS)/repaired.odb $(ECO_FAULT_RESULTS)/repaired_eco.odb
	@echo "eco-fault-check: passed"

# Final reports and GDS
$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/5_route.odb $(call content,$(LAYOUT_FLOW)/hooks/pre_final_report.tcl)
	$(ORFS) do-finish

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def
	$(ORFS) do-gds

# The final database, which the finish stage writes with the DEF
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_final.def ;

gds: $(LAYOUT_RESULTS)/6_final.gds

# Write the final netlist again from the final database, without taps and fill
# The final report writes one too, so a stamp records the new one. It waits for the GDS, so that two runs of the flow
# never share the work folder. The script's last line must be in the log, so that a run that ended early leaves no
# stamp.
layout_final_netlist = $(1)/stamps/6_final_netlist.done
LAYOUT_FINAL_NETLIST = $(call layout_final_netlist,$(LAYOUT_WORK))

$(LAYOUT_FINAL_NETLIST): $(LAYOUT_RESULTS)/6_final.def $(call content,$(LAYOUT_ROOT)/scripts/write_netlist.tcl) \
  | $(LAYOUT_RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_6_final NETLIST_STAGE=6_final
	@grep -q '^Netlist: ' $(LAYOUT_LOGS)/netlist_6_final.log \
	  || { echo "final netlist: not written, see $(LAYOUT_LOGS)/netlist_6_final.log"; exit 1; }
	@mkdir -p $(@D)
	touch $@

final-netlist: $(LAYOUT_FINAL_NETLIST)

# Stage files of a layout that its own make builds, for the top-level make
# Each file is made by a call of that layout's make, which redoes only what its content stamps require. The calls
# follow the stages in order, so that two of them never build in one work folder at once. The DEFs of the floorplan,
# clock tree and routed stages only read a finished stage, so they wait for it and stay out of the chain.
# Arguments: the layout's results folder, the variable that calls its make, its netlist and its final netlist stamp
define layout_stages
$(1)/2_floorplan.odb: $(3) FORCE
	$$($(2)) $$@

$(1)/3_place.odb: $(1)/2_floorplan.odb FORCE
	$$($(2)) $$@

$(1)/3_place.def: $(1)/3_place.odb FORCE
	$$($(2)) $$@

$(1)/3_place.v: $(1)/3_place.def FORCE
	$$($(2)) $$@

$(1)/4_cts.odb: $(1)/3_place.v FORCE
	$$($(2)) $$@

$(1)/5_1_grt.odb: $(1)/4_cts.odb FORCE
	$$($(2)) $$@

$(1)/5_route.odb: $(1)/5_1_grt.odb FORCE
	$$($(2)) $$@

$(1)/6_final.def: $(1)/5_route.odb FORCE
	$$($(2)) $$@

$(1)/6_final.gds: $(1)/6_final.def FORCE
	$$($(2)) $$@

$(4): $(1)/6_final.gds FORCE
	$$($(2)) $$@

$(1)/6_final.odb: $(1)/6_final.def ;

$(1)/2_floorplan.def $(1)/4_cts.def $(1)/5_route.def: $(1)/%.def: $(1)/%.odb FORCE
	$$($(2)) $$@
endef

# Checks and pictures of the placed design, in the open tools
layout-check: $(LAYOUT_RESULTS)/3_place.def
	LAYOUT_DEF=$< LAYOUT_CONFIG=$(LAYOUT_CONFIG) \
	  $(LAYOUT_VIEWER) -exit -no_init -threads 1 $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

# Floorplan picture of the routed layout, or of the DEF that LAYOUT_PICTURE_DEF names
LAYOUT_PICTURE_DEF ?= $(LAYOUT_RESULTS)/6_final.def
LAYOUT_PICTURE     ?= $(LAYOUT_WORK)/layout.png
layout-picture: $(LAYOUT_PICTURE_DEF)
	mkdir -p $(LAYOUT_WORK) $(dir $(LAYOUT_PICTURE))
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_SHAPES=$(LAYOUT_WORK)/layout_picture.shapes \
	  $(LAYOUT_VIEWER) -exit -no_init -threads 1 $(LAYOUT_ROOT)/scripts/layout_picture.tcl
	python3 $(LAYOUT_ROOT)/scripts/layout_picture.py $(LAYOUT_WORK)/layout_picture.shapes $(LAYOUT_PICTURE)

layout-density: $(LAYOUT_RESULTS)/3_place.def
	LAYOUT_DEF=$< $(LAYOUT_VIEWER) -exit -no_init -threads 1 $(LAYOUT_ROOT)/scripts/density.tcl

layout-clean:
	rm -rf $(LAYOUT_WORK)

# Timing of a saved stage, such as TIMING_STAGE=3_place
TIMING_STAGE ?= 3_place
layout-timing: $(LAYOUT_RESULTS)/$(TIMING_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
	  TIMING_STAGE=$(TIMING_STAGE)

# Worst setup path of each class at a saved stage
layout-paths: $(LAYOUT_RESULTS)/$(TIMING_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=paths_$(TIMING_STAGE) \
	  TIMING_STAGE=$(TIMING_STAGE)

# Launch and capture clock latency of each class's worst path on a routed stage
.PHONY: layout-latency
layout-latency: $(LAYOUT_RESULTS)/$(TIMING_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/class_latency.tcl RUN_LOG_NAME_STEM=latency_$(TIMING_STAGE) \
	  TIMING_STAGE=$(TIMING_STAGE)
