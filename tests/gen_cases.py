#!/usr/bin/env python3
"""Writes the top-level testbench cases in tests/cases from the reference model."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sailor_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CFG_FLOW = 0x1FF
CFG_CHANNEL = 0xF
FRAME_STREAM_BYTES = model.MAC_HEADER_BYTES


class Flow:
    """One flow's stream of MAC headers and PDUs, cut into segments on request."""

    def __init__(self, case, index, channel, sid, said, sequence):
        self.case = case
        self.index = index
        self.channel = channel
        self.sid = sid
        self.said = said
        self.sequence = sequence
        self.stream = bytearray()
        self.starts = []
        self.sent = 0

    def add(self, pdu):
        self.starts.append(len(self.stream))
        self.stream += pdu

    @property
    def pending(self):
        return len(self.stream) - self.sent

    def segment(self, size=None, pointer="auto", good_hcs=True, cut=False, sid=None, reserved=False):
        if size is None:
            size = self.pending
        if size > self.pending:
            raise ValueError("segment beyond the end of the stream")
        start = self.sent
        if pointer == "auto":
            pointer = next((offset - start for offset in self.starts
                            if start <= offset < start + size), None)
        header = model.segment_header(self.sequence, self.sid if sid is None else sid, pointer, good_hcs,
                                      reserved)
        payload = bytes(self.stream[start:start + size])
        if good_hcs:
            self.sent += size
            self.sequence = (self.sequence + 1) % 8192
        self.case.burst(header + payload, self.channel, self.index, cut=cut)

    def lose(self, size, segments=1):
        """Bytes of segments that never reach the block."""
        self.sent += size
        self.sequence = (self.sequence + segments) % 8192


class Case:
    def __init__(self, name, seed, summary, revision="base"):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.revision = revision
        self.rng = random.Random(seed)
        self.block = model.Block(revision)
        self.lines = []
        self.keys = {}

    # stimulus lines

    def comment(self, text):
        self.lines.append(f"# {text}")

    def marker(self, text):
        self.lines.append(f"M {text}")

    def wait(self, cycles):
        self.lines.append(f"W {cycles:x}")
        self.block.wait(cycles)

    def drain(self):
        self.lines.append("D")
        self.block.drain()

    def hold_egress(self, cycles):
        self.marker(f"hold egress {cycles:x}")

    def beat(self, first, last, data, channel, flow, cfg=0):
        nbytes = len(data)
        padded = bytes(data) + bytes(8 - nbytes)
        self.lines.append(f"B {first} {last} {nbytes:x} {channel:x} {flow:03x} {cfg} {padded.hex()}")
        self.block.beat(first, last, nbytes, channel, flow, cfg, padded)

    def burst(self, payload, channel, flow, cfg=0, cut=False):
        beats = [payload[index:index + 8] for index in range(0, len(payload), 8)]
        if cut and len(payload) % 8:
            raise ValueError("a cut burst must end on a full beat")
        for index, data in enumerate(beats):
            last = int(index == len(beats) - 1 and not cut)
            self.beat(int(index == 0), last, data, channel, flow, cfg)

    def command(self, beats):
        self.burst(b"".join(beats), CFG_CHANNEL, CFG_FLOW, cfg=1)

    def reset(self, name):
        pins = "rst_n and ing_rst_n together" if name == "both" else name
        self.comment(f"apply {pins} here, low for at least 8 cycles of each clock; the block is idle")
        self.marker(f"reset {name}")
        if name == "ing_rst_n":
            self.block.reset_ingress()
        else:
            self.block.reset_core()

    def reset_at(self, name, offset_ns):
        # The model sees the reset at idle, and the testbench accepts the other outcomes
        self.comment(f"apply {name} {offset_ns:.1f} ns after the ingress edge that takes the beat above")
        self.marker(f"reset {name} at {offset_ns:.1f} ns")
        self.block.drain()
        if name == "ing_rst_n":
            self.block.reset_ingress()
        else:
            self.block.reset_core()

    # configuration

    def ldkey(self, said, parity, cipher=0, segment=model.KEY_SEGMENT, beats=5, key=None, iv=None):
        key = key or self.rng.randbytes(16)
        iv = iv or self.rng.randbytes(16)
        packet = model.ldkey_packet(said, parity, key, iv, cipher, segment)[:beats]
        self.command(packet)
        return key, iv

    def load_key(self, said, parity, cipher=0):
        # a DES load sends random bytes in the beats that the block ignores
        key, iv = self.ldkey(said, parity, cipher)
        if cipher:
            self.keys[(said, parity)] = (model.Des(key[:8]), iv[:8])
        else:
            self.keys[(said, parity)] = (model.Aes128(key), iv)

    def actkey(self, said, key_sequence):
        self.command(model.command_packet(model.actkey_instruction(said, key_sequence)))

    def bind(self, flow, said, bind=True, abandon_held=False):
        # only a held PDU still arriving may be abandoned on purpose
        context = self.block.contexts[flow]
        held = context.frame is not None and context.frame.held is not None
        if context.header or (context.frame is not None and not (abandon_held and held)):
            raise ValueError(f"BIND of flow {flow:#x} in the middle of a frame")
        self.command(model.command_packet(model.bind_instruction(flow, said, bind)))

    def set_timeout(self, units):
        self.command(model.command_packet(model.timeout_instruction(units)))

    def flow(self, index, said, channel=None, sid=None, sequence=None, bind=True):
        channel = self.rng.randrange(16) if channel is None else channel
        sid = self.rng.randrange(1, 0x4000) if sid is None else sid
        sequence = self.rng.randrange(8192) if sequence is None else sequence
        if bind:
            self.bind(index, said)
        return Flow(self, index, channel, sid, said, sequence)

    # frames and PDUs

    def frame(self, length, good_crc=True):
        body = bytearray(self.rng.randbytes(length - 4))
        body[0] &= 0xFE
        body[12:14] = b"\x08\x00"
        frame = model.with_fcs(bytes(body))
        if not good_crc:
            frame = frame[:-1] + bytes([frame[-1] ^ 0x5A])
        return frame

    def pdu(self, flow, length, key_sequence, good_crc=True, cipher=None, encrypt=True, **header):
        frame = self.frame(length, good_crc)
        if encrypt:
            aes, iv = cipher or self.keys[(flow.said, key_sequence & 1)]
            body = model.encrypt_pdu(frame, aes, iv)
        else:
            body = frame
        header.setdefault("sid", flow.sid)
        return model.mac_header(length, key_sequence, **header) + body

    def add(self, flow, length, key_sequence, **options):
        flow.add(self.pdu(flow, length, key_sequence, **options))

    # output

    def write(self):
        CASES.mkdir(parents=True, exist_ok=True)
        revision = "" if self.revision == "base" else f" ({self.revision.upper()} revision)"
        head = [f"# SAILOR-BPI case {self.name}{revision}: {self.summary}",
                f"# Generated by tests/gen_cases.py from the reference model (seed {self.seed}); "
                "do not edit, regenerate."]
        expected = self.block.lines()
        frames = sum(1 for line in expected if line.startswith("E 1 "))
        beats = sum(1 for line in self.lines if line.startswith("B "))
        (CASES / f"{self.name}.stim").write_text("\n".join(head + self.lines) + "\n")
        (CASES / f"{self.name}.exp").write_text("\n".join(head + expected) + "\n")
        return self.name, beats, len(expected), frames


def payload_cut(frame_offset, pdu_byte):
    """Stream offset of a PDU byte, counted from the start of its MAC header."""
    return frame_offset + FRAME_STREAM_BYTES + pdu_byte


# Cases

def workload():
    case = Case("workload", 101, "sustained 1518-byte frames on 64 flows for the throughput figure")
    saids = [0x05, 0x2A, 0x41, 0x7E]
    sequences = {0x05: (2, 3), 0x2A: (4, 1), 0x41: (0, 7), 0x7E: (6, 9)}
    case.comment("preamble: keys of four SAIDs, both parities active, and 64 flows bound")
    for said in saids:
        case.load_key(said, 0)
        case.load_key(said, 1)
        for key_sequence in sequences[said]:
            case.actkey(said, key_sequence)
    even = case.rng.sample(range(0, 0x1FE, 2), 32)
    odd = case.rng.sample(range(1, 0x1FE, 2), 32)
    indices = even + odd
    case.rng.shuffle(indices)
    flows = [case.flow(index, saids[number % 4]) for number, index in enumerate(indices)]
    flows[0].sequence = 0x1FFE
    case.drain()

    frame_counts = [4] * 8 + [3] * 56
    case.rng.shuffle(frame_counts)
    queues = {}
    for flow, count in zip(flows, frame_counts):
        for _ in range(count):
            case.add(flow, 1518, case.rng.choice(sequences[flow.said]))
        queues[flow.index] = (flow, segment_sizes(case, flow))
    sustained_window(case, queues, sum(frame_counts))
    return case


def segment_sizes(case, flow):
    """Segments of one to four 1518-byte PDUs, give or take 700 bytes, at least 59 beats."""
    pdu_bytes = FRAME_STREAM_BYTES + 1518
    sizes = []
    remaining = flow.pending
    while remaining:
        size = case.rng.randint(1, 4) * pdu_bytes + case.rng.randint(-700, 700)
        size = max(size, 59 * 8)
        if remaining - size < 59 * 8:
            size = remaining
        sizes.append(size)
        remaining -= size
    return sizes


def sustained_window(case, queues, frames):
    case.marker("window start")
    previous = None
    back_to_back = 0
    segments = 0
    while any(sizes for _, sizes in queues.values()):
        if previous is not None and queues[previous][1] and case.rng.random() < 0.12:
            index = previous
        else:
            weights = [(key, len(sizes)) for key, (_, sizes) in queues.items() if sizes]
            index = case.rng.choices([key for key, _ in weights], [weight for _, weight in weights])[0]
        back_to_back += index == previous
        flow, sizes = queues[index]
        flow.segment(sizes.pop(0))
        segments += 1
        previous = index
    case.marker("window end")
    case.drain()
    case.lines.insert(0, f"# {frames} frames in {segments} segments, "
                         f"{back_to_back} same-flow pairs back to back")


def latency():
    case = Case("latency", 102, "block latency with free lanes; the testbench paces the beats")
    said = 0x19
    case.load_key(said, 0)
    case.actkey(said, 2)
    even = case.flow(0x0A4, said)
    odd = case.flow(0x13B, said)
    case.drain()

    case.marker("64-byte frames back to back")
    for _ in range(8):
        case.add(even, 64, 2)
    even.segment()

    case.marker("one 1518-byte frame")
    case.add(odd, 1518, 2)
    odd.segment()

    case.marker("frames under 16 encrypted bytes")
    for length in (18, 22, 27):
        case.add(even, length, 2)
    even.segment()

    case.marker("residual split across two segments")
    case.add(odd, 64, 2)
    case.add(odd, 64, 2)
    odd.segment(payload_cut(0, 62))
    odd.segment()

    case.marker("first payload beat completes a block carried in the context")
    case.add(even, 1518, 2)
    even.segment(payload_cut(0, 12 + 16 * 5 + 10))
    even.segment(payload_cut(0, 12 + 16 * 40 + 8) - payload_cut(0, 12 + 16 * 5 + 10))
    even.segment()
    case.add(odd, 100, 2)
    odd.segment(payload_cut(0, 12 + 16 + 9))
    odd.segment()
    case.drain()

    case.marker("PDUs of 18 to 22 bytes with no full block, each behind an LDKEY that clears the round key 0 cache")
    short_said = 0x1C
    short = case.flow(0x0A5, short_said)
    for length in list(range(18, 23)) * 3:
        case.load_key(short_said, 1)
        case.actkey(short_said, 1)
        case.add(short, length, 1)
        short.segment()
        case.drain()
    return case


