#!/usr/bin/env python3

import argparse
import filecmp
import os
import sys

import numpy as np

import casefile as cf
import registers as reg
from delphos_model import BUILDER_ROW_CYCLES, ZERO, DelphosModel, plus
from grain import gaussian_table, make_template
from lane import LEVEL_MASK, MEAN_MASK
from positions import ROWS, centre

WEIGHT_BITS = 11
HBLANK = 330
GAUSSIAN_SEED = 4111
NARROW_TILE_W = 8


def building_tile_h(tile_w=NARROW_TILE_W, hblank=HBLANK, row_cycles=BUILDER_ROW_CYCLES):
    """Smallest even TILE_H whose tile row gives the curve builder row_cycles before its bank is reused."""
    line = 4 * tile_w + hblank
    tile_h = 2
    while hblank + (tile_h - 1) * line < row_cycles:
        tile_h += 2
    return tile_h


BUILD_TH = building_tile_h()


class CaseError(Exception):
    pass


# CASE BUILDER

class Case:

    def __init__(self, name, seed, vblank, backpressure=0, gaps=0, mode=0):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.vblank = vblank
        self.backpressure = backpressure
        self.gaps = gaps
        self.mode = mode
        self.beats = []
        self.ops = []
        self.geometry = None
        self.remainder = []
        self.window = None
        self.checks = []

    def op(self, code, addr=0, data=0, when=None, attr=0):
        self.ops.append({"when": len(self.beats) if when is None else when, "op": code, "attr": attr,
                         "addr": addr, "data": data})

    def write(self, addr, data, when=None, attr=0):
        self.op(cf.OP_WRITE, addr, data, when, attr)

    def read(self, addr, when=None, attr=0):
        self.op(cf.OP_READ, addr, None, when, attr)

    def idle(self, cycles, when=None):
        self.op(cf.OP_IDLE, 0, cycles, when)

    def writes(self, pairs, when=None):
        for addr, data in pairs:
            self.write(addr, data, when)

    def commit(self, grain=False, poll=True, settle=True, when=None):
        self.write(reg.COMMAND, reg.COMMAND_COMMIT | (reg.COMMAND_GRAIN if grain else 0), when)
        if poll:
            self.op(cf.OP_POLL_COMMAND, when=when)
        if settle:
            self.idle(200, when)

    def start(self):
        self.idle(2500)
        self.write(reg.STATUS, 0xF)

    def gaussian(self):
        for index, value in enumerate(gaussian_table(GAUSSIAN_SEED)):
            self.write(reg.GAUSSIAN + 4 * index, value & 0xFFF)

    def frame(self, tile_w, tile_h, content, lines=None, last_beats=None):
        """Append a frame of content (lines x width x 3), cut after `lines` lines and `last_beats` beats."""
        width = 16 * tile_w
        total = 9 * tile_h
        if self.geometry is None:
            self.geometry = (4 * tile_w, total)
        picture = content(self.rng, tile_w, tile_h)
        assert picture.shape == (total, width, 3)
        start = len(self.beats)
        frame = []
        for line in range(total):
            for beat in range(4 * tile_w):
                pixels = [tuple(int(v) for v in picture[line, 4 * beat + lane]) for lane in range(4)]
                sof = 1 if line == 0 and beat == 0 else 0
                eol = 1 if beat == 4 * tile_w - 1 else 0
                frame.append((sof, eol, cf.pack_pixels(pixels)))
        count = len(frame)
        if lines is not None:
            count = lines * 4 * tile_w if last_beats is None else (lines - 1) * 4 * tile_w + last_beats
        self.beats.extend(frame[:count])
        self.remainder = frame[count:]
        return start

    def resume(self):
        """Offer the rest of the frame that was cut last; after a reset the block discards it."""
        self.beats.extend(self.remainder)
        self.remainder = []

    def discarded(self, count):
        for _ in range(count):
            pixels = [tuple(int(v) for v in self.rng.integers(0, 1024, 3)) for _ in range(4)]
            self.beats.append((0, 0, cf.pack_pixels(pixels)))

    def finish(self):
        self.ops.sort(key=lambda op: op["when"])
        params = [0] * cf.PARAM_WORDS
        params[cf.PARAM_FRAMES] = sum(beat[0] for beat in self.beats)
        params[cf.PARAM_BEATS_PER_LINE], params[cf.PARAM_LINES_PER_FRAME] = self.geometry or (0, 0)
        params[cf.PARAM_HBLANK] = HBLANK
        params[cf.PARAM_VBLANK] = self.vblank
        params[cf.PARAM_BACKPRESSURE] = self.backpressure
        params[cf.PARAM_GAPS] = self.gaps
        params[cf.PARAM_SEED] = self.seed
        params[cf.PARAM_MODE] = self.mode
        if self.window is not None:
            params[cf.PARAM_WINDOW_FIRST], params[cf.PARAM_WINDOW_END] = self.window
        model = DelphosModel(params, WEIGHT_BITS)
        expected, ops = model.run(self.beats, self.ops)
        for check in self.checks:
            check(model)
        params[cf.PARAM_INPUT_BEATS] = len(self.beats)
        params[cf.PARAM_OUTPUT_BEATS] = len(expected)
        params[cf.PARAM_OPS] = len(ops)
        return params, expected, ops, model


