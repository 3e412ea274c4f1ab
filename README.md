# Currawong-EPV

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller, with a version-slot cache. On eviction it encrypts a 4 KB
protected page with AES-128-GCM under a fresh 64-bit nonce and keeps the
nonce in the page's version slot; on reload it reads and locks the slot,
decrypts, recomputes the tag and clears the slot only on a match. It has four
hardened cipher lanes (`cipher_lane`), a hardened slot cache with nine SRAMs
(`slot_cache`) and a top (`epv_top`), in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![epv_top routed (top_route_5): four lanes in two rows, the slot cache to the east, top logic in the band and the channels, the serializer in the strip under the slot cache](runs/top_route_5.png)

The design is not signed off. The cipher lane passes: SIGNOFF PASS with
setup +48.9 ps at the slow corner and hold +7.0 ps at the fast corner
(lane_route_2). The slot cache passes too: SIGNOFF PASS on its fifth
route (slot_route_5, slot_route_4 with one timing ECO round), with setup
+0.7 ps at the slow corner and hold +5.2 ps at the fast corner in the
sign-off command's whole recorded run. The top's fifth route (top_route_5) splits the clock gates
whose registers stood in channels far apart, one gate a channel group,
before the tree: the top's registers now span 86.6 ps at the slow corner
(153.9 ps before), flat insertion is 574.1 ps (632.4 ps before) and hold is
met at every corner in both modes. The top still misses setup by 1.1 ps on
one endpoint and the slew limit on two pins of the `test_mode` net; its
routing and LVS checks pass, and its whole sign-off run is not finished. Flat timing misses hold by 1.6 to 7.5 ps and flat skew is 129.7 ps
at the slow corner, set by the slot cache's SRAM clocks. Every known miss
stands in `signoff/pending` with its figure and cause, and the design
review's rows R21 to R36 give the open faults. The DIGIT_WIDTH of the lane
is 16.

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

