# pamplonita: RTL to GDS on OpenROAD-flow-scripts (asap7) and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
VIEWS ?= build/views
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS in a design configuration, so it is given on make's command line.
# DFFHQx4 has no scan twin; the rest is the platform's own list.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_WORK = $(abspath $(FLOW_BUILD))
# RESULTS_VARIANT = eco points the checks and views at the ECO's layout
RESULTS_VARIANT ?= base
RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/$(RESULTS_VARIANT)
ORFS = mkdir -p $(FLOW_WORK) && TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_WORK) \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

SIGNOFF_CONFIG = signoff/pamplonita.toml

# Scripts that make signoff runs after the sign-off command, each from the project's root
SIGNOFF_SCRIPTS = check-reset-x-netlist check-scan check-physical

.PHONY: synth floorplan place cts route final views eco ci-place early floorplan-check floorplan-check-selftest model bench signoff clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Hand-off views
# Each Liberty view is written in a session of its own, since one session with both corners gives the
# fast view the slow clock-to-output. flow/views.tcl reads the functional SDC without its driving cells.
# Once a final GDS exists, the views are written from that layout and `final` is skipped, because ORFS would
# merge the GDS again on every call and redo any stage older than its sources. Run make final to rebuild it.
views: $(if $(wildcard $(RESULTS)/6_final.gds),,final)
	mkdir -p $(VIEWS)
	$(ORFS) FLOW_VARIANT=$(RESULTS_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow \
	  VIEWS_LIB=$(abspath $(VIEWS))/pamplonita_ss.lib VIEWS_LEF=$(abspath $(VIEWS))/pamplonita.lef
	$(ORFS) FLOW_VARIANT=$(RESULTS_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast \
	  VIEWS_LIB=$(abspath $(VIEWS))/pamplonita_ff.lib VIEWS_LEF=$(abspath $(VIEWS))/pamplonita.lef
	cp $(RESULTS)/6_final.gds $(VIEWS)/pamplonita.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pamplonita.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/pamplonita.spef
	cp flow/constraints/pamplonita_func.sdc flow/constraints/pamplonita_shift.sdc $(VIEWS)/

# Timing ECO on the routed block
# Threshold-voltage swaps against the last sign-off run's misses, timed from its parasitics and effective
# constraints, one corner a session: setup at SS, hold at FF, and setup again. The result is the flow
# variant eco, with its own final report, netlist, SPEF and GDS.
ECO_BASE = $(FLOW_WORK)/results/asap7/pamplonita/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/eco
ECO_SIGNOFF ?= build/signoff/pamplonita
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/2_floorplan.odb $(ECO_BASE)/scan_chains.txt $(ECO_RESULTS)/
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_setup CORNERS=slow ECO_STEP=setup \
	  ECO_IN=$(ECO_BASE)/6_final.odb ECO_OUT=$(ECO_RESULTS)/eco_1_setup.odb \
	  ECO_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef ECO_SDC=$(abspath $(ECO_SIGNOFF))/timing/func/SS/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_2_hold CORNERS=fast ECO_STEP=hold \
	  ECO_IN=$(ECO_RESULTS)/eco_1_setup.odb ECO_OUT=$(ECO_RESULTS)/eco_2_hold.odb \
	  ECO_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/FF.spef ECO_SDC=$(abspath $(ECO_SIGNOFF))/timing/func/FF/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_3_setup CORNERS=slow ECO_STEP=setup \
	  ECO_IN=$(ECO_RESULTS)/eco_2_hold.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef ECO_SDC=$(abspath $(ECO_SIGNOFF))/timing/func/SS/effective.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Continuous integration
# The placement stage ends in flow/place_checks.tcl, which stops the flow on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or a supply pin on no net.
ci-place:
	rm -rf $(FLOW_WORK)
	$(ORFS) place

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/results/asap7/pamplonita/base/3_place.odb

floorplan-check:
	ODB=$(RESULTS)/3_place.odb CONFIG=flow/config.mk CHAINS=$(RESULTS)/scan_chains.txt \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# A copy of the placed database with one macro turned by 90 degrees and one pin moved to the wrong edge.
# The check must fail on it, for both.
floorplan-check-selftest:
	mkdir -p $(FLOW_BUILD)/selftest
	ODB=$(RESULTS)/3_place.odb SPOILED=$(FLOW_BUILD)/selftest/spoiled.odb \
	  openroad -no_init -exit -threads 1 scripts/spoil_floorplan.tcl > $(FLOW_BUILD)/selftest/spoil.log 2>&1
	if ODB=$(FLOW_BUILD)/selftest/spoiled.odb CONFIG=flow/config.mk CHAINS=$(RESULTS)/scan_chains.txt \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > $(FLOW_BUILD)/selftest/check.log 2>&1; then \
	  cat $(FLOW_BUILD)/selftest/check.log; echo "the floorplan check passed a spoiled database"; exit 1; \
	fi
	grep "FAIL" $(FLOW_BUILD)/selftest/check.log
	grep -q "FAIL: .* is R90, not rotated" $(FLOW_BUILD)/selftest/check.log
	grep -q "FAIL: .*fast_tdata.0. on the east edge" $(FLOW_BUILD)/selftest/check.log
	echo "the floorplan check failed the spoiled database, as it must"

# Placeholders for the formal models and the bench
model:
	$(MAKE) -C formal

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Full sign-off from a clean build
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS)
	$(MAKE) views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; $(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)

# The project's own checks, beyond what the sign-off command measures
.PHONY: check-reset-x check-reset-x-netlist check-scan check-physical selftest-scripts

check-reset-x:
	scripts/reset_x_check rtl

check-reset-x-netlist:
	scripts/reset_x_check netlist $(RESULTS)/6_final.v

check-scan:
	scripts/scan_shift_check $(RESULTS)/6_final.v

# Clock slew, skew and insertion in both modes, from their SDCs
check-physical:
	PHYSICAL_SDC="func=flow/constraints/pamplonita_func.sdc shift=flow/constraints/pamplonita_shift.sdc" \
	  scripts/physical_targets $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef

selftest-scripts:
	scripts/reset_x_check selftest
	scripts/scan_shift_check selftest
	scripts/physical_targets selftest
