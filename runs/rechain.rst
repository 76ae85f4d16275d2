Repeater chains, earlier and later clocks, sizing (d48 to d52, s32 to s34)
==========================================================================

d47 missed setup by 0.190 ns (TNS -1.56 ns, 21 endpoints) on the flow's final
timing, which uses sign-off's extraction, in the loop of the parser's end
count (``ends_sent``) and block shape (``shape``), which crosses the die in
both directions. This record covers the trials on d47's routed database
(5_17_sizing) and the five stages that followed it: 5_18_rechain, 5_19_tap
and 5_20_sizing, whose result is d48, 5_21_delay, whose result is d49, and
5_22_split, after sign-off's clock check on d49, whose result is d50, and
the sign-off runs of d49 and d50 (s32, s33), a clean release run (s34,
d51) and a second clean rebuild of the DES layout (d52).

What the crossings were made of
-------------------------------

Read on d47 with sign-off's SPEF, the loop's two crossings are chains that
the routed repair left:

- ``ends_sent[1]`` to ``shape[5]``: from an ``xor2_1`` at (2925, 657) um to a
  ``nand4_1`` at (339, 1020) um, 2,949 um apart, through an ``inv_4``, three
  ``inv_16`` and a ``buf_16`` placed up to y = 1,198 um, with 4,367 um of
  wire and the last 1,418 um unbuffered into the ``nand4_1`` (1.29 ns from
  the ``xor2_1``'s output to the ``nand4_1``'s pin, and 0.284 ns in that
  gate). A second compare bit (from an ``o21ai_1`` at (2891, 661) um into the
  same gate) crosses the same way through six inverters.
- ``shape[0]`` to ``ends_sent[1]``: a ``buf_8`` at the block shape logic
  drives 1,303 um of wire to a ``nand2_2`` at (420, 665) um, whose output runs
  2,509 um east to the end count's gates through a ``buf_8`` and four
  ``inv_16`` (0.99 ns).

The wire is resistive here: sign-off's extraction gives 1.2 to 1.4 ohm/um on
these mostly Metal5 nets and about 0.2 fF/um, so a 1.4 mm segment alone costs
0.23 ns. The repair weighs its steps on the layout tool's own extraction,
which read this layout differently (on trial a, below: -0.10 ns with the
LEF's resistance and no cut resistance, as the repair stages run it, -0.41
ns with the LEF's resistance and sign-off's cut resistances, -0.29 ns with
the rules' resistance and those cuts, against sign-off's -0.184 ns), so its
chains were built on wires that it took for faster than they are.

Trials
------

Each trial ran on a copy of 5_17_sizing (or of the trial named) in a scratch
variant at 4 threads, 8 for g, and was timed by the flow's own extraction
and final timing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup WNS, slow (ns)
     - TNS (ns)
     - what it showed
   * - a
     - the four drivers of the loop's crossings (``_081893_``, ``_074718_``,
       ``_108694_``, ``_109728_``): their repeaters out, new chains on the
       straight line, an ``inv_4`` beside the driver, then ``inv_16`` every
       600 um or less, wires on Metal4 and Metal5 (``flow/eco_rechain.tcl``)
     - -0.184
     - -1.77
     - the loop's paths from -0.132 and -0.190 to -0.059 and -0.071 ns; the
       worst path is now a lane's ready flag into the block shape (-0.185 ns;
       -0.153 ns on d47, 33 ps of it a later clock at its register after the
       reroute)
   * - b
     - a with twice the width and spacing on the chains' Metal4 and Metal5
       (a non-default rule)
     - -0.199
     - -1.73
     - the loop meets: shape to end count +0.058 ns, end count to shape
       +0.211 ns; the ready flags' paths are left (-0.199 ns); detailed routing
       took 11 minutes
   * - c
     - a with an inverter every 450 um
     - -0.296
     - -1.81
     - worse: more cells to legalize (up to 102 um from their places)
   * - d, e
     - a and eight more drivers on the lanes' ready paths, 600 and 750 um
     - -2.129, -2.398
     - -70.1, -65.6
     - the eight drivers stand in the context store's bank channels or the
       south channel; a straight line from there crosses an SRAM row, which
       Metal1 to Metal4 cannot cross, so the new wires detoured round it
       unbuffered (0.40 pF on an ``inv_16``). The repair's U-shaped chains there
       follow the channel exits. Not kept; the stage now takes only drivers
       whose line stays in the middle band.
   * - f
     - a and one more driver on the block shape side
     - -0.203
     - -1.63
     - no gain
   * - g
     - a, then gate sizing (``flow/eco_sizing.tcl``, as 5_17_sizing)
     - -0.102
     - -0.62
     - 12 gates resized; left: the ready flags of lanes 2 and 3 (-0.102 ns),
       the loop (-0.028 ns)
   * - h
     - g, then later clocks (``flow/useful_skew.tcl`` as in 5_5_uskew)
     - -0.173
     - -0.72
     - 67 delay cells on 82 registers, hold down to +0.046 ns; not kept
   * - i
     - g, then the ready flags of lanes 2 and 3 and ``shape[0]`` clocked from
       the net ahead of their leaf buffers (``flow/eco_clock_tap.tcl``)
     - -0.186
     - -0.41
     - the ready flags' paths met (lane 3 into the scheduler +0.030 ns), but
       ``shape[0]``'s own input, at -0.031 ns before, took its earlier clock
       (-0.186 ns); the ready flags alone are kept

