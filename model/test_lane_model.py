# -----------------------------------------------------------------------------
# test_lane_model.py : lane model against streams of the brotli package
# -----------------------------------------------------------------------------
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_model  # noqa: E402
import rfc7932  # noqa: E402
from bit_stream import BitReader, BitWriter  # noqa: E402
from encoder import (  # noqa: E402
    Command, MetaBlockOptions, StreamEncoder, command_entry_lines, write_context_map, write_count_byte,
    write_length_header, write_prefix_code, write_window_bits,
)
from job_buffer import BoundaryRecord, CommandRecord, JobBuffer, pack_descriptor, read_desc  # noqa: E402
from prefix_code import PrefixCode, huffman_lengths  # noqa: E402
from web_text import web_text  # noqa: E402

import stream_check


class OracleLog:
    """Stands in for the command log when the stream comes from another
    encoder: context bytes and literals are read from the known output."""

    def __init__(self, lane, start, data):
        self.lane = lane
        self.start = start
        self.data = data

    def boundary(self):
        return self.start

    def command(self):
        position = self.start.output_position + self.lane.position
        return CommandRecord(0, 0, 0, self.data[position - 1] if position >= 1 else 0,
                             self.data[position - 2] if position >= 2 else 0)

    def literal(self, index):
        return self.data[self.start.output_position + self.lane.position + index]

    def finish_command(self, insert_length):
        pass


class OracleLane(lane_model.Lane):
    """The lane model as a plain decoder, without the lane's limits."""

    max_block_types = 256
    max_literal_trees = 256
    max_command_trees = 256
    max_distance_trees = 256
    long_code_rows = 1 << 20

    def __init__(self, stream, start, data, stream_start):
        super().__init__(stream, pack_descriptor(0, stream_start, 0, 0))
        self.log = OracleLog(self, start, data)
        self.data = data
        self.copies = 0
        self.dictionary_words = 0

    def compare_lengths(self, record, insert_length, copy_length):
        pass

    def compare_distance(self, record, distance, copy_length, dictionary):
        position = self.start.output_position + self.position
        if dictionary:
            self.dictionary_words += 1
            return
        self.copies += 1
        for index in range(copy_length):
            assert self.data[position + index] == self.data[position + index - distance]

    def end(self):
        output = self.start.output_position + self.output
        self.final = BoundaryRecord(
            bit_position=self.stream_bit(),
            output_position=output,
            p1=self.data[output - 1] if output >= 1 else 0,
            p2=self.data[output - 2] if output >= 2 else 0,
            window_bits=self.window_bits,
            window_full=int(output >= rfc7932.window_size(self.window_bits)),
            distances=tuple(self.ring),
        )


def decode_all(stream, data):
    """Decodes every meta-block of a stream; returns the lanes."""
    lanes = []
    probe = OracleLane(stream, None, data, True)
    probe.reader = BitReader(stream, 0)
    start = BoundaryRecord(window_bits=probe.read_window_bits())
    while True:
        lane = OracleLane(stream, start, data, not lanes)
        try:
            lane.run()
        except lane_model.Fault as fault:
            raise AssertionError(f"meta-block {len(lanes)}: {fault}") from None
        lanes.append(lane)
        if lane.last:
            break
        start = lane.final
    assert lanes[-1].final.output_position == len(data)
    assert lanes[-1].final.bit_position == 8 * len(stream)
    return lanes


def test_brotli_streams_decode():
    data, _ = web_text(3, 150000)
    for quality in (0, 1, 2, 5, 9, 11):
        for window in (10, 16, 22):
            stream = stream_check.compress(data, quality, window)
            lanes = decode_all(stream, data)
            assert sum(lane.statistics.symbols for lane in lanes) > 0


def single_symbol(symbol, alphabet):
    return [1 if value == symbol else 0 for value in range(alphabet)]


def context_probe(mode, pairs):
    """Literal context of each (p1, p2) as the brotli package decodes it: an
    uncompressed meta-block sets p2 and p1, then a one-literal meta-block
    whose tree for context c holds only the symbol c."""
    writer = BitWriter()
    write_window_bits(writer, 16)
    for p1, p2 in pairs:
        write_length_header(writer, False, 2, uncompressed=True)
        writer.align()
        writer.write_bytes(bytes([p2, p1]))
        write_length_header(writer, False, 1)
        for _ in range(3):
            write_count_byte(writer, 0)
        writer.write(0, 6)
        writer.write(mode, 2)
        write_count_byte(writer, 63)
        write_context_map(writer, list(range(64)), 64, run_max=0, mtf=False)
        write_count_byte(writer, 0)
        for tree in range(64):
            write_prefix_code(writer, single_symbol(tree, 256))
        write_prefix_code(writer, single_symbol(rfc7932.join_command(1, 0, True), 704))
        write_prefix_code(writer, single_symbol(0, 64))
    writer.write(3, 2)
    writer.align()
    output = stream_check.decompress(writer.getvalue())
    return [output[3 * index + 2] for index in range(len(pairs))]


