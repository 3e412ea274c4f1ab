Top, fourth route
=================

The top was built again from top_route_3's placement (RTL 6a9739f and the
beat boundary) to a routed database on 8 and 9 threads. The partitions'
views were the cipher lane's final ones (lane_route_2) and the slot cache's
from its detailed route in slot_route_4, written one corner a session; the
slot cache's abstract is byte-identical to the one the top was placed with.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the fast corner (FF,
0.77 V, 0 C) beside it.

.. image:: top_route_4.png

The page-in steering's clock gates
----------------------------------

In top_route_3 the only setup misses were the enables of the page-in
steering's two clock gates (-91.9 ps at global route). Each gate clocks 144
registers and takes its enable from ``page_in_valid``, whose budget leaves
550 ps of the cycle. Three causes add up:

* The tree builder moves each gate to the centre of its registers, and the
  second gate went from beside its enable logic to 163 um away from it.
* The enable then reached the gate with 180 ps of slew, and the gate's
  setup time grows with that slew to 88 ps.
* The gate's own clock runs ahead of its registers by the gated subtree
  (237 ps at the gate, 449 ps mean at its registers, 494 ps the top's mean
  at the slow corner). At the fast corner the same registers sat on the
  mean, so the trim, which delays a group only by what it lacks at both
  corners, left them early.

Tried, in the order run:

.. list-table::
   :header-rows: 1

   * - change
     - page-in enables at global route (placement estimate)
     - kept
   * - none (top_route_3)
     - -83 and -67 ps
     - 
   * - gates delayed by the slow corner's shortfall, up to 30 ps past the
       fast goal, where the enable misses by over 50 ps before repair
     - -36 and -14 ps
     - yes
   * - and a BUFx6f every 40 um on an enable over 40 um long, kept from
       timing repair
     - -74 ps: the repeaters' own delays (140 ps) outweigh the wire
     - no
   * - gates held beside their enable logic during the tree (FIRM)
     - the tree's mean rose from 515 to 627 ps and the flat insertion to
       722 ps, since the tree balances every branch to the held gates'
       long subtrees; stopped at the tree
     - no
   * - one BUFx12f a 90 um span on such enables, kept from repair, and
       the rule applied again at global route
     - -31 and -26 ps; -20.4 ps on the global router's parasitics
     - yes

The tool's own lines::

    [INFO FLW-0986] clock: 136 gate groups delayed toward 511.9 ps slow, 311.8 ps fast (mean 487.1 ps, 305.0 ps)
    [INFO FLW-0986] clock: 99 gate groups delayed toward 511.9 ps slow, 320.3 ps fast (mean 507.2 ps, 316.1 ps)
    [INFO FLW-0988] clock: u_slot_cache registers +7.4 ps slow, +12.4 ps fast from the top's mean
    [INFO FLW-0985] clock: slow: flat insertion 604.5 ps, skew 135.2 ps (placement parasitics)
    [INFO FLW-0985] clock: fast: flat insertion 398.9 ps, skew 103.0 ps (placement parasitics)
    [INFO RSZ-0032] Inserted 2992 hold buffers.                       (tree)
    [INFO FLW-0991] enable: 76 earlier repeaters taken out, 29 clock gate enables over 40 um given 32 repeaters
    [INFO RSZ-0032] Inserted 717 hold buffers.                        (global route)
    Total          3632573        628063           17.29%             0 /  0 /  0
    worst slack max -20.4
    worst slack min 9.7

The flat insertion on placement parasitics rose from 587.7 to 604.5 ps
against the 595 ps limit: the second trim round delayed 99 gate groups and
raised the top's mean from 505 to 515 ps.

Detailed route
--------------

The detailed route ended clean after seven passes in one hour on 9
threads (11,118 markers after the first pass, then 1,568, 1,157, 22, 8, 8
and 0). In top_route_3 it had been stopped in its second pass. On the flow's
extraction (``make top-report TOP_STAGE=5_route``)::

    corner slow: setup wns -22.3 ps, tns -43.1 ps, hold wns 8.0 ps, tns 0.0 ps
    corner fast: setup wns 200.4 ps, tns 0.0 ps, hold wns -15.0 ps, tns -989.2 ps
    clock slow: register arrival mean 510.6 ps, min 439.2 ps, max 593.1 ps
    clock fast: register arrival mean 322.2 ps, min 287.4 ps, max 400.2 ps

Setup misses on four endpoints (the second page-in gate -22.3 ps,
``cmd_data[27]`` into the command tracker -8.7 ps). Hold misses at the fast
corner on 361 endpoints, all across a partition's edge or inside the page-in
steering:

.. list-table::
   :header-rows: 1

   * - launch, capture
     - endpoints
   * - slot cache ``line_req_data``, serializer request beats
     - 161
   * - lanes 1, 2 and 3 ``out_data``, page-out arbiter entries
     - 164
   * - page-in head, page-in lane data
     - 24
   * - command tracker, lane trackers, scan link
     - 12

The slot cache's registers stand 12.4 ps after the top's mean at the fast
corner and lanes 1 and 3 up to 8.4 ps before it, where one pad stage for
both corners could not meet both.

ECO on the routed database, tried and taken out
-----------------------------------------------

One round of ``make top-eco`` (``flow/common/eco.tcl``, see slot_route_4)
on 9 threads::

    [INFO FLW-0960] eco before: setup -7.2 ps (tns -7.2), hold -15.0 ps (tns -993.9), 281 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 72 slew violations.
    [INFO RSZ-0038] Inserted 40 buffers in 66 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1990 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1112 hold buffers.
    [INFO FLW-0961] eco: 1152 cells added, 6 resized, 2136 nets with new pins
    [INFO FLW-0962] eco: 26888 wires taken out for the detailed route
    [INFO FLW-0960] eco after: setup -10.5 ps (tns -17.1), hold 2.5 ps (tns 0.0), 79 slew and 0 capacitance violations

The detailed route reported no marker after seven passes (48 minutes). A
sign-off run on the result met hold at every corner and missed setup by
26.7 ps (the page-in gate, 9 endpoints) and removal by 27.4 ps in shift
mode (``cfg_rst_n`` to the first stage of its synchronizer), with 79 slew
pins at the slow corner. It was
stopped before its rule checks, since the same ECO left the slot cache's
route with thousands of rule violations that the router had not reported
(slot_route_4). The final database is the flow's route without the ECO,
with the hold misses above.

