# ==================================================================
# fulnek_model.py
# Bit-exact reference decoder and encoder
# ==================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Format constants
# ------------------------------------------------------------------

MIN_WIDTH = 256
MAX_WIDTH = 2048
WIDTH_STEP = 32
MIN_HEIGHT = 16
MAX_HEIGHT = 4096
HEIGHT_STEP = 16
SLICE_ROWS = 32
SLICE_HEADER_BYTES = 4

COMPONENTS = 3
COMPONENT_NAMES = ("Y", "Cb", "Cr")

# level, parent band, quantizer add
BANDS = (
    (4, None, 0),
    (4, 0, 1),
    (4, 0, 1),
    (4, 0, 2),
    (3, 1, 2),
    (3, 2, 2),
    (3, 3, 3),
    (2, 4, 3),
    (2, 5, 3),
    (2, 6, 4),
    (1, 7, 4),
    (1, 8, 4),
    (1, 9, 5),
)
BAND_NAMES = ("LL4", "HL4", "LH4", "HH4", "HL3", "LH3", "HH3",
              "HL2", "LH2", "HH2", "HL1", "LH1", "HH1")

CODEBLOCK_WIDTH = 16
CODEBLOCK_HEIGHT = 4

CONTEXT_COUNT = 17
PROBABILITY_START = 32768
PROBABILITY_MIN = 31
PROBABILITY_MAX = 65505

CONTEXT_FOLLOW_2 = 6
CONTEXT_FOLLOW_3 = 8
CONTEXT_FOLLOW_4 = 9
CONTEXT_FOLLOW_REST = 10
CONTEXT_DATA_1 = 11
CONTEXT_DATA_REST = 12
CONTEXT_SIGN_POSITIVE = 13
CONTEXT_SIGN_NEGATIVE = 14
CONTEXT_SIGN_ZERO = 15
CONTEXT_SKIP = 16

DATA_BINS = 14
MAX_MAGNITUDE = (1 << (DATA_BINS + 1)) - 2
MAX_QUANTIZER = 47
QUANTIZER_MANTISSA = (4, 5, 6, 7)
COEFFICIENT_MAX = 32767

RANGE_START = 0xFFFF
RANGE_HALF = 0x8000
REGISTER_MASK = 0xFFFF

STATUS_HEADER_ERROR = 1


# ------------------------------------------------------------------
# Picture and slice geometry
# ------------------------------------------------------------------

def header_error(width, height):
    width_ok = MIN_WIDTH <= width <= MAX_WIDTH and width % WIDTH_STEP == 0
    height_ok = MIN_HEIGHT <= height <= MAX_HEIGHT and height % HEIGHT_STEP == 0
    return not (width_ok and height_ok)


def slice_count(height):
    return (height + SLICE_ROWS - 1) // SLICE_ROWS


def slice_rows(height, index):
    return min(SLICE_ROWS, height - SLICE_ROWS * index)


def component_width(width, component):
    return width if component == 0 else width // 2


def band_size(width_c, rows, band):
    level = BANDS[band][0]
    return width_c >> level, rows >> level


def band_parent(band):
    return BANDS[band][1]


def slice_bands(width, rows):
    """(component, band, band width, band height) in decode order."""
    layout = []
    for component in range(COMPONENTS):
        width_c = component_width(width, component)
        for band in range(len(BANDS)):
            band_width, band_height = band_size(width_c, rows, band)
            layout.append((component, band, band_width, band_height))
    return layout


def slice_coefficients(width, rows):
    return 2 * width * rows


def slice_words(width, rows):
    return slice_coefficients(width, rows) // 4


def slice_output_offset(width, index):
    return index * 128 * width


def picture_words(width, height):
    if header_error(width, height):
        return 0
    return sum(slice_words(width, slice_rows(height, k)) for k in range(slice_count(height)))


def codeblock_grid(band_width, band_height):
    columns = (band_width + CODEBLOCK_WIDTH - 1) // CODEBLOCK_WIDTH
    rows = (band_height + CODEBLOCK_HEIGHT - 1) // CODEBLOCK_HEIGHT
    return columns, rows


