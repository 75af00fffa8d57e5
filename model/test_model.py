import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import shiojiri_me_model as model  # noqa: E402

TABLE = [
    [(0, 0), (0, -1), (-1, 0), (1, 0), (0, 1)],
    [(-1, -1), (1, -1), (-1, 1), (1, 1)],
    [(-2, 0), (2, 0)],
    [(-2, -1), (2, -1), (-2, 1), (2, 1)],
]


def hevc_mvd_length(quarter_pel):
    # prefix flags, first-order Exp-Golomb remainder and sign, bin by bin
    magnitude = abs(quarter_pel)
    length = 1
    if magnitude == 0:
        return length
    length += 1
    if magnitude > 1:
        remainder = magnitude - 2
        k = 1
        while remainder >= (1 << k):
            length += 1
            remainder -= 1 << k
            k += 1
        length += 1 + k
    return length + 1


def smooth_picture(seed, height, width):
    rng = np.random.default_rng(seed)
    field = rng.random((height + 16, width + 16))
    kernel = np.ones(9) / 9
    for _ in range(3):
        field = np.apply_along_axis(np.convolve, 0, field, kernel, "same")
        field = np.apply_along_axis(np.convolve, 1, field, kernel, "same")
    field = field[8:-8, 8:-8]
    field = (field - field.min()) / (field.max() - field.min())
    return np.rint(20 + 215 * field).astype(np.uint8)


class PositionTable(unittest.TestCase):
    def test_every_size(self):
        listed = [offset for row in TABLE for offset in row]
        for positions in range(5, 16):
            with self.subTest(positions=positions):
                self.assertEqual(model.position_table(positions), listed[:positions])
                self.assertEqual(model.half_width(positions), 1 if positions <= 9 else 2)

    def test_out_of_range(self):
        for positions in (4, 16):
            with self.assertRaises(ValueError):
                model.position_table(positions)


class Rate(unittest.TestCase):
    def test_hand_values(self):
        expected = {0: 1, 1: 7, 2: 9, 3: 9, 4: 11, 5: 11, 6: 11, 7: 11, 8: 13}
        for d, length in expected.items():
            self.assertEqual(model.component_bits(d), length)
            self.assertEqual(model.component_bits(-d), length)
        self.assertEqual(model.bits((0, 0)), 2)
        self.assertEqual(model.bits((-1, 3)), 16)

    def test_against_binarization(self):
        for d in range(-127, 128):
            self.assertEqual(model.component_bits(d), hevc_mvd_length(4 * d), d)

    def test_saturation(self):
        self.assertEqual(model.cost(100, 0xFFFF, (0, 0), (0, 0)), 100 + 2 * 0xFFFF)
        self.assertEqual(model.cost(100, 0xFFFF, (1, 0), (0, 0)), 262143)
        self.assertEqual(model.cost(65280, 8, (-64, 31), (63, -32)), 65280 + 8 * (19 + 17))


class Clipping(unittest.TestCase):
    def test_frame_edges(self):
        width, height = 6, 4
        corners = {
            (0, 0): (-100, -100),
            (0, 5): (100, -100),
            (3, 0): (-100, 100),
            (3, 5): (100, 100),
        }
        expected = {
            1: {(0, 0): (1, 1), (0, 5): (-1, 1), (3, 0): (1, -1), (3, 5): (-1, -1)},
            2: {(0, 0): (2, 1), (0, 5): (-2, 1), (3, 0): (2, -1), (3, 5): (-2, -1)},
        }
        for h in (1, 2):
            for block, vector in corners.items():
                self.assertEqual(model.clip_center(vector, width, height, *block, h), expected[h][block])

    def test_search_range(self):
        self.assertEqual(model.legal_range(12, 6, 2, 6), ((-64, 63), (-32, 31)))
        self.assertEqual(model.clip_center((-100, -100), 12, 6, 2, 6, 1), (-63, -31))
        self.assertEqual(model.clip_center((100, 100), 12, 6, 2, 6, 2), (61, 30))
        self.assertEqual(model.legal_range(4, 2, 1, 3), ((-48, 0), (-16, 0)))


