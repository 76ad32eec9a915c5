#!/usr/bin/env python3
"""Directed lane vectors with expected outputs, computed from the lane datapath formulas of the
Delphos-TMO specification (section "Lane datapath") at WEIGHT_BITS = 10.

Writes tests/cases/tmo_lane_directed.hex, which the lane unit testbench reads. Each line is one
128-bit word: 41 configuration entries, then the 1024 words of banks 0 to 3, then one word per beat
(bit 127 set) with the expected luma, Cb and Cr. Beats with bit 126 set are computed with the reset
values of the configuration entries, the others with the directed entries.
"""

import argparse
import random

W = 10


def recip(x):
    assert x >= 1
    e = x.bit_length() - 1
    m = x << (15 - e) if e <= 15 else x >> (e - 15)
    i = (m >> 9) & 63
    r0 = (1 << 17) // (2 * i + 129)
    t = m * r0
    u = (1 << 26) - t
    assert u > 0
    return e, (r0 * u) >> 15


def clamp(x, lo, hi):
    return min(max(x, lo), hi)


def lane(beat, image, banks):
    y, cb, cr = beat["y"], beat["cb"], beat["cr"]
    range_floor = max(image[16], 1)
    fxe = 0 if beat["edge_x"] else beat["fx"]
    fye = 0 if beat["edge_y"] else beat["fy"]
    total_s = total_n = total_p = spatial_sum = 0
    for p in (0, 1):
        for q in (0, 1):
            col = beat["col_odd"] if q else beat["col_even"]
            word = banks[2 * p + q][(col << 5) | (y >> 5)]
            level = word & 0xFFF
            slope = (word >> 12) & 0xFFF
            mean = (word >> 24) & 0x3FF
            v = min(level + ((slope * (y & 31)) >> 5), 4095)
            rw = max(image[abs(y - mean) >> 6], range_floor)
            wx = (1 << W) - fxe if q == beat["px"] else fxe
            wy = (1 << W) - fye if p == beat["py"] else fye
            s = (wx * wy) >> W
            w = rw * s
            total_s += w
            total_n += w * v
            total_p += w * slope
            spatial_sum += s
    assert total_s >= range_floor * spatial_sum
    e, r1 = recip(total_s)
    sh = e - 15
    nn = total_n >> sh if sh >= 0 else total_n << -sh
    pn = total_p >> sh if sh >= 0 else total_p << -sh
    y12 = min((nn * r1 + (1 << 34)) >> 35, 4095)
    slope_b = min((pn * r1 + (1 << 34)) >> 35, 4095)
    y10 = min((y12 + 2) >> 2, 1023)

    if y < max(image[39], 1):
        ratio = 256
    else:
        ey, ry = recip(y)
        ratio = min((y12 * ry + (1 << (ey + 13))) >> (ey + 14), image[40])
    chroma = []
    for c in (cb, cr):
        value = 512 + (((c - 512) * ratio) >> 8)
        chroma.append(clamp(clamp(value, 0, 1023), image[37], image[38]))

    points = image[17:34]
    i, j = y >> 6, y & 63
    sc = points[i] + (((points[i + 1] - points[i]) * j) >> 6)
    n = 8 + image[34]
    gs = (beat["grain"] * sc + (1 << (n - 1))) >> n
    gt = (gs * slope_b) >> 7
    yo = clamp(clamp(y10 + gt, 0, 1023), image[35], image[36])
    return yo, chroma[0], chroma[1]


def directed_image():
    range_weight = [1023, 1000, 900, 760, 600, 450, 300, 180, 100, 40, 10, 0, 0, 0, 0, 0]
    scale_point = [0, 16, 40, 64, 96, 128, 160, 192, 224, 255, 255, 240, 200, 160, 120, 80, 40]
    # floor 0 is taken as 1; luma clip 8..1015; chroma clip 16..1008; ratio floor 0; ratio max 6.0
    return range_weight + [0] + scale_point + [0, 8, 1015, 16, 1008, 0, 0x600]


