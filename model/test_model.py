import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

import casefile as cf
import registers as reg
from curves import HistogramEngine, build_tile, default_curve, frame_store_location
from delphos_model import DelphosModel, ModelError
from grain import RandomRegister, block_row_offsets, make_template
from gen_cases import RUNS
from lane import SEED, default_bank, lane_array, lane_pixel, pack_word, reciprocal, reciprocal_array
from positions import accumulator_fractions, axis_fields, lane_fields

MODEL = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL)


def config(**changes):
    settings = {
        "range_weight": [1023] * 16, "range_floor": 1, "scale_point": [0] * 17, "scale_shift": 0,
        "luma_clip_lo": 0, "luma_clip_hi": 1023, "chroma_clip_lo": 0, "chroma_clip_hi": 1023,
        "ratio_floor": 16, "ratio_max": 0x400,
    }
    settings.update(changes)
    return settings


# RECIPROCAL

def test_seed_table_ends():
    assert SEED[0] == 1016
    assert SEED[63] == 514
    assert len(SEED) == 64


def test_reciprocal_by_hand():
    # X = 1: m = 32768, i = 0, r0 = 1016, t = 33292288, u = 33816576 = 1032 * 2^15, r1 = 1016 * 1032
    assert reciprocal(1) == (0, 1048512)
    # X = 1023: e = 9, m = 65472, i = 63, r0 = 514, u = 33456256 = 1021 * 2^15 + 128
    assert reciprocal(1023) == (9, 524796)
    # X = 1536: e = 10, m = 49152, i = 32, r0 = 679, u = 33734656 = 1029.5 * 2^15
    assert reciprocal(1536) == (10, 699030)
    # X = 2^20 shifts down to the same mantissa as X = 1
    assert reciprocal(1 << 20) == (20, 1048512)


def test_reciprocal_range_and_accuracy():
    values = np.concatenate([np.arange(1, 70000), np.random.default_rng(5).integers(1, 1 << 26, 20000)])
    exponent, inverse = reciprocal_array(values)
    assert np.all(inverse < 1 << 21)
    estimate = inverse.astype(float) * 2.0 ** -(20 + exponent.astype(float))
    assert np.all(np.abs(estimate * values - 1.0) < 2.0 ** -13)
    for value in values[::997]:
        assert reciprocal(int(value)) == (int(exponent[values == value][0]), int(inverse[values == value][0]))


# ONE PIXEL

def test_one_pixel_by_hand():
    banks = [[[0] * 256 for _ in range(2)] for _ in range(2)]
    # Y = 300: segment 9, fraction 12; even column index 1, odd column index 0
    banks[0][0][32 + 9] = pack_word(1000, 200, 280)
    banks[0][1][9] = pack_word(1200, 100, 500)
    banks[1][0][32 + 9] = pack_word(800, 300, 100)
    banks[1][1][9] = pack_word(1500, 50, 900)
    pixel = {"y": 300, "cb": 700, "cr": 100, "fx": 256, "fy": 768, "px": 0, "py": 1,
             "edge_x": 0, "edge_y": 0, "col_even": 1, "col_odd": 0, "grain": -40}
    points = [0] * 17
    points[4], points[5] = 100, 140
    settings = config(range_weight=[1000, 900, 800, 700, 600, 500, 400, 300, 200] + [0] * 7, range_floor=4,
                      scale_point=points, scale_shift=1, luma_clip_lo=16, luma_clip_hi=1000)
    # v = 1075, 1237, 912, 1518; range weights 1000, 700, 700, 4 (floor)
    # s = 576, 192, 192, 64; S = 845056, N = 908414208, P = 168972800
    # recip(S): e = 19, m = 52816, i = 39, r0 = 633, r1 = 650546; y12 = 1074, slope 199, y10 = 269
    # recip(300): e = 8, r1 = 894745, ratio = 229; Cb 680, Cr 143
    # sc = 127, gs = -10, gt = -16, luma 253
    assert lane_pixel(pixel, banks, settings, 10) == (253, 680, 143)


