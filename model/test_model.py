#!/usr/bin/env python3
"""Checks of the reference model against published vectors and block-level properties."""

import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sailor_model as model  # noqa: E402

results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition)))
    print(f"{'pass' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail and not condition else ""))


def unhex(text):
    return bytes.fromhex(text.replace(" ", ""))


# CRCs: check values from the Catalogue of parametrised CRC algorithms (CRC-32/ISO-HDLC and
# CRC-16/IBM-SDLC, also known as X-25), which the interface document repeats
check("CRC-16/X.25 check value 0x906E", model.crc16_x25(b"123456789") == 0x906E)
check("CRC-32 check value 0xCBF43926", model.crc32(b"123456789") == 0xCBF43926)
rng = random.Random(11)
samples = [rng.randbytes(rng.randrange(1, 200)) for _ in range(50)]
check("CRC-32 equals zlib.crc32 on 50 random strings",
      all(model.crc32(sample) == zlib.crc32(sample) for sample in samples))

# AES-128: FIPS 197 Appendix A.1 (key expansion) and Appendix C.1 (AES-128 example)
expansion_key = unhex("2b7e151628aed2a6abf7158809cf4f3c")
aes = model.Aes128(expansion_key)
check("FIPS 197 A.1 round key 1", aes.round_key(1) == unhex("a0fafe1788542cb123a339392a6c7605"))
check("FIPS 197 A.1 round key 2", aes.round_key(2) == unhex("f2c295f27a96b9435935807a7359f67f"))
check("FIPS 197 A.1 round key 10 (w40 to w43)",
      aes.round_key(10) == unhex("d014f9a8c9ee2589e13f0cc8b6630ca6"))

aes = model.Aes128(unhex("000102030405060708090a0b0c0d0e0f"))
plain = unhex("00112233445566778899aabbccddeeff")
cipher_text = unhex("69c4e0d86a7b0430d8cdb78070b4c55a")
check("FIPS 197 C.1 cipher", aes.encrypt(plain) == cipher_text)
check("FIPS 197 C.1 inverse cipher", aes.decrypt(cipher_text) == plain)

# CBC-AES128: NIST SP 800-38A Appendix F.2.1 (encrypt) and F.2.2 (decrypt)
aes = model.Aes128(expansion_key)
iv = unhex("000102030405060708090a0b0c0d0e0f")
plain = unhex("6bc1bee22e409f96e93d7e117393172a ae2d8a571e03ac9c9eb76fac45af8e51"
              "30c81c46a35ce411e5fbc1191a0a52ef f69f2445df4f9b17ad2b417be66c3710")
cipher_text = unhex("7649abac8119b246cee98e9b12e9197d 5086cb9b507219ee95db113a917678b2"
                    "73bed6b8e3c1743b7116e69e22229516 3ff1caa1681fac09120eca307586e1a7")
check("SP 800-38A F.2.1 CBC-AES128.Encrypt", model.cbc_encrypt(aes, iv, plain) == cipher_text)
check("SP 800-38A F.2.2 CBC-AES128.Decrypt", model.cbc_decrypt(aes, iv, cipher_text) == plain)

# DES: the worked example of J. Orlin Grabbe, "The DES Algorithm Illustrated"
des = model.Des(unhex("133457799bbcdff1"))
check("DES worked example (Grabbe) encrypt",
      des.encrypt(unhex("0123456789abcdef")) == unhex("85e813540f0ab405"))
check("DES worked example (Grabbe) decrypt",
      des.decrypt(unhex("85e813540f0ab405")) == unhex("0123456789abcdef"))

# NIST SP 800-17 Appendix B, Table 1 (variable plaintext known answer test), first entries
des = model.Des(unhex("0101010101010101"))
variable_plaintext = ["95f8a5e5dd31d900", "dd7f121ca5015619", "2e8653104f3834ea", "4bd388ff6cd81d4f"]
check("SP 800-17 B Table 1 entries 1 to 4",
      all(des.encrypt((1 << (63 - index)).to_bytes(8, "big")) == unhex(expected)
          for index, expected in enumerate(variable_plaintext)))

# DES-CBC: FIPS 81 Appendix C, Table C1 ("Now is the time for all ")
des = model.Des(unhex("0123456789abcdef"))
des_iv = unhex("1234567890abcdef")
des_cipher = unhex("e5c7cdde872bf27c 43e934008c389c0f 683788499a7c05f6")
check("FIPS 81 Table C1 DES-CBC encrypt",
      model.cbc_encrypt(des, des_iv, b"Now is the time for all ") == des_cipher)
check("FIPS 81 Table C1 DES-CBC decrypt",
      model.cbc_decrypt(des, des_iv, des_cipher) == b"Now is the time for all ")

# a mistyped S-box entry repeats a value in its row
check("DES S-box rows are permutations of 0 to 15",
      all(sorted(box[16 * row:16 * row + 16]) == list(range(16))
          for box in model.DES_SBOXES for row in range(4)))

# Residual termination, against its definition computed here block by block
aes = model.Aes128(rng.randbytes(16))
iv = rng.randbytes(16)
residual_right = True
round_trip = True
for length in range(1, 70):
    data = rng.randbytes(length)
    encrypted = model.cbc_encrypt(aes, iv, data)
    full = length // 16
    chain = encrypted[16 * full - 16:16 * full] if full else iv
    keystream = aes.encrypt(chain)
    residual_right &= encrypted[16 * full:] == bytes(a ^ b for a, b in zip(data[16 * full:], keystream))
    round_trip &= model.cbc_decrypt(aes, iv, encrypted) == data and len(encrypted) == length
check("AES residual is the plaintext XOR E(last ciphertext block or IV), lengths 1 to 69", residual_right)
check("AES-CBC with residual decrypts to itself, lengths 1 to 69", round_trip)
des = model.Des(rng.randbytes(8))
check("DES-CBC with residual decrypts to itself, lengths 1 to 40",
      all(model.cbc_decrypt(des, des_iv, model.cbc_encrypt(des, des_iv, data)) == data
          for data in (rng.randbytes(length) for length in range(1, 41))))

# Block level
SAID, FLOW, CHANNEL, SID, CFG_FLOW = 0x15, 0x0A3, 0x6, 0x1234, 0x1FF
key = rng.randbytes(16)
key_iv = rng.randbytes(16)


def configured_block(activate=True):
    block = model.Block()
    packets = [model.ldkey_packet(SAID, 0, key, key_iv),
               model.command_packet(model.bind_instruction(FLOW, SAID))]
    if activate:
        packets.append(model.command_packet(model.actkey_instruction(SAID, 2)))
    for packet in packets:
        send(block, packet, CFG_FLOW, cfg=1)
    block.egress.clear()
    return block


def send(block, payload, flow=FLOW, cfg=0, channel=CHANNEL, last=True):
    if isinstance(payload, list):
        payload = b"".join(payload)
    beats = [payload[index:index + 8] for index in range(0, len(payload), 8)]
    for index, beat in enumerate(beats):
        block.beat(int(index == 0), int(last and index == len(beats) - 1), len(beat), channel, flow, cfg, beat)


def pdu_bytes(frame, key_sequence=2):
    cipher = model.Aes128(key)
    return model.mac_header(len(frame), key_sequence, SID) + model.encrypt_pdu(frame, cipher, key_iv)


def frame_of(length):
    return model.with_fcs(rng.randbytes(length - 4))


def data_of(beats):
    return b"".join(beat.data for beat in beats if beat.kind == model.KIND_DATA)


def expected_sizes(length):
    encrypted = length - 12
    tail = encrypted % 16
    return [8, 4] + [8, 8] * (encrypted // 16) + ([tail] if 0 < tail <= 8 else [8, tail - 8] if tail else [])


def words(block, kind=model.KIND_STATUS):
    return [int.from_bytes(beat.data, "big") for beat in block.egress if beat.kind == kind]


def refuses(action):
    try:
        action()
    except model.OpenPoint:
        return True
    return False


good_sizes = True
good_data = True
good_status = True
for length in (18, 27, 28, 64, 65, 100, 1518):
    frame = frame_of(length)
    block = configured_block()
    send(block, model.segment_header(5, SID, pointer=0) + pdu_bytes(frame))
    data_beats = [beat for beat in block.egress if beat.kind == model.KIND_DATA]
    good_sizes &= [beat.nbytes for beat in data_beats] == expected_sizes(length)
    good_sizes &= data_beats[0].first == 1 and data_beats[-1].last == 1
    good_sizes &= sum(beat.first + beat.last for beat in data_beats) == 2
    good_data &= data_of(block.egress) == frame
    status = block.egress[-1]
    good_status &= (status.kind == model.KIND_STATUS and status.first == 1 and status.last == 1
                    and int.from_bytes(status.data, "big") == model.status_word(model.OK, 2, SAID, False, SID, length))
check("encrypted frame from the model's encryptor decrypts to itself (PDU lengths 18 to 1518)", good_data)
check("egress beats are 8 and 4 clear, 8 and 8 a block, the residual as r or 8 and r-8", good_sizes)
check("status word OK with key sequence, SAID, SID and length", good_status)

frame = frame_of(64)
every_cut_same = True
cut_statuses = True
reference = None
for cut in range(1, 11 + 64):
    block = configured_block()
    stream = pdu_bytes(frame)
    send(block, model.segment_header(7, SID, pointer=0) + stream[:cut])
    send(block, model.segment_header(8, SID) + stream[cut:])
    lines = [beat.line() for beat in block.egress if beat.kind == model.KIND_DATA]
    reference = reference or lines
    every_cut_same &= lines == reference
    if cut < 11:
        expected = model.status_word(model.OK, 2, SAID, False, SID, 64)
    else:
        expected = model.status_word(model.OK, 0, SAID, False, SID, 0)
    cut_statuses &= words(block) == [expected] and block.egress[-1].kind == model.KIND_STATUS
check("a 64-byte frame cut at each of its 74 byte positions gives the same data beats", every_cut_same)
check("its status word is whole for a cut in the MAC header, parity and length 0 for any later cut", cut_statuses)

crc_fails = True
for bit in range(0, 64 * 8, 7):
    damaged = bytearray(frame)
    damaged[bit // 8] ^= 1 << (bit % 8)
    crc_fails &= not model.frame_good(bytes(damaged))
check("a frame with one flipped bit fails its CRC (every 7th bit of 64 bytes)", crc_fails and model.frame_good(frame))

block = configured_block()
stream = bytearray(pdu_bytes(frame))
stream[11 + 30] ^= 0x04
send(block, model.segment_header(3, SID, pointer=0) + bytes(stream))
status = int.from_bytes(block.egress[-1].data, "big")
check("a flipped ciphertext bit gives status CRC_ERROR", status >> 60 == model.CRC_ERROR)

block = configured_block()
send(block, model.segment_header(3, SID, pointer=0, good_hcs=False) + pdu_bytes(frame))
check("a segment header with a wrong HCS gives one SEGMENT_ERROR and nothing else",
      block.lines() == [model.EgressBeat(1, FLOW, CHANNEL, 1, 1, 8,
                                         model.status_word(model.SEGMENT_ERROR).to_bytes(8, "big")).line()])

block = configured_block(activate=False)
send(block, model.segment_header(3, SID, pointer=0) + pdu_bytes(frame) + pdu_bytes(frame))
held_silent = not block.egress
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
statuses = [int.from_bytes(beat.data, "big") for beat in block.egress if beat.kind == model.KIND_STATUS]
check("PDUs under an inactive key are held, then replayed after ACTKEY with bit 48 set",
      held_silent and statuses == [model.status_word(model.OK, 2, SAID, True, SID, 64)] * 2
      and data_of(block.egress) == frame + frame)

# Sequence gaps and ingress resets
stream = pdu_bytes(frame) + pdu_bytes(frame)
block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:5])
send(block, model.segment_header(3, SID, pointer=75 - 5 - 20) + stream[5 + 20:])
check("a gap cutting a MAC header gives one SEQUENCE_GAP with code and SAID, then the next frame",
      words(block) == [model.status_word(model.SEQUENCE_GAP, said=SAID),
                       model.status_word(model.OK, 2, SAID, False, SID, 64)])

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:75])
send(block, model.segment_header(4, SID, pointer=0) + stream[75:])
check("a gap at a frame boundary gives one SEQUENCE_GAP with code and SAID",
      words(block)[1:] == [model.status_word(model.SEQUENCE_GAP, said=SAID),
                           model.status_word(model.OK, 2, SAID, False, SID, 64)])

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:75])
send(block, model.segment_header(5, SID, pointer=None) + stream[75:80])
send(block, model.segment_header(9, SID, pointer=0) + stream[75:])
waiting_quiet = words(block)[1:] == [model.status_word(model.SEQUENCE_GAP, said=SAID),
                                     model.status_word(model.OK, 2, SAID, False, SID, 64)]
