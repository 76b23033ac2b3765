#!/usr/bin/env python3
# Top-level run sequences

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import vfe_model as model  # noqa: E402

COMMAND = 0x04
CONFIG = 0x08
STATUS = 0x0C
FRAME_COLS = 0x14
FRAME_ROWS = 0x18
LIST_ENTRY = 0x28
LIST_CLEAR = 0x2C
LIST_COUNT = 0x30

# step codes, read by tb_top_sequence.sv
STEP_WRITE = 1
STEP_READ = 2
STEP_RUN = 3
STEP_ABORT = 4

# abort points
ABORT_BEFORE_INPUT = 0
ABORT_IN_FRAME = 1
ABORT_WITH_RESULTS_HELD = 2


class Sequence:
    """Register accesses and runs of one simulation, with the model's results."""

    def __init__(self, name):
        self.name = name
        self.steps = []
        self.beats = []
        self.results = []
        self.registers = dict(model.RESET_REGISTERS)
        self.lists = [[] for _ in range(model.STRIPES)]
        self.sequence = 0

    def write(self, address, value):
        self.steps.append(STEP_WRITE << 56 | address << 32 | value)

    def read(self, address, value):
        self.steps.append(STEP_READ << 56 | address << 32 | value)

    def setup(self, config, rows):
        self.write(CONFIG, config)
        self.write(FRAME_ROWS, rows)
        self.registers["FRAME_ROWS"] = rows

    def list_entries(self, entries):
        """Write LIST_ENTRY values without LIST_CLEAR; the lists are empty before."""
        assert not any(self.lists)
        for row, col in entries:
            self.write(LIST_ENTRY, row << 16 | col)
        self.lists, refused = model.split_lists(entries)
        assert not refused
        self.read(LIST_COUNT, len(entries))

    def run(self, config, beats):
        """Start a run, send its beats, compare its results, then clear done."""
        output, used = model.expected_stream(beats, config, self.registers, self.lists, self.sequence)
        assert used == len(beats), f"{self.name}: the run takes {used} of {len(beats)} beats"
        self.write(COMMAND, 1)
        self.steps.append(STEP_RUN << 56 | len(beats) << 24 | len(output))
        self.beats.extend(beats)
        self.results.extend(output)
        self.end_run(config)
        return output

    def aborted_run(self, beats, point):
        """Start a corner run and abort it at the given point; only its aborted trailer is checked."""
        self.write(COMMAND, 1)
        self.steps.append(STEP_ABORT << 56 | point << 48 | len(beats) << 24 | self.sequence)
        self.beats.extend(beats)
        self.end_run(model.CFG_CORNER)

    def end_run(self, config):
        self.read(STATUS, 0b010)
        self.write(STATUS, 0b010)
        self.read(STATUS, 0b000)
        self.sequence = (self.sequence + 1) & 0xFF
        # A corner run leaves the lists empty, and the other runs keep them.
        if config == model.CFG_CORNER:
            self.lists = [[] for _ in range(model.STRIPES)]
            self.read(LIST_COUNT, 0)

    def save(self, folder):
        path = os.path.join(folder, self.name)
        with open(path + ".steps.hex", "w") as handle:
            handle.writelines(f"{step:016x}\n" for step in self.steps)
        with open(path + ".in.hex", "w") as handle:
            for data, user, last in self.beats:
                handle.write(f"{int(bool(user)) << 1 | int(bool(last)):x}{int(data):016x}\n")
        with open(path + ".out.hex", "w") as handle:
            for data, last in self.results:
                handle.write(f"{int(bool(last)):x}{int(data):016x}\n")
        print(f"{self.name}: {len(self.steps)} steps, {len(self.beats)} beats, {len(self.results)} result beats")


def bright_points_frame(rows, points):
    frame = np.full((rows, model.MAX_COLS), 40, dtype=np.uint8)
    for row, col in points:
        frame[row, col] = 220
    return frame


