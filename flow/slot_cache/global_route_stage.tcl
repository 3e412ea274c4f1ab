# Global route of the built tree in one call, then a setup repair on its parasitics with one
# incremental route (global_route_repair.tcl). The stock stage's incremental routes stopped on the
# overflow that is left for the detailed router; this one allows it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup repair on the router's parasitics, with an incremental route that leaves its overflow too
source $::env(PROJECT_ROOT)/flow/slot_cache/global_route_repair.tcl

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
