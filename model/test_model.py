#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import sys
import traceback

import numpy as np

import description
import gme_model
import images
import matching
import scoring
import selection
from gme_model import LINE, NO_SLOT, OVERFLOW, READ_ERROR, REJECTED, RESET, TRUNCATED

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# helpers

def trailer_fields(word):
    return {
        "n_cur": word & 0xFF,
        "n_prev": (word >> 8) & 0xFF,
        "results": (word >> 16) & 0xFF,
        "number": (word >> 24) & 0xFF,
        "flags": (word >> 32) & 0xFF,
        "zero": word >> 40,
    }


def result_fields(word):
    return {
        "x": word & 0xFFF,
        "y": (word >> 12) & 0xFFF,
        "previous_x": (word >> 24) & 0xFFF,
        "previous_y": (word >> 36) & 0xFFF,
        "best": (word >> 48) & 0x1FF,
        "difference": word >> 57,
    }


def good_packet(width=64, height=64, base=0x10000, stride=64, ratio=7,
                fast_threshold=20, score_threshold=0):
    return images.packet(fast_threshold, score_threshold, width, height, base, stride, ratio)


def corner_image(width=64, height=64, left=32, top=32):
    # bright quadrant from (left, top) to the bottom right
    pixels = np.zeros((height, width), np.uint8)
    pixels[top:, left:] = 255
    return pixels


def flat_image(width=64, height=64):
    return np.full((height, width), 80, np.uint8)


class ArrayStore:
    """Frame store of numpy images at given bases, 0 elsewhere."""

    def __init__(self):
        self.bytes = {}

    def put(self, base, stride, pixels):
        for y, row in enumerate(pixels.tolist()):
            for x, value in enumerate(row):
                self.bytes[base + y * stride + x] = value

    def read(self, address):
        return self.bytes.get(address, 0)


def window_of(values):
    # 7x7 window, values[(i, j)] for ring or centre positions, 100 elsewhere
    window = [[100] * 7 for _ in range(7)]
    for (i, j), value in values.items():
        window[3 + j][3 + i] = value
    return window


def ring_window(indices, value, centre=100):
    values = {scoring.RING[index]: value for index in indices}
    values[(0, 0)] = centre
    return window_of(values)


# score code

@test
def score_code_points():
    assert scoring.score_code(1) == 8
    assert scoring.score_code(7) == 30
    assert scoring.score_code(8) == 32
    assert scoring.score_code(9) == 33
    assert scoring.score_code(2 ** 28) == 232
    responses = np.array([1, 7, 8, 9, 2 ** 28], np.int64)
    assert scoring.score_codes(responses).tolist() == [8, 30, 32, 33, 232]


@test
def score_code_extremes():
    assert scoring.score_code(0) == 0
    assert scoring.score_code(-1) == 0
    assert scoring.score_code(-418_100_257) == 0
    assert scoring.score_code(334_450_944) == 233
    assert scoring.score_code(2 ** 29 - 1) == 239
    responses = np.array([0, -1, -418_100_257, 334_450_944, 2 ** 29 - 1], np.int64)
    assert scoring.score_codes(responses).tolist() == [0, 0, 0, 233, 239]


@test
def score_code_monotonic():
    responses = np.concatenate([np.arange(-50, 5000), 2 ** np.arange(13, 29) - 1,
                                2 ** np.arange(13, 29), 2 ** np.arange(13, 29) + 1])
    responses = np.sort(responses.astype(np.int64))
    codes = scoring.score_codes(responses)
    assert (np.diff(codes) >= 0).all()
    assert codes.tolist() == [scoring.score_code(int(r)) for r in responses]


# harris

@test
def harris_vertical_edge():
    # columns -2..2 of 0, 0, 255, 255, 0: Ix = 255, 255, -255, Iy = 0
    row = [0, 0, 0, 255, 255, 0, 0]
    window = [row[:] for _ in range(7)]
    assert scoring.harris_response(window) == -20_903_184


