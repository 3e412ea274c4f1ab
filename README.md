# Currawong-EPV

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller, with a version-slot cache. On eviction it encrypts a 4 KB
protected page with AES-128-GCM under a fresh 64-bit nonce and keeps the
nonce in the page's version slot; on reload it reads and locks the slot,
decrypts, recomputes the tag and clears the slot only on a match. It has four
hardened cipher lanes (`cipher_lane`), a hardened slot cache with nine SRAMs
(`slot_cache`) and a top (`epv_top`), in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![epv_top routed in the release run (clean_3): four lanes in two rows, the slot cache to the east, top logic in the band and the channels, the serializer in the strip under the slot cache](runs/clean_3.png)

## Release 1.0

Release 1.0 is commit 98e9023, tagged `v1.0`. Its
figures come from one `make signoff` from a clean checkout of 14f0707, the
release run clean_3 (runs/clean_3.rst), whose sign-off runs are the record
in `runs/signoff.csv`. Between 14f0707 and the release only documents, run
records and the sign-off pending list changed.

**The design is not signed off.** What the release run closes and what it
leaves open:

- `cipher_lane` passes the sign-off command (SIGNOFF PASS), with setup
  +48.9 ps at the slow corner and hold +7.0 ps at the fast corner.
- `slot_cache` meets every limit, setup +1.3 ps and hold +9.5 ps among them.
  Its sign-off run in the release run failed only on a pending row for the
  setup miss of the run before, which the list still held; the same run
  repeated on the same databases with the row taken out gives SIGNOFF PASS.