Trials a to c ran a first form of ``flow/eco_rechain.tcl`` that took all far
loads of a driver as one group; d and e first stopped on a near load of the
other polarity, and then ran the committed form, which also serves f and the
stage.

The ready flags of lanes 2 and 3 have 0.341 and 0.327 ns of setup slack at
their inputs and at least 0.278 ns of hold slack on the paths from them
(fast corner), more than their leaf buffer's delay, and each is the only
load of its leaf buffer's input net.

The stages
----------

``flow/eco_rechain.tcl`` (5_18_rechain) takes out every buffer and inverter
behind each driver it is given and lays new chains to the loads: loads within
40 um go back on the driver's net (through one inverter for the other
polarity), the rest form groups of one polarity within 60 um, and each group
gets an ``inv_4`` beside the driver and ``inv_16`` evenly spaced on the
straight line to its middle, at most 600 um apart, in a number that keeps
its polarity. The chains' wires keep to Metal4 and Metal5 at twice the width
and spacing. Only the new cells are legalized (all others locked) and only
their nets and the drivers' are routed again.

``flow/eco_clock_tap.tcl`` (5_19_tap) moves the clock pin of each register it
is given from its leaf net to the net ahead of the leaf buffer, states the
register's input setup slack and output setup and hold slack on sign-off's
parasitics before the change, and routes the two clock nets again.

5_20_sizing is ``flow/eco_sizing.tcl`` with 5_17_sizing's settings, on
5_19_tap's sign-off parasitics.

``flow/eco_clock_delay.tcl`` (5_21_delay) puts a delay cell between a
register's clock pin and its leaf net, states the register's input setup and
hold slack and output setup slack before the change, and routes the new
cell's nets again.

d48 and d49
-----------

Both were built by ``make REVISION=des`` from the committed scripts (8
threads). 5_18_rechain took out 17 repeaters and put in 22 inverters, placed
up to 56.8 um from their points on the line, and routed 26 nets again (11
minutes of detailed routing; 20 nets keep their wide rule only away from
the pins, 1,337 um written as taper). 5_19_tap read, before its change,
input setup +0.299 and +0.267 ns, output setup -0.199 and -0.172 ns and
output hold +0.277 and +0.449 ns for the ready flags of lanes 2 and 3.
5_20_sizing resized five gates in two passes (estimate -0.019 ns), which
gave d48. Its one late endpoint was a bit of the parser's slot allocation,
``q_alloc[25]`` from ``shape[0]`` (-0.018 ns), with +0.248 ns of hold at its
inputs and +6.04 ns of setup after it; 5_21_delay clocks it through an
``sg13g2_buf_1``, which gave d49. Each stage ended with no router violation
and no antenna violation.

