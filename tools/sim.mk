# Simulator targets for the testbench

SIM_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD ?= $(SIM_ROOT)/build/tb/sim
SIM_JOBS ?= 2
SIM_PERIOD ?= 1.0
FLOW_HOME ?= /opt/orfs/flow
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

SIM_SOURCES = $(SIM_ROOT)/tb/sf_ref_model.sv \
              $(SIM_ROOT)/tb/orpine_sf_tb.sv \
              $(SIM_ROOT)/tb/models/fakeregfile_128x64.v \
              $(wildcard $(SIM_ROOT)/rtl/*.v)

# runs of the bench, spaces as commas
SIM_RUNS = test=workload \
           test=random,seed=1 \
           test=random,seed=2 \
           test=reset \
           test=bist \
           test=bist_fault,sram_fault=slice[2].u_snoop_cache,fault_macros=30 \
           test=bist_fault,sram_stuck0=slice[0].u_snoop_cache.u_fill_copy,sram_coupling=slice[3].u_snoop_cache.u_snoop_copy,fault_macros=42 \
           test=config \
           test=wrap \
           test=stream \
           test=directed

SIM_OPTIONS = --binary --timing -j $(SIM_JOBS) --build-jobs $(SIM_JOBS) \
              -Wno-fatal -Wno-lint -Wno-style --top-module orpine_sf_tb

.PHONY: sim sim-build sim-four-state sim-four-state-netlist sim-clean

# build the bench once
$(SIM_BUILD)/orpine_sf_tb: $(SIM_SOURCES)
	mkdir -p $(SIM_BUILD)
	poppy verilate $(SIM_OPTIONS) -Mdir $(SIM_BUILD) -o orpine_sf_tb $(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS)) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -40 $(SIM_BUILD)/build.log; exit 1; }

sim-build: $(SIM_BUILD)/orpine_sf_tb

# run every run and fail on any that does not end in BENCH PASS
sim: $(SIM_BUILD)/orpine_sf_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  plusargs="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD)"; \
	  log="$(SIM_BUILD)/$$run.log"; \
	  (cd $(SIM_ROOT) && set -f && $(SIM_BUILD)/orpine_sf_tb $$plusargs) > "$$log" 2>&1; \
	  last=$$(grep -v '^- ' "$$log" | tail -1); \
	  echo "$$run: $$last"; \
	  grep -h '^FIGURE' "$$log" | sed 's/^/    /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$$log"; then \
	    failed=1; grep -m 5 '^ERROR' "$$log" | sed 's/^/    /'; \
	  fi; \
	done; \
	exit $$failed

# one run in four states, where an unknown control output fails
sim-four-state:
	mkdir -p $(SIM_BUILD)
	cd $(SIM_ROOT) && poppy sim $(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS)) --top orpine_sf_tb \
	  +test=reset +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/four_state.log 2>&1; \
	  status=$$?; tail -3 $(SIM_BUILD)/four_state.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_BUILD)/four_state.log | tail -1)" = "BENCH PASS" ]

# the same run on a layout's netlist, with the kit's cell models and no timing
SIM_NETLIST ?= $(SIM_ROOT)/build/flow/results/asap7/orpine_sf/base/6_final.v
SIM_NETLIST_BUILD ?= $(SIM_ROOT)/build/tb/netlist
SIM_BENCH = $(SIM_ROOT)/tb/sf_ref_model.sv $(SIM_ROOT)/tb/orpine_sf_tb.sv $(SIM_ROOT)/tb/models/fakeregfile_128x64.v

# A probe may wrap the bench as its top, to watch the netlist's own nets; its summary line must then show a pass.
SIM_FOUR_STATE_PROBE ?=
SIM_FOUR_STATE_PROBE_TOP ?=

sim-four-state-netlist:
	@test -s $(SIM_NETLIST) || { echo "ERROR: no netlist $(SIM_NETLIST)"; exit 1; }
	@echo "Netlist: $(SIM_NETLIST)"
	mkdir -p $(SIM_NETLIST_BUILD)
	bash $(SIM_ROOT)/scripts/cell_models.sh $(SIM_NETLIST_BUILD)/cells > $(SIM_NETLIST_BUILD)/cells.log
	cd $(SIM_ROOT) && poppy sim $(SIM_BENCH) $(SIM_FOUR_STATE_PROBE) $(SIM_NETLIST) \
	  $$(for model in $(SIM_NETLIST_BUILD)/cells/*.v; do echo -v $$model; done) \
	  --top $(if $(SIM_FOUR_STATE_PROBE),$(SIM_FOUR_STATE_PROBE_TOP),orpine_sf_tb) -nospecify +test=reset \
	  +period_ns=$(SIM_PERIOD) > $(SIM_NETLIST_BUILD)/four_state.log 2>&1; \
	  status=$$?; tail -4 $(SIM_NETLIST_BUILD)/four_state.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^probe: ' $(SIM_NETLIST_BUILD)/four_state.log | tail -1)" = "BENCH PASS" ] \
	  $(if $(SIM_FOUR_STATE_PROBE),&& grep -qE '^probe: .* at [1-9][0-9]* edges after reset with 0 unknown$$' $(SIM_NETLIST_BUILD)/four_state.log)

sim-clean:
	rm -rf $(SIM_BUILD)
