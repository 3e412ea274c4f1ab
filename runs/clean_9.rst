Clean run clean_9
=================

One whole ``make signoff`` from a clean clone of f76530b with an empty build
folder on 15 cores, started 23:12. It is the first whole run whose flow
carries the top's boundary ECO stage (``make top-eco-bounds``, which ``make
top-route`` runs after the top's own ECO rounds; bounds_1.rst), with the
slot cache's lookup and shift-mode ``scan_in`` budgets at 530 and 4,340 ps.
The thread counts are those of clean_8. After the run, flat timing found one
partition budget more than 20 ps optimistic (the slot cache's ``rst_n``);
its budget became 560 ps (63381b5), and the slot cache's sign-off run and
flat timing were run again on the same databases (below).

Timeline
--------

- Phase 1, 23:12 to 00:10: the lane (5 threads) 2,687 s and its views 64 s,
  the slot cache (9 threads) 3,401 s and its views 60 s, the top's synthesis
  31 s (20,296 cells, as in clean_8).
- Phase 2, to 01:58: the top's flow (11 threads) 6,345 s, with its ECO
  rounds and the boundary ECO stage, beside the partitions' sign-off runs
  (2 jobs each; lane 4,192 s, slot cache 3,940 s).
- Phase 3, to 02:34: the top's sign-off run (10 jobs) 2,161 s, beside the
  project's scripts, flat timing (473 s) and the flat clock (294 s).
- Phase 4, to 02:41: the hierarchical drop (131 s) and the hand-off views.
- After the ``rst_n`` budget change: the slot cache's sign-off run again (5
  jobs) and flat timing again (37 s, the partitions' sessions of the slot
  cache only).

This machine ran the flows about twice as fast as clean_8's (lane 2,687 s
against 5,961 s at the same thread count).

Layout
------

- ``cipher_lane``: identical figures to clean_8's (setup +44.2 ps, hold
  +4.5 ps, 2,996.8 um2), its inputs being unchanged.
- ``slot_cache``: ECO check 1 setup -23.1 ps (tns -106.1 ps), hold -9.4 ps,
  16 slew misses; one round routed to 0 markers, and check 2 met setup
  +17.6 ps and hold +10.1 ps. The lookup budget changes the flow's repair
  after the tree, so its routed database is not clean_8's.
- ``epv_top``: global route without overflow (393,880 um of wire), detailed
  route 0 markers. ECO check 1 setup +2.0 ps, hold
  +0.3 ps, 53 slew misses and 2 clock pins over the clock slew limit; round 1
  added 1,934 cells and resized 44 (wire capacitance scaled by 1.067), and
  check 2 met setup +8.0 ps, hold +9.4 ps. Boundary ECO: bounded views moved
  the lane's and the slot cache's arcs as in bounds_1 (slot cache fast
  +119.5 to +570.5 ps late, -112.5 to -13.0 ps early); check 1 against them
  setup +8.0 ps, hold -59.3 ps (tns -3,762.0 ps); round 1 added 369 cells
  and resized 6, the edits among them. Its detailed route with the untouched
  wires kept stopped on DRT-1231 (a scan enable pin of the serializer without
  access point), and the round taken again with only the clocks' wires kept
  routed clean; check 2 met setup +9.4 ps, hold +6.2 ps, no slew,
  capacitance or clock pin miss.

