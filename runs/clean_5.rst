Clean run clean_5
=================

One ``make signoff`` from a clean clone of 16bdf89, with an empty build
folder, on 15 cores, started 15:58. It is the first whole run with the port
budgets corrected from clean_3's flat timing (Port budgets), the ECO check's
score over every limit and the route marker step (route_markers_1, trials 1
and 2 only). Nothing was changed in the clone during the run. It is not a
release run: the slot cache's ECO round crashed and the top's flow stopped at
its global route.

Timeline
--------

- Phase 1: lane and slot cache flows and the top's synthesis, 15:58 to
  18:31. The slot cache's first detailed route took 1 h 29 min, the route
  marker step included.
- Phase 2: the top's flow stopped at 19:10, after 3,654 s; the two
  partitions' sign-off runs went on beside it (lane 6,329 s, slot cache
  6,017 s).
- Phases 3 and 4: the top's sign-off run and the project's scripts, which
  found no final top database; the run ended at 20:25 (4 h 27 min, exit 2).

Project scripts: four-state passes (it reads the RTL and the synthesized
netlist); scan shift, SLVT share, floorplan figures, reset window, flat
timing, the flat clock, IR-HIER and the hand-off views fail for want of the
top's final database.

cipher_lane
-----------

SIGNOFF PASS with the corrected budgets: setup +32.6 ps at the slow corner,
hold +6.8 ps at the fast corner, 3,039 um2 of cells, 8.43 mW (clean_4: +48.9
and +7.0 ps under the old budgets). Recorded in runs/signoff.csv.

slot_cache
----------

- First detailed route: 6 markers after the ten passes, shorts on M4 between
  read data wires of g_data[4] (bits 15 and 54) and the SRAM grid's supply
  rails, at the pin edges of g_data[0] and g_data[4] (x 17.1 to 17.8 um). The
  route marker step took the two nets' wires out and called the router
  again: 14 markers in its report.
- ECO check 1: setup -2.7 ps, hold -26.2 ps (tns -775.4 ps, the fills'
  SRAM write data and the responses' output hold budget of 50 ps), 11 slew
  misses.
- ECO round 1: the hold repair left 270 endpoints (-10.8 ps at resp_nonce[32]),
  and the hold stage step crashed (signal 11 in the timer's path property
  read): it read a pin's setup slack between two reads of the path list,
  which deletes the paths. The loop undid the round. Fixed in bd3a129
  (runs/slot_eco_5.rst).
- Sign-off (runs/signoff.csv): SIGNOFF FAIL on ``lvs`` (one short joining
  VDD, VSS and the two read data nets), ``routing`` (8 Short/M4 markers),
  ``electrical`` (11 pins over 320 ps at SS, worst 362.6 ps at _12675_/A1)
  and ``slack`` (setup -2.7 ps at SS; hold -26.2 ps at FF, 14 endpoints;
  output hold -13.9 ps at resp_nonce[38], 59 of 238 outputs).

epv_top
-------

SIGNOFF FAIL on every check that reads the final database (24 checks);
bench, coverage, mutants, size and design pass. The top's flow stopped in its
global route stage
(``flow/epv_top/global_route.tcl``): ``repair_design`` met a dont-touch
enable buffer of a split clock gate (u_command_tracker.g_entry[5]'s nonce
gate) and stopped with RSZ-3006. The top was far from clean_4's before that:

==========================================  =============  =============
figure                                      clean_4        clean_5
==========================================  =============  =============
setup after placement (slow)                +42.3 ps       -135.0 ps
gates split into channel groups             7 (7 copies)   31 (40 copies)
top registers' clock arrival, tree stage    335 to 433 ps  332 to 610 ps
mean arrival after the tree steps (slow)    398.7 ps       489.8 ps
setup after the tree's repair (slow)        -2.5 ps        -196.1 ps
global route wire length                    390,711 um     720,064 um
global route overflow                       0              70
global route time                           22 s           33 min
==========================================  =============  =============

The placement's worst paths run from the ``slot_line_req_ready`` input to
the serializer's ``read_line`` registers through long repeated wires; the
top's global placement had the same wire length (HPWL 226.8 against 228.8 mm
at the same iteration), and the partitions' LEF views are the same, byte for
byte. The top's inputs that changed are the partitions' timing views, from
partitions built to the corrected budgets (the synthesized netlist differs
only in its source attributes, and the floorplan database is the same, byte
for byte).

Trial top_views_1 (after the run, 11 threads): the top's placement stages
run again from clean_5's floorplan with clean_4's partition views give a
global placement identical, byte for byte, to clean_4's, and +42.3 ps after
detailed placement. So the top's timing-driven placement follows the
partitions' timing views, and clean_5's views (3,011 changed lines in the
lane's slow view, 2,566 in the slot cache's) moved it.

What changed in the views (the largest value of each arc's tables, slow
corner, clean_4 to clean_5): the lane's clock-to-output arcs at out_data grew
by 220 to 245 ps (out_data[17]: 594.8 to 839.7 ps), the delay that the lane
now puts on its outputs to hold them 85 ps past its mean arrival (its output
budget of -max 600 ps still passes); the slot cache's line request data arcs
grew by up to 104 ps, and line_req_credit's setup arc moved by 127 ps. The
top's timing-driven placement weights the nets that these arcs make
critical. The corrected output hold budgets are met inside the partitions
with delay that also counts at the slow corner; the hold they stand for is
the top's late capture, which the top's own tree can take instead.

What it decides
---------------

- The ECO hold stage step must read its paths before any other query (done).
- A slew miss that ``repair_design`` reports repaired and leaves (the slot
  cache's net2614, driven across the SRAM rows) needs a buffer of its own
  (done in c614534, judged in slot_eco_5).
- The top's placement follows the partitions' timing views (top_views_1),
  and clean_5's lane views carry up to 245 ps more clock-to-output delay for
  the 85 ps output hold budget. The next run needs that hold met where the
  top captures (its capture registers' clocks, or delay on the top's side of
  the channel), with the lane's output hold budget back where its delay does
  not cost the top's setup.
