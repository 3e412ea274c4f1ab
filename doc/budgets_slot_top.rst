Slot cache and top budgets
==========================

Every port of the slot cache is registered inside it, and the top drives
every input from a register, so an input path runs from one flop through top
wiring to another. An output reaches a top register through wiring and, for
the two groups noted below, some top logic. A port budget is the part of the
1,000 ps cycle that lies outside the slot cache, counted from its mean clock
arrival: for an input, the clock-to-output of the top register and the top
wiring; for an output, the top wiring, any top logic and the setup time of
the top register. The top balances its branch to the slot cache's clock pin
against the slot cache's own insertion delay, so both ends of a path see the
same mean arrival and the budgets carry no clock term. The 30 ps setup
uncertainty is applied by each level's own constraints.

Outlines
--------

The slot cache is 92.988 by 135 um with a core inset of 1.08 um. Its eight
data SRAMs (16.72 by 42 um) stand in two rows of four, one against the north
edge of the core and one above a strip of 8.26 um along the south edge. The
west SRAM of each pair is mirrored, so that both face a shared channel of
12 um, which leaves 8 um of rows between the 2 um halos for the SRAMs' input
logic and hold buffers. Every channel opens into a band of 34.46 um between
the rows, which holds the lock table and the pipeline, and the strip holds
the line ports' buffers and registers under the south row. The tag SRAM
(16.72 by 21.6 um) sits at the top of the band under the back-to-back pair,
between the channel mouths, with its pins toward the lookup logic. The
lookup, update and response ports lie on the west edge at the band's height,
55.34 to 89.8 um above the south edge. The line data of the north row's
slots pass the south row in its channels and on M5 over its SRAMs. The core
outside the SRAMs and their halos holds 4,787 um2 of rows, so the synthesized
logic with 3,000 hold buffers (2,118 um2) fills 44%.

The top is built outward from the partitions' outlines: 4 um margins, 10 um
between the lanes and 12 um from the lanes to the slot cache. The die is as
tall as the serializer's strip (20 um of rows under the slot cache's 2 um
halo), the 135 um slot cache and the north margin, and the height that the
lane rows leave goes to the band. With lanes of 93.582 by 59.94 um (52% of
their synthesized area on the frozen RTL) the die is 310.122 by 162 um, an
aspect of 1.91, with a 34.2 um band and a 23.08 um strip (top_route_2).

Delays outside the slot cache
-----------------------------

The figures are for the slow corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - element
     - delay
     - source
   * - clock-to-output of a top register (``SDFHx1``, LVT, 5 fF)
     - 85 ps
     - the kit's Liberty
   * - setup time of a top register
     - 35 ps
     - the kit's Liberty
   * - one repeated run of top wiring of length L
     - 25 ps + 0.5 ps/um times L
     - the flow's placement estimate (32 ohm and 0.17 fF per um)

Distances are measured in the top floorplan from the slot cache's pin
window to the region that holds the top register, as Manhattan length.

Slot cache ports
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - top end
     - distance
     - estimate outside
     - budget
   * - ``lookup_*``
     - in
     - lookup register of the command tracker, in the band, which also loads the tracker's 16 entries
     - 100 um
     - 389 ps
     - 530 ps
   * - ``update_*``, ``flush_valid``
     - in
     - tracker, middle of the band
     - 150 um
     - 185 ps
     - 250 ps
   * - ``resp_*``, ``flush_done``
     - out
     - tracker and dispatch registers, behind the top's response decode
     - 100 um
     - 670 ps
     - 720 ps
   * - ``init_done``
     - out
     - command interface, west end of the band
     - 230 um
     - 175 ps
     - 300 ps
   * - ``line_req_*`` except the credit, ``fill_credit``
     - out
     - slot-line serializer, top strip, behind its request count
     - 40 um
     - 160 ps
     - 450 ps
   * - ``line_req_credit``, ``fill_*``
     - in
     - slot-line serializer, top strip
     - 40 um
     - 130 ps
     - 210 ps
   * - ``rst_n``
     - in
     - registered reset, next to the reset synchronizer
     - 150 um
     - 365 ps
     - 560 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan pins on the north edge, 400 ps outside the top (4,000 ps in shift mode)
     - 15 um
     - 690 ps (4,290 ps in shift mode)
     - 700 ps (in shift mode 4,340 ps for ``scan_in``, 4,300 ps for ``scan_out``)

