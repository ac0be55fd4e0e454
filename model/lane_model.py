# -----------------------------------------------------------------------------
# lane_model.py : reference model of one verifier lane
# -----------------------------------------------------------------------------
"""Reference model of one decode lane of brotli_verifier.

The model takes the job buffer and one descriptor, decodes the meta-block as
the interface specification restricts it, compares every decoded command and
literal with the command log, and returns the verdict that the lane must give.
It also estimates the lane's cycles, and reports the long-code list need of
the meta-block, its spilled trees and their reloads.

Rules that the RTL must share with the model:

* Faults are ordered by the point of the decode at which they arise, and the
  first one is reported. A command's record is examined when that command
  begins, after the meta-block header and all tables. Within one decoded
  value, a decoder fault is reported ahead of its comparison with the log.
* The command field counts the commands completed before the fault.
* The lane's limits are checked as each count is read. NBLTYPESL or
  NBLTYPESD above four gives reason 4 of not verifiable, NBLTYPESI above four
  reason 2 (its trees), NTREESL above eight reason 1 and NTREESD above four
  reason 3.
* A short distance code that gives a distance of zero or less is malformed
  with reason 5, like a distance beyond the window and the dictionary.
* A boundary record is checked for its type first. The end record is then
  checked for its state (mismatch 6) before its bit position (mismatch 7).
* The end record's p1 and p2 are compared only when the lane knows the last
  two output bytes: when the meta-block has no command or its last command
  ends after its literals. After a copy they are taken on trust.
* The end position of a meta-block with ISLAST set is the end of the stream,
  after the padding to the next byte.
* The largest backward distance is the window size when the start record's
  window_full is set, and otherwise the lesser of the window size and the
  output so far. The end record's window_full is 1 when the start record's
  is, or when the start record's output_position plus the meta-block's
  length is at least the window size.
* The position of a verdict is the output position at which the lane
  stopped: the start record's output_position plus the output of every
  literal and copy that matched the log, a dictionary word at the length of
  its transformed word. Once the end record is read it is the end position.
* Long-code list: trees are allocated in stream order (literal, then
  insert-and-copy, then distance trees), each if its rows fit in what is
  left of the 212 rows. Otherwise it is spilled and takes none, and later
  trees are still placed when they fit. A tree's rows are counted by
  list_rows. A tree with more long codes than six times the rows left is
  spilled before its fill, and any other tree that does not fit is filled
  twice, the second time as spilled.
* A long code of a spilled tree is decoded canonically from the tree's code
  lengths, which are reloaded from its description in the stream unless
  they are held. Two places hold two literal trees, or one insert-and-copy
  or distance tree in both. A literal tree takes a place without a literal
  tree, place 0 first, and otherwise the place used less recently. Nothing
  is held at the first symbol of a meta-block.
* A spill changes no verdict field, so long codes never make a meta-block
  not verifiable, and reason 5 of outcome 2 is not produced.
"""
import argparse
import sys
from dataclasses import dataclass, field

import rfc7932
from bit_stream import BitReader, reverse_bits
from job_buffer import (
    ENTRY_BYTES, LINE_BYTES, OUTCOME_MALFORMED, OUTCOME_MISMATCH,
    OUTCOME_NOT_VERIFIABLE, OUTCOME_PASS, RECORD_BOUNDARY, RECORD_COMMAND, BoundaryRecord,
    CommandRecord, JobBuffer, pack_verdict, read_desc, unpack_descriptor, unpack_verdict,
)
from prefix_code import PrefixCode, canonical_codes

# ---------------------------------------------------------------------------
# Lane limits
# ---------------------------------------------------------------------------

MAX_LITERAL_TREES = 8
MAX_COMMAND_TREES = 4
MAX_DISTANCE_TREES = 4
MAX_BLOCK_TYPES = 4
LONG_CODE_ROWS = 212
PURE_ENTRIES_PER_ROW = 6
MIXED_ENTRIES_PER_ROW = 4
FIRST_LEVEL_BITS = 8

# ---------------------------------------------------------------------------
# Cycle estimate
# ---------------------------------------------------------------------------

# Command records are fetched ahead of their commands and cost no cycles.
# Table descriptions decode one symbol or field per cycle, and an
# uncompressed byte takes one cycle.

CYCLES_PER_SYMBOL = 2
CYCLES_PER_LONG_CODE = 2
CYCLES_PER_FILL = 512
CYCLES_PER_BLOCK_SWITCH = 4
CYCLES_PER_BOUNDARY_RECORD = 8
WINDOW_SHIFT_LIMIT = 56

# Spill costs are estimates. A reload waits for two round trips to the job
# buffer, for the description and for the return, and decodes the
# description at one field or symbol a cycle. A scan reads one code-length
# row a cycle.
CYCLES_PER_RELOAD = 250
CYCLES_PER_SCAN = 4
LENGTHS_PER_ROW = 16
LINE_BITS = 8 * LINE_BYTES