def reset_image():
    return [(1 << W) - 1] * 16 + [1] + [0] * 17 + [0, 0, 1023, 0, 1023, 16, 0x400]


def directed_banks():
    means = [80, 80, 200, 512, 700, 940, 1023, 0]
    gammas = [0.5, 0.8, 1.0, 1.5, 2.2]
    banks = []
    for b in range(4):
        words = []
        for c in range(8):
            if c == 6:
                # a step: one segment carries the largest slope
                levels = [0] * 16 + [4095] * 17
            else:
                gamma = gammas[(b + c) % len(gammas)]
                levels = [min(4095, int(4095 * (s / 32) ** gamma)) for s in range(33)]
            mean = means[(c + b) % 8] if c >= 2 else means[c]
            for s in range(32):
                slope = levels[s + 1] - levels[s]
                words.append((mean << 24) | (slope << 12) | levels[s])
        banks.append(words)
    return banks


def beat(y, cb=512, cr=512, fx=0, fy=0, px=0, py=0, edge_x=0, edge_y=0, col_even=0, col_odd=0, grain=0):
    return dict(y=y, cb=cb, cr=cr, fx=fx, fy=fy, px=px, py=py, edge_x=edge_x, edge_y=edge_y,
                col_even=col_even, col_odd=col_odd, grain=grain)


def directed_beats(rng, count):
    beats = [
        # star over dark tiles: every range weight falls to the floor
        beat(800, 600, 400, fx=512, fy=512),
        beat(1023, 700, 300, fx=100, fy=900, px=1, py=1),
        beat(940, 512, 512, fx=1023, fy=0, px=1),
        # picture corners: one tile carries all the spatial weight
        beat(940, 640, 384, fx=300, fy=700, px=1, py=0, edge_x=1, edge_y=1, col_even=2, col_odd=2),
        beat(940, 640, 384, fx=1023, fy=1023, px=0, py=1, edge_x=1, edge_y=1, col_even=3, col_odd=1),
        beat(10, 400, 600, fx=5, fy=9, px=1, py=1, edge_x=1, edge_y=1, col_even=4, col_odd=5),
        # input luma 0 and 1
        beat(0, 0, 1023),
        beat(1, 520, 500, fx=200, fy=300),
        beat(0, 1023, 0, col_even=5, col_odd=4, grain=-512),
        beat(1, 1023, 0, col_even=5, col_odd=4, grain=511),
        beat(1, 513, 511, col_even=3, col_odd=2, px=1, fx=40, fy=1000),
        beat(2, 300, 700, col_even=1, col_odd=3),
        beat(31, 512, 513),
        beat(32, 511, 512),
        # edge flags one at a time
        beat(512, 100, 900, fx=1023, fy=400, px=0, py=1, edge_x=1, col_even=3, col_odd=3),
        beat(512, 100, 900, fx=400, fy=1023, px=1, py=0, edge_y=1, col_even=3, col_odd=3),
        beat(300, 800, 200, fx=777, fy=1, px=1, py=1, edge_x=1, col_even=7, col_odd=6),
        beat(300, 800, 200, fx=1, fy=777, px=0, py=0, edge_y=1, col_even=6, col_odd=7),
        # full-swing grain where the scaling function is at its top and slopes are steep
        beat(576, 512, 512, fx=0, fy=0, col_even=6, col_odd=6, grain=511),
        beat(576, 512, 512, fx=0, fy=0, col_even=6, col_odd=6, grain=-512),
        beat(600, 512, 512, fx=512, fy=512, col_even=6, col_odd=6, grain=-512),
        beat(600, 512, 512, fx=512, fy=512, col_even=6, col_odd=6, grain=511),
        beat(520, 0, 1023, fx=700, fy=300, px=1, py=0, col_even=6, col_odd=2, grain=-300),
        beat(576, 530, 490, fx=200, fy=800, col_even=3, col_odd=4, grain=511),
        beat(576, 530, 490, fx=200, fy=800, col_even=3, col_odd=4, grain=-512),
        beat(620, 530, 490, fx=900, fy=100, px=1, py=1, col_even=2, col_odd=3, grain=-512),
        # full-scale fractions and chroma extremes
        beat(1023, 0, 0, fx=1023, fy=1023, px=1, py=1, col_even=7, col_odd=7),
        beat(1023, 1023, 1023, fx=1023, fy=1023, px=0, py=0, col_even=5, col_odd=5),
        beat(700, 1023, 0, fx=0, fy=1023, px=1, py=0, col_even=4, col_odd=4),
    ]
    for _ in range(count):
        y = rng.choice([0, 1, 2, 1023, rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)])
        beats.append(beat(y, rng.randrange(1024), rng.randrange(1024),
                          fx=rng.randrange(1 << W), fy=rng.randrange(1 << W),
                          px=rng.randrange(2), py=rng.randrange(2),
                          edge_x=int(rng.random() < 0.15), edge_y=int(rng.random() < 0.15),
                          col_even=rng.randrange(8), col_odd=rng.randrange(8),
                          grain=rng.choice([-512, 511, rng.randrange(-512, 512)])))
    return beats


