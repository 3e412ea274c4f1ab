# The slot cache's tree, rebuilt as the cipher lane's was (flow/cipher_lane/clock_tree.tcl), for
# design review R25. The first tree put the 53 clock gates on a tree of their own, balanced against
# the SRAM gates' slow outputs, and delayed the free registers by a chain of seven buffers to match:
# 360 ps of insertion with 107 ps of spread. Here the branch buffers above the gates are merged into
# their roots, the tree builder's delay chains are taken out, and each gate's registers and the free
# registers' tap are brought near the mean arrival with delay buffers, one a pass. The SRAM clock
# pins, held off the tree by pre_cts.tcl, go back on their gates last, each behind a buffer of its
# own, so that they are clocked ahead of the registers and their inputs keep the 50 ps of hold.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

proc clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# drops a buffer and hands its loads to its input net
proc bypass {block inst} {
  set input_net [[$inst findITerm A] getNet]
  set net [output_net $inst]
  foreach iterm [clock_loads $net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# branch buffers
#
# A branch buffer above the gates drives no register, and at least one gate or delay chain. Roots
# (clkbuf_0_*), the register taps (clkbuf_regs_*), the delay chains and the trees below the
# load-enable gates stay, since a root that drove a whole gate's leaves would skew them by its wire.
set merged 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name] || [string match clkbuf_regs_* $name]} {
      continue
    }
    set net [output_net $inst]
    set branch 0
    foreach iterm [clock_loads $net] {
      set load [$iterm getInst]
      if {[is_register $load]} {
        set branch 0
        break
      }
      if {[string match ICG* [[$load getMaster] getName]] || [string match delaybuf_* [$load getName]]} {
        set branch 1
      }
    }
    if {$branch} {
      bypass $block $inst
      incr merged
      set changed 1
    }
  }
}

# The clock gates, RVT in the RTL's kit cell, become LVT like every buffer of the tree, so that gated
# and free registers move alike between the corners.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
    incr swapped
  }
}
utl::info FLW 936 "clock tree: $swapped clock gates in LVT"

