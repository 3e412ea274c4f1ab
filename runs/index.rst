Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner for hold, with 5% derates and
the specification's uncertainty, on the placer's parasitics until a run is
routed and extracted. Figures that depend on the SRAMs rest
on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane_place_1
     - ``cipher_lane``
     - detailed placement
     - +103.5
     - 0
     - -0.3 before repair
     - 0.099 (placer)
     - not run
     - 2,796
     - lane_place_1.rst
   * - lane_place_1, trial tree
     - ``cipher_lane``
     - clock tree and repair
     - +11.6
     - 0
     - +10.0
     - not run
     - not run
     - 2,880 with 2,734 hold buffers
     - lane_place_1.rst
   * - slot_place_1
     - ``slot_cache``
     - detailed placement and repair
     - +112.4
     - 0
     - -9.0
     - 36,992 (global route)
     - not run
     - 2,389
     - slot_place_1.rst
   * - top_place_1
     - ``epv_top``
     - detailed placement and repair
     - +1.3
     - 0
     - -0.4
     - not run
     - not run
     - 4,124
     - top_place_1.rst
   * - lane_route_1
     - ``cipher_lane``
     - GDS and sign-off (RTL before the out_last change)
     - +57.5 (extracted)
     - 0
     - +5.5
     - 0 (global route)
     - 0 (router); deck clean on 36 of 60 windows
     - 2,985
     - lane_route_1.rst
   * - slot_route_1
     - ``slot_cache``
     - detailed routing, unfinished
     - +1.6 after the tree, -365.6 at global route
     - 0 after the tree
     - +9.0 after the tree
     - 1,715 (global route; 2,489 placed)
     - 685 router markers after 6 passes
     - 2,715 with 2,230 hold buffers
     - slot_route_1.rst
   * - top_route_1
     - ``epv_top``
     - detailed routing, unfinished (placed partition views)
     - -5.7 after the tree, -208.5 at global route
     - -5.7, -1,134.9
     - 0.0 after the tree, -198.3 at global route
     - 332 (global route)
     - 18,515 after the router's first round
     - 4,549
     - top_route_1.rst
   * - lane_route_2
     - ``cipher_lane``
     - GDS and SIGNOFF PASS (frozen RTL)
     - +48.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0 (global route)
     - 0 router markers, sign-off drc passed
     - 2,987
     - lane_route_2.rst
   * - slot_route_2
     - ``slot_cache``
     - GDS, detailed route stopped after three passes; sign-off run recorded (FAIL)
     - -71.5 (sign-off)
     - -1,863 (sign-off, 41 endpoints)
     - -110.0 (sign-off, fast)
     - 895 (global route)
     - 6,153 router markers
     - 2,790
     - slot_route_2.rst
   * - top_route_2
     - ``epv_top``
     - GDS, detailed route stopped after two rounds; sign-off run recorded (FAIL)
     - -93.5 (sign-off, on the slot cache's final view)
     - -3,004 (sign-off, 61 endpoints)
     - -162.7 (sign-off, fast)
     - 0 (global route)
     - 2,014 router markers
     - 4,797
     - top_route_2.rst
   * - flat_1
     - all levels, flat
     - flat timing on the tree databases (estimated parasitics)
     - -155.4
     -
     - -205.7
     -
     -
     -
     - flat_1.rst
   * - flat_2
     - all levels, flat
     - flat timing on the final databases (extracted)
     - -99.3
     - -5,389.2
     - -180.0
     -
     -
     -
     - flat_2.rst
   * - slot_arrange_3
     - ``slot_cache``
     - placement and global route of six trials (boundary and SRAM arrangement)
     - +26.3 (placement)
     - 0
     - not run
     - 0 (chosen trial; 418 on slot_route_2's placement)
     - not run
     - 1,857 synthesized
     - slot_arrange_3.rst
   * - top_pdn_3
     - ``epv_top``
     - floorplan with its grid, DRC of M4 to V9
     - not run
     - not run
     - not run
     - not run
     - M6.W.2 1,760 to 0
     - not run
     - top_pdn_3.rst
   * - hold_causes_1
     - ``slot_cache``, ``epv_top``
     - hold endpoints of the tree databases by cause
     - not run
     - not run
     - see record
     - not run
     - not run
     - not run
     - hold_causes_1.rst
   * - slot_route_3
     - ``slot_cache``
     - GDS after eleven detailed-route passes; sign-off run recorded
     - -27.1 (sign-off)
     - -451 (sign-off, 32 endpoints)
     - -50.2 (sign-off, fast)
     - 0 (global route)
     - 21 router markers
     - 2,614 (sign-off)
     - slot_route_3.rst
   * - top_route_3
     - ``epv_top``
     - global route; detailed route stopped in its second pass
     - -91.9 (global route)
     - -121 (global route, 2 endpoints)
     - +9.7 (global route)
     - 0 (global route)
     - 11,068 router markers after one pass
     - 3,381 synthesized
     - top_route_3.rst
   * - slot_route_4
     - ``slot_cache``
     - GDS after seven detailed-route passes; ECO tried and taken out
     - -25.1 (flow's extraction)
     - -377 (flow's extraction)
     - +4.1 (flow's extraction, fast)
     - 0 (global route)
     - 0 router markers
     - see record
     - slot_route_4.rst
   * - top_route_4
     - ``epv_top``
     - GDS after seven detailed-route passes; ECO tried and taken out
     - -22.3 (flow's extraction)
     - -43 (flow's extraction)
     - -15.0 (flow's extraction, fast, 361 endpoints)
     - 0 (global route)
     - 0 router markers
     - see record
     - top_route_4.rst
   * - eco_split_1
     - ``slot_cache``, ``epv_top``
     - ECO round with the detailed route in sessions of its own (eco5, eco1)
     - -6.1 slot cache, -243.3 top (flow's extraction)
     - see record
     - met (flow's extraction)
     - 0 (global route)
     - 0 router markers; slot cache routing and DRC pass in sign-off
     - see record
     - eco_split_1.rst
   * - slot_route_5
     - ``slot_cache``
     - GDS: slot_route_4 with one ECO round and threshold swaps
     - +0.7 (flow's extraction)
     - 0
     - +5.2 (sign-off, fast)
     - 0 (global route)
     - 0 router markers; SIGNOFF PASS (DRC, LVS, routing)
     - see record
     - slot_route_5.rst
   * - top_route_5
     - ``epv_top``
     - GDS: gates split by channel group, tree, route, one ECO round, threshold swaps
     - -1.1 (sign-off), -0.7 (flow's extraction)
     - -1.1 (sign-off)
     - met at every corner in both modes (sign-off)
     - 0 (global route)
     - 0 router markers; routing and LVS pass in sign-off, DRC not finished
     - see record
     - top_route_5.rst

   * - top_route_6
     - ``epv_top``
     - GDS: top_route_5 with two more ECO rounds (the third pads the slot cache's clock pin, hold margin 15 ps) and the slot cache's edge vias taken out
     - +9.4 (flow's extraction)
     - 0
     - +11.6 (flow's extraction, fast)
     - 0 (global route)
     - 0 router markers
     - see record
     - top_route_6.rst
   * - flat_3
     - all levels
     - flat timing and flat clock on the final databases
     - +0.63 flat
     - 0
     - +6.33 flat (fast)
     - not applicable
     - not applicable
     - not applicable
     - flat_3.rst

   * - clean_1
     - every level
     - GDS from a clean checkout by one ``make signoff``, one ECO round a level
     - lane +48.9, slot cache -30.9, top met (sign-off)
     - slot cache -538.1
     - lane +7.0, slot cache -0.8, top -1.7 (sign-off, fast)
     - 0 (global route)
     - 0 router markers; lane SIGNOFF PASS, slot cache and top SIGNOFF FAIL
     - see record
     - clean_1.rst
   * - slot_eco_incremental_1
     - ``slot_cache``
     - clean_1's slot cache with a second ECO round that routes only the touched nets
     - -22.5 (flow's extraction)
     - -296.0
     - -0.4 (flow's extraction, fast)
     - not applicable
     - 0 router markers
     - no change
     - slot_eco_incremental_1.rst
   * - clean_2
     - every level
     - GDS from a clean checkout by ``make signoff`` with the repeated ECO rounds; the top's second round stopped
     - lane +48.9, slot cache -13.4, top -10.7 (sign-off)
     - slot cache -124.6
     - lane +7.0, slot cache +10.0, top +8.9 (sign-off, fast)
     - 0 (global route)
     - 0 router markers; lane SIGNOFF PASS, slot cache and top SIGNOFF FAIL
     - see record
     - clean_2.rst
   * - eco_rounds_1
     - ``slot_cache``, ``epv_top``
     - clean_1's first routes with the repeated ECO rounds: estimates on the touched nets, guides, hold stages at the pins
     - slot cache -32.4 to -5.9 after one round (flow's extraction)
     - -627.1 to -26.0
     - slot cache -5.8 to -4.9 (flow's extraction, fast)
     - not applicable
     - slot cache 0 router markers; top DRT-1231 with every untouched wire kept
     - none
     - eco_rounds_1.rst
   * - top_clock_1
     - ``epv_top``
     - clean_2's tree stage again from its placement, with the tree builder's delay chains ahead of the clock gates taken out
     - +0.3 after the stage
     - not recorded
     - +1.9 after the stage
     - not applicable
     - not run
     - no change
     - top_clock_1.rst
   * - clean_3
     - every level
     - the release run: GDS from a clean checkout by one ``make signoff``, the repeated ECO rounds with their repeat and undo, and the corrected top tree
     - lane +48.9, slot cache +1.3, top -2.5 (sign-off)
     - top -2.5
     - lane +7.0, slot cache +9.5, top +11.5 (sign-off, fast)
     - 0 (global route)
     - 0 router markers; DRC and LVS pass at every level; lane SIGNOFF PASS, slot cache SIGNOFF PASS on the repeat of its run, top SIGNOFF FAIL
     - see record
     - clean_3.rst
   * - slot_clock_1
     - ``slot_cache``
     - clean_2's tree stage again from its placement, each regional clock buffer with a driver of its own, and a global route of it
     - +12.1 after the stage
     - not recorded
     - +10.0 after the stage
     - 0 (global route)
     - not run
     - no change
     - slot_clock_1.rst
   * - slot_lock_1
     - ``slot_cache``
     - clean_2's placement again with the read-data joining cells moved out of the SRAM rows, to the global route and its repair
     - lock table +34.2 after the global route's repair (+21.5 before)
     - not recorded
     - not recorded
     - 0 (global route)
     - not run
     - see record
     - slot_lock_1.rst
   * - port_reference_1
     - ``epv_top``
     - probe sessions on clean_3's final top: the port budgets' reference register as the flow and the sign-off command choose it
     - -1.5 with the SDC read after the SPEF (+11.8 as the flow's check read it, -2.5 sign-off)
     - -1.5
     - +11.5
     - not applicable
     - not run
     - no change
     - port_reference_1.rst
   * - clean_4
     - every level
     - a clean ``make signoff`` of 89250bc with the reference-register fix and the slot cache's tree and read-data changes
     - lane met, slot cache met, top met (sign-off)
     - 0
     - top -2.4 (sign-off, fast; ECO round undone)
     - 0 (global route)
     - slot cache 2 spacing markers; lane SIGNOFF PASS, slot cache and top SIGNOFF FAIL
     - see record
     - clean_4.rst
   * - route_markers_1
     - ``slot_cache``
     - clean_4's slot cache route with two markers: the router called again, the markers' nets routed again, a cell moved off a via stack
     - not timed
     - not timed
     - not timed
     - not applicable
     - 2 markers; 1 after the nets' second route; the last cleared in its window after the cell's move
     - step added
     - route_markers_1.rst
   * - clean_5
     - every level
     - a clean ``make signoff`` of 16bdf89 with the corrected budgets, the ECO score over every limit and the route marker step
     - lane met; slot cache -2.7 (no ECO round); top stopped at its global route (-196.1 after the tree)
     - see record
     - slot cache -26.2 (sign-off, fast)
     - top 70 (global route)
     - slot cache 8 shorts at SRAM pin edges; lane flow finished, slot cache SIGNOFF FAIL, top flow stopped (RSZ-3006)
     - see record
     - clean_5.rst
   * - slot_eco_5
     - ``slot_cache``
     - ECO rounds again on clean_5's slot cache after its first route, with the hold stage fix and the slew buffers
     - +20.7 (flow's check)
     - not recorded
     - +1.2 (flow's check)
     - not applicable
     - 0 markers after the ECO route
     - see record
     - slot_eco_5.rst
   * - slot_regions_1
     - ``slot_cache``
     - read-only probes of clean_4's and clean_5's final databases: the late fill line registers' clock path
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - slot_regions_1.rst
   * - clean_8
     - every level
     - a whole sign-off run after the flush fix of the command tracker (partitions' flows from 34b852c, the rest from 453b7d1), with the slot cache's region split and the written slot cache port budgets
     - lane +44.2, slot cache +8.2, top +5.1 (flow's check); flat +5.07
     - 0
     - lane +4.5, slot cache +4.9, top +6.1 (flow's check); flat -4.51
     - top 0 (global route)
     - 0 markers at every level; lane SIGNOFF PASS, slot cache every item passed
     - lane 2,996.8, slot cache 2,683.9
     - clean_8.rst
   * - bounds_1
     - ``epv_top``
     - the boundary ECO stage on clean_8's routed top, then its final stage; the slot cache's sign-off run with the lookup budget at 530 ps
     - top +15.1 (flow's check on bounded views); flat +8.23
     - 0
     - top +6.7 (flow's check); flat +4.49
     - not applicable (incremental route)
     - 0 markers; slot cache SIGNOFF PASS; the top's sign-off run was not seen to end
     - slot cache 2,683.9
     - bounds_1.rst
   * - clean_9
     - every level
     - a whole sign-off run from f76530b with the boundary ECO stage in the top's flow; the slot cache's sign-off run and flat timing again with its ``rst_n`` budget at 560 ps (63381b5)
     - lane +44.2, slot cache +17.6, top +8.3; flat +12.31
     - 0
     - lane +4.5, slot cache +10.1, top +13.0 (removal +8.7); flat +3.67
     - top 0 (global route)
     - 0 markers at every level; SIGNOFF PASS at every level
     - lane 2,996.8, slot cache 2,679.2, top 4,730.2
     - clean_9.rst

The project's scripts (scan shift, SLVT share, floorplan figures and the
drop of the levels together) are recorded in scripts_1.rst, on the second
layout pass's final databases in scripts_2.rst, on top_route_5 in
scripts_3.rst and on top_route_6 in scripts_4.rst. The lane's directed run
for its mutant survivors is in mutants_lane_1.rst, and the reset edges near
a clock edge, on top_route_6 and the synthesized netlist, in resets_1.rst.
