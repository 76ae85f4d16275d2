SAILOR-BPI integration
======================

SAILOR-BPI (``sailor_bpi``) is the upstream BPI+ decryption block of a cable headend burst receiver. It takes decoded
bursts from the demodulators on a 64-bit stream at 102.4 MHz, decrypts every PDU in five CBC lanes at 130 MHz and
hands the plaintext frames to the upstream MAC, each closed by a status word. It is one flat hard block in IHP SG13G2,
3078 x 2052 um, with its 14 SRAM macros inside and a keep-out for the chip's process and temperature monitor at its
southwest corner.

The block comes in two revisions with the same ports, outline, pins, SRAM placement and grid. The base decrypts
AES-128, and the DES revision, the final RTL drop, also decrypts 56-bit DES-CBC. The base is signed off with the RTL
mended since release 1.2. The DES revision with those mends is not signed off yet, since no rebuild of its layout
from a clean checkout has reached its sign-off run, and the DES revision signed off from a clean checkout is
release 1.2's, without the mends (README, Targets and results). Every
make target takes ``REVISION=base`` (the default) or ``REVISION=des``, and ``make views`` writes the hand-off views of that revision's routed layout into ``build/views/base`` or ``build/views/des``. The
folder is named after ``FLOW_VARIANT``, which defaults to the revision name.

The views quoted here were built by release 1.2 (``runs/release.rst``), which rebuilt both layouts and their views
from a clean checkout with ``make release`` and signed both off (s22, s23): the base's from its layout r23 into
``build/views/base``, and the DES revision's from d32 into ``build/views/des``. They come from the RTL before the
mends of ``runs/mends.rst``, whose base layout r26 is signed off (s26) with the figures of the README; its views are
built by ``make views`` but not quoted here yet. Where a figure comes from the base's earlier layout r17 (signed off
in s11 to s20), it says so.

Ports
-----

The block has 211 signal ports, each one pin shape on a die edge, and the supplies ``VDD`` and ``VSS`` on TopMetal1
(Supplies and grid). The interface document gives every port's meaning and protocol. For coordinates use the pin table
that ``make views`` writes from the final DEF, ``pins/sailor_bpi_pins.rst`` (the same rows are in
``pins/sailor_bpi_pins.csv``) in the views folder.

.. list-table::
   :header-rows: 1
   :widths: 16 36 20 9 10 9

   * - interface
     - ports
     - edge
     - layer
     - count
     - clock
   * - ingress
     - ``ing_data``, ``ing_valid``, ``ing_first``, ``ing_last``, ``ing_bytes``, ``ing_channel``, ``ing_flow``,
       ``ing_cfg`` in, ``ing_ready`` out
     - west, over the middle band
     - Metal3
     - 85 in, 1 out
     - ``ing_clk``
   * - egress
     - ``egr_data``, ``egr_valid``, ``egr_first``, ``egr_last``, ``egr_bytes``, ``egr_kind``, ``egr_channel``,
       ``egr_flow`` out, ``egr_ready`` in
     - east, from 40 um above the south edge to the top of the middle band
     - Metal3
     - 86 out, 1 in
     - ``clk``
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - south, east of the south SRAM rows
     - Metal2
     - 18 in, 16 out
     - bits 0 to 12 ``clk``, 13 to 15 ``ing_clk``
   * - clocks, resets
     - ``clk`` and ``rst_n`` south, between the keep-out and the south SRAM rows. ``ing_clk`` and ``ing_rst_n`` west,
       ``ing_clk`` in the middle of the ingress pins
     - south, west
     - Metal2, Metal3
     - 4 in
     -

The constraints drive every input through the kit's ``sg13g2_buf_4`` and load ``ing_ready`` with 20 fF and every other
output with 10 fF. A weaker driver or a heavier load on the chip's side must be timed by the chip with the block's
Liberty.

Clocks
------

