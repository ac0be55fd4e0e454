# -----------------------------------------------------------------------------
# rfc7932.py : code tables of the Brotli compressed data format
# -----------------------------------------------------------------------------
"""Fixed tables of RFC 7932 (Brotli Compressed Data Format).

Only the figures that the lane needs are kept. The static dictionary itself
is not, because the lane checks a dictionary reference by its length, word
index and transform alone. The transform table keeps only the effect of each
transform on the output length (RFC 7932, Appendix B).
"""

# ---------------------------------------------------------------------------
# Insert-and-copy lengths (section 5)
# ---------------------------------------------------------------------------

# (offset, extra bits) for each insert length code
INSERT_LENGTH = [
    (0, 0),    (1, 0),    (2, 0),    (3, 0),    (4, 0),     (5, 0),
    (6, 1),    (8, 1),    (10, 2),   (14, 2),   (18, 3),    (26, 3),
    (34, 4),   (50, 4),   (66, 5),   (98, 5),   (130, 6),   (194, 7),
    (322, 8),  (578, 9),  (1090, 10), (2114, 12), (6210, 14), (22594, 24),
]

# (offset, extra bits) for each copy length code
COPY_LENGTH = [
    (2, 0),    (3, 0),    (4, 0),    (5, 0),    (6, 0),     (7, 0),
    (8, 0),    (9, 0),    (10, 1),   (12, 1),   (14, 2),    (18, 2),
    (22, 3),   (30, 3),   (38, 4),   (54, 4),   (70, 5),    (102, 5),
    (134, 6),  (198, 7),  (326, 8),  (582, 9),  (1094, 10), (2118, 24),
]

# (insert code bits 4:3, copy code bits 4:3) for command codes 128 to 703, by code >> 6
COMMAND_CELLS = [None, None, (0, 0), (0, 1), (1, 0), (1, 1), (0, 2), (2, 0), (1, 2), (2, 1), (2, 2)]
COMMAND_BASE = {cell: index << 6 for index, cell in enumerate(COMMAND_CELLS) if cell is not None}

COMMAND_ALPHABET = 704
LITERAL_ALPHABET = 256
BLOCK_COUNT_ALPHABET = 26


def length_code(table, length):
    """Largest code whose offset does not exceed length."""
    for code in range(len(table) - 1, -1, -1):
        if table[code][0] <= length:
            return code
    raise ValueError(f"length {length} below the table")


def split_command(command):
    """Insert code, copy code and implicit-distance flag of a command code."""
    if command < 128:
        return (command >> 3) & 7, ((command >> 6) << 3) | (command & 7), True
    insert_high, copy_high = COMMAND_CELLS[command >> 6]
    return (insert_high << 3) | ((command >> 3) & 7), (copy_high << 3) | (command & 7), False


def join_command(insert_code, copy_code, implicit):
    if implicit and insert_code < 8 and copy_code < 16:
        return ((copy_code >> 3) << 6) | (insert_code << 3) | (copy_code & 7)
    base = COMMAND_BASE[(insert_code >> 3, copy_code >> 3)]
    return base | ((insert_code & 7) << 3) | (copy_code & 7)


# ---------------------------------------------------------------------------
# Block counts (section 6)
# ---------------------------------------------------------------------------

BLOCK_COUNT = [
    (1, 2),     (5, 2),     (9, 2),     (13, 2),    (17, 3),    (25, 3),
    (33, 3),    (41, 3),    (49, 4),    (65, 4),    (81, 4),    (97, 4),
    (113, 5),   (145, 5),   (177, 5),   (209, 5),   (241, 6),   (305, 6),
    (369, 7),   (497, 8),   (753, 9),   (1265, 10), (2289, 11), (4337, 12),
    (8433, 13), (16625, 24),
]

# ---------------------------------------------------------------------------
# Prefix code descriptions (section 3.5)
# ---------------------------------------------------------------------------

CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]

# Static code of the code-length code lengths, indexed by the next four bits
# (first bit read in bit 0): (value, bits used).
CODE_LENGTH_LENGTH_TABLE = [
    (0, 2), (4, 2), (3, 2), (2, 3), (0, 2), (4, 2), (3, 2), (1, 4),
    (0, 2), (4, 2), (3, 2), (2, 3), (0, 2), (4, 2), (3, 2), (5, 4),
]

