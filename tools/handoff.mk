# Hand-off views with laypnr

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef LAYOUT_RESULTS
include $(HANDOFF_ROOT)/tools/pnr.mk
endif

HANDOFF_DIR     := $(abspath $(or $(HANDOFF),$(HANDOFF_ROOT)/build/handoff))
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 2
HANDOFF_TOOL     = $(LAYOUT_TOOL) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts
HANDOFF_SDC_IN  := $(HANDOFF_ROOT)/constraints/orpine_sf.sdc
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow typical fast

# Routed layout
# The DEF stands for the final database, since the same flow step writes both.
HANDOFF_LAYOUT   = $(LAYOUT_RESULTS)/6_final.def $(wildcard $(LAYOUT_RESULTS)/6_final.odb)
HANDOFF_ODB      = $(LAYOUT_RESULTS)/6_final.odb

# Cell libraries by corner
HANDOFF_KIT          := $(FLOW_HOME)/platforms/asap7
HANDOFF_CASE_slow    := SS
HANDOFF_CASE_typical := TT
HANDOFF_CASE_fast    := FF
HANDOFF_MACRO_LIB    := $(HANDOFF_ROOT)/build/views/fakeregfile_128x64.lib
handoff_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(HANDOFF_MACRO_LIB)

# Extraction models by corner
# The kit's rules hold a single model, so the slow (max RC), typical and fast (min RC) corners extract alike.
HANDOFF_RC_RULES         := $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_RC_MODEL_slow    := 0
HANDOFF_RC_MODEL_typical := 0
HANDOFF_RC_MODEL_fast    := 0

HANDOFF_GDS     := $(HANDOFF_DIR)/orpine_sf.gds
HANDOFF_LEF     := $(HANDOFF_DIR)/orpine_sf.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/orpine_sf.v
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orpine_sf_$(corner).spef)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/orpine_sf_$(mode).sdc)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orpine_sf_$(corner).lib)

.PHONY: handoff handoff-views handoff-check lef netlist spef sdc liberty

# Build every view, then check them
handoff: handoff-views
	$(HANDOFF_CHECK)

handoff-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
lef: $(HANDOFF_LEF)
netlist: $(HANDOFF_NETLIST)
spef: $(HANDOFF_SPEFS)
sdc: $(HANDOFF_SDCS)
liberty: $(HANDOFF_LIBS)

# Macro view without the kit's placeholder energies
$(HANDOFF_MACRO_LIB): $(HANDOFF_SCRIPTS)/macro_view.tcl
	mkdir -p $(@D)
	tclsh $< $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib $@

# Layout
$(HANDOFF_GDS): $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Abstract
$(HANDOFF_LEF): $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	mv $@.part $@

# Netlist without taps and fill
# The flow's run target pipes its log through tee and so never fails; the fresh file and the script's last line show
# that it ran.
$(HANDOFF_NETLIST): private LAYOUT_CORES = $(HANDOFF_THREADS)
$(HANDOFF_NETLIST): $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/write_netlist.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	touch $(HANDOFF_WORK)/netlist.start
	$(ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_6_final NETLIST_STAGE=6_final \
	  > $(HANDOFF_WORK)/netlist.log 2>&1
	grep -q '^Netlist: ' $(HANDOFF_WORK)/netlist.log || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	test $(LAYOUT_RESULTS)/6_final.v -nt $(HANDOFF_WORK)/netlist.start
	cp $(LAYOUT_RESULTS)/6_final.v $@.part
	mv $@.part $@

# Parasitics, one corner a session
define handoff_spef_rule
$(HANDOFF_DIR)/orpine_sf_$(1).spef: $(HANDOFF_LAYOUT) $(HANDOFF_RC_RULES) $(HANDOFF_SCRIPTS)/handoff_spef.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(1) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL_$(1)) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SPEF=$$@.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(corner))))

# Constraints, one mode a session, with every corner loaded
HANDOFF_SDC_ENV = HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(HANDOFF_CASE_$(corner)))' \
  HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/orpine_sf_$(corner).spef)

$(HANDOFF_DIR)/orpine_sf_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) $(HANDOFF_SDC_IN) $(wildcard /opt/signoff/sdc.tcl) \
  $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_SDC_ENV) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$* HANDOFF_PROJECT_SDC=$(HANDOFF_SDC_IN) \
	  HANDOFF_SDC=$@.part $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.part $@

# Timing views, one corner a session with only its libraries, from the func constraints
define handoff_liberty_rule
$(HANDOFF_DIR)/orpine_sf_$(1).lib: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/orpine_sf_func.sdc $(HANDOFF_DIR)/orpine_sf_$(1).spef \
  $(call handoff_libs,$(HANDOFF_CASE_$(1))) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(1) HANDOFF_LIBS='$(call handoff_libs,$(HANDOFF_CASE_$(1)))' \
	  HANDOFF_SDC=$(HANDOFF_DIR)/orpine_sf_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/orpine_sf_$(1).spef HANDOFF_LIBERTY=$$@.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

# Check every view against the layout
HANDOFF_CHECK_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODES='$(HANDOFF_MODES)' \
  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_LAYOUT_GDS=$(LAYOUT_RESULTS)/6_final.gds \
  HANDOFF_FLOW_SPEF=$(LAYOUT_RESULTS)/6_final.spef

define HANDOFF_CHECK
mkdir -p $(HANDOFF_WORK)
$(HANDOFF_CHECK_ENV) $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
  status=$$?; grep -v -E '^(\[INFO|read |generated-by)' $(HANDOFF_WORK)/check.log; \
  [ $$status -eq 0 ] && grep -q '^HANDOFF CHECK PASS' $(HANDOFF_WORK)/check.log
endef

handoff-check:
	$(HANDOFF_CHECK)
