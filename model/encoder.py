# -----------------------------------------------------------------------------
# encoder.py : the project's Brotli encoder and command-log writer
# -----------------------------------------------------------------------------
"""Brotli encoder of the verifier's test streams.

The encoder writes RFC 7932 streams whose meta-blocks use the features that
the lane must decode: block types for the three categories, literal context
modes, context maps with run-length codes and the move-to-front transform,
NPOSTFIX and NDIRECT, simple and complex prefix codes, the last-distance ring,
uncompressed and metadata meta-blocks and the empty last meta-block. Beside
the stream it writes the command log of the interface specification.

Hooks in MetaBlockOptions write deliberately faulty streams for the fault
cases. They are off by default.
"""
from dataclasses import dataclass, field
from typing import Callable, Optional

import rfc7932
from bit_stream import BitWriter
from job_buffer import ENTRY_BYTES, BoundaryRecord, CommandRecord, log_entries
from prefix_code import PrefixEncoder, huffman_lengths, kraft_sum

MIN_MATCH = 4
MIN_RING_MATCH = 3
MAX_MATCH = 4096
CHAIN_DEPTH = 12
HASH_BYTES = 4


@dataclass
class Command:
    insert_length: int
    copy_length: int
    distance: int
    output_length: Optional[int] = None


@dataclass
class MetaBlockOptions:
    block_types: tuple = (1, 1, 1)
    classes: Optional[list] = None
    class_modes: tuple = (rfc7932.MODE_UTF8, rfc7932.MODE_LSB6, rfc7932.MODE_MSB6, rfc7932.MODE_SIGNED)
    literal_map: Optional[Callable] = None
    literal_trees: Optional[int] = None
    distance_map: Optional[Callable] = None
    distance_trees: Optional[int] = None
    npostfix: int = 0
    ndirect: int = 0
    map_run_max: Optional[int] = None
    map_mtf: Optional[bool] = None
    complex_codes: bool = False
    max_code_length: int = 15
    last: bool = False
    commands: Optional[list] = None
    forced_lengths: dict = field(default_factory=dict)
    restart_ring: bool = False
    # fault hooks
    length_override: Optional[int] = None
    extra_nibble: bool = False
    corrupt_tree: Optional[tuple] = None
    simple_symbols: dict = field(default_factory=dict)
    map_overrun: bool = False


# ---------------------------------------------------------------------------
# Low-level writers
# ---------------------------------------------------------------------------

def write_window_bits(writer, window_bits):
    if window_bits == 16:
        writer.write(0, 1)
    elif window_bits >= 18:
        writer.write(1, 1)
        writer.write(window_bits - 17, 3)
    elif window_bits == 17:
        writer.write(1, 1)
        writer.write(0, 3)
        writer.write(0, 3)
    else:
        writer.write(1, 1)
        writer.write(0, 3)
        writer.write(window_bits - 8, 3)


def write_count_byte(writer, value):
    if value == 0:
        writer.write(0, 1)
        return
    bits = value.bit_length() - 1
    writer.write(1, 1)
    writer.write(bits, 3)
    writer.write(value - (1 << bits), bits)


