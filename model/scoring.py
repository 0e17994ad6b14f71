"""Corner scores: FAST 9-of-16 test, Harris response and score code."""

import numpy as np

BORDER = 16
ARC = 9
CHUNK_ROWS = 192

# (i, j) of ring pixels 0 to 15, column offset i and row offset j from the centre
RING = ((0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
        (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3))


def score_code(response):
    """Score code of one Harris response R: 0, or {e+1, m} for R > 0."""
    if response <= 0:
        return 0
    exponent = response.bit_length() - 1
    mantissa = ((response * 8) >> exponent) & 7
    return (exponent + 1) * 8 + mantissa


def score_codes(response):
    """score_code() of every element of an int64 array."""
    positive = response > 0
    exponent = np.zeros(response.shape, np.int64)
    for bit in range(1, 31):
        exponent += response >= (1 << bit)
    mantissa = ((np.where(positive, response, 0) * 8) >> exponent) & 7
    return np.where(positive, (exponent + 1) * 8 + mantissa, 0)


def fast_pass(window, threshold):
    """FAST test of a 7x7 window, window[3 + j][3 + i] = P(i, j)."""
    centre = window[3][3]
    ring = [window[3 + j][3 + i] for i, j in RING]
    for sign in (1, -1):
        hits = [sign * (value - centre) > threshold for value in ring]
        for start in range(16):
            if all(hits[(start + k) % 16] for k in range(ARC)):
                return True
    return False


def harris_response(window):
    """Harris response R of a 7x7 window, window[3 + j][3 + i] = P(i, j)."""
    def p(i, j):
        return int(window[3 + j][3 + i])

    sxx = syy = sxy = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            ix = p(i + 1, j) - p(i - 1, j)
            iy = p(i, j + 1) - p(i, j - 1)
            sxx += ix * ix
            syy += iy * iy
            sxy += ix * iy
    sxx >>= 5
    syy >>= 5
    sxy >>= 5
    return sxx * syy - sxy * sxy - (sxx + syy) ** 2 // 16


def _arc_table():
    # entry m is true when the 16-bit ring mask m has 9 circularly consecutive ones
    masks = np.arange(1 << 16, dtype=np.int64)
    doubled = masks | (masks << 16)
    run = doubled.copy()
    for step in range(1, ARC):
        run &= doubled >> step
    return (run & 0xFFFF) != 0


ARC_TABLE = _arc_table()


def _score_rows(pixels, top, bottom, fast_threshold, score_threshold):
    # scores of centre rows top to bottom-1, centre columns BORDER to W-BORDER-1
    width = pixels.shape[1]
    columns = width - 2 * BORDER

    def p(i, j):
        return pixels[top + j:bottom + j, BORDER + i:BORDER + i + columns]

    # harris
    sxx = syy = sxy = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            ix = p(i + 1, j) - p(i - 1, j)
            iy = p(i, j + 1) - p(i, j - 1)
            sxx = sxx + ix * ix
            syy = syy + iy * iy
            sxy = sxy + ix * iy
    sxx >>= 5
    syy >>= 5
    sxy >>= 5
    code = score_codes(sxx * syy - sxy * sxy - (sxx + syy) ** 2 // 16)

    # fast
    centre = p(0, 0)
    brighter = np.zeros(centre.shape, np.int64)
    darker = np.zeros(centre.shape, np.int64)
    for index, (i, j) in enumerate(RING):
        ring = p(i, j)
        brighter |= (ring > centre + fast_threshold).astype(np.int64) << index
        darker |= (ring < centre - fast_threshold).astype(np.int64) << index
    corner = ARC_TABLE[brighter] | ARC_TABLE[darker]

    return np.where(corner & (code >= score_threshold), code, 0)


def score_frame(pixels, fast_threshold, score_threshold):
    """Score of every centre of a (H, W) frame, 0 outside the border."""
    height, width = pixels.shape
    pixels = np.asarray(pixels, dtype=np.int64)
    scores = np.zeros((height, width), np.int64)
    for top in range(BORDER, height - BORDER, CHUNK_ROWS):
        bottom = min(top + CHUNK_ROWS, height - BORDER)
        scores[top:bottom, BORDER:width - BORDER] = _score_rows(
            pixels, top, bottom, fast_threshold, score_threshold)
    return scores
