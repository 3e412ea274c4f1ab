Top setup at page_out_ready: the port budgets' reference register
=================================================================

Why clean_3's top passed the flow's own ECO check at +11.8 ps and failed
the sign-off command's setup at -2.5 ps on the same routed database, with
the same extraction. The paths were read on clean_3's final top database
(``6_final.odb``) in three probe sessions of the flow at one thread, each
with the flow's setting (``flow/epv_top/flow.sdc``, clocks propagated)
and clean_3's final SPEF at both corners. No stage was run.

The endpoint
------------

The one failing endpoint is the clock gate enable of the page-out
arbiter's output register, ``u_page_out_arbiter.u_output.u_gate.u_icg/ENA``,
from ``page_out_ready``. The port's budget is 450 ps after the clock
arrival at a reference register (``set_input_delay -reference_pin``), the
register that ``at_mean_arrival`` finds nearest the mean arrival over
the level's registers. The gate's clock pin is reached at 341.3 ps in both
readings; the data path is identical cell by cell. Only the reference
differs:

.. list-table::
   :header-rows: 1

   * - reading
     - reference register
     - its late arrival (ps)
     - slack (ps)
   * - sign-off command, SS alone (``timing/func/SS/setup.rpt``)
     - ``u_register_file.g_slot[0].g_word[3].u_word.q[31]``
     - 521.4
     - -2.5
   * - flow, stage SDC as read (``6_final.sdc``)
     - ``u_page_out_arbiter.g_lane[1].g_entry[0].u_entry.q[111]``
     - 507.2
     - +11.8
   * - flow, level SDC read after the SPEF
     - ``u_command_tracker.g_entry[14].u_payload.q[35]``
     - 520.5
     - -1.5

Cause
-----

``at_mean_arrival`` chooses its register when the SDC is read, from the
clock arrivals that the session can compute at that moment. Every flow
session loads the stage's SDC, which carries the reference registers that
an earlier session wrote out, and then reads the level's SDC again before
any parasitics exist (the ECO check, the ECO repair and the threshold-swap
sessions read it straight after loading the database; the tree stage
before its placement estimate). So each choice was made on clock arrivals
without wire. On clean_3's extracted top the slow mean is 487.2 ps
(midway between early and late), and the register chosen that way sits
14.2 ps before it; the sign-off command, which reads the SDC with the
extracted parasitics in place and one corner a session, chooses one
0.0007 ps from the mean. Every input budget in the flow therefore ended
14 ps early at the slow corner, and the repair and the check saw 14 ps of
setup that the sign-off command does not.

The stage SDCs show where the choice came from: ``4_cts.sdc`` names a
command-tracker register, ``5_1_grt.sdc`` to ``6_final.sdc`` the page-out
arbiter's, each written by a session that read the level's SDC before
its parasitics.

The change
----------

The ECO check (``eco_extract.tcl``), the ECO repair (``eco.tcl``, after
its extracted parasitics are read and again after its tree steps) and the
threshold-swap session (``eco_vt.tcl``) read the level's SDC after
extraction; the tree stage's repair (``post_cts.tcl`` at every level)
after its placement estimate; the top's global route after the router's
estimate. Reading the SDC again replaces the reference register (the
third reading above).

The flow's sessions hold both corners, and ``at_mean_arrival`` then takes
the register nearest the mean at both (0.34 ps and 0.26 ps off on this
database), where the sign-off command takes the nearest at each corner
alone; the two differ by 0.9 ps at this endpoint. The top's check
(``ECO_CHECK_MARGIN``) now asks 2 ps to spare, against 1 ps before.

Check on clean_3's database
---------------------------

``eco_extract.tcl`` as changed, run on clean_3's final top: ``open setup
-1.5 ps (tns -1.5), hold 11.5 ps (tns 0.0)``, against the sign-off
command's -2.5 / +11.5 ps and the old check's +11.8 / +5.2 ps. The hold
reading now matches the sign-off command's to 0.1 ps. With this check the
ECO loop would have run a second round for that endpoint instead of
stopping.

Not yet shown: a whole clean run with the change (clean_4).