def write_length_header(writer, last, length, uncompressed=False, extra_nibble=False):
    writer.write(int(last), 1)
    if last:
        writer.write(0, 1)
    value = length - 1
    nibbles = max(4, (value.bit_length() + 3) // 4) + int(extra_nibble)
    writer.write(nibbles - 4, 2)
    writer.write(value, 4 * nibbles)
    if not last:
        writer.write(int(uncompressed), 1)


def length_repetitions(lengths):
    """Code-length symbols (symbol, extra) of a list of code lengths, with
    repeat codes that compound as RFC 7932 section 3.5 reads them."""
    symbols = []
    previous = rfc7932.INITIAL_REPEATED_LENGTH
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            if run == 11:
                symbols.append((0, 0))
                run -= 1
            if run < 3:
                symbols.extend([(0, 0)] * run)
                continue
            chunk = []
            run -= 3
            while True:
                chunk.append((rfc7932.REPEAT_ZERO, run & 7))
                run >>= 3
                if run == 0:
                    break
                run -= 1
            symbols.extend(reversed(chunk))
            continue
        if value != previous:
            symbols.append((value, 0))
            run -= 1
        previous = value
        if run == 7:
            symbols.append((value, 0))
            run -= 1
        if run < 3:
            symbols.extend([(value, 0)] * run)
            continue
        chunk = []
        run -= 3
        while True:
            chunk.append((rfc7932.REPEAT_PREVIOUS, run & 3))
            run >>= 2
            if run == 0:
                break
            run -= 1
        symbols.extend(reversed(chunk))
    return symbols


def write_prefix_code(writer, lengths, force_complex=False, simple_symbols=None):
    """Writes the description of a code and returns its encoder."""
    alphabet = len(lengths)
    used = [symbol for symbol, length in enumerate(lengths) if length]
    bits = (alphabet - 1).bit_length()
    if simple_symbols is not None:
        writer.write(1, 2)
        writer.write(len(simple_symbols) - 1, 2)
        for symbol in simple_symbols:
            writer.write(symbol, bits)
        if len(simple_symbols) == 4:
            writer.write(0, 1)
        return PrefixEncoder(lengths)
    if len(used) <= 1:
        writer.write(1, 2)
        writer.write(0, 2)
        writer.write(used[0] if used else 0, bits)
        return PrefixEncoder(lengths)
    if len(used) <= 4 and not force_complex:
        order = sorted(used, key=lambda symbol: (lengths[symbol], symbol))
        writer.write(1, 2)
        writer.write(len(order) - 1, 2)
        for symbol in order:
            writer.write(symbol, bits)
        if len(order) == 4:
            writer.write(int(lengths[order[0]] == 1), 1)
        return PrefixEncoder(lengths)

    complete = kraft_sum(lengths) == 1 << 15
    written = lengths[:used[-1] + 1] if complete else lengths
    symbols = length_repetitions(written)
    counts = [0] * 18
    for symbol, _ in symbols:
        counts[symbol] += 1
    code_length_lengths = huffman_lengths(counts, rfc7932.MAX_CODE_LENGTH_CODE_LENGTH)
    skip = 0
    if code_length_lengths[1] == 0 and code_length_lengths[2] == 0:
        skip = 3 if code_length_lengths[3] == 0 else 2
    writer.write(skip, 2)
    space = 32
    for index in range(skip, 18):
        value = code_length_lengths[rfc7932.CODE_LENGTH_ORDER[index]]
        writer.write(*rfc7932.CODE_LENGTH_LENGTH_CODE[value])
        if value:
            space -= 32 >> value
            if space == 0:
                break
    code_length_code = PrefixEncoder(code_length_lengths)
    for symbol, extra in symbols:
        code_length_code.write(writer, symbol)
        if symbol == rfc7932.REPEAT_PREVIOUS:
            writer.write(extra, 2)
        elif symbol == rfc7932.REPEAT_ZERO:
            writer.write(extra, 3)
    return PrefixEncoder(lengths)


def move_to_front(values):
    order = list(range(256))
    result = []
    for value in values:
        index = order.index(value)
        result.append(index)
        order.insert(0, order.pop(index))
    return result


def context_map_symbols(values, run_max, overrun=False):
    symbols = []
    index = 0
    while index < len(values):
        if values[index]:
            symbols.append((values[index] + run_max, 0))
            index += 1
            continue
        run = 1
        while index + run < len(values) and values[index + run] == 0:
            run += 1
        index += run
        if overrun and index == len(values):
            symbols.append((run_max, (1 << run_max) - 1))
            continue
        while run:
            if run == 1 or run_max == 0:
                symbols.append((0, 0))
                run -= 1
                continue
            code = min(run_max, run.bit_length() - 1)
            take = min(run, (2 << code) - 1)
            symbols.append((code, take - (1 << code)))
            run -= take
    return symbols


def write_context_map(writer, values, trees, run_max=None, mtf=None, complex_codes=False, overrun=False):
    """Writes a context map, choosing the run-length limit and the
    move-to-front transform by size unless they are given."""
    choices = []
    for use_mtf in ([mtf] if mtf is not None else [False, True]):
        coded = move_to_front(values) if use_mtf else list(values)
        longest = 1
        run = 0
        for value in coded:
            run = run + 1 if value == 0 else 0
            longest = max(longest, run)
        limits = [run_max] if run_max is not None else range(0, min(16, longest.bit_length() - 1) + 1)
        for limit in limits:
            trial = BitWriter()
            emit_context_map(trial, coded, trees, limit, use_mtf, complex_codes, overrun)
            choices.append((trial.position, limit, use_mtf, coded))
    _, limit, use_mtf, coded = min(choices, key=lambda choice: choice[:3])
    emit_context_map(writer, coded, trees, limit, use_mtf, complex_codes, overrun)


def emit_context_map(writer, coded, trees, run_max, mtf, complex_codes, overrun):
    symbols = context_map_symbols(coded, run_max, overrun)
    counts = [0] * (trees + run_max)
    for symbol, _ in symbols:
        counts[symbol] += 1
    if run_max:
        writer.write(1, 1)
        writer.write(run_max - 1, 4)
    else:
        writer.write(0, 1)
    code = write_prefix_code(writer, huffman_lengths(counts, 15), complex_codes)
    for symbol, extra in symbols:
        code.write(writer, symbol)
        if 0 < symbol <= run_max:
            writer.write(extra, symbol)
    writer.write(int(mtf), 1)


def block_count_code(count):
    code = rfc7932.length_code(rfc7932.BLOCK_COUNT, count)
    offset, bits = rfc7932.BLOCK_COUNT[code]
    return code, count - offset, bits


# ---------------------------------------------------------------------------
# Matching
# ---------------------------------------------------------------------------

def common_length(data, first, second, limit):
    length = 0
    while length + 8 <= limit and data[first + length:first + length + 8] == data[second + length:second + length + 8]:
        length += 8
    while length < limit and data[first + length] == data[second + length]:
        length += 1
    return length


def minimum_match(distance):
    """Shortest copy worth its distance bits; shorter matches stay literal."""
    if distance <= 2048:
        return MIN_MATCH
    return MIN_MATCH + 1 if distance <= 32768 else MIN_MATCH + 2


class Matcher:
    """Hash-chain LZ77 matcher over the whole output of a stream."""

    def __init__(self, window_bits):
        self.window = rfc7932.window_size(window_bits)
        self.head = {}
        self.previous = {}
        self.inserted = 0

    def insert_until(self, data, end):
        for position in range(self.inserted, min(end, len(data) - HASH_BYTES + 1)):
            key = bytes(data[position:position + HASH_BYTES])
            self.previous[position] = self.head.get(key)
            self.head[key] = position
        self.inserted = max(self.inserted, end)

    def commands(self, data, start, end, ring):
        """Commands of data[start:end]; data[:start] is the earlier output."""
        commands = []
        ring = list(ring)
        position = start
        pending = start
        while position < end:
            self.insert_until(data, position)
            limit = min(end - position, MAX_MATCH)
            best_length, best_distance = 0, 0
            if limit >= MIN_RING_MATCH:
                for distance in ring:
                    if distance <= position and distance <= self.window:
                        length = common_length(data, position - distance, position, limit)
                        if length >= MIN_RING_MATCH and length > best_length:
                            best_length, best_distance = length, distance
            if limit >= MIN_MATCH and position + HASH_BYTES <= len(data):
                candidate = self.head.get(bytes(data[position:position + HASH_BYTES]))
                depth = 0
                while candidate is not None and depth < CHAIN_DEPTH:
                    distance = position - candidate
                    if distance > self.window:
                        break
                    length = common_length(data, candidate, position, limit)
                    if length >= minimum_match(distance) and length > best_length + 1:
                        best_length, best_distance = length, distance
                    candidate = self.previous.get(candidate)
                    depth += 1
            if best_length == 0:
                position += 1
                continue
            commands.append(Command(position - pending, best_length, best_distance))
            if best_distance != ring[0]:
                ring = [best_distance] + ring[:3]
            position += best_length
            pending = position
        if pending < end or not commands:
            commands.append(Command(end - pending, 0, 0))
        self.insert_until(data, end)
        return commands


# ---------------------------------------------------------------------------
# Meta-blocks
# ---------------------------------------------------------------------------

@dataclass
class MetaBlockLog:
    kind: str
    start: BoundaryRecord
    end: BoundaryRecord = None
    commands: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)


