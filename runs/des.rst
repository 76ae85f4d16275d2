DES revision layout (d1 to d13)
===============================

The DES revision is laid out in the base's outline, with its pins, SRAM
placement and grid, by the same scripts (``make flow REVISION=des``) and its
own settings in ``eco/des/config.mk``. Runs d1 to d4 were made while the
drop's RTL was still being mended; each is a ``make flow`` in a variant of its
own, started from synthesis.

Size
----

Synthesis of the flow's netlist gave 160,703 cells with the first RTL of the
drop, against 147,139 for the base (+9.2%), and 14,708 registers against
14,420. A lane grew from 16,552 to 18,889 cells (+14.1%), and the five lanes
carry 86% of the growth (``make cells``; the table is in the specification,
section Size). Standard-cell area grew 7.2%, less than the cell count,
because the DES S-boxes and permutations are small gates.

Runs
----

d1 placed the lanes as the base does, each region sized for 72% packing.
The lane regions then reached from 200 um to the east edge, against 415 um in
the base. Placement measured 61.96% by the floorplan check (the target is
64%, within a point), and the outline, pins and all 14 SRAMs equalled r17's
final DEF. Global routing passed with one crowded gcell edge, and the repair
at that stage gave up on a path that the drop had made:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from u_quarantine.u_replay.engine[10]$_DFFE_PP0P_/CLK
   to u_key_table.rk0$_DFFE_PP_/D, with slack -0.783. It needs a period of 8.475 of clk.

The key table read the replay's cipher flag out of its 256 flag bits in the
cycle that it took the request. The read now comes a cycle later from the
registered SRAM address, where nothing waits for it (synthesis: +0.63 ns to
+2.29 ns on that endpoint). Detailed routing of d1 took 27 minutes to reach
0 violations at 6 threads (the base's takes 3 at 8), and d1 was stopped
there.

d2, with the mended RTL and the same settings, failed global routing in the
middle band west of the lanes, where the wires between the west units, the
lanes and the context store's west mouths cross:

.. code-block:: text

   [WARNING GRT-1285] 3261 nets must cross the edge of the area from (1332.0, 662.4) to
   (1915.2, 1231.2) um, but at these settings the router counts 3241 tracks across it, so
   the route can't finish.

d3 packed the lanes to 78%, which narrows their regions by 8%. The middle
band then routed, but the wires moved north into bank 1's channel, which
lacked 134 tracks for 1,222 nets. d4 packed them to 75%: global routing
passed, with the tightest gcells at the south-east corner of lane 4, where
the lanes' results leave for egress. Its setup slack at global routing was
-0.580 ns, on paths from the ingress FIFO's read pointer through the head
beat and the parser's block assembly into the job register, which the base
meets with +0.127 ns at the same stage. The RTL was mended there: the
gearbox's byte selects now come from registers alone, which took synthesis's
estimate of the clock's miss from 1.12 to 0.78 ns (the base's is 1.20).

The mended RTL moved the cells enough that 75% no longer routed. d5 to d10
tried the packing of the lanes with less derating of Metal3, the layer that
carries the band's east-west wires (80% used on d2). The overflow moved
between three places: the middle band west of lanes 1 and 2, bank 1's
channel, and the corner above egress at (2866, 691) um, where the lanes'
results go down into the south-east pocket. d11 left an 80 um gap between
lane 4 and the east edge (``LANE_EAST_GAP``), which opened a way down to egress,
and routed globally with no gcell edge short; the tightest gcells are then at
the west mouth of bank 1's channel (162%). Its setup slack at global routing
was -0.449 ns, from the parser's fill count to its chaining register. d12 is
the same settings built as the DES revision's own (``eco/des/config.mk``, 8
threads), and gave the same figures at global routing.

Detailed routing of d12
-----------------------

d12's detailed routing took 70 minutes (beside a CI run and other layouts)
and did not close:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20212.   (first round)
   ...
   [INFO DRT-0199]   Number of violations = 470.
   [WARNING DRT-9910] 470 violations are left after 5 rounds; this call does not close the route.

The violations are shorts and spacing on Metal2 to Metal5 in the crowded
gcells that global routing named: the west mouth of bank 1's channel and the
south-east corner of the lanes. The ECO's rounds routed again and stayed
between 241 and 900 violations for 35 minutes, and d12 was stopped there.
Its utilization by the floorplan check was 62.70% after the tree and 63.39%
at global routing, within a point of the 64% target; its outline, pins and
SRAM placement equal the base's final DEF.

