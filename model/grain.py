import numpy as np

TEMPLATE_ROWS = 73
TEMPLATE_COLUMNS = 82
GAUSSIAN_ENTRIES = 2048
BLOCK = 32


class RandomRegister:

    def __init__(self, value):
        self.value = value & 0xFFFF

    def next(self, bits):
        value = self.value
        bit = (value ^ (value >> 1) ^ (value >> 3) ^ (value >> 12)) & 1
        value = (value >> 1) | (bit << 15)
        self.value = value
        return (value >> (16 - bits)) & ((1 << bits) - 1)


def gaussian_table(seed, sigma=512.0):
    """A seeded, rounded normal distribution in the signed 12-bit range."""
    generator = np.random.default_rng(seed)
    values = np.rint(generator.normal(0.0, sigma, GAUSSIAN_ENTRIES))
    return [int(value) for value in np.clip(values, -2048, 2047)]


def coefficient_count(lag):
    return 2 * lag * (lag + 1)


def clamp(value, low, high):
    return min(max(value, low), high)


def make_template(gaussian, seed, lag, ar_shift_field, scale_shift, coefficients, limits=(-512, 511)):
    """The 73 x 82 luma template for one grain command.

    gaussian is the table as a list of 2048 signed values; coefficients are signed. limits are the bounds of
    both clamps; wider ones show whether a clamp acts.
    """
    low, high = limits
    register = RandomRegister(seed)
    shift = 2 + scale_shift
    rounding = 1 << (shift - 1)
    template = [[0] * TEMPLATE_COLUMNS for _ in range(TEMPLATE_ROWS)]
    for y in range(TEMPLATE_ROWS):
        row = template[y]
        for x in range(TEMPLATE_COLUMNS):
            row[x] = clamp((gaussian[register.next(11)] + rounding) >> shift, low, high)

    taps = []
    for row_offset in range(-lag, 1):
        for column_offset in range(-lag, lag + 1):
            if row_offset == 0 and column_offset == 0:
                break
            taps.append((row_offset, column_offset))
    taps = [(row_offset, column_offset, coefficients[position])
            for position, (row_offset, column_offset) in enumerate(taps)]
    ar_shift = ar_shift_field + 6
    ar_rounding = 1 << (ar_shift - 1)
    for y in range(3, TEMPLATE_ROWS):
        for x in range(3, TEMPLATE_COLUMNS - 3):
            total = 0
            for row_offset, column_offset, coefficient in taps:
                total += template[y + row_offset][x + column_offset] * coefficient
            template[y][x] = clamp(template[y][x] + ((total + ar_rounding) >> ar_shift), low, high)
    return template


def block_row_offsets(seed, block_row, block_columns):
    """Offsets (ox, oy) of each block of one block row."""
    register = RandomRegister(seed ^ ((((37 * block_row + 178) & 255) << 8)) ^ ((173 * block_row + 105) & 255))
    offsets = []
    for _ in range(block_columns):
        value = register.next(8)
        offsets.append((9 + 2 * (value >> 4), 9 + 2 * (value & 15)))
    return offsets


class FrameGrain:
    """Grain samples of one frame: a template and the seed that was taken with it."""

    def __init__(self, template, seed, width):
        self.template = np.array(template, dtype=np.int64)
        self.seed = seed
        self.block_columns = (width + BLOCK - 1) // BLOCK
        self.rows = {}

    def samples(self, x, line):
        x = np.asarray(x, dtype=np.int64)
        block_row = line >> 5
        if block_row not in self.rows:
            offsets = block_row_offsets(self.seed, block_row, self.block_columns)
            self.rows[block_row] = np.array(offsets, dtype=np.int64)
        offsets = self.rows[block_row]
        block = x >> 5
        if np.any(block >= len(offsets)):
            extra = block_row_offsets(self.seed, block_row, int(block.max()) + 1)
            offsets = self.rows[block_row] = np.array(extra, dtype=np.int64)
        ox = offsets[block, 0]
        oy = offsets[block, 1]
        return self.template[oy + (line & 31), ox + (x & 31)]


# MEMORY MAPS

def template_location(y, x):
    word = 14 * y + x // 6
    return word & 3, word >> 2, x % 6


def gaussian_location(index):
    return index >> 10, (index >> 2) & 255, index & 3
