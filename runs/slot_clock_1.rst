Slot cache clock tree, first
============================

slot_cache's tree stage run again from clean_2's placement (``3_place.odb``,
same views, constraints and settings) in a copy of clean_2's slot cache
build, with ``flow/slot_cache/clock_tree.tcl`` changed as below. Arrivals
are read as the sign-off command reads them: midway between early and late,
from the slot cache's clock pin with the SDC's driving cell. The sinks are
the 3,496 registers and the nine SRAM clock pins. The port registers are the
890 that a port's path starts or ends at, found as ``eco_port_skew.tcl``
finds them. clean_2's final database was read with its SPEF. Each tree
database (``4_cts.odb``) was read on the placement's parasitics, and again
on a global route of it with the slot cache's route rules
(``global_route.tcl``) and no repair. The stage took 268 s on 1 thread, and
each global route 90 to 102 s.

Cause
-----

On clean_2's final database the slot cache's sinks span 176.2 to 268.7 ps at
the slow corner (92.5 ps) and 105.4 to 175.3 ps at the fast corner. The flat
run's slow pins give the same 92.4 ps. The early end is the SRAM clock pins
(176.2 to 204.1 ps). ``clock_tree.tcl`` hangs each one behind a BUFx12 of
its own below its gate, so that it comes ahead of the registers for the
SRAMs' 50 ps of hold. The earliest registers are the fill line's north-east
gates (202.0 to 203.8 ps), then the fill address and the lock frames (205.4
to 224.1 ps). The late end is all under ``clkbuf_region_0`` in the south strip.
It holds the line request beat (130 port registers, 257.7 to 263.8 ps) and
the first four write-back words (239.1 to 268.7 ps). The latest of those are
registers that the leaf trim had delayed by a BUFx8 (``delaybuf_trim_*``).
None of the tree builder's delay buffers are left: ``clock_tree.tcl`` takes
out all 25. The remaining 48 (33 ``delaybuf_balance``, 15
``delaybuf_trim``) are the project's own.

The tree stage balanced these groups on the placement's estimate, which
put all sinks between 182.1 and 241.4 ps (59.4 ps). The route broke that
balance at one net, ``clknet_0_clk``. It is the root's output, and it
drives the eight regional buffers that ``clock_tree.tcl`` places at the
centres of its k-means clusters. The net spans the block from y = 8.9 to
126.4 um. It routed at 297 um (M3 65 um, M4 89 um, M5 143 um), and the wire
from the root to each regional buffer changed as follows::

    region     0     1     2     3     4     5     6     7
    estimate   16.3  19.2  12.9   7.4  13.4  13.1  16.6  22.0   ps
    final      44.8  21.9  36.0   7.1  14.0  23.3  32.6  26.6   ps

The estimate put region 7 last. The route put regions 0 and 2 last, and
the groups under region 0 moved 27 to 31 ps later than the tree stage had
put them (line request beat 233.0 to 261.0 ps, mean). The global route of
clean_2's tree gives the same wires to within 2.3 ps (42.5 ps to region 0)
and a sink spread of 87.2 ps, so a global route of the tree can be trusted
here. Smaller growth, 5 to 13 ps, came from the register tree's top net
(``clknet_0_clk_regs``, 208 um, eight loads) and region 5's net (60 um to
about 20 gates).

Fix
---

Each regional buffer now gets a driver of its own, a BUFx16f beside the
root (``clkbuf_branch_*``). The root then drives eight inputs a few microns
away, and each long wire has one load at its end. On the global route those
wires read 0.7 to 15.5 ps where the estimate reads 0.5 to 11.4 ps (largest
difference 4.8 ps). The regional buffers' inputs spread over 15.9 ps, against
34.3 ps before. The stage's group balance works on the estimate, so it now
balances what the route will see. The root no longer drives a wire across
the block, so the extra stage costs no insertion: the mean falls by 9.7 ps
on the estimate and 16.0 ps on the global route. No setting of the tree
builder changes, and no other step of ``clock_tree.tcl`` does::

    [INFO FLW-0938] clock tree: the root's 64 loads in 8 regions, each behind a buffer with a driver beside the root
    [INFO FLW-0931] clock tree: 0 delay buffers removed, 18 added, 18 gate sizes up, 1 gates split off the root
    [INFO FLW-0937] clock tree: 27 leaves trimmed with a delay buffer
    clock tree: slow, registers mean 211.2 ps, 199.1 to 231.1 ps; SRAM clock pins 176.2 to 187.6 ps
    clock tree: fast, registers mean 129.0 ps, 117.4 to 145.9 ps; SRAM clock pins 106.3 to 116.7 ps

