# timing ECO on the routed database, the first of the round's sessions
#
# One round: extracted parasitics, a global route of its own, repair of slew, setup and hold,
# legalisation of the new and resized cells only, and an incremental global route. The database is then
# saved as the global route's (5_1_grt.odb), so that the stock detailed-route, fill and route steps run
# again in sessions of their own. No session that writes a routed database may extract first: the
# extractor re-encodes every wire without the router's patch shapes (0 against 4,553 in the stock
# step), and the sign-off command's rule checks failed by the thousand (slot_route_4). With ECO_SPEF,
# the parasitics come from a session of their own (eco_extract.tcl) and only the touched nets lose
# their wires, so the detailed route is incremental and every other net keeps the wire that was
# extracted. Without it, the round extracts here and every signal wire is taken out and routed again
# from its guides. The round's input is kept as 5_route_eco_in.odb, and the global route that it
# replaces as 5_1_grt_eco_in.odb.
#
# The repair reads the extracted parasitics on every net it leaves alone, and the placement's estimate,
# scaled to this route, on the nets it makes or changes. With no estimate set, the timer gave those nets
# none at all (EST-0027, "using wire load models"): on clean_1's slot cache the repair claimed -32.4 to
# +10.3 ps from five threshold swaps and three resizes, and the route gave back -30.9 ps. The global
# route's estimate cannot stand in: the routed database's guides miss pins on nets that earlier steps
# changed, and a guide file of a fresh global route read back misses them too, so the repair stops
# building its trees (RSZ-0074). Over clean_1's slot cache the extracted wire capacitance is 1.18 times
# the placement's estimate (median 1.08), so each round scales the signal wire's resistance and
# capacitance by its own ratio; a detoured net is still seen short (the OA33 to OR3 net on that path:
# 30.1 fF extracted, 7.5 fF by placement), which the extraction of the next round shows, and each later
# round asks a wider setup margin (ECO_SETUP_MARGIN_STEP).
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_eco_in.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_eco_in.odb
load_design 5_route_eco_in.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc summary {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "eco %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $slews $caps]
}

if {[env_var_exists_and_non_empty ECO_SPEF]} {
  if {![file readable $::env(ECO_SPEF)]} {
    utl::error FLW 976 "eco: no parasitics at $::env(ECO_SPEF)"
  }
  set spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco_in.spef
  write_spef $spef
}
# every signal net's pins and every cell's master, to count what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
# The incremental route starts before anything changes, so that the edits' and the repair's new and
# changed nets are all routed when it ends: started after them, it left the saved database with no
# guides at all (the detailed route stopped at "Global routing failed").
global_route -start_incremental
# a level's own edits that the repair below cannot see (ECO_EDITS_TCL)
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  source $::env(ECO_EDITS_TCL)
}
# the placement's estimate of every net, then the extracted parasitics, the ratio of their signal wire
# capacitance, and the signal wire's resistance and capacitance scaled by it for the nets that the repair
# makes or changes; the extracted parasitics are then read again, since a change of the wire's values may
# let the estimator replace them
set scene [sta::find_scene slow]
estimate_parasitics -placement
set estimated {}
foreach net [get_nets -hierarchical *] {
  dict set estimated [get_full_name $net] [sta::Net_wire_capacitance $net $scene max]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set sum_estimated 0.0
set sum_extracted 0.0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set extracted [sta::Net_wire_capacitance $net $scene max]
  if {[dict exists $estimated $name] && [dict get $estimated $name] > 0 && $extracted > 0} {
    set sum_estimated [expr {$sum_estimated + [dict get $estimated $name]}]
    set sum_extracted [expr {$sum_extracted + $extracted}]
  }
}
if {$sum_estimated <= 0} {
  utl::error FLW 959 "eco: no net has both an estimate and extracted parasitics"
}
set scale [expr {max(1.0, $sum_extracted / $sum_estimated)}]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> wire_r wire_c]} {
  utl::error FLW 959 "eco: the platform's signal wire values are not found in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $scale}] -capacitance [expr {$wire_c * $scale}]
utl::info FLW 957 [format "eco: extracted signal wire capacitance %.1f pF against %.1f pF estimated, wire values scaled by %.3f" \
  [expr {$sum_extracted * 1e12}] [expr {$sum_estimated * 1e12}] $scale]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the port budgets' reference register, chosen again on the extracted parasitics (see eco_extract.tcl)
source $::env(LEVEL_SDC)
summary before
# a level's limits on its tree (ECO_CLOCK_SLEW, ECO_PORT_SKEW), mended before the timing repair so that
# it sees the clock as it will be; the estimator then takes every net again and the extracted
# parasitics are read back, since a cell changed after them left the repair at EST-0104 ("inconsistent
# parasitics state")
set clock_resized 0
set port_removed {}
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  source $::env(PROJECT_ROOT)/flow/common/eco_clock_slew.tcl
}
if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  source $::env(PROJECT_ROOT)/flow/common/eco_port_skew.tcl
}
if {$clock_resized || [llength $port_removed]} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # and again on the changed tree
  source $::env(LEVEL_SDC)
  summary "after the tree's changes"
}
if {![env_var_exists_and_non_empty ECO_SPEF]} {
  file delete $spef
}

