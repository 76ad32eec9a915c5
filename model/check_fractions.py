#!/usr/bin/env python3

import argparse
import sys

import numpy as np

from positions import COLUMNS, ROWS, accumulator_fractions, axis_fields, centre

GEOMETRIES = (("8K", 480, 480), ("4K", 240, 240))
WEIGHT_BITS = (8, 10, 12)


def increment(size, weight_bits, kind):
    if kind == "spec":
        return -(-(1 << (weight_bits + 10)) // size)
    if kind == "w-bit":
        return ((1 << weight_bits) // size) << 10
    if kind == "w-bit-ceil":
        return -(-(1 << weight_bits) // size) << 10
    raise ValueError(kind)


def check_axis(label, size, count, weight_bits, step, kind):
    """Check one axis: fractions within 1 LSB of exact, the last before each centre near full scale, no wrap."""
    last = count - 1
    length = count * size
    step_size = increment(size, weight_bits, kind)
    fractions, raw, wrapped = accumulator_fractions(length, size, step_size, last, weight_bits, step)
    limit = 1 << (weight_bits + 10)

    position = np.arange(length)
    inside = (position >= centre(0, size)) & (position < centre(last, size))
    offset = (position - size // 2) % size
    exact = offset * (1 << weight_bits) / size
    error = np.where(inside, np.abs(fractions - exact), 0.0)
    worst = float(error.max())

    before = np.array([centre(index, size) - 1 for index in range(1, count)])
    short = float(np.max(exact[before] - fractions[before]))
    formula = axis_fields(position, size, step_size, last, weight_bits)[2]
    same = bool(np.array_equal(np.where(inside, fractions, 0), formula)) or wrapped

    passed = worst <= 1.0 and short <= 1.0 and not wrapped and same
    print("%s W=%-2d %-7s step %7d: worst error %6.3f LSB, shortfall before a centre %6.3f LSB, "
          "largest sum %8d of %8d%s%s: %s"
          % (label, weight_bits, "columns" if step == 4 else "rows", step_size, worst, short,
             int(raw[inside].max()), limit, ", wraps" if wrapped else "",
             "" if same else ", differs from the specification's formula", "pass" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the input stage fractions at 8K and 4K tile sizes.")
    parser.add_argument("--increment", choices=("spec", "w-bit", "w-bit-ceil"), default="spec",
                        help="spec: ceil(2^(W+10)/size); w-bit and w-bit-ceil: a step with only W fraction bits")
    arguments = parser.parse_args()

    passed = True
    for label, tile_w, tile_h in GEOMETRIES:
        for weight_bits in WEIGHT_BITS:
            passed &= check_axis(label, tile_w, COLUMNS, weight_bits, 4, arguments.increment)
            passed &= check_axis(label, tile_h, ROWS, weight_bits, 1, arguments.increment)
    print("RESULT fractions %s" % ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
