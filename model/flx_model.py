"""Bit-exact reference model of the Canopus-FLX flux frames and stream."""

from typing import NamedTuple, Optional, Sequence

LANES = 1
QUADRANTS = 4
PIXELS = 1024
BANKS = 4
TIME_W = 16
SUM_W = 30
COUNT_W = 14
FLUX_W = 16
FRAME_WORDS = 512
BEATS_PER_FRAME = 2 * FRAME_WORDS

TIME_MASK = (1 << TIME_W) - 1
COUNT_MAX = (1 << COUNT_W) - 1
FLUX_MAX = (1 << FLUX_W) - 1
BEAT_MASK = (1 << 64) - 1


def flux(count: int, total: int, dead_time: int) -> int:
    if count == 0:
        return 0

    live = total - count * dead_time
    if live <= 0:
        return FLUX_MAX

    return min((count << 16) // live, FLUX_MAX)


class PixelWord(NamedTuple):
    last: int
    total: int
    count: int

    def pack(self) -> int:
        return self.last | self.total << 16 | self.count << 46

    @classmethod
    def unpack(cls, word: int) -> "PixelWord":
        return cls(word & TIME_MASK, (word >> 16) & ((1 << SUM_W) - 1), (word >> 46) & COUNT_MAX)


def update(word: Optional[PixelWord], time: int) -> PixelWord:
    time &= TIME_MASK

    # first photon of the frame: valid bit clear
    if word is None:
        return PixelWord(time, 0, 0)

    # a saturated count freezes the whole word, timestamp included
    if word.count == COUNT_MAX:
        return word

    interval = (time - word.last) & TIME_MASK
    return PixelWord(time, word.total + interval, word.count + 1)


def bank_of(pixel: int) -> int:
    return pixel & (BANKS - 1)


def bank_address(pixel: int) -> int:
    return pixel >> 2


class Quadrant:
    def __init__(self) -> None:
        self.words: list[Optional[PixelWord]] = [None] * PIXELS
        self.events = 0

    def accept(self, pixel: int, time: int) -> None:
        self.words[pixel] = update(self.words[pixel], time)
        self.events += 1

    def read(self, pixel: int) -> int:
        word = self.words[pixel]
        return word.pack() if word is not None else 0

    def bank_image(self, bank: int) -> list[int]:
        return [self.read(4 * address + bank) for address in range(PIXELS // BANKS)]

    def convert(self, dead_time: int) -> list[int]:
        result = []
        for word in self.words:
            if word is None:
                result.append(0)
            else:
                result.append(flux(word.count, word.total, dead_time))

        # valid array clears after the last result
        self.words = [None] * PIXELS
        return result


def result_link(fluxes: Sequence[int], lanes: int = LANES) -> list[tuple[int, int]]:
    beats = []
    for index in range(PIXELS // lanes):
        packed = 0
        for lane in range(lanes):
            packed |= fluxes[lanes * index + lane] << (16 * lane)
        beats.append((index, packed))
    return beats


class Frame(NamedTuple):
    enables: int
    dead_time: int
    events: Sequence[Sequence[tuple[int, int]]]


class Canopus:
    def __init__(self) -> None:
        self.quadrants = [Quadrant() for _ in range(QUADRANTS)]

    def run_frame(self, frame: Frame) -> list[list[int]]:
        fluxes = []
        for q, quadrant in enumerate(self.quadrants):
            enabled = (frame.enables >> q) & 1

            # a disabled quadrant discards its events at the fifo write side
            if not enabled:
                fluxes.append([0] * PIXELS)
                continue

            for pixel, time in frame.events[q]:
                quadrant.accept(pixel, time)
            fluxes.append(quadrant.convert(frame.dead_time))
        return fluxes


def frame_words(fluxes: Sequence[Sequence[int]]) -> list[int]:
    words = []
    for w in range(FRAME_WORDS):
        word = 0
        for q in range(QUADRANTS):
            for j in range(2):
                word |= fluxes[q][2 * w + j] << (16 * (2 * q + j))
        words.append(word)
    return words


def frame_buffer_location(w: int) -> tuple[str, int]:
    return ("even" if w % 2 == 0 else "odd", w >> 1)


class Beat(NamedTuple):
    data: int
    user: int
    last: int

    def pack(self) -> int:
        return self.data | self.user << 64 | self.last << 65


def stream_beats(words: Sequence[int]) -> list[Beat]:
    beats = []
    for word in words:
        beats.append(Beat(word & BEAT_MASK, 0, 0))
        beats.append(Beat(word >> 64, 0, 0))
    beats[0] = beats[0]._replace(user=1)
    beats[-1] = beats[-1]._replace(last=1)
    return beats