The DES revision therefore does not route in the base's outline with these
settings: the middle band and the channels' mouths carry about 3% more wire
than their tracks at every packing tried, and what global routing passes
with every gcell edge just inside its capacity, detailed routing cannot
finish. What would make room is not a setting: a smaller lane (the DES path's
S-boxes and permutations as shared logic between two lanes), fewer wires
across the band (the lanes' results merged per pair before egress), or a
taller middle band, which the frozen outline and SRAM placement exclude.
A fourth change of the parser (its block size as a register, which took the
fill and job paths back to the base's depth in synthesis) moved the cells so
that global routing failed again, 187 tracks short in the middle band
(d13), and was not taken.

Where d12 fails (d14 to d22)
----------------------------

400 of d12's 470 violations lie in one square of 150 um at the lower west
corner of bank 1's upper row (x 450 to 600 um, y 1400 to 1550 um), on
Metal2 to Metal5, and global routing named the same place its tightest
(149% of what detailed routing can fill at (446, 1483) um). Of the 473 nets
whose routes cross the gcells there, 301 have every pin in the logic west of
the context store, so the corner is crowded by that logic's own wires, not by
wires that pass. The cells there stand at 90 to 120% in bins of 20 um,
among them about 970 buffers that timing repair put on the parser's late
paths. The cause is the room left to the units outside the lanes: with the
lanes 14% larger their regions reach 165 um from the west edge, against
415 um in the base, and the placer has to pack the other units at a uniform
density of 0.86, against 0.77 in r17 (its message GPL-0302), and timing-
driven placement then raised that target to 1.03.

The runs after d12 each gave those units room, or the corner wiring room,
in a different way, and were judged at global routing (the router's
estimate of tracks over 115% of what detailed routing fills, which was
6,523 for d1, which routed clean, and 11,714 for d12):

- d14: lanes packed to 80%, which takes the units' density to 0.81. The
  corner stays the tightest place, and global routing fails in bank 1's
  channel, where 1,363 nets must cross a window of 605 x 194 um that has
  1,148 tracks.
- d15 and d16: the two west mouths of the context channels open to cells up
  to 40% (alone, and with d14's packing). Cells in the mouths add wires to
  bank 1's channel, which fails again (1,379 and 1,345 nets for 1,148
  tracks).
- d17: d12's own global routes, detailed routing with the router's
  off-track option, which the global router's warning that upper layers are
  routed off their tracks suggested. The counts were d12's pass for pass
  (633 at pass 122, after 34 minutes), and it was stopped.
- d18: the context store's response multiplexer moved from the mouth of
  bank 1's channel to a column west of bank 1's upper row, so that bank 0's
  wires end there instead of turning round the corner. Global routing
  passes, with 8,969 tracks over 115%, but the corner stays the tightest
  place (148%).
- d19: the parser with its block size as a register (the change that d13
  tried at 75%) and lanes packed to 80%. Setup at global routing is
  +0.129 ns, against -0.449 ns on d12, and global routing passes with
  10,048 tracks over 115%; the corner is still the tightest place (150%).
- d20: d19 with the cell density at the corner held to 40% over 90 x 125 um.
  Global routing fails in bank 1's channel again (1,314 nets for 1,148
  tracks), and the tightest place moves to the corner above egress.
- d21: d19 with placement that is not timing-driven. The repair after it
  adds more buffers, and detailed placement fails 1,487 sites short.
- d22: lanes packed to 85%, which gives the other units the base's density
  (0.76), but the lanes themselves then fail global routing between lanes 3
  and 4 (3,740 nets for 3,475 tracks), with 15,178 tracks over 115%.

The placement settings alone only moved the shortage between the corner,
bank 1's channel, the lanes and the corner above egress: the DES revision
has 3 to 5% less routing room than its wires want in the base's outline and
SRAM placement, in the lanes and outside them alike. Of the runs that passed
global routing, d19 also had the parser's late paths mended, and it was
taken on through detailed routing, where it closed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 96552.   (first round)
   ...
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 153.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 53:52.19[h:]min:sec. CPU time: user 4972.01 sys 35.64 (154%). Peak memory: 4798456KB.

Its global routes were no better than d12's by the router's estimate (10,048
tracks over 115% against 11,714, the corner still at 150%), so that estimate
did not tell the two apart. What differs is the placement that the parser's
shorter paths allow: setup at global routing is +0.129 ns instead of
-0.449 ns, timing repair put 1,778 fewer buffers on the die (43,762 against
45,540), 142 fewer of them in the corner, and the lanes at 80% leave the
other units a density of 0.80 instead of 0.86. d19 is the DES revision's
layout: its settings are those of ``eco/des/config.mk`` and its parser that
of ``eco/des``, and the layout does not depend on the thread count (the same
run at 3 and at 8 threads gave the same global-routing database, byte for
byte).

Timing and sign-off of d19 (s13)
--------------------------------

On d19's routed layout the lanes start 340 um from the west edge, and the
ingress FIFO, key table logic, quarantine, parser and scheduler fill the
west, as on d29's below.

After the ECO stage (its own extraction read -0.01 ns), fill and the GDS,
the flow's final timing, which is sign-off's extraction, gave -0.209 ns of
setup at the slow corner in ``func`` (TNS -7.16 ns over 109 endpoints),
+1.338 ns in ``shift`` and +0.086 ns of hold at the fast corner. The worst
paths run from the parser's block-shape register, which the parser change
added, through about 35 cells to the parser's queue write data, and the
queue registers get their clock 0.50 ns before the shape register does:

.. code-block:: text

   3.645 ^ u_parser.shape[5]$_DFFE_PP0P_/CLK      (launch clock)
   3.144 + 7.692 ^ u_parser.q_write[111]$_DFFE_PP_/CLK   (capture clock)
  -0.209   slack (VIOLATED)

Two attempts followed on d19's routed database. A setup margin of 0.25 ns
in the ECO stage made it much worse at sign-off's extraction (-0.793 ns,
TNS -73.0 ns), as margins did on the base (``eco.rst``), and was taken out
again. Two buffers in series before the clock pins of the 143 queue
registers, on their 32 leaf nets, rerouted clean and gave -0.162 ns (TNS
-0.97 ns), the worst paths then ending at the parser's end count
(``ends_sent``), which also launches paths that meet by only a little:
delaying it as well gave -0.245 ns. That trial was not kept, so d19's layout
is the one that sign-off judged.

