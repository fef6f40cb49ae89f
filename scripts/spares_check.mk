# Spare-cell check of the spare base

SPARES_CHECK_WORK  := $(SPARES_ROOT)/checks
SPARES_CHECK_TOOL   = $(LAYOUT_TOOL) -exit -no_init -threads 1
SPARES_CHECK_SCRIPT = $(LAYOUT_ROOT)/scripts/check_spares.tcl
SPARES_CASES       := $(LAYOUT_ROOT)/tests/cases

.PHONY: spares-check-placed spares-check spares-check-cases

# None of these targets builds the layout, so each one stops on a missing database.
define spares_need
	@test -s $(1) || { echo "spares-check: $(1) is missing; build it with make $(2) first"; exit 1; }
	@mkdir -p $(SPARES_CHECK_WORK)
endef

# Run the check on a database at a stage and require a pass
# The log keeps every line, and the group-by-group passes are left off the screen.
define spares_check_pass
	SPARE_DB=$(1) SPARE_STAGE=$(2) $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) > $(3) 2>&1; \
	  status=$$?; sed -n '/^Inputs$$/,$$p' $(3) | grep -vE '^  ok    (group [0-9]+ |spare_g)'; \
	  [ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS$$' $(3) || { echo "spares-check: failed, see $(3)"; exit 1; }
endef

# Damage a copy of the placed database with a case script, then require the check to refuse it with the given line
define spares_case
	rm -f $(SPARES_CHECK_WORK)/$(1).odb
	SPARE_CASE_DB=$(SPARES_RESULTS)/3_place.odb SPARE_CASE_OUT=$(SPARES_CHECK_WORK)/$(1).odb \
	  $(SPARES_CHECK_TOOL) $(SPARES_CASES)/$(1).tcl > $(SPARES_CHECK_WORK)/$(1)_case.log 2>&1 \
	  && test -s $(SPARES_CHECK_WORK)/$(1).odb || { tail -20 $(SPARES_CHECK_WORK)/$(1)_case.log; exit 1; }
	grep '^Damaged: ' $(SPARES_CHECK_WORK)/$(1)_case.log
	SPARE_DB=$(SPARES_CHECK_WORK)/$(1).odb SPARE_STAGE=placed $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) \
	  > $(SPARES_CHECK_WORK)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(  FAIL|SPARE CHECK)' $(SPARES_CHECK_WORK)/$(1).log; \
	  [ $$status -ne 0 ] && grep -qE '^SPARE CHECK FAIL: [0-9]+ failures$$' $(SPARES_CHECK_WORK)/$(1).log \
	  && grep -q '^  FAIL  $(2)' $(SPARES_CHECK_WORK)/$(1).log \
	  || { echo "spares-check-cases: the check did not refuse $(1), see $(SPARES_CHECK_WORK)/$(1).log"; exit 1; }
	@echo "spares-check-cases: the check refused $(1)"
endef

# Placed layout, before the clock tree
spares-check-placed:
	$(call spares_need,$(SPARES_RESULTS)/3_place.odb,spares-place)
	$(call spares_check_pass,$(SPARES_RESULTS)/3_place.odb,placed,$(SPARES_CHECK_WORK)/spares_placed.log)

# Routed layout, with the spare flops as clock tree sinks
spares-check:
	$(call spares_need,$(SPARES_RESULTS)/6_final.odb,spares-gds)
	$(call spares_check_pass,$(SPARES_RESULTS)/6_final.odb,final,$(SPARES_CHECK_WORK)/spares_final.log)

# The undamaged placed layout passes, and each damaged copy fails on its own line
spares-check-cases:
	$(call spares_need,$(SPARES_RESULTS)/3_place.odb,spares-place)
	$(call spares_check_pass,$(SPARES_RESULTS)/3_place.odb,placed,$(SPARES_CHECK_WORK)/spares_case_clean.log)
	$(call spares_case,spare_output_loaded,spare_g05_nand2_0 output Y is loaded by )
	$(call spares_case,spare_group_missing,group 11 is missing$$)
	@echo "spares-check-cases: passed"
