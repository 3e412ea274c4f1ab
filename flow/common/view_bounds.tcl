# arrivals and slacks at a partition's outputs at one corner, in the session that its views are written
# in (view_session.tcl): the views' clock-to-output arcs are the latest arrivals, and
# flow/common/bounded_views.py shifts them by these figures. One line a port and edge:
#   port edge arrival_min arrival_max slack_min slack_max  (ps; INF where the SDC gives no bound)
# with the slacks counted from the clock pin, and the mean clock arrival at the registers in the header
source $::env(PROJECT_ROOT)/flow/common/view_session.tcl

proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

set out $::env(VIEW_BOUNDS)
set stream [open $out.tmp w]
puts $stream "# level $::env(LEVEL) corner $corner odb $::env(LEVEL_ODB) sdc $::env(LEVEL_SDC)"
# The SDC was read with no tree built (::clock_tree_built unset), so its budgets count from the clock
# pin, and the slacks below do too; the budgets count from the mean arrival at the registers, which
# is written here for bounded_views.py.
puts $stream "# mean [format %.3f [mean_clock_arrival clk]]"
set count 0
# the latest or earliest path to a port's edge: its arrival and slack
proc path_figures {port edge kind} {
  set paths [find_timing_paths -${edge}_to $port -path_delay $kind -group_path_count 1 -unconstrained]
  if {![llength $paths]} {
    return {INF INF}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  return [list [figure $arrival] [figure [get_property $path slack]]]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    lassign [path_figures $port $edge min] arrival_min slack_min
    lassign [path_figures $port $edge max] arrival_max slack_max
    # an output that no register reaches, or one held by case analysis, has no arc to shift
    puts $stream [join [list $name $edge $arrival_min $arrival_max $slack_min $slack_max] \t]
    if {$arrival_min ne "INF" && $arrival_max ne "INF"} {
      incr count
    }
  }
}
close $stream
file rename -force $out.tmp $out
puts "VIEW-BOUNDS $::env(LEVEL) $corner: $count output edges with arrivals, written to $out"
