# SXE reference model

from collections import namedtuple

BAND_WIDTH = 256
BAND_ROWS = 16
FIELD_ROWS = 4
FIELD_COLUMNS = 34
FRAME_BEATS = 1024
FIELD_BEATS = FIELD_ROWS * FIELD_COLUMNS
EDGE_X = 16 * (BAND_WIDTH - 1)
EDGE_Y = 16 * (BAND_ROWS - 1)
LANE_COUNTS = (3, 4, 5, 6)

LEFT = 0
RIGHT = 1
STRIP_LEFT = 0
STRIP_HISTORY = 1

Tile = namedtuple("Tile", "motion_x motion_y disparity")

Sample = namedtuple(
    "Sample",
    "motion_x motion_y disparity ex ey sx sy hx hy exits sampled_disparity occluded strip px py",
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Pixel, beat and tile formats

def pack_pixel(red, green, blue):
    return (red & 0x3FF) | (green & 0x3FF) << 10 | (blue & 0x3FF) << 20


def unpack_pixel(pixel):
    return pixel & 0x3FF, (pixel >> 10) & 0x3FF, (pixel >> 20) & 0x3FF


def pack_frame_beat(pixels):
    beat = 0
    for i, pixel in enumerate(pixels):
        beat |= (pixel & 0x3FFFFFFF) << (30 * i)
    return beat


def unpack_frame_beat(beat):
    return [(beat >> (30 * i)) & 0x3FFFFFFF for i in range(4)]


def pack_tile(tile):
    return (tile.motion_x & 0xFFF) | (tile.motion_y & 0xFFF) << 12 | (tile.disparity & 0x3FF) << 24


def unpack_tile(word):
    return Tile(to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0x3FF)


def strip_to_beats(strip):
    return [pack_frame_beat(strip[k >> 6][4 * (k & 63):4 * (k & 63) + 4]) for k in range(FRAME_BEATS)]


def beats_to_strip(beats):
    strip = [[0] * BAND_WIDTH for _ in range(BAND_ROWS)]
    for k, beat in enumerate(beats):
        strip[k >> 6][4 * (k & 63):4 * (k & 63) + 4] = unpack_frame_beat(beat)
    return strip


def field_to_beats(field):
    return [pack_tile(field[k // FIELD_COLUMNS][k % FIELD_COLUMNS]) for k in range(FIELD_BEATS)]


def beats_to_field(beats):
    field = [[None] * FIELD_COLUMNS for _ in range(FIELD_ROWS)]
    for k, beat in enumerate(beats):
        field[k // FIELD_COLUMNS][k % FIELD_COLUMNS] = unpack_tile(beat)
    return field


# Field interpolation and extrapolation

def tile_weights(x, y):
    c0 = (x + 4) >> 3
    r0 = (y + 4) >> 3
    wx = (2 * x + 9) & 15
    wy = (2 * y + 9) & 15
    return c0, r0, wx, wy


def interpolate(values, x, y):
    c0, r0, wx, wy = tile_weights(x, y)
    top = (16 - wx) * values[r0][c0] + wx * values[r0][c0 + 1]
    bottom = (16 - wx) * values[r0 + 1][c0] + wx * values[r0 + 1][c0 + 1]
    return ((16 - wy) * top + wy * bottom + 128) >> 8


def extrapolate(motion, fraction):
    return (motion * fraction + 128) >> 8


def field_components(field):
    motion_x = [[tile.motion_x for tile in row] for row in field]
    motion_y = [[tile.motion_y for tile in row] for row in field]
    disparity = [[tile.disparity for tile in row] for row in field]
    return motion_x, motion_y, disparity


# Sample positions and occlusion

def leaves_band(sx, sy):
    return sx < 0 or sx > EDGE_X or sy < 0 or sy > EDGE_Y


def clamp(value, low, high):
    return min(max(value, low), high)


def sample_pixel(x, y, eye, motion_x, motion_y, disparity, fraction, threshold, disparity_tiles):
    ex = extrapolate(motion_x, fraction)
    ey = extrapolate(motion_y, fraction)

    # Form both sample positions
    sx = 16 * x + ex - (disparity if eye == RIGHT else 0)
    sy = 16 * y + ey
    hx = clamp(16 * x + ex, 0, EDGE_X)
    hy = clamp(16 * y + ey, 0, EDGE_Y)

    # Test band exit and sampled disparity
    exits = leaves_band(sx, sy)
    sampled_disparity = None
    occluded = exits
    if not exits:
        sampled_disparity = disparity_tiles[1 + (sy >> 7)][1 + (sx >> 7)]
        if eye == RIGHT and abs(sampled_disparity - disparity) > threshold:
            occluded = True

    if occluded:
        strip, px, py = STRIP_HISTORY, hx, hy
    else:
        strip, px, py = STRIP_LEFT, sx, sy
    return Sample(motion_x, motion_y, disparity, ex, ey, sx, sy, hx, hy,
                  exits, sampled_disparity, occluded, strip, px, py)


# Bilinear filter

def tap_positions(px, py):
    ix = px >> 4
    iy = py >> 4
    ix1 = min(ix + 1, BAND_WIDTH - 1)
    iy1 = min(iy + 1, BAND_ROWS - 1)
    return ((ix, iy), (ix1, iy), (ix, iy1), (ix1, iy1))


def bilinear(strip, px, py):
    (ix, iy), (ix1, _), (_, iy1), _ = tap_positions(px, py)
    fx = px & 15
    fy = py & 15
    taps = [unpack_pixel(strip[row][col]) for col, row in ((ix, iy), (ix1, iy), (ix, iy1), (ix1, iy1))]

    channels = []
    for k in range(3):
        top = (16 - fx) * taps[0][k] + fx * taps[1][k]
        bottom = (16 - fx) * taps[2][k] + fx * taps[3][k]
        channels.append((((16 - fy) * top + fy * bottom + 128) >> 8) & 0x3FF)
    return pack_pixel(*channels)


# Band processing

def process_band(left_strip, history_strip, field, fraction, threshold):
    """Return the output strips of both eyes and the sample of every output pixel."""
    motion_x, motion_y, disparity = field_components(field)
    strips = (left_strip, history_strip)
    outputs = ([[0] * BAND_WIDTH for _ in range(BAND_ROWS)],
               [[0] * BAND_WIDTH for _ in range(BAND_ROWS)])
    samples = ([[None] * BAND_WIDTH for _ in range(BAND_ROWS)],
               [[None] * BAND_WIDTH for _ in range(BAND_ROWS)])

    for y in range(BAND_ROWS):
        for x in range(BAND_WIDTH):
            mx = interpolate(motion_x, x, y)
            my = interpolate(motion_y, x, y)
            d = interpolate(disparity, x, y)
            for eye in (LEFT, RIGHT):
                sample = sample_pixel(x, y, eye, mx, my, d, fraction, threshold, disparity)
                samples[eye][y][x] = sample
                outputs[eye][y][x] = bilinear(strips[sample.strip], sample.px, sample.py)
    return outputs, samples


# Bank arbitration

def bank_and_address(col, row):
    word = col >> 2
    bank = (row & 1) << 1 | (word & 1)
    address = (row >> 1) << 5 | (word >> 1)
    return bank, address


def group_count(lanes):
    return (BAND_WIDTH + lanes - 1) // lanes


def item_requests(samples, eye, y, group, lanes):
    """Map (strip, bank) to the set of addresses that the item's lanes request."""
    requests = {}
    for lane in range(lanes):
        x = group * lanes + lane
        if x >= BAND_WIDTH:
            continue
        sample = samples[eye][y][x]
        for col, row in tap_positions(sample.px, sample.py):
            bank, address = bank_and_address(col, row)
            requests.setdefault((sample.strip, bank), set()).add(address)
    return requests


def item_cycles(samples, eye, y, group, lanes):
    requests = item_requests(samples, eye, y, group, lanes)
    return max([1] + [len(addresses) for addresses in requests.values()])


def band_items(samples, lanes):
    """Yield (y, group, eye, N) in issue order."""
    for y in range(BAND_ROWS):
        for group in range(group_count(lanes)):
            for eye in (LEFT, RIGHT):
                yield y, group, eye, item_cycles(samples, eye, y, group, lanes)


def band_counts(samples, lanes):
    stalls = 0
    conflicts = 0
    for _, _, _, cycles in band_items(samples, lanes):
        stalls += cycles - 1
        conflicts += cycles > 1
    return stalls, conflicts


def band_occluded(samples):
    return sum(sample.occluded for eye in (LEFT, RIGHT) for row in samples[eye] for sample in row)


# Whole case

class CaseResult:
    def __init__(self):
        self.outputs = []
        self.samples = []
        self.occluded = 0
        self.stalls = {lanes: 0 for lanes in LANE_COUNTS}
        self.conflicts = {lanes: 0 for lanes in LANE_COUNTS}

    @property
    def bands(self):
        return len(self.outputs)

    def counts(self):
        """Counter words for LANES = 3 to 6: bands, stalls, conflicts, occluded."""
        words = []
        for lanes in LANE_COUNTS:
            words += [self.bands, self.stalls[lanes], self.conflicts[lanes], self.occluded]
        return words


def run_bands(bands, progress=None):
    """Run (left, history, field, fraction, threshold) bands through the model."""
    result = CaseResult()
    for index, (left_strip, history_strip, field, fraction, threshold) in enumerate(bands):
        outputs, samples = process_band(left_strip, history_strip, field, fraction, threshold)
        result.outputs.append(outputs)
        result.samples.append(samples)
        result.occluded += band_occluded(samples)
        for lanes in LANE_COUNTS:
            stalls, conflicts = band_counts(samples, lanes)
            result.stalls[lanes] += stalls
            result.conflicts[lanes] += conflicts
        if progress:
            progress(index, result)
    return result
