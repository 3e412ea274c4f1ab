FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LANE_WORK = $(abspath $(BUILD))/lane_flow
LANE_VARIANT ?= base
LANE_DIGIT_WIDTH ?= 16
LANE_RESULTS = $(LANE_WORK)/results/asap7/cipher_lane/$(LANE_VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/asap7/cipher_lane/$(LANE_VARIANT)
LANE_LOGS = $(LANE_WORK)/logs/asap7/cipher_lane/$(LANE_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it. DFFHQx4 has no
# scan twin, and without it every flop maps to DFFHQN, which the scan swap replaces.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/cipher_lane/config.mk \
	WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_VARIANT) \
	DIGIT_WIDTH=$(LANE_DIGIT_WIDTH) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

LANE_SDCS = $(addprefix $(CURDIR)/,constraints/cipher_lane.func.sdc constraints/cipher_lane.shift.sdc flow/cipher_lane/flow.sdc)
LANE_TIMED = /usr/bin/time -f '%e s' -a -o $(LANE_WORK)/times.$(LANE_VARIANT).txt

.PHONY: lane-views lane-synth lane-synth-widths lane-floorplan lane-place lane-cts lane-route lane-final \
	lane-report lane-early lane-picture lane-picture-route ci-lane-place check-floorplan check-floorplan-selftest

lane-synth:
	mkdir -p $(LANE_WORK)
	$(LANE_TIMED) $(LANE_ORFS) synth
	@grep -E 'Number of cells|Chip area' $(LANE_REPORTS)/synth_stat.txt | tail -2

# other digit widths, for the choice of DIGIT_WIDTH
lane-synth-widths:
	$(MAKE) lane-synth LANE_VARIANT=d8 LANE_DIGIT_WIDTH=8
	$(MAKE) lane-synth LANE_VARIANT=d32 LANE_DIGIT_WIDTH=32

$(LANE_WORK)/floorplan/$(LANE_VARIANT)/pins.tcl: $(LANE_REPORTS)/synth_stat.txt flow/cipher_lane/plan.toml flow/cipher_lane/floorplan.py
	$(PYTHON) flow/cipher_lane/floorplan.py --plan flow/cipher_lane/plan.toml \
		--synth-stat $(LANE_REPORTS)/synth_stat.txt --out $(dir $@)

lane-floorplan: lane-synth
	$(MAKE) $(LANE_WORK)/floorplan/$(LANE_VARIANT)/pins.tcl
	$(LANE_TIMED) $(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_TIMED) $(LANE_ORFS) place
	$(MAKE) check-floorplan

# Each stage starts again from the database that the stage before saved, and builds that one only
# when it is missing, so that `make lane-final` runs the whole chain from a clean checkout.
$(LANE_RESULTS)/3_place.odb:
	$(MAKE) lane-place

$(LANE_RESULTS)/4_cts.odb:
	$(MAKE) lane-cts

$(LANE_RESULTS)/5_route.odb:
	$(MAKE) lane-route

lane-cts: $(LANE_RESULTS)/3_place.odb
	$(LANE_TIMED) $(LANE_ORFS) do-cts
	$(MAKE) lane-report LANE_STAGE=4_cts

# the global route's own session writes 5_1_grt.timing, by which timing is judged before the
# detailed route
lane-route: $(LANE_RESULTS)/4_cts.odb
	$(LANE_TIMED) $(LANE_ORFS) do-5_1_grt
	@head -4 $(LANE_REPORTS)/5_1_grt.timing
	$(LANE_TIMED) $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: $(LANE_RESULTS)/5_route.odb
	$(LANE_TIMED) $(LANE_ORFS) do-finish
	$(LANE_TIMED) $(LANE_ORFS) do-gds
	$(call gds_stubs,$(LANE_RESULTS))
	$(MAKE) lane-report LANE_STAGE=6_final

# slack, insertion and skew at both corners from one stage's database
lane-report:
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=report_$(LANE_STAGE) \
		LEVEL_ODB=$(LANE_RESULTS)/$(LANE_STAGE).odb LEVEL_SDC=$(CURDIR)/flow/cipher_lane/flow.sdc \
		LEVEL_REPORT=$(LANE_REPORTS)/$(LANE_STAGE).timing LEVEL_PATHS=20 LEVEL_PROPAGATED=1
	@head -6 $(LANE_REPORTS)/$(LANE_STAGE).timing

lane-early:
	signoff run signoff/cipher_lane.toml --early $(LANE_RESULTS)/3_place.odb

# layout picture of one stage, 16 colours
LANE_PICTURE_STAGE ?= 3_place
LANE_PICTURE ?= runs/lane_place_1.png
lane-picture:
	LEVEL_ODB=$(LANE_RESULTS)/$(LANE_PICTURE_STAGE).odb LEVEL_PNG=$(CURDIR)/$(LANE_PICTURE) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/save_picture.tcl
	convert $(LANE_PICTURE) -colors 16 PNG8:$(LANE_PICTURE)

lane-picture-route:
	$(MAKE) lane-picture LANE_PICTURE_STAGE=6_final LANE_PICTURE=runs/lane_route_1.png

# through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply
ci-lane-place: lane-floorplan
	$(LANE_ORFS) 3_3_place_gp
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		LEVEL_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDCS='$(LANE_SDCS)'
	grep -q 'CI CHECKS PASS' $(LANE_LOGS)/ci_checks.log
	$(MAKE) check-floorplan LANE_STAGE=3_3_place_gp

LANE_STAGE ?= 3_place
check-floorplan:
	LEVEL_ODB=$(LANE_RESULTS)/$(LANE_STAGE).odb LEVEL_DEF=$(LANE_RESULTS)/$(LANE_STAGE).def \
		openroad -exit -no_init flow/common/write_def.tcl
	$(PYTHON) scripts/check_floorplan.py --plan flow/cipher_lane/plan.toml \
		--config flow/cipher_lane/config.mk --def $(LANE_RESULTS)/$(LANE_STAGE).def \
		--synth-stat $(LANE_REPORTS)/synth_stat.txt

# the check must fail on a floorplan that breaks its plan
check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --plan tests/cases/floorplan_good/plan.toml \
		--config tests/cases/floorplan_good/config.mk --def tests/cases/floorplan_good/block.def
	! $(PYTHON) scripts/check_floorplan.py --plan tests/cases/floorplan_good/plan.toml \
		--config tests/cases/floorplan_good/config.mk --def tests/cases/floorplan_bad/block.def

# the lane's views come from its own flow once it has placed, else from its netlist at the planned size
LANE_VIEW_VARIANT ?= $(LANE_VARIANT)
LANE_VIEW_RESULTS = $(LANE_WORK)/results/asap7/cipher_lane/$(LANE_VIEW_VARIANT)
LANE_VIEW_STAGE ?= 3_place

# a lane placed or routed by its own flow, or its synthesized netlist in the planned outline with its
# pins; the views are written again whenever that stage's database is newer
$(TOP_VIEWS)/cipher_lane.lef: $(wildcard $(LANE_VIEW_RESULTS)/$(LANE_VIEW_STAGE).odb)
	mkdir -p $(TOP_VIEWS)
	if [ -f $(LANE_VIEW_RESULTS)/$(LANE_VIEW_STAGE).odb ]; then \
		lane_odb=$(LANE_VIEW_RESULTS)/$(LANE_VIEW_STAGE).odb; \
	else \
		lane_odb=$(LANE_VIEW_RESULTS)/2_floorplan.odb; \
	fi; \
	for corner in slow fast typ; do \
		PROJECT_ROOT=$(CURDIR) LEVEL=cipher_lane LEVEL_ODB=$$lane_odb LEVEL_SDC=constraints/cipher_lane.func.sdc \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) $(VIEW_SESSION) || exit 1; \
	done

lane-views: $(TOP_VIEWS)/cipher_lane.lef
