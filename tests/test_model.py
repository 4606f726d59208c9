# ==================================================================
# test_model.py
# Reference model checks
# ==================================================================

import filecmp
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fulnek_model as model  # noqa: E402
import generate_cases  # noqa: E402


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def random_bands(rng, width, rows, density, scale, zero_blocks=0.0):
    content = generate_cases.Content(density=density, scale=scale, zero_blocks=zero_blocks)
    return generate_cases.make_slice_bands(rng, width, rows, lambda c, b: content)


def renormalization_shifts(range_value):
    shifts = 0
    while range_value < model.RANGE_HALF:
        range_value <<= 1
        shifts += 1
    return shifts


# ------------------------------------------------------------------
# Decoder registers, worked by hand
# ------------------------------------------------------------------

def test_decoder_first_bins_by_hand():
    # Value 0x8000 against split (0xFFFF * 32768) >> 16 = 0x7FFF gives bin 1,
    # value 1 and range 0x8000, with no renormalization.
    decoder = model.ArithmeticDecoder(bytes(4) + b"\x80\x00", 6)
    assert (decoder.range, decoder.value) == (0xFFFF, 0x8000)
    assert decoder.decode(0) == 1
    assert (decoder.range, decoder.value) == (0x8000, 1)
    assert decoder.probabilities[0] == 32768 - 1024

    # Split (0x8000 * 31744) >> 16 = 15872 gives bin 0, two shifts of pad bits
    assert decoder.decode(0) == 0
    assert (decoder.range, decoder.value) == (15872 << 2, 4)
    assert decoder.probabilities[0] == 31744 + 1056
    assert decoder.max_shift == 2 and decoder.bins == 2


# ------------------------------------------------------------------
# Encoder and decoder round trip
# ------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(8))
def test_round_trip_random_slices(seed):
    rng = random.Random(seed)
    width = rng.choice((256, 288, 512, 800))
    rows = rng.choice((16, 32))
    bands = random_bands(rng, width, rows, rng.uniform(0.05, 0.95), rng.uniform(0.3, 6.0),
                         rng.uniform(0.0, 0.6))
    skips = generate_cases.choose_skips(rng, width, rows, bands, rng.choice((0.0, 0.5)))
    qindex_luma, qindex_chroma = rng.randrange(256), rng.randrange(256)

    data, bins = model.encode_slice(bands, width, rows, qindex_luma, qindex_chroma, skips)
    result = model.decode_slice(data, len(data), width, rows)

    assert result.bands == bands
    assert result.skips == skips
    assert result.bins == bins
    assert (result.qindex_luma, result.qindex_chroma) == (qindex_luma, qindex_chroma)
    assert len(result.coefficients) == model.slice_coefficients(width, rows)
    assert len(data) == model.SLICE_HEADER_BYTES or data[-1] != 0


def test_round_trip_extreme_magnitudes():
    rng = random.Random(99)
    width, rows = 256, 16
    bands = random_bands(rng, width, rows, 1.0, 1.0)
    for component_bands in bands:
        for values in component_bands:
            for index in range(len(values)):
                values[index] = rng.choice((model.MAX_MAGNITUDE, -model.MAX_MAGNITUDE,
                                            (1 << 14) - 1, -((1 << 14) - 2), 1, -1, 0))
    data, bins = model.encode_slice(bands, width, rows, 0, 47)
    result = model.decode_slice(data, len(data), width, rows)
    assert result.bands == bands
    assert result.bins == bins


def test_carry_propagation_round_trip():
    """Skewed bins at the probability limits give many carries, some into long runs of ones."""
    rng = random.Random(7)
    encoder = model.ArithmeticEncoder()
    carries = 0
    original = encoder.propagate_carry

    def counting():
        nonlocal carries
        carries += 1
        original()

    encoder.propagate_carry = counting
    sequence = []
    for _ in range(200000):
        context = rng.randrange(model.CONTEXT_COUNT)
        bias = 0.98 if context < 8 else (0.02 if context < 14 else 0.5)
        bin_value = 1 if rng.random() < bias else 0
        sequence.append((context, bin_value))
        encoder.encode(context, bin_value)
    coded = encoder.finish()

    data = bytes(model.SLICE_HEADER_BYTES) + coded
    decoder = model.ArithmeticDecoder(data, len(data))
    decoded = [decoder.decode(context) for context, _ in sequence]
    assert decoded == [bin_value for _, bin_value in sequence]
    assert carries > 1000


