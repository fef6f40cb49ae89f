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
HANDOFF_PIN_DOC := $(HANDOFF_ROOT)/doc/interface.rst
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow typical fast

# Routed layout
# The DEF stands for the final database, since the same flow step writes both.
HANDOFF_LAYOUT   = $(LAYOUT_RESULTS)/6_final.def $(wildcard $(LAYOUT_RESULTS)/6_final.odb)
HANDOFF_ODB      = $(LAYOUT_RESULTS)/6_final.odb

# Sign-off run whose IR output the map shows, and a name for the layout run in the manifest
# Without a name the manifest gives the SHA-256 of the layout's final DEF, which the run records also quote.
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/orpine_sf
HANDOFF_IR      ?= $(HANDOFF_SIGNOFF)/ir
HANDOFF_RUN     ?=
# A build with a tighter drop target than the specification's 3% sets its own limit for the IR map
HANDOFF_IR_LIMIT ?=

# Cell libraries by corner
HANDOFF_KIT          := $(FLOW_HOME)/platforms/asap7
HANDOFF_CASE_slow    := SS
HANDOFF_CASE_typical := TT
HANDOFF_CASE_fast    := FF
HANDOFF_MACRO_LIB    := $(HANDOFF_ROOT)/build/views/fakeregfile_128x64.lib
handoff_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(HANDOFF_MACRO_LIB)

# Extraction model, one for every corner
# The kit's rules hold a single model, so the slow (max RC), typical and fast (min RC) corners would extract alike.
# Only one SPEF is handed off, and every corner's timing view and constraints read it.
HANDOFF_RC_RULES := $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_RC_MODEL := 0

HANDOFF_GDS      := $(HANDOFF_DIR)/orpine_sf.gds
HANDOFF_LEF      := $(HANDOFF_DIR)/orpine_sf.lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/orpine_sf.v
HANDOFF_SPEF     := $(HANDOFF_DIR)/orpine_sf.spef
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/orpine_sf_$(mode).sdc)
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orpine_sf_$(corner).lib)
HANDOFF_PINS     := $(HANDOFF_DIR)/orpine_sf_pins.csv
# Spare-cell list, only for a layout with spare groups
# Its manifest entry is a variable of its own, because the comma in the generator's text would split the arguments
# of the make function that picks it.
HANDOFF_WITH_SPARES ?=
HANDOFF_SPARES   := $(if $(HANDOFF_WITH_SPARES),$(HANDOFF_DIR)/orpine_sf_spares.csv)
HANDOFF_SPARES_VIEW = --view 'spare cells' 'make handoff, scripts/handoff_spares.tcl' $(HANDOFF_SPARES) $(HANDOFF_ODB)
# List of the spares that a metal-only change takes, the free spares by group and kind, and the masks that change
# against the layout that the change started from, only for such a change
HANDOFF_CHANGE_LIST ?=
HANDOFF_MASK_BASE   ?=
HANDOFF_MASK_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
# a Python with the klayout module
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_USED     := $(if $(HANDOFF_CHANGE_LIST),$(HANDOFF_DIR)/orpine_sf_spares_used.csv $(HANDOFF_DIR)/orpine_sf_spares_free.csv)
HANDOFF_MASKS    := $(if $(HANDOFF_MASK_BASE),$(HANDOFF_DIR)/orpine_sf_masks.csv)
HANDOFF_USED_VIEW = --view 'used spares' 'make handoff, scripts/handoff_spares_used.tcl' \
  $(HANDOFF_DIR)/orpine_sf_spares_used.csv $(HANDOFF_ODB) \
  --view 'free spares' 'make handoff, scripts/handoff_spares_used.tcl' $(HANDOFF_DIR)/orpine_sf_spares_free.csv $(HANDOFF_ODB)
HANDOFF_MASKS_VIEW = --view 'masks that change' 'make handoff, scripts/mask_diff.py' $(HANDOFF_MASKS) $(HANDOFF_GDS)
HANDOFF_IR_MAP   := $(HANDOFF_DIR)/ir_map
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# Small text views, committed in handoff/ and compared by the sign-off with the ones built here
HANDOFF_COMMITTED := $(HANDOFF_ROOT)/handoff
HANDOFF_TEXT      := $(HANDOFF_LEF) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_SPARES) $(HANDOFF_USED) $(HANDOFF_MASKS)

