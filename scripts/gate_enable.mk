# Clock-gate scan enable check

GATE_CHECK_WORK    ?= $(LAYOUT_ROOT)/build/lowpower/checks
GATE_CHECK_THREADS ?= 4
GATE_CHECK_TOOL    ?= $(LAYOUT_TOOL)
GATE_CHECK_RUN      = FLOW_HOME=$(FLOW_HOME) $(GATE_CHECK_TOOL) -exit -no_init -threads $(GATE_CHECK_THREADS)
GATE_CHECK_SCRIPT   = $(LAYOUT_ROOT)/scripts/check_gate_enable.tcl
GATE_CASES          = $(LAYOUT_ROOT)/tests/cases

# Layout under check, release 1.4's final one by default
# Another layout, placed or routed, sets GATE_CHECK_DEF and GATE_CHECK_WORK on the command line.
GATE_CHECK_DEF ?= $(ECO2_RESULTS)/6_final.def

.PHONY: gate-enable-check gate-enable-check-cases

# Stop on a missing layout rather than build one, since the check reads whatever stage it is given
define gate_enable_need
	@test -s $(GATE_CHECK_DEF) || { echo "gate-enable-check: $(GATE_CHECK_DEF) is missing; build that layout first"; exit 1; }
	@mkdir -p $(GATE_CHECK_WORK)
endef

# Check every clock gate's SE and require a pass
gate-enable-check:
	$(gate_enable_need)
	LAYOUT_DEF=$(GATE_CHECK_DEF) $(GATE_CHECK_RUN) $(GATE_CHECK_SCRIPT) > $(GATE_CHECK_WORK)/gate_enable.log 2>&1; \
	  status=$$?; grep -E '^(Reading|Scan enable|Clock gates|  FAIL|GATE ENABLE CHECK)' $(GATE_CHECK_WORK)/gate_enable.log; \
	  [ $$status -eq 0 ] && grep -q '^GATE ENABLE CHECK PASS: ' $(GATE_CHECK_WORK)/gate_enable.log \
	  || { echo "gate-enable-check: failed, see $(GATE_CHECK_WORK)/gate_enable.log"; exit 1; }

# Damage a copy of the layout with a case script, which runs the check on it and requires the refusal
define gate_enable_case
	LAYOUT_DEF=$(GATE_CHECK_DEF) GATE_CHECK_WORK=$(GATE_CHECK_WORK) $(GATE_CHECK_RUN) $(GATE_CASES)/$(1).tcl \
	  > $(GATE_CHECK_WORK)/$(1)_case.log 2>&1; \
	  status=$$?; grep -E '^(Damaged|  FAIL|GATE ENABLE)' $(GATE_CHECK_WORK)/$(1)_case.log; \
	  [ $$status -eq 0 ] && grep -q '^GATE ENABLE CASE PASS: ' $(GATE_CHECK_WORK)/$(1)_case.log \
	  || { echo "gate-enable-check-cases: the check did not refuse $(1), see $(GATE_CHECK_WORK)/$(1)_case.log"; exit 1; }
endef

# The undamaged layout passes, and each damaged copy fails on its own gate
gate-enable-check-cases: gate-enable-check
	$(call gate_enable_case,gate_enable_tied_low)
	$(call gate_enable_case,gate_enable_inverted)
	@echo "gate-enable-check-cases: passed"