# SETTINGS

def geometry(tile_w, tile_h):
    return [(reg.TILE_SIZE, tile_w | (tile_h << 16)),
            (reg.INC_X, reg.increment(tile_w, WEIGHT_BITS)),
            (reg.INC_Y, reg.increment(tile_h, WEIGHT_BITS))]


def pair(address, low, high):
    return [(address, low | (high << 16))]


def table(address, values):
    return [(address + 4 * index, value) for index, value in enumerate(values)]


def falling_weights(scale, width):
    full = (1 << WEIGHT_BITS) - 1
    return [int(round(full * np.exp(-(index / width) ** 2) * scale)) for index in range(16)]


def grain_settings(seed, lag, ar_shift_field, scale_shift, coefficients):
    values = [coefficient & 0xFF for coefficient in coefficients] + [0] * (24 - len(coefficients))
    return ([(reg.GRAIN_SEED, seed), (reg.GRAIN_PARAM, lag | (ar_shift_field << 4) | (scale_shift << 8))]
            + table(reg.AR_COEFF, values))


def random_coefficients(rng, lag, bound):
    return [int(value) for value in rng.integers(-bound, bound + 1, 2 * lag * (lag + 1))]


# CONTENT

def textured(rng, tile_w, tile_h):
    """Each tile its own luma level and spread, so that curves and means differ from tile to tile."""
    lines = 9 * tile_h
    width = 16 * tile_w
    base = rng.integers(40, 980, (9, 16))
    spread = rng.integers(8, 300, (9, 16))
    rows = np.arange(lines) // tile_h
    columns = np.arange(width) // tile_w
    level = base[rows][:, columns]
    width_of = spread[rows][:, columns]
    luma = level + rng.normal(0.0, 1.0, (lines, width)) * width_of
    picture = np.empty((lines, width, 3), dtype=np.int64)
    picture[:, :, 0] = np.clip(np.rint(luma), 0, 1023)
    picture[:, :, 1:] = rng.integers(0, 1024, (lines, width, 2))
    return picture


def full_swing(rng, tile_w, tile_h):
    return rng.integers(0, 1024, (9 * tile_h, 16 * tile_w, 3))


def dark(rng, tile_w, tile_h):
    """Dark picture (tile means near 80) with brighter corner tiles (means near 200)."""
    lines = 9 * tile_h
    width = 16 * tile_w
    picture = np.empty((lines, width, 3), dtype=np.int64)
    picture[:, :, 0] = rng.integers(60, 101, (lines, width))
    for row, column in ((0, 0), (8, 15), (0, 15), (8, 0)):
        block = picture[row * tile_h:(row + 1) * tile_h, column * tile_w:(column + 1) * tile_w, 0]
        block[:] = rng.integers(180, 221, block.shape)
    picture[:, :, 1:] = rng.integers(0, 1024, (lines, width, 2))
    picture[0, 0:4, 0] = (0, 1, 0, 1)
    return picture


def dark_with_highlights(rng, tile_w, tile_h):
    """Stars (Y 800) over dark tiles, logos (Y 940) at the corners, and the smallest input lumas."""
    picture = dark(rng, tile_w, tile_h)
    lines, width, _ = picture.shape
    for _ in range(200):
        line = int(rng.integers(0, lines))
        x = int(rng.integers(0, width))
        picture[line, x, 0] = 800
    picture[0, :, 0][::37] = 800
    picture[-1, :, 0][::29] = 800
    picture[:, 0, 0][::5] = 800
    picture[:, -1, 0][::7] = 800
    for line_slice, column_slice in ((slice(0, 2), slice(0, 4)), (slice(-2, None), slice(-4, None)),
                                     (slice(0, 2), slice(-4, None)), (slice(-2, None), slice(0, 4))):
        picture[line_slice, column_slice, 0] = 940
    special = [0, 1, 2, 15, 16, 17, 1023]
    for index in range(300):
        line = int(rng.integers(0, lines))
        x = int(rng.integers(0, width))
        picture[line, x, 0] = special[index % len(special)]
        picture[line, x, 1] = (0, 1023, 512, 300, 700)[index % 5]
        picture[line, x, 2] = (1023, 0, 512, 700, 300)[index % 5]
    return picture


# RUNS

