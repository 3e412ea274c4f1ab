# repeaters on the far enables of clock gates
#
# A clock gate's enable is checked against the gate's own clock, which runs ahead of its registers by
# the gated subtree, and the tree builder moves each gate to the centre of its registers. The page-in
# steering's second gate then stood 163 um from its enable logic. Driven by one BUFx10 beside the
# logic, the enable reached the gate with 180 ps of slew and 59 ps of wire, and the gate's setup time
# grew with that slew to 88 ps (-36 ps at the top's global route). Five BUFx6f repeaters, one every
# 40 um, gave 26 ps of slew but cost 140 ps in their own delays (-74 ps). An enable whose logic is over
# 40 um from its gate now gets a BUFx12f beside the logic and one more for each 90 um beyond, evenly
# spaced on the straight line to the gate. Timing repair would take them out again on the placement's
# wire estimate, so they are not touched. Any earlier chain is taken out first, so that the rule can
# be applied again once the gates have moved.
set block [ord::get_db_block]
set enable_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set enable_reach [$block micronsToDbu 40.0]
set enable_step [$block micronsToDbu 90.0]

set chains {}
foreach inst [$block getInsts] {
  if {[regexp {_ena_buf[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend chains $inst
  }
}
# the nets inside a chain are kept too (below), and a kept net can't be rewired
foreach inst $chains {
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}
set removed 0
foreach inst $chains {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

set buffered 0
set repeaters 0
set kept {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set from [[[$net getFirstOutput] getInst] getBBox]
  set to [$inst getBBox]
  set dx [expr {[$to xMin] - [$from xMin]}]
  set dy [expr {[$to yMin] - [$from yMin]}]
  set distance [expr {abs($dx) + abs($dy)}]
  if {$distance < $enable_reach} {
    continue
  }
  set count [expr {max(1, int(ceil(double($distance) / $enable_step)))}]
  $enable disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $enable_master [$inst getName]_ena_buf$index]
    set output [odb::dbNet_create $block [$inst getName]_ena_buf${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[$from xMin] + $dx * $index / $count}] [expr {[$from yMin] + $dy * $index / $count}]
    $buffer setPlacementStatus PLACED
    lappend kept $buffer
    if {$index > 0} {
      lappend kept_nets $net
    }
    set net $output
    incr repeaters
  }
  $enable connect $net
  incr buffered
}
# supplies first: a cell that is not touched cannot be connected
global_connect
foreach buffer $kept {
  $buffer setDoNotTouch 1
}
# A net from one repeater to the next is kept as well: with its load kept and the net free, the
# global route stage's slew repair tried to put a buffer before that load and stopped the top's flow
# (RSZ-3006 at a split gate's enable, clean_5). The last net, to the gate, stays free.
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 991 "enable: $removed earlier repeaters taken out, $buffered clock gate enables over 40 um given $repeaters repeaters"
detailed_placement
