# Spare-cell check of the spare base

SPARES_CHECK_WORK  ?= $(SPARES_ROOT)/checks
SPARES_CHECK_TOOL   = $(LAYOUT_TOOL) -exit -no_init -threads 1
SPARES_CHECK_SCRIPT = $(LAYOUT_ROOT)/scripts/check_spares.tcl
SPARES_CASES       := $(LAYOUT_ROOT)/tests/cases

# Layout under check, its hand-off spare list, and the targets that build it
# Release 1.3's by default. Another layout sets these and SPARES_CHECK_WORK on the command line.
SPARES_CHECK_RESULTS ?= $(SPARES_RESULTS)
SPARES_SPARE_LIST    ?= $(LAYOUT_ROOT)/handoff/1100mhz_spares/orpine_sf_spares.csv
SPARES_CHECK_PLACE   ?= spares-place
SPARES_CHECK_GDS     ?= spares-gds

.PHONY: spares-check-placed spares-check spares-check-cases spares-check-change spares-check-change-cases

# The checks of a final layout build nothing and stop on a missing database, because the sign-off runs them on the
# layout that it has just judged. The checks and cases on the placed layout build it first.
define spares_need
	@test -s $(1) || { echo "spares-check: $(1) is missing; build it with make $(2) first"; exit 1; }
	@mkdir -p $(SPARES_CHECK_WORK)
endef

# Run the check on a database at a stage, with a change's list if one is given, and require a pass
# The log keeps every line, and the group-by-group passes are left off the screen.
# The list is always set, empty for the base, so that a list in the caller's environment cannot reach a base check.
define spares_check_pass
	SPARE_DB=$(1) SPARE_STAGE=$(2) SPARE_CHANGE_LIST=$(4) SPARE_LIST=$(SPARES_SPARE_LIST) \
	  $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) > $(3) 2>&1; \
	  status=$$?; sed -n '/^Inputs$$/,$$p' $(3) | grep -vE '^  ok    (group [0-9]+ |spare_g)'; \
	  [ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS$$' $(3) || { echo "spares-check: failed, see $(3)"; exit 1; }
endef

# Damage a copy of the placed database with a case script, then require the check to refuse it with the given line
define spares_case
	rm -f $(SPARES_CHECK_WORK)/$(1).odb
	SPARE_CASE_DB=$(SPARES_CHECK_RESULTS)/3_place.odb SPARE_CASE_OUT=$(SPARES_CHECK_WORK)/$(1).odb \
	  $(SPARES_CHECK_TOOL) $(SPARES_CASES)/$(1).tcl > $(SPARES_CHECK_WORK)/$(1)_case.log 2>&1 \
	  && test -s $(SPARES_CHECK_WORK)/$(1).odb || { tail -20 $(SPARES_CHECK_WORK)/$(1)_case.log; exit 1; }
	grep '^Damaged: ' $(SPARES_CHECK_WORK)/$(1)_case.log
	SPARE_DB=$(SPARES_CHECK_WORK)/$(1).odb SPARE_STAGE=placed SPARE_CHANGE_LIST= SPARE_LIST=$(SPARES_SPARE_LIST) \
	  $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) > $(SPARES_CHECK_WORK)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(  FAIL|SPARE CHECK)' $(SPARES_CHECK_WORK)/$(1).log; \
	  [ $$status -ne 0 ] && grep -qE '^SPARE CHECK FAIL: [0-9]+ failures$$' $(SPARES_CHECK_WORK)/$(1).log \
	  && grep -q '^  FAIL  $(2)' $(SPARES_CHECK_WORK)/$(1).log \
	  || { echo "spares-check-cases: the check did not refuse $(1), see $(SPARES_CHECK_WORK)/$(1).log"; exit 1; }
	@echo "spares-check-cases: the check refused $(1)"
endef

# Check the placed layout against a spare list and require every given failure line
# The expected lines are patterns of grep, separated by a bar, and must not hold a comma or a quote.
define spares_list_refused
	SPARE_DB=$(SPARES_CHECK_RESULTS)/3_place.odb SPARE_STAGE=placed SPARE_CHANGE_LIST= SPARE_LIST=$(2) \
	  $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) > $(SPARES_CHECK_WORK)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(  FAIL|SPARE CHECK)' $(SPARES_CHECK_WORK)/$(1).log; \
	  [ $$status -ne 0 ] && grep -qE '^SPARE CHECK FAIL: [0-9]+ failures$$' $(SPARES_CHECK_WORK)/$(1).log \
	  && echo '$(3)' | tr '|' '\n' | while read -r line; do \
	    grep -q -- "^  FAIL  $$line" $(SPARES_CHECK_WORK)/$(1).log || { echo "missing: $$line"; exit 1; }; done \
	  || { echo "spares-check-cases: the check did not refuse $(1), see $(SPARES_CHECK_WORK)/$(1).log"; exit 1; }
	@echo "spares-check-cases: the check refused $(1)"
