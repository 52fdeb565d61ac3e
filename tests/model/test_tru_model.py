# ======================================================================
# test_tru_model.py
# Hand-worked checks of the reference model
# ======================================================================

import numpy as np
import pytest

import tru_model as model
from tru_model import Config, TILE, TILE_PIXELS, make_attr, make_box, make_pair, make_solve


# ----------------------------------------------------------------------
# Rounding helpers
# ----------------------------------------------------------------------

@pytest.mark.parametrize("numerator, denominator, expected", [
    (7, 2, 4), (-7, 2, -4), (7, -2, -4), (5, 3, 2), (-5, 3, -2), (4, 3, 1), (1, 0, 0),
])
def test_rdiv_rounds_halves_away_from_zero(numerator, denominator, expected):
    assert model.rdiv(numerator, denominator) == expected


def test_tdiv_truncates_toward_zero():
    assert list(model.tdiv([7, -7, -16384, 5], [2, 2, 3, 0])) == [3, -3, -5461, 0]


# ----------------------------------------------------------------------
# Segment correction
# ----------------------------------------------------------------------

@pytest.mark.parametrize("raw, offset, gain, expected", [
    # 900 * 1.5 = 1350 exactly; the +2048 makes 1350.5, floored
    (1000, 100, 0x1800, 1350),
    # 3 * 0.5 = 1.5 rounds up
    (3, 0, 0x0800, 2),
    # -50 goes to 0 through usat14
    (50, 100, 0x1000, 0),
    # 16383 * 2 = 32766 clamps to 16383
    (16383, 0, 0x2000, 16383),
])
def test_corrected_segment(raw, offset, gain, expected):
    assert int(model.correct_segment(raw, offset, gain)) == expected


def test_gains_and_offsets_follow_register_lanes():
    config = Config(gain_ab=make_pair(0x1800, 0x1000), gain_cd=make_pair(0x1000, 0x0800),
                    offset_ab=make_pair(100, 7), offset_cd=make_pair(0, 3))
    assert config.gains == (0x1800, 0x1000, 0x1000, 0x0800)
    assert config.offsets == (100, 7, 0, 3)


# ----------------------------------------------------------------------
# Normalized difference and matrix
# ----------------------------------------------------------------------

def test_division_exact():
    # S = 3000 + 2000 + 1000 + 2000 = 8000, (3000 - 1000) * 16384 / 8000 = 4096
    qx = model.normalized_difference(3000, 1000, 8000)
    qy = model.normalized_difference(2000, 2000, 8000)
    assert (int(qx), int(qy)) == (4096, 0)


def test_division_truncates_negative():
    # -16384 / 3 = -5461.33, truncated to -5461
    assert int(model.normalized_difference(0, 1, 3)) == -5461


def test_division_by_zero_sum():
    assert int(model.normalized_difference(0, 0, 0)) == 0


def test_matrix_rounding_and_saturation():
    # 1024 * 4096 / 16384 = 256, plus one half, floored
    assert int(model.apply_matrix(1024, 0, 4096, 0)) == 256
    # 1024 * -5461 / 16384 = -341.31, rounded to -341
    assert int(model.apply_matrix(1024, 0, -5461, 0)) == -341
    # 2 * 32767 * 16384 / 16384 = 65534, clamped to 32767
    assert int(model.apply_matrix(32767, 32767, 16384, 16384)) == 32767


def test_front_end_default_calibration():
    # qx = 2000 * 16384 / 8000 = 4096, sx = 4096 / 16 = 256; qy = -1000 * 16384 / 8000 = -2048
    raw = [np.array([3000]), np.array([1500]), np.array([1000]), np.array([2500])]
    slope_x, slope_y = model.front_end(raw, Config())
    assert (int(slope_x[0]), int(slope_y[0])) == (256, -128)


# ----------------------------------------------------------------------
# RHS builder
# ----------------------------------------------------------------------

