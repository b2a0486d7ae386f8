"""Row and block tests."""

import math
import random
import unittest

import common

import attn_model as model

NEG_INF = 0xFF800000
POS_INF = 0x7F800000
NAN = 0x7FC00000
BF16_NAN = 0x7FC0
HUGE = 0x6780
NEG_HUGE = 0xE780


def bf16_of(value):
    return model.bf16(common.to_bits(value))


def random_row(seed, sigma=2.0, keys=128):
    rng = random.Random(seed)

    def vector(spread):
        return [bf16_of(rng.gauss(0.0, spread)) for _ in range(64)]

    q, d_out, o = vector(sigma), vector(1.0), vector(1.0)
    return q, d_out, o, [vector(sigma) for _ in range(keys)], [vector(1.0) for _ in range(keys)]


def force_negative_infinity(q, keys, element, chosen):
    """Give the chosen keys a score of -inf through one element that no other key uses."""
    q[element] = NEG_HUGE
    for j, key in enumerate(keys):
        key[element] = HUGE if j in chosen else 0


def has_nan(result):
    values = result.p16 + result.ds16
    return any((x & 0x7F80) == 0x7F80 and x & 0x7F for x in values) or any(
        model.is_nan(x) for x in (result.lse, result.m, result.l))


def naive_pass_one(scores):
    """Pass one without the rule for a score of -inf."""
    m = NEG_INF
    l = 0
    for s in scores:
        if model.fgt(s, m):
            l = model.fadd(model.fmul(l, model.fexp(model.fsub(m, s))), model.ONE)
            m = s
        else:
            l = model.fadd(l, model.fexp(model.fsub(s, m)))
    return m, l


class NegativeInfinityScores(unittest.TestCase):
    """A score of -inf on key 0, on key 127 and on every key of a row."""

    def check_single_key(self, key):
        q, d_out, o, keys, values = random_row(41 + key)
        force_negative_infinity(q, keys, 0, {key})
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.scores[key], NEG_INF)

        # The other keys see exactly the row without this key
        others = [j for j in range(128) if j != key]
        reference = model.row(q, d_out, o, [keys[j] for j in others], [values[j] for j in others])
        self.assertEqual((result.m, result.l, result.lse, result.d),
                         (reference.m, reference.l, reference.lse, reference.d))
        self.assertEqual([result.p16[j] for j in others], reference.p16)
        self.assertEqual([result.ds16[j] for j in others], reference.ds16)

        # The key itself gets P = +0 and a zero dS
        self.assertEqual(result.p16[key], 0)
        self.assertEqual(result.ds16[key] & 0x7FFF, 0)
        self.assertFalse(has_nan(result))
        self.assertNotEqual(result.lse, NEG_INF)
        return result

    def test_key_0(self):
        result = self.check_single_key(0)
        self.assertTrue(model.is_nan(naive_pass_one(result.scores)[1]))

    def test_key_127(self):
        self.check_single_key(127)

    def test_every_key(self):
        q, d_out, o, keys, values = random_row(43)
        force_negative_infinity(q, keys, 5, set(range(128)))
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.scores, [NEG_INF] * 128)
        self.assertEqual((result.m, result.l, result.lse), (NEG_INF, 0, NEG_INF))
        self.assertEqual(result.p16, [0] * 128)
        self.assertEqual(result.ds16, [0] * 128)
        self.assertFalse(has_nan(result))


class RowSpecials(unittest.TestCase):

    def test_single_key(self):
        q, d_out, o, keys, values = random_row(50, keys=1)
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.l, model.ONE)
        self.assertEqual(result.lse, result.m)
        self.assertEqual(result.p16, [0x3F80])

    def test_equal_scores(self):
        q, d_out, o, keys, values = random_row(51)
        q = [0] * 64
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.m, 0)
        self.assertEqual(result.l, 0x43000000)
        self.assertEqual(result.p16, [0x3C00] * 128)

    def test_nan_in_q(self):
        q, d_out, o, keys, values = random_row(52)
        q[9] = 0x7FC0
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.lse, NAN)
        self.assertEqual(result.p16, [0x7FC0] * 128)

    def test_positive_infinity_score(self):
        q, d_out, o, keys, values = random_row(53)
        q[0] = HUGE
        for j, key in enumerate(keys):
            key[0] = HUGE if j == 7 else 0
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual((result.m, result.lse), (POS_INF, POS_INF))
        self.assertEqual(result.p16[7], 0x7FC0)
        self.assertEqual([p for j, p in enumerate(result.p16) if j != 7], [0] * 127)

    def test_subnormal_inputs_read_as_zero(self):
        q, d_out, o, keys, values = random_row(54)
        flushed = list(q)
        for i in range(0, 64, 3):
            q[i] = 0x0011 | (q[i] & 0x8000)
            flushed[i] = q[i] & 0x8000
        self.assertEqual(model.row(q, d_out, o, keys, values), model.row(flushed, d_out, o, keys, values))


