Top, second route
=================

``epv_top`` was taken again from synthesis (with the ``cmd_ready`` and
response-decode commit ``012803f``) through floorplan, placement, tree,
global and detailed routing to GDS, on the partitions' views written from
their trees: ``cipher_lane`` from its routed database (07:21) and
``slot_cache`` from its tree database (07:37 for the floorplan and the
tree, 08:19 for the global and detailed route) and, for the final figures
only, from its final database (10:38). Every stage ran with ``NUM_CORES=5``.

.. image:: top_route_2.png

The picture shows the cells after detailed routing: the band between the
lane rows, the lane gap and channel, and the serializer in the strip under
the slot cache.

Floorplan (design review R22)
-----------------------------

Cause: with the 135 um slot cache the die kept 151.2 um and the strip under
the slot cache fell to 12.3 um, while the first route's overflow (727
tracks, all but 111 of them horizontal in the band where it crosses the gap
between the lane columns) came from a 24 um band that carries every lane
port.

Fix: ``plan.toml`` now gives the strip's rows (20 um, between the core edge
and the slot cache's 2 um halo) and the slot cache's outline from its own
floorplan, and ``floorplan.py`` makes the die as tall as the strip, the slot
cache and the north margin. The height that the lanes leave goes to the
band. Channels stay 10 um between the lane columns and 12 um to the slot
cache, and the pin edges are as before::

    lane 93.582 x 59.94 um, slot cache 92.988 x 135 um
    die 310.122 x 162 um (aspect 1.91), band 34.20 um
    slot cache at 213.164 23.08 over a strip of 23.08 um

The band's extra 10.2 um (42% more horizontal tracks) routed the placement
with no overflow. With the tree and its repair the overflow came back only
where the band crosses the lane gap (172 edges, x 80 to 120 um, all
horizontal: M6 93, M4 61, M2 18) while M6 and M7 carried 12.5% and 2.6% of
their tracks over the die, so ``global_route_rules.tcl`` lowers the
platform's 25% reserve to 5% on M6 and M7 and to 15% on M4, and the route
takes 30 congestion rounds. The global route then ends with no overflow.

``make top-floorplan`` no longer names the partition views as make
prerequisites. That rule had started the slot cache's own placement in
``build/slot_flow`` at 06:26 while its engineer was placing it (the two
runs overwrote each other's ``3_3_place_gp`` database and log; their
``3_place.odb`` of 06:31 came from their own chain), and would have written
the lane's placed views over its routed ones.

Clock tree (design review R10, R24)
-----------------------------------

``view_insertion.tcl`` reads each partition view's rising-edge clock tree
arcs at both corners, and a view without them stops the tree step before
the tree is built::

    [ERROR FLW-0981] clock: .../views/slot_cache_slow.lib has no clock tree arcs: write the partition's views from its tree or routed database before the top's tree is built

