SAILOR-BPI specification
========================

SAILOR-BPI is the upstream BPI+ decryption block of a cable headend burst receiver. Decoded bursts arrive from the
demodulators on a 64-bit stream at 102.4 MHz. The block parses them in its 130 MHz core, cuts the encrypted bytes of
each PDU into 16-byte blocks, decrypts them in five AES-128 CBC lanes and hands the plaintext frames to the upstream MAC
in order, each closed by a status word. It is implemented flat, as one level named ``sailor_bpi``, in IHP SG13G2 with
the kit's SRAM macros. The ports, formats and ordering rules are in the interface document (``interface.rst``); this
document describes how the block is built.

Data path
---------

A burst is one segment of one flow. The ingress FIFO moves its beats into the core clock. The parser looks at the
sideband of the beat at the FIFO head, reads the flow's context, checks the segment header and, when a frame is open,
fetches its key before it pops the first beat. It then walks through the payload at up to 8 bytes a cycle, checks each
MAC header, looks up the key of each new PDU, and assembles the encrypted bytes into 16-byte blocks, carrying a partial
block across segment boundaries in the context. Every piece of work leaves the parser as a job: a cipher block, a
residual pass, clear bytes, a status word, a configuration reply, or a marker at the start or end of a segment that
continues a frame.

The scheduler hands each block, with its previous ciphertext block and the last round key of its SAID, to the next
free lane, and records every job in the order queue. A lane takes 11 cycles a block: the initial key addition as the
block enters its state register, then ten inverse rounds, one a cycle, with the key schedule run backwards on the fly
and the CBC XOR folded into the last round. Because CBC decryption of a block needs only its own and the previous
ciphertext, the blocks of one PDU spread over all lanes. Egress takes the jobs in order from the order queue, picks up
lane results as they come, sends the plaintext as beats of up to 8 bytes, checks each frame's CRC-32 and appends its
status word.

A PDU whose encrypted length is not a multiple of 16 ends with a residual of ``r`` bytes. Its plaintext is the
residual XORed with the forward AES encryption of the last full ciphertext block (of the IV when there is none). The
parser sends the residual as one job as soon as its last byte has arrived, and the scheduler gives it to any free lane,
which encrypts the chaining block from round key 0 and XORs the residual into the result. The key table stores only
the last round key, so the key schedule unit recovers round key 0 when a PDU with a residual is looked up, two key
schedule steps a cycle (five cycles), and keeps the last one in a one-entry cache. When a segment ends before the
residual arrives, the chaining field of the context simply keeps the last full ciphertext block, and the residual pass
runs when the residual comes in a later segment. The context then has exactly one writer for every field.

Throughput. Each lane retires 16 bytes every 11 cycles, 1.51 Gbps at 130 MHz, and five lanes give 7.56 Gbps against
the 6.55 Gbps of a full ingress stream. The core has 27% more cycles than ingress beats, which pays for the pause at
each segment start (about 12 cycles with a key lookup and round key recovery) when segments are longer than about 45
beats, and for the extra cycle of a beat that holds a header boundary.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``ing_fifo``
     - both
     - asynchronous FIFO, 16 beats, Gray pointers through two-flop synchronizers, cleared as one unit by either reset
   * - ``parser``
     - ``clk``
     - segment and MAC header parsing, HCS, extended-header checks, configuration decode, block assembly, context
       read and write-back, key and quarantine requests
   * - ``ctx_store``
     - ``clk``
     - two banks of flow context (10 macros of 256x64), the egress CRC write-back port, the sweep after reset
   * - ``key_table``
     - ``clk``
     - last round key and IV of each SAID and parity (2 macros of 512x64), the flag table in flip-flops, key loads
       and activation, two lookup ports
   * - ``key_sched``
     - ``clk``
     - two key-schedule steps a cycle, forward for key loads and backward for round key 0, one-entry cache
   * - ``scheduler``
     - ``clk``
     - dispatch to free lanes in rotation, the order queue, replay jobs in the cycles that the parser leaves free
   * - ``sailor_lane`` x ``LANES``
     - ``clk``
     - AES-128 decryption of a block and the residual pass
   * - ``egress``
     - ``clk``
     - in-order release, CRC-32 check, status words, replies, CRC write-back with its forwarding window
   * - ``quarantine``
     - ``clk``
     - 8 KB of held PDUs (2 macros of 512x64), 16 descriptors, replay, timeout and overflow