def latency_split():
    case = Case("latency_split", 110, "block latency where a segment resumes a PDU at its last block or residual")
    said = 0x1D
    case.load_key(said, 0)
    case.actkey(said, 2)
    even = case.flow(0x0A6, said)
    odd = case.flow(0x13D, said)
    case.drain()

    case.marker("residual in the segment after the last full block")
    for length, flow in ((64, even), (72, odd), (1518, even), (27, odd)):
        case.add(flow, length, 2)
        flow.segment(payload_cut(0, 12 + 16 * ((length - 12) // 16)))
        flow.segment()

    case.marker("first payload beats complete the last full block and the residual")
    for length, flow, into in ((64, even, 10), (100, odd, 5), (1518, even, 9), (73, odd, 15)):
        case.add(flow, length, 2)
        full = (length - 12) // 16
        flow.segment(payload_cut(0, 12 + 16 * (full - 1) + into))
        flow.segment()
    case.drain()
    return case


def errors():
    case = Case("errors", 103, "header, segment and sequence errors, each followed by a good frame")
    said = 0x33
    case.load_key(said, 0)
    case.load_key(said, 1)
    case.actkey(said, 2)
    case.actkey(said, 1)
    main = case.flow(0x044, said)
    odd = case.flow(0x0C1, said)
    unbound = case.flow(0x0B7, said, bind=False)
    case.drain()

    def good(flow, length=64, key_sequence=2):
        case.add(flow, length, key_sequence)

    case.marker("good frame")
    good(main)
    main.segment()

    case.marker("MAC header HCS error, then the next segment's pointer")
    case.add(main, 100, 2, good_hcs=False)
    good(main)
    main.segment()
    good(main)
    main.segment()

    for name, field in (("FC", {"fc": 0x00}), ("MAC_PARM", {"mac_parm": 6}), ("EH byte", {"extended": 0x35})):
        case.marker(f"header error, {name}")
        case.add(main, 80, 2, **field)
        main.segment()
        good(main)
        main.segment()

    for length_field in (5 + 17, 5 + 2048, 3):
        case.marker(f"length error, LEN {length_field}")
        case.add(main, 64, 2, length_field=length_field)
        main.segment()
        good(main)
        main.segment()

    case.marker("version error, PDU skipped")
    case.add(odd, 64, 1, version=2)
    good(odd, 64, 1)
    odd.segment()

    case.marker("SID mismatch, PDU skipped")
    case.add(odd, 90, 1, sid=odd.sid ^ 0x0400)
    good(odd, 70, 1)
    odd.segment()

    case.marker("EN 0, PDU skipped")
    case.add(odd, 64, 1, enable=0, encrypt=False)
    good(odd, 64, 1)
    odd.segment()

    case.marker("unbound flow")
    good(unbound)
    unbound.segment()
    good(main)
    main.segment()
    case.bind(unbound.index, said)
    good(unbound)
    unbound.segment()

    case.marker("segment header HCS error in mid-frame")
    good(main, 1518)
    main.segment(700)
    case.burst(model.segment_header(main.sequence, main.sid, None, good_hcs=False)
               + case.rng.randbytes(40), main.channel, main.index)
    main.segment()

    case.marker("first beat shorter than 8 bytes")
    case.beat(1, 1, model.segment_header(main.sequence, main.sid, 0)[:5], main.channel, main.index)
    good(main)
    main.segment()

    case.marker("sequence gap in mid-frame, resync at the pointer")
    good(main, 1518)
    good(main, 64)
    main.segment(payload_cut(0, 12 + 32 + 8))
    main.lose(700)
    main.segment()

    case.marker("sequence gap in the clear bytes")
    good(main, 64)
    good(main, 64)
    main.segment(payload_cut(0, 7))
    main.lose(20)
    main.segment()

    case.marker("sequence gap at a frame boundary")
    good(odd, 64, 1)
    good(odd, 64, 1)
    odd.segment(FRAME_STREAM_BYTES + 64)
    odd.lose(0, segments=3)
    odd.segment()

    case.marker("HCS error, then a segment without a pointer, then one with a pointer")
    case.add(main, 64, 2, good_hcs=False)
    main.segment()
    good(main, 1518)
    good(main, 64)
    main.lose(300)
    main.segment(600, pointer=None)
    main.segment()

    case.marker("CRC error")
    case.add(odd, 200, 1, good_crc=False)
    good(odd, 64, 1)
    odd.segment()

    case.marker("sequence gap cutting a MAC header")
    good(main)
    good(main)
    main.segment(5)
    main.lose(30)
    main.segment()

    case.marker("pointer beyond the payload, then the next segment's pointer")
    good(main, 1518)
    good(main)
    main.segment(200)
    main.lose(100)
    main.segment(120, pointer=150)
    main.segment()

    case.marker("reserved bits set in segment headers")
    good(odd, 64, 1)
    odd.segment(reserved=True)
    good(odd, 100, 1)
    odd.segment(reserved=True)

    case.marker("any sequence number after a gap until parsing restarts at a pointer")
    good(main, 1518)
    good(main, 1518)
    good(main)
    main.segment(payload_cut(0, 100))
    main.lose(200)
    main.segment(300, pointer=None)
    main.lose(100, segments=5)
    main.segment(400, pointer=None)
    main.lose(50, segments=2)
    main.segment()

    case.marker("sequence gap in the segment after the one that found its pointer")
    good(main)
    good(main, 300)
    main.lose(0, segments=3)
    main.segment(payload_cut(FRAME_STREAM_BYTES + 64, 40))
    main.lose(0, segments=2)
    good(main)
    main.segment()

    case.marker("pointer equal to the payload length, then pointer 0 in an empty segment")
    case.add(main, 64, 2, good_hcs=False)
    main.segment()
    good(main, 300)
    good(main)
    main.segment(120, pointer=120)
    main.segment(0, pointer=0)
    main.segment()

    case.marker("MAC headers split between segments of different SID")
    for _ in range(3):
        good(odd, 64, 1)
    odd.segment(6, sid=odd.sid ^ 0x0011)
    odd.segment(FRAME_STREAM_BYTES + 64)
    odd.segment(FRAME_STREAM_BYTES + 64 - 6, sid=odd.sid ^ 0x0011)
    odd.segment()
    case.drain()

    # Each segment holds one whole PDU and skips a sequence number, which makes
    # three jobs: the gap's status word, the clear bytes and the residual. The
    # held egress fills the order queue and the parser stops at one job. The
    # first PDU of a round has one more block than in the round before, so in
    # one round that job is a frame's last, still waiting when the gap comes.
    case.marker("sequence gaps at segment starts while egress is held")
    gaps = case.flow(0x0D5, said)
    good(gaps)
    gaps.segment()
    case.drain()
    for extra_blocks in range(3):
        case.hold_egress(0x200)
        for number in range(10):
            good(gaps, 18 + 16 * extra_blocks if number == 0 else 18)
            gaps.lose(0)
            gaps.segment()
        case.drain()
    return case


def require_empty(case):
    if case.block.quarantine.live():
        raise RuntimeError(f"{case.name}: the quarantine still holds PDUs")


class NumberedQuarantine(model.Quarantine):
    """The model's quarantine with descriptor numbers, each taken lowest free first as the block takes it."""

    def allocate(self, descriptor):
        taken = {entry.number for entry in self.live()}
        if not super().allocate(descriptor):
            return False
        descriptor.number = min(set(range(model.QUARANTINE_DESCRIPTORS)) - taken)
        return True


def descriptor_numbers(case, flow):
    return [descriptor.number for descriptor in case.block.quarantine.held(flow.index)]


def held_in(numbers):
    if len(numbers) == 1:
        return f"held PDU in descriptor {numbers[0]}"
    return f"held PDUs in descriptors {numbers[0]} to {numbers[-1]}"


def stale_abort(case, index, first_flow, first_said):
    """A stale TRUNCATED abort reaches descriptor `index` while another flow's PDU, closed by a gap, holds it."""
    # The dropped PDU's flow still names its descriptor, which the aborted PDU of another flow
    # now holds under the next generation. The stale abort must leave that PDU's code alone.
    # Descriptors are taken lowest free first, so a third flow's held PDUs fill those below
    # `index` when the first PDU takes it, and the second flow's older PDUs when its aborted
    # PDU does.
    case.marker(f"a stale abort to descriptor {index}, which another flow's aborted PDU holds")
    stale_said, waiting_said, early_said = first_said, first_said + 1, first_said + 2
    saids = (stale_said, waiting_said, early_said) if index else (stale_said, waiting_said)
    for said in saids:
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    case.set_timeout(0x18)
    stale = case.flow(first_flow, stale_said)
    waiting = case.flow(first_flow + 1, waiting_said)
    early = case.flow(first_flow + 2, early_said) if index else None
    case.drain()
    require_empty(case)

    # Fillers are 18-byte PDUs, the shortest allowed, so that their few beats add little to the
    # time that the model must allow around the timeout.
    if index:
        case.comment(f"{held_in(range(index))}, replayed once the next one is taken")
        for _ in range(index):
            case.add(early, 18, 3)
        early.segment()
    case.comment(f"{held_in([index])}, still arriving")
    case.add(stale, 1518, 3)
    stale.segment(payload_cut(0, 40))
    dropped = case.block.contexts[stale.index].frame.held
    if dropped.number != index or (index and descriptor_numbers(case, early) != list(range(index))):
        raise RuntimeError(f"the stale abort section does not hold its PDU in descriptor {index}")
    if index:
        case.actkey(early_said, 3)
    case.drain()
    case.wait(0x400)

    others = [number for number in range(model.QUARANTINE_DESCRIPTORS) if number != index][:max(index, 1)]
    case.comment(f"{held_in(others)}, complete, under a key not valid yet")
    for _ in others:
        case.add(waiting, 18, 3)
    waiting.segment()
    if descriptor_numbers(case, waiting) != others:
        raise RuntimeError(f"the stale abort section does not fill the descriptors around {index}")
    case.wait(0x1000)
    if not dropped.left:
        raise RuntimeError(f"the stale abort section does not drop the PDU in descriptor {index} in time")
    # The timeout goes back to 1024 units here, since the second flow's older PDUs must outlast the section
    case.set_timeout(0x400)

    case.comment(f"held PDU in descriptor {index} behind the flow's older ones, closed by a gap")
    case.add(waiting, 1518, 2)
    waiting.segment(payload_cut(0, 40))
    if case.block.contexts[waiting.index].frame.held.number != index:
        raise RuntimeError(f"the stale abort section does not hold the gap's PDU in descriptor {index}")
    waiting.lose(200)
    waiting.segment(64, pointer=None)
    case.comment(f"the cut burst continues the dropped PDU, and the reset sends its abort to descriptor {index}")
    stale.segment(56, pointer=None, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    case.actkey(waiting_said, 3)
    case.drain()
    require_empty(case)


def quarantine():
    case = Case("quarantine", 104, "held PDUs: ACTKEY replay, timeout, overflow and LDKEY")
    case.block.quarantine = NumberedQuarantine()
    saids = {"slots": 0x11, "other": 0x12, "descriptors": 0x21, "queue": 0x31, "reload": 0x41, "timer": 0x51}
    for said in saids.values():
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    case.drain()

    case.marker("slot overflow: five held 1518-byte PDUs and a sixth on another flow")
    holder = case.flow(0x062, saids["slots"])
    other = case.flow(0x063, saids["other"])
    case.drain()
    case.add(holder, 1518, 3)
    for _ in range(4):
        case.add(holder, 1518, 2)
    while holder.pending:
        holder.segment(min(holder.pending, case.rng.randint(900, 2400)))
    case.add(other, 1518, 3)
    case.add(other, 64, 2)
    other.segment()
    case.actkey(saids["slots"], 3)
    case.drain()

    case.marker("descriptor overflow: sixteen held PDUs and a seventeenth on another flow")
    holders = [case.flow(index, saids["descriptors"]) for index in (0x070, 0x071, 0x072, 0x073)]
    late = case.flow(0x074, saids["descriptors"])
    case.drain()
    for flow in holders:
        case.add(flow, 64, 5)
        for _ in range(3):
            case.add(flow, 64, 2)
        flow.segment()
    case.add(late, 64, 5)
    case.add(late, 64, 2)
    late.segment()
    case.actkey(saids["descriptors"], 5)
    case.drain()

    case.marker("inactive key with valid PDUs queued behind, then ACTKEY")
    queue = case.flow(0x085, saids["queue"])
    case.drain()
    case.add(queue, 64, 1)
    case.add(queue, 100, 2)
    case.add(queue, 1518, 2)
    queue.segment(payload_cut(0, 30))
    queue.segment(payload_cut(0, 64) + FRAME_STREAM_BYTES + 100 + 400 - payload_cut(0, 30))
    queue.segment()
    case.actkey(saids["queue"], 1)
    case.drain()
    case.add(queue, 64, 2)
    queue.segment()

    case.marker("LDKEY makes its parity invalid until ACTKEY")
    reload = case.flow(0x0E6, saids["reload"])
    case.drain()
    case.add(reload, 64, 2)
    reload.segment()
    old_key = case.keys[(saids["reload"], 0)]
    case.load_key(saids["reload"], 0)
    case.add(reload, 64, 2, cipher=old_key)
    case.add(reload, 64, 2)
    case.add(reload, 200, 2)
    reload.segment()
    case.actkey(saids["reload"], 2)
    case.drain()

    case.marker("timeout: a held PDU dropped, the valid PDUs behind it replayed")
    case.set_timeout(8)
    timed = case.flow(0x0F8, saids["timer"])
    lonely = case.flow(0x0F9, saids["timer"])
    case.drain()
    case.add(timed, 64, 1)
    case.add(timed, 64, 2)
    case.add(timed, 80, 2)
    timed.segment()
    case.wait(0x1000)
    case.drain()
    case.add(lonely, 100, 3)
    lonely.segment()
    case.wait(0x1000)
    case.drain()
    case.add(timed, 64, 2)
    timed.segment()
    case.set_timeout(0x400)
    case.drain()

    case.marker("held PDU cut by a sequence gap")
    gap = case.flow(0x10A, saids["timer"])
    case.drain()
    case.add(gap, 1518, 1)
    case.add(gap, 64, 2)
    gap.segment(500)
    gap.lose(300)
    gap.segment(200, pointer=None)
    gap.segment()
    case.drain()

    case.marker("parser status words leave ahead of the held PDUs of their flow")
    said = 0x61
    case.load_key(said, 0)
    case.load_key(said, 1)
    case.actkey(said, 2)
    busy = case.flow(0x120, said)
    case.drain()
    require_empty(case)
    case.add(busy, 64, 3)
    case.add(busy, 100, 2)
    case.add(busy, 64, 2, version=2)
    case.add(busy, 64, 2)
    busy.segment()
    case.add(busy, 90, 2, sid=busy.sid ^ 0x0400)
    case.add(busy, 64, 2, enable=0, encrypt=False)
    case.add(busy, 80, 2)
    busy.segment()
    case.burst(model.segment_header(busy.sequence, busy.sid, 0, good_hcs=False) + case.rng.randbytes(64),
               busy.channel, busy.index)
    case.add(busy, 64, 2, good_hcs=False)
    case.add(busy, 64, 2)
    busy.segment()
    case.add(busy, 70, 2)
    busy.segment()
    busy.lose(0, segments=2)
    for _ in range(12):
        case.add(busy, 64, 2)
    busy.segment()
    case.comment("the last PDU above finds no descriptor free")
    case.actkey(said, 3)
    case.drain()

    case.marker("quarantine ring: slots freed from the oldest PDU, then PDUs across the wrap")
    oldest_said, middle_said, ring_said = 0x62, 0x63, 0x64
    for said in (oldest_said, middle_said, ring_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    oldest = case.flow(0x130, oldest_said)
    middle = case.flow(0x131, middle_said)
    late = case.flow(0x132, ring_said)
    wrap = case.flow(0x133, ring_said)
    case.drain()
    require_empty(case)
    case.add(oldest, 1518, 3)
    oldest.segment()
    for _ in range(3):
        case.add(middle, 1518, 3)
    while middle.pending:
        middle.segment(min(middle.pending, 1200))
    case.add(wrap, 1518, 3)
    wrap.segment()
    case.actkey(middle_said, 3)
    case.drain()
    case.comment("the three replayed PDUs keep their slots behind the oldest, so 1518 bytes overflow")
    case.add(late, 1518, 3)
    case.add(late, 64, 2)
    late.segment()
    case.actkey(oldest_said, 3)
    case.drain()
    case.comment("with 96 slots still held, these PDUs fill the ring across its wrap and the last one overflows")
    for _ in range(4):
        case.add(wrap, 1518, 3)
    case.add(wrap, 12 + 16 * 30 + 1, 3)
    case.add(wrap, 64, 3)
    while wrap.pending:
        wrap.segment(min(wrap.pending, 1400))
    held = case.block.quarantine.live()
    if len(held) != 6 or not any(descriptor.wraps for descriptor in held[1:]):
        raise RuntimeError("the ring section does not fill the ring across its wrap")
    case.add(late, 64, 2)
    late.segment()
    case.actkey(ring_said, 3)
    case.drain()

    case.marker("held PDUs leave on the channel of the burst in which their MAC header ended")
    roam_said = 0x65
    case.load_key(roam_said, 0)
    case.load_key(roam_said, 1)
    case.actkey(roam_said, 2)
    roamer = case.flow(0x140, roam_said, channel=3)
    case.drain()
    require_empty(case)
    case.comment("replayed PDU whose MAC header ends on channel 4, continued on channel 5")
    case.add(roamer, 200, 3)
    case.add(roamer, 64, 2)
    roamer.segment(5)
    roamer.channel = 4
    roamer.segment(payload_cut(0, 20) - 5)
    roamer.channel = 5
    roamer.segment()
    case.actkey(roam_said, 3)
    case.drain()
    case.comment("held PDU on channel 6 closed by a gap in a segment on channel 7")
    case.add(roamer, 1518, 1)
    case.add(roamer, 64, 3)
    roamer.channel = 6
    roamer.segment(400)
    roamer.lose(300)
    roamer.channel = 7
    roamer.segment(200, pointer=None)
    roamer.channel = 8
    roamer.segment()
    case.drain()
    case.comment("held PDU on channels 9 and 10 dropped by the timeout, the valid PDU behind it replayed")
    case.set_timeout(8)
    case.add(roamer, 64, 1)
    case.add(roamer, 64, 3)
    roamer.channel = 9
    roamer.segment(payload_cut(0, 30))
    roamer.channel = 10
    roamer.segment()
    case.wait(0x1000)
    case.drain()
    case.set_timeout(0x400)
    case.drain()

    case.marker("descriptors free as soon as their PDUs leave, their slots still behind the oldest PDU")
    keeper_said, crowd_said = 0x66, 0x67
    for said in (keeper_said, crowd_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    keeper = case.flow(0x150, keeper_said)
    crowd = [case.flow(index, crowd_said) for index in (0x151, 0x152, 0x153)]
    case.drain()
    require_empty(case)
    case.add(keeper, 64, 3)
    keeper.segment()
    for flow in crowd:
        for _ in range(5):
            case.add(flow, 64, 3)
        flow.segment()
    case.actkey(crowd_said, 3)
    case.drain()
    case.comment("fifteen descriptors are free again, so fifteen PDUs are held and the sixteenth overflows")
    for flow in crowd:
        for _ in range(5):
            case.add(flow, 64, 1)
    for flow in crowd[:-1]:
        flow.segment()
    case.add(crowd[-1], 1518, 1)
    crowd[-1].segment(5 * (FRAME_STREAM_BYTES + 64) + payload_cut(0, 300))
    ring = case.block.quarantine
    if len(ring.live()) != 16 or len(ring.ring) != 31:
        raise RuntimeError("the descriptor section does not free descriptors ahead of slots")
    case.comment("a gap inside the PDU dropped by OVERFLOW, which was never in progress")
    crowd[-1].lose(300)
    crowd[-1].segment(pointer=None)
    case.actkey(keeper_said, 3)
    case.actkey(crowd_said, 1)
    case.drain()

    case.marker("unbinding a flow leaves its held PDUs to leave as usual")
    loner_said = 0x68
    case.load_key(loner_said, 0)
    case.load_key(loner_said, 1)
    case.actkey(loner_said, 2)
    loner = case.flow(0x160, loner_said)
    case.drain()
    case.add(loner, 64, 3)
    case.add(loner, 100, 2)
    loner.segment()
    case.bind(loner.index, loner_said, bind=False)
    case.add(loner, 64, 2)
    loner.segment()
    case.actkey(loner_said, 3)
    case.drain()
    case.bind(loner.index, loner_said)
    case.add(loner, 64, 2)
    loner.segment()
    case.drain()

    case.marker("every descriptor in use, a flow's two PDUs far apart among them")
    case.comment("descriptors are taken lowest first, so the pair lands in descriptors 5 and 15")
    filler_said, pair_said = 0x69, 0x6A
    for said in (filler_said, pair_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    filler = case.flow(0x170, filler_said)
    pair = case.flow(0x171, pair_said)
    case.drain()
    case.add(filler, 64, 1)
    for _ in range(4):
        case.add(filler, 64, 2)
    filler.segment()
    case.add(pair, 64, 1)
    pair.segment()
    for _ in range(9):
        case.add(filler, 64, 2)
    filler.segment()
    case.add(pair, 64, 2)
    pair.segment()
    case.wait(0x200)
    case.actkey(pair_said, 1)
    case.wait(0x200)
    case.actkey(filler_said, 1)
    case.drain()

    case.marker("the segment right behind the one that completes a replayable held PDU waits for the replay")
    order_said = 0x6B
    case.load_key(order_said, 0)
    case.load_key(order_said, 1)
    case.actkey(order_said, 2)
    follower = case.flow(0x180, order_said)
    case.drain()
    require_empty(case)
    for key_sequence, broken in ((3, {"enable": 0, "encrypt": False}), (5, {"good_hcs": False})):
        case.add(follower, 200, key_sequence)
        follower.segment(payload_cut(0, 100))
        case.actkey(order_said, key_sequence)
        follower.segment(follower.pending)
        case.add(follower, 64, 2, **broken)
        case.add(follower, 64, 2)
        follower.segment()
        case.add(follower, 64, 2)
        follower.segment()
        case.drain()

    case.marker("a held PDU whose flow goes silent in its middle times out and frees its slots")
    silent_said, steady_said = 0x6C, 0x6D
    for said in (silent_said, steady_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    case.set_timeout(0x10)
    silent = case.flow(0x181, silent_said)
    steady = case.flow(0x182, steady_said)
    case.drain()
    require_empty(case)
    case.add(silent, 1518, 3)
    case.add(silent, 64, 2)
    silent.segment(payload_cut(0, 300))
    case.wait(0x1200)
    case.comment("with the silent PDU gone, all five PDUs fit in the ring and are replayed")
    for key_sequence in (3, 5, 7, 9, 0xB):
        case.add(steady, 1518, key_sequence)
        steady.segment()
        case.actkey(steady_said, key_sequence)
        case.drain()
    case.comment("the rest of the dropped PDU is discarded and the PDU behind it is decrypted live")
    silent.segment()
    case.wait(0x1200)
    case.set_timeout(0x400)
    case.drain()

    case.marker("BIND or unbind of a flow whose held PDU is still arriving frees that PDU's slots")
    rebound_said, refill_said = 0x6E, 0x6F
    for said in (rebound_said, refill_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    case.set_timeout(0)
    rebound = case.flow(0x183, rebound_said)
    refill = case.flow(0x184, refill_said)
    case.drain()
    require_empty(case)
    for unbind_first in (False, True):
        case.add(rebound, 1518, 3)
        case.add(rebound, 64, 2)
        rebound.segment(payload_cut(0, 300))
        if unbind_first:
            case.bind(rebound.index, rebound_said, bind=False, abandon_held=True)
        case.bind(rebound.index, rebound_said, abandon_held=True)
        case.comment("the rest of the abandoned PDU is skipped and the PDU at the pointer is decrypted live")
        rebound.segment()
        case.drain()
    for key_sequence in (3, 5, 7, 9, 0xB):
        case.add(refill, 1518, key_sequence)
        refill.segment()
        case.actkey(refill_said, key_sequence)
        case.drain()
    case.set_timeout(0x400)
    case.drain()
    require_empty(case)

    # Were the abandoned PDU to keep its slots, every later PDU's slots would stay behind it
    # and the fifth PDU below would overflow
    case.marker("the slots of an abandoned held PDU stay free across a gap and an ingress reset on its flow")
    abandon_said, replay_said = 0x70, 0x71
    for said in (abandon_said, replay_said):
        case.load_key(said, 0)
        case.load_key(said, 1)
        case.actkey(said, 2)
    case.set_timeout(0)
    abandoned = case.flow(0x185, abandon_said)
    replayed = case.flow(0x186, replay_said)
    case.drain()
    require_empty(case)
    case.add(abandoned, 1518, 3)
    case.add(abandoned, 64, 2)
    abandoned.segment(payload_cut(0, 300))
    case.bind(abandoned.index, abandon_said, abandon_held=True)
    abandoned.segment()
    case.drain()

    key_sequences = (3, 5, 7, 9, 0xB, 0xD, 0xF, 1, 3, 5)
    for key_sequence in key_sequences[:7]:
        case.add(replayed, 1518, key_sequence)
        replayed.segment()
        case.actkey(replay_said, key_sequence)
        case.drain()

    case.comment("the gap closes no frame of the abandoned PDU")
    abandoned.lose(0)
    case.add(abandoned, 64, 2)
    abandoned.segment()
    case.drain()
    case.reset("ing_rst_n")

    for key_sequence in key_sequences[7:]:
        case.add(replayed, 1518, key_sequence)
        replayed.segment()
        case.actkey(replay_said, key_sequence)
        case.drain()
    case.set_timeout(0x400)
    case.drain()
    require_empty(case)

    stale_abort(case, 0, 0x187, 0x72)
    stale_abort(case, 10, 0x189, 0x74)
    stale_abort(case, 15, 0x18C, 0x77)
    return case


def config(revision="base"):
    if revision == "base":
        case = Case("config", 105, "every command with Success and Failure, BIND and unbind")
    else:
        case = Case("des_config", 105, "the config case, with LDKEY cipher 1 accepted and DES key loads",
                    revision)
    first_said, second_said = 0x01, 0x7F
    case.marker("LDKEY of both parities, ACTKEY, BIND, TIMEOUT")
    case.load_key(first_said, 0)
    case.load_key(first_said, 1)
    case.actkey(first_said, 6)
    case.actkey(first_said, 9)
    even = case.flow(0x100, first_said)
    case.set_timeout(0x400)
    case.drain()
    for key_sequence in (6, 9, 6, 9):
        case.add(even, 64, key_sequence)
    even.segment()

    case.marker("unknown opcodes")
    for opcode in (0b0000, 0b0001, 0b0010, 0b0011, 0b0101, 0b0110, 0b1000, 0b1011, 0b1100, 0b1101,
                   0b1110, 0b1111):
        instruction = opcode << 28 | case.rng.getrandbits(28)
        case.command([(instruction << 32 | case.rng.getrandbits(32)).to_bytes(8, "big")])

    if revision == "base":
        case.marker("LDKEY failures change nothing")
        case.ldkey(first_said, 0, cipher=1)
    else:
        case.marker("LDKEY failures change nothing; LDKEY with cipher 1 loads an unused SAID")
        key, iv = case.ldkey(DES_SPARE_SAID, 0, cipher=1)
        case.keys[(DES_SPARE_SAID, 0)] = (model.Des(key[:8]), iv[:8])
    good_segment = model.KEY_SEGMENT
    for wrong in (good_segment ^ 0b0001 << 28, good_segment ^ 1 << 26, good_segment ^ 1 << 25,
                  good_segment ^ 1 << 24, good_segment ^ 32 ^ 16, good_segment ^ 32 ^ 48):
        case.ldkey(first_said, 0, segment=wrong)
    for beats in (1, 2, 3, 4):
        case.ldkey(first_said, 0, beats=beats)
    case.drain()
    case.add(even, 64, 6)
    case.add(even, 100, 9)
    even.segment()

    case.marker("ACTKEY between data bursts")
    case.load_key(second_said, 0)
    case.load_key(second_said, 1)
    case.actkey(second_said, 0)
    odd = case.flow(0x0FF, second_said)
    case.drain()
    case.add(odd, 64, 0)
    odd.segment()
    case.actkey(second_said, 3)
    case.add(odd, 64, 3)
    case.add(odd, 1518, 0)
    odd.segment(FRAME_STREAM_BYTES + 64 + 700)
    case.set_timeout(0x400)
    odd.segment()

    case.marker("LDKEY of the parity a frame in progress uses")
    case.add(even, 1518, 6)
    even.segment(payload_cut(0, 12 + 16 * 30))
    case.load_key(first_said, 0)
    even.segment()
    case.actkey(first_said, 6)
    case.add(even, 64, 6)
    even.segment()

    case.marker("unbind, rebind to another SAID")
    case.bind(even.index, first_said, bind=False)
    case.add(even, 64, 6)
    even.segment()
    case.command(model.command_packet(model.bind_instruction(0x1A0, 0x55, bind=False)))
    case.bind(even.index, second_said)
    even.said = second_said
    case.add(even, 64, 3)
    case.add(even, 64, 0)
    even.segment()

    case.marker("TIMEOUT values")
    case.set_timeout(0)
    case.set_timeout(0xFFFF)
    case.set_timeout(0x400)
    case.drain()

    case.marker("key loaded between two segments of a frame")
    case.comment("same key, new IV, before the first block is complete")
    aes, _ = case.keys[(second_said, 0)]
    case.add(odd, 200, 0)
    odd.segment(payload_cut(0, 10))
    _, iv = case.ldkey(second_said, 0, key=aes.key)
    case.keys[(second_said, 0)] = (aes, iv)
    odd.segment()
    case.actkey(second_said, 0)
    case.add(odd, 64, 0)
    odd.segment()
    case.comment("new key and IV after the first block")
    case.add(odd, 200, 3)
    odd.segment(payload_cut(0, 12 + 16 + 5))
    case.load_key(second_said, 1)
    odd.segment()
    case.actkey(second_said, 3)
    case.add(odd, 64, 3)
    odd.segment()
    case.comment("same key, new IV, inside a residual without a full block")
    case.add(odd, 20, 0)
    odd.segment(payload_cut(0, 14))
    _, iv = case.ldkey(second_said, 0, key=aes.key)
    case.keys[(second_said, 0)] = (aes, iv)
    odd.segment()
    case.actkey(second_said, 0)
    case.add(odd, 20, 0)
    odd.segment()

    case.marker("beats beyond those a command needs, and short beats")
    later = case.flow(0x102, first_said)
    case.command(model.command_packet(model.actkey_instruction(second_said, 0)) + [case.rng.randbytes(8)])
    case.command(model.command_packet(model.bind_instruction(0x1A0, 0x55, bind=False))
                 + [case.rng.randbytes(8), case.rng.randbytes(5)])
    case.command(model.command_packet(model.timeout_instruction(0x400)) + [case.rng.randbytes(3)])
    case.command([model.command_packet(model.actkey_instruction(first_said, 9))[0][:6]])
    short = model.ldkey_packet(first_said, 1, case.rng.randbytes(16), case.rng.randbytes(16))
    short[4] = short[4][:7]
    case.command(short)
    case.drain()
    case.add(later, 64, 9)
    later.segment()
    key, iv = case.rng.randbytes(16), case.rng.randbytes(16)
    case.command(model.ldkey_packet(first_said, 1, key, iv) + [case.rng.randbytes(8), case.rng.randbytes(3)])
    case.keys[(first_said, 1)] = (model.Aes128(key), iv)
    case.actkey(first_said, 9)
    case.add(later, 64, 9)
    case.add(later, 100, 6)
    later.segment()
    case.drain()

    case.marker("command bits outside the listed fields are ignored")
    noisy = case.flow(0x103, first_said, bind=False)
    bind = model.bind_instruction(noisy.index, first_said) | 0x7FF
    case.command([(bind << 32 | case.rng.getrandbits(32)).to_bytes(8, "big")])
    key, iv = case.rng.randbytes(16), case.rng.randbytes(16)
    packet = model.ldkey_packet(first_said, 0, key, iv)
    packet[0] = ((model.ldkey_instruction(first_said, 0) | 0x7FFFF) << 32
                 | model.KEY_SEGMENT | 1 << 27 | 0xFF << 16).to_bytes(8, "big")
    case.command(packet)
    case.keys[(first_said, 0)] = (model.Aes128(key), iv)
    for instruction in (model.actkey_instruction(first_said, 4) | 0x1FFFF,
                        model.timeout_instruction(0x400) | 0xFFF << 16):
        case.command([(instruction << 32 | case.rng.getrandbits(32)).to_bytes(8, "big")])
    case.drain()
    case.add(noisy, 64, 4)
    case.add(noisy, 100, 9)
    noisy.segment()
    case.drain()

    case.marker("key sequences 0 and 1, whose stored upper bits are all 0")
    low_said = 0x17
    case.load_key(low_said, 0)
    case.load_key(low_said, 1)
    case.actkey(low_said, 0)
    case.actkey(low_said, 1)
    low = case.flow(0x117, low_said)
    case.drain()
    for key_sequence in (0, 1, 0):
        case.add(low, 64, key_sequence)
    low.segment()
    case.drain()
    if revision != "base":
        des_key_loads(case)
    return case


DES_SPARE_SAID = 0x3C


def des_key_loads(case):
    case.marker("DES key loads: failures, bits outside the fields, key parity bits")
    said = 0x3D
    good_segment = model.KEY_SEGMENT
    for wrong in (good_segment ^ 1 << 26, good_segment ^ 32 ^ 16):
        case.ldkey(said, 0, cipher=1, segment=wrong)
    for beats in (1, 4):
        case.ldkey(said, 0, cipher=1, beats=beats)
    flow = case.flow(0x118, said, bind=False)
    case.command(model.command_packet(model.bind_instruction(flow.index, said)))
    case.comment("every key byte's parity bit inverted, bits set outside the instruction's fields")
    key, iv = case.rng.randbytes(16), case.rng.randbytes(16)
    packet = model.ldkey_packet(said, 1, bytes(byte ^ 1 for byte in key[:8]) + key[8:], iv, cipher=1)
    packet[0] = ((model.ldkey_instruction(said, 1, cipher=1) | 0x7FFFF) << 32
                 | model.KEY_SEGMENT | 1 << 27 | 0xFF << 16).to_bytes(8, "big")
    case.command(packet)
    case.keys[(said, 1)] = (model.Des(key[:8]), iv[:8])
    case.load_key(said, 0, cipher=1)
    case.actkey(said, 5)
    case.actkey(said, 8)
    case.drain()
    for key_sequence in (5, 8, 5, 8):
        case.add(flow, case.rng.choice((18, 27, 64, 301)), key_sequence)
    flow.segment()
    case.comment("the unused SAID's DES key, activated now")
    spare = case.flow(0x119, DES_SPARE_SAID)
    case.actkey(DES_SPARE_SAID, 2)
    case.drain()
    case.add(spare, 64, 2)
    case.add(spare, 27, 2)
    spare.segment()
    case.drain()


def context():
    case = Case("context", 106, "segments ending at every kind of position, flows in both banks")
    said = 0x2C
    case.load_key(said, 0)
    case.load_key(said, 1)
    case.actkey(said, 4)
    case.actkey(said, 7)
    bank0 = case.flow(0x010, said)
    bank1 = case.flow(0x011, said)
    neighbour = case.flow(0x012, said)
    spare = case.flow(0x1FD, said)
    case.drain()

    def key_sequence():
        return case.rng.choice((4, 7))

    cuts = [("inside the MAC header", 5), ("right after the MAC header", 11),
            ("inside the clear bytes", 11 + 7), ("right after the clear bytes", 11 + 12),
            ("in the middle of a block", 11 + 12 + 16 + 9), ("on a block boundary", 11 + 12 + 32)]
    for number, (name, cut) in enumerate(cuts):
        case.marker(f"segment ends {name}")
        first, second = (bank0, bank1) if number % 2 == 0 else (bank1, bank0)
        case.add(first, 200, key_sequence())
        case.add(second, 64, key_sequence())
        first.segment(cut)
        second.segment()
        first.segment()

    case.marker("PDUs of 60 and 61 encrypted bytes, each cut with 40 bytes remaining")
    case.add(neighbour, 72, key_sequence())
    case.add(neighbour, 73, key_sequence())
    neighbour.segment(payload_cut(0, 72 - 40))
    neighbour.segment(40 + payload_cut(0, 73 - 40))
    neighbour.segment()

    case.marker("same-flow segments of 10 beats back to back")
    for length in (1518, 64, 64, 100, 27, 1518):
        case.add(spare, length, key_sequence())
    while spare.pending:
        spare.segment(min(72, spare.pending))

    case.marker("residual split at each byte")
    for split in (1, 2, 3):
        case.add(bank1, 64, key_sequence())
        bank1.segment(payload_cut(0, 12 + 48 + split))
        bank1.segment()
    case.add(bank0, 27, key_sequence())
    bank0.segment(payload_cut(0, 12 + 7))
    bank0.segment()

    case.marker("MAC header across three segments and an empty segment")
    case.add(neighbour, 100, key_sequence())
    neighbour.segment(4)
    neighbour.segment(4)
    neighbour.segment(0)
    neighbour.segment()

    case.marker("interleaved flows in both banks and on one address")
    flows = [bank0, bank1, neighbour, spare]
    for flow in flows:
        for _ in range(3):
            case.add(flow, case.rng.choice((64, 65, 100, 300, 1518)), key_sequence())
    while any(flow.pending for flow in flows):
        flow = case.rng.choice([flow for flow in flows if flow.pending])
        flow.segment(min(flow.pending, case.rng.randint(3, 20) * 8 + case.rng.randrange(8)))

    case.marker("frame continued on other channels")
    case.add(bank0, 301, 4)
    case.add(bank0, 64, 7)
    cuts = [5, payload_cut(0, 5), payload_cut(0, 12 + 32), payload_cut(0, 12 + 80 + 3), payload_cut(0, 301 - 1)]
    for start, end in zip([0] + cuts, cuts + [None]):
        bank0.segment(None if end is None else end - start)
        bank0.channel = (bank0.channel + 5) % 16

    case.marker("ing_first while a burst is open")
    case.add(bank0, 64, 7)
    case.add(bank0, 100, 4)
    bank0.segment(64, cut=True)
    bank0.segment()
    case.add(neighbour, 1518, 7)
    neighbour.segment(400, cut=True)
    case.add(spare, 64, 4)
    spare.segment()
    neighbour.segment()
    fresh = case.flow(0x1A3, said, bind=False)
    case.burst(model.command_packet(model.bind_instruction(fresh.index, said))[0], CFG_CHANNEL, CFG_FLOW,
               cfg=1, cut=True)
    case.add(fresh, 64, 7)
    fresh.segment()

    case.marker("held PDU continued on other channels, replayed after ACTKEY")
    case.add(bank1, 200, 2)
    case.add(bank1, 64, 7)
    cuts = [payload_cut(0, 3), payload_cut(0, 12 + 32 + 4)]
    for start, end in zip([0] + cuts, cuts + [None]):
        bank1.segment(None if end is None else end - start)
        bank1.channel = (bank1.channel + 7) % 16
    case.actkey(said, 2)
    case.drain()

    case.marker("clear bytes, a block and a residual completed on another channel than their first beat")
    case.add(bank0, 12 + 32 + 13, 7)
    cuts = [payload_cut(0, 10), payload_cut(0, 12 + 16 + 10), payload_cut(0, 12 + 32 + 10)]
    for start, end in zip([0] + cuts, cuts + [None]):
        bank0.segment(None if end is None else end - start)
        bank0.channel = (bank0.channel + 3) % 16

    case.marker("frame closed by a gap on another channel")
    case.add(spare, 300, 7)
    case.add(spare, 64, 7)
    spare.segment(payload_cut(0, 50))
    spare.lose(30)
    spare.channel = (spare.channel + 6) % 16
    spare.segment()
    case.drain()

    case.marker("sequence gaps right behind long segments")
    runners = [case.flow(index, said) for index in (0x020, 0x021, 0x022, 0x023)]
    case.drain()
    for runner in runners:
        for _ in range(3):
            case.add(runner, 1518, case.rng.choice((2, 7)))
    for turn in range(8):
        runner = runners[turn % 4]
        follower = runner if turn < 4 else runners[(turn + 1) % 4]
        runner.segment(1000)
        follower.lose(200)
        follower.segment(400)
    for runner in runners:
        runner.segment()
    case.drain()
    return case


def resets_ingress():
    case = Case("resets_ingress", 107, "traffic around ingress resets, a burst cut by one")
    said = 0x48
    case.load_key(said, 0)
    case.load_key(said, 1)
    case.actkey(said, 2)
    first = case.flow(0x020, said)
    second = case.flow(0x021, said)
    case.drain()

    case.marker("traffic before the reset")
    case.add(first, 64, 2)
    case.add(second, 300, 2)
    first.segment()
    second.segment()

    case.marker("frame spanning a reset between its segments")
    case.add(first, 1518, 2)
    first.segment(600)
    case.drain()
    case.reset("ing_rst_n")
    first.segment()

    case.marker("burst cut by the reset")
    case.add(second, 1518, 2)
    case.add(second, 64, 2)
    second.segment(payload_cut(0, 12 + 32 + 9), cut=True)
    case.drain()
    case.reset("ing_rst_n")
    case.comment("a beat without ing_first is discarded")
    case.beat(0, 1, case.rng.randbytes(8), second.channel, second.index)
    second.segment()

    case.marker("held PDU cut by the reset")
    case.add(second, 200, 3)
    case.add(second, 64, 2)
    second.segment(152, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    second.segment()

    case.marker("keys and bindings kept")
    case.add(first, 64, 2)
    case.add(second, 64, 2)
    first.segment()
    second.segment()

    case.marker("MAC header cut by the reset")
    case.add(first, 64, 2)
    case.add(first, 64, 2)
    first.segment(8, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    first.segment()

    case.marker("burst cut by the reset at a frame boundary")
    case.add(second, 69, 2)
    case.add(second, 64, 2)
    second.segment(80, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    second.segment()

    case.marker("configuration packet cut by the reset")
    case.comment("TIMEOUT of the value in force, so that it changes nothing whether it acts or not")
    case.burst(model.command_packet(model.timeout_instruction(model.DEFAULT_TIMEOUT))[0], CFG_CHANNEL, CFG_FLOW,
               cfg=1, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    case.actkey(said, 2)
    case.add(first, 64, 2)
    first.segment()
    case.drain()

    case.marker("frames cut by the reset in a burst on another channel")
    case.add(first, 300, 2)
    case.add(first, 64, 2)
    first.segment(payload_cut(0, 100))
    first.channel = (first.channel + 4) % 16
    first.segment(0, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    first.segment()
    case.add(second, 200, 3)
    case.add(second, 64, 2)
    second.segment(payload_cut(0, 40))
    second.channel = (second.channel + 3) % 16
    second.segment(24, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    second.segment()

    case.marker("discarded bursts cut by the reset")
    stray = case.flow(0x022, said, bind=False)
    case.add(stray, 64, 2)
    stray.segment(16, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    case.burst(model.segment_header(first.sequence, first.sid, None, good_hcs=False) + case.rng.randbytes(24),
               first.channel, first.index, cut=True)
    case.drain()
    case.reset("ing_rst_n")
    case.add(first, 64, 2)
    first.segment()

    case.marker("configuration packets cut by the reset do nothing")
    cut_packets = [model.command_packet(model.actkey_instruction(said, 3)),
                   model.ldkey_packet(said, 0, case.rng.randbytes(16), case.rng.randbytes(16)),
                   model.command_packet(model.bind_instruction(stray.index, said))]
    for packet in cut_packets:
        case.burst(b"".join(packet), CFG_CHANNEL, CFG_FLOW, cfg=1, cut=True)
        case.drain()
        case.reset("ing_rst_n")
    case.add(second, 64, 3)
    case.add(second, 64, 2)
    second.segment()
    stray.lose(stray.pending)
    case.add(stray, 64, 2)
    stray.segment()
    case.actkey(said, 3)
    case.drain()

    # Each reset restarts the FIFO at slot 0, so a first segment of 16 beats puts the unbound
    # flow's beat in slot 0 and the cut header in slot 1. That beat carries the header's
    # sequence number and ing_last, so a parser that went on with the header after the clear
    # would close the segment quietly and continue the frame into the next one.
    case.marker("segment headers met by the reset while the parser reads their context")
    for step in range(16):
        case.reset("ing_rst_n")
        case.add(first, 200, 2)
        first.segment(15 * 8)
        case.wait(40)
        case.burst(model.segment_header(first.sequence, stray.sid), stray.channel, stray.index)
        first.segment(0, cut=True)
        case.reset_at("ing_rst_n", 100.0 + 2.0 * step)
        case.add(first, 64, 2)
        first.segment()
        case.drain()

    # The key of the frame is ready, so the parser pops the header about 1.8 core cycles
    # after its write
    case.marker("segment headers cut by the reset before the parser pops them")
    for step in range(5):
        case.add(first, 300, 2)
        first.segment(payload_cut(0, 40))
        case.drain()
        first.segment(0, cut=True)
        case.reset_at("ing_rst_n", 0.5 + 3.0 * step)
        case.add(first, 60, 2)
        first.segment()
        case.drain()

    # With egress held the parser stops inside the first burst, which has ended at the
    # pins, while the cut burst waits behind it in the FIFO
    hold_cycles = 0x400
    held_bytes = 250
    held = case.flow(0x023, said)
    behind = case.flow(0x024, said)
    case.drain()
    case.marker("burst cut behind another burst that egress holds in the FIFO")
    for step in range(3):
        case.hold_egress(hold_cycles)
        case.add(held, 2000, 2)
        held.segment(payload_cut(0, held_bytes))
        case.add(behind, 2000, 2)
        behind.segment(8 * 3, cut=True)
        case.reset_at("ing_rst_n", 5.0 + 20.0 * step)
        held.lose(held.pending)
        behind.lose(behind.pending)
        case.add(held, 64, 2)
        case.add(behind, 64, 2)
        held.segment()
        behind.segment()
        case.drain()

    # Key sequence 5 tells the full fields from the parity alone
    case.actkey(said, 5)
    case.drain()
    case.marker("segment cut while egress holds the parser in the segment before it")
    for step in range(3):
        case.hold_egress(hold_cycles)
        case.add(held, 2000, 5)
        held.segment(payload_cut(0, held_bytes))
        held.segment(8 * 4, cut=True)
        case.reset_at("ing_rst_n", 5.0 + 20.0 * step)
        held.lose(held.pending)
        case.add(held, 64, 5)
        held.segment()
        case.drain()

    # The other SAID's residual takes the round key 0 cache. One beat of the last segment
    # holds the end of block 10 and the 5-byte residual, and up to three beats follow it.
    # Each point is given as its time after the edge that takes that beat.
    other_said = 0x49
    case.load_key(other_said, 0)
    case.actkey(other_said, 0)
    residual = case.flow(0x025, said)
    other = case.flow(0x026, other_said)
    case.drain()
    case.marker("AES residual waiting for round key 0 when the reset comes")
    for after_ns in (5.0, 30.0, 60.0, 70.0, 80.0, 90.0, 100.0, 110.0, 120.0, 135.0):
        follow = min(3, int(after_ns // 9.765))
        case.add(residual, 177, 2)
        case.add(residual, 64, 2)
        residual.segment(payload_cut(0, 130))
        case.add(other, 100, 0)
        other.segment()
        case.wait(60)
        residual.segment(8 * (6 + follow), cut=True)
        case.reset_at("ing_rst_n", round(after_ns - follow * 9.765, 1))
        case.add(residual, 64, 2)
        residual.segment()
        case.drain()

    # With egress held, the pins stop in the cut segment once the FIFO is full, and the marker
    # stands after the last beat that they take at the sign-off clock periods. The driver
    # offers nothing more until the reset, about 50 ingress cycles later, and then offers the
    # rest of the segment without ing_first.
    def rest_of_segment(flow):
        rest = bytes(flow.stream[flow.sent:])
        beats = [rest[index:index + 8] for index in range(0, len(rest), 8)]
        for index, data in enumerate(beats):
            case.beat(0, int(index == len(beats) - 1), data, flow.channel, flow.index)
        flow.lose(len(rest), segments=0)

    ready_low_ns = 490.0
    taken_beats = 8
    case.marker("burst cut once ing_ready has been low for 50 cycles, behind a burst that egress holds")
    case.hold_egress(hold_cycles)
    case.add(held, 2000, 2)
    held.segment(payload_cut(0, held_bytes))
    case.add(behind, 2000, 2)
    behind.segment(8 * taken_beats, cut=True)
    case.reset_at("ing_rst_n", ready_low_ns)
    rest_of_segment(behind)
    held.lose(held.pending)
    case.add(held, 64, 2)
    case.add(behind, 64, 2)
    held.segment()
    behind.segment()
    case.drain()

    case.marker("segment cut once ing_ready has been low for 50 cycles, the parser held in the segment before it")
    case.hold_egress(hold_cycles)
    case.add(held, 2000, 5)
    held.segment(payload_cut(0, held_bytes))
    held.segment(8 * taken_beats, cut=True)
    case.reset_at("ing_rst_n", ready_low_ns)
    rest_of_segment(held)
    case.add(held, 64, 5)
    held.segment()
    case.drain()

    # The held PDU has handed nothing over at the reset, and the parser has started the frame
    # behind it, so losing the PDU would break the order of the stream
    waiting = case.flow(0x027, said)
    case.drain()
    case.marker("held PDU ahead of the burst in which egress holds the parser, with a burst cut behind")
    case.hold_egress(hold_cycles)
    case.add(waiting, 64, 7)
    waiting.segment()
    case.add(held, 2000, 2)
    held.segment(payload_cut(0, held_bytes))
    case.add(behind, 2000, 2)
    behind.segment(8 * taken_beats, cut=True)
    case.reset_at("ing_rst_n", ready_low_ns)
    rest_of_segment(behind)
    held.lose(held.pending)
    case.add(held, 64, 2)
    case.add(behind, 64, 2)
    held.segment()
    behind.segment()
    case.actkey(said, 7)
    case.drain()

    # An ingress reset whose request reaches the FIFO in the cycle in which the parser takes
    # a segment's start leaves the header in the FIFO, which shows it again as the cut burst.
    # A 40-beat burst of another flow comes between the two segments, so the cut burst owes
    # one TRUNCATED. Behind a discarded burst the parser keeps the frame's context and key and
    # takes the start about two core cycles after the header. Behind a PDU it reads the
    # context and asks for the key again, which takes some ten cycles.
    resumed = case.flow(0x028, said)
    case.drain()

    # bursts between the two segments
    def discarded_burst():
        case.burst(model.segment_header(second.sequence, second.sid, None, good_hcs=False)
                   + case.rng.randbytes(8 * 39), second.channel, second.index)

    def same_said_pdu():
        case.add(second, 300, 7)
        second.segment()

    def other_said_residual():
        case.add(other, 305, 0)
        other.segment()

    # Each point is timed from the edge that takes the header
    kept = [(discarded_burst, beats, 4.0 + 1.0 * step) for beats in (1, 2, 3) for step in range(27)]
    read = [(same_said_pdu, beats, 70.0 + 1.5 * step) for beats in (2, 5) for step in range(21)]
    uncached = [(other_said_residual, beats, 70.0 + 1.5 * step) for beats in (2, 5, 8) for step in range(21)]
    case.marker("segment header cut by the reset after the FIFO has stopped the parser's pop")
    for between, beats, header_ns in kept + read + uncached:
        offset_ns = round(header_ns - (beats - 1) * 9.765, 1)
        if offset_ns < 0.5:
            continue
        case.add(resumed, 1545, 7)
        resumed.segment(payload_cut(0, 142))
        case.drain()
        between()
        case.drain()
        resumed.segment(8 * (beats - 1), cut=True)
        case.reset_at("ing_rst_n", offset_ns)
        resumed.lose(resumed.pending, segments=0)
        case.add(resumed, 60, 7)
        resumed.segment()
        case.drain()
    return case


def resets_core(name, reset, seed):
    case = Case(name, seed, f"traffic around {reset} resets; flows and keys set up again after each")
    said = 0x5A
    case.load_key(said, 0)
    case.load_key(said, 1)
    case.actkey(said, 2)
    first = case.flow(0x030, said)
    second = case.flow(0x031, said)
    case.set_timeout(8)
    case.drain()

    case.marker("traffic before the reset, a timeout of 8 units")
    case.add(first, 64, 2)
    case.add(second, 200, 2)
    first.segment()
    second.segment()
    case.add(second, 64, 3)
    second.segment()
    case.wait(0x1000)
    case.drain()

    case.marker("frame in progress at the reset")
    case.add(first, 1518, 2)
    first.segment(500)
    case.drain()
    case.reset(reset)
    first.lose(first.pending)

    case.marker("flows unbound after the reset")
    case.add(first, 64, 2)
    first.segment()
    case.bind(first.index, said)
    case.bind(second.index, said)

    case.marker("keys invalid after the reset and the timeout back to 1024 units")
    case.add(first, 64, 2)
    first.segment()
    case.wait(0x1000)
    case.actkey(said, 2)
    case.drain()

    case.marker("held PDU at the reset")
    case.add(second, 64, 3)
    second.segment()
    case.drain()
    case.reset(reset)
    case.bind(first.index, said)
    case.bind(second.index, said)
    case.actkey(said, 2)
    case.add(second, 64, 2)
    second.segment()

    case.marker("burst cut by the reset")
    case.add(first, 1518, 2)
    first.segment(payload_cut(0, 12 + 48 + 1), cut=True)
    case.drain()
    case.reset(reset)
    first.lose(first.pending)
    case.bind(first.index, said)
    case.bind(second.index, said)
    case.actkey(said, 2)

    case.marker("traffic after the reset")
    case.add(first, 1518, 2)
    case.add(second, 64, 2)
    first.segment()
    second.segment()
    case.drain()

    # The offsets span the cycle in which egress takes the segment end and writes the
    # flow's context back
    case.marker("write-back of a segment end met by the reset")
    for step in range(16):
        case.add(first, 300, 2)
        first.segment(150)
        case.reset_at(reset, 148.0 + 2.0 * step)
        first.lose(first.pending)
        case.bind(first.index, said)
        case.actkey(said, 2)
        case.add(first, 64, 2)
        first.segment()
        case.drain()
    return case


# Cases of the DES revision

def des_mixed():
    case = Case("des_mixed", 201, "sustained AES and DES flows, most frames DES, for the DES revision's checks",
                "des")
    ciphers = {0x06: (1, 1), 0x2B: (1, 1), 0x42: (0, 1), 0x7D: (0, 0)}
    sequences = {0x06: (2, 3), 0x2B: (4, 1), 0x42: (6, 5), 0x7D: (0, 9)}
    case.comment("preamble: SAIDs 06 and 2B DES, 42 AES at parity 0 and DES at parity 1, 7D AES")
    for said, (even_cipher, odd_cipher) in ciphers.items():
        case.load_key(said, 0, even_cipher)
        case.load_key(said, 1, odd_cipher)
        for key_sequence in sequences[said]:
            case.actkey(said, key_sequence)
    saids = list(ciphers)
    indices = case.rng.sample(range(0, 0x1FE, 2), 16) + case.rng.sample(range(1, 0x1FE, 2), 16)
    case.rng.shuffle(indices)
    flows = [case.flow(index, saids[number % 4]) for number, index in enumerate(indices)]
    case.drain()

    queues = {}
    frames = 0
    for flow in flows:
        for _ in range(3):
            length = 1518 if case.rng.random() < 0.8 else case.rng.randrange(18, 1519)
            case.add(flow, length, case.rng.choice(sequences[flow.said]))
            frames += 1
        queues[flow.index] = (flow, segment_sizes(case, flow))
    sustained_window(case, queues, frames)
    return case


def des_only():
    case = Case("des_only", 202, "sustained DES frames of 1518 bytes on 32 flows for the DES throughput figure",
                "des")
    saids = [0x08, 0x37]
    sequences = {0x08: (2, 3), 0x37: (6, 1)}
    case.comment("preamble: DES keys of two SAIDs, both parities active, and 32 flows bound")
    for said in saids:
        case.load_key(said, 0, 1)
        case.load_key(said, 1, 1)
        for key_sequence in sequences[said]:
            case.actkey(said, key_sequence)
    indices = case.rng.sample(range(0, 0x1FE, 2), 16) + case.rng.sample(range(1, 0x1FE, 2), 16)
    case.rng.shuffle(indices)
    flows = [case.flow(index, saids[number % 2]) for number, index in enumerate(indices)]
    case.drain()

    queues = {}
    for flow in flows:
        for _ in range(3):
            case.add(flow, 1518, case.rng.choice(sequences[flow.said]))
        queues[flow.index] = (flow, segment_sizes(case, flow))
    sustained_window(case, queues, 3 * len(flows))
    return case


def des_latency():
    case = Case("des_latency", 203, "DES block latency with free lanes; the testbench paces the beats", "des")
    said, mixed_said = 0x1A, 0x1B
    case.load_key(said, 0, 1)
    case.actkey(said, 2)
    case.load_key(mixed_said, 0, 0)
    case.load_key(mixed_said, 1, 1)
    case.actkey(mixed_said, 4)
    case.actkey(mixed_said, 7)
    even = case.flow(0x0A8, said)
    odd = case.flow(0x13F, said)
    mixed = case.flow(0x0AA, mixed_said)
    case.drain()

    case.marker("64-byte DES frames back to back")
    for _ in range(8):
        case.add(even, 64, 2)
    even.segment()

    case.marker("one 1518-byte DES frame")
    case.add(odd, 1518, 2)
    odd.segment()

    case.marker("encrypted parts of 6 and 7 bytes, residuals of 1 to 7 bytes")
    for length in range(18, 28):
        case.add(even, length, 2)
    even.segment()

    case.marker("DES residual split across two segments")
    case.add(odd, 61, 2)
    case.add(odd, 61, 2)
    odd.segment(payload_cut(0, 59))
    odd.segment()

    case.marker("first payload beat completes a DES block carried in the context")
    case.add(even, 1518, 2)
    even.segment(payload_cut(0, 12 + 8 * 5 + 5))
    even.segment(payload_cut(0, 12 + 8 * 40 + 3) - payload_cut(0, 12 + 8 * 5 + 5))
    even.segment()
    case.add(odd, 100, 2)
    odd.segment(payload_cut(0, 12 + 8 + 6))
    odd.segment()

    case.marker("DES residual in the segment after the last full block")
    for length, flow in ((64, even), (69, odd), (1518, even), (27, odd), (19, even)):
        case.add(flow, length, 2)
        flow.segment(payload_cut(0, 12 + 8 * ((length - 12) // 8)))
        flow.segment()

    case.marker("first payload beats complete the last full DES block and the residual")
    for length, flow, into in ((63, even, 5), (100, odd, 3), (1518, even, 7), (35, odd, 1)):
        case.add(flow, length, 2)
        full = (length - 12) // 8
        flow.segment(payload_cut(0, 12 + 8 * (full - 1) + into))
        flow.segment()

    case.marker("AES and DES frames of one flow, each cipher's blocks in neighbouring lanes")
    for length, key_sequence in ((64, 4), (64, 7), (100, 7), (100, 4), (27, 4), (27, 7), (1518, 7)):
        case.add(mixed, length, key_sequence)
    mixed.segment()
    case.drain()
    return case


def des_cbc():
    case = Case("des_cbc", 204, "DES-CBC across segments at every byte of a block, short final blocks", "des")
    said, mixed_said = 0x2D, 0x2E
    case.load_key(said, 0, 1)
    case.load_key(said, 1, 1)
    case.actkey(said, 4)
    case.actkey(said, 7)
    case.load_key(mixed_said, 0, 0)
    case.load_key(mixed_said, 1, 1)
    case.actkey(mixed_said, 2)
    case.actkey(mixed_said, 5)
    bank0 = case.flow(0x014, said)
    bank1 = case.flow(0x015, said)
    neighbour = case.flow(0x016, said)
    spare = case.flow(0x1FC, said)
    mixed = case.flow(0x017, mixed_said)
    case.drain()

    def key_sequence():
        return case.rng.choice((4, 7))

    for offset in range(8):
        case.marker(f"segment ends at byte {offset} of a DES block")
        first, second = (bank0, bank1) if offset % 2 == 0 else (bank1, bank0)
        case.add(first, 200, key_sequence())
        case.add(second, 64, key_sequence())
        first.segment(payload_cut(0, 12 + 8 * 3 + offset))
        second.segment()
        first.segment()

    for name, cut in (("inside the MAC header", 5), ("right after the MAC header", 11),
                      ("inside the clear bytes", 11 + 7), ("right after the clear bytes", 11 + 12)):
        case.marker(f"segment ends {name}")
        case.add(neighbour, 27, key_sequence())
        neighbour.segment(cut)
        neighbour.segment()

    case.marker("a 1518-byte frame in segments of 41 bytes, so that the cuts walk through every byte of a block")
    case.add(spare, 1518, key_sequence())
    case.add(spare, 64, key_sequence())
    while spare.pending:
        spare.segment(min(41, spare.pending))

    case.marker("short final blocks: PDU lengths 18 to 27 in one segment")
    for length in range(18, 28):
        case.add(bank0, length, key_sequence())
    bank0.segment()

    case.marker("residuals of 7 bytes split at each byte, after a block and with no block")
    for split in range(1, 7):
        case.add(bank1, 27, key_sequence())
        bank1.segment(payload_cut(0, 12 + 8 + split))
        bank1.segment()
        case.add(bank0, 19, key_sequence())
        bank0.segment(payload_cut(0, 12 + split))
        bank0.segment()

    case.marker("an encrypted part of 6 bytes alone in its segment")
    case.add(neighbour, 18, key_sequence())
    case.add(neighbour, 64, key_sequence())
    neighbour.segment(payload_cut(0, 12))
    neighbour.segment(6)
    neighbour.segment()

    case.marker("same-flow DES segments of 9 beats back to back")
    for length in (1518, 64, 19, 100, 27, 1518):
        case.add(spare, length, key_sequence())
    while spare.pending:
        spare.segment(min(64, spare.pending))

    case.marker("interleaved DES flows in both banks and on one address")
    flows = [bank0, bank1, neighbour, spare]
    for flow in flows:
        for _ in range(3):
            case.add(flow, case.rng.choice((18, 19, 27, 64, 65, 100, 300, 1518)), key_sequence())
    while any(flow.pending for flow in flows):
        flow = case.rng.choice([flow for flow in flows if flow.pending])
        flow.segment(min(flow.pending, case.rng.randint(3, 20) * 8 + case.rng.randrange(8)))

    case.marker("AES and DES frames of one flow, cut inside blocks of either size")
    for _ in range(12):
        case.add(mixed, case.rng.choice((19, 27, 28, 64, 77, 300)), case.rng.choice((2, 5)))
    while mixed.pending:
        mixed.segment(min(mixed.pending, case.rng.randint(5, 70)))

    case.marker("DES frame continued on other channels")
    case.add(bank0, 301, 4)
    case.add(bank0, 64, 7)
    cuts = [5, payload_cut(0, 5), payload_cut(0, 12 + 8 + 3), payload_cut(0, 12 + 8 * 10), payload_cut(0, 300)]
    for start, end in zip([0] + cuts, cuts + [None]):
        bank0.segment(None if end is None else end - start)
        bank0.channel = (bank0.channel + 5) % 16

    case.marker("DES frames closed by a sequence gap inside a block and inside the residual")
    case.add(bank1, 300, 7)
    case.add(bank1, 64, 7)
    bank1.segment(payload_cut(0, 12 + 8 * 7 + 3))
    bank1.lose(40)
    bank1.segment()
    case.add(bank1, 27, 7)
    case.add(bank1, 64, 7)
    bank1.segment(payload_cut(0, 12 + 8 + 4))
    bank1.lose(3)
    bank1.segment()

    case.marker("DES key loaded between two segments of a frame")
    case.comment("same key, new IV, before the first block is complete")
    des, _ = case.keys[(said, 0)]
    case.add(neighbour, 200, 4)
    neighbour.segment(payload_cut(0, 12 + 5))
    _, iv = case.ldkey(said, 0, 1, key=des.key + case.rng.randbytes(8))
    case.keys[(said, 0)] = (des, iv[:8])
    neighbour.segment()
    case.actkey(said, 4)
    case.add(neighbour, 64, 4)
    neighbour.segment()
    case.comment("same key, new IV, after the first block")
    case.add(neighbour, 200, 4)
    neighbour.segment(payload_cut(0, 12 + 8 + 5))
    _, iv = case.ldkey(said, 0, 1, key=des.key + case.rng.randbytes(8))
    case.keys[(said, 0)] = (des, iv[:8])
    neighbour.segment()
    case.actkey(said, 4)
    case.comment("same key, new IV, inside a residual without a full block")
    case.add(neighbour, 19, 4)
    neighbour.segment(payload_cut(0, 14))
    _, iv = case.ldkey(said, 0, 1, key=des.key + case.rng.randbytes(8))
    case.keys[(said, 0)] = (des, iv[:8])
    neighbour.segment()
    case.actkey(said, 4)
    case.add(neighbour, 19, 4)
    neighbour.segment()
    case.drain()
    return case


def des_keys():
    case = Case("des_keys", 205, "DES keys: activation, quarantine replay, cipher changes and key loads", "des")
    case.marker("held DES PDUs replayed after ACTKEY, last slots of 0 to 15 bytes")
    said = 0x12
    case.load_key(said, 0, 1)
    case.load_key(said, 1, 1)
    case.actkey(said, 2)
    holder = case.flow(0x064, said)
    case.drain()
    for length in (20, 27, 28, 35, 36, 44, 1518, 18):
        case.add(holder, length, 3)
    case.add(holder, 64, 2)
    case.add(holder, 27, 2)
    while holder.pending:
        holder.segment(min(holder.pending, 700))
    case.actkey(said, 3)
    case.drain()
    case.add(holder, 100, 3)
    case.add(holder, 100, 2)
    holder.segment()

    case.marker("slot overflow: five held 1518-byte DES PDUs and a sixth on another flow")
    slots_said, other_said = 0x22, 0x23
    for number in (slots_said, other_said):
        case.load_key(number, 0, 1)
        case.load_key(number, 1, 1)
        case.actkey(number, 2)
    filler = case.flow(0x065, slots_said)
    other = case.flow(0x066, other_said)
    case.drain()
    for _ in range(5):
        case.add(filler, 1518, 3)
    while filler.pending:
        filler.segment(min(filler.pending, case.rng.randint(900, 2400)))
    case.add(other, 1518, 3)
    case.add(other, 64, 2)
    other.segment()
    case.actkey(slots_said, 3)
    case.actkey(other_said, 3)
    case.drain()

    case.marker("a SAID that changes from AES to DES between keys, with PDUs held")
    change_said = 0x13
    case.load_key(change_said, 0, 0)
    case.load_key(change_said, 1, 0)
    case.actkey(change_said, 2)
    changer = case.flow(0x067, change_said)
    case.drain()
    old_aes = case.keys[(change_said, 1)]
    new_key, new_iv = case.rng.randbytes(8), case.rng.randbytes(8)
    new_des = (model.Des(new_key), new_iv)
    case.comment("one PDU under the AES key now loaded, the rest under the DES key loaded later")
    case.add(changer, 100, 3, cipher=old_aes)
    for length in (100, 27, 1518):
        case.add(changer, length, 3, cipher=new_des)
    case.add(changer, 64, 2)
    changer.segment()
    case.ldkey(change_said, 1, 1, key=new_key + case.rng.randbytes(8), iv=new_iv + case.rng.randbytes(8))
    case.keys[(change_said, 1)] = new_des
    case.actkey(change_said, 3)
    case.drain()
    case.add(changer, 64, 3)
    changer.segment()
    case.drain()

    case.marker("the same SAID: parity 0 from AES to DES, then parity 1 back to AES with PDUs held")
    new_aes = (model.Aes128(case.rng.randbytes(16)), case.rng.randbytes(16))
    case.load_key(change_said, 0, 1)
    case.actkey(change_said, 4)
    case.drain()
    case.add(changer, 64, 4)
    changer.segment()
    case.drain()
    for length in (64, 35, 301):
        case.add(changer, length, 5, cipher=new_aes)
    changer.segment()
    aes, iv = new_aes
    case.ldkey(change_said, 1, 0, key=aes.key, iv=iv)
    case.keys[(change_said, 1)] = new_aes
    case.actkey(change_said, 5)
    case.drain()

    case.marker("key loads during DES traffic")
    traffic_said = 0x32
    case.load_key(traffic_said, 0, 1)
    case.actkey(traffic_said, 2)
    runner = case.flow(0x068, traffic_said)
    beside = case.flow(0x069, traffic_said)
    case.drain()
    case.comment("LDKEY and ACTKEY of the unused parity between two segments of a frame")
    case.add(runner, 1518, 2)
    case.add(beside, 300, 2)
    runner.segment(600)
    case.load_key(traffic_said, 1, 1)
    beside.segment()
    case.actkey(traffic_said, 3)
    runner.segment()
    case.add(runner, 300, 3)
    case.add(runner, 64, 2)
    case.add(runner, 300, 3)
    runner.segment()
    case.comment("LDKEY of another SAID between DES bursts, back to back with them")
    for _ in range(3):
        case.add(runner, 200, 3)
        runner.segment()
        case.load_key(0x33, case.rng.randrange(2), 1)
    case.comment("LDKEY to the parity a DES frame in progress uses: the rest of the frame fails its CRC")
    case.add(runner, 1518, 3)
    runner.segment(payload_cut(0, 12 + 8 * 30 + 3))
    case.load_key(traffic_said, 1, 1)
    runner.segment()
    case.actkey(traffic_said, 3)
    case.add(runner, 64, 3)
    runner.segment()
    case.drain()

    case.marker("a frame keeps its cipher when its parity is reloaded with the other one")
    case.comment("DES frame whose parity is reloaded with an AES key")
    case.add(runner, 300, 3)
    runner.segment(payload_cut(0, 12 + 8 * 4 + 2))
    case.load_key(traffic_said, 1, 0)
    runner.segment()
    case.actkey(traffic_said, 3)
    case.add(runner, 64, 3)
    runner.segment()
    case.comment("AES frame whose parity is reloaded with a DES key")
    case.add(runner, 300, 3)
    runner.segment(payload_cut(0, 12 + 16 * 4 + 2))
    case.load_key(traffic_said, 1, 1)
    runner.segment()
    case.actkey(traffic_said, 3)
    case.add(runner, 64, 3)
    runner.segment()
    case.drain()

    case.marker("timeout: a held DES PDU dropped, the valid PDUs behind it replayed")
    case.set_timeout(8)
    timed = case.flow(0x06A, said)
    case.drain()
    case.add(timed, 64, 5)
    case.add(timed, 27, 2)
    case.add(timed, 80, 2)
    timed.segment()
    case.wait(0x1000)
    case.drain()
    case.set_timeout(0x400)
    case.drain()

    case.marker("held DES PDUs across the ring's wrap, one of them closed by a sequence gap")
    require_empty(case)
    wrapper = case.flow(0x06B, said)
    case.drain()
    ring = case.block.quarantine
    if ring.head < 64:
        case.add(wrapper, 1518, 5)
        wrapper.segment()
        case.actkey(said, 5)
        case.drain()
        case.load_key(said, 1, 1)
        case.actkey(said, 3)
        case.drain()
    for length in (1518, 1518, 1518, 1518, 333):
        case.add(wrapper, length, 1)
    while wrapper.pending:
        wrapper.segment(min(wrapper.pending, 1300))
    if not any(descriptor.wraps for descriptor in ring.live()):
        raise RuntimeError("the DES ring section does not wrap")
    case.add(wrapper, 1518, 1)
    case.add(wrapper, 64, 1)
    wrapper.segment(payload_cut(0, 12 + 8 * 50 + 3))
    wrapper.lose(100)
    wrapper.segment(pointer=None)
    case.actkey(said, 1)
    case.drain()
    case.add(wrapper, 64, 1)
    wrapper.segment()
    case.drain()
    require_empty(case)
    return case


def des_resets():
    case = Case("des_resets", 206, "each reset in mid-DES-block, DES keys kept through a core reset", "des")
    said = 0x5B
    case.load_key(said, 0, 1)
    case.load_key(said, 1, 1)
    case.actkey(said, 2)
    first = case.flow(0x034, said)
    second = case.flow(0x035, said)
    case.drain()

    def rebind():
        case.bind(first.index, said)
        case.bind(second.index, said)
        case.actkey(said, 2)

    case.marker("traffic before the resets")
    case.add(first, 64, 2)
    case.add(second, 300, 2)
    first.segment()
    second.segment()

    for reset in ("ing_rst_n", "rst_n", "both"):
        case.marker(f"DES frame cut in mid-block by {reset}")
        case.add(first, 1518, 2)
        case.add(first, 64, 2)
        case.add(second, 200, 2)
        second.segment(payload_cut(0, 12 + 8 * 2 + 5))
        first.segment(payload_cut(0, 12 + 8 * 6 + 1), cut=True)
        case.drain()
        case.reset(reset)
        if reset == "ing_rst_n":
            first.segment()
            second.segment()
        else:
            first.lose(first.pending)
            second.lose(second.pending)
            case.comment("flows bound again and the DES key activated without a new LDKEY")
            rebind()
            case.drain()
        case.add(first, 100, 2)
        case.add(second, 27, 2)
        first.segment()
        second.segment()
        case.drain()

    # The block completed by the last beat before each timed point is still in its lane
    # at the later offsets
    for reset in ("ing_rst_n", "rst_n", "both"):
        case.marker(f"DES blocks in the lanes met by {reset}")
        for step in range(4):
            case.add(first, 300, 2)
            first.segment(payload_cut(0, 12 + 8 * 4))
            first.segment(8 * 4, cut=True)
            case.reset_at(reset, 40.0 + 20.0 * step)
            if reset == "ing_rst_n":
                first.segment()
            else:
                first.lose(first.pending)
                rebind()
            case.add(first, 64, 2)
            first.segment()
            case.drain()

    # Key sequence 3 tells the two closes apart: the full fields carry 3, the parity
    # alone carries 1. At the earlier offsets the FIFO still holds the tail of each burst.
    case.actkey(said, 3)
    case.drain()
    for step in range(8):
        case.marker(f"DES segment cut by ing_rst_n behind a short burst, point {step}")
        case.add(second, 27, 3)
        second.segment()
        case.add(first, 1518, 3)
        case.add(first, 64, 3)
        first.segment(payload_cut(0, 12 + 8 * 8 + 1), cut=True)
        case.reset_at("ing_rst_n", 10.0 + 30.0 * step)
        first.segment()
        case.drain()

    # The segment ended at the pins before the reset, so the frame that its last
    # beats carried closes with the parity alone
    for step in range(8):
        case.marker(f"DES segment ended at the pins and still in the FIFO at ing_rst_n, point {step}")
        case.add(first, 1518, 3)
        case.add(first, 64, 3)
        first.segment(payload_cut(0, 12 + 8 * 20))
        case.reset_at("ing_rst_n", 5.0 + 25.0 * step)
        first.segment()
        case.drain()

    # A reset at idle starts the FIFO at slot 0, so a segment of n full beats leaves its
    # last beat in slot n - 1 (mod 16), held when the timed reset comes. Slots 0 to 5 are
    # reached on a second lap, which keeps every segment at 7 beats or more.
    for slot in range(16):
        beats = slot + 1 if slot >= 6 else slot + 17
        case.marker(f"DES segment ended at the pins with its last beat in FIFO slot {slot}")
        case.reset("ing_rst_n")
        case.add(first, 1518, 3)
        case.add(first, 64, 3)
        first.segment(8 * (beats - 1))
        case.reset_at("ing_rst_n", 5.0)
        first.segment()
        case.drain()

    # The discarded burst leaves its first beat in slot 0 and its last in the given slot,
    # outside the range that the clear drops from the segment cut behind it
    stray = case.flow(0x036, said, bind=False)
    for slot in range(16):
        case.marker(f"DES segment cut by ing_rst_n after a burst ending in FIFO slot {slot}")
        case.reset("ing_rst_n")
        case.burst(model.segment_header(stray.sequence, stray.sid, None) + case.rng.randbytes(8 * slot),
                   stray.channel, stray.index)
        case.drain()
        case.add(first, 1518, 3)
        case.add(first, 64, 3)
        first.segment(8 * 6, cut=True)
        case.reset_at("ing_rst_n", 5.0)
        first.segment()
        case.drain()
    return case


def des_padding():
    case = Case("des_padding", 207, "short residuals that start late in a beat, live and replayed from the quarantine",
                "des")
    des_said, aes_said = 0x1C, 0x1E
    for said, cipher in ((des_said, 1), (aes_said, 0)):
        case.load_key(said, 0, cipher)
        case.load_key(said, 1, cipher)
        case.actkey(said, 2)
    des_flow = case.flow(0x0B2, des_said)
    aes_flow = case.flow(0x0B5, aes_said)
    case.drain()

    # The second segment starts `start` bytes before the residual, so its first payload
    # beat holds the end of the last block and then the residual from byte `start` on.
    def late_residuals(flow, block, key_sequence, follow):
        for residual in range(1, 8):
            for start in range(1, 9 - residual):
                case.add(flow, 12 + block + residual, key_sequence)
                if follow:
                    case.add(flow, 64, key_sequence)
                flow.segment(payload_cut(0, 12 + block) - start)
                flow.segment()

    for flow, block, name in ((des_flow, 8, "DES"), (aes_flow, 16, "AES")):
        case.marker(f"{name} residuals of 1 to 7 bytes from beat byte 1 to 7, last in their segment")
        late_residuals(flow, block, 2, False)
        case.marker(f"{name} residuals of 1 to 7 bytes from beat byte 1 to 7, a MAC header behind them")
        late_residuals(flow, block, 2, True)

    case.marker("residuals of 1 to 7 bytes after a block and after the clear bytes alone, back to back")
    for flow, block in ((des_flow, 8), (aes_flow, 16)):
        for residual in range(1, 8):
            case.add(flow, 12 + block + residual, 2)
        case.add(flow, 18, 2)
        case.add(flow, 19, 2)
        flow.segment()

    # Each round holds at most 7 PDUs, under the key sequence of parity 1 that is not
    # active yet, and the ACTKEY behind them replays them.
    for flow, block, said, name in ((des_flow, 8, des_said, "DES"), (aes_flow, 16, aes_said, "AES")):
        case.marker(f"held {name} PDUs with residuals from beat byte 1 to 7, replayed")
        key_sequence = 3
        for residual in range(1, 8):
            for start in range(1, 9 - residual):
                case.add(flow, 12 + block + residual, key_sequence)
                flow.segment(payload_cut(0, 12 + block) - start)
                flow.segment()
            case.add(flow, 64, 2)
            flow.segment()
            case.actkey(said, key_sequence)
            case.drain()
            key_sequence = 1 if key_sequence == 3 else 3
    case.drain()
    require_empty(case)
    return case


def main():
    builders = [workload, latency, latency_split, errors, quarantine, config, context, resets_ingress,
                lambda: resets_core("resets_core", "rst_n", 108),
                lambda: resets_core("resets_both", "both", 109),
                des_mixed, des_only, des_latency, des_cbc, des_keys, des_resets, lambda: config("des"), des_padding]
    print(f"{'case':16} {'beats':>7} {'egress':>7} {'statuses':>8}")
    for builder in builders:
        name, beats, egress, statuses = builder().write()
        print(f"{name:16} {beats:7} {egress:7} {statuses:8}")


if __name__ == "__main__":
    main()
