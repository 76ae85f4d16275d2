Release runs (s12, s14, s17, s18, s20 to s23)
=============================================

The release bars of the sign-off command (``signoff run ... --release``) fail
any item that is open, so a release run passes only with nothing on
``signoff/pending`` for its configuration.

Base
----

s12 ran the base's configuration with the release bars on the layout
``base``, whose final database is r17's byte for byte, with the sources of
commit ``443be59`` (the base's RTL, bench, constraints and layout scripts are
unchanged since ``c9f7610``). It took 43 minutes at ``-j 6`` beside layout
runs of the DES revision.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 874 s
   PASS  routing      6 of 6 items passed, 2066 s
   PASS  lvs          11 of 11 items passed, 2126 s
   PASS  ir           2 of 2 items passed, 2272 s
   PASS  drc          3 of 3 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2573 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the README's, which come from s11 on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - s12 (release)
     - README (s11)
   * - setup slack, ``func`` slow
     - +0.001535 ns
     - +0.0015 ns
   * - hold slack, ``func`` fast
     - +0.092153 ns
     - +0.092 ns
   * - setup slack, ``shift`` slow
     - +1.353884 ns
     - +1.354 ns
   * - throughput, latency
     - 6,549.1 Mbps, 16 cycles
     - 6,549.1 Mbps, 16 cycles
   * - synthesized cells, placed cells
     - 147,125, 189,643
     - 147,125, 189,643
   * - power, IR drop
     - 174.97 mW, 0.17% (2.06 mV)
     - 175.0 mW, 0.17% (2.06 mV)
   * - clock latency, skew, port skew
     - 3.10 ns, 0.357 ns, 0.199 ns
     - 3.10 ns, 0.357 ns, 0.199 ns
   * - lines, branches, mutants
     - 98.4%, 96.0%, 26 of 30 and 18 of 20
     - 98.4%, 96.0%, 26 of 30 and 18 of 20

s14 ran the same release bars after the DES revision's flow changes of this
round (``make signoff-revision REVISION=base SIGNOFF_ARGS="--release -j 6"``,
started at commit ``c3f8b95``). The floorplan script had changed and changed back,
so make rebuilt the base from its floorplan; its floorplan, routed and final
DEFs came out equal to r17's, byte for byte, and the equivalence, four-state, scan-shift,
floorplan and view steps ran again before the sign-off command. It took 37
minutes at ``-j 6`` beside a DES layout run.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        42 of 42 items passed, 576 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  lvs          11 of 11 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  routing      6 of 6 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2177 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are s12's to the last digit: setup +0.001535 ns (``func``,
slow), hold +0.092153 ns (``func``, fast), setup +1.353884 ns (``shift``,
slow), 174.97 mW, IR drop 0.17% (2.06 mV), clock latency 3.10 ns, skew
0.357 ns, port skew 0.199 ns, lines 98.4%, branches 96.0%, mutants 26 of 30
and 18 of 20 with the same six survivors.

DES revision
------------

The DES revision was first not run with the release bars, which fail any
open item: its sign-off run on d28 (s15, ``des.rst``) left setup and one
slew pin open. Its first run with them is part of release 1.0 below.

Release 1.0 (s17, s18)
----------------------

Release 1.0 is commit ``6bd7628``. One ``make release`` in a clean clone
of it, with an empty build folder and an empty HOME, rebuilt both revisions
from synthesis to GDS, the ECO and the DES revision's stages after it
included, ran the project's checks on each (the proof of the routed netlist
against the RTL, the four-state reset check, the scan shift through every
chain, the floorplan check) and built both revisions' views, and then ran
the sign-off command with the release bars on each, the base as s17 and the
DES revision as s18. It took 151 minutes on the machine's 15 cores with
nothing else running:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - base layout, synthesis to GDS and final timing
     - 13 minutes
   * - base checks and views
     - 4 minutes
   * - base sign-off (s17, ``-j 6``, beside the DES layout)
     - 48 minutes
   * - DES layout, synthesis to GDS and final timing
     - 104 minutes, from the start
   * - DES checks and views
     - 5 minutes
   * - DES sign-off (s18, ``-j 6``, alone)
     - 42 minutes