.. list-table:: ``make timing`` on sign-off's extraction
   :header-rows: 1

   * - figure
     - d47
     - d48
     - d49
   * - setup, ``func``, slow (ns)
     - -0.1899 (TNS -1.56, 21 endpoints)
     - -0.0179 (TNS -0.018, 1 endpoint)
     - \+0.0083
   * - worst path
     - end count to block shape
     - block shape to slot allocation
     - the context store's sweep flag to the block shape
   * - hold, fast (ns)
     - \+0.0995
     - \+0.0995
     - \+0.0995
   * - setup, ``shift``, slow (ns)
     - \+1.0005
     - \+0.9961
     - \+0.9961

d49's final netlist is proved equal to the mended RTL (``make equiv``:
synthesis 45 s and the routed netlist 6 s, both EQUIVALENT), its scan shift
takes all 14,757 flops through the 16 chains, the four-state reset check
passes (``make xcheck``), and the floorplan check reads 63.79% (211,284
cells, 2.770 mm2 without fill) with the base's outline, pins and SRAM
placement, every target met.

s32: the whole sign-off command on d49
--------------------------------------

``signoff run signoff/sailor_bpi_des.toml -j 6 --record`` (56 minutes, at
3479040 with the DES row out of ``signoff/pending``) wrote d49's figures to
``signoff.csv`` and passed 29 checks, slack among them (setup +0.008315 ns,
hold +0.099506 ns, equal to the flow's final timing). One failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1347 s
     fail slew/func/typ_1p20V_25C: 167.06 ps (at most 150), u_parser.q_write[61]$_DFFE_PP_/CLK; 55 of 14757 pins over
     fail slew/shift/typ_1p20V_25C: 167.06 ps (at most 150), u_parser.q_write[61]$_DFFE_PP_/CLK; 55 of 14757 pins over
   SIGNOFF FAIL sailor_bpi-des (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Its other figures: IR drop 0.14% (1.70 mV) at 192.0 mW, DRC and LVS clean
(the SRAMs as black boxes, the kit's extra rules left out), 0 router
violations, clock latency 2.95 ns, lines 99.2% and branches 97.1%, mutants
27 of 30 and control 18 of 20 (90% each).

Every clock pin at 145 ps or more at the typical corner (70, read on d49's
nominal SPEF with the typical Liberty) sits behind one of nine delay cells
of the slot write register's later clock (5_5_skew, two ``dlygate4sd3_1`` a
leaf), each driving seven or eight ``q_write`` clock pins. These cells come
from 5_5_skew and were not changed after it; the whole sign-off command had
not been run on the DES layouts since d44, so the slew was not seen before.

d50
---

``flow/eco_clock_split.tcl`` (5_22_split) gives each of the nine cells a
twin of the same kind on the same input net, which takes the half of its
clock pins that lies apart along the wider spread of their places and
stands at their middle. On d50 the highest clock pin slew at the typical
corner reads 140 ps by the same reading (a lane's ready flag, now on the
net ahead of its leaf buffer), and the flow's final timing is unchanged:
setup +0.0083 ns in ``func`` at the slow corner, hold +0.0995 ns at the fast
one, +0.9959 ns of setup in ``shift``. Its routed netlist is proved equal to
the mended RTL (``make equiv``, EQUIVALENT), the scan shift takes all 14,757
flops through the chains, and the floorplan check reads 63.79% (211,293
cells, 2.770 mm2 without fill), every target met.

s33: the whole sign-off command on d50 with the release bars
------------------------------------------------------------

``signoff run signoff/sailor_bpi_des.toml -j 6 --release`` on d50 (about 49
minutes, alone, at b3be617 with s32's figures in ``signoff.csv`` and the DES
row out of ``signoff/pending``) gave SIGNOFF PASS: 31 checks passed, the
clock check with 16 of 16 items and the record check, which holds the
figures to s32's, with 20 of 20; rebuilt, levels and faults were not
applicable. Its report was lost with the build folder before its lines were
copied here; the clean release run below repeats the check and keeps them.

.. list-table:: The whole sign-off command before and after 5_22_split
   :header-rows: 1

   * - check
     - s32 on d49 (``--record``)
     - s33 on d50 (``--release``)
   * - clocks
     - FAIL, 14 of 16: clock pin slew 167.06 ps at the typical corner, 55 of
       14,757 pins over 150 ps
     - PASS, 16 of 16
   * - slack
     - PASS: setup +0.008315 ns, hold +0.099506 ns
     - PASS
   * - record
     - not applicable (``--record``)
     - PASS, 20 of 20
   * - verdict
     - SIGNOFF FAIL: 29 passed, failed clocks
     - SIGNOFF PASS: 31 passed

The clean release run at b6c1603 (s34)
--------------------------------------

``make release`` from an empty build folder, at b6c1603 (b3be617 with
s32's figures in ``signoff.csv`` and the DES row out of
``signoff/pending``), 15 cores, 8 threads a layout, started at 01:12. The
base was laid out to its GDS in 28 minutes, and its checks, views and the
whole sign-off command with the release bars followed beside the DES layout
(s34, 85 minutes at ``-j 6``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1796 s
   PASS  clocks       16 of 16 items passed, 2558 s
   PASS  lvs          11 of 11 items passed, 4110 s
   PASS  drc          3 of 3 items passed, 4120 s
   PASS  ir           2 of 2 items passed, 4334 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal s29's on r27, as far as the records give them: setup +0.051611 ns, hold +0.099414 ns,
+1.375607 ns of setup in ``shift``, 148,580 cells after synthesis and
193,070 placed, 176.1 mW, IR drop 0.116% (1.397 mV), clock latency
3.02 ns, skew 0.539 ns, slew 88.0 ps, port skew 0.344 ns, mutants 26 of 30
and control 18 of 20.

The DES layout of the same run, d51, is d50's whole flow from the clean
checkout. Its synthesis, placement, clock tree and global route took 17
minutes. Its detailed routing took 206 minutes (3:25:43 by the flow's log, 147%
CPU) and left 13 violations for the ECO's reroute to close, as d43's did after
111 minutes in an earlier session; the sha1 of its ``5_2_route.odb`` begins
``5a044ca71995f5f24d8f``, and d43's was not kept, so the two databases were not
compared. The stages after it then ended in turn: 5_4_eco (whose reroute took 70
minutes), 5_5_skew, 5_6_electrical, 5_6_reset and 5_7_electrical, the last
at 07:00, and the run was stopped in 5_8_skew at the end of the working
time. The DES revision's
checks, views and sign-off run of the clean release were therefore not run,
and d50's SIGNOFF PASS stays s33's, on the build folder of the earlier
session.

The clean rebuild d52
---------------------

``make flow REVISION=des`` from an empty build folder in a fresh checkout
of f3ceb58, whose layout scripts and sources are those of b3be617, on 15
cores, 8 threads, started at 16:31 beside the base's ``make flow`` (28
minutes). Neither s33, which ran on a folder built stage by stage and left
no report, nor any run of d51 counts as the DES revision's sign-off, so
``signoff/pending`` lists the DES revision as not signed off until a clean
rebuild passes.

The rebuild repeats d51 so far. The DES global-route DEF equals that of the
CI dry run of c21ece0 in another clone, byte for byte, and the base's final
DEF equals the CI run's and has s34's final timing (setup +0.0516 ns in
``func`` at the slow corner, hold +0.0994 ns at the fast one). Detailed
routing took 3:26:29 at 145% CPU (12,389 s by the flow's log, against
d51's 3:25:43), most of it in passes that run on one or two threads while a
few hundred violations remain, and left 13 Metal5 spacing violations, as
d51 and d43 did, for the ECO's reroute. The sha1 of its ``5_2_route.odb``,
``5a044ca71995f5f24d8fe45739bd7be0953a4f05``, begins with the 20 digits that
the flow's log gave for d51's, on the machine that the earlier session had.

The ECO after it (5_4_eco) ended at 21:17, after 67 minutes, most of them in
its reroute, and 5_5_skew at 21:32. The run was in 5_6_electrical when the
working time ended at 21:46, five hours after the start and two stages
short of where d51 was stopped. No stage from 5_8_skew on, and none of the
DES revision's checks, views or sign-off run, has yet run on a clean
rebuild. d51's databases after the route were not kept, so whether the
stages after the route repeat exactly is not shown; the stages from
``5_18_rechain`` on name cells by their instance names and stop on a name
that they do not find. The build folder now keeps the sources' content
(``build/source_times.txt``), so that a later checkout of the same sources
can go on from the last finished stage if the folder is still at hand.
