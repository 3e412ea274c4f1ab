# top scan chains by clock domain, clock gate and location
#
# The partitions own chains 0 to 9 through their own ports. The top's clk flops are cut into chains
# 10 to 14, and its cfg_clk flops form chain 15, so no chain mixes domains. SDFH has only QN, so every
# chain inverts once a flop.
#
# Within a domain the flops are taken one clock gate's group after another (groups by the x of their
# middle, the ungated flops as one group), and each group runs up and down the columns of its own
# extent. Chained by location alone, nearly every link joined two gates' subtrees, whose clock paths
# part near the root: the 5% derate over the unshared part left about 6 ps of hold on a shift link
# against 12.5 ps within one gate, and 4,300 of the 5,450 hold buffers of the first route were on
# such links.

set block [ord::get_db_block]
set column_width [$block micronsToDbu 4.0]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# the clock gate that drives a clock pin, directly or through buffers, or "" for an ungated flop
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 960 "scan: [$inst getName] is clocked from '$source'"
  }
  lassign [center $inst] x y
  dict lappend domains $source [list $x $y $inst [clock_gate_of [$inst findITerm CLK]]]
}

# serpentine through the columns of a set of flops, as {x y inst gate}
proc serpentine {flops column_width} {
  set flops [lsort -integer -index 0 $flops]
  set left [lindex $flops 0 0]
  set right [lindex $flops end 0]
  set columns [expr {max(1, 2 * round(double($right - $left) / (2 * $column_width)))}]
  set pitch [expr {max(1.0, double($right - $left + 1) / $columns)}]
  set by_column [lrepeat $columns {}]
  foreach flop $flops {
    set column [expr {min($columns - 1, int(([lindex $flop 0] - $left) / $pitch))}]
    lset by_column $column [concat [lindex $by_column $column] [list $flop]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 [lindex $by_column $column]] {
      lappend order $flop
    }
  }
  return $order
}

# one domain's flops, a clock gate's group after another, cut into equal chains
proc gate_chains {flops count column_width} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 0]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $gate]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $ranked] {
    foreach flop [serpentine [dict get $groups [lindex $entry 1]] $column_width] {
      lappend order [lindex $flop 2]
    }
  }
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  utl::info FLW 963 "scan: $total flops in [dict size $groups] clock gate groups over $count chains"
  return $chains
}

set plan {}
foreach {domain first count} {clk 10 5 cfg_clk 15 1} {
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    utl::error FLW 961 "scan: [llength $flops] $domain flops for $count chains"
  }
  set index $first
  foreach order [gate_chains $flops $count $column_width] {
    dict set plan $index $order
    incr index
  }
}

# a placed buffer on a new net, beside the port
proc port_buffer {block master port input output} {
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] - [$block micronsToDbu 1.0]}]
  $buffer setPlacementStatus PLACED
}

dict for {chain order} $plan {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  set previous [odb::dbNet_create $block [$block makeNewNetName]]
  port_buffer $block $buffer_master $in_port [$in_port getNet] $previous
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      [$flop findITerm QN] connect $previous
    }
  }

  # the RTL ties these outputs low; the chain's end takes the port instead
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set port_net [odb::dbNet_create $block [$block makeNewNetName]]
  $out_port connect $port_net
  port_buffer $block $buffer_master $out_port $previous $port_net
  utl::info FLW 962 "scan: chain $chain holds [llength $order] flops"
}
global_connect
