SAILOR-BPI interface
====================

SAILOR-BPI takes decoded upstream bursts from the demodulators on the ingress port, decrypts their BPI+ PDUs and hands
the plaintext frames to the upstream MAC on the egress port, each frame closed by a status word. Configuration packets
arrive on the ingress stream and are answered on egress. This document gives everything that is visible at the ports,
with the ordering rules wherever two requests meet on one flow, key or resource.

The block ships in two revisions with the same ports. The base revision decrypts AES-128 only. The DES revision also
decrypts 56-bit DES-CBC, for legacy modems, chosen per SAID with each key that LDKEY loads. A rule that names no
revision holds for both.

Byte order is network order throughout: the first byte of a beat is ``data[63:56]`` and the first byte of a 16-byte
block is bits ``[127:120]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 130 MHz (7.692 ns); 25 MHz in shift mode
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ing_clk``
     - in
     -
     - ingress clock, 102.4 MHz (9.765 ns), asynchronous to ``clk``; 25 MHz in shift mode
   * - ``ing_rst_n``
     - in
     - async
     - ingress reset, active low
   * - ``ing_valid``
     - in
     - ``ing_clk``
     - a beat is offered
   * - ``ing_ready``
     - out
     - ``ing_clk``
     - the beat is taken at this edge when ``ing_valid`` is also high
   * - ``ing_data[63:0]``
     - in
     - ``ing_clk``
     - eight bytes, first byte in ``[63:56]``
   * - ``ing_first``
     - in
     - ``ing_clk``
     - first beat of a burst
   * - ``ing_last``
     - in
     - ``ing_clk``
     - last beat of a burst
   * - ``ing_bytes[3:0]``
     - in
     - ``ing_clk``
     - valid bytes in the beat, 1 to 8, left-aligned; below 8 only on the last beat
   * - ``ing_channel[3:0]``
     - in
     - ``ing_clk``
     - demodulator channel of the burst
   * - ``ing_flow[8:0]``
     - in
     - ``ing_clk``
     - flow index of the burst
   * - ``ing_cfg``
     - in
     - ``ing_clk``
     - the burst is a configuration packet
   * - ``egr_valid``
     - out
     - ``clk``
     - a beat is offered
   * - ``egr_ready``
     - in
     - ``clk``
     - the beat is taken at this edge when ``egr_valid`` is also high
   * - ``egr_data[63:0]``
     - out
     - ``clk``
     - plaintext bytes, a status word or a reply word
   * - ``egr_first``
     - out
     - ``clk``
     - first data beat of a frame; set on status and reply beats
   * - ``egr_last``
     - out
     - ``clk``
     - last data beat of a frame that was delivered whole; set on status and reply beats
   * - ``egr_bytes[3:0]``
     - out
     - ``clk``
     - valid bytes in the beat, 1 to 8, left-aligned; 8 for status and reply beats
   * - ``egr_kind[1:0]``
     - out
     - ``clk``
     - 0 data, 1 status word, 2 configuration reply
   * - ``egr_channel[3:0]``
     - out
     - ``clk``
     - channel of the burst that carried the frame or the command
   * - ``egr_flow[8:0]``
     - out
     - ``clk``
     - flow index of the frame, or the ``ing_flow`` of the configuration packet for a reply (for BIND too, not the
       flow that it binds)
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - static
     - test mode: clock gates open, resets from the pin; 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - shift
     - scan chain inputs; chains 0 to 12 are clocked by ``clk``, 13 to 15 by ``ing_clk``
   * - ``scan_out[15:0]``
     - out
     - shift
     - scan chain outputs

The sideband (``ing_channel``, ``ing_flow``, ``ing_cfg``) is taken from the first beat of a burst; it must be the same
on every beat of the burst. Beats that arrive before any ``ing_first`` after a reset, or after a burst was cut, are
discarded until the next ``ing_first``.

Data bursts
-----------

A data burst carries one segment of one flow. Its first beat is the segment header, which must hold 8 bytes. The
rest of the burst is the segment's payload, a piece of the flow's stream of MAC frames, which the block follows in
order from one segment to the next.

