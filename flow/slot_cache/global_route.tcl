# The global router takes M5 over an SRAM as blocked while M5 is the top layer, since M4 under it is
# obstructed, yet a straight M5 run across an SRAM is legal and is how the line data passes the south
# row. M6 is therefore named as a layer with no capacity, which gives M5 back its tracks over the
# SRAMs and puts no guide on M6.
set_routing_layers -signal M2-M6
# The clock nets, kept to M4 and M5 by the platform, took detours of up to seven times their span
# around the full channels; M3 gives them the channels' vertical tracks as well.
set_routing_layers -clock M3-M5
set_global_routing_layer_adjustment M6 1.0

# M3 and M5 carry the line data through the south row. M5 has no cell pins and M3 few, so they keep
# more of their tracks than the platform's 0.25; M5's only obstacles, the supply straps, are blockages
# of their own.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.05

# The tree's non-default rules are taken off before routing. With them, every round that ends in
# overflow at the south row frees one clock net of its rule and starts all over again.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
