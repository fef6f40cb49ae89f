# Synthesis targets

SYNTH_DIR ?= build/synth
SYNTH_TOP := orpine_sf
SYNTH_SOURCES ?= $(sort $(wildcard rtl/*.v))
SYNTH_FLAVORS ?= LVT RVT
STREAM_REGS ?=
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).synth.v
SYNTH_SDC := $(SYNTH_DIR)/$(SYNTH_TOP).synth.sdc
SYNTH_SETTINGS := stream_regs=$(STREAM_REGS) vt=$(SYNTH_FLAVORS) sources=$(SYNTH_SOURCES)

.PHONY: synth cells FORCE

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Rebuild when the settings change, not only the files
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_NETLIST): tools/synth.tcl constraints/orpine_sf.sdc $(SYNTH_SOURCES) $(SYNTH_DIR)/settings.txt
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no sources"; exit 1; }
	@echo "synth: $(SYNTH_TOP) with STREAM_REGS=$(or $(STREAM_REGS),the RTL default), log in $(SYNTH_DIR)/synth.log"
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl out=$(SYNTH_DIR) \
	    stream_regs=$(STREAM_REGS) "vt=$(SYNTH_FLAVORS)" "sources=$(SYNTH_SOURCES)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

$(SYNTH_SDC): constraints/orpine_sf.sdc
	@mkdir -p $(@D)
	cp $< $@

cells: $(SYNTH_NETLIST)
	python3 scripts/cell_count.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cells.txt
	@cat $(SYNTH_DIR)/cells.txt
