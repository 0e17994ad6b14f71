"""Patch fetch, block samples and the 256-bit descriptor."""

PATCH = 32
HALF = PATCH // 2
BLOCK = 4
PAIR_STEPS = (1, 7, 8, 9)

# (a_k, b_k) of descriptor bit k
PAIRS = tuple((k % 64, (k % 64 + PAIR_STEPS[k // 64]) % 64) for k in range(256))


def patch_address(base, stride, x, y, row):
    """Byte address of the first pixel of patch row 0 to 31."""
    return (base + (y - HALF + row) * stride + (x - HALF)) & 0xFFFFFFFF


def fetch_patch(read, base, stride, x, y):
    """32 rows of 32 pixels around (x, y), read byte by byte from the frame store.

    Pixel n of a row is byte (A - A0) + n of the beats at A0 and A0 + 32, which is
    the byte at A + n.
    """
    rows = []
    for row in range(PATCH):
        address = patch_address(base, stride, x, y, row)
        rows.append([read((address + n) & 0xFFFFFFFF) for n in range(PATCH)])
    return rows


def block_samples(patch):
    """64 sums of 4x4 blocks, sample 8*by + bx."""
    samples = []
    for by in range(8):
        for bx in range(8):
            samples.append(sum(patch[BLOCK * by + r][BLOCK * bx + c]
                               for r in range(BLOCK) for c in range(BLOCK)))
    return samples


def descriptor(samples):
    """Descriptor as an integer, bit k set when sample a_k < sample b_k."""
    value = 0
    for k, (a, b) in enumerate(PAIRS):
        if samples[a] < samples[b]:
            value |= 1 << k
    return value
