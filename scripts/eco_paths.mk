# Paths through the nets of ECO 2

ECO_PATHS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_PATHS_TOP     := $(firstword $(MAKEFILE_LIST))
ECO_PATHS_WORK    ?= $(ECO_PATHS_ROOT)/build/eco2/paths
ECO_PATHS_BEFORE  ?= $(ECO_PATHS_ROOT)/build/spares/flow/results/asap7/orpine_sf/base
ECO_PATHS_AFTER   ?= $(ECO_PATHS_ROOT)/build/eco2/flow/results/asap7/orpine_sf/base
ECO_PATHS_NETS    ?= $(ECO_PATHS_ROOT)/build/eco2/edit/changed_nets.txt
ECO_PATHS_SCRIPT  := $(ECO_PATHS_ROOT)/scripts/eco_paths.tcl
ECO_PATHS_SDC     := $(ECO_PATHS_ROOT)/grade_1100mhz/orpine_sf.sdc
ECO_PATHS_THREADS ?= 2
ECO_PATHS_JOBS    ?= 4

# Setup at the slow corner and hold at the fast one, in every mode
ECO_PATHS_SESSIONS := func_slow capture_slow shift_slow func_fast capture_fast shift_fast
ECO_PATHS_TABLES   := $(foreach layout,before after,$(foreach session,$(ECO_PATHS_SESSIONS),$(ECO_PATHS_WORK)/$(layout)_$(session).tsv))

.PHONY: eco2-paths eco2-paths-sessions eco2-paths-cases eco2-paths-refresh eco2-paths-signoff

# Copy a layout's DEF and SPEF together
# The copies keep the before and after sessions on one pair of files while the change is rebuilt, and are
# replaced only when the sources differ. A pair that changes during the copy is refused.
define eco_paths_copy
	@test -s $(1)/6_final.def -a -s $(1)/6_final.spef \
	  || { echo "eco2-paths: no 6_final.def and 6_final.spef in $(1)"; exit 1; }
	@mkdir -p $(@D)
	@cd $(1) && md5sum 6_final.def 6_final.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  cp $(1)/6_final.def $(@D)/6_final.def.new && cp $(1)/6_final.spef $(@D)/6_final.spef.new \
	  && (cd $(@D) && md5sum 6_final.def.new 6_final.spef.new | sed 's/\.new$$//') | cmp -s - $@.new \
	  || { rm -f $@.new $(@D)/6_final.*.new; echo "eco2-paths: $(1) changed while it was copied; run again"; exit 1; }; \
	  mv $(@D)/6_final.def.new $(@D)/6_final.def && mv $(@D)/6_final.spef.new $(@D)/6_final.spef && mv $@.new $@ \
	  && echo "eco2-paths: copied $(1)"; fi
endef

# Build the two layouts and the list of changed nets before any copy
# The final DEF stands for the finish step's outputs, the SPEF among them, and the edited layout for the net list.
ECO_PATHS_LAYOUTS := $(ECO_PATHS_BEFORE)/6_final.def $(ECO_PATHS_AFTER)/6_final.def $(ECO_PATHS_NETS)

eco2-paths-refresh: $(ECO_PATHS_LAYOUTS) ;

$(ECO_PATHS_WORK)/before/inputs.txt: eco2-paths-refresh
	$(call eco_paths_copy,$(ECO_PATHS_BEFORE))

$(ECO_PATHS_WORK)/after/inputs.txt: eco2-paths-refresh
	$(call eco_paths_copy,$(ECO_PATHS_AFTER))

