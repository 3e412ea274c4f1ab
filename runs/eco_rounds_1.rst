ECO rounds until the check is met
=================================

clean_1 ran one ECO round a level. Its repair claimed the slot cache's
-32.4 ps of setup mended (+10.3 ps, and +74.2 ps on the global route's
estimate), and the route after it gave back -30.9 ps. The top's round left
hold at -1.7 ps, a removal miss in shift mode, a 364 ps reset slew, and a
clock tree that the round's new route had spread past the port skew and
clock slew limits. These trials ran the new round on clean_1's first routes
(``5_route_eco_in.odb`` of each level, the database that the clean flow
gives again at the same thread count) in a build folder of their own, at 8
threads for the slot cache and 5 or 6 for the top, on a machine shared with
the clean run clean_2.

Causes
------

* **No parasitics on the touched nets.** The round read the extraction and
  repaired with no estimate set, so every net that the repair changed fell
  back to the wire load model ("EST-0027 no estimated parasitics"), that is
  no wire at all. Five threshold swaps and three resizes then seemed to
  mend 42 ps.
* **Estimates against the route.** On clean_1's slot cache the extracted
  signal wire capacitance is 1.178 times the placement's estimate (median
  1.08, 90th percentile 1.35 over 16,614 nets). The worst path's OA33 to OR3
  net holds 30.1 fF extracted, 25.8 fF on the global route's estimate and
  7.5 fF on the placement's: the route detours it. Over the whole slot
  cache the placement's estimate gives +42.1 ps of setup where the
  extraction gives -30.9 ps, and the global route's -6.9 ps.
* **A round that routes every net again.** clean_1's round took out every
  signal and clock wire. Its new clock routes put the page-out arbiter's
  output registers 55.7 ps after the mean (51 port registers over 50 ps)
  and one command tracker entry's registers at 70.7 ps of slew slow (61.4 ps
  typical). On the first route, before that round, no port register is
  more than 45 ps from the mean and that entry's worst clock pin is at
  62.7 ps slow.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - a global route of every net inside the round's session, for the global route's estimates
     - the router takes no net that has a wire ("Routed nets: 0"); the repair built its trees from the routed database's guides, which miss pins (RSZ-0074 at both levels)
   * - a global route made in the check's session with the wires taken out there, read back as a guide file
     - RSZ-0074 on the top ("found route to 1 pins, expected 37"): a guide file read back does not give the router's connectivity
   * - the repair outside the incremental route, which starts after it
     - the saved database held no guides; the detailed route stopped ("Global routing failed")
   * - the incremental route from the start, the placement's estimate scaled to the extraction on the touched nets
     - kept: the slot cache's first round from -32.4 / -5.8 ps to -5.9 / -4.9 ps, its incremental detailed route at 0 markers; the top's first round repaired to +12.1 / +15.0 ps on the estimate with 1,532 cells, and its incremental detailed route stopped with no access point on two untouched scan enable pins (DRT-1231)
   * - the slot cache's second round at 20 ps of margin
     - RSZ-0074 on a write-back register's net inside the incremental route; run again without buffering, the repair reached +20.6 / +0.3 ps on the estimate
   * - the top's round routing every signal net again around the kept clock wires
     - its detailed route passed the first pass where the kept-wires route had stopped (11,169 markers after it, no DRT-1231) and was stopped there, at 6 threads, to leave the cores to clean_2
   * - the slot cache's second round, from the first round's route, with the wireless nets routed globally in a session of their own (not kept)
     - setup -5.9 to +3.9 ps after the route (+11.3 ps on the estimate), hold unchanged at -4.9 ps; 0 router markers

The slot cache's hold repair ends every round with the scan input's path
to the first register of a chain at -4.9 ps ("Unable to repair all hold
checks within margin"), so such endpoints now get BUFx2 stages at their own
pin while setup allows (``flow/common/eco_hold_pins.tcl``): two stages on
that pin.

The flow now
------------

``make slot-eco`` and ``make top-eco`` (``eco_rounds`` in
``mk/flow_common.mk``) repeat:

#. extraction and the flow's check in a session of their own
   (``flow/common/eco_extract.tcl``): setup slow and hold fast at least
   1 ps, no slew or capacitance violation, and no clock pin over the
   level's clock slew limit; met ends the loop;
#. the repair session (``flow/common/eco.tcl``): the incremental route
   starts, the level's edits, the placement's estimate with the wire values
   scaled by the round's own ratio, the extraction read over it, the tree's
   clock slew and port skew steps at the top, slew, setup (10 ps of margin,
   10 ps more each later round) and hold repair, hold stages at the pins the
   repair leaves;
#. the stock detailed route, fill and route steps, with the wires of every
   untouched net kept (slot cache) or of every untouched clock net (top);
#. threshold swaps for pins left over the slew limit.

At most three rounds at the slot cache and two at the top; the check runs
once more after the last, for the record, and the sign-off command judges.

In clean_2
----------

clean_2's slot cache reached the same first route as clean_1 (the check
read -32.4 / -5.8 ps, tns -627.1 ps, to the tenth). Its rounds:

.. list-table::
   :header-rows: 1

   * - round
     - check before (setup slow / hold fast, ps)
     - repair
     - on the estimate after it
   * - 1, margin 10 ps
     - -32.4 / -5.8
     - 49 cells added, 4 resized; two BUFx2 stages at the scan input's register
     - +10.2 / +0.7
   * - 2, margin 20 ps
     - -7.2 / +9.6
     - stopped on the guides (RSZ-0074), run again without buffering: 1 cell added, 8 resized
     - +20.6 / +10.0
   * - 3, margin 30 ps
     - -13.4 / +10.0
     - stopped on the guides again in the run without buffering; the round failed
     - not reached

The first round is worth 25 ps at the slow corner and closes hold. The
second made setup worse: its eight resizes on the lock table's paths were
worth +19.0 ps with the old wires (the extraction read again over them, on
the trial of the same round), but the nets of every changed cell were
routed again and found new detours. The round's failure stopped ``make
slot-eco`` before its edge vias step, yet the rule for the slot cache's
final database found the routed database of the second round in place and
finished it, so clean_2's slot cache is that of the second round. A failed
round now moves the routed database aside, and a repair that stops on the
guides twice is left for the next check.

What is still open: the detour of the lock table's nets. The global route's
estimate stands about 25 ps above the extraction on those paths (-6.9
against -32.4 ps on clean_1), and the repair at the global route asks no
margin; a margin there, and rounds whose moves keep their nets' wires, are
the next steps.

A margin at the global route
----------------------------

A trial from clean_2's slot cache tree (``4_cts.odb``), at 4 threads in a
build folder of its own, gave the repair on the global route's estimate
30 ps of setup margin (``GRT_SETUP_MARGIN``): it ended at +21.5 ps on that
estimate (-1.0 ps with none), with 18 buffers and 19 resizes against 3 and
13. After the detailed route (0 markers, at 4 threads and so not the clean
run's route) the check read -15.7 ps of setup
(tns -161.8 ps) and -4.4 ps of hold, against -32.4 and -5.8 ps on the first
routes of clean_1 and clean_2. The slot cache's configuration now asks that
margin, and a round that leaves the worse of setup and hold lower than it
found it is undone and ends the loop (clean_2's second round). Neither has
been through a clean run.
