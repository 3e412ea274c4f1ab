Run record route_markers_1
==========================

What: the two spacing markers that clean_4's slot cache kept after its ECO
round's repeated route, and a step that repairs such markers on the routed
database (``flow/common/route_markers.tcl``, POST_DETAIL_ROUTE_TCL of the slot
cache and the top). Input: clean_4's ``5_2_route.odb`` of the slot cache (the
route after the ECO round, before fill), 8 threads.

Markers (the router's report, after ten passes)

- Metal Spacing on M2 between g_data[6]'s SRAM and the wire of its read data
  bit 22, at (29.76, 97.74) um.
- Metal Spacing on M3 between VDD and net4055, at (25.62, 54.81) um. The VDD
  shape is the M3 landing of the via stack from the M5 strap at x 25.512 to
  25.632 um down to the M2 rail at y 54.81 um; net4055 runs on M3 from a
  buffer at (27.2, 39.2) um to pin B2 of an OAI22x1 at (25.38, 55.08) um, one
  row above the rail.

Trials

1. The router called once more on the routed database with the same arguments
   and every wire kept: its first pass walked the whole block (5 minutes) and
   found the same two markers; passes 1 to 4 and 10 left both (the SRAM
   marker moved by 1.47 um along the pin). 882 s.
2. The wires of the signal nets that the markers name taken out, then the
   router called again: 5 markers after its first pass, 2 after the second,
   1 from the fourth pass on. The SRAM pin's marker is gone; the one beside
   the strap stays where it was, since the net's route to pin B2 takes the
   same M3 track past the via stack's landing. About 10 minutes.

3. On trial 2's database (one marker left, beside the via stack), the
   signal net's cells within 1 um of the marker moved along their row to the
   nearest free place 0.5 to 5 um away: the OAI22x1 had no free place within
   1 um, and went from (25.380, 55.080) to (22.140, 55.080) um; the wires of
   its five nets were taken out and the router called again (42 markers
   after its first pass, 1 in its report after the last). The router's
   report after a third call in one session repeats the marker of the call
   before at its old place, where net4055 no longer runs: the router's own
   check (drt::check_drc) over the window 23 to 27.5 by 53.5 to 56 um finds
   that marker on trial 2's database and none on trial 3's. About 25 minutes
   at 6 threads.

clean_5's slot cache (a run from before trial 3, with trials 1 and 2 in its
step) ended its first route with 6 markers, shorts on M4 between the read
data wires of g_data[4] and the SRAM grid's supply rails at the pin edge of
g_data[0] and g_data[4]; trial 2 took the two nets' wires out and the router
left 14 markers in its report. Taking a net's wire out can leave more
markers than it clears, and the step keeps what the last call leaves.

Decided

The step takes trials 2 and 3: it clears markers that the passes' ripup rules hold in
place, at about 10 minutes, and costs nothing when the route ends clean (it
reads the report only). A marker between a signal and a supply via's landing
is not cleared by routing the signal again, since its cause is the cell's pin
beside the via stack; trial 3 moves the cell. The count the step logs after
its third call is the router's report and may repeat an old marker; the
sign-off command's routing check judges the database.
