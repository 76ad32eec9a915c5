import numpy as np

SEED = [(1 << 17) // (2 * index + 129) for index in range(64)]
SEED_ARRAY = np.array(SEED, dtype=np.int64)

LEVEL_MASK = (1 << 12) - 1
MEAN_MASK = (1 << 10) - 1


def pack_word(level, slope, mean):
    return level | (slope << 12) | (mean << 24)


def unpack_word(word):
    return word & LEVEL_MASK, (word >> 12) & LEVEL_MASK, (word >> 24) & MEAN_MASK


def default_word(segment):
    return pack_word(128 * segment, 128, 512)


def default_bank():
    return np.array([default_word(address & 31) for address in range(256)], dtype=np.int64)


# RECIPROCAL

def reciprocal(value):
    if value < 1:
        raise ValueError("reciprocal of %d" % value)
    exponent = value.bit_length() - 1
    if exponent <= 15:
        mantissa = value << (15 - exponent)
    else:
        mantissa = value >> (exponent - 15)
    seed = SEED[(mantissa >> 9) & 63]
    product = mantissa * seed
    error = (1 << 26) - product
    return exponent, (seed * error) >> 15


def reciprocal_array(value):
    value = np.asarray(value, dtype=np.int64)
    if np.any(value < 1):
        raise ValueError("reciprocal of a value below 1")
    exponent = np.zeros_like(value)
    for bit in range(1, 48):
        exponent += (value >> bit) > 0
    left = np.clip(15 - exponent, 0, None)
    right = np.clip(exponent - 15, 0, None)
    mantissa = (value << left) >> right
    seed = SEED_ARRAY[(mantissa >> 9) & 63]
    error = (1 << 26) - mantissa * seed
    return exponent, (seed * error) >> 15


# ONE PIXEL

class FloorViolation(AssertionError):
    pass


def lane_pixel(pixel, banks, config, weight_bits):
    """One pixel. pixel is a dict of the lane inputs, banks[p][q] a sequence of 256 words."""
    full = 1 << weight_bits
    luma = pixel["y"]
    segment = luma >> 5
    fraction = luma & 31
    floor = max(config["range_floor"], 1)

    fxe = 0 if pixel["edge_x"] else pixel["fx"]
    fye = 0 if pixel["edge_y"] else pixel["fy"]
    weight_x = [0, 0]
    weight_y = [0, 0]
    for parity in (0, 1):
        weight_x[parity] = full - fxe if parity == pixel["px"] else fxe
        weight_y[parity] = full - fye if parity == pixel["py"] else fye

    total = 0
    numerator = 0
    slope_sum = 0
    spatial_sum = 0
    for row_parity in (0, 1):
        for column_parity in (0, 1):
            column = pixel["col_even"] if column_parity == 0 else pixel["col_odd"]
            word = int(banks[row_parity][column_parity][(column << 5) | segment])
            level, slope, mean = unpack_word(word)
            value = min(level + ((slope * fraction) >> 5), 4095)
            distance = abs(luma - mean)
            range_weight = max(config["range_weight"][distance >> 6], floor)
            spatial = (weight_x[column_parity] * weight_y[row_parity]) >> weight_bits
            weight = range_weight * spatial
            total += weight
            numerator += weight * value
            slope_sum += weight * slope
            spatial_sum += spatial

    if total < floor * spatial_sum or total < 1:
        raise FloorViolation("weight sum %d below floor %d times %d" % (total, floor, spatial_sum))

    exponent, inverse = reciprocal(total)
    shift = exponent - 15
    if shift >= 0:
        numerator >>= shift
        slope_sum >>= shift
    else:
        numerator <<= -shift
        slope_sum <<= -shift
    luma12 = min((numerator * inverse + (1 << 34)) >> 35, 4095)
    slope_blend = min((slope_sum * inverse + (1 << 34)) >> 35, 4095)
    luma10 = min((luma12 + 2) >> 2, 1023)

    if luma < max(config["ratio_floor"], 1):
        ratio = 256
    else:
        exponent, inverse = reciprocal(luma)
        ratio = min((luma12 * inverse + (1 << (exponent + 13))) >> (exponent + 14), config["ratio_max"])
    chroma = []
    for value in (pixel["cb"], pixel["cr"]):
        scaled = 512 + (((value - 512) * ratio) >> 8)
        scaled = min(max(scaled, 0), 1023)
        scaled = min(max(scaled, config["chroma_clip_lo"]), config["chroma_clip_hi"])
        chroma.append(scaled)

    points = config["scale_point"]
    index = luma >> 6
    offset = luma & 63
    scale = points[index] + (((points[index + 1] - points[index]) * offset) >> 6)
    shift = 8 + config["scale_shift"]
    grain_scaled = (pixel["grain"] * scale + (1 << (shift - 1))) >> shift
    grain_toned = (grain_scaled * slope_blend) >> 7
    out = min(max(luma10 + grain_toned, 0), 1023)
    out = min(max(out, config["luma_clip_lo"]), config["luma_clip_hi"])
    return out, chroma[0], chroma[1]


# MANY PIXELS

def count(coverage, name, condition):
    if coverage is not None:
        coverage[name] = coverage.get(name, 0) + int(np.count_nonzero(condition))


def lane_array(pixels, banks, config, weight_bits, coverage=None):
    """Vector form of lane_pixel. pixels holds equal-length int64 arrays; banks is a (2, 2, 256) array.

    coverage, if given, is a dict of counters of the corner cases that each pixel reached.
    """
    full = 1 << weight_bits
    luma = pixels["y"].astype(np.int64)
    segment = luma >> 5
    fraction = luma & 31
    floor = max(config["range_floor"], 1)
    range_table = np.array(config["range_weight"], dtype=np.int64)

    fxe = np.where(pixels["edge_x"] != 0, 0, pixels["fx"]).astype(np.int64)
    fye = np.where(pixels["edge_y"] != 0, 0, pixels["fy"]).astype(np.int64)
    weight_x = [np.where(pixels["px"] == parity, full - fxe, fxe) for parity in (0, 1)]
    weight_y = [np.where(pixels["py"] == parity, full - fye, fye) for parity in (0, 1)]

    total = np.zeros_like(luma)
    numerator = np.zeros_like(luma)
    slope_sum = np.zeros_like(luma)
    spatial_sum = np.zeros_like(luma)
    spatial_largest = np.zeros_like(luma)
    for row_parity in (0, 1):
        for column_parity in (0, 1):
            column = pixels["col_even"] if column_parity == 0 else pixels["col_odd"]
            word = banks[row_parity, column_parity][(column.astype(np.int64) << 5) | segment]
            level = word & LEVEL_MASK
            slope = (word >> 12) & LEVEL_MASK
            mean = (word >> 24) & MEAN_MASK
            value = np.minimum(level + ((slope * fraction) >> 5), 4095)
            distance = np.abs(luma - mean)
            range_weight = np.maximum(range_table[distance >> 6], floor)
            spatial = (weight_x[column_parity] * weight_y[row_parity]) >> weight_bits
            weight = range_weight * spatial
            count(coverage, "range weight at the floor", (range_table[distance >> 6] <= floor) & (spatial > 0))
            count(coverage, "curve value at 4095", (level + ((slope * fraction) >> 5) > 4095) & (spatial > 0))
            total += weight
            numerator += weight * value
            slope_sum += weight * slope
            spatial_sum += spatial
            spatial_largest = np.maximum(spatial_largest, spatial)

    if np.any(total < floor * spatial_sum) or np.any(total < 1):
        raise FloorViolation("weight sum below the range floor")
    count(coverage, "pixels", np.ones_like(total))
    count(coverage, "weight sum equal to floor times spatial sum", total == floor * spatial_sum)
    count(coverage, "one tile carries all weight", spatial_largest == full)
    count(coverage, "weight sum above 2^15", total >= 1 << 15)
    count(coverage, "weight sum below 2^15", total < 1 << 15)

    exponent, inverse = reciprocal_array(total)
    shift = exponent - 15
    right = np.clip(shift, 0, None)
    left = np.clip(-shift, 0, None)
    numerator = (numerator >> right) << left
    slope_sum = (slope_sum >> right) << left
    luma12 = np.minimum((numerator * inverse + (np.int64(1) << 34)) >> 35, 4095)
    slope_blend = np.minimum((slope_sum * inverse + (np.int64(1) << 34)) >> 35, 4095)
    luma10 = np.minimum((luma12 + 2) >> 2, 1023)

    below = luma < max(config["ratio_floor"], 1)
    exponent, inverse = reciprocal_array(np.maximum(luma, 1))
    rounded = (luma12 * inverse + (np.int64(1) << (exponent + 13))) >> (exponent + 14)
    ratio = np.minimum(rounded, config["ratio_max"])
    count(coverage, "ratio below the luma floor", below)
    count(coverage, "ratio at its maximum", ~below & (rounded >= config["ratio_max"]))
    count(coverage, "input luma 0", luma == 0)
    count(coverage, "input luma 1", luma == 1)
    ratio = np.where(below, 256, ratio)
    chroma = []
    for name in ("cb", "cr"):
        scaled = 512 + (((pixels[name].astype(np.int64) - 512) * ratio) >> 8)
        count(coverage, "chroma outside 0 to 1023", (scaled < 0) | (scaled > 1023))
        scaled = np.clip(scaled, 0, 1023)
        count(coverage, "chroma at a clip setting", (scaled < config["chroma_clip_lo"])
              | (scaled > config["chroma_clip_hi"]))
        scaled = np.minimum(np.maximum(scaled, config["chroma_clip_lo"]), config["chroma_clip_hi"])
        chroma.append(scaled)

    points = np.array(config["scale_point"], dtype=np.int64)
    index = luma >> 6
    offset = luma & 63
    scale = points[index] + (((points[index + 1] - points[index]) * offset) >> 6)
    shift = 8 + config["scale_shift"]
    grain_scaled = (pixels["grain"].astype(np.int64) * scale + (1 << (shift - 1))) >> shift
    grain_toned = (grain_scaled * slope_blend) >> 7
    count(coverage, "grain nonzero", grain_toned != 0)
    count(coverage, "luma with grain outside 0 to 1023", (luma10 + grain_toned < 0) | (luma10 + grain_toned > 1023))
    out = np.clip(luma10 + grain_toned, 0, 1023)
    count(coverage, "luma at a clip setting", (out < config["luma_clip_lo"]) | (out > config["luma_clip_hi"]))
    out = np.minimum(np.maximum(out, config["luma_clip_lo"]), config["luma_clip_hi"])
    return out, chroma[0], chroma[1]