``LANES`` is the sizing parameter of ``sailor_bpi``, 3 to 6, planned 5. Fewer than five lanes can't keep up with a
full ingress stream (four give 6.05 Gbps). SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_256x64``, ``sram_512x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The types that units
exchange are in ``rtl/sailor_pkg.sv``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organization
     - access
   * - context
     - 10 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - bank = flow bit 0, address = flow bits 8:1; five macros a bank give the 320-bit word, macro 0 holding bits
       63:0
     - one-cycle read into flops at the macro pins (5.2 ns access at the slow corner); bit-masked writes
   * - key table
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - address {SAID, parity, 0} holds the last round key, {SAID, parity, 1} the IV; macro 0 holds bits 127:64
     - two-cycle read (6.4 ns access)
   * - quarantine
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 slots of 16 bytes; a slot is one word of each macro at the same address, macro 0 holding bytes 0 to 7
     - one-cycle write, two-cycle read

A two-cycle read asserts the macro's enable for the first edge only and holds the address for both cycles, so the
macro does not start a second access at the second edge and its output holds. The capture flops load at the second
edge, under a two-cycle multicycle path on the macro's output pins. A testbench assertion checks that no enabled
macro edge falls between launch and capture. One cycle would leave about 0.28 ns after uncertainty and 5% OCV, too
little for the wire to the capture flops. Every SRAM input needs about 0.7 ns of hold delay at the slow corner, which
the channels must hold. ``A_DLY`` is tied to 1 and the BIST inputs to 0.

Macro contents survive a reset. After a core reset the context store writes the word of every flow to all zeros
(unbound) in 256 cycles, both banks together, and the parser waits until it is done.

Context word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - owner
   * - 319:192
     - ``chain``: previous ciphertext block or the IV; in the quarantine phases, {descriptor, generation} in bits 7:0
     - parser
   * - 191:71
     - ``partial``: up to 15 bytes of a partial block from bit 120 down, followed by a 1 and zeros (an empty block is
       a 1 in bit 120); in the header phase the header bytes received so far in the same form; in the clear phases
       the same form for the clear bytes received
     - parser
   * - 70
     - key parity of the PDU in progress
     - parser
   * - 69:67
     - phase: header, clear, cipher, skip, quarantine clear, quarantine cipher, resync
     - parser
   * - 66
     - cipher (0 AES-128; the DES revision's bit)
     - parser
   * - 65
     - spare
     -
   * - 64
     - the chaining field still holds no block, so a resumed frame takes the IV from its new lookup
     - parser
   * - 63:32
     - running CRC-32 of the frame in progress
     - egress
   * - 31:19
     - expected segment sequence
     - parser
   * - 18:8
     - PDU bytes remaining after the MAC header
     - parser
   * - 7:1
     - SAID
     - parser
   * - 0
     - bound
     - parser

The fill count of the partial block is not stored: the position of the end marker gives it, so a segment can end at
any byte of a block. A flow is bound and unbound by the BIND command, which writes the whole word (phase resync).

Context loop and forwarding
---------------------------

The context of a flow is read when its segment starts and written back by the parser as soon as the segment's last
byte has been parsed, with every field but the CRC. Egress owns the CRC. It receives a segment-start job carrying the
CRC read from the context and writes the CRC back, through the macros' bit mask on macro 0 only, when it meets the
segment-end job. Because egress runs up to about 30 cycles behind the parser, the context that the parser reads for a
flow's next segment can hold an old CRC. Two mechanisms close this loop without holding the segment:

1. The parser's own fields. The parser issues the context read of the next segment only once the current segment's
   write-back has been accepted, so the read always returns the parser's latest fields. When both segments belong to
   one flow it skips the read and the key lookup and goes on from its own final state and key, so a second segment of
   a flow always continues where the first ended, without a pause.
2. Egress's CRC. Egress counts its write-backs (``wb_count``, 4 bits) and keeps its last 8 in a window (flow, CRC,
   count). The parser samples ``wb_count`` in the cycle its context read is accepted and puts it into the
   segment-start job (``tag``). Egress takes the CRC of the newest window entry of the same flow whose count is at or
   after the tag, and the CRC from the job otherwise. The parser holds a new segment's context read while 7 segment-end jobs
   are outstanding (sent but not yet written back by egress). The segment in progress can add one more in the cycle its
   read is accepted, so at most 8 are outstanding and the window of 8 covers every write-back between the read and the
   segment-start job. The pipeline model shows that a limit one above the window loses a CRC.

