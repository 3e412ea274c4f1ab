Slot cache, second route
========================

The ``slot_cache`` was placed again with its line pins moved (design review
R21) and its clock pin moved, given a rebuilt clock tree (R25), and taken
through global routing with a setup repair, detailed routing, fill and GDS
with ``make slot-place``, ``slot-cts``, ``slot-route`` and ``slot-final`` on 5
threads. The outline (92.988 by 135 um), the SRAM rows, the constraints and
the RTL are those of slot_route_1. Timing is at the slow corner (SS, 0.63 V,
100 C) with the fast corner (FF, 0.77 V, 0 C) beside it, 5% derates and 10% on
the SRAMs, 30 ps setup and 8 ps hold uncertainty and the port budgets of the
budget document (lookup 450, ``rst_n`` 400, scan 700 ps). Slack is the flow's:
placement parasitics up to the tree, the global router's after it, and
OpenRCX, read for each corner, on the final database.

.. image:: slot_route_2.png

The picture shows the block after the tree and hold repair, with the SRAMs
in grey and the cells coloured by their group in the RTL.

The -365.6 ps path of slot_route_1
----------------------------------

Traced on slot_route_1's ``5_1_grt.odb`` with the global router's
parasitics. It runs from ``st4_slot[0]`` through the slot select and the
64-bit zero test of ``slot_value`` (the 8:1 choice between the write-back
words and the SRAM outputs) to ``lock_state[0][0]``, 15 cells. The placer put
part of that test in both south channels, since its inputs come from all
eight slots, and one two-pin net runs from ``_12842_`` in the west channel
(25.5, 19.2) to ``_12843_`` in the east channel (67.5, 19.4). The back-to-back
SRAM pair between them leaves no horizontal layer (M2 and M4 are blocked and
M6 has no capacity), so the congested router took it up into the band and
back: 390 um of guides for 42 um of span, 39.8 fF, 174 ps of wire and a
528 ps slew into a gate that then took 162 ps. The select net from the band
to the strip (22 loads) added 128 ps of wire, and the launch register's
clock came 68 ps after the capture's (447 against 379 ps). The hold figure
(-57.6 ps) was the scan path from the write-back words into the fill
buffer, whose registers the old tree clocked 80 ps later at the fast
corner.

::

     39.8  168.1   65.0 1061.5 v _12842_/Y (OA33x2_ASAP7_75t_SL)
    527.7  174.3 1235.8 v _12843_/B2 (AO221x1_ASAP7_75t_R)
      7.2   93.1  161.5 1397.3 v _12843_/Y (AO221x1_ASAP7_75t_R)
    NET _10333_ from _12842_: guides 281 bbox 19.38 18.81 75.24 66.12

Changes
-------

Pins (R21). Each north slot's ``line_req_data`` and ``fill_data`` bits now
sit under the south SRAM of their own column (slot 2 under slot 0's SRAM, 3
under 1, 6 under 4, 7 under 5), so that their nets climb on M5 straight over
the south row into the band, and each south slot's bits sit around the
channel that its SRAM faces. The controls and line addresses fill the gaps.
The pin order takes bit ranges (``fill_data[128:191]``). The clock pin moved
along the north edge from the east channel to the joint of the back-to-back
pair, where its net runs down on M5 over the SRAMs instead of through a
channel. Every port stays on its edge.

Tree (R25). ``flow/slot_cache/clock_tree.tcl`` follows the lane's: the
branch buffers above the gates are merged into their roots, the tree
builder's delay chains are taken out, one middle level of the gated trees is
removed where the root then drives at most eight buffers (the fill buffer's
541 registers sat four buffers below their gate), and each gate's registers
and the free registers' tap are brought within half a buffer of the mean.
Beyond the lane's recipe:

* The SRAM clock pins are held off the tree (``pre_cts.tcl``) and put back
  behind a ``BUFx12`` each afterwards. Each pin loads its gate with 25 fF,
  which took the gate about 190 ps, and the tree builder had delayed every
  other branch to match: that is where the first tree's seven-buffer chains
  came from. The SRAMs are now clocked 31 to 61 ps ahead of the registers'
  mean, which gives their inputs the 50 ps of hold without repair.
* The 53 clock gates become LVT (``ICGx1_ASAP7_75t_L``), like every buffer of
  the tree; a late gate is sized up to ``ICGx5``, and the fill buffer's gate,
  still late, gets a driver of its own from the clock pin's net.