block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:75 + 30])
send(block, model.segment_header(4, SID, pointer=0) + stream[:75])
send(block, model.segment_header(8, SID, pointer=0) + stream[:75])
check("after a gap any sequence number is taken until a pointer is found, then a mismatch is a gap again",
      waiting_quiet and [word >> 60 for word in words(block)]
      == [model.OK, model.SEQUENCE_GAP, model.OK, model.SEQUENCE_GAP, model.OK])

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + model.mac_header(64, 2, SID, good_hcs=False))
send(block, model.segment_header(2, SID, pointer=16) + stream[:16])
send(block, model.segment_header(3, SID) + stream[16:75])
send(block, model.segment_header(4, SID, pointer=0))
send(block, model.segment_header(5, SID, pointer=8) + stream[64:72] + stream[:75])
check("a pointer equal to the payload length, or 0 in an empty segment, points at no byte and is skipped",
      [word >> 60 for word in words(block)] == [model.HCS_ERROR, model.OK])

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:75] + bytes(5), last=False)
block.drain()
block.reset_ingress()
block.drain()
block.reset_ingress()
check("an ingress reset in mid-segment gives one TRUNCATED with code and SAID, between bursts nothing",
      words(block)[1:] == [model.status_word(model.TRUNCATED, said=SAID)])

