# the top's edits for the boundary ECO (make top-eco-bounds), ahead of its repair (ECO_EDITS_TCL): the
# routed flow's own edits (eco_edits.tcl, each found done), then the reset window and the flat clock.
# Each edit finds itself done in a later round.
source $::env(PROJECT_ROOT)/flow/epv_top/eco_edits.tcl
set block [ord::get_db_block]

# Reset window. A rise of rst_n is seen one clk edge early when it comes up to "early" ps after the
# edge: the synchronizer's first flop's latest clock less the pin's earliest delay to its reset pin and
# the recovery time (scripts/reset_window.tcl). clean_8 gave 253.4 ps at the slow corner (clock 365.0 ps,
# delay 90.2 ps, recovery 21.4 ps), over the 250 ps that the interface keeps clear. A BUFx2 between
# the first flop's delay cell and its reset pin adds about 17 ps slow and 9 ps fast; the second flop,
# whose clear carries a fall of the pin to the registered copy, keeps its own path.
set window_pin {u_clk_reset.stage1$_DFF_PN0_/RESETN}
set window_net [get_nets -of_objects [get_pins $window_pin]]
set window_driver [get_cells -of_objects [get_pins -of_objects $window_net -filter "direction == output"]]
if {[string match eco_clk_reset_window* [get_full_name $window_driver]]} {
  utl::info FLW 940 "eco bounds: $window_pin is already behind [get_full_name $window_driver]"
} else {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name $window_net] -load_pins $window_pin \
    -buffer_name eco_clk_reset_window -net_name eco_clk_reset_window_net
  utl::info FLW 940 "eco bounds: BUFx2 inserted ahead of $window_pin"
}

# Flat clock. The slot cache's sinks span 99.7 ps among themselves (clean_8, slow corner: its SRAM
# clock pins at 520.8 ps, its line request beat registers at 620.5 ps), the latest of every level, and
# the top's dispatch job register follows at 608.0 ps. The BUFx2 ahead of the slot cache's pad
# (eco_edits.tcl) goes and the BUFx4 at the pin becomes a BUFx8, which brings every slot cache sink
# about 28 ps earlier (probed on clean_8's routed database: 28.2 ps at the slow corner, 18.7 ps for the
# BUFx2 alone). The job register's clock gate becomes an ICGx2 and the root buffer of its gated tree a
# BUFx16f (9.0 ps earlier). The nets that these edits touch are short, save the gate's clock input: a
# first trial made the leaf buffer ahead of that gate a BUFx16f, and the incremental route took the
# leaf's input net, which feeds 14 leaves, over M2 and M3 (176 segments on M2 against 27), so that the
# leaves' delays at the fast corner grew from 36 to 106 and 125 ps. The slot cache's outputs are
# launched that much earlier, and its inputs captured so, which the repair below sees.
set pad NULL
foreach inst [$block getInsts] {
  if {[string match eco_slot_clk_pad\[0-9\]* [$inst getName]]} {
    set pad $inst
  }
}
if {$pad eq "NULL"} {
  utl::error FLW 941 "eco bounds: the slot cache's clock pad is not found"
}
set pad_input [[$pad findITerm A] getNet]
set pad_in [[$pad_input getFirstOutput] getInst]
if {![string match eco_slot_clk_pad_in* [$pad_in getName]]} {
  utl::info FLW 941 "eco bounds: the slot cache's clock pad is driven by [$pad_in getName], no BUFx2 to take out"
} else {
  set upstream [[$pad_in findITerm A] getNet]
  [$pad findITerm A] disconnect
  [$pad_in findITerm A] disconnect
  odb::dbInst_destroy $pad_in
  odb::dbNet_destroy $pad_input
  [$pad findITerm A] connect $upstream
  utl::info FLW 941 "eco bounds: the BUFx2 ahead of the slot cache's clock pad taken out"
}
foreach {name master} [list [$pad getName] BUFx8_ASAP7_75t_L u_dispatch_unit.u_job.u_gate.u_icg ICGx2_ASAP7_75t_R \
    clkbuf_0_u_dispatch_unit.u_job.gated_clk BUFx16f_ASAP7_75t_L] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "eco bounds: $name is not found"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    utl::info FLW 942 "eco bounds: $name is now a $master"
  }
}
