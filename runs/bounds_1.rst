Boundary ECO bounds_1
=====================

One scripted ECO stage on clean_8's routed top (``make top-eco-bounds``,
which ``make top-route`` now runs after the top's own ECO rounds), then the
final stage, the sign-off runs of the slot cache and the top, flat timing
and the project's scripts. The partitions keep clean_8's layouts. Inputs:
clean_8's final partition databases and the top's ``5_route.odb`` after
its ECO round, in a clone whose flow scripts had the content of ccc5226
(the ECO and final stage), then with the slot cache's lookup and
shift-mode ``scan_in`` budgets of d6b34f4 and the pending list of f76530b
(sign-off runs and scripts). The clone's own commits were lost with its
machine; these are the commits of the same content. All on 15 cores.

Why
---

On clean_8 the top met hold (+6.05 ps) where flat timing missed it by
4.51 ps at ``u_lane0/out_last``, and 756 partition checks stood more than
20 ps above flat. A view that ``write_timing_model`` writes has one
clock-to-output arc an output, that of the latest path: at ``out_last``,
fast corner, 251 ps after the lane's clock pin against 214 ps by the
earliest path, so the top's hold repair timed every lane output about
36 ps late. And each partition closes its outputs to its written budget
(held 30 ps past its mean arrival), while the top captures them where its
tree puts the register, so what the top repaired against did not hold flat.

What the stage does
-------------------

- Bounded views (``make top-bounded-views``, generator
  ``flow/common/bounded_views.py``): in the views' own session, one corner
  a session, ``flow/common/view_bounds.tcl`` measures each output edge's
  earliest and latest arrival and its own setup and hold slack against the
  partition's mean clock arrival. Each corner then gets a late view (each
  arc later by the partition's own setup slack over 15 ps) and an early
  view (each arc on its earliest path and earlier by the partition's own
  hold slack over 15 ps). Arcs moved: lane slow +118.9 to +234.9 ps and
  early -197.4 to -67.1 ps; lane fast +233.2 to +297.1 and -98.8 to
  -13.2 ps; slot cache slow +2.3 to +484.7 and -221.7 to -62.1 ps; slot
  cache fast +124.1 to +572.2 and -107.9 to -12.3 ps.
- ECO rounds (the same rounds as ``make top-eco``) at four corners, slow,
  fast, slow_early and fast_early, hold repaired at the last three with
  8 ps of margin, untouched wires kept.
- Edits (``flow/epv_top/eco_bounds_edits.tcl``): a BUFx2 ahead of the
  ``clk`` synchronizer's first flop's reset pin (reset window); the BUFx2
  ahead of the slot cache's clock pad taken out and the pad made a BUFx8
  (slot cache sinks 28.2 ps earlier at the slow corner, probed on clean_8's
  routed database); the job register's clock gate an ICGx2 and its gated
  root a BUFx16f (9.0 ps earlier).

A first trial also made the leaf buffer ahead of that clock gate a BUFx16f.
The incremental route took that leaf's input net, which feeds 14 leaves,
over M2 and M3 (176 segments on M2 against 27), the leaves' delays at the
fast corner grew from 36 to 106 and 125 ps, and the check after round 1
read hold -21.4 ps (tns -1,926.6 ps). The trial was stopped in its second
round, its inputs restored, and the leaf left as it was (ccc5226).

Timeline and figures
--------------------

- ECO stage, 11 threads, 40 min 15 s from 05:45. Check 1 against the
  bounded views: setup -18.6 ps (tns -112.1 ps), hold -80.3 ps (tns
  -20,763.1 ps). Round 1: extracted wire capacitance 58.2 pF against
  54.8 pF estimated (scaled by 1.062); 518 cells added and 6 resized, the
  edits among them; estimated after repair setup +14.8 ps, hold +8.0 ps;
  detailed route 0 markers; no threshold swap. Check 2 met: setup +15.1 ps,
  hold +6.7 ps, no slew, capacitance or clock pin miss.
- Final stage (``do-finish do-gds``), 4 min 24 s.

