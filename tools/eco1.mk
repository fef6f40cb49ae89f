# ECO 1 on the release 1.0 layout: CTRL defeature bits

ECO1_ROOT     := $(LAYOUT_ROOT)/build/eco1
ECO1_PATCH    := $(LAYOUT_ROOT)/eco/eco1/defeature.patch
ECO1_SCRIPT   := $(LAYOUT_ROOT)/eco/eco1/eco.tcl
ECO1_SRC      := $(ECO1_ROOT)/src
ECO1_STAGE    := $(ECO1_ROOT)/patched
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO1_BENCH    := $(ECO1_SRC)/tb/sf_ref_model.sv $(ECO1_SRC)/tb/orpine_sf_tb.sv $(ECO1_SRC)/tb/models/fakeregfile_128x64.v
ECO1_SYNTH    := $(ECO1_ROOT)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/orpine_sf.synth.v
ECO1_WORK     := $(ECO1_ROOT)/flow
ECO1_RESULTS  := $(ECO1_WORK)/results/asap7/orpine_sf/base
ECO1_LOGS     := $(ECO1_WORK)/logs/asap7/orpine_sf/base
ECO1_CONFIG   := signoff/orpine_sf_eco1.toml
ECO1_HANDOFF  := $(ECO1_ROOT)/handoff
ECO1_SIGNOFF  := $(LAYOUT_ROOT)/build/signoff/orpine_sf_eco1
ECO1_ORFS      = $(ORFS) WORK_HOME=$(ECO1_WORK)
ECO1_FINAL_NETLIST := $(call layout_final_netlist,$(ECO1_WORK))
ECO1_HANDOFF_TEXT  := $(call handoff_text_files,$(ECO1_HANDOFF))

$(eval $(call content_rule,$(ECO1_SCRIPT)))
$(eval $(call content_rule,$(ECO1_PATCH)))

.PHONY: eco1-sources eco1-synth eco1-sim eco1-equivalence eco1-layout eco1-gds eco1-final-netlist eco1-signoff \
  eco1-handoff eco1-handoff-text eco1-checks eco1-ci eco1-probes

