import pathlib
import unittest

import numpy as np

import colobus_me_model as model
from colobus_me_model import Beat, Config

WIDTH = 192
HEIGHT = 80
RATE = (48 * 14) >> 4


def texture(seed, height=HEIGHT, width=WIDTH):
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, 256, size=(height + 4, width + 4)).astype(np.int64)
    smooth = sum(noise[y:y + height, x:x + width] for y in range(4) for x in range(4)) // 16
    detail = rng.integers(-24, 25, size=(height, width))
    return np.clip(2 * (smooth - 128) + 128 + detail, 0, 255).astype(np.uint8)


def paint(picture, corners, value):
    for x, y in corners:
        picture[y:y + 16, x:x + 16] = value
    return picture


def block_stream(blocks, config=None):
    beats = []
    if config is not None:
        beats.append(Beat(model.CONFIG_BEAT, model.config_data(**config), 1))
    for block_x, block_y, predictors, pels in blocks:
        beats.append(Beat(model.HEADER_BEAT, model.header_data(block_x, block_y, predictors)))
        for row in range(16):
            beats.append(Beat(model.ROW_BEAT, model.row_data(pels[row]), int(row == 15)))
    return beats


def flat_window(corners, value):
    window = np.zeros((model.WINDOW_HEIGHT, model.WINDOW_WIDTH), dtype=np.uint8)
    return paint(window, [(64 + x, 32 + y) for x, y in corners], value)


def flat_quarter(offsets, value):
    quarter = np.zeros((model.QUARTER_HEIGHT, model.QUARTER_WIDTH), dtype=np.int64)
    for x, y in offsets:
        quarter[6 + y:10 + y, 14 + x:18 + x] = value
    return quarter


class ExpGolombTest(unittest.TestCase):

    def test_table(self):
        lengths = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, -7: 7,
                   8: 9, -8: 9, 15: 9, -15: 9, 16: 11, -16: 11, 56: 13, -56: 13, 64: 15, -64: 15}
        for value, length in lengths.items():
            with self.subTest(value=value):
                self.assertEqual(model.exp_golomb_length(value), length)

    def test_codeword(self):
        for value in range(-300, 301):
            code = 2 * value - 1 if value > 0 else -2 * value
            suffix = format(code + 1, "b")
            codeword = "0" * (len(suffix) - 1) + suffix
            self.assertEqual(model.exp_golomb_length(value), len(codeword))

    def test_rate(self):
        self.assertEqual(model.rate(40, 0, 0), (40 * 2) >> 4)
        self.assertEqual(model.rate(40, 2, -3), (40 * 10) >> 4)
        self.assertEqual(model.rate(65535, -64, 64), (65535 * 30) >> 4)
        self.assertEqual(model.rate(0, 17, 5), 0)