# The text views that every layout's hand-off folder holds, for the rules of the top-level make that wait for them
handoff_text_files = $(1)/orpine_sf.lef $(foreach mode,$(HANDOFF_MODES),$(1)/orpine_sf_$(mode).sdc) \
  $(1)/orpine_sf_pins.csv

.PHONY: handoff handoff-views handoff-text handoff-check handoff-manifest handoff-refresh lef netlist spef sdc liberty \
  pin-order pin-order-case ir-map-handoff

# Build every view, check them, then list them
handoff: handoff-views
	rm -f $(HANDOFF_MANIFEST)
	$(HANDOFF_CHECK)
	$(HANDOFF_MANIFEST_COMMAND)

handoff-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_LIBS) \
  $(HANDOFF_PINS) $(HANDOFF_SPARES) $(HANDOFF_USED) $(HANDOFF_MASKS) $(HANDOFF_IR_MAP)/drop.txt
handoff-text: $(HANDOFF_TEXT)
lef: $(HANDOFF_LEF)
netlist: $(HANDOFF_NETLIST)
spef: $(HANDOFF_SPEF)
sdc: $(HANDOFF_SDCS)
liberty: $(HANDOFF_LIBS)
pin-order: $(HANDOFF_PINS)
ir-map-handoff: $(HANDOFF_IR_MAP)/drop.txt

# Build the committed views before a sign-off run compares them
signoff: $(HANDOFF_TEXT)

# Put a title in place of the tool's first line
# The tool's own line names its build, so the committed copies would differ from the built ones after every tool update.
HANDOFF_TOOL_LINE := ^\# generated-by:
handoff_title = { printf '%s\n' '$(1)'; sed '1{/$(HANDOFF_TOOL_LINE)/d}' $(2); } > $(3)
HANDOFF_TITLE_LEF = \# Abstract of orpine_sf, written by make lef with scripts/handoff_lef.tcl
HANDOFF_TITLE_SDC = \# Constraints of orpine_sf in the $* mode, written by make sdc with scripts/handoff_sdc.tcl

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
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_WORK)/lef.raw \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	$(call handoff_title,$(HANDOFF_TITLE_LEF),$(HANDOFF_WORK)/lef.raw,$@.part)
	mv $@.part $@

# Pin order, checked against the interface
$(HANDOFF_PINS): $(HANDOFF_LAYOUT) $(HANDOFF_PIN_DOC) $(HANDOFF_SCRIPTS)/handoff_pins.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PIN_DOC=$(HANDOFF_PIN_DOC) HANDOFF_PINS=$@.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_pins.tcl > $(HANDOFF_WORK)/pins.log 2>&1; \
	  status=$$?; grep -E '^(Interface|Layout|MISMATCH|ERROR|PIN ORDER)' $(HANDOFF_WORK)/pins.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^PIN ORDER PASS' $(HANDOFF_WORK)/pins.log
	mv $@.part $@

# Two north pins swapped in a copy of the layout, which the pin order check must refuse
pin-order-case: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_WORK)
	CASE_ODB=$(HANDOFF_ODB) CASE_OUT=$(HANDOFF_WORK)/pins_swapped.odb \
	  $(HANDOFF_TOOL) $(HANDOFF_ROOT)/tests/cases/pin_order_swapped.tcl > $(HANDOFF_WORK)/pins_swapped_case.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/pins_swapped_case.log; exit 1; }
	grep '^Swapped' $(HANDOFF_WORK)/pins_swapped_case.log
	HANDOFF_ODB=$(HANDOFF_WORK)/pins_swapped.odb HANDOFF_PIN_DOC=$(HANDOFF_PIN_DOC) \
	  HANDOFF_PINS=$(HANDOFF_WORK)/pins_swapped.csv \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_pins.tcl > $(HANDOFF_WORK)/pins_swapped.log 2>&1; \
	  status=$$?; grep -E '^(MISMATCH|ERROR|PIN ORDER)' $(HANDOFF_WORK)/pins_swapped.log; \
	  [ $$status -ne 0 ] && grep -q '^PIN ORDER FAIL: 2 mismatches' $(HANDOFF_WORK)/pins_swapped.log \
	  && grep -q '^MISMATCH snp1_valid is north 124 in the layout, north 62 ' $(HANDOFF_WORK)/pins_swapped.log \
	  && grep -q '^MISMATCH snp2_valid is north 62 in the layout, north 124 ' $(HANDOFF_WORK)/pins_swapped.log
	@echo "pin-order-case: the check refused the swapped pins"

