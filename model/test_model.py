# Reference model tests

import os
import re
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import vfe_model as m  # noqa: E402
from vfe_pairs import PAIRS  # noqa: E402

BACKGROUND = 10
DOT = 200
DOT_SCORE = 2720


def flat_frame(rows, value=BACKGROUND):
    return np.full((rows, m.MAX_COLS), value, dtype=np.uint8)


def dotted_frame(rows, dots):
    frame = flat_frame(rows)
    for row, col in dots:
        frame[row, col] = DOT
    return frame


def set_circle(frame, row, col, values):
    for (dx, dy), value in zip(m.CIRCLE, values):
        frame[row + dy, col + dx] = value


# Pixel stream layout

def test_beat_byte_k_is_stripe_k():
    beats = [0] * 5 + [0x0807060504030201]
    frame = m.frame_from_beats(beats, rows=1)
    assert [int(frame[0, 512 * k + 5]) for k in range(8)] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert int(frame.sum()) == 36


def test_beats_round_trip():
    rng = np.random.default_rng(3)
    frame = rng.integers(0, 256, (3, m.MAX_COLS), dtype=np.uint8)
    beats = m.beats_from_frame(frame)
    assert len(beats) == 3 * 512
    assert beats[0][1] and not any(b[1] for b in beats[1:])
    assert [i for i, b in enumerate(beats) if b[2]] == [511, 1023, 1535]
    assert np.array_equal(m.frame_from_beats([b[0] for b in beats]), frame)


# Segment test and score

def test_lone_dot_score():
    frame = dotted_frame(20, [(10, 20)])
    scores = m.corner_scores(frame, 4096, 20, 20)
    assert scores[10, 20] == 16 * (DOT - BACKGROUND - 20) == DOT_SCORE
    assert np.count_nonzero(scores) == 1
    features, dropped = m.corner_features(frame, 4096, 20, 20, 1)
    assert features == [(10, 20, 2720)] and dropped == 0
    assert m.corner_record(*features[0]) == 0x100A014000000AA0


def test_dark_dot_score():
    frame = flat_frame(20, 200)
    frame[10, 20] = 10
    scores = m.corner_scores(frame, 4096, 20, 20)
    assert scores[10, 20] == 2720


def test_straight_edge_fails():
    frame = flat_frame(20, 0)
    frame[:, 20:] = 100
    assert not m.corner_scores(frame, 4096, 20, 20).any()
    frame = flat_frame(20, 0)
    frame[10:, :] = 100
    assert not m.corner_scores(frame, 4096, 20, 20).any()


def test_nine_point_arc_passes():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [100] * 9 + [50] * 7)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 270


def test_nine_point_arc_wraps_around():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [100] * 5 + [50] * 7 + [100] * 4)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 270


def test_eight_point_arc_fails():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [100] * 8 + [50] * 8)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 0
    set_circle(frame, 10, 20, [100] * 8 + [50, 100] + [50] * 6)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 0


def test_threshold_is_strict():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [70] * 9 + [50] * 7)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 0
    set_circle(frame, 10, 20, [71] * 9 + [50] * 7)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 9


def test_score_sums_every_bright_point():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [100] * 9 + [50, 50, 150] + [50] * 4)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 270 + 80


def test_score_takes_larger_sum():
    frame = flat_frame(20, 50)
    set_circle(frame, 10, 20, [75] * 9 + [0] * 7)
    assert m.corner_scores(frame, 4096, 20, 20)[10, 20] == 7 * 30


def test_score_mask_edges():
    rows, cols = 20, 100
    dots = [(2, 50), (3, 50), (15, 50), (16, 50), (10, 2), (10, 3), (10, 96), (10, 97)]
    scores = []
    for dot in dots:
        frame = dotted_frame(rows, [dot])
        scores.append(int(m.corner_scores(frame, cols, rows, 20)[dot]))
    assert scores == [0, 2720, 2720, 0, 0, 2720, 2720, 0]


