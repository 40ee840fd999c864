"""Reference model of Cyanite-RRE: the grid arithmetic and the packet rules, in Python integers."""

MASK64 = (1 << 64) - 1
SLICE_BITS = 40
SLICE_MASK = (1 << SLICE_BITS) - 1
MIN_TOP = 2
LANE_SLOTS = 256
CHUNKS = 16
MAX_LENGTH = 512

OP_CONFIG = 0x01
OP_DATA = 0x02
OP_RESULT = 0x81
OP_STATUS = 0x82

ENTRY_ACTIVE = 0x01
RANGE_OVERLAP = 0x02
FIELD_RANGE = 0x03
CHUNK_IDLE = 0x04
BAD_OPCODE = 0x05
LAST_LENGTH = 0x06

QUIET_NAN = 0x7FF8000000000000
POS_INF = 0x7FF0000000000000
NEG_INF = 0xFFF0000000000000


# FP64 fields

def fields(bits):
    return bits >> 63, (bits >> 52) & 0x7FF, bits & ((1 << 52) - 1)


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0x7FF and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0x7FF and fraction == 0


def magnitude(bits):
    """Magnitude of a finite value in units of 2^-1074, and its top grid position."""
    _, exponent, fraction = fields(bits)
    significand = fraction | (1 << 52) if exponent else fraction
    shifted = max(exponent, 1)
    return significand << (shifted - 1), (shifted + 51) // SLICE_BITS


def grid_slice(value, position):
    return (value >> (SLICE_BITS * position)) & SLICE_MASK


# one slot

class Slot:
    def __init__(self):
        self.top = MIN_TOP
        self.bins = [0, 0, 0]
        self.nan = False
        self.pinf = False
        self.ninf = False

    def add(self, bits):
        sign, _, _ = fields(bits)
        if is_nan(bits):
            self.nan = True
            return
        if is_inf(bits):
            if sign:
                self.ninf = True
            else:
                self.pinf = True
            return

        value, top = magnitude(bits)
        if top > self.top:
            shift = top - self.top
            self.bins = [0] * min(shift, 3) + self.bins[:max(3 - shift, 0)]
            self.top = top

        for k in range(3):
            part = grid_slice(value, self.top - k)
            self.bins[k] += -part if sign else part

    def total(self):
        """S and its scale: the slot holds S x 2^scale."""
        b0, b1, b2 = self.bins
        return (b0 << 2 * SLICE_BITS) + (b1 << SLICE_BITS) + b2, SLICE_BITS * (self.top - 2) - 1074

    def result(self):
        if self.nan or (self.pinf and self.ninf):
            return QUIET_NAN
        if self.pinf:
            return POS_INF
        if self.ninf:
            return NEG_INF
        total, scale = self.total()
        return round_to_fp64(total, scale)


def round_to_fp64(total, scale):
    """Round total x 2^scale to nearest even FP64, with subnormals and overflow to infinity."""
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    size = abs(total)
    unit = max(scale + size.bit_length() - 53, -1074)
    drop = unit - scale

    if drop > 0:
        kept = size >> drop
        rest = size - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = size << -drop

    if kept == 1 << 53:
        kept >>= 1
        unit += 1

    biased = unit + 1075 if kept >> 52 else 0
    if biased >= 0x7FF:
        return (sign << 63) | POS_INF
    return (sign << 63) | (biased << 52) | (kept & ((1 << 52) - 1))


def reduce_values(contributions):
    """Final result of one element from its contributions, in the given order."""
    slot = Slot()
    for bits in contributions:
        slot.add(bits)
    return slot.result()


# packet fields

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def config_header(chunk, base, length, contributions, tag, opcode=OP_CONFIG):
    return (opcode | (chunk & 0xF) << 8 | (base & 0xFFFF) << 32 | (length & 0xFFFF) << 48
            | (contributions & 0xFFFF) << 64 | (tag & 0xFFFFFFFF) << 80)


def data_header(chunk, peer=0, opcode=OP_DATA):
    return opcode | (chunk & 0xF) << 8 | (peer & 0xFFFF) << 16


def pack_beat(values):
    word = 0
    for index, bits in enumerate(values):
        word |= (bits & MASK64) << (64 * index)
    return word


def result_header(chunk, short, long, length, tag):
    return OP_RESULT | chunk << 8 | short << 12 | long << 13 | length << 16 | tag << 32


def status_beat(code, tag, header):
    return OP_STATUS | code << 8 | tag << 16 | (header & ((1 << 112) - 1)) << 64


def beats_for(length):
    return (length + 7) // 8


class Entry:
    def __init__(self):
        self.active = False
        self.base = 0
        self.length = 0
        self.contributions = 0
        self.tag = 0
        self.count = 0
        self.short = False
        self.long = False


