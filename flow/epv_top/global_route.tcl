# The stock script routes again after its power recovery without -allow_congestion, and stops there
# (GRT-0116) on any overflow, so the top routes globally here; its overflow is judged from the report
# before the detailed router is started.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/common/enable_buffers.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# the port budgets' reference register, chosen again on the router's parasitics (4_cts.sdc holds the
# tree stage's choice)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold are repaired once more on the global route's parasitics, and the nets that the repair
# and legalisation touched are routed again. The first route skipped this because hold repair took
# thousands of buffers; after the tree it now takes a few hundred.
set_dont_use $::env(DONT_USE_CELLS)
# the repair runs outside an incremental route (inside one, or after one, it stops at EST-0104), as in
# the stock step. Slew and load limits come first: without this step the scan enable's nets kept the
# placement's buffering, and 278 pins (gate and serializer SE pins, up to 510 ps) broke the slew
# limit on the routed top (top_route_4).
repair_design -verbose
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 1600
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
