SAILOR-BPI specification
========================

SAILOR-BPI is the upstream BPI+ decryption block of a cable headend burst receiver. Decoded bursts arrive from the
demodulators on a 64-bit stream at 102.4 MHz. The block parses them in its 130 MHz core, cuts the encrypted bytes of
each PDU into cipher blocks, decrypts them in five CBC lanes and hands the plaintext frames to the upstream MAC in
order, each closed by a status word. It is implemented flat, as one level named ``sailor_bpi``, in IHP SG13G2 with
the kit's SRAM macros. The ports, formats and ordering rules are in the interface document (``interface.rst``); this
document describes how the block is built.

The block ships in two revisions. The base revision decrypts AES-128 only. The DES revision also decrypts 56-bit
DES-CBC for legacy modems, chosen per SAID with each key. It is built from the same frozen sources with the patch
series in ``eco/des/`` applied to a copy, adds no port, and keeps the lanes, memories and outline of the base. ``make``
builds both, and the DES revision has its own sign-off configuration. What this document says without naming a
revision holds for both.

Data path
---------

A burst is one segment of one flow. The ingress FIFO moves its beats into the core clock. The parser looks at the
sideband of the beat at the FIFO head, reads the flow's context, checks the segment header and, when a frame is open,
fetches its key before it pops the first beat. It then walks through the payload at up to 8 bytes a cycle, checks each
MAC header, looks up the key of each new PDU, and assembles the encrypted bytes into blocks, carrying a partial block
across segment boundaries in the context. A block is 16 bytes in an AES-128 frame and 8 bytes in a DES frame. Every
piece of work leaves the parser as a job: a cipher block, a residual pass, clear bytes, a status word, a configuration
reply, or a marker at the start or end of a segment that continues a frame.

The scheduler hands each block, with its previous ciphertext block and its key, to the next free lane, and records
every job in the order queue. A lane takes 11 cycles an AES block: the initial key addition as the block enters its
state register, then ten inverse rounds, one a cycle, with the key schedule run backwards on the fly from the last
round key and the CBC XOR folded into the last round. A DES block takes 9 cycles: the initial permutation as it
enters, then eight cycles of two DES rounds each, with the final permutation and the CBC XOR in the last. Because CBC
decryption of a block needs only its own and the previous ciphertext, the blocks of one PDU spread over all lanes.
Egress takes the jobs in order from the order queue, picks up lane results as they come, sends the plaintext as beats
of up to 8 bytes, checks each frame's CRC-32 and appends its status word.

A PDU whose encrypted length is not a multiple of the block size ends with a residual of ``r`` bytes. Its plaintext is
the residual XORed with the forward encryption, under the same key, of the last full ciphertext block (of the IV when
there is none). The parser sends the residual as one job as soon as its last byte has arrived, and the scheduler gives
it to any free lane, which encrypts the chaining block and XORs the residual into the result. For AES the lane encrypts
from round key 0. The key table stores only the last round key of an AES key, so the key schedule unit recovers round
key 0 when an AES PDU with a residual is looked up, two key schedule steps a cycle (five cycles), and keeps the last one
in a one-entry cache tagged by SAID and parity. Every LDKEY of the cached SAID and parity clears the entry, whatever the
cipher of the new key, and so does a core reset. The DES residual pass encrypts with the key itself, so a DES frame
neither asks for nor waits for round key 0. When a segment ends before the residual arrives, the chaining field of the
context simply keeps the last full ciphertext block, and the residual pass runs when the residual comes in a later
segment. The context then has exactly one writer for every field.

Throughput. Each lane retires 16 bytes of AES every 11 cycles, 1.51 Gbps at 130 MHz, and five lanes give 7.56 Gbps
against the 6.55 Gbps of a full ingress stream. The core has 27% more cycles than ingress beats, which pays for the
pause at each segment start (about 12 cycles with a key lookup and round key recovery) when segments are longer than
about 45 beats, and for the extra cycle of a beat that holds a header boundary. A lane retires 8 bytes of DES every 9
cycles, so five lanes decrypt about 4.6 Gbps of DES (5 x 64 bits per 9 cycles at 130 MHz). That is less than a full
ingress stream, and a sustained stream of DES frames backs up into the ingress FIFO and holds ``ing_ready`` low. The
DES figure is recorded by the testbench, but it is not a target. The DES revision must keep the AES throughput of the
base.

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
     - key word and IV of each SAID and parity (2 macros of 512x64), the flag table in flip-flops, key loads and
       activation, two lookup ports
   * - ``key_sched``
     - ``clk``
     - two key-schedule steps a cycle, forward for AES key loads and backward for round key 0, one-entry cache
   * - ``scheduler``
     - ``clk``
     - dispatch to free lanes in rotation, the order queue, replay jobs in the cycles that the parser leaves free
   * - ``sailor_lane`` x ``LANES``
     - ``clk``
     - AES-128 decryption of a block and the residual pass, and in the DES revision the same for DES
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

