Third clean make signoff (release run)
=======================================

One ``make signoff`` from a clean clone of 14f0707, with an empty build
folder and the locked limits placed beside the checkout, on 15 cores,
started at 03:17. Release 1.0 is taken from it. No flow, RTL, constraint or
configuration file changed while it ran. The sign-off pending list
(``signoff/pending``) was brought up to date twice in the clone, as
described under each level, since its rows named misses that this run no
longer has and the sign-off command fails a row with nothing under it.

A first start from 9fb39d0 at 02:15 was stopped after an hour. Its slot
cache's first ECO round stopped in the detailed route, among the kept wires:

::

    [ERROR DRT-1231] Pin g_lock\[10\].u_nonce.q\[45\]$_DFF_P_/D does not have access point

The failed round moved the routed database aside, and the slot cache's views
would have been missing for the top. The ECO rounds now take such a round
again once with every signal wire routed anew, and undo a round whose
repair, route or threshold swaps fail (14f0707). The same start also
carried two fixes of the top's tree that are in this run: the ECO's port
skew step counts the output registers (c80a5d3; it had counted none, so the
page-out arbiter's output register, 81.3 ps late in clean_2, was never seen)
and the tree builder's delay chains ahead of the top's clock gates are taken
out after the tree (75fb72a, runs/top_clock_1.rst).

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - started
     - took
     - result
   * - lane, slot cache, top synthesis
     - 03:17
     - 1 h 36 min (the lane 4,596 s and its views 101 s; the slot cache 5,327 s and its views 89 s)
     - every step passes
   * - top to GDS, beside the partitions' sign-off runs
     - 04:53
     - 2 h 3 min (top-final 7,359 s: first detailed route 2,284 s, its one ECO round 2,983 s)
     - lane SIGNOFF PASS; slot cache SIGNOFF FAIL on its stale pending row alone (below)
   * - the top's sign-off run beside the project's scripts
     - 06:50
     - 52 min (the sign-off run 3,139 s)
     - the top fails ``slack`` by 2.5 ps (below); FLAT-TIMING and CLOCK-FLAT fail, every other script passes
   * - hierarchical drop and hand-off views
     - 07:42
     - 12 min (the drop 130 s beside the views 708 s); the whole run 4 h 37 min
     - IR-HIER PASS; every hand-off view of the three levels, PIN-TABLE PASS at each, HANDOFF PASS

Lane
----

The lane's flow is clean_1's and clean_2's to the picosecond, and its whole
sign-off run passes with the same figures:
``SIGNOFF PASS cipher_lane: 26 passed`` (setup +48.9 ps, hold +7.0 ps).

Slot cache
----------

The first route is clean_2's trial m30 to the tenth: the global route's
repair asked 30 ps of setup margin and left +21.5 ps on its own estimate,
and the check on the first route read -15.7 ps of setup and -4.4 ps of hold
(-32.4 and -5.8 ps in clean_2). The first ECO round added 53 cells (hold
buffers and two BUFx2 stages at one scan input) and resized one. Its
detailed route among the kept wires stopped at DRT-1231 as in the first
start, and the round was taken again with every signal wire routed anew
(15,892 wires, 1,925 s at 9 threads, 0 markers). The check then read:

::

    eco check 2: met setup 1.3 ps (tns 0.0), hold 9.5 ps (tns 0.0), 0 slew and 0 capacitance violations, 0 clock pins over the clock slew limit
    edge vias: 18 power vias taken out, 62013 signal M4 rectangles read

The whole sign-off run meets every limit, setup and hold among them, and
fails only because the pending list still held the row for clean_2's
setup miss:

::

    setup/func/SS 0.001313 ns (at least 0), st4_slot[1]$_DFFE_PP_/QN to lock_state[0][18]$_SDFFE_PN0P_/D
    fail pending/*: nothing fails under the pending row slot_cache:slack: remove the row
    SIGNOFF FAIL slot_cache (not signed off): 26 passed; failed: slack

The row was taken out (094866e, pulled into the clone at 06:17) and the
slot cache's whole sign-off run repeated on the same databases, recorded,
into a folder of its own:

::

    SIGNOFF PASS slot_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It ended at 07:50, after the top's run had read the first report, so the
top's ``levels`` check reads FAIL there (listed as open, below). Its
figures replace the first run's in ``runs/signoff.csv``; they are the same.

Top
---

The top's tree stage took out 21 of the tree builder's delay buffers ahead
of the clock gates (FLW-0971) and padded the gates from the measured
arrivals. The global route's repair left -16.7 ps of setup and +10.0 ps of
hold on its estimate, and the first route read:

::

    eco check 1: open setup -10.6 ps (tns -10.6), hold -6.9 ps (tns -41.9), 67 slew and 0 capacitance violations, 4 clock pins over the clock slew limit

The one ECO round made the top's edits (the four reset synchronizers'
delay cells and the slot cache's clock pad), took one tree buffer a size up
for clock slew, found no port register over 45 ps from the mean on the
corrected measure (0 of 990; 486.8 ps slow, 302.2 ps fast), and repaired to
+8.4 / +15.0 ps on its estimate with 2,034 cells, routing every signal net
again around the kept clock wires (22,442 wires, 0 markers). Fifteen drivers
took a faster threshold for slew. The check was then met and the loop ended:

::

    eco check 2: met setup 11.8 ps (tns 0.0), hold 5.2 ps (tns 0.0), 0 slew and 0 capacitance violations, 0 clock pins over the clock slew limit

The sign-off command's own extraction reads one endpoint at least 14.3 ps
worse than the flow's check, the clock gate enable of the page-out arbiter's output
register, timed from an input port:

::

    fail setup/func/SS: -0.002473 ns (at least 0), page_out_ready to u_page_out_arbiter.u_output.u_gate.u_icg/ENA; 1 of 16324 endpoints miss, by 0.002473 ns in all
    port_skew/func/SS/clk 0.036789 ns (at most 0.05), u_page_in_steering.u_head.q[111]$_DFF_P_/CLK at 0.4504, mean 0.4872; 0 of 997 port registers over
    slew/func/TT 47.05 ps (at most 60), u_command_tracker.g_entry[15].u_payload.q[44]$_DFF_P_/CLK; 0 of 7258 pins over
    SIGNOFF FAIL epv_top (not signed off): 27 passed; failed: slack; open: levels

Hold is met at +11.5 ps in both modes, and removal at +14.1 ps in shift
mode. Port skew is 36.8 ps (81.3 ps in clean_2) and clock pin slew 47.1 ps
at the typical corner. DRC passes, with the slot cache's edge vias out.
The pending list's rows for the top's slack, clocks and DRC had been taken
out before the top's run began (e6a6ff4), from the flow's check; the slack
row is back in the list with this run's figure. The path has not yet been
traced in both extractions. The likely cause is the tree change: it moved
the output register's gate group from about 49 ps after the mean to about
3 ps after it (runs/top_clock_1.rst), which takes that much from a setup
check at the gate's enable.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - FLAT-TIMING
     - FAIL
     - setup -4.50 ps (func slow, one endpoint), hold +4.68 ps (func fast) and +16.89 ps (slow); 488, 454, 448 and 327 checks over 20 ps (func slow, func fast, shift slow, shift fast; clean_2: 349, 268, 337, 136), worst at the slot cache's ``line_req_beat[1]`` (setup, +249.9 ps) and the lanes' ``out_last`` and ``out_data`` (hold, up to +90.5 ps)
   * - CLOCK-FLAT
     - FAIL
     - insertion 600.6 ps against 595 and skew 119.5 ps against 100 at the slow corner (382.1 and 85.8 ps fast); clean_2: 611.1 and 153.9 ps. The latest sinks are the slot cache's ``g_wb_word[3]`` registers, the earliest 481.1 ps
   * - SCAN-SHIFT, FOUR-STATE, FLOORPLAN-FIGURES
     - PASS
     - 16 chains; lane 57.0%, slot cache 55.9% routed utilization
   * - SLVT-SHARE
     - PASS
     - 19.3% (lane 24.3%, slot cache 11.5%, top 6.8%)
   * - RESET-WINDOW
     - PASS
     - ``rst_n`` fall 23.9 to 121.4 ps and rise 116.8 to 240.3 ps after a ``clk`` edge; ``cfg_rst_n`` fall 180.7 to 47.4 ps and rise 35.2 ps before to 2.9 ps after a ``cfg_clk`` edge, over both corners; all within the interface's 250 ps
   * - IR-HIER
     - PASS
     - lane 0.33%, slot cache 0.46%, top 0.97% (VDD; VSS 0.31%, 0.39%, 1.08%); sums at most 0.54%

Record
------

``runs/signoff.csv`` holds the figures of clean_3's three recorded sign-off
runs, the slot cache's from its repeat. The layout picture is
``runs/clean_3.png``.

Unchecked
---------

``make signoff-release`` (the release bars) was not run, since the top's
run fails. The slot cache's tree change (runs/slot_clock_1.rst) and its read
logic step (runs/slot_lock_1.rst) are not in this run.
