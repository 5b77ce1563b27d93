#!/usr/bin/env python3
"""Expected results of the testbench runs, one $readmemh file per run, from the lane model."""

import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.append(str(ROOT / "model"))

import scu_model as model  # noqa: E402

LANES = 4
ROWS_PER_CELL_ROW = 36
ROW_TIME = 1536
# SEAM_POSITIONS of the design, the default of the top module
POSITIONS = 32
FORMAT_VERSION = 1
HEADER_WORDS = 16

ROOT_PARENT = 0xFFFFFFFF
ANY_PARENT = 0xFFFFFFFE

TRUNCATED = 1
EVENT = 2
CHOICE = 4
CHOICE_NEW = 8

NO_ERROR = 0
EOL_EARLY = 1
EOL_MISSING = 2
SOF_INSIDE = 3
# error row chosen by held_flush
HELD_ROW = -1


def config(cell_rows, **fields):
    cfg = dict(model.DEFAULT_CONFIG)
    cfg["cell_rows"] = cell_rows
    cfg.update(fields)
    return model.check_config(cfg)


def random_config(rng, cell_rows, lively=False):
    cfg = {
        "cell_rows": cell_rows,
        "weight_difference": rng.randrange(4, 80),
        "weight_edge": rng.randrange(0, 40),
        "weight_motion": rng.choice([0, rng.randrange(1, 255), 255]),
        "seam_step": rng.randrange(0, 160),
        "seam_temporal": rng.randrange(0, 24),
        "mean_threshold": rng.randrange(0, 10),
        "spread_threshold": rng.randrange(0, 8),
        "motion_set": rng.randrange(0, 8),
        "motion_clear": rng.randrange(0, 8),
        "label_hysteresis": rng.randrange(0, 8),
    }
    if lively:
        # small counts and thresholds so that moving flags and stored labels change often
        cfg["mean_threshold"] = rng.randrange(0, 4)
        cfg["spread_threshold"] = rng.randrange(0, 4)
        cfg["motion_set"] = rng.randrange(0, 3)
        cfg["motion_clear"] = rng.randrange(0, 3)
        cfg["label_hysteresis"] = rng.randrange(0, 3)
        cfg["weight_motion"] = rng.randrange(64, 256)
    return model.check_config(cfg)


def contrast_config(rng, cell_rows, low):
    # thresholds and counts swing between low and high values from one frame to the next, so
    # that finishing a frame with the next frame's values changes the labels that follow
    cfg = random_config(rng, cell_rows, lively=True)
    cfg["mean_threshold"] = rng.randrange(0, 2) if low else rng.randrange(12, 60)
    cfg["spread_threshold"] = rng.randrange(0, 2) if low else rng.randrange(6, 40)
    cfg["motion_set"] = rng.randrange(0, 2) if low else rng.randrange(2, 4)
    cfg["motion_clear"] = rng.randrange(2, 4) if low else rng.randrange(0, 2)
    cfg["label_hysteresis"] = rng.randrange(0, 2) if low else rng.randrange(2, 5)
    return model.check_config(cfg)


FRAME_END_FIELDS = ["mean_threshold", "spread_threshold", "motion_set", "motion_clear", "label_hysteresis",
                    "seam_step", "seam_temporal"]


def frame_end_sensitivity(case, lanes_frames):
    # frames whose labels change if the frame's end took the next frame's value of a field
    counts = {field: 0 for field in FRAME_END_FIELDS}
    for lane, indices in enumerate(lanes_frames):
        lane_model = model.LaneModel(POSITIONS)
        for frame in range(len(indices) - 1):
            follow = range(frame, min(frame + 3, len(indices)))
            truth = copy.deepcopy(lane_model)
            expected = [truth.run_frame(case.configs[indices[f]], case.pixels(lane, f, 36)) for f in follow]
            for field in FRAME_END_FIELDS:
                mixed = dict(case.configs[indices[frame]])
                mixed[field] = case.configs[indices[frame + 1]][field]
                if mixed == case.configs[indices[frame]]:
                    continue
                other = copy.deepcopy(lane_model)
                seen = [other.run_frame(mixed if f == frame else case.configs[indices[f]], case.pixels(lane, f, 36))
                        for f in follow]
                if seen != expected:
                    counts[field] += 1
            lane_model.run_frame(case.configs[indices[frame]], case.pixels(lane, frame, 36))
    summary = ", ".join(f"{field} {count}" for field, count in counts.items())
    print(f"  {case.name}: frames sensitive to a late configuration switch: {summary}", file=sys.stderr)


