# -----------------------------------------------------------------------------
# prefix_code.py : canonical prefix codes, their lengths and tables
# -----------------------------------------------------------------------------
import heapq

from bit_stream import reverse_bits


def huffman_lengths(counts, limit):
    """Code lengths of a Huffman code over counts, no longer than limit.

    A single used symbol gets length 1, although its code takes no bits in
    the stream (a simple code of one symbol). When the plain
    Huffman code is too deep, the small counts are raised to a floor that
    doubles until it fits, which keeps the result deterministic."""
    used = [symbol for symbol, count in enumerate(counts) if count > 0]
    lengths = [0] * len(counts)
    if len(used) < 2:
        for symbol in used:
            lengths[symbol] = 1
        return lengths
    if (len(used) - 1).bit_length() > limit:
        raise ValueError(f"{len(used)} symbols do not fit in {limit} bits")
    floor = 1
    while True:
        heap = [(max(counts[symbol], floor), symbol, (symbol,)) for symbol in used]
        heapq.heapify(heap)
        order = len(counts)
        depth = {symbol: 0 for symbol in used}
        while len(heap) > 1:
            count_a, _, members_a = heapq.heappop(heap)
            count_b, _, members_b = heapq.heappop(heap)
            for symbol in members_a + members_b:
                depth[symbol] += 1
            heapq.heappush(heap, (count_a + count_b, order, members_a + members_b))
            order += 1
        if max(depth.values()) <= limit:
            for symbol in used:
                lengths[symbol] = depth[symbol]
            return lengths
        floor *= 2


def canonical_codes(lengths):
    """Code value of each symbol, most significant bit first."""
    longest = max(lengths, default=0)
    length_count = [0] * (longest + 1)
    for length in lengths:
        if length:
            length_count[length] += 1
    next_code = [0] * (longest + 2)
    code = 0
    for length in range(1, longest + 1):
        code = (code + length_count[length - 1]) << 1 if length > 1 else 0
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def kraft_sum(lengths, scale=15):
    return sum(1 << (scale - length) for length in lengths if length)


class PrefixCode:
    """Decoding table of a complete canonical code, indexed by the next bits of
    the stream (first bit in bit 0). A code of one symbol takes no bits."""

    def __init__(self, lengths, single=None):
        self.lengths = lengths
        if single is not None:
            self.single = single
            self.width = 0
            self.table = [(single, 0)]
            return
        self.single = None
        self.width = max(lengths)
        codes = canonical_codes(lengths)
        table = [None] * (1 << self.width)
        for symbol, length in enumerate(lengths):
            if length:
                start = reverse_bits(codes[symbol], length)
                step = 1 << length
                count = len(range(start, len(table), step))
                table[start::step] = [(symbol, length)] * count
        self.table = table

    def decode(self, reader):
        """Symbol and code length of the next code in reader."""
        if self.width == 0:
            return self.single, 0
        symbol, length = self.table[reader.peek(self.width)]
        reader.skip(length)
        return symbol, length

    def long_symbols(self, threshold=8):
        return sum(1 for length in self.lengths if length > threshold)


class PrefixEncoder:
    """Writer's view of a code: bit-reversed code of each symbol."""

    def __init__(self, lengths):
        self.lengths = list(lengths)
        self.single = sum(1 for length in self.lengths if length) == 1
        codes = canonical_codes(self.lengths)
        self.bits = [reverse_bits(code, length) for code, length in zip(codes, self.lengths)]

    def write(self, writer, symbol):
        length = self.lengths[symbol]
        if length == 0:
            raise ValueError(f"symbol {symbol} has no code")
        if not self.single:
            writer.write(self.bits[symbol], length)