# one level of each gated tree and of the free registers' tree taken out, where its root then drives
# at most eight buffers: the fill buffer's 541 registers sat four buffers below their gate
set flattened 0
foreach root [$block getInsts] {
  set name [$root getName]
  if {![string match clkbuf_0_* $name] || $name eq "clkbuf_0_clk"} {
    continue
  }
  set loads [clock_loads [output_net $root]]
  set middles {}
  set count [llength $loads]
  foreach iterm $loads {
    set load [$iterm getInst]
    if {![string match clkbuf_* [$load getName]]} {
      continue
    }
    set below [clock_loads [output_net $load]]
    set buffers_only [llength $below]
    foreach lower $below {
      if {![string match clkbuf_* [[$lower getInst] getName]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend middles $load
      incr count [expr {[llength $below] - 1}]
    }
  }
  if {[llength $middles] && $count <= 8} {
    foreach middle $middles {
      bypass $block $middle
      incr flattened
    }
  }
}
utl::info FLW 934 "clock tree: $flattened middle buffers of the gated trees taken out"

# the tree builder's delay chains, which balanced the branches against the gates' slow outputs
set chains [lmap inst [$block getInsts] {expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $chains {
  bypass $block $inst
}
utl::info FLW 932 "clock tree: [llength $chains] delay buffers of the tree builder taken out"

# roots that now drive a whole region
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_0_* [$inst getName]] && [llength [clock_loads [output_net $inst]]] > 3} {
    $inst swapMaster $strong
    incr upsized
  }
}
utl::info FLW 930 "clock tree: $merged branch buffers merged into their roots, $upsized roots upsized"

# Regional drivers: with every branch merged, the root drove 53 gates across the whole block on one
# net, and at global route, on the router's layers, that net took 340 to 520 ps to its far gates. Its
# loads are clustered by place (k-means, about eight a cluster), and each cluster gets a BUFx16f at
# its centre, so that the root drives a few buffers and no net spans the block.
set root [$block findInst clkbuf_0_clk]
set root_net [output_net $root]
set points {}
foreach iterm [clock_loads $root_net] {
  lassign [[$iterm getInst] getLocation] x y
  lappend points [list $iterm $x $y]
}
set count [expr {max(1, int(ceil([llength $points] / 8.0)))}]
set centres {}
for {set k 0} {$k < $count} {incr k} {
  lappend centres [lrange [lindex [lsort -integer -index 2 $points] [expr {$k * [llength $points] / $count}]] 1 2]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $count {}]
  foreach point $points {
    lassign $point iterm x y
    set best 0
    set best_distance inf
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $centres $k] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $point]]
  }
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group]} {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lset centres $k [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
}
# K-means from one start can settle with one region holding two clusters and another a single load:
# in clean_5 one regional buffer drove all four gates of the north fill beats, west and east, 48.8 um
# apart, and the routed wire to the far gate took 52 ps at 175 ps of slew, which put 128 fill line
# registers 61 ps after the mean (port skew limit 50 ps). A region whose loads lie more than 30 um
# (Manhattan) from its centre is split in two, seeded at its two loads farthest apart, until none is.
proc region_span {group centre} {
  lassign $centre cx cy
  set span 0
  foreach point $group {
    set span [expr {max($span, abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy))}]
  }
  return $span
}
proc region_centre {group} {
  set sx 0
  set sy 0
  foreach point $group {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}
set span_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set region_splits 0
while {$region_splits < 16} {
  set widest -1
  set widest_span $span_limit
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] > 1} {
      set span [region_span $group [lindex $centres $k]]
      if {$span > $widest_span} {
        set widest $k
        set widest_span $span
      }
    }
  }
  if {$widest < 0} {
    break
  }
  set group [lindex $members $widest]
  # seeds: the load farthest from the centre, and the load farthest from that one
  lassign [lindex $centres $widest] cx cy
  set a [lindex $group 0]
  foreach point $group {
    if {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)
        > abs([lindex $a 1] - $cx) + abs([lindex $a 2] - $cy)} {
      set a $point
    }
  }
  set b $a
  foreach point $group {
    if {abs([lindex $point 1] - [lindex $a 1]) + abs([lindex $point 2] - [lindex $a 2])
        > abs([lindex $b 1] - [lindex $a 1]) + abs([lindex $b 2] - [lindex $a 2])} {
      set b $point
    }
  }
  set halves [list [lrange $a 1 2] [lrange $b 1 2]]
  for {set round 0} {$round < 10} {incr round} {
    set parts [list {} {}]
    foreach point $group {
      lassign $point iterm x y
      set side 0
      lassign [lindex $halves 0] x0 y0
      lassign [lindex $halves 1] x1 y1
      if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
        set side 1
      }
      lset parts $side [concat [lindex $parts $side] [list $point]]
    }
    for {set side 0} {$side < 2} {incr side} {
      if {[llength [lindex $parts $side]]} {
        lset halves $side [region_centre [lindex $parts $side]]
      }
    }
  }
  utl::info FLW 929 [format "clock tree: region %d (%d loads, %.1f um from its centre) split in two, %d and %d loads" \
    $widest [llength $group] [expr {$widest_span / double([$block getDbUnitsPerMicron])}] \
    [llength [lindex $parts 0]] [llength [lindex $parts 1]]]
  lset members $widest [lindex $parts 0]
  lset centres $widest [lindex $halves 0]
  lappend members [lindex $parts 1]
  lappend centres [lindex $halves 1]
  incr count
  incr region_splits
}

