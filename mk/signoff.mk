# every level from a clean checkout to GDS, then the sign-off command at each level and the project's own
# scripts; each phase's groups run side by side, and a failure is reported without stopping the rest. The
# hierarchical drop comes last, since it reads the workload power of the sign-off runs.
SIGNOFF_LOG = $(BUILD)/signoff_all
SIGNOFF_FULL = $(BUILD)/signoff_full
SIGNOFF_STEPS = STEPS_LOG=$(SIGNOFF_LOG) STEPS_NAME=signoff scripts/ci_steps.sh

.PHONY: signoff signoff-lane signoff-slot signoff-top lane-views-final slot-views-final

signoff:
	mkdir -p $(SIGNOFF_LOG)
	status=0; \
	$(SIGNOFF_STEPS) "lane-final lane-views-final" "slot-final slot-views-final" || status=1; \
	$(SIGNOFF_STEPS) "top-final" || status=1; \
	$(SIGNOFF_STEPS) "signoff-lane" "signoff-slot" "signoff-top" \
		"four-state scan-shift slvt-share floorplan-figures" "flat-timing clock-flat" || status=1; \
	$(SIGNOFF_STEPS) "ir-hier" "handoff" || status=1; \
	exit $$status

lane-views-final:
	rm -f $(TOP_VIEWS)/cipher_lane.lef
	$(MAKE) lane-views LANE_VIEW_STAGE=6_final

slot-views-final:
	rm -f $(TOP_VIEWS)/slot_cache.lef
	$(MAKE) slot-views SLOT_STAGE=6_final

signoff-lane:
	signoff run signoff/cipher_lane.toml -j 4 --out $(SIGNOFF_FULL)/cipher_lane

signoff-slot:
	signoff run signoff/slot_cache.toml -j 4 --out $(SIGNOFF_FULL)/slot_cache

signoff-top:
	signoff run signoff/epv_top.toml -j 4 --out $(SIGNOFF_FULL)/epv_top