Each branch now leaves the trunk's end (the slot cache's too, along the
channel and the north margin, where a root-fed buffer and BUFx2 stages had
left it +27 ps slow and -6 ps fast), and its pad count is the one with the
smaller worse residual of the two corners. The tree builder's delay buffers
ahead of registers that are all later than the mean by more than the
buffer are taken out (5 of them), early groups are raised to 40 ps short of
the latest, at most 30 ps past the mean, and gated registers are delayed
only ahead of their gate. The tool's lines, on the tree database with the
views of 07:21 and 07:37 (placement parasitics)::

    [INFO FLW-0979] clock: cipher_lane slow view (2026-12-26 07:21) inserts 222.5 to 263.7 ps
    [INFO FLW-0979] clock: cipher_lane fast view (2026-12-26 07:21) inserts 123.5 to 153.2 ps
    [INFO FLW-0979] clock: slot_cache slow view (2026-12-26 07:37) inserts 100.9 to 197.4 ps
    [INFO FLW-0979] clock: slot_cache fast view (2026-12-26 07:37) inserts 58.3 to 115.2 ps
    [INFO FLW-0983] clock: slow: top registers mean 507.2 ps, from 483.1 to 550.4 ps
    [INFO FLW-0984] clock: slow: u_lane0 pin 250.3 ps, registers 472.7 to 514.0 ps, mean -13.8 ps from the top's
    [INFO FLW-0984] clock: slow: u_lane1 pin 271.4 ps, registers 493.9 to 535.1 ps, mean +7.3 ps from the top's
    [INFO FLW-0984] clock: slow: u_lane2 pin 250.3 ps, registers 472.8 to 514.0 ps, mean -13.8 ps from the top's
    [INFO FLW-0984] clock: slow: u_lane3 pin 263.2 ps, registers 485.7 to 526.9 ps, mean -0.9 ps from the top's
    [INFO FLW-0984] clock: slow: u_slot_cache pin 362.9 ps, registers 463.9 to 560.3 ps, mean +4.9 ps from the top's
    [INFO FLW-0985] clock: slow: flat insertion 560.3 ps, skew 96.4 ps (placement parasitics)
    [INFO FLW-0983] clock: fast: top registers mean 311.1 ps, from 297.4 to 353.2 ps
    [INFO FLW-0984] clock: fast: u_lane0 pin 177.5 ps, registers 301.0 to 330.7 ps, mean +4.8 ps from the top's
    [INFO FLW-0984] clock: fast: u_lane1 pin 179.3 ps, registers 302.9 to 332.5 ps, mean +6.6 ps from the top's
    [INFO FLW-0984] clock: fast: u_lane2 pin 177.5 ps, registers 301.0 to 330.7 ps, mean +4.8 ps from the top's
    [INFO FLW-0984] clock: fast: u_lane3 pin 175.8 ps, registers 299.3 to 329.0 ps, mean +3.1 ps from the top's
    [INFO FLW-0984] clock: fast: u_slot_cache pin 229.1 ps, registers 287.4 to 344.3 ps, mean +4.8 ps from the top's
    [INFO FLW-0985] clock: fast: flat insertion 353.2 ps, skew 65.8 ps (placement parasitics)

The slow skew is the slot cache's own: its view's arcs span 96.4 ps. Gated
and ungated registers meet within 13.1 ps at the slow corner and 5.7 ps at
the fast one (508.9 and 495.8 ps, 311.8 and 306.1 ps).

Hold repair (the fast-corner imbalance)
---------------------------------------

On the first route's tree database the gated and ungated registers had the
same mean at both corners (402.9 and 397.0 ps slow, 252.3 and 251.5 ps
fast), so the 5,450 hold buffers did not come from a corner imbalance
between the two groups. With the hold buffers taken out of that database,
4,354 of the 5,428 endpoints under the 10 ps margin were shift inputs, and
98% of those joined two different gates' subtrees: chained by location, a
link crossed between gates almost every flop, the clock paths parted near
the root, and the 5% derate over the unshared part left about 6 ps of hold
on a link without skew, against 12.5 ps or more within one gate. The 60 ps of the record was the pair skew
of such links (for example 229 against 289 ps fast, and 68 ps at the slow
corner as well). ``scan_stitch.tcl`` now takes each domain's flops one gate's
group after another (89 groups, 89 crossings instead of about 5,000, chain
lengths unchanged)::

    [INFO FLW-0963] scan: 7521 flops in 89 clock gate groups over 5 chains

On the trial tree this cut the tree's repair to 328 buffers and 172
padded endpoints. On the final tree the repair took 2,072 buffers (1,226
endpoints under the margin, none padded at its pin), most of them on input
ports (page data and slot-line fill) whose registers are clocked after the
reference register; the global route's repair added 566.

Global route
------------

``global_route.tcl`` now buffers each clock gate enable whose driver
stands over 40 um from the gate (34 of them; the page-in steering's second
gate was 107 um from its AOI21x1 and missed by 64 ps), routes, and repairs
setup and hold once more on the route's parasitics::

    Total          3758781        631002           16.79%             0 /  0 /  0
    worst slack max -20.2     (before repair)
    worst slack min -16.4
    [INFO RSZ-0032] Inserted 566 hold buffers.
    worst slack max -0.7      (after repair)
    worst slack min 9.0

Detailed route
--------------