def test_scalar_and_vector_lanes_agree():
    rng = np.random.default_rng(7)
    for weight_bits in (8, 10, 12):
        count = 4000
        banks = rng.integers(0, 1 << 34, (2, 2, 256))
        fraction_limit = 1 << weight_bits
        pixels = {
            "y": rng.integers(0, 1024, count), "cb": rng.integers(0, 1024, count), "cr": rng.integers(0, 1024, count),
            "fx": rng.integers(0, fraction_limit, count), "fy": rng.integers(0, fraction_limit, count),
            "px": rng.integers(0, 2, count), "py": rng.integers(0, 2, count),
            "edge_x": (rng.random(count) < 0.1).astype(np.int64), "edge_y": (rng.random(count) < 0.1).astype(np.int64),
            "col_even": rng.integers(0, 8, count), "col_odd": rng.integers(0, 8, count),
            "grain": rng.integers(-512, 512, count),
        }
        settings = config(range_weight=[int(v) for v in rng.integers(0, fraction_limit, 16)],
                          range_floor=int(rng.integers(0, 40)), scale_point=[int(v) for v in rng.integers(0, 256, 17)],
                          scale_shift=2, ratio_floor=3, ratio_max=0x300, chroma_clip_lo=20, chroma_clip_hi=1000)
        luma, blue, red = lane_array(pixels, banks, settings, weight_bits)
        for index in range(0, count, 7):
            pixel = {name: int(values[index]) for name, values in pixels.items()}
            assert lane_pixel(pixel, banks, settings, weight_bits) == (luma[index], blue[index], red[index])


def test_identity_curve_keeps_luma():
    rng = np.random.default_rng(3)
    bank = default_bank()
    banks = np.stack([np.stack([bank, bank]), np.stack([bank, bank])])
    count = 1024 * 8
    for weight_bits in (8, 10, 12):
        pixels = {
            "y": np.tile(np.arange(1024), 8), "cb": rng.integers(0, 1024, count), "cr": rng.integers(0, 1024, count),
            "fx": rng.integers(0, 1 << weight_bits, count), "fy": rng.integers(0, 1 << weight_bits, count),
            "px": rng.integers(0, 2, count), "py": rng.integers(0, 2, count),
            "edge_x": rng.integers(0, 2, count), "edge_y": rng.integers(0, 2, count),
            "col_even": rng.integers(0, 8, count), "col_odd": rng.integers(0, 8, count),
            "grain": np.zeros(count, dtype=np.int64),
        }
        settings = config(range_weight=[int(v) for v in rng.integers(0, 1 << weight_bits, 16)], range_floor=0)
        luma, _, _ = lane_array(pixels, banks, settings, weight_bits)
        assert np.array_equal(luma, pixels["y"])


def test_floor_holds_the_weight_sum():
    banks = np.zeros((2, 2, 256), dtype=np.int64)
    banks[:, :, :] = pack_word(100, 10, 0)
    pixels = {name: np.array([value]) for name, value in {
        "y": 1000, "cb": 512, "cr": 512, "fx": 0, "fy": 0, "px": 0, "py": 0, "edge_x": 1, "edge_y": 1,
        "col_even": 0, "col_odd": 0, "grain": 0}.items()}
    coverage = {}
    luma, _, _ = lane_array(pixels, banks, config(range_weight=[0] * 16, range_floor=0), 10, coverage)
    assert coverage["weight sum equal to floor times spatial sum"] == 1
    assert coverage["one tile carries all weight"] == 1
    # v = 100 + (10 * 8 >> 5) = 102; S = 1024, so N << 5 times r1 = 1048512, rounded, gives y12 = 102 and y10 = 26
    assert luma[0] == ((102 * 1048512 + (1 << 19)) >> 20) + 2 >> 2 == 26


# POSITIONS

def test_fraction_formula_matches_the_accumulator():
    for weight_bits in (8, 10, 12):
        for size in (8, 16, 240, 480, 1016):
            step = reg.increment(size, weight_bits)
            length = 16 * size
            fractions, _, wrapped = accumulator_fractions(length, size, step, 15, weight_bits, 4)
            assert not wrapped or (weight_bits < 10 and size > 256)
            _, _, formula, _ = axis_fields(np.arange(length), size, step, 15, weight_bits)
            if not wrapped:
                assert np.array_equal(fractions, formula)


