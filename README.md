# Currawong-EPV

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller, with a version-slot cache. On eviction it encrypts a 4 KB
protected page with AES-128-GCM under a fresh 64-bit nonce and keeps the
nonce in the page's version slot; on reload it reads and locks the slot,
decrypts, recomputes the tag and clears the slot only on a match. It has four
hardened cipher lanes (`cipher_lane`), a hardened slot cache with nine SRAMs
(`slot_cache`) and a top (`epv_top`), in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![epv_top routed (top_route_6): four lanes in two rows, the slot cache to the east, top logic in the band and the channels, the serializer in the strip under the slot cache](runs/top_route_6.png)

Each level passes the sign-off command on the layouts that were closed one
ECO round at a time, each in a whole recorded run on the current RTL: the
cipher lane (setup +48.9 ps at the slow corner and hold +7.0 ps at the fast
corner, lane_route_2), the slot cache (+0.7 ps and +5.2 ps, slot_route_5)
and the top (+9.4 ps and +7.6 ps, top_route_6). On those layouts flat setup
and hold are met and the flat clock passes (flat_3).

The design as a whole is not closed, and release 1.0 is not made. Two clean
`make signoff` runs do not yet reproduce the closed layouts. The first
(clean_1, e13894e) ran one ECO round a level. The second (clean_2, from
39621ad, with the ECO scripts brought forward to f5d1ecd before each level's
ECO stage; runs/clean_2.rst) repeats the rounds until the flow's own check
is met. In clean_2 the lane is reproduced exactly and passes again. The
slot cache meets hold and every other check but misses setup by 13.4 ps on
19 lock table endpoints: its first ECO round took -32.4 ps to -7.2 ps, and
its second routed the resized nets into new detours. The top meets hold,
removal and every electrical and clock slew limit (the reset synchronizers'
delay cells and the tree's slew step), and misses setup by 10.7 ps at one
command input and the port skew limit (81.3 ps against 50 at the slow
corner, at the page-out arbiter's output register); its second ECO round
was not run, for the session's time. Flat hold is met (+0.02 ps) and flat
setup misses by the slot cache's 13.4 ps; the flat clock reaches 611.1 ps
of insertion and 153.9 ps of skew. On every layout the partitions' port
budgets are still more than 20 ps optimistic against flat timing at the
lanes' output hold and the slot cache's line requests. Every known miss
stands in `signoff/pending` with its figure and cause, and the design
review's open rows give the budget faults. The DIGIT_WIDTH of the lane is
16.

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

Figures name the run that gave them (records in `runs/`). The closed
layouts are lane_route_2, slot_route_5 and top_route_6 (RTL 6a9739f), with
the project's scripts on them in flat_3 and scripts_4. clean_2 is the
second clean `make signoff` (same RTL; runs/clean_2.rst), whose whole
sign-off runs are the record in `runs/signoff.csv`; clean_1's figures are
in runs/clean_1.rst, and the closed layouts' runs were recorded at 27d8adf.
Figures that rest on the SRAMs' typical-only views are estimates.

| target (the specification's) | limit | closed layouts | clean_2 |
|---|---|---|---|
| throughput, four lanes | at least 50.4 Gb/s | 50.72 Gb/s (bench `workload`, RTL) | 50.72 Gb/s |
| cycles a block | at most 10 | 10.00 (bench `workload`) | 10.00 |
| uncontended slot hit | at most 8 cycles | 8 (bench `workload`) | 8 |
| setup and hold, `cipher_lane` | not negative | +48.9 ps slow, +7.0 ps fast, SIGNOFF PASS (lane_route_2) | the same figures, SIGNOFF PASS |
| setup and hold, `slot_cache` | not negative | +0.7 ps slow, +5.2 ps fast, SIGNOFF PASS (slot_route_5) | -13.4 ps slow (19 endpoints), +10.0 ps fast, SIGNOFF FAIL on `slack` alone |
| setup and hold, `epv_top` | not negative | +9.4 ps slow, +7.6 ps fast in both modes, SIGNOFF PASS (top_route_6) | setup -10.7 ps slow (2 endpoints), hold, removal and recovery met in both modes; SIGNOFF FAIL (`slack`, `clocks` for port skew, `drc` for the slot cache's edge vias, `levels` for its FAIL) |
| flat setup and hold | not negative, partition within 20 ps of flat | setup +0.6 ps, hold +6.3 ps; 263, 102, 91 and 38 checks over 20 ps (func slow, func fast, shift slow, shift fast) at the lanes' output hold and the slot cache's line requests (flat_3) | setup -13.4 ps, hold +0.02 ps; 349, 268, 337 and 136 checks over |
| clock insertion delay, flat | at most 595 ps | 568.1 ps slow, 355.1 ps fast (flat_3) | 611.1 ps slow |
| clock skew, flat | at most 100 ps | 94.4 ps slow, 63.8 ps fast (flat_3) | 153.9 ps slow |
| port register skew, top | at most 50 ps from the mean | 43.6 ps at most (top_route_6) | 81.3 ps slow, 60.0 ps typical, at the page-out arbiter's output register |
| clock pin slew, typical corner | at most 60 ps | 25.6, 27.2 and 58.9 ps (lane, slot cache, top; sign-off `clocks`) | 25.6, 28.0 and 58.7 ps |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.33%, slot cache 0.45%, top 0.80% (VDD; VSS 0.31%, 0.39%, 0.81%), sums at most 0.54% (scripts_4) | lane 0.33%, slot cache 0.46%, top 0.62% (VDD; VSS 0.31%, 0.40%, 0.56%), sums at most 0.55%, IR-HIER PASS |
| SLVT share | at most 35% of cells | 19.4% (lane 24.3%, slot cache 11.6%, top 7.4%, scripts_4) | 19.2% (lane 24.3%, slot cache 11.6%, top 6.5%) |
| outline | about 2:1 | 310.122 by 162 um (1.91), fixed at RTL freeze | the same |
| utilization, lane | 52% | 52% of the core synthesized, 57.0% routed | the same |
| utilization, slot cache | 52% | 43.8% synthesized with the expected hold buffers (sized by its macros, design review R35), 55.8% routed | 55.9% routed |
| plain channels | at most 12 um | 10.002 um between lanes, 11.922 um to the slot cache (scripts_4) | FLOORPLAN-FIGURES PASS, the same floorplan |
| cells, first synthesis | lane 44,000, slot cache 40,000, top 24,000 at most | 22,605, 13,468, 20,936 (lane_place_1, slot_place_1, top_place_1) | 22,314, 13,865, 20,324 (sign-off `size`) |
| line and branch coverage | 90% each | passed at every level | passed at every level |
| mutants caught | 26 of 30, and 14 of 20 in control | lane 29 and 16 with `tail_hold` (mutants_lane_1), top 27 and 18, slot cache 27 and 18 | lane 29 and 16, slot cache 27 and 18, top 27 and 18 (90% each) |
| scan chains | 16 at the top pins, every flop but synchronizer stages | 16 chains shift clean on the final netlists (scripts_4) | 16 chains shift clean |
| reset edges near a clock edge | stated in the interface | bands within 250 ps (resets_1, top_route_6) | bands within 250 ps, RESET-WINDOW PASS |
| control outputs after reset | none unknown | none unknown (`make four-state`) | the same |
| routing, DRC, LVS | clean | 0 router markers; routing rules, DRC and LVS pass in sign-off at every level | 0 router markers; routing and LVS pass at every level; DRC passes at the lane and the slot cache, and fails at the top on the slot cache's 8 edge vias (above) |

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
whole sign-off runs of `make signoff`. CI on a clean clone of 271ee93, with
an empty home folder, passed in 889 s (15 minutes) on 15 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, writes the
partitions' views for the top one corner a session, and then runs the whole
sign-off command at each level, recorded, and the project's own scripts,
with `make reset-window` among them. Its phases run
their groups side by side with pinned thread counts on 15 cores: the lane
(5 threads), the slot cache (9) and the top's synthesis; then the top's flow
(11) beside the partitions' sign-off runs; then the top's sign-off run
beside the project's scripts; then the hierarchical drop and the hand-off
views. Each sign-off run is recorded in `runs/signoff.csv`. The first clean
run took 4 h 34 min (clean_1) with one ECO round a level. The second
(clean_2) repeats the rounds until the flow's check is met; its top was
stopped after its first round, for the session's time, and the rest run by
hand with the same targets (runs/clean_2.rst). Neither reproduces the
closed layouts yet (see above). `make signoff-release` runs each level
again with the release bars, which compare the figures with the record; it
has not been run, since the record's slot cache and top fail.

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
| `make slot-eco`, `make top-eco` | timing ECO rounds on a routed database until the flow's own check on the extracted parasitics is met (at most three at the slot cache, two at the top; runs/eco_rounds_1.rst): extraction and check in one session, repair in the next (the placement's estimate, scaled to the round's extraction, on the nets it touches, and the extraction on the rest), the stock detailed route with the untouched wires kept (the top keeps only its clock wires), then threshold swaps for pins left over the slew limit; the route step ends with them. At the slot cache a detailed route that stops among the kept wires is taken again once with every signal wire routed anew, and a round whose repair, route or swaps fail, or that leaves the check worse, is undone and ends the loop. The top's rounds first make its own edits (`flow/epv_top/eco_edits.tcl`: a delay cell at each reset synchronizer flop, the slot cache's clock pad) and mend its tree (clock pins over 62 ps slow, port registers over 45 ps late, inputs' and outputs' registers alike); the slot cache's end by taking out supply vias too close to a signal wire on M4 (`make slot-edge-vias`) |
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