def test_flush_needs_no_data_after_count():
    rng = random.Random(3)
    for _ in range(200):
        encoder = model.ArithmeticEncoder()
        sequence = [(rng.randrange(17), rng.getrandbits(1)) for _ in range(rng.randrange(1, 40))]
        for context, bin_value in sequence:
            encoder.encode(context, bin_value)
        data = bytes(4) + encoder.finish()

        # Garbage past the count must not matter
        noisy = data + bytes(rng.getrandbits(8) for _ in range(8))
        decoder = model.ArithmeticDecoder(noisy, len(data))
        assert [decoder.decode(context) for context, _ in sequence] == [b for _, b in sequence]


# ------------------------------------------------------------------
# Context update and renormalization bounds
# ------------------------------------------------------------------

def test_probability_stays_within_31_to_65505():
    reachable = {model.PROBABILITY_START}
    frontier = [model.PROBABILITY_START]
    while frontier:
        following = []
        for p0 in frontier:
            for bin_value in (0, 1):
                updated = model.update_probability(p0, bin_value)
                if updated not in reachable:
                    reachable.add(updated)
                    following.append(updated)
        frontier = following
    assert min(reachable) == model.PROBABILITY_MIN == 31
    assert max(reachable) == model.PROBABILITY_MAX == 65505

    # Closed over the whole interval, not only the reachable values
    for p0 in range(31, 65506):
        assert 31 <= model.update_probability(p0, 0) <= 65505
        assert 31 <= model.update_probability(p0, 1) <= 65505


def test_renormalization_at_most_12_bits():
    # t = floor(range * p0 / 2^16) and range - t both grow with range, so the
    # smallest sub-range of each probability is found at range 0x8000.
    probabilities = np.arange(31, 65506, dtype=np.int64)
    split = (0x8000 * probabilities) >> 16
    smallest = int(min(split.min(), (0x8000 - split).min()))
    assert smallest == 15
    assert renormalization_shifts(smallest) == 12

    # Full range sweep at both probability limits
    ranges = np.arange(0x8000, 0x10000, dtype=np.int64)
    for p0 in (31, 65505):
        split = (ranges * p0) >> 16
        assert int(split.min()) >= 15
        assert int((ranges - split).min()) >= 15

    # Random pairs, pointwise
    rng = np.random.default_rng(11)
    ranges = rng.integers(0x8000, 0x10000, 1_000_000, dtype=np.int64)
    probabilities = rng.integers(31, 65506, 1_000_000, dtype=np.int64)
    split = (ranges * probabilities) >> 16
    assert int(np.minimum(split, ranges - split).min()) >= 15


def test_decoder_shift_bound_on_coded_and_corrupt_streams():
    rng = random.Random(5)
    bands = random_bands(rng, 256, 32, 0.6, 2.0)
    data, _ = model.encode_slice(bands, 256, 32, 1, 2)
    assert model.decode_slice(data, len(data), 256, 32).max_shift <= 12
    corrupt = bytes(rng.getrandbits(8) for _ in range(len(data)))
    assert model.decode_slice(corrupt, len(corrupt), 256, 32).max_shift <= 12
    ones = bytes([0xFF]) * 64
    assert model.decode_slice(ones, len(ones), 256, 16).max_shift <= 12


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def test_geometry_1920x1088():
    width, height = 1920, 1088
    assert not model.header_error(width, height)
    assert model.slice_count(height) == 34
    last = model.slice_rows(height, 33)
    assert last == 32

    layout = model.slice_bands(width, last)
    rows = [band_height for component, band, band_width, band_height in layout if component == 0]
    assert rows == [2, 2, 2, 2, 4, 4, 4, 8, 8, 8, 16, 16, 16]
    widths = [band_width for component, band, band_width, band_height in layout if component == 1]
    assert widths == [60, 60, 60, 60, 120, 120, 120, 240, 240, 240, 480, 480, 480]
    assert sum(w * h for _, _, w, h in layout) == model.slice_coefficients(width, last) == 122880

    assert model.slice_words(width, last) == 30720
    assert model.picture_words(width, height) == 34 * 30720 == 1_044_480
    assert model.slice_output_offset(width, 33) == 33 * 128 * 1920