def random_frame(rows, rng):
    return rng.integers(0, 256, (rows, model.MAX_COLS)).astype(np.uint8)


def beats_of(frame):
    return model.beats_from_frame(frame)


def records_of(output):
    """Record count of a run's trailer."""
    word, last = output[-1]
    assert last and word >> 60 == model.REC_TRAILER
    return word >> 20 & 0xFFFFF


def corner_then_lists(rng):
    """Descriptor runs after corner runs serve only the entries listed since."""
    case = Sequence("corner_then_lists")
    rows = 9
    corner_frame = bright_points_frame(rows, [(3, 1022), (4, 200)])

    # entries listed before a corner run with features
    case.setup(model.CFG_DESCRIPTOR, rows)
    case.write(LIST_ENTRY, 8 << 16 | 100)
    case.write(LIST_ENTRY, 8 << 16 | 1100)
    case.read(LIST_COUNT, 2)
    case.setup(model.CFG_CORNER, rows)
    output = case.run(model.CFG_CORNER, beats_of(corner_frame))
    assert records_of(output) > 0, "the corner run finds no corner"

    # a descriptor run with no entries returns its trailer alone
    case.setup(model.CFG_DESCRIPTOR, rows)
    output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
    assert len(output) == 1

    # a corner run that finds nothing, then a descriptor run with no entries
    case.setup(model.CFG_CORNER, rows)
    output = case.run(model.CFG_CORNER, beats_of(bright_points_frame(rows, [])))
    assert len(output) == 1
    case.setup(model.CFG_DESCRIPTOR, rows)
    output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
    assert len(output) == 1

    # entries written after a corner run, without LIST_CLEAR, are the only ones served
    rows = 16
    case.setup(model.CFG_CORNER, rows)
    output = case.run(model.CFG_CORNER, beats_of(bright_points_frame(rows, [(5, 1022), (9, 200), (8, 3000)])))
    assert records_of(output) >= 3
    case.write(CONFIG, model.CFG_DESCRIPTOR)
    entries = [(7, 100), (8, 1100), (8, 2047), (7, 4000)]
    case.list_entries(entries)
    output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
    assert records_of(output) == len(entries)

    # the same lists again, as a run that is not a corner run keeps them
    output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
    assert records_of(output) == len(entries)
    return case


def aborted_corner_runs(rng):
    """A corner run aborted at any point leaves the lists empty."""
    case = Sequence("aborted_corner_runs")
    rows = 16
    points = [(row, col) for row in (4, 6, 9, 11) for col in range(37, model.MAX_COLS, 211)]
    corner_frame = bright_points_frame(rows, points)
    entries = [(7, 300), (8, 1500), (8, 3900)]

    for point in (ABORT_BEFORE_INPUT, ABORT_IN_FRAME, ABORT_WITH_RESULTS_HELD):
        # listed entries, then an aborted corner run
        case.setup(model.CFG_DESCRIPTOR, rows)
        case.write(LIST_CLEAR, 0)
        case.lists = [[] for _ in range(model.STRIPES)]
        case.list_entries(entries)
        case.setup(model.CFG_CORNER, rows)
        case.aborted_run(beats_of(corner_frame), point)

        # a descriptor run with no entries returns its trailer alone
        case.setup(model.CFG_DESCRIPTOR, rows)
        output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
        assert len(output) == 1

        # entries written after it are served alone
        case.list_entries(entries[:2])
        output = case.run(model.CFG_DESCRIPTOR, beats_of(random_frame(rows, rng)))
        assert records_of(output) == 2
        case.write(LIST_CLEAR, 0)
        case.lists = [[] for _ in range(model.STRIPES)]
        case.read(LIST_COUNT, 0)
    return case


SEQUENCES = (corner_then_lists, aborted_corner_runs)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for number, generate in enumerate(SEQUENCES):
        generate(np.random.default_rng([11, number])).save(folder)


if __name__ == "__main__":
    main()
