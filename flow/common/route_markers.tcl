# POST_DETAIL_ROUTE_TCL of the slot cache and the top: when the detailed route ends its passes with
# markers left, the signal nets that the markers name lose their wires and the router is called once
# more on the routed database, with the same arguments. Every other wire is kept, so the router's first
# pass routes those nets alone, from their global route guides, and the passes after it search and
# repair around what is left, as the stock step does after an antenna repair.
#
# clean_4's slot cache ended its ECO round's route with two spacing markers after the ten passes, an M2
# wire of g_data[6]'s read data bit 22 at its SRAM pin and an M3 wire beside a VDD strap; the sign-off
# command failed it on routing alone. Called again with every wire kept, the router left both markers;
# with the two nets' wires taken out first it cleared the one at the SRAM pin and left the one beside
# the strap (runs/route_markers_1.rst). The markers are counted in the router's own report
# (-output_drc); a report that can't be read stops the step.
proc route_marker_report {report} {
  if {![file readable $report]} {
    utl::error FLW 981 "route markers: no detailed route report $report"
  }
  set stream [open $report r]
  set count 0
  set nets {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach src [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $src]} {
          lappend nets [string range $src 4 end]
        }
      }
    }
  }
  close $stream
  return [list $count [lsort -unique $nets]]
}

lassign [route_marker_report $::env(REPORTS_DIR)/5_route_drc.rpt] markers names
utl::info FLW 982 "route markers: $markers after the detailed route"
if {$markers > 0} {
  set block [ord::get_db_block]
  set taken {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "route markers: net $name of the route report is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend taken $name
  }
  utl::info FLW 985 "route markers: wires taken out for [llength $taken] nets: [join $taken {, }]"
  log_cmd detailed_route {*}$::all_args
  lassign [route_marker_report $::env(REPORTS_DIR)/5_route_drc.rpt] markers names
  utl::info FLW 983 "route markers: $markers after the nets were routed again"
}
