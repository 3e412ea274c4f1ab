# hold endpoints that the ECO round's hold repair left under 1 ps at the fast corner (see below), each delayed by
# BUFx2 stages at its own pin while its setup slack allows (sourced by eco.tcl after the repair)
#
# On clean_1's slot cache the repair ended each round with the scan input's path to the first register
# of a chain at -4.9 ps ("Unable to repair all hold checks within margin") and put its buffers
# elsewhere. The top's tree step does the same for the endpoints that its repair leaves
# (flow/epv_top/post_cts.tcl); a BUFx2 stage adds about 7 ps at the fast corner.
set hold_pin_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_pin_serial 0
set hold_pin_fixes {}
# The paths' endpoints and slacks are read before any other timing query: a query of a pin's setup
# slack between two reads of the path list deletes the paths that find_timing_paths returned, and
# clean_5's slot cache, with 270 hold endpoints left after the repair, crashed on the second read
# (sta::Properties::getProperty on a deleted path end). clean_4's rounds had left one endpoint.
# The corners are the fast one, or those that ECO_HOLD_CORNERS names (the top's boundary ECO adds the
# early views' corners, make top-eco-bounds); an endpoint takes its worst slack over them, and the
# stages are counted at the fast corner's 7 ps.
set hold_pin_ends {}
set hold_pin_worst {}
foreach corner [expr {[env_var_exists_and_non_empty ECO_HOLD_CORNERS] ? $::env(ECO_HOLD_CORNERS) : "fast"}] {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 1.0] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![dict exists $hold_pin_worst $name] || $slack < [lindex [dict get $hold_pin_worst $name] 1]} {
      dict set hold_pin_worst $name [list $pin $slack]
    }
  }
}
dict for {name worst} $hold_pin_worst {
  lappend hold_pin_ends {*}$worst
}
foreach {pin slack} $hold_pin_ends {
  set count [expr {int(ceil((5.0 - $slack) / 7.0))}]
  if {[get_property $pin slack_max] >= 25.0 * $count + 20.0} {
    # an output port's stages go between its net and the port (clean_5's slot cache: resp_nonce[32])
    set term [expr {[$pin is_top_level_port] ? [$block findBTerm [get_full_name $pin]] : [sta::sta_to_db_pin $pin]}]
    if {$term eq "NULL" || $term eq ""} {
      utl::error FLW 953 "eco hold: no database terminal for [get_full_name $pin]"
    }
    lappend hold_pin_fixes $term $count [get_full_name $pin] $slack
  } else {
    utl::warn FLW 953 [format "eco hold: %s at %.1f ps has too little setup slack for %d stages" [get_full_name $pin] $slack $count]
  }
}
foreach {iterm count name slack} $hold_pin_fixes {
  set net [$iterm getNet]
  if {[string match "*dbBTerm*" $iterm]} {
    # An output port keeps its net, which carries the port's name in the netlist: the stages go
    # between the port's driver and that net. Moving the port onto the last stage's net instead left
    # the driver's net under the port's name, and the written netlist joined both (slot_eco_5's
    # sign-off: 28 loops and 28 nets with two drivers at resp_nonce).
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 953 "eco hold: port $name has no driver in the database"
    }
    set box [[$driver getInst] getBBox]
    while {[$block findNet eco_hold_stage_[incr hold_pin_serial]_in] ne "NULL"} {}
    set head [odb::dbNet_create $block eco_hold_stage_${hold_pin_serial}_in]
    $driver disconnect
    $driver connect $head
    set tail $net
    set net $head
  } else {
    set box [[$iterm getInst] getBBox]
    $iterm disconnect
    set tail ""
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    while {[$block findInst eco_hold_stage_[incr hold_pin_serial]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $hold_pin_master eco_hold_stage_$hold_pin_serial]
    [$inst findITerm A] connect $net
    if {$stage == $count - 1 && $tail ne ""} {
      set output $tail
    } else {
      set output [odb::dbNet_create $block eco_hold_stage_${hold_pin_serial}_out]
    }
    [$inst findITerm Y] connect $output
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net $output
  }
  if {$tail eq ""} {
    $iterm connect $net
  }
  utl::info FLW 954 [format "eco hold: %s at %.1f ps behind %d BUFx2 stages" $name $slack $count]
}
utl::info FLW 955 "eco hold: [expr {[llength $hold_pin_fixes] / 4}] endpoints delayed at their pins"
