Hand-off views (r17, r23, d19, d28, d29 and d32)
================================================

``make views FLOW_VARIANT=r17`` built every hand-off view from r17's final
database and DEF in about a minute: GDS, the netlist with and without supply
pins, the LEF abstract, Liberty at three corners, SPEF at three corners, SDC
for ``func`` and ``shift``, the timing reports and the pin table. r17's final
database is the base's byte for byte (``base``, signed off in s11), so these
views are the base's.

Each Liberty is written in a session of its own, with that corner's cell and
SRAM views alone and from the constraints without the driving cell on the
ports, so that no corner's delays and no input slew of the constraints enter
another corner's model. The script then times the same ports on the same
layout with the block's own constraints and extraction, and sets every arc of
the model beside the block's figure (``reports/liberty_vs_block_<corner>.txt``).

Liberty against the block
-------------------------

Every arc differs from the block's own timing by exactly what the model
leaves to the chip's constraints, and by nothing else: the setup arcs by the
clock's setup uncertainty (0.23 ns on ``clk``, 0.29 ns on ``ing_clk``), the
hold arcs by the hold uncertainty (0.05 ns), and the clock-to-output arcs by
the 5% OCV derate, early arcs 5% shorter and late arcs 5% longer in the
block's timing.

.. list-table::
   :header-rows: 1

   * - arc (count)
     - slow, block less model (ns)
     - typical
     - fast
   * - setup (86)
     - +0.230 to +0.290
     - +0.230 to +0.290
     - +0.230 to +0.290
   * - hold (86)
     - +0.050
     - +0.050
     - +0.050
   * - clock to output, early (87)
     - -0.202 to -0.087 (0.950 of the model)
     - -0.128 to -0.057
     - -0.086 to -0.039
   * - clock to output, late (87)
     - +0.108 to +0.199 (1.049 of the model)
     - +0.068 to +0.128
     - +0.047 to +0.086

A chip that times the block's Liberty with the same uncertainty and 5% OCV
therefore sees the block's own port slack. The comparison is a report, not a
check that fails. Nothing in these views rests on a typical-only SRAM model,
since the kit gives the SRAMs' Liberty at all three corners; the fast corner
pairs the cells at -40 C with the SRAMs' view at -55 C, the only fast view
of the SRAMs that the kit has.

Other views
-----------

The timing reports read sign-off's slack to within 1.6 ps in every mode and
corner (``func`` slow +0.0013 ns against +0.0015 ns in s11). The LEF abstract
was checked against the final DEF (213 pins for 213 ports, PASS), and the
rule that makes it was seen to fail on a copy without ``clk``. The GDS is
compared byte for byte with the layout's. The written netlists, SDC and pin
table are not checked on their own.

DES revision (d19, d28, d29, d32)
---------------------------------

``make views REVISION=des`` built the same views from d19, the DES
revision's routed layout, which is not signed off (``des.rst``). Its Liberty
differs from the block's own timing in the same way: setup arcs by +0.230 to
+0.290 ns, hold arcs by +0.050 ns, clock-to-output arcs by the 5% derate
(early -0.218 to -0.082 ns and late +0.101 to +0.216 ns at the slow corner).
Its LEF abstract passed the same check (213 pins for 213 ports), and its
timing reports read -0.212 ns of setup in ``func`` at the slow corner,
against -0.209 ns in s13.

The views were built again from d28, the DES revision's present layout, by
``make signoff-revision REVISION=des`` ahead of its sign-off run (s15). The
Liberty again differs from the block only by the uncertainty and the derate:

.. list-table::
   :header-rows: 1

   * - arc (count)
     - slow, block less model (ns)
     - typical
     - fast
   * - setup (86)
     - +0.230 to +0.290
     - +0.230 to +0.290
     - +0.230 to +0.290
   * - hold (86)
     - +0.050
     - +0.050
     - +0.050
   * - clock to output, early (87)
     - -0.207 to -0.083 (0.950 of the model)
     - -0.128 to -0.054
     - -0.086 to -0.038
   * - clock to output, late (87)
     - +0.109 to +0.206 (1.049 of the model)
     - +0.071 to +0.129
     - +0.048 to +0.086

Its timing reports read -0.517 ns of setup in ``func`` at the slow corner
(TNS -46.70 ns) and +0.323 ns of hold there, against -0.515 ns in the flow's
final timing. Its LEF abstract passed the check against the final DEF, and
that check again failed on the copy without ``clk``.

The views were built a third time from d29 by the same target ahead of s16.
The Liberty's arcs against the block's own timing are those of d28 to the
last digit shown above at every corner (setup +0.230 to +0.290 ns, hold
+0.050 ns, clock to output early -0.207 to -0.083 ns and late +0.109 to
+0.206 ns at the slow corner), since the later clocks and the second repair
left the port registers alone. Its timing reports read -0.142 ns of setup in
``func`` at the slow corner (TNS -0.19 ns) and +0.317 ns of hold there,
against -0.141 ns in the flow's final timing, and the LEF check passed again.
The views are those of a layout that is not signed off.

Release 1.1 built the views of both revisions again in its clean run
(``release.rst``), the DES revision's from d32, which is signed off (s21).
The DES Liberty's arcs against the block's own timing are d28's and d29's
to the last digit shown above at all three corners (setup +0.230 to +0.290
ns, hold +0.050 ns, clock to output early -0.207 to -0.083 ns and late
+0.109 to +0.206 ns at the slow corner), since the moved end count has no
port. Its timing reports read +0.0175 ns of setup in ``func`` at the slow
corner and +0.1028 ns of hold at the fast one, against +0.022269 and
+0.102771 ns in s21; the 4.8 ps of setup between the two readings were not
traced. The port budgets are met with the same least slacks as d29's:
``egr_ready`` 0.664 ns of setup at the slow corner, ``ing_data`` 0.165 ns
of hold at the fast one. The LEF check passed (213 pins for 213 ports) and
failed on the copy without ``clk``. Each revision's GDS view equals its
layout's GDS byte for byte. The base's timing reports read +0.0013 ns of
setup in ``func`` at the slow corner, as r17's did.

Release 1.2 built them again, the base's from r23 (``eco.rst``) and the DES
revision's from d32 once more. The base's Liberty differs from the block's
own timing by the uncertainty and the derate as r17's did (setup +0.230 to
+0.290 ns, hold +0.050 ns, clock to output early -0.204 to -0.087 ns and
late +0.108 to +0.205 ns at the slow corner). Its timing reports read
+0.0534 ns of setup in ``func`` at the slow corner, against +0.05439 ns in
s22. The useful skew stage's hold repair changed the ports' slack on the
egress side: ``egr_ready`` has 0.77 ns of setup at the slow corner (0.96 on
r17) and 0.20 ns of hold at the fast one (0.12), the outputs 2.92 ns and
0.17 ns (3.01 and 0.13, ``egr_data``); the ingress side is as on r17. The
LEF check passed, and the GDS view equals the layout's GDS byte for byte.

