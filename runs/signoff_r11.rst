First full sign-off run (r11)
=============================

The sign-off command ran every check, in both modes, on the routed layout of
r11 (3150 x 2100 um, the flow of commit ``702e19c``) with 8 cores. It took
77 minutes, 44 of them in DRC with the kit's extra rules, which later runs
leave out as a release does. The verdict was SIGNOFF FAIL, on slack,
electrical and record; the mutant score was open in ``signoff/pending``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 115 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  crossings    7 of 7 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  macros       11 of 11 items passed, 542 s
   FAIL  electrical   16 of 19 items passed, 660 s
   FAIL  slack        41 of 42 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  constrained  19 of 19 items passed, 993 s
   PASS  clocks       16 of 16 items passed, 993 s
   PASS  sdc          23 of 23 items passed, 994 s
   PASS  power        4 of 4 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  rtl          7 of 7 items passed, 1766 s
   PASS  lvs          11 of 11 items passed, 1780 s
   PASS  routing      6 of 6 items passed, 1935 s
   OPEN  mutants      1 of 2 items passed, 2315 s
   PASS  drc          3 of 3 items passed, 4628 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sailor_bpi (not signed off): 26 passed; failed: slack, electrical, record; open: mutants

Slack and electrical are taken up in ``eco.rst``. The record check fails
until a run with ``--record`` has written ``runs/signoff.csv``. The
exceptions check asks for the project's own backing of the two multicycle
paths of the 512x64 reads, which is the ``read_holds`` assertion of
``sram_512x64`` in every bench run. The mutant score was 25 of 30 (85%
needed); the bench's new sequence-gap case catches the parser's gap hold
since.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func slow / shift slow
     - -0.514 / +1.001 ns
   * - hold slack, func fast
     - \+0.060 ns
   * - clock latency, skew, slew
     - 2.77 ns, 0.281 ns, 59 ps
   * - port skew
     - 0.152 ns
   * - power on the workload (typical corner)
     - 171.4 mW, of which 29.7 mW clock and 3.7 mW SRAMs
   * - static IR drop
     - 0.17% (2.0 mV), fed over the TopMetal1 pins
   * - wire length, vias
     - 15.48 m, 1,582,495
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - coverage, lines / branches
     - 98.2% / 95.7%

The IR drop is the block's own share, with the supply ideal at its TopMetal1
pins where the chip's TopMetal2 meets them; the chip's grid adds its own drop.
