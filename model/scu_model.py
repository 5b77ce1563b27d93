import collections
import dataclasses

import numpy as np

COLUMNS = 1536
SEGMENT_COLUMNS = 96
SUBCELLS = COLUMNS // SEGMENT_COLUMNS
CELL_ROWS = 36
MAX_CELL_ROWS = 120
MAX_ROWS = CELL_ROWS * MAX_CELL_ROWS
TRACE_DEPTH = 64
METRIC_MAX = 65535
POSITIONS_ACCEPTED = (32, 48, 64)

DEFAULT_CONFIG = {
    "cell_rows": 120,
    "weight_difference": 16,
    "weight_edge": 8,
    "weight_motion": 64,
    "seam_step": 32,
    "seam_temporal": 4,
    "mean_threshold": 4,
    "spread_threshold": 3,
    "motion_set": 2,
    "motion_clear": 3,
    "label_hysteresis": 2,
}

CONFIG_RANGES = {
    "cell_rows": (1, MAX_CELL_ROWS),
    "weight_difference": (0, 255),
    "weight_edge": (0, 255),
    "weight_motion": (0, 255),
    "seam_step": (0, 255),
    "seam_temporal": (0, 255),
    "mean_threshold": (0, 255),
    "spread_threshold": (0, 63),
    "motion_set": (0, 7),
    "motion_clear": (0, 7),
    "label_hysteresis": (0, 7),
}

Statistics = collections.namedtuple("Statistics", "mean spread flag count")


def check_config(cfg):
    checked = {}
    for name, (low, high) in CONFIG_RANGES.items():
        if name not in cfg:
            raise KeyError(f"configuration has no {name}")
        value = int(cfg[name])
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} is outside {low} to {high}")
        checked[name] = value
    return checked


def hysteresis_limit(count):
    return max(1, count)


# pixel scene

def _hash32(x):
    x = x & 0xFFFFFFFF
    x = x ^ (x >> 16)
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x = x ^ (x >> 15)
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x = x ^ (x >> 16)
    return x


def hash32(x):
    return int(_hash32(int(x)))


def scene(seed, lane, frame, row, col):
    key = hash32((seed << 24) ^ (lane << 22) ^ (row << 11) ^ col)
    ya = ((col >> 2) + (row >> 1) + (key & 63)) & 1023
    ca = (512 + ((col ^ row) & 127)) & 1023

    x0 = 200 + ((3 * row + 150 * lane + 37 * seed + 40 * frame) % 1100)
    if abs(col - x0) < 64:
        yb = ya
        cb = ca
    else:
        yb = (ya + 64 + ((key >> 8) & 255)) & 1023
        cb = ca ^ ((key >> 16) & 63)

    r0 = (29 * frame + 7 * lane) % 64
    c0 = (150 * frame + 300 * lane) % 1300
    if r0 <= row < r0 + 40 and c0 <= col < c0 + 200:
        ya = 1000 - (key & 31)
        yb = ya
        ca = 512
        cb = 512
    return (ya, ca, yb, cb)


def scene_frame(seed, lane, frame, rows):
    # uint32 products wrap modulo 2^32, as the hash needs
    row = np.arange(rows, dtype=np.uint32)[:, None]
    col = np.arange(COLUMNS, dtype=np.uint32)[None, :]
    key = np.uint32((seed << 24) ^ (lane << 22)) ^ (row << np.uint32(11)) ^ col
    key ^= key >> np.uint32(16)
    key *= np.uint32(0x7FEB352D)
    key ^= key >> np.uint32(15)
    key *= np.uint32(0x846CA68B)
    key ^= key >> np.uint32(16)
    key = key.astype(np.int32)
    row = row.astype(np.int32)
    col = col.astype(np.int32)

    ya = ((col >> 2) + (row >> 1) + (key & 63)) & 1023
    ca = np.broadcast_to((512 + ((col ^ row) & 127)) & 1023, ya.shape)

    x0 = 200 + ((3 * row + 150 * lane + 37 * seed + 40 * frame) % 1100)
    corridor = np.abs(col - x0) < 64
    yb = np.where(corridor, ya, (ya + 64 + ((key >> 8) & 255)) & 1023)
    cb = np.where(corridor, ca, ca ^ ((key >> 16) & 63))

    r0 = (29 * frame + 7 * lane) % 64
    c0 = (150 * frame + 300 * lane) % 1300
    pixels = np.stack([ya, ca, yb, cb], axis=-1)
    box = pixels[r0:r0 + 40, c0:c0 + 200]
    box[:, :, 0] = 1000 - (key[r0:r0 + 40, c0:c0 + 200] & 31)
    box[:, :, 1] = 512
    box[:, :, 2] = box[:, :, 0]
    box[:, :, 3] = 512
    return pixels


