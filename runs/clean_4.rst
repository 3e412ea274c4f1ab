Clean run clean_4
=================

One ``make signoff`` from a clean clone of 89250bc (the flow's port
budgets' reference register chosen after parasitics, runs/port_reference_1.rst;
the slot cache's tree and read-data placement changes of slot_clock_1 and
slot_lock_1), with an empty build folder, on 15 cores: 09:05 to 14:28,
5 h 23 min. Nothing was changed during the run.
The top's tree stage (``flow/epv_top/post_cts.tcl``) still read the SDC
before its placement estimate in this run: that one change of the fix was
left out of 17bcd0b and is committed after the run. Release 1.0 stays on
clean_3: this run is not better at the top.

Timeline
--------

- Phase 1: lane 5053 s, slot cache 7274 s (its first ECO round's route stopped
  at DRT-1231 and was repeated with the clock wires kept), top synthesis 50 s.
- Phase 2: top flow 8144 s; partition sign-offs 6466 s (lane), 6152 s (slot cache).
- Phase 3: top sign-off 3282 s with the scripts beside it; phase 4 IR and hand-off.

ECO checks (the flow's extraction)
----------------------------------

- Slot cache: check 1 setup -29.9 ps, hold -2.6 ps, 7 slew misses; after one
  round check 2 met, setup +14.2 ps, hold +9.2 ps.
- Top: check 1 setup +4.7 ps, hold -2.4 ps, 87 slew misses, 4 clock pins over
  the clock slew limit. After round 1, check 2 read setup -2.9 ps, hold +13.3
  ps, no slew miss. The loop scores a round by the worse of setup and hold
  only, found -2.9 worse than -2.4, and undid the round: the final top is the
  database from before any ECO round, with its slew misses and hold.

Sign-off (runs/signoff.csv)
---------------------------

- cipher_lane: SIGNOFF PASS.
- slot_cache: SIGNOFF FAIL on ``routing`` only: two spacing markers (M2 at
  g_data[6]'s SRAM pin rdata[22], M3 between VDD and a signal net at
  (25.6, 54.8) um). Every timing limit passes.
- epv_top: SIGNOFF FAIL on ``slack`` (setup met; hold -2.4 ps at 11
  endpoints of the page-in steering, rst_n removal -10.3 ps in shift mode),
  ``electrical`` (87 pins over 320 ps of slew at the slow corner, worst
  388 ps) and ``levels``. The flow's check and the sign-off command now agree
  on the top's port paths: check 1 read hold -2.4 ps and the sign-off -2.41 ps
  at the fast corner.

Scripts
-------

- PASS: four-state, scan shift, SLVT share, floorplan figures, IR-HIER,
  hand-off.
- FLAT-TIMING FAIL: setup +0.66 ps; hold -2.24 / -2.41 ps (func slow / fast),
  -5.76 ps in shift; 800, 596, 718 and 293 checks over 20 ps.
- CLOCK-FLAT FAIL: skew 103.7 ps against 100 at the slow corner; insertion
  within 595 ps (600.6 ps in clean_3).
- RESET-WINDOW FAIL: rst_n's bands at the slow corner reach 302.6 ps (early)
  and 255.9 ps (late) against 250 ps, on the database without the ECO round's
  reset-pin edits.

What it decides
---------------

- The reference-register fix works: the top's first check and the sign-off
  command read the same hold.
- The ECO loop's undo rule is wrong: a round that clears slew, clock slew and
  hold misses and loses 7.6 ps of setup must not be undone in favour of a
  database with 87 slew misses. The score must count every limit.
- The slot cache's repeated route left two markers, which no later step
  repairs.