The first attempt, with the cap of 20 rounds, ended its first round
(09:38) with 12,551 markers after 32 minutes, and its second round was
going at 3.3 minutes a tenth, so that its first three rounds (which reroute
everything) would have ended near 10:45 and the rest past the deadline. It
was stopped, and the route run again from the same global route with
``DETAILED_ROUTE_END_ITERATION=1`` (which the router reads as rounds 0 and
1) and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line. The
committed ``config.mk`` keeps 20 rounds.

The route took 58 minutes (pin access 4, the first round 26, the second
27, on 5 threads, 15 GB at most). The first round ended with 12,551
markers (the first route's first round: 18,515 after 39 minutes on 4
threads), the second with 2,014, still mostly on M2 and M3 in the band::

    [INFO DRT-0199]   Number of violations = 2014.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     42      0     87      0      4      0      1      0
    EOL                  0    108      0     11      0     33      0      1      0      0      0      0
    Metal Spacing       15     17      0    261      0     64      0      2      0     54      0      0
    Recheck              7    275      0    181      0     19      0      0      0      5      0      1
    Short                0     62      3     15      1     66      0      2      0      2      0      0
    eolKeepOut           0    453      0     64      0    149      0      9      0      0      0      0

Results
-------

Slack is at the slow corner for setup and at the fast corner for hold, in the
flow's own setting (``flow/epv_top/flow.sdc``, ``scan_en`` free). Cells
include the 4,770 tap cells and leave out the five partitions and fill.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow or markers
     - cells
     - cell area (um2)
   * - first route: placement
     - placement
     - +1.6
     - 0
     - -0.4
     -
     - 26,384
     - 4,258
   * - first route: global route
     - global route
     - -208.5
     - -1,134.9
     - -198.3
     - 332 edges
     - 28,158
     -
   * - placement (ideal clocks)
     - placement
     - +27.5
     - 0
     - -49.2
     -
     - 26,921
     - 4,283.5
   * - tree and repair
     - placement
     - -27.2
     - -127.9
     - +9.7
     -
     - 30,936
     - 4,747.1
   * - global route, before repair
     - global route
     - -20.2
     - -253.8
     - -16.4
     - 0
     -
     -
   * - global route, after repair
     - global route
     - -0.7
     - -0.7
     - +9.0
     - 0
     - 31,590
     - 4,797.4
   * - detailed route, 2 rounds
     - 
     - 
     - 
     - 
     - 2,014 markers
     - 31,590
     - 4,797.4
   * - final, all paths
     - extracted
     - -93.5
     - -2,999.2
     - -162.7
     -
     - 31,590
     - 4,797.4
   * - final, paths not at the slot cache's pins
     - extracted
     - -7.1
     - -12.9
     - -6.7
     -
     -
     -

At placement the hold figure is the ideal top clock against views whose
clocks arrive after their trees. The tree's setup miss was the page-in
steering's gate enable (-26.6 ps in a fresh session) and the slot-line
ready input into the serializer (-13.4 ps); both were met after the global
route's repair.

The partitions' views: ``cipher_lane`` 07:21 (its routed database) for
every stage; ``slot_cache`` 07:37 (its tree database) for the floorplan,
placement and tree, 08:19 (its tree database again, arcs 94.7 to 169.6 ps
slow instead of 100.9 to 197.4) for the global and detailed route, and
10:38 (its final database) for the final figures. Its pins are the same in
all three (1,281 compared). Its final view's clock tree arcs run from 135.2
to 415.0 ps at the slow corner and 81.9 to 313.6 ps at the fast one, so the
final timing places its registers 110 ps (slow) and 102 ps (fast) after the
top's mean, and every path at its pins moves by that much: all 58 setup
misses (worst ``u_slot_cache/resp_update`` to the dispatch queue, -93.5
ps), all 531 fast hold misses (worst -162.7 ps) and 59 slow ones. Without
the paths at the slot cache's pins the final misses are two setup
endpoints (``cmd_data[22]`` to ``u_command_tracker.flush_active``, -7.1 ps,
TNS -12.9 ps), two fast hold endpoints (``page_in_id[7]`` to the page-in
steering, -6.7 ps) and one slow hold endpoint (``scan_in[14]``, -0.5 ps).
Fill and decap add 44,567 cells (5,891.5 um2). The flat estimate on the
final database (extracted)::

    CLK slow: top registers mean 504.5, 471.7 to 557.9
    CLK slow: u_lane0 pin 244.5, registers 466.9 to 508.1, mean -17.0 from the top's
    CLK slow: u_lane1 pin 255.4, registers 477.8 to 519.0, mean -6.1 from the top's
    CLK slow: u_lane2 pin 241.9, registers 464.4 to 505.6, mean -19.6 from the top's
    CLK slow: u_lane3 pin 249.9, registers 472.3 to 513.6, mean -11.6 from the top's
    CLK slow: u_slot_cache pin 339.4, registers 474.6 to 754.5, mean +110.0 from the top's
    CLK slow: flat insertion 754.5, skew 290.1
    CLK fast: top registers mean 309.7, 289.0 to 354.4
    CLK fast: u_slot_cache pin 214.2, registers 296.1 to 527.8, mean +102.3 from the top's
    CLK fast: flat insertion 527.8, skew 238.8