def run_from_reset():
    case = Case("from_reset", 11, vblank=10000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH))
    case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 5.0)) + [(reg.RANGE_FLOOR, 3)])
    case.commit()
    case.discarded(5)
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    case.writes(geometry(NARROW_TILE_W, 4), when=first + 3 * 32)
    case.commit(when=first + 3 * 32)
    case.frame(NARROW_TILE_W, 4, textured)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    case.read(reg.TILE_SIZE)
    return case


def run_workload():
    case = Case("workload", 1, vblank=30000, mode=cf.MODE_WORKLOAD)
    rng = np.random.default_rng(101)
    case.start()
    case.gaussian()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH))
    case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 6.0)) + [(reg.RANGE_FLOOR, 8)])
    # Scaling points stay near full scale for activity, but vary in their low bits and steps both ways.
    points = [255, 247, 252, 236, 244, 255, 229, 240, 232, 248, 255, 225, 241, 250, 236, 243, 255]
    case.writes(table(reg.SCALE_POINT, points) + [(reg.SCALE_SHIFT, 0), (reg.GRAIN_APPLY, 1)])
    case.writes(grain_settings(0x3A5C, 3, 1, 0, random_coefficients(rng, 3, 40)))
    case.commit(grain=True, poll=False, settle=False)

    # table reads, and writes of the values it holds, while the generator reads it for frame 1
    table_values = gaussian_table(GAUSSIAN_SEED)
    for index in (5, 700, 1023, 1024, 1500, 2047):
        case.read(reg.GAUSSIAN + 4 * index)
        case.write(reg.GAUSSIAN + 4 * index, table_values[index] & 0xFFF)
    case.op(cf.OP_POLL_COMMAND)
    case.idle(200)
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)

    # a second grain command in the frame replaces the first, which never runs
    when = first + 32 + 9
    case.writes(grain_settings(0x1111, 2, 0, 1, random_coefficients(rng, 2, 20)), when=when)
    case.commit(grain=True, poll=False, settle=False, when=when)
    when = first + 2 * 32
    case.writes(geometry(480, 2), when=when)
    case.writes(grain_settings(0xC3B1, 3, 1, 0, random_coefficients(rng, 3, 40)), when=when)
    case.commit(grain=True, poll=False, settle=False, when=when)
    case.frame(480, 2, full_swing)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


def run_stalls():
    case = Case("stalls", 2, vblank=10000, backpressure=3, gaps=1)
    case.start()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH))
    case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 4.0)) + [(reg.RANGE_FLOOR, 5)])
    case.commit()
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    case.writes(geometry(NARROW_TILE_W, 2), when=first + 5 * 32 + 7)
    case.commit(when=first + 5 * 32 + 7)
    case.frame(NARROW_TILE_W, 2, textured)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


def run_directed():
    case = Case("directed", 3, vblank=10000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH) + pair(reg.RATIO, 0, 0x400))
    case.commit()
    first = case.frame(NARROW_TILE_W, BUILD_TH, dark)
    when = first + 3 * 32
    weights = [1023, 900, 700, 450, 250, 120, 40, 8, 0, 0, 0, 0, 0, 0, 0, 0]
    case.writes(geometry(NARROW_TILE_W, 4) + table(reg.RANGE_WEIGHT, weights) + [(reg.RANGE_FLOOR, 0)], when=when)
    case.writes(pair(reg.RATIO, 16, 0x300) + pair(reg.CHROMA_CLIP, 16, 1008) + pair(reg.LUMA_CLIP, 4, 1019),
                when=when)
    case.commit(when=when)
    case.frame(NARROW_TILE_W, 4, dark_with_highlights)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


def run_settings():
    case = Case("settings", 4, vblank=10000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH))
    case.commit()
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    case.write(reg.STATUS, reg.STATUS_APPLIED, when=first + 2 * 32)

    # image B, committed just before the sof of frame 2, applies at frame 3
    case.writes(geometry(NARROW_TILE_W, BUILD_TH + 2) + table(reg.RANGE_WEIGHT, falling_weights(1.0, 3.0)))
    case.writes([(reg.RANGE_FLOOR, 24), (reg.CLIP_LIMIT, 3)] + pair(reg.LUMA_CLIP, 16, 1000)
                + pair(reg.CHROMA_CLIP, 32, 990) + pair(reg.RATIO, 8, 0x200))
    case.commit(settle=False)
    second = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    third = len(case.beats)

    # frame 2 starts with no image ready, so APPLIED stays clear
    case.read(reg.STATUS, when=second + 2 * 32)

    # images C1 just after the sof of frame 3 and C2 later in it; C2 applies at frame 4
    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 100, 900) + [(reg.RANGE_FLOOR, 100)],
                when=third + 1)
    case.commit(when=third + 1)
    case.frame(NARROW_TILE_W, BUILD_TH + 2, textured)
    when = third + 10 * 32 + 5
    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 40, 980) + [(reg.RANGE_FLOOR, 200)], when=when)
    case.writes([(reg.CLIP_LIMIT, 2)] + pair(reg.RATIO, 64, 0x180) + table(reg.RANGE_WEIGHT, falling_weights(0.5, 8.0)),
                when=when)
    case.commit(when=when)
    case.frame(NARROW_TILE_W, 2, textured)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    case.read(reg.LUMA_CLIP)
    return case


