TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/epv_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/epv_top/$(TOP_VARIANT)
TOP_FLOORPLAN = $(TOP_WORK)/floorplan/$(TOP_VARIANT)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/epv_top/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) VIEW_DIR=$(TOP_VIEWS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'
TOP_TIMED = /usr/bin/time -f '%e s' -a -o $(TOP_WORK)/times.$(TOP_VARIANT).txt

.PHONY: top-report top-synth top-views top-view-check top-floorplan top-place top-early top-early-synth top-picture \
	top-cts top-route top-eco top-final

top-synth:
	mkdir -p $(TOP_WORK)
	$(TOP_TIMED) $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	@grep -E 'cells$$|Chip area' $(TOP_REPORTS)/synth_stat.txt | tail -2

top-views: slot-views lane-views

# The partitions' views are written by their own levels (make lane-views, slot-views). The top only
# reads them: a rule that named them as prerequisites would let the top's make write them again from
# whatever database a partition has at that moment (a placement while it is being rebuilt), so the
# floorplan is generated from the views as they stand, each time.
TOP_VIEW_FILES = $(foreach level,cipher_lane slot_cache,$(foreach kind,.lef _slow.lib _fast.lib _typ.lib,$(TOP_VIEWS)/$(level)$(kind)))

top-view-check:
	@for view in $(TOP_VIEW_FILES); do \
		test -f $$view || { echo "missing partition view $$view"; exit 1; }; \
		echo "view $$(date -u -r $$view '+%Y-%m-%d %H:%M') $$view"; \
	done

top-floorplan: top-synth top-view-check
	$(PYTHON) flow/epv_top/floorplan.py --plan flow/epv_top/plan.toml \
		--lane-lef $(TOP_VIEWS)/cipher_lane.lef --slot-lef $(TOP_VIEWS)/slot_cache.lef --out $(TOP_FLOORPLAN)
	$(TOP_TIMED) $(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_TIMED) $(TOP_ORFS) place

# each stage restarts from the saved database of the one before, which is built only if missing (a
# database's date does not rebuild the chain: an ECO variant holds only its routed database)
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) top-place

top-cts: $(TOP_RESULTS)/3_place.odb
	$(TOP_TIMED) $(TOP_ORFS) do-cts
	@grep -E 'FLW-098[2-5]' $(TOP_WORK)/logs/asap7/epv_top/$(TOP_VARIANT)/4_1_cts.log

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) top-cts

top-route: $(TOP_RESULTS)/4_cts.odb
	$(TOP_TIMED) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/epv_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	@test $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/4_cts.odb || { echo "global route wrote no database"; exit 1; }
	$(TOP_TIMED) $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) top-eco
	$(MAKE) top-eco-bounds

# timing ECO rounds on the routed database until the flow's check is met (eco_rounds, flow_common.mk)
# at most two rounds: each routes every signal net again (ECO_WIRES_KEPT=clocks), about 40 minutes of
# detailed route at 11 threads (clean_1)
TOP_ECO_ROUNDS ?= 2
top-eco:
	$(call eco_rounds,$(TOP_TIMED),$(TOP_ORFS),$(TOP_RESULTS),$(TOP_WORK)/logs/asap7/epv_top/$(TOP_VARIANT),$(TOP_ECO_ROUNDS))