set_dont_use $::env(DONT_USE_CELLS)
# a second round may ask for margins against the new route's changes (ECO_SETUP_MARGIN in ps,
# ECO_SLEW_MARGIN in percent)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
# each round after the first (ECO_ROUND) asks ECO_SETUP_MARGIN_STEP ps more, against the estimate's
# short view of the detoured nets that it touches
if {[env_var_exists_and_non_empty ECO_ROUND] && [env_var_exists_and_non_empty ECO_SETUP_MARGIN_STEP]} {
  set setup_margin [expr {$setup_margin + $::env(ECO_SETUP_MARGIN_STEP) * ($::env(ECO_ROUND) - 1)}]
}
utl::info FLW 958 "eco: setup margin $setup_margin ps"
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
# Pins that the functional SDC holds by case analysis carry constants, and the slew repair leaves their
# nets alone; the top's test_mode pin drives its eight loads across the die with no repeater (395 ps of
# slew, top_route_5). The case analysis on the pins named in ECO_SLEW_PORTS is lifted for the slew repair
# and set low again after it.
set lifted {}
if {[env_var_exists_and_non_empty ECO_SLEW_PORTS]} {
  foreach port $::env(ECO_SLEW_PORTS) {
    unset_case_analysis [get_ports $port]
    lappend lifted $port
  }
}
# Inside the incremental route the repair builds its buffer trees from the routed database's guides,
# which miss pins on nets that an earlier round changed: the slot cache's second round stopped there
# (RSZ-0074, on a net of a write-back register). A timing repair that stops so is run again without
# buffering, and one that stops again (clean_2's third round, where the retry's other moves reached the
# same net) is left there; a slew repair that stops so is left too. The next round's check reads what
# is left.
proc eco_repair {command args} {
  if {![catch {$command {*}$args} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  if {$command ne "repair_timing"} {
    utl::warn FLW 952 "eco: $command stopped building a buffer tree from the guides ($message); left there"
    return
  }
  utl::warn FLW 952 "eco: $command stopped building a buffer tree from the guides ($message), run again without buffering"
  if {[catch {repair_timing {*}$args -skip_buffering} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 952 "eco: $command without buffering stopped there too ($message); left there"
  }
}
eco_repair repair_design -slew_margin $slew_margin
# Loads that the slew repair leaves over the limit get a buffer of their own, at the standard cell
# nearest the point halfway from their driver to their centre. In slot_eco_5 (clean_5's slot
# cache) repair_design counted three such pins repaired and changed nothing: a BUFx5 at (66.9, 17.6)
# um drove loads 42 um west and 13 um south across the SRAM rows, where no buffer can stand, and left
# them at 344 to 365 ps against 320 round after round.
proc eco_slew_violators {} {
  set pins {}
  set report $::env(RESULTS_DIR)/5_route_eco_slew.rpt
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
set slew_loads {}
foreach name [eco_slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name loads} $slew_loads {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 956 "eco: slew loads of $net_name left, with no single driving pin"
    continue
  }
  # a kept net or load (the clock gates' enable repeaters, flow/common/enable_buffers.tcl) takes no
  # buffer: insert_buffer stops the round there (RSZ-3006)
  set kept [[sta::sta_to_db_net [get_nets $net_name]] isDoNotTouch]
  foreach load $loads {
    if {[[[sta::sta_to_db_pin $load] getInst] isDoNotTouch]} {
      set kept 1
    }
  }
  if {$kept} {
    utl::warn FLW 956 "eco: slew loads of $net_name left, on a kept net or cell"
    continue
  }
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
  set mx [expr {($dx + $sx / double([llength $loads])) / 2.0}]
  set my [expr {($dy + $sy / double([llength $loads])) / 2.0}]
  # at the standard cell nearest that point, not over a macro: inside an SRAM's blockage the global
  # router found no segment to the new buffer's pins and the repair stopped (GRT-0703, slot_eco_5
  # round 3); the legalization below moves it to a free site
  set best ""
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $mx) + abs($iy - $my)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set x [expr {$ix / double($dbu)}]
      set y [expr {$iy / double($dbu)}]
    }
  }
  # named here: left to name them, insert_buffer crashed (makeNewInstName, OpenROAD 26Q2)
  while {[$block findInst eco_slew_buffer_[incr slew_buffers]] ne "NULL"
         || [$block findNet eco_slew_buffer_${slew_buffers}_out] ne "NULL"} {}
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_buffer_${slew_buffers}_out
  utl::info FLW 956 [format "eco: %d slew loads of %s behind a buffer at (%.1f, %.1f) um" [llength $loads] $net_name $x $y]
}
utl::info FLW 956 "eco: [dict size $slew_loads] nets' loads that the slew repair left behind buffers of their own"
foreach port $lifted {
  set_case_analysis 0 [get_ports $port]
}
eco_repair repair_timing -setup -setup_margin $setup_margin -max_passes 2000
# The hold delay cells are freed for the hold repair alone: freed for the whole round, slew repair
# took HB1xp67 as a long-wire repeater (388 ps of slew, -243 ps of setup on the top, eco1).
if {[info exists ::env(ECO_FREE_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
}
# A level may ask for a wider hold margin than its tree's (ECO_HOLD_MARGIN in ps): the top's port
# budgets count from the mean arrival over its own registers, which stands above the flat mean over
# every level's registers (498.0 against 477.4 ps slow, 310.3 against 296.7 ps fast, top_route_5), so
# its port paths' hold is that much smaller flat than alone.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
eco_repair repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
if {[info exists ::env(ECO_FREE_CELLS)]} {
  set_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
}
source $::env(PROJECT_ROOT)/flow/common/eco_hold_pins.tcl

summary "after repair, extracted and estimated where touched"

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Without ECO_SPEF every signal wire is taken out below. Routing only the touched nets after an
# extraction in this session (slot cache, 273 of 16,395 nets) left the detailed router unable to follow
# the kept wires of 738 others (checkConnectivity, then a crash), and taking out every wire within 2 um of
# a new cell too (5,388 nets) left 823 such breaks.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 961 "eco: $added cells added, $resized resized, $touched nets with new pins"

global_route -end_incremental -allow_congestion
# nets whose pins changed, or that reach a new, resized or moved cell
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name 1
  }
}

# With ECO_SPEF, the wires that stay are those of every net the round left alone (ECO_WIRES_KEPT
# "untouched", the default), or of the clock nets it left alone ("clocks"): on the top, with 3,032 nets
# routed again among the kept wires of all the others, the detailed router found no access point on
# the scan enable pins of two registers that the round had not touched (DRT-1231), while every signal
# wire routed again left clean_1's clock routes 5.7 ps over the port skew limit and 1.4 ps over the
# clock slew limit.
set destroyed 0
set keep_wires [env_var_exists_and_non_empty ECO_SPEF]
set kept_kind [expr {[env_var_exists_and_non_empty ECO_WIRES_KEPT] ? $::env(ECO_WIRES_KEPT) : "untouched"}]
if {$kept_kind ni {untouched clocks}} {
  utl::error FLW 959 "eco: ECO_WIRES_KEPT is $kept_kind, not untouched or clocks"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_wires && ![dict exists $rerouted [$net getName]]
      && ($kept_kind eq "untouched" || [$net getSigType] eq "CLOCK")} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 962 "eco: $destroyed wires taken out for the detailed route"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
