Currawong-EPV specification
===========================

Currawong-EPV is the enclave page eviction and reload engine of a server
memory controller. One instance sits in each DDR5 channel controller. On
eviction it encrypts a 4 KB protected page with AES-128 in Galois/Counter
Mode (GCM) under a fresh 64-bit nonce, stores the nonce in the page's version
slot and returns the ciphertext with its tag. On reload it reads and locks
the slot, decrypts the page, recomputes the tag and clears the slot only
when the tags match. A two-way slot cache keeps recently used version slots
next to the engine and fetches and writes back 64-byte slot lines through
the memory controller.

The design is built in ASAP7 and closes at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). What is seen at the ports and registers is specified in
Interface, and the ports between the levels in Partition interfaces. This
document gives the implementation, its floorplan and its clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - planned cells
   * - ``cipher_lane``
     - ``u_lane0`` to ``u_lane3``, hardened once and placed four times
     - AES-128 round datapath, key expansion, counter, GHASH, tag compare, skid buffers
     - 22,000 each
   * - ``slot_cache``
     - ``u_slot_cache``, hardened
     - request pipeline, lock table, miss queue, line buffers, nine SRAMs
     - 20,000 and about 3,000 hold buffers
   * - ``epv_top``
     - the top
     - command tracker, dispatch, data steering, nonce counter, key slots, register port, slot-line serializer
     - 12,000 of its own

All cell counts are plans until the first synthesis. The clocks are ``clk``
(1.0 GHz) and ``cfg_clk`` (100 MHz, asynchronous to ``clk``), and the modes
are ``func`` and ``shift``.

Operation
---------

A command is accepted into one of 16 tracker entries, and an evict or
reload is sent at once to the slot cache, which checks and sets the page's
lock and returns the slot's nonce, fetching the line first on a miss. The
top then dispatches the command in acceptance order to a lane, sends
STARTED and steers the page's input beats to that lane by request ID. The
lane returns output beats, which the top arbitrates onto the page output.
When the lane has finished and the last output beat has been accepted, the
top sends the slot update to the slot cache, and the final status follows
its acknowledgement.

Units
-----

.. list-table:: ``cipher_lane``
   :header-rows: 1

   * - unit
     - storage
     - planned cells
   * - round datapath (16 S-boxes, ShiftRows, MixColumns, AddRoundKey), one round a cycle
     - 128-bit state
     - 9,000
   * - forward key expansion (4 S-boxes and the round constant), one round key a cycle, the cipher key kept for the next block
     - 256 bits
     - 3,000
   * - counter generation (J0 and 32-bit increment)
     - 128 bits
     - 400
   * - digit-serial GHASH, ``DIGIT_WIDTH`` bits a cycle into a 128 by D multiplier and reduction
     - 384 bits
     - 4,500
   * - tag compare, input and output skid buffers of two beats each, job register, lane controller and idle clock gate
     - about 900 bits, and a 128-bit holding register for the next page (see Cipher lane)
     - 4,500

.. list-table:: ``slot_cache``
   :header-rows: 1

   * - unit
     - storage
     - planned cells
   * - request pipeline, lock check and set against 16 entries
     - lock table of 16 entries (page frame, lock, pending update with kind and nonce), about 100 bits each
     - 4,000
   * - tag compare, LRU, tag-SRAM bypass and victim choice
     -
     - 2,000
   * - miss queue of 4 entries, fill and write-back line buffers
     - 1,150 bits
     - 4,500
   * - SRAM wrappers, line write and slot read multiplexers, flush and tag-clear walker
     - nine SRAMs
     - 4,500
   * - hold buffers at the SRAM inputs, expected from repair
     -
     - 3,000

.. list-table:: ``epv_top``
   :header-rows: 1

   * - unit
     - storage
     - planned cells
   * - command interface and 16-entry tracker with nonces
     - 16 x 125 bits
     - 5,000
   * - key slots, nonce counter, register front end, crossings and register file
     - 900 bits
     - 3,000
   * - dispatch, page-in steering, page-out and status arbiters
     - 600 bits
     - 2,500
   * - slot-line serializer (two-entry request buffer, beat registers at both ports)
     - 1,560 bits
     - 1,800

