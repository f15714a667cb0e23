"""Scaling of one Gram entry to BF16."""

import bisect
import math
import pathlib
import random
import struct
import sys
import unittest
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dot_model as model  # noqa: E402

SCALE_CASES = ROOT / "tests" / "cases" / "scale_cases.hex"


# second formulation
#
# The float64 product is exact here (at most 38 significant bits, exponents
# -266 to 277), so it gives the IEEE rules for NaN, infinity and signed zero
# directly. Rounding then searches a table of every finite BF16 value, with
# 2^128 standing in for infinity.

def bf16_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits << 16))[0]


FINITE_VALUES = [Fraction(bf16_to_float(code)) for code in range(0x7F80)] + [Fraction(2 ** 128)]


def reference_scale(gram, scale_i, scale_j):
    product = float(gram) * bf16_to_float(scale_i) * bf16_to_float(scale_j)
    if math.isnan(product):
        return 0x7FC0
    sign = 0x8000 if math.copysign(1.0, product) < 0 else 0
    if math.isinf(product):
        return sign | 0x7F80

    magnitude = Fraction(abs(product))
    above = bisect.bisect_left(FINITE_VALUES, magnitude)
    if above == len(FINITE_VALUES):
        return sign | 0x7F80
    if FINITE_VALUES[above] == magnitude:
        return sign | above

    below = above - 1
    distance_below = magnitude - FINITE_VALUES[below]
    distance_above = FINITE_VALUES[above] - magnitude
    if distance_below < distance_above or (distance_below == distance_above and below % 2 == 0):
        return sign | below
    return sign | above


# known answers, worked by hand: (G, s_i, s_j, result)

EXACT = [
    (1, 0x3F80, 0x3F80, 0x3F80),
    (-1, 0x3F80, 0x3F80, 0xBF80),
    (3, 0x3FC0, 0x4000, 0x4110),
    (-5, 0xBF80, 0xC000, 0xC120),
    (1 << 21, 0x3F80, 0x3F80, 0x4A00),
    (-2080768, 0x3F80, 0x3F00, 0xC97E),
]

TIES = [
    (257, 0x3F80, 0x3F80, 0x4380),
    (259, 0x3F80, 0x3F80, 0x4382),
    (-257, 0x3F80, 0x3F80, 0xC380),
    (513, 0x3F80, 0x3F80, 0x4400),
    (515, 0x3F80, 0x3F80, 0x4401),
    (1023, 0x3F80, 0x3F80, 0x4480),
    (771, 0x3F00, 0x3F80, 0x43C1),
]

SUBNORMALS = [
    (1, 0x0001, 0x3F80, 0x0001),
    (1, 0x1E00, 0x1E80, 0x0001),
    (1, 0x1E00, 0x1E00, 0x0000),
    (3, 0x1E00, 0x1E00, 0x0002),
    (3, 0x1D80, 0x1E00, 0x0001),
    (-3, 0x0001, 0x3F00, 0x8002),
    (2, 0x0040, 0x3F80, 0x0080),
    (127, 0x0001, 0x3F80, 0x007F),
    (255, 0x0001, 0x3F00, 0x0080),
    (1, 0x0001, 0x0001, 0x0000),
    (1 << 21, 0x0001, 0x0001, 0x0000),
]

OVERFLOWS = [
    (1, 0x7F7F, 0x3F80, 0x7F7F),
    (2, 0x7F7F, 0x3F80, 0x7F80),
    (-2, 0x7F7F, 0x3F80, 0xFF80),
    (510, 0x7B00, 0x3F80, 0x7F7F),
    (509, 0x7B00, 0x3F80, 0x7F7E),
    (511, 0x7B00, 0x3F80, 0x7F80),
    (1 << 21, 0x7F7F, 0x7F7F, 0x7F80),
]

INFINITIES = [
    (-3, 0x7F80, 0x3F80, 0xFF80),
    (1, 0xFF80, 0xFF80, 0x7F80),
    (1, 0x7F80, 0x0001, 0x7F80),
    (-1, 0x8001, 0xFF80, 0xFF80),
    (5, 0x7F80, 0x0000, 0x7FC0),
    (5, 0x8000, 0x7F80, 0x7FC0),
    (0, 0x7F80, 0x3F80, 0x7FC0),
    (-5, 0xFF80, 0x8000, 0x7FC0),
]

