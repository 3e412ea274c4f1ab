Clean run clean_8
=================

One whole sign-off run of every level with an empty build folder, on 15
cores, after the flush fix of the command tracker (453b7d1) and with the
slot cache's sign-off rows holding the written port budgets. The two
partitions' flows (phase 1 of ``make signoff``) ran from a clean clone of
34b852c, started 21:02. The clone was then moved to 453b7d1, whose changes
(the top's RTL, the bench, documents and the slot cache's sign-off rows) are
no input of the partitions' flows, and the top's synthesis and phases 2 to
4 ran from it with the same groups and thread counts as ``make signoff``.
The sign-off pending list was taken to 83a41eb's content, which drops the
rows of clean_5 that every level now passes, before the top's sign-off run
read it; the slot cache's run had already read the old rows (see below).
Two earlier whole runs from 34b852c (clean_6 and clean_7) were lost with
their machine before their top's ECO rounds ended, so no figure of theirs
is used here.

Timeline
--------

- Phase 1: lane (5 threads) 5,961 s and its views 100 s, slot cache (9
  threads) 6,983 s and its views 106 s, 21:02 to 23:00.
- Top synthesis from 453b7d1: 20,296 cells.
- Phase 2, 23:37 to 02:05: the top's flow (11 threads, 8,865 s) beside the
  partitions' sign-off runs (lane 7,160 s, slot cache 6,520 s).
- Phase 3, 02:05 to 03:05: the top's sign-off run beside the project's
  scripts, and the slot cache's repeat from 01:31 to 03:06.
- Phase 4, from 03:05: the hierarchical drop (137 s) and the hand-off views
  (648 s), ending at 03:16.

cipher_lane
-----------

