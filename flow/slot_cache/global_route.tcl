source $::env(PROJECT_ROOT)/flow/slot_cache/route_layers.tcl

# The tree's non-default rules are taken off before routing. With them the router frees one clock net
# of its rule for every 50 rounds that end in overflow, and the tree holds 102 such nets. The clock
# nets are still routed before the signal nets (route_clocks_first.tcl).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# No M5 along an SRAM's pin edge. The SRAMs obstruct M1 to M4 and leave M5 free, and a 256x64 SRAM
# has its supply stripes on M4 48 nm inside its pins, on the same tracks. In slot_route_3 all 19 of
# the router's remaining shorts were nets that came down from M5 over the SRAM within 0.25 um of its
# pin edge and ran on M4 through the SRAM's obstruction and stripe to the pin. A 0.6 um strip of M5
# inside each SRAM's pin edge is obstructed, so that the via to a pin's M4 lands outside the SRAM.
set strip [[ord::get_db_block] micronsToDbu 0.6]
set m5 [[[ord::get_db] getTech] findLayer M5]
set strips 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  if {$sum / $count - [$box xMin] < [$box xMax] - $sum / $count} {
    odb::dbObstruction_create [ord::get_db_block] $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create [ord::get_db_block] $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
  incr strips
}
utl::info FLW 940 "M5 obstructed along the pin edges of $strips SRAMs"