* The root's 54 loads are clustered by place into seven regions, each behind
  a ``BUFx16f``. With every branch merged into one root net across the block,
  the global router's parasitics put 340 to 520 ps on its far gates.
* Leaves whose registers arrive more than half a buffer before the mean get a
  delay buffer for those registers alone.

Global route. M3 and M5 keep 90% and 95% of their tracks (85% and 90%
before), the clock nets may use M3 as well as M4 and M5, and the router has
50 rounds. The stage then repairs setup on the router's parasitics
(``global_route_repair.tcl``) with one incremental route that allows the
remaining overflow. Detailed routing is bounded at ten passes in the
configuration; this run's was cut to three on the command line
(``DETAILED_ROUTE_END_ITERATION=2``), see below.

The tool's own lines::

    [INFO FLW-0942] 1087 ports over 1211 tracks in the south_all window
    [INFO FLW-0942] 1 ports over 25 tracks in the north_pair_joint window
    [INFO FLW-0935] 9 SRAM clock pins held off the tree
    [INFO FLW-0936] clock tree: 53 clock gates in LVT
    [INFO FLW-0934] clock tree: 8 middle buffers of the gated trees taken out
    [INFO FLW-0932] clock tree: 28 delay buffers of the tree builder taken out
    [INFO FLW-0930] clock tree: 15 branch buffers merged into their roots, 46 roots upsized
    [INFO FLW-0938] clock tree: the root's 54 loads in 7 regions, each behind a buffer
    [INFO FLW-0931] clock tree: 0 delay buffers removed, 31 added, 4 gate sizes up, 1 gates split off the root
    [INFO FLW-0937] clock tree: 21 leaves trimmed with a delay buffer
    [INFO FLW-0933] clock tree: 9 SRAM clock pins back on their gates
    clock tree: slow, registers mean 226.5 ps, 212.9 to 265.3 ps; SRAM clock pins 165.9 to 195.1 ps
    clock tree: fast, registers mean 138.1 ps, 127.7 to 169.4 ps; SRAM clock pins 96.0 to 118.8 ps
    [INFO RSZ-0032] Inserted 2624 hold buffers.
    Total           882189        439426           49.81%             6 /  4 / 895
    worst slack max -363.6
    worst slack min -176.1
    [INFO RSZ-0045] Inserted 95 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 319 instances: 118 up, 0 up match, 0 down, 201 VT
    [INFO RSZ-0049] Cloned 12 instances.
    after setup repair
    worst slack max -22.7
    worst slack min -176.1

Detailed routing
----------------