def stale_start_sensitivity(case, indices, subcells):
    # frames whose labels change if the next frame read these sub-cells before their finalization
    hits = 0
    for lane in range(LANES):
        lane_model = model.LaneModel(POSITIONS)
        for frame in range(len(indices) - 1):
            follow = range(frame, min(frame + 3, len(indices)))
            pixels = [case.pixels(lane, f, 36) for f in follow]
            old = copy.deepcopy(lane_model)
            truth = copy.deepcopy(lane_model)
            expected = [truth.run_frame(case.configs[indices[f]], pixels[f - frame]) for f in follow]
            other = copy.deepcopy(lane_model)
            seen = [other.run_frame(case.configs[indices[frame]], pixels[0])]
            for array, before in ((other.mean, old.mean), (other.spread, old.spread), (other.flag, old.flag),
                                  (other.count, old.count)):
                array[0][subcells] = before[0][subcells]
            seen += [other.run_frame(case.configs[indices[f]], pixels[f - frame]) for f in follow if f > frame]
            if seen != expected:
                hits += 1
            lane_model.run_frame(case.configs[indices[frame]], pixels[0])
    print(f"  {case.name}: frames sensitive to stale sub-cells {subcells} at the next sof: {hits}", file=sys.stderr)


def register_words(cfg):
    return [
        cfg["cell_rows"],
        cfg["weight_difference"] | cfg["weight_edge"] << 8 | cfg["weight_motion"] << 16,
        cfg["seam_step"] | cfg["seam_temporal"] << 8,
        cfg["mean_threshold"] | cfg["spread_threshold"] << 8,
        cfg["motion_set"] | cfg["motion_clear"] << 4 | cfg["label_hysteresis"] << 8,
    ]


def run_frame(lane_model, cfg, pixels, rows=None, peek=False):
    # a frame abandoned before its first row ends leaves nothing but a cleared previous-frame flag
    if rows == 0:
        if not peek:
            lane_model.framing_error()
        return []
    if peek:
        return lane_model.peek_frame(cfg, pixels, rows)
    return lane_model.run_frame(cfg, pixels, rows)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.configs = []
        self.params = []
        self.plans = [[] for _ in range(LANES)]
        self.nodes = [[] for _ in range(LANES)]
        self.scenes = {}

    def config(self, cfg):
        self.configs.append(cfg)
        return len(self.configs) - 1

    def plan(self, lane, cfg_index, error=NO_ERROR, error_row=0, error_col=0, stray=0, wait=False):
        rows = self.configs[cfg_index]["cell_rows"] * ROWS_PER_CELL_ROW
        self.plans[lane].append([rows, error, error_row, error_col, stray, int(wait), cfg_index, 0])
        return len(self.plans[lane]) - 1

    def pixels(self, lane, frame, rows):
        key = (lane, frame)
        if key not in self.scenes or self.scenes[key].shape[0] < rows:
            self.scenes[key] = model.scene_frame(self.seed, lane, frame, rows)
        return self.scenes[key]

    def node(self, lane, frame, parent, cfg_index, rows, flags, labels):
        self.nodes[lane].append((frame, parent, cfg_index, rows, flags, labels))
        return len(self.nodes[lane]) - 1

    def words(self):
        body = []
        header = [0] * HEADER_WORDS
        header[0] = FORMAT_VERSION
        header[1] = self.seed

        header[2] = len(self.configs)
        header[3] = HEADER_WORDS + len(body)
        for cfg in self.configs:
            body += register_words(cfg)

        header[4] = len(self.params)
        header[5] = HEADER_WORDS + len(body)
        body += self.params

        for lane in range(LANES):
            header[6 + lane] = HEADER_WORDS + len(body)
            body.append(len(self.plans[lane]))
            for entry in self.plans[lane]:
                body += entry

        for lane in range(LANES):
            header[10 + lane] = HEADER_WORDS + len(body)
            body.append(len(self.nodes[lane]))
            for frame, parent, cfg_index, rows, flags, labels in self.nodes[lane]:
                body += [frame, parent, cfg_index, rows, flags, len(labels)]
                body += [seam | sof << 6 | eof << 7 for seam, sof, eof in labels]

        words = header + body
        words[14] = len(words)
        return words

    def write(self, directory):
        path = directory / f"{self.name}.hex"
        lines = [
            "// generated by tests/cases/gen_cases.py from model/scu_model.py, do not edit",
            f"// run {self.name}, scene seed {self.seed}",
        ]
        lines += [f"{word & 0xFFFFFFFF:08x}" for word in self.words()]
        path.write_text("\n".join(lines) + "\n")
        return path