def test_geometry_1280x720_last_slice_short():
    assert model.slice_count(720) == 23
    assert model.slice_rows(720, 22) == 16
    rows = [h for component, band, w, h in model.slice_bands(1280, 16) if component == 2]
    assert rows == [1, 1, 1, 1, 2, 2, 2, 4, 4, 4, 8, 8, 8]
    assert model.band_size(640, 16, 0) == (40, 1)
    assert model.picture_words(1280, 720) == 22 * 20480 + 10240


def test_geometry_1280x48_last_slice_short():
    assert model.slice_count(48) == 2
    assert [model.slice_rows(48, k) for k in range(2)] == [32, 16]
    assert model.band_size(640, 16, 0) == (40, 1)
    assert model.picture_words(1280, 48) == 20480 + 10240


def test_geometry_256x1088():
    assert not model.header_error(256, 1088)
    assert model.slice_count(1088) == 34
    assert model.slice_rows(1088, 33) == 32
    assert model.picture_words(256, 1088) == 34 * 4096 == 139_264


@pytest.mark.parametrize("width, height, error", [
    (256, 16, False),
    (2048, 4096, False),
    (1920, 1088, False),
    (288, 32, False),
    (1936, 32, True),    # multiple of 16, not of 32
    (224, 32, True),
    (2080, 32, True),
    (0, 0, True),
    (256, 8, True),
    (256, 1080, True),
    (256, 4112, True),
    (256, 24, True),
])
def test_header_error_rules(width, height, error):
    assert model.header_error(width, height) == error


def test_header_error_picture_writes_nothing():
    memory = model.Memory()
    memory.write_word(0x100, 1936 | (32 << 16) | (0xDEADBEEF << 32))
    result = model.decode_picture(memory, 0x100)
    assert result.status == model.STATUS_HEADER_ERROR
    assert result.words == 0 and result.bins == 0 and result.slices == []


# ------------------------------------------------------------------
# Slice table and memory
# ------------------------------------------------------------------

def test_slice_table_offset_wraps_and_ignores_low_bits():
    rng = random.Random(21)
    bands = random_bands(rng, 256, 32, 0.4, 1.0)
    data, _ = model.encode_slice(bands, 256, 32, 5, 6)
    memory = model.Memory()
    header = 0x0004_0000
    slice_address = 0x0000_2000
    offset = ((slice_address - header) & 0xFFFF_FFFF) | 0x5
    memory.write_word(header, 256 | (32 << 16) | (0x1234 << 32))
    memory.write_word(header + 8, offset | (len(data) << 32) | (0xA5 << 56))
    memory.write_bytes(slice_address, data + bytes(-len(data) % 8))

    result = model.decode_picture(memory, header)
    assert result.status == 0
    assert result.slices[0].bands == bands
    assert result.words == 4096


def test_output_word_packing():
    words = model.pack_words([1, -1, 0x1234, -32767, 5, 0, 0, 0])
    assert words == [0x8001_1234_FFFF_0001, 0x0000_0000_0000_0005]


# ------------------------------------------------------------------
# Short, empty and truncated slices
# ------------------------------------------------------------------