# ---------------------------------------------------------------------------
# Reason codes
# ---------------------------------------------------------------------------

MISMATCH_INSERT = (OUTCOME_MISMATCH, 1)
MISMATCH_COPY = (OUTCOME_MISMATCH, 2)
MISMATCH_DISTANCE = (OUTCOME_MISMATCH, 3)
MISMATCH_LITERAL = (OUTCOME_MISMATCH, 4)
MISMATCH_CONTEXT = (OUTCOME_MISMATCH, 5)
MISMATCH_END_STATE = (OUTCOME_MISMATCH, 6)
MISMATCH_END_POSITION = (OUTCOME_MISMATCH, 7)
MISMATCH_START = (OUTCOME_MISMATCH, 8)
MISMATCH_RECORD_TYPE = (OUTCOME_MISMATCH, 9)
LIMIT_LITERAL_TREES = (OUTCOME_NOT_VERIFIABLE, 1)
LIMIT_COMMAND_TREES = (OUTCOME_NOT_VERIFIABLE, 2)
LIMIT_DISTANCE_TREES = (OUTCOME_NOT_VERIFIABLE, 3)
LIMIT_BLOCK_TYPES = (OUTCOME_NOT_VERIFIABLE, 4)
BAD_PREFIX_CODE = (OUTCOME_MALFORMED, 1)
BAD_SIMPLE_CODE = (OUTCOME_MALFORMED, 2)
BAD_CONTEXT_MAP = (OUTCOME_MALFORMED, 3)
BAD_RESERVED = (OUTCOME_MALFORMED, 4)
BAD_DISTANCE = (OUTCOME_MALFORMED, 5)
BAD_LENGTH = (OUTCOME_MALFORMED, 6)
BAD_PADDING = (OUTCOME_MALFORMED, 7)

REASON_NAMES = {
    (OUTCOME_PASS, 0): "pass",
    MISMATCH_INSERT: "mismatch, insert length",
    MISMATCH_COPY: "mismatch, copy length",
    MISMATCH_DISTANCE: "mismatch, distance",
    MISMATCH_LITERAL: "mismatch, literal",
    MISMATCH_CONTEXT: "mismatch, first context bytes",
    MISMATCH_END_STATE: "mismatch, end record",
    MISMATCH_END_POSITION: "mismatch, end bit position",
    MISMATCH_START: "mismatch, stream start record",
    MISMATCH_RECORD_TYPE: "mismatch, record type",
    LIMIT_LITERAL_TREES: "not verifiable, literal trees",
    LIMIT_COMMAND_TREES: "not verifiable, insert-and-copy trees",
    LIMIT_DISTANCE_TREES: "not verifiable, distance trees",
    LIMIT_BLOCK_TYPES: "not verifiable, block types",
    BAD_PREFIX_CODE: "malformed, prefix code",
    BAD_SIMPLE_CODE: "malformed, simple prefix code",
    BAD_CONTEXT_MAP: "malformed, context map",
    BAD_RESERVED: "malformed, reserved field",
    BAD_DISTANCE: "malformed, distance",
    BAD_LENGTH: "malformed, command past meta-block length",
    BAD_PADDING: "malformed, padding",
}


class Fault(Exception):
    def __init__(self, code, detail=""):
        super().__init__(f"{REASON_NAMES[code]}: {detail}")
        self.code = code
        self.detail = detail


@dataclass
class Statistics:
    """Per meta-block figures besides the verdict."""

    kind: str = ""
    length: int = 0
    literals: int = 0
    commands_symbols: int = 0
    distance_symbols: int = 0
    long_codes: int = 0
    stalls: int = 0
    block_switches: int = 0
    header_symbols: int = 0
    trees: int = 0
    refills: int = 0
    long_code_rows: int = 0
    list_need: int = 0
    long_code_trees: list = field(default_factory=list)
    spilled_trees: list = field(default_factory=list)
    spilled_long_codes: int = 0
    reloads: int = 0
    reread_lines: int = 0
    spill_cycles: int = 0
    uncompressed_bytes: int = 0
    skipped_bytes: int = 0

    @property
    def symbols(self):
        return self.literals + self.commands_symbols + self.distance_symbols

    def cycles(self):
        """Lane cycles by the throughput budget of the implementation plan."""
        decoded = self.literals + self.commands_symbols + self.distance_symbols - self.uncompressed_bytes
        return (
            CYCLES_PER_BOUNDARY_RECORD * 2
            + self.header_symbols
            + CYCLES_PER_FILL * (self.trees + self.refills)
            + CYCLES_PER_SYMBOL * decoded
            + CYCLES_PER_LONG_CODE * self.long_codes
            + self.stalls
            + CYCLES_PER_BLOCK_SWITCH * self.block_switches
            + self.uncompressed_bytes
            + (self.skipped_bytes + 7) // 8
            + self.spill_cycles
        )