# ------------------------------------------------------------------
# Contexts and dequantization
# ------------------------------------------------------------------

def update_probability(p0, bin_value):
    if bin_value:
        return p0 - (p0 >> 5)
    return p0 + ((65536 - p0) >> 5)


def neighbourhood_class(left, above, above_left):
    total = min(abs(left), 3) + min(abs(above), 3) + min(abs(above_left), 3)
    if total == 0:
        return 0
    if total <= 2:
        return 1
    return 2


def follow_context(step, parent_significant, neighbourhood):
    if step == 1:
        return 3 * parent_significant + neighbourhood
    if step == 2:
        return CONTEXT_FOLLOW_2 + parent_significant
    if step == 3:
        return CONTEXT_FOLLOW_3
    if step == 4:
        return CONTEXT_FOLLOW_4
    return CONTEXT_FOLLOW_REST


def data_context(step):
    return CONTEXT_DATA_1 if step == 1 else CONTEXT_DATA_REST


def sign_context(left):
    if left > 0:
        return CONTEXT_SIGN_POSITIVE
    if left < 0:
        return CONTEXT_SIGN_NEGATIVE
    return CONTEXT_SIGN_ZERO


def band_quantizer(qindex, band):
    return min(qindex + BANDS[band][2], MAX_QUANTIZER)


