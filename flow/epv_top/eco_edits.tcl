# the top's own ECO edits, ahead of the repair (ECO_EDITS_TCL)
#
# Reset synchronizers. In shift mode test_mode passes each reset pin straight to its domain's registers,
# so the shift SDC times the pin as an input of that clock, and the removal check at the synchronizer's
# own two flops misses where the pin reaches them before their clock: cfg_rst_n by 27.3 ps slow and
# 20.5 ps fast (top_route_4), rst_n by 6.7 ps slow and 13.4 ps fast (clean_1). The functional SDC, which
# the repair reads, drops the reset pins' hold side, so the repair cannot see it. Each flop's reset pin
# gets an HB4xp67 of its own (about 70 ps slow, 35 ps fast), placed at the flop; the pin's other load,
# the test_mode bypass, keeps its wire. One cell for both flops drove the wire between them: the
# cfg_clk synchronizer's flops lay 94 um apart on clean_1, and its reset pins saw 364 ps of slew
# against the 320 ps limit. A later round finds each pin already behind its cell (insert_buffer
# numbers the names that it is given, so the cell is found as the pin's driver).
proc delay_reset_pin {pin_name prefix} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 970 "eco: reset synchronizer pin $pin_name is not found"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[string match ${prefix}* [get_full_name $driver]]} {
    utl::info FLW 973 "eco: $pin_name is already behind [get_full_name $driver]"
    return
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set block [ord::get_db_block]
  set x [expr {[$block dbuToMicrons [$box xMin]]}]
  set y [expr {[$block dbuToMicrons [$box yMin]]}]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin_name \
    -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net
  utl::info FLW 972 "eco: HB4xp67 inserted ahead of $pin_name"
}
foreach {pin_name prefix} {
  u_cfg_reset.stage1$_DFF_PN0_/RESETN eco_cfg_reset_delay1_
  u_cfg_reset.stage2$_DFF_PN0_/RESETN eco_cfg_reset_delay2_
  u_clk_reset.stage1$_DFF_PN0_/RESETN eco_clk_reset_delay1_
  u_clk_reset.stage2$_DFF_PN0_/RESETN eco_clk_reset_delay2_
} {
  delay_reset_pin $pin_name $prefix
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
