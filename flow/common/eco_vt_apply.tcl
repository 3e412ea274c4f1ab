# the threshold swaps that eco_vt.tcl found, made in a session with no extraction, so that the routed
# database keeps the detailed router's patch shapes; the database before them is kept as
# 5_route_vt_in.odb
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_vt_in.odb
load_design 5_route_vt_in.odb 5_route.sdc
set block [ord::get_db_block]
set count 0
set stream [open $::env(RESULTS_DIR)/5_route_vt.txt]
foreach line [split [read $stream] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $to]
  if {$inst eq "NULL" || $twin eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 969 "eco vt: cannot swap $name from $from to $to"
  }
  $inst swapMaster $twin
  incr count
}
close $stream
utl::info FLW 974 "eco vt: $count drivers swapped in the routed database"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
