Interface
=========

Currawong-EPV has two clock domains. Every port except the register port and
the scan and test pins is synchronous to the rising edge of ``clk``. The
register port is synchronous to ``cfg_clk``. Each streaming port uses a
valid and ready pair, and a transfer takes place at a rising edge at which
both are high. A sender never withdraws valid or changes the payload while
valid is high and ready is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low, asynchronous at the pin
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake
   * - ``cmd_data``
     - in
     - 96
     - command, see Commands
   * - ``status_valid``, ``status_ready``
     - out, in
     - 1, 1
     - status handshake
   * - ``status_data``
     - out
     - 48
     - status, see Status
   * - ``page_in_valid``, ``page_in_ready``
     - in, out
     - 1, 1
     - page data input handshake
   * - ``page_in_data``
     - in
     - 128
     - one 16-byte beat
   * - ``page_in_id``
     - in
     - 16
     - request ID of the command that the beat belongs to
   * - ``page_out_valid``, ``page_out_ready``
     - out, in
     - 1, 1
     - page data output handshake
   * - ``page_out_data``
     - out
     - 128
     - one 16-byte beat
   * - ``page_out_id``
     - out
     - 16
     - request ID of the command that the beat belongs to
   * - ``page_out_last``
     - out
     - 1
     - last beat of the command's output
   * - ``slot_line_req_valid``, ``slot_line_req_ready``
     - out, in
     - 1, 1
     - slot-line request handshake
   * - ``slot_line_req_write``
     - out
     - 1
     - 1 for a write-back beat, 0 for a read request
   * - ``slot_line_req_addr``
     - out
     - 29
     - line address (page frame bits 31 to 3)
   * - ``slot_line_req_beat``
     - out
     - 2
     - beat number within the line
   * - ``slot_line_req_last``
     - out
     - 1
     - last beat of the request
   * - ``slot_line_req_data``
     - out
     - 128
     - write-back data, zero in a read request
   * - ``slot_line_fill_valid``, ``slot_line_fill_ready``
     - in, out
     - 1, 1
     - line fill handshake
   * - ``slot_line_fill_addr``
     - in
     - 29
     - line address of the fill beat
   * - ``slot_line_fill_beat``
     - in
     - 2
     - beat number within the line
   * - ``slot_line_fill_data``
     - in
     - 128
     - fill data
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake on ``cfg_clk``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - error response, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - held at 0 in operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains, see Test

Commands
--------

A command is one transfer on the command port. Bits that the table marks
reserved must be zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode: 1 evict, 2 reload, 3 flush
   * - 5:4
     - key slot
   * - 15:6
     - reserved
   * - 31:16
     - request ID
   * - 63:32
     - page frame number
   * - 95:64
     - reserved

For a flush the key slot and the page frame are reserved as well.

A page frame number splits into a 22-bit tag (bits 31 to 10), a 7-bit set
(bits 9 to 3) and a 3-bit slot position (bits 2 to 0). Bits 31 to 3 are the
line address, so the eight pages that differ only in bits 2 to 0 share one
line.

The block tracks at most 16 commands from acceptance until their final
status has been accepted, and ``cmd_ready`` is low while 16 are
outstanding. ``cmd_ready`` is also low during a reset of the ``clk``
domain and the tag clear that follows it (see Resets), and from the
acceptance of a flush until its DONE status has been accepted. A command
with the flush opcode that is rejected as malformed holds ``cmd_ready`` low
for the one cycle after its acceptance. At every other edge ``cmd_ready`` is
high.

Status
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - result code
   * - 7:4
     - lane number in a STARTED status, otherwise 0
   * - 15:8
     - reserved, 0
   * - 31:16
     - request ID
   * - 47:32
     - reserved, 0

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 1
     - STARTED
     - the evict or reload was dispatched to a lane, and its page data may flow
   * - 2
     - DONE
     - final: the evict or reload finished and its slot update was written, or the flush finished
   * - 3
     - TAG_MISMATCH
     - final: the reload's tag did not match, the slot keeps its nonce, and the plaintext already sent must be discarded
   * - 4
     - MALFORMED
     - final: unknown opcode, a reserved bit set, or a request ID that is already outstanding
   * - 5
     - SLOT_LOCKED
     - final: another outstanding evict or reload holds the page's slot
   * - 6
     - NO_VERSION
     - final: the reload's slot is zero
   * - 7
     - KEY_INVALID
     - final: the key slot was not valid at dispatch
   * - 8
     - NOT_READY
     - final: an eviction was dispatched before the nonce counter was loaded
   * - 9
     - NONCE_EXHAUSTED
     - final: an eviction was dispatched with the nonce counter at all ones