@pytest.mark.parametrize("mode", range(4))
def test_context_tables_match_brotli(mode):
    pairs = [(value, 0) for value in range(256)] + [(0, value) for value in range(256)]
    pairs += [(0xBC, 0xC3), (0x41, 0xE6), (0xFF, 0x80)]
    expected = [rfc7932.literal_context(mode, p1, p2) for p1, p2 in pairs]
    assert context_probe(mode, pairs) == expected


def test_transform_lengths_match_brotli():
    """A dictionary reference of every transform, for a short and a long
    word, must give the output length that the model expects."""
    writer = BitWriter()
    write_window_bits(writer, 22)
    position = 0
    lengths = []
    for transform in range(rfc7932.TRANSFORM_COUNT):
        for word_length in (4, 11, 24):
            output_length = rfc7932.transformed_length(word_length, transform)
            if output_length == 0:
                continue
            word = (transform << rfc7932.DICTIONARY_INDEX_BITS[word_length]) + 1
            distance = position + 1 + word
            code, extra, bits = rfc7932.encode_long_distance(distance, 0, 0)
            copy_code = rfc7932.length_code(rfc7932.COPY_LENGTH, word_length)
            write_length_header(writer, False, output_length)
            for _ in range(3):
                write_count_byte(writer, 0)
            writer.write(0, 6)
            writer.write(0, 2)
            write_count_byte(writer, 0)
            write_count_byte(writer, 0)
            write_prefix_code(writer, single_symbol(0, 256))
            write_prefix_code(writer, single_symbol(rfc7932.join_command(0, copy_code, False), 704))
            write_prefix_code(writer, single_symbol(code, 64))
            writer.write(word_length - rfc7932.COPY_LENGTH[copy_code][0], rfc7932.COPY_LENGTH[copy_code][1])
            writer.write(extra, bits)
            position += output_length
            lengths.append(output_length)
    writer.write(3, 2)
    writer.align()
    assert len(stream_check.decompress(writer.getvalue())) == sum(lengths)


# ---------------------------------------------------------------------------
# Spilled trees
# ---------------------------------------------------------------------------

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class SpillingLane(lane_model.Lane):
    """A lane whose list holds nothing, so every tree with long codes spills."""

    long_code_rows = 0


class SpillingOracleLane(OracleLane):
    long_code_rows = 0


def test_spilled_trees_decode_brotli_streams():
    data, _ = web_text(4, 120000)
    reloads = 0
    spilled_long_codes = 0
    for quality in (5, 11):
        stream = stream_check.compress(data, quality, 22)
        probe = SpillingOracleLane(stream, None, data, True)
        probe.reader = BitReader(stream, 0)
        start = BoundaryRecord(window_bits=probe.read_window_bits())
        while True:
            lane = SpillingOracleLane(stream, start, data, start.output_position == 0)
            lane.run()
            reloads += lane.statistics.reloads
            spilled_long_codes += lane.statistics.spilled_long_codes
            if lane.last:
                break
            start = lane.final
        assert start.output_position + lane.output == len(data)
    assert 10 < reloads < spilled_long_codes


def test_canonical_symbol_matches_the_table():
    generator = random.Random(9)
    for alphabet in (256, 520, 704):
        counts = [generator.choice([0, 1, 1, 2, 5, 40, 900]) for _ in range(alphabet)]
        lengths = huffman_lengths(counts, 15)
        code = PrefixCode(lengths)
        assert code.width > lane_model.FIRST_LEVEL_BITS
        for bits in range(1 << code.width):
            symbol, length = code.table[bits]
            if length > lane_model.FIRST_LEVEL_BITS:
                assert lane_model.canonical_symbol(lengths, bits) == (symbol, length)


def description_lane(alphabets):
    """A lane over a buffer holding one description for each alphabet, and
    the spilled trees read from it."""
    writer = BitWriter()
    for alphabet in alphabets:
        write_prefix_code(writer, [9] * 254 + [8, 1] + [0] * (alphabet - 256))
    memory = bytearray(writer.getvalue())
    lane = lane_model.Lane(memory, 0)
    lane.reader = BitReader(memory, 0)
    trees = []
    for index, alphabet in enumerate(alphabets):
        category = "literal" if alphabet == 256 else "insert-and-copy"
        tree = lane.read_data_tree(alphabet, category, index)
        tree.spilled = True
        trees.append(tree)
    return lane, trees


