# last step of the ECO round: threshold swaps for the slew misses that the route left
#
# The repair of the round works on the global route's parasitics, and the detailed route can leave a
# pin a few picoseconds over the slew limit (the slot cache: one pin at 325.2 ps against 320 ps, eco7).
# A driver of such a pin is swapped to the next faster threshold of the same cell (R to L, L to SL).
# The three flavours of an ASAP7 cell share their outline and pins, so the routed wires stay as they
# are and only the GDS changes.
#
# This session only finds the swaps and writes them to 5_route_vt.txt; eco_vt_apply.tcl makes them in a
# session of its own. A database written after extraction loses the detailed router's patch shapes
# (the extractor re-encodes every wire): written from this session, the slot cache's route fell from
# 28,903 patch rectangles to 520 and the top's failed the sign-off routing rules by the thousand
# (top_route_5).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_vt.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# the pins over the slew limit at any corner, from the checker's own report
proc violators {} {
  set pins {}
  set report $::env(RESULTS_DIR)/5_route_vt_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $stream
  file delete $report
  return $pins
}

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set twin [[ord::get_db] findMaster $name]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return NULL
}

extract
# the port budgets' reference register, chosen again on the extracted parasitics (see eco_extract.tcl)
source $::env(LEVEL_SDC)
set before [violators]
utl::info FLW 963 "eco vt: [llength $before] pins over the slew limit: [join $before { }]"

set swapped {}
set swaps {}
foreach name $before {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    utl::warn FLW 964 "eco vt: $name is a port, not swapped"
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    utl::warn FLW 965 "eco vt: no single driving pin for $name"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[$inst getName] in $swapped} {
    continue
  }
  set twin [faster [[$inst getMaster] getName]]
  if {$twin eq "NULL"} {
    utl::warn FLW 966 "eco vt: [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
    continue
  }
  set from [[$inst getMaster] getName]
  $inst swapMaster $twin
  lappend swapped [$inst getName]
  lappend swaps "[$inst getName] $from [$twin getName]"
  utl::info FLW 967 "eco vt: [$inst getName] $from -> [$twin getName]"
}

# the swaps' effect, judged in this session on the same extraction; the database is not written here
extract
set after [violators]
utl::info FLW 968 "eco vt: [llength $swapped] drivers to swap; [llength $after] pins over the slew limit after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set stream [open $::env(RESULTS_DIR)/5_route_vt.txt w]
puts $stream [join $swaps \n]
close $stream
