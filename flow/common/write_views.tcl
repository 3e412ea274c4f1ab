# timing view of a partition at one corner, and its abstract LEF
source $::env(PROJECT_ROOT)/flow/common/view_session.tcl

set view $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner $view

# Before the tree the clock pin drives every register on one wire, and the view's clock tree arcs take
# that wire's delay, which the top's timer then subtracts from every output's hold time. An ideal
# clock has no tree, so those arcs are dropped.
if {![regexp {/[4-6]_[^/]*$} $::env(LEVEL_ODB)]} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set tree {\n      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : (min|max)_clock_tree_path;\n        cell_rise\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n        cell_fall\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n      \}}
  set dropped [regsub -all $tree $text "" text]
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
  puts "dropped $dropped clock tree arcs from $view"
}
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$::env(LEVEL).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstructions end at the extent of each layer's shapes, which moves from the tree
  # database to the routed one, so the top's abstract would differ from the final one. The partition
  # owns its layers over the whole outline, so each obstruction is the outline.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %g %g ;" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set start [string first "  OBS\n" $text]
  set end [string first "  END\nEND $::env(LEVEL)" $text]
  set obstructions [regsub -all {RECT[^;]*;} [string range $text $start $end] $outline]
  set stream [open $lef w]
  puts -nonewline $stream [string replace $text $start $end $obstructions]
  close $stream
}
