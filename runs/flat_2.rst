Flat timing and flat clock, final databases
===========================================

The four lanes, the slot cache and the top were assembled from their final
databases and timed in OpenSTA with ``make flat-timing FLAT_STAGE=6_final``
and ``make clock-flat FLAT_STAGE=6_final``, one session for each corner and
mode, with the parasitics that OpenRCX extracted from each level's routed
database and read by instance path. Each partition is also timed alone
against its own budgets, and every cross-boundary check is compared.

.. list-table:: Databases
   :header-rows: 1

   * - level
     - database
     - run
   * - ``epv_top``
     - ``6_final.odb`` of 26 December, 10:41, detailed route stopped after two rounds
     - top_route_2
   * - ``cipher_lane``
     - ``6_final.odb`` of 26 December, 07:19
     - lane_route_2
   * - ``slot_cache``
     - ``6_final.odb`` of 26 December, 10:37, detailed route stopped after three passes
     - slot_route_2

Results
-------

::

    mode/corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  checks compared  untimed at both  over 20 ps
    func/slow    -99.28          -5389.18        -136.71        -3820.39       6520             20               1239
    func/fast    189.23          0.00            -179.95        -39183.81      6520             20               1126
    shift/slow   738.22          0.00            -136.71        -3822.77       6520             20               1025
    shift/fast   857.76          0.00            -179.95        -39177.01      6520             20               638

    func/slow    clk      18506  9       801.6        502.7          298.9      over insertion and skew
    func/fast    clk      18506  9       558.0        307.9          250.1      over skew
    fail: 4028 partition checks more than 20 ps more optimistic than flat
    FLAT-TIMING FAIL
    CLOCK-FLAT FAIL

The top's tree was balanced to the slot cache's view of its tree database
(07:37), whose registers arrived 226 ps after its pin at the slow corner.
Detailed routing of the slot cache then took the fill buffer's clock nets
around its full channels, and its final registers arrive from 217 to 425 ps
after the pin. The latest flat clock pins are the slot cache's fill buffer
(``u_fill_line``, 801.6 ps slow, 557.8 ps fast), while the top's and the
lanes' registers lie between 464 and 558 ps at the slow corner. Most of the
4,028 checks that break the 20 ps rule are at the slot cache's pins: its
response outputs (``resp_*``) are up to 190 ps worse flat than alone, since
they launch from registers that are late in the flat tree, and its
``line_req_valid`` and lookup inputs are up to 290 ps apart for the same
reason. The lanes' output ports read up to 446 ps better flat than alone,
which the rule allows.

The lanes' inputs keep their hold in flat timing: at the fast corner
``in_valid`` of lane 0 has +12.6 ps flat against +11.8 ps alone, so the
lane's 15 ps minimum input delay (design review R23) is met by the top's
hold repair against the lane's view.

Not met and not checked
-----------------------

Flat setup (-99.3 ps), flat hold (-180.0 ps), flat insertion (801.6 ps
against 595 ps) and skew (298.9 ps against 100 ps) all miss, and the 20 ps
rule fails on 4,028 checks. The cause is the slot cache's routed tree,
which the top's tree could not see, and the next pass must either bring the
slot cache's routed tree back to its tree view's spread or balance the top
again to the final view. Both partial routes leave DRC markers, so their
wires are not final. The clock slew is not measured, since no SDC limits it.
