# -----------------------------------------------------------------------------
# bit_stream.py : least-significant-bit-first reader and writer
# -----------------------------------------------------------------------------


class BitReader:
    """Reads bits of a byte buffer from an absolute bit position. Bits past the
    end of the buffer read as zero, like unwritten job-buffer lines."""

    def __init__(self, data, position=0):
        self.data = data
        self.position = position

    def peek(self, count):
        byte = self.position >> 3
        chunk = int.from_bytes(self.data[byte:byte + 8], "little")
        return (chunk >> (self.position & 7)) & ((1 << count) - 1)

    def read(self, count):
        if count == 0:
            return 0
        value = self.peek(count)
        self.position += count
        return value

    def skip(self, count):
        self.position += count


class BitWriter:
    def __init__(self):
        self.buffer = bytearray()
        self.accumulator = 0
        self.count = 0

    @property
    def position(self):
        return len(self.buffer) * 8 + self.count

    def write(self, value, count):
        if count == 0:
            return
        if value < 0 or value >> count:
            raise ValueError(f"{value} does not fit in {count} bits")
        self.accumulator |= value << self.count
        self.count += count
        while self.count >= 8:
            self.buffer.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def align(self, fill=0):
        if self.count:
            self.write(fill & ((1 << (8 - self.count)) - 1), 8 - self.count)

    def write_bytes(self, data):
        if self.count:
            raise ValueError("byte write at an unaligned position")
        self.buffer.extend(data)

    def getvalue(self):
        if self.count:
            return bytes(self.buffer) + bytes([self.accumulator])
        return bytes(self.buffer)


def reverse_bits(value, count):
    result = 0
    for _ in range(count):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