@test
def harris_corner():
    # P = 255 for i, j >= 0: Sxx = Syy = 260,100 and Sxy = 65,025
    window = [[255 if i >= 0 and j >= 0 else 0 for i in range(-3, 4)] for j in range(-3, 4)]
    assert scoring.harris_response(window) == 45_419_264
    assert scoring.score_code(45_419_264) == 210
    assert scoring.fast_pass(window, 20)


# fast

@test
def fast_ring_window():
    b = 121
    window = [
        [100, 100, 100, b, b, 100, 100],
        [100, 100, 100, 100, 100, b, 100],
        [100, 100, 100, 100, 100, 100, b],
        [100, 100, 100, 100, 100, 100, b],
        [100, 100, 100, 100, 100, 100, b],
        [100, 100, 100, 100, 100, b, 100],
        [100, 100, 100, b, b, 100, 100],
    ]
    assert window == ring_window(range(9), b)
    assert scoring.fast_pass(window, 20)

    # equal to c + t is not brighter
    level = [[120 if value == b else value for value in row] for row in window]
    assert not scoring.fast_pass(level, 20)

    # a hole at index 4 leaves two arcs of 4
    holed = [row[:] for row in window]
    holed[3][6] = 100
    assert not scoring.fast_pass(holed, 20)


@test
def fast_arc_wraps():
    arc = [12, 13, 14, 15, 0, 1, 2, 3, 4]
    assert scoring.fast_pass(ring_window(arc, 79), 20)
    assert scoring.fast_pass(ring_window(arc, 121), 20)
    assert not scoring.fast_pass(ring_window(arc, 80), 20)


@test
def fast_arc_of_eight_fails():
    assert not scoring.fast_pass(ring_window([12, 13, 14, 15, 0, 1, 2, 3], 79), 20)
    assert not scoring.fast_pass(ring_window(range(8), 200), 20)

    # eight brighter and eight darker
    values = {scoring.RING[k]: (200 if k < 8 else 0) for k in range(16)}
    values[(0, 0)] = 100
    assert not scoring.fast_pass(window_of(values), 20)


@test
def fast_table():
    assert scoring.ARC_TABLE[0x01FF]
    assert scoring.ARC_TABLE[0xF00F | 0x0010]
    assert scoring.ARC_TABLE[0xFFFF]
    assert not scoring.ARC_TABLE[0x00FF]
    assert not scoring.ARC_TABLE[0xF00F]
    assert not scoring.ARC_TABLE[0xFEFE]

    # one run of r ones between two zeros: 16 * 2^(14 - r) for r = 9 to 14, 16 for
    # r = 15, and the all-ones mask
    assert int(scoring.ARC_TABLE.sum()) == 16 * 63 + 16 + 1


@test
def frame_scores_match_windows():
    rng = np.random.default_rng(5)
    pixels = rng.integers(0, 256, (48, 64)).astype(np.uint8)
    pixels[20:, 30:] = 255
    pixels[20:, :30] = 0
    scores = scoring.score_frame(pixels, 20, 40)
    for cy in range(48):
        for cx in range(64):
            inside = 16 <= cx <= 47 and 16 <= cy <= 31
            expected = 0
            if inside:
                window = pixels[cy - 3:cy + 4, cx - 3:cx + 4].tolist()
                code = scoring.score_code(scoring.harris_response(window))
                if scoring.fast_pass(window, 20) and code >= 40:
                    expected = code
            assert scores[cy, cx] == expected, (cx, cy)
    assert scores.any()


@test
def corner_frame_score():
    scores = scoring.score_frame(corner_image(), 20, 0)
    assert scores[32, 32] == 210
    assert scores.max() == 210
    assert scores[:16].sum() == 0 and scores[:, 48:].sum() == 0


# suppression and grid