# Writer's view of the same code: value -> (bits, bit count)
CODE_LENGTH_LENGTH_CODE = {0: (0, 2), 1: (7, 4), 2: (3, 3), 3: (2, 2), 4: (1, 2), 5: (15, 4)}

REPEAT_PREVIOUS = 16
REPEAT_ZERO = 17
INITIAL_REPEATED_LENGTH = 8
MAX_CODE_LENGTH = 15
MAX_CODE_LENGTH_CODE_LENGTH = 5

# ---------------------------------------------------------------------------
# Literal context modes (section 7.1)
# ---------------------------------------------------------------------------

MODE_LSB6, MODE_MSB6, MODE_UTF8, MODE_SIGNED = 0, 1, 2, 3
MODE_NAMES = {MODE_LSB6: "LSB6", MODE_MSB6: "MSB6", MODE_UTF8: "UTF8", MODE_SIGNED: "SIGNED"}

UTF8_P1 = (
    [0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 4, 0, 0]
    + [0] * 16
    + [8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12]
    + [44] * 10 + [32, 32, 24, 40, 28, 12]
    + [12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48]
    + [52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12]
    + [12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56]
    + [60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0]
    + [0, 1] * 32
    + [2, 3] * 32
)

UTF8_P2 = (
    [0] * 32
    + [0] + [1] * 15
    + [2] * 10 + [1] * 6
    + [1] + [2] * 15
    + [2] * 11 + [1] * 5
    + [1] + [3] * 15
    + [3] * 11 + [1, 1, 1, 1, 0]
    + [0] * 96
    + [2] * 32
)

SIGNED = [0] + [1] * 15 + [2] * 48 + [3] * 64 + [4] * 64 + [5] * 48 + [6] * 15 + [7]


def literal_context(mode, p1, p2):
    if mode == MODE_LSB6:
        return p1 & 0x3F
    if mode == MODE_MSB6:
        return p1 >> 2
    if mode == MODE_UTF8:
        return UTF8_P1[p1] | UTF8_P2[p2]
    return (SIGNED[p1] << 3) | SIGNED[p2]


def distance_context(copy_length):
    return 3 if copy_length > 4 else copy_length - 2


# ---------------------------------------------------------------------------
# Distances (section 4)
# ---------------------------------------------------------------------------

# (ring index, delta) of the sixteen short distance codes
SHORT_DISTANCE = [
    (0, 0), (1, 0), (2, 0), (3, 0), (0, -1), (0, 1), (0, -2), (0, 2),
    (0, -3), (0, 3), (1, -1), (1, 1), (1, -2), (1, 2), (1, -3), (1, 3),
]

INITIAL_RING = (4, 11, 15, 16)


def distance_alphabet(npostfix, ndirect):
    return 16 + ndirect + (48 << npostfix)


def distance_extra_bits(code, npostfix, ndirect):
    if code < 16 + ndirect:
        return 0
    return 1 + ((code - ndirect - 16) >> (npostfix + 1))


def long_distance(code, extra, npostfix, ndirect):
    """Distance of a code at or above 16 + NDIRECT, given its extra bits."""
    relative = code - ndirect - 16
    bits = 1 + (relative >> (npostfix + 1))
    high = relative >> npostfix
    low = relative & ((1 << npostfix) - 1)
    offset = ((2 + (high & 1)) << bits) - 4
    return ((offset + extra) << npostfix) + low + ndirect + 1


def encode_long_distance(distance, npostfix, ndirect):
    """(code, extra bits value, extra bit count) of a distance above NDIRECT."""
    value = distance - ndirect - 1 + (4 << npostfix)
    bucket = value.bit_length() - 2
    prefix = (value >> bucket) & 1
    postfix = value & ((1 << npostfix) - 1)
    bits = bucket - npostfix
    code = 16 + ndirect + ((2 * (bits - 1) + prefix) << npostfix) + postfix
    extra = (value - ((2 + prefix) << bucket)) >> npostfix
    return code, extra, bits


# ---------------------------------------------------------------------------
# Static dictionary references (section 8, Appendix B)
# ---------------------------------------------------------------------------

MIN_WORD_LENGTH = 4
MAX_WORD_LENGTH = 24
TRANSFORM_COUNT = 121

