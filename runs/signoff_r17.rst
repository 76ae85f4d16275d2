Full sign-off run of the design's result (r17)
==============================================

The sign-off command ran every check, in both modes, on the routed layout of
r17: the frozen RTL on the 3078 x 2052 um outline, built by ``make flow`` from
an empty build folder with the scripts of commit ``3f8897d``, timed with 8
cores in 32 minutes. DRC ran the kit's main rules and left out its extra
rules, as a release over 10,000 cells does. The run wrote
``runs/signoff.csv`` (``--record``), so its record check was not compared.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  structure    6 of 6 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  crossings    7 of 7 items passed, 301 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  macros       11 of 11 items passed, 425 s
   PASS  parasitics   3 of 3 items passed, 640 s
   PASS  electrical   19 of 19 items passed, 641 s
   PASS  slack        42 of 42 items passed, 645 s
   PASS  corners      12 of 12 items passed, 646 s
   PASS  power        4 of 4 items passed, 931 s
   PASS  constrained  19 of 19 items passed, 945 s
   PASS  clocks       16 of 16 items passed, 945 s
   PASS  exceptions   3 of 3 items passed, 946 s
   PASS  sdc          23 of 23 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  lvs          11 of 11 items passed, 1606 s
   PASS  routing      6 of 6 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 1885 s
   PASS  rtl          7 of 7 items passed, 1934 s
   SIGNOFF PASS sailor_bpi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was repeated on the same layout at commit ``fb18323``, whose bench
adds the timed reset points, alone on the machine (a first attempt beside a
CI run was stopped when the machine ran out of memory). It gave SIGNOFF PASS
again, with the same layout figures, mutants 26 of 30 and 18 of 20, and
coverage of 98.4% of lines and 96.0% of branches.

Notes that the run printed and that stand as limits of what it checked: the
equivalence and RTL checks compare with ``scan_en`` and ``scan_mode`` at 0 and
leave the scan outputs out; the RTL check rests 83 of 47,303 compare points
(the egress CRC) on 20,000 random cycles; the SRAMs are black boxes in LVS;
the DRC left out density and the kit's extra rules; the power figure has no
glitch power; the exceptions check leaves the two multicycle paths of the
512x64 reads to the project, which backs them with the ``read_holds``
assertion in every bench run.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (first run)
     - r17
   * - die (um)
     - 3150 x 2100
     - 3078 x 2052
   * - cells after synthesis, placed
     - 146,183, 177,729
     - 147,125, 189,643
   * - cell area (mm2), sign-off's utilization
     - 2.392, 60.4%
     - 2.536, 65.6%
   * - setup slack, func slow (ns)
     - -0.514
     - \+0.0015
   * - setup slack, shift slow (ns)
     - \+1.001
     - \+1.354
   * - hold slack, func fast (ns)
     - \+0.060
     - \+0.092
   * - clock latency, skew, slew
     - 2.77 ns, 0.281 ns, 59 ps
     - 3.10 ns, 0.357 ns, 75 ps
   * - port skew (ns)
     - 0.152
     - 0.199
   * - power, clock, SRAMs (mW)
     - 171.4, 29.7, 3.7
     - 175.0, 28.2, 3.7
   * - static IR drop
     - 0.17%
     - 0.17% (2.06 mV)
   * - wire length (m), vias
     - 15.48, 1,582,495
     - 15.68, 1,684,264
   * - mutants, all / control
     - 83.3% / 85%
     - 86.7% / 85%
   * - coverage, lines / branches
     - 98.2% / 95.7%
     - 98.2% / 95.8%

The setup slack is thin: the ECO stage closed on its own extraction at
+0.024 ns, and sign-off read the worst path 23 ps worse (``eco.rst``). The
layout comes out the same from an empty build (the clean-clone CI run at
``3f8897d`` gave r17's database at every stage and the same sign-off slack),
so the margin does not move between runs, but any change to the layout needs
a sign-off run of its slack.