In the DES revision each lane has a DES path beside its AES round. Two DES rounds, each the f-function and the swap of
the halves, are chained in one cycle. They join the lane's state multiplexer and work on one fixed 64-bit half of the
state register. The subkeys are made on the fly in the C and D registers, which PC-1 loads when the lane accepts the
job. Decryption shifts them right, starting from K16. The residual pass encrypts, so it shifts them left, starting from
K1, and it ends with the residual XOR in place of the CBC XOR. The plaintext is left in bits 127:64 of the lane's result
register. The double round must be no deeper than the AES round, because both close the same one-cycle loop at 7.692 ns.
The DES round, S-boxes and key step are modules in files of their own.

Size
----

The plan put the block at about 105,000 cells: 87,000 for five lanes and 18,000 for the rest. The lanes came out
close to that, and the rest at almost four times it. The table counts the cells of a synthesis that keeps each unit as a
module of its own (``make cells``, the slow corner, SRAMs left out); synthesis across the units' borders saves about
1% of these, and the flow's netlist has 147,125 cells in the base and 161,495 in the DES revision.

.. list-table::
   :header-rows: 1

   * - unit
     - base
     - DES revision
     - where the cells go
   * - ``sailor_lane`` x 5
     - 82,760 (16,552 a lane)
     - 94,135 (18,827 a lane)
     - round and key step logic, four 128-bit registers; in the DES revision the double round, C and D and a wider
       state multiplexer
   * - ``quarantine``
     - 15,231
     - 15,464
     - 16 descriptors with their flow, key and status fields, the ring pointers, the replay engine's job register
       and the slot data path
   * - ``scheduler``
     - 13,553
     - 13,509
     - the order queue (16 entries of about 170 bits), the merge of the parser's and the replay's jobs and the
       dispatch to every lane
   * - ``key_table``
     - 11,907
     - 13,639
     - the flag table (256 entries), two lookup ports with their key and IV registers, and the key schedule unit's
       two key steps a cycle with its cache; the DES revision's 256 cipher bits and their read
   * - ``parser``
     - 10,370
     - 10,885
     - header checks and CRC-16, block assembly, the working context and the job register
   * - ``ing_fifo``
     - 6,235
     - 6,407
     - 16 beats of 86 bits in flip-flops, written on ``ing_clk``
   * - ``egress``
     - 6,018
     - 5,973
     - two CRC-32 units of 64 bits a beat, the write-back window and the output register
   * - ``ctx_store`` and the rest
     - 2,823
     - 2,898
     - the banks' capture registers and the sweep; resets and wrappers at the top
   * - total
     - 148,897
     - 162,910
     -

The plan's 18,000 cells for the units around the lanes left out their registers: the order queue, the descriptors, the
flag table, the FIFO storage and the wide key, IV and job registers hold 11,815 of the block's 14,420 flip-flops
(the lanes 521 each), and each comes with its input multiplexer and, after scan insertion, a scan flop of 64 um2. Synthesis also keeps every register
of the RTL under its own name, which adds about 5%. The planned size is therefore about 147,000 cells for the base at
five lanes, 82,800 of them in the lanes, and about 162,000 for the DES revision (9.8% more, 81% of that in the lanes).
Five lanes are the fewest that keep up with ingress, so the sizing parameter stays at 5.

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
     - address {SAID, parity, 0} holds the key word, {SAID, parity, 1} the IV word (Key table); macro 0 holds bits
       127:64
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
     - ``chain``: previous ciphertext block or the IV, a DES block in the field's bits 127:64 with the rest 0; in the
       quarantine phases, {descriptor, generation} in bits 7:0
     - parser
   * - 191:71
     - ``partial``: up to 15 bytes of a partial block (7 in a live DES frame) from bit 120 down, followed by a 1 and
       zeros (an empty block is a 1 in bit 120); in the header phase the header bytes received so far in the same
       form; in the clear phases the same form for the clear bytes received
     - parser
   * - 70
     - key parity of the PDU in progress
     - parser
   * - 69:67
     - phase: header, clear, cipher, skip, quarantine clear, quarantine cipher, resync
     - parser
   * - 66
     - cipher of the live frame in progress, 0 AES-128, 1 DES (always 0 in the base revision)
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

