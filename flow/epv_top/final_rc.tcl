# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis (PSM-0021). These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The enable repeaters are kept from timing repair (flow/common/enable_buffers.tcl), which also kept
# global_connect from tying their supply pins in top_route_4. Repair is over here, so the hold is
# released and every cell's supplies are tied.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
global_connect
