# Currawong-EPV

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller, with a version-slot cache. On eviction it encrypts a 4 KB
protected page with AES-128-GCM under a fresh 64-bit nonce and keeps the
nonce in the page's version slot; on reload it reads and locks the slot,
decrypts, recomputes the tag and clears the slot only on a match. It has four
hardened cipher lanes (`cipher_lane`), a hardened slot cache with nine SRAMs
(`slot_cache`) and a top (`epv_top`), in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

![epv_top routed: four lanes in two rows, the slot cache to the east, top logic in the band and the channels, the serializer in the strip under the slot cache](runs/top_route_2.png)

The design is not signed off. Every level now has a GDS and a whole
sign-off run on record in both modes (`func` and `shift`). The cipher lane
passes: SIGNOFF PASS on the frozen RTL with setup +48.9 ps at the slow
corner and hold +7.0 ps at the fast corner (lane_route_2). The slot cache
and the top were routed to GDS with their detailed routes stopped early,
so they still carry router markers, and their runs fail on routing, DRC,
LVS shorts, slack and clocks. The cause of most of the timing misses is the
slot cache's routed clock tree, whose fill buffer registers arrive up to
161 ps after the mean, while the top was balanced to the slot cache's tree
view. Every known miss stands in `signoff/pending` with its figure, and the
design review's rows R21 to R27 give the open faults. The DIGIT_WIDTH of the
lane is 16.

The RTL is frozen at commit 012803f, which took `cmd_ready` from the
command's opcode alone and moved the order queue's shift ahead of the slot
cache's late response. Every level is laid out from that RTL. From here an
RTL change needs a reason from a report, a review or a failing test, and
the commit that makes it names that reason.

## Targets and results

Figures name the run that gave them (records in `runs/`) and the commit of
the RTL they were measured on. Figures that rest on the SRAMs' typical-only
views, on placement parasitics or on partition views without clock trees
are estimates.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| throughput, four lanes | at least 50.4 Gb/s | 50.72 Gb/s (RTL) | bench `workload`, 012803f |
| cycles a block | at most 10 | 10.00 (RTL) | bench `workload`, 012803f |
| uncontended slot hit | at most 8 cycles | 8 (RTL) | bench `workload`, 012803f |
| setup, slow corner, `cipher_lane` | not negative | +48.9 ps, extracted, sign-off | lane_route_2, 012803f |
| hold, fast corner, `cipher_lane` | not negative | +7.0 ps, extracted, sign-off | lane_route_2, 012803f |
| setup and hold, `slot_cache` | not negative | setup -71.5 ps (slow), hold -110.0 ps (fast), extracted, sign-off | slot_route_2, 012803f |
| setup and hold, `epv_top` | not negative | setup -93.5 ps (slow), hold -111.4 ps at the slow corner and worse at the fast, extracted, sign-off, on the slot cache's final view | top_route_2, 012803f |
| flat setup and hold, slow and fast | not negative, partition within 20 ps of flat | setup -99.3 ps, hold -180.0 ps, 4,028 checks over 20 ps (final databases, extracted) | flat_2 |
| clock insertion delay, flat | at most 595 ps | 801.6 ps at the slow corner, at the slot cache's fill buffer; top and lanes 464 to 558 ps; lane alone 253.4 ps, slot cache 263.9 ps mean | flat_2, lane_route_2, slot_route_2 |
| clock skew, flat | at most 100 ps | 298.9 ps slow, 250.1 ps fast | flat_2 |
| static IR drop | 3% per rail (1% a partition, 2% the top) | lane 0.338% and slot cache 1.032% fed at the top's via landings, top 1.11% (sign-off); sums 0.34% at the lanes and 1.05% at the slot cache (workload power) | lane_route_2, slot_route_2, top_route_2, scripts_2 |
| SLVT share | at most 35% of cells | 19.4% over the design (lane 24.3%, slot cache 12.0%, top 7.0%) | scripts_2 |
| outline | about 2:1 | 310.122 by 162 um (1.91), fixed at RTL freeze | top_route_2 |
| utilization, lane | 52% | 52% of the core synthesized, 57.0% routed | lane_route_2, scripts_2 |
| utilization, slot cache | 52% | 44.2% synthesized with the expected hold buffers, 59.5% routed | slot_route_2, scripts_2 |
| plain channels | at most 12 um | 10.002 um between lanes, 12.066 um to the slot cache (over by 66 nm) | scripts_2 |
| cells, first synthesis | lane 44,000, slot cache 40,000, top 24,000 at most | 22,605, 13,468, 20,936 | lane_place_1, slot_place_1, top_place_1 |
| line and branch coverage | 90% each | passed at every level | sign-off `coverage` in CI |
| mutants caught | 26 of 30, and 14 of 20 in control | `cipher_lane` 28 and 15, `epv_top` 27 and 18, `slot_cache` 28 of 30 | sign-off `mutants`, 012803f (top), 0c57584 (partitions) |
| scan chains | 16 at the top pins, every flop but synchronizer stages | 16 chains, 18,574 flops, every chain shifts clean on the final netlists | scripts_2 |
| control outputs after reset | none unknown | none unknown (Icarus, four-state) | `make four-state`, 012803f |
| routing, DRC, LVS | clean | lane clean; slot cache 6,153 router markers and 292 LVS shorts, top 2,014 router markers and 76 LVS shorts | lane_route_2, slot_route_2, top_route_2 |

## Build and test

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs, in four groups side by side, the reference model's tests, the
sign-off command's lock, design, bench, coverage and mutant checks at every
level, the cipher lane's flow through global placement with its checks, the
early sign-off of each level, the four-state reset simulation, and the
self-tests of the floorplan, four-state and flat-timing scripts. It takes
about 20 minutes on 15 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, writes the
partitions' views for the top, and then runs the whole sign-off command at
each level and the project's own scripts. It takes hours.

| command | what it does |
|---|---|
| `make model-test` | Python reference model tests (AES, GCM, block model) |
| `make bench` | the top-level bench, every run, in Verilator |
| `make four-state` | four-state reset simulation of the whole RTL in Icarus |
| `make model` | the Murphi protocol models with rumur (outside CI) |
| `make lane-final`, `make slot-final`, `make top-final` | each level to GDS (`-place`, `-cts`, `-route` stop earlier) |
| `make lane-views`, `make slot-views` | a partition's LEF and Liberty for the top, one corner a session |
| `make lane-early`, `make slot-early`, `make top-early` | `signoff run --early` on the placed level |
| `make flat-timing`, `make clock-flat` | flat timing and flat insertion and skew across all levels |
| `make scan-shift`, `make slvt-share`, `make floorplan-figures`, `make ir-hier` | scan shift of every chain, SLVT share, utilization and channels, drop of each level and their sum |
| `make signoff` | all of the above from a clean checkout, and the sign-off command at every level |
| `make handoff` | hand-off views of every level in `build/handoff`: GDS, netlist, SPEF, SDC of each mode, LEF and Liberty at each corner |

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