- `epv_top` misses setup by 2.5 ps at one endpoint, the clock gate enable of
  the page-out arbiter's output register, timed from the `page_out_ready`
  input (SIGNOFF FAIL on `slack`, with `levels` open on the slot cache's first report). Hold, removal, recovery, slew, capacitance, clock
  slew, port skew (now within 50 ps of the mean), routing, LVS, IR drop,
  power and the function checks pass.
- Flat timing misses setup by 4.5 ps at one endpoint and meets hold
  (+4.68 ps); 488, 454, 448 and 327 partition checks (func slow, func fast,
  shift slow, shift fast) are more than 20 ps more optimistic alone than
  flat, at the slot cache's line requests (setup, up to 249.9 ps) and the
  lanes' outputs (hold, up to 90.5 ps).
- The flat clock reaches 600.6 ps of insertion and 119.5 ps of skew at the
  slow corner against 595 and 100 ps, set by the slot cache's write-back
  words.
- Scan shift, four-state reset, SLVT share, floorplan figures, reset window,
  the hierarchical drop and the hand-off views pass.

Every miss stands in `signoff/pending` with its figure and cause, and the
design review's open rows give the budget faults. Earlier, each level passed
the sign-off command on layouts closed one ECO round at a time
(lane_route_2, slot_route_5, top_route_6), with flat timing and the flat
clock met on them (flat_3); the clean runs before this one (clean_1,
clean_2) did not reproduce them. The DIGIT_WIDTH of the lane is 16.

Since release 1.0, two changes to the slot cache's flow are on main, each
judged on clean_2's databases up to the global route and not yet through a
whole run: each regional clock buffer gets a driver of its own beside the
root (its sinks' spread on a global route 87.2 to 56.7 ps at the slow
corner; runs/slot_clock_1.rst), and the cells that join both channels' read
data leave the SRAM rows before the resize (the lock table +21.5 to +34.2 ps
after the global route's repair; runs/slot_lock_1.rst).

A second clean run, clean_4 (runs/clean_4.rst, from 89250bc, after the fix
of the flow's port-budget reference in runs/port_reference_1.rst), gives
SIGNOFF PASS at `cipher_lane` only: the slot cache meets every timing limit
but keeps two routing spacing markers, and the top's ECO loop undid its one
round (its score then compared only setup and hold; it now counts every limit), which left 87 slew misses,
hold -2.4 ps and rst_n removal -10.3 ps in shift mode. Its figures are in
`signoff/pending` and `runs/signoff.csv`; release 1.0 stays on clean_3. The
port budgets corrected from clean_3's flat timing (Port budgets) are on main
and have not yet been through a whole run. The lane's flow alone with them (a9e097e, 4
threads) ends at setup +35.7 ps and hold +0.8 ps in the flow's final report;
its sign-off was not run.

A third clean run, clean_5 (runs/clean_5.rst, from 16bdf89, the first
whole run with the corrected budgets, the ECO check's score over every limit
and the route marker step), is not a release run. The lane passes the sign-off command with the
corrected budgets (SIGNOFF PASS, setup +32.6 ps, hold +6.8 ps);
the slot cache's ECO round crashed in its hold stage step (fixed in bd3a129)
and its database fails `lvs`, `routing`, `electrical` and `slack`; the top's
flow stopped in its global route stage (RSZ-3006 on a split clock gate's
dont-touch enable buffer) after a placement at -135 ps and a tree 91 ps
later than clean_4's, with twice the global route's wire length. With
clean_4's partition views the same floorplan places exactly as in clean_4
(+42.3 ps), so the top's placement moved with the partitions' new timing
views: the lane's clock-to-output arcs grew by up to 245 ps at the slow
corner, the delay that meets its new 85 ps output hold budget. That hold
belongs at the top's capture side; it is open. The slot cache's ECO rounds
run again on clean_5's database with the fixes (runs/slot_eco_5.rst) routed
to 0 markers and met setup and hold on the flow's check; its sign-off run
passes slack, electrical, LVS and routing, and fails `structure` and `equiv`
on a fault of the output-port hold stages (fixed in 66042d9, not yet through
a flow) and `clocks` on a port skew of 61.0 ps at the fill line's beat 2
(limit 50 ps).

The RTL was frozen at commit 012803f. Two changes followed, each named by
its reason: the slot-line boundary between the serializer and the slot
cache carries 128-bit beats (68954c7, design review R28), because 1,087
line pins made the slot cache unroutable (slot_route_2), and the
serializer loads its fill port registers on every processed beat
(6a9739f), because the address compare reached a clock gate's enable and
missed setup by 408 ps (top_route_3). The unchanged parts of the slot cache
and the serializer are proved equivalent to the frozen RTL with `make
equiv-slot-boundary` (eqy), and the Murphi models and every bench run pass
on the new RTL.

## Targets and results

Figures are from the release run clean_3 (runs/clean_3.rst) unless another
run is named; records are in `runs/`. Figures that rest on the SRAMs'
typical-only views are estimates.

| target (the specification's) | limit | release run (clean_3, 14f0707) | state |
|---|---|---|---|
| throughput, four lanes | at least 50.4 Gb/s | 50.72 Gb/s (bench `workload`, sign-off `bench` at every level) | met |
| cycles a block | at most 10 | 10.00 (bench `workload`) | met |
| uncontended slot hit | at most 8 cycles | 8 (bench `workload`) | met |
| setup and hold, `cipher_lane` | not negative | +48.9 ps slow, +7.0 ps fast; SIGNOFF PASS | met |
| setup and hold, `slot_cache` | not negative | +1.3 ps slow (lock table), +9.5 ps fast; SIGNOFF PASS on the repeat of its run | met |
| setup and hold, `epv_top` | not negative | setup -2.5 ps slow at one endpoint (`page_out_ready` to the output register's clock gate enable); hold, removal and recovery met in both modes; SIGNOFF FAIL on `slack` | missed by 2.5 ps |
| flat setup and hold | not negative, partition within 20 ps of flat | setup -4.5 ps at one endpoint, hold +4.68 ps; 488, 454, 448 and 327 checks over 20 ps | missed |
| clock insertion delay, flat | at most 595 ps | 600.6 ps slow, 382.1 ps fast | missed by 5.6 ps |
| clock skew, flat | at most 100 ps | 119.5 ps slow, 85.8 ps fast | missed at the slow corner |
| port register skew | at most 50 ps from the mean | 16.4 ps (lane), 36.8 ps (slot cache), 36.8 ps (top, 81.3 ps in clean_2) at the slow corner (sign-off `clocks`) | met |
| clock pin slew, typical corner | at most 60 ps | within the limit at every level (sign-off `clocks`; lane 25.6 ps, slot cache 27.1 ps, top 47.1 ps) | met |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.33%, slot cache 0.46%, top 0.97% (VDD; VSS 0.31%, 0.39%, 1.08%); sums at most 0.54% (IR-HIER PASS) | met |
| SLVT share | at most 35% of cells | 19.3% (lane 24.3%, slot cache 11.5%, top 6.8%) | met |
| outline | about 2:1 | 310.122 by 162 um (1.91), fixed at RTL freeze | met |
| utilization | 52% | lane 57.0% and slot cache 55.9% routed (52% of the lane's core synthesized; the slot cache 43.8% synthesized with the expected hold buffers, sized by its macros, design review R35) | as planned |
| plain channels | at most 12 um | 10.002 um between lanes, 11.922 um to the slot cache (FLOORPLAN-FIGURES PASS) | met |
| cells, first synthesis | lane 44,000, slot cache 40,000, top 24,000 at most | 22,314, 13,865 and 20,324 (sign-off `size`) | met |
| line and branch coverage | 90% each | passed at every level (sign-off `coverage`) | met |
| mutants caught | 26 of 30, and 14 of 20 in control | every level over the bar (sign-off `mutants`; survivors and their reasons in `signoff/pending`) | met |
| scan chains | 16 at the top pins, every flop but synchronizer stages | 16 chains shift clean on the final netlists (SCAN-SHIFT PASS) | met |
| reset edges near a clock edge | stated in the interface | `rst_n` fall 23.9 to 121.4 ps and rise 116.8 to 240.3 ps after a `clk` edge; `cfg_rst_n` fall 180.7 to 47.4 ps and rise 35.2 ps before to 2.9 ps after a `cfg_clk` edge; all within 250 ps (RESET-WINDOW PASS) | met |
| control outputs after reset | none unknown | none unknown (FOUR-STATE PASS) | met |
| routing, DRC, LVS | clean | 0 router markers at every level; routing rules and LVS pass at every level; DRC passes at every level | met |

## Build and test

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs, in five groups side by side, the cipher lane's flow through global
placement with its checks and early sign-off, the sign-off command's lock,
design, bench, coverage and mutant checks at the top, its lock and design
checks at the partitions with the four-state reset simulation, every run of
the top-level bench with the reset and lock-release runs, and the rest: the
reference model's tests, the slot cache's unit benches, the early sign-off
of the slot cache and the top on their netlists, and the self-tests of the
floorplan, pin table, four-state and flat-timing scripts. The partitions'
bench, coverage and mutant checks compile the same top-level bench as the
top's (about 21 minutes each on a loaded machine), so they run only in the
whole sign-off runs of `make signoff`. CI on a clean clone of 884c96a, with
an empty home folder, passed 15 of 15 in 945 s (16 minutes) on 15 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, writes the
partitions' views for the top one corner a session, and then runs the whole
sign-off command at each level, recorded, and the project's own scripts,
with `make reset-window` among them. Its phases run
their groups side by side with pinned thread counts on 15 cores: the lane
(5 threads), the slot cache (9) and the top's synthesis; then the top's flow
(11) beside the partitions' sign-off runs; then the top's sign-off run
beside the project's scripts; then the hierarchical drop and the hand-off
views. Each sign-off run is recorded in `runs/signoff.csv`. The release
run (clean_3) took 4 h 37 min; the first clean run (clean_1) took 4 h 34 min
with one ECO round a level, and the second (clean_2) was finished by hand.
`make signoff-release` runs each level again with the release bars, which
compare the figures with the record and fail on any open item; it has not
been run, since the top's run fails.

| command | what it does |
|---|---|
| `make model-test` | Python reference model tests (AES, GCM, block model) |
| `make bench` | the top-level bench, every run, in Verilator |
| `make slot-unit` | the slot cache's unit benches at its line port |
| `make bench-reset-gates` | the top's synthesized netlist with each reset falling just before a clock edge |
| `make equiv-slot-boundary` | eqy of the slot cache and the serializer against the frozen RTL, partition by partition |
| `make four-state` | four-state reset simulation of the whole RTL in Icarus |
| `make model` | the Murphi protocol models with rumur (outside CI) |
| `make lane-final`, `make slot-final`, `make top-final` | each level to GDS (`-place`, `-cts`, `-route` stop earlier) |
| `make slot-eco`, `make top-eco` | timing ECO rounds on a routed database until the flow's own check on the extracted parasitics is met (at most three at the slot cache, two at the top; runs/eco_rounds_1.rst): extraction and check in one session, repair in the next (the placement's estimate, scaled to the round's extraction, on the nets it touches, and the extraction on the rest), the stock detailed route with the untouched wires kept (the top keeps only its clock wires), then threshold swaps for pins left over the slew limit; the route step ends with them. At the slot cache a detailed route that stops among the kept wires is taken again once with every signal wire routed anew, and a round whose repair, route or swaps fail, or that leaves the check worse, is undone and ends the loop; the check's score counts first how many of setup, hold, slew, capacitance and clock slew are missed, then the misses in ps and the counts. A detailed route that ends its passes with markers (either level) has the named signal nets' wires taken out and the router called once more (`flow/common/route_markers.tcl`, runs/route_markers_1.rst). The top's rounds first make its own edits (`flow/epv_top/eco_edits.tcl`: a delay cell at each reset synchronizer flop, the slot cache's clock pad) and mend its tree (clock pins over 62 ps slow, port registers over 45 ps late, inputs' and outputs' registers alike); the slot cache's end by taking out supply vias too close to a signal wire on M4 (`make slot-edge-vias`) |
| `make lane-views`, `make slot-views` | a partition's LEF and Liberty for the top, one corner a session |
| `make lane-early`, `make slot-early`, `make top-early` | `signoff run --early` on the placed level |
| `make flat-timing`, `make clock-flat` | flat timing and flat insertion and skew across all levels |
| `make scan-shift`, `make slvt-share`, `make floorplan-figures`, `make ir-hier` | scan shift of every chain, SLVT share, utilization and channels, drop of each level and their sum |
| `make signoff` | all of the above from a clean checkout, and the sign-off command at every level |
| `make handoff` | hand-off views of every level in `build/handoff`: GDS, netlist, SPEF at each corner, SDC of each mode, LEF and Liberty at each corner, and the pin tables |
| `make pin-tables` | every partition port and top pin from the final databases, held to the plan's edges and windows |
| `make reset-window` | where each reset pin's fall and rise is seen relative to a clock edge, on the routed top at both corners, against the interface's 250 ps |

The project's scripts each end on a PASS or FAIL line, and each has a
self-test target that must see it fail on a bad input.

Results go to `build/`, which may be a link to a cache folder. Every result
is rebuilt from committed files by these commands.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with read_slang | synthesis to GDS, views, flat timing, drop |
| Verilator, Icarus Verilog | bench, scan shift and four-state simulation |
| rumur (Debian package) | protocol models |
| Python 3 with pytest | reference model and scripts |
| KLayout | layout pictures |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `slot/`, `top/`, and `lib/` for the clock gate, synchronizer and reset wrappers |
| `tb/` | top-level self-checking bench, the SRAM simulation models and the scan shift bench |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configurations, Tcl hooks and floorplan generators |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, partitions, budgets, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | project-written test inputs (`cases/`) and unit benches |
