export DESIGN_NAME = slot_cache
export DESIGN_NICKNAME = slot_cache
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_VARIANT ?= base
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
MEMORIES = fakeram_256x64 fakeram7_128x64

# synthesis
SLOT_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/slot/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
export VERILOG_FILES = $(SLOT_RTL)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SDC_FILE = $(PROJECT_ROOT)/flow/slot_cache/flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# memories, with their one typical view at every corner
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# corners and parasitics
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl

# floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/slot_cache/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export SCAN_CHAINS = 2
# chained by clock gate group, since links between gates took about 1,500 hold buffers (hold_causes_1)
export SCAN_ORDER = gate
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
# the cells that join both channels' read data leave the SRAM rows before the resize (slot_read_join.tcl)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/slot_cache/slot_read_join.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/slot_cache/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/slot_cache/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# the timing ECO on the routed database may use the hold delay cells, as the tree's repair does
export ECO_FREE_CELLS = HB*xp67_ASAP7_75t_*
# margins against the change that the detailed route makes to the repaired paths: with none, the slot
# cache's -25.1 ps of setup came back at -6.1 ps after its route (eco5)
export ECO_SETUP_MARGIN ?= 10
# and 10 ps more in each later round, against the estimate's short view of detoured nets (eco.tcl)
export ECO_SETUP_MARGIN_STEP ?= 10
export ECO_SLEW_MARGIN ?= 10
# the routing layers and reserves of the global route that each ECO round makes afresh
export ECO_ROUTE_TCL = $(PROJECT_ROOT)/flow/slot_cache/route_layers.tcl
# The repair on the global route's estimate asks 30 ps of margin (global_route_repair.tcl): that
# estimate reads the lock table's paths about 25 ps above the extraction after the detailed route, and
# with no margin the first route held -32.4 ps there (clean_1, clean_2); with 30 ps, -15.7 ps (trial
# m30 at 4 threads, eco_rounds_1)
export GRT_SETUP_MARGIN ?= 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/slot_cache/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/slot_cache/global_route_done.tcl
# the overflow left at the south row goes to the detailed router rather than stopping the flow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose -allow_congestion
# the first route's passes took 18, 21, 14, 8 and then 3 to 4 minutes each, so ten passes bound the
# detailed route to about 90 minutes; what is left after them stays in 5_route_drc.rpt
export DETAILED_ROUTE_END_ITERATION ?= 10
# markers left after the passes: the router once more on the routed database (flow/common/route_markers.tcl)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_markers.tcl

# final
# the fakerams have no layout, so the stream keeps their outline only
export GDS_ALLOW_EMPTY = fakeram.*