class Candidates(unittest.TestCase):
    def test_rounding(self):
        cases = {0: 0, 1: 0, 2: 1, 5: 1, 6: 2, -2: 0, -3: -1, -6: -1, -7: -2, 32767: 8192, -32768: -8192}
        for quarter, whole in cases.items():
            self.assertEqual(model.round_colocated(quarter), whole, quarter)

    def test_vote_order(self):
        final = {(1, 2): ((2, 1), 0), (0, 3): ((2, 1), 0), (0, 4): ((-3, 0), 0)}
        raw = model.predictors(final, 8, 4, 1, 3, (-17, 6, -9, 2))
        self.assertEqual(raw, [(2, 1), (2, 1), (-3, 0), (2, 1), (-4, 2), (-6, 3), (0, 0)])
        ordered = model.candidates(raw, 8, 4, 1, 3, 1)
        self.assertEqual([(item.center, item.votes) for item in ordered],
                         [((2, 1), 3), ((-3, 0), 1), ((-4, 2), 1), ((-6, 3), 1), ((0, 0), 1)])

    def test_equal_votes_by_lowest_predictor(self):
        final = {(1, 2): ((0, 5), 0), (0, 3): ((3, 0), 0), (0, 4): ((-1, -2), 0)}
        raw = model.predictors(final, 8, 4, 1, 3, (12, 20, 12, 20))
        ordered = model.candidates(raw, 8, 4, 1, 3, 1)
        self.assertEqual([(item.center, item.predictors) for item in ordered],
                         [((0, 0), [3, 6]), ((3, 5), [4, 5]), ((0, 5), [0]), ((3, 0), [1]), ((-1, -2), [2])])

    def test_merge_after_clipping(self):
        raw = model.predictors({}, 6, 4, 0, 0, (-400, -400, -400, -400))
        self.assertEqual(raw[:3], [None, None, None])
        ordered = model.candidates(raw, 6, 4, 0, 0, 1)
        self.assertEqual([(item.center, item.votes) for item in ordered], [((1, 1), 4)])


class Order(unittest.TestCase):
    def test_odd_height(self):
        expected = [
            (0, (0, 0), None), (1, (0, 1), None), (2, (0, 2), (1, 0)), (3, (0, 3), (1, 1)),
            (4, (2, 0), (1, 2)), (5, (2, 1), (1, 3)), (6, (2, 2), None), (7, (2, 3), None),
        ]
        self.assertEqual(model.steps(4, 3), expected)

    def test_even_height(self):
        order = model.steps(4, 2)
        self.assertEqual(len(order), 4 * 1 + 2)
        self.assertEqual(order[-1], (5, None, (1, 3)))


class Registers(unittest.TestCase):
    def test_reset_values(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.read(model.FRAME_SIZE), (270 << 16) | 480)
        self.assertEqual(registers.read(model.LAMBDA), 16)
        self.assertEqual(registers.read(model.CLUSTER_LIMIT), 12)
        self.assertEqual(registers.read(model.STOP_SCALE), 16)

    def test_clamps(self):
        registers = model.RegisterFile()
        for written, kept in ((0, (2 << 16) | 4), ((1 << 16) | 3, (2 << 16) | 4),
                              (0xFFFFFFFF, (511 << 16) | 511), ((5 << 16) | 9, (5 << 16) | 9)):
            registers.write(model.FRAME_SIZE, written)
            self.assertEqual(registers.read(model.FRAME_SIZE), kept, hex(written))
        for written, kept in ((0, 1), (1, 1), (12, 12), (13, 12), (0x10, 1), (0x1F, 12)):
            registers.write(model.CLUSTER_LIMIT, written)
            self.assertEqual(registers.read(model.CLUSTER_LIMIT), kept, written)
        registers.write(model.LAMBDA, 0x12345)
        self.assertEqual(registers.read(model.LAMBDA), 0x2345)
        registers.write(0x020, 7)
        self.assertEqual(registers.read(0x020), 0)