# Spare-cell list for metal-only changes at the top level
$(HANDOFF_DIR)/orpine_sf_spares.csv: $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/handoff_spares.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPARES=$@.part $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_spares.tcl \
	  > $(HANDOFF_WORK)/spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spares.log; exit 1; }
	grep '^Spares: ' $(HANDOFF_WORK)/spares.log
	mv $@.part $@

# Spares that a change takes, as the layout connects them, and the free ones by group and kind
$(HANDOFF_DIR)/orpine_sf_spares_free.csv: $(HANDOFF_DIR)/orpine_sf_spares_used.csv ;
$(HANDOFF_DIR)/orpine_sf_spares_used.csv: $(HANDOFF_LAYOUT) $(HANDOFF_CHANGE_LIST) $(HANDOFF_SCRIPTS)/handoff_spares_used.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) SPARE_CHANGE_LIST=$(HANDOFF_CHANGE_LIST) HANDOFF_SPARES_USED=$@.part \
	  HANDOFF_SPARES_FREE=$(HANDOFF_DIR)/orpine_sf_spares_free.csv.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_spares_used.tcl > $(HANDOFF_WORK)/spares_used.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spares_used.log; exit 1; }
	mv $(HANDOFF_DIR)/orpine_sf_spares_free.csv.part $(HANDOFF_DIR)/orpine_sf_spares_free.csv
	mv $@.part $@

# Masks that change: each layer of the GDS against the start layout's
# The database is named too: the hand-off of a layout made by other rules takes its GDS as old.
$(HANDOFF_DIR)/orpine_sf_masks.csv: $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_ODB) $(HANDOFF_MASK_BASE) $(HANDOFF_SCRIPTS)/mask_diff.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/mask_diff.py $(HANDOFF_MASK_BASE) $(LAYOUT_RESULTS)/6_final.gds \
	  $(HANDOFF_MASK_LAYERS) $@.part > $(HANDOFF_WORK)/masks.log 2>&1 || { tail -20 $(HANDOFF_WORK)/masks.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/masks.log
	mv $@.part $@

# Netlist without taps and fill
# The flow's run target pipes its log through tee and so never fails; the fresh file and the script's last line show
# that it ran. In the top-level make it waits for the layout's final netlist, the last run of the flow in that folder.
# The top-level make calls another layout's hand-off only after that layout's final netlist.
$(HANDOFF_NETLIST): private LAYOUT_CORES = $(HANDOFF_THREADS)
$(HANDOFF_NETLIST): $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/write_netlist.tcl
ifneq ($(LAYOUT_TOP_LEVEL),)
$(HANDOFF_NETLIST): | $(LAYOUT_FINAL_NETLIST)
endif
	mkdir -p $(@D) $(HANDOFF_WORK)
	touch $(HANDOFF_WORK)/netlist.start
	$(ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_6_final NETLIST_STAGE=6_final \
	  > $(HANDOFF_WORK)/netlist.log 2>&1
	grep -q '^Netlist: ' $(HANDOFF_WORK)/netlist.log || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	test $(LAYOUT_RESULTS)/6_final.v -nt $(HANDOFF_WORK)/netlist.start
	cp $(LAYOUT_RESULTS)/6_final.v $@.part
	mv $@.part $@

# Parasitics, one SPEF for every corner
$(HANDOFF_SPEF): $(HANDOFF_LAYOUT) $(HANDOFF_RC_RULES) $(HANDOFF_SCRIPTS)/handoff_spef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_SPEF=$@.part $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	mv $@.part $@

# Constraints, one mode a session, with every corner loaded
HANDOFF_SDC_ENV = HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_SPEF=$(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(HANDOFF_CASE_$(corner)))')

$(HANDOFF_DIR)/orpine_sf_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC_IN) $(wildcard /opt/signoff/sdc.tcl) \
  $(HANDOFF_MACRO_LIB) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_SDC_ENV) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$* HANDOFF_PROJECT_SDC=$(HANDOFF_SDC_IN) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/sdc_$*.raw $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	$(call handoff_title,$(HANDOFF_TITLE_SDC),$(HANDOFF_WORK)/sdc_$*.raw,$@.part)
	mv $@.part $@