On a bank, egress's write-back wins and the parser's access follows a cycle later; the two banks serve a read and a
write-back in the same cycle when the flows differ in parity.

Jobs
----

.. list-table::
   :header-rows: 1

   * - kind
     - from
     - contents
     - lane
   * - ``JOB_BLOCK``
     - parser, quarantine
     - ``data`` ciphertext, ``chain`` previous ciphertext or IV, ``key`` last round key
     - decryption
   * - ``JOB_RESIDUAL``
     - parser, quarantine
     - ``data`` residual bytes from bit 127 down, zero-padded; ``bytes`` 1 to 15; ``chain`` block to encrypt;
       ``key`` round key 0
     - residual pass
   * - ``JOB_CLEAR``
     - parser, quarantine
     - the 12 clear bytes of a frame in ``data[127:32]``; ``bytes`` 12
     -
   * - ``JOB_STATUS``
     - parser, quarantine
     - the status word in ``data[127:64]``; closes a frame in progress of its stream
     -
   * - ``JOB_REPLY``
     - parser
     - the reply word in ``data[127:64]``
     -
   * - ``JOB_SEGMENT_START``
     - parser
     - ``data[31:0]`` CRC from the context, ``tag`` write-back count at the read
     -
   * - ``JOB_SEGMENT_END``
     - parser
     - egress writes its running CRC back for ``flow``
     -

``frame_first`` marks the first clear bytes of a frame (egress starts its CRC) and ``frame_last`` the last data job
of a frame, whose ``status`` field holds the status word that egress completes with code ``OK`` or ``CRC_ERROR``.
``replay`` marks jobs of a frame replayed from quarantine: egress runs a second CRC for them, so that replayed and
live frames may interleave, and never writes their CRC back. The order queue holds 16 entries.

Quarantine
----------

The quarantine keeps a ring of 512 slots and 16 descriptors in allocation order. At a PDU's MAC header the parser asks
whether the flow has held PDUs, and asks for a descriptor with the PDU's slot count (one for the 12 clear bytes, one
per full block, one for a residual). The request either gets a descriptor and its slots, contiguous in the ring, or
fails, and the PDU is then dropped with status ``OVERFLOW``. The parser writes the PDU's slots as they fill; the
context keeps the descriptor and its generation, so that a PDU that spans segments continues into its own slots. A
write with a stale generation is discarded. A PDU cut by a gap or a reset is closed by an abort write and later leaves
as its status word alone.

A descriptor is replayable when its PDU is complete, its key is valid (or it was aborted) and no older descriptor of
its flow remains. A descriptor counts as held, for its flow, until the last job of its replay or drop has been taken. ACTKEY and LDKEY events from the key table set and clear the key-valid bit of the descriptors of
their SAID. The replay engine takes the oldest replayable descriptor, looks up its key through the key table's second
port, reads its slots (two cycles a slot) and sends clear, block and residual jobs with ``replay`` set. The key is checked again when the replay's lookup answers: if an LDKEY made it invalid meanwhile, the
descriptor waits again. A complete descriptor whose key is still not valid after the timeout, and which has no older
descriptor of its flow, is dropped with status ``TIMEOUT``; without that last condition a newer PDU of a flow could
time out ahead of an older one that is still arriving. Slots are freed when
the oldest descriptor has left.

Key table
---------

The flag table holds, for each of 128 SAIDs and each parity, a valid bit and the key sequence, in flip-flops. LDKEY
clears the parity's valid bit, runs the loaded key forward through the key schedule unit (five cycles) and writes the
last round key and the IV. ACTKEY sets the valid bit with its key sequence. A lookup reads the last round key and the
IV (two two-cycle reads) and, when asked, round key 0 from the key schedule unit. The parser's port has priority over
the quarantine's.

Latency budget
--------------

With its lane free, a block's plaintext leaves egress at most 16 core cycles after the beat with its last byte becomes
visible at the FIFO's read side (the exact measure is in the interface document). The parser pops the first beat of a
segment only when the segment's context and key are ready, and also round key 0 when the frame's residual can arrive
within the segment's first two payload beats; otherwise round key 0 is fetched by a second lookup while the segment
runs, and the parser waits for it only if the residual arrives first. With a full FIFO that pause is absorbed by the
FIFO. Within a segment the key of a new PDU is read as soon as its extended header is parsed, 12 clear bytes and one
block before its first block is complete.

