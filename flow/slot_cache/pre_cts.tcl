# The SRAM clock pins come off their gates before the tree is built, and go back after it (clock_tree.tcl).
# Each fakeram clock pin loads its gate's output with 25 fF, which takes the gate about 190 ps at the
# slow corner, and the tree builder delays every other branch to match: the first tree's chains of up
# to seven delay buffers came from there.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
utl::info FLW 935 "[expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins held off the tree"

# One clock gate a side of the SRAM columns. The fill line's beats and the write-back words keep each
# half of a line beside its own SRAM pair, so one gate's registers stand in both channels, about
# 40 um apart with an SRAM between them. The gated net then crosses the SRAM on M5 only, and in
# slot_route_3 the router's detour on the beat-2 gate's crossing (62.8 ps of wire, 208.7 ps of slew at
# the far leaf buffer) clocked its 128 registers 82 ps after the mean, which set the slot cache's hold
# miss and its port skew. A gate whose registers fall into two groups more than 15 um apart in x, with
# at least eight on each side, is cloned: the clone takes the eastern group and sits at its centre,
# and both gates share the clock, the enable and the test enable.
set block [ord::get_db_block]
set gap_limit [$block micronsToDbu 15.0]
set cloned {}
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
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] < 16} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set best_gap 0
  set best_index 0
  for {set index 8} {$index <= [llength $loads] - 8} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best_index $index
    }
  }
  if {$best_gap <= $gap_limit} {
    continue
  }
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_east]
  set clone_net [odb::dbNet_create $block [$gated getName]_east]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$clone findITerm $pin] connect $net
    }
  }
  [$clone findITerm GCLK] connect $clone_net
  foreach side {west east} range [list [lrange $loads 0 [expr {$best_index - 1}]] [lrange $loads $best_index end]] \
    gate [list $inst $clone] {
    set sum_x 0
    set sum_y 0
    foreach load $range {
      set iterm [lindex $load 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      if {$side eq "east"} {
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    $gate setLocation [expr {$sum_x / [llength $range]}] [expr {$sum_y / [llength $range]}]
    $gate setPlacementStatus PLACED
  }
  lappend cloned "[$inst getName] ([expr {$best_index}] west, [expr {[llength $loads] - $best_index}] east)"
}
utl::info FLW 939 "[llength $cloned] clock gates cloned across the SRAM columns: [join $cloned {, }]"
detailed_placement