class RowsWithoutFiniteScore(unittest.TestCase):
    """Only a row whose every score is -inf gets zeros. Other rows with no finite score follow IEEE 754."""

    def check_nan_row(self, result):
        self.assertEqual(result.lse, NAN)
        self.assertEqual(result.p16, [BF16_NAN] * 128)
        self.assertEqual(result.ds16, [BF16_NAN] * 128)

    def test_every_score_positive_infinity(self):
        rng = random.Random(84)
        q, d_out, o, keys, values = random_row(80)

        # Make every product at least 2^128, so it overflows to +inf
        def large():
            return [((rng.randrange(64, 100) + 127) << 7) | rng.getrandbits(7) for _ in range(64)]

        q = large()
        keys = [large() for _ in keys]
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.scores, [POS_INF] * 128)

        # The second key forms exp(+inf - (+inf)) = NaN
        self.assertEqual((result.m, result.l), (POS_INF, NAN))
        self.check_nan_row(result)

    def test_every_score_nan(self):
        q, d_out, o, keys, values = random_row(81)
        for j, key in enumerate(keys):
            key[(7 * j) % 64] = (0x7FC0, 0xFF81, 0x7FFF)[j % 3]
        result = model.row(q, d_out, o, keys, values)
        self.assertTrue(all(model.is_nan(s) for s in result.scores))

        # m never moves, so a zero rule keyed on m = -inf would hide the NaN
        self.assertEqual((result.m, result.l), (NEG_INF, NAN))
        self.check_nan_row(result)

    def test_nan_then_negative_infinity(self):
        q, d_out, o, keys, values = random_row(82)
        force_negative_infinity(q, keys, 12, set(range(128)))
        keys[0][30] = 0xFFC1
        result = model.row(q, d_out, o, keys, values)
        self.assertTrue(model.is_nan(result.scores[0]))
        self.assertEqual(result.scores[1:], [NEG_INF] * 127)
        self.assertEqual((result.m, result.l), (NEG_INF, NAN))
        self.check_nan_row(result)

        # Without the NaN key the same row has every score -inf and gives zeros
        keys[0][30] = 0
        clean = model.row(q, d_out, o, keys, values)
        self.assertEqual(clean.lse, NEG_INF)
        self.assertEqual(clean.p16 + clean.ds16, [0] * 256)

    def test_negative_then_positive_infinity(self):
        q, d_out, o, keys, values = random_row(83)
        force_negative_infinity(q, keys, 12, set(range(128)))
        keys[77][12] = NEG_HUGE
        result = model.row(q, d_out, o, keys, values)
        self.assertEqual(result.scores[77], POS_INF)
        self.assertEqual([s for j, s in enumerate(result.scores) if j != 77], [NEG_INF] * 127)
        self.assertEqual((result.m, result.l, result.lse), (POS_INF, model.ONE, POS_INF))

        # Key 77 meets exp(+inf - (+inf)), the others exp(-inf) = +0
        self.assertEqual((result.p16[77], result.ds16[77]), (BF16_NAN, BF16_NAN))
        signs = set()
        for j in range(128):
            if j == 77:
                continue
            difference = model.fsub(model.dot(d_out, values[j]), result.d)
            self.assertFalse(model.is_nan(difference) or model.is_inf(difference))
            sign = (difference >> 16) & 0x8000
            signs.add(sign)
            self.assertEqual((result.p16[j], result.ds16[j]), (0, sign), f"key {j}")

        # dS of a zero P takes the sign of dP - D, and both signs occur
        self.assertEqual(signs, {0, 0x8000})


class RowAgainstFloat(unittest.TestCase):
    """Compare realistic rows with double-precision arithmetic."""

    def test_realistic_rows(self):
        worst_p = 0.0
        for seed, sigma in ((60, 1.0), (61, 2.0), (62, 3.0), (63, 4.0)):
            q, d_out, o, keys, values = random_row(seed, sigma)
            result = model.row(q, d_out, o, keys, values)

            def real(vector):
                return [common.to_float(x << 16) for x in vector]

            qf, df, of = real(q), real(d_out), real(o)
            scores = [sum(x * y for x, y in zip(qf, real(k))) / 8 for k in keys]
            top = max(scores)
            lse = top + math.log(sum(math.exp(s - top) for s in scores))
            d = sum(x * y for x, y in zip(df, of))
            self.assertAlmostEqual(common.to_float(result.lse), lse, delta=1e-5 * max(1.0, abs(lse)))
            for j, (s, v) in enumerate(zip(scores, values)):
                p = math.exp(s - lse)
                dp = sum(x * y for x, y in zip(df, real(v)))
                got_p = common.to_float(result.p16[j] << 16)
                got_ds = common.to_float(result.ds16[j] << 16)
                self.assertLessEqual(abs(got_p - p), p * 2**-7 + 1e-37, f"seed {seed} key {j}")
                bound = p * (abs(dp) + abs(d)) * 2**-7 + 1e-37
                self.assertLessEqual(abs(got_ds - p * (dp - d)), bound, f"seed {seed} key {j}")
                if p > 1e-30:
                    worst_p = max(worst_p, abs(got_p - p) / p)
        print(f"  worst relative error of P16: {worst_p:.2e}")


class LanesAndBlocks(unittest.TestCase):

    def test_lane_count_never_changes_a_row(self):
        q, d_out, o, keys, values = random_row(70, 3.0)
        results = [model.row(q, d_out, o, keys, values, lanes) for lanes in (2, 4, 8)]
        self.assertEqual(results[0], results[1])
        self.assertEqual(results[1], results[2])

    def test_block_is_its_rows(self):
        rng = random.Random(71)
        rows = [random_row(rng.randrange(1000), keys=8)[:3] for _ in range(16)]
        _, _, _, keys, values = random_row(72, keys=8)
        results = model.block(rows, keys, values)
        self.assertEqual(len(results), 16)
        for row, result in zip(rows, results):
            self.assertEqual(result, model.row(*row, keys, values))


if __name__ == "__main__":
    unittest.main()
