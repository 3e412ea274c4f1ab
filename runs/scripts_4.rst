Project scripts, sixth top route
================================

The project's scripts on each level's ``6_final.odb``: lane_route_2,
slot_route_5 (its edge vias taken out) and top_route_6, with the make
targets of ``mk/flat.mk`` and ``mk/scripts.mk``. The hierarchical drop
(``make ir-hier``) reads the whole sign-off runs' workload power in
``build/signoff_full``.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``make flat-timing``
     - FAIL
     - setup +0.63 ps (func, slow); hold +14.60 ps (func, slow), +6.33 ps (func, fast), +16.62 ps (shift, slow), +6.33 ps (shift, fast); checks more than 20 ps more optimistic alone than flat: 263, 102, 91 and 38 at those four (flat_3)
   * - ``make clock-flat``
     - PASS
     - insertion 568.1 ps slow and 355.1 ps fast (within 595 ps); skew 94.4 ps slow and 63.8 ps fast (within 100 ps)
   * - ``make scan-shift``
     - PASS
     - 16 chains at the top's pins, every bit through with no mismatch (lane 1,902, slot cache 3,496 and top 18,352 scan flops)
   * - ``make slvt-share``
     - PASS
     - 19.4% of 137,885 cells over the design (lane 24.3%, slot cache 11.6%, top 7.4%)
   * - ``make floorplan-figures``
     - PASS
     - channels 10.002 um between the lanes and 11.922 um to the slot cache; utilization 57.0% in the lane, 55.8% in the slot cache, 34.3% in the top
   * - ``make ir-hier``
     - PASS
     - static drop at the typical corner with each whole sign-off run's workload power: lane 0.33% VDD and 0.31% VSS, slot cache 0.45% and 0.39% (1% shares), top 0.80% and 0.81% (2% share); the sums at the partitions at most 0.54% (slot cache, VDD) against 3%
