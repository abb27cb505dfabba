BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cqm_bank
export DESIGN_NICKNAME = cqm_bank

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/cqm_bank.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cqm_bank.func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# synthesis maps at the slow corner, the back end repairs at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 100.44 145.26
export CORE_AREA = 0.216 0.27 100.224 144.18
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW_DIR)/pdn_open.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_BAND_UM = 2.16
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/report_place_summary.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Routed and extracted, setup read 16 to 25 ps worse than at global route, so repair aims
# above it. Slews came out up to 4 ps over the 320 ps limit after extraction.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/clock_tree_finish.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/scan_sizes.tcl

# final report
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_summary.tcl