The two clocks are asynchronous. ``ing_clk`` comes with the stream from the demodulators. ``clk`` is the chip's core
clock, and the project does not record which source on the chip makes it. Every crossing between them is inside the
ingress FIFO, which sign-off checks against its listed schemes, so the chip sets no constraint between them here.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 16 22 18

   * - clock
     - port
     - period, ``func`` / ``shift``
     - uncertainty, setup / hold
     - insertion delay, slow / typical / fast (s11)
     - port skew, ``func`` slow (s11)
   * - ``clk``
     - ``clk``, south edge
     - 7.692 ns (130 MHz) / 40 ns
     - 0.23 / 0.05 ns
     - 3.10 / 1.96 / 1.33 ns
     - 0.132 ns over 87 port registers
   * - ``ing_clk``
     - ``ing_clk``, west edge
     - 9.765 ns (102.4 MHz) / 40 ns
     - 0.29 / 0.05 ns
     - 0.80 / 0.53 / 0.38 ns
     - 0.011 ns over 1,361 port registers

The block was signed off with these uncertainties and 5% OCV on cells and wires. Jitter and the chip's own margin
must fit inside the uncertainty, or the block has to be timed again. Insertion delay is the mean arrival of the clock
at the block's registers after its pin, from sign-off run s11 on the base. In the same run the worst setup path saw
0.357 ns of clock skew, the slew at the registers was 75 ps at the typical corner, and the worst port skew of any mode
was 0.199 ns (``shift``, slow). The tree of ``clk`` is long because its pin sits beside the keep-out, about 3 mm from
the lanes and from the context store, and most of that skew is its 5% derate (run record Clock tree).

The port budgets count from the mean clock arrival at the port registers, so the chip's flops on these interfaces
must see their clock at that time, 3.10 ns after ``clk`` reaches the block's pin at the slow corner. The Liberty views
carry the block's tree as clock tree path arcs, so a chip timed with them sees this delay.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain.
The constraints bound the assertion to 7.692 ns from the pin to every register and cut the release from hold, so the
chip may drive either reset at any time. Each reset must be held low for at least 8 cycles of ``ing_clk`` and 8 cycles
of ``clk``, which is 78.2 ns in functional mode, so that the FIFO's clearing handshake between the two domains ends
inside it (interface document, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - port
     - a reset of this domain alone
   * - ingress
     - ``ing_rst_n``, west
     - ``ing_ready`` falls at once and the FIFO is emptied. The burst that the reset cut at the pins gets exactly one
       ``TRUNCATED`` status word and its flow resynchronizes at its next pointer, whether or not the core had reached
       it. Contexts, keys, quarantine, lanes and egress keep their state, and frames already taken from the FIFO are
       finished. The FIFO's clear, and with it ``ing_ready``, may wait past the reset while egress holds the beat that
       the parser is finishing.
   * - core
     - ``rst_n``, south
     - ``egr_valid`` falls at once, and ``ing_ready`` within three ``ing_clk`` edges. Lanes, queues, quarantine, key
       validity and the timeout are cleared, frames in progress and held PDUs end without a status word, and the core
       then spends 256 cycles marking every flow unbound. Keys and IVs stay in the SRAMs but must be activated again.

Both resets together act as the core reset. No port accepts a transfer while the logic behind it is in reset.
``ing_ready`` rises only once both resets are released and the FIFO has been cleared, and the first beat after that
must carry ``ing_first``. A core reset between the last beat of an LDKEY and its reply on egress may leave that key
mixed, so software sends such an LDKEY again.

Modes and scan
--------------

The block has two modes, and both are constrained and signed off. Capture with ``scan_mode`` at 1 and ``scan_en`` at
0 is not a mode of the constraints and has not been timed.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 12 42

   * - mode
     - clocks
     - ``scan_en``
     - ``scan_mode``
     - what the chip drives
   * - ``func``
     - ``clk`` 130 MHz, ``ing_clk`` 102.4 MHz
     - 0
     - 0
     - ``scan_en`` and ``scan_mode`` tied low. ``scan_in`` is unused (the constraints cut it) but must still be
       driven, and ``scan_out`` is ignored
   * - ``shift``
     - both 25 MHz (40 ns), each from its own port
     - 1
     - 1
     - ``scan_en``, ``scan_mode`` and both resets held high, ``scan_in`` and ``scan_out`` within 10 ns of each
       chain's own clock

``scan_mode`` opens every clock gate and connects each reset pin straight to its flops, past the synchronizer. A reset
asserted while shifting therefore clears the chains, and the scan shift simulation holds both resets released.

The layout flow swaps every flip-flop for a scan flop and stitches the chains after the first global placement
(``flow/scan_stitch.tcl``). Flops are grouped by the clock port at the root of their clock net, ordered along a
Hilbert curve over the core and cut into chains of equal length on ``scan_in[i]`` and ``scan_out[i]``. A
synchronizer's first stage is always followed by its second, so that no chain ends on a first stage. The flow writes
the order of every chain to ``scan_chains.txt`` in the layout's results folder, and the chip's test patterns are made
from it.

In the routed base, chains 0 to 12 on ``clk`` hold 1,003 or 1,004 flops each and chains 13 to 15 on ``ing_clk`` 457
each, and the scan shift simulation of the routed netlist (``tests/scan_shift``) shifts all 14,420 flops through on
their own clocks (README, Targets and results). In the DES revision's routed netlist (d32) chains 0 to 12 hold 1,026
or 1,027 flops and chains 13 to 15 hold 457, and the same simulation shifts all 14,721 flops through.

Supplies and grid
-----------------

The block has one supply domain, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast
one). The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block. The
grid (``flow/pdn.tcl``) has Metal1 rails of 0.44 um along the cell rows and vertical TopMetal1 straps of 2.2 um at a
pitch of 75.6 um per net, ``VDD`` and ``VSS`` alternating 37.8 um apart. The straps are the block's supply pins, 40
shapes of ``VDD`` and 41 of ``VSS``, and the rails connect straight up to them. Over the SRAMs, Metal5 straps of
2.0 um at a pitch of 40 um cross the macros' Metal4 supply pins and connect up to TopMetal1.

