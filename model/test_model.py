"""Self-test of the Lilongwe-SPB reference model and its vector files."""

import random
import struct
import unittest
from fractions import Fraction

import gen_cases
import spb_model as model
from spb_model import FFMA, FMUL, FADD, CANONICAL_NAN, fma32

ONE = 0x3F800000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NANS = [0x7FC00000, 0xFFC00000, 0x7FC00001, 0x7FFFFFFF, 0x7F800001, 0xFF800001, 0x7FA00000, 0xFFBFFFFF]


def ffma(a, b, c):
    return fma32(FFMA, 0, 0, a, b, c)


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def binary32_of(value):
    """Round a binary64 value to binary32 bits through the C cast in struct."""
    if value != value:
        return CANONICAL_NAN
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return NEGATIVE_INFINITY if value < 0 else INFINITY


def rounding_value(word):
    """Binary32 value as a Fraction; infinity counts as 2^128, the next step above the largest finite."""
    if word & 0x7FFFFFFF == INFINITY:
        return Fraction(2 ** 128)
    return Fraction(to_float(word & 0x7FFFFFFF))


def nearest_binary32(exact):
    """Round a nonzero Fraction by comparing it with the midpoint of its two binary32 neighbours."""
    magnitude = abs(exact)
    lower = binary32_of(float(magnitude))
    while rounding_value(lower) > magnitude:
        lower -= 1
    while lower < INFINITY and rounding_value(lower + 1) <= magnitude:
        lower += 1

    result = lower
    if lower < INFINITY and rounding_value(lower) != magnitude:
        midpoint = (rounding_value(lower) + rounding_value(lower + 1)) / 2
        if magnitude > midpoint or (magnitude == midpoint and lower & 1):
            result = lower + 1
    return result | (0x80000000 if exact < 0 else 0)


def is_finite(value):
    return value == value and abs(value) != float("inf")


def random_operand(rng, near=None):
    """Exponents near 1.0, near the ends of the range, subnormals and specials."""
    field = rng.choice([0, 0, 1, 2, 100, 110, 120, 127, 127, 130, 140, 150, 253, 254, 255,
                        rng.randrange(256), rng.randrange(256)])
    if near is not None and rng.randrange(4):
        field = min(max(((near >> 23) & 0xFF) + rng.randrange(-28, 29), 0), 255)
    if field == 255 and rng.randrange(2):
        fraction = 0
    else:
        fraction = rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23), rng.getrandbits(23)])
    return (rng.getrandbits(1) << 31) | (field << 23) | fraction