Sign-off's whole run on d19 (s13, 58 minutes at ``-j 5``) passed 27 checks,
among them frozen (pins, pin order and outline equal to the base's final
DEF), routing (0 violations), DRC, LVS, IR drop (0.16%), power (191.2 mW on
the AES workload), gatesim, equivalence and mutants (26 of 30, 18 of 20).
It failed three, besides the slack that ``signoff/pending`` lists:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 462 s
         fail reset/rst_n: rst_n to u_parser.alloc_answered: stage 1 of 2 (u_parser.alloc_answered)
         must feed one flip-flop of its own clock and nothing else, ...
   FAIL  electrical   9 of 19 items passed, 966 s
         fail slew/func/slow_1p08V_125C: 8 pins over; worst _076831_/B1 3.303 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer20262/Y 767.1 fF (at most 600)
   OPEN  slack        41 of 42 items passed, 974 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sailor_bpi-des (not signed off): 27 passed; failed: crossings, electrical, record; open: slack

The crossings failure comes from synthesis. The parser's reset comes from
its reset synchronizer, whose scan bypass is ``scan_mode ? rst_n_in :
stage2``, and with the core synchronizer's bypass folded in, synthesis
mapped it as NAND2(stage2, rst_n), NAND2(scan_mode, rst_n) and
NAND2(stage2, !scan_mode) into a NAND3: the same function, but with the
consensus term that carries the raw ``rst_n`` past ``scan_mode`` at 0, so
the check finds ``rst_n`` reaching 103 parser flops. The base's synthesis
kept a mux2 there and passes. A synthesis that kept every reset synchronizer
as a module of its own gave the same form inside the module, so the mux must
come as a kit cell in the synchronizer's wrapper. The electrical misses are ten pins at the
lower west corner of bank 1's upper row (x 470 to 650 um, y 1340 to
1610 um), the crowded corner, whose nets detailed routing detoured after the
ECO's repair had sized their drivers. The record failure only says that the
DES revision had no row in ``signoff.csv`` yet; a run with ``--record``
wrote it. So the DES revision is not signed off: its misses are listed in
``signoff/pending`` with these causes.

.. list-table::
   :header-rows: 1

   * - run
     - lanes packed to
     - global routing
     - setup at global routing (ns)
     - note
   * - d1
     - 72%
     - passes, 1 crowded edge
     - -0.783
     - key table's cipher read; routed clean in 27 minutes, stopped
   * - d2
     - 72%
     - fails, 20 tracks short west of the lanes
     - not reached
     -
   * - d3
     - 78%
     - fails, 134 tracks short in bank 1's channel
     - not reached
     -
   * - d4
     - 75%
     - passes
     - -0.580
     - ingress FIFO head to the parser's job register
   * - d5
     - 75%, mended parser
     - fails, 36 tracks short in the middle band
     - not reached
     -
   * - d6
     - 75%, Metal3 0.45
     - fails, 2 tracks short in the middle band
     - not reached
     -
   * - d7
     - 75%, Metal3 0.40
     - fails, 14 gcell edges short above egress
     - not reached
     -
   * - d8
     - 74%, Metal3 0.45
     - fails, 195 tracks short in bank 1's channel
     - not reached
     -
   * - d9
     - 72%, Metal3 0.42
     - fails, 29 tracks short in the middle band
     - not reached
     -
   * - d10
     - 72%, Metal3 0.40
     - fails, 3 gcell edges short above egress
     - not reached
     -
   * - d11
     - 75%, Metal3 0.40, 80 um east of the lanes
     - passes
     - -0.449
     - parser's fill count to its chaining register; stopped for d12
   * - d12
     - as d11, 8 threads, ``eco/des/config.mk``
     - passes
     - -0.449
     - detailed routing left 470 violations; the ECO 241 at best; stopped
   * - d13
     - as d12, parser with its block size as a register
     - fails, 187 tracks short in the middle band
     - not reached
     - not taken
   * - d14
     - 80%
     - fails, 215 tracks short in bank 1's channel
     - not reached
     - \-
   * - d15
     - 75%, west mouths open to cells at 40%
     - fails, 231 tracks short in bank 1's channel
     - not reached
     - \-
   * - d16
     - 80%, west mouths at 40%
     - fails, 197 tracks short in bank 1's channel
     - not reached
     - \-
   * - d17
     - as d12
     - d12's routes
     - \-
     - detailed routing with the router's off-track option, the same as d12 pass for pass; stopped
   * - d18
     - 75%, response multiplexer west of bank 1's upper row
     - passes
     - -0.118
     - corner still the tightest place; not routed
   * - d19
     - 80%, parser with its block size as a register
     - passes
     - \+0.129
     - detailed routing closed, 0 violations in 54 minutes; the DES revision's layout
   * - d20
     - as d19, cells at the corner held to 40%
     - fails, 166 tracks short in bank 1's channel
     - not reached
     - \-
   * - d21
     - as d19, placement not timing-driven
     - not reached
     - not reached
     - detailed placement 1,487 sites short
   * - d22
     - 85%, parser as d19
     - fails, 265 tracks short between lanes 3 and 4
     - not reached
     - \-

The misses of s13 (d23 to d28)
------------------------------

Each of s13's three misses was taken to its cause, and every change was laid
out from synthesis with ``make flow REVISION=des``.

Crossings. The parser's reset synchronizer now instantiates the kit's mux
cell for its scan bypass (``eco/des/04-reset-bypass-cell.patch``), so the
netlist carries ``sg13g2_mux2_1`` with ``scan_mode`` at its select, as the
base's synthesis happened to give. The RTL function is the same, and the DES
sources check passes on it (design, bench, coverage, mutants). d23 is d19
with this patch alone: the netlist moved enough that global routing failed in
bank 1's channel again, as d14, d16 and d20 had:

