Port budgets
============

Every partition port is registered inside its partition, and every top port
that drives a partition comes from a top register. A boundary path therefore
runs from a register on one side, through up to about 150 um of top wiring,
to a register on the other side, all within one ``clk`` period. The period is
split between the two sides by an input or output delay on each partition
port. The partition closes its own share on its own, and the top is held to
the rest.

Delays count from the mean clock arrival at the partition's registers, not
from the clock pin, so that the insertion delay of the partition's tree
is not charged to either side. Each SDC takes the reference from
``at_mean_arrival clk`` after the clock, case analysis and loads are set. Before
the tree is built this is the ideal clock, and after it a register near the
mean arrival at every corner.

Cipher lane
-----------

A boundary path of the lane has 1000 ps less 30 ps of setup uncertainty,
970 ps in all. The top's part of it is made up of the figures below, taken
from the slow-corner Liberty (SS, 0.63 V, 100 C) for an LVT scan flop and
repeater and from the extraction rules' M6 resistance and capacitance.

.. list-table:: Top's part of a lane input path (estimate)
   :header-rows: 1

   * - item
     - delay (ps)
   * - clock to output of the top's scan flop
     - 58
   * - repeater driving 150 um of M6 (27 fF)
     - 68
   * - 150 um of M6 wire, distributed RC (1.8 kohm, 26 fF)
     - 24
   * - 5% late derate on the above
     - 8
   * - skew between the top's register and the lane's mean arrival, at most
     - 100
   * - total
     - 258

The input budget is set at 600 ps, which leaves the top about 340 ps for
detours around the other partitions, extra repeaters and its own logic ahead
of the launching register. The lane then has 370 ps from the mean clock
arrival to the setup of its first register, which holds its port buffer, a
load enable and the register's setup of about 28 ps. The output budget is
the same split seen from the other side: the lane has 370 ps for clock to
output and its port buffer (about 100 ps), and the top has 600 ps for the
wire, its receiving repeater, its setup and the skew.

The minimum input delay is 15 ps for every input but ``scan_in``. Each of
these inputs leaves a top register through the repeater in front of the
pin, and the earliest it can change is set by the fast corner (FF, 0.77 V,
25 C), where that path is shortest. The top balances its branch to each
lane's clock pin against the lane's own insertion delay, as for the slot
cache, and its registers that drive lane inputs may then be clocked at most
20 ps ahead of the lane's mean arrival. The 20 ps is the specification's
allowance between a partition's own slack and the flat slack on a path
across its edge.

.. list-table:: Earliest change at a lane input (fast corner)
   :header-rows: 1

   * - item
     - delay (ps)
   * - clock to output of the fastest top scan flop (``SDFHx1``, SLVT, 0.72 fF)
     - 22.9
   * - repeater in front of the pin (``BUFx4``, LVT)
     - 15.5
   * - 5% early derate on the above
     - -1.9
   * - top register clocked ahead of the lane's mean arrival, at most
     - -20.0
   * - total
     - 16.5

The budget is rounded down to 15 ps. With 0 ps the lane repaired hold
against data that the top cannot deliver so early, which put 1,976 buffers
on its port inputs. ``scan_in`` comes straight from the top's pins and keeps
0 ps. Each output but ``scan_out`` must hold its value 30 ps past the
lane's mean arrival (a minimum output delay of -30 ps). The top captures
the outputs later than that (measured below), and holds the rest of the
difference on its side of the boundary.

The top must meet the matching budget: no lane input other than
``scan_in`` may change earlier than 15 ps after the lane's mean clock
arrival, at any corner. The top keeps the registers that drive lane inputs
within 20 ps ahead of that arrival and a repeater in front of each lane
input, or adds the missing delay on its side. On the buses that all four
lanes share (``job_key``, ``job_frame``, ``job_nonce`` and ``in_data``) a
delay ahead of the fan-out serves all four lanes. The top's hold check
against the lane's Liberty view covers this budget.

