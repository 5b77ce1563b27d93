import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scu_model as model


def flat_frame(rows, luma_a, luma_b, chroma=512):
    pixels = np.zeros((rows, model.COLUMNS, 4), dtype=np.int64)
    pixels[:, :, 0] = luma_a
    pixels[:, :, 1] = chroma
    pixels[:, :, 2] = luma_b
    pixels[:, :, 3] = chroma
    return pixels


def band_frame(rows, positions, band):
    width = model.COLUMNS // positions
    pixels = flat_frame(rows, 500, 900)
    pixels[:, band * width:(band + 1) * width, 2] = 500
    return pixels


class SceneTest(unittest.TestCase):
    def test_array_matches_scalar(self):
        for seed, lane, frame in [(0, 0, 0), (255, 3, 17), (37, 1, 5)]:
            pixels = model.scene_frame(seed, lane, frame, 120)
            for row in range(0, 120, 7):
                for col in list(range(0, model.COLUMNS, 61)) + [model.COLUMNS - 1]:
                    expected = model.scene(seed, lane, frame, row, col)
                    self.assertEqual(tuple(int(value) for value in pixels[row, col]), expected)

    def test_box_matches_scalar(self):
        pixels = model.scene_frame(10, 0, 1, 72)
        for row in range(26, 72):
            for col in range(140, 360):
                self.assertEqual(tuple(int(value) for value in pixels[row, col]), model.scene(10, 0, 1, row, col))

    def test_hash_and_words(self):
        self.assertEqual(model.hash32(0), 0)
        self.assertEqual(model.hash32(1 << 32), 0)
        self.assertEqual(model.pair_words(1023, 512, 7, 1), ((512 << 10) | 1023, (1 << 10) | 7))

    def test_moving_box(self):
        # box of frame 1, lane 0, rows 29 to 68 and columns 150 to 349
        ya, ca, yb, cb = model.scene(10, 0, 1, 40, 200)
        self.assertEqual((ca, cb), (512, 512))
        self.assertEqual(ya, yb)
        self.assertGreaterEqual(ya, 969)


class SeamRecursionTest(unittest.TestCase):
    def test_ties_and_saturation(self):
        costs = [
            [5, 3, 3, 9],
            [1, 1, 1, 1],
            [0, 9, 2, 7],
            [0, 0, 0, 0],
            [65535, 65534, 10, 65533],
            [0, 0, 0, 0],
        ]
        metrics, survivors, best = model.seam_recursion(np.array(costs), step=2)

        self.assertEqual(metrics.tolist(), [
            [5, 3, 3, 9],
            [3, 1, 1, 3],
            [2, 9, 2, 9],
            [0, 2, 0, 2],
            [65535, 65535, 10, 65535],
            [65525, 2, 0, 2],
        ])
        self.assertEqual(survivors.tolist(), [
            [0, 0, 0, 0],
            [0, 0, 0, 1],
            [0, 0, 0, 0],
            [0, 1, 0, 1],
            [0, 0, 0, 0],
            [0, 2, 0, 1],
        ])
        self.assertEqual(best.tolist(), [1, 1, 0, 0, 2, 2])
        self.assertEqual(model.survivor_word(survivors[5]), 0b01001000)

    def test_zero_step(self):
        metrics, survivors, best = model.seam_recursion(np.array([[4, 0, 4], [0, 0, 0]]), step=0)
        self.assertEqual(metrics.tolist(), [[4, 0, 4], [0, 0, 0]])
        self.assertEqual(survivors.tolist(), [[0, 0, 0], [2, 0, 1]])
        self.assertEqual(best.tolist(), [1, 0])

    def test_temporal_term(self):
        metrics, survivors, best = model.seam_recursion(
            np.array([[0, 0, 0, 0], [0, 0, 5, 0]]), step=1, temporal=3, stored_labels=[2, 1])
        self.assertEqual(metrics.tolist(), [[6, 3, 0, 3], [7, 1, 8, 7]])
        self.assertEqual(survivors.tolist(), [[0, 0, 0, 0], [2, 2, 0, 1]])
        self.assertEqual(best.tolist(), [2, 1])


