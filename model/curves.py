from lane import default_word, pack_word

BINS = 32
TILES = 16
BIN_LIMIT = 65535
SUM_BITS = 28


def default_curve():
    return [default_word(segment) for segment in range(BINS)]


def build_tile(bins, luma_sum, clip_limit, tile_w, tile_h):
    """The 32 segment words of one tile, from its bins and luma sum."""
    excess = sum(max(count - clip_limit, 0) for count in bins)
    clipped = [min(count, clip_limit) for count in bins]
    spread = [count + (excess >> 5) for count in clipped]
    total = sum(spread)
    if total == 0:
        return default_curve()

    levels = []
    cumulative = 0
    for count in spread:
        levels.append((cumulative * 4095) // total)
        cumulative += count
    levels.append(4095)
    mean = min(luma_sum // ((tile_w // 4) * tile_h), 1023)
    return [pack_word(levels[segment], levels[segment + 1] - levels[segment], mean) for segment in range(BINS)]


class HistogramEngine:
    """Two banks of 16 tiles of 32 saturating bins, with a luma sum per tile."""

    def __init__(self):
        self.bins = [[[0] * BINS for _ in range(TILES)] for _ in range(2)]
        self.sums = [[0] * TILES for _ in range(2)]

    def clear(self, bank):
        self.bins[bank] = [[0] * BINS for _ in range(TILES)]
        self.sums[bank] = [0] * TILES

    def clear_all(self):
        self.clear(0)
        self.clear(1)

    def add(self, bank, column, luma):
        tile = self.bins[bank][column]
        bin_index = luma >> 5
        tile[bin_index] = min(tile[bin_index] + 1, BIN_LIMIT)
        self.sums[bank][column] += luma
        if self.sums[bank][column] >= 1 << SUM_BITS:
            raise OverflowError("tile luma sum exceeds %d bits" % SUM_BITS)

    def take(self, bank):
        """Bins and sums of a bank; the bank is cleared, as the builder writes it back as zero."""
        bins = self.bins[bank]
        sums = self.sums[bank]
        self.clear(bank)
        return bins, sums


def build_row(bins, sums, clip_limit, tile_w, tile_h):
    return [build_tile(bins[column], sums[column], clip_limit, tile_w, tile_h) for column in range(TILES)]


# MEMORY MAPS

def frame_store_location(row, column, segment):
    macro = (row + (column & 1)) % 3
    address = 256 * (2 * (row // 3) + (column & 1)) + 32 * (column >> 1) + segment
    return macro, address


def histogram_location(column, bin_index):
    return 8 * column + (bin_index >> 2), bin_index & 3