def test_increment_never_wraps_up_to_1016_at_w10():
    for size in range(8, 1017, 8):
        assert (size - 1) * reg.increment(size, 10) < 1 << 20


def test_lane_fields_at_the_edges():
    settings = {"tile_w": 8, "tile_h": 2, "inc_x": reg.increment(8, 10), "inc_y": reg.increment(2, 10)}
    fields = lane_fields(np.array([0, 3, 4, 11, 12, 123, 124, 127]), 0, settings, 10)
    assert list(fields["c0"]) == [0, 0, 0, 0, 1, 14, 15, 15]
    assert list(fields["c1"]) == [1, 1, 1, 1, 2, 15, 14, 14]
    assert list(fields["edge_x"]) == [1, 1, 0, 0, 0, 0, 1, 1]
    assert list(fields["fx"]) == [0, 0, 0, 7 * 128, 0, 7 * 128, 0, 0]
    assert list(fields["col_even"]) == [0, 0, 0, 0, 1, 7, 7, 7]
    assert list(fields["col_odd"]) == [0, 0, 0, 0, 0, 7, 7, 7]
    assert fields["edge_y"][0] == 1 and fields["r0"][0] == 0
    last = lane_fields(np.array([0]), 17, settings, 10)
    assert last["r0"][0] == 8 and last["r1"][0] == 7 and last["edge_y"][0] == 1


# CURVES

def test_cdf_of_a_flat_histogram():
    bins = [10] * 32
    words = build_tile(bins, 320 * 512, 0xFFFF, 8, 160)
    levels = [word & 0xFFF for word in words]
    slopes = [(word >> 12) & 0xFFF for word in words]
    # level[s] = 10 s * 4095 / 320 = 4095 s / 32, truncated
    assert levels[:3] == [0, 127, 255]
    assert levels[16] == 2047
    assert levels[31] == 3967
    assert slopes[31] == 4095 - 3967
    assert all(word >> 24 == 512 for word in words)
    # a clip limit spreads the excess evenly, so a flat histogram keeps its curve
    assert build_tile(bins, 320 * 512, 4, 8, 160) == words


def test_clip_limit_by_hand():
    bins = [0] * 32
    bins[3] = 320
    words = build_tile(bins, 320 * 100, 20, 8, 160)
    # excess 300, 9 added to every bin, T = 308; cdf[4] = 3 * 9 + 29 = 56, 56 * 4095 / 308 = 744.5
    assert words[4] & 0xFFF == 744
    assert words[3] & 0xFFF == (27 * 4095) // 308
    assert words[0] >> 24 == 100


def test_empty_tile_gets_the_default_curve():
    assert build_tile([0] * 32, 0, 0xFFFF, 8, 2) == default_curve()
    assert build_tile([1] * 31 + [0], 500, 0, 8, 16) == default_curve()


def test_histogram_saturates():
    engine = HistogramEngine()
    for _ in range(70000):
        engine.add(1, 5, 1023)
    bins, sums = engine.take(1)
    assert bins[5][31] == 65535
    assert sums[5] == 70000 * 1023
    assert engine.bins[1][5][31] == 0


def test_frame_store_map():
    seen = set()
    for row in range(9):
        for column in range(16):
            for segment in range(32):
                location = frame_store_location(row, column, segment)
                assert location[1] < 1536
                seen.add(location)
            assert frame_store_location(row, column, 0)[0] != frame_store_location(row, column ^ 1, 0)[0]
    assert len(seen) == 144 * 32


# GRAIN

def test_random_register_by_hand():
    register = RandomRegister(1)
    # 1 -> 0x8000 -> 0x4000 -> 0x2000 -> 0x1000 -> 0x8800 (bit 12 feeds back)
    assert [register.next(11) for _ in range(5)] == [1024, 512, 256, 128, 1088]


def test_block_offsets_by_hand():
    # seed 0, block row 0: R = 0xB269 -> 0xD934 (217) -> 0xEC9A (236) -> 0x764D (118)
    assert block_row_offsets(0, 0, 3) == [(35, 27), (37, 33), (23, 21)]
    # block row 1: R = (215 << 8) ^ 22 = 0xD716 -> 0x6B8B (107)
    assert block_row_offsets(0, 1, 1) == [(21, 31)]


