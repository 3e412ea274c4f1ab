ECO round in two sessions
=========================

Two trials of the timing ECO on routed databases, after the in-session round
of slot_route_4 had left its route without the detailed router's patch
shapes. Timing is at the slow corner (SS) for setup and the fast corner (FF)
for hold, on the flow's extraction unless named as the sign-off command's.

What changed
------------

``flow/common/eco.tcl`` now ends after the repair: it saves the repaired
netlist, with every signal wire taken out and the incremental global route's
guides, as ``5_1_grt.odb``. The stock steps ``do-5_2_route do-5_3_fillcell
do-5_route`` then route it again, each in a session of its own, exactly as in
the flow's first route. ``make slot-eco`` and ``make top-eco`` run both parts.

eco5: the slot cache, from slot_route_4, no margin
--------------------------------------------------

The repair, with no setup or slew margin (the tool's own lines)::

    [INFO FLW-0960] eco before: setup -25.1 ps (tns -376.5), hold 6.7 ps (tns 0.0), 38 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0961] eco: 23 cells added, 3 resized, 45 nets with new pins
    [INFO FLW-0962] eco: 16547 wires taken out for the detailed route

The stock detailed route on 6 threads: 6,238 markers after the first pass,
18 from the fourth to the sixth, 0 after the seventh (about 45 minutes). The
flow's final report: setup -6.1 ps (tns -25.8 ps), 4 slew pins.

The sign-off command on eco5 (``signoff run signoff/slot_cache.toml -D
variant=eco5``, run ``so_eco5``): routing passes every rule and tile check
(the pending row for slot_route_4's tile markers failed as stale), and LVS,
equivalence, grid, placement, structure, design, parasitics, corners and
crossings pass. Slack is open on setup and electrical on 4 slew pins (326 ps
against 320 ps). The split keeps the router's patches; the margins below
answer the setup and slew that the route gives back.

eco1: the top, from top_route_4, 10 ps setup and 10% slew margin
----------------------------------------------------------------

The repair::

    [INFO FLW-0960] eco before: setup -7.2 ps (tns -7.2), hold -15.0 ps (tns -993.9), 281 slew and 0 capacitance violations
    [INFO FLW-0972] eco: HB4xp67 inserted between net38 and the cfg_clk reset synchronizer
    [INFO RSZ-0038] Inserted 73 buffers in 168 nets.
    [INFO RSZ-0032] Inserted 908 hold buffers.
    [INFO FLW-0961] eco: 982 cells added, 42 resized, 1854 nets with new pins

The detailed route ended with 0 markers in seven passes. The flow's final
report then read setup -243.3 ps and 57 slew pins, hold met. The worst path
ran through ``wire7874``, an HB1xp67 that the slew repair had placed as a
long-wire repeater (22 fF, 388 ps of slew), and the scan enable's repeaters
were HB1xp67 too (622 ps at the page-in gates' SE pins). The hold delay cells
had been freed for the whole round. They are now freed for the hold repair
alone. eco1 was not taken further: the top's new tree (top_route_5) replaces
its database.