TopMetal2 is left to the chip. The block has no shape on it, and the LEF abstract obstructs it only over the keep-out.
The chip's TopMetal2 grid connects down to the TopMetal1 straps.

The keep-out is the 350 x 350 um square at the southwest corner of the die, reserved for the process and temperature
monitor, which runs on its own analog supply. It holds no cell row, no cell, no signal wire and no part of the grid,
since the floorplan puts obstructions there on every routing and cut layer, and the TopMetal1 straps west of it start
above it. The floorplan check holds every layout to this, and the abstract obstructs the square on every layer. The
block has no pin for the monitor or its supply, and the project records nothing of how the chip wires them.

Static IR drop
--------------

Sign-off run s11 found 0.17% (2.06 mV) on ``VDD`` and 0.13% (1.56 mV) on ``VSS``, at 175.0 mW on the sustained
workload at the typical corner. The specification's limit is 3% per rail. The run took every one of the 40 ``VDD`` and
41 ``VSS`` strap shapes as an ideal supply over its whole length, so the figure holds only when the chip's grid feeds
all of them.

In a hierarchy the limit is shared out between the levels, because their drops add. The chip's own grid, from its
supply to the block's TopMetal1 straps, may therefore drop at most what the block leaves, 2.83% on ``VDD`` and 2.87%
on ``VSS``, and the chip must budget for that in its own analysis. The block's figure is an estimate in two respects.
The SRAMs draw their current (3.7 mW) at the pins of their abstracts, so any drop inside the macros is not in it, and
the activity comes from a simulation without cell delays, so glitch power is left out.

Port budgets
------------

