export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = cqm_top
export DESIGN_NICKNAME = cqm_top

# design: cqm_bank is a black box, and its Liberty views stand for it in timing; the SRAM
# views only let the bank's RTL elaborate up to that boundary
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_BLACKBOXES = cqm_bank
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_blackbox.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SDC_FILE = $(PROJECT_ROOT)/constraints/cqm_top.func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# bank views
BANK_VIEWS ?= $(PROJECT_ROOT)/build/cqm_bank/results/asap7/cqm_bank/base
export ADDITIONAL_LEFS = $(BANK_VIEWS)/cqm_bank.lef
export ADDITIONAL_GDS = $(BANK_VIEWS)/cqm_bank.gds

# corners: synthesis maps at the slow one, the back end repairs at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/cqm_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/cqm_bank_fast.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: the L outline, with the southeast notch left to the fabric transmit block
export DIE_AREA = 0 0 327 0 327 146 545 146 545 325 0 325
export CORE_AREA = 1.026 0 325.998 0 325.998 147.15 543.996 147.15 543.996 324.81 1.026 324.81
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export UPPER_CHANNEL = 10.0
export LOWER_CHANNEL = 8.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/spine.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.0
# rows end 2.16 um from the banks, so that nets into bank pins have room to turn below the
# pin edge (1.08 um left 14 router shorts into the upper banks in top run 6)
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_trim.tcl

# scan: synchronizer stages stay plain flip-flops
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export SCAN_ENABLE_PORT = scan_en
export SCAN_SKIP_INSTANCES = *u_request_sync.* *u_done_sync.*

# routing layers; M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# cells that the placer pulls toward the north pins over the upper banks come back to the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 170}

# scan: four clk chains on scan_in[3:0] and the reg_clk chain on scan_in[4], stitched by
# placement after global placement; the banks' chains go straight to their own ports
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_DOMAINS = clk 4 reg_clk 1
export SCAN_BAND_UM = 2.16
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/report_place_summary.tcl

# clock tree: a root buffer at the middle of the spine, the register tree from it, and a
# chain of equal stages from it to each bank's clock pin, balanced against the insertion
# delay in the bank's timing view
export CTS_DETACH_MASTERS = cqm_bank
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_TAP_STAGES = 4
export CTS_BALANCE_TOLERANCE_PS = 10
# a leaf buffer whose farthest flip-flop lies further than this is split in two (clock_trunk.tcl)
export CTS_LEAF_REACH_UM = 50
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 20
# the flow repairs slew to 20% under the limit: a credit spine output toward bank 7 read
# 375 ps after routing against 320 in run 5b, which global routing had put under 288
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_root.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# the repairs after global routing are the project's (flow/top/grt_repair.tcl), which also
# guides the clk pin's net
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# eco on the routed top: the margins cover the estimated parasitics of the nets that the
# eco makes, since every other net keeps its extracted parasitics
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 5
# hold by threshold-voltage swaps first, which need no route (flow/top/eco_vt_swap.tcl)
export ECO_VT_SWAP = 1

# final report: the static drop is analysed by the sign-off from the bump sites, so the
# flow's own analysis, fed from every top strap, is left out
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_summary.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
