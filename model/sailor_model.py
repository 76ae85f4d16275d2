"""Reference model of SAILOR-BPI at its ports."""

from dataclasses import dataclass, field


class OpenPoint(Exception):
    """The interface document does not decide this case."""


class Ambiguous(Exception):
    """The outcome depends on timing that the model does not follow."""


# CRC-16 of ITU-T X.25 and CRC-32 of IEEE 802.3, both reflected

def _reflected_table(polynomial):
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
        table.append(value)
    return table


_CRC16_TABLE = _reflected_table(0x8408)
_CRC32_TABLE = _reflected_table(0xEDB88320)


def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC16_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFF


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC32_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


# AES-128

def _xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def _gf_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = _xtime(left)
        right >>= 1
    return product


def _make_sbox():
    sbox = [0] * 256
    for value in range(256):
        inverse = 1
        for _ in range(254):
            inverse = _gf_multiply(inverse, value)
        if value == 0:
            inverse = 0
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox[value] = result
    return sbox


SBOX = _make_sbox()
INV_SBOX = [0] * 256
for _index, _value in enumerate(SBOX):
    INV_SBOX[_value] = _index


def _rotate_right(word, bits):
    return ((word >> bits) | (word << (32 - bits))) & 0xFFFFFFFF


def _tables(sbox, coefficients):
    first = []
    for value in range(256):
        substituted = sbox[value]
        word = 0
        for coefficient in coefficients:
            word = (word << 8) | _gf_multiply(substituted, coefficient)
        first.append(word)
    return [first] + [[_rotate_right(word, 8 * turn) for word in first] for turn in (1, 2, 3)]


_TE = _tables(SBOX, (2, 1, 1, 3))
_TD = _tables(INV_SBOX, (14, 9, 13, 11))


def aes_expand_key(key):
    """The 44 words of the AES-128 key schedule (FIPS 197 section 5.2)."""
    if len(key) != 16:
        raise ValueError("AES-128 takes a 16-byte key")
    words = [int.from_bytes(key[4 * index:4 * index + 4], "big") for index in range(4)]
    round_constant = 1
    for index in range(4, 44):
        temp = words[index - 1]
        if index % 4 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = (SBOX[temp >> 24] << 24 | SBOX[(temp >> 16) & 0xFF] << 16
                    | SBOX[(temp >> 8) & 0xFF] << 8 | SBOX[temp & 0xFF])
            temp ^= round_constant << 24
            round_constant = _xtime(round_constant)
        words.append(words[index - 4] ^ temp)
    return words


