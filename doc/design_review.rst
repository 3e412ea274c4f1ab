Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case as it was
shown, its severity, the change to the plan or the reason for none, its
state and the test or run that covers it.

A row is closed when its change is in the design and the covering test or
run has passed. It is closed as an estimate when that evidence rests only on
estimated figures (the SRAMs' typical-only views, placement parasitics or
the synthesized netlist). An open row still misses its target and stands in
the sign-off pending list (``signoff/pending``) with its figure.

Bench runs are named as in ``BENCH_RUNS`` of ``mk/bench.mk``. The first
twelve pass in the sign-off ``bench`` check of the whole run at every level
(lane_route_2, slot_route_5, top_route_6, and the release run clean_3), and
on the synthesized and final netlists in its ``gatesim`` check. ``make
bench``, which CI runs on every landing, takes them all, and every run
passes. The project's scripts ran on the closed layouts, flat timing and
flat clock in flat_3 and the others in scripts_4, and on the release run's
databases in clean_3. Other runs are named by their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 9 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - state
     - covered by
   * - R1
     - The lane's root gate opened only while busy, so an idle lane never captured a job and the shared page-in channel stalled. A reset never reached an idle lane, and a tag beat held in the output skid buffer was never sent.
     - serious
     - Reset register, job register, input skid buffer and gate enable run on the ungated clock. The gate opens for reset, an announced job or a non-empty skid buffer.
     - closed
     - ``backpressure``, ``reset_traffic``, ``make four-state``
   * - R2
     - Two reloads on one line both missed, the second fill took the other way, and a later lookup hit the stale copy.
     - serious
     - Every miss is compared with the miss queue and the fill in progress, and a second miss on a pending line waits for that fill.
     - closed
     - ``make model``, ``misses``
   * - R3
     - The kit's 256x64 model ORs writes, so a cleared slot kept its old nonce and the next eviction stored the OR of two nonces.
     - serious
     - The project writes its own model of both macros, named in every configuration. Read data is used only in the cycle after the read.
     - closed
     - ``misses``
   * - R4
     - A victim's write-back was overtaken in memory by a read of the same line, which returned an older nonce and let a replayed page pass.
     - serious
     - A miss that matches the write-back buffer is served from it. Memory must answer a read after every earlier write of that line.
     - closed
     - ``make model``, ``misses``
   * - R5
     - A flush reported DONE while an eviction was still in flight, and a reset after both DONEs lost that eviction's nonce.
     - serious
     - The flush walk starts only after every earlier command's final status, and its DONE follows its last write-back beat.
     - closed
     - ``flush``
   * - R6
     - The tag SRAM is not reset, so ways read as valid and dirty after power-up or scan, and a miss wrote random lines over real slots.
     - serious
     - All 128 tag words are cleared after every ``rst_n`` before the first lookup. Chip enable is held low during shift.
     - closed
     - sign-off ``gatesim`` at ``slot_cache`` and ``epv_top`` (from random and all-ones SRAM contents), ``make four-state``
   * - R7
     - A reset in the middle of a fill let a new miss take the rest of the old line's beats, and a cut write-back left half a line in memory.
     - serious
     - Fill beats carry line address and beat number and are dropped until beat 0 of an awaited line. Memory commits a write-back only with its last beat.
     - closed
     - ``reset_traffic``
   * - R8
     - A reset of one side of the register crossing completed an access with cleared data, or let a request from before the reset be performed after it.
     - serious
     - Each side acts only on what the other side gave after its own reset ended, and each reset lasts at least 4 ``cfg_clk`` periods.
     - closed
     - ``reset_traffic``, ``reset_regport``
   * - R9
     - A slot cache region of 93 by 108 um left too little area for its cells and hold buffers.
     - serious
     - The region is sized from its macros, halos, channels and cells at 52%, 93 by 124 um, and the strip shrinks to 12 um.
     - closed
     - ``make floorplan-figures`` (scripts_4) and slot_route_5, on the slot cache's final region of 93 by 135 um (R22)
   * - R10
     - A partition clock budget of 150 ps was not reachable, and with the top's share the far flops of lane 2 exceeded the insertion limit.
     - minor
     - About 250 ps for each partition and for the top, with LVT clock buffers and gates and the near branches padded.
     - open. On the layout handed off (clean_9) the latest register, one of the slot cache's line request beat registers, is 597.4 ps at the slow corner, 2.4 ps over 595 ps; the skew is 86.2 ps, within 100 ps. The latest register was 568.1 ps on the closed layouts (flat_3), 600.6 ps in the release run (clean_3, below under R25), 620.5 ps in clean_8 and 598.2 ps in bounds_1. This stands in the sign-off pending list (``signoff/pending``).
     - ``make clock-flat`` (flat_3, clean_3, bounds_1, clean_9)
   * - R11
     - Dispatch and return registers at the band's east end made a lane budget about 65 ps optimistic against flat timing.
     - minor
     - Those registers sit in the middle of the band, and budgets are written from placed registers and measured distances.
     - closed in clean_9. The lanes' output hold budgets assume a capture at the lane's mean arrival, and they were up to 107.8 ps more optimistic alone than flat (flat_3) and up to 90.5 ps in the release run (clean_3). The lanes' budgets are now corrected from clean_3's flat timing: each output holds its value 85 ps past the mean arrival (60 ps in shift mode), ``rst_n`` 690 ps and ``scan_in`` 640 ps (Port budgets, Cipher lane). In their first whole run (clean_5) the lane passed its flow; the top's placement with the new partition views fell to -135 ps and its flow stopped at the global route, so flat timing was not measured. The lane met the 85 ps output hold budget with delay that lengthened its clock-to-output arcs by up to 245 ps at the slow corner, and the top's timing-driven placement follows those arcs (clean_5's record, trial top_views_1): the hold belongs at the top's capture side. The output budgets are now held below each partition's own fastest output (lane 30 ps, 10 ps in shift mode; Port budgets, Cipher lane), so that neither partition delays its outputs. In clean_8 the lanes' output hold checks alone were still up to 100.9 ps more optimistic than flat (``u_lane0/out_last``), and flat hold missed there by 4.51 ps at the fast corner, since the top's hold repair timed each lane output by its view's one clock-to-output arc, that of the latest path (251 ps at ``out_last``, fast corner, against 214 ps by the earliest). The top's boundary ECO (``make top-eco-bounds``, first tried as bounds_1, part of the top's flow since) closes against bounded views at four corners: each arc on its earliest path and moved earlier by the partition's own hold slack over 15 ps, and later by its own setup slack over 15 ps. The top then holds every lane output at its capture side: in clean_9 flat hold is met at both corners in both modes (+3.67 ps slow, +7.70 ps fast) and no partition check stands more than 20 ps above flat (the lanes' at most 19.4 ps, ``u_lane2`` ``in_valid`` hold in shift mode at the fast corner).
     - ``make flat-timing`` (flat_3, clean_3, bounds_1, clean_9)
   * - R12
     - The drop along a partition's M5 straps was counted by neither level, and the SRAM clocks drew energy on every edge.
     - minor
     - Partitions are fed where the top's vias land, the top's M8 straps over partitions are at most 20 um apart, and each SRAM clock is gated by its chip enable.
     - closed, estimate
     - ``make ir-hier`` (scripts_4) and sign-off ``ir`` at every level, at the whole runs' workload power with the SRAMs' typical energy
   * - R13
     - The top's single ``clk`` chain held about 4,400 flops against about 900 in every other chain.
     - minor
     - The top has five ``clk`` chains and one ``cfg_clk`` chain, 16 in all.
     - closed
     - ``make scan-shift`` (scripts_4)
   * - R14
     - A write-back cut by ``rst_n`` misaligned the next write-back in a controller that counts beats.
     - serious
     - Every write-back beat carries its beat number, and memory discards an unfinished burst when it accepts a beat 0 or a read (Interface, Slot-line port).
     - closed
     - ``reset_traffic``
   * - R15
     - A register access that met a reset of ``clk`` alone never completed.
     - serious
     - The ``cfg_clk`` side sees the ``clk`` reset through a synchronizer and completes a waiting or interrupted access with ``reg_err`` (Interface, Resets).
     - closed
     - ``reset_regport``
   * - R16
     - A partly written key could encrypt a page that could never be reloaded.
     - serious
     - Any key word write clears the slot's valid bit, which is set again only once each of the four words has been written since the slot was last valid. The nonce counter is loaded in one step from a staged low word (Interface, Register port).
     - closed
     - ``regport``
   * - R17
     - Dispatch only to idle lanes missed 50.4 Gb/s by a few cycles.
     - serious
     - The lane takes its next job from the job register during the hash tail and computes the next H and E(J0) meanwhile (Partition interfaces, Cipher lane).
     - closed
     - ``workload``

