# The stock script routes again after its power recovery without -allow_congestion, and stops there
# (GRT-0116) on any overflow, so the top routes globally here; its overflow is judged from the report
# before the detailed router is started.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# A clock gate's enable is checked against the gate's own clock, which runs ahead of its registers by
# the gated subtree, and the placer sets a gate by its registers. The page-in steering's second gate
# stood 107 um from its enable logic, driven by an AOI21x1 (272 ps of slew), and missed by 64 ps after
# repair, which sizes but does not buffer that net. A gate whose enable driver is over 40 um away gets
# a BUFx6f beside the driver (+1.9 ps on that path in trial).
set block [ord::get_db_block]
set enable_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set from [$driver getBBox]
  set to [$inst getBBox]
  if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) < [$block micronsToDbu 40.0]} {
    continue
  }
  set buffer [odb::dbInst_create $block $enable_master [$inst getName]_ena_buf]
  set output [odb::dbNet_create $block [$inst getName]_ena_buf_out]
  $enable disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $enable connect $output
  $buffer setLocation [$from xMin] [$from yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 991 "enable: $buffered clock gate enables over 40 um buffered at their drivers"
detailed_placement

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold are repaired once more on the global route's parasitics, and the nets that the repair
# and legalisation touched are routed again. The first route skipped this because hold repair took
# thousands of buffers; after the tree it now takes a few hundred.
set_dont_use $::env(DONT_USE_CELLS)
# the repair runs outside an incremental route (inside one, or after one, it stops at EST-0104), as in
# the stock step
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