def aes_key_from_last_round(round_key):
    """The cipher key whose schedule ends in round_key, by running the schedule backwards."""
    words = [0] * 40 + [int.from_bytes(round_key[4 * index:4 * index + 4], "big") for index in range(4)]
    constants = [1]
    for _ in range(9):
        constants.append(_xtime(constants[-1]))
    for index in range(43, 3, -1):
        temp = words[index - 1]
        if index % 4 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = (SBOX[temp >> 24] << 24 | SBOX[(temp >> 16) & 0xFF] << 16
                    | SBOX[(temp >> 8) & 0xFF] << 8 | SBOX[temp & 0xFF])
            temp ^= constants[index // 4 - 1] << 24
        words[index - 4] = words[index] ^ temp
    return b"".join(word.to_bytes(4, "big") for word in words[:4])


def _inverse_mix_word(word):
    # the Td tables hold InvSubBytes, so undo it with SBOX first
    return (_TD[0][SBOX[word >> 24]] ^ _TD[1][SBOX[(word >> 16) & 0xFF]]
            ^ _TD[2][SBOX[(word >> 8) & 0xFF]] ^ _TD[3][SBOX[word & 0xFF]])


class Aes128:
    block_size = 16

    def __init__(self, key):
        self.key = bytes(key)
        self.words = aes_expand_key(self.key)
        # equivalent inverse cipher (FIPS 197 section 5.3.5)
        self.decrypt_words = list(self.words[40:44])
        for round_index in range(9, 0, -1):
            self.decrypt_words += [_inverse_mix_word(word)
                                   for word in self.words[4 * round_index:4 * round_index + 4]]
        self.decrypt_words += self.words[0:4]

    def round_key(self, index):
        return b"".join(word.to_bytes(4, "big") for word in self.words[4 * index:4 * index + 4])

    @staticmethod
    def _run(block, keys, tables, sbox, order):
        te0, te1, te2, te3 = tables
        first, second, third = order
        state = [int.from_bytes(block[4 * index:4 * index + 4], "big") ^ keys[index]
                 for index in range(4)]
        for round_index in range(1, 10):
            base = 4 * round_index
            state = [te0[state[column] >> 24]
                     ^ te1[(state[(column + first) % 4] >> 16) & 0xFF]
                     ^ te2[(state[(column + second) % 4] >> 8) & 0xFF]
                     ^ te3[state[(column + third) % 4] & 0xFF]
                     ^ keys[base + column] for column in range(4)]
        output = bytearray()
        for column in range(4):
            word = (sbox[state[column] >> 24] << 24
                    | sbox[(state[(column + first) % 4] >> 16) & 0xFF] << 16
                    | sbox[(state[(column + second) % 4] >> 8) & 0xFF] << 8
                    | sbox[state[(column + third) % 4] & 0xFF]) ^ keys[40 + column]
            output += word.to_bytes(4, "big")
        return bytes(output)

    def encrypt(self, block):
        return self._run(block, self.words, _TE, SBOX, (1, 2, 3))

    def decrypt(self, block):
        return self._run(block, self.decrypt_words, _TD, INV_SBOX, (3, 2, 1))


# DES (FIPS 46-3)

_DES_IP = [58, 50, 42, 34, 26, 18, 10, 2, 60, 52, 44, 36, 28, 20, 12, 4,
           62, 54, 46, 38, 30, 22, 14, 6, 64, 56, 48, 40, 32, 24, 16, 8,
           57, 49, 41, 33, 25, 17, 9, 1, 59, 51, 43, 35, 27, 19, 11, 3,
           61, 53, 45, 37, 29, 21, 13, 5, 63, 55, 47, 39, 31, 23, 15, 7]
_DES_FP = [_DES_IP.index(position) + 1 for position in range(1, 65)]
_DES_E = [32, 1, 2, 3, 4, 5, 4, 5, 6, 7, 8, 9, 8, 9, 10, 11, 12, 13,
          12, 13, 14, 15, 16, 17, 16, 17, 18, 19, 20, 21, 20, 21, 22, 23, 24, 25,
          24, 25, 26, 27, 28, 29, 28, 29, 30, 31, 32, 1]
_DES_P = [16, 7, 20, 21, 29, 12, 28, 17, 1, 15, 23, 26, 5, 18, 31, 10,
          2, 8, 24, 14, 32, 27, 3, 9, 19, 13, 30, 6, 22, 11, 4, 25]
_DES_PC1 = [57, 49, 41, 33, 25, 17, 9, 1, 58, 50, 42, 34, 26, 18,
            10, 2, 59, 51, 43, 35, 27, 19, 11, 3, 60, 52, 44, 36,
            63, 55, 47, 39, 31, 23, 15, 7, 62, 54, 46, 38, 30, 22,
            14, 6, 61, 53, 45, 37, 29, 21, 13, 5, 28, 20, 12, 4]
_DES_PC2 = [14, 17, 11, 24, 1, 5, 3, 28, 15, 6, 21, 10,
            23, 19, 12, 4, 26, 8, 16, 7, 27, 20, 13, 2,
            41, 52, 31, 37, 47, 55, 30, 40, 51, 45, 33, 48,
            44, 49, 39, 56, 34, 53, 46, 42, 50, 36, 29, 32]
_DES_SHIFTS = [1, 1, 2, 2, 2, 2, 2, 2, 1, 2, 2, 2, 2, 2, 2, 1]
DES_SBOXES = [
    [14, 4, 13, 1, 2, 15, 11, 8, 3, 10, 6, 12, 5, 9, 0, 7,
     0, 15, 7, 4, 14, 2, 13, 1, 10, 6, 12, 11, 9, 5, 3, 8,
     4, 1, 14, 8, 13, 6, 2, 11, 15, 12, 9, 7, 3, 10, 5, 0,
     15, 12, 8, 2, 4, 9, 1, 7, 5, 11, 3, 14, 10, 0, 6, 13],
    [15, 1, 8, 14, 6, 11, 3, 4, 9, 7, 2, 13, 12, 0, 5, 10,
     3, 13, 4, 7, 15, 2, 8, 14, 12, 0, 1, 10, 6, 9, 11, 5,
     0, 14, 7, 11, 10, 4, 13, 1, 5, 8, 12, 6, 9, 3, 2, 15,
     13, 8, 10, 1, 3, 15, 4, 2, 11, 6, 7, 12, 0, 5, 14, 9],
    [10, 0, 9, 14, 6, 3, 15, 5, 1, 13, 12, 7, 11, 4, 2, 8,
     13, 7, 0, 9, 3, 4, 6, 10, 2, 8, 5, 14, 12, 11, 15, 1,
     13, 6, 4, 9, 8, 15, 3, 0, 11, 1, 2, 12, 5, 10, 14, 7,
     1, 10, 13, 0, 6, 9, 8, 7, 4, 15, 14, 3, 11, 5, 2, 12],
    [7, 13, 14, 3, 0, 6, 9, 10, 1, 2, 8, 5, 11, 12, 4, 15,
     13, 8, 11, 5, 6, 15, 0, 3, 4, 7, 2, 12, 1, 10, 14, 9,
     10, 6, 9, 0, 12, 11, 7, 13, 15, 1, 3, 14, 5, 2, 8, 4,
     3, 15, 0, 6, 10, 1, 13, 8, 9, 4, 5, 11, 12, 7, 2, 14],
    [2, 12, 4, 1, 7, 10, 11, 6, 8, 5, 3, 15, 13, 0, 14, 9,
     14, 11, 2, 12, 4, 7, 13, 1, 5, 0, 15, 10, 3, 9, 8, 6,
     4, 2, 1, 11, 10, 13, 7, 8, 15, 9, 12, 5, 6, 3, 0, 14,
     11, 8, 12, 7, 1, 14, 2, 13, 6, 15, 0, 9, 10, 4, 5, 3],
    [12, 1, 10, 15, 9, 2, 6, 8, 0, 13, 3, 4, 14, 7, 5, 11,
     10, 15, 4, 2, 7, 12, 9, 5, 6, 1, 13, 14, 0, 11, 3, 8,
     9, 14, 15, 5, 2, 8, 12, 3, 7, 0, 4, 10, 1, 13, 11, 6,
     4, 3, 2, 12, 9, 5, 15, 10, 11, 14, 1, 7, 6, 0, 8, 13],
    [4, 11, 2, 14, 15, 0, 8, 13, 3, 12, 9, 7, 5, 10, 6, 1,
     13, 0, 11, 7, 4, 9, 1, 10, 14, 3, 5, 12, 2, 15, 8, 6,
     1, 4, 11, 13, 12, 3, 7, 14, 10, 15, 6, 8, 0, 5, 9, 2,
     6, 11, 13, 8, 1, 4, 10, 7, 9, 5, 0, 15, 14, 2, 3, 12],
    [13, 2, 8, 4, 6, 15, 11, 1, 10, 9, 3, 14, 5, 0, 12, 7,
     1, 15, 13, 8, 10, 3, 7, 4, 12, 5, 6, 11, 0, 14, 9, 2,
     7, 11, 4, 1, 9, 12, 14, 2, 0, 6, 10, 13, 15, 3, 5, 8,
     2, 1, 14, 7, 4, 10, 8, 13, 15, 12, 9, 0, 3, 5, 6, 11],
]


def _permute(value, width, table):
    result = 0
    for position in table:
        result = (result << 1) | ((value >> (width - position)) & 1)
    return result


class Des:
    block_size = 8

    def __init__(self, key):
        self.key = bytes(key)
        if len(self.key) != 8:
            raise ValueError("DES takes an 8-byte key")
        permuted = _permute(int.from_bytes(self.key, "big"), 64, _DES_PC1)
        left, right = permuted >> 28, permuted & 0xFFFFFFF
        self.subkeys = []
        for shift in _DES_SHIFTS:
            left = ((left << shift) | (left >> (28 - shift))) & 0xFFFFFFF
            right = ((right << shift) | (right >> (28 - shift))) & 0xFFFFFFF
            self.subkeys.append(_permute(left << 28 | right, 56, _DES_PC2))

    @staticmethod
    def _feistel(half, subkey):
        mixed = _permute(half, 32, _DES_E) ^ subkey
        output = 0
        for box in range(8):
            chunk = (mixed >> (42 - 6 * box)) & 0x3F
            row = (chunk >> 4 & 2) | (chunk & 1)
            column = (chunk >> 1) & 0xF
            output = (output << 4) | DES_SBOXES[box][16 * row + column]
        return _permute(output, 32, _DES_P)

    def _run(self, block, subkeys):
        permuted = _permute(int.from_bytes(block, "big"), 64, _DES_IP)
        left, right = permuted >> 32, permuted & 0xFFFFFFFF
        for subkey in subkeys:
            left, right = right, left ^ self._feistel(right, subkey)
        return _permute(right << 32 | left, 64, _DES_FP).to_bytes(8, "big")

    def encrypt(self, block):
        return self._run(block, self.subkeys)

    def decrypt(self, block):
        return self._run(block, self.subkeys[::-1])


# CBC with residual termination

def cbc_encrypt(cipher, iv, data):
    size = cipher.block_size
    full = len(data) // size
    chain = bytes(iv)
    output = bytearray()
    for index in range(full):
        chain = cipher.encrypt(xor_bytes(data[index * size:(index + 1) * size], chain))
        output += chain
    residual = data[full * size:]
    if residual:
        output += xor_bytes(residual, cipher.encrypt(chain))
    return bytes(output)


def cbc_decrypt(cipher, iv, data):
    size = cipher.block_size
    full = len(data) // size
    chain = bytes(iv)
    output = bytearray()
    for index in range(full):
        block = bytes(data[index * size:(index + 1) * size])
        output += xor_bytes(cipher.decrypt(block), chain)
        chain = block
    residual = data[full * size:]
    if residual:
        output += xor_bytes(residual, cipher.encrypt(chain))
    return bytes(output)


# Frames and headers

CLEAR_BYTES = 12
MAC_HEADER_BYTES = 11


def frame_good(frame):
    return crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


def with_fcs(body):
    return bytes(body) + crc32(body).to_bytes(4, "little")


def encrypt_pdu(frame, cipher, iv):
    return bytes(frame[:CLEAR_BYTES]) + cbc_encrypt(cipher, iv, frame[CLEAR_BYTES:])


def pdu_slots(length):
    encrypted = length - CLEAR_BYTES
    return 1 + encrypted // 16 + (1 if encrypted % 16 else 0)


def segment_header(sequence, sid, pointer=None, good_hcs=True, reserved=False):
    word = (sequence & 0x1FFF) << 35 | (sid & 0x3FFF) << 16
    if reserved:
        word |= 1 << 62 | 0x1F << 30
    if pointer is not None:
        word |= 1 << 63 | (pointer & 0x3FFF) << 48
    head = word.to_bytes(8, "big")[:6]
    hcs = crc16_x25(head)
    if not good_hcs:
        hcs ^= 0x8001
    return head + bytes([hcs & 0xFF, hcs >> 8])


def mac_header(pdu_length, key_sequence, sid, version=1, enable=1, fc=0x01, mac_parm=5,
               extended=0x34, request=0, length_field=None, good_hcs=True):
    if length_field is None:
        length_field = 5 + pdu_length
    toggle = key_sequence & 1
    head = bytes([fc, mac_parm, (length_field >> 8) & 0xFF, length_field & 0xFF, extended,
                  (key_sequence & 0xF) << 4 | (version & 0xF),
                  enable << 7 | toggle << 6 | (sid >> 8) & 0x3F, sid & 0xFF, request])
    hcs = crc16_x25(head)
    if not good_hcs:
        hcs ^= 0x0810
    return head + bytes([hcs & 0xFF, hcs >> 8])


# Status and reply words

(OK, CRC_ERROR, HCS_ERROR, HEADER_ERROR, LENGTH_ERROR, VERSION_ERROR, SID_ERROR, NOT_ENCRYPTED,
 UNBOUND, SEQUENCE_GAP, TRUNCATED, TIMEOUT, OVERFLOW, SEGMENT_ERROR) = range(14)

STATUS_NAMES = ["OK", "CRC_ERROR", "HCS_ERROR", "HEADER_ERROR", "LENGTH_ERROR", "VERSION_ERROR",
                "SID_ERROR", "NOT_ENCRYPTED", "UNBOUND", "SEQUENCE_GAP", "TRUNCATED", "TIMEOUT",
                "OVERFLOW", "SEGMENT_ERROR"]

KIND_DATA, KIND_STATUS, KIND_REPLY = 0, 1, 2

OP_LDKEY, OP_ACTKEY, OP_BIND, OP_TIMEOUT = 0b0100, 0b0111, 0b1001, 0b1010


def status_word(code, key_sequence=0, said=0, replay=False, sid=0, length=0):
    return (code << 60 | (key_sequence & 0xF) << 56 | (said & 0x7F) << 49 | int(replay) << 48
            | (sid & 0x3FFF) << 34 | (length & 0x7FF) << 21)


def reply_word(success, instruction):
    return (0xE if success else 0xF) << 60 | (instruction >> 28) << 56 | (instruction & 0xFFFFFFF) << 28


# Configuration packets, as lists of 8-byte beats

KEY_SEGMENT = 0b1100 << 28 | 1 << 26 | 1 << 25 | 1 << 24 | 32


def ldkey_instruction(said, parity, cipher=0):
    return OP_LDKEY << 28 | (said & 0x7F) << 21 | (parity & 1) << 20 | (cipher & 1) << 19


def ldkey_packet(said, parity, key, iv, cipher=0, segment=KEY_SEGMENT):
    first = (ldkey_instruction(said, parity, cipher) << 32 | segment).to_bytes(8, "big")
    return [first, bytes(key[:8]), bytes(key[8:16]), bytes(iv[:8]), bytes(iv[8:16])]


def actkey_instruction(said, key_sequence):
    return OP_ACTKEY << 28 | (said & 0x7F) << 21 | (key_sequence & 0xF) << 17


def bind_instruction(flow, said, bind=True):
    return OP_BIND << 28 | (flow & 0x1FF) << 19 | (said & 0x7F) << 12 | int(bind) << 11


def timeout_instruction(units):
    return OP_TIMEOUT << 28 | (units & 0xFFFF)


def command_packet(instruction):
    return [(instruction << 32).to_bytes(8, "big")]


# Block model

QUARANTINE_SLOTS = 512
QUARANTINE_DESCRIPTORS = 16
TIMEOUT_UNIT = 256
DEFAULT_TIMEOUT = 1024
DRAIN_IDLE = 2000
NEEDED_BEATS = {OP_LDKEY: 5, OP_ACTKEY: 1, OP_BIND: 1, OP_TIMEOUT: 1}

# Time bounds for the quarantine timeout, in core cycles. A beat takes at least one cycle and,
# outside the paced latency runs, at most BEAT_CYCLES_MAX. The timer drops a PDU between T and
# T + 1 units of 256 cycles after its MAC header, so the model calls a drop only outside a
# window of TIMER_MARGIN on either side of the timeout.
BEAT_CYCLES_MAX = 16
TIMER_MARGIN = 512

RESYNC, POINTER, HEADER, FRAME, SKIP = range(5)


def channel_at(channels, offset):
    """Channel of the burst that carried byte `offset` of a PDU, from (start, channel) pairs."""
    found = channels[0][1]
    for start, channel in channels:
        if start > offset:
            break
        found = channel
    return found


@dataclass
class EgressBeat:
    kind: int
    flow: int
    channel: int
    first: int
    last: int
    nbytes: int
    data: bytes

    def line(self):
        padded = bytes(self.data[:self.nbytes]) + bytes(8 - self.nbytes)
        return (f"E {self.kind} {self.flow:03x} {self.channel:x} {self.first} {self.last} "
                f"{self.nbytes:x} {padded.hex()}")


@dataclass
class Descriptor:
    flow: int
    said: int
    key_sequence: int
    sid: int
    length: int
    slots: int
    channel: int
    data: bytearray = field(default_factory=bytearray)
    complete: bool = False
    aborted: int = None
    expired: bool = False
    left: bool = False
    position: int = 0
    since_header: list = field(default_factory=lambda: [0, 0])

    @property
    def parity(self):
        return self.key_sequence & 1

    @property
    def wraps(self):
        return self.position + self.slots > QUARANTINE_SLOTS


@dataclass
class Frame:
    said: int
    key_sequence: int
    sid: int
    length: int
    held: Descriptor = None
    received: int = 0
    channels: list = field(default_factory=list)
    clear: bytearray = field(default_factory=bytearray)
    pending: bytearray = field(default_factory=bytearray)
    plain: bytearray = field(default_factory=bytearray)
    chain: bytes = b""
    blocks_done: int = 0
    continued: bool = False
    des: bool = False

    @property
    def parity(self):
        return self.key_sequence & 1

    @property
    def block_size(self):
        return Des.block_size if self.des else Aes128.block_size

    @property
    def full_blocks(self):
        return (self.length - CLEAR_BYTES) // self.block_size

    @property
    def residual(self):
        return (self.length - CLEAR_BYTES) % self.block_size


@dataclass
class FlowContext:
    bound: bool = False
    said: int = 0
    expected: int = None
    phase: int = RESYNC
    skip: int = 0
    pointer_open: bool = False
    header: bytearray = field(default_factory=bytearray)
    frame: Frame = None
    replayed_in_segment: bool = False


@dataclass
class Burst:
    channel: int
    flow: int
    cfg: bool
    mode: str = "data"
    sid: int = 0
    beats: list = field(default_factory=list)


class Quarantine:
    def __init__(self):
        self.ring = []
        self.head = 0

    def held(self, flow):
        return [descriptor for descriptor in self.ring
                if descriptor.flow == flow and not descriptor.left]

    def live(self):
        return [descriptor for descriptor in self.ring if not descriptor.left]

    def allocate(self, descriptor):
        # Entries that have left keep their slots until every older entry has left too, but
        # their descriptors are free at once.
        used = sum(entry.slots for entry in self.ring)
        if used + descriptor.slots > QUARANTINE_SLOTS:
            return False
        if len(self.live()) >= QUARANTINE_DESCRIPTORS:
            return False
        descriptor.position = self.head
        self.head = (self.head + descriptor.slots) % QUARANTINE_SLOTS
        self.ring.append(descriptor)
        return True

    def release(self, descriptor):
        descriptor.left = True
        while self.ring and self.ring[0].left:
            self.ring.pop(0)


REVISIONS = ("base", "des")


def key_view(entry, des):
    """A stored key and IV as a frame of the other cipher reads them: the high 64 bits of the
    key table's two words (the AES last round key and IV) for DES, and for AES the DES key and
    IV words with 64 zero bits below."""
    cipher, iv = entry
    if isinstance(cipher, Des) == des:
        return entry
    if des:
        return Des(cipher.round_key(10)[:8]), bytes(iv[:8])
    return Aes128(aes_key_from_last_round(cipher.key + bytes(8))), bytes(iv) + bytes(8)


class Block:
    """SAILOR-BPI as seen at its ingress and egress ports, in the base revision (AES-128) or
    the DES revision (AES-128 or DES-CBC chosen by each key)."""

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.keys = {}
        self.flags = {}
        self.timeout = DEFAULT_TIMEOUT
        self.contexts = [FlowContext() for _ in range(512)]
        self.quarantine = Quarantine()
        self.burst = None
        self.egress = []
        self.in_flight = {}
        self.beats_since_drain = 0
        self.drained = True

    # Ingress

    def beat(self, first, last, nbytes, channel, flow, cfg, data):
        if not 1 <= nbytes <= 8:
            raise ValueError("a beat holds 1 to 8 bytes")
        data = bytes(data[:nbytes])
        self._elapse(1, BEAT_CYCLES_MAX)
        self.beats_since_drain += 1
        self.drained = False

        if self.burst is not None and first:
            self._end_burst()
        if self.burst is None:
            if not first:
                return
            self.burst = Burst(channel, flow, bool(cfg))
            if cfg:
                self.burst.mode = "cfg"
        elif (channel, flow, bool(cfg)) != (self.burst.channel, self.burst.flow, self.burst.cfg):
            raise ValueError("sideband changed inside a burst")
        burst = self.burst

        if burst.mode == "cfg":
            burst.beats.append((nbytes, data))
        elif first:
            self._service()
            self._segment_start(burst, data, nbytes)
        elif burst.mode == "data":
            self._feed(burst, self.contexts[burst.flow], data)
            self._service()

        if last:
            self._end_burst()
        self._service()

    def _end_burst(self):
        burst = self.burst
        self.burst = None
        if burst.mode == "cfg":
            self._command(burst)
        elif burst.mode == "data":
            self._segment_end(self.contexts[burst.flow])
        self._service()

    def wait(self, cycles):
        self._elapse(cycles, cycles)
        self._service()

    def drain(self):
        self._elapse(DRAIN_IDLE, DRAIN_IDLE + BEAT_CYCLES_MAX * self.beats_since_drain)
        self._service()
        self.in_flight = {}
        self.beats_since_drain = 0
        self.drained = True

    def reset_ingress(self):
        self._require_drained("ing_rst_n")
        burst = self.burst
        self.burst = None
        if burst is None:
            return
        # a cut configuration packet does nothing, a cut discarded burst says nothing more
        if burst.mode in ("cfg", "discard"):
            return
        context = self.contexts[burst.flow]
        self._close_frame(burst, context, TRUNCATED)
        context.phase = RESYNC
        context.expected = None
        self._service()

    def reset_core(self):
        self._require_drained("rst_n")
        self.burst = None
        self.flags = {}
        self.timeout = DEFAULT_TIMEOUT
        self.contexts = [FlowContext() for _ in range(512)]
        self.quarantine = Quarantine()
        self.in_flight = {}

    def _require_drained(self, name):
        if not self.drained:
            raise Ambiguous(f"{name} applied while the block may still be busy (no D before it)")

    # Segments

    def _segment_start(self, burst, data, nbytes):
        flow = burst.flow
        context = self.contexts[flow]
        if nbytes < 8 or crc16_x25(data[:6]) != (data[6] | data[7] << 8):
            self._discard(burst, status_word(SEGMENT_ERROR))
            return
        if not context.bound:
            self._discard(burst, status_word(UNBOUND))
            return
        word = int.from_bytes(data, "big")
        pointer_valid = word >> 63
        pointer = word >> 48 & 0x3FFF
        sequence = word >> 35 & 0x1FFF
        burst.sid = word >> 16 & 0x3FFF
        burst.mode = "data"

        # the segment has waited for replayable PDUs of its flow
        for key in list(self.in_flight):
            self.in_flight[key].discard(flow)
            if not self.in_flight[key]:
                del self.in_flight[key]
        context.replayed_in_segment = False
        if context.frame is not None:
            context.frame.continued = True

        # any sequence number is taken until parsing restarts at a pointer
        if context.phase != RESYNC and sequence != context.expected:
            self._close_frame(burst, context, SEQUENCE_GAP)
            context.phase = RESYNC
        context.expected = (sequence + 1) % 8192

        if context.phase == RESYNC and pointer_valid:
            context.phase = POINTER if pointer else HEADER
            context.skip = pointer
            context.pointer_open = True

        # Key and IV are looked up again for every segment. The IV still matters only while the
        # first block (or a residual without one) has not been assembled.
        frame = context.frame
        if frame is not None and frame.held is None and frame.blocks_done == 0:
            _, frame.chain = self._key(frame.said, frame.parity, frame.des)

    def _discard(self, burst, word):
        burst.mode = "discard"
        self._emit(KIND_STATUS, burst.flow, burst.channel, 1, 1, word.to_bytes(8, "big"))

    def _segment_end(self, context):
        # a pointer at or past the end of the payload points at no byte of it
        if context.phase == POINTER or context.pointer_open:
            context.phase = RESYNC
            context.skip = 0
        context.pointer_open = False

    def _close_frame(self, burst, context, code):
        frame = context.frame
        context.frame = None
        context.header = bytearray()
        context.pointer_open = False
        if frame is None:
            word = status_word(code, said=context.said)
            self._emit(KIND_STATUS, burst.flow, burst.channel, 1, 1, word.to_bytes(8, "big"))
            return
        if frame.held is not None:
            # a PDU that timed out while it arrived has left, so this gives no status word
            frame.held.aborted = code
            frame.held.complete = True
            return
        self._emit_status(burst.flow, burst.channel, code, frame, False)

    def _feed(self, burst, context, data):
        position = 0
        while position < len(data):
            remaining = len(data) - position
            if context.phase == RESYNC:
                return
            if context.phase in (POINTER, SKIP):
                take = min(context.skip, remaining)
                context.skip -= take
                position += take
                if context.skip == 0:
                    context.phase = HEADER
            elif context.phase == HEADER:
                take = min(MAC_HEADER_BYTES - len(context.header), remaining)
                context.pointer_open = False
                context.header += data[position:position + take]
                position += take
                if len(context.header) == MAC_HEADER_BYTES:
                    header = bytes(context.header)
                    context.header = bytearray()
                    self._mac_header(burst, context, header)
            else:
                frame = context.frame
                take = min(frame.length - frame.received, remaining)
                self._frame_bytes(burst, frame, data[position:position + take])
                position += take
                if frame.received == frame.length:
                    context.frame = None
                    context.phase = HEADER

    # MAC headers

    def _mac_header(self, burst, context, header):
        flow = burst.flow
        held = self.quarantine.held(flow)
        if context.replayed_in_segment:
            raise Ambiguous("a PDU of a flow whose held PDU became replayable in this segment")

        length = (header[2] << 8 | header[3]) - 5
        if crc16_x25(header[:9]) != (header[9] | header[10] << 8):
            code = HCS_ERROR
        elif header[0] != 0x01 or header[1] != 5 or header[4] != 0x34:
            code = HEADER_ERROR
        elif not 18 <= length <= 2047:
            code = LENGTH_ERROR
        else:
            code = None
        if code is not None:
            self._emit(KIND_STATUS, flow, burst.channel, 1, 1,
                       status_word(code, said=context.said).to_bytes(8, "big"))
            context.phase = RESYNC
            context.expected = None
            return

        frame = Frame(context.said, header[5] >> 4, (header[6] & 0x3F) << 8 | header[7], length)
        version = header[5] & 0xF
        enable = header[6] >> 7
        if version != 1:
            code = VERSION_ERROR
        elif frame.sid != burst.sid:
            code = SID_ERROR
        elif not enable:
            code = NOT_ENCRYPTED
        elif held or not self._key_valid(frame.said, frame.key_sequence):
            # a held frame leaves on the channel of the burst that ended its MAC header, whatever
            # bursts carry its bytes
            descriptor = Descriptor(flow, frame.said, frame.key_sequence, frame.sid, length,
                                    pdu_slots(length), burst.channel)
            if self.quarantine.allocate(descriptor):
                frame.held = descriptor
            else:
                code = OVERFLOW
        else:
            cipher, frame.chain = self._key(frame.said, frame.parity)
            frame.des = isinstance(cipher, Des)
        if code is not None:
            self._emit_status(flow, burst.channel, code, frame, False)
            context.phase = SKIP
            context.skip = length
            return
        context.frame = frame
        context.phase = FRAME

    def _key_valid(self, said, key_sequence):
        return self.flags.get((said, key_sequence & 1)) == key_sequence

    def _key(self, said, parity, des=None):
        # A frame keeps its cipher to its end, so a continued frame reads a key reloaded with
        # the other cipher as its own cipher would.
        if (said, parity) not in self.keys:
            raise OpenPoint(f"SAID {said:#x} parity {parity} used before any LDKEY")
        entry = self.keys[(said, parity)]
        return entry if des is None else key_view(entry, des)

    # Frame bytes and egress beats

    def _frame_bytes(self, burst, frame, chunk):
        if not frame.channels or frame.channels[-1][1] != burst.channel:
            frame.channels.append((frame.received, burst.channel))
        frame.received += len(chunk)
        flow = burst.flow
        if frame.held is not None:
            frame.held.data += chunk
            if frame.received == frame.length:
                frame.held.complete = True
            return

        if len(frame.clear) < CLEAR_BYTES:
            take = min(CLEAR_BYTES - len(frame.clear), len(chunk))
            frame.clear += chunk[:take]
            chunk = chunk[take:]
            if len(frame.clear) == CLEAR_BYTES:
                frame.plain += frame.clear
                self._emit_unit(flow, channel_at(frame.channels, CLEAR_BYTES - 1), 0, frame.clear, False)
        frame.pending += chunk

        size = frame.block_size
        while frame.blocks_done < frame.full_blocks and len(frame.pending) >= size:
            offset = CLEAR_BYTES + size * frame.blocks_done
            block = bytes(frame.pending[:size])
            del frame.pending[:size]
            cipher, _ = self._key(frame.said, frame.parity, frame.des)
            plain = xor_bytes(cipher.decrypt(block), frame.chain)
            frame.chain = block
            frame.blocks_done += 1
            frame.plain += plain
            final = frame.blocks_done == frame.full_blocks and not frame.residual
            self._emit_unit(flow, channel_at(frame.channels, offset + size - 1), offset, plain, final)

        if (frame.residual and frame.blocks_done == frame.full_blocks
                and len(frame.pending) == frame.residual):
            cipher, _ = self._key(frame.said, frame.parity, frame.des)
            plain = xor_bytes(frame.pending, cipher.encrypt(frame.chain))
            frame.plain += plain
            self._emit_unit(flow, channel_at(frame.channels, frame.length - 1),
                            CLEAR_BYTES + size * frame.full_blocks, plain, True)

        if frame.received == frame.length:
            code = OK if frame_good(frame.plain) else CRC_ERROR
            self._emit_status(flow, channel_at(frame.channels, frame.length - 1), code, frame, False)

    def _emit_unit(self, flow, channel, offset, plain, final):
        first = int(offset == 0)
        if len(plain) > 8:
            self._emit(KIND_DATA, flow, channel, first, 0, plain[:8])
            self._emit(KIND_DATA, flow, channel, 0, int(final), plain[8:])
        else:
            self._emit(KIND_DATA, flow, channel, first, int(final), plain)

    def _emit_status(self, flow, channel, code, pdu, replay):
        # The context word keeps only the key parity and no PDU length between segments, so a live
        # frame that went on past the segment of its MAC header reports the parity and length 0.
        key_sequence, length = pdu.key_sequence, pdu.length
        if isinstance(pdu, Frame) and pdu.continued:
            key_sequence, length = pdu.parity, 0
        word = status_word(code, key_sequence, pdu.said, replay, pdu.sid, length)
        self._emit(KIND_STATUS, flow, channel, 1, 1, word.to_bytes(8, "big"))

    def _emit(self, kind, flow, channel, first, last, data):
        self.egress.append(EgressBeat(kind, flow, channel, first, last, len(data), bytes(data)))

    # Quarantine service

    def _elapse(self, low, high):
        for descriptor in self.quarantine.live():
            descriptor.since_header[0] += low
            descriptor.since_header[1] += high
        self._check_timeouts()

    def _check_timeouts(self):
        # A PDU times out when it cannot leave: its key is not valid or it is still arriving
        limit = self.timeout * TIMEOUT_UNIT
        for descriptor in self.quarantine.live():
            if limit == 0 or descriptor.expired or descriptor.aborted is not None:
                continue
            if descriptor.complete and self._key_valid(descriptor.said, descriptor.key_sequence):
                continue
            if descriptor.since_header[0] >= limit + TIMER_MARGIN:
                descriptor.expired = True
            elif descriptor.since_header[1] >= limit - TIMER_MARGIN:
                raise Ambiguous(f"held PDU of flow {descriptor.flow:#x} near its timeout")

    def _service(self):
        progress = True
        while progress:
            progress = False
            for descriptor in list(self.quarantine.live()):
                if descriptor.left or self.quarantine.held(descriptor.flow)[0] is not descriptor:
                    continue
                if descriptor.aborted is not None:
                    self._emit_status(descriptor.flow, descriptor.channel, descriptor.aborted, descriptor, True)
                elif descriptor.complete and self._key_valid(descriptor.said, descriptor.key_sequence):
                    self._replay(descriptor)
                    self.in_flight.setdefault((descriptor.said, descriptor.parity),
                                              set()).add(descriptor.flow)
                elif descriptor.expired:
                    self._emit_status(descriptor.flow, descriptor.channel, TIMEOUT, descriptor, True)
                else:
                    continue
                self.quarantine.release(descriptor)
                burst = self.burst
                if burst is not None and burst.mode == "data" and burst.flow == descriptor.flow:
                    self.contexts[descriptor.flow].replayed_in_segment = True
                progress = True

    def _replay(self, descriptor):
        # Slots are cipher-agnostic, so the key valid at replay decides the blocks
        cipher, iv = self._key(descriptor.said, descriptor.parity)
        data = descriptor.data
        plain = bytes(data[:CLEAR_BYTES]) + cbc_decrypt(cipher, iv, data[CLEAR_BYTES:])
        flow, channel = descriptor.flow, descriptor.channel
        self._emit_unit(flow, channel, 0, plain[:CLEAR_BYTES], False)
        size = cipher.block_size
        full = (descriptor.length - CLEAR_BYTES) // size
        tail = CLEAR_BYTES + size * full
        for index in range(full):
            offset = CLEAR_BYTES + size * index
            final = index == full - 1 and tail == descriptor.length
            self._emit_unit(flow, channel, offset, plain[offset:offset + size], final)
        if tail < descriptor.length:
            self._emit_unit(flow, channel, tail, plain[tail:], True)
        code = OK if frame_good(plain) else CRC_ERROR
        self._emit_status(flow, channel, code, descriptor, True)

    # Configuration packets

    def _command(self, burst):
        beats = burst.beats
        if beats[0][0] < 4:
            raise OpenPoint("a configuration packet whose first beat holds fewer than 4 bytes")
        head = beats[0][1] + bytes(8 - beats[0][0])
        instruction = int.from_bytes(head[:4], "big")
        segment = int.from_bytes(head[4:], "big")
        opcode = instruction >> 28
        needed = NEEDED_BEATS.get(opcode)
        complete = (needed is not None and len(beats) >= needed
                    and all(nbytes == 8 for nbytes, _ in beats[:needed]))
        success = False

        if complete and opcode == OP_LDKEY:
            said = instruction >> 21 & 0x7F
            parity = instruction >> 20 & 1
            cipher = instruction >> 19 & 1
            header_right = (segment >> 28 == 0b1100 and segment >> 24 & 0b111 == 0b111
                            and segment & 0xFFFF == 32)
            success = header_right and (cipher == 0 or self.revision == "des")
            if success:
                self._check_key_change(said, parity, None)
                if cipher:
                    # beats 2 and 4 are ignored, and Des drops each key byte's parity bit
                    self.keys[(said, parity)] = (Des(beats[1][1]), beats[3][1])
                else:
                    key = beats[1][1] + beats[2][1]
                    iv = beats[3][1] + beats[4][1]
                    self.keys[(said, parity)] = (Aes128(key), iv)
                self.flags.pop((said, parity), None)
        elif complete and opcode == OP_ACTKEY:
            said = instruction >> 21 & 0x7F
            key_sequence = instruction >> 17 & 0xF
            self._check_key_change(said, key_sequence & 1, key_sequence)
            for descriptor in self.quarantine.live():
                if descriptor.expired and descriptor.said == said and descriptor.key_sequence == key_sequence:
                    raise Ambiguous("ACTKEY for a held PDU that has already timed out")
            self.flags[(said, key_sequence & 1)] = key_sequence
            success = True
        elif complete and opcode == OP_BIND:
            flow = instruction >> 19 & 0x1FF
            said = instruction >> 12 & 0x7F
            bind = instruction >> 11 & 1
            # A frame in progress is abandoned without a status word, held or not, and a held one
            # frees its descriptor. Complete held PDUs leave as usual.
            frame = self.contexts[flow].frame
            if frame is not None and frame.held is not None:
                self.quarantine.release(frame.held)
            if bind and self.quarantine.held(flow):
                raise OpenPoint("BIND of a flow with held PDUs")
            if bind:
                self.contexts[flow] = FlowContext(bound=True, said=said)
            else:
                self.contexts[flow] = FlowContext()
            success = True
        elif complete and opcode == OP_TIMEOUT:
            units = instruction & 0xFFFF
            if units != self.timeout and any(descriptor.expired for descriptor in self.quarantine.live()):
                raise Ambiguous("TIMEOUT changed while a held PDU may already have timed out")
            self.timeout = units
            self._check_timeouts()
            success = True

        word = reply_word(success, instruction)
        self._emit(KIND_REPLY, burst.flow, burst.channel, 1, 1, word.to_bytes(8, "big"))

    def _check_key_change(self, said, parity, key_sequence):
        if key_sequence is not None and self.flags.get((said, parity)) == key_sequence:
            return
        if (said, parity) in self.in_flight:
            raise Ambiguous("a key command while replays of that key may still be running")

    # Output

    def lines(self):
        return [beat.line() for beat in self.egress]