Every accepted command gets exactly one final status. An evict or reload
that reaches a lane gets STARTED first. Statuses of different commands may
come in any order, except that STARTED statuses come in the order in which
the commands were accepted and that SLOT_LOCKED and NO_VERSION keep the
order that Details gives.

Command processing
------------------

An evict or reload passes these steps in order, and the first that fails
gives its final status.

#. At acceptance: the opcode and the reserved bits are checked, and the
   request ID is compared with every outstanding command (MALFORMED). A
   MALFORMED command changes no state.
#. In the same cycle as the lookup reaches the slot cache, the page frame is
   compared with the page frames of all outstanding evicts and reloads, and
   the command takes its lock (SLOT_LOCKED). A second command for a locked
   page therefore always fails, however close behind the first it comes,
   and it releases nothing.
#. A reload reads the slot (NO_VERSION if it is zero, and the lock is
   released). A miss fetches the line first.
#. Dispatch, in order of acceptance, to the lowest-numbered lane that can
   take a job: the key slot must be valid (KEY_INVALID). An eviction then
   takes the next nonce, which must be loaded (NOT_READY) and below all
   ones (NONCE_EXHAUSTED). A failed dispatch releases the lock. A command
   whose lookup has not returned holds back the commands behind it.
#. STARTED. Page data flows.
#. When the lane has finished and the command's last output beat has been
   accepted, the slot is updated and the lock released: an eviction writes
   its nonce, a matching reload writes zero, and a mismatching reload leaves
   the slot unchanged. Then DONE or TAG_MISMATCH.

A flush waits until every command accepted before it has had its final
status accepted. It then writes back every dirty line of the slot cache, and
its DONE comes after the last write-back beat has been accepted at the
slot-line port. Lines stay valid and become clean. A flush with nothing
dirty completes with DONE after the walk.

Details
-------

* A command's lock is free once its slot update has been written, even
  before its DONE has been accepted. The update and the release are one
  step of the slot cache, so a later lookup of the page either finds the
  lock or reads the slot as the update left it. Lock release gives the
  edges.
* KEY_INVALID, NOT_READY and NONCE_EXHAUSTED are decided when the command is
  the oldest waiting for dispatch and a lane is free. The key slot and the
  counter are read at that moment.
* A MALFORMED command holds a tracker entry until its status has been
  accepted, so it counts towards the 16, but it takes no lock, sends no
  lookup and holds back no flush. Its request ID is not compared with later
  commands.
* A request ID stays outstanding up to and including the edge at which its
  final status is accepted, so a command accepted at that same edge with the
  same ID gets MALFORMED.
* SLOT_LOCKED and NO_VERSION are given when the command's turn for dispatch
  comes, so they come after the STARTED of every earlier command. Their
  order against other final statuses is free.
* A flush takes a tracker entry but no lock.
* A write to a read-only register is ignored without ``reg_err``. Key words
  read as 0 without ``reg_err``. Only an address that the register table
  does not list, including an unaligned one, gives ``reg_err``.
* The staged low word of the nonce stays after a load, so a write of
  NONCE_HI alone reuses it. The counter reads 0 until it is loaded.
  ``rst_n`` clears the staged word and STATUS bit 8.
* The record of written key words starts over when the slot becomes valid,
  so after a change of one word the host writes each of the other three
  words once. Any further key write clears the slot again.
* A reset of the ``clk`` domain drops statuses and output beats that have not
  been accepted.
* A page-in beat for a page that already has all its input is dropped and
  counted.