Segment header (first beat):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - PFI, the pointer field is valid
   * - 62
     - reserved, 0
   * - 61:48
     - pointer: offset in bytes, from the end of the segment header, of the first MAC header that starts in this segment
   * - 47:35
     - segment sequence number
   * - 34:30
     - reserved, 0
   * - 29:16
     - SID
   * - 15:0
     - HCS over bytes 0 to 5, low byte first (byte 6 is ``HCS[7:0]``)

HCS is the CRC-16 of ITU-T X.25 (polynomial 0x1021, bits reflected, initial value 0xFFFF, result inverted; its value
for the ASCII string ``123456789`` is 0x906E).

MAC header, 11 bytes, as in DOCSIS for a data PDU with a BPI+ upstream extended header:

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - required value
   * - 0
     - FC
     - 0x01 (data PDU, extended header present)
   * - 1
     - MAC_PARM, extended header length
     - 5
   * - 2, 3
     - LEN, most significant byte first: 5 plus the PDU length
     - PDU length 18 to 2047
   * - 4
     - EH type and length
     - 0x34 (BP_UP, 4 bytes)
   * - 5
     - key sequence ``[7:4]``, version ``[3:0]``
     - version 1
   * - 6, 7
     - EN ``[15]``, toggle ``[14]``, SID ``[13:0]``
     - EN 1, SID equal to the segment header's
   * - 8
     - request
     - ignored
   * - 9, 10
     - HCS over bytes 0 to 8, low byte first
     -

The PDU follows its MAC header. It is an Ethernet frame: 12 bytes of destination and source address in clear, then the
encrypted bytes (the rest of the frame, ending with its CRC-32). The encrypted part is in CBC mode under the key of the
PDU's SAID and key sequence, from that key's IV, with the cipher that the key was loaded with: AES-128 with 16-byte
blocks, or in the DES revision DES with 8-byte blocks. When its length is not a multiple of the block size, its last
``r`` bytes are a residual, encrypted by XOR with the first ``r`` bytes of the encryption, under the same key, of the
last full ciphertext block, or of the IV when the PDU has no full block. An AES residual is 1 to 15 bytes and a DES
residual 1 to 7.

DES is the algorithm of FIPS 46-3, Data Encryption Standard (DES), section Data Encryption Algorithm, and DES-CBC is
the cipher block chaining mode of FIPS 81, DES Modes of Operation, Appendix C. The residual is not part of FIPS 81 and
follows the same rule as for AES. For example, a DES PDU of 43 bytes has 31 encrypted bytes: three blocks decrypted in
CBC from the IV, then a residual of 7 bytes, XORed with the first 7 bytes of the DES encryption of the third
ciphertext block. In a DES PDU of 18 bytes the 6 encrypted bytes are all residual, XORed with the first 6 bytes of the
DES encryption of the IV.

A frame is good when the CRC-32 of IEEE 802.3 over its last four bytes, taken low byte first, equals the CRC-32 of all
bytes before them (the check value of the CRC for ``123456789`` is 0xCBF43926).

Frames, headers and blocks of either cipher run across segment boundaries at any byte, and the CBC chaining carries on
from one segment to the next. The block keeps the state of every flow between its segments in its context store. Every
segment that continues a frame looks the frame's key and IV up again, so a key loaded between two segments of a frame
applies from the next segment on. A frame that is decrypted as it arrives keeps the cipher that its key had at its MAC
header. The channel of each egress beat, status word or reply is that of the burst being parsed when its clear bytes,
block, residual, status word or command was complete. A frame held in quarantine leaves, beats and status word, with the
channel of the burst in which its MAC header ended.

Parsing, in order of the checks
-------------------------------

For each segment header the block checks, in this order:

1. The burst is a data burst whose first beat holds 8 bytes, and the segment header's HCS is right. Otherwise the whole
   burst is discarded with one status word ``SEGMENT_ERROR`` and the flow's state is left as it was.
2. The flow is bound to a SAID. Otherwise the burst is discarded with one status word ``UNBOUND``.
3. The sequence number equals the flow's expected one (the last accepted plus 1, modulo 8192). Otherwise there is
   exactly one status word ``SEQUENCE_GAP``, which closes the frame in progress if there is one, and the segment is
   taken as the first after a gap (below). A flow newly bound, or after a gap, a ``TRUNCATED`` close or one of the
   three header errors that resynchronize, accepts any sequence number.