The top decodes the slot cache's responses in about 12 cells of logic before
they reach a register, and counts line requests in three gates, so those two
budgets include that logic. The response figure is measured: at the top's
placement the worst response path has 174 ps of slack with the slot cache's
own 125 ps from clock to port, which leaves 670 ps outside. If the top
registers the responses directly, as the boundary rule above asks, the
response budget falls to 250 ps and the slot cache gains the difference.

The lookup, reset and scan figures are measured in the first flat timing
run (flat_1, placement parasitics), where the partition's own slack on those
pins was up to 204 ps better than flat with the first budgets of 200, 300
and 600 ps. The lookup register drives its pin through an inverter that also
fans out to the tracker's entries, and the scan pins carry the top's wiring
from the north edge behind the pin's own delay. The slot cache registers
each of these inputs at once, so the larger budgets cost it nothing.

Every budget was first set at least at its estimate, so that the slot
cache's own slack on a boundary path would never be better than its flat
slack, with a minimum delay of 0 on every input and output. Measured
against the routed top (clean_3's flat timing, every mode at both corners),
that did not hold for every port, and the table above holds the corrected
figures:

- The line requests leave the slot cache into the serializer's request
  buffer and beat logic, not into a register beside the pin: with 200 ps
  the slot cache alone read up to 249.9 ps more setup slack than flat
  (``line_req_beat``; ``line_req_write`` 227.3, ``line_req_valid`` 211.1 ps).
  The budget is 450 ps, against 604.6 ps of slack alone on that pin.
- The fills arrive up to 61.9 ps after 150 ps (``fill_data``): 210 ps.
- ``lookup_frame`` arrives up to 49.2 ps after 450 ps: 490 ps. On bounds_1,
  whose top clocks the slot cache's clock pin 28 ps earlier, it arrives up to
  36.1 ps after 490 ps: 530 ps. ``scan_in`` in shift mode likewise arrives up
  to 24.4 ps after 4,300 ps: 4,340 ps.
- ``rst_n`` arrives up to 144.2 ps after 400 ps on clean_9, where the top's
  reset register is clocked at 529.4 ps and its reset buffers take
  442.9 ps to the pin at the slow corner: 560 ps, against 378.9 ps of slack
  alone at 400 ps.
- ``resp_valid`` leaves 29.4 ps less than 700 ps outside (``resp_entry``
  21.6 ps): 720 ps.
- The top captures the outputs later than the slot cache's mean arrival:
  with a minimum output delay of 0 the slot cache alone held up to 55.1 ps
  more than flat (``resp_nonce``; ``line_req_data`` 51.9, ``flush_done`` 30.7,
  ``line_req_addr`` 27.2 ps). clean_5 held each output but ``scan_out``
  50 ps past the mean arrival, and the slot cache's hold repair delayed
  ``line_req_data`` by about 100 ps at the slow corner, which the top's
  serializer paths paid for. The slot cache's fastest output leaves 40.6 ps
  of hold slack at the fast corner with no budget (``resp_nonce``, clean_4),
  so each output but ``scan_out`` now holds its value 30 ps past the mean
  arrival (-30 ps), in both modes, which the slot cache meets without delay
  cells; the rest is the top's to hold at its capture side.

On the closed layouts (flat_3) the same classes were up to 234.0 ps
(setup) and 80.3 ps (hold) optimistic.

The slot cache sees the top's repeaters as its drivers (``BUFx4``) and a
load of 4 fF on each output. In shift mode every port of the slot cache has
4,000 ps of the 10 ns tester clock outside it, as at the top pins, and
the outputs the same -30 ps minimum.

Top pins
--------

The top's pin delays are the specification's: 400 ps for command and
status, 450 ps for page data, 520 ps and a 10 fF load for the slot-line
port, 400 ps for the scan pins in functional mode, and 4 ns of ``cfg_clk``
for the register port. In shift mode every pin has 4 ns against its tester
clock. Each counts from the mean clock arrival at the top's registers of its
clock. The reset pins reach only their synchronizers and are bounded at
1 ns, as is every path between ``clk`` and ``cfg_clk``.

Top clock tree
--------------

The tree builder makes the tree of the top's own registers and clock gates,
with the partitions' clock pins held off the ``clk`` net. Each partition pin
then gets a branch of its own from the ``clk`` pin. The lanes share a trunk of
``BUFx16f`` buffers that runs west along the north margin and down the channel
between lane 1 and the slot cache to the band, and each lane has a branch
along the band that ends in a ``BUFx12`` beside its pin. The slot cache's pin
is about 20 um from the ``clk`` pin and is driven by one ``BUFx12``. Trunk and
branch buffers stand at most 100 um apart, and every buffer is LVT.

Each branch is balanced against the mean arrival at the top's registers at
the slow corner, with placement parasitics. ``BUFx2`` stages are added ahead
of a branch's last buffer until the pin's arrival plus the partition's
insertion delay meets that mean within 6 ps. The insertion delay is the mean
of the minimum and maximum clock tree arcs in the partition's slow view. A
view written from a placement has no such arcs and counts its port arcs from
the clock pin, so its pin is balanced to the top's registers directly. Where
the farthest partition cannot reach the mean, the top's tree is delayed at its
root until it can.

The tree builder balances gated against ungated registers coarsely, and a few
gates (the command tracker's payload registers among them) reached their
registers 50 to 65 ps ahead of the mean. Every gate, and then every leaf
buffer, whose registers average more than 15 ps ahead of the mean gets
``BUFx2`` stages ahead of its clock input.

.. list-table:: Top tree with the partitions' placed views (slow corner, placement parasitics)
   :header-rows: 1

   * - item
     - arrival (ps)
   * - ``clk`` pin to the lanes' pins without padding
     - 271.5
   * - top registers before trimming, mean (earliest to latest)
     - 400.2 (336.6 to 448.8)
   * - top registers after trimming, mean (earliest to latest)
     - 402.1 (381.5 to 448.8)
   * - partition pins after padding
     - 403.9 to 413.3

The unpadded lane branch sets the floor of the insertion delay. With a lane
tree of 311 ps, the figure of the lane's trial tree, the top's registers would
be delayed to about 583 ps and the latest would reach about 630 ps, over the
specification's 595 ps. A lane tree within its 250 ps budget keeps the
latest register near 570 ps.

The tree is balanced at the slow corner only. At the fast corner the gated
registers arrive up to 60 ps after the ungated ones, because the ``ICGx1``
gates (RVT) and the tree builder's LVT delay buffers scale differently
between the corners. The scan paths between the two groups then need several
thousand hold buffers, which are placed after the tree.

Balanced to its midpoint, the slot cache left its SRAM clock pins as the
earliest sinks of the design (444.4 ps at the slow corner), while the top's
own registers ran later than their mean (to 574.1 ps): flat skew was
129.7 ps (top_route_5). The top's third ECO round pads the slot cache's pin
with a ``BUFx2`` and a ``BUFx4`` (LVT, +49.9 ps slow and +27.2 ps fast), and
flat skew is 94.4 ps slow and 63.8 ps fast with a flat insertion of
568.1 ps (top_route_6, flat_3). The pad moves the flat mean arrival 9.6 ps
later, toward the top's own mean from which its pin budgets count.