def test_template_by_hand():
    ramp = [index - 1024 for index in range(2048)]
    template = make_template(ramp, 1, 0, 0, 0, [])
    # entries 1024, 512, 256, 128, 1088, rounded by 2 bits
    assert template[0][:5] == [0, -128, -192, -224, 16]

    flat = make_template([400] * 2048, 77, 1, 1, 0, [10, 20, 30, 40])
    # 100 before the filter; (100 * 100 + 64) >> 7 = 78; (100 * 60 + 178 * 40 + 64) >> 7 = 103
    assert flat[3][3] == 178
    assert flat[3][4] == 203
    assert flat[2][10] == 100 and flat[3][79] == 100
    negative = make_template([-400] * 2048, 77, 0, 0, 0, [])
    assert negative[5][5] == -100


def test_filter_tap_order_at_lag_3():
    ramp = [(7 * index) % 2048 - 1024 for index in range(2048)]
    plain = make_template(ramp, 0x2468, 0, 0, 0, [])
    # position 0 is (-3, -3) and position 23 is (0, -1); a coefficient of 64 with shift 6 adds the sample itself
    first = [64] + [0] * 23
    last = [0] * 23 + [64]
    assert make_template(ramp, 0x2468, 3, 0, 0, first)[3][3] == max(min(plain[3][3] + plain[0][0], 511), -512)
    assert make_template(ramp, 0x2468, 3, 0, 0, last)[3][3] == max(min(plain[3][3] + plain[3][2], 511), -512)
    # position 3 is (-3, 0)
    third = [0, 0, 0, 64] + [0] * 20
    assert make_template(ramp, 0x2468, 3, 0, 0, third)[3][3] == max(min(plain[3][3] + plain[0][3], 511), -512)


# FRAME-LEVEL BEHAVIOUR

def small_case(frames, ops, tile_h=2, seed=1):
    rng = np.random.default_rng(seed)
    beats = []
    for _ in range(frames):
        for line in range(9 * tile_h):
            for beat in range(32):
                pixels = [tuple(int(v) for v in rng.integers(0, 1024, 3)) for _ in range(4)]
                beats.append((1 if line == 0 and beat == 0 else 0, 1 if beat == 31 else 0, cf.pack_pixels(pixels)))
    params = [0] * 16
    params[cf.PARAM_HBLANK] = 330
    params[cf.PARAM_VBLANK] = 10000
    return params, beats, ops


def setup_ops(tile_h=2, settle=True):
    ops = [{"when": 0, "op": cf.OP_IDLE, "addr": 0, "data": 2500},
           {"when": 0, "op": cf.OP_WRITE, "addr": reg.TILE_SIZE, "data": 8 | (tile_h << 16)},
           {"when": 0, "op": cf.OP_WRITE, "addr": reg.INC_X, "data": reg.increment(8, 10)},
           {"when": 0, "op": cf.OP_WRITE, "addr": reg.INC_Y, "data": reg.increment(tile_h, 10)},
           {"when": 0, "op": cf.OP_WRITE, "addr": reg.COMMAND, "data": 1},
           {"when": 0, "op": cf.OP_POLL_COMMAND, "addr": 0, "data": 0}]
    if settle:
        ops.append({"when": 0, "op": cf.OP_IDLE, "addr": 0, "data": 200})
    return ops


def test_first_frame_uses_the_identity_curve():
    params, beats, ops = small_case(1, setup_ops())
    outputs, _ = DelphosModel(params).run(beats, ops)
    assert len(outputs) == len(beats)
    for (sof, eol, data), (out_sof, out_eol, out_data) in zip(beats, outputs):
        assert (sof, eol) == (out_sof, out_eol)
        assert [pixel[0] for pixel in cf.unpack_pixels(data)] == [pixel[0] for pixel in cf.unpack_pixels(out_data)]


def test_commit_just_before_sof_applies_a_frame_later():
    params, beats, ops = small_case(2, setup_ops(settle=False))
    model = DelphosModel(params)
    model.run(beats, ops)
    assert model.frame_log[0]["settings"]["tile_h"] == 480
    assert model.frame_log[1]["settings"]["tile_h"] == 2


