from dataclasses import dataclass, field
from fractions import Fraction

# HEADER FIELDS
FIELDS = {
    "dst": (0, 16),
    "src": (16, 16),
    "kind": (32, 2),
    "alg": (34, 2),
    "combine": (36, 1),
    "redop": (37, 2),
    "dtype": (39, 2),
    "step": (41, 4),
    "ctx": (45, 8),
    "tag": (53, 7),
    "len": (60, 3),
    "mcast": (63, 1),
}

DATA, COLL, CFG, STATUS = 0, 1, 2, 3
BT_UP, BT_DOWN, RD, RH = 0, 1, 2, 3
WRITE, VALIDATE, FREE, ABORT = 0, 1, 2, 3
SUM, MAX, MIN = 0, 1, 2
FP32, INT32, BF16 = 0, 1, 2
OK, BUSY, ERROR, FULL = 0, 1, 2, 3

SLOTS = 64
MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000


def get_field(header, name):
    low, width = FIELDS[name]
    return (header >> low) & ((1 << width) - 1)


def set_field(header, name, value):
    low, width = FIELDS[name]
    mask = ((1 << width) - 1) << low
    return (header & ~mask) | ((value << low) & mask)


def make_header(**values):
    header = 0
    for name, value in values.items():
        header = set_field(header, name, value)
    return header