In the first segment after a gap, or after binding or resynchronization, parsing starts at the pointer when PFI is 1;
when PFI is 0, or the pointer does not point at a byte of the segment's payload, the payload is skipped and the flow
waits for a segment with PFI 1, accepting any sequence number until parsing restarts at a pointer. Reserved bits, and
command bits outside the listed fields, are ignored. The SID check uses the segment header of the segment in which the
MAC header ends.

For each MAC header, in this order:

.. list-table::
   :header-rows: 1

   * - check
     - on failure
   * - HCS
     - status ``HCS_ERROR``, then resynchronize: skip to the next segment's pointer
   * - FC 0x01, MAC_PARM 5, EH byte 0x34
     - status ``HEADER_ERROR``, then resynchronize
   * - PDU length 18 to 2047
     - status ``LENGTH_ERROR``, then resynchronize
   * - version 1
     - status ``VERSION_ERROR``, the PDU is skipped
   * - SID equal to the segment header's
     - status ``SID_ERROR``, the PDU is skipped
   * - EN 1
     - status ``NOT_ENCRYPTED``, the PDU is skipped
   * - key sequence valid for the flow's SAID
     - the PDU goes to quarantine (below)

A key sequence ``k`` is valid for SAID ``s`` when the key of parity ``k[0]`` of ``s`` was activated with sequence ``k``
and not loaded again since. A PDU that passes every check is decrypted and its plaintext frame leaves egress.

Egress
------

Egress sends the data beats of a frame in order, then the frame's status word. The beats of a frame do not depend on
how its bytes arrived: the 12 clear bytes leave as a beat of 8 and a beat of 4, each decrypted AES block as two beats
of 8, each DES block as one beat of 8, and a residual of ``r`` bytes as one beat of ``r`` bytes, or as beats of 8 and
``r - 8`` bytes when ``r`` is over 8.
``egr_first`` is set on the first data beat of a frame and ``egr_last`` on its last one when the whole frame was
delivered. Bytes of ``egr_data`` beyond ``egr_bytes`` are 0. A frame closed early (``SEQUENCE_GAP``, ``TRUNCATED``) has sent the beats of its clear bytes only if all 12
had arrived, and of its blocks only those that were complete; bytes of an incomplete block are not sent. A status word
is one beat, kind 1.

Beats of different flows may interleave: where a segment of one flow lies between two segments of another, and where a
frame replayed from quarantine runs beside live traffic. Within a flow, beats leave in the order in which the parser
reaches them: a frame's data beats and its ``OK`` or ``CRC_ERROR`` status where its blocks are decrypted, every other
status word that the parser makes (codes 2 to 10, 12 and 13) as soon as it makes it. A held frame leaves as a whole when
it is replayed (its beats and status) or dropped (its ``TIMEOUT`` status, or the ``SEQUENCE_GAP`` or ``TRUNCATED`` that
closed it while it arrived), and a frame that was held sends no beat before then. Replies (kind 2) leave in the order
of the configuration packets, each behind every beat that the parser made from the bursts before its packet.

``egr_valid`` may be low between the beats of a frame. Once ``egr_valid`` is high it stays high with the same beat
until ``egr_ready`` takes it. When ``egr_ready`` is low the block holds its output, its lanes and, once the ingress FIFO
is full, ``ing_ready``.