class Head:
    def __init__(self, node, lane_model, parent_frame_any=False):
        self.node = node
        self.lane_model = lane_model
        self.any = parent_frame_any


class Tree:
    # expected frames of one lane, with one head per outcome still open

    def __init__(self, case, lane):
        self.case = case
        self.lane = lane
        self.heads = [Head(ROOT_PARENT, model.LaneModel(POSITIONS))]

    def parent_of(self, head):
        return ANY_PARENT if head.any else head.node

    def frame_pixels(self, frame, cfg_index):
        rows = self.case.configs[cfg_index]["cell_rows"] * ROWS_PER_CELL_ROW
        return self.case.pixels(self.lane, frame, rows)

    def frame(self, frame, cfg_index, flags=0, rows=None):
        cfg = self.case.configs[cfg_index]
        pixels = self.frame_pixels(frame, cfg_index)
        for head in self.heads:
            labels = run_frame(head.lane_model, cfg, pixels, rows)
            done = len(labels) if rows is not None else cfg["cell_rows"] * ROWS_PER_CELL_ROW
            head.node = self.case.node(self.lane, frame, self.parent_of(head), cfg_index, done, flags, labels)
            head.any = False

    def error(self):
        for head in self.heads:
            head.lane_model.framing_error()

    def choice(self, frame, old_index, new_index, boundary):
        heads = []
        for head in self.heads:
            for index, flags in ((old_index, CHOICE), (new_index, CHOICE | CHOICE_NEW)):
                branch = copy.deepcopy(head.lane_model)
                labels = branch.run_frame(self.case.configs[index], self.frame_pixels(frame, index))
                rows = len(labels)
                node = self.case.node(self.lane, frame, self.parent_of(head), index, rows,
                                      flags | boundary << 8, labels)
                heads.append(Head(node, branch))
        self.heads = heads

    def outcomes_differ(self, frame, old_index, new_index):
        for head in self.heads:
            old = head.lane_model.peek_frame(self.case.configs[old_index], self.frame_pixels(frame, old_index))
            new = head.lane_model.peek_frame(self.case.configs[new_index], self.frame_pixels(frame, new_index))
            if old == new:
                return False
        return True

    def event(self, frame, cfg_index):
        # disable or fabric reset at an unknown row, followed by a lane restart
        cfg = self.case.configs[cfg_index]
        height = cfg["cell_rows"] * ROWS_PER_CELL_ROW
        pixels = self.frame_pixels(frame, cfg_index)
        for head in self.heads:
            for rows in range(height + 1):
                complete = None if rows == height else rows
                labels = run_frame(head.lane_model, cfg, pixels, complete, peek=True)
                self.case.node(self.lane, frame, self.parent_of(head), cfg_index, rows, EVENT, labels)
        self.restart()

    def restart(self):
        lane_model = self.heads[0].lane_model
        lane_model.restart()
        self.heads = [Head(None, lane_model, parent_frame_any=True)]


def draw_distinct(case, trees, frame, old_index, draw):
    for _ in range(200):
        candidate = case.config(draw())
        if all(tree.outcomes_differ(frame, old_index, candidate) for tree in trees):
            return candidate
        case.configs.pop()
    raise RuntimeError(f"{case.name}: no configuration changes the labels of frame {frame}")


def frame_rows(case, cfg_index):
    return case.configs[cfg_index]["cell_rows"] * ROWS_PER_CELL_ROW