block = configured_block()
three = stream + pdu_bytes(frame)
send(block, model.segment_header(1, SID, pointer=200) + three[:120])
send(block, model.segment_header(2, SID, pointer=150 - 120) + three[120:])
check("a pointer beyond the payload skips it and the flow waits for the next pointer",
      words(block) == [model.status_word(model.OK, 2, SAID, False, SID, 64)])

lines = []
for last in (False, True):
    block = configured_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:70], last=last)
    send(block, model.command_packet(model.timeout_instruction(model.DEFAULT_TIMEOUT)), CFG_FLOW, cfg=1, last=last)
    send(block, model.segment_header(2, SID) + stream[70:])
    lines.append(block.lines())
check("ing_first in an open burst ends it as if its last beat had come", lines[0] == lines[1] and len(lines[0]) == 21)

# Ordering behind held PDUs
block = configured_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame)
     + model.mac_header(64, 2, SID, version=2) + bytes(64) + pdu_bytes(frame))
send(block, model.segment_header(2, SID, pointer=0, good_hcs=False) + bytes(16))
send(block, model.segment_header(2, SID, pointer=0) + model.mac_header(64, 2, SID, good_hcs=False) + bytes(64))
parser_first = [word >> 60 for word in words(block)] == [model.VERSION_ERROR, model.SEGMENT_ERROR, model.HCS_ERROR]
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
check("parser status words leave at once, ahead of the held PDUs of their flow",
      parser_first and [word >> 60 for word in words(block)][3:] == [model.OK, model.OK]
      and all(word >> 48 & 1 for word in words(block)[3:]))

# Quarantine ring
block = configured_block(activate=False)
block.quarantine.head = 400
big = frame_of(1518)
odd_frame = frame_of(12 + 16 * 30 + 1)
for sequence in range(5):
    send(block, model.segment_header(sequence, SID, pointer=0) + pdu_bytes(big))
send(block, model.segment_header(5, SID, pointer=0) + pdu_bytes(odd_frame) + pdu_bytes(frame))
full = (sum(entry.slots for entry in block.quarantine.ring) == 512
        and words(block) == [model.status_word(model.OVERFLOW, 2, SAID, False, SID, 64)])
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
check("a ring filled from slot 400 takes 512 slots across its wrap, overflows the next PDU and replays whole",
      full and data_of(block.egress) == big * 5 + odd_frame)

other = 0x0A4
block = configured_block(activate=False)
for packet in (model.ldkey_packet(0x16, 1, key, key_iv), model.command_packet(model.bind_instruction(other, 0x16)),
               model.command_packet(model.actkey_instruction(SAID, 3))):
    send(block, packet, CFG_FLOW, cfg=1)
send(block, model.segment_header(0, SID, pointer=0) + pdu_bytes(big))
for sequence in range(4):
    send(block, model.segment_header(sequence, SID, pointer=0) + model.mac_header(1518, 1, SID)
         + model.encrypt_pdu(big, model.Aes128(key), key_iv), other)
send(block, model.command_packet(model.actkey_instruction(0x16, 1)), CFG_FLOW, cfg=1)
block.drain()
before = len(words(block))
send(block, model.segment_header(4, SID, pointer=0) + model.mac_header(1518, 3, SID)
     + model.encrypt_pdu(big, model.Aes128(key), key_iv), other)
check("slots of PDUs that left stay taken until every older PDU has left",
      words(block)[before:] == [model.status_word(model.OVERFLOW, 3, 0x16, False, SID, 1518)])

others = (0x0A4, 0x0A5, 0x0A6)
block = configured_block(activate=False)
send(block, model.ldkey_packet(0x16, 1, key, key_iv), CFG_FLOW, cfg=1)
for flow in others:
    send(block, model.command_packet(model.bind_instruction(flow, 0x16)), CFG_FLOW, cfg=1)