class Packet:
    """An egress packet: a list of 512-bit beats, the last one ending it."""

    def __init__(self, kind, beats):
        self.kind = kind
        self.beats = beats

    def __repr__(self):
        return f"Packet({self.kind}, {len(self.beats)} beats)"


class Engine:
    """The block as seen at its streams: accepted ingress beats in, egress packets out in order."""

    def __init__(self, lanes=4):
        self.slots = LANE_SLOTS * lanes
        self.reset()

    def reset(self):
        self.entries = [Entry() for _ in range(CHUNKS)]
        self.slot = {}
        self.output = []
        self.state = "header"
        self.current = None

    # ingress

    def beat(self, word, last):
        if self.state == "header":
            self.header(word, last)
        elif self.state == "discard":
            if last:
                self.state = "header"
        elif self.state == "data":
            self.data(word, last)

    def header(self, word, last):
        opcode = field(word, 0, 8)
        if opcode == OP_CONFIG:
            self.config(word, last)
        elif opcode == OP_DATA:
            self.data_start(word, last)
        else:
            self.reject(BAD_OPCODE, word, last)

    def reject(self, code, word, last, tag=0):
        self.output.append(Packet("status", [status_beat(code, tag, word)]))
        self.state = "header" if last else "discard"

    def config(self, word, last):
        chunk = field(word, 8, 4)
        base = field(word, 32, 16)
        length = field(word, 48, 16)
        contributions = field(word, 64, 16)
        tag = field(word, 80, 32)

        if (not last or base % 8 or length == 0 or length > MAX_LENGTH or contributions == 0
                or base + length > self.slots):
            return self.reject(FIELD_RANGE, word, last)
        if self.entries[chunk].active:
            return self.reject(ENTRY_ACTIVE, word, last)
        for other in self.entries:
            if other.active and base < other.base + other.length and other.base < base + length:
                return self.reject(RANGE_OVERLAP, word, last)

        entry = self.entries[chunk]
        entry.active = True
        entry.base = base
        entry.length = length
        entry.contributions = contributions
        entry.tag = tag
        entry.count = 0
        entry.short = False
        entry.long = False
        self.state = "header"

    def data_start(self, word, last):
        chunk = field(word, 8, 4)
        entry = self.entries[chunk]
        if not entry.active:
            return self.reject(CHUNK_IDLE, word, last)

        first = entry.count == 0
        final = entry.count == entry.contributions - 1
        entry.count += 1
        self.current = {
            "entry": entry, "chunk": chunk, "header": word, "first": first,
            "final": final, "beats": 0, "result": None,
        }
        if final:
            results = [None] * entry.length
            beats = [result_header(chunk, int(entry.short), int(entry.long), entry.length, entry.tag)]
            self.current["result"] = results
            self.output.append(Packet("result", beats))
            self.current["packet"] = beats
        self.state = "data"
        if last:
            self.data_end()

    def element(self, index, bits):
        current = self.current
        entry = current["entry"]
        slot_index = entry.base + index
        if current["first"]:
            self.slot[slot_index] = Slot()
        self.slot[slot_index].add(bits)
        if current["final"]:
            current["result"][index] = self.slot[slot_index].result()

    def data(self, word, last):
        current = self.current
        entry = current["entry"]
        beat_index = current["beats"]
        current["beats"] += 1
        if beat_index < beats_for(entry.length):
            for j in range(8):
                index = 8 * beat_index + j
                if index < entry.length:
                    self.element(index, field(word, 64 * j, 64))
        if last:
            self.data_end()

    def data_end(self):
        current = self.current
        entry = current["entry"]
        expected = beats_for(entry.length)
        short = current["beats"] < expected
        long = current["beats"] > expected

        for index in range(8 * current["beats"], entry.length):
            self.element(index, 0)

        if current["final"]:
            results = current["result"]
            for beat in range(expected):
                values = [results[i] for i in range(8 * beat, min(8 * beat + 8, entry.length))]
                current["packet"].append(pack_beat(values))
            if short or long:
                self.output.append(Packet("status", [status_beat(LAST_LENGTH, entry.tag, current["header"])]))
            entry.active = False
        else:
            entry.short |= short
            entry.long |= long

        self.current = None
        self.state = "header"

    def run(self, beats):
        for word, last in beats:
            self.beat(word, last)
        return self.output


# ingress packets

def config_packet(chunk, base, length, contributions, tag):
    return [(config_header(chunk, base, length, contributions, tag), True)]


def data_packet(chunk, values, peer=0, beats=None):
    """A DATA packet; beats overrides the number of data beats (short or long)."""
    count = beats_for(len(values)) if beats is None else beats
    padded = list(values) + [0] * (8 * count - len(values))
    words = [data_header(chunk, peer)] + [pack_beat(padded[8 * k:8 * k + 8]) for k in range(count)]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]