The lock table keeps a pending update in its entry until the pipeline
writes it, because the update port has no back-pressure. That adds the
update's kind and nonce to each entry, so the first synthesis may count
more cells than planned for the request pipeline.

The GHASH digit width ``DIGIT_WIDTH`` (D) sets the lane's block time to
max(10, 128/D) cycles. D of 8 gives 16 cycles a block and misses the
specification's block time and throughput, so the width is chosen at first
synthesis between 16 and 32, whichever brings the lane nearest 22,000 cells.
It is planned at 16.

Cipher lane
-----------

The lane follows the one-round-per-cycle AES engine with forward (on the
fly) key expansion in 基于嵌入式CPU的加解密子系统 (Encryption and
decryption subsystem based on an embedded CPU), section 3.5. Only the
forward cipher is built, because GCM never uses AES decryption. The next
counter block, added to the cipher key, is loaded at the edge that ends the
previous block's round 10, so a block takes exactly 10 cycles.

.. list-table:: Block schedule at D = 16
   :header-rows: 1

   * - cycle
     - round datapath
     - key expansion
     - GHASH
   * - 1 to 9
     - rounds 1 to 9
     - round keys 1 to 9
     - digits 1 to 8 of the previous ciphertext block in cycles 1 to 8
   * - 10
     - round 10 (no MixColumns), the XOR with the data beat, and the load of the next block
     - round key 10, then the cipher key again
     - idle

A page needs 258 AES blocks: H (the zero block), E(J0) and the 256 counter
blocks of its data. The tag then needs two more GHASH blocks (the last data
block and the length block) and the XOR with E(J0).

.. list-table:: Page budget at D = 16
   :header-rows: 1

   * - step
     - cycles
   * - H and E(J0)
     - 20
   * - 256 data blocks
     - 2,560
   * - AES work of one page
     - 2,580
   * - hash tail (last data block 8, length block 8, tag XOR 1)
     - 17
   * - tag beat or tag compare, done pulse and hand-over to the next job
     - about 4
   * - limit for 50.4 Gb/s over four lanes
     - 2,600

The throughput limit of 50.4 Gb/s is 4 x 32,768 bits in 2,600 cycles at
1 ns. If a lane took a job only when idle, the hash tail and hand-over would
add about 21 cycles to the 2,580 cycles of AES work and miss the limit. The
lane therefore takes its next job from the job register as soon as its last
data block has left the round datapath, and computes the next page's H and
E(J0) while GHASH finishes the current tag. The round datapath is then busy
2,580 cycles a page, which leaves 20 cycles a page for stalls on input beats
and output credits. The current page's H and E(J0) are in use until its tag
is formed, so one of the next page's two results waits in a 128-bit holding
register for a few cycles.

On a reload the GHASH input is the ciphertext beat as it arrives, and the
expected tag is the 257th input beat. On an eviction GHASH takes each
ciphertext block in the block after it is formed.

The lane's root clock gate follows the per-engine gating driven by an idle
signal in the same document, section 3.6, but the lane drives the enable
itself and no processor is involved. The reset register, the job register,
the input skid buffer and the gate's enable logic run on the ungated clock.
The gate opens for reset, for ``job_announce`` or a full job register, and
while either skid buffer holds data. It closes only when the lane has no job
and both skid buffers are empty. Registers with load enables sit behind a
second level of gates.

Slot cache
----------

The cache holds 256 lines in 128 sets of two ways. A line holds the eight
64-bit slots of eight consecutive page frames. A page frame splits into a
22-bit tag (bits 31 to 10), a 7-bit set (bits 9 to 3) and a 3-bit slot
position (bits 2 to 0). Slot position p of every line sits in data SRAM p,
at word {set, way} (set in bits 7 to 1, way in bit 0), so that a fill writes
all eight data SRAMs in one cycle and a hit reads only one.

The tag SRAM holds one word for each set.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - tag of way 0
   * - 22
     - way 0 valid
   * - 23
     - way 0 dirty
   * - 45:24
     - tag of way 1
   * - 46
     - way 1 valid
   * - 47
     - way 1 dirty
   * - 48
     - LRU, the way to replace next
   * - 63:49
     - zero

Pipeline
~~~~~~~~