send(block, model.segment_header(0, SID, pointer=0) + pdu_bytes(frame))
for flow in others:
    send(block, model.segment_header(0, SID, pointer=0) + pdu_bytes(frame, 1) * 5, flow)
send(block, model.command_packet(model.actkey_instruction(0x16, 1)), CFG_FLOW, cfg=1)
block.drain()
before = len(words(block))
for flow in others:
    send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame, 3) * (6 if flow == others[-1] else 5), flow)
check("a descriptor is free once its PDU has left, while its slots wait behind the oldest PDU",
      words(block)[before:] == [model.status_word(model.OVERFLOW, 3, 0x16, False, SID, 64)]
      and len(block.quarantine.live()) == 16 and len(block.quarantine.ring) == 31)

block = configured_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame))
send(block, model.command_packet(model.bind_instruction(FLOW, SAID, bind=False)), CFG_FLOW, cfg=1)
send(block, model.segment_header(2, SID, pointer=0) + pdu_bytes(frame))
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
unbound_left = (words(block) == [model.status_word(model.UNBOUND), model.status_word(model.OK, 2, SAID, True, SID, 64)]
                and data_of(block.egress) == frame)
block = configured_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame))
check("unbinding a flow leaves its held PDUs to replay, binding it again is refused as open",
      unbound_left and refuses(lambda: send(block, model.command_packet(model.bind_instruction(FLOW, SAID)),
                                            CFG_FLOW, cfg=1)))

closes = []
for cut_by_reset in (False, True):
    block = configured_block(activate=False)
    send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame) * 16 + pdu_bytes(big)[:300],
         last=not cut_by_reset)
    if cut_by_reset:
        block.drain()
        block.reset_ingress()
    else:
        send(block, model.segment_header(3, SID) + bytes(8))
    closes += words(block)
check("a gap or a reset inside a PDU dropped by OVERFLOW carries the code and the SAID only",
      closes == [model.status_word(model.OVERFLOW, 2, SAID, False, SID, 1518),
                 model.status_word(model.SEQUENCE_GAP, said=SAID),
                 model.status_word(model.OVERFLOW, 2, SAID, False, SID, 1518),
                 model.status_word(model.TRUNCATED, said=SAID)])

# Held PDUs still arriving: the timeout, and BIND or unbind of their flow
held_stream = pdu_bytes(big, 0)
rest = len(held_stream) - 300
timeout_word = model.status_word(model.TIMEOUT, 0, SAID, True, SID, 1518)


def timed_block():
    block = configured_block()
    send(block, model.command_packet(model.timeout_instruction(8)), CFG_FLOW, cfg=1)
    block.egress.clear()
    return block


block = timed_block()
send(block, model.segment_header(1, SID, pointer=0) + held_stream[:300])
block.wait(0x1000)
dropped = words(block) == [timeout_word] and not block.quarantine.ring
send(block, model.segment_header(2, SID, pointer=rest) + held_stream[300:] + pdu_bytes(frame))
check("a held PDU still arriving at the timeout leaves with TIMEOUT, its later bytes are discarded",
      dropped and words(block)[1:] == [model.status_word(model.OK, 2, SAID, False, SID, 64)]
      and data_of(block.egress) == frame)

closes = []
for cut_by_reset in (False, True):
    block = timed_block()
    send(block, model.segment_header(1, SID, pointer=0) + held_stream[:296], last=not cut_by_reset)
    block.wait(0x1000)
    if cut_by_reset:
        block.drain()
        block.reset_ingress()
    else:
        send(block, model.segment_header(3, SID) + bytes(8))
    closes.append(words(block))
check("a gap or a reset after that TIMEOUT gives no status word", closes == [[timeout_word]] * 2)

block = timed_block()
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame, 0) + pdu_bytes(big)[:300])
block.wait(0x1000)
check("a PDU still arriving at the timeout is dropped whatever its key",
      words(block) == [model.status_word(model.TIMEOUT, 0, SAID, True, SID, 64),
                       model.status_word(model.TIMEOUT, 2, SAID, True, SID, 1518)]
      and not block.quarantine.ring)

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + held_stream[:300])
send(block, model.command_packet(model.bind_instruction(FLOW, SAID)), CFG_FLOW, cfg=1)
abandoned = not words(block) and not block.quarantine.ring
send(block, model.segment_header(2, SID, pointer=rest) + held_stream[300:] + pdu_bytes(frame))
check("BIND of a flow whose held PDU is still arriving frees it silently, the PDU at the pointer is live",
      abandoned and words(block) == [model.status_word(model.OK, 2, SAID, False, SID, 64)]
      and data_of(block.egress) == frame)

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame, 0) + held_stream[:300])
send(block, model.command_packet(model.bind_instruction(FLOW, SAID, bind=False)), CFG_FLOW, cfg=1)
kept = len(block.quarantine.live()) == 1
send(block, model.command_packet(model.actkey_instruction(SAID, 0)), CFG_FLOW, cfg=1)
check("unbinding it frees the PDU still arriving and replays the complete one as usual",
      kept and words(block) == [model.status_word(model.OK, 0, SAID, True, SID, 64)]
      and data_of(block.egress) == frame and not block.quarantine.ring)

orders = []
for broken in ({"enable": 0}, {"good_hcs": False}):
    block = configured_block(activate=False)
    send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame)[:11 + 40])
    send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
    send(block, model.segment_header(2, SID) + pdu_bytes(frame)[11 + 40:])
    send(block, model.segment_header(3, SID, pointer=0) + model.mac_header(64, 2, SID, **broken) + bytes(64))
    orders.append([word >> 60 for word in words(block)])
check("the segment right behind the one that completes a replayable held PDU leaves after the replay",
      orders == [[model.OK, model.NOT_ENCRYPTED], [model.OK, model.HCS_ERROR]])

# Status words of live frames that go on past the segment of their MAC header
other = 0x0A4