.. list-table:: Lane budgets against the mean clock arrival
   :header-rows: 1

   * - interface
     - ports
     - input max / min (ps)
     - output max / min (ps)
   * - reset
     - ``rst_n``
     - 690 / 15
     -
   * - job
     - ``job_announce``, ``job_valid``, ``job_decrypt``, ``job_key``,
       ``job_frame``, ``job_nonce``, ``job_taken``
     - 600 / 15
     - 600 / -30
   * - page input
     - ``in_valid``, ``in_data``, ``in_credit``
     - 600 / 15
     - 600 / -30
   * - page output and completion
     - ``out_valid``, ``out_data``, ``out_last``, ``out_credit``,
       ``done_valid``, ``done_tag_ok``
     - 600 / 15
     - 600 / -30
   * - scan
     - ``scan_in``, ``scan_out``
     - 640 / 0
     - 600 / 0

Inputs are driven by a ``BUFx4_ASAP7_75t_R``, the clock included, and
outputs carry 4 fF, the input of a repeater and 20 um of wire to it.

These budgets assume the longest wire of the plan. They are written again
from the placed source register and the measured distance of each port once
the top is placed, because the dispatch and lookup return registers in the
middle of the band are closer to some lanes than to others, and a budget
that is too generous for a short wire hides up to 65 ps of flat-timing
slack.

Measured against the routed top, the first budgets were too generous on
three counts, and the table above holds the corrected figures. In clean_3's
flat timing (the release run's databases, every mode at both corners):

- The top's registers that capture ``out_data``, ``out_last``,
  ``out_valid``, ``job_taken``, ``in_credit``, ``done_valid`` and
  ``done_tag_ok`` are clocked later than the lane's mean arrival by more
  than the top's wires and repeaters delay the data. With a minimum output
  delay of 0 ps the lane alone held up to 90.5 ps more than flat at the slow
  corner (``out_last``; 86.9 ps on ``out_data``) and up to 64.8 ps at the fast
  corner. clean_5 set the minimum to -85 ps, which the lane met with hold
  delay at its outputs: its clock-to-output arcs grew by 220 to 245 ps at
  the slow corner, and the top, placed against those views, read -135 ps
  of setup where clean_4's views gave +42.3 ps on the same floorplan (trial
  top_views_1). A lane output budget is therefore held below the lane's own
  fastest output: with none, that output (``out_data[100]``) has 43.3 ps of
  hold slack at the fast corner (clean_4), so the minimum is -30 ps, which
  the lane meets without delay cells. The rest of the measured difference,
  up to about 60 ps at the slow corner, is the top's to hold at its capture
  side. The top's boundary ECO holds it there: its hold repair times each
  lane output by the output's earliest path, earlier still by the lane's
  own hold slack over 15 ps, and its setup repair by the latest path, later
  by the lane's own setup slack over 15 ps (``make top-eco-bounds``). On
  clean_9 no lane output is more than 13.0 ps more optimistic alone than
  flat (``u_lane2`` ``out_data[95]``, hold in shift mode at the slow
  corner).
- ``rst_n`` reaches the lanes from the top's reset register across the band
  up to 78.5 ps later than 600 ps: the budget is 690 ps, against the lane's
  199.8 ps of slack alone on it.
- ``scan_in`` reaches the lanes from the top's north pins up to 46.3 ps
  later than 600 ps: 640 ps.

Before the correction, on the closed layouts (flat_3), the same outputs
were up to 107.8 ps optimistic.

Modes
-----

In the ``func`` mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In the ``shift`` mode the clock is 10 ns, both are held at 1, and
the budgets are 6000 ps, the same 60% of the period, with the same minimum
delays except at the outputs: there each output but ``scan_out`` holds its
value 10 ps past the mean arrival. clean_3's flat timing in this mode found
the lanes alone up to 75.0 ps optimistic (``out_last``, slow corner), but
this mode's hold uncertainty leaves the lane's fastest output only 24.6 ps
of hold slack at the fast corner with no budget (clean_4), so the budget
stays below it, as in the functional mode. The implementation flow
reads the ``func`` constraints with ``scan_en`` left free, so that the shift
paths between neighbouring scan flops get hold repair at the functional
clock, with the enable's own setup at 1 ns set aside because it only ever
switches under the shift clock.