@pytest.mark.parametrize("count", [0, 1, 2])
def test_short_slices_decode_as_zero_data(count):
    width, rows = 256, 32
    memory_bytes = bytes((37, 45, 0xFF, 0xFF, 0xFF, 0xAA, 0x55, 0x01))
    first = model.decode_slice(memory_bytes, count, width, rows)
    second = model.decode_slice(memory_bytes[:count], count, width, rows)
    assert first.coefficients == second.coefficients and first.bins == second.bins

    # Zero data decodes every bin as 0: no skips, 14 data bins, positive sign
    expected_luma = 37 if count >= 1 else 0
    expected_chroma = 45 if count >= 2 else 0
    assert (first.qindex_luma, first.qindex_chroma) == (expected_luma, expected_chroma)
    magnitude = (1 << model.DATA_BINS) - 1
    codeblocks = 0
    for component, band, band_width, band_height in model.slice_bands(width, rows):
        assert set(first.bands[component][band]) == {magnitude}
        if band:
            columns, block_rows = model.codeblock_grid(band_width, band_height)
            codeblocks += columns * block_rows
    coefficients = model.slice_coefficients(width, rows)
    assert first.bins == coefficients * (2 * model.DATA_BINS + 1) + codeblocks
    assert first.coefficients[0] == model.dequantize(magnitude, model.band_quantizer(expected_luma, 0))


def test_truncated_slice_is_deterministic():
    rng = random.Random(8)
    bands = random_bands(rng, 256, 32, 0.5, 1.5)
    data, _ = model.encode_slice(bands, 256, 32, 9, 10)
    half = 4 + (len(data) - 4) // 2
    first = model.decode_slice(data, half, 256, 32)
    second = model.decode_slice(data[:half], half, 256, 32)
    assert first.coefficients == second.coefficients
    assert first.bins == second.bins
    assert len(first.coefficients) == model.slice_coefficients(256, 32)
    assert first.bands != bands


# ------------------------------------------------------------------
# Dequantization
# ------------------------------------------------------------------

def test_dequantizer_identity_at_zero():
    assert model.quantizer_factor(0) == 4
    for value in (-model.MAX_MAGNITUDE, -5, -1, 0, 1, 2, 1000, model.MAX_MAGNITUDE):
        assert model.dequantize(value, 0) == value


def test_dequantizer_values_and_saturation():
    assert [model.quantizer_factor(q) for q in range(8)] == [4, 5, 6, 7, 8, 10, 12, 14]
    assert model.quantizer_factor(47) == 7 << 11
    assert model.dequantize(3, 5) == (3 * 10 + 5) >> 2 == 8
    assert model.dequantize(-3, 5) == -8
    assert model.dequantize(model.MAX_MAGNITUDE, 47) == 32767
    assert model.dequantize(-model.MAX_MAGNITUDE, 47) == -32767
    assert model.dequantize(1, 47) == (14336 + 7168) >> 2

    # Saturation starts exactly where the product passes 32767
    for quantizer in range(48):
        factor = model.quantizer_factor(quantizer)
        for magnitude in range(1, model.MAX_MAGNITUDE + 1, 97):
            exact = (magnitude * factor + (factor >> 1)) >> 2
            assert model.dequantize(magnitude, quantizer) == min(exact, 32767)


def test_band_quantizer_clamps_at_47():
    assert model.band_quantizer(0, 12) == 5
    assert model.band_quantizer(45, 12) == 47
    assert model.band_quantizer(255, 0) == 47


# ------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------

def test_committed_cases_match_generator(tmp_path):
    committed = os.path.join(ROOT, "tests", "cases")
    cases = [name for name, _, _ in generate_cases.TOP_CASES + generate_cases.LANE_CASES]
    for name in cases:
        assert os.path.isdir(os.path.join(committed, name)), f"missing case {name}"
    for name, seed, builder in generate_cases.TOP_CASES:
        generate_cases.build(str(tmp_path), name, seed, builder, False)
    for name, seed, builder in generate_cases.LANE_CASES:
        generate_cases.build(str(tmp_path), name, seed, builder, True)
    for name in cases:
        generated = sorted(os.listdir(tmp_path / name))
        assert generated == sorted(n for n in os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name),
                                                   generated, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from the generator"


def read_hex(path):
    """{index: value} of a $readmemh file."""
    values = {}
    index = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            values[index] = int(line, 16)
            index += 1
    return values