class Words(unittest.TestCase):
    def test_result_word(self):
        result = model.BlockResult(17, 300, (-3, 5), 0x2ABCD, 12, True, (0, 0), 0, [])
        self.assertEqual(model.result_word(result, True), 0x0423_2C72_ABCD_05FD)
        self.assertEqual(model.decode_result(model.result_word(result, False))["last"], 0)

    def test_colocated_word(self):
        self.assertEqual(model.colocated_word((-1, 2, -32768, 32767)), 0x7FFF_8000_0002_FFFF)

    def test_reference_beats(self):
        picture = np.arange(48 * 96, dtype=np.int64).reshape(48, 96) % 251
        beats = model.reference_beats(picture.astype(np.uint8), 5, 3)
        self.assertEqual(len(beats), 2 * 3 * 48)
        self.assertEqual(sum(last for last, _ in beats), 6)
        last, data = beats[48 + 5]
        self.assertEqual(last, 0)
        self.assertEqual(data & 0xFF, picture[5, 32])
        self.assertEqual(data >> 248, picture[5, 63])
        self.assertEqual(len(model.reference_beats(np.zeros((96, 192), np.uint8), 12, 6)), 6 * (64 + 96 + 64))


class Search(unittest.TestCase):
    def ramp_block(self, truth_x, limit, early_stop=False, stop_min=0):
        width, height = 12, 6
        config = model.Config.from_writes((height << 16) | width, 0, limit, stop_min, 16,
                                          3 if early_stop else 1)
        reference = np.tile(np.arange(16 * width, dtype=np.uint8), (16 * height, 1))
        final = {(2, 5): ((0, 0), 0), (1, 6): ((0, 0), 0), (1, 7): ((0, 0), 0)}
        current = reference[32:48, 96 + truth_x:112 + truth_x]
        return model.search_block(9, config, reference, final, 2, 6, current, (0, 0, 0, 0))

    def test_refinement_walk(self):
        result = self.ramp_block(5, 12)
        self.assertEqual((result.vector, result.cost, result.clusters, result.early), ((5, -5), 0, 6, False))
        self.assertEqual([cluster.replaced for cluster in result.trace], [True] * 5 + [False])

    def test_cluster_limit(self):
        result = self.ramp_block(5, 3)
        self.assertEqual((result.vector, result.cost, result.clusters), ((3, -3), 512, 3))

    def test_early_stop(self):
        result = self.ramp_block(5, 12, early_stop=True, stop_min=600)
        self.assertEqual((result.vector, result.cost, result.clusters, result.early), ((3, -3), 512, 3, True))

    def test_raster_ties(self):
        config = model.Config(12, 6, 0, 12, 0, 16, False)
        reference = np.full((96, 192), 60, dtype=np.uint8)
        current = np.full((16, 16), 70, dtype=np.uint8)
        final = {(2, 5): ((0, 0), 0), (1, 6): ((0, 0), 0), (1, 7): ((0, 0), 0)}
        for positions, first in ((5, (0, -1)), (9, (-1, -1)), (11, (-1, -1)), (15, (-2, -1))):
            result = model.search_block(positions, config, reference, final, 2, 6, current, (0, 0, 0, 0))
            self.assertEqual((result.vector, result.cost, result.clusters), (first, 2560, 2), positions)

    def test_threshold(self):
        config = model.Config(8, 4, 0, 12, 100, 24, True)
        final = {(1, 2): ((0, 0), 80), (0, 3): ((0, 0), 200), (0, 4): ((0, 0), 90)}
        self.assertEqual(model.threshold(config, final, 8, 1, 3), 120)
        self.assertEqual(model.threshold(config, {}, 8, 0, 0), 100)


