# Formal checks

FORMAL_BUILD ?= build/formal

.PHONY: formal

# Buffered insert against the fills in F1 to F4, full log beside the task folders
formal:
	@mkdir -p $(FORMAL_BUILD)
	@echo "formal: buffered insert against the fills in F1 to F4"
	@cd formal && set -o pipefail && sby -f -j 4 --prefix $(abspath $(FORMAL_BUILD))/buffer_fill buffer_fill.sby 2>&1 \
	  | tee $(abspath $(FORMAL_BUILD))/buffer_fill.log | grep -E 'DONE|summary: (successful|.*failed assertion)'