def run_core_reset():
    case = Case("core_reset", 5, vblank=1000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 32, 1000))
    case.commit()
    first = case.frame(NARROW_TILE_W, 2, textured, lines=10, last_beats=14)
    when = first + 6 * 32
    case.writes(geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 64, 940) + pair(reg.CHROMA_CLIP, 100, 900)
                + pair(reg.RATIO, 40, 0x180), when=when)
    case.commit(when=when)
    case.op(cf.OP_CORE_RESET, data=400)
    case.op(cf.OP_SEGMENT, data=None)
    case.idle(16)
    case.resume()
    second = case.frame(NARROW_TILE_W, 4, textured)
    case.write(reg.STATUS, 0xF, when=second + 32)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    case.read(reg.LUMA_CLIP)

    # Image D is replayed after a short reset. Image E is committed after the replay and before the
    # reset sequence ends, so it waits for the replay bubble and frame 3 keeps image D. Frame 3 runs
    # past the end of a frame of image E, because the identity curve hides every other setting of E.
    case.writes(geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 20, 1010))
    case.commit()
    case.op(cf.OP_CORE_RESET, data=50)
    case.op(cf.OP_SEGMENT, data=None)
    case.idle(280)
    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 120, 800))
    case.commit(poll=False, settle=False)
    third = case.frame(NARROW_TILE_W, 4, textured, lines=19)
    case.write(reg.STATUS, 0xF, when=third + 6 * 32)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    case.read(reg.TILE_SIZE)
    return case


def run_fabric_reset():
    case = Case("fabric_reset", 6, vblank=1000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 32, 1000) + pair(reg.CHROMA_CLIP, 48, 976))
    case.write(reg.IRQ_ENABLE, 0xF)
    case.commit()
    first = case.frame(NARROW_TILE_W, 2, textured, lines=13, last_beats=3)
    when = first + 4 * 32 + 7
    case.op(cf.OP_FABRIC_RESET, data=20, when=when)
    case.op(cf.OP_WRITE_AFTER_RESET, reg.IRQ_ENABLE, 0x5, when=when)
    for address in (reg.IRQ_ENABLE, reg.TILE_SIZE, reg.LUMA_CLIP, reg.CHROMA_CLIP, reg.ID):
        case.read(address, when=when)

    # core held in reset while software writes and commits a whole image
    case.op(cf.OP_CORE_RESET, data=3000)
    case.op(cf.OP_SEGMENT, data=None)
    case.idle(100)
    case.writes(geometry(NARROW_TILE_W, 4) + pair(reg.LUMA_CLIP, 64, 940) + pair(reg.CHROMA_CLIP, 100, 900))
    case.commit(settle=False)
    case.read(reg.LUMA_CLIP)
    case.idle(6000)
    case.resume()
    second = case.frame(NARROW_TILE_W, 4, textured)
    case.write(reg.STATUS, 0xF, when=second + 32)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    case.read(reg.IRQ_ENABLE)
    return case


def run_bist():
    case = Case("bist", 7, vblank=10000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, BUILD_TH) + table(reg.SCALE_POINT, [200] * 17))
    case.commit()
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    when = first + 2 * 32
    case.writes(geometry(NARROW_TILE_W, 2) + grain_settings(0x1234, 1, 0, 0, [5, -3, 7, 2]), when=when)
    case.commit(grain=True, poll=False, settle=False, when=when)
    second = case.frame(NARROW_TILE_W, 2, textured)

    # MBIST requested in the middle of a frame that has built curves and a template. It waits for the
    # end of the frame, and the next frame is offered while it runs.
    when = second + 5 * 32 + 11
    case.read(reg.STATUS, when=when)
    case.read(reg.BIST_FAIL, when=when)
    case.write(reg.GRAIN_APPLY, 1, when=when)
    case.commit(when=when)
    case.write(reg.STATUS, 0xF, when=when)
    case.write(reg.COMMAND, reg.COMMAND_BIST, when=when)
    third = case.frame(NARROW_TILE_W, 2, textured)
    when = third + 2 * 32
    case.op(cf.OP_POLL_COMMAND, when=when)
    case.read(reg.BIST_FAIL, when=when)
    case.read(reg.STATUS, when=when)
    case.write(reg.STATUS, 0xF, when=when)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


