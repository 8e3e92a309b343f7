import os
import random
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import flx_model as model  # noqa: E402
import gen_cases  # noqa: E402


# hand-worked flux values
@pytest.mark.parametrize(
    "count, total, dead_time, expected",
    [
        # D = 4000 - 4 * 100 = 3600, 262144 / 3600 = 72.8
        (4, 4000, 100, 72),
        # D = 655360, 655360 / 655360 = 1
        (10, 655360, 0, 1),
        # D = 2, 65536 / 2 = 32768
        (1, 2, 0, 32768),
        # D = 3, 196608 / 3 = 65536, clamped
        (3, 3, 0, 65535),
        # D = 196611 - 3 = 196608, 196608 / 196608 = 1
        (3, 196611, 1, 1),
        # D = 1638300 - 114681 = 1523619, 1073676288 / 1523619 = 704.7
        (16383, 1638300, 7, 704),
        # D = 1000 - 999 = 1, 65536 / 1, clamped
        (1, 1000, 999, 65535),
    ],
)
def test_flux_by_hand(count, total, dead_time, expected):
    assert model.flux(count, total, dead_time) == expected


def test_dark_pixel_is_zero_whatever_d():
    assert model.flux(0, 0, 0) == 0
    assert model.flux(0, 0, 65535) == 0


def test_nonpositive_d_saturates():
    # D = 500 - 5 * 100 = 0
    assert model.flux(5, 500, 100) == 65535
    # D = 400 - 5 * 100 = -100
    assert model.flux(5, 400, 100) == 65535
    # single interval shorter than the dead time
    assert model.flux(1, 3, 4) == 65535


def exact_flux(count, total, dead_time):
    if count == 0:
        return 0
    live = total - count * dead_time
    if live <= 0:
        return 65535

    # largest f with f * D <= count * 2^16, found by bisection on the rational value
    rate = Fraction(count * 65536, live)
    low, high = 0, 65535
    while low < high:
        middle = (low + high + 1) // 2
        if middle <= rate:
            low = middle
        else:
            high = middle - 1
    return low


def random_inputs(rng, samples):
    for _ in range(samples):
        count = rng.choice([0, 1, 2, rng.randrange(1 << 14), model.COUNT_MAX])
        dead_time = rng.choice([0, 1, rng.randrange(1 << 16), 65535])
        shape = rng.randrange(4)
        if shape == 0:
            total = rng.randrange(1 << 30)
        elif shape == 1:
            total = min(count * dead_time + rng.randrange(-3, 4 * count + 4), (1 << 30) - 1)
        elif shape == 2:
            total = min(count * dead_time + count + rng.randrange(-2, 3), (1 << 30) - 1)
        else:
            total = min(count * rng.randrange(1 << 16), (1 << 30) - 1)
        yield count, max(total, 0), dead_time


def test_exact_formula_matches_model():
    rng = random.Random(1)
    for count, total, dead_time in random_inputs(rng, 20000):
        assert model.flux(count, total, dead_time) == exact_flux(count, total, dead_time), (
            count, total, dead_time)


def test_first_photon_stores_time_only():
    assert model.update(None, 0x1234) == model.PixelWord(0x1234, 0, 0)


def test_later_photons_add_interval_and_count():
    word = model.update(None, 0x1234)
    word = model.update(word, 0x1300)
    assert word == model.PixelWord(0x1300, 0xCC, 1)
    word = model.update(word, 0x1300)
    assert word == model.PixelWord(0x1300, 0xCC, 2)


def test_interval_wraps():
    # 0x0010 - 0xFFF0 mod 2^16 = 0x20
    word = model.update(model.PixelWord(0xFFF0, 7, 3), 0x0010)
    assert word == model.PixelWord(0x0010, 7 + 0x20, 4)


def test_saturated_count_freezes_word():
    word = model.update(model.PixelWord(0x0100, 5000, model.COUNT_MAX - 1), 0x0200)
    assert word == model.PixelWord(0x0200, 5000 + 0x100, model.COUNT_MAX)
    assert model.update(word, 0x0900) == word


def test_sum_stays_below_two_to_thirty():
    worst = model.COUNT_MAX * model.TIME_MASK
    assert worst < 1 << 30