@test
def suppression_plateau():
    scores = np.zeros((10, 10), np.int64)
    scores[6:8, 6:8] = 50
    scores[4, 5:8] = 40
    scores[1, 1] = 20
    scores[2, 2] = 25
    scores[0, 9] = 30
    scores[1, 9] = 30
    survivors = selection.suppress(scores)
    found = {(int(x), int(y)): int(survivors[y, x]) for y, x in zip(*np.nonzero(survivors))}
    assert found == {(6, 6): 50, (5, 4): 40, (2, 2): 25, (9, 0): 30}


@test
def grid_ties():
    survivors = np.zeros((200, 400), np.int64)
    survivors[30, 50] = 90
    survivors[40, 20] = 90
    survivors[100, 10] = 80
    survivors[60, 200] = 70
    survivors[60, 250] = 70
    survivors[10, 390] = 5
    survivors[195, 191] = 7
    survivors[195, 192] = 7
    assert selection.band_count(200) == 2
    assert selection.select_band(survivors, 0) == [(50, 30, 90), (200, 60, 70), (390, 10, 5)]
    assert selection.select_band(survivors, 1) == [(191, 195, 7), (192, 195, 7)]


# description

@test
def pair_rule():
    pairs = description.PAIRS
    assert len(pairs) == 256
    assert len(set(pairs)) == 256
    assert len({frozenset(pair) for pair in pairs}) == 256
    assert all(a != b for a, b in pairs)
    assert pairs[0] == (0, 1) and pairs[63] == (63, 0)
    assert pairs[64] == (0, 7) and pairs[127] == (63, 6)
    assert pairs[128] == (0, 8) and pairs[191] == (63, 7)
    assert pairs[192] == (0, 9) and pairs[255] == (63, 8)


@test
def samples_and_descriptor():
    # pixel = column, so sample (bx, by) = 4 * (16 bx + 6) and only bx matters
    patch = [list(range(32)) for _ in range(32)]
    samples = description.block_samples(patch)
    assert samples[:8] == [24, 88, 152, 216, 280, 344, 408, 472]
    assert samples[8 * 7 + 3] == 216
    expected = 0
    for k in range(256):
        bx = k % 8
        step = k // 64
        bit = (step == 0 and bx != 7) or (step == 1 and bx == 0) or (step == 3 and bx != 7)
        expected |= bit << k
    assert description.descriptor(samples) == expected
    assert expected.bit_count() == 120


@test
def patch_addresses():
    addresses = []

    def read(address):
        addresses.append(address)
        return address & 0xFF

    rows = description.fetch_patch(read, 0x1000, 256, 40, 20)
    assert addresses[0] == 5144 and addresses[31] == 5175
    assert addresses[32] == 5400 and addresses[-1] == 5144 + 31 * 256 + 31
    assert rows[0][0] == 5144 & 0xFF

    addresses.clear()
    description.fetch_patch(read, 0xFFFFFFC0, 64, 16, 16)
    assert addresses[0] == 0xFFFFFFC0 and addresses[63] == 0x1F
    assert addresses[64] == 0x40


# matching

@test
def matching_tie():
    previous = [0b11111, 0b111, 0b111000, 0b1111]
    assert matching.match_list([0], previous, 8, 7) == [(3, 3, 1)]
    assert not matching.passes(3, 3, 7)
    assert matching.passes(3, 3, 9)
    assert not matching.passes(0, 0, 15)
    assert not matching.passes(7, 8, 7)
    assert matching.passes(6, 7, 7)


@test
def matching_lanes_agree():
    rng = np.random.default_rng(9)
    current = [int.from_bytes(rng.bytes(32), "little") for _ in range(37)]
    previous = [int.from_bytes(rng.bytes(32), "little") for _ in range(23)]
    previous[7] = previous[3]
    results = matching.match_list(current, previous, 1, 7)
    for lanes in (4, 8, 16):
        assert matching.match_list(current, previous, lanes, 7) == results
    assert matching.match_cycles(37, 23, 8, 7) == 5 * 23
    assert matching.match_cycles(37, 3, 8, 7) == 5 * 8
    assert matching.match_cycles(240, 240, 8, 7) == 7200


