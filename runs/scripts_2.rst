Project scripts, final databases
================================

The project's scripts ran on each level's ``6_final.odb`` of the second
layout pass (lane_route_2, slot_route_2 and top_route_2) with the make
targets of ``mk/scripts.mk``, and the four-state simulation on the frozen
RTL (012803f).

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``make four-state``
     - PASS
     - 4,405 samples of 35 control outputs after reset, none unknown
   * - ``make scan-shift``
     - PASS
     - 16 chains at the top's pins over 18,574 scan flops (four of 1,504, one of 1,505 and one of 81 on ``cfg_clk`` at the top, two of 951 in each lane, two of 1,682 in the slot cache), every bit through with no mismatch; each partition alone passes as well
   * - ``make slvt-share``
     - PASS
     - 19.4% of 138,738 cells over the design (lane 24.3%, slot cache 12.0%, top 7.0%)
   * - ``make floorplan-figures``
     - FAIL
     - channels 10.002 um between the lanes and 12.066 um from lanes 1 and 3 to the slot cache, against 12 um; utilization 57.0% in the lane, 59.5% in the slot cache, 33.7% in the top
   * - ``make ir-hier``
     - see below
     -

The scan shift script first failed on the slot cache and the top, because
the slot cache's tree now holds LVT clock gates (``ICGx1_ASAP7_75t_L`` and
``ICGx5_ASAP7_75t_L``) for which the bench had no model. It now writes the
latch-and-AND model of every clock gate that the netlists use, and passes.

The channel from the lanes to the slot cache is 66 nm wider than the
specification's 12 um, more than the one 54 nm site that the script allows
for snapping. The top's floorplan is not yet corrected.

Utilization is above the 52% of the plan in both partitions: the lane's
synthesized logic fills 52% of its core, and hold buffers and the tree take
it to 57.0%; the slot cache's 2,624 hold buffers and the tree take it from
44.2% to 59.5%.