def quantizer_factor(quantizer):
    return QUANTIZER_MANTISSA[quantizer % 4] << (quantizer // 4)


def dequantize(value, quantizer):
    if value == 0:
        return 0
    factor = quantizer_factor(quantizer)
    magnitude = min((abs(value) * factor + (factor >> 1)) >> 2, COEFFICIENT_MAX)
    return -magnitude if value < 0 else magnitude


# ------------------------------------------------------------------
# Binary arithmetic decoder
# ------------------------------------------------------------------

class ArithmeticDecoder:
    """Decoder of one slice. Bytes at an index of count or more read as 0."""

    def __init__(self, data, count):
        self.data = bytes(data[:count])
        self.position = 8 * SLICE_HEADER_BYTES
        self.probabilities = [PROBABILITY_START] * CONTEXT_COUNT
        self.range = RANGE_START
        self.value = 0
        for _ in range(16):
            self.value = (self.value << 1) | self.next_bit()
        self.bins = 0
        self.max_shift = 0

    def next_bit(self):
        index = self.position >> 3
        shift = 7 - (self.position & 7)
        self.position += 1
        if index < len(self.data):
            return (self.data[index] >> shift) & 1
        return 0

    def decode(self, context):
        p0 = self.probabilities[context]
        split = (self.range * p0) >> 16
        if self.value < split:
            bin_value = 0
            self.range = split
            self.probabilities[context] = p0 + ((65536 - p0) >> 5)
        else:
            bin_value = 1
            self.value -= split
            self.range -= split
            self.probabilities[context] = p0 - (p0 >> 5)

        shift = 0
        while self.range < RANGE_HALF:
            self.range = (self.range << 1) & REGISTER_MASK
            self.value = ((self.value << 1) | self.next_bit()) & REGISTER_MASK
            shift += 1
        if shift > self.max_shift:
            self.max_shift = shift
        self.bins += 1
        return bin_value


# ------------------------------------------------------------------
# Binary arithmetic encoder
# ------------------------------------------------------------------

class ArithmeticEncoder:
    """Range coder matching ArithmeticDecoder, with carry propagation.

    low holds the 16 bits of the interval base that line up with the
    decoder's value register. Bits already shifted out sit in a list and
    take the carry when low overflows.
    """

    def __init__(self):
        self.probabilities = [PROBABILITY_START] * CONTEXT_COUNT
        self.low = 0
        self.range = RANGE_START
        self.bits = bytearray()
        self.bins = 0

    def propagate_carry(self):
        index = len(self.bits) - 1
        while index >= 0 and self.bits[index]:
            self.bits[index] = 0
            index -= 1
        if index < 0:
            raise AssertionError("carry out of the first coded bit")
        self.bits[index] = 1

    def encode(self, context, bin_value):
        p0 = self.probabilities[context]
        split = (self.range * p0) >> 16
        if bin_value:
            self.low += split
            self.range -= split
            self.probabilities[context] = p0 - (p0 >> 5)
            if self.low > REGISTER_MASK:
                self.low &= REGISTER_MASK
                self.propagate_carry()
        else:
            self.range = split
            self.probabilities[context] = p0 + ((65536 - p0) >> 5)

        while self.range < RANGE_HALF:
            self.range <<= 1
            self.low <<= 1
            self.bits.append(self.low >> 16)
            self.low &= REGISTER_MASK
        self.bins += 1

    def finish(self):
        """Coded bytes, trailing zero bytes removed.

        The final interval is at least 0x8000 wide, so it holds a point
        whose 15 low bits are 0. Coding up to bit 15 of that point lets the
        zero pad bits supply the rest.
        """
        if self.low & 0x7FFF:
            self.low = (self.low | 0x7FFF) + 1
            if self.low > REGISTER_MASK:
                self.low &= REGISTER_MASK
                self.propagate_carry()
        self.bits.append(self.low >> 15)

        bits = self.bits + bytearray(-len(self.bits) % 8)
        coded = bytearray()
        for start in range(0, len(bits), 8):
            byte = 0
            for bit in bits[start:start + 8]:
                byte = (byte << 1) | bit
            coded.append(byte)
        while coded and coded[-1] == 0:
            coded.pop()
        return bytes(coded)


# ------------------------------------------------------------------
# Slice decoding
# ------------------------------------------------------------------

@dataclass
class SliceResult:
    width: int
    rows: int
    qindex_luma: int
    qindex_chroma: int
    bands: list          # bands[component][band]: quantized values, row-major
    skips: list          # skips[component][band]: skip flag per codeblock, row-major
    bins: int
    max_shift: int
    coefficients: list = field(default_factory=list)


def slice_header(data, count):
    header = [data[i] if i < count and i < len(data) else 0 for i in range(SLICE_HEADER_BYTES)]
    return header[0], header[1]


def decode_slice(data, count, width, rows):
    qindex_luma, qindex_chroma = slice_header(data, count)
    decoder = ArithmeticDecoder(data, count)
    decode = decoder.decode
    bands = []
    skips = []

    for component in range(COMPONENTS):
        width_c = component_width(width, component)
        component_bands = []
        component_skips = []
        for band in range(len(BANDS)):
            band_width, band_height = band_size(width_c, rows, band)
            values = [0] * (band_width * band_height)
            parent = band_parent(band)
            if parent is not None:
                parent_values = component_bands[parent]
                parent_width = band_size(width_c, rows, parent)[0]
            blocks_across, blocks_down = codeblock_grid(band_width, band_height)
            flags = [0] * (blocks_across * blocks_down) if band else []

            for y in range(band_height):
                row = y * band_width
                for block_x in range(0, band_width, CODEBLOCK_WIDTH if band else band_width):
                    if band:
                        block = (y // CODEBLOCK_HEIGHT) * blocks_across + block_x // CODEBLOCK_WIDTH
                        if y % CODEBLOCK_HEIGHT == 0:
                            flags[block] = decode(CONTEXT_SKIP)
                        if flags[block]:
                            continue
                        block_end = min(block_x + CODEBLOCK_WIDTH, band_width)
                    else:
                        block_end = band_width

                    for x in range(block_x, block_end):
                        index = row + x
                        left = values[index - 1] if x else 0
                        above = values[index - band_width] if y else 0
                        above_left = values[index - band_width - 1] if x and y else 0
                        neighbourhood = neighbourhood_class(left, above, above_left)
                        if parent is None:
                            significant = 0
                        elif parent == 0:
                            significant = 1 if parent_values[row + x] else 0
                        else:
                            significant = 1 if parent_values[(y >> 1) * parent_width + (x >> 1)] else 0

                        magnitude = 1
                        for step in range(1, DATA_BINS + 1):
                            if decode(follow_context(step, significant, neighbourhood)):
                                break
                            magnitude = (magnitude << 1) | decode(data_context(step))
                        magnitude -= 1
                        if magnitude and decode(sign_context(left)):
                            magnitude = -magnitude
                        values[index] = magnitude

            component_bands.append(values)
            component_skips.append(flags)
        bands.append(component_bands)
        skips.append(component_skips)

    result = SliceResult(width, rows, qindex_luma, qindex_chroma, bands, skips,
                         decoder.bins, decoder.max_shift)
    result.coefficients = dequantize_slice(result)
    return result


def dequantize_slice(result):
    coefficients = []
    for component in range(COMPONENTS):
        qindex = result.qindex_luma if component == 0 else result.qindex_chroma
        for band, values in enumerate(result.bands[component]):
            quantizer = band_quantizer(qindex, band)
            coefficients.extend(dequantize(value, quantizer) for value in values)
    return coefficients


def pack_words(coefficients):
    """Four 16-bit coefficients to a 64-bit word, coefficient 0 at bits 15:0."""
    words = []
    for start in range(0, len(coefficients), 4):
        word = 0
        for i, value in enumerate(coefficients[start:start + 4]):
            word |= (value & 0xFFFF) << (16 * i)
        words.append(word)
    return words


# ------------------------------------------------------------------
# Slice encoding
# ------------------------------------------------------------------

def all_zero_skips(width, rows, bands):
    """Skip flags that skip every all-zero codeblock."""
    skips = []
    for component in range(COMPONENTS):
        width_c = component_width(width, component)
        component_skips = []
        for band in range(len(BANDS)):
            band_width, band_height = band_size(width_c, rows, band)
            if band == 0:
                component_skips.append([])
                continue
            component_skips.append(codeblock_zero_map(bands[component][band], band_width, band_height))
        skips.append(component_skips)
    return skips


def codeblock_zero_map(values, band_width, band_height):
    blocks_across, blocks_down = codeblock_grid(band_width, band_height)
    zero = [1] * (blocks_across * blocks_down)
    for index, value in enumerate(values):
        if value:
            y, x = divmod(index, band_width)
            zero[(y // CODEBLOCK_HEIGHT) * blocks_across + x // CODEBLOCK_WIDTH] = 0
    return zero


def encode_slice(bands, width, rows, qindex_luma, qindex_chroma, skips=None):
    """Slice bytes for quantized bands[component][band] (row-major lists).

    skips[component][band] gives the flag per codeblock. A flag of 1 is only
    allowed on an all-zero codeblock. None skips every all-zero codeblock.
    """
    if skips is None:
        skips = all_zero_skips(width, rows, bands)
    encoder = ArithmeticEncoder()
    encode = encoder.encode

    for component in range(COMPONENTS):
        width_c = component_width(width, component)
        for band in range(len(BANDS)):
            band_width, band_height = band_size(width_c, rows, band)
            values = bands[component][band]
            if len(values) != band_width * band_height:
                raise ValueError(f"band {BAND_NAMES[band]} of component {component} has "
                                 f"{len(values)} values, expected {band_width * band_height}")
            parent = band_parent(band)
            if parent is not None:
                parent_values = bands[component][parent]
                parent_width = band_size(width_c, rows, parent)[0]
            blocks_across, _ = codeblock_grid(band_width, band_height)
            flags = skips[component][band]
            if band:
                zero = codeblock_zero_map(values, band_width, band_height)
                for block, flag in enumerate(flags):
                    if flag and not zero[block]:
                        raise ValueError(f"skip flag on a nonzero codeblock {block} of band "
                                         f"{BAND_NAMES[band]}, component {component}")

            for y in range(band_height):
                row = y * band_width
                for block_x in range(0, band_width, CODEBLOCK_WIDTH if band else band_width):
                    if band:
                        block = (y // CODEBLOCK_HEIGHT) * blocks_across + block_x // CODEBLOCK_WIDTH
                        if y % CODEBLOCK_HEIGHT == 0:
                            encode(CONTEXT_SKIP, flags[block])
                        if flags[block]:
                            continue
                        block_end = min(block_x + CODEBLOCK_WIDTH, band_width)
                    else:
                        block_end = band_width

                    for x in range(block_x, block_end):
                        index = row + x
                        left = values[index - 1] if x else 0
                        above = values[index - band_width] if y else 0
                        above_left = values[index - band_width - 1] if x and y else 0
                        neighbourhood = neighbourhood_class(left, above, above_left)
                        if parent is None:
                            significant = 0
                        elif parent == 0:
                            significant = 1 if parent_values[row + x] else 0
                        else:
                            significant = 1 if parent_values[(y >> 1) * parent_width + (x >> 1)] else 0

                        value = values[index]
                        magnitude = abs(value)
                        if magnitude > MAX_MAGNITUDE:
                            raise ValueError(f"magnitude {magnitude} above {MAX_MAGNITUDE}")
                        code = magnitude + 1
                        data_bins = code.bit_length() - 1
                        for step in range(1, data_bins + 1):
                            encode(follow_context(step, significant, neighbourhood), 0)
                            encode(data_context(step), (code >> (data_bins - step)) & 1)
                        if data_bins < DATA_BINS:
                            encode(follow_context(data_bins + 1, significant, neighbourhood), 1)
                        if magnitude:
                            encode(sign_context(left), 1 if value < 0 else 0)

    header = bytes((qindex_luma & 0xFF, qindex_chroma & 0xFF, 0, 0))
    return header + encoder.finish(), encoder.bins


# ------------------------------------------------------------------
# Pictures in memory
# ------------------------------------------------------------------

class Memory:
    """Sparse byte-addressed memory of 64-bit little-endian words."""

    def __init__(self):
        self.words = {}

    def write_bytes(self, address, data):
        for offset, byte in enumerate(data):
            byte_address = address + offset
            index = byte_address >> 3
            shift = 8 * (byte_address & 7)
            word = self.words.get(index, 0) & ~(0xFF << shift)
            self.words[index] = word | (byte << shift)

    def write_word(self, address, value):
        if address & 7:
            raise ValueError(f"unaligned word address {address:#x}")
        self.words[address >> 3] = value & 0xFFFF_FFFF_FFFF_FFFF

    def read_word(self, address):
        return self.words.get((address & 0xFFFF_FFFF) >> 3, 0)

    def read_bytes(self, address, count):
        data = bytearray()
        for word_address in range(address & ~7, address + count, 8):
            data += self.read_word(word_address).to_bytes(8, "little")
        start = address & 7
        return bytes(data[start:start + count])


@dataclass
class PictureResult:
    width: int
    height: int
    status: int
    slices: list         # SliceResult per slice
    bins: int
    words: int


def picture_slice_table(memory, header_address):
    """(width, height, [(slice address, bytes)]) as the header gives them."""
    word = memory.read_word(header_address)
    width = word & 0xFFFF
    height = (word >> 16) & 0xFFFF
    if header_error(width, height):
        return width, height, None
    table = []
    for k in range(slice_count(height)):
        entry = memory.read_word(header_address + 8 * (k + 1))
        offset = entry & 0xFFFF_FFF8
        count = (entry >> 32) & 0xFF_FFFF
        table.append(((header_address + offset) & 0xFFFF_FFFF, count))
    return width, height, table


def decode_picture(memory, header_address):
    width, height, table = picture_slice_table(memory, header_address)
    if table is None:
        return PictureResult(width, height, STATUS_HEADER_ERROR, [], 0, 0)
    slices = []
    for k, (address, count) in enumerate(table):
        data = memory.read_bytes(address, (count + 7) & ~7)
        slices.append(decode_slice(data, count, width, slice_rows(height, k)))
    return PictureResult(width, height, 0, slices, sum(s.bins for s in slices),
                         picture_words(width, height))


def picture_output(result, output_base):
    """{byte address: 64-bit word} of every word the picture writes."""
    output = {}
    for k, decoded in enumerate(result.slices):
        address = output_base + slice_output_offset(result.width, k)
        for word in pack_words(decoded.coefficients):
            output[address] = word
            address += 8
    return output