@test
def matching_short_previous():
    for ratio in range(1, 16):
        assert not matching.passes_run(2, 0, ratio)
        assert not matching.passes_run(2, 1, ratio)
        assert matching.match_list([5, 6], [], 8, ratio) == []
        assert matching.match_list([5, 6], [5], 8, ratio) == []
        assert matching.match_cycles(2, 1, 8, ratio) == 0
        assert matching.match_list([5, 6], [5, 6], 8, ratio) == [(0, 2, 0), (0, 2, 1)]
        assert matching.match_cycles(2, 2, 8, ratio) == 8


@test
def ratio_rule():
    # 8 * best < q * second for q = 1 to 15
    assert matching.passes(0, 1, 1)
    assert not matching.passes(1, 8, 1)
    assert matching.passes(1, 9, 1)
    assert matching.passes(14, 8, 15)
    assert not matching.passes(15, 8, 15)
    for ratio in range(1, 16):
        assert matching.passes(5, 5, ratio) == (ratio > 8)
        assert not matching.passes(0, 0, ratio)
        assert matching.passes(0, 1, ratio)

    # q = 0 passes every pair
    for best, second in ((0, 0), (3, 3), (7, 8), (256, 256), (255, 511), (0, 511)):
        assert matching.passes(best, second, 0)


@test
def ratio_off_short_previous():
    current = [0b1011, 0, (1 << 256) - 1]

    # n_prev 0 and no current descriptor: no pass
    assert not matching.passes_run(3, 0, 0)
    assert matching.match_list(current, [], 8, 0) == []
    assert matching.match_cycles(3, 0, 8, 0) == 0
    assert not matching.passes_run(0, 1, 0)
    assert not matching.passes_run(0, 5, 0)
    assert matching.match_list([], [1], 8, 0) == []
    assert matching.match_cycles(0, 1, 8, 0) == 0

    # n_prev 1: the second-best distance keeps its start value and the index is 0
    assert matching.passes_run(3, 1, 0)
    assert matching.match_list(current, [0b1], 8, 0) == [(2, 511, 0), (1, 511, 0), (255, 511, 0)]
    assert all(matching.passes(best, second, 0) for best, second, index in
               matching.match_list(current, [0b1], 8, 0))
    assert matching.match_cycles(3, 1, 8, 0) == 8
    assert matching.match_cycles(20, 1, 8, 0) == 3 * 8
    assert matching.match_cycles(20, 1, 13, 0) == 2 * 13
    assert result_fields(matching.result_word((1, 2), (3, 4), 255, 511))["difference"] == 127
    assert result_fields(matching.result_word((1, 2), (3, 4), 0, 511))["difference"] == 127

    # n_prev 2, as for q = 1 to 15
    assert matching.match_list([5, 6], [5, 6], 8, 0) == [(0, 2, 0), (0, 2, 1)]
    assert matching.match_cycles(2, 2, 8, 0) == 8


@test
def ratio_off_full_list():
    rng = np.random.default_rng(31)
    current = [int.from_bytes(rng.bytes(32), "little") for _ in range(240)]
    previous = [int.from_bytes(rng.bytes(32), "little") for _ in range(240)]
    previous[200] = previous[17]
    previous[239] = current[100]
    current[5] = previous[17]
    results = matching.match_list(current, previous, 13, 0)
    assert len(results) == 240
    assert results == matching.match_list(current, previous, 13, 9)
    assert results[5][0] == 0 and results[5][2] == 17
    assert results[100][0] == 0 and results[100][2] == 239
    for descriptor, (best, second, index) in zip(current, results):
        distances = [matching.distance(descriptor, other) for other in previous]
        assert best == min(distances) and index == distances.index(best)
        assert second == sorted(distances)[1]
        assert matching.passes(best, second, 0)
    assert matching.match_cycles(240, 240, 13, 0) == 19 * 240
    assert matching.match_cycles(240, 240, 13, 0) == matching.match_cycles(240, 240, 13, 7)