* A reload's ``page_out_last`` is on plaintext beat 255, which can leave
  before the tag beat has arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two evicts or reloads of one page outstanding together
     - the later one gets SLOT_LOCKED, the earlier one is unaffected
   * - commands for different pages of one line
     - independent, each takes its own lock; a second miss on a line that is already being fetched waits for that fill
   * - misses on two lines of one set, or more lines than a set holds
     - the set's least recently used way is replaced. A dirty victim goes to the write-back buffer, and its write-back and the read of the new line reach the slot-line port in either order
   * - a reload that misses on a line that is being written back
     - served from the write-back buffer, never from memory's older copy
   * - a command for a page whose earlier command has sent its last output beat but not yet its final status
     - SLOT_LOCKED when accepted at or before edge R − 2, otherwise processed with the slot that the earlier command's update left (see Lock release)
   * - two commands with the same request ID outstanding
     - the later one gets MALFORMED
   * - commands for two lanes
     - dispatch is in acceptance order, to the lowest-numbered free lane; which lane a page gets is visible only in STARTED
   * - page-in beats for several pages
     - each lane takes its beats in order; beats of different pages may be interleaved in any order
   * - several lanes with output beats
     - round-robin by lane; beats of one page stay in order
   * - several statuses ready together
     - order is free, except as Status gives
   * - key slot written while a page using it is in flight
     - the page keeps the key that it copied at dispatch
   * - key slot being written when an evict or reload is dispatched
     - KEY_INVALID until the slot is valid again (see Register port)
   * - nonce counter loaded while evictions are in flight
     - nonces already issued stand; the next dispatch takes the new value
   * - a flush and commands before or after it
     - the flush waits for all earlier commands; no command is accepted until its DONE
   * - a slot update of a page whose line is waiting to be written back
     - written into the write-back buffer, so memory receives the new version
   * - a register access and a reset of either domain
     - see Resets

Lock release
------------

A command's lock is released at the edge R at which its slot update is
written. Let L be the edge that accepts the command's last output beat,
and F the first edge at which ``status_valid`` is high with its final
status. Then L + 8 ≤ R ≤ F − 5. R is exactly L + 8 when no other command
is outstanding and the lane finished the page before L, as it has when
``page_out_ready`` holds the last beat back for 40 cycles after the
page's last input beat. R is later when the lane is still checking a
reload's tag, or when lookups, fills or other updates occupy the slot
cache.

A later evict or reload of the page that is accepted at edge A gets
SLOT_LOCKED if A ≤ R − 2. If A ≥ R − 1 it reads the slot as the update
left it, so a reload behind a matching reload gets NO_VERSION and a reload
behind an eviction decrypts with that eviction's nonce. A command accepted
at or before L + 6 is therefore always locked out, and one accepted at or
after F − 6 never is.

Page data
---------

A page is 4,096 bytes sent as 256 beats. Beat k carries bytes 16k to 16k+15,
with byte 16k in bits 127:120. The 16-byte tag is sent the same way, byte 0
in bits 127:120.

.. list-table::
   :header-rows: 1

   * - command
     - page_in beats
     - page_out beats
   * - evict
     - 256 plaintext
     - 256 ciphertext, then the tag with ``page_out_last``
   * - reload
     - 256 ciphertext, then the expected tag
     - 256 plaintext, the last with ``page_out_last``

Encryption is AES-128 in Galois/Counter Mode with no additional
authenticated data. The IV is the page frame number (4 bytes, most
significant first) followed by the nonce (8 bytes, most significant first),
so J0 is the IV followed by the 32-bit counter 1, and the data blocks use
counters 2 to 257. The key is the key slot's 16 bytes, byte 0 from bits
31:24 of key word 0.