def reset_beats(rng, count):
    beats = [
        # either side of the reset ratio floor of 16
        beat(15, 700, 300, fx=100, fy=200, col_even=2, col_odd=3),
        beat(16, 700, 300, fx=100, fy=200, col_even=2, col_odd=3),
        beat(15, 900, 100, px=1, py=1, col_even=4, col_odd=0),
        beat(16, 900, 100, px=1, py=1, col_even=4, col_odd=0),
        beat(17, 100, 900, fx=1023, fy=1023, col_even=5, col_odd=5),
        # top of the reset luma and chroma clips
        beat(1023, 1023, 0, col_even=3, col_odd=3),
        beat(1023, 1023, 0, fx=1023, fy=1023, col_even=6, col_odd=6),
        # beats whose output moves by one step when every range weight is 2^W - 2 instead of 2^W - 1
        beat(751, 725, 791, fx=238, fy=283, col_even=3, col_odd=7),
        beat(321, 1011, 146, fx=998, fy=693, col_even=6, col_odd=0),
        beat(907, 146, 147, fx=46, fy=192, px=1, col_even=4, col_odd=1),
        beat(124, 667, 318, fx=686, fy=646, px=1, py=1, col_even=0, col_odd=2),
        beat(835, 5, 815, fx=264, fy=826, px=1, py=1, col_even=0, col_odd=4),
    ]
    for _ in range(count):
        beats.append(beat(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024),
                          fx=rng.randrange(1 << W), fy=rng.randrange(1 << W),
                          px=rng.randrange(2), py=rng.randrange(2),
                          edge_x=int(rng.random() < 0.15), edge_y=int(rng.random() < 0.15),
                          col_even=rng.randrange(8), col_odd=rng.randrange(8),
                          grain=rng.randrange(-512, 512)))
    return beats


def pack(b, expected):
    fields = [
        (b["y"], 10), (b["cb"], 10), (b["cr"], 10), (b["fx"], 10), (b["fy"], 10),
        (b["px"], 1), (b["py"], 1), (b["edge_x"], 1), (b["edge_y"], 1),
        (b["col_even"], 3), (b["col_odd"], 3), (b["grain"] & 0x3FF, 10),
        (expected[0], 10), (expected[1], 10), (expected[2], 10),
    ]
    word, place = 0, 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << place
        place += bits
    return word | (1 << 127)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/tmo_lane_directed.hex")
    parser.add_argument("--random-beats", type=int, default=300)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    image = directed_image()
    banks = directed_banks()
    words = list(image)
    for bank in banks:
        words.extend(bank)
    for b in reset_beats(rng, 40):
        words.append(pack(b, lane(b, reset_image(), banks)) | (1 << 126))
    for b in directed_beats(rng, args.random_beats):
        words.append(pack(b, lane(b, image, banks)))
    with open(args.out, "w") as out:
        out.write("// Generated by tests/unit/tmo_lane_vectors.py; do not edit.\n")
        for word in words:
            out.write(f"{word:032x}\n")


if __name__ == "__main__":
    main()
