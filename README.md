# Currawong-EPV

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller, with a version-slot cache. On eviction it encrypts a 4 KB
protected page with AES-128-GCM under a fresh 64-bit nonce and keeps the
nonce in the page's version slot; on reload it reads and locks the slot,
decrypts, recomputes the tag and clears the slot only on a match. It has four
hardened cipher lanes (`cipher_lane`), a hardened slot cache with nine SRAMs
(`slot_cache`) and a top (`epv_top`), in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![epv_top routed in clean_9: four lanes in two rows, the slot cache to the east, top logic in the band and the channels, the serializer in the strip under the slot cache](runs/clean_9.png)

## State of the layout

The layout handed off is that of clean_9 (runs/clean_9.rst), one whole
`make signoff` of every level from an empty build folder at f76530b, whose
top's flow ends with the boundary ECO stage (`make top-eco-bounds`; first
tried on clean_8's top as bounds_1, runs/bounds_1.rst). The slot cache's
sign-off run and flat timing were run again on the same databases with the
slot cache's `rst_n` budget at 560 ps (63381b5), after flat timing found
the 400 ps budget 144.2 ps optimistic; the slot cache's layout itself was
built with 400 ps. It is not a release, because the flat clock misses its
insertion target:

- `cipher_lane` passes the sign-off command (SIGNOFF PASS): setup +44.2 ps
  at the slow corner, hold +4.5 ps at the fast corner.
- `slot_cache` passes the sign-off command (SIGNOFF PASS, with the 560 ps
  `rst_n` budget): setup +17.6 ps, hold +10.1 ps, port skew 29.5 ps
  against 50 ps at the slow corner.
- `epv_top` passes the sign-off command (SIGNOFF PASS): setup +8.3 ps at the
  slow corner, hold +8.7 ps (`rst_n` removal; +13.0 ps in hold), port skew
  30.3 ps, routing, LVS, DRC, IR drop, power and `levels`.
- Flat timing passes (FLAT-TIMING PASS): setup +12.31 ps and hold +3.67 ps
  at the slow corner (+7.70 ps at the fast corner), and no partition check
  more than 20 ps more optimistic alone than flat (at most 19.4 ps).
- The reset window passes (RESET-WINDOW PASS): every band lies within
  250 ps of a clock edge, the latest a rise of `rst_n` up to 240.2 ps after
  a `clk` edge.
- The flat clock misses its insertion target (CLOCK-FLAT FAIL): 597.4 ps
  at the slow corner against 595 ps, at the slot cache's line request beat
  registers, within the 600.6 ps of clean_3; the skew is 86.2 ps, within
  100 ps.
- Scan shift, four-state reset, SLVT share and floorplan figures pass; the
  hierarchical drop passes (IR-HIER PASS, at most 0.58%) and the hand-off
  views are written (HANDOFF PASS).

Every miss stands in `signoff/pending` with its figure and cause. No hand
ECO or metal patch is applied: the layout comes from the flows and their
scripted ECO rounds alone (the top's own edits are in
`flow/epv_top/eco_edits.tcl`, and those of the boundary ECO in
`flow/epv_top/eco_bounds_edits.tcl`).

Release 1.0 (commit 98e9023, tag `v1.0`) was made from the release run
clean_3 (runs/clean_3.rst) and is not signed off. Its RTL has the two flush
faults of the command tracker that 453b7d1 mends.

The RTL was frozen at commit 012803f. Three changes followed, each named by
its reason: the slot-line boundary between the serializer and the slot
cache carries 128-bit beats (68954c7, design review R28), because 1,087
line pins made the slot cache unroutable (slot_route_2), and the
serializer loads its fill port registers on every processed beat
(6a9739f), because the address compare reached a clock gate's enable and
missed setup by 408 ps (top_route_3). The command tracker takes a flush's
entry at its acceptance and lets a flush wait for live evictions and reloads
only (453b7d1), because a final status accepted one edge after a flush ended
the flush's hold on `cmd_ready` and a second flush then hung the block, and
because a waiting MALFORMED status held back a flush's write-backs (bench
runs `flush_after_status` and `flush_malformed`). The unchanged parts of the slot cache
and the serializer are proved equivalent to the frozen RTL with `make
equiv-slot-boundary` (eqy), and the Murphi models and every bench run pass
on the new RTL.

## Targets and results

Figures are from clean_9 (runs/clean_9.rst) unless another run is named;
records are in `runs/`. Figures that rest on the SRAMs' typical-only views
are estimates.