def split_words(beat, width, count):
    return [(beat >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def join_words(words, width):
    beat = 0
    for i, word in enumerate(words):
        beat |= word << (width * i)
    return beat


# FP32 ARITHMETIC
def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def fp32_flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    mantissa = (bits & 0x7FFFFF) | 0x800000
    return sign * Fraction(mantissa) * Fraction(2) ** (exponent - 150)


def fp32_round(value):
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # Rounding happens first with an unbounded exponent, then the range is applied
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    a = fp32_flush(a)
    b = fp32_flush(b)

    # Infinities
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else CANONICAL_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    # Zeros keep -0 only when both are -0, and an exact cancellation is +0
    a_zero = a & 0x7FFFFFFF == 0
    b_zero = b & 0x7FFFFFFF == 0
    if a_zero and b_zero:
        return a & b & 0x80000000
    total = (0 if a_zero else fp32_value(a)) + (0 if b_zero else fp32_value(b))
    if total == 0:
        return 0
    return fp32_round(total)


def fp32_order(bits):
    if bits >> 31:
        return -(bits & 0x7FFFFFFF) - 1
    return bits


def fp32_max(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    a = fp32_flush(a)
    b = fp32_flush(b)
    return a if fp32_order(a) >= fp32_order(b) else b


def fp32_min(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    a = fp32_flush(a)
    b = fp32_flush(b)
    return a if fp32_order(a) <= fp32_order(b) else b


# INT32 AND BF16
def int32_signed(bits):
    return bits - (1 << 32) if bits >> 31 else bits


def int32_combine(redop, a, b):
    if redop == SUM:
        return (a + b) & MASK32
    if redop == MAX:
        return a if int32_signed(a) >= int32_signed(b) else b
    return a if int32_signed(a) <= int32_signed(b) else b


def fp32_combine(redop, a, b):
    if redop == SUM:
        return fp32_add(a, b)
    if redop == MAX:
        return fp32_max(a, b)
    return fp32_min(a, b)


def bf16_widen(half):
    return half << 16


def bf16_round(bits):
    if fp32_is_nan(bits):
        return 0x7FC0
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


IDENTITY = {
    (FP32, SUM): 0x80000000,
    (FP32, MAX): 0xFF800000,
    (FP32, MIN): 0x7F800000,
    (INT32, SUM): 0x00000000,
    (INT32, MAX): 0x80000000,
    (INT32, MIN): 0x7FFFFFFF,
}


def combine(dtype, redop, accumulator, operand):
    if dtype == INT32:
        return int32_combine(redop, accumulator, operand)
    return fp32_combine(redop, accumulator, operand)


def identity(dtype, redop):
    return IDENTITY[(INT32 if dtype == INT32 else FP32, redop)]


def unpack_payload(dtype, beats):
    if dtype == BF16:
        return [bf16_widen(h) for beat in beats for h in split_words(beat, 16, 16)]
    return [w for beat in beats for w in split_words(beat, 32, 8)]


def pack_result(dtype, accumulators):
    if dtype == BF16:
        halves = [bf16_round(a) for a in accumulators]
        return [join_words(halves[i:i + 16], 16) for i in range(0, len(halves), 16)]
    return [join_words(accumulators[i:i + 8], 32) for i in range(0, len(accumulators), 8)]


# BLOCK STATE
@dataclass
class Entry:
    peers: list = field(default_factory=lambda: [0] * 16)
    size_minus_one: int = 0
    rank: int = 0
    mask: int = 0
    steps: int = 0
    valid: bool = False


@dataclass
class Slot:
    dtype: int
    redop: int
    length: int
    expected: int
    count: int
    accumulators: list


@dataclass
class Packet:
    header: int
    beats: list


class CreModel:
    def __init__(self, node_id):
        self.node_id = node_id
        self.table = [Entry() for _ in range(256)]
        self.slots = {}

    def reset(self, node_id=None):
        if node_id is not None:
            self.node_id = node_id

        # Table words survive a reset, valid bits and slots do not
        for entry in self.table:
            entry.valid = False
        self.slots = {}

    def process(self, header, beats):
        kind = get_field(header, "kind")
        if kind not in (COLL, CFG) or get_field(header, "dst") != self.node_id:
            return [("forward", Packet(header, list(beats)))]
        if kind == CFG:
            return self.configure(header, beats)
        return self.collective(header, beats)

    # STATUS ANSWERS
    def status(self, request, code):
        header = request
        header = set_field(header, "dst", get_field(request, "src"))
        header = set_field(header, "src", self.node_id)
        header = set_field(header, "kind", STATUS)
        header = set_field(header, "len", 0)
        header = set_field(header, "mcast", 0)
        return [("status", Packet(header, [request | (code << 64)]))]

    def to_host(self, header):
        header = set_field(header, "dst", self.node_id)
        header = set_field(header, "src", self.node_id)
        return set_field(header, "kind", DATA)

    # CONFIGURATION
    def configure(self, header, beats):
        operation = get_field(header, "alg")
        ctx = get_field(header, "ctx")
        entry = self.table[ctx]

        if operation == WRITE:
            if entry.valid:
                return self.status(header, BUSY)
            if get_field(header, "len") != 1:
                return self.status(header, ERROR)
            entry.peers = split_words(beats[0], 16, 16)
            entry.size_minus_one = beats[1] & 0xFFFF
            entry.rank = (beats[1] >> 16) & 0xFFFF
            entry.mask = sum(1 << k for k in range(16) if entry.rank ^ (1 << k) <= entry.size_minus_one)
            entry.steps = entry.size_minus_one.bit_length()
            return self.status(header, OK)

        if operation == VALIDATE:
            entry.valid = True
            return self.status(header, OK)

        if operation == FREE:
            entry.valid = False
            self.slots = {key: slot for key, slot in self.slots.items() if key[0] != ctx}
            return self.status(header, OK)

        tag = get_field(header, "tag")
        self.slots = {key: slot for key, slot in self.slots.items() if key[:2] != (ctx, tag)}
        return self.status(header, OK)

    # COLLECTIVES
    def collective(self, header, beats):
        entry = self.table[get_field(header, "ctx")]
        alg = get_field(header, "alg")
        combine_bit = get_field(header, "combine")
        redop = get_field(header, "redop")
        dtype = get_field(header, "dtype")
        step = get_field(header, "step")
        length = get_field(header, "len")
        own_host = get_field(header, "src") == self.node_id

        rank = entry.rank
        lsb = (rank & -rank).bit_length() - 1 if rank else 0
        parent = entry.peers[lsb]
        children = entry.mask if rank == 0 else entry.mask & ((1 << lsb) - 1)
        partner_index = step if alg == RD else entry.steps - 1 - step

        # Refusals, in order
        if not entry.valid:
            return self.status(header, ERROR)
        if get_field(header, "mcast"):
            return self.status(header, ERROR)
        if combine_bit and (redop == 3 or dtype == 3 or alg == BT_DOWN or (dtype == BF16 and length > 3)):
            return self.status(header, ERROR)
        if alg in (RD, RH) and (step >= entry.steps or not (entry.mask >> partner_index) & 1):
            return self.status(header, ERROR)

        # Forwarding only
        if not combine_bit:
            if alg == BT_UP:
                routed = self.to_host(header) if rank == 0 else set_field(header, "dst", parent)
                return [("forward", Packet(routed, list(beats)))]
            if alg == BT_DOWN:
                routed = set_field(header, "mcast", 1)
                routed = set_field(routed, "dst", children)
                routed = set_field(routed, "combine", 1)
                return [("forward", Packet(routed, [join_words(entry.peers, 16)] + list(beats)))]
            if own_host:
                return [("forward", Packet(set_field(header, "dst", entry.peers[partner_index]), list(beats)))]
            return [("forward", Packet(self.to_host(header), list(beats)))]

        # Reduction
        key = (get_field(header, "ctx"), get_field(header, "tag"), step)
        slot = self.slots.get(key)
        if slot is None:
            if len(self.slots) == SLOTS:
                return self.status(header, FULL)
            expected = 1 + bin(children).count("1") if alg == BT_UP else 2
            slot = Slot(dtype, redop, length, expected, 0, [identity(dtype, redop)] * SLOTS)
            self.slots[key] = slot
        elif (slot.dtype, slot.redop, slot.length) != (dtype, redop, length):
            return self.status(header, ERROR)

        operands = unpack_payload(dtype, beats)
        for j, operand in enumerate(operands):
            slot.accumulators[j] = combine(dtype, redop, slot.accumulators[j], operand)
        slot.count += 1

        outputs = []
        if alg in (RD, RH) and own_host:
            outputs.append(("forward", Packet(set_field(header, "dst", entry.peers[partner_index]), list(beats))))
        if slot.count == slot.expected:
            del self.slots[key]
            result = set_field(header, "mcast", 0)
            if alg == BT_UP and rank != 0:
                result = set_field(result, "dst", parent)
                result = set_field(result, "src", self.node_id)
            else:
                result = self.to_host(result)
            outputs.append(("release", Packet(result, pack_result(dtype, slot.accumulators[:len(operands)]))))
        return outputs