A lookup passes five registers. The input register takes the request from
the port. In the next cycle the page frame is compared with all 16 lock
entries and the command's own entry is set, while the tag SRAM reads the
set. The tag word is compared in the cycle after its read, with a bypass
from the tag words written in the cycles before, since read data is used
only in the cycle after the read. A hit then reads the data SRAM of its slot
position, and the output register takes the selected 64-bit slot.

A lookup of either kind that misses fetches its line, because the later
update writes one slot of it. Every miss is compared by line address with
the four miss-queue entries, the fill in progress and the write-back buffer.
A second miss on a pending line waits for that fill and never takes the
other way, so one line is never held twice in a set. A miss that matches
the write-back buffer is served from it, so a fill can never bring back a
version older than the one just written back. Otherwise the LRU way is
replaced, and a dirty victim goes to the write-back buffer. Its
write-back and the read of the new line reach the slot-line port in either
order.

An update passes the same stages and writes its slot's data SRAM and the
dirty bit, then releases the lock. An update whose line has been replaced
since its lookup misses and fetches the line like a lookup. The flush walk
reads every tag word and writes back each dirty line. After every reset of
``clk`` the walker writes zero to all 128 tag words before the first lookup,
because the tag SRAM is not reset.

Hit budget
~~~~~~~~~~

A hit without contention reaches the lane's job register in 8 cycles.
Edge 0 is the edge at which the top accepts the command.

.. list-table::
   :header-rows: 1

   * - edge
     - register that takes the result
     - work in the cycle before the edge
   * - 0
     - top command register, which is the lookup register
     - opcode, reserved-bit and request-ID checks on the pins
   * - 1
     - slot cache input register
     - top wiring to the slot cache's west edge
   * - 2
     - lock entry, and the tag SRAM's address
     - lock check and set against 16 entries
   * - 3
     - hit and way
     - tag compare of both ways with the bypass
   * - 4
     - data SRAM address
     - way and slot position select the macro and word
   * - 5
     - slot cache output register
     - selection of one of eight SRAM outputs
   * - 6
     - top return register, and ``job_announce``
     - top wiring back to the middle of the band
   * - 7
     - dispatch register and STARTED status register
     - lane choice, key slot check, nonce for an eviction
   * - 8
     - lane job register
     - top wiring to the lane's port edge

Top
---

A lane can take a job when its job register is empty and its current job,
if any, has been sent all its input beats. The top dispatches in acceptance
order to the lowest-numbered lane that can take a job, and sends STARTED in
the same cycle. A job therefore never waits in a lane's job register while
an earlier job in that lane still expects input, so a beat steered by its
request ID always goes to the job that takes it next. While the input beats
keep up with the lane, the next job still arrives in time for the lane to
take it at the start of the hash tail.

Page-in beats go to the lane whose current job has the beat's request ID.
Other beats are dropped and counted. Output beats are collected in a
two-beat buffer for each lane and sent round robin. The slot-line
serializer passes request beats to the slot-line port and fill beats to the
slot cache, as Partition interfaces describes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - count
     - words x bits
     - size (um)
     - contents
   * - ``fakeram_256x64``
     - ``slot_data_ram``
     - 8
     - 256 x 64
     - 16.72 x 42.0
     - one slot position of every line
   * - ``fakeram7_128x64``
     - ``slot_tag_ram``
     - 1
     - 128 x 64
     - 16.72 x 21.6
     - tags, valid and dirty bits and LRU of every set

The project writes its own simulation model of both macros and names it as
their model in every sign-off configuration. The kit's 256x64 model ORs each
write into the old word and drives an unknown read when chip enable is low,
and the 128x64 ships only an empty stub. In the project's model a write
replaces the word, a read during a write returns the old word, and with
chip enable low nothing changes and the output keeps its value.

Both macros have a typical timing view only, so every figure that depends
on them is an estimate, and the constraints derate them by 10%. Their pins
are all on one edge (M4) and need 50 ps of hold at every corner, which is
where the expected hold buffers go. Chip enable is held low while
``scan_en`` is 1. Each macro's clock passes a clock gate enabled by its chip
enable, because the Liberty charges 1.35 pJ on every clock edge whether the
macro is enabled or not.

Clocks, resets and test
-----------------------