def test_places_of_reloaded_trees():
    lane, (first, second, third, command) = description_lane([256, 256, 256, 704])

    def held():
        return [None if place is None else place[0] for place in lane.places]

    for tree, places, reloads in ((first, [first, None], 1), (second, [first, second], 2),
                                  (first, [first, second], 2), (third, [first, third], 3),
                                  (second, [second, third], 4), (command, [command, command], 5),
                                  (third, [third, None], 6), (command, [command, command], 7)):
        assert lane.load(tree) == tree.code.lengths
        assert held() == places
        assert lane.statistics.reloads == reloads
    assert lane.statistics.reread_lines == sum(tree.lines() for tree in
                                               (first, second, third, second, command, third, command))


def test_spilling_changes_no_verdict():
    for name in ("smoke", "review", "faults", "tags", "spill"):
        buffer = JobBuffer.from_mem(os.path.join(CASE_FOLDER, name + ".mem"))
        for entry in read_desc(os.path.join(CASE_FOLDER, name + ".desc")):
            placed = lane_model.verify(buffer.memory, entry.descriptor)
            spilled = lane_model.verify(buffer.memory, entry.descriptor, lane_class=SpillingLane)
            assert (spilled.outcome, spilled.reason, spilled.command) == (placed.outcome, placed.reason,
                                                                          placed.command)
            assert spilled.statistics.symbols == placed.statistics.symbols


def test_changed_long_code_of_a_spilled_tree_is_a_literal_mismatch():
    text, classes = web_text(8, 3000)
    stream = StreamEncoder(window_bits=18)
    block = stream.compressed(text, MetaBlockOptions(classes=classes, literal_map=lambda value, context: context & 1,
                                                     literal_trees=2, last=True))
    buffer = JobBuffer()
    stream_base = buffer.place(stream.stream())
    log, offsets = stream.log()
    log_base = buffer.place(log)
    descriptor = pack_descriptor(0, True, stream_base, log_base + offsets[0])
    events = []
    result = lane_model.verify(buffer.memory, descriptor, events, SpillingLane)
    assert (result.outcome, result.reason) == (lane_model.OUTCOME_PASS, 0)
    assert result.statistics.reloads >= 2

    reader = BitReader(buffer.memory)
    for event in events:
        if event[0] != "long code" or not event[1].startswith("literal"):
            continue
        _, name, command, position, symbol, length = event
        lengths = block.figures["lengths"][0][int(name.split()[-1])]
        reader.position = position
        changed = reader.peek(15) ^ (1 << (length - 1))
        if lane_model.canonical_symbol(lengths, changed) != (symbol, length) and \
                lane_model.canonical_symbol(lengths, changed)[1] == length:
            break
    else:
        pytest.fail("no long code of a spilled literal tree can be changed")
    bit = position + length - 1
    buffer.memory[bit >> 3] ^= 1 << (bit & 7)
    result = lane_model.verify(buffer.memory, descriptor, None, SpillingLane)
    assert (result.outcome, result.reason) == lane_model.MISMATCH_LITERAL
    assert result.command == command


@pytest.mark.parametrize("name", ["spill", "spill_reload", "spill_rate"])
def test_spill_cases_give_their_verdicts(name):
    assert lane_model.check_case(os.path.join(CASE_FOLDER, name), quiet=True) == 0


# ---------------------------------------------------------------------------
# Output position and window
# ---------------------------------------------------------------------------

POSITION_MASK = 0xFFFFFFFF


def placed(stream):
    buffer = JobBuffer()
    stream_base = buffer.place(stream.stream())
    log, offsets = stream.log()
    log_base = buffer.place(log)
    descriptors = [pack_descriptor(index, index == 0, stream_base, log_base + offset)
                   for index, offset in enumerate(offsets)]
    return buffer, descriptors, [log_base + offset for offset in offsets]


def literal_byte(block, start_line, command, index):
    """Buffer byte of literal index of a command in the log."""
    places, _ = command_entry_lines(block)
    line, half = places[command]
    entry = 2 * line + half + 1 + index // 16
    return start_line * 32 + entry * 16 + index % 16


def apply_commands(data, text, commands):
    """Output of commands with backward copies only, literals from text."""
    data = bytearray(data)
    used = 0
    for command in commands:
        data += text[used:used + command.insert_length]
        used += command.insert_length
        for _ in range(command.copy_length):
            data.append(data[-command.distance])
    return bytes(data)