# Patched RTL and testbench
# The frozen sources are copied and patched in a staging folder, and a file is copied on only when its content
# differs, so that synthesis and the layout are not redone for a new checkout.
ifneq ($(LAYOUT_TOP_LEVEL),)
$(ECO1_SRC)/.patched: $(call content,$(ECO1_PATCH)) $(wildcard rtl/*.v tb/*.sv tb/models/*.v)
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE)
	cp -r rtl tb $(ECO1_STAGE)/
	patch -d $(ECO1_STAGE) -p1 --no-backup-if-mismatch --forward --quiet < $(ECO1_PATCH)
	cd $(ECO1_STAGE) && find rtl tb -type f | while read -r file; do \
	  mkdir -p $(ECO1_SRC)/$$(dirname $$file); \
	  cmp -s $$file $(ECO1_SRC)/$$file || cp $$file $(ECO1_SRC)/$$file; \
	done
	touch $@
endif

eco1-sources: $(ECO1_SRC)/.patched

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1_SRC)/.patched ;

# Synthesis of the patched RTL, which sign-off takes as the netlist to prove the ECO against
$(ECO1_NETLIST): $(ECO1_RTL) tools/synth.tcl constraints/orpine_sf.sdc
	mkdir -p $(ECO1_SYNTH)
	@echo "synth: patched orpine_sf, log in $(ECO1_SYNTH)/synth.log"
	gatesyn --run-record $(ECO1_SYNTH)/synth.run.json tools/synth.tcl out=$(ECO1_SYNTH) "vt=$(SYNTH_FLAVORS)" \
	    "sources=$(ECO1_RTL)" > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -n 40 $(ECO1_SYNTH)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(ECO1_SYNTH)/synth.log || true

eco1-synth: $(ECO1_NETLIST)

# Every run of the patched bench on the patched RTL
eco1-sim: $(ECO1_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_SOURCES="$(ECO1_BENCH) $(ECO1_RTL)" SIM_BUILD=$(ECO1_ROOT)/sim \
	  SIM_RUNS="$(SIM_RUNS) test=defeature"

# ECO on the release 1.0 routed database
# The hand-off's own make reads the ECO layout through the release 1.0 rules, so these rules stay out of it.
ifneq ($(LAYOUT_TOP_LEVEL),)
# The ECO reads the final database of release 1.0 and writes the routed database that the finish stage takes, so
# the final reports, netlist and GDS of release 1.1 are made as those of release 1.0 were.
$(ECO1_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/6_final.def $(call content,$(ECO1_SCRIPT)) $(call content,$(LAYOUT_SDC))
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $@
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_SCRIPT) RUN_LOG_NAME_STEM=eco1 POST_CTS_SDC_FILE=$(LAYOUT_SDC) \
	  ECO_INPUT=$(LAYOUT_RESULTS)/6_final.odb ECO_OUTPUT=5_route.odb ECO1_CHAINS_IN=$(LAYOUT_RESULTS)/scan_chains.txt
	@grep -E '^ECO1: ' $(ECO1_LOGS)/eco1.log | grep -vE '^ECO1: (routed  |placed )' || true
	@test -s $@ || { echo "ECO 1 wrote no database, see $(ECO1_LOGS)/eco1.log"; tail -20 $(ECO1_LOGS)/eco1.log; exit 1; }

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/5_route.odb $(call content,$(LAYOUT_FLOW)/hooks/pre_final_report.tcl)
	$(ECO1_ORFS) do-finish

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	$(ECO1_ORFS) do-gds

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.def ;

# Final netlist again, without taps and fill, after the GDS as for release 1.0
$(ECO1_FINAL_NETLIST): $(ECO1_RESULTS)/6_final.def $(call content,$(LAYOUT_ROOT)/scripts/write_netlist.tcl) \
  | $(ECO1_RESULTS)/6_final.gds
	$(ECO1_ORFS) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_6_final \
	  NETLIST_STAGE=6_final
	@grep -q '^Netlist: ' $(ECO1_LOGS)/netlist_6_final.log \
	  || { echo "final netlist: not written, see $(ECO1_LOGS)/netlist_6_final.log"; exit 1; }
	@mkdir -p $(@D)
	touch $@

# Text views of the hand-off, after every flow step in the ECO's folder
$(ECO1_HANDOFF_TEXT) &: $(ECO1_FINAL_NETLIST) $(HANDOFF_MACRO_LIB) FORCE
	$(ECO1_HANDOFF_MAKE) handoff-text
endif

eco1-layout: $(ECO1_RESULTS)/6_final.def
eco1-gds: $(ECO1_RESULTS)/6_final.gds
eco1-final-netlist: $(ECO1_FINAL_NETLIST)

# ECO netlist against the patched RTL
eco1-equivalence: $(ECO1_FINAL_NETLIST) $(ECO1_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO1_RESULTS)/6_final.v SYNTH_SOURCES="$(ECO1_RTL)" \
	  EQ_STAGES=$(ECO1_SYNTH)/stages

# Own checks on the ECO layout
ECO1_CHECK_VARS = CHECK_RESULTS=$(ECO1_RESULTS) CHECK_WORK=$(ECO1_ROOT)/checks CHECK_IR=$(ECO1_SIGNOFF)/ir CHECK_PARASITICS=$(ECO1_SIGNOFF)/parasitics \
  SIM_NETLIST=$(ECO1_RESULTS)/6_final.v SIM_NETLIST_BUILD=$(ECO1_ROOT)/tb/netlist SIM_BENCH="$(ECO1_BENCH)"
ECO1_CHECKS = floorplan-final scan-shift sim-four-state-netlist clock-skew ir-map slvt-share

eco1-checks: $(ECO1_BENCH) $(ECO1_FINAL_NETLIST)
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $(ECO1_CHECKS)

# Sign-off of the ECO, then the own checks on the same layout
# The frozen check starts from release 1.0's final layout. The files are those that the configuration names and the
# own checks read.
eco1-signoff: $(ECO1_RTL) $(ECO1_BENCH) $(ECO1_NETLIST) $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_NETLIST) \
  $(LAYOUT_RESULTS)/6_final.def $(HANDOFF_MACRO_LIB) $(ECO1_HANDOFF_TEXT)
	SIGNOFF_CONFIG=$(ECO1_CONFIG) SIGNOFF_WORK=$(ECO1_ROOT)/checks SIGNOFF_CHECKS="$(ECO1_CHECKS)" \
	  SIGNOFF_CHECK_VARS='$(ECO1_CHECK_VARS)' bash scripts/sign_off.sh -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hand-off views of release 1.1
# The layout is made by the targets above, so the hand-off's own make takes it as it is. The text views equal
# those of release 1.0 and are compared with the ones committed in handoff/.
# The whole hand-off follows the text views, so that two hand-off makes never share its folder.
ECO1_HANDOFF_MAKE = $(MAKE) --no-print-directory -o $(ECO1_RESULTS)/6_final.def -o $(ECO1_RESULTS)/6_final.gds \
  -o $(ECO1_RESULTS)/5_route.odb LAYOUT_WORK=$(ECO1_WORK) HANDOFF=$(ECO1_HANDOFF) HANDOFF_SIGNOFF=$(ECO1_SIGNOFF)

eco1-handoff: $(ECO1_HANDOFF_TEXT) $(ECO1_FINAL_NETLIST)
	$(ECO1_HANDOFF_MAKE) handoff

eco1-handoff-text: $(ECO1_HANDOFF_TEXT)

# Source checks of the patched design, for every landing
eco1-ci: views eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1-ci -j 8

# The defeature run against deliberately broken RTL
eco1-probes: eco1-sources
	bash tests/cases/defeature_probes.sh