Clock tree
~~~~~~~~~~

All of ``clk`` is one tree from the pin at the northeast corner. The SRAM
clock pins hang on the slot cache's register tree, not on a separate macro
tree. The limits apply flat over every register and macro pin of all levels.

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
   * - top, pin to each partition's clock pin and to the top's registers
     - about 250
   * - partition, clock pin to register and macro pins
     - about 250
   * - planned insertion delay
     - 500
   * - insertion delay limit
     - 595
   * - skew limit, flat
     - 100

The 95 ps between plan and limit cover the 5% OCV derate and the difference
between a partition's abstract and its routed tree. A lane's clock passes a
pin buffer, its root gate, a load-enable gate and leaf buffers, so the trees
are built from LVT buffers and gates to stay within 250 ps. The top
balances each branch to a partition's clock pin by that partition's own
insertion delay, and the slot cache and the near branches are padded to
the lanes' figure. SLVT is used for at most 35% of cells.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of ``clock_gate``, and its test enable is
``scan_en``. The gates are the lanes' root and load-enable gates, the
load-enable gates of other levels and one in front of each SRAM's clock.

``cfg_clk``
~~~~~~~~~~~

``cfg_clk`` runs only the register front end. An access crosses to ``clk``
as a four-phase request and acknowledge through two-stage synchronizers
(``sync_2ff``), with address and data held stable by the protocol, and the
read data returns the same way. The crossings are timed with a maximum delay
of 1 ns.

Resets
~~~~~~

Each reset pin feeds a ``reset_sync`` in its own domain, which asserts at
once and releases two edges after the pin. The synchronized reset is used
synchronously, and each partition registers the reset that it receives. In
``test_mode`` the synchronizers are bypassed so that scan controls the
resets. The ``cfg_clk`` side also sees the ``clk`` domain's reset through a
synchronizer.

The minimum reset length is given in Interface, section Resets. It covers
the longest chain that a reset of one domain must complete before it ends.

.. list-table::
   :header-rows: 1

   * - reset
     - chain
     - longest time (ns)
   * - ``rst_n``
     - every ``clk`` register clears, the partitions' reset registers follow one edge later, and the ``cfg_clk`` side sees the reset through its synchronizer (up to three ``cfg_clk`` edges)
     - 30
   * - ``cfg_rst_n``
     - the request register clears at the next ``cfg_clk`` edge, the ``clk`` side sees the request low after two edges and lowers the acknowledge, and the low acknowledge crosses back in two ``cfg_clk`` edges
     - 33

Test
~~~~

Every flop is a scan flop except the synchronizer stages. In ``shift`` both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. The 16 chains
of Interface, section Test, hold about 900 flops each on ``clk``. The
``cfg_clk`` chain holds only the register port's ``cfg_clk`` side. Chains
never mix clock domains or cross a partition edge, and the partitions
declare their scan ports in their RTL, with outputs tied low until scan
insertion.

Clock tree limits
~~~~~~~~~~~~~~~~~

No SDC of the project sets a maximum transition, on clock paths or
elsewhere, so every tree is built to the Liberty's limits. The clock tree
step of each level characterizes its buffers and repairs its clock nets
against the maximum transition of the kit's libraries, which is 320 ps on
every standard-cell pin at every corner and 227 ps at the SRAM clock pins.
The project's own rework of the lane's and the slot cache's trees moves
arrival times and sets no slew target.

The trees are checked to a tighter limit than they are built to.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - where it is checked
   * - clock pin slew at the typical corner
     - 60 ps
     - sign-off ``clocks`` check, every clock pin of each level in each mode
   * - slew on every pin, clock pins included
     - the Liberty's, 320 ps (227 ps at SRAM pins)
     - sign-off ``electrical`` check, every corner

On the final layouts the sign-off ``clocks`` check measures 25.6 ps in the
lane (lane_route_2), 27.2 ps in the slot cache (slot_route_5) and 58.9 ps in
the top (top_route_6), so the top's tree is within 1.1 ps of the 60 ps limit.
No SDC sets ``set_max_transition -clock_path``, so the trees are built to
the Liberty's limit at the slow corner and checked to 60 ps at the typical
corner by the sign-off command, and the flat clock check, which measures
clock slew only where an SDC sets that limit, does not measure it.