class TracebackTest(unittest.TestCase):
    # ends are 1 + 5e mod 6, row 10 steps left and row 66 steps right on every
    # position, and every other row goes straight
    def traced(self, rows):
        positions = 8
        survivors = np.zeros((rows, positions), dtype=np.int64)
        if rows > 10:
            survivors[10, 1:] = 1
        if rows > 66:
            survivors[66, :-1] = 2
        best = 1 + (5 * np.arange(rows)) % 6
        return model.traceback(survivors, best).tolist()

    def test_one_row(self):
        self.assertEqual(self.traced(1), [1])

    def test_two_rows(self):
        self.assertEqual(self.traced(2), [6, 6])

    def test_64_rows(self):
        self.assertEqual(self.traced(64), [3] * 10 + [4] * 54)

    def test_65_rows(self):
        self.assertEqual(self.traced(65), [2] * 10 + [3] * 55)

    def test_70_rows(self):
        self.assertEqual(self.traced(70), [2, 1, 1, 6, 5, 4, 4, 4, 4, 4] + [5] * 56 + [4] * 4)


class LabelHysteresisTest(unittest.TestCase):
    def test_sequence(self):
        stored, counts = model.label_hysteresis([5], [0], [0], False, 2)
        history = [(stored.tolist(), counts.tolist())]
        for traced, limit in [(7, 2), (7, 2), (5, 2), (7, 2), (3, 2), (4, 2), (6, 3), (6, 3), (9, 1), (2, 0)]:
            stored, counts = model.label_hysteresis([traced], stored, counts, True, limit)
            history.append((stored.tolist(), counts.tolist()))
        self.assertEqual(history, [
            ([5], [0]), ([5], [1]), ([7], [0]), ([7], [1]), ([7], [0]), ([7], [1]),
            ([4], [0]), ([4], [1]), ([4], [2]), ([9], [0]), ([2], [0]),
        ])

    def test_lowered_limit(self):
        stored, counts = model.label_hysteresis([3], [8], [2], True, 1)
        self.assertEqual((stored.tolist(), counts.tolist()), ([3], [0]))

    def test_lane_frames(self):
        lane = model.LaneModel(32)
        cfg = dict(model.DEFAULT_CONFIG, cell_rows=1)
        sent = []
        for band in [10, 10, 20, 20, 20, 5, 5]:
            labels = lane.run_frame(cfg, band_frame(36, 32, band))
            self.assertEqual(len(labels), 36)
            self.assertEqual({seam for seam, _, _ in labels}, {labels[0][0]})
            sent.append(labels[0][0])
        self.assertEqual(sent, [10, 10, 10, 20, 20, 20, 5])

        lane.restart()
        self.assertEqual(lane.run_frame(cfg, band_frame(36, 32, 30))[0][0], 30)


class BackgroundTest(unittest.TestCase):
    def test_constant(self):
        lane = model.LaneModel()
        cfg = dict(model.DEFAULT_CONFIG, cell_rows=1)

        lane.run_frame(cfg, flat_frame(36, 400, 600))
        mean, spread, flag, count = lane.statistics()
        self.assertTrue((mean[0, :, 0] == 100).all() and (mean[0, :, 1] == 150).all())
        self.assertTrue((spread == 0).all() and (flag == 0).all() and (count == 0).all())

        result = lane.evaluate(cfg, flat_frame(36, 420, 600))
        self.assertTrue((result.references[:, :, 0] == 400).all())
        self.assertTrue((result.deviations[:, :, 0] == 96 * 20).all())
        self.assertTrue((result.statistics.mean[0, :, 0] == 105).all())
        self.assertTrue((result.statistics.spread[0, :, 0] == 10).all())
        self.assertTrue(result.raw_moving.all())
        self.assertTrue((result.statistics.count == 1).all() and (result.statistics.flag == 0).all())

    def test_ramp(self):
        # view A rises by one per column inside each segment, view B by two per row
        pixels = flat_frame(36, 0, 0)
        pixels[:, :, 0] = 100 + np.arange(model.COLUMNS) % 96
        pixels[:, :, 2] = 200 + 2 * np.arange(36)[:, None]
        lane = model.LaneModel()
        cfg = dict(model.DEFAULT_CONFIG, cell_rows=1)

        first = lane.evaluate(cfg, pixels)
        lane.commit(cfg, first)
        self.assertEqual(first.references[0, 3].tolist(), [100, 200])
        self.assertEqual(first.references[1, 3].tolist(), [147, 200])
        self.assertEqual(first.references[5, 3].tolist(), [147, 208])
        self.assertEqual(first.deviations[0, 3].tolist(), [4560, 0])
        self.assertEqual(first.deviations[1, 3].tolist(), [2304, 192])
        self.assertTrue((first.statistics.mean[0] == [36, 58]).all())
        self.assertTrue((first.statistics.spread[0] == [12, 0]).all())

        # the same image against its own means raises the spread of view B
        second = lane.evaluate(cfg, pixels)
        lane.commit(cfg, second)
        self.assertTrue((second.references == [144, 232]).all())
        self.assertTrue((second.statistics.mean[0] == [36, 58]).all())
        self.assertTrue((second.statistics.spread[0] == [12, 9]).all())
        self.assertTrue(second.raw_moving.all())
        self.assertTrue((second.statistics.count == 1).all() and (second.statistics.flag == 0).all())

        third = lane.evaluate(cfg, pixels)
        self.assertFalse(third.raw_moving.any())
        self.assertTrue((third.statistics.count == 0).all())