def two_parity_block(activate=True):
    block = configured_block(activate)
    packets = [model.ldkey_packet(SAID, 1, key, key_iv), model.command_packet(model.bind_instruction(other, SAID))]
    if activate:
        packets.append(model.command_packet(model.actkey_instruction(SAID, 0xB)))
    for packet in packets:
        send(block, packet, CFG_FLOW, cfg=1)
    block.egress.clear()
    return block


def flow_words(block, flow=FLOW):
    return [int.from_bytes(beat.data, "big") for beat in block.egress
            if beat.kind == model.KIND_STATUS and beat.flow == flow]


continued = {}
for key_sequence in (2, 0xB):
    stream = pdu_bytes(frame, key_sequence)
    whole = {code: model.status_word(code, key_sequence, SAID, False, SID, 64)
             for code in (model.OK, model.TRUNCATED, model.VERSION_ERROR)}
    parity = {code: model.status_word(code, key_sequence & 1, SAID, False, SID, 0)
              for code in (model.OK, model.SEQUENCE_GAP, model.TRUNCATED)}
    outcomes = []

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream)
    outcomes.append(("one segment", flow_words(block) == [whole[model.OK]]))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:6])
    send(block, model.segment_header(2, SID) + stream[6:])
    outcomes.append(("MAC header split", flow_words(block) == [whole[model.OK]]))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(6, SID, pointer=0) + stream, other)
    send(block, model.segment_header(2, SID) + stream[40:])
    outcomes.append(("another flow between", flow_words(block) == [parity[model.OK]]
                     and flow_words(block, other) == [whole[model.OK]]
                     and all(data_of(beat for beat in block.egress if beat.flow == flow) == frame
                             for flow in (FLOW, other))))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(2, SID) + stream[40:])
    outcomes.append(("back to back", flow_words(block) == [parity[model.OK]] and data_of(block.egress) == frame))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:11])
    send(block, model.segment_header(2, SID) + stream[11:])
    outcomes.append(("MAC header at the segment end", flow_words(block) == [parity[model.OK]]))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(3, SID) + bytes(8))
    outcomes.append(("closed by a gap", flow_words(block) == [parity[model.SEQUENCE_GAP]]))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(2, SID) + stream[40:56], last=False)
    block.drain()
    block.reset_ingress()
    outcomes.append(("closed by a reset", flow_words(block) == [parity[model.TRUNCATED]]))

    block = two_parity_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40], last=False)
    block.drain()
    block.reset_ingress()
    outcomes.append(("closed by a reset in its own segment", flow_words(block) == [whole[model.TRUNCATED]]))

    block = two_parity_block()
    header = model.mac_header(64, key_sequence, SID, version=2)
    send(block, model.segment_header(1, SID, pointer=0) + header[:6])
    send(block, model.segment_header(2, SID) + header[6:] + bytes(64))
    outcomes.append(("VERSION_ERROR", flow_words(block) == [whole[model.VERSION_ERROR]]))

    block = two_parity_block(activate=False)
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(2, SID) + stream[40:])
    send(block, model.command_packet(model.actkey_instruction(SAID, key_sequence)), CFG_FLOW, cfg=1)
    outcomes.append(("held and replayed", flow_words(block)
                     == [model.status_word(model.OK, key_sequence, SAID, True, SID, 64)]
                     and data_of(block.egress) == frame))

    block = two_parity_block(activate=False)
    send(block, model.segment_header(1, SID, pointer=0) + stream[:40])
    send(block, model.segment_header(2, SID) + stream[40:56])
    send(block, model.segment_header(4, SID) + bytes(8))
    outcomes.append(("held and closed by a gap", flow_words(block)
                     == [model.status_word(model.SEQUENCE_GAP, key_sequence, SAID, True, SID, 64)]))

    for name, passed in outcomes:
        continued.setdefault(name, []).append(passed)
wrong = [name for name, passed in continued.items() if not all(passed)]
check("a live frame past its MAC header's segment reports parity and length 0, a held frame all fields",
      not wrong, f"wrong: {', '.join(wrong)}")

# Channels, keys and IVs between segments
block = configured_block()
long_frame = frame_of(100)
stream = pdu_bytes(long_frame)
send(block, model.segment_header(1, SID, pointer=0) + stream[:11 + 12 + 16 + 3], channel=2)
send(block, model.segment_header(2, SID) + stream[11 + 12 + 16 + 3:], channel=9)
channels = [beat.channel for beat in block.egress]
check("a frame continued on another channel: each beat and the status take the channel of their last byte",
      channels == [2, 2, 2, 2] + [9] * (len(channels) - 4) and data_of(block.egress) == long_frame)

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:11 + 10], channel=2)
send(block, model.segment_header(2, SID) + stream[11 + 10:11 + 12 + 16 + 10], channel=4)
send(block, model.segment_header(3, SID) + stream[11 + 12 + 16 + 10:], channel=9)
channels = [beat.channel for beat in block.egress]
check("clear bytes and a block split inside their first beat take the channel where they completed, both beats",
      channels == [4, 4, 4, 4] + [9] * (len(channels) - 4) and data_of(block.egress) == long_frame)

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:11 + 40], channel=2)
send(block, model.segment_header(3, SID, pointer=None) + stream[11 + 40:11 + 48], channel=7)
send(block, model.segment_header(4, SID, pointer=0) + stream[:11 + 40], channel=8)
send(block, model.segment_header(5, SID), channel=10, last=False)
block.drain()
block.reset_ingress()
closing = [(beat.channel, int.from_bytes(beat.data, "big") >> 60) for beat in block.egress
           if beat.kind == model.KIND_STATUS]
check("a live frame closed by a gap or a reset: the status word takes the channel of the burst being parsed",
      closing == [(7, model.SEQUENCE_GAP), (10, model.TRUNCATED)])

# Held frames leave on the channel of the burst in which their MAC header ended
held_channels = []
block = configured_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + stream[:5], channel=2)
send(block, model.segment_header(2, SID) + stream[5:40], channel=3)
send(block, model.segment_header(3, SID) + stream[40:], channel=9)
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
held_channels.append({beat.channel for beat in block.egress if beat.flow == FLOW} == {3}
                     and data_of(block.egress) == long_frame and words(block)[0] >> 48 & 1)