def test_columns_beyond_frame_width_are_ignored():
    rng = np.random.default_rng(2)
    frame = np.kron(rng.integers(0, 4, (10, 2048)) * 60, np.ones((2, 2), dtype=np.int64)).astype(np.uint8)
    scores = m.corner_scores(frame, 100, 20, 20)
    other = frame.copy()
    other[:, 100:] = 255 - other[:, 100:]
    assert np.array_equal(scores, m.corner_scores(other, 100, 20, 20))
    assert scores[:, 90:97].any() and not scores[:, 97:].any()


# Non-maximum suppression

def nms(cells):
    scores = np.zeros((5, 5), dtype=np.int32)
    for (row, col), value in cells.items():
        scores[row, col] = value
    return sorted(zip(*map(list, np.nonzero(m.corner_maxima(scores, 1)))))


def test_nms_ties():
    assert nms({(2, 2): 9, (2, 3): 9}) == [(2, 2)]
    assert nms({(2, 2): 9, (3, 2): 9}) == [(2, 2)]
    assert nms({(2, 2): 9, (3, 3): 9}) == [(2, 2)]
    assert nms({(2, 2): 9, (3, 1): 9}) == [(2, 2)]
    assert nms({(2, 2): 9, (2, 3): 10}) == [(2, 3)]
    assert nms({(2, 2): 10, (1, 1): 9}) == [(2, 2)]
    assert nms({(2, 2): 9, (2, 4): 9}) == [(2, 2), (2, 4)]


def test_nms_ties_in_a_frame():
    frame = dotted_frame(20, [(10, 20), (10, 21), (5, 40), (6, 40)])
    features, _ = m.corner_features(frame, 4096, 20, 20, 1)
    assert features == [(5, 40, 2720), (10, 20, 2720)]


def test_score_threshold():
    frame = dotted_frame(20, [(10, 20)])
    assert m.corner_features(frame, 4096, 20, 20, 2720)[0] == [(10, 20, 2720)]
    assert m.corner_features(frame, 4096, 20, 20, 2721)[0] == []


# Queue regions and the row cap

def test_queue_regions():
    assert [m.queue_region(c) for c in (0, 509, 510, 511, 512, 1021, 1022, 4093, 4095)] == \
        [0, 0, 1, 1, 1, 1, 2, 7, 7]


def test_row_cap_per_region():
    region0 = [(10, c) for c in range(313, 510, 4)]
    region1 = [(20, c) for c in range(510, 703, 4)]
    boundary = [(30, 506), (30, 511), (40, 509), (40, 512)]
    frame = dotted_frame(50, region0 + region1 + boundary)
    features, dropped = m.corner_features(frame, 4096, 50, 20, 1)
    cols = {row: [c for r, c, _ in features if r == row] for row in (10, 20, 30, 40)}
    assert len(region0) == 50 and len(region1) == 49
    assert cols[10] == list(range(313, 502, 4))
    assert cols[20] == list(range(510, 699, 4))
    assert cols[30] == [506, 511] and cols[40] == [509, 512]
    assert dropped == 3


def test_row_cap_is_per_row():
    dots = [(10, c) for c in range(8, 8 + 4 * 50, 4)] + [(12, 300)]
    features, dropped = m.corner_features(dotted_frame(20, dots), 4096, 20, 20, 1)
    assert len(features) == 49 and features[-1] == (12, 300, 2720) and dropped == 2


# Records and trailer

def test_trailer_fields():
    assert m.trailer(0, False, False, False, 0, 0, 0) == 0xF000000000000000
    assert m.trailer(1, True, False, False, 1, 1, 0) == 0xF600010000100000
    assert m.trailer(2, False, True, True, 0x105, 1 << 21, 5) == 0xF98005FFFFF00005


def test_record_fields():
    assert m.descriptor_header(4095, 4095, True) == 0x2FFFFFF000000001
    assert m.match_record(0, 1, 1, 1, 2) == 0x4000200402008000
    assert m.match_record(23, 256, 2046, 511, 2047) == 0x45E01FFBFFFFC000


# Whole runs

def stream_of(frame, rows):
    return m.beats_from_frame(frame[:rows])


