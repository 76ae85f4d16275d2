Routing and GDS (r7 to r11)
===========================

r7 was the first run past global routing, on the floorplan of p4 with the
fences taken off before the tree. r8 is the same floorplan with the tree's
buffers 300 um apart, run as ``make flow`` from an empty build folder. r9
went on from r8's tree with capacitance and slew repaired 20% under their
limits at global routing. r10 kept those margins from placement on, which
changed the placement and routed 0.37 ns worse, so the margins now apply at
global routing alone (``routing.tcl``). r11 is ``make flow`` from an empty
build with the scripts as committed; it gave r9's layout again, figure for
figure, and is the design's result.

.. image:: r9_placement.png

The placement of r8, r9 and r11, one pixel a cell: registers of the parser red,
ingress FIFO yellow, scheduler green, lanes blue, egress magenta, quarantine
cyan, key table orange, context store white; other cells grey, SRAMs dark blue.

Global routing ends with no gcell edge short of a free track. The demand eats
into the router's reserve (0.65 of Metal2, 0.5 of Metal3 and 0.15 above) by
23,013 tracks on 15,030 edges, and the tightest place is the pocket below the
lanes' east end, where egress sits (148% of what detailed routing can fill):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          438758        227375           51.82%             0 / 13 / 6614
   Metal3          767952        521633           67.93%             9 /  0 / 9196
   Metal4         1268141        602856           47.54%             0 /  3 / 3258
   Metal5         1645140        769632           46.78%             3 /  0 / 3945

.. image:: r9_congestion.png

Detailed routing then converged to no violation. Global routing placed 10
antenna diodes (3 in r7); on the routed nets of r9 and r11 the antenna check found
709 violations, the repair added 14 diodes and changed the layers of the
rest, and after routing those nets again the check found none. Fill cells went
in before detailed routing, without the kit's decap cells.

r8 left five flops over their capacitance limit after extraction, up to
0.33 pF against 0.30, although the repair at global routing had met it on the
estimated wires. r9 repairs capacitance and slew at global routing with a
margin of 20% (``CAP_MARGIN``, ``SLEW_MARGIN``); the five are gone and setup
is met too. r10's global route, on its own placement, left 2 gcell edges with
more wires than free tracks at the egress pocket, which detailed routing
resolved.

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - r8
     - r9 and r11
     - r10
   * - clk latency at the registers (ns)
     - 5.27 to 5.32
     - 2.53 to 2.60
     - 2.53 to 2.60
     - 2.63 to 2.80
   * - setup WNS / TNS, slow, extracted (ns)
     - -1.745 / -3071.9
     - -0.200 / -0.5
     - \+0.060 / 0
     - -0.309 / -1.9
   * - setup WNS from registers (ns)
     - -1.120
     - -0.200
     - \+0.060
     - -0.309
   * - hold WNS, fast / slow (ns)
     - \+0.058 / +0.190
     - \+0.092 / +0.240
     - \+0.074 / +0.203
     - \+0.008 / +0.080
   * - shortest clk period met (ns)
     - 8.81
     - 7.89
     - 7.63
     - 8.00
   * - router DRC violations
     - 0
     - 0
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
     - 0
     - 0
   * - pins over their capacitance limit
     - \-
     - 897
     - 892
     - 893
   * - wire length (m)
     - 15.46
     - 15.48
     - 15.48
     - \-
   * - cells without fill, area (mm2)
     - 176,958, 2.407
     - 177,411, 2.390
     - 177,705, 2.392
     - 173,328, 2.360
   * - utilization, plan's definition, report / floorplan check
     - 52.5% / 52.0%
     - 52.1% / 51.6%
     - 52.2% / 51.7%
     - 51.5% / \-
   * - utilization as sign-off counts it
     - 60.7%
     - 60.4%
     - 60.4%
     - \-
   * - static IR drop in the flow, VDD / VSS
     - 2.17% / 1.24%
     - 2.20% / 1.23%
     - 2.10% / 1.19%
     - 1.96% / 1.17%
   * - floorplan check on the routed DEF
     - every target met
     - every target met
     - every target met
     - not run
   * - time, 8 threads
     - grt 1 min, route 6 min, GDS 1 min
     - whole flow 14 min
     - r11's whole flow 11.5 min
     - whole flow 10 min

The 892 pins still over their limit are the SRAMs' data outputs, whose
Liberty gives ``max_capacitance : "6.4e-14"`` in a library counted in pF, so
that no load meets it; each drives one capture flop a few um away (0.01 pF).

Not run here: the sign-off command (timing with its own extraction in both
modes, DRC and LVS in KLayout, power and IR at its corner). The flow times
its own layout mode, with scan enable and scan mode free. Its IR figures use
the flow's own activity and the typical supply, and are for guidance only.
After repair 21 ports sit on an inverter, a delay cell or, for ``ing_valid``,
a NAND gate rather than a buffer (among them ``clk``, ``ing_data[17]`` and
``scan_out[6]``), which sign-off's electrical check may not accept; this has
not been checked against it.
