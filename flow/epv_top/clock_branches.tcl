# clock branches to the partitions
#
# Each partition's clock pin is driven so that the pin's arrival plus the partition's own insertion
# delay meets the mean arrival at the top's registers, at the slow and the fast corner. The insertion
# is the one that the partition's views of each corner give in their clock tree arcs (rising edge,
# midway between the min and max arcs). A view written before the partition's tree has no such arcs,
# and a top balanced to it clocks the partition's registers a whole tree late (design review R24),
# so such a view stops the flow (FLW-0981).

source /opt/signoff/sdc.tcl
global block db dbu root_net trunk_master branch_master pad_master branch_step_um tolerance_ps insertion pad_serial
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set root_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set branch_step_um 100.0
set tolerance_ps 6.0
set_propagated_clock [all_clocks]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc center_um {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

source $::env(PROJECT_ROOT)/flow/epv_top/view_insertion.tcl

proc new_buffer {master name x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[um $x] - $width / 2}] [expr {[um $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# buffers evenly along a path of points, at most branch_step_um apart, the last at its end; returns
# the last net
proc branch_along {name input points last_master} {
  global trunk_master branch_step_um
  set lengths {}
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    lappend lengths [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lassign $point x0 y0
  }
  set total [tcl::mathop::+ {*}$lengths]
  set count [expr {max(1, int(ceil($total / $branch_step_um)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$total * $index / $count}]
    foreach length $lengths start [lrange $points 0 end-1] end [lrange $points 1 end] {
      if {$along <= $length || $end eq [lindex $points end]} {
        break
      }
      set along [expr {$along - $length}]
    }
    set fraction [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
    lassign $start x0 y0
    lassign $end x1 y1
    set master [expr {$index == $count ? $last_master : $trunk_master}]
    set net [new_buffer $master ${name}_$index [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# arrival in ps at one corner, midway between early and late
proc pin_arrival {pin_name {corner slow}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# mean, earliest and latest arrival at the top's registers at one corner
proc register_arrivals {{corner slow}} {
  lassign [::clock_arrival::measure clk] name pins means
  set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
  return [list [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc register_mean {{corner slow}} {
  return [lindex [register_arrivals $corner] 0]
}

# partitions and their pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] [$inst getMaster]
  }
}
lassign [center_um [[$block findBTerm clk] getBBox]] port_x port_y

set lane_east 0.0
set slot_west 1e9
set lane_pin_y {}
dict for {name master} $partitions {
  set box [[$block findInst $name] getBBox]
  if {[$master getName] eq "cipher_lane"} {
    set lane_east [expr {max($lane_east, [$box xMax] / double($dbu))}]
    lappend lane_pin_y [lindex [center_um [[[$block findInst $name] findITerm clk] getBBox]] 1]
  } else {
    set slot_west [expr {min($slot_west, [$box xMin] / double($dbu))}]
  }
}
set channel_x [expr {($lane_east + $slot_west) / 2.0}]
set band_y [expr {[tcl::mathop::+ {*}$lane_pin_y] / [llength $lane_pin_y]}]

# a driver just outside the pin's edge of the partition
proc pin_driver_point {inst} {
  set box [$inst getBBox]
  lassign [center_um [[$inst findITerm clk] getBBox]] x y
  set offset 2.5
  set edges [list \
    [list [expr {abs($y * $::dbu - [$box yMin])}] $x [expr {$y - $offset}]] \
    [list [expr {abs($y * $::dbu - [$box yMax])}] $x [expr {$y + $offset}]] \
    [list [expr {abs($x * $::dbu - [$box xMin])}] [expr {$x - $offset}] $y] \
    [list [expr {abs($x * $::dbu - [$box xMax])}] [expr {$x + $offset}] $y]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# trunk down the channel to the band, then one branch a lane along the band
set trunk [branch_along clk_trunk $root_net [list [list $port_x $port_y] [list $channel_x $port_y] [list $channel_x $band_y]] $trunk_master]
set drivers {}
dict for {name master} $partitions {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set partition_net [$pin getNet]
  lassign [pin_driver_point $inst] x y
  # Every branch leaves the trunk's end. The slot cache's pin on its north edge was first fed from
  # the root by one buffer, and the BUFx2 stages that then made up its delay scale between the corners
  # unlike the tree (slow +27 ps, fast -6 ps from the top's mean); along the channel and the north
  # margin its branch is built of the same trunk buffers and wire as the lanes'.
  if {[$master getName] eq "cipher_lane"} {
    set net [branch_along clk_branch_$name $trunk [list [list $channel_x $band_y] [list $x $band_y] [list $x $y]] $branch_master]
  } else {
    set net [branch_along clk_branch_$name $trunk [list [list $channel_x $band_y] [list $channel_x $y] [list $x $y]] $branch_master]
  }
  # the branch's last buffer takes over the partition's pin net
  set driver [[$net getFirstOutput] getInst]
  [$driver findITerm Y] disconnect
  odb::dbNet_destroy $net
  [$driver findITerm Y] connect $partition_net
  $partition_net setSigType CLOCK
  dict set drivers $name $driver
}
detailed_placement
estimate_parasitics -placement

# delay stages ahead of a driver, placed beside it, until measure gives at least goal less the
# tolerance; the stage delay is learnt from each round
proc pad_until {driver goal measure} {
  global tolerance_ps
  set stage_ps 20.0
  set before [{*}$measure]
  for {set round 0} {$round < 6} {incr round} {
    set shortfall [expr {$goal - $before}]
    if {$shortfall <= $tolerance_ps} {
      break
    }
    set count [expr {max(1, int(($shortfall - $tolerance_ps / 2.0) / $stage_ps + 0.5))}]
    pad_before $driver $count
    estimate_parasitics -placement
    set after [{*}$measure]
    set stage_ps [expr {max(5.0, ($after - $before) / $count)}]
    set before $after
  }
  return $before
}

proc pad_before {driver count {prefix ""}} {
  global pad_master
  if {$prefix eq ""} {
    set prefix [$driver getName]
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  lassign [center_um [$driver getBBox]] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${prefix}_d[incr ::pad_serial]
    set net [new_buffer $pad_master $name $x $y $net]
  }
  $input disconnect
  $input connect $net
}

set pad_serial 0
set insertion {}
set views [partition_insertions]
dict for {name master} $partitions {
  dict set insertion $name [dict get $views [$master getName]]
}
# mean arrival at a partition's registers at one corner
proc lateness {name {corner slow}} {
  global insertion
  return [expr {[pin_arrival $name/clk $corner] + [tcl::mathop::+ {*}[dict get $insertion $name $corner]] / 2.0}]
}

# Delay stages ahead of a partition's branch driver until its registers meet the top's mean at both
# corners. A stage scales between the corners differently from the partition's tree, so the count is
# the one that leaves the smaller of the two corners' worse residual; the stage delays are learnt from
# each round.
proc pad_both {driver name goals} {
  set stage {slow 17.0 fast 9.0}
  foreach corner {slow fast} {
    dict set before $corner [expr {[lateness $name $corner] - [dict get $goals $corner]}]
  }
  for {set round 0} {$round < 6} {incr round} {
    set best 0
    set best_cost [expr {max(abs([dict get $before slow]), abs([dict get $before fast]))}]
    set limit [expr {int(ceil(max(-[dict get $before slow] / [dict get $stage slow], -[dict get $before fast] / [dict get $stage fast]))) + 1}]
    for {set count 1} {$count <= $limit} {incr count} {
      set cost 0.0
      foreach corner {slow fast} {
        set cost [expr {max($cost, abs([dict get $before $corner] + $count * [dict get $stage $corner]))}]
      }
      if {$cost < $best_cost - 0.5} {
        set best $count
        set best_cost $cost
      }
    }
    if {!$best} {
      break
    }
    pad_before $driver $best
    estimate_parasitics -placement
    foreach corner {slow fast} {
      set after [expr {[lateness $name $corner] - [dict get $goals $corner]}]
      dict set stage $corner [expr {max(2.0, ($after - [dict get $before $corner]) / $best)}]
      dict set before $corner $after
    }
  }
  return $before
}

# The tree builder balances the gated subtrees coarsely, and a few gates' registers arrive far ahead
# of the rest. Those gates, or the leaf buffers of ungated registers, are delayed toward the mean.
proc gate_of {iterm level} {
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf $inst
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A gated register is delayed only ahead of its gate: a stage between the gate and its
      # registers would move the gate's enable check earlier against them (page_in_valid to the
      # page-in steering's gate lost 138 ps that way before repair).
      return [expr {$level eq "leaf" ? "" : $inst}]
    }
    if {![string match BUF* $master] || [string match clk_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

# {corner mean} and {gate {corner mean}} of the registers behind each gate or leaf buffer
proc group_means {level} {
  global block
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set gate [gate_of [sta::sta_to_db_pin $pin] $level]
    if {$gate ne ""} {
      foreach corner {slow fast} {
        dict lappend groups [$gate getName] $corner [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  set averages {}
  dict for {gate values} $groups {
    foreach corner {slow fast} {
      set times [lmap {key value} $values {expr {$key eq $corner ? $value : [continue]}}]
      dict set averages $gate $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return [list [dict map {corner value} $means {sta::time_sta_ui $value}] $averages]
}

# a delay buffer out, its loads moved to its input
proc take_out {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The tree builder's delay chains ahead of the clock gates are all taken out, and the gates are
# padded below from the arrivals measured here. The builder sizes each chain from its own delay model
# against arrivals read before any chain is in, and strings the chains in series down the gate tree,
# each new one on a line from the branch point toward its loads. On clean_2's placement the lane
# trackers' gates sat behind four to six of them, doubling back about 40 um (x = 81 to 120 um), and
# were clocked up to 84 ps after the gate that they were balanced to (slow corner, late arrivals).
# The chain ahead of the register tree's root serves the free registers alone and stays.
set gate_chains {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set upper [[$net getFirstOutput] getInst]
    if {[string match delaybuf_* [$upper getName]]} {
      dict set gate_chains [$upper getName] $upper
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
dict for {name inst} $gate_chains {
  take_out $inst
}
estimate_parasitics -placement
lassign [register_arrivals] mean earliest latest
utl::info FLW 971 [format "clock: %d delay buffers taken out ahead of clock gates; top registers %.1f to %.1f ps, mean %.1f ps" \
  [dict size $gate_chains] $earliest $latest $mean]

# The register tree's own chain, which the tree builder also sizes from its own estimate, is
# shortened where it runs long: a delay buffer is taken out when every register behind it is later
# than the mean, at both corners, by more than the buffer's own delay; in each round only the buffer
# nearest the root on any path goes.
proc pin_time {pin_name corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

proc shorten_late {} {
  global block tolerance_ps
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict map {corner value} $means {sta::time_sta_ui $value}]
  # for each delay buffer, the earliest lateness of its registers at each corner, and its depth
  set least {}
  set depth {}
  set above {}
  dict for {pin corners} $pins {
    set late [dict map {corner value} $corners {expr {[sta::time_sta_ui $value] - [dict get $mean $corner]}}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set chain {}
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match delaybuf_* [$inst getName]]} {
        lappend chain $inst
      }
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set count [llength $chain]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set inst [lindex $chain $index]
      set key [$inst getName]
      dict set depth $key $count
      dict set above $key [lmap upper [lrange $chain [expr {$index + 1}] end] {$upper getName}]
      incr count -1
      foreach corner {slow fast} {
        set value [dict get $late $corner]
        if {![dict exists $least $key $corner] || $value < [dict get $least $key $corner]} {
          dict set least $key $corner $value
        }
      }
    }
  }
  # nearest the root first
  set removed {}
  foreach entry [lsort -integer -index 0 [lmap key [dict keys $least] {list [dict get $depth $key] $key}]] {
    set key [lindex $entry 1]
    set inst [$block findInst $key]
    set removable 1
    foreach corner {slow fast} {
      set delay [expr {[pin_time $key/Y $corner] - [pin_time $key/A $corner]}]
      if {[dict get $least $key $corner] < $delay + $tolerance_ps} {
        set removable 0
      }
    }
    if {!$removable} {
      continue
    }
    # none below a buffer already taken out in this round
    set skip 0
    foreach upper [dict get $above $key] {
      if {$upper in $removed} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    take_out $inst
    lappend removed $key
  }
  return $removed
}

for {set round 0} {$round < 4} {incr round} {
  set removed [shorten_late]
  estimate_parasitics -placement
  utl::info FLW 990 "clock: [llength $removed] delay buffers taken out ahead of late registers: $removed"
  if {![llength $removed]} {
    break
  }
}

# A group is delayed only by what it lacks at both corners, so that a stage (about 17 ps slow and
# 9 ps fast) never pushes it past its goal at the other one. The goal is 15 ps short of the mean, or,
# where the tree builder left groups far behind the mean that no delay buffer of its own explains (the
# page-out arbiter's entries of lanes 1 and 3, 55 to 61 ps late on this placement), 40 ps short of the
# latest group, at most 30 ps past the mean: raising the early groups that far keeps the top's own
# spread within 60 ps or so, for about 30 ps more insertion.
set trim_ps 15.0
set spread_ps 40.0
set raise_ps 30.0
# A clock gate's enable is checked at the gate's own clock pin, which leads its registers by the gated
# subtree. Where that check misses by more than 50 ps before repair and the gate's registers arrive
# early at the slow corner, the gate is delayed by the slow corner's shortfall, and may pass the goal
# at the fast corner by up to enable_fast_ps. The page-in steering's two gates (144 registers each)
# took their enables from page_in_valid, sat 45 to 57 ps before the mean at the slow corner and on it
# at the fast one, and missed setup at their enables by 67 and 83 ps on the global route of
# top_route_3.
set enable_fast_ps 30.0
set enable_slack_ps -50.0
foreach {round level} {0 gate 1 gate 2 leaf 3 leaf} {
  lassign [group_means $level] mean groups
  set ratio [expr {[dict get $mean fast] / [dict get $mean slow]}]
  set goal {}
  foreach corner {slow fast} {
    set scale [expr {$corner eq "slow" ? 1.0 : $ratio}]
    set latest [tcl::mathfunc::max {*}[lmap {gate values} $groups {dict get $values $corner}]]
    dict set goal $corner [expr {max([dict get $mean $corner] - $trim_ps * $scale, \
      min($latest - $spread_ps * $scale, [dict get $mean $corner] + $raise_ps * $scale))}]
  }
  set trimmed 0
  dict for {gate group_mean} $groups {
    set short_slow [expr {[dict get $goal slow] - [dict get $group_mean slow]}]
    set short_fast [expr {[dict get $goal fast] - [dict get $group_mean fast]}]
    set fast_allowance 0.0
    if {$level eq "gate"} {
      set enable [sta::find_pin $gate/ENA]
      if {$enable ne "NULL" && $enable ne "" && [get_property $enable slack_max] < $enable_slack_ps} {
        set fast_allowance $enable_fast_ps
      }
    }
    set count [expr {int(min($short_slow / 17.0, ($short_fast + $fast_allowance) / 9.0) + 0.5)}]
    if {$short_slow > $tolerance_ps && $count > 0} {
      pad_before [$block findInst $gate] $count clk_trim
      incr trimmed
    }
  }
  utl::info FLW 986 [format "clock: %d %s groups delayed toward %.1f ps slow, %.1f ps fast (mean %.1f ps, %.1f ps)" \
    $trimmed $level [dict get $goal slow] [dict get $goal fast] [dict get $mean slow] [dict get $mean fast]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# The top's registers are delayed at the tree's root until the farthest partition can meet them,
# and every other branch is then padded to the same arrival.
lassign [register_arrivals] mean earliest latest
set goal [tcl::mathfunc::max {*}[lmap name [dict keys $partitions] {lateness $name}]]
utl::info FLW 982 [format "clock: top registers %.1f ps, latest partition %.1f ps" $mean $goal]

set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] && ![string match clk_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
if {$goal - $mean > $tolerance_ps && [llength $root_loads]} {
  set first [[lindex $root_loads 0] getInst]
  lassign [center_um [$first getBBox]] x y
  set net [odb::dbNet_create $block clk_root_pad_in]
  $net setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
  }
  set head [odb::dbInst_create $block $branch_master clk_root_pad]
  [$head findITerm A] connect $root_net
  [$head findITerm Y] connect $net
  $head setLocation [expr {[um $x] - [$branch_master getWidth] / 2}] [um $y]
  $head setPlacementStatus PLACED
  estimate_parasitics -placement
  pad_until $head $goal register_mean
  detailed_placement
  estimate_parasitics -placement
  lassign [register_arrivals] mean earliest latest
}

set goals [dict create slow [register_mean slow] fast [register_mean fast]]
dict for {name driver} $drivers {
  set left [pad_both $driver $name $goals]
  utl::info FLW 988 [format "clock: %s registers %+.1f ps slow, %+.1f ps fast from the top's mean" $name \
    [dict get $left slow] [dict get $left fast]]
}
detailed_placement
estimate_parasitics -placement

# flat estimate at each corner: the top's registers and each partition's registers through its view
foreach corner {slow fast} {
  lassign [register_arrivals $corner] mean earliest latest
  set all_early $earliest
  set all_late $latest
  utl::info FLW 983 [format "clock: %s: top registers mean %.1f ps, from %.1f to %.1f ps" $corner $mean $earliest $latest]
  dict for {name driver} $drivers {
    set arrival [pin_arrival $name/clk $corner]
    lassign [dict get $insertion $name $corner] inner_min inner_max
    set all_early [expr {min($all_early, $arrival + $inner_min)}]
    set all_late [expr {max($all_late, $arrival + $inner_max)}]
    utl::info FLW 984 [format "clock: %s: %s pin %.1f ps, registers %.1f to %.1f ps, mean %+.1f ps from the top's" \
      $corner $name $arrival [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] \
      [expr {$arrival + ($inner_min + $inner_max) / 2.0 - $mean}]]
  }
  utl::info FLW 985 [format "clock: %s: flat insertion %.1f ps, skew %.1f ps (placement parasitics)" \
    $corner $all_late [expr {$all_late - $all_early}]]
}
