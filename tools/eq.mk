# Equivalence check of a netlist against the RTL

NETLIST ?= $(SYNTH_NETLIST)
EQ_ROOT := $(realpath build)
EQ_DIR = $(EQ_ROOT)/eqcheck
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY := $(foreach flavor,LVT RVT SLVT,$(wildcard $(EQ_LIBRARY)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)) \
    $(EQ_LIBRARY)/fakeregfile_128x64.lib
EQ_SCAN_OUTPUTS := scan_out

.PHONY: equivalence

# Run in the real folder with inputs one folder below, as the checker refuses links
equivalence:
	@test -n "$(EQ_ROOT)" || { echo "eqcheck: build folder missing"; exit 1; }
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist '$(NETLIST)'"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from $(words $(SYNTH_SOURCES)) RTL files, STREAM_REGS=$(or $(STREAM_REGS),the RTL default)"
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix -G STREAM_REGS=,$(STREAM_REGS)) \
	    $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(NETLIST) $(EQ_DIR)/in/net.v $(SYNTH_TOP) $(EQ_SCAN_OUTPUTS)
	if [ -d "$(EQ_STAGES)" ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; fi
	sed -e "s|@LIBERTY@|$(foreach file,$(EQ_LIBERTY),'$(file)',)|; s|,\]|]|" \
	    $(if $(wildcard $(EQ_STAGES)),,-e '/^hints:/d') tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	@echo "eqcheck: $(NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.out 2>&1; status=$$?; \
	    grep -E 'Verdict|error|differ' $(EQ_DIR)/run.out | tail -n 20; exit $$status