class BruteForce(unittest.TestCase):
    def brute_costs(self, reference, current, row, column, width, height, lambda_, median):
        costs = {}
        (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
        block = current[16 * row:16 * row + 16, 16 * column:16 * column + 16].astype(int)
        windows = np.lib.stride_tricks.sliding_window_view(reference.astype(int), (16, 16))
        for vy in range(y_low, y_high + 1):
            for vx in range(x_low, x_high + 1):
                sad = int(np.abs(windows[16 * row + vy, 16 * column + vx] - block).sum())
                rate = sum(hevc_mvd_length(4 * d) for d in (vx - median[0], vy - median[1]))
                costs[(vx, vy)] = min(262143, sad + lambda_ * rate)
        return costs

    def test_tiny_frame(self):
        width, height = 4, 2
        reference = smooth_picture(5, 16 * height, 16 * width)
        truths = {(0, 0): (2, 1), (0, 1): (-1, 2), (0, 2): (1, 0), (0, 3): (-2, 1),
                  (1, 0): (1, -2), (1, 1): (2, -1), (1, 2): (0, -1), (1, 3): (-1, -2)}
        current = np.zeros_like(reference)
        for (row, column), (vx, vy) in truths.items():
            current[16 * row:16 * row + 16, 16 * column:16 * column + 16] = \
                reference[16 * row + vy:16 * row + vy + 16, 16 * column + vx:16 * column + vx + 16]
        colocated = {block: (0, 0, 0, 0) for block in truths}
        for lambda_, positions in ((0, 9), (3, 9), (3, 15)):
            config = model.Config(width, height, lambda_, 12, 0, 16, False)
            results = model.run_frame(positions, model.Frame(config, reference, current, colocated))
            final = {}
            for result in results:
                row, column = result.row, result.column
                neighbors = [final.get((row, column - 1)), final.get((row - 1, column)),
                             final.get((row - 1, column + 1)) if column < width - 1 else None]
                vectors = [vector if vector else (0, 0) for vector in neighbors]
                median = tuple(sorted(component)[1] for component in zip(*vectors))
                costs = self.brute_costs(reference, current, row, column, width, height, lambda_, median)
                for cluster in result.trace:
                    inside = [(costs[(cluster.center[0] + dx, cluster.center[1] + dy)], dy, dx)
                              for dx, dy in model.position_table(positions)]
                    cost, dy, dx = min(inside)
                    self.assertEqual((cluster.winner, cluster.cost),
                                     ((cluster.center[0] + dx, cluster.center[1] + dy), cost))
                best = min(costs.values())
                self.assertEqual(result.cost, best, (lambda_, positions, row, column))
                if lambda_ == 0:
                    self.assertEqual(result.vector, truths[(row, column)])
                final[(row, column)] = result.vector


class Window(unittest.TestCase):
    def sweep(self, ring_class, width, height, positions=15):
        h = model.half_width(positions)
        ring = ring_class(width, height, h)
        schedule = model.steps(width, height)
        for index, (_, upper, lower) in enumerate(schedule):
            blocks = [block for block in (upper, lower) if block]
            ring.start_step(blocks)
            for row, column in blocks:
                for vector in ((-100, -100), (100, 100), (-100, 100), (100, -100), (0, 0)):
                    ring.read(row, column, model.clip_center(vector, width, height, row, column, h))
            following = schedule[index + 1] if index + 1 < len(schedule) else None
            ring.end_step([block for block in following[1:] if block] if following else [])

    def test_ring_holds(self):
        for width, height in ((4, 2), (5, 3), (10, 6), (16, 5), (120, 4)):
            with self.subTest(width=width, height=height):
                self.sweep(model.WindowRing, width, height)

    def test_slot_by_group_index_fails(self):
        class GroupSlots(model.WindowRing):
            def slot(self, group):
                return (group % self.groups) % model.SLOTS

        with self.assertRaises(AssertionError):
            self.sweep(GroupSlots, 120, 4)


if __name__ == "__main__":
    unittest.main()
