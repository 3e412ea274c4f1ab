source $::env(PROJECT_ROOT)/flow/epv_top/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/common/enable_buffers.tcl

# port budgets now count from the built tree's mean arrival, so the SDC is read again before repair,
# after the estimate: the register nearest the mean is chosen on the parasitics that the session holds
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LEVEL_SDC)
repair_timing_helper -setup

# The gated and ungated registers meet the same mean at both corners (within 1 ps on the first
# route's tree); what needed 5,450 hold buffers there were the shift links between different gates'
# subtrees, which scan_stitch.tcl now avoids. The repairer can still spend its allowance without gain
# on endpoints it cannot mend, so it is stopped after 1,600 rounds.
repair_timing_helper -hold -max_iterations 1600

# endpoints that the repairer left, each delayed by BUFx2 stages at its own pin while its setup
# slack allows
global hold_serial hold_master
set hold_serial 0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc delay_load {iterm count} {
  global hold_master hold_serial
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [odb::dbInst_create $block $hold_master hold_stage_[incr hold_serial]]
    set output [odb::dbNet_create $block hold_stage_${hold_serial}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_property $path endpoint] [get_property $path slack]
  }
  set fixes {}
  foreach {pin slack} $endpoints {
    set count [expr {int(ceil((4.0 - $slack) / 7.0))}]
    if {[get_property $pin slack_max] >= 25.0 * $count + 20.0} {
      lappend fixes [sta::sta_to_db_pin $pin] $count
    }
  }
  foreach {iterm count} $fixes {
    delay_load $iterm $count
  }
  set delayed [expr {[llength $fixes] / 2}]
  utl::info FLW 987 "hold: $delayed endpoints delayed at their pins"
  if {!$delayed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the lane inputs' 15 ps minimum delay (design review R23)
source $::env(PROJECT_ROOT)/flow/epv_top/lane_inputs.tcl