# Words and bits of the macros in the bit order of BIST_FAIL.
MACRO_SHAPES = [(2048, 39)] * 3 + [(128, 64)] * 2 + [(256, 64)] * 6 + [(256, 34)] * 16
BIST_TESTS = 5

# Macros that share one compare of the memory test, and the stride of their faulted bits. Each top group steps
# by its width over its number of faults. The lane banks are counted across the four lanes, and their stride of 3
# is prime to 34, so the 44 faults reach every bit and each lane's own faults spread over the whole word.
COMPARE_GROUPS = [(range(0, 3), 9), (range(3, 5), 21), (range(5, 7), 12), (range(7, 11), 8), (range(11, 27), 3)]


def fault_sites(rng):
    """Word and stuck value of each macro."""
    sites = []
    for words, bits in MACRO_SHAPES:
        # The bit drawn here is not used. It stays in the draw so that the seed keeps its words and values.
        address = int(rng.integers(0, words))
        rng.integers(0, bits)
        stuck = int(rng.integers(0, 2))
        sites.append((address, stuck))
    return sites


def faulted_in_test(macro, test):
    """Macro m is faulted in test t when bit t of m + 1 is set, so every BIST_FAIL bit has its own pattern."""
    return (macro + 1) >> test & 1


def fault_bits():
    """Stuck bit of every faulted (macro, test), stepping through the word over a group's faults."""
    bits = {}
    for group, stride in COMPARE_GROUPS:
        width = MACRO_SHAPES[group[0]][1]
        faults = [(macro, test) for macro in group for test in range(BIST_TESTS) if faulted_in_test(macro, test)]
        for number, fault in enumerate(faults, start=1):
            bits[fault] = number * stride % width
    return bits


def run_bist_fault():
    case = Case("bist_fault", 8, vblank=1000)
    case.start()
    case.writes(geometry(NARROW_TILE_W, 2))
    case.commit()
    case.frame(NARROW_TILE_W, 2, textured)
    case.op(cf.OP_DRAIN)

    # STATUS is polled in every hclk cycle while a test runs, so irq is seen at the edge of BIST_DONE.
    case.write(reg.IRQ_ENABLE, reg.STATUS_BIST_DONE)
    sites = fault_sites(case.rng)
    bits = fault_bits()
    for test in range(BIST_TESTS):
        for macro, (address, stuck) in enumerate(sites):
            if faulted_in_test(macro, test):
                case.op(cf.OP_FAULT, macro, (bits[macro, test] << 16) | (address << 1) | stuck)
        case.write(reg.STATUS, 0xF)
        case.write(reg.COMMAND, reg.COMMAND_BIST)
        if test == 3:
            # A Gaussian write waits for the end of the test, whose table macros are clean. The test itself
            # starts only after the clearing that follows the test before it.
            case.idle(2000)
            case.write(reg.GAUSSIAN + 4 * 1500, 0x5A3)
            case.read(reg.GAUSSIAN + 4 * 1500)
        if test == BIST_TESTS - 1:
            # BIST_DONE is cleared in every cycle, so its event meets a clear and must stay set
            case.op(cf.OP_CLEAR_UNTIL_IRQ, data=reg.STATUS_BIST_DONE)
        else:
            case.op(cf.OP_POLL_STATUS, data=reg.STATUS_BIST_DONE)
        case.op(cf.OP_POLL_COMMAND)
        if test == 3:
            case.read(reg.GAUSSIAN + 4 * 1500)
        case.read(reg.BIST_FAIL)
        case.read(reg.STATUS)
        case.op(cf.OP_DISARM)
    return case


def run_early_sof():
    case = Case("early_sof", 9, vblank=10000)
    case.start()
    # The grain command only has to run, at lag 0: the table is not loaded and no frame applies grain,
    # which keeps the run short.
    case.writes(geometry(NARROW_TILE_W, BUILD_TH) + table(reg.SCALE_POINT, [120] * 17))
    case.writes([(reg.SCALE_SHIFT, 2)])
    case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 5.0)))
    case.commit()
    first = case.frame(NARROW_TILE_W, BUILD_TH, textured)
    case.write(reg.STATUS, reg.STATUS_APPLIED, when=first + 2 * 32)

    # Frame 2 ends early with a grain command pending, ten beats into tile row 4. The builder is then on
    # the odd tiles of row 3, which share macro 1 with the row-0 refill and must wait for it.
    # No new image reaches the sof of frame 2.
    second = case.frame(NARROW_TILE_W, BUILD_TH, textured, lines=4 * BUILD_TH + 1, last_beats=10)
    case.read(reg.STATUS, when=second + 2 * 32)
    when = second + 3 * 32
    case.writes(grain_settings(0x5EED, 0, 0, 1, []), when=when)
    case.commit(grain=True, poll=False, settle=False, when=when)

    # frame 3 ends early at a line start with no command pending, after a commit for frame 4
    third = case.frame(NARROW_TILE_W, BUILD_TH, textured, lines=3 * BUILD_TH + 1)
    when = third + 2 * 32
    case.writes(geometry(NARROW_TILE_W, 6), when=when)
    case.commit(when=when)
    case.frame(NARROW_TILE_W, 6, textured)
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