Two earlier tries of the same command did not finish. The first, at
``65bd9d8``, carried the end-count patch of d30, whose DES layout failed at
global routing (``des.rst``). The second, at ``9ad9351``, had ``make
release`` pass ``--record`` with the release bars, which the sign-off
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record``). It stopped at the base's sign-off after 26 minutes, once the
base's layout, checks and views were built, and ``6bd7628`` drops the flag.

Both layouts came out as they were signed off before. The base's floorplan,
global-routed and final DEFs equal those of the layout ``base`` that s14
signed off, byte for byte, and its GDS differs from that build's only in the
date stamps of its library and structure records. Its floorplan and
global-routed DEFs also equal r17's; the copy of r17's final DEF kept in its
build folder differs from the rebuild in its header line and its BLOCKAGES
section (31 routing blockages there, over the monitor keep-out on each layer
and on Metal2 and Metal4 strips, against 1 in the rebuild), which this run
did not trace further. The DES revision's global-routed and final DEFs equal
d29's byte for byte.

.. code-block:: text

   signoff run signoff/sailor_bpi.toml -j 6 --release
   PASS  crossings    7 of 7 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  electrical   19 of 19 items passed, 657 s
   PASS  slack        42 of 42 items passed, 663 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  lvs          11 of 11 items passed, 2078 s
   PASS  routing      6 of 6 items passed, 2250 s
   PASS  ir           2 of 2 items passed, 2575 s
   PASS  mutants      2 of 2 items passed, 2704 s
   PASS  rtl          7 of 7 items passed, 2840 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sailor_bpi_des.toml -j 6 --release
   PASS  electrical   19 of 19 items passed, 954 s
   FAIL  slack        41 of 42 items passed, 968 s
         fail setup/func/slow_1p08V_125C: -0.14108 ns (at least 0), u_parser.burst_flow[2]$_DFFE_PP_/Q
              to u_parser.ends_sent[1]$_DFFE_PN0P_/D; 2 of 30619 endpoints miss, by 0.1795 ns in all [open: ...]
   PASS  frozen       3 of 3 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  rtl          7 of 7 items passed, 2304 s
   PASS  mutants      2 of 2 items passed, 2389 s
   PASS  lvs          11 of 11 items passed, 2460 s
   PASS  routing      6 of 6 items passed, 2480 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sailor_bpi-des (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The base is signed off with the release bars. The DES revision is not: its
only failing check is setup, which ``signoff/pending`` lists with its cause
and the attempts made (``des.rst``), and the release bars fail an open item.
The DES floorplan check, one of the project's own, read 62.85% against 64%
within a point and stands listed in ``signoff/pending`` too; the make went on
past it because the row is listed. The release therefore goes on from the
best routed databases, r17's for the base and d29's for the DES revision.

The record check compares each run's figures with ``runs/signoff.csv``,
written by s14's base run and s16's DES run, and passed for both (18 and 20
items). The figures below are those of the README, which come from s14 and
s16 on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - base, s17
     - DES, s18
   * - setup slack, ``func`` slow
     - +0.001535 ns
     - -0.14108 ns (2 endpoints)
   * - hold slack, ``func`` fast
     - +0.092153 ns
     - +0.102771 ns
   * - setup slack, ``shift`` slow
     - +1.353884 ns
     - +0.633184 ns
   * - throughput, latency
     - 6,549.1 Mbps, 16 cycles
     - 6,549.1 Mbps, 16 cycles; DES 4,535.2 Mbps, two thirds DES 5,062.5 Mbps
   * - synthesized cells, placed cells
     - 147,125, 189,643
     - 161,495, 207,915
   * - power, IR drop
     - 174.97 mW, 0.17% (2.06 mV)
     - 191.30 mW, 0.17% (2.10 mV)
   * - clock latency, skew, port skew
     - 3.10 ns, 0.357 ns, 0.199 ns
     - 2.93 ns, 1.468 ns, 0.740 ns (in ``shift``; 0.104 ns in ``func``, s16)
   * - lines, branches, mutants
     - 98.4%, 96.0%, 26 of 30 and 18 of 20
     - 98.6%, 96.5%, 27 of 30 and 18 of 20

The survivors are the same as before: six in the base's draw and five in the
DES revision's (``des.rst``). Not run in the release: the kit's extra DRC
rules and its density rules, which the sign-off command leaves out at this
size, and the Murphi models (``make model``), which stand outside make
signoff.

Release 1.1 (s20, s21)
----------------------

Release 1.1 is commit ``13f6f6c``. It differs from release 1.0 in the DES
revision's layout alone: the two stages after the ECO rounds that move the
parser's end count beside the parser on the routed database and repair its
wires (5_13_relocate with ``tools/relocate.tcl``, and 5_14_electrical), the
clock leaves of the moved registers (d31, d32, ``des.rst``), and the DES
setup row taken out of ``signoff/pending``. The base's sources, constraints
and layout settings are those of release 1.0.

One ``make release`` in a clean clone of it, with an empty build folder and
an empty HOME, on a newly started machine of the same kind with nothing else
running, rebuilt both revisions from synthesis to GDS, ran the project's
checks on each (the proof of the synthesized and of the routed netlist
against the RTL, the four-state reset check, the scan shift through every
chain, the floorplan check), built both revisions' views, and ran the
sign-off command with the release bars on each, the base as s20 and the DES
revision as s21. It took 120 minutes (7,176 s), read from the files' times:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - base layout, synthesis to GDS and final timing
     - 10 minutes
   * - base checks and views
     - 4 minutes
   * - base sign-off (s20, ``-j 6``, beside the DES layout)
     - 32 minutes
   * - DES layout, synthesis to GDS and final timing
     - 78 minutes from the start: 28 in detailed routing, 44 in the stages
       from the first ECO to 5_14_electrical
   * - DES checks and views
     - 4 minutes
   * - DES sign-off (s21, ``-j 6``, alone)
     - 37 minutes

Release 1.0's run of the same commands took 151 minutes; this one's base
layout took 10 minutes against 13, its DES layout 78 against 104 with two
stages more, and its sign-off runs 32 and 37 minutes against 48 and 42. The
run does not show why the same commands ran faster. The DES revision's final timing read setup +0.0223 ns in
``func`` at the slow corner, hold +0.1028 ns at the fast one and +0.6287 ns
of setup in ``shift``, and its floorplan check 62.84% with 207,884 cells,
d32's figures; the picture of its final DEF (``placement_map.py`` at scale
5) equals ``des_layout.png``, which was drawn from d32's, byte for byte, and
that of the base's final DEF equals ``layout.png``, drawn from r17's. The
DEFs of d32 and r17 themselves were not kept on this machine, so the DEFs
were not compared.

