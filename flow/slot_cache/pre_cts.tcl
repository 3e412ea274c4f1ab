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
