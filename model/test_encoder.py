# -----------------------------------------------------------------------------
# test_encoder.py : encoder, log writer and case generator tests
# -----------------------------------------------------------------------------
import filecmp
import os
import random
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import lane_model  # noqa: E402
import rfc7932  # noqa: E402
from bit_stream import BitReader, BitWriter  # noqa: E402
from encoder import MetaBlockOptions, StreamEncoder, write_context_map, write_prefix_code  # noqa: E402
from job_buffer import LINE_BYTES, JobBuffer, pack_descriptor, read_desc  # noqa: E402
from prefix_code import huffman_lengths, kraft_sum  # noqa: E402
from web_text import web_text  # noqa: E402

import stream_check


def reading_lane(data):
    lane = lane_model.Lane(bytearray(LINE_BYTES), 0)
    lane.reader = BitReader(data, 0)
    return lane


def place(stream):
    buffer = JobBuffer()
    stream_base = buffer.place(stream.stream())
    log, offsets = stream.log()
    log_base = buffer.place(log)
    descriptors = [pack_descriptor(index, index == 0, stream_base, log_base + offset)
                   for index, offset in enumerate(offsets)]
    return buffer, descriptors, log_base, offsets


# ---------------------------------------------------------------------------
# Prefix codes and context maps
# ---------------------------------------------------------------------------

def test_huffman_lengths_are_complete_and_limited():
    generator = random.Random(1)
    for _ in range(300):
        counts = [generator.choice([0, 0, 1, 3, 1000, generator.randrange(1 << 20)])
                  for _ in range(generator.randint(2, 704))]
        if sum(1 for count in counts if count) < 2:
            continue
        for limit in (15, 10):
            if sum(1 for count in counts if count) > 1 << limit:
                continue
            lengths = huffman_lengths(counts, limit)
            assert max(lengths) <= limit
            assert kraft_sum(lengths) == 1 << 15
            assert all(bool(count) == bool(length) for count, length in zip(counts, lengths))


@pytest.mark.parametrize("seed", range(40))
def test_prefix_code_descriptions_round_trip(seed):
    generator = random.Random(seed)
    alphabet = generator.choice([26, 64, 256, 704])
    used = generator.randint(1, min(alphabet, 300))
    counts = [0] * alphabet
    for symbol in generator.sample(range(alphabet), used):
        counts[symbol] = generator.choice([1, 2, 50, generator.randrange(1, 5000)])
    lengths = huffman_lengths(counts, 15)
    writer = BitWriter()
    write_prefix_code(writer, lengths, force_complex=seed % 2 == 1)
    code = reading_lane(writer.getvalue()).read_prefix_code(alphabet, "test code")
    if used == 1:
        assert code.single == counts.index(max(counts))
    else:
        assert code.lengths == lengths


@pytest.mark.parametrize("run_max, mtf", [(0, False), (3, False), (6, True), (None, None)])
def test_context_maps_round_trip(run_max, mtf):
    generator = random.Random(5)
    values = [generator.choice([0, 0, 0, 0, 1, 2, 5]) for _ in range(256)]
    writer = BitWriter()
    write_context_map(writer, values, 6, run_max, mtf)
    assert reading_lane(writer.getvalue()).read_context_map(256, 6, "test map") == values


# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------

def mixed_stream():
    text, classes = web_text(9, 9000)
    stream = StreamEncoder(window_bits=20)
    stream.compressed(text[:4000], MetaBlockOptions(
        block_types=(4, 4, 4), classes=classes[:4000], literal_map=lambda value, context: (value + context) % 8,
        literal_trees=8, distance_map=lambda value, context: context, distance_trees=4, npostfix=2, ndirect=12 << 2))
    stream.uncompressed(text[4000:4300])
    stream.metadata(bytes(range(40)))
    stream.compressed(text[4300:9000], MetaBlockOptions(
        block_types=(2, 3, 1), classes=classes[4300:9000], complex_codes=True, map_mtf=True,
        literal_map=lambda value, context: context & 3, literal_trees=4))
    stream.empty_last()
    return stream


def test_encoder_streams_decode_and_pass_the_model():
    stream = mixed_stream()
    assert stream_check.check_stream(stream.stream(), stream.data) == "equal"
    buffer, descriptors, _, _ = place(stream)
    kinds = []
    for descriptor in descriptors:
        result = lane_model.verify(buffer.memory, descriptor)
        assert (result.outcome, result.reason) == (0, 0), result.detail
        kinds.append(result.statistics.kind)
    assert kinds == ["compressed", "uncompressed", "metadata", "compressed", "empty"]


