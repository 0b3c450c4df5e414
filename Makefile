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
SIGNOFF_SCRIPTS = check-reset-x-netlist check-scan check-physical check-views check-spare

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

# The views read back as the chip level reads them, and the LEF's pins and outline against release 1.2's,
# so that the chip takes this block in its place
RELEASE_1_2_LEF = views/release_1.2/pamplonita.lef
check-views:
	scripts/views_check $(VIEWS)
	scripts/lef_pins_compare $(RELEASE_1_2_LEF) $(VIEWS)/pamplonita.lef

# A LEF with one pin moved by two tracks must fail the comparison
lef-compare-selftest:
	mkdir -p $(FLOW_BUILD)/selftest
	sed 's/RECT  91.968 141.24 91.992 141.48/RECT  91.920 141.24 91.944 141.48/' $(RELEASE_1_2_LEF) > $(FLOW_BUILD)/selftest/moved_pin.lef
	! cmp -s $(RELEASE_1_2_LEF) $(FLOW_BUILD)/selftest/moved_pin.lef
	if scripts/lef_pins_compare $(RELEASE_1_2_LEF) $(FLOW_BUILD)/selftest/moved_pin.lef; then \
	  echo "the LEF comparison passed a moved pin"; exit 1; fi
	echo "the LEF comparison failed the moved pin, as it must"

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
# Threshold-voltage swaps of data cells against the routed block's misses, timed from sign-off's parasitics
# and effective constraints, one corner a session: setup at SS, hold at FF in both modes, and setup again.
# No clock cell is swapped. The result is the flow variant eco, with its own final report, netlist, SPEF and
# GDS. The report writes the DEF that the GDS merge reads, so the two run one after the other.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pamplonita/eco
ECO_TIMING = $(abspath $(ROUTED_SIGNOFF))
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTED)/1_2_yosys.v $(ROUTED)/2_floorplan.odb $(ROUTED)/scan_chains.txt $(ROUTED)/spare_field.txt $(ECO_RESULTS)/
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_setup CORNERS=slow ECO_STEP=setup \
	  ECO_IN=$(ROUTED)/6_final.odb ECO_OUT=$(ECO_RESULTS)/eco_1_setup.odb \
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
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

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

# The testbench reads its cases from build/eco/src/tests/cases, the folder where release 1.2's patched copy
# of the tree stood, so the cases are copied there first.
BENCH_CASES = build/eco/src/tests/cases
.PHONY: bench-cases
bench-cases:
	rm -rf $(BENCH_CASES)
	mkdir -p $(dir $(BENCH_CASES))
	cp -r tests/cases $(BENCH_CASES)

bench: bench-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Full sign-off from a clean build
# The flow routes the block, sign-off's timing group times it, the timing ECO mends what is left, and the
# views, the project's scripts and sign-off follow. The sign-off verdict is the last line of its own run, and
# a script that failed is said after it.
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS) $(ROUTED_SIGNOFF) build/verdicts
	mkdir -p build/verdicts
	$(MAKE) final
	$(MAKE) routed-timing
	$(MAKE) eco
	$(MAKE) views
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || echo "one of $(SIGNOFF_SCRIPTS) failed" >> build/verdicts/scripts
	$(MAKE) bench-cases
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || echo "SIGNOFF not passed" >> build/verdicts/signoff
	cat build/verdicts/* 2> /dev/null; test -z "$$(cat build/verdicts/* 2> /dev/null)"

clean-flow:
	rm -rf $(FLOW_WORK)

# The project's own checks, beyond what the sign-off command measures
.PHONY: check-reset-x check-reset-x-netlist check-scan check-physical check-views check-spare check-spare-selftest lef-compare-selftest selftest-scripts

check-reset-x:
	scripts/reset_x_check rtl

check-reset-x-netlist:
	scripts/reset_x_check netlist $(RESULTS)/6_final.v

check-scan:
	scripts/scan_shift_check $(RESULTS)/6_final.v

# The spare-cell field on the final layout, and its self-test on the placed block
check-spare:
	DONT_USE_CELLS='$(DONT_USE_CELLS)' scripts/spare_field_check $(RESULTS)/6_final.odb $(RESULTS)/spare_field.txt $(RESULTS)/scan_chains.txt

check-spare-selftest:
	DONT_USE_CELLS='$(DONT_USE_CELLS)' scripts/spare_field_check selftest $(ROUTED)/3_place.odb $(ROUTED)/spare_field.txt \
	  $(firstword $(wildcard $(ROUTED)/scan_chains_placed.txt) $(ROUTED)/scan_chains.txt) placed

# Clock slew, skew and insertion in both modes, from their SDCs
check-physical:
	PHYSICAL_SDC="func=flow/constraints/pamplonita_func.sdc shift=flow/constraints/pamplonita_shift.sdc" \
	  scripts/physical_targets $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef

selftest-scripts:
	scripts/reset_x_check selftest
	scripts/scan_shift_check selftest
	scripts/physical_targets selftest
	scripts/views_check selftest $(VIEWS)