The cipher bit of a live frame is written at its MAC header from the flag table, not from the key lookup's answer (Key
table), and kept until the frame's end. A segment that continues the frame looks the key up again, as in the base, and
takes the key and IV words that the lookup returns, but keeps the frame's cipher from the context, and with it the block
size of the partial field. A held frame fills its slots 16 bytes at a time whatever its cipher (Quarantine), so the
quarantine phases do not use the bit.

Context loop and forwarding
---------------------------

The context of a flow is read when its segment starts and written back by the parser as soon as the segment's last
byte has been parsed, with every field but the CRC. Egress owns the CRC. It receives a segment-start job carrying the
CRC read from the context and writes the CRC back, through the macros' bit mask on macro 0 only, when it meets the
segment-end job. Because egress runs up to about 30 cycles behind the parser, the context that the parser reads for a
flow's next segment can hold an old CRC. Two mechanisms close this loop without holding the segment:

1. The parser's own fields. The parser issues the context read of the next segment only once the current segment's
   write-back has been accepted, so the read always returns the parser's latest fields. When two segments of one flow
   follow each other on the ingress stream, the parser skips the read and the key lookup for the second and goes on
   from its own final state and key, so the second continues where the first ended, without a pause. A configuration
   packet between them ends the skip, because a command acts on every segment that starts after it. The second
   segment then reads its context and looks its key up again.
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

In the DES revision ``job_t`` and ``order_t`` also carry a bit ``des``, set on the block and residual jobs of a DES
frame. The scheduler passes it to the lane and to the order queue, and egress forms the block's beats from it
(interface document, section Egress). A DES job uses the upper 64 bits of its fields:

.. list-table::
   :header-rows: 1

   * - field
     - ``JOB_BLOCK`` with ``des``
     - ``JOB_RESIDUAL`` with ``des``
   * - ``data[127:64]``
     - ciphertext, first byte in bits 127:120
     - residual bytes from bit 127 down, zero-padded
   * - ``data[63:0]``
     - 0
     - 0
   * - ``bytes``
     -
     - 1 to 7
   * - ``chain[127:64]``
     - previous ciphertext block or the IV
     - block to encrypt
   * - ``key[127:64]``
     - the DES key
     - the DES key

The low halves of ``chain`` and ``key`` are not used by the DES path.

Quarantine
----------

The quarantine keeps a ring of 512 slots and 16 descriptors in allocation order. At a PDU's MAC header the parser asks
whether the flow has held PDUs, and asks for a descriptor with the PDU's slot count (the interface document, section
Quarantine). The request either gets a descriptor and its slots, contiguous in the ring, or fails, and the PDU is then
dropped with status ``OVERFLOW``. The parser writes the PDU's slots as they fill; the context keeps the descriptor and
its generation, so that a PDU that spans segments continues into its own slots. Each write carries the flow as well,
and a write whose generation or flow differs from the descriptor's is discarded. The flow matters because a
descriptor can leave while its PDU still arrives (below) and be allocated 16 times more before that flow writes again,
which brings its generation round. A PDU cut by a gap or a reset is closed by an abort write and later leaves as its
status word alone. BIND of a flow closes the flow's descriptor that is still arriving, if there is one, with the code
``OK``, and the replay engine lets such a descriptor leave without a status word. The parser sends that close, and
starts a segment, only once its slot writes have landed in the descriptors, because a write that completes a
replayable PDU must hold the flow's next segment (the interface document, section Quarantine).

A descriptor is replayable when its PDU is complete, its key is valid (or it was aborted) and no older descriptor of
its flow remains. A descriptor counts as held, for its flow, until the last job of its replay or drop has been taken. ACTKEY and LDKEY events from the key table set and clear the key-valid bit of the descriptors of
their SAID. The replay engine takes the oldest replayable descriptor, looks up its key through the key table's second
port, reads its slots (two cycles a slot) and sends clear, block and residual jobs with ``replay`` set. The key is checked again when the replay's lookup answers: if an LDKEY made it invalid meanwhile, the
descriptor waits again. A descriptor whose timeout has passed, and which has no older descriptor of its flow, is
dropped with status ``TIMEOUT`` when its key is still not valid or its PDU is still arriving. Without the second case
a flow that stops in the middle of a PDU would keep its slots, and every slot after them, for ever. Without the
condition on older descriptors a newer PDU of a flow could time out ahead of an older one. Slots are freed when the
oldest descriptor has left.