SIGNOFF PASS: setup +44.2 ps at the slow corner (``in_valid`` to the input
buffer's entry clock gate enable), hold +4.5 ps at the fast corner
(``out_credit`` to ``credit_return``), output hold +8.7 ps (``out_data[48]``),
port skew 14.5 ps, clock pin slew 26.0 ps at the typical corner, 2,996.8 um2
of cells, 8.40 mW, 29 of 30 mutants caught (16 of 20 in control logic). The
flow inserted 1,686 hold buffers after the tree.

slot_cache
----------

- Tree: regions 7 (32.2 um from its centre) and 3 (31.5 um) are split in
  two, as the region rule asks.
- First detailed route: 2 markers, then 3 after the route marker step took
  out the wires of ``g_data[5].u_data_ram.rdata[0]`` and ``net2487``.
- ECO check 1: setup -29.3 ps (tns -561.2 ps), hold -8.5 ps, 10 slew
  misses. Round 1 added 102 hold buffers and routed to 0 markers; check 2
  met: setup +8.2 ps, hold +4.9 ps, no slew or clock pin miss. The edge via
  step took out 18 supply vias.
- Sign-off in the run: SIGNOFF FAIL on ``lvs``, ``routing``,
  ``electrical`` and ``slack``, each only with "nothing fails under the
  pending row" for the rows of clean_5, which the run read before they were
  taken out. Every item of those checks passed.

The repeat on the same databases with the rows taken out (4 jobs, recorded
in runs/signoff.csv) gives SIGNOFF PASS: setup +8.2 ps at the slow corner
(``st4_slot[1]`` to ``lock_state``), hold +4.9 ps at the fast corner (a fill
line register to ``g_data[6]``'s write data), output hold +9.5 ps against
the held 30 ps (``resp_nonce[19]``), port skew 44.5 ps (the line request
beat registers; 61.0 ps before the region split, runs/slot_regions_1.rst),
clock pin slew 31.3 ps, 2,683.9 um2 of cells, 3.45 mW, 27 of 30 mutants
caught (18 of 20 in control logic). It holds the written port budgets (490,
720, 450 and 210 ps, outputs held 30 ps).

epv_top
-------

- Placement: setup +25.5 ps (clean_4 +42.3 ps, clean_5 -135 ps).
- Tree: 4 clock gates split into channel groups (6 copies), 61 gate groups
  delayed toward the mean. Flat insertion 560.1 ps and skew 105.0 ps at the
  slow corner, 367.9 and 77.5 ps at the fast corner, on placement
  parasitics. 40 clock gate enables over 40 um took 47 repeaters.
- Global route: no overflow, 376,769 um of wire (clean_4 390,711 um); after
  its repair setup -3.5 ps and hold +0.8 ps.
- Detailed route: 0 markers after 8 passes.
- ECO check 1: setup -4.0 ps (tns -5.3 ps), hold -3.6 ps (tns -21.9 ps),
  47 slew misses and 2 clock pins over the clock slew limit. Round 1 added
  1,960 cells and resized 36, routed 23,473 wires again and swapped 15
  drivers to LVT for slew. Check 2 met: setup +5.1 ps, hold +6.1 ps, no
  slew, capacitance or clock pin miss.

The top's sign-off run gives SIGNOFF FAIL on ``levels`` alone, which read
the slot cache's first report. Every other check passes:

.. list-table::
   :header-rows: 1

   * - figure
     - clean_8
     - limit
   * - setup, slow corner
     - +5.07 ps (``u_dispatch_unit.stage_key_slot[0]`` to ``u_job.q[199]``)
     - not negative
   * - hold, fast corner
     - +6.05 ps (``u_page_in_steering.u_head`` to ``u_lane_data``)
     - not negative
   * - port skew, slow corner
     - 37.6 ps (page-out arbiter entry registers, mean 513.5 ps)
     - 50 ps
   * - clock pin slew, typical corner
     - 47.7 ps
     - 60 ps
   * - worst slew, slow corner
     - 319.3 ps
     - 320 ps
   * - IR drop
     - 1.30% VDD, 1.39% VSS
     - 2%
   * - power, workload
     - 41.97 mW
     - reported
   * - mutants
     - 27 of 30, 18 of 20 in control logic (survivors 9, 21, 23, 90, 103)
     - 26 and 14

``signoff run signoff/epv_top.toml --only levels`` after the slot cache's
repeat passes (SIGNOFF PARTIAL, since it ran alone). The top's whole run was
not repeated for want of time, so the top is not signed off.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state, scan shift, SLVT share (19.1%), floorplan figures
     - PASS
   * - IR-HIER
     - PASS, sums at most 0.59% (slot cache VSS)
   * - flat timing
     - FAIL: setup +5.07 ps, hold -4.51 ps (tns -8.45 ps) at ``u_lane0/out_last``
       at the fast corner in both modes; 370, 2, 382 and 2 checks (func slow,
       func fast, shift slow, shift fast) over 20 ps, the worst the lanes'
       output hold (``u_lane0/out_last`` +100.9 ps)
   * - flat clock
     - FAIL: 620.5 ps insertion and 110.1 ps skew at the slow corner (399.6
       and 89.8 ps fast), from the serializer's request registers (510.3 ps)
       to the slot cache's line request beat registers (620.5 ps)
   * - reset window
     - FAIL: the ``rst_n`` rise band reaches 253.4 ps at the slow corner
       (limit 250 ps); bands over both corners ``rst_n`` fall 35.0 to 135.0 ps,
       rise 122.3 to 253.4 ps, ``cfg_rst_n`` fall -184.6 to -49.6 ps, rise
       -37.7 to 1.3 ps, now in the interface's table
   * - hand-off views
     - written for every level (GDS, netlist, SPEF at both corners, SDC of each mode,
       LEF, Liberty at three corners, pin tables)

What it decides
---------------

The flush fix changes nothing in the figures of the bench and lays out with
the top closing in one ECO round. The region split brings the slot cache's
port skew within the limit, so every level passes the sign-off command's
checks on its own layout. What is left open is at the chip level: the
lanes' output hold budgets, which the top alone meets against the lane's
view but flat misses by 4.51 ps; the flat clock, whose latest sinks are the
slot cache's line request beat registers, 44.5 ps after the slot cache's
mean; and the ``rst_n`` rise band, 3.4 ps past the interface's 250 ps. A
sign-off run of a level must start with its pending rows matching what it
will find, since a row read at the start under which nothing fails fails
the run.
