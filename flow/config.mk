# ORFS design configuration for pamplonita on asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = pamplonita
export DESIGN_NICKNAME = pamplonita
export PLATFORM = asap7

# Design sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/pamplonita_func.sdc

# The flow unsets SDC_FILE after synthesis, so the clock tree hook finds the constraints here.
export PAMPLONITA_SDC = $(SDC_FILE)
export PAMPLONITA_SDC_DIR = $(FLOW_DIR)/constraints
export PAMPLONITA_FLOW_DIR = $(FLOW_DIR)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register files have no layout, so the merge keeps them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Corners
# LVT comes first, so flops and clock buffers are LVT. RVT must stay in, for the clock gate cells that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, and the stages after it time both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Adders are left to the flow's timing-driven ABC run instead of the stock full-adder map and synth's own ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# DONT_USE_CELLS is passed on make's command line (see the Makefile), because the platform overwrites it here.

# Floorplan
# The outline is fixed: release 1.2's die of 183.924 x 141.480 um with a core margin of 1.08 um, so that the
# macro and pin positions, which follow from the core, stay as they were. The starting utilisation, with and
# without the spare-cell field, is reported by flow/spare_field.tcl.
export DIE_AREA = 0 0 183.924 141.48
export CORE_AREA = 1.08 1.08 182.844 140.4

# Macros and pins are placed in the footprint hook, so the flow's own pin placement is skipped.
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# A keep-out of four rows around each macro, for pin access and the grid. The hold buffers go just outside it.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Spare-cell field, placed and FIXED at the end of the floorplan stage, before global placement
export POST_PDN_TCL = $(FLOW_DIR)/spare_field.tcl

# Placement
# Just above the starting utilisation, so that logic spreads over the core and leaves room at the macro pins.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Clock tree
# Timing repair runs in the hook, after the SDC is read again with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_WIRE_BUFFER = BUFx8_ASAP7_75t_L

# Hold margins by stage and class (flow/hold_repair.tcl)
# Each is the 99th percentile of the amount by which the flow's hold slack at global route exceeded
# sign-off's on run 11, by class, plus the ECO's hold target (runs, timing correlation). Registers and
# SRAMs keep 15 ps. Port inputs need less once each stage picks its own reference register, and a scan step
# between flops of one clock leaf shares its whole clock path. The paths from the scan_in ports to the chains'
# first flops are a class of their own, at 25 ps: the specification's 8 ps plus the largest gap between the
# flow's hold at global route and sign-off's on those nine paths, 11.6 ps on chain 6 in run 25's trial route
# (runs, scan-input correlation), needs 19.6 ps. A build at 20 ps left ten pins of one stream-band net up to
# 3 ps over sign-off's 320 ps slew limit, which the swap-only ECO can't mend; the trial's 25 ps passed.
export HOLD_SLACK_MARGIN = 15
export PORT_HOLD_SLACK_MARGIN = 11
export SCAN_HOLD_SLACK_MARGIN = 10
export SCAN_IN_HOLD_SLACK_MARGIN = 25
export GRT_HOLD_SLACK_MARGIN = 15
export GRT_PORT_HOLD_SLACK_MARGIN = 11
export GRT_SCAN_HOLD_SLACK_MARGIN = 10
export GRT_SCAN_IN_HOLD_SLACK_MARGIN = 25
export HOLD_PORT_INPUTS = fast_t* slow_t* pos_tready mig_in_* mig_out_credit ring_in_*
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Setup is repaired with 10 ps to spare and slew with 20%, since in run 06 the extracted wires left two
# setup endpoints at -12.6 ps and 17 pins over the 320 ps slew limit after a repair to 0 ps and 0%.
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# The stock metrics reports cost time at every stage, and sign-off measures what matters.
export SKIP_REPORT_METRICS = 1
