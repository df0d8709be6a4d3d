# SXE reference model checks

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sxe_model as model

CASES_DIR = os.environ.get(
    "SXE_CASES_DIR",
    os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))


def flat_field(motion_x=0, motion_y=0, disparity=0):
    return [[model.Tile(motion_x, motion_y, disparity)] * model.FIELD_COLUMNS for _ in range(model.FIELD_ROWS)]


def blank_strip(pixel=0):
    return [[pixel] * model.BAND_WIDTH for _ in range(model.BAND_ROWS)]


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# Formats

def test_formats():
    assert model.pack_pixel(1, 2, 3) == 1 | 2 << 10 | 3 << 20
    assert model.unpack_pixel(0x3FFFFFFF) == (1023, 1023, 1023)
    beat = model.pack_frame_beat([0x3FFFFFFF] * 4)
    assert beat == (1 << 120) - 1
    assert model.unpack_frame_beat(beat) == [0x3FFFFFFF] * 4
    word = model.pack_tile(model.Tile(-1, -2048, 1023))
    assert word == 0x3FF800FFF
    assert model.unpack_tile(word) == model.Tile(-1, -2048, 1023)


# Field interpolation

def test_tile_weights():
    weights = [model.tile_weights(x, x)[2] for x in range(8)]
    columns = [model.tile_weights(x, 0)[0] for x in range(8)]
    assert weights == [9, 11, 13, 15, 1, 3, 5, 7]
    assert columns == [0, 0, 0, 0, 1, 1, 1, 1]
    assert model.tile_weights(255, 15) == (32, 2, 7, 7)


def test_interpolation_hand_worked():
    values = [[0, 160], [-32, 320]]

    # Weigh x = 1, y = 2 with wx = 11, wy = 13: 48,960 / 256 = 191.25
    assert model.interpolate(values, 1, 2) == 191

    # Round the ties at x = 3, y = 3, where the corner tile weighs 1/256
    assert model.interpolate([[-128, 0], [0, 0]], 3, 3) == 0
    assert model.interpolate([[-384, 0], [0, 0]], 3, 3) == -1
    assert model.interpolate([[-385, 0], [0, 0]], 3, 3) == -2


def test_extrapolation_rounds_half_up_for_negative_motion():
    assert model.extrapolate(-3, 128) == -1
    assert model.extrapolate(-1, 128) == 0
    assert model.extrapolate(3, 128) == 2
    assert model.extrapolate(-5, 77) == -2
    assert model.extrapolate(-2048, 255) == -2040
    assert model.extrapolate(2047, 255) == 2039


# Sample positions

def test_band_exit_edges():
    assert not model.leaves_band(4080, 240)
    assert not model.leaves_band(0, 0)
    assert model.leaves_band(4081, 240)
    assert model.leaves_band(4080, 241)
    assert model.leaves_band(-1, 0)
    assert model.leaves_band(0, -1)

    # Land on the east edge exactly, then one sixteenth beyond it
    tiles = flat_field()
    inside = model.sample_pixel(255, 15, model.LEFT, 0, 0, 0, 128, 16, model.field_components(tiles)[2])
    outside = model.sample_pixel(255, 15, model.LEFT, 2, 0, 0, 128, 16, model.field_components(tiles)[2])
    assert (inside.sx, inside.sy, inside.occluded) == (4080, 240, False)
    assert (outside.sx, outside.occluded, outside.hx) == (4081, True, 4080)


def test_history_clamp():
    disparity = model.field_components(flat_field())[2]

    # Move a row-0 pixel one row up and 1.25 px left
    sample = model.sample_pixel(0, 0, model.LEFT, -40, -32, 0, 128, 16, disparity)
    assert (sample.ex, sample.ey, sample.sx, sample.sy) == (-20, -16, -20, -16)
    assert sample.occluded and sample.strip == model.STRIP_HISTORY
    assert (sample.px, sample.py) == (0, 0)

    # Move the far corner pixel down and right
    sample = model.sample_pixel(255, 15, model.RIGHT, 100, 64, 16, 200, 16, disparity)
    assert sample.exits and (sample.px, sample.py) == (4080, 240)


def test_occlusion_threshold():
    disparity = model.field_components(flat_field(disparity=100))[2]
    equal = model.sample_pixel(100, 8, model.RIGHT, 0, 0, 116, 128, 16, disparity)
    beyond = model.sample_pixel(100, 8, model.RIGHT, 0, 0, 117, 128, 16, disparity)
    left_eye = model.sample_pixel(100, 8, model.LEFT, 0, 0, 117, 128, 16, disparity)
    assert equal.sampled_disparity == 100 and not equal.occluded
    assert beyond.occluded and beyond.strip == model.STRIP_HISTORY
    assert not left_eye.occluded


# Bilinear filter

