# Wrap tracker proof on the low-power build's RTL

ifeq ($(LOWPOWER_SRC),)
$(error wrap check: LOWPOWER_SRC is not set, so include this file after the low-power build's make include)
endif

WRAP_CHECK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WRAP_CHECK_ROOT := $(abspath $(LOWPOWER_SRC)/../wrap_check)
WRAP_CHECK_CASE := $(abspath $(WRAP_CHECK_DIR)/../../tests/cases/lowpower_wrap_write_inverted.patch)

# Run the proof and the covers on one copy of the unit
# $(1) is the folder of sf_wrap.v and sf_clock_gate.v, $(2) the run's name, $(3) the tasks. The proof's own limit
# of 110 s marks a run that does not close as TIMEOUT. The outer limit ends the run anyway, because after such a
# time-out the proof tool was seen to wait until it was stopped.
wrap_check_run = rm -rf $(WRAP_CHECK_ROOT)/$(2)_*; cd $(WRAP_CHECK_DIR) && WRAP_CHECK_RTL=$(1) timeout -k 10 150 sby -f -j 2 \
  --prefix $(WRAP_CHECK_ROOT)/$(2) wrap_check.sby $(3) > $(WRAP_CHECK_ROOT)/$(2).log 2>&1

.PHONY: lowpower-wrap-check lowpower-wrap-check-mutant

lowpower-wrap-check: $(LOWPOWER_SRC)/.patched
	@mkdir -p $(WRAP_CHECK_ROOT)
	@echo "wrap check: proving sf_wrap of $(LOWPOWER_SRC)/rtl, log in $(WRAP_CHECK_ROOT)/patched.log"
	@start=$$(date +%s); $(call wrap_check_run,$(LOWPOWER_SRC)/rtl,patched,prove cover); \
	prove=$$(cat $(WRAP_CHECK_ROOT)/patched_prove/status 2>/dev/null | cut -d' ' -f1); \
	cover=$$(cat $(WRAP_CHECK_ROOT)/patched_cover/status 2>/dev/null | cut -d' ' -f1); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$prove" = PASS ] && [ "$$cover" = PASS ] \
	  && grep -q 'summary: successful proof by k-induction' $(WRAP_CHECK_ROOT)/patched.log; then \
	  echo "wrap check: PASS, marks and count proved by k-induction, 3 covers reached, $${seconds} s"; \
	else \
	  echo "wrap check: FAIL, proof $${prove:-not run}, covers $${cover:-not run}, $${seconds} s"; exit 1; \
	fi

# Prove the unit with the write inverted at its row select, which must fail on a slot marked without a write
lowpower-wrap-check-mutant: $(LOWPOWER_SRC)/.patched
	@rm -rf $(WRAP_CHECK_ROOT)/mutant
	@mkdir -p $(WRAP_CHECK_ROOT)/mutant/rtl
	@cp $(LOWPOWER_SRC)/rtl/sf_wrap.v $(LOWPOWER_SRC)/rtl/sf_clock_gate.v $(WRAP_CHECK_ROOT)/mutant/rtl/
	@patch -d $(WRAP_CHECK_ROOT)/mutant -p1 --no-backup-if-mismatch --quiet < $(WRAP_CHECK_CASE)
	@echo "wrap check case: proving sf_wrap with the write inverted, log in $(WRAP_CHECK_ROOT)/mutant.log"
	@start=$$(date +%s); $(call wrap_check_run,$(WRAP_CHECK_ROOT)/mutant/rtl,mutant,prove); \
	prove=$$(cat $(WRAP_CHECK_ROOT)/mutant_prove/status 2>/dev/null | cut -d' ' -f1); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$prove" = FAIL ] && grep -q 'summary: engine_0 (smtbmc yices) returned FAIL for basecase' \
	  $(WRAP_CHECK_ROOT)/mutant.log && grep -q 'summary: *failed assertion sf_wrap_check.mark_without_write ' \
	  $(WRAP_CHECK_ROOT)/mutant.log; then \
	  echo "wrap check case: expected FAIL, a slot marked without a write, $${seconds} s"; \
	else \
	  echo "wrap check case: FAIL, the proof gave $${prove:-no result} on the inverted write, $${seconds} s"; exit 1; \
	fi