Without the slot cache the top and the lanes span 464.4 to 557.9 ps slow
(93.5 ps) and 289.0 to 354.4 ps fast (65.4 ps).

Not checked or not met
----------------------

* Routing DRC: the detailed router stopped after two rounds with 2,014
  markers (M2 end-of-line keep-outs and rechecks, M3 spacing), and the
  antenna repair after it was skipped. The GDS was not run through DRC or
  LVS, and sign-off was not run.
* The slot cache's final view (10:38) came after the top's tree and route:
  its registers sit 110 ps late against the top's branch, and its own arcs
  span 280 ps (R25 asks for about 15 ps of leaves). Flat insertion with it
  is 754.5 ps against 595, and skew 290.1 ps against 100. Its branch must
  be balanced again to its final view (a top tree and route), or its tree
  brought back to the tree view's spread.
* Even with the tree views, the flat skew at the slow corner (96.4 ps at
  the tree) is the slot cache's own span of arcs, within 100 ps by 3.6 ps.
* The top's own insertion is about 505 ps slow, twice the 250 ps of R10,
  with its registers raised about 30 ps to hold their spread near 60 ps.
* R23: on the final database ``in_valid`` of lanes 0 and 2 changes 12.9 ps
  after the lane's mean clock (lanes 0, 2 and 3 at 9.0 to 13.0 ps on the
  global route), under the 15 ps budget, while hold against the lane's view
  has 20.6 ps or more at every lane input. The budget holds through the
  view's hold times, not as a minimum delay.
* Hold repair still takes 2,638 buffers (2,072 after the tree, 566 after
  the global route), most on input ports whose registers are clocked after
  the reference register.
* The flat timing and flat clock scripts and the floorplan figures were not
  run on these databases.

Sign-off
--------

A whole run (``signoff run signoff/epv_top.toml -j 6 --record``) was made on
this GDS after the record above, with the partitions' final views (lane
07:21, slot cache 10:38), and its figures are in ``runs/signoff.csv``::

    SIGNOFF FAIL epv_top (not signed off): 20 passed; failed: structure, macros, drc, lvs, electrical, record; open: routing, slack, clocks, levels
    figures: ... synth_cells=21308 die_area_um2=50240 cell_area_um2=4658.3 power_mw=38.377 setup_slack_ns=-0.093503 hold_slack_ns=-0.1627

Bench, coverage, mutants (27 of 30, 18 of 20 in control), gate simulation,
equivalence, the RTL comparison, crossings, power, the drop (1.11% against
2%, fed over the M9 pins) and the constraint checks passed in both modes.
Slack misses setup by 93.5 ps at the slot cache's response pins and hold
by up to 162.7 ps at its fill data pins, since the top was balanced to the
slot cache's tree view. The unfinished route leaves 2,014 markers, 76 LVS
shorts (one of them on the page-in steering's gated clock, whose 92 clock
pins then see 171 ps of slew) and DRC errors in 15 rules, among them 398 of
M6.W.2 in the band that are not yet traced. The ``macros`` check finds the
slot cache's final LEF different from the tree view's that the layout was
made with. The structure check failed on the 26 status bits that the status
format holds at zero, which the configuration now allows. Each of these
stands in ``signoff/pending``.