def test_corner_run_with_short_frame():
    rows = 20
    short = dotted_frame(rows, [(8, 100), (9, 200)])
    full = dotted_frame(rows, [(3, 7), (15, 4092), (16, 50)])
    leading = [(0x1234, False, False)] * 7
    partial = stream_of(short, rows)[:13 * 512 + 100]
    beats = leading + partial + stream_of(full, rows) + [(0, True, False)] * 3
    output, consumed = m.expected_stream(beats, m.CFG_CORNER, {"FRAME_ROWS": rows})
    assert consumed == 7 + 13 * 512 + 100 + 20 * 512
    assert output == [
        (0x1008064000000AA0, False),
        (0xF100000000100000, True),
        (0x1003007000000AA0, False),
        (0x100FFFC000000AA0, False),
        (0xF000010000200000, True),
    ]


def test_cut_row_scores_judge_the_last_row():
    rows = 20
    frame = dotted_frame(rows, [(8, 50), (9, 51), (8, 300), (9, 301)])
    frame[8, 50] = DOT - 20
    frame[8, 300] = DOT - 20
    beats = stream_of(frame, rows)[:13 * 512 + 100] + stream_of(flat_frame(rows), rows)
    beats[13 * 512 + 100] = (beats[13 * 512 + 100][0], True, False)
    output, _ = m.expected_stream(beats, m.CFG_CORNER, {"FRAME_ROWS": rows})
    lower_score = 16 * (DOT - 20 - BACKGROUND - 20)
    assert output[0] == (m.corner_record(8, 300, lower_score), False)
    assert output[1][1] and len(output) == 3


def test_length_error_flag():
    rows = 10
    frame = dotted_frame(rows, [])
    beats = stream_of(frame, rows)
    beats[600] = (beats[600][0], False, True)
    beats += stream_of(frame, rows)
    output, _ = m.expected_stream(beats[:5120] + [(0, True, False)] + beats[5121:], m.CFG_CORNER,
                                  {"FRAME_ROWS": rows}, sequence=255)
    assert [w for w, last in output if last] == [0xF080FF0000000000]
    output, consumed = m.expected_stream(beats[:1023] + [(0, True, False)] + beats[5121:],
                                         m.CFG_CORNER, {"FRAME_ROWS": rows})
    assert consumed == 1023 + 5120
    assert [w for w, _ in output] == [0xF180000000000000, 0xF000010000000000]


def test_run_that_never_ends_is_reported():
    beats = m.beats_from_frame(flat_frame(3))
    with pytest.raises(ValueError):
        m.expected_stream(beats, m.CFG_CORNER, {"FRAME_ROWS": 4})


# Descriptors

def test_pair_table_entry_zero():
    assert PAIRS[0] == ((5, 1), (4, 4))
    window = np.zeros((15, 15), dtype=np.uint8)
    window[4 + 7, 4 + 7] = 1
    assert m.descriptor_bits(window) & 1 == 1
    window = np.zeros((15, 15), dtype=np.uint8)
    window[1 + 7, 5 + 7] = 1
    assert m.descriptor_bits(window) & 1 == 0
    assert m.descriptor_bits(np.full((15, 15), 77)) == 0


def test_descriptor_ramp():
    window = np.tile(np.arange(15), (15, 1))
    bits = m.descriptor_bits(window)
    expected = sum(1 << k for k, (a, b) in enumerate(PAIRS) if a[0] < b[0])
    assert bits == expected and 0 < bin(bits).count("1") < 256


def test_pair_table_properties():
    assert len(PAIRS) == 256 and len(set(PAIRS)) == 256
    for a, b in PAIRS:
        assert a != b and (b, a) not in PAIRS
        assert all(-7 <= v <= 7 for v in a + b)


