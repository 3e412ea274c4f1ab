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
     - see below
     - lane SIGNOFF PASS, slot cache SIGNOFF FAIL on ``slack`` alone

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