# The boundary ECO, after the rounds above, on the same routed database. The partitions' views give
# the top one clock-to-output arc an output, the latest path's, so the top's hold repair timed each
# partition output against its latest path, and each partition closes its outputs to its written
# budget while the top captures them where its tree puts the register: on clean_8 the top met hold at
# +6.05 ps where flat timing read -4.51 ps (u_lane0/out_last, fast corner), and 756 partition checks
# stood more than 20 ps above flat. The rounds here close the top against bounded views
# (flow/common/bounded_views.py) at four corners: slow and fast with each arc moved later by the
# partition's own setup slack over TOP_BOUNDS_TARGET ps, and slow_early and fast_early with each arc on
# its earliest path and moved earlier by the partition's own hold slack over that target. The round's
# edits (flow/epv_top/eco_bounds_edits.tcl) mend the reset window and the flat clock. Wires of untouched
# nets are kept, and a detailed route that stops among them is taken again with only the clocks' kept.
TOP_BOUNDS_VIEWS = $(TOP_WORK)/views_bounded
TOP_BOUNDS_TARGET ?= 15
TOP_BOUNDS_ROUNDS ?= 2
TOP_BOUNDS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/epv_top/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) VIEW_DIR=$(TOP_BOUNDS_VIEWS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' CORNERS='slow fast slow_early fast_early' \
	ECO_HOLD_CORNERS='fast slow_early fast_early' ECO_EDITS_TCL=$(CURDIR)/flow/epv_top/eco_bounds_edits.tcl \
	ECO_WIRES_KEPT=untouched ECO_HOLD_MARGIN=8
.PHONY: top-bounded-views top-eco-bounds
top-bounded-views:
	mkdir -p $(TOP_BOUNDS_VIEWS)
	for level in cipher_lane slot_cache; do \
	  if [ $$level = cipher_lane ]; then odb=$(LANE_RESULTS)/6_final.odb; macros=""; \
	  else odb=$(SLOT_RESULTS)/6_final.odb; \
	    macros="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib"; fi; \
	  test -f $$odb || { echo "missing partition database $$odb"; exit 1; }; \
	  cp -f $(TOP_VIEWS)/$$level.lef $(TOP_BOUNDS_VIEWS)/$$level.lef || exit 1; \
	  for corner in slow fast; do \
	    PROJECT_ROOT=$(CURDIR) LEVEL=$$level LEVEL_ODB=$$odb LEVEL_SDC=constraints/$$level.func.sdc \
	      VIEW_CORNER=$$corner VIEW_DIR=$(TOP_BOUNDS_VIEWS) MACRO_LIBS="$$macros" \
	      VIEW_BOUNDS=$(TOP_BOUNDS_VIEWS)/$${level}_$$corner.bounds \
	      openroad -exit -no_init -threads $(NUM_CORES) flow/common/view_bounds.tcl \
	      > $(TOP_BOUNDS_VIEWS)/$${level}_$$corner.log 2>&1 || { tail -5 $(TOP_BOUNDS_VIEWS)/$${level}_$$corner.log; exit 1; }; \
	    $(PYTHON) flow/common/bounded_views.py --level $$level --corner $$corner --views $(TOP_VIEWS) \
	      --bounds $(TOP_BOUNDS_VIEWS)/$${level}_$$corner.bounds --out $(TOP_BOUNDS_VIEWS) \
	      --target $(TOP_BOUNDS_TARGET) || exit 1; \
	  done; \
	done

top-eco-bounds: top-bounded-views
	$(call eco_rounds,$(TOP_TIMED),$(TOP_BOUNDS_ORFS),$(TOP_RESULTS),$(TOP_WORK)/logs/asap7/epv_top/$(TOP_VARIANT),$(TOP_BOUNDS_ROUNDS),clocks,bounds_)

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) top-route

top-final: $(TOP_RESULTS)/5_route.odb
	$(TOP_TIMED) $(TOP_ORFS) do-finish do-gds
	$(call gds_stubs,$(TOP_RESULTS))

top-early:
	signoff run signoff/epv_top.toml --early $(TOP_RESULTS)/3_place.odb

top-early-synth:
	signoff run signoff/epv_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# the stage as TOP_STAGE, as for top-report
TOP_PICTURE_STAGE ?= $(TOP_STAGE)
TOP_PICTURE ?= runs/top_place_1.png
top-picture:
	LEVEL_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb LEVEL_PNG=$(TOP_PICTURE) \
		openroad -python -exit flow/common/picture.py
	convert $(TOP_PICTURE) -colors 16 PNG8:$(TOP_PICTURE)

# slack at both corners, the worst paths and, once the tree is built, the top's register arrivals
TOP_STAGE ?= 3_place
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
		LEVEL_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb LEVEL_SDC=$(CURDIR)/flow/epv_top/flow.sdc \
		LEVEL_REPORT=$(TOP_REPORTS)/$(TOP_STAGE).timing LEVEL_PATHS=20 \
		$(if $(filter 1_% 2_% 3_%,$(TOP_STAGE)),,LEVEL_PROPAGATED=1)
	@head -5 $(TOP_REPORTS)/$(TOP_STAGE).timing
