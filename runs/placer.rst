The placer and the router's derating (t7, t11, t12)
====================================================

After t7 the die had almost no gcell edge without free tracks, yet the
placer's own estimate put the busiest 5% of vertical edges at 6.2 times their
capacity, and it raised its target density from 0.62 to 0.89 (messages in
``tools/README.rst``).

The routability-driven placer sees the wires that want to cross an SRAM row
as demand on edges with no capacity. No spreading mends that, so it swelled
cells and raised its target density towards 0.99, which packed the band of
lanes. It also read the router's derating (0.65 on Metal2, 0.5 on Metal3,
0.15 above), which was set at the floorplan.

The derating is now set just before global routing (``PRE_GLOBAL_ROUTE_TCL``)
and the placer gets the signal layers alone (``routing_layers.tcl``); the
channels, fences and mouth blockages keep routes clear by design, and the
placement is not routability-driven.

.. list-table::
   :header-rows: 1

   * - run
     - placer sees
     - routability-driven
     - tracks over the derated capacity
     - setup WNS at placement (ns)
   * - t7
     - derating
     - yes
     - 88,524
     - -2.379
   * - t11
     - no derating
     - yes
     - 79,265
     - -0.829
   * - t12
     - derating
     - no
     - 77,012
     - -2.735
   * - t19
     - no derating
     - no
     - 23,654
     - \+0.153

t19 also carries the later floorplan changes (``west_south.rst``); between t17
and t19 the routability setting alone took the excess from 27,184 to 23,654
tracks. Cell padding of one site (t26) made it worse, 35,863.
