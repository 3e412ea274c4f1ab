# the slot cache's routing layers and their reserves, for its global route (global_route.tcl) and again
# for the fresh global route of each ECO round (ECO_ROUTE_TCL)
# The global router takes M5 over an SRAM as blocked while M5 is the top layer, since M4 under it is
# obstructed, yet a straight M5 run across an SRAM is legal and is how the north row's nets pass the
# south row. M6 is therefore named as a layer with no capacity, which gives M5 back its tracks over
# the SRAMs and puts no guide on M6.
set_routing_layers -signal M2-M6
set_routing_layers -clock M3-M5
set_global_routing_layer_adjustment M6 1.0

# M3 and M5 carry the long vertical runs of the channels and over the SRAMs. M5 has no cell pins and
# M3 few, so they keep more of their tracks than the platform's 0.25: with the platform's setting the
# built tree left 137 overflows at the SRAMs' pin edges after 50 rounds (14 minutes), and none at
# placement with these.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.05
