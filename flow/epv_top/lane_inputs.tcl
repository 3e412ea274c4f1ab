# Earliest change at each lane input against the lane's mean clock arrival, at the fast corner
#
# The lane's constraints give every input but scan_in a minimum input delay of 15 ps after the lane's
# mean clock arrival, and the lane repaired its hold only that far (doc/budgets.rst, design review
# R23). The top's hold check against the lane's view covers the budget through the view's input hold
# times; this reports both that slack and the earliest change itself, which must be 15 ps or more.
source $::env(PROJECT_ROOT)/flow/epv_top/view_insertion.tcl
proc lane_input_report {} {
  set block [ord::get_db_block]
  set worst_margin 1e9
  set worst_slack 1e9
  set worst_pin ""
  set count 0
  set under 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cipher_lane"} {
      continue
    }
    set name [$inst getName]
    lassign [view_insertion cipher_lane fast] inner_min inner_max
    set vertex [lindex [[sta::get_port_pin_error pin $name/clk] vertices] 0]
    set clock [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk fast]]
    set mean [expr {$clock + ($inner_min + $inner_max) / 2.0}]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {^(clk|scan_in)} $pin_name]} {
        continue
      }
      set path [lindex [find_timing_paths -to [get_pins $name/$pin_name] -path_delay min -corner fast] 0]
      if {$path eq ""} {
        continue
      }
      incr count
      # path properties are in the session's units already
      set margin [expr {[get_property [lindex [get_property $path points] end] arrival] - $mean}]
      set slack [get_property $path slack]
      if {$margin < 15.0} {
        incr under
      }
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst_pin $name/$pin_name
      }
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
  }
  utl::info FLW 989 [format "lane inputs: %d timed, earliest change %.1f ps after the lane's mean clock (%s), %d under 15 ps; worst hold slack against the view %.1f ps (fast corner)" \
    $count $worst_margin $worst_pin $under $worst_slack]
}
# a report: its failure must not stop the stage
if {[catch lane_input_report message]} {
  utl::warn FLW 989 "lane inputs: not reported: $message"
}
