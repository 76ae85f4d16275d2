Outline at RTL freeze (r13, r15)
================================

The plan sets the outline at RTL freeze so that the base reaches 59%
utilization. Run r14 routed the frozen RTL on the 3150 x 2100 um die at
54.8% by the floorplan check (2.539 mm2 of cells). At 59% those cells need
4.30 mm2 of free area, and with the keep-out and the SRAMs with their halos a
core of 6.21 mm2, so a die 2052 um tall. An earlier sizing, from r12's
2.368 mm2 before the layout constraints held data edges under 0.6 ns, had
asked for 2010 um.

The die height comes off the middle band alone, since every channel keeps the
height that its wires need. The lanes are then packed tighter to fit across
the band east of the parser (``LANE_DENSITY``).

r13 tried 2010 um with the lanes at 80%. Global routing failed:

.. code-block:: text

   [WARNING GRT-1285] 2793 nets must cross the edge of the area from (1267.2, 662.4) to
   (2743.2, 1188.0) um, but at these settings the router counts 2792 tracks across it, ...
   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to
   167% near (2822.4, 691.2) um.

The area is the middle band between the key table's row and bank 1's lower
row, and the nets are mostly the dispatch bus from the scheduler to the lanes
and the lanes' results toward egress. At 2010 um the band is 526 um tall, one
track short, and the egress pocket east of the south rows was the hottest
spot. Together with p2 and p3 (``netlist_n2.rst``, 16 and 5 short edges at
2010 and 2050 um with narrower channels), this placed the limit between 2010
and 2100 um.

r15 took the 2052 um of the 59% sizing with the lanes at 72%. Global routing
left every gcell edge with a free track, detailed routing ended with no
violation, and the floorplan check measured 58.6%:

.. code-block:: text

   die 3078.0 x 2052.0 um, core 3057.6 x 2029.9 um
   standard cells 189110, 2545828 um2 without fill; free area 4342208 um2 (halo 10.0 um)
   utilization              pass  58.63% of the free area (target 59.0%, within 1.0)
   signoff_utilization            65.71% (cells, taps and macros over the whole core, as sign-off counts it)

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - lanes
     - global route
     - cells (mm2)
     - utilization (check)
   * - r14
     - 3150 x 2100
     - 65%
     - no short edge
     - 2.539
     - 54.8%
   * - r13
     - 3015 x 2010
     - 80%
     - failed, band one track short
     - \-
     - \-
   * - r15
     - 3078 x 2052
     - 72%
     - no short edge
     - 2.546
     - 58.6%

The outline is 3078 x 2052 um from r15 on. The DES revision's 8% more cells,
about 2.75 mm2, would give 63.3% by the check in the same outline.

r15 met timing on the flow's own extraction (+0.382 ns) but missed it at
sign-off by 0.180 ns (``eco.rst``), so it is not the design's result.