# Index bits of the words of each length 4 to 24
DICTIONARY_INDEX_BITS = [0, 0, 0, 0, 10, 10, 11, 11, 10, 10, 10, 10, 10, 9, 9, 8, 7, 7, 8, 7, 7, 6, 6, 5, 5]

# Per transform: (prefix length, bytes omitted first, bytes omitted last, suffix length)
TRANSFORM_LENGTHS = [
    (0, 0, 0, 0), (0, 0, 0, 1), (1, 0, 0, 1), (0, 1, 0, 0), (0, 0, 0, 1), (0, 0, 0, 5), (1, 0, 0, 0), (2, 0, 0, 1),
    (0, 0, 0, 4), (0, 0, 0, 0), (0, 0, 0, 5), (0, 2, 0, 0), (0, 0, 1, 0), (2, 0, 0, 1), (0, 0, 0, 2), (1, 0, 0, 1),
    (0, 0, 0, 4), (0, 0, 0, 4), (2, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 2), (0, 0, 0, 1), (0, 0, 3, 0),
    (0, 0, 0, 1), (0, 0, 0, 5), (0, 3, 0, 0), (0, 0, 2, 0), (0, 0, 0, 3), (0, 0, 0, 6), (1, 0, 0, 0), (0, 0, 0, 2),
    (1, 0, 0, 0), (1, 0, 0, 2), (0, 4, 0, 0), (0, 0, 0, 6), (0, 0, 0, 1), (0, 0, 0, 6), (0, 0, 0, 4), (0, 5, 0, 0),
    (0, 6, 0, 0), (5, 0, 0, 0), (0, 0, 4, 0), (0, 0, 0, 6), (0, 0, 0, 0), (0, 0, 0, 4), (0, 0, 0, 4), (0, 0, 0, 4),
    (0, 0, 7, 0), (0, 0, 1, 4), (0, 0, 0, 2), (0, 0, 0, 1), (1, 0, 0, 2), (0, 0, 0, 3), (0, 9, 0, 0), (0, 7, 0, 0),
    (0, 0, 6, 0), (0, 0, 0, 1), (0, 0, 0, 2), (0, 0, 8, 0), (0, 0, 0, 4), (0, 0, 0, 3), (5, 0, 0, 4), (0, 0, 5, 0),
    (0, 0, 9, 0), (1, 0, 0, 2), (0, 0, 0, 1), (1, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 2), (0, 0, 0, 2), (1, 0, 0, 1),
    (5, 0, 0, 0), (5, 0, 0, 8), (0, 0, 0, 1), (0, 0, 0, 7), (0, 0, 0, 1), (1, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 1),
    (0, 0, 0, 5), (1, 0, 0, 2), (0, 0, 0, 3), (1, 0, 0, 1), (0, 0, 0, 3), (1, 0, 0, 0), (0, 0, 0, 2), (0, 0, 0, 1),
    (0, 0, 0, 2), (1, 0, 0, 1), (0, 0, 0, 4), (1, 0, 0, 2), (0, 0, 0, 4), (0, 0, 0, 5), (0, 0, 0, 1), (0, 0, 0, 4),
    (1, 0, 0, 1), (0, 0, 0, 2), (1, 0, 0, 2), (0, 0, 0, 1), (0, 0, 0, 4), (0, 0, 0, 1), (2, 0, 0, 0), (1, 0, 0, 1),
    (0, 0, 0, 2), (0, 0, 0, 2), (0, 0, 0, 4), (0, 0, 0, 2), (0, 0, 0, 2), (1, 0, 0, 1), (1, 0, 0, 2), (1, 0, 0, 2),
    (0, 0, 0, 1), (0, 0, 0, 1), (0, 0, 0, 2), (1, 0, 0, 1), (0, 0, 0, 2), (1, 0, 0, 2), (1, 0, 0, 2), (1, 0, 0, 2),
    (1, 0, 0, 2),
]


def transformed_length(word_length, transform):
    prefix, first, last, suffix = TRANSFORM_LENGTHS[transform]
    return prefix + max(0, word_length - first - last) + suffix


# ---------------------------------------------------------------------------
# Stream header (section 9.1)
# ---------------------------------------------------------------------------

MIN_WINDOW_BITS = 10
MAX_WINDOW_BITS = 24


def window_size(window_bits):
    return (1 << window_bits) - 16