def short_distance_code(distance, ring):
    for code, (slot, delta) in enumerate(rfc7932.SHORT_DISTANCE):
        if ring[slot] + delta == distance:
            return code
    return None


class Category:
    """Block split of one category: the class of each symbol, its type and
    the block-switch symbols."""

    def __init__(self, classes, declared):
        self.classes = classes
        order = []
        for value in classes:
            if value not in order:
                order.append(value)
        if declared <= 1:
            order = [0]
            self.types = [0] * len(classes)
        else:
            order = order or [0]
            value = 0
            while len(order) < declared:
                if value not in order:
                    order.append(value)
                value += 1
            index = {value: number for number, value in enumerate(order)}
            self.types = [index[value] for value in classes]
        self.type_class = order
        self.count = len(order)
        self.blocks = []
        for block_type in self.types:
            if self.blocks and self.blocks[-1][0] == block_type:
                self.blocks[-1][1] += 1
            else:
                self.blocks.append([block_type, 1])
        if not self.blocks:
            self.blocks = [[0, 1]]
        self.switches = []
        current, previous = 0, 1
        for block_type, length in self.blocks[1:]:
            if block_type == previous:
                symbol = 0
            elif block_type == (current + 1) % self.count:
                symbol = 1
            else:
                symbol = block_type + 2
            self.switches.append((symbol, length))
            previous, current = current, block_type

    def start_writing(self):
        self.remaining = self.blocks[0][1]
        self.next_switch = 0

    def before_symbol(self, writer, type_code, count_code):
        if self.count >= 2 and self.remaining == 0:
            symbol, length = self.switches[self.next_switch]
            self.next_switch += 1
            type_code.write(writer, symbol)
            code, extra, bits = block_count_code(length)
            count_code.write(writer, code)
            writer.write(extra, bits)
            self.remaining = length
        self.remaining -= 1


