# -----------------------------------------------------------------------------
# job_buffer.py : job-buffer image, log records, descriptors and verdicts
# -----------------------------------------------------------------------------
from dataclasses import dataclass

import rfc7932

LINE_BYTES = 32
BUFFER_LINES = 65536
ENTRY_BYTES = 16

RECORD_COMMAND = 0x01
RECORD_BOUNDARY = 0x02

OUTCOME_PASS = 0
OUTCOME_MISMATCH = 1
OUTCOME_NOT_VERIFIABLE = 2
OUTCOME_MALFORMED = 3

# Verdict bits 25:24 (lane) never take part in the comparison.
FULL_MASK = 0xFCFFFFFF


@dataclass
class BoundaryRecord:
    bit_position: int = 0
    output_position: int = 0
    p1: int = 0
    p2: int = 0
    window_bits: int = 0
    window_full: int = 0
    distances: tuple = rfc7932.INITIAL_RING
    record_type: int = RECORD_BOUNDARY

    def pack(self):
        value = self.bit_position & 0xFFFFFFFF
        value |= (self.output_position & 0xFFFFFFFF) << 32
        value |= self.p1 << 64
        value |= self.p2 << 72
        value |= self.window_bits << 80
        value |= self.window_full << 85
        for index, distance in enumerate(self.distances):
            value |= (distance & 0xFFFFFFFF) << (96 + 32 * index)
        value |= self.record_type << 248
        return value.to_bytes(LINE_BYTES, "little")

    @classmethod
    def unpack(cls, data):
        value = int.from_bytes(data, "little")
        return cls(
            bit_position=value & 0xFFFFFFFF,
            output_position=(value >> 32) & 0xFFFFFFFF,
            p1=(value >> 64) & 0xFF,
            p2=(value >> 72) & 0xFF,
            window_bits=(value >> 80) & 0x1F,
            window_full=(value >> 85) & 1,
            distances=tuple((value >> (96 + 32 * index)) & 0xFFFFFFFF for index in range(4)),
            record_type=value >> 248,
        )

    def state(self):
        return (self.output_position, self.p1, self.p2, self.window_bits, self.window_full, tuple(self.distances))


@dataclass
class CommandRecord:
    insert_length: int
    copy_length: int
    distance: int
    p1: int
    p2: int
    record_type: int = RECORD_COMMAND

    def pack(self):
        value = self.insert_length
        value |= self.copy_length << 32
        value |= (self.distance & 0xFFFFFFFF) << 64
        value |= self.p1 << 96
        value |= self.p2 << 104
        value |= self.record_type << 120
        return value.to_bytes(ENTRY_BYTES, "little")

    @classmethod
    def unpack(cls, data):
        value = int.from_bytes(data, "little")
        return cls(
            insert_length=value & 0x1FFFFFF,
            copy_length=(value >> 32) & 0x1FFFFFF,
            distance=(value >> 64) & 0xFFFFFFFF,
            p1=(value >> 96) & 0xFF,
            p2=(value >> 104) & 0xFF,
            record_type=value >> 120,
        )


def log_entries(commands):
    """16-byte entries of a meta-block's commands: each record, then its literals."""
    entries = []
    for record, literals in commands:
        entries.append(record.pack())
        for start in range(0, len(literals), ENTRY_BYTES):
            entries.append(bytes(literals[start:start + ENTRY_BYTES]).ljust(ENTRY_BYTES, b"\0"))
    return entries


# ---------------------------------------------------------------------------
# Descriptors and verdicts
# ---------------------------------------------------------------------------

def pack_descriptor(tag, stream_start, stream_base, log_base):
    return (tag << 58) | (int(stream_start) << 57) | (stream_base << 28) | log_base


def unpack_descriptor(descriptor):
    return (
        (descriptor >> 58) & 0x3F,
        (descriptor >> 57) & 1,
        (descriptor >> 28) & 0xFFFFFFF,
        descriptor & 0xFFFFFFF,
    )


def pack_verdict(tag, outcome, reason, command, lane=0):
    return (tag << 26) | (lane << 24) | (outcome << 22) | (reason << 16) | (command & 0xFFFF)


def unpack_verdict(verdict):
    return {
        "tag": (verdict >> 26) & 0x3F,
        "lane": (verdict >> 24) & 3,
        "outcome": (verdict >> 22) & 3,
        "reason": (verdict >> 16) & 0x3F,
        "command": verdict & 0xFFFF,
    }


# ---------------------------------------------------------------------------
# Buffer image
# ---------------------------------------------------------------------------

class JobBuffer:
    """The job buffer as the bench models it: 65,536 lines of 32 bytes."""

    def __init__(self):
        self.memory = bytearray(BUFFER_LINES * LINE_BYTES)
        self.next_line = 0
        self.regions = []

    def reserve(self, byte_count):
        lines = (byte_count + LINE_BYTES - 1) // LINE_BYTES
        line = self.next_line
        if line + lines > BUFFER_LINES:
            raise ValueError("job buffer full")
        self.next_line += lines
        self.regions.append((line, lines))
        return line

    def place(self, data):
        line = self.reserve(len(data))
        self.write(line, data)
        return line

    def write(self, line, data):
        start = line * LINE_BYTES
        self.memory[start:start + len(data)] = data

    def line(self, index):
        start = index * LINE_BYTES
        return bytes(self.memory[start:start + LINE_BYTES])

    def mem_lines(self):
        """$readmemh text: an address line per region, then one word per line."""
        text = []
        for line, lines in self.regions:
            text.append(f"@{line:04X}")
            for index in range(line, line + lines):
                text.append(self.line(index)[::-1].hex().upper())
        return text

    @classmethod
    def from_mem(cls, path):
        buffer = cls()
        address = 0
        with open(path) as handle:
            for raw in handle:
                text = raw.split("//")[0].strip()
                if not text:
                    continue
                if text.startswith("@"):
                    address = int(text[1:], 16)
                    continue
                if len(text) != 2 * LINE_BYTES:
                    raise ValueError(f"{path}: bad word '{text}'")
                buffer.write(address, bytes.fromhex(text)[::-1])
                address += 1
        return buffer


@dataclass
class CaseEntry:
    descriptor: int
    verdict: int
    mask: int
    symbols: int

    def word(self):
        return (self.symbols << 128) | (self.mask << 96) | (self.verdict << 64) | self.descriptor


def read_desc(path):
    entries = []
    with open(path) as handle:
        for raw in handle:
            text = raw.split("//")[0].strip()
            if not text:
                continue
            if len(text) != 40:
                raise ValueError(f"{path}: bad word '{text}'")
            word = int(text, 16)
            if word == 0:
                return entries
            entries.append(CaseEntry(
                descriptor=word & ((1 << 64) - 1),
                verdict=(word >> 64) & 0xFFFFFFFF,
                mask=(word >> 96) & 0xFFFFFFFF,
                symbols=word >> 128,
            ))
    raise ValueError(f"{path}: no terminating zero word")
