# ======================================================================
# tru_model.py
# Bit-exact reference model of Culebra-TRU
# ======================================================================

from dataclasses import dataclass

import numpy as np

TILE = 128
TILE_PIXELS = TILE * TILE
ROW_WORDS = TILE // 8
BOTTOM_LEVEL = 4


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def usat(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return min(max(int(value), 0), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rdiv(numerator, denominator):
    numerator = int(numerator)
    denominator = int(denominator)
    if denominator == 0:
        return 0
    quotient, remainder = divmod(abs(numerator), abs(denominator))
    if 2 * remainder >= abs(denominator):
        quotient += 1
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def tdiv(numerator, denominator):
    numerator = np.asarray(numerator, dtype=np.int64)
    denominator = np.asarray(denominator, dtype=np.int64)
    safe = np.where(denominator == 0, 1, denominator)
    quotient = np.abs(numerator) // np.abs(safe)
    quotient = np.where((numerator < 0) != (safe < 0), -quotient, quotient)
    return np.where(denominator == 0, 0, quotient)


# ----------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------

REGISTER_NAMES = ("gain_ab", "gain_cd", "offset_ab", "offset_cd",
                  "matrix_0", "matrix_1", "box", "solve", "attr")


@dataclass(frozen=True)
class Config:
    gain_ab:   int = 0x10001000
    gain_cd:   int = 0x10001000
    offset_ab: int = 0x00000000
    offset_cd: int = 0x00000000
    matrix_0:  int = 0x00000400
    matrix_1:  int = 0x04000000
    box:       int = 0x4F4F3030
    solve:     int = 0x00180124
    attr:      int = 0x00100004

    def registers(self):
        return [getattr(self, name) & 0xFFFFFFFF for name in REGISTER_NAMES]

    @property
    def gains(self):
        return (self.gain_ab & 0xFFFF, (self.gain_ab >> 16) & 0xFFFF,
                self.gain_cd & 0xFFFF, (self.gain_cd >> 16) & 0xFFFF)

    @property
    def offsets(self):
        return (self.offset_ab & 0x3FFF, (self.offset_ab >> 16) & 0x3FFF,
                self.offset_cd & 0x3FFF, (self.offset_cd >> 16) & 0x3FFF)

    @property
    def matrix(self):
        return (signed(self.matrix_0, 16), signed(self.matrix_0 >> 16, 16),
                signed(self.matrix_1, 16), signed(self.matrix_1 >> 16, 16))

    @property
    def box_bounds(self):
        x0 = self.box & 0x7F
        y0 = (self.box >> 8) & 0x7F
        x1 = (self.box >> 16) & 0x7F
        y1 = (self.box >> 24) & 0x7F
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    @property
    def vcycles(self):
        return max(self.solve & 0xF, 1)

    @property
    def pre_sweeps(self):
        return max((self.solve >> 4) & 0x7, 1)

    @property
    def post_sweeps(self):
        return (self.solve >> 8) & 0x7

    @property
    def bottom_sweeps(self):
        return max((self.solve >> 16) & 0x3F, 1)

    @property
    def ring_width(self):
        return max(self.attr & 0xF, 1)

    @property
    def area_threshold(self):
        return (self.attr >> 16) & 0xFFFF


def make_box(x0, y0, x1, y1):
    return (x0 & 0x7F) | (y0 & 0x7F) << 8 | (x1 & 0x7F) << 16 | (y1 & 0x7F) << 24


def make_solve(vcycles, pre_sweeps=2, post_sweeps=1, bottom_sweeps=24):
    return (vcycles & 0xF | (pre_sweeps & 0x7) << 4
            | (post_sweeps & 0x7) << 8 | (bottom_sweeps & 0x3F) << 16)


def make_attr(ring_width, area_threshold):
    return ring_width & 0xF | (area_threshold & 0xFFFF) << 16


def make_pair(low, high):
    return (low & 0xFFFF) | (high & 0xFFFF) << 16


# ----------------------------------------------------------------------
# Slope front end
# ----------------------------------------------------------------------

def split_beats(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    return [((beats >> np.uint64(14 * k)) & np.uint64(0x3FFF)).astype(np.int64)
            for k in range(4)]


def pack_beat(a, b, c, d, last=0):
    return (int(a) & 0x3FFF | (int(b) & 0x3FFF) << 14 | (int(c) & 0x3FFF) << 28
            | (int(d) & 0x3FFF) << 42 | (int(last) & 1) << 56)


def correct_segment(raw, offset, gain):
    raw = np.asarray(raw, dtype=np.int64)
    return usat(((raw - offset) * gain + 2048) >> 12, 14)


def normalized_difference(positive, negative, total):
    return tdiv((np.asarray(positive, dtype=np.int64) - negative) * 16384, total)


def apply_matrix(first, second, qx, qy):
    return sat((first * np.asarray(qx, dtype=np.int64) + second * np.asarray(qy, dtype=np.int64)
                + 8192) >> 14, 16)


def front_end(raw_segments, config):
    corrected = [correct_segment(raw, offset, gain)
                 for raw, offset, gain in zip(raw_segments, config.offsets, config.gains)]
    seg_a, seg_b, seg_c, seg_d = corrected
    total = seg_a + seg_b + seg_c + seg_d
    qx = normalized_difference(seg_a, seg_c, total)
    qy = normalized_difference(seg_b, seg_d, total)
    m00, m01, m10, m11 = config.matrix
    return apply_matrix(m00, m01, qx, qy), apply_matrix(m10, m11, qx, qy)


# ----------------------------------------------------------------------
# RHS builder
# ----------------------------------------------------------------------

def divergence(slope_x, slope_y):
    slope_x = np.array(slope_x, dtype=np.int64)
    slope_y = np.array(slope_y, dtype=np.int64)
    slope_x[:, -1] = 0
    slope_y[-1, :] = 0
    west = np.zeros_like(slope_x)
    west[:, 1:] = slope_x[:, :-1]
    north = np.zeros_like(slope_y)
    north[1:, :] = slope_y[:-1, :]
    return sat(slope_x - west + slope_y - north, 16)


# ----------------------------------------------------------------------
# Multigrid solver
# ----------------------------------------------------------------------

def neighbour_sum(heights):
    padded = np.pad(heights, 1, mode="edge")
    return padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:]


def colour_mask(size, colour):
    rows, cols = np.indices((size, size))
    return (rows + cols) % 2 == colour


def relax(heights, rhs, colour, zero_start=False):
    heights = np.asarray(heights, dtype=np.int64)
    source = np.zeros_like(heights) if zero_start else heights
    updated = sat((neighbour_sum(source) - rhs + 2) >> 2, 16)
    mask = colour_mask(heights.shape[0], colour)
    return np.where(mask, updated, source)


def residual(heights, rhs):
    heights = np.asarray(heights, dtype=np.int64)
    return rhs - (neighbour_sum(heights) - 4 * heights)


def restrict(heights, rhs):
    res = residual(heights, rhs)
    half = res.shape[0] // 2
    return sat(res.reshape(half, 2, half, 2).sum(axis=(1, 3)), 16)


def prolong(coarse):
    coarse = np.asarray(coarse, dtype=np.int64)
    size = coarse.shape[0]
    index = np.arange(2 * size)
    parent = index >> 1
    other = parent + np.where(index % 2 == 0, -1, 1)
    inside = (other >= 0) & (other < size)
    other = np.clip(other, 0, size - 1)

    # Any coarse value outside the grid is the parent itself, the diagonal
    # included, even when only one of its two indices is outside.
    parent_row, parent_col = np.meshgrid(parent, parent, indexing="ij")
    other_row, other_col = np.meshgrid(other, other, indexing="ij")
    row_inside, col_inside = np.meshgrid(inside, inside, indexing="ij")

    centre = coarse[parent_row, parent_col]
    vertical = np.where(row_inside, coarse[other_row, parent_col], centre)
    horizontal = np.where(col_inside, coarse[parent_row, other_col], centre)
    diagonal = np.where(row_inside & col_inside, coarse[other_row, other_col], centre)
    return (9 * centre + 3 * vertical + 3 * horizontal + diagonal + 8) >> 4


def correct(heights, coarse):
    return sat(np.asarray(heights, dtype=np.int64) + prolong(coarse), 16)


def sweeps(heights, rhs, count, zero_start):
    for sweep in range(count):
        heights = relax(heights, rhs, 0, zero_start and sweep == 0)
        heights = relax(heights, rhs, 1)
    return heights


def vcycle(level, heights, rhs, config, zero_start):
    if level == BOTTOM_LEVEL:
        mean = (int(rhs.sum()) + 32) >> 6
        return sweeps(heights, sat(rhs - mean, 16), config.bottom_sweeps, True)

    heights = sweeps(heights, rhs, config.pre_sweeps, zero_start)
    coarse_rhs = restrict(heights, rhs)
    coarse = vcycle(level + 1, np.zeros_like(coarse_rhs), coarse_rhs, config, True)
    heights = correct(heights, coarse)
    return sweeps(heights, rhs, config.post_sweeps, False)


def solve(rhs, config):
    rhs = np.asarray(rhs, dtype=np.int64)
    heights = np.zeros_like(rhs)
    for cycle in range(config.vcycles):
        heights = vcycle(0, heights, rhs, config, cycle == 0)
    return heights


# ----------------------------------------------------------------------
# Attribute extractor
# ----------------------------------------------------------------------

@dataclass
class Attributes:
    peak: int
    volume: int
    area: int
    pit: int
    plane: tuple


def ring_and_box(config):
    x0, y0, x1, y1 = config.box_bounds
    width = config.ring_width
    rows, cols = np.indices((TILE, TILE))
    in_box = (cols >= x0) & (cols <= x1) & (rows >= y0) & (rows <= y1)
    in_window = ((cols >= x0 - width) & (cols <= x1 + width)
                 & (rows >= y0 - width) & (rows <= y1 + width))
    return in_window & ~in_box, in_box


def attributes(heights, config):
    heights = np.asarray(heights, dtype=np.int64)
    x0, y0, x1, y1 = config.box_bounds
    rows, cols = np.indices((TILE, TILE))
    x = 2 * cols - (x0 + x1)
    y = 2 * rows - (y0 + y1)
    ring, box = ring_and_box(config)

    ring_z, ring_x, ring_y = heights[ring], x[ring], y[ring]
    n = int(ring.sum())
    sum_z = int(ring_z.sum())
    sum_x = int(ring_x.sum())
    sum_y = int(ring_y.sum())
    sum_xx = int((ring_x * ring_x).sum())
    sum_yy = int((ring_y * ring_y).sum())
    sum_xz = int((ring_x * ring_z).sum())
    sum_yz = int((ring_y * ring_z).sum())

    slope_b = sat(rdiv(256 * (n * sum_xz - sum_x * sum_z), n * sum_xx - sum_x * sum_x), 32)
    slope_c = sat(rdiv(256 * (n * sum_yz - sum_y * sum_z), n * sum_yy - sum_y * sum_y), 32)
    offset_a = sat(rdiv(256 * sum_z - slope_b * sum_x - slope_c * sum_y, n), 32)

    plane = (offset_a + slope_b * x[box] + slope_c * y[box] + 128) >> 8
    height_above = heights[box] - plane
    volume = sat(int(height_above.sum()), 32)
    pit = 1 if volume < 0 else 0
    threshold = config.area_threshold
    if pit:
        peak = int(height_above.min())
        area = int((height_above <= -threshold).sum())
    else:
        peak = int(height_above.max())
        area = int((height_above >= threshold).sum())
    return Attributes(peak, volume, area, pit, (offset_a, slope_b, slope_c))


def record_word(attr, early, missing, tile_count):
    return ((sat(attr.peak, 16) & 0xFFFF)
            | (sat(attr.volume, 24) & 0xFFFFFF) << 16
            | (attr.area & 0x7FFF) << 40
            | attr.pit << 55
            | int(early) << 56
            | int(missing) << 57
            | (tile_count % 64) << 58)


# ----------------------------------------------------------------------
# Tile and stream
# ----------------------------------------------------------------------

@dataclass
class Tile:
    config: Config
    first_beat: int
    beats: int
    early: bool
    missing: bool
    count: int
    rhs: np.ndarray = None
    heights: np.ndarray = None
    attributes: Attributes = None
    record: int = 0


def tile_rhs(tile_beats, config):
    raw = split_beats(tile_beats)
    slope_x, slope_y = front_end(raw, config)
    full_x = np.zeros(TILE_PIXELS, dtype=np.int64)
    full_y = np.zeros(TILE_PIXELS, dtype=np.int64)
    full_x[:len(slope_x)] = slope_x
    full_y[:len(slope_y)] = slope_y
    return divergence(full_x.reshape(TILE, TILE), full_y.reshape(TILE, TILE))


def process_tile(tile, tile_beats):
    tile.rhs = tile_rhs(tile_beats, tile.config)
    tile.heights = solve(tile.rhs, tile.config)
    tile.attributes = attributes(tile.heights, tile.config)
    tile.record = record_word(tile.attributes, tile.early, tile.missing, tile.count)
    return tile


def split_tiles(segments, beats):
    """Cut a beat stream into tiles as the input stage does.

    segments is a list of (beat count, Config or None); a Config is
    committed before the segment's first beat. A tile left open at the end
    of the stream is not produced.
    """
    beats = np.asarray(beats, dtype=np.uint64)
    last = ((beats >> np.uint64(56)) & np.uint64(1)).astype(bool)
    starts = []
    config = Config()
    position = 0
    for count, commit in segments:
        if commit is not None:
            config = commit
        starts.extend([config] * count)
        position += count
    if position != len(beats):
        raise ValueError(f"segments hold {position} beats, stream has {len(beats)}")

    tiles = []
    first = 0
    while first < len(beats):
        marks = np.flatnonzero(last[first:first + TILE_PIXELS])
        if len(marks):
            length = int(marks[0]) + 1
        else:
            length = TILE_PIXELS
        if first + length > len(beats):
            break
        early = len(marks) > 0 and length < TILE_PIXELS
        missing = len(marks) == 0
        tiles.append(Tile(starts[first], first, length, early, missing, len(tiles)))
        first += length
    return tiles


def run_stream(segments, beats):
    beats = np.asarray(beats, dtype=np.uint64)
    tiles = split_tiles(segments, beats)
    for tile in tiles:
        process_tile(tile, beats[tile.first_beat:tile.first_beat + tile.beats])
    return tiles


# ----------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------

def height_words(heights):
    values = (np.asarray(heights, dtype=np.int64) & 0xFFFF).reshape(TILE * ROW_WORDS, 8)
    words = []
    for pixels in values:
        word = 0
        for i in reversed(range(8)):
            word = word << 16 | int(pixels[i])
        words.append(word)
    return words
