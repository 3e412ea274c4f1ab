# parasitics of the routed database for an ECO round (ECO_SPEF), in a session that writes no database,
# and the round's check on them: setup at the slow corner, hold at the fast one, and the slew and
# capacitance limits, in the flow's own setting. ECO_STATUS gets one line, "met" or "open" and the
# figures, which decides whether another round runs (eco_rounds in mk/flow_common.mk).
#
# With ECO_GUIDES, a global route of every net follows for the repair's estimates (eco.tcl), written
# as a guide file. The routed database's own guides miss pins on nets that earlier steps changed, and
# the repair stopped on them (RSZ-0074), while the global router skips every net that has a wire: the
# wires are taken out in this session only, which writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set state [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 ? "met" : "open"}]
set line [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance violations" \
  $state $setup [total_negative_slack -max] $hold [total_negative_slack -min] $slews $caps]
utl::info FLW 978 "eco check: $line"
set stream [open $::env(ECO_STATUS) w]
puts $stream $line
close $stream

if {[env_var_exists_and_non_empty ECO_GUIDES]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[env_var_exists_and_non_empty ECO_ROUTE_TCL]} {
    source $::env(ECO_ROUTE_TCL)
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  write_guides $::env(ECO_GUIDES)
}