@dataclass
class LaneResult:
    outcome: int
    reason: int
    command: int
    detail: str
    statistics: Statistics
    final_state: tuple = None
    position: int = 0

    def verdict(self, tag, lane=0):
        return pack_verdict(tag, self.outcome, self.reason, self.command, lane)

    @property
    def name(self):
        return REASON_NAMES[(self.outcome, self.reason)]


# ---------------------------------------------------------------------------
# Log reader
# ---------------------------------------------------------------------------

class LogReader:
    def __init__(self, memory, log_base):
        self.memory = memory
        self.base = log_base
        self.entry = 0

    def _bytes(self, entry, count):
        start = (self.base * LINE_BYTES + entry * ENTRY_BYTES) % len(self.memory)
        return bytes(self.memory[start:start + count])

    def boundary(self):
        if self.entry & 1:
            self.entry += 1
        record = BoundaryRecord.unpack(self._bytes(self.entry, LINE_BYTES))
        self.entry += 2
        return record

    def command(self):
        record = CommandRecord.unpack(self._bytes(self.entry, ENTRY_BYTES))
        self.literal_entry = self.entry + 1
        return record

    def literal(self, index):
        entry = self.literal_entry + index // ENTRY_BYTES
        return self._bytes(entry, ENTRY_BYTES)[index % ENTRY_BYTES]

    def finish_command(self, insert_length):
        self.entry = self.literal_entry + (insert_length + ENTRY_BYTES - 1) // ENTRY_BYTES


# ---------------------------------------------------------------------------
# Stream decoding
# ---------------------------------------------------------------------------

class BlockCategory:
    def __init__(self, types):
        self.types = types
        self.type_code = None
        self.count_code = None
        self.count = 1 << 30
        self.current = 0
        self.previous = 1

    def read_count(self, reader):
        symbol, _ = self.count_code.decode(reader)
        offset, bits = rfc7932.BLOCK_COUNT[symbol]
        return offset + reader.read(bits)

    def next_symbol(self, reader, statistics):
        if self.types >= 2 and self.count == 0:
            symbol, _ = self.type_code.decode(reader)
            if symbol == 0:
                block_type = self.previous
            elif symbol == 1:
                block_type = (self.current + 1) % self.types
            else:
                block_type = symbol - 2
            self.previous = self.current
            self.current = block_type
            self.count = self.read_count(reader)
            statistics.block_switches += 1
        self.count -= 1
        return self.current


class Tree:
    """A data tree of the meta-block and where its description lies."""

    def __init__(self, category, index, alphabet, code, start, end):
        self.category = category
        self.index = index
        self.alphabet = alphabet
        self.code = code
        self.start = start
        self.end = end
        self.spilled = False

    @property
    def name(self):
        return f"{self.category} tree {self.index}"

    def lines(self):
        return (self.end - 1) // LINE_BITS - self.start // LINE_BITS + 1


def list_rows(lengths):
    """Rows of the long-code list that a tree takes, as the fill writes them.
    Codes are taken in canonical order, 8-bit prefix by prefix. The symbols
    of a pure prefix (one length) go on in rows of six. A mixed prefix
    (several lengths) closes the open row and takes a table of its own of
    2^(longest - 8) entries, four a row."""
    codes = canonical_codes(lengths)
    prefixes = {}
    for symbol, length in enumerate(lengths):
        if length > FIRST_LEVEL_BITS:
            prefixes.setdefault(codes[symbol] >> (length - FIRST_LEVEL_BITS), []).append(length)
    rows = 0
    column = 0
    for prefix in sorted(prefixes):
        prefix_lengths = prefixes[prefix]
        if len(set(prefix_lengths)) == 1:
            column += len(prefix_lengths)
            rows += column // PURE_ENTRIES_PER_ROW
            column %= PURE_ENTRIES_PER_ROW
        else:
            rows += column != 0
            column = 0
            rows += (1 << (max(prefix_lengths) - FIRST_LEVEL_BITS)) // MIXED_ENTRIES_PER_ROW
    return rows + (column != 0)


def canonical_symbol(lengths, bits):
    """Symbol and length of the code longer than 8 bits at the start of bits
    (first stream bit in bit 0), found from the per-length counts and a scan
    of the lengths in symbol order, as the lane finds it."""
    counts = [0] * 16
    for length in lengths:
        if length:
            counts[length] += 1
    code = 0
    first = [0] * 16
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        first[length] = code
    for length in range(FIRST_LEVEL_BITS + 1, 16):
        value = reverse_bits(bits & ((1 << length) - 1), length)
        rank = value - first[length]
        if 0 <= rank < counts[length]:
            for symbol, symbol_length in enumerate(lengths):
                if symbol_length == length:
                    if rank == 0:
                        return symbol, length
                    rank -= 1
    raise ValueError("no long code at this position")


