"""Dot product order tests."""

import random
import unittest

import common

import attn_model as model
import gen_unit_vectors as vectors

LANE_COUNTS = (2, 4, 8)


def review_case():
    """q = k with 1, 2^-12 and 2^-12 on elements 0, 8 and 24."""
    vector = [0] * 64
    vector[0] = 0x3F80
    vector[8] = 0x3980
    vector[24] = 0x3980
    return vector, list(vector)


def lane_dependent_dot(a, b, lanes):
    """Deliberately wrong order: one accumulator a lane, then a tree across the lanes."""
    accumulators = [0x80000000] * lanes
    for i in range(64):
        lane = i % lanes
        accumulators[lane] = model.fadd(accumulators[lane], model.bmul(a[i], b[i]))
    while len(accumulators) > 1:
        half = len(accumulators) // 2
        accumulators = [model.fadd(accumulators[p], accumulators[p + half]) for p in range(half)]
    return accumulators[0]


def specified_dot(a, b):
    """The sixteen partial sums and the fold tree, written without lanes."""
    sums = []
    for p in range(16):
        total = model.bmul(a[p], b[p])
        for i in range(p + 16, 64, 16):
            total = model.fadd(total, model.bmul(a[i], b[i]))
        sums.append(total)
    for width in (8, 4, 2, 1):
        sums = [model.fadd(sums[p], sums[p + width]) for p in range(width)]
    return sums[0]


def tie_vectors(rng, count):
    """Vectors whose products are powers of two far apart, so partial sums hit exact ties."""
    result = []
    for _ in range(count):
        a = [0] * 64
        b = [0] * 64
        for i in rng.sample(range(64), rng.randrange(3, 12)):
            a[i] = rng.choice([0x3F80, 0x3980, 0x3A00, 0xB980, 0x3B80, 0x3F81])
            b[i] = rng.choice([0x3F80, 0x3980, 0x3F80, 0xBF80])
        result.append((a, b))
    return result


def test_set():
    rng = random.Random(77)
    pairs = [review_case()]
    pairs += tie_vectors(rng, 300)
    pairs += [vectors.dot_pair(rng, index) for index in range(300)]
    return pairs


def lane_mismatches(function, pairs):
    """Pairs whose result changes with the lane count."""
    mismatches = []
    for a, b in pairs:
        results = {function(a, b, lanes) for lanes in LANE_COUNTS}
        if len(results) > 1:
            mismatches.append((a, b))
    return mismatches


class LaneIndependence(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.pairs = test_set()

    def test_review_case_value(self):
        a, b = review_case()
        for lanes in LANE_COUNTS:
            self.assertEqual(model.dot(a, b, lanes), 0x3F800001)

    def test_identical_for_every_lane_count(self):
        mismatches = lane_mismatches(model.dot, self.pairs)
        print(f"  {len(self.pairs)} vectors, {len(mismatches)} differ between 2, 4 and 8 lanes")
        self.assertEqual(len(mismatches), 0)

    def test_comparison_catches_lane_dependent_order(self):
        mismatches = lane_mismatches(lane_dependent_dot, self.pairs)
        print(f"  lane-dependent order: {len(mismatches)} of {len(self.pairs)} vectors differ")
        self.assertGreater(len(mismatches), 0)

        # The review case also separates the two orders
        a, b = review_case()
        self.assertNotEqual(lane_dependent_dot(a, b, 4), model.dot(a, b, 4))

    def test_matches_order_written_without_lanes(self):
        for a, b in self.pairs:
            self.assertEqual(model.dot(a, b, 4), specified_dot(a, b))

    def test_rejects_other_lane_counts(self):
        a, b = review_case()
        for lanes in (1, 3, 16):
            with self.assertRaises(ValueError):
                model.dot(a, b, lanes)


class DotSpecials(unittest.TestCase):

    def test_mixed_zero_products_give_positive_zero(self):
        self.assertEqual(model.dot([0] * 64, [0x3F80] * 32 + [0x8000] * 32), 0)

    def test_negative_zero_products_give_negative_zero(self):
        self.assertEqual(model.dot([0x8000] * 64, [0x3F80] * 64), 0x80000000)
        self.assertEqual(model.dot([0] * 64, [0x8000] * 64), 0x80000000)

    def test_infinity_times_zero_gives_nan(self):
        a = [0x3F80] * 64
        b = [0x3F80] * 64
        a[17] = 0x7F80
        b[17] = 0
        self.assertEqual(model.dot(a, b), 0x7FC00000)

    def test_opposite_infinities_give_nan(self):
        a = [0] * 64
        a[3] = 0x6780
        a[40] = 0xE780
        self.assertEqual(model.dot(a, [0x6780] * 64), 0x7FC00000)

    def test_overflowed_product_gives_infinity(self):
        a = [0x3F80] * 64
        a[0] = 0xE780
        b = [0x3F80] * 64
        b[0] = 0x6780
        self.assertEqual(model.dot(a, b), 0xFF800000)


if __name__ == "__main__":
    unittest.main()