Each interface has one budget in each direction, set by the constraints from the mean clock arrival at the port
registers. An input delay is the part of the period that the chip's launching flop, its clock-to-output time and its
wire to the block's pin may take. An output delay is what the wire from the block's pin and the setup of the chip's
capturing flop may take. The minimum of 0 means that the chip's paths into the block change no earlier than that
same clock edge and that its capturing flops ask no hold time beyond it, which a clock balanced to the insertion delay
gives. The block has used the rest of each period. In ``shift`` every port has
10 ns each way against its chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 22 22

   * - interface
     - clock
     - input delay max / min
     - output delay max / min
     - setup slack at the ports, ``func`` slow (r23 views)
     - hold slack at the ports, ``func`` fast (r23 views)
   * - ingress
     - ``ing_clk``
     - 4.4 / 0 ns
     - 4.4 / 0 ns
     - inputs 3.07 ns (``ing_first``), ``ing_ready`` 3.52 ns
     - inputs 0.16 ns (``ing_data``), ``ing_ready`` 0.34 ns
   * - egress
     - ``clk``
     - 3.1 / 0 ns
     - 3.1 / 0 ns
     - ``egr_ready`` 0.77 ns, outputs 2.92 ns (``egr_data``)
     - ``egr_ready`` 0.20 ns, outputs 0.17 ns (``egr_data``)

On the chip, 4.4 ns of a 9.765 ns ingress cycle and 3.1 ns of a 7.692 ns core cycle cover the wire to the neighbour
and every repeater on it, so the demodulator interface should sit at the west edge and the MAC at the east edge, and
a longer route needs a register stage on the chip. The port slack is the block's side at these budgets, which the
block does not promise beyond them. ``egr_ready`` has the least, because it holds the output register and the lanes.

Base and DES revision
---------------------

The two revisions have the same 211 ports, pins and pin order. The floorplan check and sign-off's frozen check found
the DES revision's outline, pins, pin order and SRAM placement equal to the base's final DEF (d32, s21), and both use
``flow/pdn.tcl``. At the
ports they differ only where the DES cipher appears (interface document, sections Configuration packets and Egress).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - base
     - DES revision
   * - LDKEY, cipher bit ``[51]`` 0
     - AES-128 key, Success
     - AES-128 key, Success
   * - LDKEY, cipher bit ``[51]`` 1
     - Failure, nothing changes
     - DES key, Success
   * - egress beats of a decrypted block
     - two beats of 8 bytes (AES)
     - two beats of 8 (AES), one beat of 8 (DES)
   * - sustained throughput
     - 6,549.1 Mbps
     - 6,549.1 Mbps on AES. DES alone gives 4,535.2 Mbps, and ``ing_ready`` is then low part of the time
   * - slack, setup at slow and hold at fast
     - setup +0.054 ns in ``func`` and +1.352 ns in ``shift``, hold +0.102 ns, after sign-off's extraction (s22)
     - setup +0.022 ns in ``func`` and +0.629 ns in ``shift``, hold +0.103 ns, after sign-off's extraction (s21)
   * - clock tree
     - 3.10 ns latency, 0.357 ns skew (s22)
     - 2.93 ns latency, 1.468 ns skew with later clocks at the parser's slot write register and at over 430 registers
       whose outputs have time to spare, port skew 0.102 ns in ``func`` (s21)

The DES revision's layout d32 routes clean and gave SIGNOFF PASS with the release bars (s21): DRC, LVS, IR drop
(0.17% at 191.3 mW), slew and capacitance, clock slew (124 ps at typical), the reset crossings and the frozen check
among its 31 checks.
Its port budgets are the base's, and every port meets them in its views: ``egr_ready`` has the least setup slack,
0.66 ns at the slow corner against 0.77 ns in the base, and ``ing_data`` the least hold slack, 0.165 ns at the fast
corner, where the base's least is also ``ing_data``, with 0.156 ns.

Views
-----