def compressed_meta_block(writer, data, start, end, ring, window_bits, options, matcher):
    """Writes one compressed meta-block of data[start:end]. Returns the log
    commands, the ring after it and figures of the meta-block."""
    window = rfc7932.window_size(window_bits)
    commands = options.commands if options.commands is not None else matcher.commands(data, start, end, ring)
    classes = options.classes or [0] * (end - start)

    # commands, distances and symbols
    ring = list(ring)
    position = start
    steps = []
    for command in commands:
        literal_positions = range(position, position + command.insert_length)
        copy_start = position + command.insert_length
        step = {"command": command, "start": position, "literals": literal_positions}
        if command.copy_length == 0:
            insert_code = rfc7932.length_code(rfc7932.INSERT_LENGTH, command.insert_length)
            step["code"] = rfc7932.join_command(insert_code, 0, True)
            step["copy_extra"] = 0
            step["distance_code"] = None
        else:
            reach = min(copy_start, window)
            dictionary = command.distance > reach
            code = None if dictionary else short_distance_code(command.distance, ring)
            insert_code = rfc7932.length_code(rfc7932.INSERT_LENGTH, command.insert_length)
            copy_code = rfc7932.length_code(rfc7932.COPY_LENGTH, command.copy_length)
            implicit = code == 0 and insert_code < 8 and copy_code < 16
            step["code"] = rfc7932.join_command(insert_code, copy_code, implicit)
            step["copy_extra"] = command.copy_length - rfc7932.COPY_LENGTH[copy_code][0]
            if implicit:
                step["distance_code"] = None
            else:
                if code is None:
                    if command.distance <= options.ndirect:
                        code, extra, bits = command.distance + 15, 0, 0
                    else:
                        code, extra, bits = rfc7932.encode_long_distance(
                            command.distance, options.npostfix, options.ndirect)
                else:
                    extra, bits = 0, 0
                step["distance_code"] = (code, extra, bits)
            if code != 0 and not dictionary:
                ring = [command.distance] + ring[:3]
            step["copy_start"] = copy_start
        step["insert_extra"] = command.insert_length - rfc7932.INSERT_LENGTH[
            rfc7932.length_code(rfc7932.INSERT_LENGTH, command.insert_length)][0]
        steps.append(step)
        position = copy_start + (command.copy_length if command.output_length is None else command.output_length)
    if position != end:
        raise ValueError(f"commands cover {position - start} of {end - start} bytes")

    # block splits
    literal_classes = [classes[q - start] for step in steps for q in step["literals"]]
    command_classes = [classes[min(step["start"], end - 1) - start] for step in steps]
    distance_classes = [classes[step["copy_start"] - start] for step in steps if step["distance_code"] is not None]
    literal_category = Category(literal_classes, options.block_types[0])
    command_category = Category(command_classes, options.block_types[1])
    distance_category = Category(distance_classes, options.block_types[2])
    categories = (literal_category, command_category, distance_category)

    # context maps and histograms
    modes = [options.class_modes[value % len(options.class_modes)] for value in literal_category.type_class]
    literal_map_function = options.literal_map or (lambda value, context: 0)
    distance_map_function = options.distance_map or (lambda value, context: 0)
    literal_map = [literal_map_function(value, context)
                   for value in literal_category.type_class for context in range(64)]
    distance_map = [distance_map_function(value, context)
                    for value in distance_category.type_class for context in range(4)]
    literal_trees = max(options.literal_trees or 1, max(literal_map) + 1)
    distance_trees = max(options.distance_trees or 1, max(distance_map) + 1)
    distance_alphabet = rfc7932.distance_alphabet(options.npostfix, options.ndirect)
    literal_counts = [[0] * 256 for _ in range(literal_trees)]
    command_counts = [[0] * rfc7932.COMMAND_ALPHABET for _ in range(command_category.count)]
    distance_counts = [[0] * distance_alphabet for _ in range(distance_trees)]
    literal_index = 0
    distance_index = 0
    for number, step in enumerate(steps):
        command_counts[command_category.types[number]][step["code"]] += 1
        trees = []
        for q in step["literals"]:
            block_type = literal_category.types[literal_index]
            literal_index += 1
            p1 = data[q - 1] if q >= 1 else 0
            p2 = data[q - 2] if q >= 2 else 0
            tree = literal_map[64 * block_type + rfc7932.literal_context(modes[block_type], p1, p2)]
            literal_counts[tree][data[q]] += 1
            trees.append(tree)
        step["literal_trees"] = trees
        if step["distance_code"] is not None:
            block_type = distance_category.types[distance_index]
            distance_index += 1
            context = rfc7932.distance_context(step["command"].copy_length)
            tree = distance_map[4 * block_type + context]
            distance_counts[tree][step["distance_code"][0]] += 1
            step["distance_tree"] = tree

    def lengths_of(counts):
        return huffman_lengths(counts, options.max_code_length)

    def tree_lengths(group, counts_list):
        result = []
        for index, counts in enumerate(counts_list):
            lengths = options.forced_lengths.get((group, index))
            if lengths is None:
                lengths = lengths_of(counts)
            elif any(count and not length for count, length in zip(counts, lengths)):
                raise ValueError(f"forced {group} tree {index} lacks a used symbol")
            result.append(list(lengths))
        return result

    literal_lengths = tree_lengths("literal", literal_counts)
    command_lengths = tree_lengths("command", command_counts)
    distance_lengths = tree_lengths("distance", distance_counts)
    if options.corrupt_tree:
        group, index, how = options.corrupt_tree
        lengths = {"literal": literal_lengths, "command": command_lengths, "distance": distance_lengths}[group][index]
        longest = max(lengths)
        symbol = max(range(len(lengths)), key=lambda value: (lengths[value], value))
        if how == "over":
            lengths[symbol] = longest - 1
        else:
            lengths[symbol] = min(longest + 1, 15)
            if lengths[symbol] == longest:
                raise ValueError("no room to make the code incomplete")

    # header
    write_length_header(writer, options.last, options.length_override or end - start,
                        extra_nibble=options.extra_nibble)
    headers = []
    for category in categories:
        write_count_byte(writer, category.count - 1)
        if category.count >= 2:
            type_counts = [0] * (category.count + 2)
            count_counts = [0] * rfc7932.BLOCK_COUNT_ALPHABET
            for symbol, length in category.switches:
                type_counts[symbol] += 1
                count_counts[block_count_code(length)[0]] += 1
            count_counts[block_count_code(category.blocks[0][1])[0]] += 1
            type_code = write_prefix_code(writer, huffman_lengths(type_counts, 15), options.complex_codes)
            count_code = write_prefix_code(writer, huffman_lengths(count_counts, 15), options.complex_codes)
            code, extra, bits = block_count_code(category.blocks[0][1])
            count_code.write(writer, code)
            writer.write(extra, bits)
            headers.append((type_code, count_code))
        else:
            headers.append((None, None))
        category.start_writing()
    writer.write(options.npostfix, 2)
    writer.write(options.ndirect >> options.npostfix, 4)
    for mode in modes:
        writer.write(mode, 2)
    write_count_byte(writer, literal_trees - 1)
    if literal_trees >= 2:
        write_context_map(writer, literal_map, literal_trees, options.map_run_max, options.map_mtf,
                          options.complex_codes, options.map_overrun)
    write_count_byte(writer, distance_trees - 1)
    if distance_trees >= 2:
        write_context_map(writer, distance_map, distance_trees, options.map_run_max, options.map_mtf,
                          options.complex_codes)

    def tree_code(group, index, lengths):
        simple = options.simple_symbols.get((group, index))
        return write_prefix_code(writer, lengths, options.complex_codes, simple)

    literal_codes = [tree_code("literal", index, lengths) for index, lengths in enumerate(literal_lengths)]
    command_codes = [tree_code("command", index, lengths) for index, lengths in enumerate(command_lengths)]
    distance_codes = [tree_code("distance", index, lengths) for index, lengths in enumerate(distance_lengths)]

    # commands
    log = []
    for number, step in enumerate(steps):
        command = step["command"]
        command_category.before_symbol(writer, *headers[1])
        command_codes[command_category.types[number]].write(writer, step["code"])
        insert_code, copy_code, _ = rfc7932.split_command(step["code"])
        writer.write(step["insert_extra"], rfc7932.INSERT_LENGTH[insert_code][1])
        writer.write(step["copy_extra"], rfc7932.COPY_LENGTH[copy_code][1])
        for q, tree in zip(step["literals"], step["literal_trees"]):
            literal_category.before_symbol(writer, *headers[0])
            literal_codes[tree].write(writer, data[q])
        if step["distance_code"] is not None:
            distance_category.before_symbol(writer, *headers[2])
            code, extra, bits = step["distance_code"]
            distance_codes[step["distance_tree"]].write(writer, code)
            writer.write(extra, bits)
        q = step["start"]
        record = CommandRecord(
            insert_length=command.insert_length,
            copy_length=command.copy_length,
            distance=command.distance if command.copy_length else 0,
            p1=data[q - 1] if q >= 1 else 0,
            p2=data[q - 2] if q >= 2 else 0,
        )
        log.append((record, bytes(data[q:q + command.insert_length])))

    figures = {
        "commands": len(commands),
        "literals": len(literal_classes),
        "literal_trees": literal_trees,
        "command_trees": command_category.count,
        "distance_trees": distance_trees,
        "block_types": tuple(category.count for category in categories),
        "modes": [rfc7932.MODE_NAMES[mode] for mode in modes],
        "lengths": (literal_lengths, command_lengths, distance_lengths),
    }
    return log, ring, figures


# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------

class StreamEncoder:
    """Writes one stream, meta-block by meta-block, with its command log."""

    def __init__(self, window_bits=22):
        self.window_bits = window_bits
        self.writer = BitWriter()
        self.data = bytearray()
        self.ring = list(rfc7932.INITIAL_RING)
        self.meta_blocks = []
        self.matcher = Matcher(window_bits)
        self.closed = False
        self.pending_start = BoundaryRecord(window_bits=window_bits)
        write_window_bits(self.writer, window_bits)

    def boundary(self):
        return BoundaryRecord(
            bit_position=self.writer.position,
            output_position=len(self.data) & 0xFFFFFFFF,
            p1=self.data[-1] if len(self.data) >= 1 else 0,
            p2=self.data[-2] if len(self.data) >= 2 else 0,
            window_bits=self.window_bits,
            window_full=int(len(self.data) >= rfc7932.window_size(self.window_bits)),
            distances=tuple(self.ring),
        )

    def _begin(self, kind):
        if self.closed:
            raise ValueError("stream already ended")
        start = self.pending_start or self.boundary()
        self.pending_start = None
        block = MetaBlockLog(kind, start)
        self.meta_blocks.append(block)
        return block

    def _end(self, block, last):
        if last:
            self.writer.align()
            self.closed = True
        block.end = self.boundary()

    def compressed(self, payload, options=None):
        options = options or MetaBlockOptions()
        block = self._begin("compressed")
        if options.restart_ring:
            self.ring = list(rfc7932.INITIAL_RING)
        start = len(self.data)
        self.data.extend(payload)
        log, self.ring, figures = compressed_meta_block(
            self.writer, self.data, start, len(self.data), self.ring, self.window_bits, options, self.matcher)
        block.commands = log
        block.figures = figures
        self._end(block, options.last)
        return block

    def uncompressed(self, payload, padding=0):
        block = self._begin("uncompressed")
        write_length_header(self.writer, False, len(payload), uncompressed=True)
        self.writer.align(padding)
        p1 = self.data[-1] if self.data else 0
        p2 = self.data[-2] if len(self.data) >= 2 else 0
        self.writer.write_bytes(payload)
        self.data.extend(payload)
        self.matcher.insert_until(self.data, len(self.data))
        block.commands = [(CommandRecord(len(payload), 0, 0, p1, p2), bytes(payload))]
        self._end(block, False)
        return block

    def metadata(self, payload, reserved=0, last=False, byte_count=None):
        """A metadata meta-block. A byte count gives MSKIPBYTES, which may
        leave a top MSKIPLEN byte of zero (a reserved encoding)."""
        block = self._begin("metadata")
        self.writer.write(int(last), 1)
        if last:
            self.writer.write(0, 1)
        self.writer.write(3, 2)
        self.writer.write(reserved, 1)
        if payload:
            value = len(payload) - 1
            if byte_count is None:
                byte_count = max(1, (value.bit_length() + 7) // 8)
            self.writer.write(byte_count, 2)
            self.writer.write(value, 8 * byte_count)
        else:
            self.writer.write(0, 2)
        self.writer.align()
        self.writer.write_bytes(payload)
        self._end(block, last)
        return block

    def empty_last(self):
        block = self._begin("empty")
        self.writer.write(1, 1)
        self.writer.write(1, 1)
        self._end(block, True)
        return block

    def stream(self):
        return self.writer.getvalue()

    def log(self):
        """Log bytes of the whole stream and the log line of each meta-block's
        start record. The end record of one meta-block is the start record
        of the next."""
        lines = []
        offsets = []
        for block in self.meta_blocks:
            offsets.append(len(lines))
            lines.append(block.start.pack())
            entries = log_entries(block.commands)
            if len(entries) & 1:
                entries.append(bytes(ENTRY_BYTES))
            for index in range(0, len(entries), 2):
                lines.append(entries[index] + entries[index + 1])
        lines.append(self.meta_blocks[-1].end.pack())
        return b"".join(lines), offsets


def command_entry_lines(block):
    """Log line and entry half of each command record of a meta-block,
    counted from its start record."""
    places = []
    entry = 2
    for record, literals in block.commands:
        places.append((entry // 2, entry & 1))
        entry += 1 + (len(literals) + ENTRY_BYTES - 1) // ENTRY_BYTES
    return places, (entry + 1) // 2