def stall_plan(entries):
    # lane, frame, row, labels sent (-1 to start at the row instead), cycles of label_ready low
    params = [len(entries)]
    for entry in entries:
        params += list(entry)
    return params


def chain(case, lane, cfg_indices, wait=False):
    tree = Tree(case, lane)
    for frame, index in enumerate(cfg_indices):
        case.plan(lane, index, wait=wait)
        tree.frame(frame, index)
    return tree


# runs

def workload():
    case = Case("workload", 1)
    base = case.config(config(2))
    for lane in range(LANES):
        chain(case, lane, [base, base])
    return case


def commit_frames(scene_seed=25, draw_seed=7):
    rng = random.Random(draw_seed)
    case = Case("commit_frames", scene_seed)
    frames = 7
    indices = [case.config(contrast_config(rng, 1, True))]
    trees = [Tree(case, lane) for lane in range(LANES)]
    for lane in range(LANES):
        case.plan(lane, indices[0], wait=True)
        trees[lane].frame(0, indices[0])

    # each frame must come out differently under the next configuration
    for frame in range(1, frames):
        candidate = draw_distinct(case, trees, frame, indices[-1], lambda: contrast_config(rng, 1, frame % 2 == 0))
        indices.append(candidate)
        for lane in range(LANES):
            case.plan(lane, candidate, wait=True)
            trees[lane].frame(frame, candidate)

    case.params = [frames]
    for frame in range(frames - 1):
        case.params += [rng.randrange(0, 34), rng.randrange(0, 1536)]
    if __name__ == "__main__":
        frame_end_sensitivity(case, [indices] * LANES)
        stale_start_sensitivity(case, indices, [0])
        stale_start_sensitivity(case, indices, [0, 1, 2, 3])
    return case


def stalls():
    rng = random.Random(3)
    case = Case("stalls", 5)
    tall = case.config(random_config(rng, 3))
    short = case.config(random_config(rng, 2))
    for lane in range(LANES):
        chain(case, lane, [tall, short, short], wait=True)

    # ready low from row 64 for the given row times, per lane and frame
    lengths = [[48, 12, 12], [40, 0, 0], [60, 0, 0], [0, 0, 0]]
    case.params = [64, 30] + [length for lane in lengths for length in lane]
    return case


def held_flush(case, lane_model, lane, frame, cfg_index):
    # Labels of a complete frame sent before the blender stops, and the row at which the
    # next frame breaks. The rows traced at the break should differ from the labels still
    # waiting in the end-of-frame buffer, where a premature trace would write them.
    cfg = case.configs[cfg_index]
    height = frame_rows(case, cfg_index)
    first = height - min(height, 64)
    other = copy.deepcopy(lane_model)
    held = other.evaluate(cfg, case.pixels(lane, frame, height))
    other.commit(cfg, held)
    best = None
    for sent in range(first + 4, first + 40, 4):
        rows = sent + 3
        broken = other.evaluate(cfg, case.pixels(lane, frame + 1, height), rows)
        differ = sum(held.traced[first + i] != broken.traced[i] for i in range(sent - first - 3, rows))
        if best is None or differ > best[0]:
            best = (differ, sent, rows)
    return best[1], best[2]