block = configured_block(activate=False)
send(block, model.command_packet(model.timeout_instruction(8)), CFG_FLOW, cfg=1)
send(block, model.segment_header(1, SID, pointer=0) + stream[:30], channel=4)
send(block, model.segment_header(2, SID) + stream[30:], channel=5)
block.wait(0x1000)
held_channels.append([(beat.channel, int.from_bytes(beat.data, "big") >> 60) for beat in block.egress
                      if beat.flow == FLOW] == [(4, model.TIMEOUT)])
block = configured_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + stream[:60], channel=6)
send(block, model.segment_header(3, SID, pointer=None) + stream[60:64], channel=7)
send(block, model.segment_header(4, SID, pointer=0) + stream[:50], channel=8)
send(block, model.segment_header(5, SID) + stream[50:60], channel=10, last=False)
block.drain()
block.reset_ingress()
held_channels.append([(beat.channel, word >> 60, word >> 48 & 1) for beat, word in
                      ((beat, int.from_bytes(beat.data, "big")) for beat in block.egress)]
                     == [(6, model.SEQUENCE_GAP, 1), (8, model.TRUNCATED, 1)])
check("a held frame leaves (replay, TIMEOUT, closed by a gap or a reset) on its MAC header's channel",
      all(held_channels), f"replay, timeout, closed: {held_channels}")

new_iv = bytes(reversed(key_iv))
plains = []
for cut in (11 + 12 + 5, 11 + 12 + 16 + 5):
    block = configured_block()
    send(block, model.segment_header(1, SID, pointer=0) + stream[:cut])
    send(block, model.ldkey_packet(SAID, 0, key, new_iv), CFG_FLOW, cfg=1)
    send(block, model.segment_header(2, SID) + stream[cut:])
    plains.append(data_of(block.egress))
check("a new IV between two segments changes the first block only while it is incomplete",
      plains[0][:12] == long_frame[:12] and plains[0][12:28] != long_frame[12:28]
      and plains[0][28:] == long_frame[28:] and plains[1] == long_frame)

block = configured_block()
header = model.mac_header(len(long_frame), 2, SID)
send(block, model.segment_header(1, SID ^ 0x0101, pointer=0) + header[:6])
send(block, model.segment_header(2, SID) + stream[6:] + header[:6])
send(block, model.segment_header(3, SID ^ 0x0101) + header[6:] + stream[11:])
check("the SID check uses the segment in which the MAC header ends",
      [word >> 60 for word in words(block)] == [model.OK, model.SID_ERROR] and data_of(block.egress) == long_frame)

block = configured_block()
send(block, model.segment_header(1, SID, pointer=0) + stream[:11 + 12 + 16 + 5])
send(block, model.ldkey_packet(SAID, 0, bytes(reversed(key)), key_iv), CFG_FLOW, cfg=1)
send(block, model.segment_header(2, SID) + stream[11 + 12 + 16 + 5:])
plain = data_of(block.egress)
check("a new key between two segments applies to the rest of the frame",
      plain[:28] == long_frame[:28] and plain[28:44] != long_frame[28:44])

# Configuration beats
block = configured_block()
act = model.command_packet(model.actkey_instruction(SAID, 2))[0]
send(block, [act, bytes(8), bytes(3)], CFG_FLOW, cfg=1)
send(block, [act[:6]], CFG_FLOW, cfg=1)
send(block, model.ldkey_packet(SAID, 1, key, key_iv)[:4] + [key_iv[8:15]], CFG_FLOW, cfg=1)
send(block, model.ldkey_packet(SAID, 1, key, key_iv) + [bytes(8), bytes(2)], CFG_FLOW, cfg=1)
send(block, model.command_packet(model.timeout_instruction(model.DEFAULT_TIMEOUT)), CFG_FLOW, cfg=1, last=False)
block.drain()
block.reset_ingress()
check("beats beyond those needed are ignored, a short needed beat fails, a cut packet gets no reply",
      [word >> 60 for word in words(block, model.KIND_REPLY)] == [0xE, 0xF, 0xF, 0xE]
      and (SAID, 1) in block.keys)

check("a configuration packet whose first beat holds under 4 bytes is refused as open",
      refuses(lambda: send(block, [act[:3]], CFG_FLOW, cfg=1)))

block = configured_block(activate=False)
for packet in (model.command_packet(model.actkey_instruction(SAID, 2)),
               model.ldkey_packet(SAID, 0, bytes(reversed(key)), key_iv),
               model.command_packet(model.bind_instruction(FLOW, SAID, bind=False))):
    send(block, packet, CFG_FLOW, cfg=1, last=False)
    block.drain()
    block.reset_ingress()
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame))
held_quiet = not block.egress
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
check("cut ACTKEY, LDKEY and BIND packets do nothing",
      held_quiet and words(block) == [model.status_word(model.OK, 2, SAID, True, SID, 64)]
      and data_of(block.egress) == frame and len(words(block, model.KIND_REPLY)) == 1)

block = configured_block()
send(block, model.segment_header(3, SID, pointer=0, good_hcs=False) + bytes(16), last=False)
block.drain()
block.reset_ingress()
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame), 0x0B0, last=False)
block.drain()
block.reset_ingress()
send(block, model.segment_header(3, SID, pointer=0) + pdu_bytes(frame))
check("a discarded burst cut by a reset gets no further status word",
      [word >> 60 for word in words(block)] == [model.SEGMENT_ERROR, model.UNBOUND, model.OK])

block = model.Block()
noise = rng.getrandbits(32)
noisy_ldkey = model.ldkey_packet(SAID, 0, key, key_iv)
noisy_ldkey[0] = ((model.ldkey_instruction(SAID, 0) | 0x7FFFF) << 32
                  | model.KEY_SEGMENT | 1 << 27 | 0xFF << 16).to_bytes(8, "big")
