Slot cache, fifth route
=======================

slot_route_4's routed database with one ECO round (``make slot-eco``, flow
variant eco7, then copied to the base variant): a repair session on the
flow's extraction, the stock detailed route in sessions of its own, and a
threshold swap for a pin that the route left over the slew limit. Same RTL
(6a9739f), outline, constraints and tree as slot_route_4. Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold,
with 5% derates, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty.
The repair ran on 5 threads, the detailed route on 5.

.. image:: slot_route_5.png

The ECO round
-------------

``flow/common/eco.tcl`` with 10 ps of setup margin and 10% of slew margin
(the defaults in ``config.mk``), the hold delay cells freed for the hold
repair alone. The tool's own lines::

    [INFO FLW-0960] eco before: setup -25.1 ps (tns -376.5), hold 6.7 ps (tns 0.0), 38 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 10 buffers in 17 nets.
    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0961] eco: 31 cells added, 7 resized, 64 nets with new pins
    [INFO FLW-0962] eco: 16527 wires taken out for the detailed route

The detailed route (stock step, 5 threads, 59 minutes): 8,355, 1,406,
1,175, 47, 18, 18 and 0 markers after its seven passes. The flow's final
report then read setup +0.7 ps, hold met, and one pin over the slew limit
(``_12780_/C``, 325.2 ps against 320 ps). ``flow/common/eco_vt.tcl``::

    [INFO FLW-0963] eco vt: 1 pins over the slew limit: _12780_/C
    [INFO FLW-0967] eco vt: _12769_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_L
    [INFO FLW-0968] eco vt: 1 drivers swapped; 0 pins over the slew limit after

The swap was first made in the session that had extracted the route, and
the database written from it had lost the detailed router's patch shapes
(520 patch rectangles in the DEF against 28,903 on eco5): the extractor
re-encodes every wire. The sign-off LVS check then found two 6 nm wire ends
missing from the GDS, at the short stubs that the re-encoding left. The
swap is now found in one session (``eco_vt.tcl``) and made in another with
no extraction (``eco_vt_apply.tcl``). Made again that way on the route
before the swap, the final DEF holds 28,863 patch rectangles and the GDS
needs no added wire end.

Result on the flow's extraction
-------------------------------

``make slot-report SLOT_STAGE=6_final``::

    corner slow: setup wns 0.7 ps, tns 0.0 ps, hold wns 11.3 ps, tns 0.0 ps
    corner fast: setup wns 143.1 ps, tns 0.0 ps, hold wns 5.0 ps, tns 0.0 ps
    instances 38520
    clock slow: register arrival mean 214.9 ps, min 199.5 ps, max 247.3 ps
    clock fast: register arrival mean 131.1 ps, min 121.2 ps, max 156.1 ps

No slew, capacitance or fanout pin is over its limit. The worst setup path
now ends at the tag SRAM's address (``st3_valid`` to ``addr_in[2]``, +0.7
ps); the lock-state group of slot_route_4 has +6.2 ps.

Sign-off
--------

The whole sign-off run on the final database (``signoff run
signoff/slot_cache.toml -j 6 --record``, folder
``build/signoff_full/slot_cache``; figures in ``signoff.csv``)::

    figures: ... setup_slack_ns=0.000706 hold_slack_ns=0.005209 timed_endpoints=15875 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS slot_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passes, DRC, LVS, routing, slack, electrical and mutants among
them. A first whole run on this route was stopped when its LVS check found
the two wire ends that the first threshold-swap session had lost (see
above).

Edge vias
---------

The top's sign-off DRC on its second ECO round (top_route_6) found 8 edges
of rule M4.S.2 (40 nm along an M4 track) inside the slot cache, in a window
that the slot cache's own sampled DRC had not drawn. Each was a VSS via of
the SRAM grid, on the strap that stands over the pin edge of g_data[1] and
g_data[5], whose M4 landing ended 36 nm from the wire that the detailed
router brings to the next SRAM pin on the same track. ``make
slot-edge-vias`` (``flow/common/edge_vias.py``, now the last step of the
slot cache's ECO round) took the 18 such vias out of ``5_route.odb``; every
SRAM rail keeps the other straps that cross it, and a second run on the
result finds none::

    edge vias: 18 power vias taken out, 67074 signal M4 rectangles read

``make slot-final`` then wrote the final database and GDS again (timing
unchanged on the flow's extraction: setup +0.7 ps, hold +5.0 ps), and the
whole sign-off run was repeated on it (``signoff run
signoff/slot_cache.toml -j 6 --record``)::

    figures: ... setup_slack_ns=0.000706 hold_slack_ns=0.005209 timed_endpoints=15875 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS slot_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
