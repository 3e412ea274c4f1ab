Top clock tree, first
=====================

epv_top's tree stage run again from clean_2's placement (``3_place.odb``,
same views, constraints and settings) in a copy of clean_2's top build, with
``flow/epv_top/clock_branches.tcl`` changed as below. Arrivals are read as
the sign-off command reads them: midway between early and late, against the
mean over the clock's registers. The port registers are the 990 that a
port's path starts or ends at, found as ``eco_port_skew.tcl`` finds them.
Each tree database (``4_cts.odb``) was measured on the placement's
parasitics, and again on a global route of it with the top's route rules
and no repair. The stage took 595 s on 2 threads.

Cause
-----

The tree builder puts the clock gates on a tree of their own, as it does
macros (``Clock net "clk" for macros has 104 sinks``), and the 981 free
registers on a second. It then balances the mean arrival behind each gate
and behind the register tree to the latest of them with chains of delay
buffers. It reads the arrivals once, before any chain is in (late arrivals,
slow corner), sizes each chain from its own delay model, and strings the
chains in series down the gate tree, each on a line from the branch point
toward its loads. On clean_2's placement it balanced every group to the
page-in steering's second gate (468.4 ps; that gate hangs 92 um from its
leaf buffer) with 27 buffers. The lane trackers' gates got four to six in
series, doubling back about 40 um (``delaybuf_22_clk`` at x = 81.2 um, then
``delaybuf_20_clk`` at 120.0 um), and came out up to 84 ps after that gate
(537 against 453 ps late). Right after the tree the top's registers spread
from 364.3 to 504.3 ps at the slow corner (140.0 ps). The serializer's data
gates and the page-in steering's second gate, with no chain, sat in the
middle at 407 to 411 ps.

The tree step's own mending could not undo this. A delay buffer came out
only where every register behind it was later than the mean, and three did
(``delaybuf_12``, ``13`` and ``17``). The chains that made the late groups
late also fed early ones: ``delaybuf_23_clk`` stands ahead of the whole
western half of the gate tree. Padding then raised 162 early groups with 261
BUFx2 stages toward 453.7 ps. That closed the spread to 89.2 ps, but it
cannot pull a late group in. The page-out arbiter's output register
(``u_icg_part1``, behind ``delaybuf_19``, ``20``, ``22``, ``21`` and ``23``)
stayed latest, at up to 537.6 ps, 48.8 ps after the mean. The root pad and the
partitions' branches move every register alike.