def run_gauss():
    case = Case("gauss", 10, vblank=1000)
    case.start()
    indices = list(range(0, 8)) + list(range(1020, 1028)) + list(range(2040, 2048)) + [255, 256, 511, 512, 1535, 1536]
    values = {index: int(case.rng.integers(-2048, 2048)) for index in indices}
    values[0], values[1], values[2], values[3] = -2048, 2047, -1, 0
    for index in indices:
        case.write(reg.GAUSSIAN + 4 * index, values[index] & 0xFFF if index % 2 else values[index] & 0xFFFFFFFF)

    # a halfword and a byte end with ERROR and change nothing: no MBIST starts and no entry changes
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.COMMAND, reg.COMMAND_BIST, attr=cf.ATTR_HALFWORD)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.GAUSSIAN + 4 * indices[4], 0x0FF, attr=cf.ATTR_BYTE)
    for index in indices:
        case.read(reg.GAUSSIAN + 4 * index)

    # register fields, unmapped addresses and the error response
    for address in (reg.TILE_SIZE, reg.INC_X, reg.RATIO, reg.GRAIN_PARAM, reg.AR_COEFF + 8, reg.IRQ_ENABLE,
                    reg.RANGE_FLOOR, reg.SCALE_POINT + 64, reg.LUMA_CLIP):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(reg.INC_Y, 0x0A5C3)
    case.write(reg.CLIP_LIMIT, 0x1234)
    case.read(reg.INC_Y)
    case.read(reg.CLIP_LIMIT)
    case.write(reg.ID, 0x12345678)
    case.write(0x0068, 0xFFFFFFFF)
    for address in (reg.ID, 0x0014, 0x0068, 0x007C, 0x0104, 0x01E0, 0x1FFC, 0x4000, 0xFFFC):
        case.read(address)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.TILE_SIZE + 2, 0x00100010)
    case.op(cf.OP_EXPECT_ERROR)
    case.read(reg.GAUSSIAN + 1)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.TILE_SIZE, 0x00200020, attr=cf.ATTR_BYTE)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.IRQ_ENABLE, 0x3, attr=cf.ATTR_HALFWORD)
    case.op(cf.OP_EXPECT_ERROR)
    case.read(reg.ID, attr=cf.ATTR_BYTE)
    case.read(reg.TILE_SIZE)
    case.read(reg.IRQ_ENABLE)

    # INCR bursts with BUSY cycles over the table, and over four scaling points ending on a BUSY
    base = reg.GAUSSIAN + 4 * 600
    burst = [int(value) & 0xFFF for value in np.random.default_rng(110).integers(-2048, 2048, 6)]
    for position, value in enumerate(burst):
        if position in (2, 5):
            case.op(cf.OP_BUSY, base + 4 * position, position - 1)
        case.write(base + 4 * position, value, attr=cf.ATTR_SEQ if position else 0)
    for position in range(len(burst)):
        if position in (1, 4):
            case.op(cf.OP_BUSY, base + 4 * position, 2)
        case.read(base + 4 * position, attr=cf.ATTR_SEQ if position else 0)
    for position, value in enumerate((0x11, 0x7E, 0xC3, 0x5A)):
        case.write(reg.SCALE_POINT + 4 * position, value, attr=cf.ATTR_SEQ if position else 0)
    case.op(cf.OP_BUSY, reg.SCALE_POINT + 16, 2)
    case.read(reg.SCALE_POINT + 16)
    case.read(reg.SCALE_POINT + 12)

    case.writes(geometry(NARROW_TILE_W, 2) + pair(reg.LUMA_CLIP, 0, 1023) + [(reg.RANGE_FLOOR, 1)])
    case.write(reg.IRQ_ENABLE, 0)

    # a settings write right after the COMMAND write waits for the transfer and changes only the register
    case.commit(poll=False, settle=False)
    case.write(reg.LUMA_CLIP, 40 | (980 << 16), attr=cf.ATTR_WAIT)
    case.op(cf.OP_POLL_COMMAND)
    case.read(reg.LUMA_CLIP)
    case.idle(200)
    first = case.frame(NARROW_TILE_W, 2, textured, lines=9, last_beats=5)

    # Gaussian accesses while the core is in reset end with ERROR; the table keeps its contents
    case.op(cf.OP_CORE_RESET, data=4000)
    case.op(cf.OP_SEGMENT, data=None)
    case.idle(100)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.GAUSSIAN + 4 * 7, 0x123)
    case.op(cf.OP_EXPECT_ERROR)
    case.read(reg.GAUSSIAN + 4 * 7)
    case.read(reg.TILE_SIZE)
    case.idle(6500)
    for index in indices[:8]:
        case.read(reg.GAUSSIAN + 4 * index)
    case.write(reg.GAUSSIAN + 4 * 7, 0x9AB)
    case.read(reg.GAUSSIAN + 4 * 7)
    case.resume()
    case.frame(NARROW_TILE_W, 2, textured)
    case.op(cf.OP_DRAIN)
    case.write(reg.STATUS, 0xF)
    case.read(reg.STATUS)

    # A Gaussian write held back by MBIST ends with ERROR when the core is reset. The reset ends the
    # test without BIST_DONE and BIST_FAIL keeps its value.
    case.write(reg.COMMAND, reg.COMMAND_BIST)
    case.idle(200)
    case.op(cf.OP_EXPECT_ERROR)
    case.write(reg.GAUSSIAN + 4 * 9, 0x321)
    case.op(cf.OP_CORE_RESET, data=400)
    case.op(cf.OP_SEGMENT, data=None)
    case.idle(2600)
    case.op(cf.OP_POLL_COMMAND)
    case.write(reg.STATUS, 0xF)
    case.read(reg.STATUS)
    case.read(reg.BIST_FAIL)
    return case


