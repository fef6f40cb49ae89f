# Orpine-SF build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/orpine_sf.toml
HANDOFF := build/handoff

include tools/check.mk
include tools/synth.mk
include tools/eq.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include scripts/checks.mk

.PHONY: help views model signoff-ci early ci placed-equivalence signoff signoff-timing

help:
	@echo "make ci                  checks run on every landing"
	@echo "make sim                 testbench runs on the RTL"
	@echo "make sim-four-state      reset run in four states"
	@echo "make model               protocol models (outside CI)"
	@echo "make synth cells         synthesis and cell count"
	@echo "make place               layout through detailed placement"
	@echo "make gds                 layout to GDS"
	@echo "make signoff             full sign-off run on the routed layout"
	@echo "make handoff             hand-off views in $(HANDOFF)"
	@echo "make layout-checks       scan shift, clock skew and IR map on the routed layout"

# Macro view for sign-off, without the kit's placeholder energies
views: build/views/fakeregfile_128x64.lib

build/views/fakeregfile_128x64.lib: scripts/macro_view.tcl
	tclsh scripts/macro_view.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# Protocol models
model:
	bash model/check.sh

# Sign-off groups that need only the sources
signoff-ci: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

# Constraints and taps on the placed design
early: views placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early -j 8

# Placed netlist against the RTL
placed-equivalence: placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(LAYOUT_RESULTS)/3_place.v

# Checks on every landing
ci: signoff-ci sim-four-state synth cells place layout-check placed-equivalence early
	@echo "ci: 8 passed, 0 failed"

# Full sign-off on the routed layout
signoff: views gds
	signoff run $(SIGNOFF_CONFIG)

# Slack and electrical checks between layouts
signoff-timing: views gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/timing