class MovingFlagTest(unittest.TestCase):
    # the box covers sub-cell row 1, column 2 in frame 1 only, and the spread
    # is taken against the previous mean, so it stays raw-moving in frame 3
    def flag_history(self, motion_set, frames):
        lane = model.LaneModel()
        cfg = dict(model.DEFAULT_CONFIG, cell_rows=2, motion_set=motion_set)
        history = []
        for frame in range(frames):
            lane.run_frame(cfg, model.scene_frame(10, 0, frame, 72))
            history.append(int(lane.moving_flags()[1, 2]))
        return history

    def test_set_after_two(self):
        self.assertEqual(self.flag_history(2, 7), [0, 0, 1, 1, 1, 1, 0])

    def test_set_after_one(self):
        self.assertEqual(self.flag_history(1, 7), [0, 1, 1, 1, 1, 1, 0])

    def test_zero_acts_as_one(self):
        self.assertEqual(self.flag_history(0, 3), [0, 1, 1])

    def test_cost_uses_previous_frame(self):
        lane = model.LaneModel()
        cfg = dict(model.DEFAULT_CONFIG, cell_rows=2)
        for frame in range(3):
            result = lane.evaluate(cfg, model.scene_frame(10, 0, frame, 72))
            lane.commit(cfg, result)
            self.assertEqual(int(result.moving[1, 2]), 0)
        result = lane.evaluate(cfg, model.scene_frame(10, 0, 3, 72))
        self.assertEqual(int(result.moving[1, 2]), 1)


class FrameTest(unittest.TestCase):
    def setUp(self):
        self.cfg = dict(model.DEFAULT_CONFIG, cell_rows=2)
        self.pixels = [model.scene_frame(9, 1, frame, 72) for frame in range(3)]

    def test_framing(self):
        labels = model.LaneModel().run_frame(self.cfg, self.pixels[0])
        self.assertEqual(len(labels), 72)
        self.assertEqual([sof for _, sof, _ in labels], [True] + [False] * 71)
        self.assertEqual([eof for _, _, eof in labels], [False] * 71 + [True])

    def test_abandoned(self):
        lane = model.LaneModel()
        lane.run_frame(self.cfg, self.pixels[0])
        self.assertEqual(lane.run_frame(self.cfg, self.pixels[1], rows_complete=0), [])
        self.assertFalse(lane.previous_valid)

        labels = lane.run_frame(self.cfg, self.pixels[1], rows_complete=1)
        self.assertEqual(labels, [(labels[0][0], True, True)])

        lane.run_frame(self.cfg, self.pixels[1])
        labels = lane.run_frame(self.cfg, self.pixels[2], rows_complete=50)
        self.assertEqual(len(labels), 50)
        self.assertTrue(labels[-1][2])
        self.assertFalse(lane.previous_valid)

    def test_previous_frame_flag(self):
        lane = model.LaneModel()
        self.assertFalse(lane.evaluate(self.cfg, self.pixels[0]).has_prev)
        lane.run_frame(self.cfg, self.pixels[0])
        self.assertTrue(lane.evaluate(self.cfg, self.pixels[1]).has_prev)
        self.assertFalse(lane.evaluate(dict(self.cfg, cell_rows=1), self.pixels[1]).has_prev)

        lane.framing_error()
        self.assertFalse(lane.evaluate(self.cfg, self.pixels[1]).has_prev)
        lane.run_frame(self.cfg, self.pixels[0])
        lane.restart()
        self.assertFalse(lane.evaluate(self.cfg, self.pixels[1]).has_prev)

    def test_peek_keeps_state(self):
        lane = model.LaneModel()
        lane.run_frame(self.cfg, self.pixels[0])
        peeked = lane.peek_frame(self.cfg, self.pixels[1])
        self.assertEqual(lane.peek_frame(self.cfg, self.pixels[1]), peeked)
        self.assertEqual(lane.run_frame(self.cfg, self.pixels[1]), peeked)

    def test_without_previous_frame(self):
        # equal costs everywhere, so only a temporal term could move the seam
        lane = model.LaneModel()
        cfg = dict(self.cfg, seam_temporal=255)
        result = lane.evaluate(cfg, flat_frame(72, 300, 300))
        self.assertTrue((result.metrics == 0).all())
        self.assertTrue((result.labels == 0).all())