.. code-block:: text

   [WARNING GRT-1285] 1331 nets must cross the edge of the area from (1310.4, 1332.0) to
   (1915.2, 1526.4) um, but at these settings the router counts 1148 tracks across it

Of the nets with a pin in that window, most run between bank 1's SRAMs and
the context store's logic, through repair buffers in the channel (1,302 on
d23 against 1,081 on d19), so the channel is full in both and the netlist's
small changes decide which side of its capacity a run lands on.

Setup. d19's worst paths ended at the parser's slot write register, whose
enable came from the late ``write_load`` decision. The register now loads
whenever it is free, as the job register does
(``eco/des/05-parser-write-register.patch``). d24, with both patches, routed
clean in 29 minutes, but its setup at the slow corner was -1.099 ns on the
same register: its 143 flops stand at the south-east beside their readers,
the quarantine's staging registers, 2.5 mm from the parser's write data
logic, which is about 35 gates deep, and the data reaches them through
2.4 ns of wire and a clock 0.66 ns early. d19's register stood in the same
place (median x 2,889 um against 2,872), so the placement, not the enable,
is the cause, and d19's -0.209 ns was a better draw of the same wires.

Three placements of the write bus were tried, each judged at global
routing:

- d25: the parser's register in a region west of the lanes, beside the
  parser. The bus then entered the south channel from the west, where its
  SRAMs' wires and the traffic between egress and the west units already
  fill it: 1,907 nets for 1,626 tracks.
- d26: as d25, with a second register at the quarantine's input (one cycle
  more on slot writes, which the staging register already allows) in a
  region at the channel's east exit, so that the bus would cross the die
  between two registers and enter from the east. Global routing still took
  the bus through the channel: 1,838 nets for 1,812 tracks.
- d27: the quarantine's input register at the foot of the band above the
  east exit, where d24's bus had run. The bus then crossed the lanes, and
  the middle band failed: 3,685 nets for 3,475 tracks, 5,494 gcell edges
  short.

So the bus fits in this outline only where the placer puts it by itself, and
the DES revision keeps d24's RTL and floorplan. The input register and the
regions were taken out again.

Closure on the routed layout (d28)
----------------------------------

d28 is d24 built again by ``make flow REVISION=des`` at 8 threads; its
database after the ECO equals d24's, DEF for DEF, though d24 ran at 6. Three
stages follow the ECO on the DES revision only, each on the parasitics that
``flow/extract.tcl`` gives, as sign-off extracts them.

The first (``flow/clock_skew.tcl``, 5_5_skew) clocks the parser's slot write
register later. Its outputs only go to the quarantine's staging registers
beside it, which leaves time on that side, so two ``sg13g2_dlygate4sd3_1``
cells on each of its 54 clock leaf nets move that time to the input side.
The scan paths into the register then missed hold, which the stage repairs
on the same parasitics in the layout mode of the constraints (226 hold
buffers, 47 cells resized); 616 nets were routed again, clean after the
second router call.

The other two (``flow/eco_electrical.tcl``, 5_6_electrical and
5_7_electrical) time the layout in the functional mode as sign-off does and
repair slew and capacitance with 10% margin, then route the changed nets
again with further router calls until nothing is left. The first round found
sign-off's kind of misses (4 slew pins, worst 3.14 ns against 2.51, and 2
capacitance pins), resized 28 cells and added 25 buffers, and its reroute in
the crowded corner lengthened a neighbouring net: an inverter then drove
0.36 pF with a 2.27 ns edge, and the worst setup path ran through it at
-1.737 ns. The second round resized that inverter and 5 more cells and added
3 buffers (21 nets routed again).

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - TNS (ns)
     - hold, fast (ns)
     - worst path
   * - ECO (d24's database)
     - -1.099
     - -105.7
     - \+0.045
     - the parser's write data logic to its slot write register
   * - 5_5_skew
     - -0.513
     - -44.9
     - \+0.110
     - the quarantine replay's job kind to lane 2's round key
   * - 5_6_electrical
     - -1.737
     - -47.6
     - \+0.110
     - the key table's SRAM address to its write data, through the lengthened net
   * - 5_7_electrical
     - -0.515
     - -46.3
     - \+0.110
     - as after 5_5_skew

After the two rounds the worst paths are the quarantine replay's job
register to the lanes' round keys and state (-0.515 ns, one register that
feeds all five lanes across the band), the parser's fill count to its end
count (-0.468 ns) and to its job register (-0.432 ns), and a lane's state to
its result (-0.392 ns). These are the same families as the base's worst
paths, which meet by 1.5 ps there; a lane 14% larger stretches each of them.
A setup repair on sign-off's parasitics after the later clock was tried on
d24's database and stopped: with a margin of 0.1 ns it resized 6,484 cells
and added 2,834 buffers, and would have routed 19,863 nets again, where the
base's round of that kind (e1, ``eco.rst``) already lost more in the reroute
than it gained.

Utilization. The floorplan check reads 62.64% on d28's routed layout
(2.720 mm2 of cells), against the specification's 64% within a point. The
DES cells' area is 7.2% over the base's 2.536 mm2, and d28's repairs placed
fewer buffers than d19's, which read 63.1% at global routing. The miss is
listed in ``signoff/pending``; no cells are added to reach the figure.

