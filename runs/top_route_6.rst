Top, sixth route
================

epv_top from top_route_5's routed database (same RTL 6a9739f, placement,
tree, partition views and constraints) with two more ECO rounds on the
routed database: the second clears top_route_5's setup and slew misses, the
third pads the slot cache's clock pin for flat skew and widens the hold
margin for flat hold. The slot cache's final database loses 18 supply vias
that the top's sign-off DRC found too close to signal wires. Flow variants
tree12c (second round) and tree12d (third round), then copied to the base
variant. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with 5% derates, 30 ps setup and 8 ps hold
uncertainty. Every detailed route ran on 8 threads.

.. image:: top_route_6.png

Second ECO round (tree12c)
--------------------------

Cause of top_route_5's misses: the ECO's hold repair had put an HB4xp67 at a
page-in pin ahead of its input buffer (setup -1.1 ps in sign-off), and the
``test_mode`` pin drove its eight loads across the die with no repeater
(395 ps of slew), since the slew repair skips a pin held by case analysis.
The round lifts ``test_mode``'s case analysis for the slew repair
(``ECO_SLEW_PORTS``), and two fixes to the round's own edits went in after a
first try (tree12b, stopped): their new nets are made inside the incremental
global route so that they are routed, and the reset synchronizer's delay
cell is found by its driver, not inserted twice::

    [INFO FLW-0960] eco before: setup -7.4 ps (tns -7.4), hold 6.5 ps (tns 0.0), 2 slew and 0 capacitance violations
    [INFO FLW-0973] eco: the cfg_clk reset synchronizer is already behind eco_cfg_reset_delay6967
    [INFO RSZ-0038] Inserted 9 buffers in 103 nets.
    [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 78 hold buffers.
    [INFO FLW-0961] eco: 87 cells added, 7 resized, 170 nets with new pins

Detailed route: 11,535, 1,662, 1,032, 18, 2, 2 and 0 markers (50.7 minutes).
The threshold swaps took the two pins left over the slew limit to none
(``INVx2`` RVT to LVT). On the flow's extraction: setup +16.5 ps, hold
+9.4 ps (fast); the top's registers 444.1 to 529.0 ps at the slow corner.

Its whole sign-off run (``signoff run signoff/epv_top.toml -D
variant=tree12c -j 6 --record``) passed 28 checks with setup +15.6 ps and
hold +7.4 ps, and failed DRC on 8 edges of rule M4.S.2 (40 nm along an M4
track) inside the slot cache, at x = 276.29 um, y = 114.96 to 121.87 um:
each was a supply via's M4 landing 36 nm from a signal wire on the same
track at g_data[5]'s pin edge (below). Flat on this database: setup
+1.8 ps, hold +0.7, +0.3, -0.4 and -4.6 ps (func slow and fast, shift slow
and fast), flat skew 126.2 ps slow.

Cause of the flat misses
------------------------

* Flat skew: the slot cache's sinks spanned 437.6 to 510.0 ps at the slow
  corner and every other sink 472.4 to 563.8 ps. The branches are balanced
  to each partition's midpoint against the top's register mean, but the
  top's registers run later than their mean, and the slot cache's SRAM
  clock pins hang ahead of its registers.
* Flat hold: every miss was a top input port path (``slot_line_fill_data``
  into the serializer's fill register, ``page_in_data`` into the page-in
  steering). The port budgets count from the mean arrival over the top's
  own registers, which stood 20.6 ps (slow) and 13.6 ps (fast) after the
  flat mean over every level's registers, so a path with +9 ps alone had
  -4.6 ps flat.

Third ECO round (tree12d)
-------------------------

* ``flow/epv_top/eco_edits.tcl`` puts a BUFx2 and a BUFx4 LVT ahead of the
  slot cache's clock pin. Any delay from 29.7 to 64.1 ps brings flat skew
  within 100 ps; the pair gave +49.9 ps slow and +27.2 ps fast, probed on
  top_route_5's extracted database (a BUFx2 alone, +39.2 ps, left 70 ps of
  slew at the pin). It also moves the flat mean 9.6 ps (slow) and 5.2 ps
  (fast) later, toward the top's own.