def framing():
    rng = random.Random(4)
    case = Case("framing", 9)
    base = case.config(random_config(rng, 2))
    # lanes 1 and 3 end with a frame broken while the previous frame's flush is held by
    # the blender; lanes 0 and 2 end with a sof pair that carries eol just after a frame
    plans = [
        [(NO_ERROR, 0, 0, 0), (EOL_EARLY, 70, 800, 0), (NO_ERROR, 0, 0, 0), (EOL_EARLY, 0, 0, 0)],
        [(EOL_MISSING, 0, 1535, 0), (NO_ERROR, 0, 0, 0), (SOF_INSIDE, 5, 300, 0), (NO_ERROR, 0, 0, 0),
         (EOL_EARLY, HELD_ROW, 100, 0)],
        [(NO_ERROR, 0, 0, 40), (EOL_MISSING, 71, 1535, 0), (NO_ERROR, 0, 0, 0), (EOL_EARLY, 0, 0, 0)],
        [(EOL_EARLY, 1, 0, 0), (NO_ERROR, 0, 0, 0), (SOF_INSIDE, 40, 0, 0), (NO_ERROR, 0, 0, 1),
         (EOL_EARLY, HELD_ROW, 100, 0)],
    ]
    entries = []
    for lane, frames in enumerate(plans):
        tree = Tree(case, lane)
        labels = 0
        for frame, (error, row, col, stray) in enumerate(frames):
            if frame + 1 < len(frames) and frames[frame + 1][1] == HELD_ROW:
                sent, broken_row = held_flush(case, tree.heads[0].lane_model, lane, frame, base)
                entries.append((lane, 0, 0, labels + sent, (broken_row + 12) * ROW_TIME))
            if row == HELD_ROW:
                row = broken_row
            case.plan(lane, base, error, row, col, stray)
            if error == NO_ERROR:
                tree.frame(frame, base)
                labels += frame_rows(case, base)
            else:
                tree.frame(frame, base, rows=row)
                tree.error()
                labels += row
            if stray:
                tree.error()
    case.params = stall_plan(entries)
    return case


def enable():
    rng = random.Random(5)
    case = Case("enable", 17)
    first = case.config(random_config(rng, 1))
    second = case.config(random_config(rng, 1))

    # lane 0 is disabled in frame 1, lanes 1 to 3 in frame 3
    tree = Tree(case, 0)
    for frame, index, wait in [(0, first, False), (1, first, False)]:
        case.plan(0, index, wait=wait)
    tree.frame(0, first)
    tree.event(1, first)
    for frame in (2, 3, 4):
        case.plan(0, second, wait=frame == 2)
        tree.frame(frame, second)
    tree.restart()
    case.plan(0, second, wait=True)
    tree.frame(5, second)

    for lane in (1, 2, 3):
        tree = Tree(case, lane)
        for frame, index in [(0, first), (1, first), (2, second)]:
            case.plan(lane, index)
            tree.frame(frame, index)
        case.plan(lane, second, wait=lane == 1)
        tree.event(3, second)
        case.plan(lane, second, wait=True)
        tree.frame(4, second)
        tree.restart()
        case.plan(lane, second, wait=True)
        tree.frame(5, second)

    # lane 0 disable row and column, lane 1 sof offset in clk cycles, lane 3 ready and disable rows
    case.params = [10, 700, 3, 25, 28, 500]
    return case


def core_reset():
    rng = random.Random(6)
    case = Case("core_reset", 23)
    events = 3
    indices = [case.config(random_config(rng, 1)) for _ in range(events + 1)]
    trap = case.config(random_config(rng, 1))

    trees = [Tree(case, lane) for lane in range(LANES)]
    for lane in range(LANES):
        case.plan(lane, indices[0], wait=True)
        trees[lane].frame(0, indices[0])
        for event in range(events):
            cut = 3 * event + 1
            for frame in (cut, cut + 1):
                case.plan(lane, indices[event])
                trees[lane].frame(frame, indices[event], flags=TRUNCATED)
            trees[lane].restart()
            case.plan(lane, indices[event + 1])
            trees[lane].frame(cut + 2, indices[event + 1])
        case.plan(lane, indices[events])
        trees[lane].frame(3 * events + 1, indices[events])

    # hclk cycles from the commit to the reset, 255 for an early commit followed by uncommitted writes
    phases = [1, 255, 4]
    case.params = [events, trap] + phases
    return case


def fabric_reset():
    rng = random.Random(7)
    case = Case("fabric_reset", 31)
    indices = [case.config(random_config(rng, 1)) for _ in range(4)]
    for lane in range(LANES):
        tree = Tree(case, lane)
        case.plan(lane, indices[0], wait=True)
        tree.frame(0, indices[0])
        case.plan(lane, indices[0])
        tree.event(1, indices[0])
        case.plan(lane, indices[1], wait=True)
        tree.frame(2, indices[1])
        case.plan(lane, indices[1])
        tree.event(3, indices[1])
        case.plan(lane, indices[2], wait=True)
        tree.frame(4, indices[2], flags=TRUNCATED)
        case.plan(lane, indices[2])
        tree.frame(5, indices[2], flags=TRUNCATED)
        tree.restart()
        case.plan(lane, indices[3], wait=True)
        tree.frame(6, indices[3])
        case.plan(lane, indices[3])
        tree.frame(7, indices[3])

    # hclk cycles from a commit to the first fabric reset, dummy slave wait states
    case.params = [2, 8]
    return case


