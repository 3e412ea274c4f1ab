Slot cache lock table: the read data's joins leave the SRAM rows
================================================================

Why clean_2's slot cache misses setup on the lock table after routing, and
a placement step against it. The paths were read on clean_2's final
database with its SPEF at both corners, in the flow's own setting
(``flow/slot_cache/flow.sdc``, clocks propagated). The trials ran from
clean_2's global placement in a build copy at one thread, through the
resize, legalisation, tree and the slot's global route stage with its
repair (30 ps of margin), and were judged there. Detailed route,
extraction, ECO rounds and sign-off were not run.

Cause
-----

All 19 failing endpoints (-13.4 to -0.5 ps at slow) run from
``st4_slot[1]`` through the same select chain and the same bit of the slot
read, ``slot_value[43]``, and differ only after its zero test. From
``6_final.timing.paths``::

    18   41.9  119.4   95.3  442.3 v _12532_/Y (INVx6_ASAP7_75t_SL)
    34   32.8  108.8   98.0  540.3 v place2717/Y (BUFx3_ASAP7_75t_L)
     1   29.9  132.0   48.6  697.1 v _13261_/Y (OA21x2_ASAP7_75t_SL)
     2   12.4   74.5  204.1  901.2 v _13274_/Y (OR4x2_ASAP7_75t_SL)

The registers are close together: ``st4_slot`` at the foot of the band
(x 48.2 to 49.6, y 56.6 to 57.1 um), the 48 ``lock_state`` flops within x 29.2 to 40.1,
y 63.9 to 77.6. The logic between them is not. The select goes down to an
inverter in the strip at (56.1, 2.8) (101 um of wire) and a buffer at
(65.8, 8.0) (168 um, 18 loads), to slot 7's term and the OA21 for slots 5
and 7 at (71.4, 26.3) in the east channel. The OR4 that joins all eight
slots for the bit stands at (24.1, 23.6) in the west channel, 49.7 um away
across the slot 2 and slot 1 SRAM pair. No wire crosses an SRAM row east to
west: M1 to M4 are obstructed over the SRAMs, M5 runs north-south and M6
is the top's. The OA21 to OR4 net ran up the east channel into the band,
across it and down the west channel: 146.2 um routed (M2 17.8, M3 66.6,
M4 40.1, M5 21.6), 29.4 fF extracted, 24.5 fF on the first global route's
estimate, 8.6 fF on the placement's; 79.4 ps of wire delay, and 124.7 ps in
the OR4 at 132 ps of input slew. Of the path's 948 ps, 177 ps are wire
delay; its nets hold 119.3 fF extracted against 85.3 fF on the placement
estimate, 20.8 fF of the difference on that one net.

The placer, its timing-driven passes, the repair at placement and the tree
all see such a net as a straight line. Of the 426 cells that join read data
from both channels (they feed only ``u_resp_nonce``, ``lock_state`` and
``resp_code``), global placement left 71 inside the south row's channels.
On clean_2's final route the 156 nets with pins in both south channels hold
3,326 fF extracted against 1,819 fF estimated at placement (1.83 times; all
other nets 1.11), and the 50 from an east-channel term into a west-channel
join 959 against 398 fF. They are also where the global route reads short:
over the nets that kept their pins and places from the first route to the
end, extraction over the route's estimate is 1.10 for the 140 nets between
the south channels and 0.98 for the 11,819 outside the read-data logic.

The change
----------

``flow/slot_cache/slot_read_join.tcl``, run before the resize
(``PRE_RESIZE_TCL``), finds the cells that join read data from both
channels: forward from each data SRAM's outputs and each write-back word,
up to the next registers, with the channel taken from the SRAM's pin edge.
Each such cell that global placement left inside an SRAM row is moved
along its channel to the first row on the band's side that runs across
both channel mouths; the legalisation places it there, and the resize, the
repair at placement, the tree and the route stage then see the real wire.
On clean_2's global placement::

    [INFO FLW-0944] 71 of 425 cells that join both channels' read data moved out of the SRAM rows