* ``ECO_HOLD_MARGIN`` of 15 ps for the top's hold repair (10 ps before). A
  first try at 20 ps found 6,056 endpoints under it and stopped at the
  repair's buffer limit (RSZ-0060 after 3,169 buffers); 1,358 stood under
  15 ps.

::

    [INFO FLW-0960] eco before: setup 9.2 ps (tns 0.0), hold 9.4 ps (tns 0.0), 0 slew and 0 capacitance violations
    [INFO FLW-0977] eco: BUFx2 and BUFx4 LVT inserted ahead of the slot cache's clock pin
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 1358 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1342 hold buffers.
    [INFO FLW-0961] eco: 1344 cells added, 5 resized, 2640 nets with new pins

Detailed route: 11,681, 1,821, 1,047, 14, 1, 1 and 0 markers (49.9 minutes);
no pin over the slew limit after it. ``make top-report TOP_STAGE=6_final``
(flow's extraction)::

    corner slow: setup wns 9.4 ps, tns 0.0 ps, hold wns 23.4 ps, tns 0.0 ps
    corner fast: setup wns 223.5 ps, tns 0.0 ps, hold wns 11.6 ps, tns 0.0 ps
    instances 78595
    clock slow: register arrival mean 489.6 ps, min 445.5 ps, max 529.3 ps
    clock fast: register arrival mean 303.6 ps, min 275.6 ps, max 326.1 ps

Slot cache supply vias
----------------------

The slot cache's SRAM grid joins each SRAM's M4 supply rails to the M5
straps that cross them. A VSS strap stands over the pin edges of g_data[1]
and g_data[5] (x = 63.12 to 63.24 um in the slot cache), where the rails end
46 nm inside, and each of its vias there leaves an M4 landing 36 nm from the
wire that the detailed router brings to the next pin on the same track; the
router holds M4 to the LEF's spacing, the layout deck to 40 nm.
``flow/common/edge_vias.py`` (``make slot-edge-vias``, now the last step of
the slot cache's ECO round) takes out every supply via whose M4 landing
stands on a signal wire's track under 40 nm from it: 18 vias, all on that
strap; each rail keeps the other straps that cross its SRAM. A second run on
its output finds none. ``make slot-final`` then wrote the slot cache's GDS
again (timing unchanged: setup +0.7 ps, hold +5.0 ps on the flow's
extraction), and the top's GDS merged it.

Flat (make flat-timing, make clock-flat on tree12d)
---------------------------------------------------

::

    mode/corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  checks compared  untimed at both  over 20 ps
    func/slow    0.63            0.00            14.60          0.00           4992             20               263
    func/fast    229.96          0.00            6.33           0.00           4992             20               102
    shift/slow   784.15          0.00            16.62          0.00           4992             20               91
    shift/fast   896.15          0.00            6.33           0.00           4992             20               38

    func/slow    clk      18284  9       568.1        473.8          94.4       within
    func/fast    clk      18284  9       355.1        291.4          63.8       within
    CLOCK-FLAT PASS

Flat setup and hold are met at both corners in both modes, and flat
insertion and skew are within the specification's 595 ps and 100 ps. Flat
timing still fails on the budgets: 263, 102, 91 and 38 partition checks are
more than 20 ps more optimistic alone than flat (461, 280, 222 and 203 on
tree12c). What is left is listed, with its cause, in the sign-off pending
list and the README.

Sign-off
--------

The whole sign-off run on the third round's database, with the slot
cache's GDS after its edge vias were taken out (``signoff run
signoff/epv_top.toml -D variant=tree12d -j 14 --record``, folder
``build/signoff_full/epv_top``; figures in ``signoff.csv``)::

    figures: ... power_mw=41.729 period_ns=1 setup_slack_ns=0.00942 hold_slack_ns=0.007605 timed_endpoints=33422 exceptions=14 excepted_endpoints=320 max_delays_ns=1
    SIGNOFF PASS epv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes, DRC (109 windows), LVS, routing, slack in both modes at
both corners, electrical, clocks, macros, levels and mutants among them. A
first whole run on the same database (-j 7) passed every check but power,
IR and levels, which read the slot cache's report while the slot cache's
own repeated run had emptied its folder; the repeat above ran after that
run had finished.
