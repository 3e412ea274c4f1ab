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
     - FAIL
     - sums at the partitions 0.34% (lanes) and 1.05% (slot cache) against 3%; the slot cache alone 1.02% against its 1% share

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

Hierarchical drop
-----------------

The drop script now takes each level's power from the workload of that
level's whole sign-off run (``power/instances.tsv``), as the command's own
drop check does, and reads no Liberty then. With Liberty loaded, the
solver had taken every cell's power from the timer and ignored the power
set on it, so the first runs were vectorless whatever they were given: 30 mW
a lane against the workload's 8.3 mW, which is most of the gap between the
script's 4.38% and the command's 0.755% in scripts_1. Each partition is fed
at the top's via landings on its first copy, which its sign-off
configuration now lists as well, and only landings on the partition's own
M5 pins count, since 13 vias of the top's grid stand inside the slot cache's
box at its east edge without touching it. The lane alone now reads 0.29%
and 0.31% here against the command's 0.338%.

::

    level         power mW  net  drop mV    drop  share  worst at
    cipher_lane       8.31  VDD     2.06   0.29%   1.0%  clkbuf_leaf_23_u_engine.round_clk (38.988, 20.79)
    slot_cache       20.03  VDD     7.13   1.02%   1.0%  clkbuf_0_clk (35.37, 74.79) FAIL
    epv_top          58.41  VDD     2.24   0.32%   2.0%  wire4221 (210.654, 113.13)
    u_lane2         VSS    0.21    2.20    2.41   0.34%  pass
    u_slot_cache    VDD    0.20    7.13    7.33   1.05%  pass
    IR-HIER FAIL

The slot cache's worst drop is at its clock root buffer in the band. Each
SRAM is counted at 2 mW, as the specification assumes (their Liberty gives
0.13 mW), so the slot cache draws 20.03 mW here against the 3.24 mW of its
workload report.