class DecimationTest(unittest.TestCase):

    def cell(self, total):
        pels = np.full((4, 4), total // 16, dtype=np.int64)
        pels.flat[:total % 16] += 1
        self.assertEqual(int(pels.sum()), total)
        return int(model.decimate(pels)[0, 0])

    def test_rounding(self):
        cases = {0: 0, 7: 0, 8: 1, 23: 1, 24: 2, 40: 3, 4071: 254, 4072: 255, 4080: 255}
        for total, mean in cases.items():
            with self.subTest(total=total):
                self.assertEqual(self.cell(total), mean)

    def test_layout(self):
        pels = np.arange(16 * 16).reshape(16, 16) % 256
        quarter = model.decimate(pels)
        self.assertEqual(quarter.shape, (4, 4))
        for row in range(4):
            for column in range(4):
                total = int(pels[4 * row:4 * row + 4, 4 * column:4 * column + 4].sum())
                self.assertEqual(quarter[row, column], (total + 8) >> 4)

    def test_quarter_window(self):
        window = np.zeros((80, 144), dtype=np.uint8)
        window[8:12, 8:12] = 9
        window[68:72, 132:136] = 17
        window[:8, :] = 255
        window[:, 136:] = 255
        quarter = model.quarter_window(window)
        self.assertEqual(quarter.shape, (16, 32))
        self.assertEqual(quarter[0, 0], 9)
        self.assertEqual(quarter[15, 31], 17)
        self.assertEqual(int(quarter.sum()), 26)


class PackingTest(unittest.TestCase):

    def test_fields(self):
        word = model.pack_result(0x12, 0x34, 2, -1, 5, 0xABCDE)
        self.assertEqual(word & 0xFF, 0x12)
        self.assertEqual((word >> 8) & 0xFF, 0x34)
        self.assertEqual((word >> 16) & 0x3, 2)
        self.assertEqual((word >> 18) & 0x1FFF, 0x1FFF)
        self.assertEqual((word >> 31) & 0x1FFF, 5)
        self.assertEqual(word >> 44, 0xABCDE)
        self.assertEqual(word, 0xABCDE << 44 | 5 << 31 | 0x1FFF << 18 | 2 << 16 | 0x3412)

    def test_round_trip(self):
        for fields in [(0, 0, 0, 0, 0, 0), (255, 255, 2, -4096, 4095, (1 << 20) - 1),
                       (7, 3, 1, -2112, 2111, 253693)]:
            self.assertEqual(model.unpack_result(model.pack_result(*fields)), fields)

    def test_overflow(self):
        with self.assertRaises(ValueError):
            model.pack_result(0, 0, 0, 0, 0, 1 << 20)
        with self.assertRaises(ValueError):
            model.pack_result(0, 0, 0, 4096, 0, 0)

    def test_header(self):
        predictors = ((-1, 2047), (-2048, -7), (300, 0))
        data = model.header_data(11, 4, predictors, reserved=(1 << 40) - 1)
        self.assertEqual(data & 0xFFFFFFF, 0xFFF << 16 | 4 << 8 | 11)
        self.assertEqual((data >> 28) & 0xFFF, 2047)
        self.assertEqual(model.parse_header(data), (11, 4, predictors))

    def test_row(self):
        pels = list(range(200, 216))
        data = model.row_data(pels)
        self.assertEqual(data & 0xFF, 200)
        self.assertEqual(data >> 120, 215)
        self.assertEqual(model.parse_row(data), pels)


class ConfigTest(unittest.TestCase):

    def test_reset_values(self):
        config = Config()
        self.assertEqual((config.lambda_, config.penalty), (16, (0, 0, 0)))
        self.assertEqual((config.coarse_range_x, config.coarse_range_y, config.fine_range),
                         (14, 6, 8))

    def test_fields(self):
        data = model.config_data(0xBEEF, (1, 0x8000, 0xFFFF), 3, 2, 1, reserved=0x5A5A)
        config = Config.from_beat(data)
        self.assertEqual(config.lambda_, 0xBEEF)
        self.assertEqual(config.penalty, (1, 0x8000, 0xFFFF))
        self.assertEqual((config.coarse_range_x, config.coarse_range_y, config.fine_range),
                         (3, 2, 1))

    def test_clamping(self):
        cases = [((14, 6, 8), (14, 6, 8)), ((15, 7, 9), (14, 6, 8)),
                 ((255, 255, 255), (14, 6, 8)), ((0, 0, 0), (0, 0, 0)), ((13, 5, 7), (13, 5, 7)),
                 ((0x13, 0x21, 0x12), (14, 6, 8))]
        for ranges, expected in cases:
            with self.subTest(ranges=ranges):
                config = Config.from_beat(model.config_data(0, (0, 0, 0), *ranges))
                self.assertEqual((config.coarse_range_x, config.coarse_range_y, config.fine_range),
                                 expected)


class StreamTest(unittest.TestCase):

    def rows(self, count, start=0):
        return [Beat(model.ROW_BEAT, model.row_data([start + row] * 16)) for row in range(count)]

    def header(self, block_x, block_y=0, predictors=((0, 0),) * 3):
        return Beat(model.HEADER_BEAT, model.header_data(block_x, block_y, predictors))

    def config(self, lambda_):
        return Beat(model.CONFIG_BEAT, model.config_data(lambda_), 1)

    def test_stray_rows(self):
        beats = self.rows(3) + [self.header(1)] + self.rows(16) + self.rows(2, start=50)
        blocks = model.decode_stream(beats)
        self.assertEqual([block.block_x for block in blocks], [1])
        self.assertEqual(blocks[0].rows[0][0], 0)
        self.assertEqual(blocks[0].rows[15][0], 15)

    def test_abandoned(self):
        beats = ([self.header(1)] + self.rows(5) + [self.header(2)] + self.rows(16)
                 + [self.header(3)] + self.rows(15) + [self.config(9)]
                 + [self.header(4)] + [self.header(5)] + self.rows(16))
        blocks = model.decode_stream(beats)
        self.assertEqual([block.block_x for block in blocks], [2, 5])
        self.assertEqual(blocks[1].config.lambda_, 9)

    def test_reserved_beats(self):
        reserved = Beat(model.RESERVED_BEAT, (1 << 128) - 1, 1)
        beats = ([reserved, self.header(1)] + self.rows(7) + [reserved] + self.rows(9, start=7)
                 + [reserved])
        blocks = model.decode_stream(beats)
        self.assertEqual(len(blocks), 1)
        self.assertEqual([row[0] for row in blocks[0].rows], list(range(16)))

    def test_config_order(self):
        beats = ([self.header(1)] + self.rows(16) + [self.config(5), self.config(6)]
                 + [self.header(2)] + self.rows(16) + [self.header(3)] + self.rows(16)
                 + [self.config(7)])
        blocks = model.decode_stream(beats)
        self.assertEqual([block.config.lambda_ for block in blocks], [16, 6, 6])
        self.assertEqual([block.reset_value for block in blocks], [True, False, False])

    def test_release_reset_weight(self):
        beats = [self.header(1)] + self.rows(16) + [self.config(5)] + [self.header(2)] + self.rows(16)
        blocks = model.decode_stream(beats, reset_lambda=model.RELEASE_2_0_RESET_LAMBDA)
        self.assertEqual([block.config.lambda_ for block in blocks], [0, 5])
        self.assertEqual([block.reset_value for block in blocks], [True, False])

    def test_reset_configuration(self):
        # a segment after reset starts from the reset values, whatever came before it
        beats = self.rows(17) + [self.header(1)] + self.rows(16) + [self.config(9)]
        blocks = model.decode_stream(beats)
        self.assertEqual([block.block_x for block in blocks], [1])
        self.assertEqual(blocks[0].config, Config())

    def test_last_ignored(self):
        header = self.header(1)
        beats = [Beat(header.user, header.data, 1)] + self.rows(16)
        beats[16] = Beat(model.ROW_BEAT, beats[16].data, 0)
        self.assertEqual(len(model.decode_stream(beats)), 1)

    def test_header_fields(self):
        predictors = ((-3, 4), (2047, -2048), (-1, -1))
        blocks = model.decode_stream([self.header(9, 3, predictors)] + self.rows(16))
        self.assertEqual((blocks[0].block_x, blocks[0].block_y), (9, 3))
        self.assertEqual(blocks[0].predictors, predictors)


class WindowTest(unittest.TestCase):

    def setUp(self):
        self.picture = np.arange(HEIGHT * WIDTH).reshape(HEIGHT, WIDTH) % 251

    def test_inside(self):
        window = model.extract_window(self.picture, 20, 0)
        self.assertTrue(np.array_equal(window, self.picture[0:80, 20:164]))

    def test_corners(self):
        window = model.extract_window(self.picture, -200, -100)
        self.assertTrue(np.all(window == self.picture[0, 0]))
        window = model.extract_window(self.picture, WIDTH + 10, HEIGHT + 10)
        self.assertTrue(np.all(window == self.picture[HEIGHT - 1, WIDTH - 1]))

    def test_edges(self):
        window = model.extract_window(self.picture, -64, -32)
        self.assertTrue(np.array_equal(window[32:, 64:], self.picture[0:48, 0:80]))
        self.assertTrue(np.array_equal(window[0, :64], np.full(64, self.picture[0, 0])))
        self.assertTrue(np.array_equal(window[40, :64], np.full(64, self.picture[8, 0])))
        self.assertTrue(np.array_equal(window[:32, 70], np.full(32, self.picture[0, 6])))
        window = model.extract_window(self.picture, 100, 30)
        self.assertTrue(np.array_equal(window[:50, :92], self.picture[30:80, 100:192]))
        self.assertTrue(np.array_equal(window[:50, 92], self.picture[30:80, 191]))
        self.assertTrue(np.array_equal(window[79, :92], self.picture[79, 100:192]))

    def test_origin(self):
        block = model.Block(3, 2, ((5, -7), (0, 0), (-100, 40)), Config())
        self.assertEqual(model.window_origin(block, 0), (48 + 5 - 64, 32 - 7 - 32))
        self.assertEqual(model.window_origin(block, 2), (48 - 100 - 64, 32 + 40 - 32))


class RangeTest(unittest.TestCase):

    def setUp(self):
        self.pictures = np.stack([texture(1), texture(2), texture(3)])

    def result(self, vector, predictor, **config):
        block_x, block_y = 6, 2
        pels = self.pictures[0, 32 + vector[1]:48 + vector[1], 96 + vector[0]:112 + vector[0]]
        beats = block_stream([(block_x, block_y, (predictor, (0, 0), (0, 0)), pels)],
                             config=config)
        return model.run_detailed(beats, self.pictures)[0]

    def test_full_range(self):
        search = self.result((-27, 9), (0, 0), lambda_=16)
        self.assertEqual((search.reference, search.vector), (0, (-27, 9)))
        self.assertEqual(search.cost, (16 * (11 + 9)) >> 4)

    def test_coarse_range_x(self):
        search = self.result((-28, 0), (0, 0), lambda_=16, coarse_range_x=3)
        self.assertLessEqual(abs(search.coarse[0].x), 3)
        self.assertGreaterEqual(search.fine[0].x, -20)
        self.assertGreater(search.fine[0].cost, 0)

    def test_coarse_range_y(self):
        search = self.result((4, 12), (0, 0), coarse_range_y=0)
        self.assertEqual(search.coarse[0].y, 0)
        self.assertLessEqual(search.fine[0].y, 8)

    def test_coarse_range_zero(self):
        search = self.result((30, -14), (1, 2), coarse_range_x=0, coarse_range_y=0)
        self.assertEqual(search.coarse[0][:2], (0, 0))
        self.assertEqual(search.coarse[1][:2], (0, 0))

    def test_fine_range(self):
        search = self.result((17, 0), (0, 0), coarse_range_x=3, fine_range=3)
        self.assertLessEqual(abs(search.coarse[0].x), 3)
        self.assertLessEqual(abs(search.fine[0].x - 4 * search.coarse[0].x), 3)
        self.assertGreater(search.fine[0].cost, 0)
        self.assertEqual(self.result((13, -1), (0, 0)).fine[0][:2], (13, -1))
        search = self.result((13, -1), (0, 0), fine_range=0)
        self.assertEqual(search.coarse[0][:2], (3, 0))
        self.assertEqual(search.fine[0][:2], (12, 0))

    def test_single_candidate(self):
        search = self.result((9, 9), (-2, 3), lambda_=32, penalty=(7, 7, 7),
                             coarse_range_x=0, coarse_range_y=0, fine_range=0)
        self.assertEqual([winner[:2] for winner in search.fine], [(-2, 3), (0, 0), (0, 0)])
        self.assertEqual([winner.ties for winner in search.fine], [1, 1, 1])

    def test_range_from_config(self):
        config = Config(0, (0, 0, 0), 0, 0, 0)
        quarter = flat_quarter([(5, 5)], 100)
        winner = model.coarse_search(np.full((4, 4), 100), quarter, (0, 0), config)
        self.assertEqual(winner[:2], (0, 0))


class TieTest(unittest.TestCase):

    def test_fine_shorter_vector(self):
        # equal sad and 6 bits each, raster order alone would take (0, -3)
        window = flat_window([(2, 0), (0, -3)], 200)
        pels = np.full((16, 16), 200)
        winner = model.fine_search(pels, window, (0, 0), (0, 0), Config(lambda_=32), 0)
        self.assertEqual(winner, (2, 0, (32 * 6) >> 4, 2))

    def test_fine_vector_not_offset(self):
        # offset norms favour (-2, -1), vector norms favour (3, 1)
        window = flat_window([(-2, -1), (3, 1)], 90)
        pels = np.full((16, 16), 90)
        winner = model.fine_search(pels, window, (-3, 0), (0, 0), Config(lambda_=16), 5)
        self.assertEqual(winner, (0, 1, 8 + 5, 2))

    def test_fine_raster(self):
        window = flat_window([(1, -2), (-2, 1)], 60)
        pels = np.full((16, 16), 60)
        winner = model.fine_search(pels, window, (0, 0), (0, 0), Config(lambda_=16), 0)
        self.assertEqual(winner, (1, -2, 8, 2))

    def test_fine_around_coarse(self):
        window = flat_window([(4 * 2 - 1, 4 * -1 + 3)], 77)
        pels = np.full((16, 16), 77)
        winner = model.fine_search(pels, window, (10, -20), (2, -1), Config(lambda_=0), 0)
        self.assertEqual(winner[:3], (10 + 7, -20 - 1, 0))

    def test_coarse_shorter_vector(self):
        quarter = flat_quarter([(2, 0), (0, -3)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (0, 0), Config(lambda_=32))
        self.assertEqual(winner, (2, 0, (32 * 10) >> 4, 2))

    def test_coarse_vector_not_offset(self):
        quarter = flat_quarter([(-2, -1), (2, 1)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (-8, -4), Config(lambda_=32))
        self.assertEqual(winner, (2, 1, (32 * 16) >> 4, 2))

    def test_coarse_raster(self):
        quarter = flat_quarter([(0, -1), (1, 0)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (0, 0), Config(lambda_=32))
        self.assertEqual(winner, (0, -1, (32 * 8) >> 4, 2))
        quarter = flat_quarter([(1, -1), (-1, 1)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (0, 0), Config(lambda_=32))
        self.assertEqual(winner, (1, -1, (32 * 14) >> 4, 2))

    def test_coarse_reset_weight(self):
        # decimated sad 0 at (-12, -6) with 24 bits and 1 at (0, 0) with 2 bits
        quarter = flat_quarter([(-12, -6), (0, 0)], 150)
        quarter[6, 14] = 151
        block = np.full((4, 4), 150)
        self.assertEqual(model.coarse_search(block, quarter, (0, 0), Config(lambda_=0)), (-12, -6, 0, 1))
        self.assertEqual(model.coarse_search(block, quarter, (0, 0), Config()), (0, 0, 18, 1))

    def test_coarse_rows_norm(self):
        # between rows, with negative predictors, the smaller x^2 + y^2 wins over raster order
        quarter = flat_quarter([(0, -2), (-1, 2)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (-3, -1), Config(lambda_=0))
        self.assertEqual(winner, (0, -2, 0, 2))
        quarter = flat_quarter([(3, -2), (-3, 0)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (-1, 0), Config(lambda_=0))
        self.assertEqual(winner, (-3, 0, 0, 2))

    def test_coarse_rows_raster(self):
        quarter = flat_quarter([(-2, -1), (4, 1)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (-4, 0), Config(lambda_=0))
        self.assertEqual(winner, (-2, -1, 0, 2))

    def test_coarse_row_distance(self):
        # |x| decides within a row, here 44 against 72
        quarter = flat_quarter([(-14, 0), (-7, 0)], 150)
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (100, 0), Config(lambda_=0))
        self.assertEqual(winner, (-14, 0, 0, 2))

    def test_coarse_cost_scale(self):
        quarter = flat_quarter([(0, 0)], 150)
        quarter[6, 14] = 149
        winner = model.coarse_search(np.full((4, 4), 150), quarter, (0, 0), Config(lambda_=16))
        self.assertEqual(winner[:3], (0, 0, 16 + 2))

    def pictures(self, corners, values):
        pictures = np.zeros((3, HEIGHT, WIDTH), dtype=np.uint8)
        for reference in range(3):
            paint(pictures[reference], corners[reference], values[reference])
        return pictures

    def test_stream_shorter_vector(self):
        bx, by = 80, 32
        pictures = self.pictures([[(bx + 2, by), (bx, by - 3)], [], []], [200, 0, 0])
        beats = block_stream([(5, 2, ((0, 0),) * 3, np.full((16, 16), 200))],
                             config=dict(lambda_=32, penalty=(3, 0, 0)))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual(search.coarse[0][:2], (0, 0))
        self.assertEqual((search.reference, search.vector, search.cost), (0, (2, 0), 12 + 3))
        self.assertEqual(model.run(beats, pictures), [model.pack_result(5, 2, 0, 2, 0, 15)])

    def test_stream_coarse_shorter_vector(self):
        bx, by = 80, 48
        pictures = self.pictures([[], [(bx + 8, by), (bx, by - 12)], []], [0, 120, 0])
        beats = block_stream([(5, 3, ((0, 0),) * 3, np.full((16, 16), 120))],
                             config=dict(lambda_=16))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual(search.coarse[1], (2, 0, 10, 2))
        self.assertEqual((search.reference, search.vector, search.cost), (1, (8, 0), 10))

    def test_references_lower_index(self):
        picture = texture(4)
        pictures = np.stack([picture, picture, picture])
        pels = picture[20:36, 37:53]
        predictors = ((0, 0), (-20, 10), (0, 0))
        beats = block_stream([(2, 1, predictors, pels)], config=dict(lambda_=48))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual(search.fine[0], search.fine[2])
        self.assertEqual((search.reference, search.vector, search.reference_ties), (0, (5, 4), 2))

        beats = block_stream([(2, 1, predictors, pels)],
                             config=dict(lambda_=48, penalty=(1, 0, 0)))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual(search.reference, 2)

    def test_references_penalty_tie(self):
        # ref 1 costs sad 0 plus its penalty, ref 2 the same from sad 9 and a smaller penalty
        bx, by = 96, 16
        pictures = self.pictures([[], [(bx, by)], [(bx, by)]], [0, 50, 50])
        pictures[2, by + 5, bx + 5] = 59
        beats = block_stream([(6, 1, ((0, 0),) * 3, np.full((16, 16), 50))],
                             config=dict(lambda_=0, penalty=(0, 20, 11)))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual([winner.cost for winner in search.fine[1:]], [20, 20])
        self.assertEqual((search.reference, search.cost), (1, 20))

    def test_references_not_shorter_vector(self):
        # across references the lower index wins even with the longer vector
        bx, by = 96, 16
        pictures = self.pictures([[(bx + 4, by)], [], [(bx, by)]], [70, 0, 70])
        lambda_ = 32
        penalty2 = ((lambda_ * 8) >> 4) - ((lambda_ * 2) >> 4)
        beats = block_stream([(6, 1, ((0, 0),) * 3, np.full((16, 16), 70))],
                             config=dict(lambda_=lambda_, penalty=(0, 0, penalty2)))
        search = model.run_detailed(beats, pictures)[0]
        self.assertEqual(search.fine[0].cost, search.fine[2].cost)
        self.assertEqual((search.reference, search.vector), (0, (4, 0)))


class ExclusionTest(unittest.TestCase):
    # three equal references and one block at (5, 4), so that the penalties alone rank them

    def setUp(self):
        picture = texture(4)
        self.pictures = np.stack([picture, picture, picture])
        self.pels = picture[20:36, 37:53]

    def search(self, penalty, exclusion=True, lambda_=48):
        beats = block_stream([(2, 1, ((0, 0),) * 3, self.pels)],
                             config=dict(lambda_=lambda_, penalty=penalty))
        return model.run_detailed(beats, self.pictures, exclusion)[0]

    def test_none(self):
        search = self.search((3, 1, 2))
        self.assertEqual((search.reference, search.vector, search.cost), (1, (5, 4), RATE + 1))

    def test_one(self):
        cases = [((0xFFFF, 0xFFFE, 0xFFFD), 2), ((0xFFFD, 0xFFFF, 0xFFFE), 0),
                 ((0xFFFE, 0xFFFE, 0xFFFF), 0)]
        for excluded, (penalty, winner) in enumerate(cases):
            with self.subTest(excluded=excluded):
                search = self.search(penalty)
                self.assertEqual(search.reference, winner)
                self.assertEqual(search.fine[excluded].cost, model.EXCLUDED_COST)
                self.assertEqual(search.cost, RATE + penalty[winner])

    def test_one_against_release(self):
        # release 1.2 lets the cheapest reference win with a penalty of 0xFFFF
        penalty = (0xFFFF, 0xFFFE, 0xFFFE)
        self.assertEqual(self.search(penalty, exclusion=False).reference, 1)
        pels = self.pictures[0, 20:36, 37:53]
        pictures = self.pictures.copy()
        pictures[1:, 20:36, 37:53] = 255 - pels
        beats = block_stream([(2, 1, ((0, 0),) * 3, pels)], config=dict(lambda_=48, penalty=penalty))
        self.assertEqual(model.run_detailed(beats, pictures, exclusion=False)[0].reference, 0)
        self.assertNotEqual(model.run_detailed(beats, pictures)[0].reference, 0)

    def test_two(self):
        for kept in range(3):
            penalty = [0xFFFF] * 3
            penalty[kept] = 7
            with self.subTest(kept=kept):
                search = self.search(tuple(penalty))
                self.assertEqual((search.reference, search.vector), (kept, (5, 4)))
                self.assertEqual(search.cost, RATE + 7)
                self.assertEqual(sorted(winner.cost for winner in search.fine)[1:],
                                 [model.EXCLUDED_COST] * 2)

    def test_three(self):
        search = self.search((0xFFFF,) * 3)
        self.assertEqual((search.reference, search.vector, search.cost), (3, (0, 0), 0xFFFFF))
        self.assertEqual(search.beat, model.pack_result(2, 1, 3, 0, 0, 0xFFFFF))
        self.assertEqual(search.beat, 0xFFFFF00000030102)

    def test_three_released(self):
        search = self.search((0xFFFF,) * 3, exclusion=False)
        self.assertEqual((search.reference, search.vector), (0, (5, 4)))
        self.assertEqual(search.cost, RATE + 0xFFFF)

    def test_largest_penalty_counts(self):
        search = self.search((0xFFFF, 0xFFFE, 0xFFFF))
        self.assertEqual((search.reference, search.vector), (1, (5, 4)))
        self.assertEqual(search.cost, RATE + 0xFFFE)
        search = self.search((0xFFFE,) * 3)
        self.assertEqual((search.reference, search.reference_ties), (0, 3))

    def test_ties_kept(self):
        search = self.search((0xFFFF, 5, 5))
        self.assertEqual((search.reference, search.reference_ties), (1, 2))
        search = self.search((5, 0xFFFF, 5))
        self.assertEqual((search.reference, search.reference_ties), (0, 2))

    def test_excluded_winner(self):
        # every candidate costs the same, so the shortest vector in range wins, as in the fine select
        search = self.search((0xFFFF, 0, 0))
        self.assertEqual(search.coarse[0][:2], (1, 1))
        self.assertEqual(search.fine[0], (0, 0, model.EXCLUDED_COST, 17 * 17))

    def test_largest_real_cost(self):
        largest = 255 * 256 + model.rate(0xFFFF, 64, -32) + 0xFFFE
        self.assertEqual(largest, 245_500)
        self.assertLess(largest, model.EXCLUDED_COST)

    def test_from_next_header(self):
        beats = (block_stream([(2, 1, ((0, 0),) * 3, self.pels)], config=dict(penalty=(0, 1, 1)))
                 + block_stream([(2, 1, ((0, 0),) * 3, self.pels)],
                                config=dict(penalty=(0xFFFF, 1, 2)))
                 + block_stream([(2, 1, ((0, 0),) * 3, self.pels)], config=dict(penalty=(0, 1, 1))))
        self.assertEqual([search.reference for search in model.run_detailed(beats, self.pictures)],
                         [0, 1, 0])

    def test_reset_clears(self):
        # a segment after reset starts on the reset penalties, whatever marks came before
        beats = block_stream([(2, 1, ((0, 0),) * 3, self.pels)])
        self.assertEqual(model.run_detailed(beats, self.pictures)[0].reference, 0)


class BruteForceTest(unittest.TestCase):
    # a direct transcription of the search over picture coordinates, without windows

    def golomb(self, value):
        code = 2 * value - 1 if value > 0 else -2 * value
        return 2 * len(format(code + 1, "b")) - 1

    def search(self, block, pictures):
        config = block.config
        current = [[int(pel) for pel in row] for row in block.rows]
        block_quarter = [[(sum(current[4 * qy + j][4 * qx + i] for i in range(4) for j in range(4))
                           + 8) >> 4 for qx in range(4)] for qy in range(4)]
        winners = []
        for reference in range(3):
            picture = pictures[reference]
            height, width = picture.shape
            px, py = block.predictors[reference]
            left = 16 * block.block_x + px - 64
            top = 16 * block.block_y + py - 32

            def pel(x, y):
                return int(picture[min(max(y, 0), height - 1), min(max(x, 0), width - 1)])

            quarter = [[(sum(pel(left + 8 + 4 * qx + i, top + 8 + 4 * qy + j)
                             for i in range(4) for j in range(4)) + 8) >> 4
                        for qx in range(32)] for qy in range(16)]
            keys = []
            for qdy in range(-config.coarse_range_y, config.coarse_range_y + 1):
                for qdx in range(-config.coarse_range_x, config.coarse_range_x + 1):
                    dsad = sum(abs(block_quarter[j][i] - quarter[6 + qdy + j][14 + qdx + i])
                               for i in range(4) for j in range(4))
                    bits = self.golomb(4 * qdx) + self.golomb(4 * qdy)
                    cost = 16 * dsad + ((config.lambda_ * bits) >> 4)
                    vx, vy = px + 4 * qdx, py + 4 * qdy
                    keys.append((cost, vx * vx + vy * vy, qdy, qdx))
            _, _, qdy, qdx = min(keys)

            keys = []
            for dy in range(-config.fine_range, config.fine_range + 1):
                for dx in range(-config.fine_range, config.fine_range + 1):
                    x0 = left + 64 + 4 * qdx + dx
                    y0 = top + 32 + 4 * qdy + dy
                    sad = sum(abs(current[j][i] - pel(x0 + i, y0 + j))
                              for i in range(16) for j in range(16))
                    vx, vy = px + 4 * qdx + dx, py + 4 * qdy + dy
                    bits = self.golomb(vx - px) + self.golomb(vy - py)
                    cost = sad + ((config.lambda_ * bits) >> 4) + config.penalty[reference]
                    if config.penalty[reference] == 0xFFFF:
                        cost = 0x3FFFF
                    keys.append((cost, vx * vx + vy * vy, dy, dx, vx, vy))
            cost, _, _, _, vx, vy = min(keys)
            winners.append((cost, reference, vx, vy))
        cost, reference, vx, vy = min(winners)
        if cost == 0x3FFFF:
            return model.pack_result(block.block_x, block.block_y, 3, 0, 0, 0xFFFFF)
        return model.pack_result(block.block_x, block.block_y, reference, vx, vy, cost)

    def test_against_model(self):
        rng = np.random.default_rng(7)
        pictures = np.stack([texture(10 + r, 48, 64) for r in range(3)])
        configs = [Config(), Config(40, (3, 60, 9), 5, 2, 3), Config(200, (0, 0, 0), 14, 6, 1),
                   Config(65535, (65535, 0, 1), 0, 6, 8), Config(16, (65535, 65534, 65535), 3, 2, 4),
                   Config(16, (65535, 65535, 65535), 3, 2, 4)]
        for trial, config in enumerate(configs):
            source = trial % 3
            block_x, block_y = int(rng.integers(0, 4)), int(rng.integers(0, 3))
            predictors = tuple((int(rng.integers(-40, 41)), int(rng.integers(-20, 21)))
                               for _ in range(3))
            x = 16 * block_x + int(rng.integers(-12, 13))
            y = 16 * block_y + int(rng.integers(-6, 7))
            rows = np.clip(np.arange(y, y + 16), 0, 47)
            columns = np.clip(np.arange(x, x + 16), 0, 63)
            pels = np.clip(pictures[source][np.ix_(rows, columns)].astype(int)
                           + rng.integers(-3, 4, size=(16, 16)), 0, 255)
            block = model.Block(block_x, block_y, predictors, config, [list(row) for row in pels])
            with self.subTest(trial=trial):
                expected = self.search(block, pictures)
                self.assertEqual(model.search_block(block, pictures).beat, expected)


class CaseFileTest(unittest.TestCase):
    # the committed cases, read back as the testbench reads them

    CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

    HEADLINE = "// generated by model/make_cases.py"

    def words(self, path, digits):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], self.HEADLINE)
        for line in lines[1:]:
            self.assertEqual(len(line), digits, path)
        return [int(line, 16) for line in lines[1:]]

    def test_cases(self):
        folders = sorted(meta.parent for meta in self.CASES.glob("*/meta.hex"))
        self.assertTrue(folders)
        for folder in folders:
            with self.subTest(case=folder.name):
                meta = self.words(folder / "meta.hex", 8)
                width, height = meta[0], meta[1]
                self.assertEqual(len(meta), 8)
                self.assertEqual(width % 16, 0)

                words = self.words(folder / "picture.hex", 32)
                self.assertEqual(len(words), 3 * height * width // 16)
                pels = [list(word.to_bytes(16, "little")) for word in words]
                pictures = np.array(pels, dtype=np.uint8).reshape(3, height, width)

                beats = [Beat((word >> 128) & 3, word & ((1 << 128) - 1), word >> 130)
                         for word in self.words(folder / "stream.hex", 33)]
                results = self.words(folder / "results.hex", 16)
                self.assertEqual(len(beats), meta[2] + meta[4])
                self.assertEqual(len(results), meta[3] + meta[5])

                first = model.run(beats[:meta[2]], pictures)
                second = model.run(beats[meta[2]:], pictures) if meta[4] else []
                self.assertEqual(first, results[:meta[3]])
                self.assertEqual(second, results[meta[3]:])

                # release 2.0's beats with lambda 0 after reset, mapped to this release's
                lines = (folder / "reset_value_map.hex").read_text().splitlines()
                self.assertEqual(lines[0], self.HEADLINE)
                self.assertEqual(int(lines[1], 16), len(lines) - 2)
                pairs = {int(old, 16): int(new, 16) for old, new in map(str.split, lines[2:])}
                segments = [beats[:meta[2]], beats[meta[2]:]]
                release = sum((model.run(part, pictures, reset_lambda=model.RELEASE_2_0_RESET_LAMBDA)
                               for part in segments), [])
                for old, new in zip(release, results):
                    self.assertEqual(pairs.get(old, old), new)

                # reset-value blocks whose coarse winner crosses the left edge before a slide
                lines = (folder / "coarse_crossings.hex").read_text().splitlines()
                self.assertEqual(lines[0], self.HEADLINE)
                self.assertEqual(int(lines[1], 16), len(lines) - 2)
                for line in lines[2:]:
                    word = int(line, 16)
                    design_x = model.signed(word >> 24, 5)
                    release_x = model.signed(word >> 32, 5)
                    self.assertNotEqual(design_x <= -11, release_x <= -11)

if __name__ == "__main__":
    unittest.main()
