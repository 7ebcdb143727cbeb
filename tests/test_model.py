# UPWIND-XCT model checks
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import xct_model as xm  # noqa: E402


# helpers

def list0(ref, mvx, mvy):
    return ((1, ref, mvx, mvy), xm.INTRA_LIST)


def list1(ref, mvx, mvy):
    return (xm.INTRA_LIST, (1, ref, mvx, mvy))


def both(ref0, mv0, ref1, mv1):
    return ((1, ref0, *mv0), (1, ref1, *mv1))


def blank_field(width, height, fill=xm.INTRA_RECORD):
    return [[fill] * (width // 8) for _ in range(height // 8)]


def one_rung(ratio_x, ratio_y, cols=1, rows=1, scale=256, lam=0, limit=4095, refs0=None, refs1=None):
    return xm.Rung(enable=True, cols=cols, rows=rows, ratio_x=ratio_x, ratio_y=ratio_y, scale_x=scale,
                   scale_y=scale, lam=lam, mvy_limit=limit,
                   refs0=refs0 or [(64, 0)] * 16, refs1=refs1 or [(64, 0)] * 16)


def translate(record_field, width, height, rung):
    return [xm.unpack_record(value) for _, _, value in xm.translate_rung(record_field, width, height, 0, rung, 0)]


def all_list0(mapped):
    return [list(mapped), [None] * 16]


def no_neighbors():
    return [[None] * 4, [None] * 4], [[None] * 6, [None] * 6]


# arithmetic

def test_round_div_halves_away_from_zero():
    # -2.5, -1.5 and -0.5 go away from zero, -0.25 and -0.75 to the nearest
    assert xm.round_div(-5, 2) == -3
    assert xm.round_div(5, 2) == 3
    assert xm.round_div(-3, 2) == -2
    assert xm.round_div(-1, 2) == -1
    assert xm.round_div(-1, 4) == 0
    assert xm.round_div(-3, 4) == -1
    assert xm.round_div(-5, 4) == -1
    assert xm.round_div(0, 7) == 0


def test_scale_rounding_on_negative_vectors():
    # -1 * 128 * 64 / 16384 = -0.5, -3 * 85 * 64 / 16384 = -0.996, 5 * 43 * -64 / 16384 = -0.84
    assert xm.scale_vector(-1, 128, 64) == -1
    assert xm.scale_vector(1, 128, 64) == 1
    assert xm.scale_vector(-3, 85, 64) == -1
    assert xm.scale_vector(5, 43, -64) == -1
    assert xm.scale_vector(-3, 128, 64) == -2


def test_exp_golomb_bits():
    expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, 4: 7, -4: 7, 7: 7, 8: 9, -8: 9, 16383: 29}
    for d, bits in expected.items():
        assert xm.exp_golomb_bits(d) == bits, d


def test_median_of_three():
    assert xm.median3(2, 6, 20) == 6
    assert xm.median3(-4, 0, 6) == 0
    assert xm.median3(5, 5, -1) == 5


# footprints

def test_last_column_weights_reach_past_the_picture():
    # 64 samples wide, so record 7 is the last; Rx = 96 gives footprints [48, 72) and [72, 96)
    assert xm.axis_weights(48, 72, 7) == [(6, 8), (7, 16)]
    assert xm.axis_weights(72, 96, 7) == [(7, 24)]
    assert xm.axis_weights(0, 10, 7) == [(0, 8), (1, 2)]
    assert xm.axis_weights(10, 20, 0) == [(0, 10)]


def test_last_column_feeds_blocks_beyond_the_edge():
    record_field = blank_field(64, 64, list0(0, 0, 0))
    for row in record_field:
        row[7] = list0(0, 24, 0)
    record = translate(record_field, 64, 64, one_rung(96, 96))[0]

    # block 2 sees record 6 (weight 8) and 7 (weight 16), block 3 sees record 7 only
    # block 1 then takes 4x8 at zero cost, ahead of 4x4 on the tie
    assert record["mb_type"] == 3
    assert record["sub_types"] == [0, 2, 0, 2]
    assert record["mv"][2][0] == (16, 0)
    assert record["mv"][3][0] == (24, 0)
    assert record["mv"][15][0] == (24, 0)
    assert record["cost"] == 0


def test_negative_mean_rounding_in_a_picture():
    # Rx = Ry = 40: block 0 covers [0, 10) on both axes, weights 64, 16, 16 and 4
    record_field = blank_field(32, 32, list0(0, 0, 0))
    record_field[0][0] = list0(0, 0, -1)
    record_field[0][1] = list0(0, -1, -3)
    record_field[1][0] = list0(0, -2, 0)
    record_field[1][1] = xm.INTRA_RECORD
    record = translate(record_field, 32, 32, one_rung(40, 40))[0]

    # x: -48 / 96 = -0.5 gives -1; y: -112 / 96 = -1.17 gives -1
    assert record["use"][0] == 1
    assert record["mv"][0][0] == (-1, -1)


# list use and reference

def test_list_use_threshold_at_half():
    # Rx = Ry = 32 maps every target 4x4 block onto exactly one record
    record_field = blank_field(32, 32)
    record_field[0][0] = list0(0, 4, 4)
    record_field[0][1] = list0(0, 4, 4)
    record_field[0][2] = list0(0, 8, 8)
    for y, x in ((2, 0), (2, 1), (3, 0)):
        record_field[y][x] = list1(0, -4, 0)
    record_field[2][2] = list0(0, 4, 0)
    record_field[2][3] = list0(0, 4, 0)
    record_field[3][2] = list1(0, -4, 0)
    record_field[3][3] = list1(0, -4, 0)
    refs0 = [(64, 7)] + [(64, 0)] * 15
    record = translate(record_field, 32, 32, one_rung(32, 32, refs0=refs0))[0]

    # block 0 exactly half list 0, block 1 a quarter and so intra coded as list 0
    assert record["intra"] == 0
    assert record["use"] == [1, 1, 2, 3]
    assert record["refs"][1] == [7, 0]


def test_all_intra_macroblock():
    record_field = blank_field(32, 32)
    record_field[0][0] = list0(0, 4, 4)
    record = translate(record_field, 32, 32, one_rung(32, 32))[0]
    assert record["intra"] == 1
    assert record["use"] == [0, 0, 0, 0]
    assert record["mv"][0] == ((0, 0), (0, 0))


def test_smallest_reference_selects_factor_and_index():
    record_field = blank_field(32, 32, list0(0, 0, 0))
    record_field[0][0] = list0(2, 8, 0)
    record_field[0][1] = list0(1, 4, 0)
    record_field[1][0] = list0(3, 0, 0)
    record_field[1][1] = list0(2, 0, 0)
    refs0 = [(64, 0), (128, 5), (64, 9), (64, 11)] + [(64, 0)] * 12
    record = translate(record_field, 32, 32, one_rung(32, 32, refs0=refs0))[0]

    # reference 1 wins, so record (0, 0) of reference 2 is scaled by 2.0 too
    assert record["refs"][0] == [5, 0]
    assert record["mv"][0][0] == (16, 0)


# candidates and costs

def test_candidate_c_replaced_by_d():
    mapped = [(0, 0)] * 16
    mapped[10] = (10, 0)
    mapped[9] = (2, 2)
    mapped[6] = (6, -4)
    mapped[5] = (20, 8)
    left, top = no_neighbors()
    evaluator = xm.MacroblockEval(all_list0(mapped), [1] * 4, [[0, None]] * 4, left, top, 0)

    # C = (4, 1) lies right of the macroblock, so D = (1, 1) stands in
    found, predictor = evaluator.candidates(0, 2, 2, 2, 2)
    assert found == [(10, 0), (2, 2), (6, -4), (20, 8)]
    assert predictor == (6, 2)


def test_median_with_unavailable_and_cost():
    mapped = [(0, 0)] * 16
    mapped[0] = (3, 0)
    left, top = no_neighbors()
    left[0][0] = (10, -4)
    top[0][2] = (2, 6)
    evaluator = xm.MacroblockEval(all_list0(mapped), [1] * 4, [[0, None]] * 4, left, top, 3)

    # B = (0, -1) is missing and counts as (0, 0) in the median
    found, predictor = evaluator.candidates(0, 0, 0, 1, 1)
    assert found == [(3, 0), (10, -4), (2, 6)]
    assert predictor == (2, 0)

    # costs 3 * (3 + 1) = 12, 3 * (9 + 7) + 11 = 59, 3 * (1 + 7) + 7 = 31
    assert evaluator.score_list(0, 0, 0, 1, 1) == (12, (3, 0))


def test_candidate_tie_keeps_the_earlier():
    mapped = [(0, 0)] * 16
    mapped[1] = (4, 0)
    left, top = no_neighbors()
    left[0][0] = (2, 0)
    top[0][1] = (4, 0)
    evaluator = xm.MacroblockEval(all_list0(mapped), [1] * 4, [[0, None]] * 4, left, top, 0)

    # every candidate of the top 8x4 costs 4
    assert evaluator.score_list(0, 0, 0, 2, 1) == (4, (0, 0))


def test_macroblock_tie_prefers_larger_partitions():
    left, top = no_neighbors()
    evaluator = xm.MacroblockEval(all_list0([(5, 5)] * 16), [1] * 4, [[0, None]] * 4, left, top, 0)
    mb_type, sub_types, cost, final = evaluator.decide()
    assert (mb_type, sub_types, cost) == (0, [0, 0, 0, 0], 0)
    assert final[0] == [(5, 5)] * 16

    # different references in the two halves leave only 16x8 and 8x8, tied at zero
    source_ref = [[0, None], [0, None], [1, None], [1, None]]
    evaluator = xm.MacroblockEval(all_list0([(5, 5)] * 16), [1] * 4, source_ref, left, top, 0)
    assert evaluator.decide()[:3] == (1, [0, 0, 0, 0], 0)


def test_cost_saturates():
    mapped = [(8191, 4095)] * 16
    mapped[0] = (-8192, -4095)
    left, top = no_neighbors()
    evaluator = xm.MacroblockEval(all_list0(mapped), [1] * 4, [[0, None]] * 4, left, top, 0)

    # 15 * (16383 + 8190) = 368,595 is over the limit
    assert evaluator.score_list(0, 0, 0, 4, 4) == (262143, (-8192, -4095))
    assert evaluator.score_partition((0, 0, 4, 4))[0] == 262143
    mb_type, sub_types, cost, _ = evaluator.decide()
    assert mb_type == 3
    assert cost < 262143


# input unit

def start_unit(width=64, height=64):
    unit = xm.InputUnit()
    unit.start(width, height)
    unit.take(xm.ctu_beat(0, 0), 0)
    return unit


def test_vector_saturation_is_counted():
    unit = start_unit()
    unit.take(xm.pu_beat(0, 0, 8, 8, (1, 9000, -5000), (2, -9000, 4095)), 0)
    assert unit.record_field[0][0] == ((1, 1, 8191, -4096), (1, 2, -8192, 4095))
    assert unit.saturated == 3


def test_last_pu_covering_the_centre_wins():
    unit = start_unit()
    unit.take(xm.pu_beat(0, 0, 16, 16, (0, 4, 4)), 0)
    unit.take(xm.pu_beat(0, 8, 16, 8, (1, 8, 8)), 0)
    unit.take(xm.pu_beat(0, 0, 16, 4, (2, 12, 12)), 0)

    # the 16x4 PU covers lines 0 to 3 and misses the centres on line 4
    assert unit.record_field[0][0][0] == (1, 0, 4, 4)
    assert unit.record_field[1][1][0] == (1, 1, 8, 8)
    assert unit.record_field[2][0] == xm.INTRA_RECORD


def test_malformed_beats():
    core = xm.Core()
    core.apb_write(xm.REG_CTRL, 1)
    tables = xm.Tables(width=64, height=128)
    tables.rungs[0] = one_rung(32, 32, cols=2, rows=4)
    for address, data in xm.table_writes(tables) + [xm.commit_write()]:
        core.apb_write(address, data)

    # beats before the picture beat, a reserved beat, an overlong PU, a CTU out of order and a stray picture beat
    beats = [
        xm.pu_beat(0, 0, 8, 8, (0, 4, 4)),
        xm.picture_beat(1),
        xm.ctu_beat(0, 0),
        xm.reserved_beat(),
        xm.pu_beat_raw(12, 0, 7, 0, (0, 4, 4)),
        xm.pu_beat(0, 0, 64, 64, (0, 4, 4)),
        xm.ctu_beat(5, 5),
        xm.picture_beat(2),
        xm.pu_beat(0, 0, 64, 64, (0, 8, 8)),
    ]
    for index, data in enumerate(beats):
        core.beat(data, index == len(beats) - 1)
    assert core.input.malformed == 5
    assert core.pictures == 1
    assert len(core.records) == 8
    assert core.input.record_field[8][0][0] == (1, 0, 8, 8)


# tables

def test_commit_check():
    tables = xm.Tables(width=512, height=288)
    tables.rungs[0] = one_rung(48, 88, cols=11, rows=4)
    assert xm.commit_refusals(tables) == [(0, 2)]
    for ratio in (32, 48, 64, 80, 96):
        tables.rungs[0] = one_rung(ratio, ratio, cols=10, rows=20)
        assert xm.commit_passes(tables), ratio
    tables.rungs[0] = one_rung(72, 72, cols=10, rows=2)
    assert xm.ratio_refusals(tables) == [0]
    assert not xm.commit_passes(tables)
    tables.rungs[0] = one_rung(48, 88, cols=11, rows=2)
    assert not xm.commit_refusals(tables)
    assert not xm.commit_passes(tables)


def test_ratio_range():
    tables = xm.Tables(width=512, height=288)
    tables.rungs[2] = one_rung(31, 64)
    with pytest.raises(ValueError):
        xm.table_writes(tables)


def test_register_encoding_round_trip():
    tables = xm.Tables(width=3840, height=2160)
    tables.rungs[0] = one_rung(32, 32, cols=120, rows=68, scale=128, lam=6, limit=2047,
                               refs0=[(-64, 3), (127, 1)] + [(64, 0)] * 14)
    writes = dict(xm.table_writes(tables))
    assert writes[0x030] == 0x08700F00
    assert writes[0x100] == 0x2020C478
    assert writes[0x104] == 0x00800080
    assert writes[0x108] == 0x0007FF06
    assert writes[0x140] == 0x017F03C0
    assert writes[0x180] >> 15 & 1 == 0
    decoded = xm.decode_tables(writes)
    assert decoded.rungs[0] == tables.rungs[0]
    assert (decoded.width, decoded.height) == (3840, 2160)
