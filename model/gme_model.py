"""Reference model of the GME block, from pixel stream to match stream."""

from dataclasses import dataclass, field

import numpy as np

import description
import matching
import scoring
import selection

RESET = "reset"
PACKET_BYTES = 13
RELEASE_MARGIN = 16
IN_FLIGHT = 4

LINE = 1 << 0
TRUNCATED = 1 << 1
OVERFLOW = 1 << 2
READ_ERROR = 1 << 3
REJECTED = 1 << 4
NO_SLOT = 1 << 5


@dataclass(frozen=True)
class Config:
    """Fields of an accepted configuration packet, ratio being q."""

    fast_threshold: int
    score_threshold: int
    width: int
    height: int
    base: int
    stride: int
    ratio: int


def parse_packet(data):
    """Config of a packet's bytes up to its tlast, or None when it is rejected."""
    if len(data) != PACKET_BYTES:
        return None

    def field_value(first, size):
        return int.from_bytes(bytes(data[first:first + size]), "little")

    width = field_value(2, 2)
    height = field_value(4, 2)
    base = field_value(6, 4)
    stride = field_value(10, 2)
    ratio = data[12]
    valid = (width % 32 == 0 and 64 <= width <= 3840
             and 64 <= height <= 2160
             and base % 64 == 0
             and stride % 64 == 0 and stride >= width
             and ratio >> 4 == 0)
    if not valid:
        return None
    return Config(data[0], data[1], width, height, base, stride, ratio)


@dataclass
class Keypoint:
    x: int
    y: int
    score: int
    samples: list = field(default_factory=list)
    descriptor: int = 0


@dataclass
class FrameResult:
    """One accepted frame.

    words holds the result words and then the trailer (the word with tlast). It is
    empty when the frame was cut by a reset (cut) or its stream had not ended when
    the transfers ran out (ended is false). reset_follows marks the last four
    accepted frames before a reset: whether their trailer left before the reset
    depends on timing, so their words may stop short.

    The debug fields are filled only when the model runs with debug set: scores
    and survivors are (H, W) arrays indexed [y, x] (rows after the end of a
    truncated frame are scored from zeros), keypoints are in list order and
    matches holds (best, second, best index) for each keypoint when passes are
    run (n_prev >= 2, or n_prev = 1 with q = 0).
    """

    number: int
    config: Config
    flags: int = 0
    n_cur: int = 0
    n_prev: int = 0
    words: list = field(default_factory=list)
    ended: bool = False
    cut: bool = False
    reset_follows: bool = False
    list_index: int = 0
    released_bands: int = 0
    match_cycles: int = 0
    scores: np.ndarray = None
    survivors: np.ndarray = None
    keypoints: list = field(default_factory=list)
    matches: list = field(default_factory=list)

    @property
    def beats(self):
        """(tdata, tlast) of every word."""
        return [(word, index == len(self.words) - 1) for index, word in enumerate(self.words)]

    @property
    def trailer(self):
        return self.words[-1] if self.words else None


class _Stream:
    def __init__(self, result):
        self.result = result
        self.config = result.config
        self.pixels = bytearray()
        self.line = False