@test
def word_layouts():
    word = matching.result_word((0xABC, 0x123), (0x456, 0x789), 256, 500)
    assert result_fields(word) == {"x": 0xABC, "y": 0x123, "previous_x": 0x456,
                                   "previous_y": 0x789, "best": 256, "difference": 127}
    assert word == 0xABC | 0x123 << 12 | 0x456 << 24 | 0x789 << 36 | 256 << 48 | 127 << 57
    assert matching.result_word((1, 2), (3, 4), 5, 12) >> 57 == 7
    assert matching.trailer_word(240, 239, 200, 300, 0x3F) == 0x3F_2C_C8_EF_F0


# stream and frames

def one_frame(pixels, packet=None, store=None, base=0x10000):
    height, width = pixels.shape
    data = packet or good_packet(width, height, base, width)
    if store is not None:
        store.put(base, width, pixels)
    return images.packet_transfers(data) + images.pixel_transfers(pixels)


@test
def corner_frames_and_short_previous():
    store = ArrayStore()
    first = one_frame(corner_image(), store=store)
    frames = gme_model.run(first + first + first, store.read, debug=True)
    assert [f.number for f in frames] == [0, 1, 2]
    assert [f.list_index for f in frames] == [0, 1, 0]
    keypoint = frames[0].keypoints[0]
    assert (keypoint.x, keypoint.y, keypoint.score) == (32, 32, 210)
    assert keypoint.samples[:8] == [0] * 8
    assert keypoint.samples[8 * 4 + 4] == 16 * 255
    for frame, n_prev in zip(frames, (0, 1, 1)):
        assert len(frame.words) == 1
        assert trailer_fields(frame.trailer) == {
            "n_cur": 1, "n_prev": n_prev, "results": 0, "number": frame.number,
            "flags": 0, "zero": 0}
        assert frame.beats == [(frame.trailer, True)]


@test
def ratio_off_frames():
    # one keypoint a frame, so n_prev is 0 and then 1
    store = ArrayStore()
    stream = []
    for ratio in (0, 0, 7, 0, 15):
        stream += one_frame(corner_image(), packet=good_packet(ratio=ratio), store=store)
    frames = gme_model.run(stream, store.read, debug=True)
    assert [f.n_prev for f in frames] == [0, 1, 1, 1, 1]
    assert [len(f.words) for f in frames] == [1, 2, 1, 2, 1]
    assert [f.match_cycles for f in frames] == [0, 8, 0, 8, 0]
    for frame in (frames[1], frames[3]):
        assert frame.matches == [(0, 511, 0)]
        assert result_fields(frame.words[0]) == {"x": 32, "y": 32, "previous_x": 32,
                                                 "previous_y": 32, "best": 0, "difference": 127}
        assert trailer_fields(frame.trailer)["results"] == 1
    for frame in (frames[0], frames[2], frames[4]):
        assert frame.matches == []
        assert trailer_fields(frame.trailer)["results"] == 0

    # n_prev 2: q = 0 passes both keypoints, q = 1 to 15 as the ratio test gives
    first = images.Frame(0x100000, 512, 384, 64, 5)
    second = images.Frame(0x200000, 512, 384, 64, 5, 2, 1)
    store = images.FrameStore([first, second])
    for ratio, count in ((0, 2), (1, 0), (3, 1), (7, 2), (15, 2)):
        transfers = images.frame_transfers(first, ratio=ratio) + images.frame_transfers(second, ratio=ratio)
        old, new = gme_model.run(transfers, store.read, debug=True)
        assert old.n_cur == 2 and new.n_prev == 2 and len(old.words) == 1
        expected = []
        for keypoint, (best, second_best, index) in zip(new.keypoints, new.matches):
            if ratio == 0 or 8 * best < ratio * second_best:
                match = old.keypoints[index]
                expected.append({"x": keypoint.x, "y": keypoint.y, "previous_x": match.x,
                                 "previous_y": match.y, "best": best,
                                 "difference": min(second_best - best, 127)})
        assert [result_fields(word) for word in new.words[:-1]] == expected
        assert len(expected) == count
        assert trailer_fields(new.trailer)["results"] == len(expected)