@pytest.mark.parametrize("name", [name for name, _, _ in generate_cases.TOP_CASES])
def test_top_case_files_read_back(name):
    directory = os.path.join(ROOT, "tests", "cases", name)
    memory = model.Memory()
    memory.words = read_hex(os.path.join(directory, "input.hex"))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    pictures = read_hex(os.path.join(directory, "pictures.hex"))
    assert max(memory.words) < generate_cases.OUTPUT_START >> 3

    areas = []
    decoded = {}
    for number in range(pictures[0]):
        header, base, tag, status, words, bins, width, height = \
            (pictures[1 + 8 * number + i] for i in range(8))
        result = model.decode_picture(memory, header)
        assert (result.status, result.words, result.bins) == (status, words, bins)
        assert (result.width, result.height) == (width, height)
        assert base % 128 == 0 and base >= generate_cases.OUTPUT_START and 0 <= tag < 256
        areas.append((base, base + 8 * words))
        for address, word in model.picture_output(result, base).items():
            if word:
                decoded[address >> 3] = word
    assert decoded == expect

    areas.sort()
    for (_, end), (start, _) in zip(areas, areas[1:]):
        assert end <= start
    assert areas[-1][1] <= generate_cases.OUTPUT_END


def top_case_pictures(name):
    """(picture list entries, picture results) of a committed top-level case."""
    directory = os.path.join(ROOT, "tests", "cases", name)
    memory = model.Memory()
    memory.words = read_hex(os.path.join(directory, "input.hex"))
    pictures = read_hex(os.path.join(directory, "pictures.hex"))
    entries = [tuple(pictures[1 + 8 * number + i] for i in range(8)) for number in range(pictures[0])]
    return memory, entries, [model.decode_picture(memory, entry[0]) for entry in entries]


def test_errors_case_holds_truncated_and_empty_slices():
    memory, entries, results = top_case_pictures("errors")
    assert [result.status for result in results] == [0, 0, 1, 1]
    assert [(result.width, result.height) for result in results[2:]] == [(1936, 32), (256, 8)]

    # Picture 1: a truncated 32-row slice whose last word holds nonzero
    # bytes past its count, then an empty 16-row last slice
    _, _, table = model.picture_slice_table(memory, entries[1][0])
    truncated, empty = results[1].slices
    (address, count), (_, empty_count) = table
    assert (truncated.rows, empty.rows) == (32, 16)
    assert empty_count == 0 and count % 8
    assert memory.read_word(address + count - 1) >> (8 * (count % 8)) != 0
    codeblocks = sum(columns * rows for columns, rows in
                     (model.codeblock_grid(w, h) for _, band, w, h in model.slice_bands(256, 16) if band))
    assert empty.bins == model.slice_coefficients(256, 16) * (2 * model.DATA_BINS + 1) + codeblocks
    assert truncated.bins < empty.bins


def test_order_case_last_slice_outlasts_the_skipped_picture():
    _, _, results = top_case_pictures("order")
    first, second = results
    assert (first.width, first.height, second.width, second.height) == (256, 48, 256, 16)
    assert all(flag for component in second.slices[0].skips for flags in component for flag in flags)

    # A stream takes two cycles for a bin and two for a skipped
    # coefficient, so the last slice of A lasts over four times as long
    # as B
    assert first.slices[1].bins > 4 * model.slice_coefficients(256, 16)
    assert first.slices[1].bins > 2 * first.slices[0].bins


def test_last_short_case_has_dense_chroma_in_the_short_slice():
    _, _, results = top_case_pictures("last_short")
    (result,) = results
    assert (result.width, result.height, len(result.slices)) == (1280, 16, 1)
    last = result.slices[0]
    assert last.rows == 16
    for component in (1, 2):
        for band in range(4):
            values = last.bands[component][band]
            assert len(values) == 40 and sum(1 for value in values if value) >= 36


