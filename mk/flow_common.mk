PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# The streamed GDS gets any wire end that the DEF reader drops at a zero-extension stub, as a guard
# (flow/common/gds_stubs.py, which adds none on the final routes); the stream as written is kept as
# 6_final_streamed.gds.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
define gds_stubs
	mv -f $(1)/6_final.gds $(1)/6_final_streamed.gds
	$(KLAYOUT_PYTHON) flow/common/gds_stubs.py $(1)/6_final.def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(1)/6_final_streamed.gds $(1)/6_final.gds
endef

# partition views for the top, one openroad session a corner, so that no view takes another corner's
# delays
TOP_WORK = $(abspath $(BUILD))/top_flow
TOP_VIEWS = $(TOP_WORK)/views
VIEW_SESSION = openroad -exit -no_init -threads $(NUM_CORES) flow/common/write_views.tcl