@test
def packet_rejections():
    store = ArrayStore()
    frame = images.pixel_transfers(corner_image())
    good = images.packet_transfers(good_packet())
    bad_fields = [
        dict(width=32), dict(width=100), dict(width=3872), dict(width=0),
        dict(height=63), dict(height=2161), dict(base=0x10020),
        dict(stride=96), dict(width=128, stride=64), dict(ratio=0x17), dict(ratio=0x80),
    ]
    bad = [images.packet_transfers(good_packet(**fields)) for fields in bad_fields]
    bad.append(images.packet_transfers(good_packet()[:12]))
    bad.append(images.packet_transfers(good_packet() + [0]))
    bad.append([(byte, 2, index == 5) for index, byte in enumerate(good_packet())])
    bad.append([(byte, 2, False) for byte in good_packet()])
    bad.append([(byte, 2, False) for byte in good_packet()[:6]] + [(9, 0, False)])
    for case, packet in enumerate(bad):
        frames = gme_model.run(packet + frame + good + frame, store.read)
        assert len(frames) == 1, case
        assert trailer_fields(frames[0].trailer)["flags"] == REJECTED, case
        assert frames[0].number == 0


@test
def packet_boundaries():
    limits = [dict(width=64, height=64), dict(width=3840, height=2160, stride=3840),
              dict(base=0xFFFFFFC0, stride=65472), dict(ratio=15)]
    for fields in limits:
        data = good_packet(**fields)
        assert gme_model.parse_packet(data) is not None, fields
    config = gme_model.parse_packet(good_packet(fast_threshold=3, score_threshold=200, ratio=9))
    assert config == gme_model.Config(3, 200, 64, 64, 0x10000, 64, 9)


@test
def pending_packet_rules():
    store = ArrayStore()
    frame = images.pixel_transfers(corner_image())
    older = images.packet_transfers(good_packet(ratio=3))
    newer = images.packet_transfers(good_packet(ratio=5))
    rejected = images.packet_transfers(good_packet(height=20))

    frames = gme_model.run(older + newer + frame, store.read)
    assert len(frames) == 1 and frames[0].config.ratio == 5
    assert frames[0].flags == 0

    frames = gme_model.run(older + rejected + frame + newer + frame, store.read)
    assert len(frames) == 1 and frames[0].config.ratio == 5
    assert frames[0].flags == REJECTED

    frames = gme_model.run(frame + older + frame, store.read)
    assert len(frames) == 1 and frames[0].flags == REJECTED

    frames = gme_model.run(older + frame + frame + older + frame, store.read)
    assert len(frames) == 2 and frames[1].flags == REJECTED


@test
def line_flag():
    store = ArrayStore()
    pixels = corner_image()
    clean = one_frame(pixels, store=store)
    missing = list(clean)
    data, user, last = missing[13 + 5 * 64 + 63]
    missing[13 + 5 * 64 + 63] = (data, user, False)
    early = list(clean)
    data, user, last = early[13 + 40 * 64 + 10]
    early[13 + 40 * 64 + 10] = (data, user, True)
    frames = gme_model.run(clean + missing + early, store.read, debug=True)
    assert [f.flags for f in frames] == [0, LINE, LINE]
    assert [(k.x, k.y) for k in frames[2].keypoints] == [(32, 32)]


CONFIG_BYTE = [(0, 2, True)]
FRAME_START = [(0, 1, False)]


def truncation_stream():
    frame = images.Frame(0x40000, 384, 384, 400, 3)
    return images.FrameStore([frame]), images.frame_transfers(frame)


