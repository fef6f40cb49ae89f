# Layout checks outside the sign-off

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_RESULTS ?= $(CHECK_ROOT)/build/flow/results/asap7/orpine_sf/base
CHECK_WORK    ?= $(CHECK_ROOT)/build/checks
CHECK_IR      ?= $(CHECK_ROOT)/build/signoff/orpine_sf/ir
CHECK_PARASITICS ?= $(CHECK_ROOT)/build/signoff/orpine_sf/parasitics
CHECK_THREADS ?= 2
CHECK_CONFIG  ?= $(CHECK_ROOT)/flow/config.mk
CHECK_SDC     ?= $(CHECK_ROOT)/constraints/orpine_sf.sdc
# A build with a tighter drop target than the specification's 3% sets its own limit
CHECK_IR_LIMIT ?=
FLOW_HOME     ?= /opt/orfs/flow

.PHONY: scan-shift clock-skew ir-map floorplan-final slvt-share layout-checks

# Shift through every scan chain of the final netlist
scan-shift:
	SCAN_NETLIST=$(CHECK_RESULTS)/6_final.v SCAN_CHAINS=$(CHECK_RESULTS)/scan_chains.txt \
	  SCAN_WORK=$(CHECK_WORK)/scan_shift SCAN_JOBS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  bash $(CHECK_ROOT)/scripts/scan_shift.sh

# Clock arrival and skew at both corners
clock-skew:
	mkdir -p $(CHECK_WORK)
	CLOCK_DEF=$(CHECK_RESULTS)/6_final.def CLOCK_SDC=$(CHECK_SDC) CLOCK_PARASITICS=$(CHECK_PARASITICS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) $(CHECK_ROOT)/scripts/clock_skew.tcl \
	  > $(CHECK_WORK)/clock_skew.log 2>&1; \
	  status=$$?; grep -E '^(Parasitics|Registers|Clock|\||slow|fast|ERROR|CLOCK)' $(CHECK_WORK)/clock_skew.log; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK SKEW PASS' $(CHECK_WORK)/clock_skew.log

# Drop maps of both rails from the sign-off's IR run
ir-map:
	python3 $(CHECK_ROOT)/scripts/ir_map.py --ir $(CHECK_IR) --def $(CHECK_RESULTS)/6_final.def \
	  --out $(CHECK_WORK)/ir_map$(if $(CHECK_IR_LIMIT), --limit-pct $(CHECK_IR_LIMIT))

# Floorplan and scan check on the final layout
floorplan-final:
	LAYOUT_DEF=$(CHECK_RESULTS)/6_final.def LAYOUT_STAGE=final LAYOUT_CONFIG=$(CHECK_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 1 $(CHECK_ROOT)/scripts/check_floorplan.tcl

# Share of SLVT cells in the final netlist
slvt-share:
	python3 $(CHECK_ROOT)/scripts/cell_count.py $(CHECK_RESULTS)/6_final.v --max-slvt 28

layout-checks: scan-shift clock-skew ir-map floorplan-final slvt-share
