#!/usr/bin/env python3
# Top-level smoke cases

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import vfe_model as model  # noqa: E402

CONFIG = 0x08
FRAME_COLS = 0x14
FRAME_ROWS = 0x18
CORNER_THRESHOLD = 0x1C
SCORE_THRESHOLD = 0x20
MATCH_REFS = 0x24
LIST_ENTRY = 0x28
LIST_CLEAR = 0x2C
ADDRESSES = {"FRAME_COLS": FRAME_COLS, "FRAME_ROWS": FRAME_ROWS, "CORNER_THRESHOLD": CORNER_THRESHOLD,
             "SCORE_THRESHOLD": SCORE_THRESHOLD, "MATCH_REFS": MATCH_REFS}


def write_case(folder, name, config, registers, beats, entries=()):
    """Write the register writes, input beats and expected result beats of one run."""
    writes = [(CONFIG, config)] + [(ADDRESSES[key], value) for key, value in registers.items()]
    if entries:
        writes.append((LIST_CLEAR, 0))
        writes.extend((LIST_ENTRY, row << 16 | col) for row, col in entries)
    lists, refused = model.split_lists(entries)
    assert not refused
    output, used = model.expected_stream(beats, config, registers, lists)
    assert used == len(beats), f"{name}: the run takes {used} of {len(beats)} beats"
    path = os.path.join(folder, name)
    with open(path + ".reg.hex", "w") as handle:
        for address, value in writes:
            handle.write(f"{address:02x}{value:08x}\n")
    with open(path + ".in.hex", "w") as handle:
        for data, user, last in beats:
            handle.write(f"{int(bool(user)) << 1 | int(bool(last)):x}{int(data):016x}\n")
    with open(path + ".out.hex", "w") as handle:
        for data, last in output:
            handle.write(f"{int(bool(last)):x}{int(data):016x}\n")
    records = sum(1 for word, last in output if not last and word >> 60 != 0 and word >> 60 != model.REC_TRAILER)
    print(f"{name}: {len(writes)} writes, {len(beats)} beats, {len(output)} result beats, "
          f"trailer {output[-1][0]:016x}, {records} header or record beats")


def corner_frame(rows, rng):
    frame = 60 + rng.integers(0, 6, (rows, model.MAX_COLS))
    for stripe in range(model.STRIPES):
        for col in (3, 200, 509, 510, 511):
            column = stripe * model.STRIPE_COLS + col
            row = int(rng.integers(4, rows - 6))
            frame[row:row + 2, column:column + 2] += 120
        for _ in range(4):
            column = stripe * model.STRIPE_COLS + int(rng.integers(0, model.STRIPE_COLS))
            row = int(rng.integers(0, rows))
            frame[row, column] += 150
    return np.clip(frame, 0, 255).astype(np.uint8)


def smooth_frame(rows, rng):
    noise = rng.integers(0, 256, (rows + 2, model.MAX_COLS + 2)).astype(np.float64)
    box = sum(noise[dy:dy + rows, dx:dx + model.MAX_COLS] for dy in range(3) for dx in range(3)) / 9
    return np.clip(box, 0, 255).astype(np.uint8)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(7)

    # corner frame with corners at stripe edges
    rows = 24
    frame = corner_frame(rows, rng)
    registers = {"FRAME_ROWS": rows, "FRAME_COLS": 4096, "CORNER_THRESHOLD": 20, "SCORE_THRESHOLD": 1,
                 "MATCH_REFS": 2048}
    write_case(folder, "corner", 0, registers, model.beats_from_frame(frame))

    # short frame, then a whole one
    short = model.beats_from_frame(corner_frame(rows, rng))[:13 * 512 + 77]
    write_case(folder, "corner_short", 0, registers, short + model.beats_from_frame(frame))

    # frames cut just after a row start and just before a row end
    first = model.beats_from_frame(corner_frame(rows, rng))[:15 * 512 + 2]
    second = model.beats_from_frame(corner_frame(rows, rng))[:16 * 512 + 509]
    write_case(folder, "corner_cuts", 0, registers, first + second + model.beats_from_frame(frame))

    # descriptors inside, at edges and at one step
    rows = 30
    frame = smooth_frame(rows, rng)
    entries = [(7, 7), (7, 8), (15, 300), (20, 504), (22, 505), (3, 700), (15, 1000), (15, 1100),
               (15, 1536 + 40), (29, 2000), (16, 3000), (16, 3001), (17, 4088), (20, 4000), (23, 4000),
               (28, 505), (29, 506), (28, 1536 + 505), (29, 1536 + 510), (29, 1536 + 511),
               (10, 1024 + 504), (10, 1024 + 505), (10, 1024 + 506)]
    registers = {"FRAME_ROWS": rows, "FRAME_COLS": 4096, "CORNER_THRESHOLD": 20, "SCORE_THRESHOLD": 1,
                 "MATCH_REFS": 2048}
    write_case(folder, "descriptor", 1, registers, model.beats_from_frame(frame), sorted(entries))

    # short descriptor frame, then a whole one
    beats = model.beats_from_frame(smooth_frame(rows, rng))[:20 * 512 + 300]
    write_case(folder, "descriptor_short", 1, registers, beats + model.beats_from_frame(frame), sorted(entries))

    # matching batch
    refs = 40
    descriptors = [int.from_bytes(rng.bytes(32), "little") for _ in range(model.STRIPES * model.HAMMING_UNITS + refs)]
    descriptors[30] = descriptors[2]
    registers = {"FRAME_ROWS": 1080, "FRAME_COLS": 4096, "CORNER_THRESHOLD": 20, "SCORE_THRESHOLD": 1,
                 "MATCH_REFS": refs}
    write_case(folder, "match", 2, registers, model.beats_from_descriptors(descriptors))


if __name__ == "__main__":
    main()