def test_bilinear_hand_worked():
    strip = blank_strip()
    strip[4][10] = model.pack_pixel(100, 1, 1023)
    strip[4][11] = model.pack_pixel(200, 0, 1023)
    strip[5][10] = model.pack_pixel(300, 0, 1023)
    strip[5][11] = model.pack_pixel(400, 0, 1023)

    # Filter at fx = 4, fy = 8: red 57,600 / 256 = 225, green 96 / 256 rounds to 0
    assert model.unpack_pixel(model.bilinear(strip, 16 * 10 + 4, 16 * 4 + 8)) == (225, 0, 1023)

    # Round green 128 / 256 up at fx = fy = 8
    strip[4][10] = model.pack_pixel(0, 2, 0)
    assert model.unpack_pixel(model.bilinear(strip, 16 * 10 + 8, 16 * 4 + 8))[1] == 1

    # Clamp the taps at the east and south edges
    strip[15][255] = model.pack_pixel(7, 8, 9)
    assert model.tap_positions(4080, 240) == ((255, 15),) * 4
    assert model.bilinear(strip, 4080, 240) == model.pack_pixel(7, 8, 9)


# Bank arbitration

def test_bank_mapping():
    assert model.bank_and_address(64, 6) == (0, 0x68)
    assert model.bank_and_address(58, 6) == (0, 0x67)
    assert model.bank_and_address(58, 7) == (2, 0x67)
    assert model.bank_and_address(60, 6) == (1, 0x67)
    assert model.bank_and_address(255, 15) == (3, 0xFF)


def test_flat_field_conflicts():
    # Zero motion still requests the ix + 1 word, so groups of 5 and 6 lanes
    # that start at pixel 3 or 2 of a word span three words.
    _, samples = model.process_band(blank_strip(), blank_strip(), flat_field(), 128, 16)
    assert [model.band_counts(samples, lanes) for lanes in model.LANE_COUNTS] == [
        (0, 0), (0, 0), (384, 384), (672, 672)]
    assert model.band_occluded(samples) == 0


def test_r1_two_addresses_in_one_bank():
    tiles = []
    for r in range(model.FIELD_ROWS):
        tiles.append([model.Tile(432, 0, 384 if c == 9 else 0) for c in range(model.FIELD_COLUMNS)])
    _, samples = model.process_band(blank_strip(), blank_strip(), tiles, 128, 360)

    # Pixel 64 keeps its place and pixel 67 samples 9 px to the west
    lanes = [samples[model.RIGHT][6][x] for x in range(64, 68)]
    assert [sample.disparity for sample in lanes] == [216, 264, 312, 360]
    assert [sample.sx for sample in lanes] == [1024, 992, 960, 928]
    assert not any(sample.occluded for sample in lanes)

    requests = model.item_requests(samples, model.RIGHT, 6, 16, 4)
    assert requests[(model.STRIP_LEFT, 0)] == {0x67, 0x68}
    assert requests[(model.STRIP_LEFT, 2)] == {0x67, 0x68}
    assert model.item_cycles(samples, model.RIGHT, 6, 16, 4) == 2
    assert model.item_cycles(samples, model.LEFT, 6, 16, 4) == 1


# Generated case files

def check_case_files(name):
    folder = os.path.join(CASES_DIR, name)
    config = read_words(os.path.join(folder, "config.hex"))
    width_bands, height_bands, frames = config[:3]
    per_frame = (width_bands or 256) * (height_bands or 256)
    band_total = frames * per_frame
    files = {key: read_words(os.path.join(folder, key + ".hex"))
             for key in ("left", "hist", "field", "out_left", "out_right", "counts")}
    assert len(files["left"]) == len(files["hist"]) == band_total * model.FRAME_BEATS
    assert len(files["field"]) == band_total * model.FIELD_BEATS

    # Rerun every band from the files and compare beat by beat
    bands = []
    for index in range(band_total):
        frame = index // per_frame
        beats = slice(index * model.FRAME_BEATS, (index + 1) * model.FRAME_BEATS)
        tiles = slice(index * model.FIELD_BEATS, (index + 1) * model.FIELD_BEATS)
        bands.append((model.beats_to_strip(files["left"][beats]),
                      model.beats_to_strip(files["hist"][beats]),
                      model.beats_to_field(files["field"][tiles]),
                      config[3 + 2 * frame], config[4 + 2 * frame]))
    result = model.run_bands(bands)
    out_left, out_right = [], []
    for outputs in result.outputs:
        out_left += model.strip_to_beats(outputs[model.LEFT])
        out_right += model.strip_to_beats(outputs[model.RIGHT])
    for label, expected, actual in (("out_left", files["out_left"], out_left),
                                    ("out_right", files["out_right"], out_right)):
        mismatches = [k for k in range(len(actual)) if expected[k] != actual[k]]
        assert len(expected) == len(actual) and not mismatches, \
            f"{name}/{label}: {len(mismatches)} beats differ, first at beat {mismatches[:1]}"
    assert files["counts"] == result.counts(), f"{name}/counts differ"


def test_directed_case_files():
    check_case_files("directed")


def test_frames_case_files():
    check_case_files("frames")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}", flush=True)
        except Exception:
            failed += 1
            print(f"FAIL {name}", flush=True)
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