def test_position_after_a_transformed_word():
    """Ten literals, a word of 4 letters under transform 5 (the word and
    " the ", 9 bytes), then six literals whose fourth differs in the log:
    the lane stops at 10 + 9 + 3."""
    word = (5 << rfc7932.DICTIONARY_INDEX_BITS[4]) + 7
    commands = [Command(10, 4, 10 + 1 + word, output_length=9), Command(6, 0, 0)]
    text, _ = web_text(5, 16)

    def encode(data):
        stream = StreamEncoder(window_bits=20)
        stream.compressed(data, MetaBlockOptions(commands=commands, last=True))
        return stream

    output = stream_check.decompress(encode(text[:10] + bytes(9) + text[10:]).stream())
    data = text[:10] + output[10:19] + text[10:]
    stream = encode(data)
    assert stream_check.check_stream(stream.stream(), data) == "equal"
    buffer, descriptors, start_lines = placed(stream)
    result = lane_model.verify(buffer.memory, descriptors[0])
    assert (result.outcome, result.reason, result.position) == (lane_model.OUTCOME_PASS, 0, 25)

    buffer.memory[literal_byte(stream.meta_blocks[0], start_lines[0], 1, 3)] ^= 0x01
    result = lane_model.verify(buffer.memory, descriptors[0])
    assert (result.outcome, result.reason) == lane_model.MISMATCH_LITERAL
    assert (result.command, result.position) == (1, 22)


def test_window_full_of_the_log_writer():
    """Under WBITS 10 the window is 1,008 bytes, so the flag is set from
    the second boundary after 600-byte meta-blocks, and a changed flag is a
    mismatch of the state."""
    text, _ = web_text(6, 3000)
    stream = StreamEncoder(window_bits=10)
    for start in range(0, 3000, 600):
        stream.compressed(text[start:start + 600], MetaBlockOptions(last=start + 600 == 3000))
    assert [block.start.window_full for block in stream.meta_blocks] == [0, 0, 1, 1, 1]
    assert [block.end.window_full for block in stream.meta_blocks] == [0, 1, 1, 1, 1]
    buffer, descriptors, start_lines = placed(stream)
    for descriptor in descriptors:
        result = lane_model.verify(buffer.memory, descriptor)
        assert (result.outcome, result.reason) == (lane_model.OUTCOME_PASS, 0), result.detail
    original = buffer.memory[:]

    for block, expected in ((1, lane_model.MISMATCH_END_STATE), (2, lane_model.MISMATCH_END_STATE)):
        buffer.memory[start_lines[block] * 32 + 10] ^= 0x20
        result = lane_model.verify(buffer.memory, descriptors[block - 1])
        assert (result.outcome, result.reason) == expected
        assert result.position == 600 * block
        buffer.memory[:] = original

    buffer.memory[start_lines[0] * 32 + 10] ^= 0x20
    result = lane_model.verify(buffer.memory, descriptors[0])
    assert (result.outcome, result.reason) == lane_model.MISMATCH_START


def wrapped_meta_block(start_position, window_full):
    """A meta-block after 1,100 bytes of output under WBITS 10, whose start
    record gives start_position and window_full. It has copies at the
    largest backward distance and at one less, and a short distance code
    that resolves from the ring, so a distance taken for a dictionary word
    shows as a mismatch."""
    window = rfc7932.window_size(10)
    text, _ = web_text(7, 1500)
    commands = [Command(300, 4, window), Command(3, 10, window - 1), Command(2, 3, 1), Command(0, 5, window),
                Command(7, 0, 0)]
    data = apply_commands(text[:1100], text[1100:], commands)
    stream = StreamEncoder(window_bits=10)
    stream.compressed(data[:1100])
    block = stream.compressed(data[1100:], MetaBlockOptions(commands=commands, last=True))
    assert stream_check.check_stream(stream.stream(), data) == "equal"
    length = len(data) - 1100
    block.start.output_position = start_position & POSITION_MASK
    block.start.window_full = window_full
    block.end.output_position = (start_position + length) & POSITION_MASK
    block.end.window_full = 1
    buffer, descriptors, start_lines = placed(stream)
    return buffer, descriptors[1], block, start_lines[1], length


@pytest.mark.parametrize("start_position, window_full", [(2 ** 32 - 140, 1), (2 ** 32 - 140, 0), (100, 1)])
def test_window_past_the_wrap(start_position, window_full):
    buffer, descriptor, block, start_line, length = wrapped_meta_block(start_position, window_full)
    result = lane_model.verify(buffer.memory, descriptor)
    assert (result.outcome, result.reason) == (lane_model.OUTCOME_PASS, 0), result.detail
    assert result.final_state[0] == (start_position + length) & POSITION_MASK

    buffer.memory[literal_byte(block, start_line, 4, 6)] ^= 0x01
    result = lane_model.verify(buffer.memory, descriptor)
    assert (result.outcome, result.reason, result.command) == lane_model.MISMATCH_LITERAL + (4,)
    assert result.position == (start_position + length - 1) & POSITION_MASK


def test_window_after_the_wrap_needs_the_flag():
    buffer, descriptor, _, _, _ = wrapped_meta_block(100, 0)
    result = lane_model.verify(buffer.memory, descriptor)
    assert (result.outcome, result.reason, result.command) == lane_model.MISMATCH_DISTANCE + (1,)