.. code-block:: text

   signoff run signoff/sailor_bpi.toml -j 6 --release
   PASS  crossings    7 of 7 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 483 s
   PASS  slack        42 of 42 items passed, 486 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  lvs          11 of 11 items passed, 1312 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  routing      6 of 6 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1905 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sailor_bpi_des.toml -j 6 --release
   PASS  crossings    7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  frozen       3 of 3 items passed, 646 s
   PASS  electrical   19 of 19 items passed, 779 s
   PASS  slack        42 of 42 items passed, 785 s
         setup/func/slow_1p08V_125C | 0.022269 ns (at least 0),
         u_key_table.command_des$_DFF_P_/Q to u_key_table.u_ram1.u_macro/A_DIN[13]
   PASS  lvs          11 of 11 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  clocks       16 of 16 items passed, 1609 s
         slew/func/typ_1p20V_25C | 123.84 ps (at most 150),
         u_parser.q_write[37]$_DFFE_PP_/CLK; 0 of 14721 pins over
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  rtl          7 of 7 items passed, 1852 s
   PASS  routing      6 of 6 items passed, 2235 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sailor_bpi-des: 31 passed; not applicable: rebuilt, levels, faults

The lines under slack and clocks are the items' texts from the run's
``report.json``; the rest are the run's own lines, those of the other
checks (lock, design, size, bench, placement, grid, structure, antenna,
coverage, macros, gatesim, parasitics, corners, power, constrained, sdc,
exceptions), all PASS, left out. The record check compared each run with
``runs/signoff.csv`` (s14's base figures and s19's DES figures, on d31):
the DES setup slack read +0.022269 ns against s19's +0.050649 ns, within
the check's 0.154 ns, and the rest as recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - base, s20
     - DES, s21
     - change
   * - setup slack, ``func`` slow
     - +0.001535 ns
     - +0.022269 ns
     - +0.020734 ns
   * - hold slack, ``func`` fast
     - +0.092153 ns
     - +0.102771 ns
     - +0.010618 ns
   * - setup slack, ``shift`` slow
     - +1.353884 ns
     - +0.628702 ns
     - -0.725182 ns
   * - throughput, latency
     - 6,549.1 Mbps, 16 cycles
     - 6,549.1 Mbps, 16 cycles; DES 4,535.2 Mbps, two thirds DES 5,062.5 Mbps
     - none on AES
   * - synthesized cells, placed cells
     - 147,125, 189,643
     - 161,495, 207,884
     - +14,370 (+9.8%), +18,241 (+9.6%)
   * - cell area (sign-off), utilization by the floorplan check
     - 2.536 mm2, 58.4%
     - 2.728 mm2, 62.84%
     - +7.6%, +4.4 points
   * - power, IR drop
     - 174.97 mW, 0.17% (2.06 mV)
     - 191.30 mW, 0.17% (2.10 mV)
     - +16.3 mW
   * - clock latency, skew, slew at typical
     - 3.10 ns, 0.357 ns, 75 ps
     - 2.93 ns, 1.468 ns, 124 ps
     - -0.17 ns, +1.111 ns, +49 ps
   * - port skew
     - 0.199 ns
     - 0.102 ns in ``func``, 0.739 ns in ``shift``
     -
   * - lines, branches, mutants
     - 98.4%, 96.0%, 26 of 30 and 18 of 20
     - 98.6%, 96.5%, 27 of 30 and 18 of 20
     -