Figures name the run that gave them (records in `runs/`) and the commit of
the RTL they were measured on. Figures that rest on the SRAMs' typical-only
views, on placement parasitics or on partition views without clock trees
are estimates.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| throughput, four lanes | at least 50.4 Gb/s | 50.72 Gb/s (RTL) | bench `workload`, 6a9739f |
| cycles a block | at most 10 | 10.00 (RTL) | bench `workload`, 6a9739f |
| uncontended slot hit | at most 8 cycles | 8 (RTL) | bench `workload`, 6a9739f |
| setup, slow corner, `cipher_lane` | not negative | +48.9 ps, extracted, sign-off | lane_route_2, 012803f |
| hold, fast corner, `cipher_lane` | not negative | +7.0 ps, extracted, sign-off | lane_route_2, 012803f |
| setup and hold, `slot_cache` | not negative | setup +0.7 ps (slow), hold +5.2 ps (fast), extracted, sign-off (SIGNOFF PASS) | slot_route_5, 6a9739f |
| setup and hold, `epv_top` | not negative | setup -1.1 ps (slow, one endpoint: `page_in_data[115]` to the page-in head, behind a hold delay cell that the ECO put at the pin), hold met at every corner in both modes, extracted, sign-off | top_route_5, 6a9739f |
| flat setup and hold, slow and fast | not negative, partition within 20 ps of flat | setup +1.8 ps, hold -1.6 ps (slow), -1.9 ps (fast), -7.5 ps (shift, slow); 271 to 512 checks over 20 ps at each mode and corner, most at the slot cache's line request outputs (final databases, extracted) | top_route_5, slot_route_5 |
| clock insertion delay, flat | at most 595 ps | 574.1 ps slow (the page-in steering's lane data registers), 355.1 ps fast; slot cache alone 214.9 ps mean, latest register 247.3 ps (flow's extraction) | top_route_5, slot_route_5 |
| clock skew, flat | at most 100 ps | 129.7 ps slow (the slot cache's SRAM clock pins at 444.4 ps; the registers alone span 103.9 ps), 76.5 ps fast | top_route_5, slot_route_5 |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.338% and slot cache 0.33% VDD and 0.40% VSS fed at the top's via landings, top 1.11% (sign-off); sums 0.34% at the lanes and 1.05% at the slot cache (workload power, earlier databases) | lane_route_2, slot_route_3, top_route_2, scripts_2 |
| SLVT share | at most 35% of cells | 19.6% over the design (lane 24.3%, slot cache 11.6%, top 7.8%) | top_route_5, scripts_3 |
| outline | about 2:1 | 310.122 by 162 um (1.91), fixed at RTL freeze | top_route_2 |
| utilization, lane | 52% | 52% of the core synthesized, 57.0% routed | lane_route_2, scripts_2 |
| utilization, slot cache | 52% | 43.8% synthesized with the expected hold buffers (sized by its macros, design review R35), 55.8% routed | slot_route_3, slot_route_5 |
| plain channels | at most 12 um | 10.002 um between lanes, 11.922 um to the slot cache (final databases) | top_route_5, scripts_3 |
| cells, first synthesis | lane 44,000, slot cache 40,000, top 24,000 at most | 22,605, 13,468, 20,936 | lane_place_1, slot_place_1, top_place_1 |
| line and branch coverage | 90% each | passed at every level | sign-off `coverage` in CI |
| mutants caught | 26 of 30, and 14 of 20 in control | `cipher_lane` 28 and 15, `epv_top` 27 and 18, `slot_cache` 27 and 18 | sign-off `mutants`, CI trial on 542aab0 |
| scan chains | 16 at the top pins, every flop but synchronizer stages | 16 chains, every chain shifts clean on the final netlists (the slot cache's 3,496 flops by clock gate group) | top_route_5, scripts_3 |
| control outputs after reset | none unknown | none unknown (Icarus, four-state) | `make four-state` in CI |
| routing, DRC, LVS | clean | lane clean; slot cache and top 0 router markers; routing rules and LVS pass in the sign-off command at both; slot cache DRC passes (SIGNOFF PASS), top DRC not yet finished | lane_route_2, slot_route_5, top_route_5 |

## Build and test

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs, in five groups side by side, the reference model's tests, the
sign-off command's lock, design, bench, coverage and mutant checks at every
level, the cipher lane's flow through global placement with its checks, the
early sign-off of each level, every run of the top-level bench with the
reset and lock-release runs, the slot cache's unit benches, the four-state
reset simulation, and the self-tests of the floorplan, pin table,
four-state and flat-timing scripts. On a clean clone it took 58 minutes
on 15 cores with four groups; each partition's sign-off group now runs on
its own, and a trial on a loaded machine with fewer jobs passed 15 of 15 in
about 64 minutes. That is above the 20 minutes aimed at: the sign-off
groups and the bench's own build compile the top-level bench side by side.

`make signoff` rebuilds every level from a clean checkout to GDS, writes the
partitions' views for the top, and then runs the whole sign-off command at
each level and the project's own scripts. It takes hours.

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
| `make slot-eco`, `make top-eco` | one timing ECO round on a routed database: repair and an incremental global route in one session, the stock detailed route in sessions of their own, then threshold swaps for pins left over the slew limit; the route step ends with it |
| `make lane-views`, `make slot-views` | a partition's LEF and Liberty for the top, one corner a session |
| `make lane-early`, `make slot-early`, `make top-early` | `signoff run --early` on the placed level |
| `make flat-timing`, `make clock-flat` | flat timing and flat insertion and skew across all levels |
| `make scan-shift`, `make slvt-share`, `make floorplan-figures`, `make ir-hier` | scan shift of every chain, SLVT share, utilization and channels, drop of each level and their sum |
| `make signoff` | all of the above from a clean checkout, and the sign-off command at every level |
| `make handoff` | hand-off views of every level in `build/handoff`: GDS, netlist, SPEF at each corner, SDC of each mode, LEF and Liberty at each corner, and the pin tables |
| `make pin-tables` | every partition port and top pin from the final databases, held to the plan's edges and windows |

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
