#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
import time
import zlib
from pathlib import Path

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "model"))
sys.path.insert(0, str(TESTS))

import bokaro_model as model  # noqa: E402
import deflate_writer as dw  # noqa: E402
from deflate_writer import lit, literals, match  # noqa: E402

CASES = TESTS / "cases"
RING_BYTES = 4096
ROW_BYTES = 16
FULL_KEEP = 0xFFFF
MARK_BIT = 149
DESCRIPTOR_RESERVED = ((1 << 128) - (1 << 64)) | 0xFFFE
OPERATION_RESERVED = ((1 << 128) - (1 << 64)) | 0xFFFF00FC


class CrossCheckError(Exception):
    pass


# SYNTHETIC LOG DATA

class LogSource:
    """An endless synthetic controller log, cut into blocks as a file would be."""

    LEVELS = ["INFO"] * 12 + ["DEBUG"] * 6 + ["WARN"] * 2 + ["ERROR"]
    UNITS = ["ftl", "nvme", "gc", "wear", "ecc", "dma", "read", "flush", "trim", "smart"]
    WORDS = ["queue", "drain", "retry", "mapped", "evict", "commit", "scan", "page",
             "block", "done", "start", "hot", "cold", "lane", "stall", "merge",
             "parity", "refresh", "reclaim", "throttle"]

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.hosts = [f"10.{self.rng.randrange(256)}.{self.rng.randrange(256)}.{self.rng.randrange(256)}"
                      for _ in range(64)]
        self.second = 9 * 3600 + self.rng.randrange(3600)
        self.micro = 0
        self.buffer = b""

    def line(self):
        rng = self.rng
        self.micro += rng.randrange(200, 90000)
        self.second += self.micro // 1000000
        self.micro %= 1000000
        stamp = (f"{self.second // 3600 % 24:02d}:{self.second // 60 % 60:02d}:"
                 f"{self.second % 60:02d}.{self.micro:06d}")
        kind = rng.randrange(5)
        if kind == 0:
            message = (f"read lba={rng.randrange(1 << 32)} len={rng.choice((8, 16, 32, 64, 128))} "
                       f"qid={rng.randrange(64)}")
        elif kind == 1:
            message = f"gc moved {rng.randrange(1, 512)} pages from block {rng.randrange(65536)}"
        elif kind == 2:
            message = f"ecc corrected {rng.randrange(1, 40)} bits at page 0x{rng.randrange(1 << 24):06x}"
        elif kind == 3:
            message = " ".join(rng.choice(self.WORDS) for _ in range(rng.randrange(2, 6)))
        else:
            message = (f"cmd id={rng.getrandbits(32):08x} "
                       f"status={rng.choice(('ok', 'ok', 'ok', 'busy', 'retry'))} "
                       f"took={rng.randrange(2000)}us")
        return (f"{stamp} {rng.choice(self.hosts)} {rng.choice(self.LEVELS):<5} "
                f"{rng.choice(self.UNITS)}: {message} trace={rng.getrandbits(64):016x}\n").encode()

    def take(self, size):
        while len(self.buffer) < size:
            self.buffer += self.line()
        data = self.buffer[:size]
        self.buffer = self.buffer[size:]
        return data


def deflate(data, level=6, strategy=zlib.Z_DEFAULT_STRATEGY):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 9, strategy)
    return compressor.compress(data) + compressor.flush()


def reference_inflate(stream, ring=None):
    """zlib's raw inflate, with the ring as a preset dictionary if given."""
    if ring is None:
        decompressor = zlib.decompressobj(-15)
    else:
        decompressor = zlib.decompressobj(-15, zdict=bytes(byte or 0 for byte in ring))
    data = decompressor.decompress(stream) + decompressor.flush()
    return data, decompressor.eof


def encode(tokens, kind="dynamic", ring=None):
    stream = dw.DeflateStream(ring)
    if kind == "fixed":
        stream.fixed(tokens, final=True)
    else:
        stream.dynamic(tokens, final=True)
    return stream.data(), bytes(stream.output)


def ring_equivalent(tokens):
    """The same tokens with every distance folded into 1 to 4096, which a ring reads alike."""
    folded = []
    for token in tokens:
        if token[0] == "match":
            folded.append(match(token[1], (token[2] - 1) % RING_BYTES + 1))
        else:
            folded.append(token)
    return folded


def operation(op, address=0, value=0, noise=0):
    if noise & ~OPERATION_RESERVED:
        raise ValueError("noise outside the reserved operation bits")
    word = op | (address << 8) | (value << 32) | noise
    return word.to_bytes(16, "little")


def read(address, noise=0):
    return (model.OP_READ, address, 0, noise)


def write(address, value, noise=0):
    return (model.OP_WRITE, address, value, noise)


def no_op(op, value=0, noise=0):
    return (op, 0, value, noise)


# RUN BUILDER

@dataclasses.dataclass
class Expected:
    code: int
    data: bytes
    loose: bool