for instruction in (None, model.bind_instruction(FLOW, SAID) | 0x7FF, model.actkey_instruction(SAID, 2) | 0x1FFFF,
                    model.timeout_instruction(model.DEFAULT_TIMEOUT) | 0xFFF << 16):
    packet = noisy_ldkey if instruction is None else [(instruction << 32 | noise).to_bytes(8, "big")]
    send(block, packet, CFG_FLOW, cfg=1)
send(block, model.segment_header(1, SID, pointer=0) + pdu_bytes(frame))
check("command bits outside the listed fields are ignored",
      [word >> 60 for word in words(block, model.KIND_REPLY)] == [0xE] * 4 and block.timeout == model.DEFAULT_TIMEOUT
      and words(block) == [model.status_word(model.OK, 2, SAID, False, SID, 64)] and data_of(block.egress) == frame)

check("bytes of egr_data beyond egr_bytes are written as 0",
      all(line.endswith("00" * (8 - int(line.split()[6], 16))) for line in block.lines()))

# DES revision
check("AES key recovered from its last round key (FIPS 197 A.1)",
      model.aes_key_from_last_round(model.Aes128(expansion_key).round_key(10)) == expansion_key)

des_key = rng.randbytes(8)
des_iv = rng.randbytes(8)
des = model.Des(des_key)


def des_ldkey(said, parity, key_bytes, iv_bytes, filler=None):
    filler = filler or bytes(8)
    return model.ldkey_packet(said, parity, key_bytes + filler, iv_bytes + filler, cipher=1)


def des_block(activate=True, revision="des"):
    block = model.Block(revision)
    packets = [des_ldkey(SAID, 0, des_key, des_iv),
               model.command_packet(model.bind_instruction(FLOW, SAID))]
    if activate:
        packets.append(model.command_packet(model.actkey_instruction(SAID, 2)))
    for packet in packets:
        send(block, packet, CFG_FLOW, cfg=1)
    return block


def des_pdu(frame, key_sequence=2, cipher=None, iv=None):
    return (model.mac_header(len(frame), key_sequence, SID)
            + model.encrypt_pdu(frame, cipher or des, iv or des_iv))


