"""Test images, frame store and pixel streams shared with the testbench.

Every value is an unsigned 32-bit integer and every operation is modulo 2^32,
so the testbench computes the same bytes in SystemVerilog.
"""

from dataclasses import dataclass

import numpy as np

MASK = 0xFFFFFFFF
OFFSET = 1024


def mix(value):
    """32-bit integer hash."""
    value &= MASK
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK
    value ^= value >> 15
    return value


def pixel(seed, dx, dy, x, y):
    """Pixel (x, y) of the image with this seed, moved by (dx, dy)."""
    column = (x + dx + OFFSET) & MASK
    row = (y + dy + OFFSET) & MASK
    block = mix((column >> 4) * 0x9E3779B1 + (row >> 4) * 0x85EBCA77 + seed * 0xC2B2AE3D)
    return ((block >> 24) & 0xFF) ^ ((column * 3 + row * 5) & 3)


def background(address):
    """Frame-store byte at an address that no frame covers."""
    return ((address * 0x9E3779B1) & MASK) >> 24


def _mix_array(value):
    value = value & MASK
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK
    value ^= value >> 15
    return value


def image(seed, dx, dy, width, height):
    """The whole image as a (height, width) uint8 array, equal to pixel()."""
    column = (np.arange(width, dtype=np.uint64) + np.uint64(dx + OFFSET)) & MASK
    row = (np.arange(height, dtype=np.uint64) + np.uint64(dy + OFFSET)) & MASK
    column_term = ((column >> 4) * 0x9E3779B1) & MASK
    row_term = ((row >> 4) * 0x85EBCA77) & MASK
    seed_term = (seed * 0xC2B2AE3D) & MASK
    block = _mix_array(row_term[:, None] + column_term[None, :] + seed_term)
    dither = (row[:, None] * 5 + column[None, :] * 3) & 3
    return (((block >> 24) & 0xFF) ^ dither).astype(np.uint8)


@dataclass(frozen=True)
class Frame:
    """One frame held in the frame store."""

    base: int
    stride: int
    width: int
    height: int
    seed: int
    dx: int = 0
    dy: int = 0

    def holds(self, address):
        offset = address - self.base
        return 0 <= offset < self.height * self.stride and offset % self.stride < self.width


class FrameStore:
    """Byte-addressed frame store. The first frame in the list that holds an address wins."""

    def __init__(self, frames=()):
        self.frames = list(frames)

    def read(self, address):
        address &= MASK
        for frame in self.frames:
            if frame.holds(address):
                row, column = divmod(address - frame.base, frame.stride)
                return pixel(frame.seed, frame.dx, frame.dy, column, row)
        return background(address)

    __call__ = read


def packet(fast_threshold, score_threshold, width, height, base, stride, ratio):
    """The 13 bytes of a configuration packet, fields little-endian."""
    return ([fast_threshold & 0xFF, score_threshold & 0xFF]
            + list((width & 0xFFFF).to_bytes(2, "little"))
            + list((height & 0xFFFF).to_bytes(2, "little"))
            + list((base & MASK).to_bytes(4, "little"))
            + list((stride & 0xFFFF).to_bytes(2, "little"))
            + [ratio & 0xFF])


def packet_transfers(data):
    """Configuration transfers (data, tuser, tlast) of packet bytes, tlast on the last."""
    return [(byte, 2, index == len(data) - 1) for index, byte in enumerate(data)]


def pixel_transfers(pixels):
    """Pixel transfers of a (height, width) array, tuser[0] on the first, tlast at x = W-1."""
    height, width = pixels.shape
    data = np.asarray(pixels, dtype=np.uint8).ravel().tolist()
    user = [0] * len(data)
    user[0] = 1
    last = ([False] * (width - 1) + [True]) * height
    return list(zip(data, user, last))


def frame_transfers(frame, fast_threshold=20, score_threshold=0, ratio=7):
    """Packet and pixels of a frame of the store, as the pixel stream carries them."""
    data = packet(fast_threshold, score_threshold, frame.width, frame.height,
                  frame.base, frame.stride, ratio)
    pixels = image(frame.seed, frame.dx, frame.dy, frame.width, frame.height)
    return packet_transfers(data) + pixel_transfers(pixels)
