# Clock gates whose registers stand in channels far apart are split, one gate a group, before the tree.
#
# The top's logic lives in the channels between the four lanes and the slot cache. A gate such as the
# page-in head's drives 144 registers from x = 83 to 306 um and y = 2 to 74 um, partly in the middle
# channel and partly under the slot cache. The tree builder lays an H-tree over that whole region, so
# its branch points fall over the lanes; they are moved off the partitions to the nearest edge, up to
# 100 um from the registers that they drive. In top_route_4 that left single leaf wires of 105.8 ps
# (320 ps of slew at the register), the top's registers from 469 to 632 ps at the slow corner, and the
# flat skew at 163.5 ps.
#
# A gate's registers are split at the widest gap along the longer side of their extent, while that
# extent is over 40 um, the gap over 10 um and each part keeps eight registers or more; a gap over
# 40 um splits off as few as two (four of the page-out output registers stand 100 um from the rest,
# beside their pins, and were clocked 105 ps after the group's mean on the tree database). Each part after
# the first gets a copy of the gate on the same clock, enable and test enable, placed at the register
# nearest the part's centre (a register stands in a channel, where rows are free). The original gate
# keeps the first part and moves to it in the same way. Enables that then run far get repeaters after
# the tree (enable_buffers.tcl).
set block [ord::get_db_block]
# hook scripts are sourced inside a procedure, so the limits that the procedures read are global
set ::split_extent [$block micronsToDbu 40.0]
set ::split_gap [$block micronsToDbu 10.0]
set ::split_least 8
set ::split_far [$block micronsToDbu 40.0]
set ::split_far_least 2

# loads: list of {x y iterm}; returns a list of parts
proc split_part {loads} {
  global split_extent split_gap split_least split_far split_far_least
  if {[llength $loads] < 2 * $split_far_least} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $split_extent} {
    return [list $loads]
  }
  set best_gap 0
  set best_axis 0
  set best_index 0
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $loads]
    for {set index $split_far_least} {$index <= [llength $sorted] - $split_far_least} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      set small [expr {min($index, [llength $sorted] - $index) < $split_least}]
      if {($small ? $gap > $split_far : $gap > $split_gap) && $gap > $best_gap} {
        set best_gap $gap
        set best_axis $axis
        set best_index $index
      }
    }
  }
  if {$best_gap == 0} {
    return [list $loads]
  }
  set sorted [lsort -integer -index $best_axis $loads]
  return [concat [split_part [lrange $sorted 0 [expr {$best_index - 1}]]] \
    [split_part [lrange $sorted $best_index end]]]
}

# the register nearest the part's centre
proc part_site {part} {
  set sum_x 0
  set sum_y 0
  foreach load $part {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set cx [expr {$sum_x / [llength $part]}]
  set cy [expr {$sum_y / [llength $part]}]
  set best {}
  set best_distance {}
  foreach load $part {
    set distance [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [lrange $load 0 1]
    }
  }
  return $best
}

set split_report {}
set split_clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
  }
  set parts [split_part $loads]
  if {[llength $parts] < 2} {
    continue
  }
  set sizes {}
  set serial 0
  foreach part $parts {
    if {$serial == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$serial]
      set part_net [odb::dbNet_create $block [$gated getName]_part$serial]
      $part_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      [$gate findITerm GCLK] connect $part_net
      foreach load $part {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr split_clones
    }
    lassign [part_site $part] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend sizes [llength $part]
    incr serial
  }
  lappend split_report "[$inst getName] ([join $sizes +])"
}
utl::info FLW 986 "clock: [llength $split_report] gates split into channel groups, $split_clones copies: [join $split_report {, }]"
