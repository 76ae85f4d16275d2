Sign-off timing and the ECO stage (r11 sign-off, r12, r14 to r17, r23)
======================================================================

The first full sign-off run, on r11's routed layout, passed every check of
function, logic, layout and the decks (DRC with the kit's extra rules, and LVS)
but failed slack and electrical (``signoff_r11.rst``):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_parser.expected[7]$_DFFE_PP_/Q 321 fF (at most 300)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid
   FAIL  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.51356 ns (at least 0), u_parser.job_valid$_DFFE_PP0P_/Q to
          g_lane[4].u_lane.round_key[21]$_DFF_PN0_/D; 86 of 30026 endpoints miss, by 11.61 ns in all

The flow's own report had given +0.060 ns for the same layout. The worst path
runs from the parser's job valid to lane 4 at the east end, and three of its
stages were weak cells on long wires:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        2  234.3461    2.1768    1.7005    5.9241 v _077615_/Y (sg13g2_nand2_1)
        4  143.7080    0.7430    1.1197    7.0438 v rebuffer56151/X (sg13g2_buf_1)
        6  265.1263    0.6934    0.7764    8.6171 v load_slew52852/X (sg13g2_buf_2)

Sign-off extracts the slow corner with the kit's rules and 12% more
capacitance than their nominal values, while the flow extracts at nominal.
Edges of 1 to 2 ns are within the library's limit of 2.5 ns but turn that 12%
into half a nanosecond. The port ``ing_valid`` had lost its buffer to a
remapping step of the timing repair.

Fixes, in the order in which they were run:

- r12: the layout mode of the constraints gave the reset pins a late edge at
  the mean clock arrival, which counted their 7.692 ns bound 2.6 ns short and
  had the reset trees rebuffered (a chain of ten ``buf_16``). Only the early
  edge is kept now, for the removal check through the scan bypass. 3,075 fewer
  cells, but the placement moved and setup read -0.091 ns in the flow.
- r14: the layout mode holds data edges under 0.6 ns, every port keeps a
  buffer that the repairs may not touch (``flow/ports.tcl``), and an ECO stage
  repairs the routed database on extracted wires (``tools/eco.tcl``). With a
  setup margin of 0.2 ns, sign-off found one endpoint 6 ps short; with 0.35 ns
  (r14, ECO run again) slack, electrical and clocks passed at sign-off, setup
  +0.088 ns and hold +0.061 ns. The slew limit cost 16,000 buffers.
- r15, on the 59% outline (``outline.rst``), with the same 0.35 ns margin,
  read +0.382 ns in the flow and -0.180 ns at sign-off, on four endpoints:
  the context store's sweep enable to two SRAMs' ``A_MEN`` pins across the
  die, and two round-key bits of lane 4. A fixed margin does not follow
  extraction error that grows with wire length.
- r16: the ECO extracts with the kit's rules scaled to sign-off's slow corner
  and the technology LEF's resistances, and keeps no setup margin. On r15's
  layout that extraction read the worst path 80 ps worse than sign-off, the
  scaled rules alone 0.18 ns better, and the nominal rules 0.64 ns better;
  reading sign-off's own SPEF into the router's timer gave sign-off's -0.180
  ns, so the difference lies in the extraction. Port buffers skip the clock
  ports, which r14 and r15 had buffered at the root of the tree. The ECO
  started from -0.317 ns on its own extraction and ended at +0.024 ns after
  three rounds; sign-off read +0.0015 ns, so the extraction read this layout
  23 ps better than sign-off and the margin left at sign-off is thin.
- r18 kept 50 ps of setup in hand in the ECO. The ECO closed at +0.058 ns on
  its own extraction, and sign-off read -0.027 ns on one endpoint (the
  parser's job valid to lane 4's state). The repair had moved the worst path,
  and on that path the ECO's extraction read 85 ps better than sign-off's, so
  the spread of that extraction against sign-off (from 80 ps worse to 85 ps
  better) is wider than any margin that the ECO could reach. r17's ECO, with
  no margin, stands.
- r17: sign-off's parasitics check found 42 port nets of r16 with partial
  parasitics, and its power run could not read the SPEF:

  .. code-block:: text

     fail slow_1p08V_125C: 42 of 190631 loaded nets have no or partial parasitics
          (unrouted or open?): ing_channel[1], ing_data[20], ing_data[4], ing_data[6], ing_flow[0] and 37 more
     error run: the parasitics do not fit the layout (instance port_ing_channel\[1\]74390:A not found)

  The port buffers inserted at placement took the port's name with its bus
  brackets (``port_ing_data[20]74391``), which reads as an index in the
  netlist and the SPEF. They now take underscores. r17 is r16 with that
  change, figure for figure in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - ECO
     - setup, flow (ns)
     - setup, sign-off (ns)
     - hold, sign-off (ns)
     - cells
   * - r11
     - 3150 x 2100
     - none
     - \+0.060
     - -0.514
     - \+0.060
     - 177,705
   * - r12
     - 3150 x 2100
     - none
     - -0.091
     - not run
     - not run
     - 174,630
   * - r14
     - 3150 x 2100
     - margin 0.2 ns
     - \+0.265
     - -0.006
     - not read
     - 190,482
   * - r14
     - 3150 x 2100
     - margin 0.35 ns
     - \+0.405
     - \+0.088
     - \+0.061
     - 190,482
   * - r15
     - 3078 x 2052
     - margin 0.35 ns
     - \+0.382
     - -0.180
     - not read
     - 189,094
   * - r16
     - 3078 x 2052
     - scaled rules, no margin
     - \+0.261
     - \+0.0015
     - \+0.092
     - 189,631
   * - r18
     - 3078 x 2052
     - scaled rules, margin 0.05 ns
     - \+0.261
     - -0.027
     - not read
     - 189,636

Repair on sign-off's own parasitics (e1, r21)
---------------------------------------------

``extraction.rst`` found why the ECO's margins did not carry over: the layout
tool's extractor is not sign-off's. ``openroad`` now extracts the final layout
as sign-off does, so closure was tried on that extraction directly. The
layout tool's ``repair_timing`` takes a SPEF read into it: on r17's routed
database, with sign-off's slow and fast SPEF read, it reported setup +0.001 ns
and hold +0.092 ns, sign-off's figures.

e1 was one round on r17's routed database: sign-off's SPEF of each corner,
setup repair to a margin of 0.06 ns and hold repair to 0.1 ns, then detailed
routing of the changed nets and fill (a scratch script, not kept). The repair
resized 10 cells and added 1,055 hold buffers, and on its own estimate of the
changed nets ended at +0.052 ns. It took the detailed wires off 3,366 nets,
and routed again they read -0.073 ns at the slow corner (the parser's job
valid to lane 4's round key), against +0.0015 ns before the round.

r21 ran the whole flow with a setup margin of 0.1 ns in the repairs after the
clock tree and at global routing, and the same round as a stage of its own
after the ECO, with a hold margin of 0.05 ns. The tree builder then kept 142
ps of skew on purpose (66 ps on r17), detailed routing took 12 minutes
against 3, and the ECO ended at -0.029 ns on sign-off's extraction. The extra
round resized 17 cells and added 209 hold buffers, estimated -0.001 ns, and
measured -0.300 ns once routed, on the quarantine replay's job to lane 4's
round key.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup before, sign-off's extraction (ns)
     - estimate after repair (ns)
     - setup after routing (ns)
   * - e1
     - r17's routed database, one round on sign-off's SPEF
     - \+0.0015
     - \+0.052
     - -0.073
   * - r21
     - margin 0.1 ns before routing, then the same round
     - -0.029
     - -0.001
     - -0.300

The worst paths of both are the job paths from the parser and the quarantine
into lanes 3 and 4, about 2.3 mm of wire in one cycle behind a select tree
and ahead of the lane's key step (``extraction.rst``). Every repair takes
their wires off and routes them again, and the router's detours on these
long nets cost more than the repair gained, which an estimate does not see.
The round was taken out of the flow: the ECO stays the layout tool's own,
which routes, extracts and keeps a round only if it gained, and the flow's
final timing (``make timing``) now reports the slack as sign-off will find
it.

Later clocks at the ends of the job paths (r23)
-----------------------------------------------

A fourth way to margin takes the cause from the other side. The base's
worst paths after the ECO end at registers of lane 4's key and state and
at the parser's slot write register in the south-east, and the paths that
start at those registers stay inside the lane or the parser with time to
spare. The DES revision's stage for such registers (``flow/useful_skew.tcl``,
d29 in ``des.rst``) gives each a delay cell between its clock leaf and its
clock pin, on sign-off's parasitics, with the smallest cell that gives the
path 50 ps, or none where its outputs leave no room, and then repairs hold
on the changed nets and routes only those again. On r17's ECO database it
took two passes and put 7 ``sg13g2_buf_1`` (about 0.14 ns each) on 9 clock
pins: ``round_key[69]``, ``round_key[70]`` and ``state[22]`` of lane 4 and
six bits of the parser's ``q_write``. The hold repair added 183 buffers,
most of them where the layout tool pads hold that is met too narrowly
(RSZ-9495), and 403 nets were routed again; the stage takes about 3 minutes
at 8 threads. As 5_5_uskew it is now the base's last routed stage (r23,
commit ``ebb53a6``).

