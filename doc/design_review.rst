Design review
=============

The plan was reviewed before any design work, from three sides: ordinary operation, limits, errors and mode changes,
and the budgets. A second review of the plan worked six more cases through it. Writing the specification changed the
architecture in a few places, and those changes are listed here with the same columns. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it. The result column names the run
that last produced it; "bench" means the top-level testbench as the sign-off command ran it in its full run on the
routed layout of r17 (commit ``3f8897d``), where all twelve runs pass.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A residual pass run after the last full block in the same lane put a 64-byte PDU's residual out 24 to 25
       cycles after its last byte, and the next PDU's first block waited behind it in egress order.
     - serious
     - The residual pass is a job of its own, sent to any free lane as soon as the residual has arrived, with round
       key 0 recovered by the key schedule unit at the PDU's lookup (two steps a cycle).
     - latency run: back-to-back 64-byte PDUs, 1518-byte PDUs, a PDU under 16 encrypted bytes, a residual split
       across segments; ``latency_cycles`` at most 16. Result: 16 cycles, latency run of the bench
   * - R2
     - The context did not fit: SID, SAID, sequence, remaining length, CRC, phase and flags needed 77 to 82 bits
       against the 64-bit state word.
     - serious
     - Word layout in the specification: the fill count is given by an end marker, header and clear bytes in
       progress sit in the partial field, the SID is checked against the segment header.
     - context run: segments ending in the MAC header, in the clear bytes, mid-block and on a block boundary.
       Result: passes
   * - R3
     - Holding a same-flow segment for the write-back (about 30 cycles) stalled every flow (6.29 Gbps with
       192-beat segments).
     - serious
     - Forwarding: the parser goes on from its own state for a same-flow segment; egress forwards its CRC through
       a window of its last 8 write-backs, selected by the write-back count that the segment start carries.
     - pipeline model; workload run with same-flow segments back to back, ``throughput_mbps`` at least 6,500.
       Result: model passes; 6,549.1 Mbps
   * - R4
     - One DES round a cycle gave a DES block 20 cycles of latency and 2.4 Gbps over five lanes.
     - serious
     - Two DES rounds a cycle (12 cycles, 4.6 Gbps).
     - the DES revision's latency run. Not built yet
   * - R5
     - A full quarantine stalled ingress with the releasing ACTKEY behind the stalled PDU; a timeout dropped valid
       PDUs queued behind one bad PDU.
     - serious
     - A full quarantine never stalls ingress: an arriving PDU that does not fit is dropped with ``OVERFLOW``. A
       timeout drops only PDUs whose key is still invalid or that are still arriving. While a replay runs, the next
       segment of its flow waits at the parser with every flow behind it, and ``ing_ready`` is held low once the FIFO
       is full.
     - messages model; quarantine run: overflow with an ACTKEY behind, timeout with valid PDUs behind. Result: both
       pass
   * - R6
     - A reset of one domain alone corrupted the ingress FIFO (phantom beats after an ingress reset with the pointers
       at 9 and 7; slots read again after a core reset).
     - serious
     - The FIFO is cleared as one unit by a handshake through synchronizers; ``ing_ready`` stays low until both sides
       are cleared; the cut burst is closed with ``TRUNCATED``.
     - resets runs and reset sweep run. Result: pass, 68 sweep steps
   * - R7
     - 59% and 64% utilization could not both hold with the SRAMs counted.
     - serious
     - Utilization is standard-cell area over the core less keep-out and macros with halos.
     - the floorplan check in CI, which holds utilization to 59% within a point. Result: the outline set at RTL
       freeze, 3078 x 2052 um, gives 58.4% by the check and 65.6% as sign-off counts it (run r17)
   * - R8
     - The segment-start chain (context read, then key read) was missing from the latency budget.
     - serious
     - The first beat of a segment is popped only when context and key are ready.
     - latency run: a segment whose first payload beat completes a carried block. Result: passes, within 16
   * - R9
     - The stated reason for the two-cycle 512x64 read was wrong (one cycle leaves 0.28 ns, not negative slack).
     - minor
     - Margin stated, two cycles kept under a multicycle path backed by an assertion.
     - assertion in ``sram_512x64`` in every run; slow-corner timing report. Result: the assertion never fired;
       the sign-off command's slack check on the routed layout passes with the two-cycle paths in place (run r17)
   * - R10
     - Bank 0's channel had no exit unless the empty slots line up.
     - minor
     - Empty slots of the rows of two at the west end.
     - floorplan picture and global-route congestion map. Result: with the rows 160 um short of the east edge
       every channel exits at both ends, and global routing leaves every gcell edge with a free track (runs r9
       to r17, ``runs/channels.rst``)
   * - R11
     - One ingress scan chain would hold about 1,300 flip-flops.
     - minor
     - 13 core chains and 3 ingress chains.
     - scan shift simulation of the routed netlist with the chain lengths. Result: 13 chains of 1,003 to 1,004
       flops on clk and 3 of 457 on ing_clk shift through (r16, and the CI run at ``3f8897d``, whose layout is r17's)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the enables held for both cycles, the 512x64 macro starts a second read at the second edge, so the real
       path is one cycle while the multicycle path credits two.
     - serious
     - The enable is asserted for the first edge only and the address held; the wrapper's assertion checks that no
       enabled edge falls between launch and capture.
     - assertion in ``sram_512x64`` in every run, and a broken caller in the unit bench. Result: passes; the broken
       caller fails
   * - S2
     - A reset of one domain cleared FIFO flops that feed running logic in the other asynchronously; a core reset
       dropped ``ing_ready`` asynchronously to ``ing_clk``.
     - serious
     - The handshake: the other domain learns of the reset through a synchronizer, stops and clears its own side, and
       only then does the resetting side clear its pointers. ``ing_ready`` falls on ``ing_clk`` after a core reset.
     - reset sweep run (a reset in each cycle of a pointer transfer). Result: passes
   * - S3
     - The partial block's fill count could not be derived from the remaining length once the header state was gone
       (PDUs of 60 and 61 encrypted bytes cut with 40 remaining).
     - serious
     - The partial field is 121 bits with an end marker.
     - context run with exactly these two PDUs. Result: passes
   * - S4
     - A late keystream write-back by egress overwrote the next segment's header parse state in the shared chaining
       field.
     - serious
     - Fixed at the cause: the keystream is never stored. The chaining field keeps the last full ciphertext block and
       the residual pass runs when the residual arrives, so every context field has one writer.
     - the case ``latency_split`` (a residual in the segment after its last full block) under the latency run's
       settings; context run. Result: both pass, ``latency_split`` at 15 cycles; the latency run plays it after
       the ``latency`` case
   * - S5
     - A flow at full rate behind a quarantined PDU could fill the buffer faster than replay drained it.
     - serious
     - While a flow's oldest held PDU can be replayed, the flow's next segment waits at the parser.
     - messages model; quarantine run. Result: both pass
   * - S6
     - A PDU resumed at its last full block waited for round key 0 and missed the latency.
     - serious
     - The first pop of a segment waits for round key 0 as well when the residual can arrive within the first two
       payload beats.
     - the case ``latency_split`` (a segment resumed inside its last full block) in the latency run. Result: 15
       cycles

Changes made while writing the specification
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - case
     - severity
     - fix
     - covered by
   * - C1
     - The throughput goal (6,500 Mbps) is 99.2% of a full ingress stream (6,553.6 Mbps), so the FIFO may hardly ever
       fill. A segment-start pause of a context read, two key-table reads and a round key recovery (about 15 cycles)
       fills the 16-beat FIFO on its own.
     - serious
     - Round key 0 is fetched by a second lookup while the segment runs unless the residual is near; a same-flow
       segment needs no read and no lookup.
     - workload run, ``throughput_mbps``
   * - C2
     - With the plan's paired dispatch, a residual that arrives in a later segment had no lane pass and needed the
       keystream stored (S4).
     - serious
     - The residual pass is dispatched when the residual arrives; no pairing.
     - latency run
   * - C3
     - A first-in first-out quarantine lets one PDU waiting for its key block every other SAID until its timeout.
     - minor
     - The replay engine takes the oldest replayable descriptor; order is kept within a flow.
     - messages model; quarantine run
   * - C4
     - The 320-bit context word has no room for a frame's full key sequence and PDU length between segments, so a
       continued frame's status word cannot carry them.
     - minor
     - A continued live frame reports its key parity alone and a length of 0; held frames keep both in their
       descriptor.
     - context and workload runs. Result: pass
   * - C5
     - The scheduler's own dispatch register put a residual behind its last block at 17 cycles.
     - serious
     - Dispatch goes straight into the lane's state register, which adds the first round key.
     - latency run. Result: 16 cycles
   * - C6
     - The message model found that a timeout could overtake an older PDU of its flow still arriving, that an LDKEY
       between the replay's choice and its lookup let a PDU through under an invalid key, and that a descriptor in
       replay must count as held.
     - serious
     - All three rules are in the specification and the quarantine.
     - messages model and the quarantine's unit bench. Result: pass
   * - C7
     - Sending ``OVERFLOW`` at once breaks strict arrival order within a flow that has held PDUs (first finding of
       the message model).
     - minor
     - No change: the interface defines the order, with parser-made status words leaving at once; the model checks
       that rule and keeps the strict variant as a documented finding.
     - messages model. Result: passes

Review of the DES revision
--------------------------

The DES revision changes the architecture, so its specification was reviewed the same way, by a reviewer who had
only the requirements and the specification. The reviewer worked the lane's round multiplexer with both ciphers, the
context word and flag table with the cipher bit, AES and DES PDUs of one flow group in neighbouring lanes, key loads
and replays with DES keys, resets in mid-DES-block and the latency of a DES block, and stopped at six faults.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A held 36-byte PDU (24 encrypted bytes, last slot of 8) replayed under a DES key was cut into two blocks, a
       third block and a residual of 0 bytes, which no job or egress beat can carry.
     - serious
     - A last slot of exactly 8 bytes gives one DES block and no residual; under 8, a residual of that length; over
       8, a block and a residual of the rest.
     - ``des_keys`` case in the DES revision's quarantine run: held DES PDUs of 20, 36 and 44 bytes, whose last
       slots hold 8, 8 and 16 bytes. Result: passes
   * - D2
     - The cipher of a new frame came from the key lookup's answer, two two-cycle reads after the MAC header. A
       segment ending right after the extended header wrote its context back before that answer, so the next
       segment cut a DES frame into 16-byte blocks.
     - serious
     - The cipher bit is read from the flag table's flip-flops with the valid bit and key sequence, in the cycle the
       key sequence is checked; the parser knows the block size and whether to fetch round key 0 at once.
     - ``des_cbc`` case in the DES revision's context run, a DES frame cut at every byte. Result: passes
   * - D3
     - The specification let a second segment of one flow skip its context read and key lookup even with a
       configuration packet between the two, so a new key or an unbind would not apply to it.
     - serious
     - A configuration packet ends the skip (the RTL of both revisions already clears the parser's working state
       at a configuration packet; the text was wrong).
     - "key loaded between two segments of a frame" in the config case (AES) and the ``des_config`` case (DES), where
       the new IV must apply from the next segment. Result: passes in both revisions
   * - D4
     - The one-entry round key 0 cache was not cleared by an LDKEY of a DES key, so an AES frame continuing under
       the reloaded parity could take a stale round key 0.
     - minor
     - The cache is tagged by SAID and parity and cleared by every LDKEY of that SAID and parity and by a core reset.
     - the key table's RTL, where every LDKEY clears the cache entry as it starts, whatever its cipher. No run
       continues an AES frame with a residual under a parity reloaded with a DES key
   * - D5
     - A core reset between an LDKEY's last beat and its reply can leave the parity with part of the old and part of
       the new key, IV and cipher.
     - minor
     - No change to the logic: the interface now says that an LDKEY whose reply has not left egress before a core
       reset must be sent again.
     - interface document, Resets
   * - D6
     - The DES lanes are about 10% larger, and the specification did not say how the lane regions grow.
     - minor
     - Each lane region is sized from its own cell area, flush with the east edge, so the regions widen westward.
       At the base's 72% they crowded the middle band; the DES revision packs them to 75% (``eco/des/config.mk``).
     - layout runs d1 to d4 of the DES revision (``runs/des.rst``). Result: global routing passes at 75%

