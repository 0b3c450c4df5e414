# pamplonita: RTL to GDS on OpenROAD-flow-scripts (asap7) and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
VIEWS ?= build/views
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS in a design configuration, so it is given on make's command line.
# It is the platform's own list with the HB delay cells freed for hold repair, where one HB cell stands in
# for two or three BUFx2, and with DFFHQx4, which has no scan twin.
XP_CELLS := A2O1A1*xp* AOI*xp* HAxp5 INVxp* MAJIxp5 NAND*xp* NOR*xp* O2A1O1I*xp* OAI*xp* XNOR2xp5 XOR2xp5
DONT_USE_CELLS := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_WORK = $(abspath $(FLOW_BUILD))
# The flow routes the block as variant base, and the timing ECO writes the final layout as variant eco.
# The views and the checks read the final layout unless told otherwise.
RESULTS_VARIANT ?= eco
RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/$(RESULTS_VARIANT)
ROUTED = $(FLOW_WORK)/results/asap7/pamplonita/base
ORFS = mkdir -p $(FLOW_WORK) && TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_WORK) \
  -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

SIGNOFF_CONFIG = signoff/pamplonita.toml

# Scripts that make signoff runs after the sign-off command, each from the project's root
SIGNOFF_SCRIPTS = check-reset-x-netlist check-scan check-physical check-views

.PHONY: synth floorplan place cts route final views routed-timing eco ci-place early floorplan-check floorplan-check-selftest model bench signoff clean-flow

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
# The SDC views stand alone: every port delay is resolved on the final tree, the maximum at SS and the
# minimum at FF, in one session a mode and corner. All views are written from the final layout that make
# signoff builds, through ORFS's run target, because its stage targets would merge the GDS again and redo
# any stage older than its sources.
VIEWS_WORK = $(FLOW_WORK)/objects/asap7/pamplonita/$(RESULTS_VARIANT)/views
VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(RESULTS_VARIANT) run
views:
	test -s $(RESULTS)/6_final.gds || { echo "views: no final layout in $(RESULTS); make signoff builds it"; exit 1; }
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow \
	  VIEWS_LIB=$(abspath $(VIEWS))/pamplonita_ss.lib VIEWS_LEF=$(abspath $(VIEWS))/pamplonita.lef
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast \
	  VIEWS_LIB=$(abspath $(VIEWS))/pamplonita_ff.lib
	for mode in func shift; do for corner in slow fast; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner CORNERS=$$corner \
	    VIEWS_SDC=$(CURDIR)/flow/constraints/pamplonita_$$mode.sdc VIEWS_RECORD=$(VIEWS_WORK)/$${mode}_$$corner.tcl || exit 1; \
	done; done
	cp $(RESULTS)/6_final.gds $(VIEWS)/pamplonita.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pamplonita.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/pamplonita.spef
	for mode in func shift; do \
	  tclsh flow/views_sdc_write.tcl flow/constraints/pamplonita_$$mode.sdc $(VIEWS_WORK)/$${mode}_slow.tcl \
	    $(VIEWS_WORK)/$${mode}_fast.tcl $(VIEWS)/pamplonita.v $(RESULTS_VARIANT) $(VIEWS)/pamplonita_$$mode.sdc || exit 1; \
	done

# The views read back as the chip level reads them
check-views:
	scripts/views_check $(VIEWS)

# Timing of the routed block
# Sign-off's timing group on the routed layout gives the ECO its extraction and effective constraints.
# Its verdict is not read here, but the files must be there.
ROUTED_SIGNOFF ?= build/signoff/routed
routed-timing:
	signoff run $(SIGNOFF_CONFIG) -D variant=base --only timing -j $(NUM_CORES) --out $(ROUTED_SIGNOFF) || true
	for file in parasitics/SS.spef parasitics/FF.spef timing/func/SS/effective.sdc timing/func/FF/effective.sdc \
	    timing/shift/FF/effective.sdc; do \
	  test -s $(ROUTED_SIGNOFF)/$$file || { echo "routed-timing: $(ROUTED_SIGNOFF)/$$file is missing"; exit 1; }; \
	done