$(ECO_PATHS_WORK)/changed_nets.txt: eco2-paths-refresh
	@test -s $(ECO_PATHS_NETS) || { echo "eco2-paths: $(ECO_PATHS_NETS) is missing; build it with make eco2-route"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(ECO_PATHS_NETS) $@ || cp $(ECO_PATHS_NETS) $@

# Run one session on one layout, corner and mode
# The slow corner gives setup and the fast corner hold.
define eco_paths_session
	@PATHS_DEF=$(ECO_PATHS_WORK)/$(1)/6_final.def PATHS_SPEF=$(ECO_PATHS_WORK)/$(1)/6_final.spef \
	  PATHS_NETS=$(ECO_PATHS_WORK)/changed_nets.txt PATHS_MODE=$(word 1,$(subst _, ,$(2))) \
	  PATHS_CORNER=$(word 2,$(subst _, ,$(2))) PATHS_CHECKS=$(if $(findstring slow,$(2)),setup,hold) \
	  PATHS_TSV=$@.new PATHS_REPORT=$(ECO_PATHS_WORK)/$(1)_$(2).rpt FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_PATHS_THREADS) $(ECO_PATHS_SCRIPT) \
	  > $(ECO_PATHS_WORK)/$(1)_$(2).log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $(ECO_PATHS_WORK)/$(1)_$(2).log; echo "eco2-paths: $(1) $(2) failed, see $(ECO_PATHS_WORK)/$(1)_$(2).log"; exit 1; }
	@grep '^Paths: ' $(ECO_PATHS_WORK)/$(1)_$(2).log | sed 's/^/$(1) $(2): /'
	@mv $@.new $@
endef

$(ECO_PATHS_WORK)/before_%.tsv: $(ECO_PATHS_WORK)/before/inputs.txt $(ECO_PATHS_WORK)/changed_nets.txt \
    $(ECO_PATHS_SCRIPT) $(ECO_PATHS_SDC)
	$(call eco_paths_session,before,$*)

$(ECO_PATHS_WORK)/after_%.tsv: $(ECO_PATHS_WORK)/after/inputs.txt $(ECO_PATHS_WORK)/changed_nets.txt \
    $(ECO_PATHS_SCRIPT) $(ECO_PATHS_SDC)
	$(call eco_paths_session,after,$*)

eco2-paths-sessions: $(ECO_PATHS_TABLES)

# Table of slack before and after the change
# At most four sessions of two threads run at once, in a make of their own that finds the layouts built.
eco2-paths: $(ECO_PATHS_LAYOUTS)
	$(MAKE) --no-print-directory -f $(ECO_PATHS_TOP) -j $(ECO_PATHS_JOBS) eco2-paths-sessions
	python3 $(ECO_PATHS_ROOT)/scripts/eco_paths.py table --work $(ECO_PATHS_WORK) --nets $(ECO_PATHS_WORK)/changed_nets.txt \
	  --sessions "$(ECO_PATHS_SESSIONS)" --csv $(ECO_PATHS_WORK)/paths.csv --text $(ECO_PATHS_WORK)/paths.txt
	cat $(ECO_PATHS_WORK)/paths.txt

