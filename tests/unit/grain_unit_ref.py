#!/usr/bin/env python3
"""Expected grain templates and block offsets for the grain unit testbench.

Writes the Gaussian table, the two command cases, both templates and the block
offsets of both seeds as hex files for $readmemh. The formulas are those of the
specification, section Grain. The Gaussian table here is random test data.
"""

import argparse
import pathlib
import random

TEMPLATE_ROWS = 73
TEMPLATE_COLUMNS = 82
BLOCK_ROWS = 4
BLOCK_COLUMNS = 8


def clamp(value, low, high):
    return min(max(value, low), high)


def next_random(state, bits):
    bit = (state ^ (state >> 1) ^ (state >> 3) ^ (state >> 12)) & 1
    state = (state >> 1) | (bit << 15)
    return state, (state >> (16 - bits)) & ((1 << bits) - 1)


def generate_template(gauss, seed, lag, ar_shift, scale_shift, coeff):
    """Return the template rows and the set of Gaussian entries that were read."""
    shift = 2 + scale_shift
    state = seed
    used = set()
    template = [[0] * TEMPLATE_COLUMNS for _ in range(TEMPLATE_ROWS)]
    for y in range(TEMPLATE_ROWS):
        for x in range(TEMPLATE_COLUMNS):
            state, index = next_random(state, 11)
            used.add(index)
            template[y][x] = clamp((gauss[index] + (1 << (shift - 1))) >> shift, -512, 511)

    ar_bits = ar_shift + 6
    for y in range(3, TEMPLATE_ROWS):
        for x in range(3, TEMPLATE_COLUMNS - 3):
            total = 0
            position = 0
            for dr in range(-lag, 1):
                for dc in range(-lag, lag + 1):
                    if dr == 0 and dc == 0:
                        break
                    total += template[y + dr][x + dc] * coeff[position]
                    position += 1
            filtered = template[y][x] + ((total + (1 << (ar_bits - 1))) >> ar_bits)
            template[y][x] = clamp(filtered, -512, 511)
    return template, used


def block_offsets(seed):
    """Random byte of every block, rows first; ox and oy follow from it."""
    result = []
    for by in range(BLOCK_ROWS):
        state = seed ^ ((((37 * by + 178) & 255) << 8) ^ ((173 * by + 105) & 255))
        for _ in range(BLOCK_COLUMNS):
            state, value = next_random(state, 8)
            result.append(value)
    return result


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    path.write_text("".join(f"{value & mask:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=1, help="seed of the test data")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    gauss = [clamp(int(rng.gauss(0, 700)), -2048, 2047) for _ in range(2048)]

    # Case 0 has lag 3 and random coefficients, with both extremes present, and the smallest
    # Gaussian shift, so that both passes clamp. Case 1 has lag 0, so its template is the Gaussian
    # pass alone. Cases 2 and 3 cover lags 1 and 2.
    coeff0 = [rng.randint(-40, 40) for _ in range(24)]
    coeff0[rng.randrange(24)] = -128
    coeff0[rng.randrange(24)] = 127
    cases = [
        dict(seed=rng.randrange(1, 65536), lag=3, ar_shift=2, scale_shift=0, coeff=coeff0),
        dict(seed=rng.randrange(1, 65536), lag=0, ar_shift=2, scale_shift=3,
             coeff=[rng.randint(-128, 127) for _ in range(24)]),
        dict(seed=rng.randrange(1, 65536), lag=1, ar_shift=1, scale_shift=1,
             coeff=[rng.randint(-60, 60) for _ in range(24)]),
        dict(seed=rng.randrange(1, 65536), lag=2, ar_shift=3, scale_shift=2,
             coeff=[rng.randint(-60, 60) for _ in range(24)]),
    ]

    params = []
    for number, case in enumerate(cases):
        template, used = generate_template(gauss, case["seed"], case["lag"], case["ar_shift"],
                                           case["scale_shift"], case["coeff"])
        samples = [value for row in template for value in row]
        write_hex(out / f"template{number}.hex", samples, 10)
        write_hex(out / f"offsets{number}.hex", block_offsets(case["seed"]), 8)

        # An entry that this case never reads, for a table write during its generation.
        unused = sorted(set(range(2048)) - used)
        spare_index = rng.choice(unused)
        spare_value = rng.randrange(-2048, 2048)

        words = [case["seed"], case["lag"], case["ar_shift"], case["scale_shift"]]
        words += [value & 0xFFFF for value in case["coeff"]]
        words += [spare_index, spare_value & 0xFFFF, 0, 0]
        params += words

        clamped = sum(1 for value in samples if value in (-512, 511))
        print(f"case {number}: seed 0x{case['seed']:04x} lag {case['lag']} ar_shift {case['ar_shift']} "
              f"scale_shift {case['scale_shift']} clamped {clamped} of {len(samples)} "
              f"unused entries {len(unused)}")

    write_hex(out / "gauss.hex", gauss, 12)
    write_hex(out / "params.hex", params, 16)


if __name__ == "__main__":
    main()
