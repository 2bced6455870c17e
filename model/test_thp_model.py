import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import thp_model as m


def identity_coef(width=15, gain=(1024, 0)):
    b = {key: (0, 0) for key in m.FEEDBACK_ORDER}
    return {"b": b, "g": [gain] * 4, "w": [width] * 4}


class Rounding(unittest.TestCase):

    def test_half_up_positive(self):
        self.assertEqual(m.round_shift(512), 1)
        self.assertEqual(m.round_shift(511), 0)
        self.assertEqual(m.round_shift(1536), 2)

    def test_negative_halves(self):
        # -0.5 and -1.5 round towards plus infinity
        self.assertEqual(m.round_shift(-512), 0)
        self.assertEqual(m.round_shift(-513), -1)
        self.assertEqual(m.round_shift(-1536), -1)
        self.assertEqual(m.round_shift(-1537), -2)

    def test_feedback_half(self):
        # b10 = 0.5 on u0 = -1 leaves s1 = +0.5 on line 1
        coef = identity_coef()
        coef["b"][(1, 0)] = (512, 0)
        y = m.precode([(-1, 0), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (-1, 0))
        self.assertEqual(y[1], (1, 0))

    def test_feedback_negative_half(self):
        coef = identity_coef()
        coef["b"][(1, 0)] = (512, 0)
        y = m.precode([(1, 0), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[1], (0, 0))


class Wrapping(unittest.TestCase):

    def test_width_one(self):
        # a 0 field keeps one bit, so only -1 and 0 remain
        coef = identity_coef(width=0)
        y = m.precode([(1, 2), (3, -2), (-1, 0), (5, -3)], coef)
        self.assertEqual(y, [(-1, 0), (-1, 0), (-1, 0), (-1, -1)])

    def test_width_sixteen(self):
        coef = identity_coef(width=15)
        y = m.precode([(32767, -32768), (-1, 1), (0, 0), (12345, -54)], coef)
        self.assertEqual(y, [(32767, -32768), (-1, 1), (0, 0), (12345, -54)])

    def test_sixteen_bit_overflow_wraps(self):
        # 32767 - (-1.0 * 1) = 32768, which wraps to -32768
        coef = identity_coef(width=15)
        coef["b"][(1, 0)] = (-1024, 0)
        y = m.precode([(1, 0), (32767, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[1], (-32768, 0))

    def test_partial_width(self):
        coef = identity_coef()
        coef["w"] = [3, 4, 7, 14]
        y = m.precode([(9, -9), (17, 16), (200, -129), (20000, -20000)], coef)
        self.assertEqual(y, [(-7, 7), (-15, -16), (-56, 127), (-12768, 12768)])

    def test_feedback_uses_wrapped_value(self):
        # u0 wraps 13 to -3 at 4 bits, and b10 = 1.0 feeds -3 back
        coef = identity_coef()
        coef["w"] = [3, 15, 15, 15]
        coef["g"] = [(2047, 0)] * 4
        coef["b"][(1, 0)] = (1024, 0)
        y = m.precode([(13, 0), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (-6, 0))
        self.assertEqual(y[1], (6, 0))


class Gain(unittest.TestCase):

    def test_minus_two(self):
        coef = identity_coef(gain=(-2048, 0))
        y = m.precode([(100, -7), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (-200, 14))

    def test_largest_positive(self):
        # 2047/1024 * 100 = 199.9, rounds to 200
        coef = identity_coef(gain=(2047, 0))
        y = m.precode([(100, 3), (1024, -1024), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (200, 6))
        self.assertEqual(y[1], (2047, -2047))

    def test_imaginary_gain(self):
        coef = identity_coef(gain=(0, -2048))
        y = m.precode([(100, -7), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (-14, -200))

    def test_saturation(self):
        coef = identity_coef(gain=(-2048, 0))
        y = m.precode([(-32768, 32767), (0, 0), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (32767, -32768))
        coef = identity_coef(gain=(2047, 2047))
        y = m.precode([(32767, 32767), (-32768, -32768), (0, 0), (0, 0)], coef)
        self.assertEqual(y[0], (0, 32767))
        self.assertEqual(y[1], (0, -32768))

    def test_saturation_bounds(self):
        self.assertEqual(m.saturate(40000), 32767)
        self.assertEqual(m.saturate(-40000), -32768)
        self.assertEqual(m.saturate(32767), 32767)
        self.assertEqual(m.saturate(-32768), -32768)


class Packing(unittest.TestCase):

    def test_coef_round_trip(self):
        coef = {
            "b": {key: (index * 100 - 2048, 2047 - index) for index, key in
                  enumerate(m.FEEDBACK_ORDER)},
            "g": [(-2048, 2047), (1, -1), (0, 5), (1023, -1024)],
            "w": [0, 15, 7, 9],
        }
        word = m.pack_coef(coef)
        self.assertLess(word, 1 << 256)
        self.assertEqual(m.unpack_coef(word), coef)

    def test_coef_field_positions(self):
        coef = identity_coef(width=0, gain=(0, 0))
        coef["b"][(3, 2)] = (0, -1)
        self.assertEqual(m.pack_coef(coef), 0xFFF << 132)
        coef = identity_coef(width=0, gain=(0, 0))
        coef["g"][0] = (1, 0)
        coef["w"][3] = 0xA
        self.assertEqual(m.pack_coef(coef), (1 << 144) | (0xA << 252))

    def test_point_layout(self):
        word = m.pack_points([(1, 0), (0, -1), (0, 0), (-32768, 0)])
        self.assertEqual(word, 1 | (0xFFFF << 48) | (0x8000 << 96))
        self.assertEqual(m.unpack_points(word), [(1, 0), (0, -1), (0, 0), (-32768, 0)])


class LineMask(unittest.TestCase):

    def full_coef(self, seed):
        import random
        rng = random.Random(seed)
        pick = lambda: (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        return {"b": {key: pick() for key in m.FEEDBACK_ORDER},
                "g": [pick() for _ in range(4)], "w": [rng.randint(0, 15) for _ in range(4)]}

    def test_all_enabled_is_unmasked(self):
        coef = self.full_coef(1)
        points = [(1234, -4321), (-32768, 32767), (77, -7), (30000, -30000)]
        self.assertEqual(m.precode(points, coef, 0xF), m.precode(points, coef))

    def test_disabled_line_is_zero_and_silent(self):
        for seed in range(20):
            coef = self.full_coef(seed)
            points = [(seed * 911 - 9000, 5000 - seed * 37), (-32768, 32767), (77, -7), (30000, -30000)]
            for mask in range(16):
                y = m.precode(points, coef, mask)
                for j in range(4):
                    if not (mask >> j) & 1:
                        self.assertEqual(y[j], (0, 0))
                # A disabled line feeds nothing: zeroing its input changes no other line
                for j in range(4):
                    if not (mask >> j) & 1:
                        quiet = list(points)
                        quiet[j] = (0, 0)
                        self.assertEqual(m.precode(quiet, coef, mask), y)

    def test_mask_word_fields(self):
        word = (1 << 256) - 1
        self.assertEqual(m.mask_word(word, 0xF), word)
        masked = m.mask_word(word, 0xE)
        # b10, b20, b30 and g0 cleared
        for low, high in [(0, 24), (24, 48), (72, 96), (144, 168)]:
            self.assertEqual((masked >> low) & ((1 << (high - low)) - 1), 0)
        self.assertEqual(masked >> 240, 0xFFFF)
        self.assertEqual(bin(m.mask_word(word, 0x0) & ((1 << 240) - 1)).count("1"), 0)


if __name__ == "__main__":
    unittest.main()