Protocol model findings
-----------------------

The Murphi models found the cases below. The decisions that their writing
required, and the bench case made from each counterexample, are in the
protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 9 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - state
     - covered by
   * - R18
     - A read that memory accepted before a reset of ``clk`` answered a miss issued after it, and the answer to that miss's own read later filled another miss with data older than a write-back in between.
     - serious
     - Memory discards a read owed across a reset of the ``clk`` domain (Interface, Slot-line port). The block cannot tell such an answer from its own, since the port carries no request tag.
     - closed
     - ``protocol_one_way`` of ``make model`` with owed reads off, ``reset_traffic``
   * - R19
     - A miss with a dirty victim waited for the write-back buffer in the cycle that the buffer left, and was never woken.
     - serious
     - Such an entry is made pending at once.
     - closed
     - ``pipeline_two_sets`` of ``make model``, ``make slot-unit``
   * - R20
     - Memory may interleave the fill beats of two lines, but the serializer collects one line at a time and dropped the other, so its miss waited for ever.
     - serious
     - The block keeps at most one read outstanding (Interface, Slot-line port).
     - closed
     - ``misses``

Review of the first layout pass
-------------------------------

The slot cache's second floorplan, the lane's minimum input delay, the top's
clock tree and the first flat timing were reviewed in the same way, by
working the placed and clock-tree databases through. Rows that are still
open stand in the sign-off pending list with their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 9 16

   * - case
     - failing case
     - severity
     - fix or reason for none
     - state
     - covered by
   * - R21
     - In the slot cache with a logic band between two SRAM rows, the north row's read and write data (512 nets) must cross the south row, where M2 and M4 are blocked. Of 2,481 global-route overflows, 973 lie in tiles with no horizontal capacity, which no route on M1 to M5 can build.
     - serious
     - Fixed. The line ports carry beats (R28) and the slots stand by beat half, even slots on the west channel and odd slots on the east, with the tag SRAM at the band's east end, so no net crosses an SRAM sideways. Global route has no overflow at placement (418 before, slot_arrange_3) or after the tree (895 before, slot_route_3). Detailed routing left 21 markers in slot_route_3, all where a net came down from M5 over an SRAM just inside its pin edge and ran on M4 through the SRAM's supply stripe; with M5 obstructed along each pin edge, it ends with none after seven passes (slot_route_4).
     - closed
     - slot_arrange_3, slot_route_3, slot_route_4, and sign-off ``routing`` and ``drc`` at ``slot_cache`` (slot_route_5)
   * - R22
     - With the 135 um slot cache the die kept its height, and the strip under the slot cache fell from 23.4 to 12.3 um: 981 um² of rows for the serializer's 1,169 um² of cells.
     - serious
     - The strip is sized from what it holds (20 um of rows), and the die is as tall as the strip, the slot cache and the north margin: 310.122 by 162 um (aspect 1.91), band 34.2 um.
     - closed
     - ``flow/epv_top/floorplan.py``, ``make floorplan-figures`` (scripts_4), top_route_6
   * - R23
     - The lane's 15 ps minimum input delay assumed a repeater after every top register and at most 20 ps of early clock. As built, lane inputs are driven by an inverter straight from the flop (34 ps at the fast corner), and the top's earliest register is 27 ps ahead of its mean, which leaves 7 ps.
     - serious
     - On the routed top, ``in_valid`` of lanes 0 and 2 changes 12.9 ps after the lane's mean clock, under the 15 ps budget, while hold against the routed lane's view keeps at least 20.6 ps at every lane input (top_route_2). The budget holds through the view's hold times, not as a minimum delay, and flat timing confirms it: ``in_valid`` of lane 0 keeps +12.6 ps of hold flat against +11.8 ps alone at the fast corner (flat_2).
     - closed
     - ``make flat-timing`` at the fast corner in both modes (flat_3), where no lane input's hold is among the checks over 20 ps, and sign-off ``slack`` at ``epv_top`` against the routed lane's view (top_route_6)
   * - R24
     - The top's tree was balanced against partition views written before the partitions had trees, so the lanes' and slot cache's registers reach 663 to 813 ps, against 595 ps, and skew is 431 ps.
     - serious
     - The top's tree step stops with an error (FLW-0981) on a view without clock tree arcs, and balances each branch to the insertion that the partition's view gives at both corners. The views come from the lane's routed database and the slot cache's tree database.
     - closed
     - ``make clock-flat`` at both corners (flat_3)
   * - R25
     - Even balanced to views with trees, the lane trunk (272 ps) and the slot cache's tree (360 ps mean, 107 ps spread behind one pin) put the latest register at 587 to 599 ps before the 5% derate.
     - serious
     - The slot cache's tree is rebuilt as the lane's was, with its SRAM clock pins held off the tree and the root split into seven regions: 226.5 ps mean at the slow corner (212.9 to 265.3 ps). The routed lane gives 253.4 ps. With the channels no longer full the routed tree stays closer to the built one: 226.5 ps mean and 208.4 to 308.8 ps at the slow corner on the flow's extraction (slot_route_3), against 425 ps for the latest register before. The fill line's gates, whose registers stood on both sides of an SRAM column, are now cloned one a side, and the routed tree gives 215.5 ps mean and 200.3 to 245.5 ps (slot_route_4). The top's own spread came from clock gates whose registers stood in channels up to 165 um apart: the tree builder's branch points fell over the lanes and were moved off them, up to 100 um from their registers. Such gates are now split before the tree, one gate a channel group (eight gates, ten copies), and the routed top's registers span 452.4 to 539.0 ps (439.2 to 593.1 ps in top_route_4). Flat insertion is 574.1 ps at the slow corner (632.4 ps before) and flat skew 129.7 ps slow and 76.5 ps fast (top_route_5, slot_route_5). The slow skew that was left, set by the slot cache's SRAM clock pins at 444.4 to 454.2 ps, which its tree hangs ahead of its registers, is closed by a pad of a BUFx2 and a BUFx4 LVT ahead of the slot cache's clock pin (+49.9 ps slow, +27.2 ps fast), an edit of the top's third ECO round: flat insertion 568.1 ps, flat skew 94.4 ps slow and 63.8 ps fast (top_route_6, flat_3).
     - closed on the closed layouts; open in the release run (clean_3): flat insertion 600.6 ps and skew 119.5 ps at the slow corner (85.8 ps fast). The latest sinks are the slot cache's write-back words under its south region, whose buffer the root's one net across the block reaches late after the route (runs/slot_clock_1.rst has the cause and a tree stage that gives each regional buffer a driver of its own)
     - ``make clock-flat`` at both corners (flat_3, clean_3)
   * - R26
     - The slot cache's lookup budget of 200 ps is 204 ps more optimistic than flat timing, since the top's lookup register drives 17 loads before the pin (389 ps). The scan pins' budgets leave out about 290 ps of top wiring.
     - minor
     - Budgets from the placed top: lookup 450 ps, ``rst_n`` 400 ps, scan 700 ps in ``func`` and 4,300 ps in ``shift``.
     - closed in clean_9. On the closed layouts (flat_3) flat setup and hold are met, but 263 checks at the slow corner are still more than 20 ps more optimistic alone than flat; in the release run (clean_3) 488, 454, 448 and 327 (func slow, func fast, shift slow, shift fast), up to 249.9 ps at the slot cache's line requests. Most lie at the lanes' output hold budgets, which assume a capture at the lane's mean arrival, and at the slot cache's line-request, fill and lookup budgets, and three at the lanes' ``rst_n`` and ``scan_in``. Every such budget is now corrected from clean_3's flat timing (Port budgets; the slot cache's line requests 450 ps, fills 210 ps, lookup 490 ps, responses 720 ps, outputs held 50 ps past the mean arrival, now 30 ps, below the slot cache's own fastest output, after clean_5). In their first whole run (clean_5) the slot cache took them at -26.2 ps of hold before its ECO round, which slot_eco_5 repaired to +1.2 ps on the flow's check; the top stopped at its global route, so flat timing was not measured. With the top's boundary ECO (under R11), whose top clocks the slot cache's clock pin 28 ps earlier, the lookup budget is 530 ps and the shift-mode ``scan_in`` budget 4,340 ps (from bounds_1), and the ``rst_n`` budget 560 ps (from clean_9, where the top's reset buffers deliver it 144.2 ps after 400 ps). In clean_9 no partition check then stands more than 20 ps above flat (the slot cache's at most 16.5 ps, ``fill_data[127]`` setup at the slow corner).
     - ``make flat-timing`` (flat_1 found it, flat_3, clean_3, bounds_1, clean_9)
   * - R27
     - The reset synchronizer clears at once, but its registered copy does not, so a pin that falls less than about 100 ps before an edge takes effect one edge later than the interface stated.
     - minor
     - The interface gives, for each reset pin and edge, the band around a clock edge in which the reset edge can be seen one clock edge early or late, measured on the final layout at both corners, and states the count as exact for reset edges 250 ps or more from a clock edge (Interface, Resets). The first rule (150 ps before an edge, from the synthesized netlist) left out the clock tree, whose latency makes ``rst_n`` edges up to 243.1 ps after a ``clk`` edge count at that edge, and the HB4xp67 that the top's ECO puts ahead of the ``cfg_clk`` synchronizer, which widens the late band of ``cfg_rst_n`` to 188.3 ps.
     - closed in clean_9, whose latest band ends 240.2 ps after a ``clk`` edge (a rise of ``rst_n`` at the slow corner); clean_8's reached 253.4 ps, and the boundary ECO's buffer ahead of the ``clk`` synchronizer's first reset pin brought it within 250 ps.
     - ``make reset-window`` (RESET-WINDOW PASS on top_route_6, resets_1, on bounds_1 and on the layout handed off, clean_9; RESET-WINDOW FAIL on clean_8), which fails when a band passes 250 ps; ``make bench-reset-gates`` on the synthesized netlist with ``rst_n`` falling 5, 50 and 500 ps and ``cfg_rst_n`` 5 and 50 ps before an edge (RESET-GATES PASS, resets_1); every reset run of the bench checks the ports from the stated edge (``reset_traffic``, ``reset_regport``, ``reset_minimum``, ``reset_handshake``)
   * - R28
     - Whole 512-bit lines each way put 1,087 line pins on the slot cache's 93 um south edge, about nine in ten of its tracks, and the fill and write-back buses climbed through the block. Global route left 895 overflows and detailed routing 6,153 markers after three passes (slot_route_2).
     - serious
     - The line ports carry 128-bit beats with a beat number (323 pins). The fill line register and the write-back buffer stay in the slot cache beside the SRAMs, the serializer keeps its two-entry request buffer and loses its line collector, and a line still fills in one write.
     - closed
     - ``make slot-unit`` with the line port checker, every run of ``make bench``, ``make model``, slot_arrange_3, sign-off ``routing`` at ``slot_cache`` (slot_route_5)
   * - R29
     - An update that matched the write-back buffer in the compare stage while the burst started would write its nonce in the data stage after beats 0 and 1 had left, and memory would keep the older slot.
     - serious
     - None needed in the plan. The burst does not start while an access to the buffer's line is in stages 2 to 4, and once beat 0 has left an access to that line waits in its lock entry and then misses. The rule is now stated in Partition interfaces.
     - closed
     - ``make slot-unit`` (a sweep of 19 lookups and 152 updates around the burst's credit), ``pipeline_one_way`` of ``make model``
   * - R30
     - A flush's last write-back is counted by the serializer only when its beat 3 arrives, so a DONE that followed ``flush_done`` at once could come before the burst reached memory.
     - serious
     - None needed. ``flush_done`` leaves the slot cache two cycles after beat 3, and the tracker waits one more cycle before its drain check, by which time the serializer counts the entry and stays busy until the port has accepted the last beat.
     - closed
     - ``flush``, ``make slot-unit`` (``flush_done`` against beat 3)
   * - R31
     - The interface asked memory only to send beat 0 first. Beats 0, 2, 1, 3 would leave the fill unfinished, and with the one outstanding read never answered every later miss would wait.
     - serious
     - Memory must send the four beats of a line in order (Interface, Slot-line port). The block drops beats out of order.
     - closed
     - every run of ``make bench``, whose memory model sends beats in order
   * - R32
     - A lookup that meets the leaving write-back buffer must wait, and the lookup port has no back-pressure.
     - minor
     - None needed. It waits in its own lock entry, one for each tracker entry, so nothing behind it is held.
     - closed
     - ``make slot-unit`` (sweep), ``conflicts``
   * - R33
     - If the serializer sent a read of line X ahead of the write-back of X that arrived before it, memory would answer with the older version.
     - serious
     - The serializer's entries leave in the order in which they arrived (Partition interfaces, Top).
     - closed
     - ``writeback``, ``misses``, ``make slot-unit`` (no line read before its write-back has left)
   * - R34
     - The plan listed the slot cache's clock pin on the west edge, while its floorplan puts it on the north edge above the back-to-back pair, so a pin check would fail on one of them.
     - minor
     - The Pins table gives the north edge with the reset, scan and test pins (8 pins, M5) and 184 pins on the west edge. The clock runs down on M5 over the pair to the tree's first buffer in the band.
     - closed
     - ``make pin-tables`` within ``make handoff`` of clean_1, PIN-TABLE PASS at all three levels
   * - R35
     - The slot cache's utilization does not reach 52%: with the tag SRAM in the band and the expected hold buffers it is about 44 to 47%, because the two SRAM rows and the band, not the cells, set its height.
     - minor
     - None. The slot cache is sized by its macros. A band 5 um lower would reach 52%, but the band carries every crossing between the channels and the tag SRAM, and the outline is fixed.
     - closed
     - ``make floorplan-figures`` (scripts_4)
   * - R36
     - Each channel's 6 um of rows takes the slot's fill and write-back registers beside the SRAM pins as well as the SRAM input hold buffers, which may pass 52% locally.
     - minor
     - None in the plan. The placer puts registers where their nets are, in the band at the channel mouths and in the strip as well as in the channels, and global route of the placed block has no overflow (slot_arrange_3).
     - closed
     - slot_arrange_3 (placement and global route), slot_route_5 (no router markers, sign-off ``routing`` at ``slot_cache``)
