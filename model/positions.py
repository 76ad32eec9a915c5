import numpy as np

COLUMNS = 16
ROWS = 9


def axis_fields(position, size, increment, last, weight_bits):
    """Indices, fraction and edge flag along one axis, for an array of positions."""
    position = np.asarray(position, dtype=np.int64)
    half = size // 2
    inside = (position >= half) & (position < last * size + half)
    before = position < half
    first = np.where(inside, (position - half) // size, np.where(before, 0, last))
    second = np.where(inside, first + 1, np.where(before, 1, last - 1))
    centre = first * size + half
    fraction = np.minimum(((position - centre) * increment) >> 10, (1 << weight_bits) - 1)
    fraction = np.where(inside, fraction, 0)
    edge = (~inside).astype(np.int64)
    return first, second, fraction, edge


def lane_fields(x, line, settings, weight_bits):
    """The lane's position inputs for pixels at columns x of one line."""
    x = np.asarray(x, dtype=np.int64)
    c0, c1, fx, edge_x = axis_fields(x, settings["tile_w"], settings["inc_x"], COLUMNS - 1, weight_bits)
    r0, r1, fy, edge_y = axis_fields(np.full_like(x, line), settings["tile_h"], settings["inc_y"], ROWS - 1,
                                     weight_bits)
    even = np.where((c0 & 1) == 0, c0, c1)
    odd = np.where((c0 & 1) == 0, c1, c0)
    return {
        "c0": c0, "c1": c1, "r0": r0, "r1": r1,
        "fx": fx, "fy": fy, "edge_x": edge_x, "edge_y": edge_y,
        "px": c0 & 1, "py": r0 & 1,
        "col_even": even >> 1, "col_odd": odd >> 1,
    }


def centre(index, size):
    return index * size + size // 2


# HARDWARE ACCUMULATOR

def accumulator_fractions(length, size, increment, last, weight_bits, step_lanes=4):
    """Fractions as the input stage forms them, from a running sum that restarts at each centre.

    The sum advances by step_lanes increments a step (a beat, or a line with step_lanes 1) and
    lane k adds k increments. Returns the fraction of every position, the sum before saturation,
    and whether that sum reached 2^(W+10) between the first and the last centre.
    """
    limit = 1 << (weight_bits + 10)
    fractions = np.zeros(length, dtype=np.int64)
    raw = np.zeros(length, dtype=np.int64)
    wrapped = False
    saturating = 0
    running = 0
    for start in range(0, length, step_lanes):
        if start % size == size // 2:
            saturating = 0
            running = 0
        for lane in range(step_lanes):
            position = start + lane
            if position >= length:
                break
            raw[position] = running + lane * increment
            if centre(0, size) <= position < centre(last, size):
                if raw[position] >= limit:
                    wrapped = True
                fractions[position] = min(saturating + lane * increment, limit - 1) >> 10
        saturating = min(saturating + step_lanes * increment, limit - 1)
        running += step_lanes * increment
    return fractions, raw, wrapped