def test_tall_case_skips_all_but_a_few_codeblocks():
    _, _, results = top_case_pictures("tall")
    (result,) = results
    assert (result.width, result.height, len(result.slices)) == (256, 1088, 34)
    assert result.words == 139_264
    coded = [sum(1 for component in s.skips for flags in component for flag in flags if not flag)
             for s in result.slices]
    assert coded[:-1] == [0] * 33
    assert 4 <= coded[-1] <= 40


def test_odd_case_reaches_lane_2_with_odd_chroma_level4_rows():
    _, _, results = top_case_pictures("odd")
    (result,) = results
    assert (result.width, result.height) == (288, 160)

    # Slices go to the lowest free stream, so the fifth runs on stream 0 of
    # lane 2 while the first four are still busy
    assert [s.rows for s in result.slices] == [32] * 5
    fifth = result.slices[4]
    band_width, band_height = model.band_size(288 // 2, 32, 1)
    assert band_width % 2 and band_height == 2
    for component in (1, 2):
        for band in range(4):
            values = fifth.bands[component][band]
            assert sum(1 for value in values[:band_width] if value) >= band_width // 2


@pytest.mark.parametrize("name", [name for name, _, _ in generate_cases.LANE_CASES])
def test_lane_case_files_read_back(name):
    directory = os.path.join(ROOT, "tests", "cases", name)
    records = read_hex(os.path.join(directory, "slices.hex"))
    coefficients = read_hex(os.path.join(directory, "coeffs.hex"))
    info = read_hex(os.path.join(directory, "info.hex"))

    index = 0
    slices = 0
    bins = 0
    decoded = []
    while records[index] != (1 << 64) - 1:
        record = records[index]
        width = record & 0xFFF
        rows = 16 if (record >> 12) & 1 else 32
        count = (record >> 24) & 0xFF_FFFF
        words = (count + 7) // 8
        data = b"".join(records[index + 1 + i].to_bytes(8, "little") for i in range(words))
        result = model.decode_slice(data, count, width, rows)
        decoded.extend(value & 0xFFFF for value in result.coefficients)
        bins += result.bins
        slices += 1
        index += 1 + words
    assert index == len(records) - 1
    assert [coefficients[i] for i in range(len(coefficients))] == decoded
    assert (info[0], info[1], info[2]) == (slices, len(decoded), bins)


def lane_case_slices(name):
    """(stream, decoded slice) for every record of a committed lane case."""
    records = read_hex(os.path.join(ROOT, "tests", "cases", name, "slices.hex"))
    index = 0
    slices = []
    while records[index] != (1 << 64) - 1:
        record = records[index]
        width = record & 0xFFF
        rows = 16 if (record >> 12) & 1 else 32
        count = (record >> 24) & 0xFF_FFFF
        words = (count + 7) // 8
        data = b"".join(records[index + 1 + i].to_bytes(8, "little") for i in range(words))
        slices.append(((record >> 13) & 1, model.decode_slice(data, count, width, rows)))
        index += 1 + words
    return slices


def test_lane_dense_has_dense_fine_bands_on_both_streams():
    slices = lane_case_slices("lane_dense")
    assert {stream for stream, _ in slices} == {0, 1}
    assert {(result.width, result.rows) for _, result in slices} == {(1280, 32), (2048, 16)}
    for _, result in slices:
        for component_bands in result.bands:
            for band in range(7, 13):
                values = component_bands[band]
                assert sum(1 for value in values if value) > 0.3 * len(values)


def test_lane_odd_has_odd_chroma_level4_rows_that_matter():
    slices = lane_case_slices("lane_odd")
    assert {stream for stream, _ in slices} == {0, 1}
    odd = [result for _, result in slices if result.rows == 32 and (result.width // 32) % 2]
    assert len(odd) >= 3
    for result in odd:
        band_width, band_height = model.band_size(result.width // 2, 32, 1)
        assert band_width % 2 and band_height == 2

        # The last column of row 0 is the above neighbour of the last column
        # of row 1, and its clipped magnitude must vary across the bands
        clips = set()
        for component in (1, 2):
            for band in range(4):
                values = result.bands[component][band]
                clips.add(min(abs(values[band_width - 1]), 3))
        assert len(clips) >= 2
