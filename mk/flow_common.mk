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
# results folder, $(4) its log folder, $(5) the most rounds, $(6) the wires a repeat keeps, or empty,
# $(7) a prefix of the rounds' log names, or empty).
# Each round starts with an extraction in a session of its own (flow/common/eco_extract.tcl) and the
# flow's check on it; a round whose check is met ends the loop. Otherwise the repair session
# (flow/common/eco.tcl) takes out the wires of the nets it touches, the stock detailed-route, fill and
# route steps route them again with every other wire kept, and drivers of pins that the route left
# over the slew limit take a faster threshold (flow/common/eco_vt.tcl). After the last repair the
# check runs once more, for the record; the sign-off command judges.
#
# A detailed route that stops among the kept wires is taken again once with the wires that $(6) names
# (ECO_WIRES_KEPT): in clean_3's slot cache the router found no access point on a register's D pin
# next to a new hold buffer (DRT-1231). A round that fails after that, or whose check scores worse than
# the check before it, is undone (its input database and global route are put back) and ends the loop:
# clean_2's slot cache went from -7.2 to -13.4 ps in its second round. The score (eco_score) counts
# every limit the check reads: first how many of setup, hold, slew, capacitance and clock slew are
# missed, then the sum of the setup and hold misses in ps and the slew, capacitance and clock pin
# counts. Scored on the worse of setup and hold alone, clean_4's top undid a round that had taken
# hold from -2.4 to +13.3 ps and 87 slew violations to none, for setup +4.7 to -2.9 ps.
# Only a failed extraction stops the level, and it moves the routed database aside
# (5_route_failed.odb) so that no later target takes it for a finished route.
# the score of an ECO check's status line (5_route_eco_status.txt): "misses deficit", lower is better
eco_score = awk '{ for (i = 1; i < NF; i++) { if ($$i == "setup") s = $$(i + 1) + 0; if ($$i == "hold") h = $$(i + 1) + 0; \
	    if ($$(i + 1) == "slew" && $$(i + 2) == "and") n = $$i + 0; \
	    if ($$(i + 1) == "capacitance") c = $$i + 0; if ($$(i + 1) == "clock" && $$(i + 2) == "pins") k = $$i + 0 } \
	  if (NF < 20) { print "eco score: unparsed status line: " $$0 > "/dev/stderr"; exit 1 } \
	  print (s < 0) + (h < 0) + (n > 0) + (c > 0) + (k > 0), (s < 0 ? -s : 0) + (h < 0 ? -h : 0) + n + c + k } \
	  END { if (NR != 1) { print "eco score: " NR " status lines, not one" > "/dev/stderr"; exit 1 } }' $(1)
# true when score $(1) is worse than score $(2)
eco_worse = awk -v a="$(1)" -v b="$(2)" 'BEGIN { split(a, x, " "); split(b, y, " "); exit !(x[1] > y[1] || (x[1] == y[1] && x[2] > y[2])) }'
eco_undo = { echo "eco round $$round: $(2); its input is kept"; cp -f $(1)/5_route_eco_in.odb $(1)/5_route.odb; cp -f $(1)/5_1_grt_eco_in.odb $(1)/5_1_grt.odb; }

define eco_rounds
	rm -f $(3)/5_route_eco_status.txt
	for round in $$(seq 1 $$(($(5) + 1))); do \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_$(7)eco_check_$$round \
	    ECO_SPEF=$(3)/5_route_eco_in.spef ECO_STATUS=$(3)/5_route_eco_status.txt > /dev/null \
	    || { tail -5 $(4)/5_4_$(7)eco_check_$$round.log; mv -f $(3)/5_route.odb $(3)/5_route_failed.odb; exit 1; }; \
	  echo "eco check $$round: $$(cat $(3)/5_route_eco_status.txt)"; \
	  score=$$($(call eco_score,$(3)/5_route_eco_status.txt)) || exit 1; \
	  if [ $$round -gt 1 ] && $(call eco_worse,$$score,$$best); then \
	    echo "eco check $$round: score $$score (limits missed, then ps and counts) is worse than $$best before the round"; \
	    $(call eco_undo,$(3),the round made the check worse); break; \
	  fi; \
	  best=$$score; \
	  if grep -q '^met' $(3)/5_route_eco_status.txt || [ $$round -gt $(5) ]; then break; fi; \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_$(7)eco_$$round \
	    ECO_SPEF=$(3)/5_route_eco_in.spef ECO_ROUND=$$round > /dev/null \
	    || { tail -5 $(4)/5_4_$(7)eco_$$round.log; $(call eco_undo,$(3),the repair failed); break; }; \
	  grep -E 'FLW-09(5[2-8]|6[0-2]|7[2-7]|9[3-8])' $(4)/5_4_$(7)eco_$$round.log; \
	  if ! $(1) $(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null; then \
	    grep -m 3 'ERROR' $(4)/5_2_route.log; \
	    if [ -z "$(6)" ]; then $(call eco_undo,$(3),the detailed route failed); break; fi; \
	    echo "eco round $$round: the detailed route failed; the round is taken again with ECO_WIRES_KEPT=$(6)"; \
	    cp -f $(3)/5_route_eco_in.odb $(3)/5_route.odb; cp -f $(3)/5_1_grt_eco_in.odb $(3)/5_1_grt.odb; \
	    $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_$(7)eco_$${round}_again \
	      ECO_SPEF=$(3)/5_route_eco_in.spef ECO_ROUND=$$round ECO_WIRES_KEPT=$(6) > /dev/null \
	      && $(1) $(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null \
	      || { grep -m 3 'ERROR' $(4)/5_4_$(7)eco_$${round}_again.log $(4)/5_2_route.log; \
	           $(call eco_undo,$(3),the repeated round failed); break; }; \
	  fi; \
	  grep 'Number of violations' $(4)/5_2_route.log | tail -1; \
	  $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_$(7)vt_$$round > /dev/null \
	    && $(1) $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_6_$(7)vt_apply_$$round > /dev/null \
	    || { tail -5 $(4)/5_5_$(7)vt_$$round.log $(4)/5_6_$(7)vt_apply_$$round.log 2>/dev/null; \
	         $(call eco_undo,$(3),the threshold swaps failed); break; }; \
	  grep -E 'FLW-09(6[3-8]|69|74)' $(4)/5_5_$(7)vt_$$round.log $(4)/5_6_$(7)vt_apply_$$round.log; \
	done
	rm -f $(3)/5_route_eco_in.spef
endef
