# The stock stage repairs after the first global route and routes the changed nets again
# incrementally, and stops on any overflow that this leaves, which no later pass clears: in
# the top's first build after the register-block repair, the 48 slew buffers left one M4
# overflow after the incremental route, where the full route had ended clean. The same
# repairs are made here instead, their incremental routes may end congested, and the whole
# top is then routed again with the stage's congestion iterations, which stops on overflow.

# slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# setup and hold
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# whole top again
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(TOP_FLOW_DIR)/clock_pin_guide.tcl