def des_sizes(length):
    encrypted = length - 12
    return [8, 4] + [8] * (encrypted // 8) + ([encrypted % 8] if encrypted % 8 else [])


block = des_block(revision="base")
base_refuses = (words(block, model.KIND_REPLY)[0] >> 60 == 0xF and (SAID, 0) not in block.keys
                and len(block.egress) == 3)
block = des_block()
check("LDKEY with cipher 1 gets Failure in the base revision and Success in the DES revision",
      base_refuses and [word >> 60 for word in words(block, model.KIND_REPLY)] == [0xE] * 3
      and isinstance(block.keys[(SAID, 0)][0], model.Des))

# FIPS 81 Table C1 ciphertext as the encrypted part of a PDU, whose bytes are no frame
fips_key, fips_iv = unhex("0123456789abcdef"), unhex("1234567890abcdef")
fips_cipher = unhex("e5c7cdde872bf27c 43e934008c389c0f 683788499a7c05f6")
block = model.Block("des")
for packet in (des_ldkey(SAID, 0, fips_key, fips_iv), model.command_packet(model.bind_instruction(FLOW, SAID)),
               model.command_packet(model.actkey_instruction(SAID, 2))):
    send(block, packet, CFG_FLOW, cfg=1)
block.egress.clear()
clear_bytes = rng.randbytes(12)
send(block, model.segment_header(1, SID, pointer=0) + model.mac_header(36, 2, SID) + clear_bytes + fips_cipher)
check("FIPS 81 Table C1 through the block: three beats of 8 plaintext bytes, then CRC_ERROR",
      data_of(block.egress) == clear_bytes + b"Now is the time for all "
      and [beat.nbytes for beat in block.egress if beat.kind == model.KIND_DATA] == [8, 4, 8, 8, 8]
      and words(block) == [model.status_word(model.CRC_ERROR, 2, SAID, False, SID, 36)])

des_lengths = list(range(18, 36)) + [64, 100, 1518]
good_sizes = good_data = good_status = True
for length in des_lengths:
    frame = frame_of(length)
    block = des_block()
    block.egress.clear()
    send(block, model.segment_header(5, SID, pointer=0) + des_pdu(frame))
    data_beats = [beat for beat in block.egress if beat.kind == model.KIND_DATA]
    good_sizes &= [beat.nbytes for beat in data_beats] == des_sizes(length)
    good_sizes &= data_beats[0].first == 1 and data_beats[-1].last == 1
    good_sizes &= sum(beat.first + beat.last for beat in data_beats) == 2
    good_data &= data_of(block.egress) == frame
    good_status &= words(block) == [model.status_word(model.OK, 2, SAID, False, SID, length)]
check("DES frames of lengths 18 to 35, 64, 100 and 1518 (residuals 0 to 7, encrypted parts of 6 and 7 bytes) "
      "decrypt to themselves", good_data)
check("DES egress beats are 8 and 4 clear, one of 8 a block and one of r for a residual", good_sizes)
check("DES frames get status OK with key sequence, SAID, SID and length", good_status)

cut_same = True
for length in (19, 61):
    frame = frame_of(length)
    stream = des_pdu(frame)
    reference = None
    for cut in range(1, 11 + length):
        block = des_block()
        block.egress.clear()
        send(block, model.segment_header(7, SID, pointer=0) + stream[:cut])
        send(block, model.segment_header(8, SID) + stream[cut:])
        lines = [beat.line() for beat in block.egress if beat.kind == model.KIND_DATA]
        reference = reference or lines
        cut_same &= lines == reference and data_of(block.egress) == frame
        cut_same &= words(block)[-1] >> 60 == model.OK
check("DES frames of 19 and 61 bytes cut at every byte position give the same data beats", cut_same)

junk_same = True
frame = frame_of(77)
reference = None
for parity_bits, filler in ((0x00, bytes(8)), (0x01, rng.randbytes(8)), (0x01, bytes(8)), (0x00, rng.randbytes(8))):
    block = model.Block("des")
    marked_key = bytes(byte ^ parity_bits for byte in des_key)
    for packet in (des_ldkey(SAID, 0, marked_key, des_iv, filler),
                   model.command_packet(model.bind_instruction(FLOW, SAID)),
                   model.command_packet(model.actkey_instruction(SAID, 2))):
        send(block, packet, CFG_FLOW, cfg=1)
    send(block, model.segment_header(1, SID, pointer=0) + des_pdu(frame))
    reference = reference or block.lines()
    junk_same &= block.lines() == reference and data_of(block.egress) == frame
check("a DES key's parity bits and LDKEY beats 2 and 4 change nothing", junk_same)

# Held PDUs are cut at replay by the cipher of the key that makes them valid
held_right = True
lengths = (20, 27, 28, 35, 36, 1518)
frames = [frame_of(length) for length in lengths]
block = des_block(activate=False)
send(block, model.segment_header(1, SID, pointer=0) + b"".join(des_pdu(frame) for frame in frames))
held_right &= not block.egress[3:] and len(block.quarantine.live()) == len(lengths)
held_right &= [entry.slots for entry in block.quarantine.live()] == [model.pdu_slots(length) for length in lengths]
block.egress.clear()
send(block, model.command_packet(model.actkey_instruction(SAID, 2)), CFG_FLOW, cfg=1)
held_right &= data_of(block.egress) == b"".join(frames)
held_right &= ([beat.nbytes for beat in block.egress if beat.kind == model.KIND_DATA]
               == sum((des_sizes(length) for length in lengths), []))
held_right &= words(block) == [model.status_word(model.OK, 2, SAID, True, SID, length) for length in lengths]
check("held DES PDUs keep 16-byte slots and replay as DES blocks and residuals (last slot of 0 to 15 bytes)",
      held_right)

aes_key, aes_iv = rng.randbytes(16), rng.randbytes(16)
outcomes = []
for first_des in (False, True):
    frame = frame_of(100)
    block = model.Block("des")
    first = des_ldkey(SAID, 1, des_key, des_iv) if first_des else model.ldkey_packet(SAID, 1, aes_key, aes_iv)
    second = model.ldkey_packet(SAID, 1, aes_key, aes_iv) if first_des else des_ldkey(SAID, 1, des_key, des_iv)
    for packet in (first, model.command_packet(model.bind_instruction(FLOW, SAID))):
        send(block, packet, CFG_FLOW, cfg=1)
    # one PDU encrypted under the key loaded first, one under the key that replaces it
    aes = model.Aes128(aes_key)
    old, new = ((des, des_iv), (aes, aes_iv)) if first_des else ((aes, aes_iv), (des, des_iv))
    send(block, model.segment_header(1, SID, pointer=0) + des_pdu(frame, 3, *old) + des_pdu(frame, 3, *new))
    send(block, second, CFG_FLOW, cfg=1)
    block.egress.clear()
    send(block, model.command_packet(model.actkey_instruction(SAID, 3)), CFG_FLOW, cfg=1)
    sizes = [beat.nbytes for beat in block.egress if beat.kind == model.KIND_DATA]
    expected = des_sizes(100) if not first_des else expected_sizes(100)
    outcomes.append(sizes == expected * 2 and data_of(block.egress)[100:] == frame
                    and [word >> 60 for word in words(block)] == [model.CRC_ERROR, model.OK])
check("held PDUs of a SAID that changes cipher between keys are cut and decrypted by the new key's cipher",
      all(outcomes), f"AES to DES, DES to AES: {outcomes}")

# A frame keeps its cipher when the next segment finds the parity reloaded with the other one
kept = []
for frame_des in (True, False):
    frame = frame_of(100)
    block = model.Block("des")
    load = des_ldkey(SAID, 0, des_key, des_iv) if frame_des else model.ldkey_packet(SAID, 0, aes_key, aes_iv)
    other_load = model.ldkey_packet(SAID, 0, aes_key, aes_iv) if frame_des else des_ldkey(SAID, 0, des_key, des_iv)
    for packet in (load, model.command_packet(model.bind_instruction(FLOW, SAID)),
                   model.command_packet(model.actkey_instruction(SAID, 2))):
        send(block, packet, CFG_FLOW, cfg=1)
    block.egress.clear()
    cipher, iv = (des, des_iv) if frame_des else (model.Aes128(aes_key), aes_iv)
    stream = des_pdu(frame, 2, cipher, iv)
    send(block, model.segment_header(1, SID, pointer=0) + stream[:11 + 12 + 40])
    send(block, other_load, CFG_FLOW, cfg=1)
    send(block, model.segment_header(2, SID) + stream[11 + 12 + 40:])
    sizes = [beat.nbytes for beat in block.egress if beat.kind == model.KIND_DATA]
    plain = data_of(block.egress)
    kept.append(sizes == (des_sizes(100) if frame_des else expected_sizes(100))
                and plain[:12 + 32] == frame[:12 + 32] and plain[12 + 48:] != frame[12 + 48:]
                and words(block)[-1] == model.status_word(model.CRC_ERROR, 0, SAID, False, SID, 0))
check("a frame keeps its cipher across segments when its parity is reloaded with the other cipher",
      all(kept), f"DES frame, AES frame: {kept}")

block = des_block()
frame = frame_of(64)
send(block, model.segment_header(1, SID, pointer=0) + des_pdu(frame)[:40], last=False)
block.drain()
block.reset_core()
for packet in (model.command_packet(model.bind_instruction(FLOW, SAID)),
               model.command_packet(model.actkey_instruction(SAID, 2))):
    send(block, packet, CFG_FLOW, cfg=1)
block.egress.clear()
send(block, model.segment_header(4, SID, pointer=0) + des_pdu(frame))
check("a DES key keeps its cipher through a core reset and ACTKEY alone makes it valid again",
      data_of(block.egress) == frame and words(block) == [model.status_word(model.OK, 2, SAID, False, SID, 64)])

failed = [name for name, passed in results if not passed]
print(f"{len(results) - len(failed)} of {len(results)} checks passed")
sys.exit(1 if failed else 0)
