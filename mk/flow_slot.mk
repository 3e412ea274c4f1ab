SLOT_WORK = $(abspath $(BUILD))/slot_flow
SLOT_VARIANT ?= base
SLOT_RESULTS = $(SLOT_WORK)/results/asap7/slot_cache/$(SLOT_VARIANT)
SLOT_REPORTS = $(SLOT_WORK)/reports/asap7/slot_cache/$(SLOT_VARIANT)
SLOT_FLOORPLAN = $(SLOT_WORK)/floorplan/$(SLOT_VARIANT)
SLOT_STAGE ?= 3_place

SLOT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/slot_cache/config.mk \
	WORK_HOME=$(SLOT_WORK) FLOW_VARIANT=$(SLOT_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
SLOT_TIMED = /usr/bin/time -f '%e s' -a -o $(SLOT_WORK)/times.$(SLOT_VARIANT).txt

.PHONY: slot-edge-vias slot-synth slot-floorplan slot-place slot-cts slot-route slot-eco slot-final slot-route-trial slot-views \
	slot-early slot-picture slot-report

slot-synth:
	mkdir -p $(SLOT_WORK)
	$(SLOT_TIMED) $(SLOT_ORFS) synth
	@grep -E 'cells$$|Chip area' $(SLOT_REPORTS)/synth_stat.txt | tail -2

$(SLOT_FLOORPLAN)/pins.tcl: $(SLOT_REPORTS)/synth_stat.txt flow/slot_cache/plan.toml flow/slot_cache/floorplan.py
	$(PYTHON) flow/slot_cache/floorplan.py --plan flow/slot_cache/plan.toml --lef-dir $(PLATFORM_DIR)/lef \
		--synth-stat $(SLOT_REPORTS)/synth_stat.txt --out $(dir $@)

slot-floorplan: slot-synth
	$(MAKE) $(SLOT_FLOORPLAN)/pins.tcl
	$(SLOT_TIMED) $(SLOT_ORFS) floorplan

slot-place: slot-floorplan
	$(SLOT_TIMED) $(SLOT_ORFS) place

# Each stage starts again from the database that the stage before saved, and builds that one only
# when it is missing, so that `make slot-final` runs the whole chain from a clean checkout.
$(SLOT_RESULTS)/3_place.odb:
	$(MAKE) slot-place

$(SLOT_RESULTS)/4_cts.odb:
	$(MAKE) slot-cts

$(SLOT_RESULTS)/5_route.odb:
	$(MAKE) slot-route

$(SLOT_RESULTS)/6_final.odb:
	$(MAKE) slot-final

slot-cts: $(SLOT_RESULTS)/3_place.odb
	$(SLOT_TIMED) $(SLOT_ORFS) do-cts
	$(MAKE) slot-report SLOT_STAGE=4_cts

slot-route: $(SLOT_RESULTS)/4_cts.odb
	$(SLOT_TIMED) $(SLOT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slot_cache/global_route_stage.tcl \
		RUN_LOG_NAME_STEM=5_1_grt
	$(SLOT_TIMED) $(SLOT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) slot-eco

# timing ECO rounds on the routed database until the flow's check is met (eco_rounds, flow_common.mk)
# at most three rounds, each routing only what it changed
SLOT_ECO_ROUNDS ?= 3
slot-eco:
	$(call eco_rounds,$(SLOT_TIMED),$(SLOT_ORFS),$(SLOT_RESULTS),$(SLOT_WORK)/logs/asap7/slot_cache/$(SLOT_VARIANT),$(SLOT_ECO_ROUNDS),clocks)
	$(MAKE) slot-edge-vias

# supply vias whose M4 landing ends under 40 nm from a signal wire on its track, at the SRAMs' pin
# edges, taken out of the routed database (flow/common/edge_vias.py); a second run finds none
slot-edge-vias:
	openroad -python -exit $(CURDIR)/flow/common/edge_vias.py $(SLOT_RESULTS)/5_route.odb $(SLOT_RESULTS)/5_route.odb \
		> $(SLOT_WORK)/logs/asap7/slot_cache/$(SLOT_VARIANT)/5_7_edge_vias.log 2>&1 \
		|| { tail -5 $(SLOT_WORK)/logs/asap7/slot_cache/$(SLOT_VARIANT)/5_7_edge_vias.log; exit 1; }
	@grep 'power vias taken out' $(SLOT_WORK)/logs/asap7/slot_cache/$(SLOT_VARIANT)/5_7_edge_vias.log

slot-final: $(SLOT_RESULTS)/5_route.odb
	$(SLOT_TIMED) $(SLOT_ORFS) do-finish
	$(SLOT_TIMED) $(SLOT_ORFS) do-gds
	$(call gds_stubs,$(SLOT_RESULTS))
	$(MAKE) slot-report SLOT_STAGE=6_final

# global route of a placed database without repair, for floorplan trials
slot-route-trial:
	$(SLOT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slot_cache/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
		LEVEL_ODB=$(SLOT_RESULTS)/$(SLOT_STAGE).odb LEVEL_REPORT=$(SLOT_REPORTS)/route_trial.rpt \
		LEVEL_GRT_ODB=$(SLOT_RESULTS)/route_trial.odb

$(TOP_VIEWS)/slot_cache.lef: $(SLOT_RESULTS)/$(SLOT_STAGE).odb
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typ; do \
		PROJECT_ROOT=$(CURDIR) LEVEL=slot_cache LEVEL_ODB=$(SLOT_RESULTS)/$(SLOT_STAGE).odb \
		LEVEL_SDC=constraints/slot_cache.func.sdc VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
		MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib" \
		$(VIEW_SESSION) || exit 1; \
	done

slot-views: $(TOP_VIEWS)/slot_cache.lef

slot-early:
	signoff run signoff/slot_cache.toml --early $(SLOT_RESULTS)/$(SLOT_STAGE).odb

SLOT_PICTURE ?= runs/slot_place_1.png
slot-picture:
	LEVEL_ODB=$(SLOT_RESULTS)/$(SLOT_STAGE).odb LEVEL_PNG=$(SLOT_PICTURE) \
		openroad -python -exit flow/common/picture.py
	convert $(SLOT_PICTURE) -colors 16 PNG8:$(SLOT_PICTURE)

# slack at both corners and the worst paths with their depth, in the flow's own setting, with the
# insertion delay once the tree is built
slot-report:
	$(SLOT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=report_$(SLOT_STAGE) \
		LEVEL_ODB=$(SLOT_RESULTS)/$(SLOT_STAGE).odb LEVEL_SDC=$(CURDIR)/flow/slot_cache/flow.sdc \
		LEVEL_REPORT=$(SLOT_REPORTS)/$(SLOT_STAGE).timing LEVEL_PATHS=20 \
		$(if $(filter 3_%,$(SLOT_STAGE)),,LEVEL_PROPAGATED=1)
	@head -6 $(SLOT_REPORTS)/$(SLOT_STAGE).timing