A trunk level was tried first, on clean_2's tree database as built: three
BUFx16f at the centres of the regional buffers' south, middle and north
groups. The south and north centres fell on SRAMs, and legalizing moved
those trunks into the east channel (65.3, 30.2 um) and beside region 6. Over
an SRAM only M5 is free, and M5 runs north to south, so their wires to the
other channel went round the SRAMs: 74 ps from the south trunk to region 0
on the global route, and all sinks spanned 161.5 ps. The same tree database
with a driver beside the root for each regional buffer spanned 71.7 ps on
the global route before any rebalance.

On the global route, the latest sinks are now the line request beat (233.4
to 240.2 ps, its mean 16.2 ps after the register mean) and the first
write-back word (to 239.0 ps). The earliest are the SRAM pins (183.5 to 196.7 ps),
then the lock frames (from 206.9 ps).

.. list-table:: clean_2's tree database against the new one (slow unless named)
   :header-rows: 1

   * -
     - clean_2
     - new
   * - placement: all sinks
     - 182.1 to 241.4 ps, 59.4 ps
     - 177.0 to 231.5 ps, 54.6 ps
   * - placement: registers (mean); SRAM pins
     - 203.1 to 241.4 ps (221.3); 182.1 to 189.6 ps
     - 199.1 to 231.5 ps (211.6); 177.0 to 187.6 ps
   * - placement: port registers from the mean
     - -18.2 to +16.8 ps
     - -12.1 to +19.9 ps
   * - placement, fast: all sinks; port registers
     - 38.7 ps; -10.2 to +12.5 ps
     - 39.6 ps; -10.7 to +16.9 ps
   * - global route: all sinks
     - 190.0 to 277.2 ps, 87.2 ps
     - 183.5 to 240.2 ps, 56.7 ps
   * - global route: registers (mean); SRAM pins
     - 211.4 to 277.2 ps (236.8); 190.0 to 214.0 ps
     - 205.4 to 240.2 ps (220.8); 183.5 to 196.7 ps
   * - global route: port registers from the mean
     - -25.3 to +37.3 ps
     - -14.6 to +19.4 ps
   * - global route, fast: all sinks; port registers
     - 66.2 ps; -16.3 to +30.5 ps
     - 41.8 ps; -12.0 to +16.0 ps
   * - final database with its SPEF: all sinks, slow; fast
     - 176.2 to 268.7 ps, 92.5 ps; 70.0 ps
     - not run
   * - balance buffers, gate sizes up, splits, trimmed leaves
     - 33, 34, 0, 15
     - 18, 18, 1, 27
   * - hold buffers; worst setup and hold slack after the stage
     - 833; 3.1 ps, 10.0 ps
     - 825; 12.1 ps, 10.0 ps
   * - worst clock pin slew, placement
     - 31.4 ps (an SRAM pin)
     - 31.4 ps (an SRAM pin)
   * - global route wire length, overflow
     - 234,169 um, none
     - 232,727 um, none

Unchecked
---------

* Only the tree stage ran. There was no detailed route, no ECO round, and no
  sign-off or flat run on the new tree. On clean_2 the final database read
  5.3 ps wider than the global route of its tree (92.5 against 87.2 ps), so
  the routed slot cache may come out near 62 ps.
* The slot cache's insertion falls by 10 to 16 ps. The top balances its
  branches to the slot cache's view, so the top's tree has to be built again
  against the new view before the flat skew means anything.
* The SRAM pins now stand 24 to 37 ps before the register mean on the global
  route, where they stood 23 to 47 ps before it. The stage's hold repair
  passed (825 buffers, worst 10.0 ps against the 10 ps margin), but hold at
  the SRAM inputs after the route was not checked.
* The leaf trim adds a BUFx8 (26 ps or more) wherever a leaf's registers
  arrive more than 12 ps before the mean, so a trimmed leaf can land well
  after it. On clean_2 its 15 trimmed leaves stood at +13 to +20 ps and were
  the latest registers of the stage. Here the 27 stand at +6 to +11 ps and do
  not bound the spread, so the trim is unchanged.
* Region 5's net (60 um to about 20 gates) still reads about 7 ps longer on the
  global route than on the estimate. The fast corner's spread on the
  placement's estimate is 0.9 ps wider than before.