# POWER VIRUS
# The grain seed and AR filter come from a random search for a template that fills the 10-bit range
# with no sample clamped. check_virus_template confirms it on every generation.

VIRUS_TILE_W = 480
VIRUS_TILE_H = 2
VIRUS_WINDOW_LINES = 16
VIRUS_BUILD_W = 256
VIRUS_BUILD_H = building_tile_h(VIRUS_BUILD_W)
VIRUS_CLIP_LIMIT = 4
VIRUS_GRAIN = {"seed": 0x1154, "lag": 3, "ar_shift_field": 2, "scale_shift": 0,
               "coefficients": [-6, -30, -23, -24, 19, 8, -12, 13, 29, -4, 2, -22,
                                27, -28, -22, 28, -21, 18, -12, -12, 34, 2, -24, -18]}
VIRUS_TEMPLATE_MARGIN = 16


def virus_template(limits=(-512, 511)):
    return np.array(make_template(gaussian_table(GAUSSIAN_SEED), limits=limits, **VIRUS_GRAIN))


def check_virus_template(model):
    template = virus_template()
    free = virus_template(limits=(-(1 << 30), 1 << 30))
    changed = int(np.count_nonzero(template != free))
    low, high = int(template.min()), int(template.max())
    print("virus: grain template from %d to %d, %d samples changed by the clamps" % (low, high, changed))
    if model.template is None or not np.array_equal(np.array(model.template), template):
        raise CaseError("virus: the model's template is not the one checked")
    if model.frame_log[-1]["grain_seed"] != VIRUS_GRAIN["seed"]:
        raise CaseError("virus: the last frame has no grain from the virus template")
    if changed:
        raise CaseError("virus: the template clips, %d samples differ from the unclamped filter" % changed)
    if low > -512 + VIRUS_TEMPLATE_MARGIN or high < 511 - VIRUS_TEMPLATE_MARGIN:
        raise CaseError("virus: the template spans only %d to %d" % (low, high))


def check_virus_curves(model):
    """Every two tiles that a blend can mix must differ in their levels, their slopes and their means."""
    frame = model.frame_log[-1]
    if frame["curves"] is None or any(row is None for row in frame["curves"]):
        raise CaseError("virus: the last frame does not take its curves from the frame store")
    words = np.array(frame["curves"], dtype=np.int64)
    levels = words & LEVEL_MASK
    slopes = (words >> 12) & LEVEL_MASK
    means = (words >> 24) & MEAN_MASK
    pairs = 0
    fewest = 32
    for row in range(ROWS):
        for column in range(16):
            for down, right in ((0, 1), (1, 0), (1, 1), (1, -1)):
                other = (row + down, column + right)
                if other[0] >= ROWS or not 0 <= other[1] < 16:
                    continue
                pairs += 1
                for name, values in (("levels", levels), ("slopes", slopes), ("means", means)):
                    if np.array_equal(values[row, column], values[other]):
                        raise CaseError("virus: tiles (%d, %d) and (%d, %d) have the same %s"
                                        % ((row, column) + other + (name,)))
                differ = (levels[row, column] != levels[other]) | (slopes[row, column] != slopes[other])
                fewest = min(fewest, int(np.count_nonzero(differ)))

    # segments at which the four tiles of a blend give four different level and slope pairs
    curves = levels + (slopes << 12)
    blocks = np.stack([curves[:-1, :-1], curves[:-1, 1:], curves[1:, :-1], curves[1:, 1:]])
    distinct = np.ones(blocks.shape[1:], dtype=bool)
    for first in range(4):
        for second in range(first + 1, 4):
            distinct &= blocks[first] != blocks[second]
    print("virus: %d pairs of neighbouring tiles differ in levels, slopes and means, each pair in %d or more of "
          "32 segments; four different curve segments in %.1f%% of the blocks' segments"
          % (pairs, fewest, 100.0 * np.count_nonzero(distinct) / distinct.size))