Page-in beats may be sent once the command's STARTED status is valid at the
status port, whether or not it has been accepted. A beat is steered to the
lane whose current job has the beat's request ID and still expects input.
Any other beat is accepted, dropped and counted in DROPPED_BEATS. A beat is
counted when it reaches the head of the channel, so one behind a beat that
waits for a full lane is counted after that beat has gone. Each lane holds
two beats, so a beat for a lane whose buffer is full holds up the channel
for every lane until that lane takes one (about 10 cycles within a page,
and up to about 30 at the start of the lane's next page). A requester
should therefore interleave the pages that the lanes are running beat by
beat. Output beats of one page come in order, and the lanes are served round
robin.

A host must not make ``page_out_ready`` wait for ``cmd_ready``, for a status
or for the acceptance of its own page-in beats, because SLOT_LOCKED and
NO_VERSION wait for the command's turn for dispatch and can wait behind
pages that are still being output, and because a lane whose output is held
back stops taking input after 9 beats of a page. A host that writes a whole
page before it reads the result therefore waits for ever.

Slot-line port
--------------

The slot versions live in memory, eight 64-bit slots to a 64-byte line.
Beat b of a line carries slots 2b (bits 63:0) and 2b+1 (bits 127:64). Memory
that was never written holds zero.

A read request is a single beat with ``slot_line_req_write`` 0, beat 0,
``slot_line_req_last`` 1 and data 0. Memory answers it with the line's four
fill beats in order, beats 0 to 3, each with the line address. A write-back is four
beats with ``slot_line_req_write`` 1, one address, beat numbers 0 to 3 and
``slot_line_req_last`` on beat 3. Memory must meet these rules:

* It commits a write-back only when it accepts its beat 3, with all four
  beats from one burst.
* It discards an unfinished write-back when it accepts a beat 0 or a read
  request, so a burst cut by a reset is never committed in part.
* It answers a read of a line after every earlier accepted write-back of that
  line.
* It discards a read that it accepted before a reset of the ``clk`` domain
  and has not yet answered in full. The port carries no request tag, so the
  block cannot tell such an answer from the answer to its own later read of
  the line, which may be newer.

The block has at most one read outstanding. It drops fill beats until
beat 0 of a line that it is waiting for, then takes beats 1 to 3 of that
line in order, and drops a line that it is no longer waiting for, so beats
still owed from before a reset are never installed. ``slot_line_fill_ready``
may be low for some cycles while a fill is installed.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``, the requester
lowers ``reg_req``, and the block lowers ``reg_ack``. ``reg_req`` may rise
again only after ``reg_ack`` is low. An access takes about 6 ``cfg_clk``
cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ID
     - read
     - 0x45505601
   * - 0x04
     - STATUS
     - read, write 1 to clear bit 8
     - bit 0 nonce loaded, bits 7:4 key slot valid, bit 8 nonce write refused (sticky), bit 9 tag clear finished
   * - 0x08
     - NONCE_LO
     - read and write
     - write: stages bits 31:0 of a new counter value; read: bits 31:0 of the counter
   * - 0x0C
     - NONCE_HI
     - read and write
     - write: loads the counter with this word and the staged low word; read: bits 63:32 of the counter
   * - 0x10
     - DROPPED_BEATS
     - read, any write clears
     - page-in beats dropped, saturating at 0xFFFFFFFF
   * - 0x40 + 16s + 4w
     - KEY s, word w
     - write only, reads 0
     - key slot s (0 to 3), word w (0 to 3); word 0 holds key bytes 0 to 3

The counter holds the next nonce that an eviction takes. A load is refused,
the counter kept and STATUS bit 8 set, when the new value is zero or, once
the counter is loaded, not above the counter's present value. An eviction
dispatched with the counter at all ones gets NONCE_EXHAUSTED, so zero and
all ones are never issued.

Any write of a key word clears the slot's valid bit. The valid bit is set
again once each of the four words has been written since reset or since the
slot was last valid, so a key is never used in part. Keys are write-only.
An access to an address that the table does not list completes with
``reg_err`` and no effect.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and are
synchronized in their own domains. Each must be held low for at least
4 ``cfg_clk`` periods (40 ns) with both clocks running. They may be asserted
at any time, alone or together.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - clears every command, lane and lock, the miss queue, the nonce counter (not loaded), the key slots (not valid) and DROPPED_BEATS. Valid and dirty bits of the slot cache are cleared by the tag clear, so the nonces of lines not yet written back are lost: a host asserts ``rst_n`` only after a flush with nothing outstanding. A write-back burst cut by the reset is discarded by memory, and fill beats owed from before the reset are dropped. The register port stays in reset with its domain.
   * - ``cfg_rst_n`` alone
     - clears the ``cfg_clk`` side of the register port. An access in progress is abandoned, and if its request had already crossed, its write may or may not have taken effect. Registers in the ``clk`` domain keep their values.
   * - both
     - both of the above

Reset timing is counted in rising edges of each domain's own clock at the
pins. After a pin falls, edge 1 is the first rising edge after it. After a
pin rises, edge 1 is the first rising edge at or after it. The counts below
are exact for a reset edge that comes at least 250 ps away from every rising
edge of its clock.

Closer to a clock edge, a reset edge can be seen one clock edge early or
late. The pin reaches the synchronizer, and through its clear the
registered copy of the reset, without passing the clock tree, while the
clock reaches those registers later than its pin. A reset edge that comes
t ps after a rising clock edge (t negative before it) is seen at that clock
edge when t lies below the band in the table, at the next edge when t lies
above it, and at either edge inside it. The bands are measured on the final
layout at the slow and fast corners with ``make reset-window`` (clean_9),
which fails when a band reaches past 250 ps on either side.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - band (ps)
     - near the clock edge
   * - ``rst_n``
     - fall
     - 13.1 to 108.9
     - a fall up to 13.1 ps after it is seen at it, one edge earlier than the count
   * - ``rst_n``
     - rise
     - 114.2 to 240.2
     - a rise up to 114.2 ps after it is seen at it, one edge earlier than the count
   * - ``cfg_rst_n``
     - fall
     - -219.4 to -68.2
     - a fall less than 68.2 ps before it is seen at the next, one edge later than the count
   * - ``cfg_rst_n``
     - rise
     - -37.7 to 1.3
     - a rise less than 37.7 ps before it can be seen at the next, one edge later than the count

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` domain, after ``rst_n``
     - ``cfg_clk`` side, after ``cfg_rst_n``
   * - reset takes effect
     - edge 2 after the fall
     - edge 2 after the fall
   * - no transfer
     - from edge 3 after the fall to edge 4 after the rise, ``cmd_ready``, ``page_in_ready``, ``slot_line_fill_ready``, ``status_valid``, ``page_out_valid`` and ``slot_line_req_valid`` are low
     - from edge 3 after the fall to edge 4 after the rise, ``reg_ack`` is low
   * - first transfer
     - ``page_in_ready`` and ``slot_line_fill_ready`` rise at edge 4 after the rise, so a beat offered from the rise is taken at edge 5 and dropped, since no job or read waits for it. ``cmd_ready`` rises at edge 134, when the tag clear has finished, so a command is taken at edge 135 at the earliest. The three valids stay low until a command gives them something to send.
     - ``reg_req`` is first sampled at edge 4 after the rise, so a request raised at the rise or later completes as any other access, unless the ``clk`` domain's reset refuses it

A transfer completed at any edge up to the one at which the reset takes
effect is lost with the rest of the domain's state.

The ``cfg_clk`` side sees the ``clk`` domain's reset through a
synchronizer, from its second edge after ``clk`` edge 2 following the fall
of ``rst_n`` up to, but not including, its second edge after ``clk`` edge 4
following the rise. An access whose ``reg_req`` is first sampled at one of
those edges, or that is still waiting for its acknowledge when they begin,
completes with ``reg_err`` and no effect, so an access never hangs on a
reset of ``clk`` alone. An access whose acknowledge is seen at the first of
those edges completes normally, with the data and effect from before the
reset. The ``clk`` side acts only on a request that rose after its own reset
ended, and the ``cfg_clk`` side raises ``reg_ack`` only for an acknowledge
that the ``clk`` side gave after its reset, so an access is neither
completed with cleared data nor repeated across a reset of one side. A load
of NONCE_HI cut by ``cfg_rst_n`` alone therefore lands once or not at all.

Test
----

``test_mode`` bypasses the reset synchronizers, so that scan controls the
synchronized resets, and ``scan_en`` is the test enable of every clock gate.
Each SRAM's chip enable is held low while ``scan_en`` is 1. Every flip-flop
except the synchronizer stages is on a scan chain. Chains never mix clock
domains or cross a partition edge.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 0, 1
     - ``u_lane0``
     - ``clk``
   * - 2, 3
     - ``u_lane1``
     - ``clk``
   * - 4, 5
     - ``u_lane2``
     - ``clk``
   * - 6, 7
     - ``u_lane3``
     - ``clk``
   * - 8, 9
     - ``u_slot_cache``
     - ``clk``
   * - 10 to 14
     - ``epv_top``
     - ``clk``
   * - 15
     - ``epv_top``
     - ``cfg_clk``

Performance figures
-------------------

The workload keeps all four lanes busy with evictions and reloads whose
slots hit, with every output ready. Page-in beats are interleaved across the
pages that the lanes are running, and a page queued behind another in its
lane gets its beats once the page ahead has sent its last output beat. The
figures are taken from it as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - target
   * - ``throughput_gbps``
     - 32,768 bits times the number of DONE statuses after the fifth, over the time in ns from the fifth DONE to the last
     - at least 50.4
   * - ``block_cycles``
     - mean over the pages that finish after the fifth DONE of (cycle of output beat 255 less cycle of output beat 0) / 255
     - at most 10
   * - ``slot_hit_cycles``
     - for an evict or reload whose line is cached, accepted with nothing else outstanding and every lane free: the number of ``clk`` edges from the edge that accepts the command to the first edge at which its STARTED status is valid. The lane's job register takes the job at that same edge.
     - at most 8