class KnownResultTest(unittest.TestCase):

    def test_basic_values(self):
        self.assertEqual(ffma(ONE, ONE, ONE), 0x40000000)
        self.assertEqual(ffma(0x40000000, 0x40400000, 0x40800000), 0x41200000)
        self.assertEqual(fma32(FMUL, 0, 0, 0x3FC00000, 0x3FC00000, 0x12345678), 0x40100000)
        self.assertEqual(fma32(FADD, 0, 0, 0x3FC00000, 0x12345678, 0x3FC00000), 0x40400000)
        self.assertEqual(fma32(FFMA, 1, 0, 0x40000000, 0x40400000, 0x40800000), 0xC0000000)
        self.assertEqual(fma32(FFMA, 0, 1, 0x40000000, 0x40400000, 0x40800000), 0x40000000)

    def test_smallest_normal_boundary(self):
        # (2^-126)(1 - 2^-24) is a tie between the largest subnormal and 2^-126
        self.assertEqual(ffma(MIN_NORMAL, 0x3F7FFFFF, 0), MIN_NORMAL)
        self.assertEqual(ffma(MIN_NORMAL, 0x3F7FFFFE, 0), 0x007FFFFF)
        self.assertEqual(ffma(0x007FFFFF, ONE, 0x00000001), MIN_NORMAL)
        self.assertEqual(ffma(MIN_NORMAL, ONE, 0x80000001), 0x007FFFFF)
        self.assertEqual(ffma(MIN_NORMAL, 0x3F800001, 0), 0x00800001)
        self.assertEqual(ffma(0x007FFFFF, 0x3F800001, 0), MIN_NORMAL)
        self.assertEqual(ffma(0x20000000, 0x20000000, 0), MIN_NORMAL)

    def test_smallest_subnormal_products(self):
        self.assertEqual(ffma(0x1A000000, 0x1A800000, 0), 0x00000001)
        self.assertEqual(ffma(0x1A000000, 0x1A000000, 0), 0x00000000)
        self.assertEqual(ffma(0x9A000000, 0x1A000000, 0), 0x80000000)
        self.assertEqual(ffma(0x1A000001, 0x1A000000, 0), 0x00000001)
        self.assertEqual(ffma(0x1AC00000, 0x1A000000, 0), 0x00000002)
        self.assertEqual(ffma(0x1B200000, 0x1A000000, 0), 0x00000002)
        self.assertEqual(ffma(0x00000001, 0x00000001, 0x00000001), 0x00000001)
        self.assertEqual(ffma(0x00000001, 0x7F000000, 0), 0x34800000)

    def test_ties_to_even(self):
        self.assertEqual(ffma(0x33800000, ONE, ONE), ONE)
        self.assertEqual(ffma(0x33800000, ONE, 0x3F800001), 0x3F800002)
        self.assertEqual(ffma(0xB3000000, ONE, ONE), ONE)
        self.assertEqual(ffma(0xB3800000, ONE, 0x3F800001), ONE)
        self.assertEqual(ffma(0xB3800000, ONE, 0xBF800001), 0xBF800002)
        self.assertEqual(ffma(0x3F800001, 0x3FC00000, 0), 0x3FC00002)
        self.assertEqual(ffma(0x3F800003, 0x3FC00000, 0), 0x3FC00004)
        self.assertEqual(ffma(0x33800001, ONE, ONE), 0x3F800001)
        self.assertEqual(ffma(0x337FFFFF, ONE, ONE), ONE)

    def test_carry_into_exponent(self):
        self.assertEqual(ffma(0x33800000, ONE, 0x3FFFFFFF), 0x40000000)
        self.assertEqual(ffma(0x33000000, ONE, 0x3F7FFFFF), ONE)
        self.assertEqual(fma32(FADD, 1, 1, 0x33800000, 0, 0x3FFFFFFF), 0xC0000000)

    def test_double_rounding_trap(self):
        # The exact sum lies 2^-70 below a tie, which binary64 rounds onto the tie
        a, b, c = 0x3F800001, 0x337FFFFE, 0x3F800001
        naive = binary32_of(to_float(a) * to_float(b) + to_float(c))
        self.assertEqual(naive, 0x3F800002)
        self.assertEqual(ffma(a, b, c), 0x3F800001)

    def test_overflow(self):
        self.assertEqual(ffma(MAX_FINITE, ONE, 0x73000000), INFINITY)
        self.assertEqual(ffma(MAX_FINITE, ONE, 0x72FFFFFF), MAX_FINITE)
        self.assertEqual(ffma(0xFF7FFFFF, ONE, 0xF3000000), NEGATIVE_INFINITY)
        self.assertEqual(fma32(FMUL, 0, 0, 0x5F800000, 0x5F800000, 0), INFINITY)
        self.assertEqual(fma32(FMUL, 1, 0, 0x5F800000, 0x5F800000, 0), NEGATIVE_INFINITY)
        self.assertEqual(fma32(FADD, 0, 0, MAX_FINITE, 0, MAX_FINITE), INFINITY)
        self.assertEqual(ffma(0x5F7FFFFF, 0x5F7FFFFF, 0), 0x7F7FFFFE)
        # The product overflows alone, yet the fused sum is finite
        self.assertEqual(ffma(0x7F000000, 0x40000000, 0xFF000000), 0x7F000000)

    def test_invalid_operations(self):
        self.assertEqual(ffma(INFINITY, 0, ONE), CANONICAL_NAN)
        self.assertEqual(ffma(0x80000000, INFINITY, ONE), CANONICAL_NAN)
        self.assertEqual(fma32(FMUL, 1, 0, INFINITY, 0, 0), CANONICAL_NAN)
        self.assertEqual(ffma(INFINITY, ONE, NEGATIVE_INFINITY), CANONICAL_NAN)
        self.assertEqual(fma32(FADD, 0, 0, INFINITY, 0, NEGATIVE_INFINITY), CANONICAL_NAN)
        self.assertEqual(fma32(FADD, 0, 1, INFINITY, 0, INFINITY), CANONICAL_NAN)
        self.assertEqual(fma32(FADD, 1, 0, INFINITY, 0, INFINITY), CANONICAL_NAN)
        self.assertEqual(ffma(INFINITY, ONE, INFINITY), INFINITY)
        self.assertEqual(ffma(NEGATIVE_INFINITY, 0xBF800000, INFINITY), INFINITY)
        self.assertEqual(ffma(ONE, ONE, NEGATIVE_INFINITY), NEGATIVE_INFINITY)
        self.assertEqual(ffma(MAX_FINITE, 0x40000000, NEGATIVE_INFINITY), NEGATIVE_INFINITY)

    def test_nan_operands(self):
        for nan in NANS:
            self.assertEqual(ffma(nan, ONE, ONE), CANONICAL_NAN)
            self.assertEqual(ffma(ONE, nan, ONE), CANONICAL_NAN)
            self.assertEqual(ffma(ONE, ONE, nan), CANONICAL_NAN)
            self.assertEqual(ffma(INFINITY, 0, nan), CANONICAL_NAN)
            self.assertEqual(fma32(FMUL, 1, 1, nan, ONE, ONE), CANONICAL_NAN)
            self.assertEqual(fma32(FADD, 1, 1, ONE, ONE, nan), CANONICAL_NAN)

    def test_ignored_operands(self):
        self.assertEqual(fma32(FMUL, 0, 0, 0x40000000, 0x40400000, NANS[0]), 0x40C00000)
        self.assertEqual(fma32(FMUL, 0, 1, 0x40000000, 0x40400000, NEGATIVE_INFINITY), 0x40C00000)
        self.assertEqual(fma32(FADD, 0, 0, 0x40000000, NANS[4], 0x40400000), 0x40A00000)
        self.assertEqual(fma32(FADD, 0, 0, 0x40000000, 0, 0x40400000), 0x40A00000)
        self.assertEqual(fma32(FADD, 0, 0, INFINITY, 0, ONE), INFINITY)

    def test_zero_signs(self):
        self.assertEqual(fma32(FADD, 0, 0, 0x00000000, 0, 0x80000000), 0x00000000)
        self.assertEqual(fma32(FADD, 0, 0, 0x80000000, 0, 0x80000000), 0x80000000)
        self.assertEqual(fma32(FADD, 1, 1, 0x00000000, 0, 0x00000000), 0x80000000)
        self.assertEqual(fma32(FADD, 0, 0, 0x40400000, 0, 0xC0400000), 0x00000000)
        self.assertEqual(fma32(FADD, 0, 0, 0xC0400000, 0, 0x40400000), 0x00000000)
        self.assertEqual(fma32(FFMA, 1, 0, 0x40400000, 0x40A00000, 0x41700000), 0x00000000)
        self.assertEqual(fma32(FFMA, 1, 1, 0x40400000, 0x40A00000, 0x41700000), 0xC1F00000)
        self.assertEqual(ffma(0xC0400000, 0x40A00000, 0x41700000), 0x00000000)
        self.assertEqual(fma32(FMUL, 0, 0, 0x00000000, 0xBF800000, 0), 0x80000000)
        self.assertEqual(fma32(FMUL, 0, 0, 0x00000000, 0x3F800000, 0), 0x00000000)
        self.assertEqual(ffma(0x80000000, 0x3F800000, 0x00000000), 0x00000000)
        self.assertEqual(ffma(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
        self.assertEqual(ffma(0x80000000, 0x80000000, 0x80000000), 0x00000000)
        self.assertEqual(ffma(0x1A000000, 0x9A000000, 0x00000000), 0x80000000)


class Binary64CrossCheckTest(unittest.TestCase):
    """A product or sum of two binary32 values, held exactly in binary64, rounds once."""

    CASES = 20000

    def check_against_binary64(self, form, combine):
        rng = random.Random(form)
        checked = 0
        skipped = 0
        for _ in range(self.CASES):
            neg_product = rng.getrandbits(1)
            neg_addend = rng.getrandbits(1)
            a = random_operand(rng)
            other = random_operand(rng, a if form == FADD else None)
            first = -to_float(a) if neg_product else to_float(a)
            second = to_float(other)
            if form == FADD and neg_addend:
                second = -second
            value = combine(first, second)

            if is_finite(first) and is_finite(second) and is_finite(value):
                if Fraction(value) != combine(Fraction(first), Fraction(second)):
                    skipped += 1
                    continue

            if form == FMUL:
                result = fma32(FMUL, neg_product, neg_addend, a, other, random_operand(rng))
            else:
                result = fma32(FADD, neg_product, neg_addend, a, random_operand(rng), other)
            self.assertEqual(result, binary32_of(value),
                             f"form {form} flags {neg_product}{neg_addend} {a:08x} {other:08x}")
            checked += 1
        return checked, skipped

    def test_fmul_against_binary64(self):
        checked, skipped = self.check_against_binary64(FMUL, lambda x, y: x * y)
        self.assertEqual(skipped, 0)
        self.assertEqual(checked, self.CASES)

    def test_fadd_against_binary64(self):
        checked, skipped = self.check_against_binary64(FADD, lambda x, y: x + y)
        self.assertGreater(checked, self.CASES * 3 // 4)


class ExactRoundingTest(unittest.TestCase):

    def test_ffma_against_fraction_rounding(self):
        rng = random.Random(FFMA)
        checked = 0
        while checked < 4000:
            neg_product = rng.getrandbits(1)
            neg_addend = rng.getrandbits(1)
            a = random_operand(rng)
            b = random_operand(rng)
            c = random_operand(rng)
            if rng.randrange(2):
                field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randrange(-80, 81)
                c = (c & 0x807FFFFF) | (min(max(field, 0), 254) << 23)
            operands = [to_float(word) for word in (a, b, c)]
            if not all(is_finite(value) for value in operands):
                continue
            product = Fraction(operands[0]) * Fraction(operands[1])
            exact = -product if neg_product else product
            exact += -Fraction(operands[2]) if neg_addend else Fraction(operands[2])
            if exact == 0:
                continue
            self.assertEqual(fma32(FFMA, neg_product, neg_addend, a, b, c), nearest_binary32(exact),
                             f"flags {neg_product}{neg_addend} {a:08x} {b:08x} {c:08x}")
            checked += 1


class ShuffleTest(unittest.TestCase):

    def sources(self, mode, b, c):
        return [model.shuffle_source(mode, b, c, t) for t in range(32)]

    def test_idx(self):
        self.assertEqual(self.sources(model.IDX, 5, 31), [5] * 32)
        self.assertEqual(self.sources(model.IDX, 5, 4), list(range(32)))
        self.assertEqual(model.shuffle_source(model.IDX, 0, 0, 9), 0)
        self.assertEqual(model.shuffle_source(model.IDX, 31, 31, 3), 31)

    def test_up(self):
        self.assertEqual(model.shuffle_source(model.UP, 1, 0, 0), 0)
        self.assertEqual(model.shuffle_source(model.UP, 1, 0, 5), 4)
        self.assertEqual(model.shuffle_source(model.UP, 8, 8, 15), 15)
        self.assertEqual(model.shuffle_source(model.UP, 8, 8, 16), 8)
        self.assertEqual(model.shuffle_source(model.UP, 31, 0, 31), 0)
        self.assertEqual(model.shuffle_source(model.UP, 31, 1, 31), 31)

    def test_down(self):
        self.assertEqual(model.shuffle_source(model.DOWN, 1, 31, 30), 31)
        self.assertEqual(model.shuffle_source(model.DOWN, 1, 31, 31), 31)
        self.assertEqual(model.shuffle_source(model.DOWN, 1, 7, 6), 7)
        self.assertEqual(model.shuffle_source(model.DOWN, 1, 7, 7), 7)
        self.assertEqual(model.shuffle_source(model.DOWN, 1, 7, 8), 8)
        self.assertEqual(model.shuffle_source(model.DOWN, 16, 31, 15), 31)
        self.assertEqual(model.shuffle_source(model.DOWN, 16, 31, 16), 16)

    def test_xor(self):
        self.assertEqual(self.sources(model.XOR, 1, 31)[:4], [1, 0, 3, 2])
        self.assertEqual(self.sources(model.XOR, 31, 31), list(range(31, -1, -1)))
        self.assertEqual(model.shuffle_source(model.XOR, 16, 15, 3), 3)
        self.assertEqual(model.shuffle_source(model.XOR, 16, 15, 19), 3)
        self.assertEqual(model.shuffle_source(model.XOR, 0, 0, 0), 0)

    def test_quad_coarse(self):
        table = {0: [0, 0, 0, 0], 2: [1, 1, 1, 1], 1: [0, 0, 0, 0], 3: [2, 2, 2, 2]}
        for b, positions in table.items():
            for c in (0, 31):
                expected = [4 * (t // 4) + positions[t % 4] for t in range(32)]
                self.assertEqual(self.sources(model.QUAD_COARSE, b, c), expected)
        self.assertEqual(model.shuffle_source(model.QUAD_COARSE, 2, 0, 13), 13)
        self.assertEqual(model.shuffle_source(model.QUAD_COARSE, 3, 0, 13), 14)
        self.assertEqual(model.shuffle_source(model.QUAD_COARSE, 6, 5, 13), 13)

    def test_quad_fine(self):
        table = {0: [0, 0, 2, 2], 2: [1, 1, 3, 3], 1: [0, 1, 0, 1], 3: [2, 3, 2, 3]}
        for b, positions in table.items():
            for c in (0, 31):
                expected = [4 * (t // 4) + positions[t % 4] for t in range(32)]
                self.assertEqual(self.sources(model.QUAD_FINE, b, c), expected)
        self.assertEqual(model.shuffle_source(model.QUAD_FINE, 0, 0, 23), 22)
        self.assertEqual(model.shuffle_source(model.QUAD_FINE, 3, 0, 21), 23)
        self.assertEqual(model.shuffle_source(model.QUAD_FINE, 29, 0, 21), 21)

    def test_fine_x_derivative(self):
        values = [0x00000000 | (t << 23) for t in range(1, 33)]
        high = model.shuffle(model.QUAD_FINE, 2, 0, values)
        low = model.shuffle(model.QUAD_FINE, 0, 0, values)
        derivative = [fma32(FADD, 0, 1, high[t], 0, low[t]) for t in range(32)]
        expected = [fma32(FADD, 0, 1, values[4 * (t // 4) + (t & 2) + 1], 0, values[4 * (t // 4) + (t & 2)])
                    for t in range(32)]
        self.assertEqual(derivative, expected)
        self.assertEqual(derivative[0], fma32(FADD, 0, 1, 2 << 23, 0, 1 << 23))

    def test_reserved_modes(self):
        for mode in (6, 7):
            for b, c in [(0, 0), (1, 31), (31, 0), (16, 8)]:
                self.assertEqual(self.sources(mode, b, c), list(range(32)))

    def test_field_range(self):
        with self.assertRaises(ValueError):
            model.shuffle_source(8, 0, 0, 0)
        with self.assertRaises(ValueError):
            model.shuffle_source(model.IDX, 32, 0, 0)


class MappingTest(unittest.TestCase):

    def test_register_location(self):
        self.assertEqual(model.register_location(0, 0, 0), (0, 0x00))
        self.assertEqual(model.register_location(5, 0, 3), (1, 0x07))
        self.assertEqual(model.register_location(6, 2, 1), (2, 0x45))
        self.assertEqual(model.register_location(31, 7, 3), (3, 0xFF))
        self.assertEqual(model.register_location(12, 4, 2), (0, 0x8E))

    def test_register_rows_are_distinct(self):
        places = {model.register_location(r, w, b) for r in range(32) for w in range(8) for b in range(4)}
        self.assertEqual(len(places), 1024)
        self.assertEqual({bank for bank, _ in places}, {0, 1, 2, 3})
        self.assertTrue(all(0 <= row < 256 for _, row in places))

    def test_thread_location(self):
        self.assertEqual(model.thread_location(0), (0, 0, 0, 0))
        self.assertEqual(model.thread_location(3), (3, 0, 1, 1))
        self.assertEqual(model.thread_location(13), (5, 1, 2, 1))
        self.assertEqual(model.thread_location(22), (6, 2, 3, 0))
        self.assertEqual(model.thread_location(31), (7, 3, 3, 1))
        for t in range(32):
            where = model.thread_location(t)
            self.assertEqual(model.thread_at(where.partition, where.beat, where.half), t)

    def test_quad_spans_two_partitions(self):
        for quad in range(8):
            partitions = {model.thread_location(4 * quad + k).partition for k in range(4)}
            self.assertEqual(partitions, {0, 1} if quad % 2 == 0 else {2, 3})

    def test_pack_beat(self):
        values = [0x100 + t for t in range(32)]
        self.assertEqual(model.pack_beat(values, 2, 1), (0x10D << 32) | 0x10C)
        self.assertEqual(model.pack_beat(values, 0, 0), (0x101 << 32) | 0x100)


class ConstantStoreTest(unittest.TestCase):

    def test_constant_location(self):
        self.assertEqual(model.constant_location(0), (0, 0, 0))
        self.assertEqual(model.constant_location(1), (0, 0, 1))
        self.assertEqual(model.constant_location(511), (0, 255, 1))
        self.assertEqual(model.constant_location(512), (1, 0, 0))
        self.assertEqual(model.constant_location(679), (1, 83, 1))
        self.assertEqual(model.fill_address(679), 0x153)

    def test_fill_visibility(self):
        fills = [(14, 5, 0x3333333344444444), (10, 5, 0x1111111122222222), (20, 6, 0x5555555566666666)]
        self.assertIsNone(model.constant_seen(fills, 10, 10))
        self.assertEqual(model.constant_seen(fills, 11, 10), 0x22222222)
        self.assertEqual(model.constant_seen(fills, 11, 11), 0x11111111)
        self.assertEqual(model.constant_seen(fills, 14, 10), 0x22222222)
        self.assertEqual(model.constant_seen(fills, 15, 10), 0x44444444)
        self.assertEqual(model.constant_seen(fills, 15, 11), 0x33333333)
        self.assertIsNone(model.constant_seen(fills, 20, 12))
        self.assertEqual(model.constant_seen(fills, 21, 13), 0x55555555)
        self.assertIsNone(model.constant_seen(fills, 21, 12 + 512))

    def test_one_fill_per_edge(self):
        with self.assertRaises(ValueError):
            model.constant_seen([(3, 0, 0), (3, 1, 0)], 9, 0)


class ShuffleTimingTest(unittest.TestCase):

    def test_latency_at_the_ports(self):
        self.assertEqual(model.SHUFFLE_LATENCY_OFFSET, 9)
        accept = 100
        first_read = accept + 6
        last_write = first_read + model.SHUFFLE_LATENCY_NOMINAL
        top_release = last_write + 2
        self.assertEqual(model.shuffle_latency(accept, top_release + 1), 13)
        self.assertLessEqual(model.SHUFFLE_LATENCY_NOMINAL, model.SHUFFLE_LATENCY_LIMIT)


class VectorFileTest(unittest.TestCase):

    def read(self, name):
        return (gen_cases.CASES_DIRECTORY / name).read_text()

    def test_fma_vectors(self):
        text = self.read("fma_vectors.hex")
        lines = text.splitlines()
        self.assertEqual(lines[0], gen_cases.HEADER)
        self.assertEqual(len(lines), 1 + gen_cases.FMA_LINES)

        flag_sets = set()
        for start in range(1, len(lines), 32):
            groups = set()
            for line in lines[start:start + 32]:
                self.assertRegex(line, r"^[0-9a-f]{33}$")
                word = int(line, 16)
                form, neg_product, neg_addend = word >> 130, (word >> 129) & 1, (word >> 128) & 1
                a, b, c, expected = [(word >> shift) & 0xFFFFFFFF for shift in (96, 64, 32, 0)]
                self.assertEqual(fma32(form, neg_product, neg_addend, a, b, c), expected, line)
                groups.add((form, neg_product, neg_addend))
            self.assertEqual(len(groups), 1)
            flag_sets |= groups
        self.assertEqual(len(flag_sets), 12)
        self.assertEqual(text, gen_cases.fma_text())

    def test_shuffle_cases(self):
        text = self.read("shuffle_cases.hex")
        lines = text.splitlines()
        self.assertEqual(lines[0], gen_cases.HEADER)
        self.assertEqual(lines[1], f"// cases {len(lines) - 2}")
        self.assertLessEqual(len(lines) - 2, 256)

        cases = set()
        for line in lines[2:]:
            self.assertRegex(line, r"^[0-9a-f]{44}$")
            word = int(line, 16)
            self.assertEqual(word >> 173, 0)
            mode, b, c = word >> 170, (word >> 165) & 31, (word >> 160) & 31
            sources = [(word >> (5 * (31 - t))) & 31 for t in range(32)]
            self.assertEqual(sources, [model.shuffle_source(mode, b, c, t) for t in range(32)], line)
            cases.add((mode, b, c))

        corners = [0, 1, 7, 8, 16, 31]
        for mode in range(4):
            for b in corners:
                for c in corners:
                    self.assertIn((mode, b, c), cases)
        self.assertEqual({mode for mode, _, _ in cases}, set(range(8)))
        derivatives = {(mode, b) for mode, b, _ in cases if mode in (4, 5) and b < 4}
        self.assertEqual(len(derivatives), 8)
        self.assertEqual(text, gen_cases.shuffle_text())


if __name__ == "__main__":
    unittest.main()