# Timing ECO on the routed block
# Threshold-voltage swaps against the routed block's misses, timed from sign-off's parasitics and effective
# constraints, one corner a session: port registers' leaf clock buffers at SS, setup at SS, hold at FF in
# both modes, and setup again. The result is the flow variant eco, with its own final report, netlist,
# SPEF and GDS.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/eco
ECO_TIMING = $(abspath $(ROUTED_SIGNOFF))
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTED)/1_2_yosys.v $(ROUTED)/2_floorplan.odb $(ROUTED)/scan_chains.txt $(ECO_RESULTS)/
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_0_clock CORNERS=slow ECO_STEP=clock \
	  ECO_IN=$(ROUTED)/6_final.odb ECO_OUT=$(ECO_RESULTS)/eco_0_clock.odb \
	  ECO_SPEF=$(ECO_TIMING)/parasitics/SS.spef ECO_SDC=$(ECO_TIMING)/timing/func/SS/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_setup CORNERS=slow ECO_STEP=setup \
	  ECO_IN=$(ECO_RESULTS)/eco_0_clock.odb ECO_OUT=$(ECO_RESULTS)/eco_1_setup.odb \
	  ECO_SPEF=$(ECO_TIMING)/parasitics/SS.spef ECO_SDC=$(ECO_TIMING)/timing/func/SS/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_2_hold CORNERS=fast ECO_STEP=hold \
	  ECO_IN=$(ECO_RESULTS)/eco_1_setup.odb ECO_OUT=$(ECO_RESULTS)/eco_2_hold.odb \
	  ECO_SPEF=$(ECO_TIMING)/parasitics/FF.spef ECO_SDC=$(ECO_TIMING)/timing/func/FF/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_3_hold_shift CORNERS=fast ECO_STEP=hold \
	  ECO_IN=$(ECO_RESULTS)/eco_2_hold.odb ECO_OUT=$(ECO_RESULTS)/eco_3_hold_shift.odb \
	  ECO_SPEF=$(ECO_TIMING)/parasitics/FF.spef ECO_SDC=$(ECO_TIMING)/timing/shift/FF/effective.sdc
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_4_setup CORNERS=slow ECO_STEP=setup \
	  ECO_IN=$(ECO_RESULTS)/eco_3_hold_shift.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(ECO_TIMING)/parasitics/SS.spef ECO_SDC=$(ECO_TIMING)/timing/func/SS/effective.sdc
	cp $(ROUTED)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Release 1.2: the migration counts, as a functional ECO on release 1.1's final layout
