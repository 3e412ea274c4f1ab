# parasitics of the routed database for an ECO round (ECO_SPEF), in a session that writes no database,
# and the round's check on them: setup at the slow corner, hold at the fast one, the slew and
# capacitance limits and the level's clock slew limit, in the flow's own setting. ECO_STATUS gets one
# line, "met" or "open" and the figures, which decides whether another round runs (eco_rounds in
# mk/flow_common.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The port budgets count from the register nearest the mean clock arrival, and that register is chosen
# when the SDC is read, on the parasitics the session holds at that moment. The stage's SDC carries the
# choice of an earlier session; read before the extraction, the SDC chose on clock arrivals without any
# wire. On clean_3's top that register sat 14.2 ps before the extracted mean, so this check read +11.8 ps
# at page_out_ready where the sign-off command reads -2.5 ps. The SDC is read here, after the extraction.
source $::env(LEVEL_SDC)
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
# with a clock slew limit (ECO_CLOCK_SLEW, ps at the slow corner), the clock pins over it too
set clock_over 0
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "input" && $slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
      incr clock_over
    }
  }
}
# setup and hold are met with ECO_CHECK_MARGIN ps to spare (1 ps by default): the sign-off command's own
# constraints read clean_1's slot cache hold at -0.8 ps where this check read -0.4 ps
set check_margin [expr {[env_var_exists_and_non_empty ECO_CHECK_MARGIN] ? $::env(ECO_CHECK_MARGIN) : 1.0}]
set state [expr {$setup >= $check_margin && $hold >= $check_margin && $slews == 0 && $caps == 0 && $clock_over == 0 ? "met" : "open"}]
set line [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance violations, %d clock pins over the clock slew limit" \
  $state $setup [total_negative_slack -max] $hold [total_negative_slack -min] $slews $caps $clock_over]
utl::info FLW 978 "eco check: $line"
set stream [open $::env(ECO_STATUS) w]
puts $stream $line
close $stream

