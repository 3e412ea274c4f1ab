# Setup repair on the global router's parasitics, with an incremental route of the nets it touched.
# The crossings of the south row's SRAM pair and the nets around the full channels are long on the
# router's layers, and the tree's repair at placement could not see them: on one trial the worst
# setup slack went from -363.6 to -22.7 ps. Hold is left to the tree's repair, since the router's
# detours on the clock nets read 100 to 200 ps of skew that placement does not.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/slot_cache/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# slew and load limits on the router's wires first (65 pins over the slew limit in slot_route_3)
repair_design -verbose
# GRT_SETUP_MARGIN (ps, 0 by default) asks the repair for a margin on the router's estimate, which reads
# the lock table's paths about 25 ps above the extraction after the detailed route (-6.9 against
# -32.4 ps on clean_1)
set grt_margin [expr {[env_var_exists_and_non_empty GRT_SETUP_MARGIN] ? $::env(GRT_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $grt_margin -max_passes 2000 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