class Block:
    """The block fed one transfer or reset at a time; frames collects the results.

    read(address) returns the frame-store byte at a 32-bit address. lanes is the
    lane count N, which changes match_cycles only.

    Flags 2 (overflow), 3 (read) and 5 (no slot) depend on timing or on the
    memory's responses, so they come from the caller. extra_flags maps the index
    of an accepted frame in frames to flag bits ORed into its trailer, and changes
    no list. dropped_starts holds the positions in the transfer sequence of frame
    starts that found no free slot. Such a start uses up its packet, is not
    counted as accepted, and sets flag 5 of the next accepted frame.
    """

    def __init__(self, read, lanes=8, extra_flags=None, dropped_starts=(), debug=False):
        self.read = read
        self.lanes = lanes
        self.extra_flags = dict(extra_flags or {})
        self.dropped_starts = set(dropped_starts)
        self.debug = debug
        self.frames = []
        self.since_reset = []
        self.frame = None
        self.reset()

    def reset(self):
        """Synchronous reset: frames in flight end without a trailer."""
        if self.frame is not None:
            self.frame.result.cut = True
        for result in self.since_reset[-IN_FLIGHT:]:
            result.reset_follows = True
        self.since_reset = []
        self.frame = None
        self.packet = None
        self.pending = None
        self.collected = 0
        self.accepted = 0
        self.previous = []

    def transfer(self, data, user, last, position=None):
        """One pixel-stream transfer: tdata, tuser[1:0], tlast."""
        if user & 2:
            self.configuration_byte(data, last)
            return

        if self.packet is not None:
            self.packet = None
            self.collected |= REJECTED

        if user & 1:
            if self.frame is not None:
                self.end_frame(truncated=True)
            self.start_frame(data, last, position)
        elif self.frame is not None:
            self.add_pixel(data, last)

    def configuration_byte(self, data, last):
        if self.frame is not None:
            self.end_frame(truncated=True)
        if self.packet is None:
            self.packet = []
            self.pending = None
        self.packet.append(data)
        if not last:
            return

        config = parse_packet(self.packet)
        self.packet = None
        if config is None:
            self.collected |= REJECTED
        else:
            self.pending = config

    def start_frame(self, data, last, position):
        if self.pending is None:
            self.collected |= REJECTED
            return
        config, self.pending = self.pending, None
        if position in self.dropped_starts:
            self.collected |= NO_SLOT
            return

        result = FrameResult(number=self.accepted % 256, config=config,
                             flags=self.collected, list_index=self.accepted % 2)
        result.flags |= self.extra_flags.get(len(self.frames), 0)
        self.collected = 0
        self.accepted += 1
        self.frames.append(result)
        self.since_reset.append(result)
        self.frame = _Stream(result)
        self.add_pixel(data, last)

    def add_pixel(self, data, last):
        frame = self.frame
        width = frame.config.width
        count = len(frame.pixels)
        if bool(last) != (count % width == width - 1):
            frame.line = True
        frame.pixels.append(data)
        if count + 1 == width * frame.config.height:
            self.end_frame(truncated=False)

    def end_frame(self, truncated):
        frame, self.frame = self.frame, None
        result = frame.result
        config = result.config
        width, height = config.width, config.height
        result.ended = True
        if frame.line:
            result.flags |= LINE
        if truncated:
            result.flags |= TRUNCATED

        # released bands
        bands = selection.band_count(height)
        received = len(frame.pixels)
        if truncated:
            release_rows = [selection.CELL * (band + 1) + RELEASE_MARGIN for band in range(bands)]
            result.released_bands = sum(received > row * width for row in release_rows)
        else:
            result.released_bands = bands

        # scoring and selection
        pixels = np.zeros(width * height, np.uint8)
        pixels[:received] = np.frombuffer(bytes(frame.pixels), np.uint8)
        scores = scoring.score_frame(pixels.reshape(height, width),
                                     config.fast_threshold, config.score_threshold)
        survivors = selection.suppress(scores)
        keypoints = []
        for band in range(result.released_bands):
            for x, y, score in selection.select_band(survivors, band):
                keypoints.append(Keypoint(x, y, score))

        # description
        for keypoint in keypoints:
            patch = description.fetch_patch(self.read, config.base, config.stride,
                                            keypoint.x, keypoint.y)
            keypoint.samples = description.block_samples(patch)
            keypoint.descriptor = description.descriptor(keypoint.samples)

        # matching
        previous = self.previous
        result.n_cur = len(keypoints)
        result.n_prev = len(previous)
        result.match_cycles = matching.match_cycles(result.n_cur, result.n_prev, self.lanes,
                                                    config.ratio)
        matches = matching.match_list([k.descriptor for k in keypoints],
                                      [k.descriptor for k in previous], self.lanes, config.ratio)
        words = []
        for keypoint, (best, second, index) in zip(keypoints, matches):
            if matching.passes(best, second, config.ratio):
                match = previous[index]
                words.append(matching.result_word((keypoint.x, keypoint.y),
                                                  (match.x, match.y), best, second))
        words.append(matching.trailer_word(result.n_cur, result.n_prev, len(words),
                                           result.number, result.flags))
        result.words = words
        self.previous = keypoints

        if self.debug:
            result.scores = scores.astype(np.uint8)
            result.survivors = survivors.astype(np.uint8)
            result.keypoints = keypoints
            result.matches = matches


def match_beats(frames):
    """(tdata, tlast) of every word on the match stream, frame after frame."""
    return [beat for frame in frames for beat in frame.beats]


def run(transfers, read, lanes=8, extra_flags=None, dropped_starts=(), debug=False):
    """Results of every accepted frame of a pixel stream, in order.

    transfers is a sequence of (tdata, tuser, tlast) and RESET markers. Gaps
    between transfers do not matter, and a transfer that the block discards at
    the first edge after a reset must be left out. The other arguments are those
    of Block.
    """
    block = Block(read, lanes, extra_flags, dropped_starts, debug)
    for position, item in enumerate(transfers):
        if isinstance(item, str) and item == RESET:
            block.reset()
        else:
            data, user, last = item
            block.transfer(data, user, last, position)
    return block.frames