# Refuse a missing SPEF and a SPEF of the other layout
eco2-paths-cases: $(ECO_PATHS_WORK)/before/inputs.txt $(ECO_PATHS_WORK)/after/inputs.txt $(ECO_PATHS_WORK)/changed_nets.txt
	@mkdir -p $(ECO_PATHS_WORK)/cases
	PATHS_DEF=$(ECO_PATHS_WORK)/after/6_final.def PATHS_SPEF=$(ECO_PATHS_WORK)/cases/missing.spef \
	  PATHS_NETS=$(ECO_PATHS_WORK)/changed_nets.txt PATHS_MODE=func PATHS_CORNER=slow \
	  PATHS_TSV=$(ECO_PATHS_WORK)/cases/missing.tsv PATHS_REPORT=$(ECO_PATHS_WORK)/cases/missing.rpt FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_PATHS_THREADS) $(ECO_PATHS_SCRIPT) > $(ECO_PATHS_WORK)/cases/missing.log 2>&1; \
	  status=$$?; grep '^ERROR' $(ECO_PATHS_WORK)/cases/missing.log; \
	  [ $$status -ne 0 ] && grep -q '^ERROR: missing or empty input .*missing.spef$$' $(ECO_PATHS_WORK)/cases/missing.log \
	  || { echo "eco2-paths-cases: the script did not refuse a missing SPEF"; exit 1; }
	PATHS_DEF=$(ECO_PATHS_WORK)/before/6_final.def PATHS_SPEF=$(ECO_PATHS_WORK)/after/6_final.spef \
	  PATHS_NETS=$(ECO_PATHS_WORK)/changed_nets.txt PATHS_MODE=func PATHS_CORNER=slow \
	  PATHS_TSV=$(ECO_PATHS_WORK)/cases/crossed.tsv PATHS_REPORT=$(ECO_PATHS_WORK)/cases/crossed.rpt FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_PATHS_THREADS) $(ECO_PATHS_SCRIPT) > $(ECO_PATHS_WORK)/cases/crossed.log 2>&1; \
	  status=$$?; grep '^ERROR' $(ECO_PATHS_WORK)/cases/crossed.log; \
	  [ $$status -ne 0 ] && grep -q '^ERROR: .* does not match ' $(ECO_PATHS_WORK)/cases/crossed.log \
	  || { echo "eco2-paths-cases: the script did not refuse the SPEF of the other layout"; exit 1; }
	@echo "eco2-paths-cases: passed"

# One path against the sign-off report
# The script runs once more on the sign-off run's own layout and parasitics, so that the three figures separate
# the difference of the timers from that of the parasitics. Name the run with ECO_PATHS_SIGNOFF.
ECO_PATHS_SIGNOFF ?= $(ECO_PATHS_ROOT)/build/signoff/orpine_sf_1100mhz_eco2
ECO_PATHS_PROBE   ?= eco2_cfg_data16_d

eco2-paths-signoff: $(ECO_PATHS_WORK)/after_capture_slow.tsv
	@for file in layout/final.def parasitics/SS.spef timing/capture/SS/setup.rpt; do \
	  test -s $(ECO_PATHS_SIGNOFF)/$$file || { echo "eco2-paths-signoff: no $$file in $(ECO_PATHS_SIGNOFF)"; exit 1; }; done
	@mkdir -p $(ECO_PATHS_WORK)/signoff
	echo $(ECO_PATHS_PROBE) > $(ECO_PATHS_WORK)/signoff/nets.txt
	PATHS_DEF=$(ECO_PATHS_SIGNOFF)/layout/final.def PATHS_SPEF=$(ECO_PATHS_SIGNOFF)/parasitics/SS.spef \
	  PATHS_NETS=$(ECO_PATHS_WORK)/signoff/nets.txt PATHS_MODE=capture PATHS_CORNER=slow PATHS_CHECKS=setup \
	  PATHS_TSV=$(ECO_PATHS_WORK)/signoff/capture_slow.tsv PATHS_REPORT=$(ECO_PATHS_WORK)/signoff/capture_slow.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -exit -no_init -threads $(ECO_PATHS_THREADS) $(ECO_PATHS_SCRIPT) \
	  > $(ECO_PATHS_WORK)/signoff/capture_slow.log 2>&1 \
	  || { grep '^ERROR' $(ECO_PATHS_WORK)/signoff/capture_slow.log; exit 1; }
	python3 $(ECO_PATHS_ROOT)/scripts/eco_paths.py compare --net $(ECO_PATHS_PROBE) --mode capture --corner slow \
	  --flow $(ECO_PATHS_WORK)/after_capture_slow.tsv --ours $(ECO_PATHS_WORK)/signoff/capture_slow.tsv \
	  --report $(ECO_PATHS_SIGNOFF)/timing/capture/SS/setup.rpt \
	  --flow-def $(ECO_PATHS_WORK)/after/6_final.def --signoff-def $(ECO_PATHS_SIGNOFF)/layout/final.def
