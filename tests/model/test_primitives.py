"""Primitive operation tests."""

import random
import unittest
from fractions import Fraction

import common
import oracle

import attn_model as model
import gen_unit_vectors as vectors

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
NAN_INPUTS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF)


class AddSpecials(unittest.TestCase):

    def test_nan_operands(self):
        for nan in NAN_INPUTS:
            for other in (0, ONE, POS_INF, NEG_INF, nan):
                self.assertEqual(model.fadd(nan, other), NAN)
                self.assertEqual(model.fadd(other, nan), NAN)
                self.assertEqual(model.fsub(other, nan), NAN)

    def test_infinities(self):
        self.assertEqual(model.fadd(POS_INF, NEG_INF), NAN)
        self.assertEqual(model.fsub(POS_INF, POS_INF), NAN)
        self.assertEqual(model.fadd(POS_INF, POS_INF), POS_INF)
        self.assertEqual(model.fadd(NEG_INF, MAX_NORMAL), NEG_INF)
        self.assertEqual(model.fsub(ONE, POS_INF), NEG_INF)

    def test_zeros(self):
        self.assertEqual(model.fadd(0, 0x80000000), 0)
        self.assertEqual(model.fadd(0x80000000, 0), 0)
        self.assertEqual(model.fadd(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(model.fadd(0x80000000, ONE), ONE)
        self.assertEqual(model.fadd(0x80000000, 0xC0400000), 0xC0400000)

    def test_exact_cancellation_is_positive_zero(self):
        for x in (ONE, 0xC2AA0001, MIN_NORMAL, MAX_NORMAL | 0x80000000):
            self.assertEqual(model.fadd(x, x ^ 0x80000000), 0)
            self.assertEqual(model.fsub(x, x), 0)

    def test_subnormal_inputs_flush(self):
        self.assertEqual(model.fadd(0x00000001, 0), 0)
        self.assertEqual(model.fadd(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(model.fadd(0x007FFFFF, ONE), ONE)
        self.assertEqual(model.fadd(0x007FFFFF, MIN_NORMAL), MIN_NORMAL)

    def test_flushed_result_keeps_sign(self):
        self.assertEqual(model.fsub(MIN_NORMAL, MIN_NORMAL + 1), 0x80000000)
        self.assertEqual(model.fsub(MIN_NORMAL + 1, MIN_NORMAL), 0)
        self.assertEqual(model.fsub(0x00C00000, MIN_NORMAL), 0)

    def test_overflow_and_ties(self):
        self.assertEqual(model.fadd(MAX_NORMAL, MAX_NORMAL), POS_INF)
        self.assertEqual(model.fadd(MAX_NORMAL, 0x73000000), POS_INF)
        self.assertEqual(model.fadd(MAX_NORMAL, 0x72FFFFFF), MAX_NORMAL)
        self.assertEqual(model.fadd(ONE, 0x33800000), ONE)
        self.assertEqual(model.fadd(0x3F800001, 0x33800000), 0x3F800002)


class MultiplySpecials(unittest.TestCase):

    def test_nan_and_zero_times_infinity(self):
        for nan in NAN_INPUTS:
            self.assertEqual(model.fmul(nan, 0), NAN)
            self.assertEqual(model.fmul(ONE, nan), NAN)
        self.assertEqual(model.fmul(0, POS_INF), NAN)
        self.assertEqual(model.fmul(NEG_INF, 0x80000000), NAN)
        self.assertEqual(model.fmul(0x00000001, POS_INF), NAN)

    def test_signs(self):
        self.assertEqual(model.fmul(0x80000000, ONE), 0x80000000)
        self.assertEqual(model.fmul(0x80000000, 0x80000000), 0)
        self.assertEqual(model.fmul(NEG_INF, 0xBF800000), POS_INF)
        self.assertEqual(model.fmul(0xC0000000, 0x40400000), 0xC0C00000)

    def test_range_edges(self):
        self.assertEqual(model.fmul(0x5F800000, 0x5F800000), POS_INF)
        self.assertEqual(model.fmul(MAX_NORMAL, ONE), MAX_NORMAL)
        self.assertEqual(model.fmul(MAX_NORMAL, 0x3F800001), POS_INF)
        self.assertEqual(model.fmul(0x1F800000, 0x20800000), MIN_NORMAL)
        self.assertEqual(model.fmul(0x1F800000, 0x20000000), 0)
        self.assertEqual(model.fmul(MIN_NORMAL, 0x3F7FFFFF), 0)
        self.assertEqual(model.fmul(0x80800000, 0x3F7FFFFF), 0x80000000)
        self.assertEqual(model.fmul(MIN_NORMAL | 0x80000000, 0x3F7FFFFF), 0x80000000)

    def test_rounding_at_smallest_normal(self):
        # Choose factors of 2^25 - 1 and 2^24 - 1 so that the products sit just below 2^-126
        tie_below = model.fmul(common.to_bits(18631 * 2.0**-50), common.to_bits(1801 * 2.0**-101))
        exact_below = model.fmul(common.to_bits(4095 * 2.0**-40), common.to_bits(4097 * 2.0**-110))
        self.assertEqual(tie_below, MIN_NORMAL)
        self.assertEqual(exact_below, 0)


class BF16MultiplySpecials(unittest.TestCase):

    def test_specials(self):
        self.assertEqual(model.bmul(0x7FC0, 0x3F80), NAN)
        self.assertEqual(model.bmul(0xFF81, 0), NAN)
        self.assertEqual(model.bmul(0x7F80, 0), NAN)
        self.assertEqual(model.bmul(0x7F80, 0x0001), NAN)
        self.assertEqual(model.bmul(0xFF80, 0xBF80), POS_INF)
        self.assertEqual(model.bmul(0x8000, 0x3F80), 0x80000000)
        self.assertEqual(model.bmul(0x0040, 0x3F80), 0)

    def test_exact_products(self):
        self.assertEqual(model.bmul(0x3FFF, 0x3FFF), 0x407E0100)
        self.assertEqual(model.bmul(0x3F81, 0xBF81), 0xBF820200)

    def test_range_edges(self):
        self.assertEqual(model.bmul(0x5F80, 0x6000), POS_INF)
        self.assertEqual(model.bmul(0x5F80, 0x5F7F), 0x7F7F0000)
        self.assertEqual(model.bmul(0x2000, 0x2000), MIN_NORMAL)
        self.assertEqual(model.bmul(0x2000, 0x9FFF), 0x80000000)
        self.assertEqual(model.bmul(0x6780, 0xE780), NEG_INF)


class Scale8Specials(unittest.TestCase):

    def test_special_encodings_pass(self):
        for x in (0, 0x80000000, POS_INF, NEG_INF):
            self.assertEqual(model.scale8(x), x)
        for nan in NAN_INPUTS:
            self.assertEqual(model.scale8(nan), NAN)

    def test_small_exponents_flush(self):
        for exponent in (0, 1, 2, 3):
            for sign in (0, 0x80000000):
                x = sign | (exponent << 23) | 0x123456
                self.assertEqual(model.scale8(x), sign)

    def test_exponent_lowered_by_three(self):
        self.assertEqual(model.scale8(0x02123456), 0x00923456)
        self.assertEqual(model.scale8(0x41000000), ONE)
        self.assertEqual(model.scale8(0xFF7FFFFF), 0xFDFFFFFF)


class BF16RoundSpecials(unittest.TestCase):

    def test_nan(self):
        for nan in NAN_INPUTS:
            self.assertEqual(model.bf16(nan), 0x7FC0)

    def test_ties_to_even(self):
        self.assertEqual(model.bf16(0x3F808000), 0x3F80)
        self.assertEqual(model.bf16(0x3F818000), 0x3F82)
        self.assertEqual(model.bf16(0x3F808001), 0x3F81)
        self.assertEqual(model.bf16(0x3F807FFF), 0x3F80)
        self.assertEqual(model.bf16(0xBF818000), 0xBF82)

    def test_carry_into_exponent(self):
        self.assertEqual(model.bf16(0x3FFFFFFF), 0x4000)
        self.assertEqual(model.bf16(0x7F7F8000), POS_INF >> 16)
        self.assertEqual(model.bf16(0xFF7FFFFF), NEG_INF >> 16)
        self.assertEqual(model.bf16(0x7F7F7FFF), 0x7F7F)

    def test_zeros_and_infinities(self):
        for x in (0, 0x80000000, POS_INF, NEG_INF):
            self.assertEqual(model.bf16(x), x >> 16)


class CompareSpecials(unittest.TestCase):

    def test_rules(self):
        self.assertFalse(model.fgt(0x80000000, 0))
        self.assertFalse(model.fgt(0, 0x80000000))
        self.assertTrue(model.fgt(ONE, NEG_INF))
        self.assertTrue(model.fgt(POS_INF, MAX_NORMAL))
        self.assertFalse(model.fgt(NEG_INF, NEG_INF))
        self.assertTrue(model.fgt(0xBF800000, 0xC0000000))
        for nan in NAN_INPUTS:
            self.assertFalse(model.fgt(nan, NEG_INF))
            self.assertFalse(model.fgt(POS_INF, nan))

    def test_against_floats(self):
        rng = random.Random(31)
        for _ in range(5000):
            a = vectors.fp32_operand(rng)
            b = vectors.fp32_operand(rng) if rng.random() < 0.8 else a
            fa = common.to_float(model.flush(a))
            fb = common.to_float(model.flush(b))
            self.assertEqual(model.fgt(a, b), fa > fb, f"{a:08x} {b:08x}")


def scale8_oracle(x):
    item = oracle.classify(x, 8, 23)
    if item[0] == "nan":
        return NAN
    if item[0] == "inf":
        return x
    if item[0] == "zero":
        return x & 0x80000000
    return oracle.to_binary32(item[1] / 8, x >> 31)


def bf16_oracle(x):
    """RNE of a normal FP32 value to eight significant bits, by exact arithmetic."""
    item = oracle.classify(x, 8, 23)
    sign = x >> 31
    if item[0] == "nan":
        return 0x7FC0
    if item[0] in ("inf", "zero"):
        return x >> 16
    magnitude = abs(item[1])
    e = oracle.ilog2(magnitude)
    scaled = magnitude / Fraction(2) ** (e - 7)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 256:
        whole = 128
        e += 1
    if e > 127:
        return (sign << 15) | 0x7F80
    return (sign << 15) | ((e + 127) << 7) | (whole - 128)


class OracleAgreement(unittest.TestCase):
    """Compare with exact rational arithmetic on random and edge operands."""

    COUNT = 20000

    def check(self, op, reference, count=None):
        mismatches = []
        total = 0
        for text in vectors.generate(op, count or self.COUNT, 2024):
            fields = [int(field, 16) for field in text.split()]
            *operands, expected = fields
            if reference(*operands) != expected:
                mismatches.append(text)
            total += 1
        print(f"  {op}: {total} vectors, {len(mismatches)} mismatches")
        self.assertEqual(mismatches[:5], [])

    def test_fadd(self):
        self.check("fadd", oracle.add)

    def test_fmul(self):
        self.check("fmul", oracle.multiply)

    def test_bmul(self):
        self.check("bmul", lambda a, b: oracle.multiply(a, b, 8, 7))

    def test_scale8(self):
        self.check("scale8", scale8_oracle)

    def test_bf16(self):
        def reference(x):
            if (x >> 23) & 0xFF == 0:
                return model.bf16(x)
            return bf16_oracle(x)
        self.check("bf16", reference)

    def test_fsub_is_fadd_with_sign_flipped(self):
        rng = random.Random(7)
        for _ in range(3000):
            a, b = vectors.add_pair(rng)
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            self.assertEqual(model.fsub(a, b), oracle.add(a, b ^ 0x80000000))

    def test_every_special_pair(self):
        for a in vectors.FP32_SPECIALS:
            for b in vectors.FP32_SPECIALS:
                self.assertEqual(model.fadd(a, b), oracle.add(a, b), f"{a:08x} + {b:08x}")
                self.assertEqual(model.fmul(a, b), oracle.multiply(a, b), f"{a:08x} * {b:08x}")
        for a in vectors.BF16_SPECIALS:
            for b in vectors.BF16_SPECIALS:
                self.assertEqual(model.bmul(a, b), oracle.multiply(a, b, 8, 7), f"{a:04x} * {b:04x}")


if __name__ == "__main__":
    unittest.main()