.. image:: clean_9.png

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow corner
     - hold, fast corner
     - port skew, clock pin slew
     - IR drop VDD / VSS
     - cells, power
     - mutants
   * - ``cipher_lane``
     - SIGNOFF PASS (25 passed)
     - +44.2 ps (``in_valid`` to the entry clock gate)
     - +4.5 ps (``out_credit`` to ``credit_return``)
     - 14.5 ps, 26.0 ps
     - 0.37% / 0.32%
     - 2,996.8 um2, 8.40 mW
     - 29 of 30, 16 of 20
   * - ``slot_cache`` (400 ps ``rst_n`` budget)
     - SIGNOFF PASS (26 passed)
     - +17.6 ps (``st4_action[1]`` to ``lock_state[0][21]``)
     - +10.1 ps (within ``u_line_req_beat``)
     - 29.5 ps, 33.9 ps
     - 0.39% / 0.52%
     - 2,679.2 um2, 3.45 mW
     - 27 of 30, 18 of 20
   * - ``slot_cache`` (560 ps ``rst_n`` budget)
     - SIGNOFF PASS (27 passed, ``lock`` among them; 5 jobs, 38 min)
     - +17.6 ps
     - +10.1 ps
     - 29.5 ps, 33.9 ps
     - 0.39% / 0.52%
     - 2,679.2 um2, 3.45 mW
     - 27 of 30, 18 of 20
   * - ``epv_top``
     - SIGNOFF PASS (29 passed)
     - +8.3 ps (``cmd_data[92]`` to ``u_command_tracker.flush_entry[1]``)
     - +8.7 ps (``rst_n`` removal at ``u_clk_reset.stage2``, shift mode);
       +13.0 ps in hold
     - 30.3 ps (mean 518.8 ps), 50.9 ps
     - 1.30% / 1.30%
     - 4,730.2 um2, 42.05 mW
     - 27 of 30, 18 of 20

The lane's and the slot cache's runs in the flow show ``lock`` as not
applicable, since the clone had no copy of the specification's lock beside
it; ``signoff lock`` on the same commit passes (LOCK PASS), and the top's
run and the slot cache's second run, with the copy in place, pass
``lock``. The top's worst slew is
320 ps at the slow corner (limit 320 ps).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing (400 ps ``rst_n`` budget)
     - FAIL on one partition check: flat setup +12.31 ps (func, slow) and
       flat hold +3.67 ps (func, slow; +7.70 ps at the fast corner) met, but
       ``u_slot_cache/rst_n`` stood 144.2 ps more optimistic alone than flat
       (+378.9 ps against +234.8 ps). The top's reset register is clocked at
       529.4 ps and its QN reaches the pin through 442.9 ps of buffers and an
       ``INVx4`` at the slow corner.
   * - flat timing (560 ps ``rst_n`` budget)
     - PASS. Setup +12.31 ps (func, slow), +220.09, +766.65 and +887.78 ps
       (func fast, shift slow, shift fast); hold +3.67, +7.70, +22.46 and
       +7.70 ps; 0 partition checks over 20 ps in each session, the largest
       19.4 ps in hold (``u_lane2`` ``in_valid``, shift, fast) and 16.5 ps in
       setup (``u_slot_cache`` ``fill_data[127]``, func, slow)
   * - flat clock
     - FAIL on insertion alone: 597.4 ps at the slow corner in both modes
       (limit 595 ps; the slot cache's line request beat registers), skew
       86.2 ps from the top's page-in steering registers (511.3 ps), within
       100 ps; 385.1 and 73.6 ps at the fast corner
   * - reset window
     - PASS. ``rst_n`` fall 13.1 to 108.9 ps, rise 114.2 to 240.2 ps (slow
       175.9 to 240.2 ps); ``cfg_rst_n`` fall -219.4 to -68.2 ps, rise -37.7
       to 1.3 ps
   * - four-state, scan shift, floorplan figures
     - PASS (channels 10.002 and 11.922 um; lane 57.1%, slot cache 56.5%)
   * - SLVT share
     - PASS, 19.2% (lane 24.3%, slot cache 11.3%, top 6.7%)
   * - hierarchical drop
     - PASS, sums at most 0.58% (slot cache VSS)
   * - hand-off views
     - HANDOFF PASS, with PIN-TABLE PASS at every level: GDS, netlist, SPEF
       at both corners, SDC of each mode, LEF and Liberty at three corners,
       written again (8 min) after the ``rst_n`` budget change

What it decides
---------------

With the boundary ECO in the flow, a whole run from an empty build folder
gives SIGNOFF PASS at every level, flat timing (once the slot cache's
``rst_n`` budget holds what the top delivers) and the reset window. The
flat clock's skew is within 100 ps; its insertion is 2.4 ps over 595 ps,
at the slot cache's line request beat registers, and within the 600.6 ps
listed before. The slot cache's layout was built with the 400 ps ``rst_n``
budget; its flow from 63381b5, with 560 ps, was not run, so ``make
signoff`` from that commit is not shown to give this layout.
