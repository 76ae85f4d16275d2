The segment start's lost pop (r27, s29, d45, d46)
=================================================

Verification at the ports found that an ingress reset could close one cut
burst with two ``TRUNCATED`` words, in both revisions. The parser's states
``START_CHECK`` and ``START_KEY`` took the segment start (``start_commit``,
``beat_pop``) without looking at ``head_valid``. Once the reset's request had
passed its synchronizer, the FIFO lowered ``head_valid`` and kept the header
beat, so the pop was lost while the parser went on into ``PAYLOAD``. The
FIFO's drop check then found the same header among the dropped beats and
showed it again as the cut burst, and the parser closed it a second time.

The test
--------

The new last section of the ``resets_ingress`` case (b1da3af) resumes a
1545-byte PDU after its MAC header and first 142 bytes. Between the two
segments comes a 40-beat burst of another flow, so that the testbench owes
the cut burst exactly one ``TRUNCATED`` and its rule for a flow whose
earlier burst lay among the last 32 beats does not apply. The reset is swept
over 163 points around the cycle in which the parser takes the start: behind
a discarded burst, which leaves the frame's context and key in the parser
(4 to 30 ns after the header), and behind a PDU on the same SAID or on
another SAID with a residual (70 to 100 ns). On the RTL at 022729a:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - base, Verilator
     - FAIL, 70 errors (15 of 58 points, 23 of 42 and 32 of 63)
   * - base, four-state simulator
     - FAIL, 63 errors
   * - DES revision, ``des_resets``
     - FAIL, 70 errors at the same points

.. code-block:: text

   ERROR flow 028: second TRUNCATED for the burst of stimulus line 4418, cut at the pins:
         kind 1 flow 028 channel 4 first 1 last 1 bytes 8 data a090000000000000

With the three transitions waiting for ``head_valid`` (e115720) both
revisions pass in both simulators. The DES patch series carries the parser's
segment start unchanged, so the mend reaches it as the patches apply.

The base (r27, s29)
-------------------

r27 is the base's whole flow at e115720, in 20 minutes on this machine. Its
final timing on sign-off's extraction read +0.0516 ns of setup at the slow
corner and +0.0994 ns of hold at the fast one, with no router violation. s29,
the whole sign-off command with the release bars, gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 2733 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sailor_bpi: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (s27; lines and mutants from s28)
     - r27 (s29)
   * - cells after synthesis
     - 148,437
     - 148,580
   * - setup slack, slow (ns)
     - +0.05116
     - +0.05161
   * - hold slack, fast (ns)
     - +0.09691
     - +0.09941
   * - power (mW)
     - 177.3
     - 176.1
   * - IR drop
     - 0.18%
     - 0.12%
   * - lines, branches
     - 98.6%, 96.1%
     - 98.7%, 96.2%
   * - mutants, control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The DES revision (d45, d46)
---------------------------

d45 is the DES revision's whole flow at e115720. Its global route failed
with 10 gcell edges short:

.. code-block:: text

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 151% near (2822.4, 705.6) um.
   [WARNING GRT-1285] 1322 nets must cross the edge of the area from (1332.0, 1332.0) to (1915.2, 1526.4) um, but at
   these settings the router counts 1176 tracks across it, so the route can't finish. Macros there:
   u_ctx_store.u_bank1_ram1.u_macro, u_ctx_store.u_bank1_ram3.u_macro.
   [ERROR GRT-0116] Global routing finished with congestion.

Beside the passage down to egress, which decided every DES route since d34
(``mends.rst``), bank 1's channel under its middle SRAM was now full. The
placement's repair had put the lanes' result logic there: 155 nets from the
lanes' registers cross the channel at x = 1600 um against 43 in d43, and
the placement held 10,077 restructured cells (``remap``) against 5,253.
The netlist differs from d43's by the mend's few gates, so the placement as
a whole moved. Global routes of d45's placement alone, with Metal3 derated
0.35 instead of 0.40 or Metal5 0.10 instead of 0.15, left 19 and 16 edges
short, against 20 at the committed settings, so no setting closes it.

