#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : generator of the bench's test cases
# -----------------------------------------------------------------------------
"""Writes NAME.mem and NAME.desc of every test case into this folder.

    python3 tests/cases/make_cases.py [--out DIR] [NAME ...]

The streams come from the project's encoder and the expected verdicts from
the lane model. Every stream is decoded once with the brotli package as well.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rfc7932  # noqa: E402
import lane_model  # noqa: E402
from bit_stream import BitReader  # noqa: E402
import prefix_code  # noqa: E402
from encoder import Command, MetaBlockOptions, StreamEncoder, command_entry_lines  # noqa: E402
from job_buffer import (  # noqa: E402
    ENTRY_BYTES, FULL_MASK, LINE_BYTES, OUTCOME_PASS, BoundaryRecord, CaseEntry, JobBuffer, pack_descriptor,
    unpack_verdict,
)
from stream_check import check_stream, decompress  # noqa: E402
from web_text import web_text  # noqa: E402

PASS = (OUTCOME_PASS, 0)


# ---------------------------------------------------------------------------
# Case assembly
# ---------------------------------------------------------------------------

class Placement:
    """A stream and its log in the job buffer."""

    def __init__(self, stream, stream_base, log_base, offsets):
        self.stream = stream
        self.stream_base = stream_base
        self.log_base = log_base
        self.offsets = offsets

    def log_line(self, index):
        return self.log_base + self.offsets[index]


class Case:
    def __init__(self, name):
        self.name = name
        self.buffer = JobBuffer()
        self.entries = []
        self.results = []
        self.notes = []

    def add_stream(self, stream, expect="equal", data=None, ignore=None, lane_limits=True):
        """Places a finished stream and its log, after checking the stream
        with the brotli package. A stream that the package decodes to its
        input must also pass the lane model in every meta-block, unless it is
        beyond the lane's limits."""
        check_stream(stream.stream(), stream.data if data is None else data, expect, ignore)
        stream_base = self.buffer.place(stream.stream())
        log, offsets = stream.log()
        log_base = self.buffer.place(log)
        placement = Placement(stream, stream_base, log_base, offsets)
        if expect == "equal" and lane_limits:
            for index in range(len(offsets)):
                descriptor = pack_descriptor(0, index == 0, stream_base, placement.log_line(index))
                result = lane_model.verify(self.buffer.memory, descriptor)
                if (result.outcome, result.reason) != PASS:
                    raise AssertionError(f"{self.name}: meta-block {index} gives '{result.name}' ({result.detail})")
        return placement

    def present(self, placement, index, expect=PASS, tag=None, command=None, position=None, notes=None):
        """Adds the descriptor of meta-block index of a placed stream, with
        the model's verdict, which must be the expected one. A position is
        the expected MISMATCH_POSITION, which the model must also give, and
        notes are further figures that the bench reads after the descriptor."""
        tag = len(self.entries) % 64 if tag is None else tag
        descriptor = pack_descriptor(tag, index == 0, placement.stream_base, placement.log_line(index))
        result = lane_model.verify(self.buffer.memory, descriptor)
        if (result.outcome, result.reason) != expect or (command is not None and result.command != command):
            raise AssertionError(
                f"{self.name}: meta-block {index} gives '{result.name}' at command {result.command} "
                f"({result.detail}), expected {lane_model.REASON_NAMES[expect]}"
                + (f" at command {command}" if command is not None else ""))
        notes = dict(notes or {})
        if position is not None:
            if result.position != position:
                raise AssertionError(f"{self.name}: meta-block {index} stops at output position {result.position}, "
                                     f"expected {position}")
            notes["mismatch position"] = position
        self.entries.append(CaseEntry(descriptor, result.verdict(tag), FULL_MASK, result.statistics.symbols))
        self.results.append(result)
        self.notes.append(notes)
        return result

    def write(self, folder):
        banner = "// " + "-" * 77
        descriptors = []
        for entry, result, notes in zip(self.entries, self.results, self.notes):
            statistics = result.statistics
            items = []
            if statistics.spilled_long_codes:
                items += [f"reloads {statistics.reloads}",
                          f"long codes of spilled trees {statistics.spilled_long_codes}"]
            items += [f"{name} {value}" for name, value in notes.items()]
            line = f"{entry.word():040X}"
            if items:
                line += " // " + ", ".join(items)
            descriptors.append(line)
        for suffix, lines in (("mem", self.buffer.mem_lines()), ("desc", descriptors + ["0" * 40])):
            path = os.path.join(folder, f"{self.name}.{suffix}")
            with open(path, "w") as handle:
                handle.write(f"{banner}\n// {self.name}.{suffix} : generated by tests/cases/make_cases.py\n{banner}\n")
                handle.write("\n".join(lines) + "\n")

    def summary(self):
        lines = []
        for entry, result in zip(self.entries, self.results):
            fields = unpack_verdict(entry.verdict)
            statistics = result.statistics
            lines.append(f"  tag {fields['tag']:2d}  {statistics.kind:12s} {result.name:40s} "
                         f"command {fields['command']:5d}  symbols {statistics.symbols:6d}  "
                         f"cycles {statistics.cycles():7d}  list rows {statistics.list_need:3d}  "
                         f"spilled {len(statistics.spilled_trees)}  "
                         f"long codes {statistics.spilled_long_codes:5d}  reloads {statistics.reloads:4d}  "
                         f"lines {statistics.reread_lines:5d}")
        return lines


# ---------------------------------------------------------------------------
# Context maps
# ---------------------------------------------------------------------------

def utf8_split(value, context):
    """Literal trees by class: letters apart from punctuation and digits."""
    return 2 * value + (context >= 44)


def eight_trees(value, context):
    """Two literal trees for each of the four text classes."""
    if value in (rfc7932.MODE_UTF8, 3):
        return 2 * value + (context >= 48)
    return 2 * value + (context & 1)


def distance_by_length(value, context):
    return (value + context) % 4


# ---------------------------------------------------------------------------
# smoke
# ---------------------------------------------------------------------------

def make_smoke():
    case = Case("smoke")
    data, classes = web_text(7, 2900)

    first = StreamEncoder(window_bits=18)
    first.compressed(data[:1400], MetaBlockOptions(
        block_types=(2, 2, 2), classes=classes[:1400], class_modes=(2, 0, 2, 0),
        literal_map=lambda value, context: min(2, value + (context >= 44)), literal_trees=3,
        distance_map=lambda value, context: int(context == 3), distance_trees=2,
        npostfix=1, ndirect=2 << 1))
    first.uncompressed(data[1400:1500])
    first.metadata(b"smoke metadata block")
    first.compressed(data[1500:2600], MetaBlockOptions(
        block_types=(3, 2, 1), classes=classes[1500:2600], class_modes=(2, 0, 1, 3),
        literal_map=lambda value, context: (value + (context >> 4)) % 4, literal_trees=4,
        complex_codes=True, map_mtf=True, last=True))
    first_placed = case.add_stream(first)

    second = StreamEncoder(window_bits=16)
    second.compressed(data[2600:2900])
    second.empty_last()
    second_placed = case.add_stream(second)

    for index in range(4):
        case.present(first_placed, index)
    for index in range(2):
        case.present(second_placed, index)
    return case


# ---------------------------------------------------------------------------
# review
# ---------------------------------------------------------------------------

def gapped_text(seed, size):
    """Text in which the symbol set of each literal depends on the parity of
    the byte before it, so that two LSB6 trees get sparse alphabets."""
    import random
    generator = random.Random(seed)
    even_set = [0x61, 0x62, 0x63, 0x64, 0x65, 0x66, 0x67, 0x68, 0xF0, 0xF1, 0xF2, 0xF3]
    odd_set = [0x30, 0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37, 0xC0, 0xC1, 0xC2, 0xC3]
    out = bytearray([0x61])
    while len(out) < size:
        out.append(generator.choice(odd_set if out[-1] & 1 else even_set))
    return bytes(out)


def long_code_lengths(used):
    """Insert-and-copy code lengths with 128 codes of 8 bits and 512 of 10
    bits, the used symbols among them."""
    order = sorted(used) + [symbol for symbol in range(rfc7932.COMMAND_ALPHABET) if symbol not in used]
    lengths = [0] * rfc7932.COMMAND_ALPHABET
    for rank, symbol in enumerate(order[:640]):
        lengths[symbol] = 8 if rank < 128 else 10
    return lengths