def test_commit_near_sof_is_ambiguous():
    ops = setup_ops(settle=False) + [{"when": 0, "op": cf.OP_IDLE, "addr": 0, "data": 60}]
    params, beats, _ = small_case(1, [])
    with pytest.raises(ModelError):
        DelphosModel(params).run(beats, ops)


def test_core_reset_discards_until_sof_and_replays():
    params, beats, _ = small_case(2, [])
    ops = setup_ops() + [
        {"when": 100, "op": cf.OP_WRITE, "addr": reg.LUMA_CLIP, "data": 100 | (900 << 16)},
        {"when": 100, "op": cf.OP_WRITE, "addr": reg.COMMAND, "data": 1},
        {"when": 100, "op": cf.OP_POLL_COMMAND, "addr": 0, "data": 0},
        {"when": 200, "op": cf.OP_CORE_RESET, "addr": 0, "data": 100},
        {"when": 200, "op": cf.OP_SEGMENT, "addr": 0, "data": None},
        {"when": 200, "op": cf.OP_IDLE, "addr": 0, "data": 16}]
    model = DelphosModel(params)
    outputs, filled = model.run(beats, ops)
    assert len(outputs) == 200 + 576
    assert [op["data"] for op in filled if op["op"] == cf.OP_SEGMENT] == [200]
    assert model.frame_log[1]["settings"]["luma_clip_lo"] == 100
    assert not model.frame_log[1]["uses_store"]
    assert min(pixel[0] for beat in outputs[200:] for pixel in cf.unpack_pixels(beat[2])) >= 100


def reset_sequence_commit(idle):
    params, beats, _ = small_case(2, [])
    ops = setup_ops() + [
        {"when": 576, "op": cf.OP_CORE_RESET, "addr": 0, "data": 50},
        {"when": 576, "op": cf.OP_SEGMENT, "addr": 0, "data": None},
        {"when": 576, "op": cf.OP_IDLE, "addr": 0, "data": idle},
        {"when": 576, "op": cf.OP_WRITE, "addr": reg.LUMA_CLIP, "data": 100 | (900 << 16)},
        {"when": 576, "op": cf.OP_WRITE, "addr": reg.COMMAND, "data": 1}]
    return params, beats, ops


def test_commit_in_reset_sequence_waits_for_the_bubble():
    params, beats, ops = reset_sequence_commit(280)
    model = DelphosModel(params)
    model.run(beats, ops)
    assert model.frame_log[1]["settings"]["tile_h"] == 2
    assert model.frame_log[1]["settings"]["luma_clip_lo"] == 0
    assert model.pending.image[reg.LUMA_CLIP] == 100 | (900 << 16)


def test_commit_before_the_replay_is_ambiguous():
    params, beats, ops = reset_sequence_commit(60)
    with pytest.raises(ModelError, match="edge of a core reset"):
        DelphosModel(params).run(beats, ops)


def test_second_frame_needs_builder_time():
    params, beats, ops = small_case(2, setup_ops())
    with pytest.raises(ModelError, match="curve builder"):
        DelphosModel(params).run(beats, ops)


# GENERATED CASES

def test_cases_regenerate_byte_for_byte(tmp_path):
    out = tmp_path / "cases"
    subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", str(out)], check=True,
                   cwd=ROOT, stdout=subprocess.DEVNULL)
    committed = os.path.join(ROOT, "tests", "cases")
    assert sorted(os.listdir(out)) == sorted(RUNS)
    for run in RUNS:
        names = sorted(os.listdir(out / run))
        assert names == sorted(os.listdir(os.path.join(committed, run)))
        match, mismatch, errors = filecmp.cmpfiles(out / run, os.path.join(committed, run), names, shallow=False)
        assert not mismatch and not errors, (run, mismatch, errors)


def test_committed_cases_start_with_the_header():
    committed = os.path.join(ROOT, "tests", "cases")
    for run in RUNS:
        for name in os.listdir(os.path.join(committed, run)):
            with open(os.path.join(committed, run, name)) as handle:
                assert handle.readline().rstrip("\n") == cf.HEADER
