Integration notes
=================

Currawong-EPV is delivered as one hardened block, ``epv_top``, of 310.122
by 162 um. It contains four placed copies of the hardened ``cipher_lane``
(``u_lane0`` to ``u_lane3``) and one ``slot_cache`` (``u_slot_cache``) with
nine SRAMs. One instance is placed in each DDR5 channel controller, with its
command, status and register pins toward the request queue on the west and
its page data and slot-line pins toward the channel on the south.

Instantiation
-------------

The block is instantiated as the module ``epv_top`` with the ports of
Interface, section Ports, and placed as a hard macro in R0, so that every
edge faces as the pin table below gives. Its netlist instantiates the
modules ``cipher_lane`` and ``slot_cache``, whose netlists are delivered
beside it. For chip-level timing the block's Liberty serves as a timing
model, or the three netlists can be timed flat with their SPEF.

The kit ships no layout for the SRAMs. The GDS of the slot cache and of
the top therefore holds ``fakeram_256x64`` (eight instances) and
``fakeram7_128x64`` (one) as empty cells, which the chip's SRAM layout must
replace before the chip's DRC and LVS.

Views
-----

``make handoff`` writes every view of each level from its final database
into ``build/handoff/LEVEL/`` and ends on ``HANDOFF PASS``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout as the flow wrote it with the final database. The top's merges the partitions' own.
   * - ``LEVEL.v``
     - netlist without physical-only cells, as the flow wrote it with the final database
   * - ``LEVEL.lef``
     - abstract with every pin, supply straps as pins and obstructions on every occupied layer
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing model at each corner, written on extracted parasitics
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics extracted by OpenRCX with the kit's rules
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as read on the final layout
   * - ``LEVEL.pins.csv``
     - pin table (see Pins)

A copy of the GDS or netlist older than its final database fails the
target, and so does a top GDS older than either partition's. Each Liberty
view is written in a session with one corner loaded, with no driving cell
on any port and with every derate removed, so the chip applies its own.
The top's views take the partitions by their own hand-off Liberty.

ASAP7 has one set of extraction rules, so the slow and fast SPEF hold the
same RC, as the sign-off's own parasitics do, and the corners differ only
in their Liberty. The committed constraints place their port budgets
against the mean clock arrival at the registers with procedures that the
sign-off command provides. The hand-off SDC is written by ``write_sdc`` after they
are read with the clock tree built and the extracted parasitics at the slow
and fast corners, so it names the register clock pin that it counts from
(``-reference_pin``) and needs none of those procedures.

For simulation the RTL is used with the project's SRAM model, since the
kit's 256x64 model ORs each write into the old word and the 128x64 ships
no model.

Pins
----

``make pin-tables`` writes each level's pin table to
``build/handoff/LEVEL/LEVEL.pins.csv`` from its final database, with the
direction, layer, edge and centre (x and y in um) of every pin. It holds
each pin to the edge, layers and window that its level's plan gives, names
every pin that is off them or has no shape, and ends on ``PIN-TABLES PASS``
or ``PIN-TABLES FAIL``. ``make handoff`` includes it, and
``make pin-table-selftest`` shows it failing on bad pins.

The top's 879 signal pins lie on three edges. Each is a 0.4 um deep
rectangle at the die edge, 24 nm wide on M4 and M5 and 32 nm on M6.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
     - centres (um)
   * - west, at the band's height
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``cmd_*``, ``status_*``, from north to south
     - 226
     - M4 and M6
     - y 63.952 to 98.076
   * - south, under lanes 2 and 3
     - ``page_in_*``, ``page_out_*``
     - 293
     - M5
     - x 50.988 to 154.092
   * - south, under the slot cache
     - ``slot_line_req_*``, ``slot_line_fill_*``
     - 324
     - M5
     - x 213.276 to 306.012
   * - north, over the lanes
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M5
     - x 9.660 to 195.708
   * - north, over the slot cache
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 16
     - M5
     - x 216.012 to 293.340
   * - north, northeast corner
     - ``rst_n``, ``clk``
     - 2
     - M5
     - x 300.108 and 304.284

Supplies
--------

The block has one supply pair. Its pins are the top grid's M9 straps,
which run north to south over the whole height.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - pitch (um)
     - centres x (um)
     - y (um)
   * - ``VDD``
     - M9
     - 14
     - 1.6
     - 21.6
     - 9.68 to 290.48
     - 1.071 to 160.929
   * - ``VSS``
     - M9
     - 15
     - 1.6
     - 21.6
     - 6.48 to 308.88
     - 1.071 to 160.929

