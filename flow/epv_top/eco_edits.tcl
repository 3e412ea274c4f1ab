# the top's own ECO edits, ahead of the repair (ECO_EDITS_TCL)
#
# In shift mode test_mode passes cfg_rst_n straight to the cfg_clk registers, so the shift SDC times
# the pin as a cfg_clk input, and its removal check at the reset synchronizer's own two flops missed
# by 27.3 ps at the slow corner and 20.5 ps at the fast one (top_route_4). The functional SDC, which
# the repair reads, drops the reset pins' hold side, so the repair cannot see it. One HB4xp67
# (about 70 ps slow, 35 ps fast) goes between the input buffer and the two flops' reset pins; the
# pin's other load, the test_mode bypass, keeps its wire.
set sync_pins {u_cfg_reset.stage1$_DFF_PN0_/RESETN u_cfg_reset.stage2$_DFF_PN0_/RESETN}
if {[llength [get_pins $sync_pins]] != 2} {
  utl::error FLW 970 "eco: the cfg_clk reset synchronizer's reset pins are not found"
}
# insert_buffer appends a number to the names that it is given, so an earlier round's cell is found as
# the driver of the flops' net (a second round on top_route_5 inserted a second one by name)
set sync_net [get_nets -of_objects [get_pins [lindex $sync_pins 0]]]
if {[get_full_name $sync_net] ne [get_full_name [get_nets -of_objects [get_pins [lindex $sync_pins 1]]]]} {
  utl::error FLW 971 "eco: the reset synchronizer's flops are not on one net"
}
set sync_driver [get_cells -of_objects [get_pins -of_objects $sync_net -filter "direction == output"]]
if {[string match eco_cfg_reset_delay* [get_full_name $sync_driver]]} {
  utl::info FLW 973 "eco: the cfg_clk reset synchronizer is already behind [get_full_name $sync_driver]"
} else {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $sync_net] -load_pins $sync_pins \
    -buffer_name eco_cfg_reset_delay -net_name eco_cfg_reset_delayed
  utl::info FLW 972 "eco: HB4xp67 inserted between [get_full_name $sync_net] and the cfg_clk reset synchronizer"
}

# The slot cache's clock pin is padded by about 50 ps at the slow corner (27 ps fast). The branches are
# balanced to each partition's midpoint, but the top's own registers run later than their mean (to
# 574.1 ps) while the slot cache's SRAM clock pins sit early (444.4 ps), so flat skew was 129.7 ps
# against the specification's 100 (top_route_5). Flat, the slot cache's sinks span 444.4 to 516.9 ps
# and every other sink 481.0 to 574.1 ps: any delay from 29.7 to 64.1 ps brings flat skew within 100 ps,
# and 36.6 to 57.2 ps gives the least, 93.1 ps. A BUFx4 LVT at the pin keeps its slew near 41 ps at
# the slow corner (a BUFx2 alone gave 70 ps); the BUFx2 ahead of it makes up the delay (probed on
# top_route_5's extracted database: +49.9 ps slow, +27.2 ps fast). The slot cache's outputs are
# launched that much later (their least flat setup slack was +366.5 ps), and the repair below sees the
# inputs' hold against the later clock.
set slot_clk_pin u_slot_cache/clk
if {[llength [get_pins $slot_clk_pin]] != 1} {
  utl::error FLW 975 "eco: the slot cache's clock pin is not found"
}
set slot_clk_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $slot_clk_pin]] \
  -filter "direction == output"]]
if {[string match eco_slot_clk_pad* [get_full_name $slot_clk_driver]]} {
  utl::info FLW 976 "eco: the slot cache's clock pin is already behind [get_full_name $slot_clk_driver]"
} else {
  set slot_clk_net [get_full_name [get_nets -of_objects [get_pins $slot_clk_pin]]]
  set near [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $slot_clk_net -load_pins $slot_clk_pin \
    -buffer_name eco_slot_clk_pad -net_name eco_slot_clk_padded]
  set near_in [get_full_name [get_pins -of_objects [get_cells [get_full_name $near]] -filter "direction == input"]]
  set near_net [get_full_name [get_nets -of_objects [get_pins $near_in]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $near_net -load_pins $near_in \
    -buffer_name eco_slot_clk_pad_in -net_name eco_slot_clk_pad_in
  utl::info FLW 977 "eco: BUFx2 and BUFx4 LVT inserted ahead of the slot cache's clock pin"
}