def truncated_at(rows, extra, ending):
    store, transfers = truncation_stream()
    cut = transfers[:13 + rows * 384 + extra]
    return gme_model.run(cut + ending + transfers, store.read, debug=True)


@test
def truncation():
    store, transfers = truncation_stream()
    (reference,) = gme_model.run(transfers, store.read, debug=True)
    band0 = [(k.x, k.y) for k in reference.keypoints if k.y < 192]
    assert 0 < len(band0) < reference.n_cur

    # released: the first pixel of row 208 was accepted
    cut, full = truncated_at(208, 1, CONFIG_BYTE)
    assert cut.flags == TRUNCATED and cut.released_bands == 1
    assert [(k.x, k.y) for k in cut.keypoints] == band0
    assert trailer_fields(cut.trailer)["n_cur"] == len(band0)
    assert full.n_prev == len(band0) and full.flags == REJECTED

    # not released: row 207 complete, row 208 not started
    cut, full = truncated_at(208, 0, CONFIG_BYTE)
    assert cut.released_bands == 0 and cut.n_cur == 0
    assert trailer_fields(cut.trailer) == {
        "n_cur": 0, "n_prev": 0, "results": 0, "number": 0, "flags": TRUNCATED, "zero": 0}
    assert full.n_prev == 0 and full.number == 1

    # cut by a frame start, which is then ignored
    cut, full = truncated_at(300, 7, FRAME_START)
    assert cut.flags == TRUNCATED and cut.released_bands == 1
    assert full.flags == REJECTED and full.number == 1

    # released bands are matched
    frames = gme_model.run(transfers + transfers[:13 + 250 * 384] + CONFIG_BYTE,
                           store.read, debug=True)
    cut = frames[1]
    assert cut.n_prev == reference.n_cur and len(cut.matches) == len(band0)
    assert all(best == 0 for best, second, index in cut.matches)


@test
def reset_rules():
    store = ArrayStore()
    frame = one_frame(corner_image(), store=store)
    packet = frame[:13]
    pixels = frame[13:]
    stream = (frame + frame + frame[:2000] + [RESET] + pixels + packet + [RESET]
              + pixels + frame[:13 + 100] + [RESET] + frame)
    frames = gme_model.run(stream, store.read)
    assert [f.number for f in frames] == [0, 1, 2, 0, 0]
    assert [f.cut for f in frames] == [False, False, True, True, False]
    assert [f.ended for f in frames] == [True, True, False, False, True]
    assert [f.reset_follows for f in frames] == [True, True, True, True, False]
    assert frames[2].words == [] and frames[3].words == []
    assert frames[3].flags == REJECTED
    assert trailer_fields(frames[1].trailer)["n_prev"] == 1
    assert trailer_fields(frames[4].trailer) == {
        "n_cur": 1, "n_prev": 0, "results": 0, "number": 0, "flags": 0, "zero": 0}


@test
def reset_clears_flags():
    store = ArrayStore()
    frame = one_frame(flat_image(), store=store)
    rejected = images.packet_transfers(good_packet(width=20))
    frames = gme_model.run(rejected + frame[13:] + [RESET] + frame, store.read)
    assert len(frames) == 1 and frames[0].flags == 0


@test
def frame_number_wraps():
    store = ArrayStore()
    frame = one_frame(flat_image(), store=store)
    frames = gme_model.run(frame * 257, store.read)
    assert frames[255].number == 255 and frames[256].number == 0
    assert trailer_fields(frames[256].trailer)["number"] == 0


@test
def caller_flags():
    store = ArrayStore()
    frame = one_frame(corner_image(), store=store)
    stream = frame + frame + frame
    frames = gme_model.run(stream, store.read, extra_flags={0: OVERFLOW | READ_ERROR},
                           dropped_starts={len(frame) + 13})
    assert len(frames) == 2
    assert [f.number for f in frames] == [0, 1]
    assert trailer_fields(frames[0].trailer)["flags"] == OVERFLOW | READ_ERROR
    assert trailer_fields(frames[1].trailer)["flags"] == NO_SLOT
    assert frames[1].n_prev == 1


