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
include tools/eco1.mk
include tools/grade.mk
include tools/spares.mk
include tools/eco2.mk
include tools/wide.mk
include tools/lowpower.mk
include tools/wide_lowpower.mk
include lowpower_1100mhz/wrap_check/wrap_check.mk
include lowpower_1100mhz/formal/formal.mk
include scripts/spares_check.mk
include scripts/eco_paths.mk
include scripts/checks.mk
include scripts/gate_enable.mk
include formal/formal.mk

.PHONY: help views model signoff-ci early ci placed-equivalence signoff signoff-timing verdict-test

help:
	@echo "make ci                  checks run on every landing"
	@echo "make eco1-layout         ECO 1 on the release 1.0 layout, then eco1-gds, eco1-signoff, eco1-handoff"
	@echo "make grade-gds           1.1 GHz grade to GDS, then grade-signoff, grade-handoff"
	@echo "make spares-gds          spare base of the grade to GDS, then spares-signoff, spares-handoff"
	@echo "make eco2-signoff        release 1.4, ECO 2 on the spare base, then eco2-handoff"
	@echo "make wide-gds            1.1 GHz grade in a 3:1 outline to GDS, then wide-signoff, wide-handoff"
	@echo "make lowpower-gds        low-power build of the grade to GDS, then lowpower-signoff, lowpower-handoff"
	@echo "make wide-lowpower-gds   low-power build in the 3:1 outline to GDS, then wide-lowpower-signoff, wide-lowpower-handoff"
	@echo "make sim                 testbench runs on the RTL"
	@echo "make sim-four-state      reset run in four states"
	@echo "make model               protocol models (outside CI)"
	@echo "make synth cells         synthesis and cell count"
	@echo "make place               layout through detailed placement"
	@echo "make gds                 layout to GDS"
	@echo "make signoff             sign-off run and own checks on the routed layout"
	@echo "make handoff             hand-off views in $(HANDOFF)"
	@echo "make layout-checks       scan shift, clock skew, IR map, floorplan and SLVT share on the routed layout"
	@echo "make formal              proofs of the snoop cache's insert buffer"
	@echo "make eco-fault-check     ECO stage on copies of the routed layout with planted faults"

# Macro view for sign-off, without the kit's placeholder energies
# The hand-off's rule writes it, the only rule for the file, so that two jobs never write it at once.
views: $(HANDOFF_MACRO_LIB)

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
# Make stops at the first target that fails, so reaching the end means that every target listed passed. The early
# sign-offs of releases 1.0, 1.2, 1.3, 1.5 and 1.6, whose placed layouts no longer change, run in each release run
# instead, to keep CI within about 35 minutes.
RELEASE_RUN_TARGETS := early grade-early spares-early wide-early lowpower-early
CI_TARGETS := signoff-ci eco1-ci eco1-probes sim-four-state formal verdict-test synth cells place layout-check placed-equivalence \
  grade-ci grade-synth grade-place grade-layout-check grade-placed-equivalence spares-ci spares-place \
  spares-layout-check spares-check-placed spares-check-cases spares-placed-equivalence eco2-ci eco2-probes \
  spares-check-change-cases wide-ci wide-place wide-layout-check wide-spares-check-placed wide-placed-equivalence \
  lowpower-ci lowpower-proofs lowpower-proofs-bad lowpower-formal lowpower-wrap-check lowpower-wrap-check-mutant lowpower-four-state lowpower-four-state-cases \
  lowpower-budget-cases lowpower-place lowpower-layout-check lowpower-gate-enable-placed lowpower-gate-enable-cases \
  lowpower-spares-check-placed lowpower-placed-equivalence wide-lowpower-ci wide-lowpower-place \
  wide-lowpower-layout-check wide-lowpower-gate-enable-placed wide-lowpower-spares-check-placed \
  wide-lowpower-placed-equivalence wide-lowpower-early
ci: $(CI_TARGETS)
	@echo "ci: ran $(CI_TARGETS)"
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

# Checks that moved from CI to the release run
.PHONY: release-run-checks
release-run-checks: $(RELEASE_RUN_TARGETS)
	@echo "release-run-checks: $(words $(RELEASE_RUN_TARGETS)) passed, 0 failed"

# Full sign-off on the routed layout, then the project's own checks on the same layout
# SIGNOFF_ARGS passes options such as --release or --record to the command. The files are those that the
# configuration and the own checks read, and the hand-off rules add the text views.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff: $(HANDOFF_MACRO_LIB) $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds \
  $(LAYOUT_FINAL_NETLIST) $(LAYOUT_RESULTS)/3_place.def
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Last line of make signoff on stand-in commands
verdict-test:
	bash tests/cases/sign_off_verdict.sh

# Slack and electrical checks between layouts
signoff-timing: views gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/timing