def used_commands(commands):
    """Command codes that the encoder picks for plain commands."""
    used = set()
    for command in commands:
        insert_code = rfc7932.length_code(rfc7932.INSERT_LENGTH, command.insert_length)
        copy_code = rfc7932.length_code(rfc7932.COPY_LENGTH, max(command.copy_length, 2))
        for implicit in (True, False):
            used.add(rfc7932.join_command(insert_code, copy_code if command.copy_length else 0, implicit))
    return used


def dictionary_distance(reach, length, transform, index):
    """Distance of a static dictionary reference at the given reach."""
    return reach + 1 + (transform << rfc7932.DICTIONARY_INDEX_BITS[length]) + index


def command_data(text, commands, window_bits, words=None):
    """Output of explicit commands whose literals are taken from text in
    order, and the output ranges of dictionary references. These are zeros
    unless words gives their bytes by position. A reference without an
    output length is invalid, and its copy length in zeros stands for it."""
    data = bytearray()
    used = 0
    ranges = []
    for command in commands:
        data += text[used:used + command.insert_length]
        used += command.insert_length
        if command.copy_length and command.distance > min(len(data), rfc7932.window_size(window_bits)):
            length = command.copy_length if command.output_length is None else command.output_length
            if command.output_length is not None:
                ranges.append((len(data), len(data) + length))
            data += (words or {}).get(len(data), bytes(length))
        elif command.copy_length:
            source = data[len(data) - command.distance:]
            data += (source * (command.copy_length // command.distance + 1))[:command.copy_length]
    if used > len(text):
        raise ValueError(f"commands take {used} literals from {len(text)}")
    return bytes(data), ranges


def directed_stream(seed, commands, window_bits=18, length_override=None, close=True):
    """A stream of one meta-block of explicit commands and its output. The
    encoder holds no dictionary, so the words are taken from the brotli
    package's output of a first encoding, because later copies may repeat
    them."""
    text, _ = web_text(seed, sum(command.insert_length for command in commands))

    def encode(data):
        stream = StreamEncoder(window_bits=window_bits)
        stream.compressed(data, MetaBlockOptions(commands=commands, length_override=length_override,
                                                 last=not close))
        if close:
            stream.empty_last()
        return stream

    data, ranges = command_data(text, commands, window_bits)
    stream = encode(data)
    if ranges:
        output = decompress(stream.stream())
        data, _ = command_data(text, commands, window_bits, {start: output[start:end] for start, end in ranges})
        stream = encode(data)
    return stream, data


def directed_blocks(seed, blocks, window_bits):
    """A stream of meta-blocks of explicit commands, each given with its
    NPOSTFIX and NDIRECT, with the words taken as in directed_stream."""
    commands = [command for block_commands, _, _ in blocks for command in block_commands]
    text, _ = web_text(seed, sum(command.insert_length for command in commands))

    def encode(data):
        stream = StreamEncoder(window_bits=window_bits)
        start = 0
        for number, (block_commands, npostfix, ndirect) in enumerate(blocks):
            size = sum(command.insert_length + (command.copy_length if command.output_length is None
                                                else command.output_length) for command in block_commands)
            stream.compressed(data[start:start + size], MetaBlockOptions(
                commands=block_commands, npostfix=npostfix, ndirect=ndirect, last=number == len(blocks) - 1))
            start += size
        return stream

    data, ranges = command_data(text, commands, window_bits)
    stream = encode(data)
    if ranges:
        output = decompress(stream.stream())
        data, _ = command_data(text, commands, window_bits, {start: output[start:end] for start, end in ranges})
        stream = encode(data)
    return stream


def reach_edge_commands(npostfix, ndirect, start, values):
    """Commands from output position start that place dictionary references
    exactly one past the output position (word 0, transform 0), each
    followed by a backward reference exactly at it. The references take the
    postfix values of the distance code in turn, and the value field above
    them (distance less NDIRECT + 1, plus 4 << NPOSTFIX, over 2^NPOSTFIX)
    is at least the next of values, with bit 7 clear."""
    mask = (1 << npostfix) - 1
    offset = (4 << npostfix) - ndirect
    commands = []
    position = start
    for number, value in enumerate(values):
        low = (number + 1) & mask
        reference = max(position + 8, (value << npostfix) - offset)
        while (reference + offset) & mask != low or ((reference + offset) >> npostfix) & 0x80:
            reference += 1
        if reference - position > 40:
            commands.append(Command(2, reference - position - 4, 2))
            position = reference - 2
        length = 4 + (reference % 21)
        commands.append(Command(reference - position, length, reference + 1, length))
        position = reference + length
        commands.append(Command(3, 6, position + 3))
        position += 9
    return commands, position


def spread_long_lengths(used, alphabet, short_count, short_length):
    """Code lengths with short_count codes of short_length bits and 512 of
    10 bits, every fourth used symbol among the short ones and the other
    used symbols among the long ones."""
    used = sorted(used)
    short = used[::4][:short_count]
    long = [symbol for symbol in used if symbol not in short]
    free = [symbol for symbol in range(alphabet) if symbol not in used]
    short += free[:short_count - len(short)]
    long += [symbol for symbol in free if symbol not in short][:512 - len(long)]
    lengths = [0] * alphabet
    for symbol in short:
        lengths[symbol] = short_length
    for symbol in long:
        lengths[symbol] = 10
    if len(short) != short_count or len(long) != 512 or not set(long) & set(used):
        raise ValueError(f"{len(used)} used symbols give {len(short)} short and {len(long)} long codes, "
                         f"{len(set(long) & set(used))} of them used")
    return lengths


def long_length_blocks(forced):
    """Two meta-blocks with 512 codes of 10 bits in one tree. The first has
    two insert-and-copy trees, one of 128 8-bit codes and one of a single
    1-bit code beside the 10-bit ones. The second has one distance tree of
    that second shape, in a 520-symbol alphabet (NPOSTFIX 3, NDIRECT 120)."""
    text, classes = web_text(19, 3600)
    stream = StreamEncoder(window_bits=18)
    stream.compressed(text[:1800], MetaBlockOptions(
        block_types=(1, 2, 1), classes=[value & 1 for value in classes[:1800]], max_code_length=8,
        forced_lengths=forced.get(0, {})))
    stream.compressed(text[1800:], MetaBlockOptions(
        npostfix=3, ndirect=15 << 3, max_code_length=8, forced_lengths=forced.get(1, {}), last=True))
    return stream


def make_review():
    case = Case("review")

    # literal context after a copy: p1 'a', p2 'c' gives context 59, the last two literals give 63
    data = b"abc" + b"abca" + b"zebra"
    stream = StreamEncoder(window_bits=16)
    stream.compressed(data, MetaBlockOptions(
        class_modes=(rfc7932.MODE_UTF8,), commands=[Command(3, 4, 3), Command(5, 0, 0)],
        literal_map=lambda value, context: {59: 1, 63: 2}.get(context, 0), literal_trees=3, last=True))
    assert rfc7932.literal_context(rfc7932.MODE_UTF8, ord("a"), ord("c")) == 59
    assert rfc7932.literal_context(rfc7932.MODE_UTF8, ord("c"), ord("b")) == 63
    case.present(case.add_stream(stream), 0)

    # second meta-block opens with a literal and distance code 0 from the first
    text, _ = web_text(11, 1400)
    data = bytearray(text[:1290])
    data += data[-1234:-1234 + 8]
    data += b"Q"
    data += data[-1234:-1234 + 10]
    data += text[1300:1312]
    data += data[-1234:-1234 + 40]
    data += text[1320:1360]
    stream = StreamEncoder(window_bits=18)
    stream.compressed(bytes(data[:1298]), MetaBlockOptions(commands=[Command(1290, 8, 1234)]))
    stream.compressed(bytes(data[1298:]), MetaBlockOptions(
        commands=[Command(1, 10, 1234), Command(12, 40, 1234), Command(40, 0, 0)], last=True))
    placed = case.add_stream(stream)
    case.present(placed, 0)
    case.present(placed, 1)

    # two literal trees whose zero runs fill code-length rows quickly
    data = gapped_text(5, 700)
    stream = StreamEncoder(window_bits=16)
    stream.compressed(data, MetaBlockOptions(
        class_modes=(rfc7932.MODE_LSB6,), literal_map=lambda value, context: context & 1, literal_trees=2,
        complex_codes=True, last=True))
    case.present(case.add_stream(stream), 0)

    # two insert-and-copy trees of 128 8-bit and 512 10-bit codes
    text, classes = web_text(12, 3000)
    stream = StreamEncoder(window_bits=18)
    commands = stream.matcher.commands(text, 0, len(text), rfc7932.INITIAL_RING)
    stream.matcher = type(stream.matcher)(18)
    lengths = long_code_lengths(used_commands(commands))
    stream.compressed(text, MetaBlockOptions(
        block_types=(1, 2, 1), classes=[value & 1 for value in classes], max_code_length=8,
        forced_lengths={("command", 0): lengths, ("command", 1): lengths}, last=True))
    result = case.present(case.add_stream(stream), 0)
    assert not result.statistics.spilled_trees and len(result.statistics.long_code_trees) == 2

    # trees of 512 codes of 10 bits after a shorter length, used by the commands
    plain = long_length_blocks({}).meta_blocks
    used = [{symbol for symbol, length in enumerate(lengths) if length}
            for lengths in plain[0].figures["lengths"][1] + plain[1].figures["lengths"][2]]
    distance_alphabet = rfc7932.distance_alphabet(3, 15 << 3)
    stream = long_length_blocks({
        0: {("command", 0): spread_long_lengths(used[0], rfc7932.COMMAND_ALPHABET, 128, 8),
            ("command", 1): spread_long_lengths(used[1], rfc7932.COMMAND_ALPHABET, 1, 1)},
        1: {("distance", 0): spread_long_lengths(used[2], distance_alphabet, 1, 1)}})
    placed = case.add_stream(stream)
    for index, trees in enumerate((2, 1)):
        result = case.present(placed, index)
        assert not result.statistics.spilled_trees and len(result.statistics.long_code_trees) == trees

    # the 63-bit command: a 15-bit insert-and-copy code with 24 + 24 extra bits
    text, _ = web_text(13, 22600)
    data = text + text[2000:2000 + 2118] + b"end."
    code = rfc7932.join_command(23, 23, False)
    tail = rfc7932.join_command(rfc7932.length_code(rfc7932.INSERT_LENGTH, 4), 0, True)
    lengths = [0] * rfc7932.COMMAND_ALPHABET
    others = [symbol for symbol in range(128, 704) if symbol not in (code, tail)][:13]
    for length, symbol in zip(range(1, 15), [tail] + others):
        lengths[symbol] = length
    lengths[code] = 15
    lengths[others[-1] + 1 if others[-1] + 1 not in (code, tail) else others[-1] + 2] = 15
    stream = StreamEncoder(window_bits=18)
    stream.compressed(data, MetaBlockOptions(
        commands=[Command(22600, 2118, 22600 - 2000), Command(4, 0, 0)],
        forced_lengths={("command", 0): lengths}, last=True))
    result = case.present(case.add_stream(stream), 0)
    assert result.statistics.stalls == 1

    # a dictionary reference: length 9, transform 1 (word, then a space)
    text, _ = web_text(14, 300)
    stream = StreamEncoder(window_bits=16)
    word = (1 << rfc7932.DICTIONARY_INDEX_BITS[9]) + 5
    placeholder = b"\0" * rfc7932.transformed_length(9, 1)
    data = text[:100] + placeholder + text[100:140]
    stream.compressed(data, MetaBlockOptions(
        commands=[Command(100, 9, 100 + 1 + word, len(placeholder)), Command(40, 0, 0)], last=True))
    placed = case.add_stream(stream, expect="equal", data=data, ignore=(100, 100 + len(placeholder)))
    case.present(placed, 0)

    # the next encoder restarts its ring while the boundary record holds 100
    text, _ = web_text(15, 600)
    data = bytearray(text[:300])
    data += data[-100:-100 + 20]
    data += text[300:306]
    data += data[-4:] * 3
    data += text[306:340]
    stream = StreamEncoder(window_bits=18)
    stream.compressed(bytes(data[:320]), MetaBlockOptions(commands=[Command(300, 20, 100)]))
    stream.compressed(bytes(data[320:]), MetaBlockOptions(
        commands=[Command(6, 12, 4), Command(34, 0, 0)], restart_ring=True, last=True))
    placed = case.add_stream(stream, expect="differs")
    case.present(placed, 0)
    case.present(placed, 1, expect=lane_model.MISMATCH_DISTANCE, command=0)

    # commands without literals, several in a row, with implicit and coded distances
    commands = [Command(40, 6, 7), Command(0, 5, 7), Command(0, 8, 7), Command(0, 4, 19), Command(0, 9, 19),
                Command(0, 4, 33), Command(0, 12, 7), Command(0, 4, 7), Command(0, 6, 40), Command(20, 0, 0)]
    stream, _ = directed_stream(16, commands, close=False)
    case.present(case.add_stream(stream), 0)

    # distances after 2^12 to 2^23 bytes of output in a 16 MiB window, each
    # just above the output position less that power of two, and a dictionary
    # reference at a position beyond its code's offset
    word_length = rfc7932.transformed_length(9, 1)
    commands = [Command(100, 4890, 100), Command(10, 9, dictionary_distance(5000, 9, 1, 5), word_length)]
    position = 5000 + word_length
    targets = [(1 << bits) + 5000 for bits in range(12, 24)]
    distances = [4000] + [5004 + 90 * step for step in range(len(targets))]
    for target, distance in zip(targets + [targets[-1] + 200], distances):
        commands.append(Command(10, target - position - 20, distance))
        position = target - 10
    commands.append(Command(10, 0, 0))
    stream, _ = directed_stream(17, commands, window_bits=24, close=False)
    case.present(case.add_stream(stream), 0)

    # distances once the output exceeds a 64 KiB window: the window itself,
    # just inside it and a dictionary reference just beyond it
    window = rfc7932.window_size(16)
    commands = [Command(100, 69900, 100), Command(10, 20, window - 500), Command(10, 30, window),
                Command(10, 9, dictionary_distance(window, 9, 1, 7), word_length), Command(10, 0, 0)]
    stream, _ = directed_stream(18, commands, window_bits=16, close=False)
    case.present(case.add_stream(stream), 0)

    # the first dictionary distance and the reach itself under NPOSTFIX 1 to
    # 3, while the output is shorter than the window and once it is longer
    blocks = []
    position = 0
    for npostfix, ndirect, values in ((3, 1 << 3, [0] * 8 + [256] * 8), (2, 3 << 2, [0] * 8), (1, 0, [0] * 4)):
        commands, position = reach_edge_commands(npostfix, ndirect, position, values)
        blocks.append((commands, npostfix, ndirect))
    blocks[-1][0].append(Command(8, 0, 0))
    placed = case.add_stream(directed_blocks(20, blocks, 18))
    for index in range(len(blocks)):
        case.present(placed, index)

    window = rfc7932.window_size(10)
    blocks = [([Command(60, window, 60)], 0, 0)]
    for number, (npostfix, ndirect) in enumerate(((1, 2 << 1), (2, 0), (3, 15 << 3))):
        blocks.append(([Command(2, 5 + number, window + 1, 5 + number), Command(2, 6, window - 5 * number)],
                       npostfix, ndirect))
    blocks[-1][0].append(Command(8, 0, 0))
    placed = case.add_stream(directed_blocks(21, blocks, 10))
    for index in range(len(blocks)):
        case.present(placed, index)

    # first literal block counts whose low 13 bits carry into the high part
    generator = random.Random(5)
    stream = StreamEncoder(window_bits=22)
    for first, total, last in ((24700, 26000, False), (16500, 18000, True)):
        data = bytes(generator.randrange(256) for _ in range(total))
        classes = [0] * first + [1] * (total - first)
        stream.compressed(data, MetaBlockOptions(block_types=(2, 1, 1), classes=classes, last=last))
    placed = case.add_stream(stream)
    case.present(placed, 0)
    case.present(placed, 1)
    return case


# ---------------------------------------------------------------------------
# faults
# ---------------------------------------------------------------------------

COMMAND_FIELDS = {"insert": (0, 4), "copy": (4, 4), "distance": (8, 4), "p1": (12, 1), "type": (15, 1)}
BOUNDARY_FIELDS = {"bit_position": (0, 4), "p1": (8, 1), "window_bits": (10, 1), "distance_0": (12, 4),
                   "distance_3": (24, 4), "type": (31, 1)}


def add_to_field(case, line, offset, width, delta):
    start = line * LINE_BYTES + offset
    value = int.from_bytes(case.buffer.memory[start:start + width], "little") + delta
    case.buffer.memory[start:start + width] = (value % (1 << (8 * width))).to_bytes(width, "little")


def command_field(case, placement, index, command, name, delta):
    places, _ = command_entry_lines(placement.stream.meta_blocks[index])
    line, half = places[command]
    offset, width = COMMAND_FIELDS[name]
    add_to_field(case, placement.log_line(index) + line, half * ENTRY_BYTES + offset, width, delta)


def literal_field(case, placement, index, command, literal):
    places, _ = command_entry_lines(placement.stream.meta_blocks[index])
    line, half = places[command]
    entry = 2 * line + half + 1 + literal // ENTRY_BYTES
    add_to_field(case, placement.log_line(index) + entry // 2,
                 (entry & 1) * ENTRY_BYTES + literal % ENTRY_BYTES, 1, 1)


def boundary_field(case, placement, index, name, delta):
    """Changes the start record of meta-block index (the end record of the
    meta-block before it)."""
    offset, width = BOUNDARY_FIELDS[name]
    add_to_field(case, placement.log_line(index), offset, width, delta)


def plain_stream(seed, size, options=None, window_bits=18, close=True):
    text, classes = web_text(seed, size)
    stream = StreamEncoder(window_bits=window_bits)
    options = options or MetaBlockOptions()
    if options.classes is None:
        options.classes = classes
    stream.compressed(text, options)
    if close:
        stream.empty_last()
    return stream


def pick_command(block, need_literals=False, need_copy=False, after=2):
    for number, (record, _) in enumerate(block.commands):
        if number >= after and (record.insert_length or not need_literals) and (record.copy_length or not need_copy):
            return number
    raise ValueError("no such command")


def make_faults():
    case = Case("faults")
    five = [(index // 90) % 5 for index in range(1200)]

    # log faults on valid streams
    for seed, field_name, expect in ((21, "literal", lane_model.MISMATCH_LITERAL),
                                     (22, "insert", lane_model.MISMATCH_INSERT),
                                     (23, "copy", lane_model.MISMATCH_COPY),
                                     (24, "distance", lane_model.MISMATCH_DISTANCE),
                                     (25, "type", lane_model.MISMATCH_RECORD_TYPE)):
        placed = case.add_stream(plain_stream(seed, 900))
        block = placed.stream.meta_blocks[0]
        number = pick_command(block, need_literals=field_name == "literal",
                              need_copy=field_name in ("copy", "distance"))
        if field_name == "literal":
            literal_field(case, placed, 0, number, block.commands[number][0].insert_length // 2)
        else:
            command_field(case, placed, 0, number, field_name, 1)
        case.present(placed, 0, expect=expect, command=number)

    stream = plain_stream(26, 800, close=False)
    text, _ = web_text(27, 500)
    stream.compressed(text, MetaBlockOptions(last=True))
    placed = case.add_stream(stream)
    command_field(case, placed, 1, 0, "p1", 1)
    case.present(placed, 1, expect=lane_model.MISMATCH_CONTEXT, command=0)

    for seed, field_name, expect in ((28, "distance_0", lane_model.MISMATCH_END_STATE),
                                     (29, "bit_position", lane_model.MISMATCH_END_POSITION),
                                     (30, "type", lane_model.MISMATCH_RECORD_TYPE)):
        placed = case.add_stream(plain_stream(seed, 700))
        boundary_field(case, placed, 1, field_name, 1)
        commands = len(placed.stream.meta_blocks[0].commands)
        case.present(placed, 0, expect=expect, command=commands)

    for seed, field_name in ((31, "distance_3"), (32, "window_bits")):
        placed = case.add_stream(plain_stream(seed, 600))
        boundary_field(case, placed, 0, field_name, 1)
        case.present(placed, 0, expect=lane_model.MISMATCH_START, command=0)

    # limits of the lane on valid streams
    limits = (
        (MetaBlockOptions(literal_map=lambda value, context: context % 9, literal_trees=9),
         lane_model.LIMIT_LITERAL_TREES),
        (MetaBlockOptions(block_types=(1, 5, 1), classes=five), lane_model.LIMIT_COMMAND_TREES),
        (MetaBlockOptions(block_types=(1, 1, 2), classes=[(index // 150) % 2 for index in range(1200)],
                          distance_map=lambda value, context: (2 * value + context) % 5, distance_trees=5),
         lane_model.LIMIT_DISTANCE_TREES),
        (MetaBlockOptions(block_types=(5, 1, 1), classes=five), lane_model.LIMIT_BLOCK_TYPES),
        (MetaBlockOptions(block_types=(1, 1, 5), classes=five), lane_model.LIMIT_BLOCK_TYPES),
    )
    for seed, (options, expect) in enumerate(limits, 40):
        placed = case.add_stream(plain_stream(seed, 1200, options), lane_limits=False)
        case.present(placed, 0, expect=expect, command=0)

    # three trees of 512 long codes, the third spilled
    text, classes = web_text(46, 3000)
    commands = StreamEncoder(18).matcher.commands(text, 0, len(text), rfc7932.INITIAL_RING)
    lengths = long_code_lengths(used_commands(commands))
    options = MetaBlockOptions(block_types=(1, 3, 1), classes=[(index // 200) % 3 for index in range(3000)],
                               max_code_length=8,
                               forced_lengths={("command", index): lengths for index in range(3)})
    placed = case.add_stream(plain_stream(46, 3000, options))
    result = case.present(placed, 0)
    assert result.statistics.spilled_trees == ["insert-and-copy tree 2"]

    # malformed streams
    malformed = (
        (MetaBlockOptions(corrupt_tree=("literal", 0, "over"), complex_codes=True), lane_model.BAD_PREFIX_CODE),
        (MetaBlockOptions(corrupt_tree=("literal", 1, "incomplete"), literal_map=lambda value, context: context & 1,
                          literal_trees=2), lane_model.BAD_PREFIX_CODE),
        (MetaBlockOptions(simple_symbols={("distance", 0): [3, 7, 3]}), lane_model.BAD_SIMPLE_CODE),
        (MetaBlockOptions(simple_symbols={("command", 0): [40, 1000]}), lane_model.BAD_SIMPLE_CODE),
        (MetaBlockOptions(literal_map=lambda value, context: int(context < 8), literal_trees=2, map_run_max=6,
                          map_mtf=False, map_overrun=True), lane_model.BAD_CONTEXT_MAP),
        (MetaBlockOptions(extra_nibble=True), lane_model.BAD_RESERVED),
    )
    for seed, (options, expect) in enumerate(malformed, 50):
        case.present(case.add_stream(plain_stream(seed, 800, options), expect="rejected"), 0, expect=expect, command=0)

    stream = StreamEncoder(window_bits=18)
    stream.metadata(b"reserved bit", reserved=1)
    stream.empty_last()
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_RESERVED, command=0)

    # MSKIPLEN in two and three bytes: a top byte of 1 is valid, one of 0 reserved
    payload = bytes(index % 251 for index in range(300))
    stream = StreamEncoder(window_bits=18)
    stream.metadata(payload)
    stream.empty_last()
    case.present(case.add_stream(stream), 0)
    for byte_count in (2, 3):
        stream = StreamEncoder(window_bits=18)
        stream.metadata(payload[:200], byte_count=byte_count)
        stream.empty_last()
        case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_RESERVED, command=0)

    stream = plain_stream(57, 300, window_bits=17)
    stream.writer.buffer[0] |= 0x10
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_RESERVED, command=0)

    text, _ = web_text(58, 200)
    bad_word = 20 + 1 + (rfc7932.TRANSFORM_COUNT << rfc7932.DICTIONARY_INDEX_BITS[4])
    data = text[:10] + text[:6] + text[10:14] + b"\0\0\0\0" + text[14:20]
    stream = StreamEncoder(window_bits=18)
    stream.compressed(data, MetaBlockOptions(
        commands=[Command(10, 6, 10), Command(4, 4, bad_word), Command(6, 0, 0)], last=True))
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_DISTANCE, command=1)

    stream = plain_stream(59, 900, close=False)
    block = stream.meta_blocks[0]
    total = len(stream.data)
    stream = StreamEncoder(window_bits=18)
    text, classes = web_text(59, 900)
    last = block.commands[-1][0]
    cut = 3 if last.copy_length == 0 else last.copy_length // 2
    stream.compressed(text, MetaBlockOptions(classes=classes, length_override=total - cut))
    stream.empty_last()
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_LENGTH,
                 command=len(block.commands) - 1)

    stream = plain_stream(60, 500, close=False)
    text, _ = web_text(61, 100)
    stream.uncompressed(text, padding=0x7F)
    stream.empty_last()
    placed = case.add_stream(stream, expect="rejected")
    case.present(placed, 1, expect=lane_model.BAD_PADDING, command=0)

    # a copy, not an insert, that runs past the meta-block length
    commands = [Command(100, 50, 30), Command(20, 40, 77), Command(30, 0, 0)]
    stream, _ = directed_stream(62, commands, length_override=190)
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_LENGTH, command=1)

    # a stream fault and a log mismatch in one decoded value, reported as the fault
    commands = [Command(50, 20, 30), Command(40, 0, 0)]
    stream, _ = directed_stream(63, commands, length_override=100)
    placed = case.add_stream(stream, expect="rejected")
    command_field(case, placed, 0, 1, "insert", 1)
    case.present(placed, 0, expect=lane_model.BAD_LENGTH, command=1)

    commands = [Command(30, 30, 30 + 6), Command(6, 0, 0)]
    stream, _ = directed_stream(64, commands)
    placed = case.add_stream(stream, expect="rejected")
    command_field(case, placed, 0, 0, "distance", 1)
    case.present(placed, 0, expect=lane_model.BAD_DISTANCE, command=0)

    # a log mismatch before a stream fault, and a stream fault before a log mismatch
    commands = [Command(30, 10, 20), Command(20, 4, dictionary_distance(60, 4, rfc7932.TRANSFORM_COUNT, 0)),
                Command(6, 0, 0)]
    stream, _ = directed_stream(65, commands)
    placed = case.add_stream(stream, expect="rejected")
    literal_field(case, placed, 0, 0, 5)
    case.present(placed, 0, expect=lane_model.MISMATCH_LITERAL, command=0)

    commands = [Command(30, 4, dictionary_distance(30, 4, rfc7932.TRANSFORM_COUNT, 3)), Command(20, 10, 7),
                Command(6, 0, 0)]
    stream, _ = directed_stream(66, commands)
    placed = case.add_stream(stream, expect="rejected")
    command_field(case, placed, 0, 1, "insert", 1)
    case.present(placed, 0, expect=lane_model.BAD_DISTANCE, command=0)

    # beyond a 64 KiB window once the output exceeds it, with no word of that length
    window = rfc7932.window_size(16)
    commands = [Command(100, 69900, 100), Command(10, 30, window + 7), Command(10, 0, 0)]
    stream, _ = directed_stream(67, commands, window_bits=16)
    case.present(case.add_stream(stream, expect="rejected"), 0, expect=lane_model.BAD_DISTANCE, command=1)

    # end records with a field of their second half changed, or their context
    # bytes, which are compared only when the meta-block ends after literals
    placed = case.add_stream(plain_stream(68, 700))
    boundary_field(case, placed, 1, "distance_3", 1)
    case.present(placed, 0, expect=lane_model.MISMATCH_END_STATE, command=len(placed.stream.meta_blocks[0].commands))

    for seed, commands, expect in ((69, [Command(50, 20, 30), Command(12, 0, 0)], lane_model.MISMATCH_END_STATE),
                                   (70, [Command(40, 10, 20), Command(30, 20, 30)], PASS)):
        stream, _ = directed_stream(seed, commands)
        placed = case.add_stream(stream)
        boundary_field(case, placed, 1, "p1", 1)
        case.present(placed, 0, expect=expect, command=len(commands))
    return case


# ---------------------------------------------------------------------------
# spill
# ---------------------------------------------------------------------------

GROUPS = {"literal": 0, "command": 1, "distance": 2}
SPILL_NPOSTFIX = 3
SPILL_NDIRECT = 15 << 3


def nine_bit_lengths(used, short_symbols):
    """Literal code lengths of one 1-bit code, one 8-bit code and 254 codes
    of 9 bits. The short codes go to two symbols that the tree does not use,
    so every literal of the tree is a long code."""
    if set(short_symbols) & set(used):
        raise ValueError(f"short symbols {short_symbols} are used")
    lengths = [9] * rfc7932.LITERAL_ALPHABET
    lengths[short_symbols[0]] = 1
    lengths[short_symbols[1]] = 8
    return lengths


def nine_bit_literals(used):
    return nine_bit_lengths(used, (0, 1))


def ten_bit_commands(used):
    return spread_long_lengths(used, rfc7932.COMMAND_ALPHABET, 128, 8)


def ten_bit_distances(used):
    return spread_long_lengths(used, rfc7932.distance_alphabet(SPILL_NPOSTFIX, SPILL_NDIRECT), 1, 1)


def flat_distances(used):
    return [6] * rfc7932.distance_alphabet(0, 0)


def forced_stream(build, shapes):
    """Encodes a stream twice. The first pass uses the encoder's own codes
    and shows which symbols each tree uses. The second forces the lengths
    that shapes gives for those symbols, keyed by (meta-block, group, tree).
    The commands depend only on the data, so both passes use the same
    symbols."""
    plain = build({})
    forced = {}
    for (number, group, index), shape in shapes.items():
        lengths = plain.meta_blocks[number].figures["lengths"][GROUPS[group]][index]
        used = {symbol for symbol, length in enumerate(lengths) if length}
        forced.setdefault(number, {})[(group, index)] = shape(used)
    return build(forced)


def spill_stream(seed, size, literal_map, literal_shapes, command_shapes=(), distance_shapes=(),
                 block_types=(1, 1, 1), run=100, npostfix=0, ndirect=0):
    """One meta-block of web text with forced code lengths, closed by an
    empty last meta-block."""
    text, _ = web_text(seed, size)
    classes = [(index // run) % 4 for index in range(size)]

    def build(forced):
        stream = StreamEncoder(window_bits=18)
        stream.compressed(text, MetaBlockOptions(
            block_types=block_types, classes=classes, class_modes=(rfc7932.MODE_UTF8,) * 4,
            literal_map=lambda value, context: literal_map(context), literal_trees=len(literal_shapes),
            npostfix=npostfix, ndirect=ndirect, forced_lengths=forced.get(0, {})))
        stream.empty_last()
        return stream

    shapes = {(0, "literal", index): shape for index, shape in enumerate(literal_shapes)}
    shapes.update({(0, "command", index): shape for index, shape in enumerate(command_shapes)})
    shapes.update({(0, "distance", index): shape for index, shape in enumerate(distance_shapes)})
    return forced_stream(build, shapes)


def spilled_long_code(case, placement, index, category, lengths):
    """Changes the last bit of the first long code of a spilled tree of the
    category, from command 2 on, whose change gives another symbol of the
    same length. Returns the command that holds it."""
    events = []
    descriptor = pack_descriptor(0, index == 0, placement.stream_base, placement.log_line(index))
    lane_model.verify(case.buffer.memory, descriptor, events)
    reader = BitReader(case.buffer.memory)
    for event in events:
        if event[0] != "long code" or not event[1].startswith(category) or event[2] < 2:
            continue
        _, name, command, position, symbol, length = event
        tree_lengths = lengths[int(name.split()[-1])]
        reader.position = position
        changed = reader.peek(15) ^ (1 << (length - 1))
        other, other_length = lane_model.canonical_symbol(tree_lengths, changed)
        if other != symbol and other_length == length:
            bit = position + length - 1
            case.buffer.memory[bit >> 3] ^= 1 << (bit & 7)
            return command
    raise ValueError("no long code of a spilled tree to change")


def spill_literal_map(context):
    """Literals after a consonant or a vowel take spilled trees 4 and 5,
    after a space or a line break (contexts 8 and 5) spilled trees 6 and 7,
    and all others placed trees 0 to 3."""
    if context in (59, 63):
        return 4 + (context == 59)
    if context in (5, 8):
        return 6 + (context == 8)
    return context % 4


def spill_case_c(seed):
    return spill_stream(seed, 360, spill_literal_map, [nine_bit_literals] * 8, [ten_bit_commands],
                        [ten_bit_distances], npostfix=SPILL_NPOSTFIX, ndirect=SPILL_NDIRECT)


def make_spill():
    case = Case("spill")

    # eight literal trees of 254 codes of 9 bits: trees 4 to 7 are spilled
    stream = spill_stream(110, 260, lambda context: context % 8, [nine_bit_literals] * 8)
    result = case.present(case.add_stream(stream), 0)
    assert result.statistics.spilled_trees == [f"literal tree {index}" for index in range(4, 8)]
    assert result.statistics.reloads > 0

    # three literal trees of 254 codes of 9 bits take 132 rows, so both
    # insert-and-copy trees of 512 codes of 10 bits are spilled
    stream = spill_stream(111, 700, lambda context: context % 3, [nine_bit_literals] * 3, [ten_bit_commands] * 2,
                          block_types=(1, 2, 1), run=120)
    result = case.present(case.add_stream(stream), 0)
    assert result.statistics.spilled_trees == ["insert-and-copy tree 0", "insert-and-copy tree 1"]

    # spilled literal, insert-and-copy and distance trees in one meta-block
    placed = case.add_stream(spill_case_c(112))
    result = case.present(placed, 0)
    assert result.statistics.spilled_trees == (
        [f"literal tree {index}" for index in range(4, 8)] + ["insert-and-copy tree 0", "distance tree 0"])

    # the same with one long code of a spilled literal tree changed in the stream
    stream = spill_case_c(112)
    placed = case.add_stream(stream)
    command = spilled_long_code(case, placed, 0, "literal", stream.meta_blocks[0].figures["lengths"][0])
    case.present(placed, 0, expect=lane_model.MISMATCH_LITERAL, command=command)
    return case


def make_spill_reload():
    """Two meta-blocks that spill literal tree 5 with different code
    lengths. The second builds four distance trees after it, so its
    code-length rows end with distance tree 3."""
    case = Case("spill_reload")
    text, _ = web_text(113, 700)
    short_pairs = ((0, 1), (2, 3))

    def build(forced):
        stream = StreamEncoder(window_bits=18)
        for number, (start, end) in enumerate(((0, 300), (300, 700))):
            stream.compressed(text[start:end], MetaBlockOptions(
                literal_map=lambda value, context: 5, literal_trees=8,
                distance_map=distance_by_length if number else None, distance_trees=4 if number else 1,
                forced_lengths=forced.get(number, {}), last=number == 1))
        return stream

    shapes = {}
    for number, short_symbols in enumerate(short_pairs):
        for index in range(8):
            shapes[(number, "literal", index)] = lambda used, short=short_symbols: nine_bit_lengths(used, short)
    for index in range(4):
        shapes[(1, "distance", index)] = flat_distances
    placed = case.add_stream(forced_stream(build, shapes))
    for index in range(2):
        result = case.present(placed, index)
        assert "literal tree 5" in result.statistics.spilled_trees
        assert result.statistics.reloads == 1
    return case


def make_spill_rate():
    """A spilled meta-block of 16 KiB of output. Literals after a consonant
    or a vowel alternate between spilled trees 4 and 5, which fit the two
    places. Literals after a symbol character (contexts 13 and 14) take
    spilled trees 6 and 7, and most of them cost a reload."""
    case = Case("spill_rate")

    def literal_map(context):
        if context in (59, 63):
            return 4 + (context == 59)
        if context in (13, 14):
            return 6 + (context == 14)
        return context % 4

    stream = spill_stream(114, 16384, literal_map, [nine_bit_literals] * 8)
    result = case.present(case.add_stream(stream), 0)
    assert result.statistics.spilled_trees == [f"literal tree {index}" for index in range(4, 8)]
    return case


# ---------------------------------------------------------------------------
# enables
# ---------------------------------------------------------------------------

def make_enables():
    """A meta-block of 7,000 literals that keeps a lane busy, then two streams
    of the empty last meta-block alone, whose verdicts come quickly. The
    second has a differing end record."""
    case = Case("enables")
    generator = random.Random(118)
    data = bytes(generator.randrange(256) for _ in range(7000))
    stream = StreamEncoder(window_bits=16)
    stream.compressed(data, MetaBlockOptions(commands=[Command(len(data), 0, 0)], last=True))
    case.present(case.add_stream(stream), 0)

    for expect in (PASS, lane_model.MISMATCH_END_STATE):
        stream = StreamEncoder(window_bits=16)
        stream.empty_last()
        placed = case.add_stream(stream)
        if expect != PASS:
            add_to_field(case, placed.log_base + 1, *BOUNDARY_FIELDS["distance_0"], 1)
        case.present(placed, 0, expect=expect, command=0)
    return case


# ---------------------------------------------------------------------------
# positions
# ---------------------------------------------------------------------------

POSITION_MASK = 0xFFFFFFFF


def apply_commands(history, text, commands):
    """Output of commands with backward copies only, after history, with
    the literals taken from text in order."""
    data = bytearray(history)
    used = 0
    for command in commands:
        data += text[used:used + command.insert_length]
        used += command.insert_length
        for _ in range(command.copy_length):
            data.append(data[-command.distance])
    return bytes(data[len(history):])


def set_boundary(case, line, output_position, window_full):
    record = BoundaryRecord.unpack(case.buffer.line(line))
    record.output_position = output_position & POSITION_MASK
    record.window_full = window_full
    case.buffer.write(line, record.pack())


def far_copy_stream(seed, window_bits):
    """A first meta-block of 2^WBITS bytes, which fills the window, then a
    meta-block of copies at the largest backward distance, then the empty
    last meta-block. Returns the stream and the second meta-block's length."""
    window = rfc7932.window_size(window_bits)
    text, _ = web_text(seed, 420)
    fill = 1 << window_bits
    commands = [Command(300, 4, window), Command(3, 10, window - 1), Command(2, 3, 1), Command(0, 5, window),
                Command(7, 0, 0)]
    stream = StreamEncoder(window_bits=window_bits)
    stream.compressed((text[:100] * (fill // 100 + 1))[:fill],
                      MetaBlockOptions(commands=[Command(100, fill - 100, 100)]))
    payload = apply_commands(stream.data, text[100:], commands)
    stream.compressed(payload, MetaBlockOptions(commands=commands))
    stream.empty_last()
    return stream, len(payload)


def dictionary_position_stream(seed, word_length, transform):
    """Ten literals and a dictionary word, then six literals, from the
    stream start."""
    output_length = rfc7932.transformed_length(word_length, transform)
    commands = [Command(10, word_length, dictionary_distance(10, word_length, transform, 7), output_length),
                Command(6, 0, 0)]
    stream, _ = directed_stream(seed, commands, window_bits=20)
    return stream, output_length


def make_positions():
    case = Case("positions")

    # the fourth literal after a word of 4 letters under transform 5 (the
    # word and " the ") differs, and one after a word of 9 letters under
    # transform 23 (the last 3 letters omitted)
    for seed, word_length, transform, position in ((80, 4, 5, 22), (81, 9, 23, 19)):
        stream, output_length = dictionary_position_stream(seed, word_length, transform)
        assert 10 + output_length + 3 == position
        placed = case.add_stream(stream)
        literal_field(case, placed, 0, 1, 3)
        case.present(placed, 0, expect=lane_model.MISMATCH_LITERAL, command=1, position=position)

    # copies at the largest backward distance while output_position wraps
    # past 2^32, with window_full set as the log writer sets it and clear
    wrapped = ((10, 7, 1), (13, 61, 1), (16, 130, 1), (20, 99, 0), (24, 199, 1))
    for number, (window_bits, below, window_full) in enumerate(wrapped):
        stream, length = far_copy_stream(82 + number, window_bits)
        placed = case.add_stream(stream)
        start = (1 << 32) - 40 - below
        set_boundary(case, placed.log_line(1), start, window_full)
        set_boundary(case, placed.log_line(2), start + length, 1)
        assert start + 300 > 1 << 32
        case.present(placed, 1, command=5)

    # meta-blocks that start after the wrap, below the window size
    for number, (window_bits, start) in enumerate(((10, 0), (18, 500))):
        stream, length = far_copy_stream(87 + number, window_bits)
        placed = case.add_stream(stream)
        set_boundary(case, placed.log_line(1), start, 1)
        set_boundary(case, placed.log_line(2), start + length, 1)
        assert start + 300 < rfc7932.window_size(window_bits)
        case.present(placed, 1, command=5)

    # window_full clear in the end record after a start that has it, and set
    # in a stream's first record
    stream, length = far_copy_stream(89, 12)
    placed = case.add_stream(stream)
    start = (1 << 32) - 100
    set_boundary(case, placed.log_line(1), start, 1)
    set_boundary(case, placed.log_line(2), start + length, 0)
    case.present(placed, 1, expect=lane_model.MISMATCH_END_STATE, command=5,
                 position=(start + length) & POSITION_MASK)

    placed = case.add_stream(plain_stream(90, 300))
    set_boundary(case, placed.log_line(0), 0, 1)
    case.present(placed, 0, expect=lane_model.MISMATCH_START, command=0, position=0)

    # a stream's first record at the last output position, so that every
    # bit of MISMATCH_POSITION reads 1
    placed = case.add_stream(plain_stream(91, 300))
    set_boundary(case, placed.log_line(0), POSITION_MASK, 0)
    case.present(placed, 0, expect=lane_model.MISMATCH_START, command=0, position=POSITION_MASK)
    return case


# ---------------------------------------------------------------------------
# simple order
# ---------------------------------------------------------------------------

SIMPLE_SHAPES = ((1, 1), (1, 2, 2), (2, 2, 2, 2))


def simple_order(lengths):
    """The symbols of a simple code in the order written, shortest first and
    the symbols of each length from the highest down."""
    used = [symbol for symbol, length in enumerate(lengths) if length]
    return sorted(used, key=lambda symbol: (lengths[symbol], -symbol))


def unsorted_simple_stream(seed, commands, literals, forced):
    """One meta-block of explicit commands over a few literals, in which
    every simple code that has two symbols of one length gives them in
    descending order. Returns the stream and those codes."""
    generator = random.Random(seed)
    text = bytes(generator.choice(literals) for _ in range(sum(command.insert_length for command in commands)))
    data, _ = command_data(text, commands, 16)

    def encode(simple):
        stream = StreamEncoder(window_bits=16)
        block = stream.compressed(data, MetaBlockOptions(commands=commands, forced_lengths=forced,
                                                         simple_symbols=simple, last=True))
        return stream, block

    _, block = encode({})
    simple = {}
    for group, trees in zip(("literal", "command", "distance"), block.figures["lengths"]):
        for index, lengths in enumerate(trees):
            if tuple(sorted(length for length in lengths if length)) in SIMPLE_SHAPES:
                simple[(group, index)] = simple_order(lengths)
    stream, _ = encode(simple)
    return stream, simple


def make_simple_order():
    """Simple codes of two, three and four symbols whose symbols of one
    length come in descending order. The first code of the case is the
    literal code of four 2-bit symbols in reverse order, which the sort puts
    right only in its fourth pass."""
    case = Case("simple_order")
    shapes = set()
    four = {symbol: 2 for symbol in b"abcd"}
    streams = (
        (120, [Command(8, 4, 4), Command(8, 5, 11), Command(6, 4, 7), Command(6, 0, 0)], b"abcd",
         {("literal", 0): [four.get(symbol, 0) for symbol in range(rfc7932.LITERAL_ALPHABET)]}),
        (121, [Command(5, 4, 4), Command(5, 4, 11), Command(5, 4, 7), Command(5, 4, 4), Command(5, 0, 0)],
         b"xxxxyz", {}),
    )
    for number, (seed, commands, literals, forced) in enumerate(streams):
        stream, simple = unsorted_simple_stream(seed, commands, literals, forced)
        if number == 0:
            assert simple[("literal", 0)] == sorted(b"abcd", reverse=True)
        case.present(case.add_stream(stream), 0)
        shapes.update(len(symbols) for symbols in simple.values())
    assert shapes == {2, 3, 4}
    return case


# ---------------------------------------------------------------------------
# long codes
# ---------------------------------------------------------------------------

LONG_CODE_LITERALS = 5000


def mixed_lengths():
    """A complete code over all 256 literals, up to 15 bits, whose long-code
    prefixes hold codes of several lengths."""
    counts = [int(1000000 * 0.94 ** symbol) + 1 for symbol in range(rfc7932.LITERAL_ALPHABET)]
    return prefix_code.huffman_lengths(counts, rfc7932.MAX_CODE_LENGTH)


def long_code_stream(seed, lengths, symbols):
    """One meta-block of one command of literals drawn evenly from symbols,
    under one literal tree of the given lengths."""
    generator = random.Random(seed)
    data = bytes(generator.choice(symbols) for _ in range(LONG_CODE_LITERALS))
    stream = StreamEncoder(window_bits=16)
    stream.compressed(data, MetaBlockOptions(commands=[Command(len(data), 0, 0)],
                                             forced_lengths={("literal", 0): lengths}, last=True))
    return stream


def make_long_codes():
    """Every literal code 8 bits long, then every literal a 9-bit code, then
    codes of 9 to 15 bits that share prefixes."""
    case = Case("long_codes")
    every = list(range(rfc7932.LITERAL_ALPHABET))
    mixed = mixed_lengths()
    codes = prefix_code.canonical_codes(mixed)
    prefixes = {}
    for symbol, length in enumerate(mixed):
        if length > 8:
            prefixes.setdefault(codes[symbol] >> (length - 8), set()).add(length)
    assert sum(len(lengths) > 1 for lengths in prefixes.values()) >= 4

    shapes = (([8] * rfc7932.LITERAL_ALPHABET, every), (nine_bit_lengths([], (0, 1)), every[2:]), (mixed, every))
    for number, (lengths, symbols) in enumerate(shapes):
        result = case.present(case.add_stream(long_code_stream(116 + number, lengths, symbols)), 0)
        case.notes[-1]["long codes"] = result.statistics.long_codes
    assert case.results[0].statistics.long_codes == 0
    assert case.results[1].statistics.long_codes == LONG_CODE_LITERALS
    return case


# ---------------------------------------------------------------------------
# fill stop
# ---------------------------------------------------------------------------

FILL_STOP_LITERALS = 64

# One code of each length from 1 to 8 bits, so that the long codes below
# share the last 8-bit prefix.
SHORT_LENGTHS = [1, 2, 3, 4, 5, 6, 7, 8]

# A prefix of codes of 9 to 15 bits. Its first code has 64 copies in a table
# of 7 bits, which take 16 list rows.
MIXED_PREFIX = [9, 10, 11, 12, 13, 14, 15, 15]


def fill_stop_distances():
    """A distance code whose long codes begin with 12 codes of 9 bits in six
    pure prefixes (two list rows), then the mixed prefix."""
    lengths = [1, 2, 3, 4, 5, 8] + [9] * 12 + MIXED_PREFIX
    assert prefix_code.kraft_sum(lengths) == 1 << 15
    return lengths + [0] * (rfc7932.distance_alphabet(0, 0) - len(lengths))


def fill_stop_literals(symbols):
    """A literal code whose first long code opens the mixed prefix."""
    lengths = [0] * rfc7932.LITERAL_ALPHABET
    for symbol, length in zip(symbols, SHORT_LENGTHS + MIXED_PREFIX):
        lengths[symbol] = length
    assert prefix_code.kraft_sum(lengths) == 1 << 15
    return lengths


def make_fill_stop():
    """Descriptor 0 has a distance tree that ends with the mixed prefix, 1 is
    the same meta-block after a start record of the wrong type, and 2 has a
    literal tree whose first long code opens a mixed prefix in the first
    list row, where descriptor 0 puts it in the third."""
    case = Case("fill_stop")
    generator = random.Random(130)

    stream = StreamEncoder(window_bits=16)
    stream.compressed(b"fill stop", MetaBlockOptions(commands=[Command(9, 0, 0)],
                                                     forced_lengths={("distance", 0): fill_stop_distances()},
                                                     last=True))
    case.present(case.add_stream(stream), 0)
    placed = case.add_stream(stream)
    boundary_field(case, placed, 0, "type", 1)
    case.present(placed, 0, expect=lane_model.MISMATCH_RECORD_TYPE, command=0)

    symbols = list(b"etaoinsr") + list(b"ETAOINSR")
    data = bytes(symbols) + bytes(generator.choice(symbols) for _ in range(FILL_STOP_LITERALS - len(symbols)))
    stream = StreamEncoder(window_bits=16)
    stream.compressed(data, MetaBlockOptions(commands=[Command(len(data), 0, 0)],
                                             forced_lengths={("literal", 0): fill_stop_literals(symbols)},
                                             last=True))
    case.present(case.add_stream(stream), 0)
    return case


# ---------------------------------------------------------------------------
# far reload
# ---------------------------------------------------------------------------

FAR_RELOAD_LINES = 600


def make_far_reload():
    """Five literal trees of 254 codes of 9 bits, so that tree 4 spills, and
    two literal block types: type 0 takes tree 0 and type 1 the spilled
    tree, which only the last 30 literals use. Between them, long copies
    with 24 copy and about 20 distance extra bits each carry the stream
    far past the spilled tree's description at little decode time."""
    case = Case("far_reload")
    generator = random.Random(117)
    text, _ = web_text(117, 104)
    commands = [Command(64, 2118, 64)]
    output = 64 + 2118
    while output < 8600000:
        copy_length = 2118 + generator.randrange(1000)
        commands.append(Command(0, copy_length, generator.randrange(output // 2, output)))
        output += copy_length
    commands.append(Command(40, 0, 0))

    data = bytearray()
    used = 0
    for command in commands:
        data += text[used:used + command.insert_length]
        used += command.insert_length
        if command.copy_length:
            start = len(data) - command.distance
            source = data[start:start + command.copy_length]
            data += (source * (command.copy_length // len(source) + 1))[:command.copy_length]
    classes = [0] * (len(data) - 30) + [1] * 30

    lengths = nine_bit_lengths([], (0, 1))
    stream = StreamEncoder(window_bits=24)
    stream.compressed(bytes(data), MetaBlockOptions(
        block_types=(2, 1, 1), classes=classes, literal_map=lambda value, context: 4 * value, literal_trees=5,
        commands=commands, forced_lengths={("literal", index): lengths for index in range(5)}, last=True))
    placed = case.add_stream(stream)

    events = []
    descriptor = pack_descriptor(0, True, placed.stream_base, placed.log_line(0))
    lane_model.verify(case.buffer.memory, descriptor, events)
    reloads = [event for event in events if event[0] == "reload"]
    stalls = [event for event in events if event[0] == "long code"]
    description = reloads[0][3] - placed.stream_base * LINE_BYTES * 8
    stall = stalls[0][3] - placed.stream_base * LINE_BYTES * 8
    assert len(reloads) == 1 and reloads[0][1] == "literal tree 4"
    assert description < 3 * 8 * LINE_BYTES and stall - description > FAR_RELOAD_LINES * 8 * LINE_BYTES
    result = case.present(placed, 0)
    assert result.statistics.spilled_trees == ["literal tree 4"]
    return case


# ---------------------------------------------------------------------------
# tags
# ---------------------------------------------------------------------------

def make_tags():
    case = Case("tags")
    sizes = [9000, 40, 3000, None, 120, 7000, 60, 2500, 10, 5000, 300, 80, 6000, 20]
    tags = [63, 0, 17, 42, 5, 31, 50, 12, 27, 8, 39, 60, 22, 47]
    for number, (size, tag) in enumerate(zip(sizes, tags)):
        stream = StreamEncoder(window_bits=20)
        if size is None:
            stream.metadata(b"tag ordering")
            stream.empty_last()
        else:
            text, classes = web_text(70 + number, size)
            stream.compressed(text, MetaBlockOptions(
                block_types=(2, 2, 1), classes=classes, literal_map=utf8_split, literal_trees=4, last=True))
        case.present(case.add_stream(stream), 0, tag=tag)
    return case


# ---------------------------------------------------------------------------
# workload
# ---------------------------------------------------------------------------

WORKLOAD_BLOCK = 65536
WORKLOAD_FRESH = 0.95
WORKLOAD_MINIMUM_RUN = 200


def merge_short_runs(classes, minimum):
    """Joins every run of one class shorter than minimum to the run before
    it, so that blocks are as long as an encoder's block splitter makes them."""
    merged = []
    start = 0
    while start < len(classes):
        end = start
        while end < len(classes) and classes[end] == classes[start]:
            end += 1
        if merged and end - start < minimum:
            merged[-1][1] += end - start
        else:
            merged.append([classes[start], end - start])
        start = end
    return [value for value, length in merged for _ in range(length)]


def make_workload():
    case = Case("workload")
    placements = []
    for seed in (100, 101):
        text, classes = web_text(seed, 4 * WORKLOAD_BLOCK, WORKLOAD_FRESH)
        classes = merge_short_runs(classes, WORKLOAD_MINIMUM_RUN)
        stream = StreamEncoder(window_bits=22)
        for index in range(4):
            start, end = index * WORKLOAD_BLOCK, (index + 1) * WORKLOAD_BLOCK
            npostfix = (seed + index) % 3
            block = stream.compressed(text[start:end], MetaBlockOptions(
                block_types=(4, 4, 4), classes=classes[start:end],
                class_modes=(rfc7932.MODE_UTF8, rfc7932.MODE_LSB6, rfc7932.MODE_SIGNED, rfc7932.MODE_UTF8),
                literal_map=eight_trees, literal_trees=8, distance_map=distance_by_length, distance_trees=4,
                npostfix=npostfix, ndirect=(5 * index) << npostfix, last=index == 3))
            figures = block.figures
            assert figures["block_types"] == (4, 4, 4)
            assert (figures["literal_trees"], figures["command_trees"], figures["distance_trees"]) == (8, 4, 4)
        placements.append(case.add_stream(stream))
    for placement in placements:
        for index in range(4):
            case.present(placement, index)
    return case


def workload_estimate(case):
    """Throughput of the lane model on the workload, with the meta-blocks
    given to four lanes in descriptor order, two each."""
    lines = []
    literals = 0
    for result in case.results:
        statistics = result.statistics
        literals += statistics.literals
    lanes = [case.results[index::4] for index in range(4)]
    rates = []
    for lane, results in enumerate(lanes):
        symbols = sum(result.statistics.symbols for result in results)
        cycles = sum(result.statistics.cycles() for result in results)
        rates.append(symbols / cycles)
        lines.append(f"  lane {lane}: {symbols} symbols in {cycles} cycles, {symbols / cycles:.3f} symbols per cycle")
    output = WORKLOAD_BLOCK * len(case.results)
    lines.append(f"  literals {literals} of {output} output bytes ({literals / output:.1%}), "
                 f"lowest lane {min(rates):.3f} symbols per cycle")
    return lines


CASES = {
    "smoke": make_smoke,
    "review": make_review,
    "faults": make_faults,
    "tags": make_tags,
    "workload": make_workload,
    "spill": make_spill,
    "spill_reload": make_spill_reload,
    "spill_rate": make_spill_rate,
    "enables": make_enables,
    "positions": make_positions,
    "simple_order": make_simple_order,
    "long_codes": make_long_codes,
    "far_reload": make_far_reload,
    "fill_stop": make_fill_stop,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=HERE, help="output folder")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        case = CASES[name]()
        case.write(arguments.out)
        print(f"{name}: {len(case.entries)} descriptors, {case.buffer.next_line} lines")
        print("\n".join(case.summary()))
        if name == "workload":
            print("\n".join(workload_estimate(case)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