clean_2's stages rerun at one thread from its global placement, with no
change, gave its tree and global route to the figure (833 hold buffers,
234,165 um, +21.5 ps), so the table sets the change against that.

.. list-table::
   :header-rows: 1

   * - at the global route, slow corner
     - clean_2's flow
     - with the change
   * - joining cells inside the SRAM rows after the tree
     - 71 of 426
     - 2 of 425 (placement buffers at the top of the west channel)
   * - nets between the two channels of a row, route estimate
     - 219, 4,641 fF
     - 170, 3,749 fF
   * - nets into joining cells, route over placement estimate
     - 1.34
     - 1.16
   * - clean_2's worst net (OA21 to OR4), placement / route estimate
     - 8.6 / 24.5 fF
     - 13.1 / 18.6 fF
   * - legalised wire length at placement
     - 155,281 um
     - 158,921 um
   * - global route: wire length, overflow, extra rounds
     - 234,165 um, 0, 12
     - 235,057 um, 0, 13
   * - lock table before any repair
     - -105.6 ps
     - -119.6 ps
   * - lock table after the route's slew and load repair
     - -51.9 ps (33 endpoints, tns -1,234 ps)
     - -24.7 ps (29 endpoints, tns -407 ps)
   * - lock table after the setup repair
     - +21.5 ps, 12 endpoints under the 30 ps margin
     - +34.2 ps, none under it
   * - the route stage's repair, slew and load / setup
     - 25 buffers in 17 nets, 2 resized / 18 buffers, 19 resized
     - 12 buffers in 6 nets / 2 buffers, 18 resized
   * - worst endpoint after the stage
     - +21.5 ps, ``lock_state[0][5]``
     - +33.7 ps, tag SRAM ``addr_in[2]``
   * - hold buffers from the tree's repair
     - 833
     - 941

On the 33 lock endpoints common to both, after the slew and load repair,
slack gains 26.6 ps (median); the data path is 15.4 to 18.4 ps shorter,
the rest is clock: the tree came out otherwise (79 leaves trimmed against
15, 12 delay buffers added against 33) and launches ``st4`` 9.6 ps earlier.
After the setup repair the data path is 12.8 ps shorter and the slack
11.8 ps better. Before any repair the lock table reads worse (-119.6 ps):
that path's worst stage is a select net from the band down over the SRAM
pair into the strip (30.0 fF on the route, 13.2 fF at placement, 411 ps of
slew), which the slew repair buffers in both runs.

What failed
-----------

* A fence for the joining cells, eight rows at 40% across the channel
  mouths at the foot of the band (a placement region before global
  placement): the joins that belong in the strip, beside the write-back
  words, were pulled up as well. The route grew to 267,983 um with 8
  overflows after all 50 rounds, and its slew repair had not ended after
  12 minutes; stopped.
* The move to the nearer end of the row: 46 of the 71 cells went into the
  strip, whose rows hold the write-back words and the line pins. Nets from
  the east channel into it read 1.40 times the placement estimate on the
  route (one 40.0 fF against 10.3 fF), and the lock table -206.0 ps before
  repair, +38.0 ps after.

Not checked
-----------

The detailed route, the extraction and whether the route's estimate now
stands nearer it than clean_2's 25 ps; the ECO rounds; sign-off; hold after
the route. ``GRT_SETUP_MARGIN`` stays at 30 ps until a clean run shows the
gap. The tree's different outcome is a side effect, not looked into: the
108 extra hold buffers are mostly (88) on the write-back words' paths to
the line request beat in the strip, and before the setup repair the
write-back word clock gates' enables read -90.5 ps (-56.9 ps on clean_2's
flow) on a capture clock 22.4 ps earlier at the gate; the setup repair met
them.
