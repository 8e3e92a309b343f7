#!/usr/bin/env python3
"""Golden cases for the top-level testbench, from the reference model.

Run from the repository root as ``python3 model/gen_cases.py``. It writes
tests/cases/golden_events.hex and tests/cases/golden_beats.hex. Both are
plain $readmemh text: one hexadecimal word per line, with // comment lines
at the top that name this command. The output is the same on every run.

golden_events.hex holds 64-bit records. Bits [63:60] give the kind.

====  ==========  ===========================================================
kind  name        fields
====  ==========  ===========================================================
1     frame       [59:56] enables in force for the frame (bit q = quadrant
                  q), [55:40] dead time sampled at the frame's frame_end,
                  [15:0] frame number (0, 1, 2)
2     event       [57:56] quadrant, [25:16] pixel address, [15:0] timestamp
3     repeat      [57:56] quadrant, [55:40] count N, [39:28] step,
                  [25:16] pixel address, [15:0] first timestamp. Stands for
                  N events on that pixel, sent one after the other, with
                  timestamps first + i * step (mod 2^16), i = 0 .. N-1
15    end         all other bits 0. Last record of the file
====  ==========  ===========================================================

A frame record opens a frame, and the frame's events follow it up to the
next frame or end record. Events of one quadrant must reach that
quadrant's event port in file order. Events of different quadrants are
listed quadrant by quadrant, and their order across quadrants is free.
Timing is free too (back to back or with idle cycles), within the port
rules of the interface document, because the flux depends only on each
quadrant's order of events. Events are also listed for a quadrant that is
disabled in the frame, and must be sent, since the sensor does not know of
the enable and the design must discard them.

The enables of a frame must be written to ENABLE before the previous
frame's frame_end (frame 0 runs with the reset value 0xF), and the dead
time to DEAD_TIME before the frame's own frame_end.

golden_beats.hex holds one 66-bit word per stream beat, three frames of
1024 beats in order: [65] axis_tlast, [64] axis_tuser, [63:0] axis_tdata.
It assumes that no frame is lost to an overrun.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flx_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"
SEED = 20250601

KIND_FRAME = 0x1
KIND_EVENT = 0x2
KIND_REPEAT = 0x3
KIND_END = 0xF

FRAME_SETTINGS = [
    (0xF, 5),
    (0xB, 40),
    (0xF, 7),
]

SATURATED_PIXEL = 0x2A5
SATURATED_HITS = 16400
SATURATED_STEP = 100


def same_bank(rng, pixel):
    return (rng.randrange(model.PIXELS // 4) << 2) | model.bank_of(pixel)


def hazard_segments(rng):
    segments = []
    for _ in range(4):
        a = rng.randrange(model.PIXELS)
        b = same_bank(rng, a)
        c = same_bank(rng, a)
        other = a ^ 1
        patterns = [
            [a, a],
            [a, b, a],
            [a, b, c, a],
            [a, other, a],
            [a, a, a, a, a],
            [a, b, a, c, a],
        ]
        for pattern in patterns:
            segments.append([(pixel, rng.randrange(1, 40)) for pixel in pattern])
    return segments


def edge_segments(rng, dead_time):
    segments = []

    # intervals of dead_time + 1 give D = count, so flux clamps at 65535
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40))] + [(pixel, dead_time + 1)] * 3)

    # intervals of dead_time + 2 give exactly 32768
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40))] + [(pixel, dead_time + 2)] * 4)

    # D = 0 and D < 0
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40))] + [(pixel, dead_time)] * 3)
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40))] + [(pixel, dead_time // 2)] * 3)

    # same timestamp twice
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40)), (pixel, 0)])

    # long interval across the timestamp wrap
    pixel = rng.randrange(model.PIXELS)
    segments.append([(pixel, rng.randrange(1, 40)), (pixel, 50000)])
    return segments


def quadrant_records(rng, frame_number, q, dead_time):
    segments = hazard_segments(rng) + edge_segments(rng, dead_time)

    hot_pixels = [rng.randrange(model.PIXELS) for _ in range(6)]
    for pixel in hot_pixels:
        for _ in range(rng.randrange(15, 30)):
            segments.append([(pixel, rng.randrange(20, 200))])

    for _ in range(80):
        segments.append([(rng.randrange(model.PIXELS), rng.randrange(1, 120))])

    rng.shuffle(segments)

    # start near the top of the timestamp range in quadrant 1, so it wraps early
    time = 0xFF00 if q == 1 else rng.randrange(1 << 16)
    records = []
    for segment in segments:
        for pixel, delta in segment:
            time = (time + delta) & model.TIME_MASK
            records.append((KIND_EVENT, q, pixel, time))

    if frame_number == 2 and q == 3:
        records.insert(10, (KIND_EVENT, q, SATURATED_PIXEL, 0x1000))
        records.insert(11, (KIND_REPEAT, q, SATURATED_PIXEL, 0x1000 + SATURATED_STEP,
                            SATURATED_STEP, SATURATED_HITS))
        records.insert(12, (KIND_EVENT, q, SATURATED_PIXEL, 0x0123))
    return records


def build_frames():
    rng = random.Random(SEED)
    frames = []
    for frame_number, (enables, dead_time) in enumerate(FRAME_SETTINGS):
        records = []
        for q in range(model.QUADRANTS):
            records.extend(quadrant_records(rng, frame_number, q, dead_time))
        frames.append((enables, dead_time, records))
    return frames


def expand(records):
    events = [[] for _ in range(model.QUADRANTS)]
    for record in records:
        if record[0] == KIND_EVENT:
            _, q, pixel, time = record
            events[q].append((pixel, time))
        else:
            _, q, pixel, first, step, count = record
            for i in range(count):
                events[q].append((pixel, (first + i * step) & model.TIME_MASK))
    return events


def encode(record):
    if record[0] == KIND_EVENT:
        _, q, pixel, time = record
        return KIND_EVENT << 60 | q << 56 | pixel << 16 | time
    _, q, pixel, first, step, count = record
    return KIND_REPEAT << 60 | q << 56 | count << 40 | step << 28 | pixel << 16 | first


def golden_beats(frames):
    canopus = model.Canopus()
    beats = []
    for enables, dead_time, records in frames:
        frame = model.Frame(enables, dead_time, expand(records))
        fluxes = canopus.run_frame(frame)
        beats.extend(model.stream_beats(model.frame_words(fluxes)))
    return beats


def header(name):
    return [
        f"// {name}: generated by the reference model, do not edit",
        f"// regenerate from the repository root with: {COMMAND}",
    ]


def write_cases(directory):
    frames = build_frames()

    lines = header("golden_events.hex")
    for number, (enables, dead_time, records) in enumerate(frames):
        lines.append(f"{KIND_FRAME << 60 | enables << 56 | dead_time << 40 | number:016x}")
        lines.extend(f"{encode(record):016x}" for record in records)
    lines.append(f"{KIND_END << 60:016x}")
    with open(os.path.join(directory, "golden_events.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = header("golden_beats.hex")
    lines.extend(f"{beat.pack():017x}" for beat in golden_beats(frames))
    with open(os.path.join(directory, "golden_beats.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    write_cases(arguments.out)


if __name__ == "__main__":
    main()