Slots are written in the same way whatever the cipher, because the cipher of a key is not known while the key is not
valid. The first slot holds the 12 clear bytes, each further slot 16 encrypted bytes, and the last slot the remaining
``q`` bytes (1 to 15) when the encrypted length is not a multiple of 16. The replay's lookup gives the cipher. An AES
replay sends a full slot as one block and the last slot as a residual. A DES replay cuts each full slot into two DES
blocks. It sends a last slot of ``q`` bytes as a residual of ``q`` bytes when ``q`` is under 8, as one DES block when
``q`` is 8, and as one DES block and a residual of ``q - 8`` bytes when ``q`` is over 8. Either way the chaining starts
from the key's IV, and a DES replay sends the same jobs that the parser makes for the PDU when it is not held. For
example, a PDU of 36 bytes has 24 encrypted bytes in two slots after its clear slot, the last holding 8 bytes. Under a
DES key its replay sends three blocks and no residual. A PDU of 75 bytes has 63 encrypted bytes and takes five slots,
the last holding 15 bytes, and under a DES key its replay sends seven blocks and a residual of 7 bytes.

Key table
---------

The flag table holds, for each of 128 SAIDs and each parity, a valid bit and the key sequence, in flip-flops. In the
DES revision it also holds a cipher bit for each parity (1 DES). LDKEY clears the parity's valid bit, writes its cipher
bit and stores the key and the IV. An AES key runs forward through the key schedule unit (five cycles), and its last
round key is written. A DES key is written as it was loaded, without the key schedule unit. ACTKEY sets the valid bit
with its key sequence and leaves the cipher bit as it is. The cipher bits have no reset, so they keep their values
through a core reset, as the keys and IVs in the macros do, while the valid bits are cleared.

.. list-table::
   :header-rows: 1

   * - address
     - AES-128 key
     - DES key
   * - {SAID, parity, 0}
     - last round key in bits 127:0
     - the key in bits 127:64, first byte in bits 127:120; 0 in bits 63:0
   * - {SAID, parity, 1}
     - IV in bits 127:0
     - IV in bits 127:64, first byte in bits 127:120; 0 in bits 63:0

A lookup reads the key word and the IV word (two two-cycle reads) and returns them with the cipher bit and, when asked,
round key 0 from the key schedule unit. The parser takes the cipher of a new frame from the flag table instead. The
valid bit, key sequence and cipher bit of the parity are flip-flops, and the parser reads all three in the cycle in
which it checks the PDU's key sequence. From that cycle it knows the block size, whether to ask for round key 0 (only
AES frames ask) and what to write into bit 66 of the context, before the SRAM read answers. This holds even when the
segment ends right after the extended header and the context is written back before the lookup has answered. An AES
frame that continues after its parity was loaded again with a DES key still asks, and the key table answers with
whatever the key schedule unit makes of the DES key word. The frame then fails its CRC check instead of waiting for an
answer that never comes. The parser's port has priority over the quarantine's.

Latency budget
--------------

With its lane free, a block's plaintext leaves egress at most 16 core cycles after the beat with its last byte becomes
visible at the FIFO's read side (the exact measure is in the interface document). The parser pops the first beat of a
segment only when the segment's context and key are ready, and also round key 0 when the frame is an AES frame whose
residual can arrive within the segment's first two payload beats; otherwise round key 0 is fetched by a second lookup
while the segment runs, and the parser waits for it only if the residual arrives first. With a full FIFO that pause is
absorbed by the FIFO. Within a segment the key of a new PDU is asked for in the cycle after its MAC header is complete,
before the header checks decide, with the parity of the header's key sequence, 12 clear bytes and one block before
its first block is complete. The answer is dropped unless the frame turns out live. For a PDU of 18 to 22 bytes, whose
residual comes in the second payload beat after the header, that early request is what brings round key 0 in time.

A block passes these stages, residuals included:

.. list-table::
   :header-rows: 1

   * - AES-128
     - DES
     - stage
   * - 1
     - 1
     - block assembly register
   * - 1
     - 1
     - dispatch into the lane's state register: initial key addition (AES), initial permutation and PC-1 (DES)
   * - 10
     - 8
     - rounds, one AES or two DES rounds a cycle, CBC XOR in the last
   * - 1
     - 1
     - egress selection register
   * - 2
     - 1
     - output beats
   * - 15
     - 12
     - total, against the bound of 16

