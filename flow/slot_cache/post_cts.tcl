# the tree rebuilt as the cipher lane's (design review R25), then the cells it moved made legal
source $::env(PROJECT_ROOT)/flow/slot_cache/clock_tree.tcl
detailed_placement
# clock gates whose enable logic stands far off get repeaters on their enables
source $::env(PROJECT_ROOT)/flow/common/enable_buffers.tcl

# The platform bars the HB delay cells along with every other xp cell. The SRAM inputs need 50 ps of
# hold, about five plain buffers each, so hold repair gets the delay cells back.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
