# clock pins over ECO_CLOCK_SLEW ps of slew at the slow corner, on the extracted parasitics: the tree
# buffer that drives each one is taken one size up (sourced by eco.tcl before the timing repair, so
# that the repair sees the clock as it will be)
#
# The sign-off command limits clock slew to 60 ps at the typical corner. On clean_1's top the gated
# clock of one command tracker entry reached its far registers with 70.7 ps at the slow corner and
# 61.4 ps typical, from a BUFx8 whose own output slew was 44 ps; the other 7,350 clock pins stood
# under 66 ps slow. The limit is taken at the slow corner with a margin for the ratio between the two
# (1.15 on that net).
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
set clock_drivers {}
set clock_over 0
set clock_pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
if {![llength $clock_pins]} {
  utl::error FLW 992 "eco clock slew: no clock pins found"
}
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} {
    continue
  }
  incr clock_over
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 993 "eco clock slew: [get_full_name $pin] at [format %.1f $slew] ps has no single driving pin"
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set name [get_full_name $cell]
  if {![dict exists $clock_drivers $name] || [lindex [dict get $clock_drivers $name] 2] < $slew} {
    dict set clock_drivers $name [list $cell [get_full_name $pin] $slew]
  }
}
set clock_resized 0
dict for {name worst} $clock_drivers {
  lassign $worst cell pin_name slew
  set worst [list $pin_name $slew]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_(?:L|R|SL))$} $master -> size flavour]} {
    utl::warn FLW 993 "eco clock slew: $name ($master) drives [lindex $worst 0] at [format %.1f [lindex $worst 1]] ps and is not a tree buffer"
    continue
  }
  set index [lsearch $clock_sizes $size]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    utl::warn FLW 993 "eco clock slew: $name ($master) is at the largest size"
    continue
  }
  set bigger [lindex $clock_sizes [expr {$index + 1}]]_$flavour
  replace_cell $cell $bigger
  incr clock_resized
  utl::info FLW 994 [format "eco clock slew: %s %s to %s for %s at %.1f ps" $name $master $bigger {*}$worst]
}
utl::info FLW 995 "eco clock slew: $clock_over clock pins over $clock_slew_limit ps at the slow corner, $clock_resized drivers resized"
