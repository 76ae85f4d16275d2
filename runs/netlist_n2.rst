Floorplan on the full netlist (p2 to p6)
========================================

Netlist N2 brought the parser, the context store, the scheduler and egress as
committed: 146,197 cells and 14,420 registers against 134,945 and 13,449, and
1.92 mm2 of cells against 1.78 before scan. The floorplan of t19, written out
in ``floorplan.tcl`` with its sizes derived from the nets that leave each
channel, was taken through placement and a trial global route on it.

.. list-table::
   :header-rows: 1

   * - run
     - channels bank 0 / bank 1 / south (um), die height
     - tracks over
     - short edges
     - utilization
     - hot spots of the trial route
   * - p2
     - 100 / 160 / 200, 2010 um
     - 36,966
     - 16
     - 56.7%
     - mouths of both context channels (1,800 and 2,150 tracks), south mouth
   * - p3
     - 140 / 180 / 200, 2050 um
     - 33,226
     - 5
     - 53.5%
     - south mouth, 7,281 tracks
   * - p4
     - 140 / 180 / 280, 2100 um
     - 27,456
     - 2
     - 50.0%
     - egress below the lanes' east end, about 2,000 tracks each way
   * - p5
     - p4, south-east gap 400 um, response strip 400 um
     - 89,384
     - 29
     - 50.3%
     - the whole south channel

On N2 the south channel's west mouth carried 773 nets, of which 481 were the
key table's and quarantine's own and 150 egress's wires to the scheduler and
the parser, for which the south channel is the shortest way from the
south-east pocket to the west. The derivation in ``floorplan.tcl`` counts
the SRAMs' wires only, and 280 um leaves room for the rest. A wider south-east
gap (p5) shrank the pocket west of the south rows, and the scheduler spilled
into the south channel.

p4 stands. Its die is 2100 um tall, 160 um more than the 1940 um that the
plan's 59% asked for on N1, and the routed utilization is 52.0% as the plan
defines it (60.7% of the core with the SRAMs, as sign-off counts it). The
channels take 0.65 mm2 that the first floorplan gave to cells.

Not settled: the excess over the derated capacity stays at about 23,000
tracks on 15,000 gcell edges, all of which keep free tracks, and the hot spot
below the lanes' east end (148% of what detailed routing can fill) was left as
it is because detailed routing closed it.