``make views`` builds every view from the final database and DEF of one layout, one session at a time. It never
starts the layout again and stops when a result is missing. The files are named below by their place in
``build/views/<FLOW_VARIANT>``, and the scripts are in ``flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - made by
     - checked against, run and not run
   * - GDS, ``gds/``
     - a copy of the layout's final GDS
     - compared byte for byte with its source. DRC with the kit's main rules and LVS clean in s11, on the base's GDS.
       The kit's extra rules and the density rules were not run
   * - netlists, ``verilog/``, with and without supply pins
     - ``abstract.tcl``, without fill, tap, antenna and other cells that have no signal pin
     - the final database's netlist was proved equal to the synthesized one, passed the gate-level bench and matched
       the layout in LVS (361,472 instances, 213 ports) in s11. The written files were not checked again
   * - LEF abstract, ``lef/``
     - ``abstract.tcl``, Metal1 to Metal5 obstructed over the whole die, TopMetal1 straps at their own size
     - ``check_lef.py`` against the final DEF, PASS on r17 and r23 (213 pins for 213 ports). The make rule also sees it
       fail on a copy without ``clk``
   * - Liberty, ``lib/``, slow, typical and fast
     - ``liberty.tcl``, a timing model in ``func`` from the constraints without driving cells
     - ``reports/liberty_vs_block_<corner>.txt`` sets every arc beside the block's own timing of the same port
   * - SPEF, ``spef/``, three corners
     - a copy of the final timing's extraction (``flow/extract.tcl``), the nominal one as typical
     - equal to sign-off's own, net by net, on r17 (run record Extraction against sign-off)
   * - SDC, ``sdc/``, ``func`` and ``shift``
     - ``constraints.tcl``, the project's constraints as the timer holds them on the final layout
     - not checked. The timing reports read the source constraints, not these files
   * - timing reports, ``reports/``
     - ``timing.tcl``, worst paths and a table of port budgets and slack, each mode at each corner
     - sign-off's slack to within 1.6 ps in every mode and corner on r17 (``func`` slow +0.0013 ns here, +0.0015 ns
       in s11); on r23 +0.0534 ns against +0.0544 ns in s22
   * - pin table, ``pins/``
     - ``pin_table.py`` from the final DEF
     - not checked on its own

The Liberty model leaves out the clock uncertainty and the OCV derate, which the chip's constraints add. Beside the
block's own timing its setup arcs are 0.23 ns (``egr_ready``) to 0.29 ns (ingress) shorter, its hold arcs 0.05 ns
shorter, and its early and late clock-to-output arcs 0.19 ns nearer each other's middle at the slow corner. The
comparison is a report, and nothing fails on its figures. The model gives ``rst_n`` and ``ing_rst_n`` setup arcs
against their clocks, where the block bounds them by a maximum delay and synchronizes their release, so the chip
should treat both as asynchronous. It also has ``scan_out`` arcs, which ``func`` cuts, and there is no Liberty of
``shift``.

The written SDC counts every budget from a reference pin inside the block, taken at the slow corner, so it serves
timing of the chip with the block's netlist and SPEF, and ``constraints/sailor_bpi.sdc`` stays the source. The SPEF
of the slow and fast corners is the nominal extraction with its capacitance scaled by 1.12 and 0.88, because the kit's
extraction rules are nominal only.

The kit gives the SRAMs' Liberty at all three corners, so no timing figure rests on a typical-only view. The fast
corner pairs the cells at -40 C with the SRAMs' fast view, which is characterized at -55 C, and the timing reports do
not flag this. The figures that rest on the SRAMs' abstract or typical models are estimates: the static IR drop
(current drawn at the macros' LEF pins) and the power of 175.0 mW, which was found at the typical corner only and
takes the SRAMs' 3.7 mW from their typical view (s11). LVS and DRC treat the SRAMs as the kit's black boxes, so
everything inside them rests on the kit, and the scan shift simulation uses the kit's behavioural SRAM models.