class Run:
    def __init__(self, name, number):
        self.name = name
        self.number = number
        self.rng = random.Random(7919 * number)
        self.beats = []
        self.sequence = [0] * model.NUM_CONTEXTS
        self.blocks = {}
        self.responses = {}
        self.rings = [[None] * RING_BYTES for _ in range(model.NUM_CONTEXTS)]
        self.limits = [model.OUT_LIMIT_RESET] * model.NUM_CONTEXTS
        self.completions = [0] * model.NUM_CONTEXTS
        self.failures = [0] * model.NUM_CONTEXTS
        self.payload_bytes = 0
        self.output_bytes = 0
        self.checked = 0
        self.alone = set()
        self.timed = {}

    def tag(self, context):
        tag = (self.number << 24) | (context << 16) | self.sequence[context]
        self.sequence[context] += 1
        return tag

    def send(self, context, kind, payload, tag, faults=None, reserved=0):
        faults = faults or {}
        if reserved & ~DESCRIPTOR_RESERVED:
            raise ValueError("reserved value outside the reserved descriptor bits")
        count = -(-len(payload) // 16)
        descriptor = kind | (len(payload) << 16) | (tag << 32) | reserved
        beats = [model.Beat(context, descriptor, FULL_KEEP, count == 0)]
        for index in range(count):
            chunk = payload[16 * index:16 * index + 16]
            beats.append(model.Beat(context, int.from_bytes(chunk, "little"),
                                    (1 << len(chunk)) - 1, index == count - 1))

        for index, keep in faults.get("keep", {}).items():
            beats[1 + index] = dataclasses.replace(beats[1 + index], keep=keep)
        if "early" in faults:
            beats = beats[:faults["early"] + 2]
            beats[-1] = dataclasses.replace(beats[-1], last=True)
        if "late" in faults:
            beats[-1] = dataclasses.replace(beats[-1], last=False)
            for extra in range(faults["late"]):
                final = extra == faults["late"] - 1
                beats.append(model.Beat(context, self.rng.getrandbits(128),
                                        0x00FF if final else FULL_KEEP, final))
        self.beats += beats

    # BLOCKS

    def good(self, context, payload, zdict=False, reference=None, written=None, reserved=0, timed=None):
        ring = self.rings[context] if zdict else None
        data, complete = reference_inflate(reference or payload, ring)
        if not complete:
            raise CrossCheckError(f"{self.name}: zlib finds no end in a block meant to be good")
        if written is not None and written != data:
            raise CrossCheckError(f"{self.name}: writer output differs from zlib")
        if len(data) > min(self.limits[context], RING_BYTES):
            raise CrossCheckError(f"{self.name}: good block passes OUT_LIMIT")
        self.checked += 1
        return self.block(context, payload, model.ERR_NONE, data, reserved=reserved, timed=timed)

    def failing(self, context, payload, code, data, reserved=0):
        return self.block(context, payload, code, data, reserved=reserved)

    def framed(self, context, payload, faults):
        return self.block(context, payload, model.ERR_FRAMING, b"", loose=True, faults=faults)

    def block(self, context, payload, code, data, loose=False, faults=None, reserved=0, timed=None):
        tag = self.tag(context)
        if timed is not None:
            self.alone.add(len(self.beats))
            self.timed[tag] = timed
        self.send(context, model.PACKET_BLOCK, payload, tag, faults, reserved)
        self.blocks[tag] = Expected(code, bytes(data), loose)
        self.payload_bytes += len(payload)
        self.output_bytes += len(data)

        if loose:
            self.rings[context] = [None] * RING_BYTES
        else:
            ring = self.rings[context]
            ring[:len(data)] = data
            for address in range(len(data), -(-len(data) // ROW_BYTES) * ROW_BYTES):
                ring[address] = 0
        self.completions[context] = (self.completions[context] + 1) & 0xFFFF
        if code:
            self.failures[context] = (self.failures[context] + 1) & 0xFFFF
        return tag

    # CONFIGURATION

    def config(self, context, operations, faults=None, reserved=0):
        faults = faults or {}
        tag = self.tag(context)
        payload = b"".join(operation(*entry) for entry in operations)
        self.send(context, model.PACKET_CONFIG, payload, tag, faults, reserved)

        marked = set(faults.get("keep", {}))
        if "early" in faults:
            operations = operations[:faults["early"] + 1]
            marked.add(faults["early"])
        if "late" in faults:
            marked.add(len(operations) - 1)
        responses = []
        for index, (op, address, value, _) in enumerate(operations):
            if index in marked:
                responses.append((model.STATUS_FRAMING, address, 0))
            elif op == model.OP_WRITE and address == model.REG_OUT_LIMIT:
                self.limits[context] = value & 0x1FFF
            elif op == model.OP_READ:
                responses.append(self.register(context, address))
        self.responses[tag] = responses
        return tag

    def register(self, context, address):
        values = {
            model.REG_ID: 0x424B0100,
            model.REG_OUT_LIMIT: self.limits[context],
            model.REG_BLOCKS: self.completions[context],
            model.REG_ERRORS: self.failures[context],
        }
        if address in values:
            return (model.STATUS_DONE, address, values[address])
        return (model.STATUS_UNKNOWN, address, 0)

    # CHECK AND WRITE

    def finish(self):
        try:
            result = model.expected_beats(self.beats)
        except (model.AmbiguousCase, model.UndefinedHistory, model.InputRuleError) as error:
            raise CrossCheckError(f"{self.name}: {error}") from error
        seen = set()
        for entry in result.results:
            if isinstance(entry, model.BlockResult):
                want = self.blocks[entry.tag]
                got = Expected(entry.code, entry.data, entry.loose)
                if got.loose != want.loose or got.code != want.code or (
                        not want.loose and got.data != want.data):
                    raise CrossCheckError(
                        f"{self.name} tag {entry.tag:08x}: model code {got.code} with "
                        f"{len(got.data)} bytes, expected code {want.code} with {len(want.data)} bytes"
                        + first_difference(want.data, got.data))
            else:
                if entry.responses != self.responses[entry.tag]:
                    raise CrossCheckError(
                        f"{self.name} tag {entry.tag:08x}: model responses {entry.responses}, "
                        f"expected {self.responses[entry.tag]}")
            seen.add(entry.tag)
        missing = (set(self.blocks) | set(self.responses)) - seen
        if missing:
            raise CrossCheckError(f"{self.name}: no result for tags {sorted(missing)[:4]}")
        return result.beats, self.timed_beats(result.beats)

    def timed_beats(self, beats):
        """Indices of the expected data beats that the timed blocks' aligned matches write whole."""
        marked = set()
        pending = [[] for _ in range(model.NUM_CONTEXTS)]
        for index, beat in enumerate(beats):
            if not beat.last:
                pending[beat.tid].append(index)
                continue
            tag = (beat.data >> 32) & 0xFFFFFFFF
            if beat.data & 0xF == model.REC_COMPLETION and tag in self.timed:
                first, last = self.timed[tag]
                rows = pending[beat.tid][first:last + 1]
                if len(rows) != last - first + 1:
                    raise CrossCheckError(f"{self.name} tag {tag:08x}: timed rows {first} to {last} not in the output")
                marked.update(rows)
            pending[beat.tid] = []
        return marked


def first_difference(want, got):
    for index, (left, right) in enumerate(zip(want, got)):
        if left != right:
            return f", first difference at byte {index}"
    return ""


# WORKLOAD RUNS

def run_workload(run, seed, rounds):
    source = LogSource(seed)
    plain = 0
    packed = 0
    for _ in range(rounds):
        for context in range(model.NUM_CONTEXTS):
            data = source.take(4096)
            payload = deflate(data, 6)
            plain += len(data)
            packed += len(payload)
            run.good(context, payload)
    return plain / packed


# BLOCK TYPES

def segments_by_output(tokens, bounds):
    pieces = [[]]
    position = 0
    bounds = list(bounds)
    for token in tokens:
        if bounds and position >= bounds[0]:
            pieces.append([])
            bounds.pop(0)
        pieces[-1].append(token)
        position += 1 if token[0] == "lit" else token[1]
    return pieces


def token_span(tokens):
    return sum(1 if token[0] == "lit" else token[1] for token in tokens)


def build_block_types(run):
    source = LogSource(31)
    rng = run.rng

    # one block per type
    data = source.take(300)
    stream = dw.DeflateStream()
    stream.stored(data, final=True)
    run.good(0, stream.data(), written=bytes(stream.output))

    data = source.take(1000)
    payload, written = encode(dw.find_matches(data), "fixed")
    run.good(1, payload, written=written)

    data = source.take(4096)
    payload, written = encode(dw.find_matches(data), "dynamic")
    run.good(2, payload, written=written)

    # mixed block types
    data = source.take(4096)
    pieces = segments_by_output(dw.find_matches(data), [500, 1700, 3200])
    stream = dw.DeflateStream()
    start = token_span(pieces[0])
    stream.stored(data[:start])
    stream.fixed(pieces[1])
    stream.dynamic(pieces[2])
    stream.stored(b"")
    stream.fixed(pieces[3], final=True)
    if bytes(stream.output) != data[:start] + data[start:]:
        raise CrossCheckError("mixed block writer output")
    run.good(3, stream.data(), written=bytes(stream.output))

    # blocks with no output
    stream = dw.DeflateStream()
    stream.stored(b"", final=True)
    run.good(4, stream.data())
    stream = dw.DeflateStream()
    stream.fixed([], final=True)
    run.good(5, stream.data())
    stream = dw.DeflateStream()
    stream.dynamic([], final=True, litlen_lengths=[0] * 256 + [1], distance_lengths=[0])
    run.good(6, stream.data())

    # single one-bit distance code
    tokens = literals(b"ctl7 lane") + [match(258, 7), lit(ord("!")), match(40, 8)]
    tokens += literals(b"queue") + [match(100, 7), match(3, 8), lit(10)]
    stream = dw.DeflateStream()
    stream.dynamic(tokens, final=True)
    run.good(7, stream.data(), written=bytes(stream.output))

    # no distance codes at all
    data = source.take(700)
    stream = dw.DeflateStream()
    stream.dynamic(literals(data), final=True, distance_lengths=[0])
    run.good(0, stream.data(), written=bytes(stream.output))

    # end-of-block and one literal
    stream = dw.DeflateStream()
    stream.dynamic(literals(b"A" * 50), final=True)
    run.good(1, stream.data(), written=bytes(stream.output))

    # trailing bytes
    payload = deflate(source.take(1500), 6) + bytes(rng.getrandbits(8) for _ in range(37))
    run.good(2, payload)

    # full stored block
    data = bytes(rng.getrandbits(8) for _ in range(4096))
    stream = dw.DeflateStream()
    stream.stored(data, final=True)
    run.good(3, stream.data(), written=bytes(stream.output))

    # 15-bit codes, largest counts
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789 \n"
    body = bytearray()
    while len(body) < 2000:
        body += bytes(rng.choice(alphabet) for _ in range(rng.randrange(1, 12)))
    tokens = literals(body[:40])
    position = 40
    while position < 3600:
        length = rng.choice((3, 4, 10, 31, 67, 130, 227, 240, 257, 258))
        distance = rng.randrange(1, position)
        tokens.append(match(length, distance))
        tokens += literals(body[position % 2000:position % 2000 + 5])
        position += length + 5
    litlen_frequencies, distance_frequencies = dw.token_frequencies(tokens)
    litlen_pool = [symbol for symbol in range(286) if litlen_frequencies[symbol]]
    litlen_pool += [285] if 285 not in litlen_pool else []
    litlen_lengths = dw.lengths_by_rank(litlen_frequencies, litlen_pool,
                                        dw.ladder_lengths(len(litlen_pool)))
    distance_lengths = dw.lengths_by_rank(distance_frequencies, list(range(30)), dw.ladder_lengths(30))
    stream = dw.DeflateStream()
    stream.dynamic(tokens, final=True, litlen_lengths=litlen_lengths, distance_lengths=distance_lengths)
    run.good(4, stream.data(), written=bytes(stream.output))

    # zlib strategies and levels
    data = source.take(4096)
    run.good(5, deflate(data, 1))
    run.good(6, deflate(data, 9, zlib.Z_FIXED))
    run.good(7, deflate(data, 6, zlib.Z_HUFFMAN_ONLY))
    run.good(0, deflate(data, 6, zlib.Z_RLE))
    run.good(1, deflate(data, 0))

    # stored block alignments
    stream = dw.DeflateStream()
    for shift in range(8):
        stream.fixed(literals(b"align") + literals(bytes(range(200, 200 + shift))))
        stream.stored(bytes(rng.getrandbits(8) for _ in range(10 + shift)))
    stream.stored(b"", final=True)
    run.good(2, stream.data(), written=bytes(stream.output))

    # exactly 4096 stored bytes
    data = bytes(rng.getrandbits(8) for _ in range(4096))
    stream = dw.DeflateStream()
    stream.stored(b"")
    stream.stored(data[:1000])
    stream.stored(data[1000:], final=True)
    run.good(4, stream.data(), written=bytes(stream.output))

    # one distance code of each length, both pipelines
    for context in (1, 5):
        tokens, distance_lengths = distance_ladder_tokens(rng)
        stream = dw.DeflateStream()
        stream.dynamic(tokens, final=True, distance_lengths=distance_lengths)
        run.good(context, stream.data(), written=bytes(stream.output))

    # every literal coded, long runs of one length
    for low, short, end_length in ((128, 8, 2), (64, 7, 3)):
        litlen_lengths = [short] * low + [9] * (256 - low) + [end_length]
        data = bytes(rng.getrandbits(8) for _ in range(1500))
        stream = dw.DeflateStream()
        stream.dynamic(literals(data), final=True, litlen_lengths=litlen_lengths, distance_lengths=[0])
        run.good(2 if low == 128 else 7, stream.data(), written=bytes(stream.output))


def distance_ladder_tokens(rng):
    """Matches over distance symbols 0 to 15, coded with lengths 1 to 15, each used three times."""
    ladder = list(range(1, 15)) + [15, 15]
    rng.shuffle(ladder)
    distance_lengths = ladder + [0] * 14
    tokens = [lit(rng.getrandbits(8)) for _ in range(300)]
    uses = list(range(16)) * 3
    rng.shuffle(uses)
    for symbol in uses:
        base = dw.DIST_BASE[symbol]
        distance = base + rng.randrange(dw.DIST_BASE[symbol + 1] - base)
        tokens.append(match(rng.randrange(3, 40), distance))
        tokens += [lit(rng.getrandbits(8)) for _ in range(2)]
    return tokens, distance_lengths


# ERRORS

def padding(rng, count=24):
    return bytes(rng.getrandbits(8) for _ in range(count))


def prefixed_stream(rng, kind):
    stream = dw.DeflateStream()
    text = b"ssd03-ctl1 INFO gc moved pages " * 3
    if kind == "stored":
        stream.stored(text[:rng.randrange(20, 90)])
    elif kind == "fixed":
        stream.fixed(dw.find_matches(text))
    return stream


def error_cases(run, source):
    """Yields (payload, code, expected output) for every error case."""
    rng = run.rng

    # code 1
    stream = dw.DeflateStream()
    stream.header(True, 3)
    yield stream.data() + padding(rng), model.ERR_BTYPE, b""
    stream = prefixed_stream(rng, "stored")
    stream.header(False, 3)
    yield stream.data() + padding(rng), model.ERR_BTYPE, bytes(stream.output)

    # code 2
    stream = prefixed_stream(rng, "fixed")
    stream.stored(b"x" * 100, length=100, complement=100 ^ 0xFFFF ^ 0x0100)
    yield stream.data() + padding(rng), model.ERR_STORED_LEN, bytes(stream.output)
    stream = dw.DeflateStream()
    stream.stored(b"", final=True, length=0, complement=0)
    yield stream.data() + padding(rng), model.ERR_STORED_LEN, b""

    # code 3, header counts
    tokens = dw.find_matches(b"drain queue drain queue page 0x1f00 page 0x1f08")
    for counts in ((287, 20, 18), (288, 20, 18), (270, 31, 18), (270, 32, 18)):
        stream = prefixed_stream(rng, "stored")
        expected = bytes(stream.output)
        stream.dynamic(tokens, final=True, counts=counts)
        yield stream.data() + padding(rng), model.ERR_BAD_CODE, expected

    # code 3, code-length repeats
    litlen_frequencies, distance_frequencies = dw.token_frequencies(tokens)
    litlen_lengths = dw.huffman_lengths(litlen_frequencies, 15)
    distance_lengths = dw.huffman_lengths(distance_frequencies, 15)
    all_lengths = litlen_lengths + distance_lengths
    for symbols in ([(16, 1)] + dw.encode_lengths(all_lengths),
                    dw.encode_lengths(all_lengths[:-2]) + [(17, 0)],
                    dw.encode_lengths(all_lengths[:-2]) + [(16, 3)]):
        stream = prefixed_stream(rng, "fixed")
        expected = bytes(stream.output)
        stream.dynamic([], final=True, end=False, litlen_lengths=litlen_lengths,
                       distance_lengths=distance_lengths, length_symbols=symbols,
                       counts=(286, 30, 19))
        yield stream.data() + padding(rng), model.ERR_BAD_CODE, expected

    # code 3, code shapes
    a, b = ord("a"), ord("b")
    broken = []
    lengths = [0] * 286
    lengths[a] = lengths[b] = lengths[256] = 1
    broken.append(("over-subscribed literal/length code", lengths, [1]))
    lengths = [0] * 286
    lengths[a] = lengths[b] = lengths[256] = 2
    broken.append(("incomplete literal/length code", lengths, [1]))
    lengths = [0] * 286
    lengths[a] = lengths[b] = 1
    broken.append(("no end-of-block", lengths, [1]))
    lengths = [0] * 286
    lengths[a] = lengths[256] = 1
    broken.append(("incomplete distance code", lengths, [1, 2]))
    broken.append(("over-subscribed distance code", lengths, [1, 1, 1]))
    broken.append(("incomplete distance code of 15-bit codes", lengths, [15, 15, 1]))
    for _, litlen_lengths, distance_lengths in broken:
        stream = prefixed_stream(rng, "stored")
        expected = bytes(stream.output)
        stream.dynamic([], final=True, end=False, litlen_lengths=litlen_lengths,
                       distance_lengths=distance_lengths)
        yield stream.data() + padding(rng), model.ERR_BAD_CODE, expected

    for code_length_lengths in ({0: 2, 1: 2, 18: 2}, {0: 1, 1: 1, 18: 1}, {1: 1, 18: 2}):
        lengths = [0] * 19
        for symbol, length in code_length_lengths.items():
            lengths[symbol] = length
        stream = dw.DeflateStream()
        stream.dynamic([], final=True, end=False, litlen_lengths=[0] * 256 + [1],
                       distance_lengths=[1], code_length_lengths=lengths,
                       length_symbols=[(18, 127), (18, 107), (1, None), (1, None)])
        yield stream.data() + padding(rng), model.ERR_BAD_CODE, b""

    # code 4, fixed code
    text = b"wear level scan page "
    for bad in (("litsym", 286), ("litsym", 287), ("match_dsym", 5, 30, 0, 0), ("match_dsym", 12, 31, 0, 0)):
        stream = dw.DeflateStream()
        stream.fixed(dw.find_matches(text) + [match(6, 5)])
        expected = bytes(stream.output)
        stream.fixed([bad], final=True, end=False)
        yield stream.data() + padding(rng), model.ERR_BAD_SYMBOL, expected

    # code 4, incomplete codes
    tokens = literals(b"evict page 12") + [match(5, 5), lit(ord("x"))]
    stream = dw.DeflateStream()
    stream.dynamic(tokens + [("litsym", 257), ("bits", 1, 1)], final=True, end=False,
                   distance_lengths=[0, 0, 0, 0, 1])
    yield stream.data() + padding(rng), model.ERR_BAD_SYMBOL, b"evict page 12ge 12x"

    stream = dw.DeflateStream()
    stream.dynamic(literals(b"no distance") + [("litsym", 258)], final=True, end=False,
                   distance_lengths=[0])
    yield stream.data() + padding(rng), model.ERR_BAD_SYMBOL, b"no distance"

    stream = prefixed_stream(rng, "stored")
    expected = bytes(stream.output)
    stream.dynamic([("bits", 1, 1)], final=True, end=False, litlen_lengths=[0] * 256 + [1],
                   distance_lengths=[0])
    yield stream.data() + padding(rng), model.ERR_BAD_SYMBOL, expected

    # code 5, cut streams
    data = source.take(4096)
    for level, strategy in ((6, zlib.Z_DEFAULT_STRATEGY), (6, zlib.Z_FIXED), (0, zlib.Z_DEFAULT_STRATEGY)):
        payload = deflate(data, level, strategy)
        for cut in (2, 9, rng.randrange(20, len(payload) // 2), len(payload) - 4):
            partial, complete = reference_inflate(payload[:cut])
            if complete or len(partial) == RING_BYTES:
                raise CrossCheckError("a cut stream ends or fills the block")
            yield payload[:cut], model.ERR_INPUT_END, partial

    stream = dw.DeflateStream()
    stream.stored(b"stored but cut short " * 10, final=True)
    yield stream.data()[:100], model.ERR_INPUT_END, (b"stored but cut short " * 10)[:95]

    yield b"", model.ERR_INPUT_END, b""

    stream = dw.DeflateStream()
    stream.fixed(dw.find_matches(b"not final, and nothing follows"))
    yield stream.data(), model.ERR_INPUT_END, bytes(stream.output)

    # code 6
    stream = dw.DeflateStream()
    tokens = [lit(ord("A"))] + [match(258, 1)] * 16
    stream.fixed(tokens, final=True)
    yield stream.data(), model.ERR_OUTPUT_OVERFLOW, b"A" * (1 + 15 * 258)

    data = bytes(rng.getrandbits(8) for _ in range(4200))
    stream = dw.DeflateStream()
    stream.stored(data[:4000])
    stream.stored(data[4000:], final=True)
    yield stream.data(), model.ERR_OUTPUT_OVERFLOW, data[:4096]

    stream = dw.DeflateStream()
    stream.stored(data[:4000])
    stream.fixed(literals(data[4000:4096]) + [lit(0x41)], final=True)
    yield stream.data(), model.ERR_OUTPUT_OVERFLOW, data[:4096]

    stream = dw.DeflateStream()
    stream.stored(data[:4000])
    stream.fixed(literals(data[4000:4090]) + [match(6, 4000), match(3, 10)], final=True)
    yield stream.data(), model.ERR_OUTPUT_OVERFLOW, data[:4090] + data[90:96]

    # code 3, half-weight codes that are not a single one-bit code
    lengths = [0] * 286
    lengths[a] = lengths[256] = 1
    for litlen_lengths, distance_lengths in ((lengths, [2, 2]), (lengths, [0, 2, 3, 3]), ([0] * 256 + [2, 2], [1])):
        stream = prefixed_stream(rng, "stored")
        expected = bytes(stream.output)
        stream.dynamic([], final=True, end=False, litlen_lengths=litlen_lengths,
                       distance_lengths=distance_lengths)
        yield stream.data() + padding(rng), model.ERR_BAD_CODE, expected


def build_errors(run):
    source = LogSource(41)
    for index, (payload, code, expected) in enumerate(error_cases(run, source)):
        context = index % model.NUM_CONTEXTS
        run.failing(context, payload, code, expected)
        run.good(context, deflate(source.take(run.rng.randrange(200, 900)), 6))

    # exactly 4096 bytes
    data = bytes(run.rng.getrandbits(8) for _ in range(4096))
    stream = dw.DeflateStream()
    stream.stored(data[:4000])
    stream.fixed(literals(data[4000:4090]) + [match(6, 4000)], final=True)
    run.good(5, stream.data(), written=bytes(stream.output))


# FRAMING

def build_framing(run):
    source = LogSource(51)

    def big():
        return deflate(source.take(4096), 6)

    def small():
        return deflate(source.take(run.rng.randrange(300, 1200)), 6)

    payload = big()
    beats = -(-len(payload) // 16)
    run.framed(0, payload, {"early": beats - 2})
    run.good(0, small())
    payload = big()
    run.framed(1, payload, {"early": len(payload) // 32})
    run.good(1, small())
    run.framed(2, big(), {"late": 1})
    run.good(2, small())
    run.framed(3, big(), {"late": 3})
    run.good(3, small())
    payload = big()
    run.framed(4, payload, {"keep": {len(payload) // 32: 0x00FF}})
    run.good(4, small())
    payload = big()
    wrong_keep = FULL_KEEP if len(payload) % 16 else 0x7FFF
    run.framed(5, payload, {"keep": {(len(payload) - 1) // 16: wrong_keep}})
    run.good(5, small())
    run.framed(7, big(), {"keep": {0: 0x0001}})
    run.good(7, small())
    run.config(7, [read(model.REG_BLOCKS), read(model.REG_ERRORS)])

    # configuration packets
    run.config(6, [read(model.REG_ID), read(model.REG_OUT_LIMIT), read(model.REG_BLOCKS)],
               {"keep": {1: 0x0FFF}})
    run.good(6, small())
    run.config(6, [read(model.REG_ID), read(model.REG_OUT_LIMIT), read(model.REG_ERRORS)],
               {"early": 1})
    run.good(6, small())
    run.config(6, [write(model.REG_OUT_LIMIT, 50), read(model.REG_OUT_LIMIT)], {"keep": {0: 0x00FF}})
    run.good(6, small())
    run.config(6, [read(model.REG_BLOCKS), read(model.REG_OUT_LIMIT)], {"late": 1})
    run.good(6, small())
    run.config(6, [read(model.REG_BLOCKS), read(model.REG_ERRORS), read(model.REG_OUT_LIMIT)])

    # counters after a framing error
    run.framed(0, big(), {"late": 2})
    run.config(0, [read(model.REG_BLOCKS), read(model.REG_ERRORS)])
    run.good(0, small())

    # Twelve dropped beats on one context. Each must come off the room count,
    # or the context never shows room again.
    for context in (0, 5):
        run.framed(context, small(), {"late": 12})
        run.good(context, small())


# BACKPRESSURE

def long_matches(rng, distance, count):
    tokens = [lit(rng.getrandbits(8)) for _ in range(distance)]
    for _ in range(count):
        tokens.append(match(258, distance))
        tokens.append(lit(rng.getrandbits(8)))
    return tokens


def build_backpressure(run):
    source = LogSource(61)
    rng = run.rng
    for rounds in range(2):
        for context in range(model.NUM_CONTEXTS):
            if context == 3:
                tokens = long_matches(rng, 17 if rounds == 0 else 100, 14)
                payload, written = encode(tokens, "fixed")
                run.good(context, payload, written=written)
            else:
                run.good(context, deflate(source.take(4096), 6))
    tokens = long_matches(rng, 17, 5) + long_matches(rng, 100, 5)
    payload, written = encode(tokens, "dynamic")
    run.good(3, payload, written=written)


# CONFIGURATION

def build_config(run):
    source = LogSource(71)
    rng = run.rng

    def noise():
        return rng.getrandbits(128) & OPERATION_RESERVED

    def descriptor_noise():
        return rng.getrandbits(128) & DESCRIPTOR_RESERVED

    # reset values and counters
    run.config(0, [read(model.REG_ID), read(model.REG_OUT_LIMIT), read(model.REG_BLOCKS),
                   read(model.REG_ERRORS)])
    run.good(0, deflate(source.take(1000), 6))
    run.good(0, deflate(source.take(700), 6), reserved=descriptor_noise())
    run.config(0, [read(model.REG_BLOCKS), read(model.REG_ERRORS)])

    # small OUT_LIMIT
    data = source.take(600)
    tokens = dw.find_matches(data)
    payload, _ = encode(tokens)
    expected, _ = dw.output_within(tokens, 100)
    run.config(1, [write(model.REG_OUT_LIMIT, 100), read(model.REG_OUT_LIMIT)])
    run.failing(1, payload, model.ERR_OUTPUT_OVERFLOW, expected)
    run.config(1, [read(model.REG_ERRORS), read(model.REG_BLOCKS), write(model.REG_OUT_LIMIT, 4096),
                   read(model.REG_OUT_LIMIT)])
    run.good(1, payload)

    # OUT_LIMIT edge values
    run.config(2, [write(model.REG_OUT_LIMIT, 0), read(model.REG_OUT_LIMIT)])
    stream = dw.DeflateStream()
    stream.stored(b"", final=True)
    run.good(2, stream.data())
    stream = dw.DeflateStream()
    stream.fixed([lit(ord("z"))], final=True)
    run.failing(2, stream.data(), model.ERR_OUTPUT_OVERFLOW, b"")
    run.config(2, [write(model.REG_OUT_LIMIT, 0xFFFFFFFF), read(model.REG_OUT_LIMIT)])
    run.good(2, deflate(source.take(4096), 6))
    run.config(2, [write(model.REG_OUT_LIMIT, 0xABCD0010, noise()), read(model.REG_OUT_LIMIT, noise())])
    stream = dw.DeflateStream()
    stream.fixed(literals(b"sixteen bytes ok"), final=True)
    run.good(2, stream.data())
    stream = dw.DeflateStream()
    stream.fixed(literals(b"ten bytes ") + [match(7, 10)], final=True)
    run.failing(2, stream.data(), model.ERR_OUTPUT_OVERFLOW, b"ten bytes ")
    run.config(2, [write(model.REG_OUT_LIMIT, 4097), read(model.REG_OUT_LIMIT)])
    data = bytes(rng.getrandbits(8) for _ in range(4096))
    stream = dw.DeflateStream()
    stream.stored(data, final=True)
    run.good(2, stream.data())

    # unknown addresses and read-only registers
    run.config(3, [read(0x04), read(0x10), read(0xFF)])
    run.config(3, [write(model.REG_ID, 0), write(model.REG_BLOCKS, 55), write(model.REG_ERRORS, 7),
                   write(0x20, 1234), read(model.REG_ID), read(model.REG_BLOCKS), read(model.REG_ERRORS)])
    run.good(3, deflate(source.take(900), 6))
    run.config(3, [read(model.REG_BLOCKS), write(model.REG_BLOCKS, 0), read(model.REG_BLOCKS)])

    # no-ops and reserved bits
    run.config(4, [no_op(0, 0x12345678, noise()), no_op(3, 0xFFFFFFFF, noise()),
                   read(model.REG_ID, noise()), no_op(0)], reserved=descriptor_noise())
    run.config(4, [])
    run.good(4, deflate(source.take(1500), 6), reserved=descriptor_noise())
    run.config(4, [no_op(3), read(model.REG_BLOCKS, noise())], reserved=descriptor_noise())

    # interleaved with blocks
    for step in range(4):
        if step == 1:
            stream = dw.DeflateStream()
            stream.header(True, 3)
            run.failing(5, stream.data() + padding(rng), model.ERR_BTYPE, b"")
        else:
            run.good(5, deflate(source.take(rng.randrange(400, 2000)), 6))
        run.config(5, [read(model.REG_BLOCKS), read(model.REG_ERRORS)])

    # registers per context
    run.config(6, [write(model.REG_OUT_LIMIT, 200), read(model.REG_OUT_LIMIT)])
    run.good(7, deflate(source.take(1000), 6))
    run.config(7, [read(model.REG_OUT_LIMIT), read(model.REG_BLOCKS), read(model.REG_ERRORS)])
    run.good(6, deflate(source.take(150), 6))
    run.config(6, [read(model.REG_OUT_LIMIT), read(model.REG_BLOCKS)])


# COPY HAZARDS

SWEEP_LENGTHS = (3, 4, 5, 7, 8, 9, 15, 16, 17, 18, 24, 31, 32, 33, 47, 48, 64, 100, 129, 258)


def sweep_blocks(rng, pairs):
    """Blocks of at most 4096 bytes whose matches take (distance, length) in turn."""
    blocks = []
    tokens = []
    position = 0
    for distance, length in pairs:
        lead = rng.randrange(0, 16)
        if position + lead + length + 20 > RING_BYTES:
            blocks.append(tokens)
            tokens = []
            position = 0
        if position == 0:
            lead = max(lead, distance + 1)
        tokens += [lit(rng.getrandbits(8)) for _ in range(lead)]
        tokens.append(match(length, distance))
        position += lead + length
    blocks.append(tokens)
    return blocks


def straddling_matches(rng, size):
    tokens = [lit(rng.getrandbits(8)) for _ in range(300)]
    position = 300
    while True:
        length = rng.randrange(40, 259)
        distance = rng.randrange(17, 300)
        if (position - distance) % ROW_BYTES == 0:
            distance += 1
        lead = rng.randrange(1, 4)
        if position + lead + length > size:
            break
        tokens += [lit(rng.getrandbits(8)) for _ in range(lead)]
        tokens.append(match(length, distance))
        position += lead + length
    return tokens


def same_row_tokens(rng):
    tokens = [lit(rng.getrandbits(8)) for _ in range(48)]
    position = 48
    while position < 4000:
        pad = (-position) % ROW_BYTES
        tokens += [lit(rng.getrandbits(8)) for _ in range(pad)]
        distance = rng.randrange(1, 48)
        tokens += [match(5, distance), lit(rng.getrandbits(8)), lit(rng.getrandbits(8)),
                   match(3, rng.randrange(1, 48)), lit(rng.getrandbits(8))]
        position += pad + 11
    return tokens


def stale_tokens(rng, distances, size):
    """Matches that reach the previous block through the ring, among literals."""
    tokens = []
    position = 0
    while position < size:
        distance = rng.choice(distances)
        length = rng.choice((3, 5, 16, 17, 33, 100, 258))
        if position + length > size:
            break
        tokens.append(match(length, distance))
        lead = rng.randrange(0, 5)
        tokens += [lit(rng.getrandbits(8)) for _ in range(lead)]
        position += length + lead
    return tokens


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def kept_row_pairs(rng):
    """Blocks whose last match reads row 3, each followed by a block that rewrites row 3 and reads it."""
    endings = [
        literals(random_bytes(rng, 80)) + [match(10, 32)],
        literals(random_bytes(rng, 80)) + [match(16, 32)],
        literals(random_bytes(rng, 66)) + [match(6, 4)],
    ]
    rewrites = [
        ("literals", literals(random_bytes(rng, 128)) + [match(16, 80), match(20, 77)]
         + literals(random_bytes(rng, 9))),
        ("copies", literals(random_bytes(rng, 48)) + [match(80, 48), match(16, 80), match(20, 77)]
         + literals(random_bytes(rng, 5))),
        ("stored", random_bytes(rng, 128)),
        ("flush", literals(random_bytes(rng, 56))),
    ]
    return endings, rewrites


def rewrite_stream(kind, tokens, rng):
    stream = dw.DeflateStream()
    if kind == "stored":
        stream.stored(tokens)
        stream.fixed([match(16, 80), match(20, 77)] + literals(random_bytes(rng, 7)), final=True)
    else:
        stream.dynamic(tokens, final=True)
    return stream


def behind_literal_tokens(rng, size):
    """Matches right behind the literal that completes a row, at short and long distances."""
    tokens = literals(random_bytes(rng, 300))
    position = 300
    while True:
        pad = (-position - 1) % ROW_BYTES
        distance = rng.choice((1, 3, 15, 16, 17, 31, 32, 33, 48, 100, 250, 1000, position))
        length = rng.choice((3, 8, 16, 17, 20, 40, 100))
        if position + pad + 1 + length > size:
            break
        tokens += literals(random_bytes(rng, pad + 1))
        position += pad + 1
        tokens.append(match(length, min(distance, position)))
        position += length
    return tokens


def stored_then_match(rng, size):
    """Stored segments that end on a row, each followed by a match in a fixed block."""
    stream = dw.DeflateStream()
    position = 0
    while position < size - 400:
        count = rng.randrange(2, 12) * ROW_BYTES - position % ROW_BYTES
        stream.stored(random_bytes(rng, count))
        position += count
        distance = rng.choice((16, 17, 40, 100, position))
        length = rng.choice((3, 16, 33, 130))
        stream.fixed([match(length, distance)] + literals(random_bytes(rng, 3)))
        position += length + 3
    stream.stored(b"", final=True)
    return stream


def copy_rows(rng, count):
    """Fixed blocks of long matches that complete a row almost every cycle."""
    return [encode(long_matches(rng, (17, 100, 33)[index % 3], 12), "fixed") for index in range(count)]


def kept_row_blocks(run, rng):
    """Every pair of blocks runs on one context of each side."""
    endings, rewrites = kept_row_pairs(rng)
    pairs = [(ending, kind, tokens) for ending in endings for kind, tokens in rewrites]
    for index, (ending, kind, tokens) in enumerate(pairs):
        for context in ((0, 5), (2, 7))[index % 2]:
            payload, written = encode(ending, "fixed" if context % 2 else "dynamic")
            run.good(context, payload, written=written)
            stream = rewrite_stream(kind, tokens, rng)
            run.good(context, stream.data(), written=bytes(stream.output))

            # the flushed row read from the next block, across the ring
            if kind == "flush":
                stream = dw.DeflateStream(run.rings[context])
                stream.dynamic([match(16, RING_BYTES - 48), match(20, RING_BYTES - 41)]
                               + literals(random_bytes(rng, 4)), final=True)
                run.good(context, stream.data(), zdict=True, written=bytes(stream.output))


def literal_row_blocks(run, rng):
    """Stored blocks and matches behind row-completing literals, beside copy-heavy contexts on both sides."""
    for context in (0, 4):
        stream = dw.DeflateStream()
        stream.stored(random_bytes(rng, RING_BYTES), final=True)
        run.good(context, stream.data(), written=bytes(stream.output))
    for context in (1, 5):
        for payload, written in copy_rows(rng, 6):
            run.good(context, payload, written=written)
    for context, kind in ((2, "fixed"), (6, "dynamic")):
        payload, written = encode(behind_literal_tokens(rng, RING_BYTES), kind)
        run.good(context, payload, written=written)
    for context in (3, 7):
        stream = stored_then_match(rng, 2500)
        run.good(context, stream.data(), written=bytes(stream.output))


def build_copy_hazards(run):
    source = LogSource(81)
    rng = run.rng

    # distances 1 to 17
    pairs = [(distance, length) for distance in range(1, 18) for length in SWEEP_LENGTHS]
    rng.shuffle(pairs)
    for index, tokens in enumerate(sweep_blocks(rng, pairs)):
        payload, written = encode(tokens, "dynamic" if index % 2 else "fixed")
        run.good((2, 4, 5)[index % 3], payload, written=written)

    # long matches, shared rows
    tokens = long_matches(rng, 17, 6) + long_matches(rng, 100, 8)
    payload, written = encode(tokens, "fixed")
    run.good(3, payload, written=written)
    payload, written = encode(same_row_tokens(rng))
    run.good(3, payload, written=written)

    # straddling matches, both pipelines
    for _ in range(2):
        for context in (1, 6):
            payload, written = encode(straddling_matches(rng, 4096))
            run.good(context, payload, written=written)

    # distances 4095 and 4096
    for context in (0, 7):
        run.good(context, deflate(source.take(4096), 6))
        for distances in ((4095, 4096), (4090, 4094, 4095, 4096, 1, 16, 17)):
            tokens = stale_tokens(rng, distances, 2000)
            stream = dw.DeflateStream(run.rings[context])
            stream.dynamic(tokens, final=True)
            run.good(context, stream.data(), zdict=True, written=bytes(stream.output))

    # last kept row against the next block's rows
    kept_row_blocks(run, rng)

    # literal rows beside copy rows
    literal_row_blocks(run, rng)

    # matches across chunk and row edges, then aligned matches alone
    straddle_blocks(run)
    aligned_blocks(run)


# CHUNK STRADDLE

STRADDLE_DISTANCES = (1, 7, 8, 9, 15, 16, 17, 100)
STRADDLE_LENGTHS = tuple(range(3, 19)) + (258,)
LONG_DISTANCES = (1, 8, 9, 16, 100)

# Distance of each context's timed match. The match starts 32 bytes past its
# distance, so its source starts on a row and its destination at the distance
# modulo 16.
ALIGNED_DISTANCES = (16, 100, 37, 32, 250, 17, 63, 48)


def straddle_tokens(rng, cases):
    """Blocks of matches, each (distance, length, destination offset in its row) in turn."""
    blocks = []
    tokens = []
    position = 0
    for distance, length, offset in cases:
        pad = (offset - position) % ROW_BYTES
        if position + pad + length > RING_BYTES:
            blocks.append(tokens)
            tokens = []
            position = 0
            pad = offset
        while position + pad < distance:
            pad += ROW_BYTES
        tokens += literals(random_bytes(rng, pad))
        tokens.append(match(length, distance))
        position += pad + length
    blocks.append(tokens)
    return blocks


def straddle_blocks(run):
    """Every straddle distance and length at each of the 16 destination offsets, which also gives
    every source offset, spread over all contexts. Then runs of 258-byte matches on both sides."""
    rng = random.Random(8101)
    cases = [(distance, length, offset) for distance in STRADDLE_DISTANCES for length in STRADDLE_LENGTHS
             for offset in range(ROW_BYTES)]
    rng.shuffle(cases)
    for index, tokens in enumerate(straddle_tokens(rng, cases)):
        payload, written = encode(tokens, "dynamic" if index % 2 else "fixed")
        run.good(index % model.NUM_CONTEXTS, payload, written=written)

    for index, distance in enumerate(LONG_DISTANCES):
        lead = distance + rng.randrange(1, ROW_BYTES)
        tokens = literals(random_bytes(rng, lead))
        for _ in range(12):
            tokens += [match(258, distance), lit(rng.getrandbits(8))]
        payload, written = encode(tokens, "fixed")
        for context in (index % 4, 4 + (index + 2) % 4):
            run.good(context, payload, written=written)


def aligned_blocks(run):
    """One 258-byte match per context from a row-aligned source, each block sent alone and the rows
    that the match writes whole timed."""
    rng = random.Random(8102)
    for context, distance in enumerate(ALIGNED_DISTANCES):
        position = distance + 2 * ROW_BYTES
        tokens = literals(random_bytes(rng, position)) + [match(258, distance)] + literals(random_bytes(rng, 3))
        first = -(-position // ROW_BYTES)
        last = (position + 258) // ROW_BYTES - 1
        payload, written = encode(tokens, "fixed")
        run.good(context, payload, written=written, timed=(first, last))


# RING

def ring_reach_tokens(rng, log):
    """Reaches before the block start at low positions, then ordinary data up to 4096 bytes."""
    tokens = [match(8, 4096), match(6, 4097), lit(0x41), lit(0x42), lit(0x43),
              match(10, 4100), match(20, 4120), match(12, 8193), match(30, 32768),
              lit(0x44), match(258, 32768), match(7, 64)]
    for symbol in range(24, 30):
        base = dw.DIST_BASE[symbol]
        span = dw.DIST_BASE[symbol + 1] - base if symbol < 29 else 32769 - base
        tokens += [match(rng.randrange(3, 40), base + rng.randrange(span)), lit(rng.getrandbits(8))]
    position = token_span(tokens)
    for target in (1000, 2000, 4000):
        filler = dw.find_matches(log.take(target - position))
        tokens += filler
        position = target
        tokens.append(match(rng.randrange(3, 60), 4096))
        position += tokens[-1][1]
    tokens += dw.find_matches(log.take(RING_BYTES - position))
    return tokens


# Distances from 4095 up, each matched at position 100. Modulo 4096 they read
# the same address, 1, 4, 100 or 101 bytes back (the last across address 0),
# or 1 byte ahead. Saturated to 13 bits, every one from 8192 up would read 1
# byte ahead instead.
FAR_DISTANCES = (4095, 4096, 4097, 4100, 4196, 4197, 8191, 8192, 8193, 8293, 12288, 12289,
                 16384, 16385, 24577, 32767, 32768)


def far_distance_blocks(run, log):
    """Every distance runs on one context of each side, once with fixed and once with dynamic codes."""
    sides = (((1, "dynamic"), (5, "fixed")), ((2, "fixed"), (6, "dynamic")))
    for index, distance in enumerate(FAR_DISTANCES):
        for context, kind in sides[index % 2]:
            tokens = literals(log.take(100)) + [match(20, distance)] + literals(log.take(3))
            stream = dw.DeflateStream(run.rings[context])
            getattr(stream, kind)(tokens, final=True)
            reference, _ = encode(ring_equivalent(tokens), "fixed", run.rings[context])
            run.good(context, stream.data(), zdict=True, reference=reference, written=bytes(stream.output))


def build_ring(run):
    log = LogSource(91)
    rng = run.rng
    for context, aligned in ((0, True), (3, False), (5, True), (6, False)):
        run.good(context, deflate(log.take(4096), 6))

        tokens = ring_reach_tokens(rng, log)
        stream = dw.DeflateStream(run.rings[context])
        stream.dynamic(tokens, final=True)
        reference, _ = encode(ring_equivalent(tokens), "fixed", run.rings[context])
        run.good(context, stream.data(), zdict=True, reference=reference, written=bytes(stream.output))

        # overflow
        end = 4080 if aligned else 4090
        tokens = dw.find_matches(log.take(end)) + [match(258, 100)]
        payload, _ = encode(tokens)
        run.failing(context, payload, model.ERR_OUTPUT_OVERFLOW, dw.output_within(tokens, 4096)[0])

        # reach into a padded row
        short = rng.choice((1005, 1013, 999, 1017))
        run.good(context, deflate(log.take(short), 6))
        tokens = literals(b"stale")
        for offset in (-2, 0, 3, 9):
            source = short + offset
            position = token_span(tokens)
            tokens.append(match(rng.randrange(12, 40), RING_BYTES - source + position))
            tokens += literals(b"..")
        stream = dw.DeflateStream(run.rings[context])
        stream.dynamic(tokens, final=True)
        run.good(context, stream.data(), zdict=True, written=bytes(stream.output))

    # other contexts reach back once
    for context in (1, 2, 4, 7):
        run.good(context, deflate(log.take(4096), 6))
        tokens = stale_tokens(rng, (4096, 4097, 4100, 4120, 8193, 32768), 1500)
        stream = dw.DeflateStream(run.rings[context])
        stream.dynamic(tokens, final=True)
        reference, _ = encode(ring_equivalent(tokens), "fixed", run.rings[context])
        run.good(context, stream.data(), zdict=True, reference=reference, written=bytes(stream.output))

    # one match at position 100 for each far distance
    far_distance_blocks(run, log)


# RESETS

def small_block(rng, log):
    data = log.take(rng.randrange(5, 120))
    stream = dw.DeflateStream()
    if rng.randrange(3) == 0:
        stream.stored(data, final=True)
    elif rng.randrange(2):
        stream.fixed(dw.find_matches(data), final=True)
    else:
        stream.dynamic(dw.find_matches(data), final=True)
    return stream.data()


def build_reset_traffic(run, seed):
    log = LogSource(seed)
    rng = run.rng
    for pattern in ("big", "small", "big", "small", "small"):
        for context in range(model.NUM_CONTEXTS):
            if pattern == "big":
                run.good(context, deflate(log.take(4096), 6))
            else:
                run.good(context, small_block(rng, log))


def build_pointer_sweep(run):
    log = LogSource(121)
    rng = run.rng
    for _ in range(24):
        for context in range(model.NUM_CONTEXTS):
            run.good(context, small_block(rng, log))


# MAIN

def build_all():
    runs = []
    ratios = {}

    run = Run("workload", 1)
    ratios["workload"] = run_workload(run, 11, 4)
    runs.append(run)

    run = Run("whole_packets", 2)
    ratios["whole_packets"] = run_workload(run, 21, 2)
    runs.append(run)

    builders = [
        ("block_types", 3, build_block_types),
        ("errors", 4, build_errors),
        ("framing", 5, build_framing),
        ("backpressure", 6, build_backpressure),
        ("config", 7, build_config),
        ("copy_hazards", 8, build_copy_hazards),
        ("ring", 9, build_ring),
        ("core_reset", 10, lambda run: build_reset_traffic(run, 101)),
        ("fabric_reset", 11, lambda run: build_reset_traffic(run, 111)),
        ("pointer_sweep", 12, build_pointer_sweep),
    ]
    for name, number, builder in builders:
        run = Run(name, number)
        builder(run)
        runs.append(run)
    return runs, ratios


def hex_text(beats, marked=()):
    lines = [f"{len(beats):038x}"]
    lines += [f"{beat.word() | (int(index in marked) << MARK_BIT):038x}" for index, beat in enumerate(beats)]
    return "\n".join(lines) + "\n"


def summary_text(rows, ratios):
    header = ("run", "in beats", "exp beats", "blocks", "config", "in bytes", "out bytes", "ratio")
    lines = ["%-14s %9s %9s %7s %7s %9s %9s %6s" % header]
    for row in rows:
        lines.append("%-14s %9d %9d %7d %7d %9d %9d %6.2f" % row)
    lines.append("")
    lines.append(f"Workload blocks are 4096 bytes of synthetic log text at zlib level 6, "
                 f"ratio {ratios['workload']:.3f}.")
    lines.append(f"zlib {zlib.ZLIB_RUNTIME_VERSION} compressed the workload data.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the bench case files to tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    args = parser.parse_args()

    started = time.monotonic()
    runs, ratios = build_all()
    files = {}
    rows = []
    for run in runs:
        expected, timed = run.finish()
        files[f"{run.name}.in.hex"] = hex_text(run.beats, run.alone)
        files[f"{run.name}.exp.hex"] = hex_text(expected, timed)
        ratio = run.output_bytes / run.payload_bytes if run.payload_bytes else 0.0
        rows.append((run.name, len(run.beats), len(expected), len(run.blocks), len(run.responses),
                     run.payload_bytes, run.output_bytes, ratio))
    files["SUMMARY.txt"] = summary_text(rows, ratios)

    stale = []
    for name, text in files.items():
        path = CASES / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            CASES.mkdir(exist_ok=True)
            path.write_text(text)

    print(files["SUMMARY.txt"], end="")
    checked = sum(run.checked for run in runs)
    print(f"{checked} good blocks matched zlib, {time.monotonic() - started:.1f} s")
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
