# Agena-VFE reference model

import numpy as np

try:
    from .vfe_pairs import PAIRS
except ImportError:
    from vfe_pairs import PAIRS

STRIPES = 8
STRIPE_COLS = 512
MAX_COLS = STRIPES * STRIPE_COLS
RADIUS = 7
HAMMING_UNITS = 4
ROW_FEATURE_CAP = 48
LIST_DEPTH = 128
EDGE_STEPS = 2 * RADIUS
ROW_STEPS = STRIPE_COLS + EDGE_STEPS
COUNT_MAX = (1 << 20) - 1
MISSING_DISTANCE = 511
MISSING_INDEX = 2047

CFG_CORNER = 0
CFG_DESCRIPTOR = 1
CFG_MATCHING = 2

REC_CORNER = 0x1
REC_DESC_HEADER = 0x2
REC_MATCH = 0x4
REC_TRAILER = 0xF

RESET_REGISTERS = {
    "FRAME_COLS": 4096,
    "FRAME_ROWS": 1080,
    "CORNER_THRESHOLD": 20,
    "SCORE_THRESHOLD": 1,
    "MATCH_REFS": 2048,
}

CIRCLE = (
    (0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
    (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3),
)

# pair table as window coordinates (x = dx + 7, y = dy + 7)
PAIR_AX = np.array([a[0] + RADIUS for a, _ in PAIRS])
PAIR_AY = np.array([a[1] + RADIUS for a, _ in PAIRS])
PAIR_BX = np.array([b[0] + RADIUS for _, b in PAIRS])
PAIR_BY = np.array([b[1] + RADIUS for _, b in PAIRS])


def saturate(count):
    return min(count, COUNT_MAX)


# Frames and beats

def frame_from_beats(tdata, rows=None):
    """Frame (rows x 4096, uint8) from the tdata of consecutive pixel beats.

    A partial last row is kept, and its missing pixels read as 0.
    """
    words = np.asarray(tdata, dtype=np.uint64)
    if rows is None:
        rows = -(-len(words) // STRIPE_COLS)
    padded = np.zeros(rows * STRIPE_COLS, dtype="<u8")
    count = min(len(words), len(padded))
    padded[:count] = words[:count]
    pixels = padded.view(np.uint8).reshape(rows, STRIPE_COLS, STRIPES)
    return np.ascontiguousarray(pixels.transpose(0, 2, 1).reshape(rows, MAX_COLS))


def beats_from_frame(frame):
    """Pixel beats (tdata, tuser, tlast) of a whole frame, rows of 512 beats."""
    frame = np.asarray(frame, dtype=np.uint8)
    rows, cols = frame.shape
    full = np.zeros((rows, MAX_COLS), dtype=np.uint8)
    full[:, :cols] = frame
    pixels = np.ascontiguousarray(full.reshape(rows, STRIPES, STRIPE_COLS).transpose(0, 2, 1))
    words = pixels.view("<u8").reshape(-1)
    beats = []
    for index, word in enumerate(words.tolist()):
        beats.append((word, index == 0, index % STRIPE_COLS == STRIPE_COLS - 1))
    return beats


def descriptor_words(descriptor):
    return [(descriptor >> (64 * j)) & ((1 << 64) - 1) for j in range(4)]


def beats_from_descriptors(descriptors):
    """Matching beats (tdata, tuser, tlast): four per descriptor, bits 0 to 63 first."""
    beats = []
    for number, descriptor in enumerate(descriptors):
        for j, word in enumerate(descriptor_words(descriptor)):
            beats.append((word, number == 0 and j == 0, j == 3))
    return beats


# Records

def corner_record(row, col, score):
    return (REC_CORNER << 60) | (row << 48) | (col << 36) | score


def descriptor_header(row, col, edge):
    return (REC_DESC_HEADER << 60) | (row << 48) | (col << 36) | int(bool(edge))


def match_record(query, best_distance, best_index, second_distance, second_index):
    return ((REC_MATCH << 60) | (query << 54) | (best_distance << 45) | (best_index << 34)
            | (second_distance << 25) | (second_index << 14))


def trailer(config, aborted, short, length_error, sequence, records, dropped):
    return ((REC_TRAILER << 60) | (config << 58) | (int(bool(aborted)) << 57)
            | (int(bool(short)) << 56) | (int(bool(length_error)) << 55)
            | ((sequence & 0xFF) << 40) | (saturate(records) << 20) | saturate(dropped))


# Corner configuration

def corner_scores(frame, cols, rows, threshold):
    """Scores of a frame (rows x 4096, int32), 0 outside rows 3 to rows-5 and columns 3 to cols-4."""
    scores = np.zeros((rows, MAX_COLS), dtype=np.int32)
    if rows < 8 or cols < 7:
        return scores
    pixels = np.asarray(frame, dtype=np.int32)[:rows, :cols]

    # centres and circle points
    bottom = rows - 4
    right = cols - 3
    centre = pixels[3:bottom, 3:right]
    bright_bits = np.zeros(centre.shape, dtype=np.uint32)
    dark_bits = np.zeros(centre.shape, dtype=np.uint32)
    bright_sum = np.zeros(centre.shape, dtype=np.int32)
    dark_sum = np.zeros(centre.shape, dtype=np.int32)
    for i, (dx, dy) in enumerate(CIRCLE):
        point = pixels[3 + dy:bottom + dy, 3 + dx:right + dx]
        above = point - centre - threshold
        below = centre - point - threshold
        bright_bits |= (above > 0).astype(np.uint32) << i
        dark_bits |= (below > 0).astype(np.uint32) << i
        bright_sum += np.maximum(above, 0)
        dark_sum += np.maximum(below, 0)

    # nine contiguous points on the circle
    passed = _has_arc(bright_bits) | _has_arc(dark_bits)
    scores[3:bottom, 3:right] = np.where(passed, np.maximum(bright_sum, dark_sum), 0)
    return scores


def _has_arc(bits):
    doubled = bits | (bits << 16)
    runs = doubled & (doubled >> 1)
    runs &= runs >> 2
    runs &= runs >> 4
    runs &= doubled >> 8
    return (runs & 0xFFFF) != 0


def corner_maxima(scores, score_threshold):
    """Boolean map of scores that pass the threshold and the 3 x 3 non-maximum rule."""
    rows, width = scores.shape
    padded = np.zeros((rows + 2, width + 2), dtype=scores.dtype)
    padded[1:-1, 1:-1] = scores

    def neighbour(dx, dy):
        return padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + width]

    keep = scores >= score_threshold

    # strictly above the row above and the left neighbour
    for dx, dy in ((-1, -1), (0, -1), (1, -1), (-1, 0)):
        keep &= scores > neighbour(dx, dy)

    # ties allowed with the right neighbour and the row below
    for dx, dy in ((1, 0), (-1, 1), (0, 1), (1, 1)):
        keep &= scores >= neighbour(dx, dy)
    return keep


def queue_region(col):
    return min(max((col + 2) // STRIPE_COLS, 0), STRIPES - 1)


def corner_features(frame, cols, rows, threshold, score_threshold, reached=0):
    """Features in output order as (row, col, score), and the count dropped by the row cap.

    reached is the number of beats of a row that cut the frame short. Row rows-4
    then keeps the scores of the centres that those beats stepped, since the
    last decided row rows-5 is judged against them.
    """
    if reached:
        pixels = np.zeros((rows + 1, MAX_COLS), dtype=np.uint8)
        pixels[:rows] = np.asarray(frame)[:rows]
        scores = corner_scores(pixels, cols, rows + 1, threshold)[:rows]
        stepped = (np.arange(MAX_COLS) + 3) % STRIPE_COLS < reached
        if rows >= 4:
            scores[rows - 4] = np.where(stepped, scores[rows - 4], 0)
    else:
        scores = corner_scores(frame, cols, rows, threshold)
    maxima = corner_maxima(scores, score_threshold)
    if rows >= 4:
        maxima[rows - 4:] = False
    feature_rows, feature_cols = np.nonzero(maxima)
    if len(feature_rows) == 0:
        return [], 0

    # rank within each row and queue region
    regions = np.clip((feature_cols + 2) // STRIPE_COLS, 0, STRIPES - 1)
    groups = feature_rows * STRIPES + regions
    _, starts, inverse = np.unique(groups, return_index=True, return_inverse=True)
    rank = np.arange(len(groups)) - starts[inverse]
    kept = rank < ROW_FEATURE_CAP

    features = list(zip(feature_rows[kept].tolist(), feature_cols[kept].tolist(),
                        scores[feature_rows[kept], feature_cols[kept]].tolist()))
    return features, int(np.count_nonzero(~kept))


# Descriptor configuration

def list_region(col):
    """List region of a column: region s holds columns 512s+7 to 512s+518, widened to 0 and 4095 at the ends."""
    if col < RADIUS:
        return 0
    return min((col - RADIUS) // STRIPE_COLS, STRIPES - 1)


def split_lists(entries):
    """Region lists from LIST_ENTRY writes (row, col), and the writes that are refused."""
    lists = [[] for _ in range(STRIPES)]
    refused = []
    for row, col in entries:
        region = list_region(col)
        if len(lists[region]) >= LIST_DEPTH or (lists[region] and (row, col) <= lists[region][-1]):
            refused.append((row, col))
        else:
            lists[region].append((row, col))
    return lists, refused


def descriptor_bits(window15):
    """Descriptor of a 15 x 15 window indexed [y][x]: bit k is 1 if pixel(A_k) < pixel(B_k)."""
    window = np.asarray(window15, dtype=np.int32)
    bits = window[PAIR_AY, PAIR_AX] < window[PAIR_BY, PAIR_BX]
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


def descriptor_edge(row, col, cols, rows):
    """Edge flag: the window leaves the frame."""
    return row < RADIUS or row > rows - 1 - RADIUS or col < RADIUS or col > cols - 1 - RADIUS


def due_step(row, col, rows):
    """Step of the frame, counted from its first, at which the window is centred on the entry."""
    step = col - STRIPE_COLS * list_region(col) + RADIUS
    return min(row + RADIUS, rows - 1) * ROW_STEPS + step


def frame_steps(beats):
    """Steps that a frame of this many beats makes. Only a complete row has the steps after beat 511."""
    complete, partial = divmod(beats, STRIPE_COLS)
    return complete * ROW_STEPS + partial


def descriptor_records(frame, cols, rows, lists, beats=None):
    """Descriptor records of one frame in output order, and the count dropped.

    Each record is a tuple of beats: the header, then four data beats unless
    it carries the edge flag. beats is the number of beats of a short frame,
    or None for a whole frame.
    """
    last_step = rows * ROW_STEPS - 1
    short = beats is not None and beats < rows * STRIPE_COLS
    if short:
        last_step = frame_steps(beats) - 1
    pixels = np.asarray(frame, dtype=np.int32)

    # serve each region's list in order, one entry a step
    served = []
    left = []
    for region in range(STRIPES):
        previous = -1
        entries = list(lists[region]) if region < len(lists) else []
        for number, (row, col) in enumerate(entries):
            step = max(due_step(row, col, rows), previous + 1)
            if step > last_step:
                left.append(entries[number:])
                break
            previous = step
            served.append((step, region, row, col))
        else:
            left.append([])
    served.sort()

    records = []
    for step, _, row, col in served:
        if descriptor_edge(row, col, cols, rows):
            records.append((descriptor_header(row, col, True),))
            continue
        if step != due_step(row, col, rows):
            raise AssertionError(f"entry ({row}, {col}) served late without the edge flag")
        window = pixels[row - RADIUS:row + RADIUS + 1, col - RADIUS:col + RADIUS + 1]
        records.append((descriptor_header(row, col, False),
                        *descriptor_words(descriptor_bits(window))))

    # leftovers are dropped after a short frame and flagged after a whole one
    dropped = 0
    for entries in left:
        if short:
            dropped += len(entries)
        else:
            records.extend((descriptor_header(row, col, True),) for row, col in entries)
    return records, dropped


# Matching configuration

def _words(descriptors):
    values = [descriptor_words(d) for d in descriptors]
    return np.array(values, dtype=np.uint64).reshape(len(values), 4)


def match_results(queries, refs):
    """Per query (best distance, best index, second distance, second index)."""
    query_words = _words(queries)
    ref_words = _words(refs)
    distances = np.bitwise_count(query_words[:, None, :] ^ ref_words[None, :, :]).sum(axis=2)
    distances = distances.astype(np.int64)
    results = []
    for line in distances:
        best = int(np.argmin(line))
        rest = line.copy()
        rest[best] = MISSING_DISTANCE + 1
        second = int(np.argmin(rest)) if len(line) > 1 else None
        if second is None:
            results.append((int(line[best]), best, MISSING_DISTANCE, MISSING_INDEX))
        else:
            results.append((int(line[best]), best, int(line[second]), second))
    return results


def match_records(queries, refs):
    """Match records in query order."""
    return [match_record(number, *result) for number, result in enumerate(match_results(queries, refs))]


# Runs

def expected_stream(beats, config, registers, lists=None, sequence=0, hamming_units=HAMMING_UNITS):
    """Expected result beats (tdata, tlast) of one run, and the number of input beats it takes.

    beats are the (tdata, tuser, tlast) that the block accepts after the start.
    registers maps register names to values, and missing ones take their reset
    values. lists are the region lists of the descriptor configuration.
    """
    settings = dict(RESET_REGISTERS)
    settings.update(registers or {})
    rows = settings["FRAME_ROWS"]
    if config == CFG_MATCHING:
        length = 4 * (STRIPES * hamming_units + settings["MATCH_REFS"])
        beat_period = 4
    else:
        length = rows * STRIPE_COLS
        beat_period = STRIPE_COLS
    if config == CFG_DESCRIPTOR and lists is None:
        lists = [[] for _ in range(STRIPES)]

    tdata = np.fromiter((b[0] for b in beats), dtype=np.uint64, count=len(beats))
    tuser = np.fromiter((bool(b[1]) for b in beats), dtype=bool, count=len(beats))
    tlast = np.fromiter((bool(b[2]) for b in beats), dtype=bool, count=len(beats))
    starts = np.flatnonzero(tuser)
    if len(starts) == 0:
        raise ValueError("no beat carries tuser, so the run never starts")

    output = []
    start = int(starts[0])
    while True:
        # frame or batch end: the next tuser or the full length
        later = starts[starts > start]
        end = start + length
        short = len(later) > 0 and later[0] < end
        if short:
            end = int(later[0])
        elif end > len(beats):
            raise ValueError(f"the run does not end within {len(beats)} beats")

        positions = np.arange(end - start)
        length_error = bool(np.any(tlast[start:end] != (positions % beat_period == beat_period - 1)))
        records, dropped = _frame_records(tdata[start:end], config, settings, lists, short, hamming_units)
        for record in records:
            output.extend((word, False) for word in record)
        output.append((trailer(config, False, short, length_error, sequence, len(records), dropped), True))
        sequence = (sequence + 1) & 0xFF

        start = end
        if not short:
            return output, end


def _frame_records(tdata, config, settings, lists, short, hamming_units):
    cols = settings["FRAME_COLS"]
    rows = settings["FRAME_ROWS"]
    if config == CFG_CORNER:
        complete = len(tdata) // STRIPE_COLS
        reached = len(tdata) - complete * STRIPE_COLS if short else 0
        frame = frame_from_beats(tdata[:complete * STRIPE_COLS], complete)
        features, dropped = corner_features(frame, cols, complete, settings["CORNER_THRESHOLD"],
                                            settings["SCORE_THRESHOLD"], reached)
        return [(corner_record(*feature),) for feature in features], dropped
    if config == CFG_DESCRIPTOR:
        frame = frame_from_beats(tdata)
        return descriptor_records(frame, cols, rows, lists, len(tdata) if short else None)
    if config == CFG_MATCHING:
        if short:
            return [], 0
        words = [int(w) for w in tdata]
        descriptors = [words[i] | words[i + 1] << 64 | words[i + 2] << 128 | words[i + 3] << 192
                       for i in range(0, len(words), 4)]
        queries = descriptors[:STRIPES * hamming_units]
        refs = descriptors[STRIPES * hamming_units:]
        return [(record,) for record in match_records(queries, refs)], 0
    raise ValueError(f"configuration {config} is refused at start")