def pair_words(ya, ca, yb, cb):
    return ((ca << 10) | ya, (cb << 10) | yb)


def pair_values(pix_a, pix_b):
    return (pix_a & 1023, pix_a >> 10, pix_b & 1023, pix_b >> 10)


# background unit

def segment_sums(pixels, has_prev, previous_mean):
    rows = pixels.shape[0]
    luma = pixels[:, :, [0, 2]].reshape(rows, SUBCELLS, SEGMENT_COLUMNS, 2)
    sums = luma.sum(axis=2)

    # references fixed before each segment
    if has_prev:
        references = 4 * previous_mean[np.arange(rows) // CELL_ROWS]
    else:
        references = luma[:, :, 0, :].copy()
        inner = np.arange(rows) % CELL_ROWS != 0
        inner[0] = False
        references[inner] = (683 * sums[np.flatnonzero(inner) - 1]) >> 16

    deviations = np.abs(luma - references[:, :, None, :]).sum(axis=2)
    return sums, deviations, references


def finalize(sums, deviations, has_prev, old, cfg):
    closed = sums.shape[0] // CELL_ROWS
    total = sums[:closed * CELL_ROWS].reshape(closed, CELL_ROWS, SUBCELLS, 2).sum(axis=1)
    spread_total = deviations[:closed * CELL_ROWS].reshape(closed, CELL_ROWS, SUBCELLS, 2).sum(axis=1)
    mean = (1214 * total) >> 24
    spread = np.minimum(63, (1214 * spread_total) >> 23)

    if not has_prev:
        zeros = np.zeros((closed, SUBCELLS), dtype=np.int64)
        return Statistics(mean, spread, zeros, zeros.copy()), zeros.astype(bool)

    old_mean, old_spread, old_flag, old_count = (array[:closed] for array in old)
    raw = ((np.abs(mean - old_mean) > cfg["mean_threshold"])
           | (np.abs(spread - old_spread) > cfg["spread_threshold"])).any(axis=-1)

    # flag and count hysteresis
    differs = raw != (old_flag == 1)
    count = np.where(differs, old_count + 1, 0)
    limit = np.where(old_flag == 1, hysteresis_limit(cfg["motion_clear"]),
                     hysteresis_limit(cfg["motion_set"]))
    switch = differs & (count >= limit)
    flag = np.where(switch, raw.astype(np.int64), old_flag)
    count = np.where(switch, 0, count)
    return Statistics(mean, spread, flag, count), raw


# cost unit

def pair_scores(pixels, moving, cfg):
    ya, ca, yb, cb = (pixels[:, :, index] for index in range(4))
    difference = np.abs(ya - yb) + (np.abs(ca - cb) >> 1)
    edge = np.zeros_like(ya)
    edge[:, 1:] = (np.abs(np.diff(ya, axis=1)) + np.abs(np.diff(yb, axis=1))) >> 1
    base = np.minimum(255, (cfg["weight_difference"] * difference + cfg["weight_edge"] * edge) >> 6)

    rows = pixels.shape[0]
    moving_pairs = np.repeat(moving[np.arange(rows) // CELL_ROWS], SEGMENT_COLUMNS, axis=1)
    return base + cfg["weight_motion"] * moving_pairs.astype(np.int64)


def bin_costs(scores, positions):
    rows = scores.shape[0]
    return scores.reshape(rows, positions, COLUMNS // positions).sum(axis=2)


# seam unit

def seam_recursion(costs, step, temporal=0, stored_labels=None):
    costs = np.asarray(costs, dtype=np.int64)
    rows, positions = costs.shape
    metrics = np.zeros((rows, positions), dtype=np.int64)
    survivors = np.zeros((rows, positions), dtype=np.int64)
    best = np.zeros(rows, dtype=np.int64)
    index = np.arange(positions)
    unreachable = np.int64(1 << 40)
    previous = np.zeros(positions, dtype=np.int64)

    for row in range(rows):
        candidate = previous.copy()
        choice = np.zeros(positions, dtype=np.int64)

        # ties keep the earlier candidate
        left = np.full(positions, unreachable)
        left[1:] = previous[:-1] + step
        take = left < candidate
        candidate[take] = left[take]
        choice[take] = 1

        right = np.full(positions, unreachable)
        right[:-1] = previous[1:] + step
        take = right < candidate
        candidate[take] = right[take]
        choice[take] = 2

        if stored_labels is None:
            penalty = 0
        else:
            penalty = temporal * np.abs(index - int(stored_labels[row]))
        metric = np.minimum(METRIC_MAX, costs[row] + penalty + candidate)

        metrics[row] = metric
        survivors[row] = choice
        best[row] = int(np.argmin(metric))
        previous = metric - metric[best[row]]

    return metrics, survivors, best


def survivor_word(survivors):
    word = 0
    for position, survivor in enumerate(survivors):
        word |= int(survivor) << (2 * position)
    return word


# traceback unit

SURVIVOR_MOVE = np.array([0, -1, 1], dtype=np.int64)


def traceback(survivors, best):
    survivors = np.asarray(survivors, dtype=np.int64)
    best = np.asarray(best, dtype=np.int64)
    rows = len(best)
    traced = np.zeros(rows, dtype=np.int64)
    if rows == 0:
        return traced

    # rows with a full-depth trace, all ends at once
    early = rows - TRACE_DEPTH
    if early > 0:
        ends = np.arange(TRACE_DEPTH, rows)
        position = best[ends].copy()
        for depth in range(TRACE_DEPTH):
            position = position + SURVIVOR_MOVE[survivors[ends - depth, position]]
        traced[:early] = position

    # frame end trace from the last row
    position = int(best[rows - 1])
    traced[rows - 1] = position
    for row in range(rows - 1, max(early, 0), -1):
        position += int(SURVIVOR_MOVE[survivors[row, position]])
        traced[row - 1] = position
    return traced


def label_hysteresis(traced, stored, counts, has_prev, limit):
    traced = np.asarray(traced, dtype=np.int64)
    if not has_prev:
        return traced.copy(), np.zeros_like(traced)
    stored = np.asarray(stored, dtype=np.int64)
    counts = np.asarray(counts, dtype=np.int64)
    same = traced == stored
    count = np.where(same, 0, counts + 1)
    switch = ~same & (count >= hysteresis_limit(limit))
    return np.where(switch, traced, stored), np.where(switch, 0, count)


# lane

@dataclasses.dataclass
class FrameResult:
    has_prev: bool
    complete: bool
    rows: int
    moving: np.ndarray
    segment_sums: np.ndarray
    deviations: np.ndarray
    references: np.ndarray
    statistics: Statistics
    raw_moving: np.ndarray
    bin_costs: np.ndarray
    metrics: np.ndarray
    survivors: np.ndarray
    best: np.ndarray
    traced: np.ndarray
    labels: np.ndarray
    label_counts: np.ndarray
    sent: list

    def survivor_words(self):
        return [survivor_word(row) for row in self.survivors]


class LaneModel:
    def __init__(self, positions=48):
        if positions not in POSITIONS_ACCEPTED:
            raise ValueError(f"positions must be one of {POSITIONS_ACCEPTED}")
        self.positions = positions
        self.previous_valid = False
        self.previous_height = 0
        self.last_cell_rows = MAX_CELL_ROWS
        self.mean = np.zeros((MAX_CELL_ROWS, SUBCELLS, 2), dtype=np.int64)
        self.spread = np.zeros((MAX_CELL_ROWS, SUBCELLS, 2), dtype=np.int64)
        self.flag = np.zeros((MAX_CELL_ROWS, SUBCELLS), dtype=np.int64)
        self.count = np.zeros((MAX_CELL_ROWS, SUBCELLS), dtype=np.int64)
        self.labels = np.zeros(MAX_ROWS, dtype=np.int64)
        self.label_counts = np.zeros(MAX_ROWS, dtype=np.int64)

    def restart(self):
        self.previous_valid = False

    def framing_error(self):
        self.previous_valid = False

    def has_previous(self, cfg):
        return self.previous_valid and self.previous_height == int(cfg["cell_rows"])

    def evaluate(self, cfg, pixels, rows_complete=None):
        cfg = check_config(cfg)
        height = CELL_ROWS * cfg["cell_rows"]
        if rows_complete is None:
            rows = height
        elif 0 <= rows_complete < height:
            rows = int(rows_complete)
        else:
            raise ValueError(f"rows_complete = {rows_complete} is outside 0 to {height - 1}")

        pixels = np.asarray(pixels)
        if pixels.ndim != 3 or pixels.shape[0] < rows or pixels.shape[1:] != (COLUMNS, 4):
            raise ValueError(f"pixels must be [rows >= {rows}, {COLUMNS}, 4], not {list(pixels.shape)}")
        pixels = pixels[:rows].astype(np.int64)
        if rows and (pixels.min() < 0 or pixels.max() > 1023):
            raise ValueError("pixel values must be 10-bit")
        has_prev = self.has_previous(cfg)

        # background
        sums, deviations, references = segment_sums(pixels, has_prev, self.mean)
        old = (self.mean, self.spread, self.flag, self.count)
        statistics, raw_moving = finalize(sums, deviations, has_prev, old, cfg)

        # cost
        if has_prev:
            moving = self.flag[:cfg["cell_rows"]].copy()
        else:
            moving = np.zeros((cfg["cell_rows"], SUBCELLS), dtype=np.int64)
        costs = bin_costs(pair_scores(pixels, moving, cfg), self.positions)

        # seam and traceback
        stored = self.labels[:rows] if has_prev else None
        metrics, survivors, best = seam_recursion(costs, cfg["seam_step"], cfg["seam_temporal"], stored)
        traced = traceback(survivors, best)
        labels, label_counts = label_hysteresis(traced, self.labels[:rows], self.label_counts[:rows],
                                                has_prev, cfg["label_hysteresis"])

        sent = [(int(label), row == 0, row == rows - 1) for row, label in enumerate(labels)]
        return FrameResult(has_prev, rows_complete is None, rows, moving, sums, deviations, references,
                           statistics, raw_moving, costs, metrics, survivors, best, traced, labels,
                           label_counts, sent)

    def commit(self, cfg, result):
        closed = len(result.statistics.flag)
        self.mean[:closed] = result.statistics.mean
        self.spread[:closed] = result.statistics.spread
        self.flag[:closed] = result.statistics.flag
        self.count[:closed] = result.statistics.count
        self.labels[:result.rows] = result.labels
        self.label_counts[:result.rows] = result.label_counts
        self.previous_valid = result.complete
        self.previous_height = int(cfg["cell_rows"]) if result.complete else 0
        self.last_cell_rows = int(cfg["cell_rows"])

    def run_frame(self, cfg, pixels, rows_complete=None):
        result = self.evaluate(cfg, pixels, rows_complete)
        self.commit(cfg, result)
        return result.sent

    def peek_frame(self, cfg, pixels, rows_complete=None):
        return self.evaluate(cfg, pixels, rows_complete).sent

    def moving_flags(self, cell_rows=None):
        rows = self.last_cell_rows if cell_rows is None else cell_rows
        return self.flag[:rows].copy()

    def statistics(self, cell_rows=None):
        rows = self.last_cell_rows if cell_rows is None else cell_rows
        return Statistics(self.mean[:rows].copy(), self.spread[:rows].copy(),
                          self.flag[:rows].copy(), self.count[:rows].copy())