The base's figures equal s17's of release 1.0 to the last digit shown. The
survivors are those of release 1.0: six in the base's draw and five in the
DES revision's (8, 24, 29, 95 and 96, ``des.rst``). Not run in the release,
as in release 1.0: the kit's extra DRC rules and its density rules, which
the sign-off command leaves out at this size, and the Murphi models (``make
model``), which stand outside make signoff.

Release 1.2 (s22, s23)
----------------------

Release 1.2 is commit ``ebb53a6``. It differs from release 1.1 in the base's
layout alone: the useful skew stage after the ECO (5_5_uskew, r23,
``eco.rst``), which gives the base 54 ps of setup margin at sign-off where
r17 had 1.5 ps. One ``make release`` in a clean clone of it, with an empty
build folder and an empty HOME, ran the same steps as release 1.1, the base's
sign-off as s22 and the DES revision's as s23, in 107 minutes (6,443 s):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - base layout, synthesis to GDS and final timing
     - 12 minutes
   * - base checks and views
     - 3 minutes
   * - base sign-off (s22, ``-j 6``, beside the DES layout)
     - 29 minutes
   * - DES layout, synthesis to GDS and final timing
     - 71 minutes from the start: 27 in detailed routing, 39 in the stages
       from the first ECO to 5_14_electrical
   * - DES checks and views
     - 4 minutes
   * - DES sign-off (s23, ``-j 6``, alone)
     - 32 minutes

