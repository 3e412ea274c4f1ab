# The logic that reads all eight slots (the response nonce, the lock table's next state) joins data from
# the SRAMs of both channels. No wire crosses an SRAM row east to west (M1 to M4 are obstructed over the
# SRAMs, M5 runs north-south), so a join that global placement leaves inside a row gets its far input
# round through the band, which the placement's estimate does not see: clean_2's lock table failed on
# such a net, 146 um routed for 50 um between its pins (29.4 fF extracted, 8.6 fF estimated). Each join
# inside a row is moved along its channel to the row's end on the band's side, for the legalisation to
# place; the strip at the other end is full of the write-back words and the line pins, and joins moved
# there read up to four times their placement estimate on the route (slot_lock_1).
set block [ord::get_db_block]
set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]

# channel of each data SRAM, by its pin edge
set side {}
set edges {}
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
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
  set edge [expr {$sum / $count - [$box xMin] < [$box xMax] - $sum / $count ? [$box xMin] : [$box xMax]}]
  lappend edges $edge
  regexp {([0-9]+)} [$inst getName] -> slot
  dict set side $slot [expr {$edge < $middle_x ? "west" : "east"}]
  dict set sram_rows [$box yMin] [$box yMax]
}

# sources: the SRAMs' read data and the write-back words
set reached {}
set work {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {([$master getName] eq "fakeram_256x64" && [regexp {([0-9]+)} $name -> slot])
      || ([$master isSequential] && [regexp {^g_wb_word\\?\[([0-9]+)} $name -> slot])} {
    dict set reached $inst [list [dict get $side $slot]]
    lappend work $inst
  }
}

# forward through the logic up to the next registers
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  set sides [dict get $reached $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {![$load isInputSignal] || [[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
        continue
      }
      set before [expr {[dict exists $reached $next] ? [dict get $reached $next] : {}}]
      set after [lsort -unique [concat $before $sides]]
      if {$after ne $before} {
        dict set reached $next $after
        lappend work $next
      }
    }
  }
}

# rows across both channel mouths
set left [tcl::mathfunc::min {*}$edges]
set right [tcl::mathfunc::max {*}$edges]
set across {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $left && [$box xMax] >= $right} {
    lappend across [$box yMin]
  }
}
set across [lsort -integer -unique $across]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# joins inside a row, out to its band side
set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set moved 0
set joined 0
dict for {inst sides} $reached {
  if {[llength $sides] != 2} {
    continue
  }
  incr joined
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {bottom top} $sram_rows {
    if {$y <= $bottom || $y >= $top} {
      continue
    }
    if {$top < $middle_y} {
      set target [lindex $across [expr {[lsearch -integer -sorted -bisect $across $top] + 1}]]
    } else {
      set target [lindex $across [lsearch -integer -sorted -bisect $across [expr {$bottom - $row_height}]]]
    }
    $inst setLocation [$box xMin] $target
    incr moved
  }
}
utl::info FLW 944 "$moved of $joined cells that join both channels' read data moved out of the SRAM rows"