Floorplan
---------

The outline is a rectangle of about 2:1, fixed at RTL freeze. Lanes sit in
two rows on either side of a horizontal band of top logic, and the slot
cache fills the east end above a strip that holds the slot-line
serializer.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - lane 0, lane 1
     - 4 to 90, 100 to 186
     - 82 to 136
     - ``cipher_lane`` in R0, all ports on its south edge
   * - lane 2, lane 3
     - 4 to 90, 100 to 186
     - 4 to 58
     - ``cipher_lane`` in MX, all ports on its north edge
   * - band
     - 0 to 190
     - 58 to 82
     - register, command and status logic at the west end, tracker, dispatch, lookup return and page steering in the middle, lookup request path at the east end
   * - slot cache
     - 198 to 291
     - 12 to 136
     - data SRAMs in a row of four at the north and at the south, even slots on the west channel and odd slots on the east one, logic in the band between with the tag SRAM at its east end, lookup ports on the west edge at the band's height, line ports on the south edge
   * - strip
     - 190 to 295
     - 0 to 12
     - slot-line serializer above its pins

Outline
~~~~~~~

Utilization is standard-cell area over the core less macros and their 2 um
halos, and it is 52% in the lanes and in the slot cache. Every region edge
is snapped to the row height of 0.27 um and the site width of 0.054 um, and
the region table gives the values before snapping.

A lane is 86 by 54 um (200 rows), or 4,644 um². At 52% it holds 2,415 um²
of cells, which allows 0.110 um² for each of 22,000 cells.

The slot cache is sized from its macros. A data SRAM with its halos takes
20.72 by 46 um. In each row of four, two pairs of macros turn their pin
edges toward a shared channel (the west macro of a pair in MY, the east one
in R0), and the pairs stand back to back 2 um apart. With 2 um at each
region edge, a channel is 10.06 um wide and keeps 6.06 um for cells and hold
buffers. The two rows with their halos are 90 um high, which leaves 34 um in
the south for the tag SRAM (20.72 by 25.6 um with halos) and the logic. The
region of 93 by 124 um (11,532 um²) loses 7,810 um² to macros and halos and
keeps 3,722 um² for cells. At 52% it holds 1,936 um² of cells, which allows
0.084 um² for each of 20,000 cells and 3,000 hold buffers.

The band is 24 um high. About 1,000 nets run from the middle of the band to
lanes 0 and 2, and as many to lanes 1 and 3, so they use M4 and M6 in the
band and M6 over the lanes. The strip is 12 um high, which holds the
serializer and its 1,560 bits of buffers and port registers below the
slot cache's line pins.

The outline width is 4 + 86 + 10 + 86 + 12 + 93 + 4 = 295 um, and its height
is 4 + 54 + 24 + 54 + 4 = 140 um, with the slot cache's 124 um above the
strip's 12 um. The first cut is therefore about 295 by 140 um (41,300 um²),
of which 11,192 um² are outside the partitions for the top's cells,
channels and margins. The plain channels are 10 um between the lanes of a
row and 12 um between the lanes and the slot cache.

.. list-table:: Cell area at first synthesis
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - cell area (um²)
     - region for 52% (um)
   * - ``cipher_lane``
     - 22,000
     - 22,605
     - 2,750.9
     - 93.1 by 59.7
   * - ``slot_cache``
     - 23,000
     - 13,468 and 9 SRAMs
     - 1,873 (2,134 with the expected hold buffers)
     - 93.0 by 123.9, 52.4% of 4,072 um² free
   * - ``epv_top``
     - 12,000
     - 20,936
     - 3,431
     - 50.5% of the top's rows after placement

