Run record slot_eco_5
=====================

What: the slot cache's ECO rounds run again (``make slot-eco``, 4 threads)
on a copy of clean_5's slot cache after its first route (the database the
loop had put back when round 1 crashed), with the hold stage fix of bd3a129
and, from round 3 on, the slew buffers of c614534 (3c38d6b from round 4). It is a trial: its
database did not go through the sign-off command, and the figures are the
flow's own check on extracted parasitics.

Rounds
------

1. Repair: 168 hold buffers from the repair, which stopped at -10.8 ps
   ("Unable to repair all hold checks within margin"); then 28 endpoints,
   outputs of resp_nonce among them, took BUFx2 stages at their own pin
   (output ports between their net and the port). 253 cells added. The
   detailed route with every untouched wire kept: 1,042 markers after its
   first pass, 0 after the sixth (36.5 minutes). The six markers of the
   first route, shorts at the SRAM pin edges, were repaired with it.
   Threshold swaps: one driver.
   Check 2: setup +11.1 ps, hold +1.2 ps, 3 pins over the slew limit
   (_12675_/A1, place2614/A and _14348_/B on net2614, 344 to 365 ps).
2. net2614 is driven by a BUFx5 (SLVT, no faster flavour) at (66.9, 17.6) um
   to loads at (24.3, 23.8), (24.5, 10.3), (59.8, 4.3), (35.9, 57.2) and
   (67.1, 55.4) um, across the SRAM rows where no buffer can stand. The slew
   repair counted its three pins repaired and changed nothing. Round 2
   resized 7 cells for setup and left the three pins.
3. With c614534, the three loads got a BUFx4f halfway from the driver, at
   (51.6, 15.2) um, over g_data[2]: the repair then stopped at GRT-0703 (no
   route segment to the new buffer's pin inside the SRAM's blockage) and the
   loop undid the round. Fixed in 3c38d6b: the buffer goes to the standard
   cell nearest the halfway point, and the legalization moves it to a free
   site.
4. ``make slot-eco`` again on round 2's database (6 threads, one round): the
   buffer at (51.8, 8.1) um, 0 slew misses on the repair's estimate, 0
   markers after the detailed route, and the check met: setup +20.7 ps, hold
   +1.2 ps, no slew, capacitance or clock slew miss. The edge via step took
   none out.

Result
------

On clean_5's slot cache, the ECO rounds with bd3a129 and 3c38d6b end with
every limit of the flow's check met and a route with 0 markers, where the
clean run's own loop crashed in round 1. The database's sign-off run is
recorded below; the next clean run is the test.

Sign-off of the trial database (``make slot-final``, then the sign-off
command at 10 jobs, not recorded in runs/signoff.csv since the database is
not from a clean run). The run's checks:

- pass: placement, grid, size, crossings, design, parasitics, electrical
  (no slew or capacitance miss), slack (36 of 36), corners, macros, lvs,
  routing (6 of 6), constrained, exceptions, sdc;
- fail ``structure`` and ``equiv``: the hold stages at 28 resp_nonce outputs
  moved each port onto the last stage's net and left the driver's net under
  the port's name, so the written netlist joined the two (28 loops, 28 nets
  with two drivers, 28 outputs unlike the synthesized netlist). Fixed in
  66042d9: the stages go between the driver and the port's own net, checked
  on clean_5's database in an ODB session;
- the run's verdict: SIGNOFF FAIL, 19 checks passed; ``rtl`` fails from the
  same fault too (28 outputs, and 50 registers and 8 tag SRAM inputs that
  read the joined nets), and ``record`` because the trial's figures differ
  from clean_5's recorded ones, as a different database's must;
- also pass: drc, bench, coverage; fail ``gatesim`` (the final netlist's
  reloads decrypt wrong data: their nonces come through the joined
  resp_nonce nets), and ``power`` and ``ir``, which need the gate-level
  workload, from the same fault;
- fail ``clocks``: port skew 61.0 ps at the slow corner against 50 ps, the
  fill line registers of beat 2 (g_fill_beat[2]) 61 ps after the mean, 128 of
  892 port registers over; clean_5's own database passed this check, so an
  ECO round moved that branch. Not yet traced.
