"""Matching against the previous list, result and trailer words."""

INITIAL_DISTANCE = 511
DIFFERENCE_LIMIT = 127


def distance(first, second):
    return (first ^ second).bit_count()


def passes_run(n_cur, n_prev, ratio):
    """Whether the frame's passes are run.

    With one previous descriptor passes are run for q = 0 only. For q = 1 to 15
    no pass is run, as in Release 1.1, although 8 * best < q * 511 holds for
    every best distance when q >= 5.
    """
    return n_cur > 0 and (n_prev >= 2 or (n_prev == 1 and ratio == 0))


def match_list(current, previous, lanes, ratio):
    """(best, second, best index) of each current descriptor, none when no pass is run.

    Pass p holds current descriptors pN to pN+N-1 in the lanes while the previous
    descriptors go by in index order, so an equal distance never moves the index.
    """
    if not passes_run(len(current), len(previous), ratio):
        return []
    results = []
    for first in range(0, len(current), lanes):
        group = current[first:first + lanes]
        best = [INITIAL_DISTANCE] * len(group)
        second = [INITIAL_DISTANCE] * len(group)
        index = [0] * len(group)
        for j, broadcast in enumerate(previous):
            for lane, descriptor in enumerate(group):
                d = distance(descriptor, broadcast)
                if d < best[lane]:
                    second[lane] = best[lane]
                    best[lane] = d
                    index[lane] = j
                elif d < second[lane]:
                    second[lane] = d
        results.extend(zip(best, second, index))
    return results


def match_cycles(n_cur, n_prev, lanes, ratio):
    """Broadcast cycles of a frame with tready high, without the constant D_match."""
    if not passes_run(n_cur, n_prev, ratio):
        return 0
    return -(-n_cur // lanes) * max(n_prev, lanes)


def passes(best, second, ratio):
    """The ratio test, off when q = 0."""
    return ratio == 0 or 8 * best < ratio * second


def result_word(current, previous, best, second):
    """Result word from the positions (x, y) of both keypoints and the distances."""
    return (current[0]
            | current[1] << 12
            | previous[0] << 24
            | previous[1] << 36
            | best << 48
            | min(second - best, DIFFERENCE_LIMIT) << 57)


def trailer_word(n_cur, n_prev, results, number, flags):
    return n_cur | n_prev << 8 | results << 16 | (number & 0xFF) << 24 | flags << 32
