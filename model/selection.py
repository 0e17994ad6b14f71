"""Non-maximum suppression and grid selection."""

import numpy as np

CELL = 192

BEFORE = ((-1, -1), (0, -1), (1, -1), (-1, 0))
AFTER = ((1, 0), (-1, 1), (0, 1), (1, 1))


def suppress(scores):
    """Scores of the centres that survive 3x3 suppression, 0 for the others."""
    height, width = scores.shape
    padded = np.zeros((height + 2, width + 2), scores.dtype)
    padded[1:-1, 1:-1] = scores

    def neighbour(i, j):
        return padded[1 + j:1 + j + height, 1 + i:1 + i + width]

    survive = scores > 0
    for i, j in BEFORE:
        survive &= scores > neighbour(i, j)
    for i, j in AFTER:
        survive &= scores >= neighbour(i, j)
    return np.where(survive, scores, 0)


def band_count(height):
    return -(-height // CELL)


def select_band(survivors, band):
    """Keypoints (x, y, score) of one band in increasing cell column.

    A cell keeps its highest survivor, the first in raster order among equals.
    """
    width = survivors.shape[1]
    top = band * CELL
    keypoints = []
    for left in range(0, width, CELL):
        cell = survivors[top:top + CELL, left:left + CELL]
        best = int(cell.max())
        if best > 0:
            y, x = divmod(int(np.argmax(cell == best)), cell.shape[1])
            keypoints.append((left + x, top + y, best))
    return keypoints