def commit():
    rng = random.Random(8)
    case = Case("commit", 41)
    boundaries = 3
    indices = [case.config(random_config(rng, 1))]
    trees = [Tree(case, lane) for lane in range(LANES)]
    for lane in range(LANES):
        case.plan(lane, indices[0])
        trees[lane].frame(0, indices[0])

    for boundary in range(1, boundaries + 1):
        candidate = draw_distinct(case, trees, boundary, indices[-1], lambda: random_config(rng, 1))
        for lane in range(LANES):
            case.plan(lane, candidate, wait=True)
            trees[lane].choice(boundary, indices[-1], candidate, boundary)
        indices.append(candidate)

    last = indices[-1]
    for lane in range(LANES):
        case.plan(lane, last)
        trees[lane].frame(boundaries + 1, last)

    # two commits in a row, the second changing two registers
    # a label hysteresis of 1 and a weak temporal term let the second commit's weights show
    # in the labels at once
    first = random_config(rng, 1)
    first["label_hysteresis"] = 1
    first["seam_temporal"] = rng.randrange(0, 4)
    first_index = case.config(first)

    def changed():
        second = dict(case.configs[first_index])
        second["weight_difference"] = rng.randrange(4, 80)
        second["weight_edge"] = rng.randrange(0, 40)
        second["weight_motion"] = rng.randrange(0, 256)
        second["seam_step"] = rng.randrange(0, 160)
        second["seam_temporal"] = rng.randrange(0, 24)
        return second

    second_index = draw_distinct(case, trees, boundaries + 2, first_index, changed)

    for lane in range(LANES):
        for frame in (boundaries + 2, boundaries + 3):
            case.plan(lane, second_index)
            trees[lane].frame(frame, second_index)

    # sof offsets in clk cycles after the commit, per boundary and lane
    offsets = [3 * lane + boundary - 1 for boundary in range(1, boundaries + 1) for lane in range(LANES)]
    case.params = [boundaries, 10, first_index, second_index] + offsets
    return case


def registers():
    rng = random.Random(9)
    case = Case("registers", 47)
    base = case.config(random_config(rng, 1))
    trees = [Tree(case, lane) for lane in range(LANES)]
    trap = draw_distinct(case, trees, 0, base, lambda: random_config(rng, 1))
    for lane in range(LANES):
        case.plan(lane, base, wait=True)
        trees[lane].frame(0, base)
    case.params = [trap]
    return case


def previous_frame():
    rng = random.Random(10)
    case = Case("previous_frame", 53)
    short = case.config(random_config(rng, 1, lively=True))
    # After the reset, flags follow every frame's comparison and labels follow every trace,
    # so any error in a mean, a spread or a stored label shows in the next frame's labels.
    # Frames of nine sub-cell rows reach statistics words 16 and above.
    exact = dict(case.configs[short])
    exact.update(cell_rows=9, mean_threshold=0, spread_threshold=0, motion_set=1, motion_clear=1,
                 label_hysteresis=1, weight_motion=255, seam_temporal=0)
    exact = case.config(exact)
    trees = []
    for lane in range(LANES):
        tree = chain(case, lane, [short] * 8)
        tree.restart()
        for frame in (8, 9, 10):
            case.plan(lane, exact, wait=frame == 8)
            tree.frame(frame, exact)
        case.plan(lane, short, wait=True)
        tree.frame(11, short)
        trees.append(tree)
    return case


# long regression, outside the testbench's time budget

def long_workload():
    case = Case("long_workload", 61)
    base = case.config(config(120))
    for lane in range(LANES):
        chain(case, lane, [base, base])
    return case