def test_pair_package_matches_table():
    with open(os.path.join(ROOT, "rtl", "vfe_pairs_pkg.sv")) as handle:
        text = handle.read()
    assert text.startswith("// Generated by model/gen_pairs.py")
    fields = dict(re.findall(r"(PAIR_[AB][XY]) = 1024'h([0-9a-f]{256});", text))
    assert fields["PAIR_AX"][-1] == "c" and fields["PAIR_AY"][-1] == "8"
    assert fields["PAIR_BX"][-1] == "b" and fields["PAIR_BY"][-1] == "b"
    for name, index, point in (("PAIR_AX", 0, 0), ("PAIR_AY", 1, 0), ("PAIR_BX", 0, 1), ("PAIR_BY", 1, 1)):
        word = int(fields[name], 16)
        assert [(word >> (4 * k)) & 0xF for k in range(256)] == [p[point][index] + 7 for p in PAIRS]


def test_generator_is_repeatable(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_pairs.py"), str(tmp_path)], check=True)
    for name in (os.path.join("rtl", "vfe_pairs_pkg.sv"), os.path.join("model", "vfe_pairs.py")):
        with open(os.path.join(ROOT, name), "rb") as committed, open(tmp_path / name, "rb") as fresh:
            assert fresh.read() == committed.read(), name


def test_list_regions():
    cols = (0, 6, 7, 504, 511, 512, 518, 519, 1030, 1031, 3590, 3591, 4088, 4095)
    assert [m.list_region(c) for c in cols] == [0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 6, 7, 7, 7]


def test_list_entry_refusals():
    entries = [(5, 10), (5, 10), (6, 10), (5, 516), (5, 519), (4, 600), (6, 518)]
    lists, refused = m.split_lists(entries)
    assert lists[0] == [(5, 10), (6, 10), (6, 518)] and lists[1] == [(5, 519)]
    assert refused == [(5, 10), (5, 516), (4, 600)]


def test_list_depth_is_per_region():
    # region 3 spans the end of stripe 3 and the start of stripe 4
    fill = [(100 + i, 1543 if i % 2 else 2054) for i in range(128)]
    lists, refused = m.split_lists(fill + [(300, 2054), (300, 2055), (301, 1542)])
    assert len(lists[3]) == 128 and refused == [(300, 2054)]
    assert lists[4] == [(300, 2055)] and lists[2] == [(301, 1542)]


def test_edge_flags():
    rows, cols = 40, 4000
    cases = [(7, 100), (6, 100), (32, 100), (33, 100), (20, 7), (20, 6), (20, 504), (20, 505), (20, 511),
             (20, 512), (20, 518), (20, 519), (20, 3992), (20, 3993), (20, 4090), (45, 2000)]
    assert [m.descriptor_edge(r, c, cols, rows) for r, c in cases] == \
        [False, True, False, True, False, True, False, False, False,
         False, False, False, False, True, True, True]


def test_due_steps():
    rows = 40
    assert m.ROW_STEPS == 526
    assert m.due_step(20, 505, rows) == 27 * 526 + 512
    assert m.due_step(20, 518, rows) == 27 * 526 + 525
    assert m.due_step(20, 519, rows) == 27 * 526 + 14
    assert m.due_step(39, 0, rows) == 39 * 526 + 7
    assert m.due_step(3, 4095, rows) == 10 * 526 + 518
    assert m.due_step(45, 3000, rows) == 39 * 526 + 447
    assert [m.frame_steps(b) for b in (0, 511, 512, 3 * 512 + 5)] == [0, 511, 526, 3 * 526 + 5]


def test_descriptor_record_beats():
    rows = 30
    frame = flat_frame(rows, 0)
    frame[10 + 4, 20 + 4] = 9
    lists = [[(10, 20)]] + [[] for _ in range(7)]
    records, dropped = m.descriptor_records(frame, 4096, rows, lists)
    assert dropped == 0 and len(records) == 1 and len(records[0]) == 5
    assert records[0][0] == 0x200A014000000000
    assert records[0][1] & 1 == 1
    window = frame[3:18, 13:28]
    bits = m.descriptor_bits(window)
    assert records[0][1:] == tuple((bits >> (64 * j)) & (2**64 - 1) for j in range(4))


def schedule_lists():
    entries = [(20, 505), (20, 518), (20, 519), (21, 10), (21, 1031), (21, 1030)]
    entries += [(20, 1536 + c) for c in range(500, 507)]
    entries += [(32, 1300), (33, 1200), (39, 1100), (45, 1050), (32, 1030), (33, 600)]
    lists, refused = m.split_lists(sorted(entries))
    assert not refused
    return lists


def headers(records):
    return [((r[0] >> 48) & 0xFFF, (r[0] >> 36) & 0xFFF, r[0] & 1, len(r)) for r in records]


SCHEDULE = [
    (20, 519, 0, 5), (20, 2036, 0, 5), (20, 2037, 0, 5), (20, 2038, 0, 5), (20, 2039, 0, 5), (20, 2040, 0, 5),
    (20, 505, 0, 5), (20, 2041, 0, 5), (20, 2042, 0, 5), (20, 518, 0, 5),
    (21, 1031, 0, 5), (21, 10, 0, 5), (21, 1030, 0, 5),
    (32, 1300, 0, 5), (33, 1200, 1, 1), (39, 1100, 1, 1), (45, 1050, 1, 1), (32, 1030, 0, 5),
    (33, 600, 1, 1),
]


def test_descriptor_schedule():
    rng = np.random.default_rng(5)
    frame = rng.integers(0, 256, (40, m.MAX_COLS), dtype=np.uint8)
    records, dropped = m.descriptor_records(frame, 4096, 40, schedule_lists())
    assert dropped == 0
    assert headers(records) == SCHEDULE


def test_short_frame_keeps_the_steps_after_a_complete_row():
    frame = flat_frame(40)
    records, dropped = m.descriptor_records(frame, 4096, 40, schedule_lists(), beats=28 * 512)
    assert headers(records) == SCHEDULE[:10] and dropped == 9
    records, dropped = m.descriptor_records(frame, 4096, 40, schedule_lists(), beats=28 * 512 - 1)
    assert headers(records) == SCHEDULE[:5] and dropped == 14


def test_descriptor_run_serves_lists_each_frame():
    rows = 40
    frame = flat_frame(rows)
    beats = m.beats_from_frame(frame)
    run = beats[:28 * 512] + beats
    output, consumed = m.expected_stream(run, m.CFG_DESCRIPTOR, {"FRAME_ROWS": rows},
                                         lists=schedule_lists(), sequence=9)
    assert consumed == len(run)
    trailers = [w for w, last in output if last]
    assert trailers == [m.trailer(1, False, True, False, 9, 10, 9), m.trailer(1, False, False, False, 10, 19, 0)]
    assert len(output) == 10 * 5 + 1 + 15 * 5 + 4 + 1


def beat_pixel(beats, row, col):
    word = beats[row * 512 + col % 512][0]
    return (word >> (8 * (col // 512))) & 0xFF


def test_stripe_edge_windows_take_the_neighbour_stripe():
    rows = 22
    rng = np.random.default_rng(17)
    frame = rng.integers(0, 256, (rows, m.MAX_COLS), dtype=np.uint8)
    beats = m.beats_from_frame(frame)
    entries = [(7 + (s + j) % 8, 512 * s + 505 + j) for s in range(7) for j in range(14)]
    lists, refused = m.split_lists(sorted(entries))
    assert not refused and [len(entries) for entries in lists] == [14] * 7 + [0]
    output, _ = m.expected_stream(beats, m.CFG_DESCRIPTOR, {"FRAME_ROWS": rows}, lists=lists)
    words = [w for w, _ in output[:-1]]
    assert len(words) == 5 * len(entries)

    # windows read pixel by pixel from the beats, across the edge and on all fifteen lines
    for index in range(0, len(words), 5):
        row, col = (words[index] >> 48) & 0xFFF, (words[index] >> 36) & 0xFFF
        assert words[index] & 1 == 0
        window = [[beat_pixel(beats, row + dy, col + dx) for dx in range(-7, 8)] for dy in range(-7, 8)]
        assert (col - 7) // 512 != (col + 7) // 512
        assert words[index + 1:index + 5] == m.descriptor_words(m.descriptor_bits(window)), (row, col)


# Matching

def test_matching_ties():
    queries = [0]
    assert m.match_results(queries, [0b111, 0b1, 0b10]) == [(1, 1, 1, 2)]
    assert m.match_results(queries, [0b11, 0b101, 0b110]) == [(2, 0, 2, 1)]
    assert m.match_results(queries, [0b11, 0b1000, 0b101]) == [(1, 1, 2, 0)]
    assert m.match_results(queries, [0b11, 0b1, 0b1101, 0b110]) == [(1, 1, 2, 0)]
    assert m.match_results(queries, [(1 << 256) - 1]) == [(256, 0, 511, 2047)]


def test_matching_run():
    rng = np.random.default_rng(11)
    queries = [int.from_bytes(rng.bytes(32), "little") for _ in range(24)]
    refs = [int.from_bytes(rng.bytes(32), "little") for _ in range(5)]
    refs[3] = queries[7] ^ 0b1011
    refs[4] = queries[7] ^ (1 << 255)
    beats = [(0, False, True)] * 2 + m.beats_from_descriptors(queries + refs)
    output, consumed = m.expected_stream(beats, m.CFG_MATCHING, {"MATCH_REFS": 5}, hamming_units=3)
    assert consumed == 2 + 4 * 29 and len(output) == 25
    assert output[7] == (m.match_record(7, 1, 4, 3, 3), False)
    assert output[7][0] == 0x41C020100600C000
    assert output[-1] == (0xF800000001800000, True)
    bad = list(beats)
    bad[2 + 4 * 10 + 2] = (bad[2 + 4 * 10 + 2][0], False, True)
    assert m.expected_stream(bad, m.CFG_MATCHING, {"MATCH_REFS": 5}, hamming_units=3)[0][-1][0] == 0xF880000001800000


def test_short_batch():
    descriptors = list(range(1, 40))
    beats = m.beats_from_descriptors(descriptors[:10]) + m.beats_from_descriptors(descriptors[:26])
    output, consumed = m.expected_stream(beats, m.CFG_MATCHING, {"MATCH_REFS": 2}, hamming_units=3)
    assert consumed == 40 + 104
    assert output[0] == (0xF900000000000000, True)
    assert output[-1] == (0xF800010001800000, True)


# Cross-checks against a pixel-by-pixel model

def slow_score(frame, row, col, threshold):
    centre = int(frame[row, col])
    points = [int(frame[row + dy, col + dx]) for dx, dy in m.CIRCLE]
    bright = [p > centre + threshold for p in points]
    dark = [p < centre - threshold for p in points]
    passed = any(all(kind[(i + j) % 16] for j in range(9)) for kind in (bright, dark) for i in range(16))
    if not passed:
        return 0
    return max(sum(p - centre - threshold for p in points if p > centre + threshold),
               sum(centre - p - threshold for p in points if p < centre - threshold))


def test_scores_match_pixel_model():
    rng = np.random.default_rng(7)
    rows, cols = 14, 40
    frame = rng.integers(0, 256, (rows, m.MAX_COLS), dtype=np.uint8)
    blocks = rng.integers(0, 4, (rows // 2, cols // 2)) * 60
    frame[:, :cols] = np.kron(blocks, np.ones((2, 2), dtype=np.int64))
    for threshold in (0, 20, 90):
        scores = m.corner_scores(frame, cols, rows, threshold)
        for row in range(rows):
            for col in range(m.MAX_COLS if row == 5 else cols + 4):
                inside = 3 <= row <= rows - 5 and 3 <= col <= cols - 4
                expected = slow_score(frame, row, col, threshold) if inside else 0
                assert scores[row, col] == expected, (threshold, row, col)
        assert np.count_nonzero(scores) > 10


def test_matching_matches_sequential_rule():
    rng = np.random.default_rng(13)
    queries = [int(x) for x in rng.integers(0, 1 << 16, 4)]
    refs = [int(x) for x in rng.integers(0, 1 << 16, 60)]
    for query, result in zip(queries, m.match_results(queries, refs)):
        best, second = (511, 2047), (511, 2047)
        for index, ref in enumerate(refs):
            distance = bin(query ^ ref).count("1")
            if distance < best[0]:
                best, second = (distance, index), best
            elif distance < second[0]:
                second = (distance, index)
        assert result == best + second
