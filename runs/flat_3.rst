Flat timing and flat clock, sixth top route
===========================================

The four lanes, the slot cache and the top assembled from their final
databases and timed in OpenSTA (``make flat-timing`` and ``make
clock-flat``), one session for each corner and mode, with the parasitics
that OpenRCX extracted from each level's routed database, read by instance
path. Each partition is also timed alone against its own budgets, and every
cross-boundary check is compared.

.. list-table:: Databases
   :header-rows: 1

   * - level
     - database
     - run
   * - ``epv_top``
     - ``6_final.odb``, third ECO round (flow variant tree12d, copied to base)
     - top_route_6
   * - ``cipher_lane``
     - ``6_final.odb``
     - lane_route_2
   * - ``slot_cache``
     - ``6_final.odb`` after its 18 edge vias were taken out (timing unchanged)
     - slot_route_5

Results
-------

::

    mode/corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  checks compared  untimed at both  over 20 ps
    func/slow    0.63            0.00            14.60          0.00           4992             20               263
    func/fast    229.96          0.00            6.33           0.00           4992             20               102
    shift/slow   784.15          0.00            16.62          0.00           4992             20               91
    shift/fast   896.15          0.00            6.33           0.00           4992             20               38
    FLAT-TIMING FAIL

    mode/corner  clock    sinks  macros  latest (ps)  earliest (ps)  skew (ps)
    func/slow    clk      18284  9       568.1        473.8          94.4       within
    func/fast    clk      18284  9       355.1        291.4          63.8       within
    CLOCK-FLAT PASS

Flat setup and hold are met at both corners in both modes (top_route_5:
hold -1.6 to -7.5 ps; the second ECO round alone: -4.6 ps in shift mode at
the fast corner). Flat insertion is 568.1 ps against 595 ps and flat skew
94.4 ps against 100 ps (129.7 ps on top_route_5).

What fails is the budget comparison. The checks more than 20 ps more
optimistic alone than flat, by port and check at the slow corner in
``func`` (the other three sessions hold a subset of the same ports):

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - check
     - pins
     - excess (ps)
   * - ``cipher_lane``
     - ``out_data``, ``out_last``, ``job_taken``, ``in_credit``, ``done_valid``, ``done_tag_ok``
     - hold
     - 98
     - 21.6 to 107.8
   * - ``cipher_lane``
     - ``rst_n``, ``scan_in``
     - setup
     - 3
     - 35.2 to 70.6
   * - ``slot_cache``
     - ``line_req_data``, ``line_req_beat``, ``line_req_valid``, ``line_req_write``
     - setup
     - 132
     - 41.9 to 234.0
   * - ``slot_cache``
     - ``line_req_addr``, ``line_req_write``, ``resp_nonce``
     - hold
     - 20
     - 20.5 to 80.3
   * - ``slot_cache``
     - ``fill_data``, ``fill_addr``, ``lookup_frame``, ``resp_entry``, ``resp_valid``
     - setup
     - 10
     - 24.7 to 76.9

Cause: each partition's budgets count from its own mean clock arrival, and
the lanes' outputs keep a minimum delay of 0 ps, a capture at that mean. The
top's registers that capture them are clocked later than the lanes' mean
arrival by more than the delay of the top's wires and repeaters to them
(up to 107.8 ps of excess at ``out_last``), more at the slow corner than at
the fast one.
A single output budget cannot follow that at both corners: for 38 lane
outputs the budget that brings the slow corner within 20 ps leaves their
hold alone negative at the fast corner, so those outputs need more hold
delay inside the lane or earlier capture clocks in the top. The slot cache's
line-request and fill budgets were set before the serializer's final
placement and are constraint changes that are not yet made.