The first detailed route, with ten passes, left 19,989 markers after its
first pass, 6,651 after the second, 6,153 after the third and 3,097 after the
fourth, at 15 to 18 minutes a pass (slot_route_1: 16,043, 3,329, 2,747, 938).
The markers were falling, but not fast enough for six more passes before the
deadline, so it was stopped and detailed routing run again from the same
global route with ``DETAILED_ROUTE_END_ITERATION=2``, which the router reads
as its last pass index, so three passes ran (the first two repeated the
first run's counts exactly)::

    [INFO DRT-0199]   Number of violations = 19989.
    [INFO DRT-0199]   Number of violations = 6651.
    [INFO DRT-0199]   Number of violations = 6153.

Results
-------

.. list-table::
   :header-rows: 1

   * - run, stage
     - global-route overflow (M2 to M5)
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
   * - slot_route_1, placed
     - 2,489
     - +10.4
     - -10.1
     - 14,718
     - 2,345 (49.0%)
   * - slot_route_2, placed
     - 418 (M4 328, M5 33, M3 30, M2 27)
     - +19.1
     - -10.3
     - 14,787
     - 2,350 (49.1%)
   * - slot_route_1, tree and hold repair
     -
     - +1.6
     - +9.0
     - 17,870
     - 2,715 (56.7%)
   * - slot_route_2, tree and hold repair
     -
     - -1.5
     - +9.5
     - 18,316
     - 2,776 (58.0%)
   * - slot_route_1, global route
     - 1,715 (M4 1,005, M5 455, M3 193, M2 62)
     - -365.6
     - -57.6
     - 17,870
     - 2,715
   * - slot_route_2, global route
     - 895 (M4 711, M5 74, M3 56, M2 54)
     - -363.6
     - -176.1
     - 18,316
     - 2,776
   * - slot_route_2, after the setup repair
     - not reported
     - -22.7
     - -176.1
     - 18,422
     - 2,790 (58.3%)
   * - slot_route_2, final (extracted), 6,153 markers
     -
     - -71.5
     - -110.3 (SS -71.4)
     - 18,422
     - 2,790 (58.3%)

The placed rows are a route of the placed database without repair (``make
slot-route-trial``); the others are each stage's own. Hold is the fast
corner's, setup the slow corner's. Percentages are of the 4,787 um2 of rows
outside the SRAMs and their halos; cells leave out the 2,039 tap cells and
the fill. The repair's incremental route printed no congestion report.

.. list-table:: Clock tree (flow's report after the tree, placement parasitics)
   :header-rows: 1

   * - figure
     - slot_route_1
     - slot_route_2
   * - register arrival at SS, mean (min to max)
     - 359.8 ps (292.7 to 399.3)
     - 228.8 ps (210.7 to 272.8)
   * - register arrival at FF, mean (min to max)
     - 208.3 ps (170.3 to 230.7)
     - 140.7 ps (126.1 to 177.7)
   * - SRAM clock pins at SS
     - 368 to 388 ps, after the mean
     - 166 to 195 ps, 31 to 61 ps before the mean
   * - hold buffers after the tree
     - 2,230
     - 2,624
   * - register arrival at SS, final (extracted)
     -
     - 263.9 ps (216.7 to 425.1)
   * - register arrival at FF, final (extracted)
     -
     - 173.0 ps (125.9 to 313.5)

The routed tree is not the placed one: the registers that arrive up to
161 ps after the mean sit behind clock nets that the detailed router, like the
global router, took around the full channels, and the slow view's clock
arcs read 135 to 445 ps. Final slack is ``make slot-report
SLOT_STAGE=6_final`` (worst setup path ``st4_action[2]`` to
``lock_state[1][18]``, 17 cells; fast-corner hold TNS -9,037.7 ps). The
views for the top were written from ``6_final.odb`` at 10:38 to 10:39 UTC,
and from the tree's ``4_cts.odb`` before that.

What is open and what was not checked
-------------------------------------

Detailed routing did not converge in the time: the routed database holds
the markers that its three passes left, so R21 is not closed, and the block is not ready
for sign-off's routing and DRC checks. The overflow that remains at global
route is mostly horizontal over the SRAMs, in tiles with no capacity: about
90 nets of the slot select and zero test that join the two south channels,
and gate and clock nets around the tag SRAM and the north pair. The next
step is to keep that logic out of the channels (or in one of them), rather
than more router passes. The hold figure at global route (-176.1 ps) comes
from the router's detours on the fill buffer's clock nets (its gate's own
driver and its leaves read 150 and 180 ps of wire) and was not repaired
there; the final figure above is what is left after extraction. The views'
clock tree arcs (slow view: 95 to 195 ps) take their minimum from the SRAM
and gate clock pins, not from the registers, so a top that balances to the
mean of the two arcs lands below the registers' mean. Not run: sign-off, the
flat timing and clock scripts against the top, the scan shift self-test on
the new database, and the whole chain from a clean checkout (the tree and
the repair at global route were each run on saved databases of the stage
before, with the committed scripts).

Sign-off
--------

A whole run (``signoff run signoff/slot_cache.toml -j 5 --record``) was made
on this GDS after the record above, and its figures are in
``runs/signoff.csv``::

    SIGNOFF FAIL slot_cache (not signed off): 19 passed; failed: structure, ir, drc, lvs, electrical, record; open: routing, slack, clocks
    figures: ... cell_area_um2=2789.6 power_mw=3.2421 setup_slack_ns=-0.071522 hold_slack_ns=-0.10997

Bench, coverage, mutants, gate simulation, equivalence, the RTL comparison,
crossings, power and the constraint checks passed in both modes. The
failures follow from the unfinished route and the late routed tree: 6,153
router markers and 292 LVS shorts, 264 pins over the slew limit, setup
-71.5 ps and hold -110.0 ps, and port registers up to 161.2 ps from the
mean. The structure check failed on the unread ``test_mode`` input, which
the configuration now allows as the lane's does. The drop check failed on a
feed point that the top's grid put on no slot cache wire; with the feed
points corrected (``--only ir``, run so_slot_ir) it reads 1.032% on VDD and
1.018% on VSS against 1%. Each of these stands in ``signoff/pending``.