.. list-table::
   :header-rows: 1

   * - cycles
     - stage
   * - 1
     - block assembly register
   * - 1
     - dispatch into the lane's state register, initial key addition
   * - 10
     - rounds, CBC XOR in the last
   * - 1
     - egress selection register
   * - 2
     - two output beats
   * - 1
     - spare

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - source
   * - ``clk``
     - 7.692 ns (130 MHz)
     - 230 / 50 ps
     - south edge
   * - ``ing_clk``
     - 9.765 ns (102.4 MHz)
     - 290 / 50 ps
     - west edge, asynchronous to ``clk``

Both resets are asserted asynchronously and released through a reset synchronizer in their own domain. The ingress
FIFO is cleared by a handshake: each reset is synchronized into the other domain, which stops its transfers, clears its
own pointers and synchronizers and answers through a synchronizer; the resetting side clears its pointers only on that
answer. No pointer flop is cleared asynchronously by the other domain's reset, so no flop of a running domain changes
inside its setup window. The minimum reset length (8 cycles of each clock) covers the exchange.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz (40 ns) from their own ports,
``scan_en`` and ``scan_mode`` are held at 1; in ``func`` both are 0. ``scan_mode`` opens the clock gates and lets the
reset pins drive the flops directly. Every flip-flop is on a scan chain, and chains do not mix the two clocks: 13
chains in the core domain and 3 in the ingress domain, whose FIFO storage alone is about 1,300 flip-flops. Clock gates
are the kit's ``sg13g2_slgcp_1``, behind ``clock_gate``, on every lane's state and key registers and on the wide
register banks.

Floorplan
---------

The die is 3078 x 2052 um, a 1.5:1 rectangle. Utilization is the area of the placed standard cells, without fill,
over the core less the keep-out and the macros with a 10 um halo. The outline was set at RTL freeze from the routed
cell area so that the base reaches 59%: 2.539 mm2 of cells need 4.30 mm2 of free area, and with the keep-out
(0.115 mm2) and the SRAMs with their halos (1.797 mm2) that is a core of 6.21 mm2 inside a 10 um margin. The layout
of this outline measures 58.4%, and the DES revision's 8% more cells would give about 63% in it, within the
specification's 64%. The southwest 350 x 350 um keep-out for the process and
temperature monitor holds no cell, wire or grid.

The SRAMs are 784 um wide, so three fit across a row, and no signal crosses a macro row (Metal2 to Metal4 are blocked
over them, and a Metal5 track over a row can only be reached through Metal4). The context store sits along the north
edge in four rows (3, 2, 3, 2), each bank as a facing pair around its own channel. The rows stop 160 um short of the
east edge and the rows of two fill the two east slots, so each channel opens at both ends. The key table and the
quarantine sit along the south edge east of the keep-out, as a facing pair around their channel, which opens west
toward the scheduler and east toward egress. Every macro keeps R0 or MX, pins facing its channel.

A channel carries the wires between its SRAMs' pins and the logic outside on Metal3 and Metal5, about 2.75 wires per
um of height once the router's reserve is taken off. Each mouth of a context channel carries at least the wires of
the two SRAMs in the middle slot (279), and the west mouths also take part of the parser's write data and egress's
write-back. The channels are therefore 140 um (bank 0), 180 um (bank 1) and 280 um (south), where the south pair's
548 SRAM wires and about 150 wires between egress and the west units share the west mouth.

The registers and gates at the SRAM pins are fenced into 15 um strips along each pin edge, and the rest of each channel
is kept free of other logic for the SRAM inputs' hold buffers. Gates that feed the pins of both banks are copied for
bank 1, so that no gate between the banks drives wires round a row of SRAMs. The context store's response
multiplexer stands in the west mouth of bank 1's channel. The middle band holds, from west to east, the ingress FIFO
and the parser under the ingress pins, the scheduler and the key schedule unit, and the five lanes as regions side by
side, flush with the east edge, each packed to 72% so that its round loop stays short. Egress and the scan logic
sit in the south-east pocket, with the scan pins on the south edge east of the south rows, and the core clock and
reset pins on the south edge between the keep-out and the south rows.

Signals route on Metal2 to Metal5. The grid uses Metal1 rails, Metal5 straps over the SRAMs (which cross their Metal4
supply pins every 40 um) and TopMetal1 straps, which are the block's supply pins. TopMetal2 is left empty. The static
IR drop limit is 3% per rail.

RTL freeze
----------

The RTL is frozen at the state of commit ``2544e2b``. Since then an RTL change needs a reason from a report, a review
or a failing test, and the DES revision is carried as a patch series applied to a copy of these sources.