def long_label_wait():
    rng = random.Random(11)
    case = Case("long_label_wait", 59)
    groups = [case.config(random_config(rng, cell_rows)) for cell_rows in (1, 2, 7)]
    indices = [index for index in groups for _ in range(3)]
    for lane in range(LANES):
        chain(case, lane, indices, wait=True)

    # lanes 0 and 1 stall from row 64 for H - 60 row times, or from row H - 4 for
    # 12 row times in frames of 36 rows, which have no row 64
    entries = []
    for frame, index in enumerate(indices):
        height = frame_rows(case, index)
        row, length = (64, height - 60) if height > 64 else (height - 4, 12)
        for lane in (0, 1):
            entries.append((lane, frame, row, -1, length * ROW_TIME))
    case.params = stall_plan(entries)
    return case


def long_stall():
    case = Case("long_stall", 67)
    # flags and stored labels follow every frame, so the third frame's labels show the
    # statistics of every sub-cell row of the second
    lively = case.config(config(120, mean_threshold=2, spread_threshold=2, motion_set=1, motion_clear=1,
                                label_hysteresis=1, weight_motion=160, seam_temporal=2))
    for lane in range(LANES):
        chain(case, lane, [lively] * 3)
    entries = [(0, 0, 2000, -1, 40), (1, 0, 2000, -1, 300), (2, 1, 1000, -1, 40), (2, 2, 3000, -1, 300)]
    case.params = stall_plan([(lane, frame, row, labels, length * ROW_TIME)
                              for lane, frame, row, labels, length in entries])
    if __name__ == "__main__":
        high_rows_sensitivity(case, lively)
    return case


def high_rows_sensitivity(case, index):
    # lanes whose last frame changes if the statistics of sub-cell rows 8 and above
    # were those of the sub-cell row eight below
    cfg = case.configs[index]
    hits = 0
    for lane in range(LANES):
        truth = model.LaneModel(POSITIONS)
        for frame in range(2):
            truth.run_frame(cfg, case.pixels(lane, frame, 4320))
        other = copy.deepcopy(truth)
        for array in (other.mean, other.spread, other.flag, other.count):
            array[8:] = array[:-8].copy()
        pixels = case.pixels(lane, 2, 4320)
        if truth.peek_frame(cfg, pixels) != other.peek_frame(cfg, pixels):
            hits += 1
    print(f"  {case.name}: lanes whose third frame shows the statistics of sub-cell rows 8 to 119: {hits} of {LANES}",
          file=sys.stderr)


def long_framing():
    rng = random.Random(12)
    case = Case("long_framing", 71)
    base = case.config(random_config(rng, 120))
    errors = [(EOL_EARLY, 2000, 800), (EOL_MISSING, 2000, 1535), (SOF_INSIDE, 2000, 300), (EOL_EARLY, 2000, 0)]
    for lane, (error, row, col) in enumerate(errors):
        tree = Tree(case, lane)
        case.plan(lane, base, error, row, col)
        tree.frame(0, base, rows=row)
        tree.error()
        case.plan(lane, base)
        tree.frame(1, base)
    case.params = stall_plan([])
    return case


def report_motion(case, trees):
    for tree in trees:
        flags = tree.heads[0].lane_model.moving_flags(1)
        print(f"  {case.name} lane {tree.lane}: moving sub-cells after the last frame {int(flags.sum())},"
              f" sub-cell 0 {int(flags[0][0])}", file=sys.stderr)


RUNS = {
    "workload": workload,
    "commit_frames": commit_frames,
    "stalls": stalls,
    "framing": framing,
    "enable": enable,
    "core_reset": core_reset,
    "fabric_reset": fabric_reset,
    "commit": commit,
    "registers": registers,
    "previous_frame": previous_frame,
    "long_workload": long_workload,
    "long_label_wait": long_label_wait,
    "long_stall": long_stall,
    "long_framing": long_framing,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", choices=sorted(RUNS), default=None)
    args = parser.parse_args()
    directory = Path(__file__).resolve().parent
    for name in args.only or RUNS:
        case = RUNS[name]()
        path = case.write(directory)
        nodes = sum(len(nodes) for nodes in case.nodes)
        print(f"{path.relative_to(ROOT)}: {len(case.words())} words, {nodes} expected frames")


if __name__ == "__main__":
    main()
