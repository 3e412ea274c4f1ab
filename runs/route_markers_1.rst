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

Decided

The step takes trial 2: it clears markers that the passes' ripup rules hold in
place, at about 10 minutes, and costs nothing when the route ends clean (it
reads the report only). A marker between a signal and a supply via's landing
is not cleared by routing the signal again; its cause is the cell's pin beside
the via stack, which is a placement matter and stays open.
