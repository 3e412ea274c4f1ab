Project scripts, fifth layout pass
=================================

The project's scripts on each level's ``6_final.odb``: lane_route_2,
slot_route_5 and top_route_5, with the make targets of ``mk/flat.mk`` and
``mk/scripts.mk`` (``build/scripts_final.sh`` order: flat timing, flat
clock, scan shift, SLVT share, floorplan figures). The hierarchical drop
(``make ir-hier``) reads the whole sign-off runs' workload power and was not
run on these databases at this landing.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``make flat-timing``
     - FAIL
     - setup +1.82 ps (func, slow); hold -1.62 ps (func, slow), -1.88 ps (func, fast), -7.47 ps (shift, slow), -5.01 ps (shift, fast); checks more than 20 ps more optimistic alone than flat: 512, 374, 271 and 293 at those four (764 to 771 a corner on top_route_4)
   * - ``make clock-flat``
     - FAIL
     - insertion 574.1 ps slow (within 595 ps) and 355.1 ps fast; skew 129.7 ps slow (over 100 ps) and 76.5 ps fast (within)
   * - ``make scan-shift``
     - PASS
     - 16 chains at the top's pins, every bit through with no mismatch
   * - ``make slvt-share``
     - PASS
     - 19.6% of 136,454 cells over the design (lane 24.3%, slot cache 11.6%, top 7.8%)
   * - ``make floorplan-figures``
     - PASS
     - channels 10.002 um between the lanes and 11.922 um to the slot cache; utilization 57.0% in the lane, 55.8% in the slot cache, 33.3% in the top

Flat clock
----------

The latest sink at the slow corner is the page-in steering's lane data
register group (574.1 ps). The earliest are the slot cache's SRAM clock pins,
444.4 to 454.2 ps: the slot cache hangs them on its register tree after the
tree is built, ahead of its registers. The registers alone span 470.3 to
574.1 ps (103.9 ps). Against top_route_4 (632.4 ps and 163.5 ps slow, 123.5 ps
fast), the gates split by channel group took 58 ps off the latest sink and
34 ps off the slow skew.

Flat timing
-----------

The worst hold checks flat are a few picoseconds under zero at the slot
cache's and the lanes' edges. The checks more optimistic alone than flat are
mostly at the slot cache's line request outputs (up to 177 ps of setup and
135 ps of hold), whose budgets still assume the top's registers at the
mean arrival; the budgets are not yet corrected from this top.