The route widened the spread further. The chains' nets are longer than the
placement's estimate makes them. ``delaybuf_22_clk`` drives eleven loads,
and its wire to ``delaybuf_20_clk`` took 6.7 ps on the estimate and 21.2 ps
routed, so the output register's ``q[0]`` went from 509.0 to 541.4 ps on the
final top. The gate tree's long single wires went the other way.
``clkbuf_1_1_0_clk`` to ``clkbuf_leaf_22_clk`` (137 um) took 41.7 ps on the
estimate and 26.8 ps routed, so the serializer, which had no chain, came out
early (``g_request[1].g_beat[2]``: 452.5 to 430.4 ps). The final top runs
from 427.4 to 573.3 ps at the slow corner. Its port registers run from
-63.1 ps (the serializer's request beat) to +81.3 ps (the output register).
That breaks the sign-off command's 50 ps on both sides.

The gates' placement and the partitions' branches do not set the spread.
With the chains taken out of the same tree, the gates' own subtrees arrive
from 323.6 ps (the lane trackers, near the gate tree's root) to 435.0 ps
(the page-in steering's second gate). The late end is few groups, and
padding from measured arrivals closes most of that range.

Fix
---

``clock_branches.tcl`` now takes out every delay buffer between the root and
a clock gate, right after the partitions' branches: 24 of the 27. The three
ahead of the register tree's root serve the free registers alone and stay.
The steps after it are unchanged. The register tree's chain is still
shortened where it runs long (none was), and the gates are padded toward the
goal from the arrivals on the placement's estimate. No setting of the tree
builder changes. ``-delay_buffer_derate 0`` still gave the same 27 buffers
in this build. ``-no_insertion_delay`` would put the gates back on the
registers' tree with no balancing at all.

::

    [INFO FLW-0971] clock: 24 delay buffers taken out ahead of clock gates; top registers 328.7 to 445.9 ps, mean 390.0 ps
    [INFO FLW-0990] clock: 0 delay buffers taken out ahead of late registers:
    [INFO FLW-0986] clock: 87 gate groups delayed toward 405.8 ps slow, 258.7 ps fast (mean 390.0 ps, 250.3 ps)
    [INFO FLW-0982] clock: top registers 411.7 ps, latest partition 483.6 ps
    [INFO FLW-0983] clock: slow: top registers mean 491.0 ps, from 466.5 to 524.1 ps
    [INFO FLW-0985] clock: slow: flat insertion 549.6 ps, skew 105.7 ps (placement parasitics)
    [INFO FLW-0983] clock: fast: top registers mean 304.4 ps, from 287.8 to 325.9 ps
    [INFO FLW-0985] clock: fast: flat insertion 358.4 ps, skew 77.7 ps (placement parasitics)

The output register's late part now sits at 493.5 ps (+2.6 ps from the
mean), and the lane trackers at 481 to 500 ps. The latest top registers are
free registers under the register tree's far south-east leaves (524.1 ps),
and the serializer's gates follow at 500 to 510 ps.

.. list-table:: clean_2's tree database against the new one
   :header-rows: 1

   * - 
     - clean_2
     - new
   * - slow, placement: registers (mean)
     - 448.4 to 537.6 ps, 89.2 ps (488.8)
     - 466.4 to 524.1 ps, 57.7 ps (490.9)
   * - slow, placement: port registers from the mean
     - -40.4 to +48.8 ps, 51 over 45
     - -12.3 to +33.2 ps, none over 45
   * - fast, placement: registers (mean)
     - 289.2 to 323.7 ps, 34.5 ps (301.2)
     - 287.6 to 325.7 ps, 38.1 ps (304.2)
   * - fast, placement: port registers from the mean
     - -10.4 to +22.5 ps
     - -12.8 to +21.5 ps
   * - slow, global route: registers (mean)
     - 457.1 to 567.4 ps, 110.3 ps (510.0)
     - 493.8 to 549.8 ps, 56.0 ps (518.3)
   * - slow, global route: port registers from the mean
     - -52.9 to +57.4 ps, 51 late and 143 early over 45
     - -20.1 to +31.5 ps, none over 45
   * - fast, global route: registers (mean)
     - 294.3 to 343.9 ps, 49.6 ps (315.0)
     - 302.8 to 346.6 ps, 43.8 ps (323.9)
   * - fast, global route: port registers from the mean
     - -20.7 to +28.9 ps
     - -17.9 to +22.7 ps
   * - flow's flat estimate, slow and fast (FLW-0985)
     - 537.7 ps, skew 111.7 ps; 348.5 ps, 77.7 ps
     - 549.6 ps, skew 105.7 ps; 358.4 ps, 77.7 ps
   * - clk delay buffers, pad stages, root pad cells
     - 24, 261, 2
     - 3, 187, 4
   * - hold buffers, hold stages at pins
     - 2,348, 2
     - 2,082, 19
   * - worst setup and hold slack after the stage
     - 1.2 ps, 1.0 ps
     - 0.3 ps, 1.9 ps
   * - worst clock pin slew, slow, placement
     - 72.5 ps, 3 pins over 62 ps
     - 84.4 ps, 1 pin over 62 ps
   * - instances
     - 30,259
     - 29,920

Unchecked
---------

* Only the tree stage ran. There was no detailed route, no ECO round, and
  no sign-off or flat run on the new tree. The global route stands in for
  the route only in part: on clean_2's tree it read the serializer at
  460.6 ps, and the final top has it at 430.4 ps.
* The gate tree's long leaf wires remain. The page-in steering's second gate
  is fed over 92 um from ``clkbuf_leaf_25_clk``. With no pad stage ahead of
  it now, its clock pin has 84.4 ps of slew at the slow corner on the
  placement's estimate, the worst clock pin of the tree. That is left to the
  ECO clock slew step.
* The flow's flat estimate includes the slot cache's own view, which spans
  156.7 to 262.4 ps at the slow corner (105.7 ps), so it cannot show whether
  flat skew is under 100 ps. The flat clock check was not run.
* Hold repair still stops short (RSZ-0064): -10.7 ps before the pin stages,
  against -0.6 ps on clean_2's tree. 1,067 endpoints missed hold before
  repair, against 1,416, but the first miss was worse (-73.4 against
  -49.8 ps). It is at the serializer's fill-in register, which takes its
  input port. That gate now sits after the mean (+9.0 ps slow, +15.2 ps
  fast), where it stood at -17.5 and +4.3 ps.
* The change was tried on clean_2's placement only. The pad goal and stage
  sizes are unchanged, and the fast corner's spread on the placement's
  estimate is 3.6 ps wider than before.