Below them, M8 straps of the same width run east to west at 10.8 um for
each net and drop via stacks to the top's M5 straps and to the M5 straps
that are the partitions' supply pins. The static drop is judged from the
M9 pins (3% of the supply on each rail, of which 2% is the top grid's), so
the chip must connect every strap of both nets. The top grid's own drop is
1.30% on VDD and 1.30% on VSS on the layout handed off (clean_9).

Clock
-----

.. list-table::
   :header-rows: 1

   * - pin
     - place
     - connection
   * - ``clk``
     - north edge at the northeast corner, M5
     - 1.0 GHz from the controller's clock spine, driven by a buffer of at least BUFx8 strength
   * - ``cfg_clk``
     - west edge, M4
     - 100 MHz, any phase relation to ``clk``, driven as ``clk``

All of ``clk`` is one tree from its pin. The port budgets count from the
mean clock arrival at the block's registers, so the controller's registers
that face the block should take their clock edge at that mean, which lies
the block's insertion delay after the edge at the ``clk`` pin. The
specification limits the insertion delay to 595 ps over every register and
macro pin of all levels.

The mean arrival at the top's own registers is a figure of the sign-off's
``clocks`` check; on the layout handed off (clean_9) it is 518.8 ps at the
slow corner, with every port register within 30.3 ps of it. The insertion
over all levels is reported by ``make clock-flat``: clean_9 measures
597.4 ps at the slow corner and 385.1 ps at the fast corner (limit 595 ps),
with a skew of 86.2 ps and 73.6 ps (limit 100 ps), so the slow corner
misses the insertion by 2.4 ps. The controller's clock must follow the figures of the final
run.

Resets
------

``rst_n`` (north edge beside ``clk``, M5) and ``cfg_rst_n`` (west edge,
M4) are active low and asynchronous. Each must be held low for the minimum
length of Interface, section Resets, with both clocks running, and may be
asserted at any time, alone or together. Each pin reaches only the
synchronizer of its own domain, and its path is bounded inside the block by
a maximum delay of 1 ns, so the pins need no timing relation to either
clock. Their edges are counted in clock edges exactly when they come at
least 250 ps away from a rising edge of their clock at the pins; closer, an
edge can be seen one clock edge early or late (Interface, Resets, measured
by ``make reset-window``). ``rst_n`` alone is asserted only as the host
duties below allow.

Test
----

The 16 scan chains of Interface, section Test, have their pins on the north
edge. Chains 0 to 9 run in the lanes and the slot cache, chains 10 to 14 in
the top on ``clk`` and chain 15 in the top on ``cfg_clk``. In ``shift`` both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and
``test_mode`` bypasses the reset synchronizers so that scan controls the
resets. Both are held at 0 in operation. ``make scan-shift`` shifts a
pattern through every chain of the final netlists, and scripts_4 found all
16 chains, with 18,352 flops, shifting clean.

Keep-outs
---------

The LEF obstructs M1 to M9 and the threshold-voltage implant layers over
the whole block, so the chip routes nothing across it and places no cell
on it. Every signal pin is reached from outside the outline on its own
layer, so the chip must leave routing room along the west and south edges,
where 226 and 617 pins sit. The supply straps end 1.071 um inside the
north and south edges, so they are reached from the layer above M9.

Port budgets
------------

The outside delay is the share of the cycle that the controller takes
before an input pin or after an output pin. The block takes the rest, less
30 ps of setup uncertainty. The shortest outside delay may be zero, and the
block meets hold against it with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay (ps)
     - left for the block (ps)
     - load and drive
   * - ``cmd_*``, ``status_*``
     - ``clk``
     - 400
     - 570
     - 4 fF, BUFx4
   * - ``page_in_*``, ``page_out_*``
     - ``clk``
     - 450
     - 520
     - 4 fF, BUFx4
   * - ``slot_line_*``
     - ``clk``
     - 520
     - 450
     - 10 fF, BUFx4
   * - ``reg_*``
     - ``cfg_clk``
     - 4,000
     - 5,970
     - 4 fF, BUFx4
   * - ``scan_*`` in ``func``
     - ``clk``
     - 400
     - 570
     - 4 fF, BUFx4
   * - every pin in ``shift``
     - ``clk`` and ``cfg_clk`` at 10 ns
     - 4,000
     - 5,970
     - 4 fF, BUFx4

The crossings between ``clk`` and ``cfg_clk`` are timed inside the block
with a maximum delay of 1 ns.

Host duties
-----------

After every reset of the ``clk`` domain the host must do the following
before it sends an eviction.

#. Wait until ``cmd_ready`` rises, or until bit 9 of STATUS is set.
#. Load the nonce counter by writing NONCE_LO and then NONCE_HI, with a
   value above every nonce that was issued for a page still held in memory.
   A reset clears the counter, and the block cannot know the earlier
   values, so the host keeps them. The counter can be read after the flush
   that precedes a planned reset.
#. Write all four words of every key slot that it uses. A slot is valid
   only after its fourth word.

In operation the host must also do the following.

* Assert ``rst_n`` alone only after a flush with nothing outstanding has
  given DONE, or the nonces of recent evictions are lost.
* Send page-in beats for a command only once its STARTED status is valid,
  and interleave the pages that the lanes are running beat by beat, because
  one lane with a full buffer holds up the shared channel for every lane.
* Do not make ``page_out_ready`` wait for ``cmd_ready``, for a status or for
  the acceptance of the host's own page-in beats, because a lane whose
  output is held back stops taking input after 9 beats of a page
  (Interface, Page data).
* Send a reload's expected tag as the beat after its 256 ciphertext beats.
* Discard the plaintext of a reload whose final status is TAG_MISMATCH.

The memory side of the slot-line port must follow the rules of Interface,
section Slot-line port. It commits a write-back only with its beat 3,
discards an unfinished write-back when it accepts a beat 0 or a read,
answers a read of a line after every earlier accepted write-back of that
line and returns zero for a line never written.

Estimates and open items
------------------------

Both SRAMs have a typical timing view only, which the flow loads at every
corner. Every figure that passes through them is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - why it is an estimate
   * - setup and hold of ``slot_cache`` and ``epv_top``, alone and flat
     - the SRAMs' arcs and their 50 ps of hold are typical at the slow and fast corners
   * - the slot cache's and the top's Liberty views
     - they contain the SRAMs' typical arcs, without the 10% derate that the constraints give them
   * - power and static drop
     - the SRAMs' 1.35 pJ a clock edge is typical, and each SRAM is counted at no less than 2 mW

On the layout handed off (clean_9) every level passes the sign-off
command, and flat timing passes: flat setup and hold are met at both
corners in both modes, and no partition port budget is more than 20 ps
optimistic against flat (runs/clean_9.rst). The flat clock's insertion is
2.4 ps over 595 ps at the slow corner.
Every known miss stands in the sign-off's pending list with its figure.
