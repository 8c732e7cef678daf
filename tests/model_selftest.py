#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import engine  # noqa: E402
from model import interp  # noqa: E402
from model import memory  # noqa: E402
from model import vectors as mv  # noqa: E402


class FunctionPlane:
    def __init__(self, width, height, function):
        self.width = width
        self.height = height
        self.function = function

    def pixel(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.function(x, y)


def inter(reference, vector):
    return mv.MacroblockVectors(reference, False, vector)


class Filters(unittest.TestCase):
    def test_sixtap_quarter_on_ramp(self):
        # 2*80 - 11*90 + 108*100 + 36*110 - 8*120 + 130 = 13100, (13100 + 64) >> 7 = 102
        plane = FunctionPlane(32, 32, lambda x, y: 100 + 10 * (x - 8))
        block = interp.predict_block(plane, 8, 8, (0, 2), interp.SIXTAP_TAPS)
        self.assertEqual(block[0:4], [102, 112, 122, 132])
        self.assertEqual(block[12:16], [102, 112, 122, 132])

    def test_sixtap_saturates_both_ends(self):
        self.assertEqual(interp.filter_tap(interp.SIXTAP_TAPS[4], [0, 255, 0, 0, 255, 0]), 0)
        self.assertEqual(interp.filter_tap(interp.SIXTAP_TAPS[4], [255, 0, 255, 255, 0, 255]), 255)

    def test_first_pass_is_saturated(self):
        # spike at (5, 5), half pixel both ways: first pass row 5 is 153 153 0 6,
        # and output (2, 2) stays 0 where an unsaturated -32 would give 4
        plane = FunctionPlane(16, 16, lambda x, y: 255 if (x, y) == (5, 5) else 0)
        block = interp.predict_block(plane, 4, 4, (4, 4), interp.SIXTAP_TAPS)
        self.assertEqual(block[0], 92)
        self.assertEqual(block[2 * 4 + 2], 0)

    def test_bilinear_eighth(self):
        # 96*100 + 32*200 = 16000, (16000 + 64) >> 7 = 125
        plane = FunctionPlane(16, 16, lambda x, y: 100 if x <= 4 else 200)
        block = interp.predict_block(plane, 4, 4, (0, 2), interp.BILINEAR_TAPS)
        self.assertEqual(block[0], 125)
        self.assertEqual(block[1], 200)

    def test_whole_pixel_is_a_copy(self):
        plane = FunctionPlane(32, 32, lambda x, y: (7 * x + 13 * y) & 255)
        block = interp.predict_block(plane, 8, 4, (-16, 24), interp.SIXTAP_TAPS)
        self.assertEqual(block, [plane.pixel(8 + 3 + c, 4 - 2 + r) for r in range(4) for c in range(4)])


class Edges(unittest.TestCase):
    def test_replication_above_left(self):
        plane = FunctionPlane(16, 16, lambda x, y: 1 + x + 16 * y)
        block = interp.predict_block(plane, 0, 0, (-80, -80), interp.SIXTAP_TAPS)
        self.assertEqual(block, [1] * 16)

    def test_replication_right(self):
        plane = FunctionPlane(16, 16, lambda x, y: 1 + x + 16 * y)
        block = interp.predict_block(plane, 0, 0, (0, 800), interp.SIXTAP_TAPS)
        self.assertEqual(block, [16, 16, 16, 16, 32, 32, 32, 32, 48, 48, 48, 48, 64, 64, 64, 64])

    def test_replication_below(self):
        plane = FunctionPlane(16, 16, lambda x, y: 1 + x + 16 * y)
        block = interp.predict_block(plane, 4, 12, (8 * 3000, 0), interp.SIXTAP_TAPS)
        self.assertEqual(block, [241 + 4 + c for c in range(4)] * 4)


class Clamp(unittest.TestCase):
    def test_first_macroblock(self):
        bounds = mv.clamp_bounds(0, 0, 4, 3)
        self.assertEqual(bounds, (-128, 512, -128, 384))
        self.assertEqual(mv.clamp_vector((-1000, 1000), bounds), (-128, 512))

    def test_last_macroblock(self):
        bounds = mv.clamp_bounds(3, 2, 4, 3)
        self.assertEqual(bounds, (-512, 128, -384, 128))
        self.assertEqual(mv.clamp_vector((500, -600), bounds), (128, -512))

    def test_new_is_not_clamped_but_nearest_is(self):
        frame = engine.Frame(engine.frame_beat(4, 3), [0x10000000] * 12, [0] * 4, memory.PlaneCache())
        frame.add_macroblock(engine.macroblock_beat(1, mv.LAST, mv.NEW), [(-1000, 1500), (0, 0)])
        frame.add_macroblock(engine.macroblock_beat(1, mv.LAST, mv.NEAREST), [])
        self.assertEqual(frame.info[0][0].vector, (-2000, 3000))
        self.assertEqual(frame.info[0][1].vector, (-128, 384))


class NearVectors(unittest.TestCase):
    bias = (0, 0, 0, 0)

    def test_swap_on_weight(self):
        a, b = (8, 8), (16, 0)
        result = mv.find_near(inter(1, a), inter(1, b), inter(1, b), mv.LAST, self.bias)
        self.assertEqual(result, (b, b, a))

    def test_above_left_merges_with_nearest(self):
        a, b = (8, 8), (16, 0)
        result = mv.find_near(inter(1, a), inter(1, b), inter(1, a), mv.LAST, self.bias)
        self.assertEqual(result, (a, a, b))

    def test_zero_outweighs_nearest(self):
        c = (-6, 4)
        result = mv.find_near(mv.OUTSIDE, inter(1, (0, 0)), inter(1, c), mv.LAST, self.bias)
        self.assertEqual(result, ((0, 0), c, (0, 0)))

    def test_border_is_not_counted(self):
        # in row 0 the border is intra, so the left vector alone becomes best
        c = (10, -2)
        result = mv.find_near(mv.OUTSIDE, inter(1, c), mv.OUTSIDE, mv.LAST, self.bias)
        self.assertEqual(result, (c, c, (0, 0)))

    def test_sign_bias_flip(self):
        sign_bias = (0, 0, 1, 0)
        left = inter(mv.LAST, (40, -24))
        golden = mv.find_near(mv.OUTSIDE, left, mv.OUTSIDE, mv.GOLDEN, sign_bias)
        altref = mv.find_near(mv.OUTSIDE, left, mv.OUTSIDE, mv.ALTREF, sign_bias)
        self.assertEqual(golden[1], (-40, 24))
        self.assertEqual(altref[1], (40, -24))

    def test_wrap(self):
        self.assertEqual(mv.add_delta((-256, 0), (-0x4000, 0)), (32512, 0))
        self.assertEqual(mv.bias((-32768, 2), 2, 1, (0, 0, 1, 0)), (-32768, -2))


class Split(unittest.TestCase):
    def test_left_and_above_sources(self):
        left_blocks = [(2 * k, 0) for k in range(16)]
        left = mv.MacroblockVectors(mv.LAST, True, left_blocks[15], left_blocks)
        above = inter(mv.GOLDEN, (6, 6))
        modes = [mv.LEFT4X4, mv.ABOVE4X4, mv.LEFT4X4, mv.LEFT4X4]
        blocks = mv.split_vectors(mv.SPLIT_8X8, modes, left, above, (0, 0), [])
        self.assertEqual(blocks[0], (6, 0))
        self.assertEqual(blocks[2], (6, 6))
        self.assertEqual(blocks[8], (22, 0))
        self.assertEqual(blocks[10], (22, 0))
        self.assertEqual(blocks[15], (22, 0))

    def test_new_partitions_take_deltas_in_order(self):
        modes = [mv.NEW4X4, mv.ZERO4X4]
        blocks = mv.split_vectors(mv.SPLIT_16X8, modes, mv.OUTSIDE, mv.OUTSIDE, (4, -4), [(1, 2)])
        self.assertEqual(blocks[:8], [(6, 0)] * 8)
        self.assertEqual(blocks[8:], [(0, 0)] * 8)

    def test_delta_beats_due(self):
        modes = [mv.NEW4X4, mv.NEW4X4, mv.ZERO4X4, mv.NEW4X4] + [mv.NEW4X4] * 12
        self.assertEqual(engine.deltas_due(mv.SPLIT, mv.SPLIT_8X8, modes), 2)
        self.assertEqual(engine.deltas_due(mv.SPLIT, mv.SPLIT_16X8, modes), 1)
        self.assertEqual(engine.deltas_due(mv.NEW, 0, modes), 1)


class Chroma(unittest.TestCase):
    def test_negative_sums_round_away_from_zero(self):
        self.assertEqual(mv.average_four([-6, -2, -2, -2]), -2)
        self.assertEqual(mv.average_four([-1, -1, -1, -1]), -1)
        self.assertEqual(mv.average_four([-1, -1, -1, 0]), 0)
        self.assertEqual(mv.average_four([4, 0, 0, 0]), 1)

    def test_split_groups(self):
        blocks = [(0, 0)] * 16
        blocks[10] = blocks[11] = blocks[14] = blocks[15] = (-6, 10)
        self.assertEqual(mv.chroma_vectors(blocks, True, False), [(0, 0), (0, 0), (0, 0), (-3, 5)])

    def test_unsplit_and_full_pixel(self):
        self.assertEqual(mv.chroma_vectors([(-6, 10)] * 16, False, False), [(-3, 5)] * 4)
        self.assertEqual(mv.chroma_vectors([(-18, 26)] * 16, False, True), [(-16, 8)] * 4)


class Formats(unittest.TestCase):
    def test_memory_byte(self):
        self.assertEqual(memory.memory_byte(0x10000000, 0), 0x10)
        self.assertEqual(memory.memory_byte(0x10000000, 1), 0x95)

    def test_tile_address(self):
        self.assertEqual(memory.tile_address(0x20000000, 48, 33, 17), 0x20000000 + 3 * 512 + 32 + 1)

    def test_banks(self):
        # word 1 of an odd row; beat 3 carries words 2 and 3 of tile row 1
        self.assertEqual(memory.bank_of(40, 7), 5)
        self.assertEqual(memory.beat_banks(3), {6, 7})
        self.assertEqual(memory.beat_banks(28), {0, 1})
        # a 21-pixel row from x = 6 spans words 0 to 3, and one far right of a 48-pixel plane reads only its last word
        self.assertEqual(memory.window_banks(64, 16, 6, 0, 21, 1), [{0, 1, 2, 3}])
        self.assertEqual(memory.window_banks(48, 16, 500, 2, 21, 2), [{1}, {5}])
        self.assertEqual(engine.window(0, 16, 8, 4, (-16, 24)), (17, 4, 9, 9))
        self.assertEqual(engine.window(1, 16, 8, 16, (-16, 24)), (19, 6, 17, 17))

    def test_beats(self):
        word = engine.frame_beat(11, 9, 3, 1, 1, 0, 3, 2, 1)
        self.assertEqual(word, (1 << 62) | 11 | 9 << 8 | 3 << 16 | 1 << 18 | 1 << 19 | 3 << 21 | 2 << 23 | 1 << 25)
        delta = engine.delta_beat((-1, 2), (3, -4))
        self.assertEqual(delta, (3 << 62) | 0x7FFF << 45 | 2 << 30 | 3 << 15 | 0x7FFC)
        self.assertEqual(engine.prediction_hex(list(range(16)), True), "1" + "".join("%02x" % k for k in range(15, -1, -1)))

    def test_parser_discards(self):
        model = engine.Engine([0x10000000] * 12)
        model.push(engine.macroblock_beat(1))
        model.push(engine.frame_beat(3, 1))
        model.push(engine.delta_beat((0, 0)))
        model.push(engine.macroblock_beat(1, mv.INTRA, mv.ZERO))
        model.push(engine.macroblock_beat(1, mv.LAST, 6))
        beats = model.push(engine.macroblock_beat(1, mv.LAST, mv.ZERO))
        self.assertEqual(model.discarded, 4)
        self.assertEqual(len(beats), 24)
        self.assertEqual([last for _, last in beats].count(True), 1)


if __name__ == "__main__":
    unittest.main()