A block whose egress beats must follow those of the block before it waits for them, which the latency run shows: its
worst AES block takes 16 cycles, and a DES residual that ends in the same ingress beat as the block before it takes 13.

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
inside its setup window. The write pointer is held only as a Gray count, from which the slot index is decoded, because
``ing_ready`` and the push fall with ``ing_rst_n`` between clock edges: an ingress reset inside the setup window of a
pushing edge then leaves the one changing bit at its old or its new value, never a mix of old and new index bits. The
minimum reset length (8 cycles of each clock) covers the exchange, except that the core's answer to an ingress clear
waits while the parser finishes a beat of which it has used some bytes, and then while the first beat of a burst cut
at the pins waits at the head for the parser (below).

At an ingress clear the read side looks at the beats it drops, from its read pointer to the synchronized write
pointer, while the write side waits for its answer. Any first or last bit among them means that the parser's burst had
ended at the pins, so a frame it closes carries the key parity alone. A data burst whose first beat is among them and
whose last beat is not was cut at the pins before the parser reached it. The read side then moves its pointer to that
first beat and shows it at the head, marked as a cut burst, before it clears. The parser starts it as a segment of its
own, with the usual segment checks, pops it, and closes it with ``TRUNCATED`` at once; the clear and the answer follow
the pop. The pointer jumps only while the write side is stopped, as at a clear.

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
of this outline measures 58.4%. The southwest 350 x 350 um keep-out for the process and temperature monitor holds no
cell, wire or grid.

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

The DES revision is laid out in the same outline as the base, with the same pins, macro placement and grid. Its
target is 64% utilization by the project's floorplan check, to within a point. The plan's 8% more cells would give
about 63% (58.4% x 1.08). The DES lanes are 14% larger than the base's. Sized at the base's packing of 72% their
regions would reach 165 um from the west edge and leave the units west of them too little room, so they are packed
to 80%, and they end 80 um short of the east edge, which opens a way down to egress for their results. They then
start 340 um from the west edge, against 415 um in the base. The layout records (``runs/des.rst``) give the runs that
chose these figures and what each gave.

The DES revision's clock tree is the base's, with later clocks added on the routed layout. The parser's slot write
register stands beside its readers in the south-east, 2.5 mm from its write data logic, and takes its clock through
two delay cells on each of its 54 leaf nets, which gives its input paths the time that its short output paths to the
quarantine's staging registers do not use. In the same way over 430 registers whose data crosses the band in one cycle,
mostly the lanes' round keys and results, take their clock through delay cells of 0.14 to 0.64 ns where their own
outputs have the time to spare. The tree's skew is therefore larger in the DES revision than the base's 0.36 ns
(``runs/des.rst``).

RTL freeze
----------

The RTL is frozen at the state of commit ``2544e2b``. Since then an RTL change needs a reason from a report, a review
or a failing test, and the DES revision is carried as a patch series applied to a copy of these sources.

Faults found at the ports since then were mended in the base's RTL and in the DES revision's patch alike, each with a
test that failed before: a held PDU whose flow stopped in its middle never timed out, a BIND leaked a held PDU still
arriving, an ingress reset inside a pushing edge could split the FIFO's write index, an ingress reset gave no
``TRUNCATED`` to a burst cut at the pins that the parser had not reached and dropped the rest of a beat in use, the
segment right behind the one that completed a replayable PDU was not held, an AES PDU with no full block missed the
latency target, a close after the end of a frame's header burst carried the frame's full fields in the base, and
a segment start that an ingress reset met in the FIFO was taken without its header, so that the cut burst got two
``TRUNCATED`` words. The DES layout takes the last of these mends by a netlist ECO on its routed database, from
sources that the patch of ``eco/des/layout`` takes back. The DES revision also shortens the
parser's paths from the FIFO head and its fill count, which its block size had lengthened, by keeping each phase's
block size and field room in registers.

Two more changes of the DES revision come from its layout. Each reset synchronizer's scan bypass is the kit's mux
cell, because synthesis of the DES netlist folded the bypass into gates with the term ``rst_n_in & stage2``, which
passes the raw reset with ``scan_mode`` low. The parser's slot write register loads whenever it is free, as the job
register does, rather than on the late ``write_load``, whose enable reached all of its bits on the worst paths of the
first DES layout.