def test_rhs_edges():
    slope_x = np.zeros((TILE, TILE), dtype=np.int64)
    slope_y = np.zeros((TILE, TILE), dtype=np.int64)
    slope_x[5, 0] = 7
    slope_x[5, 127] = 100
    slope_x[9, 126] = 30
    slope_y[0, 3] = 11
    slope_y[127, 4] = 50
    slope_y[126, 6] = -12
    rhs = model.divergence(slope_x, slope_y)

    # column -1 is zero, so the first column takes its own slope
    assert (rhs[5, 0], rhs[5, 1]) == (7, -7)
    # the slope at column 127 looks past the tile and is dropped
    assert rhs[5, 127] == 0
    assert (rhs[9, 126], rhs[9, 127]) == (30, -30)
    # row -1 is zero and the slope at row 127 is dropped
    assert (rhs[0, 3], rhs[1, 3]) == (11, -11)
    assert rhs[127, 4] == 0
    assert (rhs[126, 6], rhs[127, 6]) == (-12, 12)
    assert rhs.sum() == 0
    assert np.count_nonzero(rhs) == 8


def test_rhs_saturates():
    slope_x = np.zeros((TILE, TILE), dtype=np.int64)
    slope_y = np.zeros((TILE, TILE), dtype=np.int64)
    slope_x[20, 19] = -32768
    slope_x[20, 20] = 32767
    rhs = model.divergence(slope_x, slope_y)
    # 32767 + 32768 = 65535 clamps to 32767
    assert (rhs[20, 19], rhs[20, 20], rhs[20, 21]) == (-32768, 32767, -32767)


# ----------------------------------------------------------------------
# Relaxation
# ----------------------------------------------------------------------

RAMP = np.array([[0, 4, 8, 12],
                 [2, 6, 10, 14],
                 [4, 8, 12, 16],
                 [6, 10, 14, 18]], dtype=np.int64)


def test_relaxation_red_pass():
    rhs = np.zeros((4, 4), dtype=np.int64)
    rhs[1, 1] = 5
    rhs[2, 2] = 7
    heights = model.relax(RAMP, rhs, 0)

    # (1,1): 4 + 8 + 2 + 10 = 24, (24 - 5 + 2) >>> 2 = 5
    assert heights[1, 1] == 5
    # (2,2): 10 + 14 + 8 + 16 = 48, (48 - 7 + 2) >>> 2 = 10
    assert heights[2, 2] == 10
    # (0,0): ghosts 0 above and left, 2 below, 4 right, (6 + 2) >>> 2 = 2
    assert heights[0, 0] == 2
    # (0,2): ghost 8 above, 10 below, 4 left, 12 right, 36 >>> 2 = 9
    assert heights[0, 2] == 9
    # (3,3): 16 above, 14 left, ghosts 18 below and right, 68 >>> 2 = 17
    assert heights[3, 3] == 17
    black = model.colour_mask(4, 1)
    assert np.array_equal(heights[black], RAMP[black])


def test_relaxation_zero_start():
    heights = np.full((2, 2), 9, dtype=np.int64)
    rhs = np.array([[7, 1], [-3, 0]], dtype=np.int64)
    result = model.relax(heights, rhs, 0, zero_start=True)
    # (0,0): (0 - 7 + 2) >>> 2 = -5 >>> 2 = -2; (1,1): 2 >>> 2 = 0; black pixels become 0
    assert result.tolist() == [[-2, 0], [0, 0]]


def test_relaxation_saturates():
    heights = np.full((2, 2), 32767, dtype=np.int64)
    rhs = np.array([[-100, 0], [0, 0]], dtype=np.int64)
    assert model.relax(heights, rhs, 0)[0, 0] == 32767


# ----------------------------------------------------------------------
# Residual and restriction
# ----------------------------------------------------------------------

def test_restriction():
    heights = np.array([[1, 2, 0, 0],
                        [3, 4, 0, 0],
                        [0, 0, 0, 0],
                        [0, 0, 0, 8]], dtype=np.int64)
    rhs = np.ones((4, 4), dtype=np.int64)
    # Laplacian block sums: -13, 6, 7 and 0, so residual sums 4 - those
    assert model.restrict(heights, rhs).tolist() == [[17, -2], [-3, 4]]
    # one pixel worked through: (1,1) has s = 2 + 0 + 3 + 0 = 5, so res = 1 - (5 - 16) = 12
    assert model.residual(heights, rhs)[1, 1] == 12


