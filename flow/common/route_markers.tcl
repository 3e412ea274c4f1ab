# POST_DETAIL_ROUTE_TCL of the slot cache and the top: when the detailed route ends its passes with
# markers left, the signal nets that the markers name lose their wires and the router is called once
# more on the routed database, with the same arguments. Every other wire is kept, so the router's first
# pass routes those nets alone, from their global route guides, and the passes after it search and
# repair around what is left, as the stock step does after an antenna repair.
#
# clean_4's slot cache ended its ECO round's route with two spacing markers after the ten passes, an M2
# wire of g_data[6]'s read data bit 22 at its SRAM pin and an M3 wire beside a VDD via stack; the
# sign-off command failed it on routing alone. Called again with every wire kept, the router left both
# markers; with the two nets' wires taken out first it cleared the one at the SRAM pin and left the one
# beside the via stack (runs/route_markers_1.rst). That one is set by the placement: the pin of an
# OAI22x1 stood one row above the VDD rail, 20 nm east of the M3 landing of the stack from the M5 strap,
# and its net reached it on M3 past the landing whichever way it was routed. So where a marker joins a
# supply net and a signal net after that, the signal net's cells within 1 um of it move along their row
# to the nearest free place at least 0.5 um and at most 5 um away (that OAI22x1's row had none within
# 1 um), every net of a moved cell loses its wire, and the router is called a third time. The markers are counted in the router's own report
# (-output_drc); a report that can't be read, or a line in it that can't be parsed, stops the step.
proc route_marker_report {report} {
  if {![file readable $report]} {
    utl::error FLW 981 "route markers: no detailed route report $report"
  }
  set stream [open $report r]
  set markers {}
  set nets {}
  set box {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      if {[llength $markers] > 0 && $box eq ""} {
        utl::error FLW 986 "route markers: a marker without its box in $report"
      }
      lappend markers [list {} {}]
      set box {}
    } elseif {[llength $markers] == 0 && $line ne ""} {
      utl::error FLW 986 "route markers: unparsed line in $report: $line"
    } elseif {[string match "srcs:*" $line]} {
      set names {}
      foreach src [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $src]} {
          lappend names [string range $src 4 end]
        }
      }
      lset markers end 0 $names
    } elseif {[string match "bbox =*" $line]} {
      if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        utl::error FLW 986 "route markers: unparsed line in $report: $line"
      }
      set box [list $x0 $y0 $x1 $y1]
      lset markers end 1 $box
    } elseif {$line ne "" && [llength $markers] > 0 && ![string match "cost*" $line]} {
      utl::error FLW 986 "route markers: unparsed line in $report: $line"
    }
  }
  close $stream
  if {[llength $markers] > 0 && $box eq ""} {
    utl::error FLW 986 "route markers: a marker without its box in $report"
  }
  return $markers
}

proc route_marker_nets {markers} {
  set names {}
  foreach marker $markers {
    lappend names {*}[lindex $marker 0]
  }
  return [lsort -unique $names]
}

# takes the wires of the named signal nets out; returns the names taken
proc route_markers_unwire {block names} {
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
  return $taken
}

proc route_markers_supply {block name} {
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})}]
}

# the nearest free place in the instance's row, at least min_dx and at most max_dx away (database
# units), or "" if there is none
proc route_markers_free_x {block inst min_dx max_dx} {
  set ibox [$inst getBBox]
  set x0 [$ibox xMin]
  set y0 [$ibox yMin]
  set x1 [$ibox xMax]
  set y1 [$ibox yMax]
  set width [expr {$x1 - $x0}]
  set row_box ""
  set site 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $y0 && [$rbox xMin] <= $x0 && [$rbox xMax] >= $x1} {
      set row_box $rbox
      set site [[$row getSite] getWidth]
    }
  }
  if {$row_box eq ""} {
    return ""
  }
  # what stands in the row within reach: other cells, macros and placement blockages
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] > $y0 && [$obox yMin] < $y1 && [$obox xMax] > $x0 - $max_dx && [$obox xMin] < $x1 + $max_dx} {
      lappend taken [list [$obox xMin] [$obox xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
  }
  for {set step [expr {($min_dx + $site - 1) / $site}]} {$step * $site <= $max_dx} {incr step} {
    foreach sign {1 -1} {
      set nx [expr {$x0 + $sign * $step * $site}]
      if {$nx < [$row_box xMin] || $nx + $width > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 1] > $nx && [lindex $span 0] < $nx + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return $nx
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [route_marker_report $report]
utl::info FLW 982 "route markers: [llength $markers] after the detailed route"
if {[llength $markers] > 0} {
  set taken [route_markers_unwire $block [route_marker_nets $markers]]
  utl::info FLW 985 "route markers: wires taken out for [llength $taken] nets: [join $taken {, }]"
  log_cmd detailed_route {*}$::all_args
  set markers [route_marker_report $report]
  utl::info FLW 983 "route markers: [llength $markers] after the nets were routed again"
}
set moved {}
set dbu [$block getDbUnitsPerMicron]
foreach marker $markers {
  lassign $marker names box
  set supplies {}
  foreach name $names {
    if {[route_markers_supply $block $name]} {
      lappend supplies $name
    }
  }
  if {[llength $supplies] == 0} {
    continue
  }
  lassign [lmap v $box {expr {round($v * $dbu)}}] mx0 my0 mx1 my1
  foreach name $names {
    if {$name in $supplies} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$inst isFixed] || [$inst isBlock] || [dict exists $moved [$inst getName]]} {
        continue
      }
      set ibox [$inst getBBox]
      set dx [expr {max([$ibox xMin] - $mx1, $mx0 - [$ibox xMax], 0)}]
      set dy [expr {max([$ibox yMin] - $my1, $my0 - [$ibox yMax], 0)}]
      if {$dx > $dbu || $dy > $dbu} {
        continue
      }
      set nx [route_markers_free_x $block $inst [expr {$dbu / 2}] [expr {5 * $dbu}]]
      if {$nx eq ""} {
        utl::warn FLW 987 "route markers: no free place 0.5 to 5 um away in the row of [$inst getName]"
        continue
      }
      set from [$inst getLocation]
      $inst setLocation $nx [lindex $from 1]
      dict set moved [$inst getName] [format "(%.3f, %.3f) to (%.3f, %.3f)" \
        [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
        [expr {$nx / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}]]
    }
  }
}
if {[dict size $moved] > 0} {
  set nets {}
  foreach name [dict keys $moved] {
    utl::info FLW 988 "route markers: $name moved from [dict get $moved $name]"
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  set taken [route_markers_unwire $block [lsort -unique $nets]]
  utl::info FLW 985 "route markers: wires taken out for [llength $taken] nets: [join $taken {, }]"
  log_cmd detailed_route {*}$::all_args
  set markers [route_marker_report $report]
  utl::info FLW 983 "route markers: [llength $markers] after the moved cells' nets were routed again"
}
