# The global router drops the tree's double-spacing rules one net at a time to ease congestion, and
# restarts its rounds after each, so the rules come off every net before it starts.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The band's last overflow lies where it crosses the gap between the lane columns (x 80 to 120 um,
# horizontal only: M6 93, M4 61, M2 18 edges on the trial tree), while M6 carries 12.5% of its tracks
# and M7 2.6% over the whole die. The platform's 25% reserve on every layer is lowered to 5% on those
# two, which adds about 130 M6 tracks across the band and left 26 edges (M4 18, M6 8) in four gcells
# there; M4, at 35% over the die, keeps 15%.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