def test_restriction_saturates():
    heights = np.zeros((2, 2), dtype=np.int64)
    rhs = np.full((2, 2), 32767, dtype=np.int64)
    assert model.restrict(heights, rhs).tolist() == [[32767]]


# ----------------------------------------------------------------------
# Prolongation and correction
# ----------------------------------------------------------------------

def test_prolongation():
    coarse = np.array([[16, 32], [0, 48]], dtype=np.int64)
    fine = model.prolong(coarse)
    # corner: every neighbour outside, 16 * 16 + 8 >>> 4 = 16
    assert fine[0, 0] == 16
    # (1,1): 9*16 + 3*0 + 3*32 + 48 + 8 = 296, >>> 4 = 18
    assert fine[1, 1] == 18
    # (0,1): row above outside, so it and the diagonal take e(0,0):
    # 9*16 + 3*16 + 3*32 + 16 + 8 = 312, >>> 4 = 19
    assert fine[0, 1] == 19
    # (2,1): 9*0 + 3*16 + 3*48 + 32 + 8 = 232, >>> 4 = 14
    assert fine[2, 1] == 14
    assert fine[3, 3] == 48


def test_prolongation_floors_negative():
    coarse = np.array([[-1, 0], [0, 0]], dtype=np.int64)
    # -16 + 8 = -8, >>> 4 = -1
    assert model.prolong(coarse)[0, 0] == -1


def test_correction_saturates():
    heights = np.full((4, 4), 32760, dtype=np.int64)
    coarse = np.full((2, 2), 16, dtype=np.int64)
    assert model.correct(heights, coarse)[0, 0] == 32767


# ----------------------------------------------------------------------
# Level 4 and the whole solve
# ----------------------------------------------------------------------

def test_bottom_level_removes_mean():
    # mean4 = (64 * 5 + 32) >>> 6 = 5, so the level sees a zero right-hand side
    rhs = np.full((8, 8), 5, dtype=np.int64)
    heights = model.vcycle(4, np.zeros((8, 8), dtype=np.int64), rhs, Config(), True)
    assert not heights.any()


def test_tilted_plane_is_reconstructed():
    slope_x = np.full((TILE, TILE), 10, dtype=np.int64)
    slope_y = np.zeros((TILE, TILE), dtype=np.int64)
    heights = model.solve(model.divergence(slope_x, slope_y), Config())
    error = heights - 10 * np.arange(TILE)[None, :]
    error = error - error.mean()
    # integer heights on the coarse levels leave a smooth error of a few LSB
    assert np.abs(error).max() < 10


def test_solve_register_zero_values():
    config = Config(solve=make_solve(0, 0, 0, 0))
    assert (config.vcycles, config.pre_sweeps, config.post_sweeps, config.bottom_sweeps) == \
        (1, 1, 0, 1)


# ----------------------------------------------------------------------
# Attribute extractor
# ----------------------------------------------------------------------

def small_plane_tile(centre):
    heights = np.zeros((TILE, TILE), dtype=np.int64)
    rows, cols = np.indices((3, 3))
    heights[:3, :3] = 100 + 6 * cols + 4 * rows
    heights[1, 1] = centre
    return heights


def test_plane_fit():
    # Ring of the box (1,1) at R = 1 is the 3 x 3 block around it: n = 8,
    # SX = SY = 0, SXX = SYY = 24, Sz = 880, SXz = 72, SYz = 48.
    # b = 256 * 8 * 72 / 192 = 768, c = 256 * 8 * 48 / 192 = 512,
    # a = 256 * 880 / 8 = 28160, plane(0,0) = 28288 >>> 8 = 110.
    config = Config(box=make_box(1, 1, 1, 1), attr=make_attr(1, 16))
    attr = model.attributes(small_plane_tile(160), config)
    assert attr.plane == (28160, 768, 512)
    assert (attr.peak, attr.volume, attr.area, attr.pit) == (50, 50, 1, 0)
    record = model.record_word(attr, False, False, 67)
    assert record == 50 | 50 << 16 | 1 << 40 | 3 << 58


