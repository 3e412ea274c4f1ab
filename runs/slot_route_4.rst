Slot cache, fourth route
========================

The slot cache was built again from slot_route_3's placement, on the same
RTL, outline and constraints, with three changes at the tree and the route.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the fast corner (FF,
0.77 V, 0 C) beside it, 5% derates and 10% on the SRAMs, 30 ps setup and
8 ps hold uncertainty. The flow ran on 6 threads (5 for the ECO).

.. image:: slot_route_4.png

What changed from slot_route_3
------------------------------

* **Clock gates cloned across the SRAM columns.** In slot_route_3 the
  gate of the fill line's beat 2 drove 128 registers in both channels of
  the north row, 40 um apart with an SRAM between them. Only M5 crosses an
  SRAM, and the detailed router took the crossing the long way: 62.8 ps
  of wire and 208.7 ps of slew at the far leaf buffer, which clocked the
  128 registers 82 ps after the mean and set both the hold miss (-50.2 ps)
  and the port skew (82.3 ps). Before the tree, a gate whose registers fall
  into two groups more than 15 um apart, at least eight a side, is now
  cloned, one gate a side (``pre_cts.tcl``). The four fill-line gates were
  cloned, 64 registers each way.
* **No M5 along an SRAM's pin edge.** All 19 shorts of slot_route_3 were
  nets that came down from M5 over an SRAM within 0.25 um of its pin edge
  and ran on M4 through the SRAM's obstruction and its supply stripe,
  which stands 48 nm inside the pins on the same tracks. A 0.6 um strip of
  M5 inside each SRAM's pin edge is now obstructed before global route.
* **Slew repair at global route**, ahead of the setup repair (65 slew pins
  in slot_route_3).
* **Enable repeaters.** Enables whose logic stands over 40 um from their
  clock gate get repeaters (15 enables, 42 BUFx6f on this run, before the
  rule was changed to one BUFx12f a 90 um span for the top).

The tool's own lines::

    [INFO FLW-0939] 4 clock gates cloned across the SRAM columns: g_fill_beat\[0\].u_fill_line.u_gate.u_icg (64 west, 64 east), ...
    clock tree: slow, registers mean 221.2 ps, 207.6 to 238.1 ps; SRAM clock pins 178.8 to 197.9 ps
    clock tree: fast, registers mean 134.2 ps, 124.6 to 145.7 ps; SRAM clock pins 106.4 to 126.2 ps
    [INFO RSZ-0032] Inserted 833 hold buffers.
    [INFO FLW-0940] M5 obstructed along the pin edges of 9 SRAMs
    Total           876653        340250           38.81%             0 /  0 /  0
    after setup repair
    worst slack max 1.2
    [INFO DRT-0199]   Number of violations = 8354.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (seventh pass, 44 minutes)

Detailed route and extraction (flow, before the ECO)
----------------------------------------------------

The detailed route ended clean after seven passes. On the flow's own
extraction (``make slot-report SLOT_STAGE=5_route``)::

    corner slow: setup wns -25.1 ps, tns -376.6 ps, hold wns 10.4 ps, tns 0.0 ps
    corner fast: setup wns 107.9 ps, tns 0.0 ps, hold wns 4.1 ps, tns 0.0 ps
    clock slow: register arrival mean 215.5 ps, min 200.3 ps, max 245.5 ps
    clock fast: register arrival mean 131.5 ps, min 121.3 ps, max 154.9 ps

The latest register is now 30 ps after the mean (82 ps before), and hold
is met at every corner. Setup misses on one group of paths, from
``st4_slot`` through the slot select to ``lock_state`` (14 levels), which
read +1.2 ps on the global router's parasitics.

ECO on the routed database, tried and taken out
-----------------------------------------------

``make slot-eco`` (``flow/common/eco.tcl``) extracts the routed database,
repairs slew, setup and hold on those parasitics, legalises only the new and
resized cells, routes globally in increments and routes in detail again.
Two lighter forms were tried first on slot_route_3's database and failed:

.. list-table::
   :header-rows: 1

   * - wires taken out before the detailed route
     - result
   * - the nets that the repair touched (149 of 16,395)
     - checkConnectivity on 738 untouched nets after the first pass, then
       a crash (signal 11)
   * - those and every wire within 2 um of a new or resized cell (5,388)
     - the same on 823 nets, none of them taken out, after 31 minutes
   * - every signal wire, guides kept
     - a detailed route of the repaired netlist (below)

The kept wires that broke were neither off their guides more often than
the rest (27% against 16% in a sample) nor near the new cells, so the
cause lies in the router's reading of a routed database and was not found.

Two rounds with every wire routed again were run on this level's route, the
first with no margin and the second with 15 ps of setup margin and 10% of
slew margin::

    [INFO FLW-0960] eco before: setup -25.1 ps (tns -376.5), hold 6.7 ps (tns 0.0), 38 slew and 0 capacitance violations
    [INFO FLW-0961] eco: 23 cells added, 3 resized, 45 nets with new pins
    [INFO FLW-0960] eco after: setup -6.1 ps (tns -25.8), hold 7.0 ps (tns 0.0), 4 slew and 0 capacitance violations
    [INFO FLW-0961] eco: 11 cells added, 12 resized, 27 nets with new pins          (second round)
    [INFO FLW-0960] eco after: setup 0.9 ps (tns 0.0), hold 9.4 ps (tns 0.0), 12 slew and 0 capacitance violations

Each round's detailed route reported no marker after seven passes (45 to
47 minutes on 5 threads). The sign-off command's own rule checks on the
result found what the router had not:

.. list-table::
   :header-rows: 1

   * - rule
     - after the ECO's route
     - after the flow's route (slot_route_3)
   * - Corner_Spacing on M2, M3, M4
     - 257, 1,550, 592
     - none
   * - Min_Area on M2, M3, M4
     - 7,543, 788, 859
     - none
   * - Lef58EolKeepOut and Lef58SpacingEndOfLine on M4
     - 3 and 1
     - none

The ECO's wires carry none of the router's patch rectangles (0 against
4,553 in the first 3,000 nets of the flow's route), which accounts for the
minimum-area misses, and its database is a third larger (48.7 against
36.2 MB). Its detailed route runs in the same session as the incremental
global route, where the flow's runs in a session of its own; why the
patches are missing was not found in this round. The final database is therefore
the flow's route without the ECO, and ``slot-eco`` stays outside the route
step.

Sign-off
--------

The whole sign-off run on the final database (``make signoff-slot`` with
``--record``) had not finished at this landing. What it had reported:
placement, grid, size, structure, design, equivalence and crossings pass;
LVS traces clean (the two shorts of slot_route_3 are gone); the routing
check's tile 17 found five markers that the router had not reported (one
M2 corner spacing, four M4 end-of-line rules near 69.2 123.0 um).

On the same final databases the project's scripts give (``make
flat-timing clock-flat scan-shift floorplan-figures slvt-share``): scan
shift, SLVT share (11.6% here) and the floorplan figures pass; flat timing
and the flat clock fail on the top's figures (top_route_4).