NANS = [
    (1, 0x7FC1, 0x3F80, 0x7FC0),
    (-1, 0x3F80, 0xFF81, 0x7FC0),
    (0, 0xFFFF, 0x0000, 0x7FC0),
    (1, 0x7F81, 0x7F80, 0x7FC0),
    (1, 0x7F80, 0xFFC0, 0x7FC0),
    (1, 0x7FC0, 0x7FC0, 0x7FC0),
]

ZEROS = [
    (0, 0x3F80, 0x3F80, 0x0000),
    (0, 0xBF80, 0x3F80, 0x8000),
    (0, 0xBF80, 0xBF80, 0x0000),
    (2, 0x8000, 0x3F80, 0x8000),
    (-2, 0x8000, 0x3F80, 0x0000),
    (-2, 0x8000, 0x8000, 0x8000),
    (-1, 0x1E00, 0x1E00, 0x8000),
    (0, 0x0000, 0x7F7F, 0x0000),
]

KNOWN_ANSWERS = EXACT + TIES + SUBNORMALS + OVERFLOWS + INFINITIES + NANS + ZEROS


def random_case(rng):
    gram = rng.randint(-(1 << 21), 1 << 21)
    if rng.random() < 0.5:
        gram >>= rng.randint(0, 21)
    if rng.random() < 0.3:
        return gram, rng.getrandbits(16), rng.getrandbits(16)

    # keep the result near the BF16 range most of the time
    exponent_i = rng.randint(0, 254)
    exponent_j = max(0, min(254, 254 - exponent_i + rng.randint(-150, 150)))
    scale_i = (rng.getrandbits(1) << 15) | (exponent_i << 7) | rng.getrandbits(7)
    scale_j = (rng.getrandbits(1) << 15) | (exponent_j << 7) | rng.getrandbits(7)
    return gram, scale_i, scale_j


class KnownAnswers(unittest.TestCase):

    def check(self, table):
        for gram, scale_i, scale_j, expected in table:
            with self.subTest(gram=gram, scale_i=hex(scale_i), scale_j=hex(scale_j)):
                self.assertEqual(hex(model.scale(gram, scale_i, scale_j)), hex(expected))

    def test_exact_products(self):
        self.check(EXACT)

    def test_ties_to_even(self):
        self.check(TIES)

    def test_subnormals(self):
        self.check(SUBNORMALS)

    def test_overflow(self):
        self.check(OVERFLOWS)

    def test_infinite_scales(self):
        self.check(INFINITIES)

    def test_nan_scales(self):
        self.check(NANS)

    def test_zeros_and_sign(self):
        self.check(ZEROS)


class CrossCheck(unittest.TestCase):

    def test_reference_on_known_answers(self):
        for gram, scale_i, scale_j, expected in KNOWN_ANSWERS:
            with self.subTest(gram=gram, scale_i=hex(scale_i), scale_j=hex(scale_j)):
                self.assertEqual(hex(reference_scale(gram, scale_i, scale_j)), hex(expected))

    def test_random_against_reference(self):
        rng = random.Random(7)
        classes = set()
        for _ in range(20000):
            gram, scale_i, scale_j = random_case(rng)
            expected = reference_scale(gram, scale_i, scale_j)
            result = model.scale(gram, scale_i, scale_j)
            if result != expected:
                self.fail("scale(%d, 0x%04x, 0x%04x) = 0x%04x, reference 0x%04x"
                          % (gram, scale_i, scale_j, result, expected))
            classes.add(expected & 0x7F80)
        self.assertIn(0x0000, classes)
        self.assertIn(0x7F80, classes)
        self.assertGreater(len(classes), 200)

    def test_case_file(self):
        lines = SCALE_CASES.read_text().splitlines()
        self.assertTrue(lines[0].startswith("// generated by"))
        self.assertEqual(lines[-1], "f" * 20)

        checked = 0
        for line in lines[1:-1]:
            gram = int(line[0:8], 16)
            gram -= (gram >> 31) << 32
            scale_i, scale_j, expected = int(line[8:12], 16), int(line[12:16], 16), int(line[16:20], 16)
            self.assertLessEqual(abs(gram), 1 << 21, line)
            self.assertEqual(reference_scale(gram, scale_i, scale_j), expected, line)
            checked += 1
        self.assertGreaterEqual(checked, 3500)


if __name__ == "__main__":
    unittest.main()