set regional [$db findMaster BUFx16f_ASAP7_75t_L]
for {set k 0} {$k < $count} {incr k} {
  set group [lindex $members $k]
  if {![llength $group]} {
    continue
  }
  set buffer [odb::dbInst_create $block $regional "clkbuf_region_$k"]
  set net [odb::dbNet_create $block "clkbuf_region_${k}_net"]
  $net setSigType CLOCK
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [lindex $centres $k] cx cy
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED

  # Each regional buffer gets a driver of its own beside the root, so that each long wire has one load
  # and the route reads it as the placement's estimate does (within 5 ps on a global route). On one
  # shared net (clean_2: 297 um routed) the route took 14 to 45 ps to the regional buffers where the
  # estimate read 13 to 22 ps, which put the south regions up to 28 ps after the balance below.
  set branch [odb::dbInst_create $block $regional "clkbuf_branch_$k"]
  set branch_net [odb::dbNet_create $block "clkbuf_branch_${k}_net"]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $branch_net
  [$buffer findITerm A] connect $branch_net
  $branch setLocation {*}[$root getLocation]
  $branch setPlacementStatus PLACED
}
utl::info FLW 938 "clock tree: the root's [llength $points] loads in $count regions, each behind a buffer with a driver beside the root"

# register clock pins below a net, through buffers and gates
proc sinks_below {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set found [concat $found [sinks_below [output_net $inst]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [string map {\\ {}} "[$inst getName]/CLK"]
    }
  }
  return $found
}

# whether a gate already has a driver of its own
proc is_split {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" || [string match clkbuf_split_* [[$driver getInst] getName]]}]
}