def test_plane_fit_pit_and_threshold():
    config = Config(box=make_box(1, 1, 1, 1), attr=make_attr(1, 40))
    attr = model.attributes(small_plane_tile(80), config)
    # d = 80 - 110 = -30, below the threshold of 40
    assert (attr.peak, attr.volume, attr.area, attr.pit) == (-30, -30, 0, 1)
    record = model.record_word(attr, True, False, 0)
    assert record == 0xFFE2 | 0xFFFFE2 << 16 | 1 << 55 | 1 << 56


def test_swapped_box_and_clipped_ring():
    config = Config(box=make_box(2, 2, 0, 0), attr=make_attr(0, 16))
    ring, box = model.ring_and_box(config)
    assert box.sum() == 9
    # ring width 0 is taken as 1, and the ring is clipped at the tile corner
    assert ring.sum() == 7
    assert ring[3, :4].all() and ring[:4, 3].all()


def test_empty_ring_gives_zero_plane():
    heights = np.full((TILE, TILE), 3, dtype=np.int64)
    config = Config(box=make_box(0, 0, 127, 127), attr=make_attr(4, 3))
    attr = model.attributes(heights, config)
    assert attr.plane == (0, 0, 0)
    assert (attr.peak, attr.volume, attr.area, attr.pit) == (3, 3 * TILE_PIXELS, TILE_PIXELS, 0)
    record = model.record_word(attr, False, False, 0)
    # volume 49,152 fits 24 bits; area 16,384 fills bit 54
    assert record == 3 | 49152 << 16 | 16384 << 40


# ----------------------------------------------------------------------
# Tile stream
# ----------------------------------------------------------------------

def flat_beats(count):
    beat = model.pack_beat(8192, 8192, 8192, 8192)
    return np.full(count, beat, dtype=np.uint64)


def test_tile_closes_early_missing_and_late():
    beats = np.concatenate([flat_beats(10), flat_beats(TILE_PIXELS), flat_beats(TILE_PIXELS + 21),
                            flat_beats(TILE_PIXELS), flat_beats(5)])
    last = np.uint64(1) << np.uint64(56)
    beats[9] |= last
    beats[10 + TILE_PIXELS + TILE_PIXELS + 20] |= last
    beats[10 + 3 * TILE_PIXELS + 21 - 1] |= last
    tiles = model.split_tiles([(len(beats), None)], beats)

    summary = [(tile.first_beat, tile.beats, tile.early, tile.missing) for tile in tiles]
    assert summary == [
        (0, 10, True, False),
        (10, TILE_PIXELS, False, True),
        (10 + TILE_PIXELS, TILE_PIXELS, False, True),
        (10 + 2 * TILE_PIXELS, 21, True, False),
        (31 + 2 * TILE_PIXELS, TILE_PIXELS, False, False),
    ]
    # the five beats left over never close a tile
    assert [tile.count for tile in tiles] == [0, 1, 2, 3, 4]


def test_configuration_taken_at_first_beat():
    first = Config(solve=make_solve(1))
    second = Config(solve=make_solve(2))
    beats = flat_beats(2 * TILE_PIXELS)
    tiles = model.split_tiles([(5, first), (2 * TILE_PIXELS - 5, second)], beats)
    assert [tile.config for tile in tiles] == [first, second]


def test_early_tile_fills_with_zero_slopes():
    # A - C = 16 at S = 32768 gives qx = 8, and sx = 8 / 16 rounds up to 1
    beat = model.pack_beat(8200, 8192, 8184, 8192)
    beats = np.full(130, beat, dtype=np.uint64)
    rhs = model.tile_rhs(beats, Config())
    assert (rhs[0, 0], rhs[0, 127]) == (1, -1)
    assert (rhs[1, 0], rhs[1, 1], rhs[1, 2]) == (1, 0, -1)
    assert not rhs[2:].any()


def test_tile_counter_wraps():
    attr = model.Attributes(0, 0, 0, 0, (0, 0, 0))
    assert model.record_word(attr, False, True, 64) == 1 << 57


# ----------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------

def test_height_word_packing():
    heights = np.zeros((TILE, TILE), dtype=np.int64)
    heights[0, :8] = [1, 2, 3, 4, 5, 6, 7, -1]
    heights[1, 8] = -2
    words = model.height_words(heights)
    assert len(words) == 2048
    assert words[0] == 0xFFFF_0007_0006_0005_0004_0003_0002_0001
    assert words[17] == 0xFFFE