class Lane:
    max_block_types = MAX_BLOCK_TYPES
    max_literal_trees = MAX_LITERAL_TREES
    max_command_trees = MAX_COMMAND_TREES
    max_distance_trees = MAX_DISTANCE_TREES
    long_code_rows = LONG_CODE_ROWS

    def __init__(self, memory, descriptor, events=None):
        self.events = events
        self.memory = memory
        self.tag, self.stream_start, self.stream_base, self.log_base = unpack_descriptor(descriptor)
        self.statistics = Statistics()
        self.commands = 0
        self.output = 0
        self.position = 0
        self.matched = 0
        self.log = LogReader(memory, self.log_base)
        self.places = [None, None]
        self.last_place = 0

    # ---- fields ------------------------------------------------------------

    def header_bits(self, count):
        self.statistics.header_symbols += 1
        return self.reader.read(count)

    def check_padding(self):
        bits = (-self.reader.position) & 7
        if self.reader.read(bits):
            raise Fault(BAD_PADDING, f"non-zero padding at bit {self.stream_bit()}")

    def stream_bit(self):
        return self.reader.position - self.stream_base * LINE_BYTES * 8

    def read_window_bits(self):
        if self.header_bits(1) == 0:
            return 16
        value = self.header_bits(3)
        if value:
            return 17 + value
        value = self.header_bits(3)
        if value == 1:
            raise Fault(BAD_RESERVED, "WBITS code 0010001")
        return 8 + value if value else 17

    def read_count_byte(self):
        if self.header_bits(1) == 0:
            return 0
        bits = self.header_bits(3)
        if bits == 0:
            return 1
        return (1 << bits) + self.header_bits(bits)

    # ---- prefix codes ------------------------------------------------------

    def read_prefix_code(self, alphabet, what):
        reader = self.reader
        statistics = self.statistics
        kind = self.header_bits(2)
        if kind == 1:
            count = self.header_bits(2) + 1
            bits = (alphabet - 1).bit_length()
            symbols = [self.header_bits(bits) for _ in range(count)]
            for symbol in symbols:
                if symbol >= alphabet:
                    raise Fault(BAD_SIMPLE_CODE, f"{what}: symbol {symbol} of {alphabet}")
            if len(set(symbols)) != count:
                raise Fault(BAD_SIMPLE_CODE, f"{what}: repeated symbol in {symbols}")
            if count == 1:
                return PrefixCode([0] * alphabet, single=symbols[0])
            shape = {2: [1, 1], 3: [1, 2, 2], 4: [2, 2, 2, 2]}[count]
            if count == 4 and self.header_bits(1):
                shape = [1, 2, 3, 3]
            lengths = [0] * alphabet
            for symbol, length in zip(symbols, shape):
                lengths[symbol] = length
            return PrefixCode(lengths)

        code_length_lengths = [0] * 18
        space = 32
        used = 0
        for index in range(kind, 18):
            value, bits = rfc7932.CODE_LENGTH_LENGTH_TABLE[reader.peek(4)]
            reader.skip(bits)
            statistics.header_symbols += 1
            code_length_lengths[rfc7932.CODE_LENGTH_ORDER[index]] = value
            if value:
                space -= 32 >> value
                used += 1
                if space <= 0:
                    break
        if not (used == 1 or space == 0):
            raise Fault(BAD_PREFIX_CODE, f"{what}: code-length code not complete")
        if used == 1:
            code_length_code = PrefixCode(None, single=next(
                symbol for symbol, value in enumerate(code_length_lengths) if value))
        else:
            code_length_code = PrefixCode(code_length_lengths)

        lengths = [0] * alphabet
        symbol = 0
        previous = rfc7932.INITIAL_REPEATED_LENGTH
        repeat = 0
        repeat_length = 0
        space = 1 << 15
        while symbol < alphabet and space > 0:
            code, _ = code_length_code.decode(reader)
            statistics.header_symbols += 1
            if code < rfc7932.REPEAT_PREVIOUS:
                repeat = 0
                lengths[symbol] = code
                symbol += 1
                if code:
                    previous = code
                    space -= (1 << 15) >> code
                continue
            if code == rfc7932.REPEAT_PREVIOUS:
                extra_bits, new_length = 2, previous
            else:
                extra_bits, new_length = 3, 0
            if repeat_length != new_length:
                repeat = 0
                repeat_length = new_length
            old_repeat = repeat
            if repeat > 0:
                repeat = (repeat - 2) << extra_bits
            repeat += reader.read(extra_bits) + 3
            delta = repeat - old_repeat
            if symbol + delta > alphabet:
                raise Fault(BAD_PREFIX_CODE, f"{what}: repeat past the alphabet")
            for index in range(symbol, symbol + delta):
                lengths[index] = new_length
            symbol += delta
            if new_length:
                space -= delta * ((1 << 15) >> new_length)
        if space != 0:
            state = "over-subscribed" if space < 0 else "incomplete"
            raise Fault(BAD_PREFIX_CODE, f"{what}: {state} code")
        return PrefixCode(lengths)

    def read_data_tree(self, alphabet, category, index):
        start = self.reader.position
        code = self.read_prefix_code(alphabet, f"{category} tree {index}")
        tree = Tree(category, index, alphabet, code, start, self.reader.position)
        statistics = self.statistics
        statistics.trees += 1
        long_symbols = code.long_symbols(FIRST_LEVEL_BITS) if code.width else 0
        if long_symbols:
            rows = list_rows(code.lengths)
            left = self.long_code_rows - statistics.long_code_rows
            statistics.list_need += rows
            statistics.long_code_trees.append((tree.name, long_symbols, rows))
            if rows <= left:
                statistics.long_code_rows += rows
            else:
                tree.spilled = True
                statistics.spilled_trees.append(tree.name)
                statistics.refills += long_symbols <= PURE_ENTRIES_PER_ROW * left
        return tree

    # ---- spilled trees -----------------------------------------------------

    def decode(self, tree, reader):
        """Symbol and code length of the next code of a data tree."""
        code = tree.code
        if not tree.spilled or code.width <= FIRST_LEVEL_BITS:
            return code.decode(reader)
        if code.table[reader.peek(code.width)][1] <= FIRST_LEVEL_BITS:
            return code.decode(reader)
        lengths = self.load(tree)
        symbol, length = canonical_symbol(lengths, reader.peek(15))
        self.event("long code", tree.name, self.commands, reader.position, symbol, length)
        reader.skip(length)
        self.statistics.spilled_long_codes += 1
        self.statistics.spill_cycles += CYCLES_PER_SCAN + -(-tree.alphabet // LENGTHS_PER_ROW)
        return symbol, length

    def load(self, tree):
        """Code lengths of a spilled tree from its place, reloaded from the
        description in the stream when no place holds it."""
        for place, held in enumerate(self.places):
            if held is not None and held[0] is tree:
                self.last_place = place
                return held[1]

        saved_reader, saved_statistics = self.reader, self.statistics
        self.reader = BitReader(self.memory, tree.start)
        self.statistics = Statistics()
        try:
            code = self.read_prefix_code(tree.alphabet, tree.name)
        finally:
            decode_cycles = self.statistics.header_symbols
            end = self.reader.position
            self.reader, self.statistics = saved_reader, saved_statistics
        if end != tree.end or code.lengths != tree.code.lengths:
            raise AssertionError(f"{tree.name}: the description reads differently on reload")

        held = (tree, code.lengths)
        if tree.category != "literal":
            self.places = [held, held]
            place = 0
        else:
            if any(other is not None and other[0].category != "literal" for other in self.places):
                self.places = [None, None]
            empty = [place for place, other in enumerate(self.places) if other is None]
            place = empty[0] if empty else 1 - self.last_place
            self.places[place] = held
        self.last_place = place

        statistics = self.statistics
        statistics.reloads += 1
        statistics.reread_lines += tree.lines()
        statistics.spill_cycles += CYCLES_PER_RELOAD + decode_cycles
        self.event("reload", tree.name, place, tree.start, tree.lines())
        return code.lengths

    def read_context_map(self, size, trees, what):
        reader = self.reader
        run_max = self.header_bits(4) + 1 if self.header_bits(1) else 0
        code = self.read_prefix_code(trees + run_max, what)
        values = [0] * size
        index = 0
        while index < size:
            symbol, _ = code.decode(reader)
            self.statistics.header_symbols += 1
            if symbol == 0:
                index += 1
            elif symbol <= run_max:
                run = (1 << symbol) + reader.read(symbol)
                if index + run > size:
                    raise Fault(BAD_CONTEXT_MAP, f"{what}: run of {run} past entry {size}")
                index += run
            else:
                values[index] = symbol - run_max
                index += 1
        if self.header_bits(1):
            order = list(range(256))
            for index, value in enumerate(values):
                symbol = order.pop(value)
                order.insert(0, symbol)
                values[index] = symbol
        if max(values) >= trees:
            raise Fault(BAD_CONTEXT_MAP, f"{what}: tree index {max(values)} of {trees}")
        return values

    # ---- log comparison ----------------------------------------------------

    def next_command_record(self):
        record = self.log.command()
        if record.record_type != RECORD_COMMAND:
            raise Fault(MISMATCH_RECORD_TYPE, f"type {record.record_type:#04x} for command {self.commands}")
        if self.commands == 0 and (record.p1, record.p2) != (self.start.p1, self.start.p2):
            raise Fault(MISMATCH_CONTEXT, f"({record.p1}, {record.p2}) against the start record "
                                          f"({self.start.p1}, {self.start.p2})")
        return record

    def stop_position(self):
        return (self.start.output_position + self.matched) & 0xFFFFFFFF

    def event(self, *fields):
        if self.events is not None:
            self.events.append(fields)

    def compare_lengths(self, record, insert_length, copy_length):
        self.event("lengths", self.commands, insert_length, copy_length)
        if record.insert_length != insert_length:
            raise Fault(MISMATCH_INSERT, f"decoded {insert_length}, log {record.insert_length}")
        if record.copy_length != copy_length:
            raise Fault(MISMATCH_COPY, f"decoded {copy_length}, log {record.copy_length}")

    def compare_distance(self, record, distance, copy_length, dictionary):
        self.event("distance", self.commands, distance, "dictionary" if dictionary else "backward")
        if record.distance != distance:
            raise Fault(MISMATCH_DISTANCE, f"decoded {distance}, log {record.distance}")

    def compare_literal(self, index, literal):
        self.event("literal", self.commands, index, literal)
        expected = self.log.literal(index)
        if expected != literal:
            raise Fault(MISMATCH_LITERAL, f"literal {index}: decoded {literal:#04x}, log {expected:#04x}")
        self.matched += 1

    # ---- meta-blocks -------------------------------------------------------

    def run(self):
        self.start = self.log.boundary()
        if self.start.record_type != RECORD_BOUNDARY:
            raise Fault(MISMATCH_RECORD_TYPE, f"start record type {self.start.record_type:#04x}")
        self.reader = BitReader(self.memory, self.stream_base * LINE_BYTES * 8 + self.start.bit_position)
        self.p1, self.p2 = self.start.p1, self.start.p2
        self.context_known = True
        self.ring = list(self.start.distances)

        if self.stream_start:
            window_bits = self.read_window_bits()
            initial = BoundaryRecord(window_bits=window_bits)
            if self.start.state() != initial.state() or self.start.bit_position != 0:
                raise Fault(MISMATCH_START, "start record is not the initial state")
        else:
            window_bits = self.start.window_bits
        self.window_bits = window_bits

        last = self.header_bits(1)
        self.last = last
        if last and self.header_bits(1):
            self.statistics.kind = "empty"
        else:
            self.meta_block(last)
        if last:
            self.check_padding()
        self.end()

    def meta_block(self, last):
        statistics = self.statistics
        nibbles_code = self.header_bits(2)
        if nibbles_code == 3:
            statistics.kind = "metadata"
            if self.header_bits(1):
                raise Fault(BAD_RESERVED, "metadata reserved bit")
            byte_count = self.header_bits(2)
            skip = 0
            for index in range(byte_count):
                value = self.header_bits(8)
                if index + 1 == byte_count and byte_count > 1 and value == 0:
                    raise Fault(BAD_RESERVED, "last MSKIPLEN byte is zero")
                skip |= value << (8 * index)
            if byte_count:
                skip += 1
            self.check_padding()
            self.reader.skip(8 * skip)
            statistics.skipped_bytes = skip
            return

        nibbles = 4 + nibbles_code
        length = 0
        for index in range(nibbles):
            value = self.header_bits(4)
            if index + 1 == nibbles and nibbles > 4 and value == 0:
                raise Fault(BAD_RESERVED, "last MLEN nibble is zero")
            length |= value << (4 * index)
        length += 1
        self.length = length
        statistics.length = length
        uncompressed = 0 if last else self.header_bits(1)
        if uncompressed:
            statistics.kind = "uncompressed"
            self.check_padding()
            record = self.next_command_record()
            self.compare_lengths(record, length, 0)
            for index in range(length):
                literal = self.reader.read(8)
                self.compare_literal(index, literal)
                self.p2, self.p1 = self.p1, literal
            statistics.literals += length
            statistics.uncompressed_bytes = length
            self.log.finish_command(length)
            self.output = length
            self.commands = 1
            return
        statistics.kind = "compressed"
        self.compressed()

    def compressed(self):
        statistics = self.statistics
        reader = self.reader
        categories = []
        limits = [
            (self.max_block_types, LIMIT_BLOCK_TYPES),
            (self.max_command_trees, LIMIT_COMMAND_TREES),
            (self.max_block_types, LIMIT_BLOCK_TYPES),
        ]
        for (limit, code), name in zip(limits, ("literal", "insert-and-copy", "distance")):
            types = self.read_count_byte() + 1
            if types > limit:
                raise Fault(code, f"{types} {name} block types")
            category = BlockCategory(types)
            if types >= 2:
                category.type_code = self.read_prefix_code(types + 2, f"{name} block-type code")
                category.count_code = self.read_prefix_code(rfc7932.BLOCK_COUNT_ALPHABET,
                                                            f"{name} block-count code")
                category.count = category.read_count(reader)
                statistics.header_symbols += 1
            categories.append(category)
        literal_blocks, command_blocks, distance_blocks = categories

        npostfix = self.header_bits(2)
        ndirect = self.header_bits(4) << npostfix
        modes = [self.header_bits(2) for _ in range(literal_blocks.types)]

        literal_trees = self.read_count_byte() + 1
        if literal_trees > self.max_literal_trees:
            raise Fault(LIMIT_LITERAL_TREES, f"{literal_trees} literal trees")
        literal_map = [0] * (64 * literal_blocks.types)
        if literal_trees >= 2:
            literal_map = self.read_context_map(64 * literal_blocks.types, literal_trees, "literal context map")
        distance_trees = self.read_count_byte() + 1
        if distance_trees > self.max_distance_trees:
            raise Fault(LIMIT_DISTANCE_TREES, f"{distance_trees} distance trees")
        distance_map = [0] * (4 * distance_blocks.types)
        if distance_trees >= 2:
            distance_map = self.read_context_map(4 * distance_blocks.types, distance_trees, "distance context map")

        literal_codes = [self.read_data_tree(rfc7932.LITERAL_ALPHABET, "literal", index)
                         for index in range(literal_trees)]
        command_codes = [self.read_data_tree(rfc7932.COMMAND_ALPHABET, "insert-and-copy", index)
                         for index in range(command_blocks.types)]
        distance_alphabet = rfc7932.distance_alphabet(npostfix, ndirect)
        distance_codes = [self.read_data_tree(distance_alphabet, "distance", index)
                          for index in range(distance_trees)]

        length = self.length
        self.position = 0
        window = rfc7932.window_size(self.window_bits)
        while self.position < length:
            record = self.next_command_record()
            self.p1, self.p2 = record.p1, record.p2

            block_type = command_blocks.next_symbol(reader, statistics)
            command, code_length = self.decode(command_codes[block_type], reader)
            statistics.commands_symbols += 1
            statistics.long_codes += code_length > FIRST_LEVEL_BITS
            insert_code, copy_code, implicit = rfc7932.split_command(command)
            insert_offset, insert_bits = rfc7932.INSERT_LENGTH[insert_code]
            copy_offset, copy_bits = rfc7932.COPY_LENGTH[copy_code]
            insert_length = insert_offset + reader.read(insert_bits)
            copy_length = copy_offset + reader.read(copy_bits)
            if code_length + insert_bits + copy_bits > WINDOW_SHIFT_LIMIT:
                statistics.stalls += 1

            if self.position + insert_length > length:
                raise Fault(BAD_LENGTH, f"insert of {insert_length} at {self.position} of {length}")
            ends = self.position + insert_length == length
            self.compare_lengths(record, insert_length, 0 if ends else copy_length)

            for index in range(insert_length):
                block_type = literal_blocks.next_symbol(reader, statistics)
                context = rfc7932.literal_context(modes[block_type], self.p1, self.p2)
                tree = literal_map[64 * block_type + context]
                literal, code_length = self.decode(literal_codes[tree], reader)
                statistics.literals += 1
                statistics.long_codes += code_length > FIRST_LEVEL_BITS
                self.compare_literal(index, literal)
                self.p2, self.p1 = self.p1, literal
            self.log.finish_command(insert_length)
            self.position += insert_length
            if ends:
                self.commands += 1
                self.context_known = True
                break

            if implicit:
                distance_code = 0
            else:
                block_type = distance_blocks.next_symbol(reader, statistics)
                tree = distance_map[4 * block_type + rfc7932.distance_context(copy_length)]
                distance_code, code_length = self.decode(distance_codes[tree], reader)
                statistics.distance_symbols += 1
                statistics.long_codes += code_length > FIRST_LEVEL_BITS
            if distance_code < 16:
                slot, delta = rfc7932.SHORT_DISTANCE[distance_code]
                distance = self.ring[slot] + delta
            elif distance_code < 16 + ndirect:
                distance = distance_code - 15
            else:
                extra_bits = rfc7932.distance_extra_bits(distance_code, npostfix, ndirect)
                distance = rfc7932.long_distance(distance_code, reader.read(extra_bits), npostfix, ndirect)
            if distance <= 0:
                raise Fault(BAD_DISTANCE, f"distance code {distance_code} gives {distance}")
            if self.start.window_full:
                reach = window
            else:
                reach = min(self.start.output_position + self.position, window)
            dictionary = distance > reach
            if dictionary:
                if not rfc7932.MIN_WORD_LENGTH <= copy_length <= rfc7932.MAX_WORD_LENGTH:
                    raise Fault(BAD_DISTANCE, f"dictionary word of length {copy_length}")
                word = distance - reach - 1
                transform = word >> rfc7932.DICTIONARY_INDEX_BITS[copy_length]
                if transform >= rfc7932.TRANSFORM_COUNT:
                    raise Fault(BAD_DISTANCE, f"distance {distance} past the dictionary (transform {transform})")
                output_length = rfc7932.transformed_length(copy_length, transform)
            else:
                output_length = copy_length
            self.compare_distance(record, distance, copy_length, dictionary)
            if self.position + output_length > length:
                raise Fault(BAD_LENGTH, f"copy of {output_length} at {self.position} of {length}")
            if distance_code != 0 and not dictionary:
                self.ring = [distance] + self.ring[:3]
            self.position += output_length
            self.matched += output_length
            self.commands += 1
            self.context_known = False
        self.output = length

    def end(self):
        self.matched = self.output
        end = self.log.boundary()
        if end.record_type != RECORD_BOUNDARY:
            raise Fault(MISMATCH_RECORD_TYPE, f"end record type {end.record_type:#04x}")
        output = self.start.output_position + self.output
        final = BoundaryRecord(
            bit_position=self.stream_bit(),
            output_position=output & 0xFFFFFFFF,
            p1=self.p1 if self.context_known else end.p1,
            p2=self.p2 if self.context_known else end.p2,
            window_bits=self.window_bits,
            window_full=int(self.start.window_full or output >= rfc7932.window_size(self.window_bits)),
            distances=tuple(self.ring),
        )
        self.final = final
        self.event("end", final.bit_position, final.output_position, final.p1, final.p2,
                   final.window_bits, final.window_full, final.distances,
                   "context known" if self.context_known else "context on trust")
        if end.state() != final.state():
            raise Fault(MISMATCH_END_STATE, f"log {end.state()}, decoded {final.state()}")
        if end.bit_position != final.bit_position:
            raise Fault(MISMATCH_END_POSITION, f"log {end.bit_position}, decoded {final.bit_position}")


def verify(memory, descriptor, events=None, lane_class=Lane):
    """Verdict and figures of the lane for one descriptor. Decoded events are
    appended to events when a list is given."""
    lane = lane_class(memory, descriptor, events)
    try:
        lane.run()
    except Fault as fault:
        outcome, reason = fault.code
        return LaneResult(outcome, reason, lane.commands & 0xFFFF, fault.detail, lane.statistics,
                          position=lane.stop_position())
    final = lane.final
    return LaneResult(OUTCOME_PASS, 0, lane.commands & 0xFFFF, "", lane.statistics, final.state(),
                      lane.stop_position())


# ---------------------------------------------------------------------------
# Case check
# ---------------------------------------------------------------------------

def check_case(prefix, quiet=False, trace=False):
    """Runs the model on every descriptor of a case and compares its verdicts
    with the expected ones under their masks. Returns the number of errors."""
    buffer = JobBuffer.from_mem(prefix + ".mem")
    entries = read_desc(prefix + ".desc")
    if not entries:
        raise ValueError(f"{prefix}.desc holds no descriptor")
    errors = 0
    total_symbols = 0
    total_cycles = 0
    for index, entry in enumerate(entries):
        tag = entry.descriptor >> 58
        events = [] if trace else None
        result = verify(buffer.memory, entry.descriptor, events)
        verdict = result.verdict(tag)
        statistics = result.statistics
        good = (verdict ^ entry.verdict) & entry.mask == 0 and statistics.symbols == entry.symbols
        errors += not good
        total_symbols += statistics.symbols
        total_cycles += statistics.cycles()
        if not quiet or not good:
            fields = unpack_verdict(verdict)
            print(f"{index:3d} tag {tag:2d} {statistics.kind:12s} {result.name:40s} command {fields['command']:5d} "
                  f"position {result.position:10d} symbols {statistics.symbols:6d} cycles {statistics.cycles():7d} "
                  f"list rows {statistics.list_need:3d} spilled {len(statistics.spilled_trees)} "
                  f"reloads {statistics.reloads:4d} {'ok' if good else 'DIFFERS'}")
            for event in events or []:
                print("    " + " ".join(str(value) for value in event))
            if not good:
                print(f"    expected {entry.verdict:08x} mask {entry.mask:08x} symbols {entry.symbols}, "
                      f"model {verdict:08x} symbols {statistics.symbols} {result.detail}")
    if total_cycles:
        print(f"{prefix}: {len(entries)} descriptors, {errors} differ, "
              f"{total_symbols} symbols in {total_cycles} cycles "
              f"({total_symbols / total_cycles:.3f} symbols per cycle)")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Runs the lane model on test cases.")
    parser.add_argument("cases", nargs="+", help="case path without .mem or .desc")
    parser.add_argument("--quiet", action="store_true", help="print only differences and totals")
    parser.add_argument("--trace", action="store_true", help="print the decoded events of each meta-block")
    arguments = parser.parse_args()
    errors = 0
    for prefix in arguments.cases:
        errors += check_case(prefix, arguments.quiet and not arguments.trace, arguments.trace)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
