Second clean make signoff
=========================

One ``make signoff`` from a clean clone of 39621ad, with an empty build
folder and the locked limits placed beside the checkout, on 15 cores, started
at 20:09. It was meant to show that the repeated ECO rounds close the slot
cache and the top from a clean start. It is not a release run: the ECO
scripts were still being mended while it ran, the clone was brought forward
to them before each level's ECO stage began, and the slot cache's third
round failed.

How the checkout moved
----------------------

Each pull came before the stage that reads the changed files, and no file
that an earlier stage had read changed its behaviour for that stage (the
configurations gained ECO variables only). The lane read none of the
changed files.

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what changed
     - where each level stood
   * - 20:09
     - 39621ad
     - start
     - 
   * - 20:40
     - d1f03c1
     - the ECO round's estimates, clock slew and port skew steps, check margin
     - slot cache in its first detailed route; top not started
   * - 21:03
     - 27cd199
     - the top's rounds keep only the clock wires
     - the same
   * - 21:27
     - ac6a2f2, b8ac7fe
     - the repair's retry without buffering, hold stages at the pins, rounds a level
     - the same; the slot cache's ECO stage began at 21:38 on b8ac7fe
   * - 22:49
     - f5d1ecd
     - a repair that stops twice is left for the next check; a failed round moves its database aside
     - the top in its first global route; its ECO stage began at 23:35 on f5d1ecd

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - started
     - took
     - result
   * - lane, slot cache, top synthesis
     - 20:09
     - 2 h 17 min (the lane's first detailed route took 5,920 s against 3,403 s in clean_1, on a machine shared with the ECO trials of eco_rounds_1)
     - the lane passes; the slot cache's third ECO round stops (below)
   * - top to GDS, beside the partitions' sign-off runs
     - 22:26
     - 2 h 12 min to the end of its first ECO round (first detailed route 2,380 s, the round's 3,132 s)
     - lane SIGNOFF PASS, slot cache SIGNOFF FAIL on ``slack`` alone
   * - the top's second ECO round
     - 00:33
     - stopped at 00:38 in its detailed route, for the session's time
     - ``make signoff`` stopped with it; the rest was run by hand with the same targets
   * - the top's finish, its sign-off run and the project's scripts
     - 00:38
     - 5 min to GDS from the first round's routed database (kept by the second round as its input), then 61 min
     - the top's run fails (below); FLAT-TIMING and CLOCK-FLAT fail, every other script passes
   * - hierarchical drop and hand-off views
     - 01:37
     - 12 min (the drop 142 s beside the views 699 s)
     - IR-HIER PASS; every hand-off view of the three levels, PIN-TABLE PASS at each, HANDOFF PASS

Slot cache
----------

The first route is clean_1's to the tenth (the check read -32.4 ps of setup
and -5.8 ps of hold, tns -627.1 ps). The rounds, in eco_rounds_1.rst: the
first took setup to -7.2 ps and hold to +9.6 ps; the second, with its
buffering stopped on the routed database's guides (RSZ-0074), resized eight
cells on the lock table's paths, and the route of their nets left -13.4 ps;
the third stopped on the guides in its run without buffering, and
``make slot-eco`` failed before its edge vias step. The rule for the final
database then found the second round's routed database in place and
finished it, so the slot cache's views and GDS are the second round's. The
flow now moves a failed round's database aside.

::

    SIGNOFF FAIL slot_cache (not signed off): 26 passed; failed: slack
    setup/func/SS -0.013356 ns (at least 0), st4_slot[1]$_DFFE_PP_/QN to lock_state[0][18]$_SDFFE_PN0P_/D; 19 of 7704 endpoints miss
    hold/func/FF 0.010038 ns (at least 0), lock_state[0][7]$_SDFFE_PP0P_/QN to lock_state[0][5]$_SDFFE_PP0P_/SI

Hold, which clean_1 missed at the scan input by 0.8 ps, passes with 10.0 ps:
the round's two BUFx2 stages at that register's pin. DRC passes on this
database without the edge vias step.

Lane
----

The lane's flow is clean_1's to the picosecond (the flow's report reads
+41.6 ps and +7.0 ps at both runs), and its whole sign-off run passes:
``SIGNOFF PASS cipher_lane: 26 passed``.

Top
---

The top's first route read -3.9 ps of setup and -13.3 ps of hold (tns
-121.6 ps), 69 pins over the slew limit and 2 clock pins over 62 ps at the
slow corner. Its first ECO round put a delay cell at each of the four reset
synchronizer flops, took two tree buffers one size up for clock slew
(BUFx12 to BUFx16f ahead of the ``cfg_clk`` synchronizer and of the register
front end's request register), found no port register over 45 ps late on
its own measure, and repaired to +9.0 / +15.0 ps on its estimate with 2,048
cells (mostly hold buffers), routing every signal net again around the kept
clock wires (0 markers). The check then read -9.1 ps of setup at one
endpoint, +8.9 ps of hold, no slew pin over, and one clock pin over 62 ps
whose driver is already the largest buffer. The second round was stopped in
its detailed route for the session's time, and its input, the first round's
routed database, was finished and signed off.

::

    SIGNOFF FAIL epv_top (not signed off): 25 passed; failed: drc, slack, clocks, levels
    setup/func/SS: -0.010699 ns (at least 0), cmd_data[51] to u_command_tracker.lookup_valid$_SDFF_PN0_/D; 2 of 16325 endpoints miss
    port_skew/func/SS/clk: 0.081255 ns (at most 0.05), u_page_out_arbiter.u_output.q[57]$_DFF_P_/CLK at 0.5733, mean 0.492; 269 of 997 port registers over
    port_skew/func/TT/clk: 0.059982 ns (at most 0.05), u_page_out_arbiter.u_output.q[57]$_DFF_P_/CLK at 0.4323, mean 0.3724; 51 of 997 port registers over
    rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (276.29, 119.57) in epv_top, ... (inside the slot cache)
    slot_cache: build/signoff_full/slot_cache/report.json says FAIL

What clean_1 missed at the top and clean_2 closes: hold at the page-in
inputs, ``rst_n``'s removal in shift mode, the 364 ps slew at the
``cfg_clk`` synchronizer's reset pins, and clock pin slew at the typical
corner. What is new: the setup miss at one command input (the second round
was not run), and the port skew, which grew from 55.7 to 81.3 ps at the same
register group. The ECO's port skew step measures each register's arrival
midway between early and late and counted none over 45 ps, where the
sign-off command counts 269 over 50 ps; the two measures are not yet the
same. The DRC edges are the slot cache's edge vias, left in by its failed
third round.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - FLAT-TIMING
     - FAIL
     - setup -13.36 ps (func slow, the slot cache's lock table), hold +0.02 ps (func fast) and +3.04 ps (slow); 349, 268, 337 and 136 checks over 20 ps (func slow, func fast, shift slow, shift fast; clean_1: 628, 526, 513, 217)
   * - CLOCK-FLAT
     - FAIL
     - insertion 611.1 ps against 595, skew 153.9 ps against 100 (slow)
   * - SCAN-SHIFT, FOUR-STATE, FLOORPLAN-FIGURES
     - PASS
     - 16 chains; lane 57.0%, slot cache 55.9% routed utilization
   * - SLVT-SHARE
     - PASS
     - 19.2% (lane 24.3%, slot cache 11.6%, top 6.5%)
   * - RESET-WINDOW
     - PASS
     - ``rst_n`` fall 7.3 to 102.7 ps and rise 107.6 to 221.6 ps after a ``clk`` edge; ``cfg_rst_n`` fall 184.4 to 49.5 ps and rise 37.6 ps before to 1.3 ps after a ``cfg_clk`` edge, over both corners; all within the interface's 250 ps
   * - IR-HIER
     - PASS
     - lane 0.33%, slot cache 0.46%, top 0.62% (VDD; VSS 0.31%, 0.40%, 0.56%); sums at most 0.55%

The delay cells ahead of ``rst_n``'s synchronizer move its band toward the
clock edge (rise 192.6 to 243.1 ps on top_route_6, 107.6 to 221.6 ps here).

Record
------

``runs/signoff.csv`` holds the figures of clean_2's three whole sign-off
runs, each recorded (``--record``). The layout picture is
``runs/clean_2.png``.