# puts a buffer between a cell and its loads
proc delay_after {block inst master name} {
  set net [output_net $inst]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [clock_loads $net] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# group balance
#
# Each register group is brought to within half a buffer's delay of the mean arrival at the slow
# corner, one buffer a pass. A group below a delay chain (delaybuf_*) gets a buffer taken from or
# added to the chain's end. A load-enable gate with no chain above it can only be delayed, by a
# buffer behind its output that then starts a chain of its own.
set delay_master [$db findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 24e-12
set removed 0
set added 0
set upsized_gates 0
set splits 0
for {set pass 0} {$pass < 15} {incr pass} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name pins means
  set mean [dict get $means slow]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners slow]
  }

  set chains {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_* $name]} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        lappend chains $inst
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_regs_* $name]} {
      # a gate, or the tap of the free registers' tree
      lappend gates $inst
    }
  }

  # each chain with its last buffer and the gates below it
  set groups {}
  set chained {}
  foreach head $chains {
    set tail $head
    set length 1
    while {1} {
      set loads [clock_loads [output_net $tail]]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set tail [[lindex $loads 0] getInst]
      incr length
    }
    lappend groups [list chain $head $tail $length]
    foreach iterm [clock_loads [output_net $tail]] {
      lappend chained [[$iterm getInst] getName]
    }
  }
  foreach gate $gates {
    set below [clock_loads [output_net $gate]]
    set nested 0
    foreach iterm $below {
      set load [$iterm getInst]
      if {[string match delaybuf_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
        set nested 1
      }
    }
    if {!$nested && [lsearch -exact $chained [$gate getName]] < 0} {
      lappend groups [list [expr {[string match ICG* [[$gate getMaster] getName]] ? "gate" : "tap"}] $gate $gate 0]
    }
  }

  set moved 0
  foreach group $groups {
    lassign $group kind head tail length
    set times {}
    foreach pin [sinks_below [output_net $tail]] {
      if {[dict exists $arrival $pin]} {
        lappend times [dict get $arrival $pin]
      }
    }
    if {![llength $times]} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    puts [format "clock tree: %s %s, %d buffers, %d registers %+.1f ps from the mean" $kind [$head getName] \
      $length [llength $times] [expr {$offset * 1e12}]]
    if {$kind eq "chain" && $offset > $buffer_delay / 2} {
      bypass $block $tail
      incr removed
      incr moved
    } elseif {$kind eq "gate" && $offset > $buffer_delay / 2
              && [regexp {^ICGx([1-4])_ASAP7_75t_L$} [[$head getMaster] getName] -> size]} {
      # a late gate with no chain above it drives its tree harder
      $head swapMaster [$db findMaster ICGx[expr {$size + 1}]_ASAP7_75t_L]
      incr upsized_gates
      incr moved
    } elseif {$kind eq "gate" && $offset > $buffer_delay / 2 && ![is_split $head]} {
      # a late gate at its largest size gets a driver of its own from the clock pin's net, beside the
      # root, so that it no longer waits for the root's long net
      set root_driver [[[$head findITerm CLK] getNet] getFirstOutput]
      set source_net [[[$root_driver getInst] findITerm A] getNet]
      set split [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] "clkbuf_split_[incr splits]"]
      set split_net [odb::dbNet_create $block "clkbuf_split_${splits}_net"]
      $split_net setSigType CLOCK
      [$head findITerm CLK] disconnect
      [$head findITerm CLK] connect $split_net
      [$split findITerm A] connect $source_net
      [$split findITerm Y] connect $split_net
      $split setLocation {*}[[$root_driver getInst] getLocation]
      $split setPlacementStatus PLACED
      incr moved
    } elseif {$offset < -$buffer_delay / 2} {
      delay_after $block $tail $delay_master "delaybuf_balance_${pass}_[incr added]"
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
utl::info FLW 931 "clock tree: $removed delay buffers removed, $added added, $upsized_gates gate sizes up, $splits gates split off the root"

# leaf trim: a clock cell whose own registers arrive more than half a buffer before the mean gets a
# delay buffer between it and those registers, one a pass; the clock cells it drives stay on it, so
# that no branch below moves with its registers
proc delay_registers_after {block inst master name} {
  set net [output_net $inst]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [clock_loads $net] {
    if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
proc drives_registers {inst} {
  foreach iterm [clock_loads [output_net $inst]] {
    if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
set trimmed 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name pins means
  set mean [dict get $means slow]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners slow]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || ![drives_registers $inst]} {
      continue
    }
    set net [output_net $inst]
    set times {}
    foreach iterm [clock_loads $net] {
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $arrival $pin]} {
        lappend times [dict get $arrival $pin]
      }
    }
    if {![llength $times]} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$offset < -$buffer_delay / 2} {
      delay_registers_after $block $inst $delay_master "delaybuf_trim_${pass}_[incr trimmed]"
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
utl::info FLW 937 "clock tree: $trimmed leaves trimmed with a delay buffer"

# SRAM clock pins back on their gates, each behind a buffer beside the pin
set sram_master [$db findMaster BUFx12_ASAP7_75t_L]
if {[info exists ::sram_clock_nets]} {
  foreach {inst_name net_name} $::sram_clock_nets {
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    set iterm [$inst findITerm clk]
    set buffer [odb::dbInst_create $block $sram_master "clkbuf_sram_[llength [$block getInsts]]"]
    set driven [odb::dbNet_create $block "[$buffer getName]_net"]
    $driven setSigType CLOCK
    $net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $iterm connect $driven
    # beside its gate, which the placer put by the pin; the pin itself lies in the SRAM's halo
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 933 "clock tree: [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins back on their gates"
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name pins means
set memories {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */clk [get_full_name $pin]]} {
      lappend memories [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    }
  }
}
foreach corner {slow fast} {
  set times [lmap {pin corners} $pins {dict get $corners $corner}]
  set memory_times [lmap corners $memories {dict get $corners $corner}]
  puts [format "clock tree: %s, registers mean %.1f ps, %.1f to %.1f ps; SRAM clock pins %.1f to %.1f ps" $corner \
    [sta::time_sta_ui [dict get $means $corner]] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [sta::time_sta_ui [tcl::mathfunc::min {*}$memory_times]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$memory_times]]]
}

global_connect