def test_word_packing():
    word = model.PixelWord(0xABCD, (1 << 30) - 1, model.COUNT_MAX)
    assert word.pack() == 0x0FFFFFFFFFFFABCD
    assert model.PixelWord.unpack(word.pack()) == word


def test_bank_mapping_and_invalid_words_read_zero():
    quadrant = model.Quadrant()
    quadrant.accept(0x3FE, 10)
    quadrant.accept(0x3FE, 30)
    assert model.bank_of(0x3FE) == 2
    assert model.bank_address(0x3FE) == 0xFF
    image = quadrant.bank_image(2)
    assert image[0xFF] == model.PixelWord(30, 20, 1).pack()
    assert sum(image[:0xFF]) == 0
    assert sum(quadrant.bank_image(0)) == 0


def test_back_to_back_hits_follow_arrival_order():
    quadrant = model.Quadrant()
    for time in (100, 103, 110, 111):
        quadrant.accept(7, time)
    assert quadrant.words[7] == model.PixelWord(111, 11, 3)
    # D = 11 - 3 * 2 = 5, 196608 / 5 = 39321.6
    assert quadrant.convert(2)[7] == 39321


def test_conversion_clears_state():
    quadrant = model.Quadrant()
    quadrant.accept(1, 0)
    quadrant.accept(1, 100)
    assert quadrant.convert(0)[1] == 655
    assert quadrant.convert(0)[1] == 0
    assert quadrant.words == [None] * model.PIXELS


@pytest.mark.parametrize("lanes", [1, 2, 4])
def test_result_link(lanes):
    fluxes = list(range(model.PIXELS))
    link = model.result_link(fluxes, lanes)
    assert len(link) == model.PIXELS // lanes
    index, packed = link[3]
    assert index == 3
    for lane in range(lanes):
        assert (packed >> (16 * lane)) & 0xFFFF == 3 * lanes + lane


def test_frame_words_and_beats():
    fluxes = [[(q << 12) | pixel for pixel in range(model.PIXELS)] for q in range(4)]
    words = model.frame_words(fluxes)
    assert len(words) == 512
    assert words[5] == sum(((q << 12) | (10 + j)) << (16 * (2 * q + j))
                           for q in range(4) for j in range(2))
    assert model.frame_buffer_location(5) == ("odd", 2)
    assert model.frame_buffer_location(6) == ("even", 3)

    beats = model.stream_beats(words)
    assert len(beats) == 1024
    assert beats[10].data == 0x100B_100A_000B_000A
    assert beats[11].data == 0x300B_300A_200B_200A
    assert [b.user for b in beats] == [1] + [0] * 1023
    assert [b.last for b in beats] == [0] * 1023 + [1]
    assert beats[0].pack() >> 64 == 1
    assert beats[-1].pack() >> 64 == 2


def test_disabled_quadrant_gives_zeros_and_counts_nothing():
    canopus = model.Canopus()
    events = [[(5, 0), (5, 50)] for _ in range(4)]
    fluxes = canopus.run_frame(model.Frame(0b1011, 0, events))
    assert fluxes[2] == [0] * model.PIXELS
    assert fluxes[0][5] == 1310
    assert [q.events for q in canopus.quadrants] == [2, 2, 0, 2]


def test_golden_cases_are_current(tmp_path):
    gen_cases.write_cases(str(tmp_path))
    for name in ("golden_events.hex", "golden_beats.hex"):
        with open(tmp_path / name) as fresh, open(os.path.join(ROOT, "tests", "cases", name)) as kept:
            assert fresh.read() == kept.read(), name


def test_golden_cases_hold_the_planned_edges():
    frames = gen_cases.build_frames()
    assert [enables for enables, _, _ in frames] == [0xF, 0xB, 0xF]

    canopus = model.Canopus()
    for number, (enables, dead_time, records) in enumerate(frames):
        events = gen_cases.expand(records)
        fluxes = canopus.run_frame(model.Frame(enables, dead_time, events))
        assert all(100 <= len(events[q]) for q in range(4))
        for q in range(4):
            if (enables >> q) & 1:
                assert 0 in fluxes[q] and 65535 in fluxes[q]
    saturated = model.Quadrant()
    for pixel, time in gen_cases.expand(frames[2][2])[3]:
        saturated.accept(pixel, time)
    assert saturated.words[gen_cases.SATURATED_PIXEL].count == model.COUNT_MAX
