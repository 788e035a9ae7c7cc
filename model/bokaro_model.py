#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SIZES
NUM_CONTEXTS = 8
RING_BYTES = 4096
ROW_BYTES = 16
BEAT_BYTES = 16
FULL_KEEP = 0xFFFF

# PACKET AND RECORD TYPES
PACKET_BLOCK = 0
PACKET_CONFIG = 1
REC_COMPLETION = 1
REC_CONFIG = 2
REC_ABORT = 3

# ERROR CODES
ERR_NONE = 0
ERR_BTYPE = 1
ERR_STORED_LEN = 2
ERR_BAD_CODE = 3
ERR_BAD_SYMBOL = 4
ERR_INPUT_END = 5
ERR_OUTPUT_OVERFLOW = 6
ERR_FRAMING = 7

# CONFIGURATION
OP_WRITE = 1
OP_READ = 2
STATUS_DONE = 0
STATUS_UNKNOWN = 1
STATUS_FRAMING = 3
REG_ID = 0x00
REG_OUT_LIMIT = 0x01
REG_BLOCKS = 0x02
REG_ERRORS = 0x03
ID_VALUE = 0x424B0100
OUT_LIMIT_RESET = 4096

# RFC 1951 TABLES
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15]
MAX_CODE_BITS = 15


class StreamError(Exception):
    def __init__(self, code):
        super().__init__(f"error code {code}")
        self.code = code


class AmbiguousCase(Exception):
    """The interface allows more than one outcome for this input."""


class UndefinedHistory(Exception):
    """A match read a ring byte that was not written since the last reset."""


class InputRuleError(Exception):
    """The input breaks a rule that the model relies on."""


@dataclass(frozen=True)
class Beat:
    tid: int
    data: int
    keep: int = FULL_KEEP
    last: bool = False
    loose: bool = False

    def word(self):
        flags = (int(self.loose) << 4) | (int(self.last) << 3) | self.tid
        return (flags << 144) | (self.keep << 128) | self.data

    @classmethod
    def from_word(cls, word):
        flags = word >> 144
        return cls(tid=flags & 7,
                   data=word & ((1 << 128) - 1),
                   keep=(word >> 128) & FULL_KEEP,
                   last=bool(flags & 8),
                   loose=bool(flags & 16))

    def payload(self):
        return self.data.to_bytes(BEAT_BYTES, "little")