Status word (kind 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - code (table below)
   * - 59:56
     - key sequence of the PDU
   * - 55:49
     - SAID
   * - 48
     - the status word comes from the quarantine (a held frame replayed, dropped by ``TIMEOUT`` or closed while it
       arrived)
   * - 47:34
     - SID
   * - 33:32
     - 0
   * - 31:21
     - PDU length
   * - 20:0
     - 0

A status word that closes no frame carries only its code, plus the flow's SAID for ``HCS_ERROR``,
``HEADER_ERROR``, ``LENGTH_ERROR`` and a ``SEQUENCE_GAP`` or ``TRUNCATED`` with no frame in progress; its other fields
are 0. Every other status word carries all fields of its PDU, the SID being the extended header's.
``VERSION_ERROR``, ``SID_ERROR``, ``NOT_ENCRYPTED`` and ``OVERFLOW`` are of this kind, with bit 48 at 0. The exception
is a frame whose MAC header ended in an earlier segment: it carries only the parity of its key sequence (bit 56, with
bits 59 to 57 at 0), a PDU length of 0 and the SID of the segment header of the burst in which it is closed, in its
status word and in a ``SEQUENCE_GAP`` or ``TRUNCATED`` that closes it. The context word has no room for these fields
between segments (the specification's context word). A held frame keeps all three in its descriptor and always
carries them. Segments are counted at the pins: a ``TRUNCATED`` that an ingress reset causes
belongs to the burst that the reset cut at ``ing_valid`` and ``ing_ready``, or closes a frame that the parser was still
reading from a burst that had ended at the pins and whose tail went with the FIFO. Either way a frame whose MAC header
came in a burst that had ended at the pins before the reset carries the parity alone, whatever the core had parsed of
it. Where such a frame and the cut burst belong to one flow, the flow gets both status words: the frame's close, then
the cut burst's ``TRUNCATED``, which closes nothing. A frame is in progress from the end of its MAC header, once it has
passed every check (decrypted or held), until its last byte has arrived; a PDU that is skipped or dropped at its header
is never in progress.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - frame delivered whole and its CRC-32 is right
   * - 1
     - ``CRC_ERROR``
     - frame delivered whole, its CRC-32 is wrong
   * - 2
     - ``HCS_ERROR``
     - MAC header HCS wrong; no frame bytes were sent
   * - 3
     - ``HEADER_ERROR``
     - FC, MAC_PARM or EH byte not supported
   * - 4
     - ``LENGTH_ERROR``
     - PDU length outside 18 to 2047
   * - 5
     - ``VERSION_ERROR``
     - BPI+ version not 1; PDU skipped
   * - 6
     - ``SID_ERROR``
     - extended header SID differs from the segment header's; PDU skipped
   * - 7
     - ``NOT_ENCRYPTED``
     - EN bit 0; PDU skipped
   * - 8
     - ``UNBOUND``
     - segment of a flow that is not bound; segment discarded
   * - 9
     - ``SEQUENCE_GAP``
     - segment sequence gap; the frame in progress is closed
   * - 10
     - ``TRUNCATED``
     - the burst was cut by a reset; the frame in progress is closed
   * - 11
     - ``TIMEOUT``
     - PDU dropped from quarantine after the timeout
   * - 12
     - ``OVERFLOW``
     - PDU dropped because the quarantine was full
   * - 13
     - ``SEGMENT_ERROR``
     - segment header HCS wrong, or first beat shorter than 8 bytes; burst discarded

Configuration packets
---------------------

A burst with ``ing_cfg`` set is a configuration packet in the format of the Hardware API for Lightweight Cryptography
(instruction word, then segments with a segment header each). Its first beat holds the 32-bit instruction word in
``[63:32]`` and, for LDKEY, the segment header of the key segment in ``[31:0]``. Fields beyond those listed are 0.

.. list-table::
   :header-rows: 1

   * - opcode ``[63:60]``
     - command
     - fields
     - action
   * - 0100
     - LDKEY
     - ``[59:53]`` SAID, ``[52]`` parity, ``[51]`` cipher; segment header ``[31:28]`` 1100 (key), ``[26]`` EOI 1,
       ``[25]`` EOT 1, ``[24]`` last 1, ``[15:0]`` length 32; beats 1 to 4 the key and the CBC IV
     - stores the key, IV and cipher of that SAID and parity and makes the parity invalid until an ACTKEY
   * - 0111
     - ACTKEY
     - ``[59:53]`` SAID, ``[52:49]`` key sequence ``k``
     - makes parity ``k[0]`` of the SAID valid with sequence ``k``
   * - 1001
     - BIND
     - ``[59:51]`` flow, ``[50:44]`` SAID, ``[43]`` 1 bind, 0 unbind
     - binds or unbinds the flow; a bound flow starts at the next segment's pointer
   * - 1010
     - TIMEOUT
     - ``[47:32]`` timeout in units of 256 core cycles; 0 disables it
     - sets the quarantine timeout

Every configuration packet gets one reply beat (kind 2) in egress order behind everything that arrived before it:
``[63:60]`` 1110 (Success) or 1111 (Failure), ``[59:56]`` the opcode, ``[55:28]`` bits ``[59:32]`` of the instruction,
``[27:0]`` 0. Failure is returned for an unknown opcode, an LDKEY with a cipher that the revision does not have (below),
a wrong key segment header, an LDKEY of fewer than 5 beats, or a beat that it needs holding fewer than 8 bytes. Beats beyond those
that a command needs are ignored. A failed command changes nothing. A configuration packet acts at its last beat; one
cut by a reset does nothing and gets no reply. A burst that is being discarded (``SEGMENT_ERROR``, ``UNBOUND``) and is
cut by a reset gets no further status word. A command takes effect for every segment that starts after it on the ingress
stream and for no segment before it. BIND of a flow with a frame in progress, live or held, abandons that frame without
a status word, so flows are bound and unbound while idle. A new TIMEOUT applies to every held PDU from then on, its wait still counted
from its arrival.

The cipher field of LDKEY selects the cipher of the key, and with it the reply:

.. list-table::
   :header-rows: 1

   * - ``[51]``
     - base revision
     - DES revision
   * - 0
     - AES-128 key, Success
     - AES-128 key, Success
   * - 1
     - Failure
     - DES key, Success

The packet is the same for both ciphers, so a DES LDKEY needs beats 2 and 4 as an AES one does, although their bytes
are ignored. The key and IV bytes are in network order, the first byte of each in ``[63:56]``:

.. list-table::
   :header-rows: 1

   * - beat
     - AES-128 key
     - DES key
   * - 1
     - key bytes 0 to 7
     - the 8-byte DES key; bit 0 of each byte, its parity bit in FIPS 46-3, is ignored
   * - 2
     - key bytes 8 to 15
     - ignored
   * - 3
     - IV bytes 0 to 7
     - the 8-byte IV
   * - 4
     - IV bytes 8 to 15
     - ignored

After a core reset every flow is unbound, every key is invalid and the timeout is 1024 (262,144 core cycles, 2.0 ms).
Keys, IVs and the cipher of each key keep their values through a reset but must be activated again. A parity that
has not been loaded since power-up has no defined key, IV or cipher, so it must be loaded before its first ACTKEY.

Quarantine
----------

A PDU whose key sequence is not valid for its SAID is held in the 8 KB quarantine buffer, and so is every later PDU of
its flow while any PDU of that flow is held, so that each flow stays in order. The buffer holds 512 slots of 16 bytes
and 16 PDUs. A PDU takes one slot for its clear bytes, one for each full 16 bytes of its encrypted part and one for
the rest (a 1518-byte frame takes 96 slots). The count does not depend on the cipher, which is not known while a PDU's
key is not valid. The slots form a ring: a PDU's slots follow those of the PDU held before it, wrapping at 512,
and are freed once it and every PDU held before it have left. A descriptor is free as soon as its PDU has left.
Unbinding a flow leaves its complete held PDUs to leave as usual. A held PDU of the flow that is still arriving is
abandoned by BIND or unbind without a status word, as a live frame in progress is, and its descriptor and slots are
freed. When a PDU arrives and its slots or a descriptor are not free, it is dropped at once with
status ``OVERFLOW``, so a full quarantine never stalls ingress.

A held PDU is replayed when its key sequence becomes valid (by ACTKEY) and every earlier held PDU of its flow has left.
It is then decrypted under the key that made it valid, in that key's cipher, with chaining from the IV, and leaves
egress as a live frame of that cipher would, with bit 48 of the status word set. A held PDU that cannot leave by the
timeout is dropped with status ``TIMEOUT`` between T and T + 1 units of 256 core cycles after its MAC header was
parsed, T being the timeout: one whose key sequence is still not valid, and one still arriving, whatever its key,
because its flow may never send the rest. A PDU of the same flow behind it is replayed once its own key is valid. The
rest of a PDU dropped while it arrived is discarded as it comes, and the ``SEQUENCE_GAP`` or ``TRUNCATED`` that would
have closed it gives no status word, since its ``TIMEOUT`` closed it.

While a flow has a held PDU that can be replayed, its next segment waits at the parser until all such PDUs of the flow
have been replayed. Every other flow waits behind it too, so a replay can't starve, and ``ing_ready`` is held low once
the FIFO is full, for as long as the replays take (about 900 ``ing_clk`` cycles for five 1518-byte AES PDUs).

Ordering where requests meet
----------------------------

What the rows say of DES keys holds for the DES revision. In the base revision an LDKEY with cipher 1 fails, so no
DES key exists there.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two segments of one flow back to back
     - the second continues exactly where the first ended, at any byte; no segment is held for it
   * - a segment of flow ``f`` while the write-back of ``f``'s previous segment is still in flight
     - the second sees the first's final state
   * - context read and write-back on one bank in one cycle
     - egress's write-back goes first and the read follows a cycle later; both banks work in parallel
   * - LDKEY or ACTKEY while blocks of that key, AES or DES, are in the lanes or waiting
     - blocks already taken from the ingress FIFO keep the key and cipher they were given; the command acts on later
       segments
   * - LDKEY to a parity that a frame in progress uses
     - the rest of that frame is decrypted with the new key and fails its CRC check; load only the parity not in use
   * - LDKEY with the other cipher to a parity that a frame in progress uses
     - the frame keeps its cipher and block size to its end and takes only the new key and IV, so the rest of it is
       decrypted wrongly and fails its CRC check as in the row above; it still ends with its status word
   * - AES and DES blocks or residuals in the lanes at the same time, of one flow across a key change or of
       different flows
     - each keeps the key and cipher it was dispatched with; egress releases them in the order in which the parser
       made them, so a DES block that finishes first waits behind an earlier AES block; order within a flow is never
       free
   * - the two parities of one SAID loaded with different ciphers, PDUs of both key sequences in one flow
     - the order of the two LDKEYs is free, and each parity keeps its own key and cipher; each PDU is decrypted in
       the cipher of its own key, and the frames leave in order as for one cipher
   * - ACTKEY while PDUs of that SAID are held
     - every held PDU that now has a valid key is replayed, in order within its flow, ahead of the next segment of
       its flow
   * - ACTKEY that makes a held PDU's key sequence valid while that PDU's timeout runs out
     - either: the PDU is replayed, or it is dropped with ``TIMEOUT``, each whole
   * - LDKEY with the other cipher to the parity of held PDUs
     - the PDUs stay held until an ACTKEY makes their key sequence valid and are then decrypted in that key's cipher,
       whatever cipher the SAID used when they arrived
   * - LDKEY to the parity of a held PDU whose replay has started
     - the PDU is replayed whole under one key and cipher: the key that its replay's key lookup found valid, or, when
       the LDKEY came before that lookup, the key of the next ACTKEY
   * - core reset between the reply of an LDKEY of a DES key and its ACTKEY
     - the ACTKEY after the reset makes the key valid as a DES key, with the key and IV that were loaded; a reset
       before the reply has left egress needs the LDKEY again (Resets)
   * - a configuration packet between data bursts
     - acts after every burst before it and before every burst after it; its reply leaves egress after their beats
   * - quarantine replay against live traffic, of either cipher
     - replayed jobs use the cycles that live traffic leaves free; a flow's live segment waits while that flow has a
       replayable held PDU
   * - egress back-pressure
     - every beat is held; nothing is lost or reordered
   * - a reset while a burst is in the ingress FIFO
     - the FIFO empties; a segment in progress gets exactly one status word ``TRUNCATED``, which closes its frame in
       progress if there is one, and the flow resynchronizes; a burst that had ended at the pins and that the parser had
       not started is dropped without a status word
   * - a reset while DES blocks are in the lanes or a DES block is being assembled
     - as for AES blocks, by the table in Resets
   * - ``ing_first`` while a burst is open
     - the open burst ends as if its last beat had come

Resets
------

Both resets are asserted asynchronously and released synchronously in their own domain. The ingress FIFO is cleared as
one unit by either reset: the resetting side stops its transfers, the other side is told through a synchronizer, stops
its own transfers and clears its pointers, and only then does the resetting side clear its pointers. Each reset must be
held low for at least 8 cycles of ``ing_clk`` and 8 cycles of ``clk`` (78.2 ns in functional mode), so that this
exchange finishes inside it. An ingress reset's exchange waits while the parser finishes a beat of which it has used
some bytes, which can take as long as egress holds the parser, and then while the parser takes the first beat of the
burst that the reset cut at the pins. ``ing_ready`` stays low until the exchange is done.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``ing_rst_n`` alone
     - ``ing_ready`` falls at once. The FIFO is emptied. A segment in progress gets exactly one status word
       ``TRUNCATED``, which closes its frame in progress if there is one, and its flow resynchronizes at its next
       pointer. The segment in progress is the burst that the reset cut at the pins, also when the parser had not yet
       reached it. The parser then checks its segment header first, so a wrong segment HCS gives ``SEGMENT_ERROR``
       instead, an unbound flow ``UNBOUND`` instead, and a sequence gap gives ``SEQUENCE_GAP`` before the
       ``TRUNCATED``, which then closes nothing. A beat of which the parser had used some bytes is finished first (a
       residual in it still leaves with its frame's status word). A burst that had ended at the pins but was still in the FIFO, and that the parser had not started, is
       dropped without a status word, and a configuration packet among such bursts does nothing and gets no reply. A
       frame that the parser was still reading from such a burst is closed by ``TRUNCATED`` with the key parity alone,
       since its MAC header came in a burst that had ended at the pins. The core's other state (contexts, keys,
       quarantine, lanes, egress) is kept, and frames already taken from the FIFO are finished.
   * - ``rst_n`` alone
     - ``egr_valid`` falls at once. ``ing_ready`` falls within three ``ing_clk`` edges, once the reset has passed the
       synchronizer into the ingress domain; beats taken in those edges are discarded with the FIFO. The core clears its lanes, queues, quarantine, key validity and
       timeout (frames in progress and held PDUs end without a status word), and then spends 256 cycles marking every flow unbound. The FIFO is emptied; the ingress side keeps
       ``ing_ready`` low until the core's reset has been released.
   * - both
     - as ``rst_n``
   * - after either
     - ``ing_ready`` rises only when both resets are released and the FIFO has been cleared. The first beat accepted
       after it must start a burst (``ing_first``); any other beats are discarded up to the next ``ing_first``.

No port accepts a transfer while the logic behind it is in reset. ``egr_valid`` is low while the core is in reset.

A core reset that comes while an LDKEY is still being written, after its last beat and before its reply, may leave
the parity with a mix of the old and new key, IV and cipher. An LDKEY whose reply has not left egress before a core
reset must therefore be sent again, before the ACTKEY of that parity.

Latency and throughput
----------------------

A beat written into the ingress FIFO at an ``ing_clk`` edge is visible at the FIFO's read side from the second
``clk`` edge after it. The latency of a block is counted in ``clk`` cycles from that edge, for the beat that holds the
block's last byte, to the edge at which egress hands over the last beat of the block's plaintext. With its lane free
and the parser waiting for that beat, it is at most 16 cycles for every block of either cipher, residuals included.

The test of this figure (``latency_cycles``) sends beats 6 core cycles apart and leaves 32 idle core cycles after each
segment header, so that the parser always waits for the next beat. The sustained figure (``throughput_mbps``) is the
number of ingress beats accepted times 64 bits, per microsecond, over a window of back-to-back bursts of 1518-byte
frames on 64 flows in random order, same-flow segments back to back included, with every frame checked at egress and
``egr_ready`` always high. Both figures are measured by the top-level testbench. In the DES revision the latency test
also sends DES blocks and residuals, and ``latency_cycles`` is the worst over both ciphers. The throughput figure stays
a measure of AES frames. The same measure over DES frames alone is recorded as well. The lanes decrypt DES more slowly
than a full ingress stream arrives (the specification, section Data path), so ``ing_ready`` is low for part of that
run.