Flat timing on ``5_route.odb`` with the old slot cache budgets met setup
and hold but left four partition checks over 20 ps, all at the slot cache's
inputs, since its clock pin is now 28 ps earlier: ``lookup_frame[17]``,
``[8]`` and ``[30]`` in setup at the slow corner (36.1, 33.5 and 23.5 ps)
and ``scan_in[0]`` in shift mode (24.4 ps). The lookup budget became
530 ps (from 490) and the shift-mode ``scan_in`` budget 4,340 ps (from
4,300); the slot cache alone keeps 106.8 ps of setup at ``lookup_valid``.
The slot cache's flow reads the functional SDC, so it was run again with
them in a clean clone at 9 threads: its placement and tree databases
(``3_place.odb``, ``4_cts.odb``) are identical, byte for byte, to
clean_8's (see Sign-off for the later stages).

Project scripts on the final databases:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing
     - PASS. Setup +8.23 ps (func, slow; ``u_slot_cache/lock_state[1][12]``),
       hold +4.49 ps (func, fast; ``u_command_tracker.command_id[14]``),
       +766.69 and +4.88 ps in shift mode; 0 partition checks over 20 ps in
       each of the four sessions, the largest 18.4 ps (``u_slot_cache/fill_data[124]``
       setup, func slow) and 13.4 ps in hold (``u_lane2/out_data[71]``, shift
       slow)
   * - flat clock
     - FAIL: 598.2 ps insertion (the dispatch unit's job registers) and
       106.9 ps skew at the slow corner, in both modes, from the slot cache's
       tag SRAM clock pin (491.4 ps); 385.8 and 76.0 ps at the fast corner.
       The slot cache's own sinks span 99.7 ps (SRAMs 491.4 ps, line request
       beat registers 591.1 ps)
   * - reset window
     - PASS. Bands over both corners: ``rst_n`` fall 35.0 to 135.0 ps, rise
       112.3 to 237.1 ps (slow 173.0 to 237.1 ps: clock 365.0 ps, delay
       108.1 ps, recovery 19.8 ps); ``cfg_rst_n`` fall -184.6 to -49.6 ps,
       rise -37.7 to 1.3 ps
   * - four-state, scan shift, floorplan figures
     - PASS
   * - SLVT share
     - PASS, 19.0% (lane 24.3%, slot cache 11.3%, top 6.5%)

``make flat-timing clock-flat`` given to one make with ``-j`` extracted
the slot cache's parasitics in both goals at once, and one session read the
file while the other wrote it (a SPEF syntax error, FLAT-TIMING FAIL). The
two were run again one after the other, as ``make signoff`` runs them; the
figures above are from that run.

Sign-off
--------

- ``slot_cache`` (``make signoff-slot SIGNOFF_JOBS=6``, 47 min, with the
  budgets of d6b34f4):
  SIGNOFF PASS, 27 checks passed, with the lookup budget at 530 ps and the
  shift-mode ``scan_in`` budget at 4,340 ps. Its figures equal those of
  clean_8's repeat: setup +8.2 ps, hold +4.9 ps, 2,683.9 um2 of cells,
  3.45 mW, 27 of 30 mutants caught.
- ``cipher_lane``: not run again; its database and budgets are clean_8's,
  which passed (SIGNOFF PASS).
- ``epv_top`` (``make signoff-top SIGNOFF_JOBS=10``, started 15:53): when
  last read, at 17:31, every check of the run that had ended had passed,
  ``levels`` and the goals among them. The run's last line was not read
  before its session ended, and the machine, with the build folder that
  held the report, was lost. The top of bounds_1 is therefore not signed
  off, and no figure of that run is used here.
- The hierarchical drop (``make ir-hier``) and the hand-off views
  (``make handoff``) were not run on bounds_1.

The slot cache's flow with d6b34f4's budgets in a clean clone (9 threads) gave
placement and tree databases identical to clean_8's; the end of that
rebuild was not read before the machine was lost.

What it decides
---------------

Timing a partition's outputs by their earliest and latest paths, each
within 15 ps of the partition's own slack, makes the top's hold repair hold
what flat timing reads: flat hold is met at both corners and no partition
check is more than 20 ps optimistic. The reset window comes within 250 ps
with one buffer. The flat clock's insertion is 22.3 ps earlier than
clean_8's and within the 600.6 ps of clean_3, but 3.2 ps over 595 ps, and
its skew cannot fall to 100 ps while the slot cache's own sinks span
99.7 ps; both stay listed. Since its top was not seen signed off and its
hand-off views were not written, clean_8 stays the layout handed off. The
stage is now part of ``make top-route``, and clean_9 (clean_9.rst) builds
the same layout from an empty build folder.
