Top, fifth route
================

epv_top from top_route_4's placement (same RTL 6a9739f, outline, partition
views and constraints), with the far-spread clock gates split before the
tree, slew repair at global route, one ECO round and threshold swaps (flow
variant tree12, then copied to the base variant). Timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with
5% derates, 30 ps setup and 8 ps hold uncertainty. Tree and routes ran on 8
threads.

.. image:: top_route_5.png

Cause
-----

In top_route_4 the top's own registers were clocked from 469 to 632 ps at
the slow corner, flat insertion was 632.4 ps and flat skew 163.5 ps. The
path reports of the sign-off run showed single leaf wires of 105.8 ps
(320 ps of slew at ``u_page_in_steering.u_head.q[131]``) and a page-out
output register 95 ps after its group. The tree database showed why: the
page-in head's gate drove 144 registers from x = 83 to 306 um and y = 2 to
74 um, partly in the band between the lane rows and partly under the slot
cache. The tree builder laid one H-tree over that region, its branch points
fell over the lanes, and they were moved off the lanes to the nearest edge:
all four of the head's leaf buffers stood at x = 203.3 um, 100 um from their
registers. Seven more gates had the same spread (the tree log's sink
regions: page-in second 158 by 51 um, dispatch job 123 by 21 um, page-out
output 108 by 53 um).

What changed
------------

* ``flow/epv_top/split_gates.tcl`` (before the tree): a gate's registers are
  split at the widest gap along the longer side of their extent while it is
  over 40 um, the gap over 10 um and each part keeps eight registers (a gap
  over 40 um splits off as few as two). Each part gets its own copy of the
  gate, placed at the register nearest the part's centre::

      [INFO FLW-0986] clock: 8 gates split into channel groups, 10 copies: ... u_dispatch_unit.u_job.u_gate.u_icg (161+64),
      u_page_in_steering.u_head.u_gate.u_icg (110+34), u_page_in_steering.u_lane_data.u_gate.u_icg (94+25+9),
      u_page_in_steering.u_second.u_gate.u_icg (110+26+8), ... u_page_out_arbiter.u_output.u_gate.u_icg (144+4)

* Slew repair at the top's global route, ahead of setup and hold (the top
  had none; 278 pins were over the limit in top_route_4).
* One ECO round and the threshold swaps at the end of the route step
  (runs/eco_split_1.rst).

The tree (placement parasitics, the tool's own lines)
-----------------------------------------------------

=========================  ==============  ===================
figure                     top_route_4     this run (tree12)
=========================  ==============  ===================
top registers, slow        469.3-604.5 ps  454.7-535.3 ps
flat insertion, slow       604.5 ps        535.3 ps
flat skew, slow / fast     135.2 / 103.0   87.5 / 54.1 ps
tree's hold buffers        2,992           999
setup after the tree       -69.8 ps        -5.0 ps
=========================  ==============  ===================

A first trial with the two-register rule left out (tree11) split seven
gates and gave 577.5 ps and 113.3 ps; the four page-out output registers
beside their pins, 100 um from the rest, were then 105 ps after their
group's mean.

Route
-----

Global route: no overflow on any layer; after slew, setup and hold repair
setup 0.0 ps and hold +1.9 ps (758 hold buffers) on its parasitics. Detailed
route: 10,781, 1,584, 982, 37 and 0 markers in five passes (67 minutes).

On the flow's extraction the route read setup -5.7 ps, hold -21.3 ps (tns
-11,918 ps) and 88 slew pins. The ECO round (10 ps setup and 10% slew
margin)::

    [INFO FLW-0960] eco before: setup -5.7 ps (tns -8.7), hold -21.3 ps (tns -11918.0), 88 slew and 0 capacitance violations
    [INFO FLW-0972] eco: HB4xp67 inserted between net38 and the cfg_clk reset synchronizer
    [INFO RSZ-0038] Inserted 53 buffers in 141 nets.
    [INFO RSZ-0032] Inserted 760 hold buffers.
    [INFO FLW-0961] eco: 814 cells added, 74 resized, 1606 nets with new pins
    [INFO FLW-0962] eco: 25728 wires taken out for the detailed route

Its detailed route: 11,456, 1,625, 1,058, 26, 1, 1 and 0 markers in seven
passes (58 minutes). The threshold swaps took 14 slew pins to 2::

    [INFO FLW-0968] eco vt: 11 drivers swapped; 2 pins over the slew limit after

Result
------

``make top-report TOP_STAGE=6_final`` (flow's extraction)::

    corner slow: setup wns -0.7 ps, tns -0.7 ps, hold wns 18.1 ps, tns 0.0 ps
    corner fast: setup wns 219.7 ps, tns 0.0 ps, hold wns 6.5 ps, tns 0.0 ps
    instances 76928
    clock slow: register arrival mean 498.0 ps, min 452.4 ps, max 539.0 ps
    clock fast: register arrival mean 310.3 ps, min 281.8 ps, max 333.1 ps

The top's own registers now span 86.6 ps at the slow corner (153.9 ps in
top_route_4). Hold is met at every corner, and the shift-mode removal miss
of top_route_4 is gone (the HB4xp67 ahead of the cfg_clk synchronizer).

What is left, each with its cause:

* setup -1.1 ps in the sign-off run (-0.7 ps on the flow's extraction) on one
  endpoint, ``page_in_data[115]`` to the page-in head: the ECO's hold repair
  put an HB4xp67 at a page-in pin ahead of its input buffer, where it drives
  a long wire (the worst such, on ``page_in_data[99]``, took 242 ps);
* two slew pins on the ``test_mode`` net (395 ps against 320 ps): the pin
  drives eight loads across the die with no repeater, since the port
  buffering and every slew repair skip a pin held by case analysis;
The first sign-off run on this database (``signoff run signoff/epv_top.toml
-j 8 --record``, stopped before its DRC and mutants had finished) passed
placement, grid, size, design, structure, parasitics, corners, equivalence,
constraints, clocks, exceptions, SDC, crossings, bench, macros, power,
coverage, IR, gate-level simulation and RTL. It failed routing (3,220
corner-spacing rules on M2 to M6) and LVS (three 6 nm wire ends missing from
the GDS). Both came from the threshold swaps: they were made in the session
that had extracted the route, and the database written from it had lost the
detailed router's patch shapes (the extractor re-encodes every wire). The
swaps are now found in one session and made in another with no extraction.
Made again that way on the route before them, the final DEF holds 48,414
patch rectangles, the GDS needs no added wire end, and the sign-off routing
and LVS checks pass (``signoff run signoff/epv_top.toml --only routing,lvs``:
6 of 6 and 7 of 7 items). The top's whole sign-off run on this database is
not finished at this landing.

A second ECO round on this database (variant tree12b) lifts the case
analysis on ``test_mode`` for its slew repair; it was not finished at this
landing.