endef

# Damage a copy of the spare list with a case script, then require the check to refuse it with every given line
define spares_list_case
	rm -f $(SPARES_CHECK_WORK)/$(1).csv
	SPARE_CASE_LIST=$(SPARES_SPARE_LIST) SPARE_CASE_OUT=$(SPARES_CHECK_WORK)/$(1).csv \
	  $(SPARES_CHECK_TOOL) $(SPARES_CASES)/$(1).tcl > $(SPARES_CHECK_WORK)/$(1)_case.log 2>&1 \
	  && test -s $(SPARES_CHECK_WORK)/$(1).csv || { tail -20 $(SPARES_CHECK_WORK)/$(1)_case.log; exit 1; }
	grep '^Damaged: ' $(SPARES_CHECK_WORK)/$(1)_case.log
	$(call spares_list_refused,$(1),$(SPARES_CHECK_WORK)/$(1).csv,$(2))
endef

# Check a final database against a change's list and require every given failure line
# The expected lines are separated by a bar and must not hold a comma.
define spares_change_refused
	SPARE_DB=$(2) SPARE_STAGE=$(SPARES_CHANGE_STAGE) SPARE_CHANGE_LIST=$(SPARES_CASES)/$(1).csv SPARE_LIST=$(SPARES_SPARE_LIST) \
	  $(SPARES_CHECK_TOOL) $(SPARES_CHECK_SCRIPT) > $(SPARES_CHANGE_WORK)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(  FAIL|SPARE CHECK)' $(SPARES_CHANGE_WORK)/$(1).log; \
	  [ $$status -ne 0 ] && grep -qE '^SPARE CHECK FAIL: [0-9]+ failures$$' $(SPARES_CHANGE_WORK)/$(1).log \
	  && echo '$(3)' | tr '|' '\n' | while read -r line; do \
	    grep -qF -- "  FAIL  $$line" $(SPARES_CHANGE_WORK)/$(1).log || { echo "missing: $$line"; exit 1; }; done \
	  || { echo "spares-check-change-cases: the check did not refuse $(1), see $(SPARES_CHANGE_WORK)/$(1).log"; exit 1; }
	@echo "spares-check-change-cases: the check refused $(1)"
endef

# Placed layout, before the clock tree
spares-check-placed: $(SPARES_CHECK_PLACE)
	$(call spares_need,$(SPARES_CHECK_RESULTS)/3_place.odb,$(SPARES_CHECK_PLACE))
	$(call spares_check_pass,$(SPARES_CHECK_RESULTS)/3_place.odb,placed,$(SPARES_CHECK_WORK)/spares_placed.log)

# Routed layout, with the spare flops as clock tree sinks
spares-check:
	$(call spares_need,$(SPARES_CHECK_RESULTS)/6_final.odb,$(SPARES_CHECK_GDS))
	$(call spares_check_pass,$(SPARES_CHECK_RESULTS)/6_final.odb,final,$(SPARES_CHECK_WORK)/spares_final.log)

# The undamaged placed layout passes, and each damaged copy fails on its own line
# The damaged spare lists come from the layout's own list, and the malformed one must fail on each of its faults.
SPARES_LIST_MALFORMED = spare list line 1 is .instance|spare list line [0-9]* has 7 fields|\
  spare list line [0-9]* lists spare_g02_and4 as and4 AND4x2_ASAP7_75t_R|spare list line [0-9]* has group .g3.|\
  spare list line [0-9]* places spare_g04_aoi22 at|spare list line [0-9]* gives spare_g05_buf the orientation|\
  spare list line [0-9]*: tie net entry .A=. of spare_g06_inv_0|spare list line [0-9]* names spare_g07_nand3|\
  spare list line [0-9]* lists spare_g08_nor2_0 again|spare list line [0-9]* is not parsed: a quote is not closed|\
  spare list group g10 lacks spare_g10_xor2|the check stopped: the spare list .* is not valid
spares-check-cases: $(SPARES_CHECK_PLACE)
	$(call spares_need,$(SPARES_CHECK_RESULTS)/3_place.odb,$(SPARES_CHECK_PLACE))
	$(call spares_check_pass,$(SPARES_CHECK_RESULTS)/3_place.odb,placed,$(SPARES_CHECK_WORK)/spares_case_clean.log)
	$(call spares_case,spare_output_loaded,spare_g05_nand2_0 output Y is loaded by )
	$(call spares_case,spare_group_missing,group 11 is missing$$)
	$(call spares_case,spare_tie_net_free,net spare_g03_tie_lo is not dont_touch$$)
	$(call spares_list_case,spare_list_short,group [0-9]* is in the layout but not in the spare list)
	$(call spares_list_case,spare_list_extra,group [0-9]* is missing$$)
	$(call spares_list_case,spare_list_gap,spare list has no group g06 below g07)
	$(call spares_list_case,spare_list_malformed,$(SPARES_LIST_MALFORMED))
	$(call spares_list_refused,spare_list_unset,,the check stopped: SPARE_LIST is not set)
	: > $(SPARES_CHECK_WORK)/spare_list_empty.csv
	$(call spares_list_refused,spare_list_empty,$(SPARES_CHECK_WORK)/spare_list_empty.csv,spare list .* has no header line|spare list .* names no spare)
	rm -f $(SPARES_CHECK_WORK)/spare_list_absent.csv
	$(call spares_list_refused,spare_list_absent,$(SPARES_CHECK_WORK)/spare_list_absent.csv,the check stopped: no readable spare list at )
	@echo "spares-check-cases: passed"