Mutants. The patches changed the RTL's text, so the sign-off command drew
other mutants of the DES sources. The check passes at the bars (the DES
sources check, ``lock,design,bench,coverage,mutants``, on these patches) with
five survivors, for which no test of the specified behaviour has been
written yet:

- 8: a bit of the quarantine timer's saturation compare, reached only by a
  timeout near 49,151 units;
- 24: the ingress reset synchronizer's bypass select stuck at 1, so that the
  ingress flops leave reset at the release instead of two ``ing_clk`` edges
  later. The interface gives no earliest edge for ``ing_ready`` after a
  release, so no port check fails on it;
- 29 and 95: the staging register's hit test (a write into a complete PDU's
  slot, and the abort code of a stale descriptor);
- 96: egress's write-back valid flag without its reset value, the base's
  survivor 95.

The base's draw is unchanged (survivors 8, 9, 23, 26, 94 and 95 in s14).

Sign-off of d28 (s15)
---------------------

``make signoff-revision REVISION=des`` ran the project's checks on d28 (the
proofs of the netlists against the RTL, the four-state reset check, the scan
shift of all 14,721 flops through the routed netlist, the floorplan check and
the views) and then the sign-off command with ``--record``, in 51 minutes at
``-j 6`` with nothing beside it:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 401 s
         fail pending/*: nothing fails under the pending row sailor_bpi-des:crossings: remove the row
   OPEN  electrical   17 of 19 items passed, 956 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst _066639_/A2 2.948 ns (at most 2.507)
   OPEN  slack        41 of 42 items passed, 967 s
         fail setup/func/slow_1p08V_125C: -0.51519 ns (at least 0), u_quarantine.u_replay.job_kind[2]$_DFFE_PP_/Q
              to g_lane[2].u_lane.round_key[36]$_DFF_PN0_/D; 343 of 30619 endpoints miss, by 46.33 ns in all
   PASS  frozen       3 of 3 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  lvs          11 of 11 items passed, 2414 s
   PASS  ir           2 of 2 items passed, 2750 s
   PASS  routing      6 of 6 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 3054 s
   SIGNOFF FAIL sailor_bpi-des (not signed off): 27 passed; failed: crossings; open: slack, electrical

The reset crossings pass with the mux cell: the only failing item says that
the pending row of s13's miss is no longer needed, and the row is gone. A run
of that check alone on d28 without the row (``--only crossings``) then gave
``PASS  crossings    7 of 7 items passed``. The
one slew pin is the input of a gate at (746, 1334) um, driven by a
``buf_4`` at (514, 1576) um, in the corner west of bank 1's upper row, whose
net the router took round the crowd; the second electrical round found it
but no room there for a stronger driver (25 sites short). Against s13, hold
rose from +0.086 to +0.110 ns, power fell from 191.2 to 190.1 mW, IR drop is
0.18% (2.10 mV), and the clock tree reads 2.92 ns of latency and 1.47 ns of
skew, the delay cells at the slot write register included.

Later clocks and a second routed repair (d29)
---------------------------------------------

d28's 343 failing endpoints sat at registers whose data crosses the band in
one cycle: the lanes' round keys and states behind the quarantine replay's job
register, the lanes' results, and the parser's end count. The paths that
start at those registers mostly stay inside their unit and had time left
(a lane's round key +0.36 to +0.77 ns, its result register over +1.9 ns).
d29 keeps d28's sources and stages and adds five stages after them, each
working on the routed database and routing again only what it changed.

The first (``flow/useful_skew.tcl``, 5_8_skew) clocks such a register later.
It takes the smallest delay cell that covers what the register's inputs miss
plus a margin of 50 ps, or the largest that the slack at its outputs leaves
less that margin,
times the layout again and chooses again, up to six passes. Registers on one
leaf net that take the same cell share it; clock gates and SRAMs are left
alone. Hold is then repaired with ``scan_en`` and ``scan_mode`` free, so that
the shift paths are repaired too. Three tries came before the stage as kept:

- In the layout mode of the constraints every analysis read -1.684 ns on the
  parser's end count, from the core reset through both reset synchronizers'
  scan bypasses, a path that neither mode has, since ``func`` selects the
  synchronizer and ``shift`` the pin. That blocked the end count, so the
  stage times the functional mode.
- Read without the built tree, the constraints give the ports ideal clock
  edges, and hold read -2.32 ns on the ingress inputs, which hold repair
  would have padded. The stage sets the tree as built before it reads them, as
  sign-off and the final timing do. ``flow/eco_electrical.tcl`` reads them the
  same way as before, which leaves its hold report wrong but not its repair.
- With the SRAMs' clock pins as candidates one SRAM took a cell, and its
  reroute left 7 router violations after the first call, in the crowded
  corner. It was stopped and the SRAMs left out.

On d28 the stage put 397 delay cells on 427 registers in five passes (253 on
400 in the first), repaired hold on 10 endpoints by resizing, and routed 771
nets again, clean. The cells' delays, measured afterwards on the sign-off
extraction, are below their Liberty estimates, which the stage took at first
(sg13g2_buf_1 0.136 ns on average, dlygate4sd1 0.249, dlygate4sd2 0.328,
dlygate4sd3 0.635).

The second (``tools/eco_late.tcl``, 5_9_eco) is the routed repair of the ECO
stage again, in the functional mode, on the paths left: long wires behind
small repeaters, such as the replay's job data to lane 4's state, which went
through six inverters of size 2 and 4 on 0.1 to 0.17 pF each. It also routes
any net that stays over the slew limit ahead of the others, which on d28's
database took the detoured net114343 from 3 mm of wire to 0.5 mm with no
router violation (a scratch run). On d29 the repair had already sized that
net's driver up and put a buffer at the far end of its detour (x = 2,103 um),
which meets the slew limit though the detour stays, so no net was left for
that step. Then come a round of slew and capacitance repair on sign-off's
parasitics (5_10_electrical, no cell changed), the skew stage once more
(5_11_skew, below) and a last such round (5_12_electrical, no cell changed).

.. list-table:: Setup at the slow corner and hold at the fast one, ``func``, by ``make timing``
   :header-rows: 1

   * - layout
     - setup (ns)
     - TNS (ns)
     - failing endpoints
     - hold (ns)
   * - d28 (5_7_electrical)
     - -0.515
     - -46.33
     - 343
     - \+0.110
   * - 5_8_skew
     - -0.483
     - -6.96
     - 79 under 0.05 ns, by the stage
     - \+0.095
   * - d29a: 5_9_eco with 50 ps margin
     - -0.119
     - -0.21
     - 5
     - \+0.096
   * - d29b: 5_9_eco with 200 ps margin
     - -0.141
     - -0.24
     - 4
     - \+0.095

The routed repair read its result as met in both (+0.056 ns with the smaller
margin, +0.054 with the larger, whose last rounds were undone for too little
gain), where sign-off's extraction reads the parser's end count 0.17 ns
worse. That path is logic 6.5 ns deep from the fill count through the next
job's kind to the end count's increment, and 1 ns of it is a chain of seven
size-16 inverters: the end count stands beside egress's write-back count,
which it is compared with, far from the parser's job logic. The end count's
own outputs had +0.13 ns, too little for the smallest delay cell, so
5_11_skew, on sign-off's parasitics with the measured delays and a 30 ps
margin, first clocks later the registers at the ends of such a register's
outputs where their own outputs allow, and the register itself in a later
pass.

d29 goes on from d29b, whose database the stage had written over d29a's;
d29a's was not kept. On it 5_11_skew found the four endpoints under its
margin, put 8 delay cells on 9 registers in its first pass (the end count's
bits 0, 2 and 3, now clocked 0.21 to 0.35 ns later, and registers at the ends
of their outputs) and nothing more in its second; hold took 19 buffers and 4
resized cells, 62 nets were routed again, and the round of slew repair after
it changed no cell.

.. list-table:: d29, ``make timing`` on its final layout
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - ``func``, slow
     - -0.141
     - -0.18
     - \+0.317
   * - ``func``, fast
     - \+2.972
     - 0
     - \+0.103
   * - ``shift``, slow
     - \+0.633
     - 0
     - \+0.317
   * - ``shift``, fast
     - \+4.784
     - 0
     - \+0.103

Two endpoints miss. Bit 1 of the end count reads -0.141 ns at its input and
+0.162 ns at its outputs, so the largest delay that its outputs allow would
leave it at +0.021 ns with no margin, and the smallest delay cell (0.136 ns on
average) would leave it just short; a later clock alone cannot close it. Its
launch registers, the burst's flow number and the fill count, have clocks at
3.03 and 3.31 ns, and no leaf within 150 um runs earlier than 3.03 ns. The
other is the key table's SRAM address register to the write data of its
second SRAM (-0.038 ns), whose capture is an SRAM and was left alone. The
cause of the first is the end count's place: it and its increment and compare
logic stand at (2,840, 525) um beside egress's write-back count, and the
paths into and out of it cross the die to the parser's job logic at about
(600, 660) um. Placed beside the parser, only the four bits of the write-back
count would cross, once, straight from their register; that needs a region
for the end count before placement, or the compare against a registered copy
of the write-back count in the RTL, and a new layout. A setup repair of d29 on
sign-off's parasitics in the functional mode (a scratch run, not a stage)
found three endpoints under 50 ps and took every step back for too little
gain, and did so again when told to spend area more freely.

.. image:: des_layout.png
   :width: 600

The DES revision's routed layout, one pixel a cell (``flow/placement_map.py``
on d32's final DEF, which differs from d29's placement in the 30 cells that
d32 moved or added and the cells its repairs changed, below): the lanes (blue) in the middle band, the ingress FIFO (yellow), key
table logic (orange), quarantine (cyan), parser (red) and scheduler (green)
in the west, egress (magenta) in the south-east.

Mutant survivors
----------------

The five survivors of the DES revision's draw (8, 24, 29, 95 and 96, listed
under d28 above) were each worked through against the specification for a
stimulus that it defines and that would change the egress stream. The DES
sources check (``--only lock,design,bench,coverage,mutants`` on the same
tree) passed again with the same five. None got a test in the bench:

- 8, the timer's saturation compare, differs only once a held PDU has waited
  49,151 timer units, 12,582,656 core cycles (96.8 ms). The interface allows
  such a timeout (TIMEOUT is a 16-bit count of 256-cycle units), and a case
  outside the bench with TIMEOUT 0xD000, a held PDU, a wait of 12.7 million
  cycles and then ACTKEY passed on the design and failed on a copy with the
  mutant, which sent a TIMEOUT status where the replayed frame was expected.
  It runs 95 s in the simulator, and the sign-off command keeps all bench
  runs under 40 s together, because gates and mutants repeat them.
- 24 lets the ingress FIFO's write request, the ingress domain's only flop
  with a reset, leave reset two ``ing_clk`` edges early, so ``ing_ready``
  rises that much sooner. The interface (section Resets) says only that
  ``ing_ready`` rises once both resets are released and the FIFO is cleared,
  so no rule of the ports fixes the edge.
- 29 and 95 need a write to a complete descriptor, or an abort with a stale
  descriptor. The parser writes a flow's slots only in its quarantine phases,
  and the write that completes a descriptor (its last slot, or an abort)
  leaves the phase in the same step; a descriptor leaves only when complete,
  contexts are swept after a core reset, and the two cases the interface
  leaves open (BIND of a flow with held PDUs) are refused. Monitors for both
  conditions on a scratch copy of the RTL stayed silent in all eleven bench
  runs and fired on a parser made faulty on purpose. The sign-off command's
  own proof that they are equivalent stopped at its time limit, so they stay
  listed.
- 96 has egress's write-back flag load the segment end at every edge,
  including in reset, where the segment end is 0 and the flag's readers are
  held in reset themselves; the first edge of a reset of the specified
  length (8 cycles) clears it.

Sign-off of d29 (s16)
---------------------

``make signoff-revision REVISION=des`` ran the project's checks on d29 (the
proof of the routed netlist against the RTL, the four-state reset check, the
scan shift of all 14,721 flops, the floorplan check and the views) and then
the sign-off command with ``--record``, in 42 minutes at ``-j 6`` with
nothing beside it:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 843 s
         fail pending/*: nothing fails under the pending row sailor_bpi-des:electrical: remove the row
   OPEN  slack        41 of 42 items passed, 848 s
         fail setup/func/slow_1p08V_125C: -0.14108 ns (at least 0), u_parser.burst_flow[2]$_DFFE_PP_/Q
              to u_parser.ends_sent[1]$_DFFE_PN0P_/D; 2 of 30619 endpoints miss, by 0.1795 ns in all
   PASS  frozen       3 of 3 items passed, 871 s
   PASS  lvs          11 of 11 items passed, 1920 s
   PASS  ir           2 of 2 items passed, 2203 s
   PASS  routing      6 of 6 items passed, 2347 s
   PASS  drc          3 of 3 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2551 s
   SIGNOFF FAIL sailor_bpi-des (not signed off): 28 passed; failed: electrical; open: slack

Slew and capacitance now pass: the electrical item failed only because the
pending row of s15's slew pin was no longer needed, and a run of that check
alone without the row (``--only electrical``) gave ``PASS  electrical   19 of
19 items passed``. Sign-off's setup slack equals the flow's final timing
(-0.14108 against -0.1411 ns). Against s15, hold is +0.103 ns (from +0.110),
power 191.3 mW (from 190.1), IR drop 0.17% (2.10 mV), and the clock tree
reads 2.93 ns of latency and 1.468 ns of skew; port skew is 0.104 ns in
``func`` and 0.740 ns in ``shift``, where the lanes' round keys count as port
registers of the scan chains (limits 0.5 and 1.2 ns). The floorplan check
reads 62.85% (2.729 mm2 of cells). Mutants are 27 of 30 and 18 of 20, with
the same five survivors.

The end count at its cause (d30)
--------------------------------

d29's remaining miss is the parser's end count, whose register, increment
and compare with egress's ``wb_count`` the placer puts beside egress, so that
the path from the parser's job logic into the count and the path from the
compare back to the parser's start logic both cross the die. A seventh patch
had the hold compare against a copy of ``wb_count`` registered in the parser
a cycle earlier, which gives the wire from egress a cycle of its own; the
count seen can only lag, so a read is held at most a cycle longer. The
sign-off bench passed with it at the same figures (6,549.1 Mbps, 16 cycles,
DES 4,535.2 and 5,062.5 Mbps), coverage passed, and the mutant draw kept its
five survivors. Synthesis gave 161,364 cells.

The layout was started from a clean checkout (feadb8f, in the first try of
the release run) and stopped at global routing. Four flops changed the
placement as a whole, and the setup repair on the legal placement
(``flow/place.tcl``) no longer converged:

.. code-block:: text

        0 |     0 |      0 |     0 |  0 |   0 | +0.0% |  -9.923 | -4476.9 | 2393 | g_lane[2].u_lane.result[102]/D
       2r | 11495 |  45021 |  6646 |  0 | 186 | +1.3% |  -5.724 | -2313.7 | 2325 | g_lane[3].u_lane.state[91]/D
       3r | 15843 |  63156 | 10449 |  0 | 376 | +1.0% |  -8.483 | -3396.3 | 2517 | g_lane[4].u_lane.round_key[13]/D
    final | 22849 | 114839 | 17973 |  0 | 727 | +1.0% |  -5.186 | -1887.9 | 1827 | g_lane[3].u_lane.round_key[33]/D
   [INFO RSZ-9960] The target was taken to be out of reach ...
   [INFO LPN-0116] The worst path runs from u_parser.job_valid ... to g_lane[3].u_lane.round_key[33] ...,
                   with slack -5.020. It needs a period of 12.712 of clk.

d28's placement, from which d29 comes, went from -6.920 to +0.503 ns in the
same step. The repair rebuilt more logic: the placed netlist had 2,906 more
remapped gates and 1,632 more buffers than d29's, most of them in the lower
half of the lane band east of lane 2 and in front of egress, and egress's
registers were packed into the south-east pocket (10th to 90th percentile of
y from 49 to 862 um, against 49 to 953 um). Global routing then failed:

.. list-table::
   :header-rows: 1

   * - figure
     - d29
     - d30
   * - gcell edges short of tracks
     - 0
     - 8
   * - overflow into the reserve (tracks)
     - 39,214
     - 50,932
   * - die above what detailed routing can fill
     - 15.6%, worst 145% at (504, 1,498) um
     - 19.0%, worst 162% at (2,822, 691) um, egress's north-west corner
   * - wire length
     - 21.16 m
     - 21.48 m

The router also reported 3,545 nets across the edge of lane 2's region
against 3,475 tracks, which d29 did not. The release run was then started
again without the patch, from d29's sources. A layout with the patch needs
its placement repair brought to converge first (d28's ended with 12,230
inserted buffers where d30's had 17,973), and then the five stages after the
ECO tuned to it again, more rounds than this release could hold. The patch
stands in commit ``feadb8f`` and was taken out of the series in the next
one.

The end count beside the parser (d31, d32)
------------------------------------------

d31 and d32 are d29's routed layout with two more stages, so that the end
count stands where its paths begin and end, with no change of the RTL and no
new placement of the rest. ``tools/relocate.tcl`` (5_13_relocate) takes the
four registers of ``u_parser.ends_sent``, follows their cones upstream from
their data inputs and downstream from their outputs through the cells east of
x = 1,800 um and through buffers and inverters, and keeps a cell only where
each of its loads is in the cone or west of that line (a repeater that was
reached upstream west of it only where all its loads are in the cone, so that
no buffer of the parser's own nets goes). On d29 that gave the four
registers, 24 cells of logic (the increment, the compare with ``wb_count``
and the registers' hold logic) and 36 repeaters, the inverter chains of 1.7
to 2.3 mm that the repairs had put on the wires to and from the parser. The
repeaters were taken out, each load going back to the net at the root of its
chain, or through one new inverter where its polarity is the other (two
loads on each of two nets). The registers and logic went to the middle of
their nets' pins west of the line, (590.5, 676.2) um, and were legalized
there with every other cell locked; six delay cells of the later clocks that
were left without a load went, and the registers took clock, reset and scan
enable from nets of the same signals nearby. 30 cells moved or were new. The
routed repair then mended the wires that now cross, from the four
``wb_count`` registers to the compare, which had no repeaters yet (setup
-2.4 ns on the layout tool's extraction right after the route), and a round
of slew and capacitance repair on sign-off's parasitics followed
(5_14_electrical, 3 cells changed and 4 nets routed again). The two stages
take about 5 minutes at 8 threads, with 2 minutes of extraction between them.

In d31 the four registers took their clock from one leaf of ``clk``, a
``sg13g2_buf_2`` at (624, 658) um, chosen before legalization as the one
with fewest sinks of the six nearest the target, whose net then reached them
over 40 to 65 um of branches. Its sign-off run with ``--record`` (s19) passed
29 checks, slack among them at +0.0506 ns, and failed ``clocks``: 150.78 ps of
slew at the typical corner on the four clock pins, against 150 (the flow
does not time that corner; an own report at typical on the same SPEF read
the same 150.78 ps on the same four pins and no other pin over 140 ps). In
d32 each register takes, once legalized, the nearest leaf of its clock that
has no other moved register and stays at six sinks or fewer with it
(``RELOCATE_LEAF_FANOUT``; reset and scan enable nets up to the kit's eight,
``RELOCATE_TREE_FANOUT``): four leaves, of 2 to 5 sinks with them, and no
clock pin over 140 ps at typical in the same report. The repair's rounds
then came out otherwise: 3 buffers on 3 nets, 111 cells resized over three
kept rounds, and +0.105 ns by its own extraction.

.. list-table:: ``make timing`` on the final layouts, on sign-off's extraction
   :header-rows: 1

   * - figure
     - d29
     - d31
     - d32
   * - setup, ``func``, slow (ns)
     - -0.141 (TNS -0.18)
     - \+0.051
     - \+0.022
   * - worst path
     - the end count's bit 1
     - the replay's job kind to lane 2's round key
     - the key table's DES command flag to its second SRAM's write data
   * - hold, fast (ns)
     - \+0.103
     - \+0.103
     - \+0.103
   * - setup, ``shift``, slow (ns)
     - \+0.633
     - \+0.632
     - \+0.629

On d31 the end count's inputs had +0.70 to +0.78 ns and its outputs +0.49 to
+0.75 ns (-0.141 and +0.099 on d29), and ``wb_count``'s outputs +0.17 ns: the
input path ends 0.75 ns earlier than beside egress, and the register's clock
arrives 0.27 ns later (2.93 against 2.67 ns). The worst paths left are those
of the base's kind, one-cycle job paths across the band, and the key table's
SRAM write data, whose driver the repair sizes differently in each run: on
d32 it has +0.022 ns at sign-off and +0.105 ns by the repair's own
extraction, the widest gap between the two readings on these layouts. d31's
routed netlist was proved equal to the RTL, and the scan shift passed through
all 14,721 flops of d31, whose chain order is unchanged (the end count's chain
now runs to the parser and back). The floorplan check reads 62.83% on d31 and
62.84% on d32 (62.85% on d29). Each layout rebuilt through make equals its
scratch run byte for byte.

Release 1.1 (``release.rst``) rebuilt d32 from a clean checkout of
``13f6f6c`` with the same figures (setup +0.0223 ns, 207,884 cells, 62.84%),
proved its synthesized and routed netlists equal to the RTL, shifted all
14,721 flops through its chains, and signed it off with the release bars
(s21, SIGNOFF PASS in 31 checks): setup +0.022269 ns on the key table's path
above, and at most 123.84 ps of clock slew at typical, on a register of the
parser's queue write, not on a moved one.
