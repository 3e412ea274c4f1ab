Cipher lane, second route
=========================

The ``cipher_lane`` was synthesized again from the frozen RTL (012803f, the
lane's files unchanged since 0c57584, where ``out_last`` became gated by
``out_valid``) and taken through the same floorplan, tree, global and
detailed routing, fill and GDS as lane_route_1, with ``make lane-route`` and
``make lane-final`` on 5 threads. Its views for the top were then written
from the routed and extracted database, one session a corner. Timing is at
the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 25 C)
with 5% derates, 30 ps setup and 8 ps hold uncertainty and the budget
document's port budgets.

.. image:: lane_route_2.png

What changed
------------

Nothing in the flow changed. The new synthesis gives 22,314 cells against
22,605, and the tree hook again merged four branch buffers into their roots
and trimmed the gate branches to the mean. Hold repair after the tree
inserted 1,672 buffers and global routing 24 more, as in the first route.
Detailed routing took 49 minutes on 5 threads.

::

    [INFO FLW-0930] clock tree: 4 branch buffers merged into their roots, 11 roots upsized
    [INFO RSZ-0032] Inserted 1672 hold buffers.
    [INFO DRT-0199]   Number of violations = 8830.
    [INFO DRT-0199]   Number of violations = 1423.
    [INFO DRT-0199]   Number of violations = 1187.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 113399 um.

The lane's sign-off configuration now feeds the supply where the top's via
stacks land on ``u_lane0`` (85 VDD and 102 VSS points under the top's M8
straps, 10.8 um apart), in place of the 51 points a rail under straps 20 um
apart that the lane's floorplan had assumed (design review R12). The points
are printed from the top's floorplan by ``scripts/ir_hier.py --sources``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ps)
     - hold WNS slow / fast (ps)
     - insertion slow, mean (min to max) (ps)
     - insertion fast, mean (min to max) (ps)
   * - clock tree and repair
     - +25.2 / +204.7
     - +17.3 / +10.0
     - 266 (257 to 280)
     - 147 (139 to 160)
   * - global route
     - +6.0 / +192.9
     - +16.7 / +10.0
     -
     -
   * - final, extracted (flow)
     - +41.6 / +210.8
     - +24.3 / +7.0
     - 253 (243 to 268)
     - 142 (133 to 157)
   * - sign-off
     - +48.9
     - +7.0
     -
     -

Sign-off
--------

The first whole run (``signoff run signoff/cipher_lane.toml -j 5
--record``) passed every check but two, and both failed only on the pending
list: the rows for the ``out_last`` difference and the S-box registers had
nothing left under them, since the RTL comparison now passes on outputs and
registers, and the row for the missing record had been made obsolete by the
run's own record. The run wrote the lane's row to ``runs/signoff.csv``.

::

    PASS  slack        30 of 30 items passed, 149 s
    PASS  ir           2 of 2 items passed, 892 s
            note: static, with ideal supplies: VDD at the 85 points of power.sources; VSS at the 102 points of power.sources
    FAIL  rtl          6 of 8 items passed, 1008 s
            fail pending/outputs: nothing fails under the pending row cipher_lane:rtl:outputs: remove the row
    PASS  drc          3 of 3 items passed, 1133 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row cipher_lane:record:run: remove the row
    figures: ... cell_area_um2=2987 power_mw=8.3089 setup_slack_ns=0.048943 hold_slack_ns=0.006991

With those rows removed, the second whole run (``signoff run
signoff/cipher_lane.toml -j 5``) passed. The top's floorplan then moved the
lanes by 0.27 um, since the lane's new outline is 93.582 by 59.94 um, so the
feed points were printed again and a third whole run (``-j 4``) passed as
well, with 0.338% (2.36 mV) of drop::

    SIGNOFF PASS cipher_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table:: Sign-off figures (slow SS, typical TT, fast FF)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +48.9 / +148.3 / +210.7 ps
   * - hold slack, ``func`` and ``shift``, SS / TT / FF
     - +24.3 / +14.5 / +7.0 ps
   * - clock arrival, mean, SS / TT / FF
     - 253.4 / 181.5 / 141.5 ps
   * - clock skew, port registers against the mean
     - 25.5 ps, 16.4 ps
   * - clock slew at the registers
     - 25.6 ps
   * - power (workload), static drop
     - 8.31 mW, 0.344% (2.41 mV)
   * - cell area, utilization
     - 2,987 um2, 57.0%

Not checked
-----------

The DRC deck ran on 36 of the die's 60 windows, and 9,873 markers in 10
rules that stock blocks also break are not judged. The kit has no LVS deck,
so the check traced metal and vias to the cells' pins without extracting
devices. The RTL comparison rests on random cycles for 6 of 5,840 compare
points (``u_ghash.hash``). The lane's figures against the flat design are in
the flat timing record.
