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

# ECO rounds on a level's routed database ($(1) the timing wrapper, $(2) the level's flow call, $(3) its
# results folder, $(4) its log folder, $(5) the most rounds). Each round starts with an extraction in a session of its own
# (flow/common/eco_extract.tcl) and the flow's check on it; a round whose check is met ends the loop.
# Otherwise the repair session (flow/common/eco.tcl) takes out the wires of the nets it touches, the
# stock detailed-route, fill and route steps route them again with every other wire kept, and drivers
# of pins that the route left over the slew limit take a faster threshold (flow/common/eco_vt.tcl).
# After the last repair the check runs once more, for the record; the sign-off command judges. A round
# that leaves the worse of setup and hold below where it stood before it is undone and ends the loop:
# clean_2's slot cache went from -7.2 to -13.4 ps in its second round. A round
# that fails moves the routed database aside (5_route_failed.odb), so that no later target takes it for
# a finished route: in clean_2 the slot cache's views were written from a round that had stopped.
define eco_rounds
	rm -f $(3)/5_route_eco_status.txt
	for round in $$(seq 1 $$(($(5) + 1))); do \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$$round \
	    ECO_SPEF=$(3)/5_route_eco_in.spef ECO_STATUS=$(3)/5_route_eco_status.txt > /dev/null \
	    || { tail -5 $(4)/5_4_eco_check_$$round.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  echo "eco check $$round: $$(cat $(3)/5_route_eco_status.txt)"; \
	  score=$$(awk '{for (i = 1; i < NF; i++) { if ($$i == "setup") s = $$(i + 1); if ($$i == "hold") h = $$(i + 1) } \
	    print (s + 0 < h + 0) ? s + 0 : h + 0}' $(3)/5_route_eco_status.txt); \
	  if [ $$round -gt 1 ] && awk -v a="$$score" -v b="$$best" 'BEGIN { exit !(a < b) }'; then \
	    echo "eco check $$round: $$score ps is worse than $$best ps before the round; its input is kept"; \
	    cp -f $(3)/5_route_eco_in.odb $(3)/5_route.odb; break; \
	  fi; \
	  best=$$score; \
	  if grep -q '^met' $(3)/5_route_eco_status.txt || [ $$round -gt $(5) ]; then break; fi; \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_SPEF=$(3)/5_route_eco_in.spef ECO_ROUND=$$round > /dev/null \
	    || { tail -5 $(4)/5_4_eco_$$round.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  grep -E 'FLW-09(5[2-8]|6[0-2]|7[2-7]|9[3-8])' $(4)/5_4_eco_$$round.log; \
	  $(1) $(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null \
	    || { tail -5 $(4)/5_2_route.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  grep 'Number of violations' $(4)/5_2_route.log | tail -1; \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_$$round > /dev/null \
	    || { tail -5 $(4)/5_5_vt_$$round.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  grep -E 'FLW-096[3-8]' $(4)/5_5_vt_$$round.log; \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_6_vt_apply_$$round > /dev/null \
	    || { tail -5 $(4)/5_6_vt_apply_$$round.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  grep -E 'FLW-09(69|74)' $(4)/5_6_vt_apply_$$round.log; \
	done
	rm -f $(3)/5_route_eco_in.spef
endef