# A metal-only change's final layout against its list of used spares
SPARES_CHANGE_DB   ?=
SPARES_CHANGE_LIST ?=
spares-check-change:
	@test -n "$(SPARES_CHANGE_DB)" -a -n "$(SPARES_CHANGE_LIST)" \
	  || { echo "spares-check-change: set SPARES_CHANGE_DB and SPARES_CHANGE_LIST"; exit 1; }
	@test -s $(SPARES_CHANGE_LIST) || { echo "spares-check-change: $(SPARES_CHANGE_LIST) is missing"; exit 1; }
	@test -s $(SPARES_CHANGE_DB) || { echo "spares-check-change: $(SPARES_CHANGE_DB) is missing"; exit 1; }
	@mkdir -p $(SPARES_CHECK_WORK)
	$(call spares_check_pass,$(SPARES_CHANGE_DB),final,$(SPARES_CHECK_WORK)/spares_change.log,$(SPARES_CHANGE_LIST))

# Lists of used spares on the base's layout and on a copy with the spares connected
# The base leaves every spare tied, so a list that names one must fail. The copy takes the listed spares into use,
# so it must pass with its own list and fail with a wrong net or with lines that do not parse. The refusals read
# connections only, so they run on the placed layout, which continuous integration builds. The pass needs the routed
# layout, because the case list gives its flop's clock leaf and chain nets: SPARES_CHANGE_STAGE=final runs it too.
SPARES_CHANGE_WORK  := $(SPARES_CHECK_WORK)/change
SPARES_CONNECTED     = $(SPARES_CHANGE_WORK)/spare_change_connected.odb
SPARES_CHANGE_STAGE ?= placed
SPARES_CHANGE_BASE   = $(SPARES_CHECK_RESULTS)/$(if $(filter final,$(SPARES_CHANGE_STAGE)),6_final,3_place).odb

spares-check-change-cases: $(if $(filter final,$(SPARES_CHANGE_STAGE)),$(SPARES_CHECK_GDS),$(SPARES_CHECK_PLACE))
	$(call spares_need,$(SPARES_CHANGE_BASE),$(if $(filter final,$(SPARES_CHANGE_STAGE)),$(SPARES_CHECK_GDS),$(SPARES_CHECK_PLACE)))
	@mkdir -p $(SPARES_CHANGE_WORK)
	$(call spares_change_refused,spare_listed_but_tied,$(SPARES_CHANGE_BASE),spare_g12_or2 is listed as used but still tied)
	rm -f $(SPARES_CONNECTED)
	SPARE_CASE_DB=$(SPARES_CHANGE_BASE) SPARE_CASE_OUT=$(SPARES_CONNECTED) \
	  SPARE_CASE_LIST=$(SPARES_CASES)/spare_change_connected.csv $(SPARES_CHECK_TOOL) $(SPARES_CASES)/spare_change_connected.tcl \
	  > $(SPARES_CHANGE_WORK)/spare_change_connected_case.log 2>&1 \
	  && test -s $(SPARES_CONNECTED) || { tail -20 $(SPARES_CHANGE_WORK)/spare_change_connected_case.log; exit 1; }
	grep '^Connected: ' $(SPARES_CHANGE_WORK)/spare_change_connected_case.log
	$(call spares_change_refused,spare_change_wrong_net,$(SPARES_CONNECTED),spare_g07_and2 pin B is on net eco2_index_high_zero)
	$(call spares_change_refused,spare_change_malformed,$(SPARES_CONNECTED),change list line 9 has 4 fields|change list line 10 names spare_g07_nand3|change list line 11: spare_g07_and4 (AND4x1_ASAP7_75t_R) has no pin E)
	$(if $(filter final,$(SPARES_CHANGE_STAGE)),$(call spares_check_pass,$(SPARES_CONNECTED),final,$(SPARES_CHANGE_WORK)/spare_change_connected.log,$(SPARES_CASES)/spare_change_connected.csv),@echo "spares-check-change-cases: not run here: the connected copy's pass, whose list names the routed layout's clock and chain nets; SPARES_CHANGE_STAGE=final runs it")
	@echo "spares-check-change-cases: passed"
