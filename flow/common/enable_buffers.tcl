# repeaters on the far enables of clock gates
#
# A clock gate's enable is checked against the gate's own clock, which runs ahead of its registers by
# the gated subtree, and the placer sets a gate by its registers. The page-in steering's second gate
# stood 107 um from its enable logic, driven by an AOI21x1 (272 ps of slew); repair sized that driver
# but did not buffer the net, and one BUFx6f beside the driver still left 180 ps of slew and 59 ps of
# wire at the gate, whose setup time grows with that slew (89 ps), for -83 ps on the global route of
# top_route_3. An enable whose driver is over 40 um from its gate gets a chain of BUFx6f repeaters on
# the straight line between them, the first beside the driver and none more than 40 um from the next.
# Timing repair would take them out again on the placement's wire estimate, so they are not touched.
set block [ord::get_db_block]
set enable_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set enable_step [$block micronsToDbu 40.0]
set buffered 0
set repeaters 0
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
  if {$distance < $enable_step} {
    continue
  }
  set count [expr {int(ceil(double($distance) / $enable_step))}]
  $enable disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $enable_master [$inst getName]_ena_buf$index]
    set output [odb::dbNet_create $block [$inst getName]_ena_buf${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[$from xMin] + $dx * $index / $count}] [expr {[$from yMin] + $dy * $index / $count}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $output
    incr repeaters
  }
  $enable connect $net
  incr buffered
}
utl::info FLW 991 "enable: $buffered clock gate enables over 40 um given $repeaters repeaters"
detailed_placement