# Timing views, one corner a session with only its libraries, from the func constraints
define handoff_liberty_rule
$(HANDOFF_DIR)/orpine_sf_$(1).lib: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/orpine_sf_func.sdc $(HANDOFF_SPEF) \
  $(call handoff_libs,$(HANDOFF_CASE_$(1))) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(1) HANDOFF_LIBS='$(call handoff_libs,$(HANDOFF_CASE_$(1)))' \
	  HANDOFF_SDC=$(HANDOFF_DIR)/orpine_sf_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_LIBERTY=$$@.part \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

# Drop maps at 1.25 times peak, from the sign-off's IR output
$(HANDOFF_IR)/%.voltage.csv:
	@echo "handoff: no $@, so the IR map needs the IR output of a sign-off run (make signoff, or HANDOFF_SIGNOFF)"
	@exit 1

$(HANDOFF_IR_MAP)/drop.txt: $(HANDOFF_IR)/VDD.voltage.csv $(HANDOFF_IR)/VSS.voltage.csv $(LAYOUT_RESULTS)/6_final.def \
  $(HANDOFF_SCRIPTS)/ir_map.py
	mkdir -p $(HANDOFF_WORK)
	python3 $(HANDOFF_SCRIPTS)/ir_map.py --ir $(HANDOFF_IR) --def $(LAYOUT_RESULTS)/6_final.def --out $(@D) \
	  --run '$(HANDOFF_RUN)'$(if $(HANDOFF_IR_LIMIT), --limit-pct $(HANDOFF_IR_LIMIT)) > $(HANDOFF_WORK)/ir_map.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/ir_map.log; [ $$status -eq 0 ]

# Check every view against the layout
HANDOFF_PERIOD ?= 1000
HANDOFF_CHECK_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODES='$(HANDOFF_MODES)' \
  HANDOFF_PERIOD=$(HANDOFF_PERIOD) \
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

# List each view with its generator, source run, commit and checksum
HANDOFF_MANIFEST_COMMAND = python3 $(HANDOFF_SCRIPTS)/handoff_manifest.py --out $(HANDOFF_MANIFEST) \
  --root $(HANDOFF_ROOT) --layout $(HANDOFF_ODB) --layout-def $(LAYOUT_RESULTS)/6_final.def --layout-run '$(HANDOFF_RUN)' --signoff $(HANDOFF_SIGNOFF) \
  --view layout 'make handoff, a copy of the flow GDS' $(HANDOFF_GDS) $(LAYOUT_RESULTS)/6_final.gds \
  --view abstract 'make lef, scripts/handoff_lef.tcl' $(HANDOFF_LEF) $(HANDOFF_ODB) \
  --view netlist 'make netlist, scripts/write_netlist.tcl' $(HANDOFF_NETLIST) $(HANDOFF_ODB) \
  --view parasitics 'make spef, scripts/handoff_spef.tcl' $(HANDOFF_SPEF) $(HANDOFF_ODB) \
  $(foreach mode,$(HANDOFF_MODES),--view 'constraints, $(mode)' 'make sdc, scripts/handoff_sdc.tcl' \
    $(HANDOFF_DIR)/orpine_sf_$(mode).sdc $(HANDOFF_ODB)) \
  $(foreach corner,$(HANDOFF_CORNERS),--view 'timing, $(corner)' 'make liberty, scripts/handoff_liberty.tcl' \
    $(HANDOFF_DIR)/orpine_sf_$(corner).lib $(HANDOFF_ODB)) \
  --view 'pin order' 'make pin-order, scripts/handoff_pins.tcl' $(HANDOFF_PINS) $(HANDOFF_ODB) \
  $(if $(HANDOFF_SPARES),$(HANDOFF_SPARES_VIEW)) \
  $(if $(HANDOFF_USED),$(HANDOFF_USED_VIEW)) \
  $(if $(HANDOFF_MASKS),$(HANDOFF_MASKS_VIEW)) \
  $(foreach file,drop.txt regions.csv VDD.png VSS.png,--view 'IR map' 'make ir-map-handoff, scripts/ir_map.py' \
    $(HANDOFF_IR_MAP)/$(file) $(HANDOFF_IR))

handoff-manifest:
	$(HANDOFF_MANIFEST_COMMAND)

# Copy the small text views into handoff/ for a commit
handoff-refresh: $(HANDOFF_TEXT)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_TEXT) $(HANDOFF_COMMITTED)/
	ls -l $(HANDOFF_COMMITTED)
