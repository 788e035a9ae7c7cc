import heapq

# RFC 1951 TABLES
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15]
FIXED_LITLEN_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST_LENGTHS = [5] * 32
RING_BYTES = 4096


def length_symbol(length):
    """Symbol, extra value and extra bit count of a match length."""
    if length == 258:
        return 285, 0, 0
    for index in range(27, -1, -1):
        if length >= LENGTH_BASE[index]:
            return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]
    raise ValueError(f"match length {length}")


def distance_symbol(distance):
    for index in range(29, -1, -1):
        if distance >= DIST_BASE[index]:
            return index, distance - DIST_BASE[index], DIST_EXTRA[index]
    raise ValueError(f"distance {distance}")


# TOKENS
# ("lit", byte), ("match", length, distance), and for broken streams
# ("litsym", symbol), ("match_dsym", length, distance_symbol, extra, extra_bits)
# and ("bits", value, count).

def lit(byte):
    return ("lit", byte)


def match(length, distance):
    if not 3 <= length <= 258 or not 1 <= distance <= 32768:
        raise ValueError(f"match {length} at {distance}")
    return ("match", length, distance)


def literals(data):
    return [("lit", byte) for byte in data]


def expand(tokens, output, ring):
    """Appends the bytes of the tokens to output, reading matches from ring."""
    for token in tokens:
        if token[0] == "lit":
            ring[len(output) % RING_BYTES] = token[1]
            output.append(token[1])
        elif token[0] == "match":
            _, length, distance = token
            for _ in range(length):
                position = len(output)
                byte = ring[(position - distance) % RING_BYTES]
                if byte is None:
                    raise ValueError(f"distance {distance} at {position} reads an unwritten byte")
                ring[position % RING_BYTES] = byte
                output.append(byte)
        else:
            raise ValueError(f"token {token[0]} has no output")


# BIT WRITER