| target (the specification's) | limit | clean_9 | state |
|---|---|---|---|
| throughput, four lanes | at least 50.4 Gb/s | 50.72 Gb/s (bench `workload`, sign-off `bench` at every level) | met |
| cycles a block | at most 10 | 10.00 (bench `workload`) | met |
| uncontended slot hit | at most 8 cycles | 8 (bench `workload`) | met |
| setup and hold, `cipher_lane` | not negative | +44.2 ps slow, +4.5 ps fast; SIGNOFF PASS | met |
| setup and hold, `slot_cache` | not negative | +17.6 ps slow (lock table), +10.1 ps fast; output hold +11.3 ps against the held 30 ps; SIGNOFF PASS | met |
| setup and hold, `epv_top` | not negative | +8.3 ps slow (`cmd_data[92]` to the command tracker's flush entry), +13.0 ps fast; removal +8.7 ps (`rst_n`, fast corner) and recovery met in both modes; SIGNOFF PASS | met |
| flat setup and hold | not negative, partition within 20 ps of flat | setup +12.31 ps, hold +3.67 ps slow and +7.70 ps fast; no partition check over 20 ps (at most 19.4 ps; FLAT-TIMING PASS with the slot cache's `rst_n` budget at 560 ps) | met |
| clock insertion delay, flat | at most 595 ps | 597.4 ps slow (the slot cache's line request beat registers), 385.1 ps fast | missed by 2.4 ps |
| clock skew, flat | at most 100 ps | 86.2 ps slow, 73.6 ps fast | met |
| port register skew | at most 50 ps from the mean | 14.5 ps (lane), 29.5 ps (slot cache), 30.3 ps (top) at the slow corner (sign-off `clocks`) | met |
| clock pin slew, typical corner | at most 60 ps | lane 26.0 ps, slot cache 33.9 ps, top 50.9 ps (sign-off `clocks`) | met |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.37%, slot cache 0.39%, top 1.30% (VDD; VSS 0.32%, 0.52%, 1.30%); sums at most 0.58% (IR-HIER PASS) | met |
| SLVT share | at most 35% of cells | 19.2% (lane 24.3%, slot cache 11.3%, top 6.7%) | met |
| outline | about 2:1 | 310.122 by 162 um (1.91), fixed at RTL freeze | met |
| utilization | 52% | lane 57.1% and slot cache 56.5% routed (52% of the lane's core synthesized; the slot cache sized by its macros, design review R35) | as planned |
| plain channels | at most 12 um | 10.002 um between lanes, 11.922 um to the slot cache (FLOORPLAN-FIGURES PASS) | met |
| cells, first synthesis | lane 44,000, slot cache 40,000, top 24,000 at most | 22,314, 13,865 and 20,291 (sign-off `size`) | met |
| line and branch coverage | 90% each | lane 100% and 100%, slot cache 98.6% and 97.2%, top 99.6% and 99.1% (sign-off `coverage`) | met |
| mutants caught | 26 of 30, and 14 of 20 in control | lane 29 of 30 and 16 of 20, slot cache and top 27 of 30 and 18 of 20 (sign-off `mutants`; survivors and their reasons in `signoff/pending`) | met |
| scan chains | 16 at the top pins, every flop but synchronizer stages | 16 chains shift clean on the final netlists (SCAN-SHIFT PASS) | met |
| reset edges near a clock edge | stated in the interface | `rst_n` fall 13.1 to 108.9 ps and rise 114.2 to 240.2 ps after a `clk` edge; `cfg_rst_n` fall 219.4 to 68.2 ps before and rise 37.7 ps before to 1.3 ps after a `cfg_clk` edge; every band within 250 ps (RESET-WINDOW PASS) | met |
| control outputs after reset | none unknown | none unknown (FOUR-STATE PASS) | met |
| routing, DRC, LVS | clean | 0 router markers at every level; routing rules, LVS and DRC pass at every level | met |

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
whole sign-off runs of `make signoff`. CI on a clean clone of 2bff492, with
an empty home folder, passed 15 of 15 in 705 s (12 minutes) on 15 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, writes the
partitions' views for the top one corner a session, and then runs the whole
sign-off command at each level, recorded, and the project's own scripts,
with `make reset-window` among them. Its phases run
their groups side by side with pinned thread counts on 15 cores: the lane
(5 threads), the slot cache (9) and the top's synthesis; then the top's flow
(11) beside the partitions' sign-off runs; then the top's sign-off run
beside the project's scripts; then the hierarchical drop and the hand-off
views. Each sign-off run is recorded in `runs/signoff.csv`. In clean_9
the partitions' flows took 58 min and the rest 2 h 30 min, the top's flow
1 h 46 min of it with one ECO round and the boundary ECO stage, and the
top's sign-off run 36 min; a machine of the same size took 6 h 14 min for
clean_8 without the boundary ECO stage. `make signoff-release`
runs each level again with the release bars, which compare the figures
with the record and fail on any open item; it has not been run, since
open items remain.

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
| `make top-eco-bounds` | the top's boundary ECO stage after `make top-eco` (runs/bounds_1.rst): bounded partition views (`make top-bounded-views`, written by `flow/common/bounded_views.py` from each output's earliest and latest paths and the partition's own slack, measured by `flow/common/view_bounds.tcl`), then the same ECO rounds at four corners (slow, fast, slow_early, fast_early; hold at the last three), with the edits of `flow/epv_top/eco_bounds_edits.tcl` for the reset window and the flat clock |
| `make lane-views`, `make slot-views` | a partition's LEF and Liberty for the top, one corner a session |
| `make lane-early`, `make slot-early`, `make top-early` | `signoff run --early` on the placed level |
| `make flat-timing`, `make clock-flat` | flat timing and flat insertion and skew across all levels; run them one after the other (as `make signoff` does), since given together to one `make -j` both extract the same parasitics at once |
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
