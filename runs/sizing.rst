Sizing on sign-off's parasitics (d47)
=====================================

d46 missed setup by 0.310 ns (TNS -3.47 ns, 36 endpoints) on the flow's final
timing, which uses sign-off's extraction. The routed repair had stopped there
because, by its own extraction, the same paths met or missed by a few ps.
This record covers the trials on d46's routed database (5_16_electrical) and
the stage that was kept, 5_17_sizing, whose result is d47.

What was late
-------------

Read on 5_16_electrical with sign-off's SPEF (the layout tool's
``report_failing_paths`` and our own path listings), the late endpoints fall
into three groups:

- The parser's block shape into its slot allocation (``shape`` to
  ``q_alloc``, -0.311 ns). The path is 34 gates inside the parser column,
  among them the mend's new gates at one unit of drive, with 0.2 ns of skew
  against it.
- A lane's ready register into the next lane's clock gate enables (-0.245 to
  -0.019 ns). The scheduler's rebuilt logic stands spread over the lanes, so
  each of these paths runs 7 to 16 mm of wire for 0.5 mm between its ends.
- The parser's end count (``ends_sent``), which stands beside egress's
  write-back count in the south-east, 2.5 mm from the block shape logic. The
  end count and the block shape form a loop with a die crossing in each
  direction: ``shape[5]`` to ``ends_sent[1]`` and back read -0.140 and
  -0.176 ns, so the two-cycle loop lacks 0.317 ns, which no later clock can
  give.

Trials
------

Each trial ran on a copy of 5_16_electrical in a scratch variant at 4
threads and was timed by the flow's own extraction and final timing.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup WNS, slow (ns)
     - TNS (ns)
     - why not kept
   * - a
     - the end count and its cone east of x = 1,800 um beside the parser, as on
       d31 (``tools/relocate.tcl``)
     - -4.171
     - -619.5
     - the write-back count's four bits now crossed the die unbuffered (0.518 pF
       on the register's output), and the routed repair's buffers did not route
       in the band (186 router violations in its first round)
   * - b
     - a, with a chain of ``sg13g2_buf_8`` every 450 um on each net of the cone
       that now crossed (nine nets), placed before the route
     - -1.014
     - -68.2
     - the crossing took 1.6 ns from the write-back count, and the end count's
       new clock leaves arrive 0.96 ns earlier than its old delayed clock
   * - c
     - b, then later clocks for registers and clock gates
       (``flow/useful_skew.tcl``, ``USKEW_GATES=1``)
     - -0.86 (estimate before routing)
     - \-
     - stopped: the write-back count's paths cannot take a later clock
   * - d
     - as b, chains every 650 um kept to Metal4 and Metal5
     - -0.890 (routed repair's own reading)
     - -54.2
     - stopped before the final timing
   * - e
     - gate sizing on sign-off's parasitics, resized cells legalized freely
     - -1.602
     - -109.0
     - estimated -0.041 ns, but legalization put the larger cells up to tens of
       microns off in the full parser column (an ``a21oi_2`` then drove 0.061 pF
       instead of 0.006 pF)
   * - f
     - sizing, a larger cell only where its row has free sites beside it
     - -0.194
     - -2.35
     - 15 cells resized, estimated -0.178 ns
   * - g
     - sizing, free sites within 10 um in the row, neighbours shifted
     - -0.218
     - -1.89
     - 24 cells resized
   * - h
     - sizing, free sites within 40 um in the row
     - -0.190
     - -1.56
     - kept as 5_17_sizing
   * - i
     - sizing without the room test, all cells within 20 um free in
       legalization
     - \-
     - \-
     - estimated -0.041 ns; 27 router violations left after eight router calls

The relocation scripts of trials b and d were a variant of
``tools/relocate.tcl`` that was not committed, since neither result was kept.

The sizing stage
----------------

``flow/eco_sizing.tcl`` times the routed layout on the SPEF of
``flow/extract.tcl`` at both corners. It takes every path under a margin of
0.05 ns, worst first, and tries each gate of its data part at the larger
drives of the same kind (``sg13g2_nand2b_1`` to ``_2``). A size stays where
the total negative slack rises, the worst setup slack does not fall and the
worst hold slack stays at 0.1 ns or the figure before, and where the cell's
row has that much free width within 40 um (``SIZING_REACH``). Since a wire
keeps its parasitics when only the pins at its ends change, the estimate is
close to the routed result (trial f: -0.178 estimated, -0.194 routed). Only
the resized cells and their neighbours within the reach in the same row move
in legalization, and only their nets are routed again.

On d46 the stage resized 33 gates in four passes (the mend's gates, the
repeaters of the clock gate paths and the last buffers before the slot
allocation), shifted 57 neighbours by up to 31 um and routed 192 nets again.

d47
---

d47 is d46 with 5_17_sizing, built by ``make REVISION=des`` from the
committed scripts (8 threads; its stage made the same 33 changes as trial h).

.. list-table:: ``make timing`` on sign-off's extraction
   :header-rows: 1

   * - figure
     - d46
     - d47
   * - setup, ``func``, slow (ns)
     - -0.3101 (TNS -3.47)
     - -0.1899 (TNS -1.56)
   * - worst path
     - block shape to slot allocation
     - the end count to the block shape (``ends_sent[1]`` to ``shape[5]``)
   * - hold, fast (ns)
     - \+0.0995
     - \+0.0995
   * - setup, ``shift``, slow (ns)
     - \+0.993
     - \+1.0005

The sign-off command's slack and electrical checks alone on d47 (s31, run
while the pending row still gave d46's figure) agree with the flow:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 548 s
   OPEN  slack        41 of 42 items passed, 549 s
     fail setup/func/slow_1p08V_125C: -0.18989 ns (at least 0), u_parser.ends_sent[1]$_DFFE_PN0P_/Q to
          u_parser.shape[5]$_DFFE_PN0P_/D; 21 of 30690 endpoints miss, by 1.555 ns in all
   figures: period_ns=7.692 setup_slack_ns=-0.18989 hold_slack_ns=0.099506

d47's final netlist is proved equal to the mended RTL (``make equiv``, the
routed netlist against the synthesis in 5 s, EQUIVALENT), the scan shift takes
all 14,757 flops through the 16 chains, and the floorplan check reads 63.78%
with the base's outline, pins and SRAM placement. The four-state reset check
was not run again, since the RTL did not change.

What is left is the end count loop. Sizing brought its two crossings little
closer: on d47 the loop of ``shape[5]`` and ``ends_sent[1]`` reads -0.093 and
-0.190 ns, so it still lacks 0.284 ns over its two cycles (0.317 ns on trial
f). It needs the end count and the block shape logic on
one side of the die, with the write-back count's crossing buffered on fast
layers, or the compare against a registered copy of the write-back count that
d30 tried; both need a new placement or a routing of the band that the
relocation trials did not reach. The DES revision stays listed in
``signoff/pending`` with d47's figure, and the whole sign-off command was not
run on it.
