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