@test
def global_motion_pair():
    dx, dy = 5, -3
    first = images.Frame(0x100000, 4096, 1152, 384, 11)
    second = images.Frame(0x800000, 4096, 1152, 384, 11, dx, dy)
    store = images.FrameStore([first, second])
    transfers = images.frame_transfers(first) + images.frame_transfers(second, ratio=7)
    old, new = gme_model.run(transfers, store.read, debug=True)
    assert trailer_fields(old.trailer)["n_prev"] == 0 and len(old.words) == 1
    assert new.n_cur == 12 and new.n_prev == old.n_cur

    # the same corner is (x + dx, y + dy) in the older frame
    moved = 0
    for keypoint, (best, second_best, index) in zip(new.keypoints, new.matches):
        match = old.keypoints[index]
        if best == 0 and (match.x, match.y) == (keypoint.x + dx, keypoint.y + dy):
            moved += 1
    assert moved >= 10

    results = [result_fields(word) for word in new.words[:-1]]
    exact = [r for r in results if r["best"] == 0
             and (r["previous_x"], r["previous_y"]) == (r["x"] + dx, r["y"] + dy)]
    assert len(exact) >= 10
    assert trailer_fields(new.trailer)["results"] == len(results)


# images

@test
def image_functions():
    assert images.mix(0) == 0
    assert images.mix(1) == 0xED345605
    assert images.mix(0xFFFFFFFF) == 0x25321D04
    assert images.mix(0x12345678) == 0xA9356E05
    assert images.pixel(0, 0, 0, 0, 0) == 55
    assert images.pixel(7, 3, -2, 100, 50) == 153
    assert images.pixel(0xFFFFFFFF, -1023, 1023, 3839, 2159) == 153
    assert images.background(1) == 0x9E
    assert images.background(0xFFFFFFFF) == 0x61
    block = images.image(7, 3, -2, 96, 70)
    assert all(block[y, x] == images.pixel(7, 3, -2, x, y)
               for y in range(0, 70, 3) for x in range(0, 96, 5))


@test
def frame_store():
    near = images.Frame(0x1000, 128, 100, 4, 1)
    far = images.Frame(0x1000, 64, 64, 16, 2, 4, 5)
    store = images.FrameStore([near, far])
    assert store.read(0x1000) == images.pixel(1, 0, 0, 0, 0)
    assert store.read(0x1000 + 128 * 3 + 99) == images.pixel(1, 0, 0, 99, 3)
    assert store.read(0x1000 + 100) == images.pixel(2, 4, 5, 36, 1)
    assert store.read(0x1000 + 128 * 4) == images.pixel(2, 4, 5, 0, 8)
    assert store.read(0x1000 + 1024) == images.background(0x1400)
    assert store.read(0xFFF) == images.background(0xFFF)
    assert store(0x1000 + 64 * 15 + 63) == images.pixel(2, 4, 5, 63, 15)


@test
def stream_builder():
    frame = images.Frame(0, 64, 64, 64, 1)
    transfers = images.frame_transfers(frame, 30, 40, 9)
    assert len(transfers) == 13 + 64 * 64
    assert [t[0] for t in transfers[:13]] == [30, 40, 64, 0, 64, 0, 0, 0, 0, 0, 64, 0, 9]
    assert all(t[1] == 2 for t in transfers[:13])
    assert [t[2] for t in transfers[:13]] == [False] * 12 + [True]
    pixels = transfers[13:]
    assert pixels[0][1] == 1 and all(t[1] == 0 for t in pixels[1:])
    assert all(t[2] == (index % 64 == 63) for index, t in enumerate(pixels))
    assert pixels[64 * 2 + 5][0] == images.pixel(1, 0, 0, 5, 2)


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(file=sys.stdout)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
