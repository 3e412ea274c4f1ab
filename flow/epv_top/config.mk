export DESIGN_NAME = epv_top
export DESIGN_NICKNAME = epv_top
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_VARIANT ?= base
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
VIEW_DIR ?= $(WORK_HOME)/views
PARTITIONS = cipher_lane slot_cache

# synthesis, with the partitions as black boxes
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
PARTITION_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/slot/*.sv))
export VERILOG_FILES = $(TOP_RTL) $(PARTITION_RTL)
export SYNTH_BLACKBOXES = $(PARTITIONS)
# the slot cache's SRAMs must be known to elaborate its black box; no instance reaches the netlist
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/epv_top/synth_canonicalize.tcl
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SDC_FILE = $(PROJECT_ROOT)/flow/epv_top/flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# hardened partitions, by the views that each level writes one corner a session
export ADDITIONAL_LEFS = $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition).lef)

# corners and parasitics
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_fast.lib)
# the early views of the boundary ECO's two added corners (make top-eco-bounds), read only there
export SLOW_EARLY_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_slow_early.lib)
export FAST_EARLY_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(VIEW_DIR)/$(partition)_fast_early.lib)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl

# floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/epv_top/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/epv_top/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/epv_top/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/epv_top/clear_partitions.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/epv_top/cts_partitions_off.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/epv_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing; the top's own global_route.tcl (make top-route) repairs setup and hold on the global
# route's parasitics and routes the touched nets again, so the stock step's repair stays off
export SKIP_INCREMENTAL_REPAIR = 1
# The route is judged by its overflow before the detailed router starts (-allow_congestion only lets
# the step write its database and report where the overflow lies).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/epv_top/global_route_rules.tcl
# The detailed router's rounds after the 20th clear a handful of markers each, and the stage must end
# in time for fill and GDS; what is left is reported.
export DETAILED_ROUTE_END_ITERATION = 20
# markers left after the passes: the router once more on the routed database (flow/common/route_markers.tcl)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_markers.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/epv_top/final_rc.tcl
# the timing ECO on the routed database (make top-eco) may use the hold delay cells, and makes the
# top's own edits first
export ECO_FREE_CELLS = HB*xp67_ASAP7_75t_*
# margins against the change that the detailed route makes to the repaired paths: with none, the slot
# cache's -25.1 ps of setup came back at -6.1 ps after its route (eco5)
export ECO_SETUP_MARGIN ?= 10
# and 10 ps more in each later round, against the estimate's short view of detoured nets (eco.tcl)
export ECO_SETUP_MARGIN_STEP ?= 10
export ECO_SLEW_MARGIN ?= 10
# The top's port budgets count from the mean arrival over the top's own registers, which stood 20.6 ps
# (slow) and 13.6 ps (fast) after the flat mean over every level's (top_route_5): with the slot cache's
# clock padded (eco_edits.tcl) the gap is about 11 and 8 ps. A hold margin of 15 ps lifts the port
# paths' flat hold above zero after the route takes its few picoseconds back; 1,358 endpoints stood
# under 15 ps at the fast corner on the second round's route, and the 6,056 under 20 ps overran the
# repair's buffer limit (RSZ-0060 after 3,169 buffers)
export ECO_HOLD_MARGIN ?= 15
# The check's session holds both corners and chooses the port budgets' reference register nearest the
# mean at both; the sign-off command chooses at each corner alone. On clean_3's routed top the two read
# -1.5 and -2.5 ps at the same endpoint, so the check asks 2 ps to spare
export ECO_CHECK_MARGIN ?= 2
export ECO_EDITS_TCL = $(PROJECT_ROOT)/flow/epv_top/eco_edits.tcl
# the reserves of the global route that each ECO round makes afresh
export ECO_ROUTE_TCL = $(PROJECT_ROOT)/flow/epv_top/global_route_rules.tcl
# the sign-off command's 60 ps of clock slew at the typical corner, taken at the slow corner: 61.4 ps
# typical stood at 70.7 ps slow on clean_1, so 62 ps slow keeps the typical corner near 54 ps
export ECO_CLOCK_SLEW ?= 62
# the sign-off command's 50 ps between a port register's clock and the clock's mean, with 5 ps to spare
# (eco_port_skew.tcl): clean_1's first route had none over 45 ps, its route after a round that routed
# every net again 51 over 50 ps
export ECO_PORT_SKEW ?= 45
# an ECO round routes every signal net again around the kept clock wires (eco.tcl)
export ECO_WIRES_KEPT ?= clocks
# held low in functional mode, but its net still needs repeaters for its slew
export ECO_SLEW_PORTS = test_mode

# GDS, merged with the partitions' own
PARTITION_GDS = $(PROJECT_ROOT)/build/lane_flow/results/asap7/cipher_lane/base/6_final.gds \
	$(PROJECT_ROOT)/build/slot_flow/results/asap7/slot_cache/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(PARTITION_GDS))
# a partition without its GDS yet is left an empty cell, which the DRC deck then fails
export GDS_ALLOW_EMPTY = fakeram.*|cipher_lane|slot_cache