# Release 1.1's sources stay as they are. The RTL, testbench and model changes are patches in eco/, which
# are applied to copies under build/eco/src.
ECO_SOURCES = build/eco/src
ECO_PATCHES = $(wildcard eco/*.patch)
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model tests $(ECO_SOURCES)/
	for patch in eco/rtl.patch eco/tb.patch eco/model.patch; do \
	  if [ -f $$patch ]; then patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; fi; \
	done
	if [ -f eco/model.patch ]; then python3 $(ECO_SOURCES)/model/make_cases.py; fi

# The patched RTL synthesised alone, as flow variant counters: the ECO's reference netlist for equivalence
ECO_VARIANT = counters
ECO_RTL = $(abspath $(ECO_SOURCES))/rtl
.PHONY: eco-synth
eco-synth: eco-sources
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$$(ls $(ECO_RTL)/*.sv | sort | tr '\n' ' ')" synth

# The functional ECO on release 1.1's final layout (flow variant eco), written as flow variant counters
COUNTERS_RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/$(ECO_VARIANT)
COUNTERS_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run
.PHONY: counters
counters:
	test -s $(COUNTERS_RESULTS)/1_2_yosys.v || { echo "counters: make eco-synth first"; exit 1; }
	cp $(ECO_RESULTS)/2_floorplan.odb $(COUNTERS_RESULTS)/
	$(COUNTERS_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_counters.tcl RUN_LOG_NAME_STEM=counters_1_patch \
	  ECO_IN=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  ECO_CHAINS_IN=$(ECO_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(COUNTERS_RESULTS)/scan_chains.txt \
	  ECO_PLACED=$(COUNTERS_RESULTS)/counters_1_placed.odb ECO_OUT=$(COUNTERS_RESULTS)/counters_2_routed.odb

# Timing round on the routed patch, one corner a session, then the final report and GDS. The report
# writes the DEF that the GDS merge reads, so the two run one after the other even under make -j
# (run 23 merged before the DEF existed).
COUNTERS_TIMING = $(COUNTERS_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_counters_timing.tcl
.PHONY: counters-final
counters-final:
	$(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_2_extract CORNERS=slow ECO_STEP=extract ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  ECO_IN=$(COUNTERS_RESULTS)/counters_2_routed.odb ECO_SPEF_OUT=$(COUNTERS_RESULTS)/counters_2_routed.spef
	$(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_3_setup CORNERS=slow ECO_STEP=setup ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  ECO_SPEF=$(COUNTERS_RESULTS)/counters_2_routed.spef ECO_IN=$(COUNTERS_RESULTS)/counters_2_routed.odb ECO_OUT=$(COUNTERS_RESULTS)/counters_3_setup.odb
	$(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_4_hold CORNERS=fast ECO_STEP=hold ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  ECO_SPEF=$(COUNTERS_RESULTS)/counters_2_routed.spef ECO_IN=$(COUNTERS_RESULTS)/counters_3_setup.odb ECO_OUT=$(COUNTERS_RESULTS)/counters_4_hold.odb
	$(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_5_hold_shift CORNERS=fast ECO_STEP=hold \
	  ECO_SDC=$(CURDIR)/flow/constraints/pamplonita_shift.sdc ECO_SPEF=$(COUNTERS_RESULTS)/counters_2_routed.spef \
	  ECO_IN=$(COUNTERS_RESULTS)/counters_4_hold.odb ECO_OUT=$(COUNTERS_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(COUNTERS_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Release 1.1's clock arrivals and the paths from the tapped registers, on the start layout and on the
# ECO's, each extracted by the flow, at SS and FF
.PHONY: counters-report
counters-report:
	for corner in slow fast; do \
	  $(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_report_before_$$corner CORNERS=$$corner ECO_STEP=report \
	    ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_IN=$(ECO_RESULTS)/6_final.odb \
	    ECO_ARRIVALS=$(COUNTERS_RESULTS)/clock_arrivals_$$corner.txt || exit 1; \
	  $(COUNTERS_TIMING) RUN_LOG_NAME_STEM=counters_report_after_$$corner CORNERS=$$corner ECO_STEP=report \
	    ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_IN=$(COUNTERS_RESULTS)/6_final.odb \
	    ECO_BEFORE=$(COUNTERS_RESULTS)/clock_arrivals_$$corner.txt || exit 1; \
	done

# Continuous integration
# The placement stage ends in flow/place_checks.tcl, which stops the flow on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or a supply pin on no net.
ci-place:
	rm -rf $(FLOW_WORK)
	$(ORFS) place

early:
	signoff run $(SIGNOFF_CONFIG) -D variant=base --early $(ROUTED)/3_place.odb

floorplan-check:
	ODB=$(ROUTED)/3_place.odb CONFIG=flow/config.mk CHAINS=$(firstword $(wildcard $(ROUTED)/scan_chains_placed.txt) $(ROUTED)/scan_chains.txt) \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# A copy of the placed database with one macro turned by 90 degrees and one pin moved to the wrong edge.
# The check must fail on it, for both.
floorplan-check-selftest:
	mkdir -p $(FLOW_BUILD)/selftest
	ODB=$(ROUTED)/3_place.odb SPOILED=$(FLOW_BUILD)/selftest/spoiled.odb \
	  openroad -no_init -exit -threads 1 scripts/spoil_floorplan.tcl > $(FLOW_BUILD)/selftest/spoil.log 2>&1
	if ODB=$(FLOW_BUILD)/selftest/spoiled.odb CONFIG=flow/config.mk CHAINS=$(firstword $(wildcard $(ROUTED)/scan_chains_placed.txt) $(ROUTED)/scan_chains.txt) \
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

# Mutant 97 miter, outside CI
.PHONY: mutant97 mutant97-selftest
mutant97:
	formal/mutant97/prove

mutant97-selftest:
	formal/mutant97/prove selftest

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Full sign-off from a clean build
# The flow routes release 1.1's block, sign-off's timing group times it, and the timing ECO mends what is
# left. Release 1.1's views, scripts and sign-off then run beside the functional ECO that adds the
# migration counts on that layout, and the ECO's own views, scripts and sign-off follow. Each sign-off
# verdict is the last line of its own run, and a script that failed is said after both.
COUNTERS_VIEWS = build/views_counters
COUNTERS_CONFIG = signoff/pamplonita_counters.toml
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS) $(COUNTERS_VIEWS) $(ROUTED_SIGNOFF) build/eco build/verdicts
	mkdir -p build/verdicts
	$(MAKE) final
	$(MAKE) routed-timing
	$(MAKE) eco
	$(MAKE) -j 2 signoff-release-1.1 counters-layout
	$(MAKE) -k $(SIGNOFF_SCRIPTS) RESULTS_VARIANT=$(ECO_VARIANT) VIEWS=$(COUNTERS_VIEWS) \
	  || echo "release 1.2: one of $(SIGNOFF_SCRIPTS) failed" >> build/verdicts/scripts
	signoff run $(COUNTERS_CONFIG) -j $(NUM_CORES) --record || echo "release 1.2: SIGNOFF not passed" >> build/verdicts/signoff
	cat build/verdicts/* 2> /dev/null; test -z "$$(cat build/verdicts/* 2> /dev/null)"

.PHONY: signoff-release-1.1 counters-layout
signoff-release-1.1:
	$(MAKE) views
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || echo "release 1.1: one of $(SIGNOFF_SCRIPTS) failed" >> build/verdicts/scripts
	signoff run $(SIGNOFF_CONFIG) -j 6 --record || echo "release 1.1: SIGNOFF not passed" >> build/verdicts/signoff

counters-layout:
	$(MAKE) eco-synth
	$(MAKE) counters
	$(MAKE) counters-final
	$(MAKE) counters-report
	$(MAKE) views RESULTS_VARIANT=$(ECO_VARIANT) VIEWS=$(COUNTERS_VIEWS)

clean-flow:
	rm -rf $(FLOW_WORK)

# The project's own checks, beyond what the sign-off command measures
.PHONY: check-reset-x check-reset-x-netlist check-scan check-physical check-views selftest-scripts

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
	scripts/views_check selftest $(VIEWS)
