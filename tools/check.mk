# Installed tools the build needs

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout tclsh python3

.PHONY: tools-check

tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "tools-check: $$tool not found"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools-check: no ASAP7 platform under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@echo "tools-check: all tools found"
