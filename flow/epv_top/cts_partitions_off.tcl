# The partitions' clock pins come off the clock net for the tree builder, which would otherwise balance
# them as plain sinks. Each gets its own branch after the tree, balanced to the partition's views,
# which are checked here, before the tree is built (FLW-0981).
source $::env(PROJECT_ROOT)/flow/epv_top/view_insertion.tcl
partition_insertions
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect [odb::dbNet_create $block [$inst getName]_clk]
  utl::info FLW 980 "clock: [$inst getName]/clk held off the tree"
}

source $::env(PROJECT_ROOT)/flow/epv_top/split_gates.tcl
