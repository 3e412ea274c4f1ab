# hand-off views of every level from its final database: GDS, netlist, SPEF, the SDC of each mode, and LEF
# and Liberty at each corner, one openroad session a corner
HANDOFF = $(abspath $(BUILD))/handoff
HANDOFF_LEVELS = cipher_lane slot_cache epv_top
HANDOFF_RESULTS_cipher_lane = $(LANE_RESULTS)
HANDOFF_RESULTS_slot_cache = $(SLOT_RESULTS)
HANDOFF_RESULTS_epv_top = $(TOP_RESULTS)
HANDOFF_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@echo "HANDOFF PASS: $(HANDOFF)"

# the partitions' own views already serve the top, so they are copied; the top's are written here
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	mkdir -p $(HANDOFF)/$*
	for suffix in gds v spef; do \
		cp $(HANDOFF_RESULTS_$*)/6_final.$$suffix $(HANDOFF)/$*/$*.$$suffix || exit 1; \
	done
	for mode in func shift; do \
		cp constraints/$*.$$mode.sdc $(HANDOFF)/$*/ || exit 1; \
	done
	if [ $* = epv_top ]; then \
		for corner in slow fast typ; do \
			PROJECT_ROOT=$(CURDIR) LEVEL=$* LEVEL_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb \
			LEVEL_SDC=constraints/$*.func.sdc VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/$* \
			MACRO_LIBS="$(HANDOFF_MEMORY_LIBS) $(TOP_VIEWS)/cipher_lane_$$corner.lib $(TOP_VIEWS)/slot_cache_$$corner.lib" \
			$(VIEW_SESSION) > $(HANDOFF)/$*/views_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/$*/views_$$corner.log; exit 1; }; \
		done; \
	else \
		for view in .lef _slow.lib _fast.lib _typ.lib; do \
			cp $(TOP_VIEWS)/$*$$view $(HANDOFF)/$*/ || exit 1; \
		done; \
	fi