class SceneSeamTest(unittest.TestCase):
    # the views agree in the corridor, so the seam follows it until its own
    # sub-cells are flagged as moving (frame 3 on with the defaults)
    def test_labels_follow_corridor(self):
        rows = 144
        for seed, lane_number in [(3, 1), (200, 2)]:
            for positions in (32, 48, 64):
                for motion in (64, 255):
                    with self.subTest(seed=seed, positions=positions, weight_motion=motion):
                        lane = model.LaneModel(positions)
                        cfg = dict(model.DEFAULT_CONFIG, cell_rows=4, weight_motion=motion)
                        width = model.COLUMNS // positions
                        means = []
                        for frame in range(3):
                            result = lane.evaluate(cfg, model.scene_frame(seed, lane_number, frame, rows))
                            lane.commit(cfg, result)
                            row = np.arange(rows)
                            centre = 200 + ((3 * row + 150 * lane_number + 37 * seed + 40 * frame) % 1100)
                            inside = np.abs(result.traced * width + width // 2 - centre) < 64
                            self.assertGreater(inside.mean(), 0.85)
                            self.assertGreaterEqual(len(set(result.labels.tolist())), 8)
                            means.append(result.labels.mean())
                            self.assertEqual(result.raw_moving.any(), frame > 0)
                        self.assertGreater(means[2], means[0])
                        self.assertGreater(lane.moving_flags().sum(), 0)


class LiteralLane:
    # pair by pair and row by row with plain loops, to hold the array version
    # of the model to it
    def __init__(self, positions):
        self.positions = positions
        self.valid = False
        self.height = 0
        self.stats = {(j, i): {"mean": [0, 0], "spread": [0, 0], "flag": 0, "count": 0}
                      for j in range(model.MAX_CELL_ROWS) for i in range(16)}
        self.stored = [0] * model.MAX_ROWS
        self.counts = [0] * model.MAX_ROWS

    def frame(self, cfg, pixels, rows):
        has_prev = self.valid and self.height == cfg["cell_rows"]
        positions = self.positions
        width = model.COLUMNS // positions
        flags = {key: value["flag"] for key, value in self.stats.items()}
        pixels = pixels.tolist()

        # background
        running = {}
        above = {}
        for y in range(rows):
            j = y // 36
            for i in range(16):
                for view, index in ((0, 0), (1, 2)):
                    if has_prev:
                        reference = 4 * self.stats[(j, i)]["mean"][view]
                    elif y % 36 == 0:
                        reference = pixels[y][96 * i][index]
                    else:
                        reference = 683 * above[(i, view)] // 65536
                    total = 0
                    deviation = 0
                    for c in range(96 * i, 96 * i + 96):
                        total += pixels[y][c][index]
                        deviation += abs(pixels[y][c][index] - reference)
                    above[(i, view)] = total
                    if y % 36 == 0:
                        running[(i, view)] = [0, 0]
                    running[(i, view)][0] += total
                    running[(i, view)][1] += deviation
                if y % 36 == 35:
                    self.close(j, i, running, has_prev, cfg)

        # cost
        costs = []
        for y in range(rows):
            row_costs = [0] * positions
            moving = 0
            for c in range(model.COLUMNS):
                ya, ca, yb, cb = pixels[y][c]
                difference = abs(ya - yb) + abs(ca - cb) // 2
                if c == 0:
                    edge = 0
                else:
                    edge = (abs(ya - pixels[y][c - 1][0]) + abs(yb - pixels[y][c - 1][2])) // 2
                base = min(255, (cfg["weight_difference"] * difference + cfg["weight_edge"] * edge) // 64)
                if has_prev:
                    moving = flags[(y // 36, c // 96)]
                row_costs[c // width] += base + (cfg["weight_motion"] if moving else 0)
            costs.append(row_costs)

        # seam
        previous = [0] * positions
        survivors = []
        best_ends = []
        metrics = []
        for y in range(rows):
            row_metrics = []
            row_survivors = []
            for p in range(positions):
                best, survivor = previous[p], 0
                if p > 0 and previous[p - 1] + cfg["seam_step"] < best:
                    best, survivor = previous[p - 1] + cfg["seam_step"], 1
                if p < positions - 1 and previous[p + 1] + cfg["seam_step"] < best:
                    best, survivor = previous[p + 1] + cfg["seam_step"], 2
                temporal = cfg["seam_temporal"] * abs(p - self.stored[y]) if has_prev else 0
                row_metrics.append(min(65535, costs[y][p] + temporal + best))
                row_survivors.append(survivor)
            low = min(row_metrics)
            best_ends.append(row_metrics.index(low))
            previous = [metric - low for metric in row_metrics]
            metrics.append(row_metrics)
            survivors.append(row_survivors)

        # traceback and label hysteresis
        sent = []
        limit = max(1, cfg["label_hysteresis"])
        for r in range(rows):
            end = min(r + 64, rows - 1)
            position = best_ends[end]
            for q in range(end, r, -1):
                position += {0: 0, 1: -1, 2: 1}[survivors[q][position]]
            if not has_prev:
                self.stored[r], self.counts[r] = position, 0
            elif position == self.stored[r]:
                self.counts[r] = 0
            else:
                self.counts[r] += 1
                if self.counts[r] >= limit:
                    self.stored[r], self.counts[r] = position, 0
            sent.append((self.stored[r], r == 0, r == rows - 1))

        self.valid = rows == 36 * cfg["cell_rows"]
        self.height = cfg["cell_rows"]
        return sent, costs, metrics, survivors, best_ends

    def close(self, j, i, running, has_prev, cfg):
        entry = self.stats[(j, i)]
        mean = [1214 * running[(i, view)][0] // 2 ** 24 for view in (0, 1)]
        spread = [min(63, 1214 * running[(i, view)][1] // 2 ** 23) for view in (0, 1)]
        if has_prev:
            raw = any(abs(mean[view] - entry["mean"][view]) > cfg["mean_threshold"]
                      or abs(spread[view] - entry["spread"][view]) > cfg["spread_threshold"]
                      for view in (0, 1))
            if raw == entry["flag"]:
                entry["count"] = 0
            else:
                entry["count"] += 1
                limit = cfg["motion_clear"] if entry["flag"] else cfg["motion_set"]
                if entry["count"] >= max(1, limit):
                    entry["flag"] = int(raw)
                    entry["count"] = 0
        else:
            entry["flag"] = 0
            entry["count"] = 0
        entry["mean"] = mean
        entry["spread"] = spread


class LiteralModelTest(unittest.TestCase):
    def test_against_literal(self):
        generator = np.random.default_rng(5)
        coverage = []
        for positions in (32, 48, 64):
            lane = model.LaneModel(positions)
            literal = LiteralLane(positions)
            heights = [2, 2, 2, 2, 2, 2, 1, 1, 2, 2]
            for frame, cell_rows in enumerate(heights):
                cfg = {name: int(generator.integers(low, high + 1))
                       for name, (low, high) in model.CONFIG_RANGES.items()}
                cfg.update(cell_rows=cell_rows, mean_threshold=int(generator.integers(0, 6)),
                           spread_threshold=int(generator.integers(0, 4)), motion_set=int(generator.integers(0, 3)),
                           motion_clear=int(generator.integers(0, 3)), label_hysteresis=int(generator.integers(0, 4)))
                rows = 36 * cell_rows
                pixels = model.scene_frame(positions, frame % 4, frame, rows)
                if frame == 2:
                    pixels[:, 700:900] = generator.integers(0, 1024, (rows, 200, 4))
                complete = 41 if frame == 5 else None
                with self.subTest(positions=positions, frame=frame):
                    result = lane.evaluate(cfg, pixels, complete)
                    lane.commit(cfg, result)
                    sent, costs, metrics, survivors, best = literal.frame(
                        cfg, pixels, rows if complete is None else complete)
                    self.assertEqual(result.bin_costs.tolist(), costs)
                    self.assertEqual(result.metrics.tolist(), metrics)
                    self.assertEqual(result.survivors.tolist(), survivors)
                    self.assertEqual(result.best.tolist(), best)
                    self.assertEqual(result.sent, sent)
                    coverage.append((result.has_prev, result.moving.any(), result.label_counts.any()))
                    statistics = lane.statistics(model.MAX_CELL_ROWS)
                    for (j, i), entry in literal.stats.items():
                        self.assertEqual(statistics.mean[j, i].tolist(), entry["mean"])
                        self.assertEqual(statistics.spread[j, i].tolist(), entry["spread"])
                        self.assertEqual((int(statistics.flag[j, i]), int(statistics.count[j, i])),
                                         (entry["flag"], entry["count"]))

        self.assertTrue(all(map(any, zip(*coverage))))


if __name__ == "__main__":
    unittest.main()
