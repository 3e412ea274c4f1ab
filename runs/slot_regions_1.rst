Run record slot_regions_1
=========================

What: why clean_5's slot cache and the trial slot_eco_5 fail the ``clocks``
check on port skew (61.0 ps against 50 ps at the slow corner, 128 of 892 port
registers over, all of them ``g_fill_beat[2].u_fill_line``), where clean_4's
slot cache passed. Read-only sessions on the final databases of clean_4 and
clean_5 (1 thread, the flow's SPEF), and a test of the clustering change on
clean_5's regional loads.

Findings

- The fill line register ``g_fill_beat[2].u_fill_line.q[1]`` has the same
  gate, root and leaf buffers at the same places in both runs. In clean_4 its
  gate is driven by ``clkbuf_region_6`` 1.1 ps away (15.4 ps of slew at the
  gate's clock pin); in clean_5 by ``clkbuf_region_7`` through 52.2 ps of
  wire, with 174.7 ps of slew at the gate, which also slows the gate by
  8 ps. The register's clock arrives at 1249.0 ps against 1182.5 ps.
- The regional drivers come from a k-means clustering of the root's loads
  (flow/slot_cache/clock_tree.tcl). In clean_5 it settled in a poor local
  minimum: region 6 holds one load (``u_lookup_in``), and region 7 holds all
  eight north loads, the west pair of fill beat gates and SRAM gates at x 23
  to 27 um and the east pair at x 66 to 72 um, 48.8 um from its buffer. In
  clean_4 those were two regions of four, 8.8 and 9.7 um across. The
  placements differ only slightly; the clustering's single start decides.
- No ECO round moved the branch: clean_5's own sign-off reads the same
  61.0 ps.

Change (4ff78aa)

A region whose loads lie more than 30 um (Manhattan) from its centre is
split in two, seeded at its two loads farthest apart, until none is. On
clean_5's regional loads the step splits the north region into the west and
the east four (8.3 and 10.2 um), and leaves the rest; on clean_4's loads,
whose widest region is 25.1 um, it changes nothing. clean_8 is the first
recorded whole run with it: the slot cache's port skew is 44.5 ps at the
slow corner there.