class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def bits(self, value, count):
        if value >> count:
            raise ValueError(f"{value} does not fit {count} bits")
        self.value |= value << self.count
        self.count += count

    def code(self, code, length):
        reversed_code = int(f"{code:0{length}b}"[::-1], 2)
        self.bits(reversed_code, length)

    def align(self):
        self.count = (self.count + 7) & ~7

    def data(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


# HUFFMAN CODES

def canonical_codes(lengths):
    longest = max(lengths, default=0)
    counts = [0] * (longest + 2)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (longest + 2)
    code = 0
    for length in range(1, longest + 1):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in lengths:
        if length:
            codes.append(next_code[length])
            next_code[length] += 1
        else:
            codes.append(None)
    return codes


def huffman_lengths(frequencies, limit):
    """Code lengths for the frequencies, none above limit."""
    used = [symbol for symbol, count in enumerate(frequencies) if count]
    lengths = [0] * len(frequencies)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    weights = list(frequencies)
    while True:
        heap = [(weights[symbol], symbol, (symbol,)) for symbol in used]
        heapq.heapify(heap)
        depth = {symbol: 0 for symbol in used}
        order = len(frequencies)
        while len(heap) > 1:
            first = heapq.heappop(heap)
            second = heapq.heappop(heap)
            for symbol in first[2] + second[2]:
                depth[symbol] += 1
            heapq.heappush(heap, (first[0] + second[0], order, first[2] + second[2]))
            order += 1
        if max(depth.values()) <= limit:
            break
        # Flatten the weights until the tree fits the limit.
        weights = [(weight + 1) // 2 if weight else 0 for weight in weights]
    for symbol in used:
        lengths[symbol] = depth[symbol]
    return lengths


def encode_lengths(lengths):
    """Code-length symbols (symbol, extra) for a sequence of code lengths."""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            symbols.append((18, take - 11) if take >= 11 else (17, take - 3))
            index += take
            continue
        symbols.append((value, None))
        index += 1
        run -= 1
        while value and run >= 3:
            take = min(run, 6)
            symbols.append((16, take - 3))
            index += take
            run -= take
    return symbols


# STREAM

class DeflateStream:
    """A DEFLATE stream built block by block, with its expected output."""

    def __init__(self, ring=None):
        self.writer = BitWriter()
        self.output = bytearray()
        self.ring = list(ring) if ring is not None else [None] * RING_BYTES

    def data(self):
        return self.writer.data()

    def bits(self, value, count):
        self.writer.bits(value, count)

    def header(self, final, block_type):
        self.writer.bits(int(final), 1)
        self.writer.bits(block_type, 2)

    def stored(self, data, final=False, length=None, complement=None):
        self.header(final, 0)
        self.writer.align()
        length = len(data) if length is None else length
        complement = length ^ 0xFFFF if complement is None else complement
        self.writer.bits(length, 16)
        self.writer.bits(complement, 16)
        for byte in data:
            self.writer.bits(byte, 8)
        if length == len(data) and complement == length ^ 0xFFFF:
            expand(literals(data), self.output, self.ring)

    def fixed(self, tokens, final=False, end=True):
        self.header(final, 1)
        self.symbols(tokens, FIXED_LITLEN_LENGTHS, FIXED_DIST_LENGTHS, end)

    def dynamic(self, tokens, final=False, end=True, litlen_lengths=None,
                distance_lengths=None, code_length_lengths=None,
                length_symbols=None, counts=None):
        """A dynamic block. Lengths not given are fitted to the tokens.

        counts overrides (HLIT, HDIST, HCLEN) as written in the header, and
        length_symbols the code-length symbols, so that broken headers can
        be written.
        """
        litlen_frequencies = [0] * 286
        distance_frequencies = [0] * 30
        litlen_frequencies[256] = 1
        for token in tokens:
            if token[0] == "lit":
                litlen_frequencies[token[1]] += 1
            elif token[0] == "match":
                litlen_frequencies[length_symbol(token[1])[0]] += 1
                distance_frequencies[distance_symbol(token[2])[0]] += 1
            elif token[0] == "litsym" and token[1] < 286:
                litlen_frequencies[token[1]] += 1
            elif token[0] == "match_dsym":
                litlen_frequencies[length_symbol(token[1])[0]] += 1
                if token[2] < 30:
                    distance_frequencies[token[2]] += 1
        if litlen_lengths is None:
            litlen_lengths = huffman_lengths(litlen_frequencies, 15)
        if distance_lengths is None:
            distance_lengths = huffman_lengths(distance_frequencies, 15)

        litlen_lengths = list(litlen_lengths)
        distance_lengths = list(distance_lengths)
        while len(litlen_lengths) > 257 and litlen_lengths[-1] == 0:
            litlen_lengths.pop()
        while len(distance_lengths) > 1 and distance_lengths[-1] == 0:
            distance_lengths.pop()
        if length_symbols is None:
            length_symbols = encode_lengths(litlen_lengths + distance_lengths)

        if code_length_lengths is None:
            frequencies = [0] * 19
            for symbol, _ in length_symbols:
                frequencies[symbol] += 1
            code_length_lengths = huffman_lengths(frequencies, 7)
            used = [symbol for symbol in range(19) if code_length_lengths[symbol]]
            if len(used) == 1:
                # A lone code-length code must be completed with a second one.
                spare = 0 if used[0] else 1
                code_length_lengths[spare] = 1
        code_length_count = 19
        while code_length_count > 4 and code_length_lengths[CODE_LENGTH_ORDER[code_length_count - 1]] == 0:
            code_length_count -= 1

        if counts is None:
            counts = (len(litlen_lengths), len(distance_lengths), code_length_count)
        litlen_count, distance_count, code_length_count = counts
        self.header(final, 2)
        self.writer.bits(litlen_count - 257, 5)
        self.writer.bits(distance_count - 1, 5)
        self.writer.bits(code_length_count - 4, 4)
        for index in range(code_length_count):
            self.writer.bits(code_length_lengths[CODE_LENGTH_ORDER[index]], 3)
        code_length_codes = canonical_codes(code_length_lengths)
        extra_bits = {16: 2, 17: 3, 18: 7}
        for symbol, extra in length_symbols:
            self.writer.code(code_length_codes[symbol], code_length_lengths[symbol])
            if symbol in extra_bits:
                self.writer.bits(extra, extra_bits[symbol])
        self.symbols(tokens, litlen_lengths, distance_lengths, end)

    def symbols(self, tokens, litlen_lengths, distance_lengths, end):
        litlen_codes = canonical_codes(litlen_lengths)
        distance_codes = canonical_codes(distance_lengths)
        for token in tokens:
            if token[0] == "lit":
                self.writer.code(litlen_codes[token[1]], litlen_lengths[token[1]])
                expand([token], self.output, self.ring)
            elif token[0] == "match":
                _, length, distance = token
                symbol, extra, extra_count = length_symbol(length)
                self.writer.code(litlen_codes[symbol], litlen_lengths[symbol])
                self.writer.bits(extra, extra_count)
                symbol, extra, extra_count = distance_symbol(distance)
                self.writer.code(distance_codes[symbol], distance_lengths[symbol])
                self.writer.bits(extra, extra_count)
                expand([token], self.output, self.ring)
            elif token[0] == "litsym":
                self.writer.code(litlen_codes[token[1]], litlen_lengths[token[1]])
            elif token[0] == "match_dsym":
                _, length, symbol, extra, extra_count = token
                length_code, length_extra, length_count = length_symbol(length)
                self.writer.code(litlen_codes[length_code], litlen_lengths[length_code])
                self.writer.bits(length_extra, length_count)
                self.writer.code(distance_codes[symbol], distance_lengths[symbol])
                self.writer.bits(extra, extra_count)
            elif token[0] == "bits":
                self.writer.bits(token[1], token[2])
            else:
                raise ValueError(f"token {token[0]}")
        if end:
            self.writer.code(litlen_codes[256], litlen_lengths[256])


# MATCH FINDER

def find_matches(data, max_distance=4096, chain=48, min_length=3, max_length=258):
    """Greedy LZ77 tokens for data, matches only within data."""
    tokens = []
    heads = {}
    previous = [-1] * len(data)
    position = 0

    def insert(index):
        if index + 3 <= len(data):
            key = data[index:index + 3]
            previous[index] = heads.get(key, -1)
            heads[key] = index

    while position < len(data):
        best_length = 0
        best_distance = 0
        if position + min_length <= len(data):
            candidate = heads.get(data[position:position + 3], -1)
            steps = 0
            limit = min(max_length, len(data) - position)
            while candidate >= 0 and steps < chain and position - candidate <= max_distance:
                length = 0
                while length < limit and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_distance = position - candidate
                    if length == limit:
                        break
                candidate = previous[candidate]
                steps += 1
        if best_length >= min_length:
            tokens.append(("match", best_length, best_distance))
            for index in range(position, position + best_length):
                insert(index)
            position += best_length
        else:
            tokens.append(("lit", data[position]))
            insert(position)
            position += 1
    return tokens


# EXPLICIT CODES

def ladder_lengths(count):
    """Lengths of a complete code of count symbols whose longest code has 15 bits."""
    if count < 16:
        raise ValueError("a 15-bit ladder needs at least 16 symbols")
    lengths = list(range(1, 15)) + [15, 15]
    while len(lengths) < count:
        shortest = min(lengths)
        lengths.remove(shortest)
        lengths += [shortest + 1, shortest + 1]
    return sorted(lengths)


def lengths_by_rank(frequencies, pool, code_lengths):
    """Gives the shortest of code_lengths to the most frequent symbols of pool."""
    ranked = sorted(pool, key=lambda symbol: (-frequencies[symbol], symbol))
    lengths = [0] * len(frequencies)
    for symbol, length in zip(ranked, sorted(code_lengths)):
        lengths[symbol] = length
    return lengths


def token_frequencies(tokens):
    litlen = [0] * 286
    distance = [0] * 30
    litlen[256] = 1
    for token in tokens:
        if token[0] == "lit":
            litlen[token[1]] += 1
        elif token[0] == "match":
            litlen[length_symbol(token[1])[0]] += 1
            distance[distance_symbol(token[2])[0]] += 1
    return litlen, distance


def output_within(tokens, limit, ring=None):
    """Output of tokens up to the first one that would pass limit, and whether one did."""
    output = bytearray()
    ring = list(ring) if ring is not None else [None] * RING_BYTES
    for token in tokens:
        size = 1 if token[0] == "lit" else token[1]
        if len(output) + size > limit:
            return bytes(output), True
        expand([token], output, ring)
    return bytes(output), False