def write_hex(path, beats):
    lines = [f"{len(beats):038x}"]
    lines += [f"{beat.word():038x}" for beat in beats]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_hex(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if words[0] != len(words) - 1:
        raise InputRuleError(f"{path}: count {words[0]} but {len(words) - 1} beats")
    return [Beat.from_word(word) for word in words[1:]]


# BIT READER

class BitReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.size = 8 * len(self.data)
        self.pos = 0

    def peek(self, count):
        first = self.pos >> 3
        chunk = self.data[first:first + (count + 14) // 8 + 1]
        return (int.from_bytes(chunk, "little") >> (self.pos & 7)) & ((1 << count) - 1)

    def available(self, count):
        return self.pos + count <= self.size

    def take(self, count):
        if not self.available(count):
            raise StreamError(ERR_INPUT_END)
        value = self.peek(count)
        self.pos += count
        return value


# HUFFMAN CODES

def code_shape(lengths):
    counts = [0] * (MAX_CODE_BITS + 1)
    for length in lengths:
        counts[length] += 1
    left = 1
    for length in range(1, MAX_CODE_BITS + 1):
        left = 2 * left - counts[length]
        if left < 0:
            return "over", 0
    used = sum(counts[1:])
    longest = max((length for length in lengths if length), default=0)
    if left == 0:
        return "complete", used
    if used == 0:
        return "empty", used
    if longest == 1:
        return "single", used
    return "incomplete", used


def check_code(lengths, kind):
    shape, _ = code_shape(lengths)
    if shape == "over":
        raise StreamError(ERR_BAD_CODE)
    if shape == "complete":
        return
    if kind == "code_length":
        # The interface allows a single one-bit code-length code, zlib does
        # not, and the two give different error positions.
        if shape == "single":
            raise AmbiguousCase("code-length code with a single one-bit code")
        raise StreamError(ERR_BAD_CODE)
    if shape == "single":
        return
    if shape == "empty" and kind == "distance":
        return
    raise StreamError(ERR_BAD_CODE)


class HuffmanCode:
    def __init__(self, lengths):
        self.lengths = list(lengths)
        self.longest = max(self.lengths, default=0)
        counts = [0] * (MAX_CODE_BITS + 2)
        for length in self.lengths:
            counts[length] += 1
        counts[0] = 0
        next_code = [0] * (MAX_CODE_BITS + 2)
        code = 0
        for length in range(1, MAX_CODE_BITS + 1):
            code = (code + counts[length - 1]) << 1
            next_code[length] = code
        self.table = {}
        for symbol, length in enumerate(self.lengths):
            if length:
                self.table[(length, next_code[length])] = symbol
                next_code[length] += 1

    def lookup(self, reader):
        """Symbol and code length from the next bits, zero past the end."""
        bits = reader.peek(MAX_CODE_BITS)
        code = 0
        for length in range(1, MAX_CODE_BITS + 1):
            code = (code << 1) | ((bits >> (length - 1)) & 1)
            symbol = self.table.get((length, code))
            if symbol is not None:
                return symbol, length
        return None, 0

    def decode(self, reader):
        symbol, length = self.lookup(reader)
        if symbol is None:
            undefined_symbol(self, reader)
        reader.take(length)
        return symbol


def undefined_symbol(code, reader):
    # An empty code at the very end of the payload could be taken as either
    # an undefined code or a read past the end.
    if not reader.available(max(1, code.longest)):
        raise AmbiguousCase("undefined code at the end of the payload")
    raise StreamError(ERR_BAD_SYMBOL)


def fixed_codes():
    lengths = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
    return HuffmanCode(lengths), HuffmanCode([5] * 32)


FIXED_LITLEN, FIXED_DISTANCE = fixed_codes()


# BLOCK OUTPUT AND RING

class BlockOutput:
    def __init__(self, ring, limit, strict):
        self.ring = list(ring)
        self.limit = limit
        self.strict = strict
        self.data = bytearray()

    def fits(self, count):
        return len(self.data) + count <= self.limit

    def literal(self, byte):
        if not self.fits(1):
            raise StreamError(ERR_OUTPUT_OVERFLOW)
        self.ring[len(self.data)] = byte
        self.data.append(byte)

    def match(self, length, distance):
        for _ in range(length):
            position = len(self.data)
            byte = self.ring[(position - distance) % RING_BYTES]
            if byte is None:
                if self.strict:
                    raise UndefinedHistory(
                        f"distance {distance} at position {position} reads an undefined ring byte")
                byte = 0
            self.ring[position] = byte
            self.data.append(byte)

    def pad_row(self):
        count = len(self.data)
        for address in range(count, -(-count // ROW_BYTES) * ROW_BYTES):
            self.ring[address] = 0


# INFLATE

@dataclass
class InflateResult:
    code: int
    data: bytes
    ring: list
    end_bit: int


def read_stored(reader, out):
    reader.pos = (reader.pos + 7) & ~7
    length = reader.take(16)
    complement = reader.take(16)
    if length != complement ^ 0xFFFF:
        raise StreamError(ERR_STORED_LEN)
    for _ in range(length):
        if not reader.available(8):
            if not out.fits(1):
                raise AmbiguousCase("stored byte both past the payload and past the limit")
            raise StreamError(ERR_INPUT_END)
        out.literal(reader.take(8))


def read_dynamic_header(reader):
    litlen_count = reader.take(5) + 257
    distance_count = reader.take(5) + 1
    code_length_count = reader.take(4) + 4
    if litlen_count > 286 or distance_count > 30:
        raise StreamError(ERR_BAD_CODE)

    code_length_lengths = [0] * 19
    for index in range(code_length_count):
        code_length_lengths[CODE_LENGTH_ORDER[index]] = reader.take(3)
    check_code(code_length_lengths, "code_length")
    code_length_code = HuffmanCode(code_length_lengths)

    total = litlen_count + distance_count
    lengths = []
    while len(lengths) < total:
        symbol = code_length_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            repeat = 3 + reader.take(2)
            if not lengths:
                raise StreamError(ERR_BAD_CODE)
            value = lengths[-1]
        elif symbol == 17:
            repeat = 3 + reader.take(3)
            value = 0
        else:
            repeat = 11 + reader.take(7)
            value = 0
        if len(lengths) + repeat > total:
            raise StreamError(ERR_BAD_CODE)
        lengths.extend([value] * repeat)

    litlen_lengths = lengths[:litlen_count]
    distance_lengths = lengths[litlen_count:]
    if litlen_lengths[256] == 0:
        raise StreamError(ERR_BAD_CODE)
    check_code(litlen_lengths, "litlen")
    check_code(distance_lengths, "distance")
    return HuffmanCode(litlen_lengths), HuffmanCode(distance_lengths)


def read_extra(reader, count, problems):
    if not reader.available(count):
        problems.append(ERR_INPUT_END)
    value = reader.peek(count)
    reader.pos += count
    return value


def read_symbols(reader, litlen, distance, out):
    while True:
        symbol, code_bits = litlen.lookup(reader)
        if symbol is None:
            undefined_symbol(litlen, reader)
        if not reader.available(code_bits):
            if symbol < 256 and not out.fits(1):
                raise AmbiguousCase("literal both past the payload and past the limit")
            if 256 < symbol < 286 and not out.fits(LENGTH_BASE[symbol - 257]):
                raise AmbiguousCase("match both past the payload and past the limit")
            raise StreamError(ERR_INPUT_END)
        reader.pos += code_bits

        if symbol < 256:
            out.literal(symbol)
            continue
        if symbol == 256:
            return
        if symbol > 285:
            raise StreamError(ERR_BAD_SYMBOL)

        # One match is read whole before it is judged, and a match with two
        # different faults is left out, because the decoder handles the
        # length and the distance in one iteration.
        problems = []
        index = symbol - 257
        length = LENGTH_BASE[index] + read_extra(reader, LENGTH_EXTRA[index], problems)
        distance_symbol, distance_bits = distance.lookup(reader)
        distance_value = None
        if distance_symbol is None:
            if not reader.available(max(1, distance.longest)):
                raise AmbiguousCase("undefined distance code at the end of the payload")
            problems.append(ERR_BAD_SYMBOL)
        else:
            if not reader.available(distance_bits):
                problems.append(ERR_INPUT_END)
            reader.pos += distance_bits
            if distance_symbol >= 30:
                problems.append(ERR_BAD_SYMBOL)
            else:
                extra = read_extra(reader, DIST_EXTRA[distance_symbol], problems)
                distance_value = DIST_BASE[distance_symbol] + extra
        overflow = not out.fits(length)
        if problems:
            if len(set(problems)) > 1 or overflow:
                raise AmbiguousCase(f"match with faults {sorted(set(problems))}, overflow {overflow}")
            raise StreamError(problems[0])
        if overflow:
            raise StreamError(ERR_OUTPUT_OVERFLOW)
        out.match(length, distance_value)


def inflate(payload, limit, ring, strict=True):
    reader = BitReader(payload)
    out = BlockOutput(ring, limit, strict)
    code = ERR_NONE
    try:
        while True:
            final = reader.take(1)
            block_type = reader.take(2)
            if block_type == 0:
                read_stored(reader, out)
            elif block_type == 1:
                read_symbols(reader, FIXED_LITLEN, FIXED_DISTANCE, out)
            elif block_type == 2:
                litlen, distance = read_dynamic_header(reader)
                read_symbols(reader, litlen, distance, out)
            else:
                raise StreamError(ERR_BTYPE)
            if final:
                break
    except StreamError as error:
        code = error.code
    end_bit = reader.size if code == ERR_INPUT_END else reader.pos
    out.pad_row()
    return InflateResult(code, bytes(out.data), out.ring, end_bit)


# INPUT FRAMING

@dataclass
class Packet:
    context: int
    kind: int
    length: int
    tag: int
    descriptor_marked: bool = False
    beats: list = field(default_factory=list)   # (16 bytes, marked)

    def payload(self):
        return b"".join(data for data, _ in self.beats)[:self.length]

    def marked_beats(self):
        return [index for index, (_, marked) in enumerate(self.beats) if marked]


class Framer:
    def __init__(self, context, discarding=False):
        self.context = context
        self.packet = None
        self.expected = 0
        self.dropping = False
        self.discarding = discarding

    def idle(self):
        return self.packet is None and not self.discarding

    def push(self, beat):
        # The rest of a packet that a core reset left open
        if self.discarding:
            self.discarding = not beat.last
            return None

        if self.dropping:
            if not beat.last:
                return None
            packet = self.packet
            self.packet = None
            self.dropping = False
            return packet

        if self.packet is None:
            kind = beat.data & 1
            length = (beat.data >> 16) & 0xFFFF
            tag = (beat.data >> 32) & 0xFFFFFFFF
            self.packet = Packet(self.context, kind, length, tag)
            self.packet.descriptor_marked = beat.keep != FULL_KEEP
            self.expected = -(-length // BEAT_BYTES)
            if self.expected == 0 and not beat.last:
                self.packet.descriptor_marked = True
                self.dropping = True
                return None
            if beat.last:
                if self.expected:
                    self.packet.descriptor_marked = True
                return self.close()
            return None

        index = len(self.packet.beats)
        final = index == self.expected - 1
        if final:
            tail = self.packet.length - BEAT_BYTES * index
            marked = beat.keep != (1 << tail) - 1
        else:
            marked = beat.keep != FULL_KEEP
        if beat.last and not final:
            marked = True
        if final and not beat.last:
            marked = True
            self.dropping = True
        self.packet.beats.append((beat.payload(), marked))
        if self.dropping:
            return None
        if beat.last:
            return self.close()
        return None

    def close(self):
        packet = self.packet
        self.packet = None
        return packet


# CONTEXTS

@dataclass
class BlockResult:
    context: int
    tag: int
    code: int
    data: bytes
    loose: bool


@dataclass
class ConfigResult:
    context: int
    tag: int
    responses: list


class Context:
    def __init__(self, index):
        self.index = index
        self.framer = Framer(index)
        self.out_limit = OUT_LIMIT_RESET
        self.blocks = 0
        self.errors = 0
        self.ring = [None] * RING_BYTES

    def reset(self, core):
        # A core reset alone leaves the source running, and the rest of its
        # open packet is dropped up to the TLAST beat.
        self.framer = Framer(self.index, discarding=core and not self.framer.idle())
        self.ring = [None] * RING_BYTES
        if core:
            self.out_limit = OUT_LIMIT_RESET
            self.blocks = 0
            self.errors = 0

    def effective_limit(self):
        return min(self.out_limit, RING_BYTES)

    def count_completion(self, code):
        self.blocks = (self.blocks + 1) & 0xFFFF
        if code:
            self.errors = (self.errors + 1) & 0xFFFF

    def run_block(self, packet):
        if packet.descriptor_marked:
            raise AmbiguousCase(f"context {self.index}: block packet with a marked descriptor")
        marked = packet.marked_beats()
        limit = self.effective_limit()
        if not marked:
            result = inflate(packet.payload(), limit, self.ring)
            self.ring = result.ring
            self.count_completion(result.code)
            return BlockResult(self.index, packet.tag, result.code, result.data, False)

        # The completion is certain only when the decode needs bits of the
        # marked beat, otherwise it may end first with its decoded result.
        result = inflate(packet.payload(), limit, self.ring, strict=False)
        if result.end_bit <= 8 * BEAT_BYTES * marked[0]:
            raise AmbiguousCase(
                f"context {self.index} tag {packet.tag:08x}: stream ends before the marked beat")
        self.ring = [None] * RING_BYTES
        self.count_completion(ERR_FRAMING)
        return BlockResult(self.index, packet.tag, ERR_FRAMING, b"", True)

    def run_config(self, packet):
        if packet.descriptor_marked:
            raise AmbiguousCase(f"context {self.index}: configuration packet with a marked descriptor")
        if packet.length % BEAT_BYTES:
            raise InputRuleError(f"context {self.index}: configuration LENGTH {packet.length}")
        responses = []
        for data, marked in packet.beats:
            word = int.from_bytes(data, "little")
            operation = word & 3
            address = (word >> 8) & 0xFF
            value = (word >> 32) & 0xFFFFFFFF
            if marked:
                responses.append((STATUS_FRAMING, address, 0))
            elif operation == OP_WRITE:
                if address == REG_OUT_LIMIT:
                    self.out_limit = value & 0x1FFF
            elif operation == OP_READ:
                responses.append(self.read_register(address))
        return ConfigResult(self.index, packet.tag, responses)

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_OUT_LIMIT: self.out_limit,
            REG_BLOCKS: self.blocks,
            REG_ERRORS: self.errors,
        }
        if address not in values:
            return (STATUS_UNKNOWN, address, 0)
        return (STATUS_DONE, address, values[address])


# OUTPUT BEATS

def data_beats(context, data):
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(context, int.from_bytes(chunk, "little"), keep))
    return beats


def completion_beat(context, code, length, tag, loose=False):
    word = REC_COMPLETION | (code << 8) | (length << 16) | (tag << 32)
    return Beat(context, word, FULL_KEEP, True, loose)


def response_beat(context, status, address, value):
    word = REC_CONFIG | (status << 8) | (address << 16) | (value << 32)
    return Beat(context, word, FULL_KEEP, True)


def abort_beat(context):
    return Beat(context, REC_ABORT, FULL_KEEP, True)


class Model:
    def __init__(self):
        self.contexts = [Context(index) for index in range(NUM_CONTEXTS)]
        self.beats = []
        self.results = []
        self.reset(core=True)

    def reset(self, core):
        for context in self.contexts:
            context.reset(core)
        self.beats += [abort_beat(index) for index in range(NUM_CONTEXTS)]

    def send(self, beat):
        context = self.contexts[beat.tid]
        packet = context.framer.push(beat)
        if packet is None:
            return
        if packet.kind == PACKET_BLOCK:
            result = context.run_block(packet)
            if not result.loose:
                self.beats += data_beats(context.index, result.data)
            self.beats.append(completion_beat(context.index, result.code,
                                              len(result.data), result.tag, result.loose))
        else:
            result = context.run_config(packet)
            for status, address, value in result.responses:
                self.beats.append(response_beat(context.index, status, address, value))
        self.results.append(result)

    def finish(self):
        for context in self.contexts:
            if not context.framer.idle():
                raise InputRuleError(f"context {context.index}: input ends inside a packet")


def expected_beats(in_beats):
    model = Model()
    for beat in in_beats:
        model.send(beat)
    model.finish()
    return model


def per_context(beats):
    lists = [[] for _ in range(NUM_CONTEXTS)]
    for beat in beats:
        lists[beat.tid].append(beat)
    return lists


def compare(expected, actual):
    """Compares two beat lists context by context, returns the mismatches."""
    faults = []
    for context, (want, got) in enumerate(zip(per_context(expected), per_context(actual))):
        for index, (left, right) in enumerate(zip(want, got)):
            if left != right:
                faults.append(f"context {context} beat {index}: expected {left.word():038x} got {right.word():038x}")
        if len(want) != len(got):
            faults.append(f"context {context}: expected {len(want)} beats, got {len(got)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Expected output beats for a case input file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("-o", "--output", help="write the expected beats to this file")
    parser.add_argument("--compare", metavar="EXP", help="compare with an expected file per context")
    args = parser.parse_args()

    model = expected_beats(read_hex(args.input))
    if args.output:
        write_hex(args.output, model.beats)
    if args.compare:
        faults = compare(read_hex(args.compare), model.beats)
        for fault in faults[:20]:
            print(fault)
        print(f"{len(model.beats)} beats, {len(faults)} mismatches")
        return 1 if faults else 0
    if not args.output:
        for beat in model.beats:
            print(f"{beat.word():038x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