def test_boundary_record_is_shared():
    stream = mixed_stream()
    log, offsets = stream.log()
    for block, offset in zip(stream.meta_blocks[1:], offsets[1:]):
        assert log[offset * LINE_BYTES:(offset + 1) * LINE_BYTES] == block.start.pack()
    for before, after in zip(stream.meta_blocks, stream.meta_blocks[1:]):
        assert before.end == after.start


def test_model_rejects_a_corrupt_log():
    stream = mixed_stream()
    buffer, descriptors, log_base, offsets = place(stream)
    first = buffer.memory[:]
    literal = (log_base + offsets[0] + 1) * LINE_BYTES + 16 + 3
    buffer.memory[literal] ^= 0x20
    result = lane_model.verify(buffer.memory, descriptors[0])
    assert (result.outcome, result.reason) == lane_model.MISMATCH_LITERAL
    assert result.command == 0

    buffer.memory[:] = first
    end_distance = (log_base + offsets[1]) * LINE_BYTES + 12
    buffer.memory[end_distance] ^= 1
    result = lane_model.verify(buffer.memory, descriptors[0])
    assert (result.outcome, result.reason) == lane_model.MISMATCH_END_STATE
    assert result.command == len(stream.meta_blocks[0].commands)


def test_long_code_need_of_the_review_trees():
    """Two insert-and-copy trees of 128 8-bit and 512 10-bit codes take
    2 x ceil(512 / 6) = 172 of the 212 rows, and a third is spilled."""
    lengths = [8] * 128 + [10] * 512 + [0] * 64
    writer = BitWriter()
    write_prefix_code(writer, lengths)
    lane = reading_lane(writer.getvalue())
    for index in range(3):
        lane.reader = BitReader(writer.getvalue(), 0)
        tree = lane.read_data_tree(rfc7932.COMMAND_ALPHABET, "insert-and-copy", index)
        assert tree.spilled == (index == 2)
        assert (tree.start, tree.end) == (0, writer.position)
    assert lane.statistics.long_code_rows == 172
    assert lane.statistics.list_need == 258
    assert lane.statistics.spilled_trees == ["insert-and-copy tree 2"]


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

GENERATOR = os.path.join(ROOT, "tests", "cases", "make_cases.py")
CASES = ["smoke", "review", "faults", "tags", "workload", "spill", "spill_reload", "spill_rate", "enables",
         "positions", "simple_order", "long_codes", "far_reload", "fill_stop"]


def test_case_generator_is_deterministic(tmp_path):
    folders = [tmp_path / "first", tmp_path / "second"]
    for folder in folders:
        folder.mkdir()
        subprocess.run([sys.executable, GENERATOR, "--out", str(folder)], check=True, capture_output=True)
    names = [f"{case}.{suffix}" for case in CASES for suffix in ("mem", "desc")]
    match, mismatch, errors = filecmp.cmpfiles(folders[0], folders[1], names, shallow=False)
    assert mismatch == [] and errors == []
    match, mismatch, errors = filecmp.cmpfiles(folders[0], os.path.join(ROOT, "tests", "cases"), names,
                                               shallow=False)
    assert mismatch == [] and errors == [], "committed case files are not those of the generator"


def test_case_check_fails_on_a_wrong_expectation(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "smoke")
    with open(source + ".desc") as handle:
        lines = handle.readlines()
    entries = read_desc(source + ".desc")
    word = entries[0].word() ^ (1 << 64)
    lines[[index for index, line in enumerate(lines) if not line.startswith("//")][0]] = f"{word:040X}\n"
    prefix = str(tmp_path / "smoke")
    with open(prefix + ".desc", "w") as handle:
        handle.writelines(lines)
    with open(source + ".mem") as original, open(prefix + ".mem", "w") as copy:
        copy.write(original.read())
    assert lane_model.check_case(source, quiet=True) == 0
    assert lane_model.check_case(prefix, quiet=True) == 1

    with open(prefix + ".desc", "w") as handle:
        handle.writelines(lines[:-1])
    with pytest.raises(ValueError):
        lane_model.check_case(prefix, quiet=True)