.. list-table:: r17 and r23, final timing on sign-off's extraction
   :header-rows: 1

   * - figure
     - r17 (release 1.1, s20)
     - r23
   * - setup, ``func``, slow (ns)
     - \+0.0015
     - \+0.0544 (sign-off, partial run: +0.05439)
   * - worst path
     - the replay's job kind to lane 4
     - the parser's fill count to its slot write register (+0.054), then
       the parser's job valid (+0.060)
   * - hold, fast (ns)
     - \+0.092
     - \+0.102
   * - setup, ``shift``, slow (ns)
     - \+1.354
     - \+1.352
   * - standard cells, utilization by the floorplan check
     - 189,643, 58.41%
     - 189,833, 58.44%

Release 1.2 rebuilt r23 from a clean checkout to the same final DEF, byte
for byte, and signed it off with the release bars (s22, SIGNOFF PASS in 30
checks, ``release.rst``): setup +0.05439 ns, hold +0.10225 ns, 175.02 mW.
Before it, a partial sign-off run (``--only slack,electrical,clocks,routing,antenna``
on r23) passed all five: clock latency 3.10 ns, skew 0.357 ns and 75 ps of
clock slew at typical as before, port skew 0.128 ns for ``clk`` in
``func``. The stage changes no port register, outline, pin or SRAM, and the
DES revision's layout does not read the base's route, so its own layout
stays d32; its floorplan check and frozen check read the base's final DEF.