def run_virus():
    case = Case("virus", 12, vblank=1000, mode=cf.MODE_VIRUS)
    grain = VIRUS_GRAIN
    case.start()
    case.gaussian()
    case.writes(geometry(VIRUS_BUILD_W, VIRUS_BUILD_H) + [(reg.CLIP_LIMIT, VIRUS_CLIP_LIMIT)])
    case.writes(table(reg.RANGE_WEIGHT, falling_weights(1.0, 6.0)) + [(reg.RANGE_FLOOR, 8)])
    case.writes(table(reg.SCALE_POINT, [255] * 17) + [(reg.SCALE_SHIFT, 0), (reg.GRAIN_APPLY, 1)])
    case.writes(grain_settings(grain["seed"], grain["lag"], grain["ar_shift_field"], grain["scale_shift"],
                               grain["coefficients"]))
    case.commit(grain=True)
    first = case.frame(VIRUS_BUILD_W, VIRUS_BUILD_H, textured)
    when = first + 2 * 4 * VIRUS_BUILD_W
    case.writes(geometry(VIRUS_TILE_W, VIRUS_TILE_H), when=when)
    case.commit(poll=False, settle=False, when=when)
    start = case.frame(VIRUS_TILE_W, VIRUS_TILE_H, full_swing)

    # The window starts with the line after the first refill of the frame and leaves its last line out,
    # whose blanking is vertical.
    line = centre(0, VIRUS_TILE_H)
    if line + VIRUS_WINDOW_LINES >= ROWS * VIRUS_TILE_H:
        raise CaseError("virus: a frame of %d lines holds no window of %d lines"
                        % (ROWS * VIRUS_TILE_H, VIRUS_WINDOW_LINES))
    beats = 4 * VIRUS_TILE_W
    case.window = (start + line * beats, start + (line + VIRUS_WINDOW_LINES) * beats)
    case.checks = [check_virus_template, check_virus_curves]
    case.op(cf.OP_DRAIN)
    case.read(reg.STATUS)
    return case


RUNS = {
    "workload": run_workload,
    "stalls": run_stalls,
    "directed": run_directed,
    "settings": run_settings,
    "core_reset": run_core_reset,
    "fabric_reset": run_fabric_reset,
    "bist": run_bist,
    "bist_fault": run_bist_fault,
    "early_sof": run_early_sof,
    "from_reset": run_from_reset,
    "gauss": run_gauss,
    "virus": run_virus,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case directories.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--compare", metavar="DIR", help="compare the written cases with those in DIR, byte for byte")
    parser.add_argument("--coverage", action="store_true", help="print the lane corner cases that each run reaches")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    total = ZERO
    coverage = {}
    print("%-13s %8s %8s %6s %10s %10s %10s" % ("run", "input", "output", "ops", "earliest", "latest", "typical"))
    for name in arguments.runs:
        case = RUNS[name]()
        params, expected, ops, model = case.finish()
        cf.write_case(os.path.join(arguments.out, name), params, case.beats, expected, ops)
        total = plus(total, model.now)
        coverage[name] = model.coverage
        print("%-13s %8d %8d %6d %10d %10d %10d" % ((name, len(case.beats), len(expected), len(ops)) + model.now))
    print("%-13s %24s %10d %10d %10d" % (("total", "") + total))
    if arguments.coverage:
        names = sorted({name for counters in coverage.values() for name in counters})
        print("%-45s" % "pixels reaching" + "".join("%13s" % run for run in coverage))
        for name in names:
            print("%-45s" % name + "".join("%13d" % counters.get(name, 0) for counters in coverage.values()))
    if arguments.compare:
        return compare(arguments.out, arguments.compare, arguments.runs)
    return 0


def compare(written, committed, runs):
    differ = []
    for name in runs:
        new = os.path.join(written, name)
        old = os.path.join(committed, name)
        files = sorted(os.listdir(new))
        if not os.path.isdir(old) or sorted(os.listdir(old)) != files:
            differ.append(name)
            continue
        _, mismatch, errors = filecmp.cmpfiles(new, old, files, shallow=False)
        differ.extend(os.path.join(name, file) for file in mismatch + errors)
    for item in differ:
        print("differs: %s" % item)
    print("RESULT cases %s" % ("FAIL" if differ else "pass"))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
