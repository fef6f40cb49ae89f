# Equivalence proofs of the low-power build

ifeq ($(LOWPOWER_SRC),)
$(error low-power proofs: LOWPOWER_SRC is not set, so include this file after the low-power build's make include)
endif

LOWPOWER_FORMAL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LOWPOWER_FORMAL_ROOT  := $(abspath $(LOWPOWER_FORMAL_DIR)/../..)
LOWPOWER_FORMAL_BUILD := $(abspath $(LOWPOWER_SRC)/../formal)
LOWPOWER_FORMAL_UNITS := fill_in snoop_cache fwd_merge
LOWPOWER_WRONG_PATCH  := $(LOWPOWER_FORMAL_ROOT)/tests/cases/lowpower_wrong_valid.patch
LOWPOWER_WRONG_SRC    := $(LOWPOWER_FORMAL_BUILD)/wrong_valid/src

.PHONY: lowpower-proofs lowpower-proofs-bad lowpower-formal

# Each clock-gated unit against release 1.4's, one line per unit
lowpower-proofs: $(LOWPOWER_SRC)/.patched
	@bash $(LOWPOWER_FORMAL_DIR)/run_proofs.sh pass $(ECO2_SRC)/rtl $(LOWPOWER_SRC)/rtl $(LOWPOWER_FORMAL_BUILD)/proofs \
	  $(LOWPOWER_FORMAL_UNITS)

# Release 1.4's sources with the broken copy of the patch
$(LOWPOWER_WRONG_SRC)/.patched: $(LOWPOWER_WRONG_PATCH) $(ECO2_SRC)/.patched
	rm -rf $(LOWPOWER_WRONG_SRC)
	mkdir -p $(LOWPOWER_WRONG_SRC)
	cp -r $(ECO2_SRC)/rtl $(LOWPOWER_WRONG_SRC)/
	patch -d $(LOWPOWER_WRONG_SRC) -p1 --no-backup-if-mismatch --quiet < $(LOWPOWER_WRONG_PATCH)
	touch $@

# The snoop cache proof on the broken patch, which must fail where history2_addr loads under the wrong valid
lowpower-proofs-bad: $(LOWPOWER_WRONG_SRC)/.patched
	@EXPECT_ASSERT=history2_addr bash $(LOWPOWER_FORMAL_DIR)/run_proofs.sh fail $(ECO2_SRC)/rtl $(LOWPOWER_WRONG_SRC)/rtl \
	  $(LOWPOWER_FORMAL_BUILD)/wrong_valid/proofs snoop_cache

# Buffered insert against the fills in F1 to F4, every task with its expectation, on the patched units
lowpower-formal: $(LOWPOWER_SRC)/.patched
	@bash $(LOWPOWER_FORMAL_DIR)/run_buffer_fill.sh $(LOWPOWER_SRC)/rtl $(LOWPOWER_FORMAL_BUILD)/buffer_fill