d46 therefore keeps d44's placement and routing. The DES layout is built
from the DES sources with the mend taken back (``eco/des/layout``), whose
synthesis equals d44's netlist byte for byte, and takes the mended netlist
on its routed database (5_14_mend, ``tools/mend_layout.tcl``): the mended
netlist gets the layout's scan flops and chains (``flow/scan_netlist.tcl``),
and the layout tool's netlist ECO changes one register input with 32 new
gates. Its copies of gates stood beside the gates they copy, one 320 um from
its pins behind a one-unit drive, so each new cell is moved to the median of
its nets' pins and the crowded parser column makes room (1,394 cells moved,
2,162 nets routed again). The ECO's repair and the routed repair took back
every step at their default price of area; 5_15_eco runs at a price of 50
(``ECO_AREA_PER_PERIOD``), and 5_16_electrical puts a buffer on each driver
of a late path whose edge is slower than 0.8 ns (three nets; the worst an
a22oi_1 with 450 um of wire, 1.23 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - TNS (ns)
     - worst path
   * - 5_13_reset (d44)
     - -0.2445
     - -1.05
     - lane 4's ready register into lane 3's clock gate
   * - 5_14_mend, before and after placing the new cells (the layout tool's extraction)
     - -1.43, -1.04
     - -17.6, -4.1
     - the FIFO's read count to the parser's segment check, a lane's ready register to the parser's job
   * - 5_15_eco
     - -0.9079
     - -5.06
     - lane 3's ready register to the parser's job (an a22oi_1 on 450 um of wire)
   * - 5_16_electrical, 6_final
     - -0.3101
     - -3.47
     - the parser's block shape to its slot allocation

The figures are the flow's final timing on flow/extract.tcl's SPEF unless
marked. 6_final reads +0.0995 ns of hold at the fast corner and +0.993 ns of
setup in ``shift``. Its final netlist is proved equal to the mended RTL
(``make equiv``: the RTL against its synthesis in 51 s, the synthesis against
6_final in 5 s, both EQUIVALENT), the scan shift simulation takes all 14,757
flops through the 16 chains, the four-state reset check passes, and the
floorplan check reads 63.77% and finds the base's outline, pins and SRAM
placement (r27). The sign-off command's slack and electrical checks alone
(s30) agree with the flow's figures; the whole command was not run, since
the layout misses setup:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 741 s
   FAIL  slack        41 of 42 items passed, 743 s
     fail setup/func/slow_1p08V_125C: -0.31012 ns (at least 0), u_parser.shape[0]$_DFFE_PN0P_/Q to
          u_parser.q_alloc[25]$_DFFE_PP_/D; 36 of 30690 endpoints miss, by 3.466 ns in all
   figures: period_ns=7.692 setup_slack_ns=-0.31012 hold_slack_ns=0.099506

Tried and not kept, each on the database before it:

- Later clocks for clock gates whose enable misses (``USKEW_GATES=1`` in
  ``flow/useful_skew.tcl``, dc24e6e). On d44 without the mend they took the
  lane-ready paths into the clock gates from -0.2445 ns to met, leaving
  -0.0916 ns on a lane's ready register pair. After 5_16_electrical they
  read -0.4791 ns and -0.0577 ns of hold once routed, since the parser's
  block shape and end count form a loop that a later clock only moves
  round. The same with later clocks for the registers at the ends of a late
  register's outputs too (``USKEW_FANOUT=1``), run after 5_15_eco, was
  stopped with the router at 42 to 88 violations in the parser column.
- The new cells' neighbours held in place (``check_placement`` legal only
  with moves up to 309 um): -4.51 ns. Only the cells within 25 um of a new
  cell free to move: -1.08 ns and TNS -14.3 ns at 5_15_eco.
- A setup repair on sign-off's parasitics at a price of 50 after
  5_16_electrical took back every step.