The base's final DEF equals r23's, made before the release in the working
build, byte for byte, and the DES revision's final DEF equals release 1.1's
(d32), byte for byte: the DES layout does not read the base's route. The
base's final timing read +0.0544 ns of setup in ``func`` at the slow corner,
and the DES revision's +0.0223 ns, as before. The base's synthesized and
routed netlists were proved equal to the RTL, the scan shift passed through
all 14,420 flops and the floorplan check met every target (58.44%); the
DES revision's proofs, scan shift (14,721 flops), floorplan check (62.84%,
listed) and frozen check passed as in release 1.1.

.. code-block:: text

   signoff run signoff/sailor_bpi.toml -j 6 --release
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 341 s
   PASS  slack        42 of 42 items passed, 344 s
         setup/func/slow_1p08V_125C | 0.05439 ns (at least 0),
         u_parser.fill[0]$_DFFE_PP0P_/Q to u_parser.q_write[38]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1471 s
   PASS  lvs          11 of 11 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sailor_bpi_des.toml -j 6 --release
   PASS  crossings    7 of 7 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  electrical   19 of 19 items passed, 434 s
   PASS  slack        42 of 42 items passed, 437 s
   PASS  frozen       3 of 3 items passed, 612 s
   PASS  clocks       16 of 16 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  lvs          11 of 11 items passed, 1411 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  rtl          7 of 7 items passed, 1613 s
   PASS  routing      6 of 6 items passed, 1786 s
   PASS  mutants      2 of 2 items passed, 1926 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sailor_bpi-des: 31 passed; not applicable: rebuilt, levels, faults

As in release 1.1, the line under slack is the item's text from the run's
``report.json``, and the other checks, all PASS, are left out. The record
check compared the base with s14's figures in ``runs/signoff.csv``: setup
+0.05439 ns against +0.001535 ns and hold +0.10225 ns against +0.092153 ns,
each within the check's 0.154 ns, cell area and power within 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - base, s22
     - DES, s23
     - change
   * - setup slack, ``func`` slow
     - +0.05439 ns
     - +0.022269 ns
     - -0.032121 ns
   * - hold slack, ``func`` fast
     - +0.10225 ns
     - +0.102771 ns
     - +0.000521 ns
   * - setup slack, ``shift`` slow
     - +1.351597 ns
     - +0.628702 ns
     - -0.722895 ns
   * - throughput, latency
     - 6,549.1 Mbps, 16 cycles
     - 6,549.1 Mbps, 16 cycles; DES 4,535.2 Mbps, two thirds DES 5,062.5 Mbps
     - none on AES
   * - synthesized cells, placed cells
     - 147,125, 189,833
     - 161,495, 207,884
     - +14,370 (+9.8%), +18,051 (+9.5%)
   * - cell area (sign-off), utilization by the floorplan check
     - 2.538 mm2, 58.44%
     - 2.728 mm2, 62.84%
     - +7.5%, +4.4 points
   * - power, IR drop
     - 175.02 mW, 0.17% (2.06 mV)
     - 191.30 mW, 0.17% (2.10 mV)
     - +16.3 mW
   * - clock latency, skew, slew at typical
     - 3.10 ns, 0.357 ns, 75 ps
     - 2.93 ns, 1.468 ns, 124 ps
     - -0.17 ns, +1.111 ns, +49 ps
   * - port skew
     - 0.199 ns
     - 0.102 ns in ``func``, 0.739 ns in ``shift``
     -
   * - lines, branches, mutants
     - 98.4%, 96.0%, 26 of 30 and 18 of 20
     - 98.6%, 96.5%, 27 of 30 and 18 of 20
     -

The DES revision's figures equal s21's to the last digit shown. Not run in
the release, as before: the kit's extra DRC rules and its density rules, and
the Murphi models.