The figures come from the runs lane_place_1, slot_place_1 and top_place_1.
The lane measured above 52% in the first cut's region, so each lane grows to
93.1 by 59.7 um and the outline grows with it to 309.15 by 151.2 um (aspect
2.04). The top holds 20,936 cells against the 12,000 planned, mostly flops
of the credit buffers (page output, line requests and the tracker's nonces),
within its ceiling of 24,000.

With both SRAM rows at the north, every line bit of the north row passed the
south row in a 12 um channel, and the slot cache overflowed at global route
(slot_place_1). The SRAMs now stand in one row of four against the north
edge and one row above an 8.26 um strip at the south edge, with a band of
34.46 um between them that holds the lock table, the pipeline and the tag
SRAM, and into which every channel opens. The lookup, update and response
ports lie on the west edge at the band's height. The slot cache becomes
93.0 by 135 um, 8.9% more area, at 44.2% with the expected hold buffers
(slot_route_1).

Whole 512-bit lines each way put 1,087 line pins on the slot cache's south
edge, and logic that read slots on both sides of the back-to-back pair had
no horizontal track across it (slot_route_2, design review R21). The line
ports now carry 128-bit beats (R28), and the slots are placed by the half
of a beat that carries them: the even slots (0, 2, 4, 6, the lower half of
every beat) face the west channel and the odd slots the east one, with each
half's line pins under its own side of the south edge. The fill and
write-back registers of a slot then sit at its own channel, and only the
64-bit slot select crosses the band, which the tag SRAM no longer blocks
since it stands against the east edge at the band's middle. Global route at
placement went from 418 overflows to none (slot_arrange_3). The strip below the slot cache holds the serializer in 20 um of rows
(design review R22). At RTL freeze (012803f) the lane is 93.582 by 59.94 um
and the outline is 310.122 by 162 um (aspect 1.91), which is now fixed
(top_route_2).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
   * - top, west, at the band's height
     - ``cmd_*``, ``status_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 226
     - M4 and M6
   * - top, south, under lanes 2 and 3
     - ``page_in_*``, ``page_out_*``
     - 293
     - M5 and M7
   * - top, south, under the strip
     - ``slot_line_req_*``, ``slot_line_fill_*``
     - 324
     - M5 and M7
   * - top, north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34
     - M5 and M7
   * - top, northeast corner
     - ``clk``, ``rst_n``
     - 2
     - M7
   * - lane, south in R0
     - every port
     - 499
     - M5
   * - slot cache, west
     - lookup, update, response and flush ports, ``init_done``
     - 184
     - M4
   * - slot cache, north
     - ``clk`` above the joint of the back-to-back pair, ``rst_n``, ``scan_en``, ``test_mode`` and the scan chains above the channels
     - 8
     - M5
   * - slot cache, south
     - line request and fill ports with their credits, the lower half of each beat on the west half of the edge and the upper half on the east
     - 323
     - M3 and M5

The slot cache's south edge holds 323 pins on 93 um, on M3 and M5 in turn. The west pins of the top hold 226 pins on 24 um, on every
second M4 track and on M6.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and carry their supply pins on M5 straps. The
top routes signals on M1 to M7 and crosses the partitions on M6 and M7, with
its repeaters in the band, the strip and the channels. Its grid is on M8 and
M9, with vias down to the partitions' M5 straps.

.. list-table:: Static IR budget (3% of the supply on each rail)
   :header-rows: 1

   * - level
     - share
     - fed at
   * - each partition
     - 1.0%
     - the points where the top's vias land on its M5 straps
   * - top grid
     - 2.0%
     - its M9 pins

Feeding a partition's check at the via landings counts the drop along its
M5 straps, which a check fed over all its M5 pins would miss. The top's M8
straps over a partition are at most 20 um apart. With a uniform load the
drop along a strap grows with the square of the distance between feeds, so
straps 20 um apart give a quarter of the drop of straps 40 um apart. Each
SRAM is counted at no less than 2 mW, as if accessed every cycle.

Boundaries and budgets
----------------------

Every partition port is registered inside the partition, and every top
signal that drives a partition comes from a top register, so a boundary path
runs from a flop through top wiring to a flop. The dispatch and lookup
return registers sit in the middle of the band, so that no boundary wire is
much over 150 um. Each partition's input and output budgets are written
from the placed source register and the measured distance, and each
partition closes to its budgets on its own. On every path across a
partition edge, the partition's own slack may be at most 20 ps more
optimistic than the flat slack. The top pins' budgets are listed in the
integration notes.

Verification
------------

The reference model comes before the RTL. It gives AES-128 and GCM as the
standards define them, with their known-answer tests, and a command-level
model of the block that the testbench follows. Test vectors are generated
from it into ``tests/cases/`` with their generator.

Two Murphi models are checked before the slot cache RTL is written. One is
the command and slot protocol with its messages, the other the slot
pipeline cycle by cycle with the lock table, miss queue and tag bypass, at
the smallest size at which requests collide. Their findings are listed in
the protocol models document.

The self-checking top-level testbench is written from the specification by
someone other than the RTL's author.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - four lanes busy, slots hitting, page beats interleaved, queued jobs in every lane, figures ``throughput_gbps``, ``block_cycles`` and ``slot_hit_cycles``, and the activity for power
   * - ``conflicts``
     - two commands for one page, pages of one line, repeated request ID, reserved bits and unknown opcode, tag mismatch
   * - ``misses``
     - cold cache and eight consecutive pages, victim write-back and an immediate reload of it, evict, reload and evict of one page, a memory that delays writes behind reads, NO_VERSION
   * - ``flush``
     - eviction, flush and ``rst_n`` in that order, then a reload, and a flush with nothing dirty
   * - ``backpressure``
     - back-pressure on every output, including the last page-out beat, and lanes idle between pages
   * - ``regport``
     - every register, refused nonce loads, NOT_READY, NONCE_EXHAUSTED, KEY_INVALID, a partly written key, dropped beats
   * - ``reset_traffic``
     - ``rst_n`` alone at its minimum length in mid-traffic, before and in each beat of a fill and of a flush's write-back, in the middle of pages, ``cfg_rst_n`` alone with a register read in flight, and both resets together under traffic, each followed by traffic in the first cycle after
   * - ``reset_regport``
     - each reset alone and both together in each cycle of a register transfer, either reset ending first, and an access during a long ``rst_n``
   * - ``entries``
     - sixteen evictions outstanding, one in every tracker and lock entry, with nonce bit 63 set, checked in memory after a flush
   * - ``fills``
     - lines returned while lookups delay their installation, so that each waits for the fill credit of the one before
   * - ``writeback``
     - a victim held in the write-back buffer while memory takes no request, with a reload served from it, misses waiting for it and a slot update written into it
   * - ``tail_hold``
     - five evictions in a chain on lane 0 with ``page_out_ready`` held low from output beat 250 or 251 for 120 or 121 cycles, so that the next page's job waits in the lane while its last beats are held
   * - ``lock_release``
     - a second reload of a page accepted in each cycle around its holder's lock release, behind an eviction and behind a reload, then with ten holders and other traffic (Interface, Lock release)
   * - ``reset_domains``
     - each reset alone in mid-traffic while the other domain keeps working
   * - ``reset_first_access``
     - a command, a page-in beat, a stray fill beat and a register read in the first cycle after each reset ends
   * - ``reset_minimum``
     - each reset at its minimum length, alone and both together, from a random start state, with a counter load or identifier read in flight
   * - ``reset_handshake``
     - each reset alone and both together asserted in every ``clk`` cycle of a register transfer, over every phase of the four-phase handshake
   * - ``make bench-reset-gates``
     - the top's synthesized netlist with ``rst_n`` falling 5, 50 and 500 ps and ``cfg_rst_n`` 5 and 50 ps before an edge (design review R27)

The sign-off bench of each level runs twelve of these, the most that the
sign-off command takes: the first twelve at the slot cache and the top, and
at the lane the same with ``tail_hold`` in place of ``reset_regport``, which
exercises the register port rather than the lane. ``make bench``, which CI
also runs, runs them all. The reset runs start from random register contents. Whenever a reset is
asserted, the testbench checks that no port of its domain accepts or
presents a transfer over the edges that Interface, Resets gives.

The testbench also runs on the netlists from random SRAM contents. The
design is signed off by ``signoff`` with one configuration for each level,
and by the project's own scripts.

.. list-table:: Project scripts
   :header-rows: 1

   * - script
     - checks
   * - ``scripts/check_floorplan.py``
     - utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed design, in CI
   * - flat insertion and skew
     - insertion delay and skew over every register and macro pin of all levels
   * - flat timing comparison
     - partition slack against flat slack on every path across a partition edge
   * - scan shift simulation
     - a pattern through every chain
   * - four-state reset simulation
     - no control output unknown after reset (Icarus)
