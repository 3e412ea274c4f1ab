# timing ECO on the routed database
#
# One round: extracted parasitics, repair of slew, setup and hold, legalisation of the new and resized
# cells only, and a detailed route of the nets that they touch. The round's input is kept as
# 5_route_eco_in.odb and its result replaces 5_route.odb, so that a second round starts from the first.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_eco_in.odb
load_design 5_route_eco_in.odb 5_route.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc summary {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "eco %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance violations" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $slews $caps]
}

extract 5_route_eco_in
summary before

# every signal net's pins and every cell's master, to find what the repair touches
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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $guides]
}
set pins_before {}
set guides_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set guides_before [$net getName] [net_guides $net]
  }
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_FREE_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(ECO_FREE_CELLS)]
}
repair_design
repair_timing -setup -setup_margin 0 -max_passes 2000
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10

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

# the wires of every net whose pins changed, or that reaches a new or resized cell, are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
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
utl::info FLW 961 "eco: $added cells added, $resized resized, [llength $touched] nets touched, $destroyed wires taken out"

global_route -end_incremental -allow_congestion

# The incremental route can move the guides of nets that the repair left alone, to make room for the
# new cells, and the detailed router then finds their old wires outside the new guides (in the first
# trial, checkConnectivity on 100 or so untouched nets, and a crash). Such a net is routed again too.
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || ![dict exists $guides_before $name]} {
    continue
  }
  if {[dict get $guides_before $name] ne [net_guides $net]} {
    odb::dbWire_destroy [$net getWire]
    incr moved
  }
}
utl::info FLW 962 "eco: $moved more wires taken out, whose guides the incremental route moved"

# The detailed router rips up the wires that a new or resized cell now overlaps and routes them again,
# and on this kit it lost the pins of 738 such nets in a trial (checkConnectivity, then a crash), none
# of them touched by the repair. Every wire that passes within 2 um of such a cell is taken out as
# well, and routed afresh from its guides.
set sites {}
set halo [$block micronsToDbu 2.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend sites [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set near 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set hit 0
  $decoder begin $wire
  set previous {}
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] left bottom right top
      set point [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    } else {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
      continue
    }
    lassign $point x y
    foreach site $sites {
      lassign $site x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
      if {$previous ne ""} {
        lassign $previous px py
        if {max($x, $px) >= $x0 && min($x, $px) <= $x1 && max($y, $py) >= $y0 && min($y, $py) <= $y1} {
          set hit 1
          break
        }
      }
    }
    set previous $point
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    incr near
  }
}
utl::info FLW 964 "eco: $near more wires taken out, which pass near new or resized cells"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  exit
}
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

extract 5_route_eco
summary after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
